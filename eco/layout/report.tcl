set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach size {256x32 256x48 256x64} {
  lappend libraries(slow) $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  lappend libraries(fast) $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
foreach file [concat $libraries(slow) $libraries(fast)] {
  read_liberty $file
}
read_db $::env(IFR_SAMPLE_IN)
set block [ord::get_db_block]

# cells against the frozen layout, from the pins that the edit step recorded
set source [open $::env(IFR_SAMPLE_WORK)/net_pins.txt]
while { [gets $source line] >= 0 } {
  foreach pin [lindex $line 1] {
    lassign $pin name master location
    set frozen($name) [list $master $location]
  }
}
close $source
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set connected 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      set connected 1
      break
    }
  }
  if { !$connected } {
    continue
  }
  if { ![info exists frozen($name)] } {
    incr added
    continue
  }
  set seen($name) 1
  lassign $frozen($name) master location
  if { $master != [[$inst getMaster] getName] } {
    incr resized
  }
  if { $location != [$inst getLocation] } {
    incr moved
    utl::info FLW 1070 "[$inst getName] moved from $location to [$inst getLocation]"
  }
  incr kept
}
set removed [expr { [array size frozen] - [array size seen] }]
utl::info FLW 1071 "cells added $added, removed $removed, resized $resized, moved $moved, unchanged [expr { $kept - $resized - $moved }]"

# route check counts, from the last detailed route
set drc $::env(IFR_SAMPLE_WORK)/antenna_drc.rpt
if { ![file exists $drc] } {
  set drc $::env(IFR_SAMPLE_WORK)/route_drc.rpt
}
set report [open $drc]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
utl::info FLW 1072 "detailed route violations $violations in [file tail $drc]"
utl::info FLW 1073 "antenna violations [check_antennas]"

# timing on the flow's own extraction of the routed wires, with the via resistances of sign-off's extraction, as
# in the frozen ECO stage, and its capacitance scaled to the corners' RC, 1.12 at slow and 0.88 at fast, as the
# specification's corners take the kit's extraction rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(IFR_SAMPLE_WORK)/sample.spef
write_spef $spef

set modes {func capture shift}
set ::clock_tree_built 1
foreach mode $modes {
  set copy $::env(IFR_SAMPLE_WORK)/report_$mode.sdc
  set file [open $copy w]
  puts $file [read [open $::env(IFR_SDC_DIR)/$mode.sdc]]
  puts $file "set_propagated_clock \[all_clocks\]"
  if { $mode == "func" } {
    puts $file "set_false_path -to \[get_ports {out_d\[*\] out_frame}\]"
    # the change's own crossing bounds, as sign-off reads them
    puts $file [read [open eco/sdc/sample_func.sdc]]
  }
  close $file
  read_sdc -mode $mode $copy
}
set source [open $spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]
  if { $count != 1 } {
    utl::error FLW 1075 "no capacitance unit of 1 PF in [file tail $spef]"
  }
  set sink [open [file rootname $spef]_$corner.spef w]
  puts -nonewline $sink $scaled
  close $sink
  read_spef -name $corner [file rootname $spef]_$corner.spef
}
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
  }
}

proc worst_slack { scene path_delay args } {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $scene -format slack_only -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set values [lmap {line value} [regexp -all -inline -line -- {^\S+\s+(-?\d+\.\d+)$} $text] { set value }]
  if { [llength $values] == 0 } {
    return "none"
  }
  return [tcl::mathfunc::min {*}$values]
}

# worst slack over all paths, and over the paths into the new registers and the registers whose inputs changed
set endpoints {}
foreach list {added changed} {
  set source [open $::env(IFR_SAMPLE_WORK)/$list.txt]
  foreach name [split [string trim [read $source]] \n] {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [[$inst getMaster] isSequential] } {
      lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  close $source
}
foreach scene [get_scenes *] {
  utl::info FLW 1074 [format "%-13s worst setup %s ns, worst hold %s ns; into new registers setup %s ns, hold %s ns" \
    $scene [worst_slack $scene max] [worst_slack $scene min] \
    [worst_slack $scene max -to [concat {*}$endpoints]] [worst_slack $scene min -to [concat {*}$endpoints]]]
}
report_check_types -max_slew -max_capacitance -violators
