include = "signoff/cck_rsse_compact.limits.toml"
name = "cck_rsse_compact_eco"
design = "eco/late_clr_design.json"
patience = 4

[vars]
build = "build/compact_eco"
release = "build/compact"

[files]
synth = "$build/synth/cck_rsse.v"
def = "$build/final/cck_rsse.def"
gds = "$build/final/cck_rsse.gds"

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

# the extra rules run on one core for over an hour on this die; a release of this size leaves them out too
[decks]
extra_rules = false

# crossings between the ring and the core
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a two-stage reset synchronizer on their own clock, and the ring reset also through one on clk for the status sender"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.update_toggle", "u_config_ring.ring_alive", "u_config_ring.request", "u_config_ring.acknowledge"]
reason = "the update flag and the ring's reset state cross to the core, the status request to the ring and its acknowledge back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.held", "u_config_ring.held_late_clr"]
reason = "the held ring values, tent_off and late_clr among them, are captured into the shadow register only on a change of the synchronized update flag or ring reset, and accepted after three stable cycles"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.status_hold"]
reason = "the status holding register stays unchanged while a request is open, and the ring copies it only on a change of the synchronized request"

# release 1.4 as a metal-only change on the routed layout of release 1.3
[frozen]
start = "$release/final/cck_rsse.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
# the grid's layers, which the change may not touch; its own wires lie on Metal1 to Metal4 and Via1 to Via3
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
except = ["spare_4_1_flop0", "spare_3_2_flop0", "u_config_ring.ring[7]*"]
reason = "the two spare flops that hold late_clr are new sinks, the held bit on a leaf of the ring gate and the shadow's bit on the shadow gate's leaf; ring bit 7 moves from the shift-only gate of bits 7:4 to a leaf of the ring gate, which also opens at an update, so that the update clears it"

# targets of release 1.4, against the release 1.3 layout
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
