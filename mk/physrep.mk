# Word-valid and bank-select fault

# The valid_bank check must fail at SS and FF in both modes on the broken database of the
# physical report, and again on constraints that put exceptions on those registers
VALID_BANK_FAULT ?= $(CURDIR)/build/ci/valid_bank_fault

.PHONY: physical-report-valid-bank-fault

physical-report-valid-bank-fault: physical-report-fault
	grep -E "^check valid_bank SS func +FAIL  not found: u_coef_bank.bank_sel \(0 of 1\), setup -[0-9]" $(PHYSICAL_FAULT)/report.out
	test $$(grep -cE "^check valid_bank (SS|FF) (func|shift) +FAIL  not found" $(PHYSICAL_FAULT)/report.out) -eq 4
	rm -rf $(VALID_BANK_FAULT)
	mkdir -p $(VALID_BANK_FAULT)/constraints
	cp constraints/tx_dpd_shift.sdc $(VALID_BANK_FAULT)/constraints/
	cat constraints/tx_dpd_func.sdc tests/faults/valid_bank_exceptions.sdc > $(VALID_BANK_FAULT)/constraints/tx_dpd_func.sdc
	! env PHYSICAL_ODB=$(PHYSICAL_ODB) PHYSICAL_OUT=$(VALID_BANK_FAULT) PHYSICAL_CORNERS=SS PHYSICAL_MODES=func \
		PHYSICAL_CONSTRAINTS=$(VALID_BANK_FAULT)/constraints $(PHYSICAL_REPORT) > $(VALID_BANK_FAULT)/report.out 2>&1
	grep -E "^check valid_bank SS func +FAIL  setup \+[0-9.]+ ps .*, 4 exceptions touch them, [1-9][0-9]* paths not single-cycle" \
		$(VALID_BANK_FAULT)/report.out
	grep -E "^    exception: set_multicycle_path on Instance u_coef_bank.bank_sel" $(VALID_BANK_FAULT)/report.out
	grep -E "^    exception: set_false_path on Instance u_core_regs.swap" $(VALID_BANK_FAULT)/report.out
	grep -E "^    exception: set_max_delay on Instance u_input.output_valid_q" $(VALID_BANK_FAULT)/report.out
	grep -E "^    not single-cycle: .*multicycle" $(VALID_BANK_FAULT)/report.out
	grep -E "^check clock_skew SS func core_clk +PASS" $(VALID_BANK_FAULT)/report.out
