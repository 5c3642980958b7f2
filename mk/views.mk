# Hand-off views of the block

VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_DIR = $(CURDIR)/build/views
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_FAULT_DIR = $(CURDIR)/build/views_fault
VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift

# Each session runs on one thread, so two corners side by side (make -j2) stay within two.
VIEWS_OPENROAD = env OMP_NUM_THREADS=1 openroad -no_splash -exit -threads 1

# Ask the flow for its settings, so the views read the libraries that the stages read
VIEWS_FLOW = env MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)
views_flow = $(shell $(VIEWS_FLOW) print-$(1) | sed -n 's/^$(1): //p')
VIEWS_LIBRARIES_SS = WC_LIB_FILES
VIEWS_LIBRARIES_FF = BC_LIB_FILES

VIEWS = $(addprefix $(VIEWS_DIR)/,tx_dpd.gds tx_dpd.lef tx_dpd.v tx_dpd_pg.v tx_dpd.spef tx_dpd_model.sdc \
	$(foreach corner,$(VIEWS_CORNERS),tx_dpd_$(corner).lib tx_dpd_$(corner)_early.lib arrival_$(corner).txt \
	$(foreach mode,$(VIEWS_MODES),tx_dpd_$(mode)_$(corner).sdc)))

.PHONY: views views-check views-fault

# Keep a session's failure through the log's tee
$(VIEWS) views-check views-fault: SHELL = /bin/bash
$(VIEWS) views-check views-fault: .SHELLFLAGS = -o pipefail -c

views: $(VIEWS)

$(VIEWS_DIR)/tx_dpd.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/tx_dpd.lef $(VIEWS_DIR)/tx_dpd.v $(VIEWS_DIR)/tx_dpd_pg.v $(VIEWS_DIR)/tx_dpd.spef &: \
		$(VIEWS_ODB) flow/views/layout.tcl
	mkdir -p $(VIEWS_DIR)
	cd $(VIEWS_DIR) && env VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_RCX_RULES='$(call views_flow,RCX_RULES)' \
		$(VIEWS_OPENROAD) $(CURDIR)/flow/views/layout.tcl 2>&1 | tee $(VIEWS_DIR)/layout.log

$(VIEWS_DIR)/tx_dpd_model.sdc: constraints/tx_dpd_func.sdc flow/views/sdc.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) flow/views/sdc.py model --source $< --out $@

# Write each corner's model in a session of its own, then its late and early libraries with the
# outputs' tables from the block's own timing. The early library's name ends in _early.
$(VIEWS_DIR)/tx_dpd_%.lib $(VIEWS_DIR)/tx_dpd_%_early.lib $(VIEWS_DIR)/arrival_%.txt: $(VIEWS_ODB) \
		$(VIEWS_DIR)/tx_dpd.spef $(VIEWS_DIR)/tx_dpd_model.sdc flow/views/model.tcl flow/views/c2o_tables.py
	env VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* \
		VIEWS_SPEF=$(VIEWS_DIR)/tx_dpd.spef VIEWS_SDC=$(VIEWS_DIR)/tx_dpd_model.sdc \
		VIEWS_LIBERTY='$(call views_flow,$(VIEWS_LIBRARIES_$*))' \
		$(VIEWS_OPENROAD) flow/views/model.tcl 2>&1 | tee $(VIEWS_DIR)/model_$*.log
	$(PYTHON_EXE) flow/views/c2o_tables.py --model $(VIEWS_DIR)/tx_dpd_$*.etm.lib --corner $* \
		--figures $(VIEWS_DIR)/c2o_$*.txt --late $(VIEWS_DIR)/tx_dpd_$*.lib --early $(VIEWS_DIR)/tx_dpd_$*_early.lib

$(VIEWS_DIR)/tx_dpd_func_%.sdc: constraints/tx_dpd_func.sdc $(VIEWS_DIR)/arrival_%.txt flow/views/sdc.py
	$(PYTHON_EXE) flow/views/sdc.py module --source $< --out $@ --mode func --corner $* \
		--arrivals $(VIEWS_DIR)/arrival_$*.txt

$(VIEWS_DIR)/tx_dpd_shift_%.sdc: constraints/tx_dpd_shift.sdc $(VIEWS_DIR)/arrival_%.txt flow/views/sdc.py
	$(PYTHON_EXE) flow/views/sdc.py module --source $< --out $@ --mode shift --corner $* \
		--arrivals $(VIEWS_DIR)/arrival_$*.txt

# Views check
# The block's own port timing and layout are figures of their own sessions, from the database.
# A session that fails leaves no figures, and the check then fails every item that needs them.
VIEWS_CHECK = $(PYTHON_EXE) flow/views/check.py
VIEWS_FIGURES = $(VIEWS_CHECK_DIR)/layout.txt $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/timing_$(corner).txt)

$(VIEWS_FIGURES): SHELL = /bin/bash
$(VIEWS_FIGURES): .SHELLFLAGS = -o pipefail -c

$(VIEWS_CHECK_DIR)/timing_%.txt: $(VIEWS_ODB) $(VIEWS_DIR)/tx_dpd.spef $(VIEWS_DIR)/tx_dpd_model.sdc \
		flow/views/check_timing.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $@
	env VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_CORNER=$* VIEWS_FIGURES=$@ \
		VIEWS_SPEF=$(VIEWS_DIR)/tx_dpd.spef VIEWS_SDC=$(VIEWS_DIR)/tx_dpd_model.sdc \
		VIEWS_LIBERTY='$(call views_flow,$(VIEWS_LIBRARIES_$*))' \
		$(VIEWS_OPENROAD) flow/views/check_timing.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/timing_$*.log \
		|| echo "views-check: the $* timing session failed, see $(VIEWS_CHECK_DIR)/timing_$*.log"

$(VIEWS_CHECK_DIR)/layout.txt: $(VIEWS_ODB) flow/views/check_layout.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $@
	env VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_FIGURES=$@ \
		$(VIEWS_OPENROAD) flow/views/check_layout.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/layout.log \
		|| echo "views-check: the layout session failed, see $(VIEWS_CHECK_DIR)/layout.log"

views-check: views $(VIEWS_FIGURES)
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --figures $(VIEWS_CHECK_DIR) 2>&1 | tee $(VIEWS_CHECK_DIR)/check.out

# The views check must fail on broken copies of the views, and on figures it can't read
views-fault: views $(VIEWS_FIGURES)
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)/unread
	$(PYTHON_EXE) tests/faults/break_views.py --views $(VIEWS_DIR) --out $(VIEWS_FAULT_DIR)
	! $(VIEWS_CHECK) --views $(VIEWS_FAULT_DIR) --figures $(VIEWS_CHECK_DIR) > $(VIEWS_FAULT_DIR)/check.out 2>&1
	grep -E "^check liberty SS setup +FAIL  1 of [0-9]+ values .* worst sym_data\[0\] rise" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check liberty SS hold +PASS" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check liberty FF setup +FAIL" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check liberty FF hold +FAIL" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check liberty FF clock_to_output_unloaded +FAIL" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check liberty SS_early setup +PASS" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check liberty FF_early clock_to_output_early +FAIL" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check lef pins +FAIL  1 pins differ .* dac_code\[0\]" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check lef sides +FAIL  1 pins on another side, such as dac_code\[0\] on inside for east" $(VIEWS_FAULT_DIR)/check.out
	grep -E "^check lef size +PASS" $(VIEWS_FAULT_DIR)/check.out
	! $(VIEWS_CHECK) --views $(VIEWS_DIR) --figures $(VIEWS_FAULT_DIR)/unread > $(VIEWS_FAULT_DIR)/unread.out 2>&1
	test $$(grep -cE "^check .+ FAIL  could not run: .*layout.txt does not exist" $(VIEWS_FAULT_DIR)/unread.out) -eq 24
