#!/bin/sh
# ============================================================================
# xprop_netlist.sh : the four-state check on the final netlists
# ============================================================================
# Usage: checks/xprop_netlist.sh   (from the project's root)
#   TOP_NETLIST, BLOCK_NETLIST  netlists (default: the sign-off runs' final.v
#                               under SIGNOFF_TOP and SIGNOFF_TILE)
#   SIGNOFF_TOP, SIGNOFF_TILE   the levels' sign-off folders
#                               (build/signoff/tiac_top, build/signoff/tiac_tile;
#                               the ECO top's is build/signoff/tiac_top_eco)
#   CELLS                       cell models folder (build/checks/cells)
#   WORK                        build folder (build/checks/xprop_netlist)
#
# Runs checks/xprop.sh, bench and judgement unchanged, on the top's and the
# tile's netlists over the kit's cell models (checks/cell_models.sh) in
# place of the RTL. The bench imports the package, so the package's RTL
# file comes first. The design file that xprop.sh reads is written here,
# in the work folder.
signoff_top=${SIGNOFF_TOP:-build/signoff/tiac_top}
signoff_tile=${SIGNOFF_TILE:-build/signoff/tiac_tile}
top_netlist=${TOP_NETLIST:-$signoff_top/layout/final.v}
block_netlist=${BLOCK_NETLIST-$signoff_tile/layout/final.v}
cells=${CELLS:-build/checks/cells}
work=${WORK:-build/checks/xprop_netlist}

fail() {
  echo "xprop_netlist: $1"
  echo "CHECK xprop FAIL no figure (cannot run)"
  exit 1
}

for file in "$top_netlist" "$block_netlist"; do
  [ -f "$file" ] || fail "no netlist $file"
done
mkdir -p "$work" || fail "cannot make $work"
sh checks/cell_models.sh "$cells" || fail "no cell models"

python3 - "$cells/cells.v" "$block_netlist" "$top_netlist" > "$work/design.json" <<'EOF' \
  || fail "cannot write $work/design.json"
import json
import sys

with open("design.json") as stream:
    design = json.load(stream)
design["files"] = ["rtl/tiac_pkg.sv"] + sys.argv[1:]
json.dump(design, sys.stdout, indent=1)
EOF

echo "xprop_netlist: netlists $top_netlist and $block_netlist"
WORK=$work sh checks/xprop.sh "$work/design.json"
