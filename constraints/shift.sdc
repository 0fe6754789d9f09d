# Scan shift mode

# shift clocks
# The tester drives both clock pins from one 100 MHz source, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# shift mode, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode, every chain shifts
set_case_analysis 1 [get_ports scan_enable]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, so their delays carry a wider
# derate and their setup and hold checks grow by the same 10% on both sides.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -early -cell_check 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# tester timing
# The tester applies and strobes the scan pins 4 ns from the mean clock
# arrival. Chain 15 holds the bus domain, so its pins go with the bus clock.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival axil_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[15]}]

# functional pins
# The tester holds every other pin steady while the chains shift. Each gets an
# arrival at the core clock and is bounded to one shift period instead of a
# port budget.
set static_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser rpt_ready
                              s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                              s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set static_outputs [get_ports {s_axis_tready rpt_data* rpt_valid s_axil_awready s_axil_wready
                               s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp*
                               s_axil_rvalid}]
set_input_delay {*}$core_edge 0 $static_inputs
set_output_delay {*}$core_edge 0 $static_outputs
# static functional inputs, bounded to one shift period
set_max_delay 10000 -from $static_inputs
# static functional outputs, bounded to one shift period
set_max_delay 10000 -to $static_outputs

# resets
# The synchronizers are bypassed in this mode, but each pin still reaches the
# first stage of its synchronizer, which samples it as in the functional mode.
# The pins are asynchronous, so each is bounded to one shift period without
# clock latency and has no hold check, as in the functional constraints.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
# asynchronous reset, bounded to one shift period at the core synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous reset, sampled by the core synchronizer
set_false_path -hold -from [get_ports rst_n]
# asynchronous reset, bounded to one shift period at the bus synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports axil_rst_n]
# asynchronous reset, sampled by the bus synchronizer
set_false_path -hold -from [get_ports axil_rst_n]
