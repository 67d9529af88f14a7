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
# reaches the new logic first
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $::env(IFR_SAMPLE_HOLD_MARGIN)

foreach net $held {
  $net setDoNotTouch 0
}

set locked {}
set changed 0
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    incr changed
    continue
  }
  if { [dict get $masters [$inst getName]] != [[$inst getMaster] getName] } {
    incr changed
    utl::info FLW 1042 "[$inst getName] resized to [[$inst getMaster] getName]"
    continue
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 1043 "$changed cells added or resized by the repair, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

report_scenes after
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(IFR_SAMPLE_OUT)
