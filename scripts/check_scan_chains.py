#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CLK_CHAINS = range(7)
CFG_CHAIN = 7


def fail(message):
    print(message)
    print("SCAN CHAINS FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_scan_chains.py CHAIN_REPORT CHAIN_ORDER")
    report, order = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (report, order):
        if not path.is_file():
            fail(f"missing {path}")

    chains = {}
    total = None
    for line in report.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if re.fullmatch(r"\d+", fields[0]) and len(fields) == 7:
            chain, domain, length, _, _, last, _ = fields
            if int(chain) in chains:
                fail(f"chain {chain} listed twice")
            chains[int(chain)] = (domain, int(length), last)
        elif line.startswith("scan flops:"):
            total = int(line.split()[2])
        elif line.startswith(("crossing captures", "gated flops", "wire estimate", "shift:", "clock edges")):
            continue
        else:
            fail(f"unparsed line in {report}: {line}")

    if total is None:
        fail(f"no scan flop count in {report}")
    if sorted(chains) != list(range(8)):
        fail(f"chains {sorted(chains)} instead of 0 to 7")
    for chain in CLK_CHAINS:
        if chains[chain][0] != "clk":
            fail(f"chain {chain} is on {chains[chain][0]}, not clk")
    if chains[CFG_CHAIN][0] != "cfg_clk":
        fail(f"chain {CFG_CHAIN} is on {chains[CFG_CHAIN][0]}, not cfg_clk")
    clk_lengths = [chains[chain][1] for chain in CLK_CHAINS]
    if max(clk_lengths) - min(clk_lengths) > 1:
        fail(f"clk chains differ by more than one flop: {clk_lengths}")
    for chain, (_, length, last) in sorted(chains.items()):
        if "stage_first" in last:
            fail(f"chain {chain} ends on a synchronizer's first stage, {last}")
        if length < 1:
            fail(f"chain {chain} is empty")

    positions = {}
    seen = set()
    for line in order.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line in {order}: {line}")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        if name in seen:
            fail(f"{name} is on more than one chain position")
        seen.add(name)
        positions.setdefault(chain, []).append(position)
    for chain, (_, length, _) in chains.items():
        if sorted(positions.get(chain, [])) != list(range(length)):
            fail(f"chain {chain}: the order file does not hold positions 0 to {length - 1}")
    if len(seen) != total or sum(chain[1] for chain in chains.values()) != total:
        fail(f"{len(seen)} flops in the order file and {total} scan flops in the report")

    print(f"scan chains: clk {clk_lengths}, cfg_clk {chains[CFG_CHAIN][1]}, {total} scan flops")
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
