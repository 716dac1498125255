#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The kit's technology file names its LEF relative to the DEF's folder. Streamed from
# another folder with it, the DEF loses every via from the LEF, with warnings only.
def=$(realpath "${GDS_DEF:-$BUILD_DIR/6_final.def}")
work=$BUILD_DIR/tests/lost_vias
rm -rf "$work"
mkdir -p "$work"

(cd "$work" && "$PYTHON_EXE" - "$def" lost_vias.gds <<'PY'
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:]
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
layout = db.Layout()
layout.read(def_file, technology.load_layout_options)
layout.write(gds_file)
PY
) > "$work/stream.log" 2>&1

if "$PYTHON_EXE" flow/check_gds.py "$work/lost_vias.gds" "$def" echo_validator > "$work/check.log" 2>&1; then
  echo "check_gds.py passed a GDS streamed without the LEF's vias"
  exit 1
fi
if ! grep -q "via placements in the GDS against" "$work/check.log"; then
  echo "check_gds.py failed, but not on the vias:"
  tail -5 "$work/check.log"
  exit 1
fi
grep "^error: .* via placements" "$work/check.log"
echo "check_gds.py rejects a GDS that lost its vias"
