# Puppis-TIAC top: the specification's limits for the level tiac_top.
kind = "block"
kit = "asap7"
cells = 48000                     # the top's own logic as planned after its first full synthesis (47,645 cells); the first estimate was 16,000

[limits]
ir_drop_pct = 1.5                 # static drop per rail: the top's half of the 3% that it shares with the tile

[routing]
top_layer = "M7"                  # the top routes on M1 to M7
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.5  # each SRAM, as the specification assumes for IR drop

# Clocks. The first entry that matches binds, so the functional ones come first.
[[timing.clock]]                  # compute clock, 1.125 GHz
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]   # [hold, setup]

[[timing.clock]]                  # register ring clock, 100 MHz, asynchronous to clk
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                  # scan shift: every clock at 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                  # any other clock: the same uncertainty
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Ports. The first entry that names a port and has the key binds.
[[timing.port]]                   # clock ports are driven by a stronger buffer
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]                   # ADC back end, south edge; it abuts
name = ["adc_*"]
modes = ["func"]
input_ns = [0.355, 0.355]

[[timing.port]]                   # corrected outputs to the equalizer, north edge
name = ["cor_*"]
modes = ["func"]
output_ns = [0.445, 0.445]
load_ff = 5.0

[[timing.port]]                   # register ring and link-active, west edge: 45% of their clock
name = ["ring_*", "link_active"]
modes = ["func", "shift"]
input_pct = [45.0, 45.0]
output_pct = [45.0, 45.0]

[[timing.port]]                   # every other port, and every port in scan shift
name = ["*"]
input_pct = [45.0, 45.0]
output_pct = [45.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Figures that the bench's workload run prints as FIGURE lines.
[[goal]]                          # 32 samples per cycle, sustained
figure = "bench_samples_per_cycle"
min = 32

[[goal]]                          # ADC input port to corrected output port
figure = "bench_latency_cycles"
max = 14

[[goal]]                          # a full update commits within 128 cycles of a window's end
figure = "bench_commit_cycles"
max = 128

[[goal]]                          # a commit acts on the same sample at all 32 subconverters
figure = "bench_commit_spread_samples"
max = 0

[[goal]]                          # an estimator hold acts on the same sample at all 32 subconverters
figure = "bench_hold_spread_samples"
max = 0

# Outline, set at RTL freeze: 3:1, eight tiles of at most 5,900 um2 (54.0 um
# wide) in one row, channels of at most 10 um, 2.16 um margins. The height
# rounds up to the 2.16 um grid: 506.7 x 170.6 um.
[[goal]]
figure = "die_area_um2"
max = 86500
