#!/usr/bin/env bash
# The shift check must pass on the stitched database and fail on two broken copies of its
# netlist: chain 3 cut short by one flop, and two SI pins of chain 7 swapped. Settings as for
# scripts/scan_shift_check.sh.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${SCAN_WORK:-build/scan_shift}/bad_chain
mkdir -p "$work"

output=$(SCAN_WORK=$work/good scripts/scan_shift_check.sh)
if [ $? -ne 0 ]; then
  tail -3 <<< "$output"
  echo "scan_shift_check.sh fails on the stitched database"
  exit 1
fi
echo "stitched database: $(tail -1 <<< "$output")"
netlist=${SCAN_NETLIST:-$work/good/netlist.v}

status=0
for mutation in cut swap; do
  python3 - "$netlist" $mutation "$work/$mutation.v" <<'EOF'
import re
import sys

source, mutation, target = sys.argv[1:]
text = open(source).read()
flops = {}
for match in re.finditer(r'^\s*SDF\w+\s+(\S+)\s*\((.*?)\);$', text, re.M | re.S):
    pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(2)))
    flops[match.group(1)] = (pins, match)
loads = {pins['SI'].strip(): name for name, (pins, _) in flops.items()}

# chain order from its scan_in port
chain = 3 if mutation == 'cut' else 7
order = []
net = f'scan_in[{chain}]'
while net in loads and len(order) <= len(flops):
    order.append(loads[net])
    net = flops[order[-1]][0]['QN'].strip()
if len(order) < 21:
    sys.exit(f'chain {chain} has only {len(order)} flops in {source}')

if mutation == 'cut':
    inputs = {order[1]: f'scan_in[{chain}]'}
else:
    inputs = {order[10]: flops[order[20]][0]['SI'], order[20]: flops[order[10]][0]['SI']}
edits = sorted(((flops[name][1], net) for name, net in inputs.items()), key=lambda edit: -edit[0].start())
for match, net in edits:
    statement = re.sub(r'\.SI\([^()]*\)', lambda _: f'.SI({net})', match.group(0))
    text = text[:match.start()] + statement + text[match.end():]
open(target, 'w').write(text)
EOF
  [ $? -eq 0 ] || { echo "$mutation: no broken netlist written"; status=1; continue; }
  chain=$([ $mutation = cut ] && echo 3 || echo 7)

  output=$(SCAN_NETLIST=$work/$mutation.v SCAN_WORK=$work/$mutation scripts/scan_shift_check.sh)
  if [ $? -eq 0 ] || [ "$(tail -1 <<< "$output")" != "SCAN SHIFT FAIL" ]; then
    echo "$mutation: scan_shift_check.sh did not fail"
    status=1
  elif ! grep -qE "^chain $chain .*: FAIL$" <<< "$output" \
    || [ "$(grep -cE '^chain [0-7] .*: PASS$' <<< "$output")" -ne 7 ]; then
    echo "$mutation: scan_shift_check.sh failed, but not on chain $chain alone:"
    grep "^chain " <<< "$output"
    status=1
  else
    echo "$mutation: $(grep -E "^chain $chain " <<< "$output")"
  fi
done
exit $status
