# usage: IFR_ODB=<database> openroad -no_init -exit scripts/hold_share.tcl
set limit_pct 8.0

if { ![info exists env(IFR_ODB)] || ![file exists $env(IFR_ODB)] } {
  puts "HOLD SHARE FAIL: no database, set IFR_ODB"
  exit 1
}
read_db $env(IFR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the resizer names every buffer of repair_timing -hold hold<n>, at the top of a flat netlist
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master isFiller] || [$master getType] == "CORE_WELLTAP"
       || [string match -nocase *decap* [$master getName]] || [string match -nocase *fill* [$master getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters [$master getName]
  }
}
if { $cells == 0 } {
  puts "HOLD SHARE FAIL: no standard cells in $env(IFR_ODB)"
  exit 1
}

# hold repair runs after the clock tree, so a database without one has nothing to measure
if { [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]] == 0 } {
  puts "HOLD SHARE FAIL: no clock tree buffers (clkbuf_*) in $env(IFR_ODB), so hold repair has not run"
  exit 1
}

# a hold buffer has one input and one output
set holds 0
foreach master_name [dict keys $hold_masters] {
  set master [[ord::get_db] findMaster $master_name]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  if { $inputs != 1 || $outputs != 1 } {
    puts "HOLD SHARE FAIL: $master_name is named as a hold buffer but is no buffer"
    exit 1
  }
  incr holds [dict get $hold_masters $master_name]
}

set share [expr { 100.0 * $hold_area / $cell_area }]
puts [format "standard cells %d, %.0f um2" $cells $cell_area]
puts [format "hold buffers %d, %.0f um2 (%s)" $holds $hold_area $hold_masters]
puts [format "hold buffer share %.2f%%, limit %.0f%%" $share $limit_pct]
if { $share >= $limit_pct } {
  puts "HOLD SHARE FAIL"
  exit 1
}
puts "HOLD SHARE PASS"
