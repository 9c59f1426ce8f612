# Sign-off configuration of ECO eco1 on the routed database of release 1.0:
# the detector chooses its window by an energy-weighted score. It runs in
# the patched copy of the project that 'make eco-tree' builds, where the
# build folder holds the ECO's database, and the start is this checkout's
# release layout. The limits are the block's own.
include = "signoff/brx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/brx/synth/brx.v"
def = "build/brx/final/brx.def"
gds = "build/brx/final/brx.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

# The scan chains also carry functional data, so their ends keep the budgets
# of the edges they stand on in functional mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 15

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# Scan chains are stitched after placement; the RTL carries the ports only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# The external reset is asserted asynchronously and released through reset_sync.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset input, released by a two-flop synchronizer"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# The kit's extra rules run on one core each and take over an hour here; a
# release leaves them out at this size, and they are run apart.
[decks]
extra_rules = false

# The ECO changes the detector's choice logic only: pins, outline and every
# cell outside the replaced cones stay where release 1.0 has them. The
# repair buffers listed drove only the replaced cones and were removed with
# them.
[frozen]
start = "../../brx/final/brx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_burst_detector.*",
    "fanout13739", "fanout13786", "fanout16060", "fanout16129",
    "fanout16391", "rebuffer12502", "rebuffer14160", "rebuffer14161",
    "rebuffer14162", "rebuffer14163", "rebuffer14164", "rebuffer14165",
    "rebuffer5637", "rebuffer5638", "rebuffer5639", "rebuffer5640",
    "rebuffer8849", "rebuffer8851", "rebuffer8852", "rebuffer8853",
    "rebuffer8854", "rebuffer8858", "remap15095", "remap15096"
]
reason = "the patch rewrites the burst detector's window choice; the cells of its old cones, repair buffers among them, are removed"
