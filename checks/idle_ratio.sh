#!/bin/sh
# ============================================================================
# idle_ratio.sh : link-down power over workload power
# ============================================================================
# Usage: checks/idle_ratio.sh   (from the project's root)
#   TOP_NETLIST, BLOCK_NETLIST  netlists (default: the sign-off runs' final.v)
#   STIM                        stimulus (default: build/vectors/workload/stim.hex,
#                               else random samples of the bench's own)
#   CYCLES, LINK_DOWN, WINDOW   run length, link drop and start of the
#                               measured window, in cycles (6000, 2000, 2200)
#   WORK                        build folder (build/checks/idle_ratio)

top_netlist=${TOP_NETLIST:-build/signoff/tiac_top/layout/final.v}
block_netlist=${BLOCK_NETLIST-build/signoff/tiac_tile/layout/final.v}
stim=${STIM-build/vectors/workload/stim.hex}
cycles=${CYCLES:-6000}
link_down=${LINK_DOWN:-2000}
window=${WINDOW:-2200}
work=${WORK:-build/checks/idle_ratio}
sdc=constraints/tiac_top.func.sdc

# The specification's limit on idle standard-cell power, in % of full load
limit=15

fail() {
  echo "idle_ratio: $1"
  echo "CHECK idle_ratio FAIL no figure ($2)"
  exit 1
}

for file in $top_netlist $block_netlist $sdc tests/checks/idle_ratio_tb.sv; do
  [ -f "$file" ] || fail "no $file" "cannot run"
done
mkdir -p "$work" || fail "cannot make $work" "cannot run"

# Both runs share the stimulus; the link-down run holds link_active low
# from LINK_DOWN on, with the ADC inputs still toggling. The window opens
# 200 cycles after the drop, so the 16-cycle drain and an update of at most
# 128 cycles have ended and the gates are closed.
stim_arg=""
if [ -n "$stim" ] && [ -f "$stim" ]; then
  stim_arg="+stim=$stim"
  echo "idle_ratio: stimulus $stim"
else
  echo "idle_ratio: no stimulus file, random samples"
fi

# ----------------------------------------------------------------------------
# Build the netlist simulation with SAIF output
# ----------------------------------------------------------------------------
sh checks/cell_models.sh build/checks/cells || fail "no cell models" "cannot run"

rm -rf "$work/obj"
verilator --binary --timing --trace-saif -j 2 -Wno-fatal -Wno-lint -Wno-style -fno-inline \
  --top-module idle_ratio_tb -Mdir "$work/obj" \
  build/checks/cells/cells.v rtl/sim/ICGx1_ASAP7_75t_R.sv rtl/sim/fakeregfile_32x46.sv \
  $top_netlist $block_netlist tests/checks/idle_ratio_tb.sv \
  > "$work/build.log" 2>&1
[ -x "$work/obj/Vidle_ratio_tb" ] || fail "Verilator failed; see $work/build.log" "cannot run"

# ----------------------------------------------------------------------------
# Two runs and their power
# ----------------------------------------------------------------------------
for run in workload linkdown; do
  drop=-1
  [ "$run" = "linkdown" ] && drop=$link_down
  rm -f "$work/$run.saif"
  "$work/obj/Vidle_ratio_tb" $stim_arg +cycles=$cycles +link_down=$drop +window=$window \
    +saif="$work/$run.saif" > "$work/$run.sim.log" 2>&1
  grep -q "IDLE RATIO RUN" "$work/$run.sim.log" || fail "the $run run did not finish; see $work/$run.sim.log" "cannot run"
  [ -s "$work/$run.saif" ] || fail "the $run run wrote no SAIF" "cannot run"

  # Verilator counts toggles from $dumpvars on, but its DURATION and T0
  # run from time 0. Both are set to the window, or every rate reads low.
  python3 - "$work/$run.saif" "$work/$run.window.saif" $((cycles - window)) <<'EOF_SAIF' \
    || fail "cannot rewrite the $run SAIF" "cannot run"
import re
import sys

source, target, window_cycles = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
units_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[scale.group(2)]
duration = round(window_cycles * 888.9 / units_ps)


def window_net(found):
    high, tz, tx = int(found.group(2)), int(found.group(3)), int(found.group(4))
    return f"(T0 {max(0, duration - high - tz - tx)}) (T1 {high}) (TZ {tz}) (TX {tx})"


text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text)
if count != 1:
    sys.exit(1)
text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", window_net, text)
open(target, "w").write(text)
EOF_SAIF

  TOP_NETLIST=$top_netlist BLOCK_NETLIST=$block_netlist SAIF=$work/$run.window.saif \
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
