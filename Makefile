# Issoudun-HSB build: RTL checks, flow stages, sign-off and hand-off views

export DESIGN := hsb
export PROJECT_ROOT := $(CURDIR)
export BUILD := $(CURDIR)/build

.PHONY: all test bench model signoff clean

all: place

# FUNCTION
test:
	bash scripts/ci_test.sh

bench:
	signoff run signoff/hsb.toml --only lock,design,bench

-include model/model.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/spares.mk
-include flow/metal.mk

# SIGN-OFF
# The whole sign-off from a clean checkout: the flow to GDS, the sign-off
# command, and the project's own checks of what the command does not measure,
# the spare cell report first.
# The hand-off views are built first, since sign-off compares the committed
# copies with them.
signoff: gds views
	signoff run signoff/hsb.toml
	$(MAKE) spare-report
	bash scripts/scan_shift.sh build/hsb/6_final.odb
	$(MAKE) clocks slvt
	bash scripts/fourstate.sh
	bash tests/clock_switch/run.sh
	bash tests/cfg_reset/run.sh
	bash tests/cfg_reset/next_access.sh
	bash tests/cfg_reset/next_rate.sh
	bash tb/rate_probe.sh build/hsb/6_final.v
	FLOORPLAN_ODB=build/hsb/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

clean:
	rm -rf build/hsb
