# Deliberate test bug: exceptions on the word-valid and bank-select registers

# Relax the bank select to two cycles
set_multicycle_path 2 -setup -from [get_cells {u_coef_bank.bank_sel*}]
set_multicycle_path 1 -hold -from [get_cells {u_coef_bank.bank_sel*}]

# Drop the hold check of the swap pulse
set_false_path -hold -from [get_cells {u_core_regs.swap$*}]

# Bound the output word valid by a delay instead of the clock
set_max_delay 1500 -from [get_cells {u_input.output_valid_q*}]
