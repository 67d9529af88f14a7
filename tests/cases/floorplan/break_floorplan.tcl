read_db $env(IFR_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# a macro turned upright
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# a cell dropped into the kept corner
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    $inst setLocation [expr { [$core xMax] - 20000 }] [expr { [$core yMax] - 20000 }]
    break
  }
}

# the Metal3 routing blockage removed
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "Metal3" } {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $env(IFR_BAD_ODB)
