# Slack is given twice: with the test pins free, as the flow repairs, and in
# functional use with them held low, as the design runs.
proc report_slack {report title} {
  foreach scene {SS FF} {
    set corner [sta::find_scene $scene]
    puts $report [format "%-10s %s setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %6.1f ps, TNS %8.1f ps" $title $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  }
}

proc report_level_timing {file} {
  set report [open $file w]
  report_slack $report flow
  set_case_analysis 0 [get_ports $::env(TEST_PINS)]
  report_slack $report functional
  close $report
  report_checks -scenes SS -path_delay max -group_path_count 10 -sort_by_slack -format end >> $file
  report_checks -scenes SS -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {fanout capacitance slew} >> $file
  report_checks -scenes FF -path_delay min -group_path_count 10 -sort_by_slack -format end >> $file
  unset_case_analysis [get_ports $::env(TEST_PINS)]
  report_checks -scenes SS -path_delay max -group_path_count 3 >> $file
  report_checks -scenes FF -path_delay min -group_path_count 3 >> $file
  tee -file $file -append {report_design_area}
  tee -file $file -append {report_cell_usage -verbose}
}
