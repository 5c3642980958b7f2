# tx_dpd build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 is barred
# because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env OMP_NUM_THREADS=$(THREADS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

RESULTS = $(WORK_HOME)/results/asap7/tx_dpd/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts check-floorplan clean_flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean_flow:
	rm -rf $(WORK_HOME)/results/asap7/tx_dpd/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/tx_dpd/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/tx_dpd/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/tx_dpd/$(FLOW_VARIANT)

# Tests and checks
.PHONY: test ci check-place check-floorplan-fault early

test:
	signoff run signoff/tx_dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

ci:
	scripts/ci.sh

# Hold the placed design to its constraints, legality and supplies
check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place

# The floorplan check must fail on a broken copy of the placed database
check-floorplan-fault:
	env BREAK_SOURCE=$(RESULTS)/3_place.odb BREAK_TARGET=$(CURDIR)/build/ci/broken_place.odb \
		BREAK_CHAINS=$(RESULTS)/scan_chains.txt openroad -no_splash -exit tests/faults/break_floorplan.tcl
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
		CHECK_ODB=$(CURDIR)/build/ci/broken_place.odb > $(CURDIR)/build/ci/check_floorplan_fault.out 2>&1
	grep -E "check macro_orient +FAIL" $(CURDIR)/build/ci/check_floorplan_fault.out
	grep -E "check pin_sides +FAIL" $(CURDIR)/build/ci/check_floorplan_fault.out
	grep -E "check scan_chains +FAIL" $(CURDIR)/build/ci/check_floorplan_fault.out

early:
	signoff run signoff/tx_dpd.toml --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(THREADS)

# Placed timing of the shift mode at the slow corner
timing-shift:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/mode_timing.tcl RUN_LOG_NAME_STEM=timing_shift \
		TIMING_SDC=$(CURDIR)/constraints/tx_dpd_shift.sdc

# Draw doc/tx_dpd_place.png from the placed database
PYTHON_EXE ?= python3
picture:
	env PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(WORK_HOME)/picture_boxes.txt \
		openroad -no_init -exit flow/picture_dump.tcl
	env PICTURE_BOXES=$(WORK_HOME)/picture_boxes.txt PICTURE_PNG=$(CURDIR)/doc/tx_dpd_place.png \
		$(PYTHON_EXE) flow/layout_picture.py
