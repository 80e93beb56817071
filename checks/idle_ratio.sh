#!/bin/sh
# ============================================================================
# idle_ratio.sh : link-down power over workload power
# ============================================================================
# Usage: checks/idle_ratio.sh   (from the project's root)
#   TOP_NETLIST, BLOCK_NETLIST  netlists (default: the sign-off runs' final.v
#                               under SIGNOFF_TOP and SIGNOFF_TILE)
#   SIGNOFF_TOP, SIGNOFF_TILE   the levels' sign-off folders
#                               (build/signoff/tiac_top, build/signoff/tiac_tile;
#                               the ECO top's is build/signoff/tiac_top_eco)
#   STIM                        stimulus (default: build/vectors/workload/stim.hex,
#                               else random samples of the bench's own)
#   CYCLES, LINK_DOWN, WINDOW   run length, link drop and start of the
#                               measured window, in cycles (2950, 2000, 2200)
#   WORK                        build folder (build/checks/idle_ratio)
#   CELLS                       cell models folder (build/checks/cells)

signoff_top=${SIGNOFF_TOP:-build/signoff/tiac_top}
signoff_tile=${SIGNOFF_TILE:-build/signoff/tiac_tile}
top_netlist=${TOP_NETLIST:-$signoff_top/layout/final.v}
block_netlist=${BLOCK_NETLIST-$signoff_tile/layout/final.v}
stim=${STIM-build/vectors/workload/stim.hex}
cycles=${CYCLES:-2950}
link_down=${LINK_DOWN:-2000}
window=${WINDOW:-2200}
work=${WORK:-build/checks/idle_ratio}
cells=${CELLS:-build/checks/cells}
sdc=constraints/tiac_top.func.sdc

# Verilator's build and verilation jobs
jobs=4

# The specification's limit on idle standard-cell power, in % of full load
limit=15

fail() {
  echo "idle_ratio: $1"
  echo "CHECK idle_ratio FAIL no figure ($2)"
  exit 1
}

# Prints the time taken by a step since the previous call
step_start=$(date +%s)
step_done() {
  now=$(date +%s)
  echo "idle_ratio: $1 took $((now - step_start)) s"
  step_start=$now
}

for file in $top_netlist $block_netlist $sdc tests/checks/idle_ratio_tb.sv; do
  [ -f "$file" ] || fail "no $file" "cannot run"
done
mkdir -p "$work" || fail "cannot make $work" "cannot run"
echo "idle_ratio: netlists $top_netlist $block_netlist"

# Both runs share the stimulus; the link-down run holds link_active low
# from LINK_DOWN on, with the ADC inputs still toggling. The window opens
# 200 cycles after the drop, so the 16-cycle drain and an update of at most
# 128 cycles have ended and the gates are closed. The default window of 750
# cycles holds two statistics windows of 375 cycles (256 accepted samples
# and the 119-sample blackout), each with its update and commit.
[ "$window" -lt "$cycles" ] || fail "WINDOW $window is not below CYCLES $cycles" "cannot run"
stim_arg=""
if [ -n "$stim" ] && [ -f "$stim" ]; then
  # A short file would leave the later cycles undriven.
  words=$(grep -c '^[0-9a-fA-F]' "$stim")
  [ "$words" -ge "$cycles" ] || fail "$stim holds $words cycles, below CYCLES $cycles" "cannot run"
  stim_arg="+stim=$stim"
  echo "idle_ratio: stimulus $stim"
else
  echo "idle_ratio: no stimulus file, random samples"
fi

# ----------------------------------------------------------------------------
# Build the netlist simulation with VCD output
# ----------------------------------------------------------------------------
# Signals and instances whose names begin with '_' are traced too: Yosys
# names most cells that way, and Verilator leaves them out by default.
# C++ is compiled at -O0: the build time dominates the check, not the run.
sh checks/cell_models.sh "$cells" || fail "no cell models" "cannot run"
step_done "cell models"

rm -rf "$work/obj"
verilator --binary --timing --trace --trace-underscore -j $jobs \
  -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module idle_ratio_tb -Mdir "$work/obj" \
  "$cells/cells.v" rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/ICGx4_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv \
  $top_netlist $block_netlist tests/checks/idle_ratio_tb.sv \
  > "$work/build.log" 2>&1
[ -x "$work/obj/Vidle_ratio_tb" ] || fail "Verilator failed; see $work/build.log" "cannot run"
step_done "Verilator build"

# ----------------------------------------------------------------------------
# Two runs and their power
# ----------------------------------------------------------------------------
# The VCD holds the window only, from $dumpvars to the end of the run, so
# OpenSTA's rates need no correction.
for run in workload linkdown; do
  drop=-1
  [ "$run" = "linkdown" ] && drop=$link_down
  rm -f "$work/$run.vcd"
  "$work/obj/Vidle_ratio_tb" $stim_arg +cycles=$cycles +link_down=$drop +window=$window \
    +vcd="$work/$run.vcd" > "$work/$run.sim.log" 2>&1
  grep -q "IDLE RATIO RUN" "$work/$run.sim.log" || fail "the $run run did not finish; see $work/$run.sim.log" "cannot run"
  [ -s "$work/$run.vcd" ] || fail "the $run run wrote no VCD" "cannot run"
  step_done "$run run"

  TOP_NETLIST=$top_netlist BLOCK_NETLIST=$block_netlist VCD=$work/$run.vcd \
    SCOPE=idle_ratio_tb/dut SDC=$sdc \
    sta -no_init -exit checks/idle_power.tcl > "$work/$run.power.log" 2>&1
  line=$(grep "^POWER" "$work/$run.power.log")
  grep "Annotated" "$work/$run.power.log" | sed "s/^/idle_ratio: $run: /"
  case "$line" in
    "POWER cells="*) ;;
    *) fail "no power for the $run run: $line; see $work/$run.power.log" "cannot run" ;;
  esac
  echo "$line" | sed -n 's/.*cells=\([^ ]*\).*/\1/p' > "$work/$run.watts"
  echo "idle_ratio: $run: $line"
  step_done "$run power"

  # The VCD is hundreds of MB; the power log keeps what the check needs.
  rm -f "$work/$run.vcd"
done

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------
python3 - "$work/workload.watts" "$work/linkdown.watts" "$limit" <<'EOF'
import sys

full = float(open(sys.argv[1]).read())
idle = float(open(sys.argv[2]).read())
limit = float(sys.argv[3])
if full <= 0:
    print("idle_ratio: workload power is not positive")
    print("CHECK idle_ratio FAIL no figure (cannot run)")
    sys.exit(1)
ratio = 100.0 * idle / full
verdict = "PASS" if ratio <= limit else "FAIL"
print(f"CHECK idle_ratio {verdict} {ratio:.1f}% (idle {idle * 1e3:.3f} mW, workload {full * 1e3:.3f} mW, limit {limit:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
EOF
