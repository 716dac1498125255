#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$bwmux"}
INVERTERS = {"$not", "$logic_not"}
STORAGE = {"$ff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
           "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2"}
DECISION = ("request_synced", "ack_level")


def fail(message):
    print(message)
    print("REGISTER PORT RESETS FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source", nargs="?", default="rtl/register_port.v")
parser.add_argument("--work", default="build/register_port_checks")
arguments = parser.parse_args()

source = (ROOT / arguments.source).resolve()
work = ROOT / arguments.work
work.mkdir(parents=True, exist_ok=True)
netlist = work / (source.stem + ".json")
for needed in (source, ROOT / "rtl/sync_2ff.v", ROOT / "rtl/clock_gate.v"):
    if not needed.is_file():
        fail(f"{needed} is missing")

# netlist after proc
# Nothing is optimized beyond proc's own clean-up, so that a reset multiplexer stays apart
# from the data, and the clock gates stay cells, so that each gated register is traced to its enable.
script = f"""
read_verilog -lib {ROOT}/rtl/clock_gate.v
read_verilog {ROOT}/rtl/sync_2ff.v {source}
hierarchy -check -top register_port
proc
flatten
opt_clean
write_json {netlist}
"""
try:
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=120)
except FileNotFoundError:
    fail("yosys is not on PATH")
except subprocess.TimeoutExpired:
    fail("yosys timed out after 120 s")
if run.returncode != 0:
    fail(f"yosys failed on {arguments.source}:\n{(run.stdout + run.stderr).strip()}")

module = json.loads(netlist.read_text())["modules"]["register_port"]
cells = module["cells"]

# names and drivers of every bit, a local name ahead of a flattened or generated one
names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), "." in item[0], len(item[0]))):
    names.setdefault(tuple(net["bits"]), name)
    for bit in net["bits"]:
        names.setdefault(bit, name)

drivers = {}
for cell_name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                drivers[bit] = (cell_name, port, index)


def port_bits(port):
    if port not in module["ports"]:
        fail(f"register_port has no port {port}")
    return module["ports"][port]["bits"]


def net_bits(name):
    if name not in module["netnames"]:
        fail(f"register_port has no signal {name}")
    return module["netnames"][name]["bits"]


reset_bit = port_bits("reset_n")[0]
cfg_reset_bit = port_bits("cfg_reset_n")[0]
clk_bit = port_bits("clk")[0]
cfg_clk_bit = port_bits("cfg_clk")[0]

registers = {}
for cell_name, cell in cells.items():
    kind = cell["type"]
    if kind == "$dff":
        registers[cell_name] = cell
    elif kind in STORAGE or kind.startswith("$_") or "port_directions" not in cell:
        fail(f"{cell_name} is a {kind}, which this check does not read")

register_of = {}
for cell_name, cell in registers.items():
    for bit in cell["connections"]["Q"]:
        register_of[bit] = cell_name


def register_name(cell_name):
    bits = registers[cell_name]["connections"]["Q"]
    return names.get(tuple(bits), names[bits[0]])


# combinational inputs of one bit
def inputs_of(bit):
    if bit not in drivers or bit in register_of:
        return []
    cell_name, port, index = drivers[bit]
    cell = cells[cell_name]
    kind = cell["type"]
    connections = cell["connections"]
    if kind == "clock_gate":
        return []
    if kind in BITWISE:
        found = [connections[name][index] for name in ("A", "B") if name in connections]
        return found + list(connections.get("S", []))
    if kind == "$pmux":
        width = len(connections["A"])
        return [connections["A"][index]] + connections["B"][index::width] + list(connections["S"])
    return [bit for name, direction in cell["port_directions"].items() if direction == "input" for bit in connections[name]]


def cone(roots):
    leaves = set()
    seen = set()
    stack = [bit for bit in roots if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in register_of or bit not in drivers or cells[drivers[bit][0]]["type"] == "clock_gate":
            leaves.add(bit)
            continue
        stack.extend(item for item in inputs_of(bit) if isinstance(item, int))
    return leaves


# reset_n through inverters only: its polarity, or None
def reset_literal(bit):
    inverted = False
    while bit != reset_bit:
        if bit not in drivers or bit in register_of:
            return None
        cell_name, _, _ = drivers[bit]
        cell = cells[cell_name]
        if cell["type"] not in INVERTERS or len(cell["connections"]["A"]) != 1:
            return None
        bit = cell["connections"]["A"][0]
        inverted = not inverted
    return not inverted


# A synchronous reset is a multiplexer on reset_n at the root of the next state that selects
# a constant in reset (wanted None). At the root of a clock gate's enable (wanted "1") it is a
# term ~reset_n that opens the gate in reset. Returns whether one was found and what remains.
def strip_reset(bit, wanted):
    found = False
    while isinstance(bit, int):
        literal = reset_literal(bit)
        if literal is not None:
            forced = "0" if literal else "1"
            if wanted is None or forced == wanted:
                return True, []
            break
        if bit not in drivers or bit in register_of:
            break
        cell_name, _, index = drivers[bit]
        cell = cells[cell_name]
        connections = cell["connections"]
        kind = cell["type"]
        if kind == "$mux" and reset_literal(connections["S"][0]) is not None:
            high_selects = reset_literal(connections["S"][0])
            in_reset, other = ("A", "B") if high_selects else ("B", "A")
            value = connections[in_reset][index]
            if value in ("0", "1") and (wanted is None or value == wanted):
                found = True
                bit = connections[other][index]
                continue
            break
        if kind in ("$or", "$logic_or") and wanted == "1":
            if kind == "$logic_or" and (len(connections["A"]) != 1 or len(connections["B"]) != 1):
                break
            pair = [connections[name][0 if kind == "$logic_or" else index] for name in ("A", "B")]
            opening = [isinstance(item, int) and reset_literal(item) is False for item in pair]
            if opening[0] != opening[1]:
                found = True
                bit = pair[1] if opening[0] else pair[0]
                continue
        break
    return found, [bit]


def domain(bit):
    while True:
        if bit == clk_bit:
            return "clk"
        if bit == cfg_clk_bit:
            return "cfg_clk"
        if bit not in drivers or cells[drivers[bit][0]]["type"] != "clock_gate":
            return None
        bit = cells[drivers[bit][0]]["connections"]["clk"][0]


def gate_of(cell):
    bit = cell["connections"]["CLK"][0]
    if bit in drivers and cells[drivers[bit][0]]["type"] == "clock_gate":
        gate = cells[drivers[bit][0]]
        if domain(gate["connections"]["clk"][0]) is None:
            fail(f"{drivers[bit][0]} is not on clk or cfg_clk")
        return drivers[bit][0], gate["connections"]["enable"][0]
    return None, None


# cones of every register
facts = {}
for cell_name, cell in registers.items():
    gate_name, enable = gate_of(cell)
    has_reset = True
    gate_opens = True
    full_roots = list(cell["connections"]["D"])
    rest_roots = []
    for bit in cell["connections"]["D"]:
        found, rest = strip_reset(bit, None)
        has_reset &= found
        rest_roots += rest
    if gate_name:
        gate_opens, rest = strip_reset(enable, "1")
        full_roots.append(enable)
        rest_roots += rest
    full = cone(full_roots)
    facts[cell_name] = {
        "name": register_name(cell_name),
        "domain": domain(cell["connections"]["CLK"][0]),
        "reset": has_reset and gate_opens,
        "gate_shut": has_reset and not gate_opens,
        "full": full,
        "rest": cone(rest_roots),
    }
    if facts[cell_name]["domain"] is None:
        fail(f"{facts[cell_name]['name']} is clocked by neither clk nor cfg_clk")

decision_bits = {bit for name in DECISION for bit in net_bits(name)}
cleared = {cell_name for cell_name, fact in facts.items() if fact["domain"] == "cfg_clk" and cfg_reset_bit in fact["full"]}

# rules
offences = []
loaded = []
for cell_name, fact in sorted(facts.items(), key=lambda item: item[1]["name"]):
    name = fact["name"]
    decision = bool(fact["full"] & decision_bits)
    if decision:
        loaded.append(name)
    if reset_bit in fact["full"]:
        if decision:
            state = "has a reset" if fact["reset"] else "has no reset"
            offences.append(f"{name}: loaded by the performing decision, {state} and reads reset_n")
        elif fact["gate_shut"]:
            offences.append(f"{name}: reads reset_n, but its clock gate is not opened in reset")
        elif not fact["reset"]:
            offences.append(f"{name}: has no reset and reads reset_n")
        elif reset_bit in fact["rest"]:
            offences.append(f"{name}: reads reset_n beyond its synchronous reset")
    if decision:
        sources = sorted({facts[register_of[bit]]["name"] for bit in fact["full"] if register_of.get(bit) in cleared})
        for source_name in sources:
            offences.append(f"{name}: loaded by the performing decision and reads {source_name}, which cfg_reset_n clears")

print(f"{arguments.source}: {len(facts)} registers, loaded by the performing decision: {', '.join(loaded)}")
if not loaded:
    fail("no register is loaded by the performing decision")
for offence in offences:
    print(offence)
if offences:
    print("REGISTER PORT RESETS FAIL")
    sys.exit(1)
print("REGISTER PORT RESETS PASS")
