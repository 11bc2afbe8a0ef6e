# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $ahb_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN CONTROL
# scan_en selects the shift path of every scan flop and opens every clock gate: 0 in func, 1 in shift.
set_case_analysis $scan_value [get_ports scan_en]
# scan_mode bypasses reset_sync, so that rst_n reaches the registers directly: 0 in func, 1 in shift.
set_case_analysis $scan_value [get_ports scan_mode]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# FRONT END
set fe_inputs [get_ports {fe_valid fe_sof fe_data*}]
set_input_delay {*}$core -max 3.3 $fe_inputs
set_input_delay {*}$core -min 0.0 $fe_inputs
set_output_delay {*}$core -max 3.3 [get_ports fe_ready]
set_output_delay {*}$core -min 0.0 [get_ports fe_ready]

# FFT ENGINE
set fft_inputs [get_ports {fft_out_ready fft_in_valid fft_in_data* fft_in_last}]
set fft_outputs [get_ports {fft_out_valid fft_out_data* fft_out_last fft_in_ready}]
set_input_delay {*}$core -max 4.2 $fft_inputs
set_input_delay {*}$core -min 0.0 $fft_inputs
set_output_delay {*}$core -max 4.2 $fft_outputs
set_output_delay {*}$core -min 0.0 $fft_outputs

# DEMAPPER
set dm_outputs [get_ports {dm_valid dm_data* dm_last}]
set_input_delay {*}$core -max 3.5 [get_ports dm_ready]
set_input_delay {*}$core -min 0.0 [get_ports dm_ready]
set_output_delay {*}$core -max 3.5 $dm_outputs
set_output_delay {*}$core -min 0.0 $dm_outputs

# AHB-LITE
# ahb_hresetn is released synchronously to hclk, so it is timed as an ordinary input.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_input_delay {*}$ahb -max 9.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 9.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# SCAN
# Chain 7 runs on hclk, chains 0 to 6 and the scan controls on clk.
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 9.0 $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 9.0 $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$ahb -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[7]}]

# CORE RESET
# rst_n is asserted asynchronously and released through reset_sync (in shift, straight to the
# registers), so its paths are bounded to one core period instead of being timed to a clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n has no hold relation to either clock: its release is synchronized inside the block.
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# Configuration bundle and toggles from hclk are held until clk acknowledges through sync_2ff:
# bound them to one clk period so that they settle before the synchronized toggle is seen.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# hclk and clk are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Status bundle and toggles from clk are held until hclk acknowledges through sync_2ff:
# bound them to one hclk period for the same reason.
set_max_delay -ignore_clock_latency $ahb_period -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
