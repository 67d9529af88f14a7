# the flow stops on an unconstrained endpoint or an unclocked register
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if { $text != "" } {
  puts $text
  utl::error FLW 941 "check_setup found unconstrained or unclocked logic, see $report"
}
