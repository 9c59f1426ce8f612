# Sign-off configuration of the brx block, 125 MHz grade: the same layout as
# the 100 MHz grade at the shorter functional period.
include = ["signoff/brx_125.limits.toml", "signoff/brx_block.toml"]
design = "design_125.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
