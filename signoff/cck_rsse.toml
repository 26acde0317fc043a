include = "signoff/cck_rsse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/cck_rsse.v"
def = "build/flow/final/cck_rsse.def"
gds = "build/flow/final/cck_rsse.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
