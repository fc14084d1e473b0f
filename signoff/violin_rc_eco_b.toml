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
plusargs = ["+test=backpressure +cases=build/eco/eco_b/cases", "+test=latency +cases=build/eco/eco_b/cases",
            "+test=misframe +cases=build/eco/eco_b/cases", "+test=precincts +cases=build/eco/eco_b/cases",
            "+test=short_flush +cases=build/eco/eco_b/cases", "+test=budget_probes +cases=build/eco/eco_b/cases"]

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
  # gates that the patch left without loads, removed (eco_b on eco_a of c516cd8, scripts of 97813e9)
  "_72178_", "_72180_", "_72181_", "_72184_", "_72186_", "_72188_", "_72191_", "_72193_", "_72194_", "_72197_",
  "_72199_", "_72200_", "_72203_", "_72211_", "_72212_", "_72215_", "_72218_", "_72219_", "_72222_", "_72226_",
  "_72229_", "_72232_", "_72233_", "_72294_", "_72295_", "_72298_", "_72299_",
  # cells moved aside where a new flop found no free row space near a leaf, or beside new antenna diodes
  "_50225_", "_50624_", "_50645_", "_54932_", "_54935_", "_55207_", "_55313_", "_55315_", "_55534_", "_55723_",
  "_55726_", "_55730_", "_55732_", "_55734_", "_55735_", "_56199_", "_56308_", "_56309_", "_56310_", "_56321_",
  "_71895_", "_71899_", "_71902_", "_71933_", "_72301_", "_72303_", "_72304_", "_72306_", "_72309_", "_72310_",
  "_72314_", "_72317_", "_72318_", "_72320_", "_72323_", "_72325_", "_72326_", "_81381_", "_81383_", "_81384_",
  "_81388_", "_81390_", "_81391_", "_81393_", "_81394_", "_81397_", "_81400_", "_81409_", "_81412_", "_81417_",
  "_81418_", "_81422_", "_81423_", "_81425_", "_81428_", "_81437_", "_81439_", "_81441_", "_81442_", "_81443_",
  "_81444_", "_81445_", "_81456_", "_81457_", "_81460_", "_81462_", "_94041_", "_94121_", "_94286_", "_94866_",
  "hold20749", "hold20758", "hold21146", "hold21149", "hold21152", "hold21153", "hold21251", "hold21252", "hold21253",
  "hold21254", "hold21255", "place14641", "place18722", "place18846", "place19134", "place19152", "place19154",
  "place19155", "place19159", "place19160", "place20084", "place20085", "place20097", "place20099"
]
reason = "ECO B adds nine flops to existing clock leaves and removes the gates that its patch leaves without loads. Where no row had room for a new flop near its leaf, the base cells near it moved aside."
