# tx_dpd scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold scan_en high, so every clock gate is open and every scan flop loads SI.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [get_ports {dac_code[*] dac_valid}]
set_load 4 [get_ports {obs_phase[*] ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells get twice the derate of the kit cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Core-domain ports, 2 ns from the tester
set core_inputs [get_ports {sym_data[*] sym_valid obs_sample[*] obs_valid scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {dac_code[*] dac_valid obs_phase[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Fabric-domain ports, 2 ns from the tester
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Resets
# Both resets are asynchronous at the pins and enter their own two-flop synchronizer, so the
# wire to the first stage is bounded to one core_clk period and has no hold check. The zero
# input delay on each reset's own clock only gives the bound a start point.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock crossings
# The tester runs both clocks at 100 MHz with no fixed phase, and no chain crosses a domain.
# The functional crossings keep their bound of one core_clk period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
