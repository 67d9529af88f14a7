# usage: IFR_ODB=<database> openroad -no_init -exit scripts/utilization.tcl
set limit_pct 52.0

if { ![info exists env(IFR_ODB)] || ![file exists $env(IFR_ODB)] } {
  puts "UTILIZATION FAIL: no database, set IFR_ODB"
  exit 1
}
read_db $env(IFR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if { [$core dx] <= 0 || [$core dy] <= 0 } {
  puts "UTILIZATION FAIL: the database has no core area"
  exit 1
}

# kept corner, a square of a sixth of the core side
set side [expr { min([$core dx], [$core dy]) / 6.0 / $dbu }]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set usable [expr { $core_area - $side * $side }]

# fill and decap are CORE SPACER in the kit, taps CORE WELLTAP
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
  } elseif { [$master isCore] && ![$master isFiller] && $type != "CORE_WELLTAP"
             && ![string match -nocase *decap* [$master getName]] && ![string match -nocase *fill* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  } else {
    dict incr left_out $type
  }
}
if { $cells == 0 } {
  puts "UTILIZATION FAIL: no standard cells in $env(IFR_ODB)"
  exit 1
}

set utilization [expr { 100.0 * ($cell_area + $macro_area) / $usable }]
puts [format "core %.1f x %.1f um, %.0f um2, kept corner %.1f um square, usable %.0f um2" \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] $core_area $side $usable]
puts [format "standard cells %d, %.0f um2" $cells $cell_area]
puts [format "macros %d, %.0f um2" $macros $macro_area]
puts "left out by master type: $left_out"
puts [format "utilization %.2f%%, limit %.0f%%" $utilization $limit_pct]
if { $utilization > $limit_pct } {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
