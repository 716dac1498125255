#!/usr/bin/env python3
import sys

COLUMNS = [
    ("cfg_reset_n", "cfg_reset_n", 1),
    ("reset_n", "reset_n", 1),
    ("reg_req", "reg_req", 1),
    ("reg_ack", "reg_ack", 1),
    ("request_level", "request_level", 1),
    ("port.request_synced", "request_synced", 1),
    ("ack_level", "ack_level", 1),
    ("perform", "perform", 1),
    ("write", "write", 1),
    ("address", "address", 8),
    ("write_data", "write_data", 32),
    ("held[40]", "held_write", 1),
    ("held[39:32]", "held_address", 8),
    ("held[31:0]", "held_write_data", 32),
]

if len(sys.argv) != 2:
    sys.exit("usage: register_port_trace.py trace.vcd")

# signals of the harness and its port instance, one snapshot a step
codes = {}
widths = {}
scopes = []
values = {}
steps = {}
with open(sys.argv[1]) as trace:
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append(".".join(scopes[1:] + [words[4]]))
            widths[words[3]] = int(words[2])
        elif words[0].startswith("#"):
            if "smt_step" in values:
                steps[int(values["smt_step"], 2)] = dict(values)
        elif words[0].startswith("b"):
            for name in codes.get(words[1], []):
                values[name] = words[0][1:].rjust(widths[words[1]], "0")
        elif words[0][0] in "01xz":
            for name in codes.get(words[0][1:], []):
                values[name] = words[0][0]
if "smt_step" in values:
    steps[int(values["smt_step"], 2)] = dict(values)

if not steps:
    sys.exit("the trace holds no steps")


def value_of(snapshot, name):
    if name.endswith("]"):
        base, part = name[:-1].split("[")
        if base not in snapshot:
            return None
        high, low = (int(item) for item in (part.split(":") * 2)[:2])
        whole = snapshot[base]
        return whole[len(whole) - 1 - high:len(whole) - low]
    return snapshot.get(name)


def shown(value, width):
    if value is None:
        return "-"
    if "x" in value or "z" in value:
        return value
    return f"{int(value, 2):0{(width + 3) // 4}x}" if width > 1 else value


rows = [["step", "ns"] + [label for _, label, _ in COLUMNS]]
for step in sorted(steps):
    row = [shown(value_of(steps[step], name), width) for name, _, width in COLUMNS]
    if row != rows[-1][2:] or step == max(steps):
        rows.append([str(step), f"{step / 2:.1f}"] + row)

spaces = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
for row in rows:
    print("  ".join(item.rjust(space) for item, space in zip(row, spaces)))
