#!/usr/bin/env bash
# usage: scripts/check_views.sh [views folder], by default $BUILD_DIR/views
set -euo pipefail
cd "$(dirname "$0")/.."

views=${1:-${BUILD_DIR:?}/views}
exec python3 - "$views" rtl/echo_validator.v <<'PYTHON'
import os
import re
import sys
from pathlib import Path

views = Path(sys.argv[1])
rtl = Path(sys.argv[2])
design = "echo_validator"
if "PEAKS" not in os.environ or not os.environ["PEAKS"].isdigit():
    print("FAIL  PEAKS is not set: run this through make, which takes it from the configuration")
    sys.exit(1)
peaks = int(os.environ["PEAKS"])
failures = 0


def rule(name, problems):
    global failures
    if problems:
        failures += 1
        shown = "; ".join(problems[:5])
        more = f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""
        print(f"FAIL  {name}: {shown}{more}")
    else:
        print(f"PASS  {name}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]


def compare(name, found, expected, extra_allowed=()):
    problems = []
    for port, direction in expected.items():
        if port not in found:
            problems.append(f"{port} missing")
        elif found[port] != direction:
            problems.append(f"{port} is {found[port]}, not {direction}")
    for port in sorted(set(found) - set(expected) - set(extra_allowed)):
        problems.append(f"{port} is not a port of the RTL")
    rule(name, problems)


# ports of the RTL, one entry a bit
ports = {}
header = re.search(rf"^module\s+{design}\b.*?^\);", rtl.read_text(), re.S | re.M)
if not header:
    print(f"FAIL  rtl: no module {design} in {rtl}")
    sys.exit(1)
for line in header.group(0).splitlines():
    line = line.strip()
    if not re.match(r"(input|output|inout)\b", line):
        continue
    match = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+),?", line)
    if not match:
        print(f"FAIL  rtl: port line not understood: {line}")
        sys.exit(1)
    direction, msb, lsb, name = match.groups()
    for bit in bits(name, msb, lsb):
        ports[bit] = direction
if not ports:
    print("FAIL  rtl: no ports found")
    sys.exit(1)
print(f"INFO  {len(ports)} port bits in {rtl}")

files = {
    "lef": views / f"{design}.lef",
    "netlist": views / f"{design}.v",
    "sdc": views / f"{design}.sdc",
    "sdc shift": views / f"{design}_shift.sdc",
    "liberty ss": views / f"{design}_ss.lib",
    "liberty ff": views / f"{design}_ff.lib",
    "spef": views / f"{design}.spef",
}
texts = {}
for view, path in files.items():
    if not path.is_file():
        rule(f"{view} present", [f"{path} is missing"])
    elif path.stat().st_size == 0:
        rule(f"{view} present", [f"{path} is empty"])
    else:
        texts[view] = path.read_text()
supplies = ("VDD", "VSS")

# abstract
if "lef" in texts:
    text = texts["lef"]
    macro = re.search(rf"^MACRO {design}\n(.*?)^END {design}$", text, re.S | re.M)
    if not macro:
        rule("lef macro", [f"no MACRO {design}"])
    else:
        found = {}
        unplaced = []
        for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
            direction = re.search(r"DIRECTION (\w+) ;", body)
            use = re.search(r"USE (\w+) ;", body)
            if name in supplies:
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    unplaced.append(f"{name} is not a supply pin")
                continue
            found[name] = direction.group(1).lower() if direction else "none"
            if not re.search(r"LAYER M\d+ ;\s*RECT", body):
                unplaced.append(f"{name} has no shape on a metal layer")
        compare("lef pins", found, ports)
        rule("lef pin shapes and supplies", unplaced)

# netlist
if "netlist" in texts:
    text = texts["netlist"]
    module = re.search(rf"^module {design} \((.*?)\);\n(.*?)^endmodule", text, re.S | re.M)
    if not module:
        rule("netlist module", [f"no module {design}"])
    else:
        found = {}
        for direction, msb, lsb, name in re.findall(
                r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$", module.group(2), re.M):
            for bit in bits(name, msb or None, lsb or None):
                found[bit] = direction
        compare("netlist ports", found, ports)
        physical = sorted(set(re.findall(r"^ ((?:TAPCELL|FILLER|DECAP)\w*) ", module.group(2), re.M)))
        rule("netlist without physical-only cells", [f"{master} instances" for master in physical])

# constraints of both modes
for view, value in (("sdc", 0), ("sdc shift", 1)):
    if view not in texts:
        continue
    text = texts[view]
    names = set()
    for group in re.findall(r"get_ports \{([^}]*)\}", text):
        names.update(group.split())
    rule(f"{view} ports", [f"{name} is not a port of the RTL" for name in sorted(names - set(ports))])
    clocks = re.findall(r"create_clock -name (\S+) .*get_ports \{(\S+)\}", text)
    rule(f"{view} clocks", [] if sorted(clocks) == [("cfg_clk", "cfg_clk"), ("clk", "clk")]
         else [f"clocks {clocks}, expected clk and cfg_clk on their ports"])
    held = {name: int(level) for level, name in
            re.findall(r"set_case_analysis (\d) \[get_ports \{?(scan_en|scan_mode)\}?\]", text)}
    rule(f"{view} mode", [] if held == {"scan_en": value, "scan_mode": value}
         else [f"scan_en and scan_mode held at {held}, expected both at {value}"])

# timing models
clock_of = {port: ("cfg_clk" if port.startswith(("reg_", "cfg_")) else "clk") for port in ports}
# scan chain 7 is on cfg_clk, the other seven on clk
clock_of["scan_in[7]"] = clock_of["scan_out[7]"] = "cfg_clk"
# ports that, in the functional mode, have no arc or only some
arc_exceptions = {
    "scan_en": set(),         # held low by case analysis
    "scan_mode": set(),       # held low by case analysis
    "rst_n": {"setup_rising"},       # asynchronous reset, no hold relation
    "cfg_rst_n": {"setup_rising"},   # asynchronous reset, no hold relation
    "peak_tdata[30]": set(),  # unread by the peak buffer
    "peak_tdata[31]": set(),  # unread by the peak buffer
}
# The down index (rec_data[57:53]) counts to PEAKS - 1, so its top bit is constant in the
# synthesized netlist while PEAKS is at most 16 (echo_validator), and a register output above.
if peaks <= 16:
    arc_exceptions["rec_data[57]"] = set()


def pin_groups(text):
    # pin groups at any depth, with their bodies up to the matching brace
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def timing_groups(body):
    for match in re.finditer(r"\btiming\(\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield body[match.end():position - 1]


models = {}
for corner in ("ss", "ff"):
    view = f"liberty {corner}"
    if view not in texts:
        continue
    text = texts[view]
    cells = re.findall(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)
    rule(f"{view} cell", [] if cells == [design] else [f"cells {cells}, expected one {design}"])
    found = {}
    arcs = {}
    clock_pins = set()
    for name, body in pin_groups(text):
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        found[name] = direction.group(1) if direction else "none"
        if re.search(r"\bclock\s*:\s*true\s*;", body):
            clock_pins.add(name)
        for timing in timing_groups(body):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', timing)
            if not kind:
                continue
            values = [float(value) for group in re.findall(
                r"cell_(?:rise|fall)\s*\(\w+\)\s*\{.*?values\(\"([^)]*)\"\)", timing, re.S)
                for value in re.split(r"[\s,\"]+", group) if value]
            arcs.setdefault(name, {})[kind.group(1)] = (related.group(1) if related else None, values)
    compare(f"{view} pins", found, ports, extra_allowed=supplies)
    rule(f"{view} clocks", [f"{clock} is not a clock pin" for clock in ("clk", "cfg_clk")
                            if clock not in clock_pins])
    problems = []
    for port, direction in ports.items():
        if port in ("clk", "cfg_clk"):
            continue
        wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        wanted = arc_exceptions.get(port, wanted)
        have = arcs.get(port, {})
        if set(have) != wanted:
            problems.append(f"{port} has arcs {sorted(have) or 'none'}, expected {sorted(wanted) or 'none'}")
        for kind, (related, _) in have.items():
            if related != clock_of[port]:
                problems.append(f"{port} {kind} is related to {related}, not {clock_of[port]}")
    rule(f"{view} arcs", problems)
    models[corner] = arcs

if len(models) == 2:
    problems = []
    compared = 0
    for port, kinds in models["ss"].items():
        if "rising_edge" not in kinds:
            continue
        slow = kinds["rising_edge"][1]
        fast = models["ff"].get(port, {}).get("rising_edge", (None, []))[1]
        if not slow or len(fast) != len(slow):
            problems.append(f"{port} clock-to-output tables differ in size or are empty")
        elif any(f >= s for f, s in zip(fast, slow)):
            problems.append(f"{port} clock-to-output at FF ({min(fast):.1f} ps) not below SS ({min(slow):.1f} ps)")
        compared += 1
    if not compared:
        problems.append("no clock-to-output arcs to compare")
    rule(f"clock-to-output FF below SS ({compared} outputs)", problems)

# parasitics
if "spef" in texts:
    text = texts["spef"]
    problems = []
    if not re.search(rf'^\*DESIGN\s+"?{design}"?\s*$', text, re.M):
        problems.append(f"*DESIGN is not {design}")
    names = {}
    name_map = re.search(r"^\*NAME_MAP\n(.*?)^\*", text, re.S | re.M)
    if name_map:
        for index, name in re.findall(r"^(\*\d+)\s+(\S+)$", name_map.group(1), re.M):
            names[index] = name
    port_section = re.search(r"^\*PORTS\n(.*?)^(?:\*D_NET|\*R_NET|\*DEFINE)", text, re.S | re.M)
    found = {}
    if not port_section:
        problems.append("no *PORTS section")
    else:
        spef_directions = {"I": "input", "O": "output", "B": "inout"}
        for line in port_section.group(1).splitlines():
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or fields[1] not in spef_directions:
                problems.append(f"port line not understood: {line}")
                continue
            name = names.get(fields[0], fields[0]).replace("\\", "")
            found[name] = spef_directions[fields[1]]
    if not re.search(r"^\*D_NET", text, re.M):
        problems.append("no *D_NET")
    rule("spef header", problems)
    if port_section:
        compare("spef ports", found, ports, extra_allowed=supplies)

if failures:
    print(f"check_views: {failures} rules broken")
    sys.exit(1)
print("check_views: all rules hold")
PYTHON
