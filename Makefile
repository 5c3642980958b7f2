# tx_dpd build

FLOW_HOME ?= /opt/orfs/flow
# Every stage of make signoff runs at this thread count, since the placer, the router and repair
# repeat their results exactly only at a fixed count
THREADS = 14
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

.PHONY: synth floorplan place cts grt route finish check-floorplan clean_flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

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
	grep -E "check macro_gap +FAIL" $(CURDIR)/build/ci/check_floorplan_fault.out
	grep -E "check pin_sides +FAIL" $(CURDIR)/build/ci/check_floorplan_fault.out
	grep -E "check scan_chains +FAIL" $(CURDIR)/build/ci/check_floorplan_fault.out
	grep -E "check clock_gates +FAIL" $(CURDIR)/build/ci/check_floorplan_fault.out

early:
	signoff run signoff/tx_dpd.toml --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(THREADS)

# Placed timing of the shift mode at the slow corner
timing-shift:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/mode_timing.tcl RUN_LOG_NAME_STEM=timing_shift \
		TIMING_SDC=$(CURDIR)/constraints/tx_dpd_shift.sdc

# Draw doc/tx_dpd_layout.png from the final database
PYTHON_EXE ?= python3
PICTURE_ODB ?= $(RESULTS)/6_final.odb
picture:
	env PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(WORK_HOME)/picture_boxes.txt \
		openroad -no_init -exit flow/picture_dump.tcl
	env PICTURE_BOXES=$(WORK_HOME)/picture_boxes.txt PICTURE_PNG=$(CURDIR)/doc/tx_dpd_layout.png \
		$(PYTHON_EXE) flow/layout_picture.py

# Physical report: outline, utilization, Vt mix, clock skew and slew at every corner and mode
PHYSICAL_ODB ?= $(RESULTS)/6_final.odb
PHYSICAL_SPEF ?= $(wildcard $(basename $(PHYSICAL_ODB)).spef)
PHYSICAL_JOBS ?= 2
PHYSICAL_REPORT = env FLOW_HOME=$(FLOW_HOME) PHYSICAL_JOBS=$(PHYSICAL_JOBS) PHYSICAL_SPEF=$(PHYSICAL_SPEF) \
	openroad -no_splash -exit $(CURDIR)/scripts/physical_report.tcl
PHYSICAL_FAULT ?= $(CURDIR)/build/ci/physical_fault

.PHONY: physical-report physical-report-fault scan-sim scan-sim-fault reset-sim reset-sim-fault

physical-report:
	env PHYSICAL_ODB=$(PHYSICAL_ODB) PHYSICAL_OUT=$(CURDIR)/build/physrep $(PHYSICAL_REPORT)

# The physical report must fail every check on a broken copy of the database, and the outline
# check must hold a 1 nm die error and refuse 2 nm
physical-report-fault:
	mkdir -p $(PHYSICAL_FAULT)
	env FLOW_HOME=$(FLOW_HOME) BREAK_SOURCE=$(PHYSICAL_ODB) BREAK_TARGET=$(PHYSICAL_FAULT)/broken.odb \
		openroad -no_splash -exit -threads 1 tests/faults/break_physical.tcl
	! env PHYSICAL_ODB=$(PHYSICAL_FAULT)/broken.odb PHYSICAL_OUT=$(PHYSICAL_FAULT) $(PHYSICAL_REPORT) \
		> $(PHYSICAL_FAULT)/report.out 2>&1
	grep -E "^check die_outline +FAIL" $(PHYSICAL_FAULT)/report.out
	grep -E "^check utilization +FAIL" $(PHYSICAL_FAULT)/report.out
	grep -E "^check vt_mix +FAIL" $(PHYSICAL_FAULT)/report.out
	grep -E "^check barred_cells +FAIL" $(PHYSICAL_FAULT)/report.out
	test $$(grep -cE "^check clock_skew (SS|TT|FF) (func|shift) (core|fabric)_clk +FAIL  skew" $(PHYSICAL_FAULT)/report.out) -eq 12
	test $$(grep -cE "^check clock_slew TT (func|shift) +FAIL  largest" $(PHYSICAL_FAULT)/report.out) -eq 2
	for nanometres in 1 2; do \
		env BREAK_SOURCE=$(PHYSICAL_ODB) BREAK_TARGET=$(PHYSICAL_FAULT)/nudged_$$nanometres.odb BREAK_DIE_NM=$$nanometres \
			openroad -no_splash -exit -threads 1 tests/faults/nudge_die.tcl || exit 1; \
		env PHYSICAL_ODB=$(PHYSICAL_FAULT)/nudged_$$nanometres.odb openroad -no_splash -exit -threads 1 \
			scripts/physical_layout.tcl > $(PHYSICAL_FAULT)/nudged_$$nanometres.out 2>&1 || true; \
	done
	grep -E "^check die_outline +PASS" $(PHYSICAL_FAULT)/nudged_1.out
	grep -E "^check die_outline +FAIL" $(PHYSICAL_FAULT)/nudged_2.out

# Gate-level scan shift and reset simulations on the final netlist
GATESIM_FAULT ?= $(CURDIR)/build/ci/gatesim_fault

scan-sim:
	scripts/scan_shift_sim --variant $(FLOW_VARIANT) --odb $(RESULTS)/6_final.odb

reset-sim:
	scripts/reset_xsim --variant $(FLOW_VARIANT) --odb $(RESULTS)/6_final.odb

# The scan simulation must fail on a chain with one flop skipped
scan-sim-fault:
	mkdir -p $(GATESIM_FAULT)
	env BREAK_SOURCE=$(RESULTS)/6_final.odb BREAK_CHAINS=$(RESULTS)/scan_chains.txt \
		BREAK_TARGET=$(GATESIM_FAULT)/broken_chain.v openroad -no_splash -threads 2 -exit tests/faults/break_scan_chain.tcl
	! scripts/scan_shift_sim --variant $(FLOW_VARIANT) --netlist $(GATESIM_FAULT)/broken_chain.v \
		--work $(GATESIM_FAULT)/scan > $(GATESIM_FAULT)/scan.out 2>&1
	grep -E "FAIL: 1 of 16 chains" $(GATESIM_FAULT)/scan.out

# The reset simulation must fail once the host state flops lose their reset
reset-sim-fault:
	mkdir -p $(GATESIM_FAULT)
	env BREAK_SOURCE=$(RESULTS)/6_final.odb BREAK_TARGET=$(GATESIM_FAULT)/broken_reset.v \
		openroad -no_splash -threads 2 -exit tests/faults/break_reset.tcl
	! scripts/reset_xsim --variant $(FLOW_VARIANT) --netlist $(GATESIM_FAULT)/broken_reset.v \
		--work $(GATESIM_FAULT)/reset > $(GATESIM_FAULT)/reset.out 2>&1
	grep -E "FAIL: ahb_hreadyout" $(GATESIM_FAULT)/reset.out

# Recovery only, outside make signoff: the routed ECO with a full detailed route. The repair of
# eco-route (slew, the scan_en tree, hold with REROUTE_HOLD_MARGIN at both corners, setup), then
# every signal net's wires are destroyed with its guides kept, and the flow's own detailed route,
# fill and copy steps route the block again in the variant reroute. About three hours at 14 threads.
# It always starts from the base variant's routed database, whatever FLOW_VARIANT a later target
# names: with FLOW_VARIANT=eco, the views' prerequisites would otherwise run the repair again on
# the ECO's own database.
REROUTE_VARIANT = reroute
REROUTE_RESULTS = $(WORK_HOME)/results/asap7/tx_dpd/$(REROUTE_VARIANT)
REROUTE_HOLD_MARGIN ?= 12
REROUTE_DB = $(REROUTE_RESULTS)/5_route.odb
BASE_VARIANT = base
BASE_RESULTS = $(WORK_HOME)/results/asap7/tx_dpd/$(BASE_VARIANT)

.PHONY: reroute
reroute:
	$(ORFS) FLOW_VARIANT=$(BASE_VARIANT) route
	$(MAKE) $(REROUTE_DB)

$(REROUTE_DB): $(BASE_RESULTS)/5_route.odb flow/eco.tcl flow/eco_extract.tcl
	mkdir -p $(REROUTE_RESULTS)
	cd $(BASE_RESULTS) && cp $(ECO_COPIES) $(REROUTE_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(BASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_reroute_before \
		ECO_SPEF=$(REROUTE_RESULTS)/5_4_reroute_before.spef ECO_LABEL="before repair"
	$(ORFS) FLOW_VARIANT=$(BASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_reroute \
		ECO_RESULTS_DIR=$(REROUTE_RESULTS) ECO_HOLD_MARGIN=$(REROUTE_HOLD_MARGIN) ECO_WIRES=all \
		ECO_DRT_END_ITER=$(ECO_DRT_END_ITER) ECO_SPEF=$(REROUTE_RESULTS)/5_4_reroute_before.spef
	cp $(REROUTE_RESULTS)/5_route.sdc $(REROUTE_RESULTS)/5_1_grt.sdc
	$(ORFS) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Post-route ECO on the routed database, as its own variant. make signoff runs make eco on the base
# variant's route: a few hold buffers with an incremental route where extraction leaves hold under
# its margin, then threshold-voltage swaps for setup margin and for hold, which need no routing.
# make eco-route repairs slew, hold and setup with new and resized cells and routes them
# incrementally; on route-3 its route stopped with DRT-1231 (runs/eco_3.rst).
ECO_VARIANT = eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/tx_dpd/$(ECO_VARIANT)
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
# make eco adds hold buffers where the extracted wires leave less than this margin at FF, the
# 12 ps that eco-5 needed, and stops if that takes more than ECO_HOLD_BUFFERS of them
ECO_HOLD_REPAIR_MARGIN ?= 12
ECO_HOLD_BUFFERS ?= 100
# Hold buffers go in only when the worst extracted hold at FF lies below this; above it the flavour
# swaps, which need no routing, take the misses (18 of signoff-6's 20 endpoints under 10 ps went
# to 10.7 ps or more, and the worst from -1.9 to +2.1 ps)
ECO_HOLD_BUFFER_BELOW ?= 5
# A hold-buffer ECO that fails, leaves markers or takes longer than this is dropped, and the swaps
# then start from the flow's route, as they did before the hold buffers
ECO_HOLD_SECONDS ?= 3600
# The ECO route stops after this many passes; a route that has not converged by then is not one
ECO_DRT_END_ITER ?= 20
ECO_COPIES = 1_2_yosys.v 1_synth.sdc 5_route.sdc scan_chains.txt clock_period.txt mem.json
ECO_SCRIPTS = flow/eco_extract.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl
ECO_DB = $(ECO_RESULTS)/6_final.gds
# The flavour swaps start from the flow's own route
ECO_SOURCE = $(BASE_RESULTS)

# The ECO runs again only when the routed database or an ECO script is newer than its GDS
.PHONY: eco eco-route eco-finish
eco:
	$(ORFS) FLOW_VARIANT=$(BASE_VARIANT) route
	$(MAKE) $(ECO_DB)

$(ECO_DB): $(ECO_SOURCE)/5_route.odb $(ECO_SCRIPTS) flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	cd $(ECO_SOURCE) && cp $(ECO_COPIES) 5_route.odb $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_before ECO_SPEF=$(ECO_RESULTS)/5_4_eco_before.spef \
		ECO_LABEL="before the hold buffers"
	timeout $(ECO_HOLD_SECONDS) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco ECO_REPAIR=hold ECO_RESULTS_DIR=$(ECO_RESULTS) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_REPAIR_MARGIN) ECO_HOLD_BUFFERS=$(ECO_HOLD_BUFFERS) \
		ECO_HOLD_BUFFER_BELOW=$(ECO_HOLD_BUFFER_BELOW) \
		ECO_SETUP_FLOOR=$(ECO_SETUP_MARGIN) ECO_DRT_END_ITER=$(ECO_DRT_END_ITER) \
		ECO_SPEF=$(ECO_RESULTS)/5_4_eco_before.spef || { \
		echo "make eco: NO HOLD BUFFERS: the hold-buffer ECO failed or did not route clean within"\
			"$(ECO_HOLD_SECONDS) s (logs/.../eco/5_4_eco.log); the swaps start from the flow's route"; \
		cp $(ECO_SOURCE)/5_route.odb $(ECO_RESULTS)/; }
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_after ECO_SPEF=$(ECO_RESULTS)/5_5_eco_after.spef \
		ECO_LABEL="before the swaps"
	$(MAKE) eco-finish

eco-route:
	$(ORFS) route
	mkdir -p $(ECO_RESULTS)
	cd $(RESULTS) && cp $(ECO_COPIES) $(ECO_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
		ECO_SPEF=$(ECO_RESULTS)/5_4_eco_before.spef ECO_LABEL="before repair"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DRT_END_ITER=$(ECO_DRT_END_ITER) \
		ECO_SPEF=$(ECO_RESULTS)/5_4_eco_before.spef
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_after ECO_SPEF=$(ECO_RESULTS)/5_5_eco_after.spef \
		ECO_LABEL="after repair"
	$(MAKE) eco-finish

# Flavour swaps on the extracted wires of the ECO variant, then fill, reports and GDS
eco-finish:
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_vt ECO_SPEF=$(ECO_RESULTS)/5_5_eco_after.spef \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SWAPS=$(ECO_RESULTS)/5_6_eco_vt.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_apply.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_vt_apply ECO_SWAPS=$(ECO_RESULTS)/5_6_eco_vt.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_7_eco_check ECO_SPEF=$(ECO_RESULTS)/5_7_eco_check.spef \
		ECO_LABEL="after the swaps"
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# Wire estimate at global routing against the extracted routed wires, net by net and path by path.
# The ECO's first extraction is that of the base variant's route, before the hold buffers.
RC_SPEF ?= $(ECO_RESULTS)/5_4_eco_before.spef
.PHONY: rc-compare skew-groups
rc-compare:
	$(ORFS) FLOW_VARIANT=$(BASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/rc_compare.tcl RUN_LOG_NAME_STEM=rc_compare \
		RC_ODB=$(BASE_RESULTS)/5_1_grt.odb RC_SPEF=$(RC_SPEF) RC_OUT=$(CURDIR)/build/rc_compare

# Clock arrival and skew by sink group on the final database, at SS and FF
skew-groups:
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/skew_groups.tcl RUN_LOG_NAME_STEM=skew_groups

# Rebuild the design to GDS, then run sign-off and the project's own checks. Every step runs even
# when an earlier one fails, and the target fails if any did.
OWN_CHECKS = physical-report physical-report-fault physical-report-valid-bank-fault scan-sim scan-sim-fault \
	reset-sim reset-sim-fault metal-gaps metal-gaps-fault

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

.PHONY: signoff own-checks
signoff:
	$(MAKE) eco
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/tx_dpd.toml -D variant=$(ECO_VARIANT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-floorplan || status=1; \
	$(MAKE) -k own-checks FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) -k views views-check views-fault integration-figures FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

include mk/physrep.mk
include mk/views.mk
include mk/integration.mk
include mk/metal.mk
