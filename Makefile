FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
FLOW_WORK ?= $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS itself, so only a command-line value can add to it.
# DFFHQx4 has no scan twin, and SDF* stay out of synthesis until the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's stages share side outputs, so it runs one job at a time even under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/fxe/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: ci ci-rtl ci-flow formal vinterp-entry bench function synth floorplan place cts grt route gds signoff flow-ci check-floorplan test-check-floorplan check-layout test-check-layout reset-xstate reset-xstate-netlist test-reset-xstate scan-netlist scan-shift test-scan-shift route-trial timing-report place-picture spares-picture

# FLOW
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global route alone, to judge a change before detailed routing
grt: cts
	$(ORFS) grt

# The ECO stage stops with FLW-0925 when the detailed router finds a pin without an access point, and
# lists the pin in eco_route_clear.txt; the stage then runs again in a session of its own, with that
# cell's nets cleared, while the list grows, at most three times (doc/plan.rst, "Repair and ECO").
ECO_CLEAR = $(FLOW_WORK)/objects/asap7/fxe/base/eco_route_clear.txt

route: cts
	last=0; \
	for attempt in 1 2 3 4; do \
		$(ORFS) route && exit 0; \
		count=$$(cat $(ECO_CLEAR) 2>/dev/null | wc -l); \
		if [ $$attempt -eq 4 ] || [ $$count -le $$last ]; then exit 1; fi; \
		last=$$count; \
		echo "route: the ECO stage listed $$count pins without access point; it runs again"; \
	done

gds: route
	$(ORFS) finish

# SIGN-OFF
# Rebuilds the block to GDS from the committed files, then runs the sign-off and the project's own checks.
# Every step runs, and the target fails if any of them failed.
signoff: gds
	status=0; \
	signoff run signoff/fxe.toml -j $(SIGNOFF_CORES) --record --out build/signoff/full || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) test-check-layout || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) test-check-spares || status=1; \
	$(MAKE) clock-report CLOCK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) test-clock-report CLOCK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) check-mode-clocks MODES_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) test-check-mode-clocks MODES_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) test-eco || status=1; \
	$(MAKE) test-eco-route || status=1; \
	$(MAKE) sram-checks || status=1; \
	$(MAKE) test-sram-checks || status=1; \
	$(MAKE) check-floorplan FXE_CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) test-scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) formal || status=1; \
	$(MAKE) vinterp-entry || status=1; \
	$(MAKE) reset-xstate || status=1; \
	$(MAKE) reset-xstate-netlist || status=1; \
	$(MAKE) test-reset-xstate || status=1; \
	$(MAKE) framing-mutants || status=1; \
	exit $$status

FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

# Placed timing, worst paths and cell mix for the run records
timing-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_report

# Placement picture for a run record: make place-picture PICTURE=runs/NAME-place.png
PICTURE ?= $(FLOW_WORK)/place.png

place-picture: place
	PICTURE_ODB=$(PLACED_ODB) PICTURE_SHAPES=$(FLOW_WORK)/place_shapes.txt openroad -no_init -exit flow/place_picture.tcl
	klayout -zz -r flow/place_picture.py -rd shapes=$(FLOW_WORK)/place_shapes.txt -rd out=$(PICTURE)

# Spare modules over the rows and macros of a database: make spares-picture PICTURE=runs/NAME-spares.png
SPARES_ODB ?= $(FINAL_ODB)

spares-picture:
	PICTURE_ODB=$(SPARES_ODB) PICTURE_SHAPES=$(FLOW_WORK)/spare_shapes.txt PICTURE_SPARES=1 \
		openroad -no_init -exit flow/place_picture.tcl
	klayout -zz -r flow/place_picture.py -rd shapes=$(FLOW_WORK)/spare_shapes.txt -rd out=$(PICTURE)

# Global route without a clock tree, for the crossbar wiring at the first placement
route-trial: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_trial.tcl RUN_LOG_NAME_STEM=route_trial

# CI
SIGNOFF_CORES ?= 8

# The checks of the RTL and the flow's placement share no files, so .ci/run takes them two at a time
ci: ci-rtl ci-flow

ci-rtl:
	$(MAKE) function
	$(MAKE) framing-mutants
	$(MAKE) formal
	$(MAKE) vinterp-entry
	$(MAKE) reset-xstate
	$(MAKE) test-reset-xstate

ci-flow:
	$(MAKE) flow-ci
	$(MAKE) test-check-floorplan
	$(MAKE) check-spares FXE_CHECK_ODB=$(PLACED_ODB)
	$(MAKE) test-check-spares FXE_CHECK_ODB=$(PLACED_ODB)
	$(MAKE) test-sram-checks SRAM_ODB=$(PLACED_ODB)
	$(MAKE) reset-xstate-netlist

function:
	signoff run signoff/fxe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Proofs of the units changed after freeze, each with its bad copy
FORMAL_WORK ?= $(CURDIR)/build/formal

formal:
	tb/formal/run.sh $(FORMAL_WORK)

# The interpolator's column entries for every group position, with the bad copy that drops the clamp
vinterp-entry:
	tb/vinterp_entry.sh $(CURDIR)/build/vinterp_entry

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
	if $(MAKE) check-floorplan FXE_CHECK_ODB=$(BAD_PIN_ODB) > $(FLOW_WORK)/tests/bad_pin_side.txt; then \
		echo "check_floorplan passed a pin on the wrong edge and a broken chain"; exit 1; \
	fi
	grep -E '^(ok|MISS) ' $(FLOW_WORK)/tests/bad_pin_side.txt
	grep -q '^MISS  pin sides' $(FLOW_WORK)/tests/bad_pin_side.txt
	grep -q '^MISS  scan chains' $(FLOW_WORK)/tests/bad_pin_side.txt
	echo "check_floorplan rejected the pin on the wrong edge and the broken chain, as it must"

# LAYOUT CHECK
check-layout:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
		FXE_CHECK_ODB=$(or $(FXE_CHECK_ODB),$(FINAL_ODB))

# Each bad copy of the routed database must fail on its own item: the case, then the item's first word
LAYOUT_CASES = layout_no_region:crossbar layout_no_wires:signal layout_no_tracks:track \
	layout_slvt_share:SLVT layout_no_start_area:utilization
LAYOUT_TESTS = $(FLOW_WORK)/tests

test-check-layout:
	mkdir -p $(LAYOUT_TESTS)
	for entry in $(LAYOUT_CASES); do \
		case=$${entry%%:*}; item=$${entry#*:}; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/$$case.tcl RUN_LOG_NAME_STEM=$$case \
			FXE_CHECK_ODB=$(or $(FXE_CHECK_ODB),$(FINAL_ODB)) FXE_BAD_ODB=$(LAYOUT_TESTS)/$$case.odb || exit 1; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-layout FXE_CHECK_ODB=$(LAYOUT_TESTS)/$$case.odb > $(LAYOUT_TESTS)/$$case.txt 2>&1; then \
			echo "check_layout passed $$case"; exit 1; \
		fi; \
		grep -E '^(ok|MISS) ' $(LAYOUT_TESTS)/$$case.txt; \
		grep -q "^MISS  $$item" $(LAYOUT_TESTS)/$$case.txt || { echo "check_layout failed $$case, but not on $$item"; exit 1; }; \
		echo "check_layout rejected $$case on $$item, as it must"; \
	done

# SPARE CELLS CHECK
.PHONY: check-spares test-check-spares

check-spares:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares \
		FXE_CHECK_ODB=$(or $(FXE_CHECK_ODB),$(FINAL_ODB))

# Each bad copy of the checked database must fail on its own item: the case, then the item's first word.
# The item must pass on the checked database itself, or its bad copy shows nothing.
SPARES_CASES = spares_drive_logic:outputs spares_area_without_module:distance
SPARES_TESTS = $(FLOW_WORK)/tests

test-check-spares:
	mkdir -p $(SPARES_TESTS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-spares > $(SPARES_TESTS)/spares_checked.txt 2>&1 || true
	for entry in $(SPARES_CASES); do \
		case=$${entry%%:*}; item=$${entry#*:}; \
		grep -q "^ok    $$item" $(SPARES_TESTS)/spares_checked.txt || \
			{ grep -E '^(ok|MISS) ' $(SPARES_TESTS)/spares_checked.txt; \
			echo "check_spares does not pass $$item on the checked database, so $$case shows nothing"; exit 1; }; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/$$case.tcl RUN_LOG_NAME_STEM=$$case \
			FXE_CHECK_ODB=$(or $(FXE_CHECK_ODB),$(FINAL_ODB)) FXE_BAD_ODB=$(SPARES_TESTS)/$$case.odb || exit 1; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-spares FXE_CHECK_ODB=$(SPARES_TESTS)/$$case.odb > $(SPARES_TESTS)/$$case.txt 2>&1; then \
			echo "check_spares passed $$case"; exit 1; \
		fi; \
		grep -E '^(ok|MISS) ' $(SPARES_TESTS)/$$case.txt; \
		grep -q "^MISS  $$item" $(SPARES_TESTS)/$$case.txt || { echo "check_spares failed $$case, but not on $$item"; exit 1; }; \
		echo "check_spares rejected $$case on $$item, as it must"; \
	done

# ECO CHECK
# The ECO stage must stop on a routed copy whose SLVT masters are a site wider than their LVT twins, and on
# one without signal wires, each with its own message. Each copy runs the fill step as a flow variant.
ECO_ODB ?= $(FLOW_RESULTS)/5_2_route.odb
ECO_CASES = eco_wide_twin:FLW-0990 layout_no_wires:FLW-0993

.PHONY: test-eco

test-eco:
	for entry in $(ECO_CASES); do \
		case=$${entry%%:*}; message=$${entry#*:}; variant=$(dir $(FLOW_RESULTS))$$case; \
		mkdir -p $$variant; cp $(FLOW_RESULTS)/5_1_grt.sdc $$variant/; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/$$case.tcl RUN_LOG_NAME_STEM=$$case \
			FXE_CHECK_ODB=$(ECO_ODB) FXE_BAD_ODB=$$variant/5_2_route.odb || exit 1; \
		if $(ORFS) FLOW_VARIANT=$$case do-5_3_fillcell > $$variant/eco.txt 2>&1; then \
			echo "the ECO stage passed $$case"; exit 1; \
		fi; \
		grep "ERROR $$message" $$variant/eco.txt || \
			{ tail -5 $$variant/eco.txt; echo "the ECO stage failed $$case, but not with $$message"; exit 1; }; \
		echo "the ECO stage rejected $$case, as it must"; \
	done

# The routed repair's audit on the final database: it passes as it stands and stops on each bad input
ECO_ROUTE_WORK = $(FLOW_WORK)/eco_route_audit
ECO_ROUTE_CASES = unrouted:FLW-0973 violation:FLW-0974 no_report:FLW-0976

.PHONY: test-eco-route

test-eco-route:
	mkdir -p $(ECO_ROUTE_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_route_audit.tcl RUN_LOG_NAME_STEM=eco_route_clean \
		FXE_CHECK_ODB=$(FINAL_ODB) FXE_FLOW_DIR=$(CURDIR)/flow FXE_CASES_DIR=$(CURDIR)/tests/cases \
		FXE_ROUTE_WORK=$(ECO_ROUTE_WORK) FXE_ROUTE_CASE=clean > $(ECO_ROUTE_WORK)/clean.txt 2>&1 || \
		{ tail -5 $(ECO_ROUTE_WORK)/clean.txt; echo "the routing audit failed the final database"; exit 1; }
	grep "Routing audit passed" $(ECO_ROUTE_WORK)/clean.txt
	for entry in $(ECO_ROUTE_CASES); do \
		case=$${entry%%:*}; message=$${entry#*:}; log=$(ECO_ROUTE_WORK)/$$case.txt; \
		if $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_route_audit.tcl RUN_LOG_NAME_STEM=eco_route_$$case \
			FXE_CHECK_ODB=$(FINAL_ODB) FXE_FLOW_DIR=$(CURDIR)/flow FXE_CASES_DIR=$(CURDIR)/tests/cases \
			FXE_ROUTE_WORK=$(ECO_ROUTE_WORK) FXE_ROUTE_CASE=$$case > $$log 2>&1; then \
			echo "the routing audit passed $$case"; exit 1; \
		fi; \
		grep "ERROR $$message" $$log || \
			{ tail -5 $$log; echo "the routing audit failed $$case, but not with $$message"; exit 1; }; \
		echo "the routing audit rejected $$case, as it must"; \
	done

# FRAMING MUTANTS
# Each change to the framing logic must fail a bench run
.PHONY: framing-mutants

framing-mutants:
	tests/framing_mutants.sh $(CURDIR) $(CURDIR)/build/framing_mutants

# SRAM CHECKS
# Worst setup and hold slack at the SRAM inputs in each mode and corner, one session each, and the check that
# the SDC derates the SRAMs' setup and hold checks (scripts/sram_checks.tcl)
SRAM_ODB ?= $(FINAL_ODB)
SRAM_WORK = $(FLOW_WORK)/sram_checks
SRAM_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/sram_checks.tcl SRAM_ODB=$(SRAM_ODB)

.PHONY: sram-checks test-sram-checks

sram-checks:
	mkdir -p $(SRAM_WORK)
	status=0; \
	for mode in func shift; do \
		for corner in SS TT FF; do \
			$(SRAM_CHECK) RUN_LOG_NAME_STEM=sram_checks_$${mode}_$$corner SRAM_CORNER=$$corner SRAM_MODE=$$mode \
				SRAM_SDC=$(CURDIR)/flow/fxe_$$mode.sdc > $(SRAM_WORK)/$${mode}_$$corner.txt 2>&1 || status=1; \
			grep -E '^(sram|ERROR) ' $(SRAM_WORK)/$${mode}_$$corner.txt || \
				{ tail -5 $(SRAM_WORK)/$${mode}_$$corner.txt; status=1; }; \
		done; \
	done; \
	exit $$status

# The derate check must pass the mode's SDC and fail a copy without its -cell_check lines, at FF; slack
# misses do not count here, so that it runs on the placed database too
test-sram-checks:
	mkdir -p $(SRAM_WORK)
	sed '/-cell_check/d' flow/fxe_func.sdc > $(SRAM_WORK)/no_check_derate.sdc
	! grep -q -- '-cell_check' $(SRAM_WORK)/no_check_derate.sdc
	$(SRAM_CHECK) RUN_LOG_NAME_STEM=sram_checks_good SRAM_CORNER=FF SRAM_MODE=func \
		SRAM_SDC=$(CURDIR)/flow/fxe_func.sdc > $(SRAM_WORK)/good.txt 2>&1 || true
	grep '^sram func FF ' $(SRAM_WORK)/good.txt || { tail -5 $(SRAM_WORK)/good.txt; echo "sram_checks gave no figures"; exit 1; }
	if grep -q 'does not derate' $(SRAM_WORK)/good.txt; then \
		echo "sram_checks found no check derate in flow/fxe_func.sdc"; exit 1; \
	fi
	if $(SRAM_CHECK) RUN_LOG_NAME_STEM=sram_checks_bad SRAM_CORNER=FF SRAM_MODE=func \
		SRAM_SDC=$(SRAM_WORK)/no_check_derate.sdc > $(SRAM_WORK)/bad.txt 2>&1; then \
		echo "sram_checks passed an SDC without the check derate"; exit 1; \
	fi
	grep '^ERROR .*does not derate the SRAM checks' $(SRAM_WORK)/bad.txt || \
		{ tail -5 $(SRAM_WORK)/bad.txt; echo "sram_checks failed the SDC without the check derate, but not on the derate"; exit 1; }
	echo "sram_checks rejected the SDC without the check derate, as it must"

# MODE CLOCKS
# With the kit's Liberty, as the flow and the views read it, every register on a clock must have a timed
# pin in each mode. The bad case is the shift SDC that held scan_en and scan_mode on the ports.
MODES_ODB ?= $(FINAL_ODB)
MODES_WORK = $(FLOW_WORK)/modes

.PHONY: check-mode-clocks test-check-mode-clocks

check-mode-clocks:
	mkdir -p $(MODES_WORK)
	status=0; \
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_mode_clocks.tcl RUN_LOG_NAME_STEM=mode_clocks_$$mode \
			CLOCKS_ODB=$(MODES_ODB) CLOCKS_MODE=$$mode CLOCKS_SDC=$(or $(MODES_SDC),$(CURDIR)/flow/fxe_$$mode.sdc) \
			CLOCKS_OUT=$(MODES_WORK)/$$mode.txt || status=1; \
	done; \
	exit $$status

test-check-mode-clocks:
	mkdir -p $(MODES_WORK)
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_mode_clocks.tcl RUN_LOG_NAME_STEM=mode_clocks_bad \
		CLOCKS_ODB=$(MODES_ODB) CLOCKS_MODE=shift CLOCKS_SDC=$(CURDIR)/tests/cases/shift_constants_on_ports.sdc \
		CLOCKS_OUT=$(MODES_WORK)/bad.txt > $(MODES_WORK)/bad.log 2>&1; then \
		echo "check_mode_clocks passed the shift SDC with constants on the ports"; exit 1; \
	fi
	grep -q '^ERROR mode shift: [0-9]* registers on a clock have no timed pin' $(MODES_WORK)/bad.log || \
		{ tail -5 $(MODES_WORK)/bad.log; echo "check_mode_clocks failed the bad SDC, but not on untimed registers"; exit 1; }
	grep '^mode shift' $(MODES_WORK)/bad.log
	echo "check_mode_clocks rejected the shift SDC with constants on the ports, as it must"

# CLOCK REPORT
# Insertion, skew, SRAM leads and hold buffers of a database after the tree, one corner a session:
# make clock-report CLOCK_ODB=...
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_CORNERS = slow fast

.PHONY: clock-report test-clock-report

clock-report:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
			CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner || status=1; \
	done; \
	exit $$status

# The report must fail on a copy whose SRAM clock pins are cut off the tree, and name the SRAM
CLOCK_BAD_ODB = $(FLOW_WORK)/tests/clock_no_sram_clock.odb
# and on one with a port register clocked over 100 ps late
CLOCK_LATE_ODB = $(FLOW_WORK)/tests/clock_late_port_register.odb
# and on one with a flop lifted from its leaf net to the branch net above, beside the tree's buffers
CLOCK_BRANCH_ODB = $(FLOW_WORK)/tests/clock_branch_flop.odb

test-clock-report:
	mkdir -p $(dir $(CLOCK_BAD_ODB))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_no_sram_clock.tcl RUN_LOG_NAME_STEM=clock_no_sram_clock \
		FXE_CHECK_ODB=$(CLOCK_ODB) FXE_BAD_ODB=$(CLOCK_BAD_ODB)
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_ODB=$(CLOCK_BAD_ODB) CLOCK_CORNERS=slow \
		> $(FLOW_WORK)/tests/clock_no_sram_clock.txt 2>&1; then \
		echo "clock_report passed SRAMs without a clock"; exit 1; \
	fi
	grep -E '^(ok|MISS|ERROR) ' $(FLOW_WORK)/tests/clock_no_sram_clock.txt
	grep -q '^ERROR u_lb_bank3.u_macro has no clock pin that clk reaches' $(FLOW_WORK)/tests/clock_no_sram_clock.txt || \
		{ echo "clock_report failed, but not on the SRAM without a clock"; exit 1; }
	echo "clock_report rejected the SRAMs without a clock, as it must"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_late_port_register.tcl RUN_LOG_NAME_STEM=clock_late_port_register \
		FXE_CHECK_ODB=$(CLOCK_ODB) FXE_BAD_ODB=$(CLOCK_LATE_ODB) > $(FLOW_WORK)/tests/clock_late_port_register.log
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_ODB=$(CLOCK_LATE_ODB) CLOCK_CORNERS=slow \
		> $(FLOW_WORK)/tests/clock_late_port_register.txt 2>&1; then \
		echo "clock_report passed a late port register"; exit 1; \
	fi
	flop=$$(sed -n 's/^Put twelve buffers ahead of \(.*\) in .*/\1/p' $(FLOW_WORK)/tests/clock_late_port_register.log | tr -d '\\'); \
	grep '^MISS port registers clk ' $(FLOW_WORK)/tests/clock_late_port_register.txt | grep -F "($$flop)" || \
		{ echo "clock_report failed, but not on the late port register $$flop"; exit 1; }
	echo "clock_report rejected the late port register, as it must"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_branch_flop.tcl RUN_LOG_NAME_STEM=clock_branch_flop \
		FXE_CHECK_ODB=$(CLOCK_ODB) FXE_BAD_ODB=$(CLOCK_BRANCH_ODB) > $(FLOW_WORK)/tests/clock_branch_flop.log
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_ODB=$(CLOCK_BRANCH_ODB) CLOCK_CORNERS=slow \
		> $(FLOW_WORK)/tests/clock_branch_flop.txt 2>&1; then \
		echo "clock_report passed a flop on a branch net"; exit 1; \
	fi
	flop=$$(sed -n 's/^Lifted \(.*\) onto .*/\1/p' $(FLOW_WORK)/tests/clock_branch_flop.log | tr -d '\\'); \
	grep '^MISS branch flops ' $(FLOW_WORK)/tests/clock_branch_flop.txt | grep -F "$$flop on " || \
		{ echo "clock_report failed, but did not name the lifted flop $$flop"; exit 1; }
	echo "clock_report rejected the flop on a branch net, as it must"

# FOUR-STATE RESET
# The RTL run is the check; the run on the synthesized netlist also catches what an X in an RTL if hides
XSTATE_WORK ?= $(CURDIR)/build/reset_xstate
XSTATE_BAD = $(XSTATE_WORK)/bad

reset-xstate:
	XSTATE_WORK=$(XSTATE_WORK)/rtl scripts/reset_xstate.sh rtl

reset-xstate-netlist: synth
	XSTATE_WORK=$(XSTATE_WORK)/netlist scripts/reset_xstate.sh netlist $(FLOW_RESULTS)/1_2_yosys.v

# The check must fail on a copy of the RTL whose pix_tvalid register is never reset, and name it
test-reset-xstate:
	bad=$$(tests/cases/pix_valid_no_reset.sh rtl $(XSTATE_BAD)) && \
	if XSTATE_WORK=$(XSTATE_BAD) scripts/reset_xstate.sh rtl $$bad > $(XSTATE_BAD)/result.txt; then \
		cat $(XSTATE_BAD)/result.txt; echo "reset_xstate passed a pix_tvalid register without reset"; exit 1; \
	elif grep -q "^unknown pix_tvalid .*(core reset)$$" $(XSTATE_BAD)/result.txt; then \
		echo "reset_xstate rejected the pix_tvalid register without reset, as it must"; \
	else \
		cat $(XSTATE_BAD)/result.txt; echo "reset_xstate failed on the bad copy, but not for pix_tvalid"; exit 1; \
	fi

# SCAN SHIFT
# Traces and shifts the chains of a stitched database, the placed one unless SCAN_ODB names another
SCAN_ODB ?= $(PLACED_ODB)
SCAN_WORK ?= $(CURDIR)/build/scan
SCAN_NETLIST = $(SCAN_WORK)/netlist.v
SCAN_MODELS = --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM $(addprefix --macro ,$(wildcard tb/models/*.v))
SCAN_SHIFT = python3 scripts/scan_shift.py $(SCAN_MODELS) --threads 4

scan-netlist:
	mkdir -p $(SCAN_WORK)
	rm -f $(SCAN_NETLIST)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) openroad -no_init -exit -threads 4 scripts/scan_netlist.tcl \
		> $(SCAN_WORK)/netlist.log 2>&1 || { tail -5 $(SCAN_WORK)/netlist.log; exit 1; }

scan-shift: scan-netlist
	$(SCAN_SHIFT) $(SCAN_NETLIST) --work $(SCAN_WORK)/shift

# The check must fail on a copy with two scan inputs of chain 3 swapped, which the trace rejects, and on one
# with the scan enable of one flop in chain 5 tied low, which only the simulation rejects
SCAN_BROKEN = $(SCAN_WORK)/broken

test-scan-shift: scan-netlist
	python3 tests/cases/scan_broken_chain.py $(SCAN_NETLIST) $(SCAN_BROKEN) $(SCAN_MODELS)
	if $(SCAN_SHIFT) $(SCAN_BROKEN)/swapped_si.v --work $(SCAN_BROKEN)/swapped_si > $(SCAN_BROKEN)/swapped_si.txt; then \
		cat $(SCAN_BROKEN)/swapped_si.txt; echo "scan_shift passed swapped scan inputs"; exit 1; \
	fi
	grep "scan flops in no chain" $(SCAN_BROKEN)/swapped_si.txt || \
		{ cat $(SCAN_BROKEN)/swapped_si.txt; echo "scan_shift failed, but not on the swapped scan inputs"; exit 1; }
	if $(SCAN_SHIFT) $(SCAN_BROKEN)/scan_enable_low.v --work $(SCAN_BROKEN)/scan_enable_low \
		> $(SCAN_BROKEN)/scan_enable_low.txt; then \
		cat $(SCAN_BROKEN)/scan_enable_low.txt; echo "scan_shift passed a flop with its scan enable low"; exit 1; \
	fi
	grep "^5 .* bits wrong" $(SCAN_BROKEN)/scan_enable_low.txt || \
		{ cat $(SCAN_BROKEN)/scan_enable_low.txt; echo "scan_shift failed, but not on chain 5's shift"; exit 1; }
	echo "scan_shift rejected both broken netlists, as it must"
# LAYOUT PICTURES
# Routed layout and crossbar congestion for the run records, from a database that the flow has written:
# make route-picture PICTURE=runs/NAME-route.png ROUTE_ODB=...
# make congestion-picture PICTURE=runs/NAME-congestion.png CONGESTION_ODB=...
PICTURE_WORK ?= $(FLOW_WORK)/pictures
ROUTE_ODB ?= $(FINAL_ODB)
CONGESTION_ODB ?= $(FINAL_ODB)
PICTURE_OPENROAD = openroad -no_init -exit -threads 2

.PHONY: route-picture congestion-picture test-pictures

route-picture: PICTURE = $(PICTURE_WORK)/route.png
route-picture:
	mkdir -p $(PICTURE_WORK)
	PICTURE_ODB=$(ROUTE_ODB) PICTURE_SHAPES=$(PICTURE_WORK)/route_shapes.txt $(PICTURE_OPENROAD) flow/route_picture.tcl
	klayout -zz -r flow/route_picture.py -rd shapes=$(PICTURE_WORK)/route_shapes.txt -rd out=$(PICTURE)

# Prints the usage table of the region, then draws the map
congestion-picture: PICTURE = $(PICTURE_WORK)/congestion.png
congestion-picture:
	mkdir -p $(PICTURE_WORK)
	PICTURE_ODB=$(CONGESTION_ODB) PICTURE_SHAPES=$(PICTURE_WORK)/congestion_shapes.txt $(PICTURE_OPENROAD) \
		flow/congestion_picture.tcl
	klayout -zz -r flow/congestion_picture.py -rd shapes=$(PICTURE_WORK)/congestion_shapes.txt -rd out=$(PICTURE)

# Each picture must fail on a copy of the routed database without the crossbar region, the route picture
# on the database before detailed routing, and the congestion picture on the one before global routing.
# Each case gives the target, the database and the message that it must stop with.
PICTURE_TESTS = $(PICTURE_WORK)/tests
PICTURE_NO_REGION = $(PICTURE_TESTS)/no_region.odb
PICTURE_CASES = route-picture:ROUTE_ODB:$(PICTURE_NO_REGION):FLW-0984 \
	route-picture:ROUTE_ODB:$(FLOW_RESULTS)/5_1_grt.odb:FLW-0985 \
	congestion-picture:CONGESTION_ODB:$(PICTURE_NO_REGION):FLW-0980 \
	congestion-picture:CONGESTION_ODB:$(FLOW_RESULTS)/4_cts.odb:FLW-0982

test-pictures:
	mkdir -p $(PICTURE_TESTS)
	FXE_CHECK_ODB=$(ROUTE_ODB) FXE_BAD_ODB=$(PICTURE_NO_REGION) $(PICTURE_OPENROAD) tests/cases/layout_no_region.tcl \
		> $(PICTURE_TESTS)/no_region.log 2>&1 || { tail -5 $(PICTURE_TESTS)/no_region.log; exit 1; }
	for entry in $(PICTURE_CASES); do \
		target=$${entry%%:*}; rest=$${entry#*:}; variable=$${rest%%:*}; rest=$${rest#*:}; \
		odb=$${rest%:*}; message=$${rest##*:}; \
		log=$(PICTURE_TESTS)/$$target-$$(basename $$odb .odb).txt; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$target $$variable=$$odb PICTURE=$(PICTURE_TESTS)/bad.png \
			PICTURE_WORK=$(PICTURE_TESTS) > $$log 2>&1; then \
			echo "$$target drew a picture of $$(basename $$odb)"; exit 1; \
		fi; \
		grep "ERROR $$message" $$log || \
			{ tail -5 $$log; echo "$$target failed on $$(basename $$odb), but not with $$message"; exit 1; }; \
		echo "$$target rejected $$(basename $$odb), as it must"; \
	done

# HAND-OFF VIEWS
# Built from the final database as it stands; the flow runs only when that database is missing.
VIEWS_WORK ?= $(CURDIR)/build/views
VIEWS_CORES ?= 2
VIEWS_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(VIEWS_WORK)/orfs \
	NUM_CORES=$(VIEWS_CORES) \
	VIEWS_ODB=$(FINAL_ODB) \
	VIEWS_WORK=$(VIEWS_WORK) \
	run

.PHONY: views views-parasitics views-sdc views-liberty views-abstract check-views test-views \
	views-top check-top test-top

$(FINAL_ODB):
	$(MAKE) gds

views: views-liberty views-abstract
	cp $(dir $(FINAL_ODB))6_final.gds $(VIEWS_WORK)/fxe.gds
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-top
	ls -l $(addprefix $(VIEWS_WORK)/,$(VIEWS_FILES))

VIEWS_MODELS = fxe_SS.lib fxe_FF.lib fxe_shift_SS.lib fxe_shift_FF.lib
VIEWS_FILES = fxe.gds fxe.lef $(VIEWS_MODELS) $(VIEWS_MODELS:.lib=_min.lib) fxe.v fxe_physical.v \
	fxe_SS.spef fxe_TT.spef fxe_FF.spef fxe_func.sdc fxe_shift.sdc

views-parasitics: $(FINAL_ODB)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_parasitics.tcl RUN_LOG_NAME_STEM=parasitics

views-sdc: views-parasitics
	for mode in func shift; do \
		$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
			VIEWS_MODE=$$mode VIEWS_MODE_SDC=$(CURDIR)/flow/fxe_$$mode.sdc || exit 1; \
	done

# write_timing_model counts each port's driving cell into its arcs, the clock ports' into every arc, so the
# model's SDC has none. The top's own drivers stand in their place.
views-liberty: views-sdc
	for mode in func shift; do \
		grep -v -E '^set_driving_cell ' $(VIEWS_WORK)/fxe_$$mode.sdc > $(VIEWS_WORK)/model_$$mode.sdc; \
		for corner in SS FF; do \
			$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=liberty_$${mode}_$$corner \
				VIEWS_CORNER=$$corner VIEWS_MODE=$$mode || exit 1; \
		done; \
	done

views-abstract: $(FINAL_ODB)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.py RUN_LOG_NAME_STEM=abstract

# VIEWS CHECK
# Checks the views named by CHECK_LEF, CHECK_LIBERTY, CHECK_SDC and CHECK_SPEF against the netlist and the die
CHECK_LEF ?= $(VIEWS_WORK)/fxe.lef
CHECK_LIBERTY ?= $(addprefix $(VIEWS_WORK)/,$(VIEWS_MODELS) $(VIEWS_MODELS:.lib=_min.lib))
CHECK_SDC ?= $(VIEWS_WORK)/fxe_func.sdc $(VIEWS_WORK)/fxe_shift.sdc
CHECK_SPEF ?= $(VIEWS_WORK)/fxe_SS.spef $(VIEWS_WORK)/fxe_TT.spef $(VIEWS_WORK)/fxe_FF.spef
CHECK_WORK ?= $(VIEWS_WORK)/check

check-views:
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_views.py RUN_LOG_NAME_STEM=$(notdir $(CHECK_WORK)) \
		CHECK_WORK=$(CHECK_WORK) CHECK_NETLIST=$(VIEWS_WORK)/fxe.v CHECK_ODB=$(FINAL_ODB) \
		CHECK_LEF='$(CHECK_LEF)' CHECK_LIBERTY='$(CHECK_LIBERTY)' CHECK_SDC='$(CHECK_SDC)' CHECK_SPEF='$(CHECK_SPEF)'

# Each bad copy must fail on its own item: the copy, the variable that names it, the item
VIEWS_BAD = $(VIEWS_WORK)/bad
VIEWS_BAD_CASES = missing_pin.lef:CHECK_LEF:pins box_outline.lef:CHECK_LEF:outline \
	unknown_port.sdc:CHECK_SDC:reads helper.sdc:CHECK_SDC:reads foreign_net.spef:CHECK_SPEF:nets

test-views:
	python3 tests/cases/views_bad_copies.py $(VIEWS_WORK) $(VIEWS_BAD) flow/fxe_func.sdc
	for entry in $(VIEWS_BAD_CASES); do \
		copy=$${entry%%:*}; rest=$${entry#*:}; variable=$${rest%%:*}; item=$${rest#*:}; \
		if $(MAKE) --no-print-directory check-views CHECK_LEF= CHECK_LIBERTY= CHECK_SDC= CHECK_SPEF= \
			$$variable=$(VIEWS_BAD)/$$copy CHECK_WORK=$(VIEWS_BAD)/$${copy%.*} > $(VIEWS_BAD)/$$copy.txt 2>&1; then \
			echo "check_views passed $$copy"; exit 1; \
		fi; \
		grep -E '^(ok|MISS) ' $(VIEWS_BAD)/$$copy.txt; \
		grep -q "^MISS  $$copy $$item" $(VIEWS_BAD)/$$copy.txt || \
			{ tail -5 $(VIEWS_BAD)/$$copy.txt; echo "check_views failed $$copy, but not on $$item"; exit 1; }; \
		echo "check_views rejected $$copy on $$item, as it must"; \
	done

# TOP
# A small top holds the block once, with a register on every port. check-top places and routes it globally
# on the LEF, then times its interface with the models and flat with the netlist and SPEF, at SS and FF in
# both modes. The tolerance covers the input slew, the output port nets and the clock pin's slew, which
# the models leave out.
TOP_WORK ?= $(VIEWS_WORK)/top
TOP_MODEL_FOLDER ?= $(VIEWS_WORK)
TOP_MODES ?= func shift
TOP_TOLERANCE = SS:30 FF:15
TOP_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_CELLS = $(TOP_LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(TOP_LIBERTY)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

views-top:
	mkdir -p $(TOP_WORK)
	yosys -q -l $(TOP_WORK)/yosys.log -p "$(foreach file,$(TOP_CELLS) $(VIEWS_WORK)/fxe_SS.lib,read_liberty -lib $(file); ) \
		read_verilog -sv tests/top/fxe_top.sv; hierarchy -check -top fxe_top; proc; flatten; setattr -set keep 1 t:*; \
		rename -hide w:*_launch w:*_capture t:DFFHQNx1_ASAP7_75t_L t:BUFx2_ASAP7_75t_L; \
		rename -enumerate -pattern flop_% t:DFFHQNx1_ASAP7_75t_L; rename -enumerate -pattern drive_% t:BUFx2_ASAP7_75t_L; \
		opt_clean -purge; write_verilog -noattr -noexpr $(TOP_WORK)/fxe_top.v"
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/tests/top/fxe_top_layout.tcl RUN_LOG_NAME_STEM=top_layout \
		TOP_WORK=$(TOP_WORK) TOP_NETLIST=$(TOP_WORK)/fxe_top.v TOP_BLOCK_LEF=$(VIEWS_WORK)/fxe.lef

check-top: views-top
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_top.py RUN_LOG_NAME_STEM=$(notdir $(TOP_WORK))_timing \
		TOP_WORK=$(TOP_WORK) TOP_NETLIST=$(TOP_WORK)/fxe_top.v TOP_BLOCK_NETLIST=$(VIEWS_WORK)/fxe.v \
		TOP_SPEF_FOLDER=$(VIEWS_WORK) TOP_MODEL_FOLDER=$(TOP_MODEL_FOLDER) TOP_SDC_FOLDER=$(CURDIR)/tests/top \
		TOP_MODES='$(TOP_MODES)' TOP_TOLERANCE='$(TOP_TOLERANCE)' TOP_JOBS=4

# The models written from an SDC that keeps the clock ports' driving cell must fail on the comparison
test-top:
	python3 tests/cases/top_clock_drive.py $(VIEWS_WORK) $(VIEWS_BAD)/top_models
	for corner in SS FF; do \
		$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=bad_liberty_$$corner \
			VIEWS_WORK=$(VIEWS_BAD)/top_models VIEWS_CORNER=$$corner VIEWS_MODE=func || exit 1; \
	done
	if $(MAKE) --no-print-directory check-top TOP_MODEL_FOLDER=$(VIEWS_BAD)/top_models TOP_WORK=$(VIEWS_BAD)/top \
		TOP_MODES=func \
		> $(VIEWS_BAD)/top.txt 2>&1; then \
		echo "check_top passed the models with the clock ports' driving cell"; exit 1; \
	fi
	grep -E '^(ok|MISS) ' $(VIEWS_BAD)/top.txt
	grep -q '^MISS  func SS model against flat' $(VIEWS_BAD)/top.txt || \
		{ tail -5 $(VIEWS_BAD)/top.txt; echo "check_top failed the bad models, but not on the comparison"; exit 1; }
	echo "check_top rejected the models with the clock ports' driving cell on the comparison, as it must"
