source [file join [file dirname [info script]] checks.tcl]

flow_open
set reports [file join $::env(REPORT_DIR) reports]
file mkdir $reports

# LEGALIZATION
detailed_placement
optimize_mirroring
flow_check_placement
global_connect

# REPORTS
estimate_parasitics -placement
tee -file [file join $reports area.rpt] {report_design_area}
report_tns -digits 3 > [file join $reports tns.rpt]
report_wns -digits 3 >> [file join $reports tns.rpt]
report_worst_slack -max -digits 3 >> [file join $reports tns.rpt]

flow_check_macros
flow_check_supplies
flow_save
