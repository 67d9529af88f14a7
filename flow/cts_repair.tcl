set block [ord::get_db_block]
foreach name [[odb::dbStringProperty_find $block ifr_kept_cells] getValue] {
  [$block findInst $name] setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_tree_nets { root } {
  set nets [list $root]
  set sinks {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        if { [[$inst findITerm X] getNet] != "NULL" } {
          lappend nets [[$inst findITerm X] getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc pin_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# macro clocks
set macro_pins [[odb::dbStringProperty_find $block ifr_macro_clock_pins] getValue]
set lead $::env(IFR_MACRO_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set macro_buffers {}
foreach root_name [lsort -unique [lmap pin $macro_pins { lindex $pin 2 }]] {
  lassign [clock_tree_nets [$block findNet $root_name]] nets sinks
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    if { [[$iterm getInst] isCore] && [[[$iterm getInst] getMaster] isSequential] } {
      set sum [expr { $sum + [pin_arrival $iterm] }]
      incr count
    }
  }
  set mean [expr { $sum / $count }]
  set target [expr { $mean - $lead }]
  utl::info FLW 982 [format "%s: %d registers, mean arrival %.3f ns, macro target %.3f ns" $root_name $count $mean $target]

  set macros {}
  foreach pin $macro_pins {
    if { [lindex $pin 2] == $root_name } {
      lappend macros [lindex $pin 0]
    }
  }
  foreach macro_name [lsort -unique $macros] {
    set macro [$block findInst $macro_name]
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

    # a tree net near the macro and ahead of the target by a buffer and its wire, with room for one more sink
    # under the fanout limit of 8. The trunk is left alone, since a long wire from it slows the whole tree.
    set best NULL
    set best_cost 1e9
    foreach net $nets {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || [llength [$net getITerms]] > 8 || ![string match clkbuf_* [[$driver getInst] getName]] } {
        continue
      }
      set arrival [pin_arrival $driver]
      set driver_box [[$driver getInst] getBBox]
      set driver_x [expr { ([$driver_box xMin] + [$driver_box xMax]) / 2 }]
      set driver_y [expr { ([$driver_box yMin] + [$driver_box yMax]) / 2 }]
      set distance [expr { (abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0 }]
      # a buffer of about 0.2 ns and 0.6 ps per um of wire at the slow corner, and distance costs again for the
      # load that it adds to the tree
      set cost [expr { abs($arrival + 0.2 + $distance * 0.0006 - $target) + $distance * 0.001 }]
      if { $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }

    set buffer [odb::dbInst_create $block $buffer_master ${macro_name}_clock_buf]
    set net [odb::dbNet_create $block ${macro_name}_clock]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    foreach pin $macro_pins {
      if { [lindex $pin 0] == $macro_name } {
        [$macro findITerm [lindex $pin 1]] connect $net
      }
    }
    set macro_box [$macro getBBox]
    $buffer setLocation $x [expr { 2 * $y < [$macro_box yMin] + [$macro_box yMax] ? $y - 4000 : $y + 4000 }]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer
  }
}
# the tree builder can leave a buffer with more loads than the kit's fanout limit of 8 (16 at the spi root). Such
# a net's loads are split by x between the buffer and a copy of it driven from the same net.
set split_count 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr { [llength $loads] / 2 }] end]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    set iterm [lindex $load 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $copy setPlacementStatus PLACED
  incr split_count
  utl::info FLW 991 "[$inst getName] drove [llength $loads] loads, [llength $moved] moved to [$copy getName]"
}

# delay line taps
# the tree builder puts each tap's root buffer at the middle of that tap's sinks, up to half a millimetre from the
# delay line, and a dlygate4sd1_1 driving that wire gave group 3 1.2 ns of delay and 1.5 ns of slew (run final5).
# Each root buffer is moved beside the cell that drives it.
set moved_roots 0
foreach inst [$block getInsts] {
  if { ![string match u_core.u_clocking.u_delay_line.* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match clkbuf_* [$load getName]] } {
      continue
    }
    lassign [$load getLocation] load_x load_y
    if { abs($load_x - $x) + abs($load_y - $y) > 100000 } {
      $load setLocation $x [expr { $y + 3780 }]
      incr moved_roots
    }
  }
}
utl::info FLW 979 "$moved_roots delay line tap root buffers moved beside their cells"

# adc port registers
# the port registers of adc_clk take the falling edge at the pads, up to two millimetres from the middle of their
# domain. They are moved, up to seven to a new buffer, onto the tree net whose arrival brings them nearest the mean.
proc cluster_sinks { sinks } {
  if { [llength $sinks] <= 7 } {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [[$iterm getInst] getLocation] $index] $iterm }]]
  set half [expr { [llength $sorted] / 2 }]
  set first [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 1 }]
  set second [lmap item [lrange $sorted $half end] { lindex $item 1 }]
  return [concat [cluster_sinks $first] [cluster_sinks $second]]
}

proc best_tree_net { nets x y target } {
  set best NULL
  set best_cost 1e9
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [llength [$net getITerms]] > 8 || ![string match clkbuf_* [[$driver getInst] getName]] } {
      continue
    }
    set arrival [pin_arrival $driver]
    if { ![string is double -strict $arrival] || [regexp -nocase {nan|inf} $arrival] } {
      continue
    }
    # a buf_8 and its wire at the slow corner with the fitted wire parasitics: about 0.15 ns, 0.25 ns a millimetre
    # and 0.04 ns a square millimetre
    set box [[$driver getInst] getBBox]
    set millimetres [expr { (abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1e6 }]
    set cost [expr { abs($arrival + 0.15 + 0.25 * $millimetres + 0.04 * $millimetres * $millimetres - $target) }]
    if { $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc input_loads { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

set adc_root [[[$block findInst u_core.u_clocking.u_adc_test_mux.u_mux] findITerm X] getNet]
estimate_parasitics -placement
lassign [clock_tree_nets $adc_root] nets sinks
set registers [lmap iterm $sinks { expr { [[[$iterm getInst] getMaster] isSequential] && [[$iterm getInst] isCore] ? $iterm : [continue] } }]
set mean [expr { [tcl::mathfunc::double [tcl::mathop::+ {*}[lmap iterm $registers { pin_arrival $iterm }]]] / [llength $registers] }]

# each takes the falling edge through an inverter of its own, left beside the tree. The inverter is moved next to its
# register, so that the new buffer and not the inverter drives the wire.
set port_sinks {}
foreach inst [$block getInsts] {
  if { ![regexp {u_receive\.fall_(d_q|frame_q)} [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if { [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] && [llength [input_loads [$clock_pin getNet]]] == 1 } {
    [$driver getInst] setLocation {*}[$inst getLocation]
    replace_cell [[$driver getInst] getName] sg13g2_inv_2
    lappend port_sinks [[$driver getInst] findITerm A]
  } else {
    lappend port_sinks $clock_pin
  }
}

# the pad passes the falling edge about 0.7 ns later than the rising one at the slow corner, so the inverters are fed
# that much ahead of the rising-edge registers' mean
set root_pin [get_pins u_adc_test_mux_root_buf/X]
set half_period [expr { [get_property [get_clocks adc_clk] period] / 2.0 }]
set edge_lag [expr { [get_property $root_pin arrival_max_fall] - $half_period - [get_property $root_pin arrival_max_rise] }]
set target [expr { $mean - $edge_lag }]
set before [lmap iterm $port_sinks { pin_arrival $iterm }]
utl::info FLW 997 [format "adc_clk: %d registers at a mean of %.3f ns; %d port register clock inputs at %.3f to %.3f ns, aimed at %.3f ns" \
  [llength $registers] $mean [llength $port_sinks] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $target]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set port_buffers {}
foreach cluster [cluster_sinks $port_sinks] {
  set sum_x 0
  set sum_y 0
  foreach iterm $cluster {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $cluster] }]
  set y [expr { $sum_y / [llength $cluster] }]
  set best [best_tree_net $nets $x $y $target]
  if { $best == "NULL" } {
    utl::error FLW 996 "no adc_clk tree net left with room for a port register buffer"
  }
  set buffer [odb::dbInst_create $block $buffer_master adc_port_clock_[llength $port_buffers]]
  set net [odb::dbNet_create $block adc_port_clock_net_[llength $port_buffers]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  foreach iterm $cluster {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}

# two more rounds, each moving a buffer to the tree net that corrects the arrival it read
for { set round 0 } { $round < 2 } { incr round } {
  estimate_parasitics -placement
  lassign [clock_tree_nets $adc_root] nets sinks
  foreach buffer $port_buffers {
    set loads [input_loads [[$buffer findITerm X] getNet]]
    set error [expr { [tcl::mathop::+ {*}[lmap iterm $loads { pin_arrival $iterm }]] / [llength $loads] - $target }]
    if { abs($error) < 0.1 } {
      continue
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    lassign [$buffer getLocation] x y
    $input disconnect
    set best [best_tree_net $nets $x $y [expr { $target - $error }]]
    $input connect [expr { $best == "NULL" ? $old : $best }]
  }
}

# tree buffers left without loads go
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net != "NULL" && [llength [input_loads $net]] > 0 } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
estimate_parasitics -placement
set after [lmap iterm $port_sinks { pin_arrival $iterm }]
utl::info FLW 998 [format "%d buffers for the adc port registers, whose clock inputs are now at %.3f to %.3f ns; %d tree buffers left without loads removed" \
  [llength $port_buffers] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $removed]

# global_connect passes over dont_touch cells, so the macro clock buffers are kept only once their supplies are on
global_connect
foreach buffer [concat $macro_buffers $port_buffers] {
  $buffer setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

foreach pin $macro_pins {
  set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
  utl::info FLW 983 [format "%s/%s arrival %.3f ns" [lindex $pin 0] [lindex $pin 1] [pin_arrival $iterm]]
}

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(IFR_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# flow only, as at placement: the bus is balanced by its delay cells and judged at sign-off one corner at a time,
# since with both corners loaded the timer mixes their out_clk latencies
set_false_path -to [get_ports {out_d[*] out_frame}]
estimate_parasitics -placement

# setup, then hold with margin
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# hold buffer share
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isCore] || [$master isFiller] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
utl::info FLW 984 [format "%d hold buffers, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr { 100.0 * $hold_area / $cell_area }]]
if { $hold_area > 0.08 * $cell_area } {
  utl::warn FLW 990 "hold buffers exceed 8% of the cell area"
}
