# Tool command lines of the own checks in checks.mk: simulation (poppy) and
# layout analysis (laypnr).

CHECK_SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Four-state simulation from X with the kit's cell models. Specify blocks are
# off, so the netlists run with zero delay.
CHECK_SIM = poppy sim -nospecify -DFUNCTIONAL --threads $(CHECK_THREADS) --status $(1).status --status-ended

# Status lines of a run that ended in $finish, and of one stopped at time $(1)
CHECK_SIM_FINISHED := ^finish
CHECK_SIM_STOPPED = ^timeout $(1)$$

# Activity of one window as SAIF: from $(2) to $(3), in ticks of the finest
# time precision (ps here). The run is stopped at the window's end.
CHECK_SIM_WINDOW = --activity $(1) --activity-from $(2) -timeout $(3)

# Layout database analysis; scripts keep to OpenROAD's commands
CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1
