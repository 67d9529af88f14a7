read_db $::env(IFR_SAMPLE_IN)
set block [ord::get_db_block]

proc net_signature { net } {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend signature [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [[$iterm getMTerm] getName]]
  }
  return [lsort $signature]
}

# nets whose pins differ from the frozen layout's, new nets among them
set source [open $::env(IFR_SAMPLE_WORK)/net_pins.txt]
while { [gets $source line] >= 0 } {
  set before([lindex $line 0]) [lindex $line 1]
}
close $source
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists before($name)] || $before($name) != [net_signature $net] } {
    lappend touched $net
  }
}
utl::info FLW 1050 "[llength $touched] nets to route again"
set touched_names {}
set sink [open $::env(IFR_SAMPLE_WORK)/rerouted.txt w]
foreach net $touched {
  puts $sink [$net getName]
  lappend touched_names [$net getName]
}
close $sink

source $::env(IFR_FLOW_DIR)/route_layers.tcl
source $::env(IFR_FLOW_DIR)/route_global_setup.tcl
global_route -start_incremental

# the incremental router learns of a net through its pins, so each touched net has a pin taken off and put back,
# as the change was made in earlier sessions. A net made in an earlier session is unknown to the router even so,
# and stayed unrouted, so each new net is made again here with the same name and pins.
set remade 0
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  set name [$net getName]
  if { ![info exists before($name)] } {
    set iterms [$net getITerms]
    set type [$net getSigType]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr remade
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm != "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 1053 "$remade new nets made again for the router"
global_route -end_incremental

# the tree's non-default rules come off before the router reads the nets back, as in the frozen ECO stage
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 1051 "non-default rules taken off $ndr_nets nets"

detailed_route -output_drc $::env(IFR_SAMPLE_WORK)/route_drc.rpt -verbose 1

# a layout that is not clean is kept under another name, so that make does not take it for the step's result
set report [open $::env(IFR_SAMPLE_WORK)/route_drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $drc > 0 } {
  write_db [file rootname $::env(IFR_SAMPLE_OUT)]_failed.odb
  utl::error FLW 1052 "$drc route violations left"
}

# a touched net with two or more pins and no wire is an open that the route report does not count
set open {}
foreach name $touched_names {
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    lappend open $name
  }
}
if { [llength $open] > 0 } {
  write_db [file rootname $::env(IFR_SAMPLE_OUT)]_failed.odb
  utl::error FLW 1054 "[llength $open] nets left without wires: [lrange $open 0 4]"
}
write_db $::env(IFR_SAMPLE_OUT)
