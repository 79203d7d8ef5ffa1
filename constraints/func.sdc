# times in ps, loads in fF

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ahb clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clock domain crossings
# clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer or is held
# stable by a handshake, so its delay is only bounded to one core period and hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test controls
# Functional mode holds scan shift and test mode off. The clock gates then follow their enables
# and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set_load 4 [get_ports {re_ready mx_ready}]
set_load 10 [get_ports {rpt_* hreadyout hrdata* hresp}]
set_load 10 [get_ports -quiet {scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# re stream
set re_inputs [get_ports {re_valid re_data* re_first re_last re_tag*}]
set_input_delay {*}$core -max 450 $re_inputs
set_input_delay {*}$core -min 0 $re_inputs
set_output_delay {*}$core -max 450 [get_ports re_ready]
set_output_delay {*}$core -min 0 [get_ports re_ready]

# matrix stream
set mx_inputs [get_ports {mx_valid mx_data* mx_prb* mx_last}]
set_input_delay {*}$core -max 500 $mx_inputs
set_input_delay {*}$core -min 0 $mx_inputs
set_output_delay {*}$core -max 500 [get_ports mx_ready]
set_output_delay {*}$core -min 0 [get_ports mx_ready]

# reports
set_output_delay {*}$core -max 550 [get_ports rpt_*]
set_output_delay {*}$core -min 0 [get_ports rpt_*]

# ahb-lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$ahb -max 1100 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$ahb -max 1100 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# resets
# Each reset pin enters a two-flop synchronizer in both domains, so it is bounded like a crossing
# and gets no budget of either clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports rst_n]
set ahb_reset_synchronizers [get_pins {u_ahb_reset.stage1*/D u_desc_fifo.u_ahb_reset_sync.stage1*/D
  u_cmap_link.u_ahb_reset_sync.stage1*/D}]
set_false_path -hold -from [get_ports hresetn] -to $ahb_reset_synchronizers

# AHB-Lite releases HRESETn synchronously to HCLK, and the address-phase registers take the pin as
# their synchronous reset, so their hold is checked as for an AHB input of minimum 0 at the mean
# arrival. An input delay can't say this, because the timer would count its 1.1 ns into the
# crossing bound of the core domain's synchronizers. The bound above is tighter than the AHB
# budget there. The flow loads its slow and fast corners together, and hold binds at the fast one.
if {[catch {mean_clock_arrival hclk} ahb_mean]} {
  set ahb_mean [mean_clock_arrival hclk fast]
}
set address_phase [get_pins {u_regs.active*/D u_regs.ready*/D u_regs.response*/D}]
set_min_delay [expr {-$ahb_mean}] -from [get_ports hresetn] -to $address_phase
