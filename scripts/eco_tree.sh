#!/bin/bash
# ============================================================================
# eco_tree.sh : patched source copies of the top's ECO
# ============================================================================
# Usage: eco_tree.sh OUT PATCH...
# OUT/src: the sources with every patch applied, in the order given.
# OUT/base: release 1.3's RTL and constraints with OUT/src's bench, model
# and scenarios, so that the new tests can run on the release's RTL.
# Each copy's design.json names the copy's files from the project's root.
set -euo pipefail

out=$1
shift

# Sources that the patches may change
copy_sources() {
  local tree=$1
  mkdir -p "$tree/rtl/sim" "$tree/tests" "$tree/flow/tiac_top"
  cp rtl/*.sv "$tree/rtl/"
  cp rtl/sim/*.sv "$tree/rtl/sim/"
  cp -r tb model constraints "$tree/"
  rm -rf "$tree/model/__pycache__"
  cp -r tests/cases "$tree/tests/"
  cp flow/tiac_top/config.mk "$tree/flow/tiac_top/"
  cp design.json "$tree/"
}

rm -rf "$out/src" "$out/base"

# Patched tree. fuzz 0: a patch that no longer fits exactly fails.
copy_sources "$out/src"
for patch_file in "$@"; do
  echo "eco_tree: applying $patch_file"
  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$out/src" -i "$PWD/$patch_file"
done

# Release 1.3's RTL with the patched bench, model and scenarios
copy_sources "$out/base"
rm -rf "$out/base/tb" "$out/base/model" "$out/base/tests/cases"
cp -r "$out/src/tb" "$out/src/model" "$out/base/"
cp -r "$out/src/tests/cases" "$out/base/tests/"
rm -rf "$out/base/model/__pycache__"

# design.json of each copy, from the patched one
python3 scripts/eco_design.py "$out/src/design.json" "$out/src" > "$out/src/design.json.new"
python3 scripts/eco_design.py "$out/src/design.json" "$out/base" > "$out/base/design.json"
mv "$out/src/design.json.new" "$out/src/design.json"
echo "eco_tree: $out/src and $out/base written"
