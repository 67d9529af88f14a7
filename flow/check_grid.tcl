# every supply pin on a supply net, and each core supply in one piece from the pads
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 930 "[llength $loose] supply pins are unconnected: [lrange $loose 0 9]"
}

foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    utl::error FLW 931 "supply net $net is not in one piece"
  }
}
