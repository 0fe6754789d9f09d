# Functional mode

# core clock
create_clock -name clk -period 813.802 [get_ports clk]

# bus clock
# The bus clock is divided from the core clock outside the block with rising
# edges aligned, so it is declared on its port as a generated clock and both
# domains are timed together.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# The layout flow sets flow_free_test_pins to leave scan_enable free, so that
# shift paths get hold repair there. Sign-off holds it at its functional value.
# functional mode, no test bypass
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_free_test_pins] || !$::flow_free_test_pins} {
  # functional mode, chains capture
  set_case_analysis 0 [get_ports scan_enable]
}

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

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival axil_clk]

# sample stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$core_edge -max 366 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 366 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# reports
set_input_delay {*}$core_edge -max 326 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_edge -max 326 [get_ports {rpt_data* rpt_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {rpt_data* rpt_valid}]

# AXI4-Lite
set bus_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                           s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                            s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$bus_edge -max 814 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 814 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# scan chains
# The chains shift only in shift mode, so their pins carry nothing here. Each
# gets an arrival at the core clock and a bound instead of a port budget. The
# scan outputs follow the last flop of a chain, wherever it stands, and nothing
# samples them in this mode, so they are bounded to the shift period.
set_input_delay {*}$core_edge 0 [get_ports scan_in*]
set_output_delay {*}$core_edge 0 [get_ports scan_out*]
# static scan inputs, bounded to one core period
set_max_delay 813.802 -from [get_ports scan_in*]
# scan outputs, read only by the tester at the shift period
set_max_delay 10000 -to [get_ports scan_out*]

# resets
# Both resets are asynchronous at their pins and enter a synchronizer. Each
# gets an arrival at the ideal edge of its clock, not at the tree's mean,
# because its path to the first stage is bounded to one period of that clock
# without clock latency. Hold has no meaning there.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
# asynchronous reset, bounded to one core period at the core synchronizer
set_max_delay 813.802 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous reset, sampled by the core synchronizer
set_false_path -hold -from [get_ports rst_n]
# asynchronous reset, bounded to one bus period at the bus synchronizer
set_max_delay 1627.604 -ignore_clock_latency -from [get_ports axil_rst_n]
# asynchronous reset, sampled by the bus synchronizer
set_false_path -hold -from [get_ports axil_rst_n]
