read_db $::env(IFR_SAMPLE_IN)
set block [ord::get_db_block]
remove_fillers

set added {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    lappend added $inst
    set new([$inst getName]) 1
  }
}
utl::info FLW 1020 "[llength $added] cells to place"

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc is_clock_pin { iterm } {
  set pin [[$iterm getMTerm] getName]
  expr { $pin == "CLK" || $pin == "GATE_N" || [$iterm getSigType] == "CLOCK" }
}

# first locations
# each new cell moves to the mean of the cells that share its data nets, new ones at their latest place, until the
# places settle. All start at the mean of the kept cells that the new ones connect to, since from the core's
# centre the cells deep in a cone would stay pulled towards it. Clock, reset and scan nets are left out, since they
# reach across the die before the cell is hung on a nearby branch of them.
proc data_neighbours { inst } {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [is_clock_pin $iterm] ||
         [lsearch {RESET_B SET_B SCE SCD} [[$iterm getMTerm] getName]] >= 0 || [llength [$net getITerms]] > 20 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend neighbours [$other getInst]
      }
    }
  }
  return $neighbours
}

set home_x 0
set home_y 0
set home_count 0
foreach inst $added {
  set neighbours($inst) [data_neighbours $inst]
  foreach neighbour $neighbours($inst) {
    if { ![info exists new([$neighbour getName])] } {
      lassign [center $neighbour] x y
      incr home_x $x
      incr home_y $y
      incr home_count
    }
  }
}
if { $home_count == 0 } {
  utl::error FLW 1047 "no new cell connects to a kept cell"
}
foreach inst $added {
  set location($inst) [list [expr { $home_x / $home_count }] [expr { $home_y / $home_count }]]
}
for { set round 0 } { $round < 60 } { incr round } {
  set shift 0
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach neighbour $neighbours($inst) {
      if { [info exists new([$neighbour getName])] } {
        lassign $location($neighbour) x y
      } else {
        lassign [center $neighbour] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if { $count > 0 } {
      set point [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      set shift [expr { max($shift, [distance $point $location($inst)]) }]
      set location($inst) $point
    }
  }
  if { $shift < 1000 } {
    break
  }
}
utl::info FLW 1048 [format "first locations settled in %d rounds, last shift %.1f um" [expr { $round + 1 }] [expr { $shift / 1000.0 }]]
foreach inst $added {
  lassign $location($inst) x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# nets that carry the same signal as a net: the net and every net below it through plain buffers
proc buffered_copies { net with_delay_cells } {
  set copies {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    lappend copies $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if { [string match sg13g2_buf_* $cell] || ($with_delay_cells && [string match sg13g2_dlygate* $cell]) } {
        set output [[[$iterm getInst] findITerm X] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

# the nearest copy whose driver has a free load, given one more load
set fanout_limit 8
# a scan wire longer than this from a new register gets its own buffer (see below), in database units
set scan_buffer_reach 40000
proc nearest_copy { copies point limit skip } {
  set best "NULL"
  set best_distance 1e18
  foreach net $copies {
    if { [lsearch $skip $net] >= 0 } {
      continue
    }
    set driver [driver_inst $net]
    if { $driver == "NULL" || [load_count $net] >= $limit } {
      continue
    }
    set reach [distance [center $driver] $point]
    if { $reach < $best_distance } {
      set best $net
      set best_distance $reach
    }
  }
  return $best
}

# clock leaves
# a new register goes on the nearest leaf of the tree that its clock names, a buffer that drives registers only
# and has a free load. Leaves with a single register are the skew buffers of earlier repairs and are passed over.
proc clock_leaves { net minimum_sinks } {
  set leaves {}
  foreach copy [buffered_copies $net 0] {
    set sinks 0
    set buffers 0
    foreach iterm [$copy getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match sg13g2_buf_* [$master getName]] } {
        incr buffers
      } elseif { [$master isSequential] || [string match sg13g2_inv_* [$master getName]] } {
        incr sinks
      }
    }
    if { $buffers == 0 && $sinks >= $minimum_sinks } {
      lappend leaves $copy
    }
  }
  return $leaves
}

# a falling-edge register has an inverter of its own beside it, fed from the nearest branch of the rising tree, as
# the frozen design clocks the falling-edge flops of the receive unit
# registers whose clock leaf the specification names, a glob of the register and the leaf buffer, each pair
# placed at its leaf (the sample toggle and its first stage, whose crossing offset follows the two leaves)
set named_leaves {}
if { [info exists ::env(IFR_SAMPLE_LEAVES)] } {
  set named_leaves $::env(IFR_SAMPLE_LEAVES)
}

set leaves_hung 0
set clock_inverters 0
foreach inst $added {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  set point [center $inst]
  set named NULL
  foreach { pattern buffer } $named_leaves {
    if { [string match $pattern [$inst getName]] } {
      set driver [$block findInst $buffer]
      if { $driver == "NULL" } {
        utl::error FLW 1040 "no clock buffer $buffer for [$inst getName]"
      }
      set named [[$driver findITerm X] getNet]
    }
  }
  if { $named != "NULL" } {
    if { [load_count $named] >= $fanout_limit } {
      utl::error FLW 1041 "[$named getName] has no free load for [$inst getName]"
    }
    $clock disconnect
    $clock connect $named
    lassign [center [driver_inst $named]] x y
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
    set location($inst) [list $x $y]
    utl::info FLW 1042 [format "%s on the named leaf %s (%d loads)" [$inst getName] [$named getName] [load_count $named]]

    # new gates that its output drives go beside it, so that the output's load, and with it the crossing
    # offset, does not depend on where their other inputs lie
    set output [$inst findITerm Q]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      foreach load [[$output getNet] getITerms] {
        set gate [$load getInst]
        if { $gate == $inst || ![info exists new([$gate getName])] || [[$gate getMaster] isSequential] } {
          continue
        }
        $gate setLocation [expr { $x - [[$gate getMaster] getWidth] / 2 }] [expr { $y - [[$gate getMaster] getHeight] / 2 }]
        set location($gate) [list $x $y]
        utl::info FLW 1046 "[$gate getName] placed beside [$inst getName]"
      }
    }
    incr leaves_hung
    continue
  }
  set leaf [nearest_copy [clock_leaves [$clock getNet] 2] $point $fanout_limit {}]
  set inverter [driver_inst [$clock getNet]]
  if { $leaf == "NULL" && $inverter != "NULL" && [string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
    set root [[$inverter findITerm A] getNet]
    if { ![info exists new([$inverter getName])] } {
      set inverter [odb::dbInst_create $block [$inverter getMaster] eco_clock_inverter_$clock_inverters]
      set inverted [odb::dbNet_create $block eco_clock_net_$clock_inverters]
      [$inverter findITerm Y] connect $inverted
      $clock disconnect
      $clock connect $inverted
      lappend added $inverter
      set new([$inverter getName]) 1
      incr clock_inverters
    }
    set branch [nearest_copy [clock_leaves $root 1] $point $fanout_limit {}]
    if { $branch == "NULL" } {
      utl::error FLW 1038 "no clock branch with a free load for the inverter of [$inst getName]"
    }
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $branch
    lassign $point x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set location($inverter) $point
    utl::info FLW 1039 [format "%s on %s through %s (%d loads), %.1f um from its buffer" [$inst getName] \
      [$branch getName] [$inverter getName] [load_count $branch] \
      [expr { [distance [center [driver_inst $branch]] $point] / 1000.0 }]]
    incr leaves_hung
    continue
  }
  if { $leaf == "NULL" } {
    utl::error FLW 1021 "no clock leaf with a free load for [$inst getName]"
  }
  $clock disconnect
  $clock connect $leaf
  utl::info FLW 1022 [format "%s on %s (%d loads), %.1f um from its buffer" [$inst getName] [$leaf getName] \
    [load_count $leaf] [expr { [distance [center [driver_inst $leaf]] $point] / 1000.0 }]]
  incr leaves_hung
}
utl::info FLW 1023 "$leaves_hung registers hung on clock leaves"

# data inputs of the new cells go to the nearest buffered copy of their signal
set moved_inputs 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] || [is_clock_pin $iterm] } {
      continue
    }
    set driver [driver_inst $net]
    if { $driver == "NULL" || [info exists new([$driver getName])] } {
      continue
    }
    if { [lsearch {SCD SCE} [[$iterm getMTerm] getName]] >= 0 } {
      continue
    }
    $iterm disconnect
    set best [nearest_copy [buffered_copies $net 0] [center $inst] $fanout_limit {}]
    if { $best == "NULL" } {
      utl::warn FLW 1024 "[$inst getName]/[[$iterm getMTerm] getName]: every copy of [$net getName] is full"
      set best $net
    }
    $iterm connect $best
    if { $best != $net } {
      incr moved_inputs
    }
  }
}
utl::info FLW 1025 "$moved_inputs inputs moved to a nearer copy of their signal"

# scan
# chains as stitched at placement, a key per flop (0f, 0, 1, 2, spi, 3) and lockup latches between groups
set chains {}
set source [open $::env(IFR_SAMPLE_CHAINS_IN)]
set chain -1
foreach line [split [read $source] \n] {
  if { [regexp {^chain (\d+) in (\S+) out (\S+)} $line -> chain input output] } {
    set chain_head($chain) [list $input $output]
    set elements($chain) {}
    lappend chains $chain
  } elseif { [regexp {^\s+(\S+)\s+(\S+)$} $line -> key name] } {
    if { [$block findInst $name] == "NULL" } {
      utl::info FLW 1026 "$name left chain $chain"
      continue
    }
    lappend elements($chain) [list $key $name]
    set key_of($name) $key
    set listed_keys($key) 1
  }
}
close $source

# the list must be the database's own chains: every scan input is reached, through buffers only, from the element
# listed before it, and the scan output from the last
proc scan_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [driver_inst $net]
    if { $driver == "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] } {
      return [list $net $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list NULL NULL]
}
set listed [dict create]
foreach chain $chains {
  set previous "NULL"
  foreach element [concat $elements($chain) [list [list out [lindex [split [lindex $chain_head($chain) 1] /] 0]]]] {
    lassign $element key name
    if { $key != "out" && [dict exists $listed $name] } {
      utl::error FLW 1035 "$name is listed twice"
    }
    dict set listed $name 1
    set inst [$block findInst $name]
    set scan_in [expr { $key == "out" ? [$inst findITerm A1] : [$inst findITerm SCD] }]
    if { $scan_in == "NULL" } {
      set scan_in [$inst findITerm D]
    }
    lassign [scan_source $scan_in] net driver
    if { $previous == "NULL" ? [$net getName] != [lindex $chain_head($chain) 0] : $driver != $previous } {
      utl::error FLW 1036 "chain $chain: $name does not follow [expr { $previous == "NULL" ? "its scan input" : [$previous getName] }]"
    }
    set previous $inst
  }
}
utl::info FLW 1037 "[dict size $listed] chain elements checked against the database"

proc chain_length { chain } {
  set length 0
  foreach element $::elements($chain) {
    if { [lindex $element 0] != "lockup" } {
      incr length
    }
  }
  return $length
}

# the key of a new register is that of the registers already on its clock leaf
proc scan_key { inst } {
  set votes [dict create]
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if { [info exists ::key_of($name)] } {
      dict incr votes $::key_of($name)
    }
  }
  # behind an inverter of its own, a register takes the falling-edge key of its branch: that of the registers behind
  # the branch's other inverters, or the rising neighbours' key with f appended (0f), which the list must hold
  set inverter [driver_inst [[$inst findITerm CLK] getNet]]
  if { [dict size $votes] == 0 && $inverter != "NULL" && [string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
    foreach load [[[$inverter findITerm A] getNet] getITerms] {
      set other [$load getInst]
      if { ![$load isInputSignal] || $other == $inverter } {
        continue
      }
      if { [info exists ::key_of([$other getName])] } {
        set key "$::key_of([$other getName])f"
        if { [info exists ::listed_keys($key)] } {
          dict incr votes $key
        }
      } elseif { [string match sg13g2_inv_* [[$other getMaster] getName]] } {
        foreach iterm [[[$other findITerm Y] getNet] getITerms] {
          set name [[$iterm getInst] getName]
          if { [info exists ::key_of($name)] } {
            dict incr votes $::key_of($name)
          }
        }
      }
    }
  }
  if { [dict size $votes] == 0 } {
    utl::error FLW 1027 "no chained register shares the clock leaf of [$inst getName]"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

proc element_point { chain position } {
  if { $position < 0 } {
    set net [[ord::get_db_block] findNet [lindex $::chain_head($chain) 0]]
    return [center [driver_inst $net]]
  }
  return [center [[ord::get_db_block] findInst [lindex $::elements($chain) $position 1]]]
}

set sce_nets {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if { $sce != "NULL" && [$sce getNet] != "NULL" && ![info exists new([$inst getName])] } {
    dict set sce_nets [[$sce getNet] getName] [$sce getNet]
  }
}
set sce_nets [dict values $sce_nets]

# each new register goes into its group's segment of a chain, ahead of a register of that segment, so the last
# register of a segment, which never is a synchronizer's first stage, stays last. A chain takes one only while the
# chains can still end within one register of each other, and the cheapest insertion of all is made first, since
# filling the shortest chains in turn leaves the last registers only the far chains.
set pending {}
foreach inst $added {
  if { [$inst findITerm SCD] != "NULL" } {
    lappend pending $inst
    set key_wanted($inst) [scan_key $inst]
  }
}
set total [llength $pending]
foreach chain $chains {
  incr total [chain_length $chain]
}
set low [expr { $total / [llength $chains] }]
set longer [expr { $total % [llength $chains] }]

proc insertion { inst key chain } {
  set point [center $inst]
  set best {}
  set position 0
  foreach element $::elements($chain) {
    if { [lindex $element 0] == $key } {
      set before [element_point $chain [expr { $position - 1 }]]
      set after [element_point $chain $position]
      set cost [expr { [distance $before $point] + [distance $point $after] - [distance $before $after] }]
      if { $best == {} || $cost < [lindex $best 0] } {
        set best [list $cost $position]
      }
    }
    incr position
  }
  return $best
}

set stitched 0
while { [llength $pending] > 0 } {
  set above 0
  foreach chain $chains {
    if { [chain_length $chain] > $low } {
      incr above
    }
  }
  set best {}
  foreach inst $pending {
    foreach chain $chains {
      set length [chain_length $chain]
      if { $length > $low || ($length == $low && $above >= $longer) } {
        continue
      }
      set option [insertion $inst $key_wanted($inst) $chain]
      if { $option != {} && ($best == {} || [lindex $option 0] < [lindex $best 0]) } {
        set best [list [lindex $option 0] $inst $chain [lindex $option 1]]
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 1028 "no chain can take [[lindex $pending 0] getName] and stay balanced"
  }
  lassign $best cost inst chain position
  set pending [lsearch -all -inline -not -exact $pending $inst]
  set key $key_wanted($inst)
  set point [center $inst]
  set successor [$block findInst [lindex $elements($chain) $position 1]]
  set scan_in [$successor findITerm SCD]
  if { $scan_in == "NULL" } {
    set scan_in [$successor findITerm D]
  }
  set scan_net [$scan_in getNet]
  [$inst findITerm SCD] connect $scan_net
  $scan_in disconnect
  $scan_in connect [[$inst findITerm Q] getNet]
  set enable [nearest_copy $sce_nets $point $fanout_limit {}]
  if { $enable == "NULL" } {
    utl::error FLW 1029 "no scan enable net with a free load near [$inst getName]"
  }
  [$inst findITerm SCE] connect $enable
  set elements($chain) [linsert $elements($chain) $position [list $key [$inst getName]]]
  set key_of([$inst getName]) $key
  utl::info FLW 1030 [format "%s into chain %d, group %s, ahead of %s (%.1f um more)" [$inst getName] $chain $key \
    [$successor getName] [expr { $cost / 1000.0 }]]
  incr stitched
}

# the register ahead of a lockup latch or the scan output is never a synchronizer's first stage
foreach chain $chains {
  set count [llength $elements($chain)]
  for { set position 0 } { $position < $count } { incr position } {
    set next [lindex $elements($chain) [expr { $position + 1 }] 0]
    set name [lindex $elements($chain) $position 1]
    if { ($next == "lockup" || $position == $count - 1) && [string match *stage1* $name] } {
      utl::error FLW 1019 "chain $chain: $name, a synchronizer's first stage, ends a segment"
    }
  }
}

set sink [open $::env(IFR_SAMPLE_CHAINS_OUT) w]
set lengths {}
foreach chain $chains {
  puts $sink "chain $chain in [lindex $chain_head($chain) 0] out [lindex $chain_head($chain) 1]"
  foreach element $elements($chain) {
    puts $sink "  [lindex $element 0] [lindex $element 1]"
  }
  lappend lengths [chain_length $chain]
}
close $sink
utl::info FLW 1031 "$stitched registers stitched, chain lengths $lengths"
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  utl::error FLW 1032 "chains differ by more than one register: $lengths"
}

# A new register's output drives its function and, through the chain, the scan input of its successor, which the
# balance may put hundreds of microns away. Such a scan wire gets a buffer of its own beside the register, so that
# the functional path does not carry it.
set scan_buffers 0
foreach inst $added {
  set output [$inst findITerm Q]
  if { [$inst findITerm SCD] == "NULL" || $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set point [center $inst]
  foreach load [[$output getNet] getITerms] {
    if { [[$load getMTerm] getName] != "SCD" || [$load getInst] == $inst } {
      continue
    }
    if { [distance $point [center [$load getInst]]] <= $scan_buffer_reach } {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_scan_buffer_$scan_buffers]
    set scan_net [odb::dbNet_create $block eco_scan_net_$scan_buffers]
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm X] connect $scan_net
    $load disconnect
    $load connect $scan_net
    lassign $point x y
    $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] / 2 }] [expr { $y - [[$buffer getMaster] getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    set location($buffer) $point
    lappend added $buffer
    set new([$buffer getName]) 1
    utl::info FLW 1035 [format "%s drives the scan input of %s, %.1f um away, through %s" [$inst getName] \
      [[$load getInst] getName] [expr { [distance $point [center [$load getInst]]] / 1000.0 }] [$buffer getName]]
    incr scan_buffers
  }
}
utl::info FLW 1036 "$scan_buffers scan buffers"

# ties sit at their load
foreach inst $added {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [[[lindex [$inst getITerms] 0] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center [$iterm getInst]] x y
      $inst setLocation $x $y
    }
  }
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![info exists new([$inst getName])] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 1033 "[llength $locked] unchanged cells locked"
detailed_placement
# The cells of a cone settle near one point and legalization spreads them around it without regard to their
# nets (run ecolayout20c: neighbouring gates of the edge sum 70 um to 165 um apart). The detailed placer's
# improvement then swaps and moves the new cells for wire length, with the unchanged cells locked.
improve_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set total 0
foreach inst $added {
  set displacement [distance [center $inst] $location($inst)]
  set total [expr { $total + $displacement }]
}
utl::info FLW 1034 [format "%d new cells legalized, mean move %.1f um" [llength $added] \
  [expr { [llength $added] ? $total / [llength $added] / 1000.0 : 0 }]]
write_db $::env(IFR_SAMPLE_OUT)
