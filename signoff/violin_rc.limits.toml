# Violin-RC sign-off limits, from the specification's targets.
# Slow corner 1.08 V 125 C with 5% OCV for setup, fast corner for hold too.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 2.5              # static drop per rail

[timing]
max_delay_ns = 7.5             # longest bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5                # 133 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 40.0               # register port at 25 MHz
uncertainty_ns = [0.05, 0.23]

# PORTS
[[timing.port]]
name = "rec_*"                 # records from the block coders, west edge
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "seg_*"                 # segment buffer, north edge, across the die
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "cs_*"                  # codestream output, east edge
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_*"                 # register port on clk_reg, south edge
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_in*"              # scan data in shift mode, south edge
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# LAYOUT
[routing]
top_layer = "Metal5"           # signals on Metal2 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# GOALS
[[goal]]
figure = "bench_update_cycles" # FIGURE update_cycles from the sustained workload run
max = 1800

[[goal]]
figure = "macro_area_um2"      # eight 256x64 and one 256x32 single-port SRAMs
min = 794900

[[goal]]
figure = "die_area_um2"        # outline at 46% starting utilization, aspect 1.6: 1,870.08 x 1,175.58 um
max = 2198500
