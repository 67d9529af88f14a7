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

# every mode with the built tree, as in the frozen hold repair
set modes {func capture shift}
set ::clock_tree_built 1
foreach mode $modes {
  set copy $::env(IFR_SAMPLE_WORK)/$mode.sdc
  set file [open $copy w]
  puts $file [read [open $::env(IFR_SDC_DIR)/$mode.sdc]]
  puts $file "set_propagated_clock \[all_clocks\]"
  # flow only: the output bus is balanced by its delay cells and judged at sign-off one corner at a time
  if { $mode == "func" } {
    puts $file "set_false_path -to \[get_ports {out_d\[*\] out_frame}\]"
    # the change's own crossing bounds, as sign-off reads them
    puts $file [read [open eco/sdc/sample_func.sdc]]
  }
  close $file
  read_sdc -mode $mode $copy
}

# sign-off's extraction of the frozen layout. New nets have none and are timed on their pins alone until the
# routed layout is extracted.
read_spef -name slow $::env(IFR_SAMPLE_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -name fast $::env(IFR_SAMPLE_SPEF_DIR)/fast_1p32V_m40C.spef
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
  }
}
source $::env(IFR_FLOW_DIR)/wire_rc.tcl

proc worst_slack { scene path_delay } {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $scene -format slack_only
  set text [sta::redirect_string_end]
  set values [lmap {line value} [regexp -all -inline -line -- {^\S+\s+(-?\d+\.\d+)$} $text] { set value }]
  if { [llength $values] == 0 } {
    utl::error FLW 1040 "no $path_delay slack reported for $scene"
  }
  return [tcl::mathfunc::min {*}$values]
}

proc report_scenes { label } {
  foreach scene [get_scenes *] {
    utl::info FLW 1041 [format "%s %-13s worst setup %7.3f ns, worst hold %7.3f ns" $label $scene \
      [worst_slack $scene max] [worst_slack $scene min]]
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# kept cells and pads, held as in the frozen hold repair (RSZ-3009)
set held {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net isSpecial] || $driver == "NULL" } {
    continue
  }
  set source [$driver getInst]
  if { ![string match PAD* [[$source getMaster] getType]] && ![$source isDoNotTouch] } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { ![$net isDoNotTouch] && [llength $loads] > 0 &&
       [llength [lmap iterm $loads { expr { [[$iterm getInst] isDoNotTouch] ? [continue] : $iterm } }]] == 0 } {
    set_dont_touch [get_nets [$net getName]]
    lappend held $net
  }
}

report_scenes before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the new nets have no extraction yet, so slew, load, fanout and timing are repaired on placement estimates, which
# the copied cones need because synthesis leaves their high-fanout nets unbuffered and their gates at the
# smallest size. The frozen layout meets every mode, so the repair reaches the new logic first.
estimate_parasitics -placement
repair_design
report_scenes estimated

# only failing endpoints are repaired, and the frozen layout meets every mode on this extraction, so the repair
# reaches the new logic first. It sizes, swaps pins, splits loads and clones gates, aiming 0.8 ns above the
# estimate, since the routed wires of the change, which detour through the frozen layout's routing, timed up to
# 1.06 ns slower than this estimate (runs ecolayout20 and ecolayout20c). Its rebuffering built chains of
# single-load buffers on the copied cones, about 4 ns of a routed path, and removing buffers would remove cells
# of the frozen layout.
repair_timing -setup -sequence "sizeup,swap,split,clone" -setup_margin 0.8 -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $::env(IFR_SAMPLE_HOLD_MARGIN)
report_checks -path_delay max -scenes func_slow -fields {fanout cap slew} -digits 3

foreach net $held {
  $net setDoNotTouch 0
}

# A resized cell of release 1.4 keeps its place: where its new size overlaps a cell that cannot move or leaves the
# core, it gets its old size back. Every cell of release 1.4 is then locked, so legalization moves new cells only.
set source [open $::env(IFR_SAMPLE_WORK)/net_pins.txt]
while { [gets $source line] >= 0 } {
  foreach pin [lindex $line 1] {
    set frozen([lindex $pin 0]) [lindex $pin 1]
  }
}
close $source

set core [$block getCoreArea]
set rows [dict create]
set tall {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if { $status == "NONE" || $status == "UNPLACED" } {
    continue
  }
  if { ![info exists frozen($name)] && $status == "PLACED" } {
    continue
  }
  set box [$inst getBBox]
  set right [$box xMax]
  if { [info exists frozen($name)] && $frozen($name) != [[$inst getMaster] getName] } {
    # its own old footprint, which the others must leave free in case it is given back
    lappend resized $inst
    set right [expr { [$box xMin] + [[[ord::get_db] findMaster $frozen($name)] getWidth] }]
  }
  if { [$box yMax] - [$box yMin] > [[$inst getMaster] getHeight] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] } {
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend rows [$box yMin] [list [$box xMin] $right $name]
  }
}

proc fits { inst } {
  set box [$inst getBBox]
  if { [$box xMin] < [$::core xMin] || [$box xMax] > [$::core xMax] || [$box yMin] < [$::core yMin] || [$box yMax] > [$::core yMax] } {
    return 0
  }
  if { [dict exists $::rows [$box yMin]] } {
    foreach span [dict get $::rows [$box yMin]] {
      if { [lindex $span 2] != [$inst getName] && [$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax] } {
        return 0
      }
    }
  }
  foreach rect $::tall {
    lassign $rect x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      return 0
    }
  }
  return 1
}

set kept_sizes 0
set restored 0
foreach inst $resized {
  set name [$inst getName]
  if { [fits $inst] } {
    utl::info FLW 1042 "$name resized to [[$inst getMaster] getName] in place"
    incr kept_sizes
  } else {
    utl::info FLW 1044 "$name back to $frozen($name): [[$inst getMaster] getName] does not fit in place"
    $inst swapMaster [[ord::get_db] findMaster $frozen($name)]
    incr restored
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}

set locked {}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    incr added
  }
  if { [info exists frozen([$inst getName])] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 1043 "$added cells added by the repair, $kept_sizes cells of release 1.4 resized in place, $restored given their old size back, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

report_scenes after
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(IFR_SAMPLE_OUT)
