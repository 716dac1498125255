#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "echo_validator"
RESET_PINS = ("rst_n", "cfg_rst_n")
CLOCK_PINS = ("clk", "cfg_clk")
GATE = "clock_gate"
RAM = "fakeram_256x64"

# pins that give a storage element its next value
NEXT_STATE = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$sdff": ("D", "SRST"), "$sdffe": ("D", "SRST", "EN"),
    "$sdffce": ("D", "SRST", "EN"), "$ff": ("D",), "$dlatch": ("D", "EN"),
    "$memwr": ("ADDR", "DATA", "EN"), "$memwr_v2": ("ADDR", "DATA", "EN"),
    "$memrd": ("ADDR", "EN"), "$memrd_v2": ("ADDR", "EN", "SRST"),
    "$meminit": ("ADDR", "DATA"), "$meminit_v2": ("ADDR", "DATA", "EN"),
}
ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
ASYNCHRONOUS_CONTROLS = ("ARST", "SET", "CLR", "ALOAD")
BUFFERS = {"$pos", "$buf"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
CASES = (
    ("case 1, clk side of the register port", "u_register_port", "clk"),
    ("case 2, cfg_clk side of the register port", "u_register_port", "cfg_clk"),
    ("case 3, record output", "u_record_output", None),
)


def fail(message):
    print(message)
    print("RESET DECISIONS FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--reset-sync", default="rtl/reset_sync.v")
parser.add_argument("--work", default="build/reset_decisions")
arguments = parser.parse_args()

# sources of the configuration
design_file = ROOT / arguments.design
reset_sync = (ROOT / arguments.reset_sync).resolve()
ram_model = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog" / f"{RAM}.v"
for needed in (design_file, reset_sync, ram_model):
    if not needed.is_file():
        fail(f"{needed} is missing")
try:
    design = json.loads(design_file.read_text())
    files = design["files"]
    top = design["top"]
except (ValueError, KeyError) as error:
    fail(f"cannot read the file list of {arguments.design}: {error}")
if top != TOP:
    fail(f"{arguments.design} has top {top}, not {TOP}")
if "rtl/reset_sync.v" not in files or "rtl/clock_gate.v" not in files:
    fail(f"{arguments.design} lists no rtl/reset_sync.v or rtl/clock_gate.v")
sources = [reset_sync if name == "rtl/reset_sync.v" else ROOT / name for name in files if name != "rtl/clock_gate.v"]
for needed in sources:
    if not needed.is_file():
        fail(f"{needed} is missing")
defines = " ".join(f"-D{name}={value}" for name, value in design.get("defines", {}).items())

work = ROOT / arguments.work
work.mkdir(parents=True, exist_ok=True)
netlist = work / f"{design_file.stem}_{reset_sync.stem}.json"
netlist.unlink(missing_ok=True)

# The kit's SRAM model carries timing checks that read_verilog rejects; the macro is read
# only as a black box, so a copy without its specify block is enough.
ram_copy = work / f"{RAM}.v"
lines = []
in_specify = False
for line in ram_model.read_text().splitlines():
    if line.strip() == "specify":
        in_specify = True
    if not in_specify:
        lines.append(line)
    if line.strip() == "endspecify":
        in_specify = False
ram_copy.write_text("\n".join(lines) + "\n")

# netlist after proc and flatten
# No opt pass: it would fold reset multiplexers into the flops and merge cones, and clock
# gates stay cells so that each enable is a pin of its own. Port wires are marked before
# flatten, so that a register is named after itself rather than the port it drives.
script = f"""
read_verilog -lib {ROOT}/rtl/clock_gate.v
read_verilog -lib {ram_copy}
read_verilog {defines} {' '.join(str(name) for name in sources)}
hierarchy -check -top {TOP}
proc
setattr -set module_port 1 x:*
flatten
opt_clean
write_json {netlist}
"""
try:
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
except FileNotFoundError:
    fail("yosys is not on PATH")
except subprocess.TimeoutExpired:
    fail("yosys timed out after 600 s")
if run.returncode != 0:
    fail(f"yosys failed:\n{(run.stdout + run.stderr).strip()[-3000:]}")
try:
    modules = json.loads(netlist.read_text())["modules"]
    module = modules[TOP]
    cells = module["cells"]
    peaks = int(module["parameter_default_values"]["PEAKS"], 2)
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the netlist {netlist}: {error}")
black_boxes = {name for name, body in modules.items() if "blackbox" in body.get("attributes", {})}
if GATE not in black_boxes or RAM not in black_boxes:
    fail(f"{GATE} and {RAM} must be black boxes of the netlist")


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def port_bits(name):
    if name not in module["ports"]:
        fail(f"{TOP} has no port {name}")
    return module["ports"][name]["bits"]


# names of every bit
bit_names = {}
for name, net in module["netnames"].items():
    if name.startswith("$"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_names.setdefault(bit, []).append((name, index))


def scope(cell_name):
    name = cell_name.removeprefix("$flatten").replace("\\", "")
    return name.rsplit(".", 1)[0] if "." in name else ""


def word_name(bits, cell_name):
    prefix = scope(cell_name) + "."

    def preference(name):
        is_port = "module_port" in module["netnames"][name]["attributes"]
        return not name.startswith(prefix), is_port, name.count("."), len(name)

    candidates = {name for name, _ in bit_names.get(bits[0], [])}
    whole = [name for name in candidates if module["netnames"][name]["bits"] == bits]
    if whole:
        return min(whole, key=preference)
    for name, first in sorted(bit_names.get(bits[0], []), key=lambda item: preference(item[0])):
        net = module["netnames"][name]["bits"]
        if net[first:first + len(bits)] == bits:
            return f"{name}[{first + len(bits) - 1}:{first}]" if len(bits) > 1 else f"{name}[{first}]"
    return cell_name


# drivers and loads
drivers = {}
loads = {}
for cell_name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        for index, bit in enumerate(cell["connections"][port]):
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers[bit] = (cell_name, port, index)
            else:
                loads.setdefault(bit, []).append((cell_name, port, index))


def through_buffers(bit):
    while bit in drivers and cells[drivers[bit][0]]["type"] in BUFFERS:
        cell_name, _, index = drivers[bit]
        bit = cells[cell_name]["connections"]["A"][index]
    return bit


clock_bits = {bit: pin for pin in CLOCK_PINS for bit in port_bits(pin)}


def domain(bit):
    while isinstance(bit, int):
        bit = through_buffers(bit)
        if bit in clock_bits:
            return clock_bits[bit]
        if bit not in drivers or cells[drivers[bit][0]]["type"] != GATE:
            return None
        bit = cells[drivers[bit][0]]["connections"]["clk"][0]
    return None


# storage, gates and macros
def is_asynchronous(cell):
    kind = cell["type"]
    if kind in ASYNCHRONOUS:
        return True
    if kind == "$memrd_v2":
        return any(isinstance(bit, int) for bit in cell["connections"].get("ARST", []))
    return False


def is_storage(cell):
    kind = cell["type"]
    if kind in ("$memrd", "$memrd_v2"):
        return bool(number(cell["parameters"]["CLK_ENABLE"]))
    return kind in NEXT_STATE


asynchronous = {}
storage = {}
gates = {}
macros = {}
for cell_name, cell in cells.items():
    kind = cell["type"]
    if kind == GATE:
        gates[cell_name] = cell
    elif kind in black_boxes:
        macros[cell_name] = cell
    elif is_asynchronous(cell):
        asynchronous[cell_name] = cell
    elif is_storage(cell):
        storage[cell_name] = cell
    elif kind in ("$mem", "$mem_v2") or kind.startswith("$_") or not kind.startswith("$"):
        fail(f"{cell_name} is a {kind}, which this check does not read")


def outputs(cell):
    return [bit for port, direction in cell["port_directions"].items() if direction == "output"
            for bit in cell["connections"][port]]


def storage_name(cell_name):
    cell = cells[cell_name]
    if cell["type"].startswith("$mem"):
        return cell["parameters"]["MEMID"].lstrip("\\")
    bits = cell["connections"].get("Q") or cell["connections"]["DATA"]
    return word_name(bits, cell_name)


# reset pins behind an asynchronous control
def pins_behind(roots):
    pin_bits = {bit: pin for pin in RESET_PINS for bit in port_bits(pin)}
    found = set()
    seen = set()
    stack = [bit for bit in roots if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in pin_bits:
            found.add(pin_bits[bit])
        if bit not in drivers:
            continue
        cell = cells[drivers[bit][0]]
        if cell["type"] == GATE or cell["type"] in black_boxes or is_asynchronous(cell) or is_storage(cell):
            continue
        stack.extend(bit for port, direction in cell["port_directions"].items() if direction == "input"
                     for bit in cell["connections"][port] if isinstance(bit, int))
    return found


# asynchronously asserted sources
source_of = {}
source_pins = {}
for pin in RESET_PINS:
    for bit in port_bits(pin):
        source_of[bit] = pin
        source_pins[pin] = {pin}
for cell_name, cell in asynchronous.items():
    name = storage_name(cell_name)
    controls = [bit for port in ASYNCHRONOUS_CONTROLS for bit in cell["connections"].get(port, [])]
    source_pins[name] = pins_behind(controls)
    for bit in outputs(cell):
        if isinstance(bit, int):
            source_of[bit] = name

# registered decisions
decisions = {}
for cell_name, cell in storage.items():
    if cell["type"] != "$dff":
        continue
    registered = {source_of.get(through_buffers(bit)) for bit in cell["connections"]["D"]}
    if None not in registered and len(registered) == 1:
        decisions[cell_name] = registered.pop()

# A decision reads its source by design, so it leaves the sinks.
for cell_name in decisions:
    del storage[cell_name]


# forward reach of each source
def forward(cell, port, index):
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BITWISE:
        result = connections["Y"]
        reached = result[index:index + 1]
        signed = number(cell["parameters"].get(f"{port}_SIGNED", 0))
        if signed and index == len(connections[port]) - 1:
            reached = result[index:]
        return reached
    if kind == "$mux" and port != "S":
        return connections["Y"][index:index + 1]
    if kind == "$bwmux":
        return connections["Y"][index:index + 1]
    if kind == "$pmux" and port != "S":
        width = len(connections["Y"])
        return connections["Y"][index % width:index % width + 1]
    return outputs(cell)


reach = {}
for start, source in source_of.items():
    stack = [start]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        reach.setdefault(bit, set()).add(source)
        for cell_name, port, index in loads.get(bit, []):
            cell = cells[cell_name]
            if cell_name in asynchronous or cell_name in storage or cell_name in decisions:
                continue
            if cell["type"] == GATE or cell["type"] in black_boxes:
                continue
            stack.extend(bit for bit in forward(cell, port, index) if isinstance(bit, int))


def read_sources(bits):
    return set().union(*(reach.get(bit, set()) for bit in bits if isinstance(bit, int)))


# sinks: name, kind, instance, clock domain, bits
sinks = []
storage_bits = 0
for cell_name, cell in storage.items():
    pins = [bit for port in NEXT_STATE[cell["type"]] for bit in cell["connections"].get(port, [])]
    clock = cell["connections"].get("CLK", [None])[0]
    sinks.append((storage_name(cell_name), "storage", scope(cell_name), domain(clock), pins))
    storage_bits += len(cell["connections"].get("Q", []))
for cell_name, cell in gates.items():
    clock = cell["connections"]["clk"][0]
    for port in ("enable", "scan_en"):
        sinks.append((f"{cell_name} {port}", "enable", scope(cell_name), domain(clock), cell["connections"][port]))
macro_pins = 0
macro_bits = 0
for cell_name, cell in macros.items():
    inputs = [port for port, direction in cell["port_directions"].items() if direction == "input"]
    clocks = [port for port in inputs if all(domain(bit) for bit in cell["connections"][port])]
    if len(clocks) != 1:
        fail(f"{cell_name} has clock pins {clocks or 'none'}, not one")
    clock = cell["connections"][clocks[0]][0]
    for port in inputs:
        if port not in clocks:
            macro_pins += 1
            macro_bits += len(cell["connections"][port])
            sinks.append((f"{cell_name} {port}", "sram", scope(cell_name), domain(clock), cell["connections"][port]))

# An asynchronously cleared flop that drives a pin directly is seen only here.
output_ports = [name for name, port in module["ports"].items() if port["direction"] == "output"]
for name in output_ports:
    sinks.append((f"output {name}", "output", "", None, module["ports"][name]["bits"]))

print(f"{arguments.design}: {TOP}, PEAKS = {peaks}, reset synchronizer {arguments.reset_sync}")
print(f"checked: {len(storage)} storage elements ({storage_bits} bits), {len(gates)} clock gates "
      f"({2 * len(gates)} enable pins), {len(macros)} SRAM macros ({macro_pins} input pins, {macro_bits} bits), "
      f"{len(output_ports)} output ports")
asynchronous_names = sorted(storage_name(cell_name) for cell_name in asynchronous)
print(f"asynchronously asserted: {', '.join(RESET_PINS)}, {', '.join(asynchronous_names) or 'no flop'}")
if not storage or not gates or not macros:
    fail("the netlist lacks storage elements, clock gates or SRAM macros")

# one decision per reset pin
problems = []
for pin in RESET_PINS:
    found = sorted(cell_name for cell_name, source in decisions.items() if pin in source_pins[source])
    for cell_name in found:
        clock = domain(cells[cell_name]["connections"]["CLK"][0])
        print(f"registered decision of {pin}: {storage_name(cell_name)} on {clock}, registers {decisions[cell_name]}")
    if len(found) != 1:
        problems.append(f"{pin}: {len(found)} registered decisions, not one")
for cell_name, source in decisions.items():
    if not source_pins[source]:
        print(f"registered decision of no reset pin: {storage_name(cell_name)}, registers {source}")

# sinks that read a source
torn = set()
for name, _, _, _, bits in sorted(sinks):
    read = read_sources(bits)
    if read:
        torn.add(name)
        labels = []
        for source in sorted(read):
            pins = ", ".join(sorted(source_pins[source])) or "no reset pin"
            labels.append(source if source in RESET_PINS else f"{source} ({pins})")
        problems.append(f"{name}: reads {', '.join(labels)}")
for problem in problems:
    print(problem)

# the three torn cases
case_failed = False
for title, instance, wanted in CASES:
    members = [(name, kind) for name, kind, scope_name, clock, _ in sinks
               if (scope_name == instance or scope_name.startswith(instance + "."))
               and (wanted is None or clock == wanted)]
    reading = [name for name, _ in members if name in torn]
    registers = sum(kind == "storage" for _, kind in members)
    case_gates = len({name.rsplit(" ", 1)[0] for name, kind in members if kind == "enable"})
    if not registers:
        print(f"{title}: FAIL, no storage element found")
        case_failed = True
    elif reading:
        print(f"{title}: FAIL, {len(reading)} of {len(members)} read an asynchronously asserted source")
        case_failed = True
    else:
        print(f"{title}: PASS, {registers} storage elements and {case_gates} clock gates")

if problems or case_failed:
    print("RESET DECISIONS FAIL")
    sys.exit(1)
print("RESET DECISIONS PASS")
