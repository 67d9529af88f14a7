# usage: IFR_ODB=<database> IFR_BAD_ODB=<output> openroad -no_init -exit tests/cases/shift_ir/break_feed.tcl
read_db $env(IFR_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# every VDD wire that reaches into an east pad goes, so the east VDD pad has no feed on or beside it
set east_pads {}
foreach inst [$block getInsts] {
  if { [string match PAD* [[$inst getMaster] getType]] && [[$inst getBBox] xMin] >= [$core xMax] } {
    lappend east_pads [$inst getBBox]
  }
}
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    foreach pad $east_pads {
      if { [$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin] } {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "removed $removed VDD wires over [llength $east_pads] east pads"
write_db $env(IFR_BAD_ODB)
