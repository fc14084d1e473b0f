include = "signoff/violin_rc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/violin_rc.v"
odb = "build/flow/finish/violin_rc.odb"
gds = "build/flow/finish/violin_rc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/violin_rc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/violin_rc.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# POWER
[power]
workload = "test=workload"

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
from = ["*u_register_port.channel_request", "*u_core_access.acknowledge", "*u_core_access.refused", "*u_core_access.load_needed", "*u_core_reset_sync.second_stage"]
reason = "handshake bits of the register channel and the core reset seen from clk_reg, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["*u_register_port.hold_*", "*u_core_access.read_data*"]
reason = "holding registers that change only while both answers are low, so they are stable whenever the other side samples them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]"]
reason = "no register has bits above 25"
