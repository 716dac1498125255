#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

good=${CHECK_ODB:?}
spef=${CHECK_SPEF:?}
scratch=${BUILD_DIR:?}/tests/port_skew
slow_leaf=$scratch/slow_leaf.odb
moved_pin=$scratch/moved_pin.odb
rm -rf "$scratch"
mkdir -p "$scratch"

# Two copies around the flop behind pt_in_valid: one with its leaf buffer swapped for a hold
# delay cell, which keeps the SPEF valid, and one with its clock pin moved onto the clk port's
# net, which the SPEF no longer matches.
openroad -no_init -no_splash -exit <(cat <<TCL
read_db $good
set block [ord::get_db_block]

proc first_flop {net} {
  foreach iterm [\$net getITerms] {
    if {![\$iterm isInputSignal]} continue
    set inst [\$iterm getInst]
    if {[[\$inst getMaster] isSequential]} {
      return \$inst
    }
    set inputs 0
    set output NULL
    foreach pin [\$inst getITerms] {
      incr inputs [\$pin isInputSignal]
      if {[\$pin isOutputSignal]} {
        set output [\$pin getNet]
      }
    }
    if {\$inputs == 1 && \$output ne "NULL"} {
      set flop [first_flop \$output]
      if {\$flop ne ""} {
        return \$flop
      }
    }
  }
  return ""
}

set flop [first_flop [[\$block findBTerm pt_in_valid] getNet]]
if {\$flop eq ""} {
  puts "no flop behind pt_in_valid in $good"
  exit 1
}
set clock_pin [\$flop findITerm CLK]
set leaf [\$clock_pin getNet]
set buffer ""
set sinks [open $scratch/slow_leaf_sinks.txt w]
foreach iterm [\$leaf getITerms] {
  if {[\$iterm isOutputSignal]} {
    set buffer [\$iterm getInst]
  } else {
    puts \$sinks [[\$iterm getInst] getName]
  }
}
close \$sinks
set master [\$buffer getMaster]
if {![\$buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]]} {
  puts "[\$buffer getName] ([\$master getName]) cannot take HB4xp67_ASAP7_75t_L"
  exit 1
}
puts "slowed [\$buffer getName] ([\$master getName]) on [\$leaf getName] ahead of [\$flop getName]"
write_db $slow_leaf

\$buffer swapMaster \$master
set root [[\$block findBTerm clk] getNet]
\$clock_pin disconnect
\$clock_pin connect \$root
puts "moved [\$flop getName] from [\$leaf getName] to [\$root getName]"
write_db $moved_pin
TCL
) > "$scratch/bad_databases.log" 2>&1 || { tail -5 "$scratch/bad_databases.log"; exit 1; }
grep "^slowed\|^moved" "$scratch/bad_databases.log"

check() {
  CHECK_ODB=$1 CHECK_SPEF=$2 openroad -no_init -no_splash -exit scripts/check_port_skew.tcl > "$3" 2>&1
}

# slowed leaf
# The database escapes the brackets in instance names and the check prints them plain.
sinks=$(tr -d '\\' < "$scratch/slow_leaf_sinks.txt")
if check "$slow_leaf" "$spef" "$scratch/slow_leaf_check.log"; then
  echo "check_port_skew passed a port register behind a hold delay cell in the clock tree"
  exit 1
fi
for corner in slow fast typical; do
  line=$(grep -E "^FAIL  $corner .* [1-9][0-9]* over 30 ps$" "$scratch/slow_leaf_check.log" || true)
  register=$(sed -E 's/.* at (.*), [0-9]+ over 30 ps$/\1/' <<< "$line")
  if [ -z "$line" ] || ! grep -qxF "$register" <<< "$sinks"; then
    echo "check_port_skew failed, but not on a register of the slowed leaf at the $corner corner:"
    grep "^FAIL" "$scratch/slow_leaf_check.log" || tail -5 "$scratch/slow_leaf_check.log"
    exit 1
  fi
done
grep "^FAIL" "$scratch/slow_leaf_check.log"

# moved clock pin
if check "$moved_pin" "$spef" "$scratch/moved_pin_check.log"; then
  echo "check_port_skew passed a database that its SPEF does not match"
  exit 1
fi
if ! grep -q "^FAIL  parasitics: .* loaded drivers without parasitics" "$scratch/moved_pin_check.log"; then
  echo "check_port_skew failed, but not on the parasitics:"
  grep "^FAIL" "$scratch/moved_pin_check.log" || tail -5 "$scratch/moved_pin_check.log"
  exit 1
fi
grep "^FAIL" "$scratch/moved_pin_check.log"

# missing SPEF
if check "$good" "$scratch/missing.spef" "$scratch/missing_check.log"; then
  echo "check_port_skew passed a missing SPEF"
  exit 1
fi
if ! grep -qF "FAIL  inputs: $scratch/missing.spef is missing" "$scratch/missing_check.log"; then
  echo "check_port_skew failed, but not on the missing SPEF:"
  tail -5 "$scratch/missing_check.log"
  exit 1
fi
grep "^FAIL" "$scratch/missing_check.log"
echo "check_port_skew rejects a port register on a slowed leaf, a SPEF of another database and a missing SPEF"
