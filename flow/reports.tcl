# Stage reports

# Every stage after the tree writes the same timing reports, so that the flow
# check reads one format. Each corner gets its own list of failing endpoints.
proc write_timing_reports {reports} {
  file mkdir $reports
  report_wns > $reports/timing.txt
  report_tns >> $reports/timing.txt
  report_worst_slack -min >> $reports/timing.txt
  report_tns -min >> $reports/timing.txt
  report_design_area >> $reports/timing.txt
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -format slack_only > $reports/setup_$corner.txt
    report_check_types -scenes $corner -min_delay -format slack_only > $reports/hold_$corner.txt
    report_checks -path_delay max -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
      -format end >> $reports/setup_$corner.txt
    report_checks -path_delay min -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
      -format end >> $reports/hold_$corner.txt
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
}
