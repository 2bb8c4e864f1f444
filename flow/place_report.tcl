# PLACEMENT REPORT

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -format summary
}
report_design_area
