# Tyne-MPA sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 placed cells; this is twice that as a ceiling
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.27

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Station inputs
[[timing.port]]
name = ["st1_*", "st2_*", "st3_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.3]

# Candidates to the sector sorter
[[timing.port]]
name = ["cand_*"]
modes = ["func", "capture"]
output_ns = [0.0, 3.6]

# Overlap exchange with the other sector's instance
[[timing.port]]
name = ["ovl_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# Register port on the configuration clock
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift, a quarter of the 40 ns tester cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Other ports (test and scan ports in functional and capture modes), and the driver and load of every port
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the testbench's sustained workload
[[goal]]
figure = "bench_lane_triplets_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# Outline, fixed at RTL freeze: die 1825.92 x 1217.16 um, derived from 52%
# utilization (standard cells and SRAMs over the core) at 1.5:1. The area may
# move by less than one placement site of width; the die stays 1.5 times as
# wide as tall.
[[goal]]
figure = "die_area_um2"
min = 2222000
max = 2223000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Full-load power, sign-off's figure on the sustained workload at the typical
# corner: 116.7 mW at release 1.1, 43 mW of it in a clock tree built of
# sg13g2_buf_16 only; 97.6 mW at release 1.2.
[[goal]]
figure = "power_mw"
max = 100.0

# Placed cells, fill aside: 45,655 at release 1.1 with one tie cell per tied
# pin, 41,746 at release 1.2 against a goal of 42,000. Release 1.3 adds spare
# cells for metal-only changes, at most 1,000 with the tie cells that serve
# them, on top of that goal.
[[goal]]
figure = "placed_cells"
max = 43000
