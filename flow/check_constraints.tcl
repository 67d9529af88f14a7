# the flow stops on an unconstrained endpoint or an unclocked register; the scan inputs (SCD) are left out, because
# they stay open until the chains are stitched
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file
set open_scan [llength [lsearch -all -regexp $lines {/SCD$}]]
set found [lsearch -all -inline -not -regexp $lines {/SCD$|^Warning: There are [0-9]+ unconstrained endpoints\.$}]
utl::info FLW 942 "$open_scan scan inputs are not stitched yet"
if { [llength $found] > 0 } {
  puts [join $found "\n"]
  utl::error FLW 941 "check_setup found unconstrained or unclocked logic, see $report"
}
