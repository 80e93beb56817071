#!/bin/sh
# ============================================================================
# count_cells.sh : tile cell count after Yosys synthesis
# ============================================================================
# Usage: tests/unit/tile/count_cells.sh N_STAT   (from the project's root)

set -e

n_stat=${1:-4}
work=build/tile/cells_$n_stat
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"

# Liberty files, RVT at SS, unpacked once for Yosys and ABC
liberty_args=""
for group in AO INVBUF OA SIMPLE; do
  src=$(ls "$lib_dir"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz)
  dst=$work/$(basename "$src" .gz)
  [ -f "$dst" ] || gunzip -c "$src" > "$dst"
  liberty_args="$liberty_args -liberty $dst"
done
seq_lib=$(ls "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

files="rtl/tiac_pkg.sv rtl/tiac_icg.sv rtl/tiac_lane.sv rtl/tiac_coef.sv rtl/tiac_stat.sv rtl/tiac_tctl.sv rtl/tiac_tile.sv"

# The clock gate stays a black-box cell from the SEQ library
cat > "$work/synth.ys" <<EOS
read_liberty -lib $seq_lib
read_slang $files --top tiac_tile -G N_STAT=$n_stat
synth -top tiac_tile -flatten
dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $seq_lib
abc -D 889 $liberty_args
opt_clean -purge
write_verilog -noattr $work/tiac_tile.v
tee -o $work/stat.txt stat $liberty_args -liberty $seq_lib
EOS

TMPDIR=/tmp yosys -q -l "$work/synth.log" -s "$work/synth.ys" > /dev/null
grep -E 'cells|Chip area|ICG|DFF' "$work/stat.txt"
