include = "signoff/violin_rc.limits.toml"
design = "design.json"
patience = 3                 # 41,517 logic cells and nine SRAMs: the default time-outs are for small blocks

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/violin_rc.v"
odb = "$flow/finish/violin_rc.odb"
gds = "$flow/finish/violin_rc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/violin_rc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/violin_rc.sdc"]
vars = { MODE = "shift" }

# SHIFT-MODE PORTS
# The functional ports keep their budgets in scan shift, where the SDC times them against the 40 ns clock.
[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "cs_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# MACROS
# The kit's own Liberty views; the platform's copy of the 256x64 view gives A_DOUT a maximum capacitance that no net meets.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# POWER
[power]
workload = "test=workload"
from_ns = "load_from_ns"       # the sustained part of the workload, as the run reports it
to_ns = "load_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; functional mode holds the test inputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "under test_mode the reset synchronizers are bypassed, so the tester drives every reset pin directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.channel_request", "u_register_file.core_acknowledge", "u_register_file.core_refused", "u_register_file.core_load_needed", "u_core_reset_sync.second_stage"]
reason = "handshake bits of the register channel and the core reset seen from clk_reg, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.hold_*", "u_register_file.core_read_data"]
reason = "holding registers that change only while both answers are low, so they are stable whenever the other side samples them"

# RUNS BEYOND THE BENCH
# A bench may have twelve runs. latency and precincts test the segment fetch and the packet builder, which the bench's
# own runs also reach, and hull_points and hull_kept the points that the hull engine passes over, which no other run
# has. They count for coverage and mutants here. scripts/bench.sh runs them with the rest.
[[extra_bench]]
top = "violin_rc_tb"
files = ["tb/segment_buffer_emulator.sv", "tb/violin_rc_tb.sv"]
plusargs = ["+test=latency", "+test=precincts", "+test=hull_points", "+test=hull_kept"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]"]
reason = "no register has bits above 25"
