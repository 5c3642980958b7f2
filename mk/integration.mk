# Integration guide figures

INTEGRATION_ODB ?= $(RESULTS)/6_final.odb
INTEGRATION_SPEF ?= $(wildcard $(basename $(INTEGRATION_ODB)).spef)
INTEGRATION_CHAINS ?= $(dir $(INTEGRATION_ODB))scan_chains.txt
INTEGRATION_DIR = $(CURDIR)/build/integration
INTEGRATION_FAULT_DIR = $(CURDIR)/build/integration/fault
INTEGRATION_CORNERS = SS FF
INTEGRATION_FIGURES = $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/figures_$(corner).txt)

# Each corner is one session on one thread, so make -j2 runs SS and FF side by side within two.
INTEGRATION_SESSION = env OMP_NUM_THREADS=1 INTEGRATION_SPEF=$(INTEGRATION_SPEF) \
	openroad -no_splash -exit -threads 1 $(CURDIR)/scripts/integration_figures.tcl

.PHONY: integration-figures integration-figures-fault

$(INTEGRATION_FIGURES) integration-figures-fault: SHELL = /bin/bash
$(INTEGRATION_FIGURES) integration-figures-fault: .SHELLFLAGS = -o pipefail -c

integration-figures: $(INTEGRATION_FIGURES)

$(INTEGRATION_DIR)/figures_%.txt: $(INTEGRATION_ODB) $(INTEGRATION_SPEF) scripts/integration_figures.tcl \
		constraints/tx_dpd_func.sdc constraints/tx_dpd_shift.sdc
	mkdir -p $(INTEGRATION_DIR)
	env INTEGRATION_ODB=$(INTEGRATION_ODB) INTEGRATION_CHAINS=$(INTEGRATION_CHAINS) INTEGRATION_CORNER=$* \
		INTEGRATION_FIGURES=$@ INTEGRATION_LIBERTY='$(call views_flow,$(VIEWS_LIBRARIES_$*))' \
		$(INTEGRATION_SESSION) 2>&1 | tee $(INTEGRATION_DIR)/figures_$*.log

# The figures must fail on a missing chain list, on a renamed port register and on constraints that
# leave a port group untimed, and leave no figures file behind
integration-figures-fault:
	rm -rf $(INTEGRATION_FAULT_DIR)
	mkdir -p $(INTEGRATION_FAULT_DIR)/constraints
	! env INTEGRATION_ODB=$(INTEGRATION_ODB) INTEGRATION_CHAINS=$(INTEGRATION_FAULT_DIR)/scan_chains.txt \
		INTEGRATION_CORNER=SS INTEGRATION_FIGURES=$(INTEGRATION_FAULT_DIR)/missing_chains.txt INTEGRATION_LIBERTY= \
		$(INTEGRATION_SESSION) > $(INTEGRATION_FAULT_DIR)/missing_chains.out 2>&1
	grep -E "^integration_figures SS: FAIL scan chain list '.*/fault/scan_chains.txt' does not exist" \
		$(INTEGRATION_FAULT_DIR)/missing_chains.out
	test ! -e $(INTEGRATION_FAULT_DIR)/missing_chains.txt
	env BREAK_SOURCE=$(INTEGRATION_ODB) BREAK_TARGET=$(INTEGRATION_FAULT_DIR)/renamed.odb \
		openroad -no_splash -exit -threads 1 tests/faults/break_integration.tcl
	! env INTEGRATION_ODB=$(INTEGRATION_FAULT_DIR)/renamed.odb INTEGRATION_CHAINS=$(INTEGRATION_CHAINS) \
		INTEGRATION_CORNER=SS INTEGRATION_FIGURES=$(INTEGRATION_FAULT_DIR)/renamed.txt INTEGRATION_LIBERTY= \
		$(INTEGRATION_SESSION) > $(INTEGRATION_FAULT_DIR)/renamed.out 2>&1
	grep -E "^integration_figures SS: FAIL scan chain [0-9]+ position [0-9]+ names u_input.dac_valid.*, which is not in the database" \
		$(INTEGRATION_FAULT_DIR)/renamed.out
	test ! -e $(INTEGRATION_FAULT_DIR)/renamed.txt
	cp constraints/tx_dpd_shift.sdc $(INTEGRATION_FAULT_DIR)/constraints/
	cat constraints/tx_dpd_func.sdc tests/faults/integration_untimed.sdc > $(INTEGRATION_FAULT_DIR)/constraints/tx_dpd_func.sdc
	! env INTEGRATION_ODB=$(INTEGRATION_ODB) INTEGRATION_CHAINS=$(INTEGRATION_CHAINS) INTEGRATION_CORNER=FF \
		INTEGRATION_FIGURES=$(INTEGRATION_FAULT_DIR)/untimed.txt INTEGRATION_CONSTRAINTS=$(INTEGRATION_FAULT_DIR)/constraints \
		INTEGRATION_LIBERTY='$(call views_flow,$(VIEWS_LIBRARIES_FF))' \
		$(INTEGRATION_SESSION) > $(INTEGRATION_FAULT_DIR)/untimed.out 2>&1
	grep -E "^integration_figures FF: FAIL no timed setup path for obs_phase outputs" $(INTEGRATION_FAULT_DIR)/untimed.out
	test ! -e $(INTEGRATION_FAULT_DIR)/untimed.txt
