# times in ps, loads in fF

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ahb clock at the shift rate
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clock domain crossings
# Chains never cross domains, but functional crossings stay live in shift mode. They keep the
# bound of functional mode and hold is not checked, because the clocks are still unrelated.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test controls
# Shift mode holds scan shift and test mode on. The clock gates are then open, the reset
# synchronizers are bypassed and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# scan chains
# Chain 15 is stitched on hclk and chains 0 to 14 on clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ahb -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[15]}]

# core ports
set core_inputs [get_ports {re_valid re_data* re_first re_last re_tag* mx_valid mx_data* mx_prb* mx_last}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {re_ready mx_ready rpt_*}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ahb ports
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$ahb -max 2000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$ahb -max 2000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# resets
# Test mode hands each reset pin straight to its own domain, but the pin still enters the other
# domain's synchronizer. Both keep the bound of functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
