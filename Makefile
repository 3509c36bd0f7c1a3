FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
FLOW_WORK ?= $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS itself, so only a command-line value can add to it.
# DFFHQx4 has no scan twin, and SDF* stay out of synthesis until the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/fxe/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: ci bench function synth floorplan place flow-ci check-floorplan test-check-floorplan route-trial timing-report place-picture

# FLOW
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Placed timing, worst paths and cell mix for the run records
timing-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_report

# Placement picture for a run record: make place-picture PICTURE=runs/NAME-place.png
PICTURE ?= $(FLOW_WORK)/place.png

place-picture: place
	PICTURE_ODB=$(PLACED_ODB) PICTURE_SHAPES=$(FLOW_WORK)/place_shapes.txt openroad -no_init -exit flow/place_picture.tcl
	klayout -zz -r flow/place_picture.py -rd shapes=$(FLOW_WORK)/place_shapes.txt -rd out=$(PICTURE)

# Global route without a clock tree, for the crossbar wiring at the first placement
route-trial: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_trial.tcl RUN_LOG_NAME_STEM=route_trial

# CI
SIGNOFF_CORES ?= 8

ci: function flow-ci test-check-floorplan

function:
	signoff run signoff/fxe.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

bench:
	signoff run signoff/fxe.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

flow-ci: place
	signoff run signoff/fxe.toml --early $(PLACED_ODB) --out build/flow/early
	$(MAKE) check-floorplan

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		FXE_CHECK_ODB=$(or $(FXE_CHECK_ODB),$(PLACED_ODB))

# The check must fail on a placed design with one pixel pin moved to the west edge
BAD_PIN_ODB = $(FLOW_WORK)/tests/bad_pin_side.odb

test-check-floorplan: place
	mkdir -p $(dir $(BAD_PIN_ODB))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_pin_side.tcl RUN_LOG_NAME_STEM=bad_pin_side \
		FXE_CHECK_ODB=$(PLACED_ODB) FXE_BAD_ODB=$(BAD_PIN_ODB)
	if $(MAKE) check-floorplan FXE_CHECK_ODB=$(BAD_PIN_ODB); then \
		echo "check_floorplan passed a pin on the wrong edge"; exit 1; \
	else \
		echo "check_floorplan rejected the pin on the wrong edge, as it must"; \
	fi
