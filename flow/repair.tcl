# ============================================================================
# repair.tcl : setup repair and timing report after detailed placement
# ============================================================================

repair_timing_helper -setup
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
