# Sign-off configuration of the brx block, 100 MHz grade; the limits come
# from its specification.
include = ["signoff/brx.limits.toml", "signoff/brx_block.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
