include = "signoff/violin_rc.limits.toml"
design = "build/eco/eco_a/design.json"
patience = 3                 # 41,517 logic cells and nine SRAMs: the default time-outs are for small blocks

[vars]
flow = "build/eco/eco_a/flow"
base = "build/flow/route_repair"   # the base's routed database before fill; make eco_signoff sets it from ECO_BASE_DB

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
files = ["build/eco/eco_a/tb/segment_buffer_emulator.sv", "build/eco/eco_a/tb/violin_rc_tb.sv"]
plusargs = ["+test=backpressure +cases=build/eco/eco_a/cases", "+test=latency +cases=build/eco/eco_a/cases",
            "+test=misframe +cases=build/eco/eco_a/cases", "+test=precincts +cases=build/eco/eco_a/cases"]

# FROZEN
# Macros, pins and outline, the clock tree and the grid on TopMetal1 stay as in the base's routed database before
# fill. Metal5 also carries signal wires, so its stripes are not held here.
[frozen]
start = "$base/violin_rc.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
except = [
  # new flops of ECO A, each on an existing clock leaf
  "cfg_keep_short$_DFFE_PN0P_", "u_register_file.hold_keep_short$_DFF_P_",
  "u_register_file.u_register_port.control_keep_short$_DFFE_PN0P_",
  # gates that the patch left without loads, removed (eco_a on the base of 28f4530, patch step of b537c55)
  "_47767_", "_47902_", "_47904_", "_48548_", "_48549_", "_48659_", "_48665_", "_48668_", "_48683_", "_48710_",
  "_48714_", "_48715_", "_48716_", "_48717_", "_48733_", "_48734_", "_48782_", "_48789_", "_48791_", "_62776_",
  "_62777_", "_62783_", "_64485_", "_64486_", "_64694_", "_64699_", "_64700_", "_64734_", "_64751_", "_64768_",
  "_64769_", "_64770_", "_64771_", "_65456_", "_65471_", "_65487_", "_65491_", "_65496_", "_65502_", "_65515_",
  "_65520_", "_65528_", "_65532_", "_65533_", "_65538_", "_65543_", "_66182_", "_66624_", "_66625_", "_66631_",
  "_66632_", "_66651_", "_66666_", "_66671_", "_66690_", "_66695_", "_66715_", "_66716_", "_66717_", "_66718_",
  "_68264_", "_68274_", "_68314_", "_68315_", "_68428_", "_68500_", "_68502_", "_68505_", "_68507_", "_68510_",
  "_68512_", "_68515_", "_68517_", "_68524_", "_68527_", "_68610_", "_68612_", "_68613_", "_68614_", "_71083_",
  "_94264_", "place14312", "place14313", "place14359", "place14360", "place14361", "place14368", "place14369",
  "place14370", "place14410", "place14527", "place17855", "rebuffer21571", "rebuffer21578", "rebuffer21583",
  "rebuffer21585", "rebuffer21598", "rebuffer21602", "rebuffer21620", "rebuffer21621", "rebuffer21753",
  "rebuffer21762"
]
reason = "ECO A adds three flops to existing clock leaves and removes the gates that its patch leaves without loads."
