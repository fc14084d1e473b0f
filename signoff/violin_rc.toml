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
