name,figure,value
slsd,cell_area_um2,28871.2
slsd,core_area_um2,124102
slsd,die_area_um2,124102
slsd,excepted_endpoints,4236
slsd,exceptions,16
slsd,hold_slack_ns,0.011815
slsd,max_delays_ns,12.4414
slsd,period_ns,0.813802
slsd,power_mw,306.478
slsd,setup_slack_ns,0.014816
slsd,synth_cells,145178
slsd,timed_endpoints,153184
slsd,wire_length_um,1.31818e+06
slsd_respin,cell_area_um2,28871.2
slsd_respin,core_area_um2,124102
slsd_respin,die_area_um2,124102
slsd_respin,excepted_endpoints,4238
slsd_respin,exceptions,16
slsd_respin,hold_slack_ns,0.011815
slsd_respin,max_delays_ns,12.4414
slsd_respin,period_ns,0.813802
slsd_respin,power_mw,306.502
slsd_respin,setup_slack_ns,0.013936
slsd_respin,synth_cells,144366
slsd_respin,timed_endpoints,153188
slsd_respin,wire_length_um,1.31844e+06
