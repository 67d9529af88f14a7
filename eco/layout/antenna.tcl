read_db $::env(IFR_SAMPLE_IN)
source $::env(IFR_FLOW_DIR)/route_layers.tcl

# rerouted long nets can break the antenna rule again, so repair and route again up to three times. The route
# check report of an earlier run goes first, since the report step reads the last one written.
file delete -force $::env(IFR_SAMPLE_WORK)/antenna_drc.rpt
set round 0
while { [check_antennas] > 0 && $round < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(IFR_SAMPLE_WORK)/antenna_drc.rpt -verbose 1
  incr round
}
set violations [check_antennas -report_file $::env(IFR_SAMPLE_WORK)/antenna.rpt]
utl::info FLW 1060 "$violations antenna violations after $round repair rounds"

# a layout that is not clean is kept under another name, so that make does not take it for the step's result
set drc 0
if { [file exists $::env(IFR_SAMPLE_WORK)/antenna_drc.rpt] } {
  set report [open $::env(IFR_SAMPLE_WORK)/antenna_drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if { $violations > 0 || $drc > 0 } {
  write_db [file rootname $::env(IFR_SAMPLE_OUT)]_failed.odb
  utl::error FLW 1061 "$violations antenna and $drc route violations left"
}
write_db $::env(IFR_SAMPLE_OUT)
