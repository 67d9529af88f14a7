# hold repair in every mode at the slow and fast corners, after the tree and its func repair (cts_repair.tcl)
#
# The flow's own sessions time one mode, func, in which the receive FIFOs' Gray-code pointers cross between
# adc_clk and clk unconstrained. In capture and shift both sides run on clk, so their hold paths are seen only
# here. One session holds the three modes as six scenes, so that every repair is checked against the setup and
# hold of all of them.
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
read_db $::env(IFR_MODE_IN)

# each mode's constraints with the built tree. A copy of each file takes set_propagated_clock, because that command
# outside read_sdc -mode reaches only the last mode read.
set modes {func capture shift}
set ::clock_tree_built 1
file mkdir $::env(IFR_MODE_WORK)
foreach mode $modes {
  set copy $::env(IFR_MODE_WORK)/$mode.sdc
  set file [open $copy w]
  puts $file [read [open $::env(IFR_SDC_DIR)/$mode.sdc]]
  puts $file "set_propagated_clock \[all_clocks\]"
  # flow only, as in cts_repair.tcl: the output bus is balanced by its delay cells and judged at sign-off
  if { $mode == "func" } {
    puts $file "set_false_path -to \[get_ports {out_d\[*\] out_frame}\]"
  }
  # flow only: the tester's inputs reach the spi registers through the pads and three delay cells against a clock
  # of about 3.2 ns, and the placement estimate read those paths 0.24 ns better than sign-off (run final7: -0.09 ns
  # at sign-off where this repair saw +0.15 ns). They get that much more hold margin here.
  if { $mode == "capture" } {
    puts $file "set_input_delay -clock clk -min -0.25 \[all_inputs -no_clocks\]"
  }
  close $file
  read_sdc -mode $mode $copy
}
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
}

# the fitted wire parasitics, which go to every scene of their corner
source $::env(IFR_FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement

proc worst_slack { scene path_delay } {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $scene -format slack_only
  set text [sta::redirect_string_end]
  set slacks [regexp -all -inline -line -- {^\S+\s+(-?\d+\.\d+)$} $text]
  set values [lmap {line value} $slacks { set value }]
  if { [llength $values] == 0 } {
    utl::error FLW 977 "no $path_delay slack reported for $scene"
  }
  return [tcl::mathfunc::min {*}$values]
}

proc report_scenes { label } {
  foreach scene [get_scenes *] {
    set setup [worst_slack $scene max]
    set hold [worst_slack $scene min]
    utl::info FLW 974 [format "%s %-13s worst setup %7.3f ns, worst hold %7.3f ns" $label $scene $setup $hold]
    set ::worst($label,$scene) [list $setup $hold]
  }
}

# the resizer stops (RSZ-3009) when it picks a net from a pad or a kept cell whose only loads are kept cells, such
# as the delay cells behind the spi pads, so those nets are held and hold is repaired past the kept cells
set block [ord::get_db_block]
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
utl::info FLW 973 "[llength $held] nets from pads or kept cells to kept cells only held from the repair"

report_scenes before
set hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes after

# a hold buffer must not cost any mode its setup
foreach scene [get_scenes *] {
  lassign $::worst(before,$scene) setup_before
  lassign $::worst(after,$scene) setup_after hold_after
  if { $setup_after < min($setup_before, 0.0) - 0.01 } {
    utl::error FLW 975 "$scene setup fell from $setup_before to $setup_after ns in the hold repair"
  }
  if { $hold_after < 0.0 } {
    utl::warn FLW 976 "$scene still misses hold by $hold_after ns"
  }
}

# the hold on those nets is lifted again, since antenna repair after global routing must reach them (ODB-0373)
foreach net $held {
  $net setDoNotTouch 0
}
write_db $::env(IFR_MODE_OUT)
