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

# The memories have only a typical view, so they carry a wider derate.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# tester timing
# The tester applies and strobes every pin 4 ns from the mean clock arrival.
# Chain 15 holds the bus domain, so its pins go with the bus clock. With the
# synchronizers bypassed, the resets are tester inputs like the others.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival axil_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {s_axis_tdata* s_axis_tvalid s_axis_tuser rpt_ready rst_n} $core_scan_in]]
set core_outputs [get_ports [concat {s_axis_tready rpt_data* rpt_valid} $core_scan_out]]
set bus_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                           s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready
                           axil_rst_n scan_in[15]}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                            s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid scan_out[15]}]

set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set_input_delay {*}$bus_edge -max 4000 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 4000 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs
