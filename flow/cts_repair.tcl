set block [ord::get_db_block]
foreach name [[odb::dbStringProperty_find $block ifr_kept_cells] getValue] {
  [$block findInst $name] setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree buffers on heavy nets
# the tree builder sizes its buffers for its own wire estimate, and the routed nets of the upper levels came out
# slower (up to 0.5 pF on a buf_8). A buf_16 in place of every tree buf_8 whose edge is slower than 70 ps at the
# placement estimate took the latest registers 0.23 to 0.47 ns earlier at sign-off's extraction (run trial9).
set upsized 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] != "sg13g2_buf_8" } {
    continue
  }
  if { [get_property [get_pins [$inst getName]/X] slew_max] > 0.07 } {
    replace_cell [$inst getName] sg13g2_buf_16
    incr upsized
  }
}
estimate_parasitics -placement
utl::info FLW 962 "$upsized tree buffers on heavy nets resized to buf_16"

proc clock_tree_nets { root } {
  set nets [list $root]
  set sinks {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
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

# gated and ungated registers of one root
# the tree builder gives the receive fifos' 64 clock gates a subtree of their own and balances their clock pins, not
# the registers behind them, against the ungated registers (run final6: gated registers about 1 ns early, most of
# group 0's shift skew). Cells go in ahead of the earlier subtree, one at a time, until the two means meet.
proc registers_below { net } {
  set nets [list $net]
  set registers {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $cell] } {
        set output [[$inst findITerm X] getNet]
      } elseif { [string match sg13g2_*lgcp_* $cell] && [[$iterm getMTerm] getName] == "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if { [[$inst getMaster] isSequential] && [$inst isCore] } {
          lappend registers $iterm
        }
        continue
      }
      if { $output != "NULL" } {
        lappend nets $output
      }
    }
  }
  return $registers
}

proc mean_arrival { iterms } {
  return [expr { [tcl::mathfunc::double [tcl::mathop::+ {*}[lmap iterm $iterms { pin_arrival $iterm }]]] / [llength $iterms] }]
}

set root_net [$block findNet u_adc_test_mux_root]
set subtrees [lmap iterm [$root_net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
set means [lmap subtree $subtrees { mean_arrival [registers_below [[$subtree findITerm X] getNet]] }]
set latest [tcl::mathfunc::max {*}$means]
lassign [[[$root_net getFirstOutput] getInst] getLocation] root_x root_y
set inserted 0
set balance_cells {}
foreach subtree $subtrees mean $means {
  set before $mean
  set registers [registers_below [[$subtree findITerm X] getNet]]
  while { $latest - $mean > 0.1 && $inserted < 16 } {
    set master [[ord::get_db] findMaster [expr { $latest - $mean > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2" }]]
    set cell [odb::dbInst_create $block $master adc_gate_balance_$inserted]
    set net [odb::dbNet_create $block adc_gate_balance_net_$inserted]
    $net setSigType CLOCK
    set input [$subtree findITerm A]
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $net
    $cell setLocation [expr { $root_x + 8000 + $inserted % 4 * 6000 }] [expr { $root_y + ($inserted / 4 + 1) * 3780 }]
    $cell setPlacementStatus PLACED
    lappend balance_cells $cell
    incr inserted
    estimate_parasitics -placement
    set mean [mean_arrival $registers]
  }
  utl::info FLW 957 [format "%s: %d registers at a mean of %.3f ns, now %.3f ns, against %.3f ns" \
    [$subtree getName] [llength $registers] $before $mean $latest]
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
# Each root buffer, or the long-wire buffer that repair put in its place, is moved beside the cell that drives it.
set moved_roots 0
foreach inst [$block getInsts] {
  if { ![string match u_core.u_clocking.u_delay_line.* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]] } {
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

# shift clocks of groups 1 and 2
# group 0's gated registers now meet its ungated mean, which left group 1 only 1.52 ns after group 0 in shift
# (run final7, 2.0 +- 0.3 ns wanted) and group 2 2.0 ns after group 1. Buffers ahead of a group's shift input of its
# mux move that group by about 0.1 ns each and leave func and capture alone. With 0.2 ns on group 1 the offsets were
# 1.741, 1.819 and 1.951 ns at sign-off (run final8); the larger tree buffers then took groups 1 and 2 earlier
# against groups 0 and 3, to 1.691, 1.719 and 1.977 ns (run trial9). The channel registers of group 3, which came
# 0.37 ns after its mean on average, take the group's mean about 0.045 ns earlier once they meet it. Group 1 now gets
# 0.1 ns more. With a repeater every 500 um on the tree's wires, group 2 needs 0.32 ns: offsets 1.749, 1.705 and
# 1.806 ns at sign-off's extraction (run trial11).
proc delay_shift_input { group least } {
  set block [ord::get_db_block]
  set input [[$block findInst u_core.u_clocking.u_mux_g$group.u_mux] findITerm A1]
  estimate_parasitics -placement
  set before [pin_arrival $input]
  if { ![string is double -strict $before] || abs($before) > 1e6 } {
    utl::error FLW 961 "no arrival at group $group's shift input of its mux"
  }
  set cells {}
  set after $before
  while { $after - $before < $least - 0.02 && [llength $cells] < 6 } {
    set index [llength $cells]
    # buf_2 for about 0.1 ns, buf_1 for a remainder under 0.09 ns
    set master [expr { $least - ($after - $before) > 0.09 ? "sg13g2_buf_2" : "sg13g2_buf_1" }]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] g${group}_shift_delay_$index]
    set net [odb::dbNet_create $block g${group}_shift_delay_net_$index]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $net
    lassign [[$input getInst] getLocation] x y
    $cell setLocation [expr { $x - 6000 - $index * 4000 }] [expr { $y + 3780 }]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    estimate_parasitics -placement
    set after [pin_arrival $input]
  }
  utl::info FLW 960 [format "group %d's shift input: %d buffers, %.3f ns to %.3f ns" $group [llength $cells] $before $after]
  return $cells
}
lappend balance_cells {*}[delay_shift_input 1 0.31] {*}[delay_shift_input 2 0.32]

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

proc input_loads { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# registers between facing srams
# the tree builder's estimates pass over the macros, so a leaf could hold registers in two of the 80 to 140 um
# channels between facing srams, which the router then reached around the macros (run final6: up to 1 ns late, 0.48 ns
# of slew). Each channel's registers leave the tree's leaves, tree by tree, for leaf buffers of their own in the
# channel. Branch buffers hung on tree nets near the channel's mouth came out 0.3 to 0.7 ns after their tree's mean
# at sign-off's extraction (runs final8 and trial9: up to 4.05 and 3.85 ns, the latest registers of group 3 and the
# launch of the worst setup paths), since those nets' routed arrival was later than estimated. Each group's
# registers in a channel are now fed as the adc port registers are: a trunk buffer beside the group's root, delay
# cells and a driver at the channel's mouth, and a branch buffer in the middle of each run of eight leaves, with
# delay cells added until the registers' mean reaches the tree's mean.
set channels {}
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] getType] == "BLOCK" ? $inst : [continue] } }]
foreach lower $macros {
  foreach upper $macros {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set gap [expr { [$upper_box yMin] - [$lower_box yMax] }]
    set x_min [expr { max([$lower_box xMin], [$upper_box xMin]) }]
    set x_max [expr { min([$lower_box xMax], [$upper_box xMax]) }]
    if { $gap > 0 && $gap < 150000 && $x_max - $x_min > 100000 } {
      lappend channels [list $x_min [$lower_box yMax] $x_max [$upper_box yMin]]
    }
  }
}
utl::info FLW 951 "[llength $channels] channels between facing macros"

set roots {}
foreach mux {u_adc_test_mux u_mux_g1 u_mux_g2 u_mux_g3 u_spi_test_mux} {
  lappend roots [$block findNet ${mux}_root]
}
set core [$block getCoreArea]
set core_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set trim_master [[ord::get_db] findMaster sg13g2_buf_2]
set channel_branches {}
set channel_buffers {}
set channel_index 0
foreach channel $channels {
  lassign $channel x_min y_min x_max y_max
  set mouth_x [expr { abs($x_min - $core_x) < abs($x_max - $core_x) ? $x_min + 10000 : $x_max - 20000 }]
  set mouth_y [expr { ($y_min + $y_max) / 2 }]
  foreach root $roots {
    lassign [clock_tree_nets $root] nets sinks
    set registers [lmap iterm $sinks { expr { [[[$iterm getInst] getMaster] isSequential] && [[$iterm getInst] isCore] ? $iterm : [continue] } }]
    if { [llength $registers] == 0 } {
      continue
    }
    set mean [expr { [tcl::mathfunc::double [tcl::mathop::+ {*}[lmap iterm $registers { pin_arrival $iterm }]]] / [llength $registers] }]
    set inside {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if { $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max } {
        lappend inside $iterm
      }
    }
    if { [llength $inside] == 0 } {
      continue
    }

    # leaf buffers at their clusters, at most eight to a branch buffer
    set leaves {}
    foreach cluster [cluster_sinks $inside] {
      set sum_x 0
      set sum_y 0
      foreach iterm $cluster {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name channel_${channel_index}_leaf_[llength $channel_buffers]
      set leaf [odb::dbInst_create $block $leaf_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$leaf findITerm X] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      $leaf setLocation [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]
      $leaf setPlacementStatus PLACED
      lappend channel_buffers $leaf
      lappend leaves [list [expr { $sum_x / [llength $cluster] }] $leaf]
    }
    set leaves [lsort -integer -index 0 $leaves]
    set name channel_${channel_index}_[string map {u_ "" _root ""} [$root getName]]
    set trunk [odb::dbInst_create $block $branch_master ${name}_trunk]
    set trunk_net [odb::dbNet_create $block ${name}_trunk_net]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $root
    [$trunk findITerm X] connect $trunk_net
    lassign [[[$root getFirstOutput] getInst] getLocation] root_x root_y
    $trunk setLocation [expr { $root_x + 10000 }] [expr { $root_y + ([llength $channel_buffers] % 4 - 2) * 3780 }]
    $trunk setPlacementStatus PLACED
    lappend channel_buffers $trunk
    set driver [odb::dbInst_create $block $branch_master ${name}_driver]
    set driver_net [odb::dbNet_create $block ${name}_driver_net]
    $driver_net setSigType CLOCK
    [$driver findITerm A] connect $trunk_net
    [$driver findITerm X] connect $driver_net
    $driver setLocation $mouth_x $mouth_y
    $driver setPlacementStatus PLACED
    lappend channel_buffers $driver
    if { [llength $leaves] > 64 } {
      utl::error FLW 952 "[llength $leaves] leaf buffers of [$root getName] in channel $channel_index, more than one driver feeds"
    }
    for { set first 0 } { $first < [llength $leaves] } { incr first 8 } {
      set group [lrange $leaves $first [expr { $first + 7 }]]
      set branch [odb::dbInst_create $block $branch_master ${name}_branch_[llength $channel_branches]]
      set net [odb::dbNet_create $block ${name}_branch_[llength $channel_branches]_net]
      $net setSigType CLOCK
      [$branch findITerm A] connect $driver_net
      [$branch findITerm X] connect $net
      foreach leaf $group {
        [[lindex $leaf 1] findITerm A] connect $net
      }
      set x [expr { ([lindex $group 0 0] + [lindex $group end 0]) / 2 }]
      $branch setLocation $x [expr { $mouth_y + [llength $channel_branches] % 2 * 3780 }]
      $branch setPlacementStatus PLACED
      lappend channel_branches $branch
      lappend channel_buffers $branch
    }

    # delay cells at the mouth, ahead of the driver, until the registers' mean meets the tree's
    estimate_parasitics -placement
    set start [mean_arrival $inside]
    set error [expr { $start - $mean }]
    set cells 0
    while { $error < -0.05 && $cells < 16 } {
      set master [expr { $error < -0.3 ? $delay_master : $trim_master }]
      set cell [odb::dbInst_create $block $master ${name}_delay_$cells]
      set cell_net [odb::dbNet_create $block ${name}_delay_net_$cells]
      $cell_net setSigType CLOCK
      set input [$driver findITerm A]
      set upstream [$input getNet]
      $input disconnect
      $input connect $cell_net
      [$cell findITerm A] connect $upstream
      [$cell findITerm X] connect $cell_net
      $cell setLocation [expr { $mouth_x + ($cells % 4 - 2) * 6000 }] [expr { $mouth_y + ($cells / 4 % 2 * 2 - 1) * 3780 }]
      $cell setPlacementStatus PLACED
      lappend channel_buffers $cell
      incr cells
      estimate_parasitics -placement
      set error [expr { [mean_arrival $inside] - $mean }]
    }
    utl::info FLW 950 [format "channel %d, %s: mean %.3f ns without delay cells, %.3f ns with %d, tree mean %.3f ns" \
      $channel_index [$root getName] $start [expr { $mean + $error }] $cells $mean]
    if { $error > 0.3 } {
      utl::warn FLW 949 "channel $channel_index registers of [$root getName] arrive [format %.3f $error] ns after the tree's mean without any delay cell"
    }
    utl::info FLW 953 [format "channel %d: %d registers of %s on %d leaf buffers, tree mean %.3f ns" \
      $channel_index [llength $inside] [$root getName] [llength $leaves] $mean]
  }
  incr channel_index
}

# tree buffers left with no loads but the tree builder's dummy loads go, with those dummies. Once the channel
# registers have left them, such leaves sat in the channels at the end of wires that detoured round the macros and
# slowed the nets above them (run final7: 38 of them, a 0.51 pF level-6 net in group 3).
proc remove_dead_tree_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_* [$inst getName]] } {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if { $net != "NULL" } {
        set loads [input_loads $net]
        if { [llength [lmap iterm $loads { expr { [string match clkload* [[$iterm getInst] getName]] ? [continue] : $iterm } }]] > 0 } {
          continue
        }
        foreach iterm $loads {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

set dead [remove_dead_tree_buffers]
utl::info FLW 958 "$dead tree buffers left with only dummy loads removed"


# adc port registers
# the port registers of adc_clk take the falling edge at the pads, up to two millimetres from the middle of their
# domain. They are moved, up to seven to a new buffer, onto the tree net whose arrival brings them nearest the mean.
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

# a leaf buffer for each cluster of at most seven, and a branch buffer for the leaves along each side of the core
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set port_buffers {}
set bands [dict create]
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
  set buffer [odb::dbInst_create $block $leaf_master adc_port_clock_[llength $port_buffers]]
  set net [odb::dbNet_create $block adc_port_clock_net_[llength $port_buffers]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $cluster {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  set distances [dict create west [expr { $x - [$core xMin] }] east [expr { [$core xMax] - $x }] \
    south [expr { $y - [$core yMin] }] north [expr { [$core yMax] - $y }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict lappend bands $side $buffer
}

# each side's branch is fed by a trunk buffer beside the domain's root buffer, and delay cells at the branch bring
# its registers to the aim. Tree nets near the sides arrive too late for that (run final7: 2.8 to 3.2 ns against an
# aim of 2.07 ns).
set adc_source [$block findNet u_adc_test_mux_root]
lassign [[[$adc_source getFirstOutput] getInst] getLocation] source_x source_y
set delay_count 0
dict for {side leaves} $bands {
  if { [llength $leaves] > 8 } {
    utl::error FLW 954 "[llength $leaves] adc port leaf buffers on the $side side, more than one branch buffer drives"
  }
  set xs [lmap leaf $leaves { lindex [$leaf getLocation] 0 }]
  set ys [lmap leaf $leaves { lindex [$leaf getLocation] 1 }]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set branch [odb::dbInst_create $block $branch_master adc_port_branch_$side]
  set net [odb::dbNet_create $block adc_port_branch_${side}_net]
  $net setSigType CLOCK
  [$branch findITerm X] connect $net
  foreach leaf $leaves {
    [$leaf findITerm A] connect $net
  }
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  lappend port_buffers $branch

  set trunk [odb::dbInst_create $block $branch_master adc_port_trunk_$side]
  set trunk_net [odb::dbNet_create $block adc_port_trunk_${side}_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $adc_source
  [$trunk findITerm X] connect $trunk_net
  [$branch findITerm A] connect $trunk_net
  $trunk setLocation [expr { $source_x + 10000 }] [expr { $source_y + ([llength $port_buffers] % 4 - 2) * 3780 }]
  $trunk setPlacementStatus PLACED
  lappend port_buffers $trunk

  set sinks {}
  foreach leaf $leaves {
    lappend sinks {*}[input_loads [[$leaf findITerm X] getNet]]
  }
  estimate_parasitics -placement
  set start [mean_arrival $sinks]
  set error [expr { $start - $target }]
  while { $error < -0.05 && $delay_count < 24 } {
    set master [expr { $error < -0.3 ? $delay_master : $trim_master }]
    set cell [odb::dbInst_create $block $master adc_port_delay_$delay_count]
    set cell_net [odb::dbNet_create $block adc_port_delay_net_$delay_count]
    $cell_net setSigType CLOCK
    set input [$branch findITerm A]
    set upstream [$input getNet]
    $input disconnect
    $input connect $cell_net
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $cell_net
    $cell setLocation [expr { $x + 8000 + $delay_count % 4 * 6000 }] [expr { $y + ($delay_count / 4 % 3 + 1) * 3780 }]
    $cell setPlacementStatus PLACED
    lappend port_buffers $cell
    incr delay_count
    estimate_parasitics -placement
    set error [expr { [mean_arrival $sinks] - $target }]
  }
  utl::info FLW 955 [format "adc port registers on the %s side: %d leaf buffers, mean %.3f ns without delay cells, %.3f ns with them, aim %.3f ns" \
    $side [llength $leaves] $start [expr { $target + $error }] $target]
  if { $error > 0.3 } {
    utl::warn FLW 959 "adc port registers on the $side side arrive [format %.3f $error] ns after the aim without any delay cell"
  }
}

# tree buffers left without loads go
set removed [remove_dead_tree_buffers]
estimate_parasitics -placement
set after [lmap iterm $port_sinks { pin_arrival $iterm }]
utl::info FLW 998 [format "%d buffers for the adc port registers, whose clock inputs are now at %.3f to %.3f ns; %d tree buffers left without loads removed" \
  [llength $port_buffers] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $removed]

# global_connect passes over dont_touch cells, so the macro clock buffers are kept only once their supplies are on
global_connect
foreach buffer [concat $macro_buffers $port_buffers $channel_buffers $balance_cells] {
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

# flow only: a slew limit well under the library's 2.5 ns at the slow corner, which later stages read from this
# session's constraints. Slower edges on long nets made sign-off's extraction read the worst setup paths up to
# 0.57 ns worse than the flow's own, and eight pins broke the library's limit (run final7).
set_max_transition 1.2 [current_design]
repair_design_helper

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
