#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

good=${CHECK_ODB:?}
scratch=$BUILD_DIR/tests
bad=$scratch/bad_fanout.odb
mkdir -p "$scratch"

# every clone of the most cloned register hands its loads back to the original
openroad -no_init -no_splash -exit <(cat <<TCL
read_db $good
set block [ord::get_db_block]
set clones [dict create]
foreach inst [\$block getInsts] {
  if {[regexp {^(.*)_clone\d+\$} [\$inst getName] -> original]} {
    dict lappend clones \$original \$inst
  }
}
if {![dict size \$clones]} {
  puts "no clone in $good"
  exit 1
}
set most ""
dict for {original list} \$clones {
  if {\$most eq "" || [llength \$list] > [llength [dict get \$clones \$most]]} {
    set most \$original
  }
}
set net [[[\$block findInst \$most] findITerm QN] getNet]
foreach clone [dict get \$clones \$most] {
  set clone_net [[\$clone findITerm QN] getNet]
  foreach iterm [\$clone_net getITerms] {
    if {[\$iterm getInst] eq \$clone} continue
    \$iterm disconnect
    \$iterm connect \$net
  }
}
puts "moved the loads of [llength [dict get \$clones \$most]] clones onto \$most"
write_db $bad
TCL
) > "$scratch/bad_fanout.log" 2>&1 || { tail -5 "$scratch/bad_fanout.log"; exit 1; }
grep "^moved" "$scratch/bad_fanout.log"

if CHECK_ODB=$bad openroad -no_init -no_splash -exit scripts/check_fanout.tcl > "$scratch/bad_fanout_check.log" 2>&1; then
  echo "check_fanout passed a register that drives the loads of all its clones"
  exit 1
fi
if ! grep -q "^FAIL  .* drives [0-9]* loads" "$scratch/bad_fanout_check.log"; then
  echo "check_fanout failed, but not on a fanout:"
  tail -5 "$scratch/bad_fanout_check.log"
  exit 1
fi
grep -m 3 "^FAIL" "$scratch/bad_fanout_check.log"

if CHECK_ODB=$scratch/missing.odb openroad -no_init -no_splash -exit scripts/check_fanout.tcl > "$scratch/missing_check.log" 2>&1; then
  echo "check_fanout passed a missing database"
  exit 1
fi
echo "check_fanout rejects a register over the fanout limit and a missing database"
