include = "signoff/violin_rc.limits.toml"
design = "build/eco/eco_b/design.json"
patience = 3                 # 41,517 logic cells and nine SRAMs: the default time-outs are for small blocks

[vars]
flow = "build/eco/eco_b/flow"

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
workload = "test=workload,cases=cases"   # the run name that the revision's plusargs give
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
from = ["u_register_file.hold_*", "u_register_file.hold_keep_short", "u_register_file.core_read_data"]
reason = "holding registers that change only while both answers are low, so they are stable whenever the other side samples them. ECO A's hold_keep_short reaches cfg_keep_short at a load in the same way"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]"]
reason = "no register has bits above 25"

# BASE RUNS BEYOND THE BENCH
# A bench may have twelve runs. The revision's design file holds its own runs and the base runs nearest the change, and
# these base runs stand here.
[[extra_bench]]
top = "violin_rc_tb"
files = ["build/eco/eco_b/tb/segment_buffer_emulator.sv", "build/eco/eco_b/tb/violin_rc_tb.sv"]
plusargs = ["+test=backpressure +cases=build/eco/eco_b/cases", "+test=misframe +cases=build/eco/eco_b/cases",
            "+test=short_flush +cases=build/eco/eco_b/cases", "+test=budget_probes +cases=build/eco/eco_b/cases",
            "+test=budget_zero +cases=build/eco/eco_b/cases", "+test=flush_paused +cases=build/eco/eco_b/cases",
            "+test=latency +cases=build/eco/eco_b/cases", "+test=precincts +cases=build/eco/eco_b/cases",
            "+test=hull_points +cases=build/eco/eco_b/cases",
            "+test=hull_kept +cases=build/eco/eco_b/cases"]

# FROZEN
# Macros, pins and outline, the clock tree and the grid on TopMetal1 stay as in eco_a's routed database before fill.
# Metal5 also carries signal wires, so its stripes are not held here.
# The except list is written by eco/frozen_except.py from the revision's cell count.
[frozen]
start = "build/eco/eco_a/flow/route_repair/violin_rc.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
except = [
  # new flops, each on an existing clock leaf
  "u_register_file.u_core_access.miss_count[0]$_DFFE_PN0P_",
  "u_register_file.u_core_access.miss_count[1]$_DFFE_PN0P_",
  "u_register_file.u_core_access.miss_count[2]$_DFFE_PN0P_",
  "u_register_file.u_core_access.miss_count[3]$_DFFE_PN0P_",
  "u_register_file.u_core_access.miss_count[4]$_DFFE_PN0P_",
  "u_register_file.u_core_access.miss_count[5]$_DFFE_PN0P_",
  "u_register_file.u_core_access.miss_count[6]$_DFFE_PN0P_",
  "u_register_file.u_core_access.miss_count[7]$_DFFE_PN0P_", "u_register_file.u_core_access.miss_seen$_DFFE_PN0P_",
  "u_window.u_search_controller.search_done$_DFF_PN0_",
  # gates that the patch left without loads, removed (run eco_b_d0bf8da)
  "_71399_", "_71402_", "_71403_", "_71406_", "_71408_", "_71410_", "_71413_", "_71415_", "_71416_", "_71419_",
  "_71421_", "_71422_", "_71426_", "_71434_", "_71435_", "_71438_", "_71441_", "_71442_", "_71445_", "_71448_",
  "_71449_", "_71452_", "_71455_", "_71456_", "_71514_", "_71515_", "_71519_",
  # base cells moved along their rows to make room for new flops, buffers, resized cells or antenna diodes
  "_70980_", "_71305_", "_71459_", "_71463_", "_71471_", "_71506_", "_71510_", "_73131_", "_73161_", "_74766_",
  "_74771_", "_74831_", "_74858_", "_74865_", "_74874_", "_74881_", "_74889_", "_75063_", "_75073_", "_75119_",
  "_75124_", "_75128_", "_75140_", "_75142_", "_75144_", "_75151_", "_75156_", "_75386_", "_75390_", "_75438_",
  "_75440_", "_75447_", "_75488_", "_75489_", "_75515_", "_75521_", "_75529_", "_75539_", "_75543_", "_75551_",
  "_75629_", "_85627_", "_85628_", "_85656_", "_85666_", "_85668_", "hold21225", "place15483", "place17608",
  "place19194"
]
reason = "ECO B adds ten flops to existing clock leaves and removes the gates that its patch leaves without loads. Base cells beside a new flop, buffer, resized cell or antenna diode moved along their rows, within 40 um, where the row had no room for it."
