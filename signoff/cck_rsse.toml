include = "signoff/cck_rsse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/cck_rsse.v"
def = "build/flow/final/cck_rsse.def"
gds = "build/flow/final/cck_rsse.gds"

# the flow and sign-off read the same technology LEF, the kit's, which has the TopMetal1 via rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL declares the scan ports with scan_out tied low"

# scan ports, the project's own budgets: the tester drives and samples them at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20
