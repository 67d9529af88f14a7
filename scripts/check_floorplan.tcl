# usage: openroad -exit scripts/check_floorplan.tcl with IFR_ODB (placed database) and IFR_CONFIG (flow config.mk)
set passed 0
set failed 0
set open 0

# a miss listed in signoff/pending under its key is reported as open and does not fail the check
set pending [dict create]
set pending_file [expr { [info exists env(IFR_PENDING)] ? $env(IFR_PENDING) : "signoff/pending" }]
if { [file exists $pending_file] } {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason] } {
      dict set pending $key $reason
    }
  }
  close $file
}

proc verdict { key ok text } {
  set listed [dict exists $::pending $key]
  if { $ok && !$listed } {
    puts "PASS $text"
    incr ::passed
  } elseif { $ok } {
    puts "FAIL $text, yet $key is still listed as pending"
    incr ::failed
  } elseif { $listed } {
    puts "OPEN $text ($key: [dict get $::pending $key])"
    incr ::open
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

proc setting { name } {
  set file [open $::env(IFR_CONFIG)]
  set text [read $file]
  close $file
  if { ![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value] } {
    return ""
  }
  return $value
}

proc overlap { box x1 y1 x2 y2 } {
  expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }
}

read_db $env(IFR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# kept corner, a square of a sixth of the core side at its north-east corner
set side [expr { min([$core dx], [$core dy]) / 6 }]
set corner_x1 [expr { [$core xMax] - $side }]
set corner_y1 [expr { [$core yMax] - $side }]
set corner_x2 [$core xMax]
set corner_y2 [$core yMax]

# utilization: cells and macros over the core less the kept corner
set cell_area 0.0
set macro_area 0.0
set pads 0
set in_corner {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match PAD* $type] || [string match COVER* $type] } {
    incr pads
    continue
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [$inst isPlaced] && [overlap [$inst getBBox] $corner_x1 $corner_y1 $corner_x2 $corner_y2] } {
    lappend in_corner [$inst getName]
  }
}
set usable [expr { (double([$core dx]) * [$core dy] - double($side) * $side) / $dbu / $dbu }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $usable }]
verdict floorplan_utilization [expr { $utilization <= 52.0 }] [format "utilization %.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), limit 52%%" \
  $utilization $usable $cell_area $macro_area]

# kept corner
verdict floorplan_corner_cells [expr { [llength $in_corner] == 0 }] "kept corner [expr { $side / $dbu }] um square holds no instance [lrange $in_corner 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= $corner_x1 && [$box yMin] <= $corner_y1
    && [$box xMax] >= $corner_x2 && [$box yMax] >= $corner_y2 } {
    set blocked 1
  }
}
verdict floorplan_corner_blockage $blocked "kept corner has a hard placement blockage"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == $layer && [$box xMin] <= $corner_x1 && [$box yMin] <= $corner_y1
      && [$box xMax] >= $corner_x2 && [$box yMax] >= $corner_y2 } {
      set covered 1
    }
  }
  verdict floorplan_corner_$layer $covered "kept corner has a routing blockage on $layer"
}
set rows_in_corner 0
foreach row [$block getRows] {
  if { [overlap [$row getBBox] $corner_x1 $corner_y1 $corner_x2 $corner_y2] } {
    incr rows_in_corner
  }
}
verdict floorplan_corner_rows [expr { $rows_in_corner == 0 }] "kept corner has no rows ($rows_in_corner)"

# pad sides
set sides {
  west {adc_clk adc_frame adc_d[0] adc_d[1] adc_d[2] adc_d[3] adc_d[4] adc_d[5] adc_d[6] adc_d[7] adc_d[8] adc_d[9]
    adc_d[10] adc_d[11] adc_d[12] adc_d[13] adc_d[14] adc_d[15] u_pad_vdd_w0 u_pad_vss_w0 u_pad_iovdd_w0 u_pad_iovss_w0}
  south {adc_d[16] adc_d[17] adc_d[18] adc_d[19] adc_d[20] adc_d[21] adc_d[22] adc_d[23] adc_d[24] adc_d[25] adc_d[26]
    adc_d[27] adc_d[28] adc_d[29] adc_d[30] adc_d[31] u_pad_vdd_s0 u_pad_vss_s0 u_pad_vss_s1 u_pad_iovdd_s0 u_pad_iovdd_s1
    u_pad_iovss_s0}
  east {out_clk out_frame out_d[0] out_d[1] out_d[2] out_d[3] out_d[4] out_d[5] out_d[6] out_d[7] out_d[8] out_d[9]
    out_d[10] out_d[11] out_d[12] out_d[13] out_d[14] out_d[15] u_pad_vdd_e0 u_pad_vss_e0 u_pad_iovdd_e0 u_pad_iovss_e0}
  north {clk rst_n strobe spi_sclk spi_cs_n spi_mosi spi_miso test_mode scan_en irq u_pad_vdd_n0 u_pad_vdd_n1
    u_pad_vss_n0 u_pad_iovdd_n0 u_pad_iovdd_n1 u_pad_iovdd_n2 u_pad_iovdd_n3 u_pad_iovss_n0 u_pad_iovss_n1
    u_pad_iovss_n2 u_pad_iovss_n3 u_pad_iovss_n4}
}
set wrong {}
set listed 0
dict for {edge names} $sides {
  foreach name $names {
    incr listed
    set inst [$block findInst $name]
    set term [$block findBTerm $name]
    if { $term != "NULL" } {
      set inst NULL
      foreach iterm [[$term getNet] getITerms] {
        if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
          set inst [$iterm getInst]
        }
      }
    }
    if { $inst == "NULL" || ![$inst isPlaced] } {
      lappend wrong "$name (no placed pad)"
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set found [lindex [lsort -integer -index 1 [list \
      [list west [expr { $x - [$die xMin] }]] [list east [expr { [$die xMax] - $x }]] \
      [list south [expr { $y - [$die yMin] }]] [list north [expr { [$die yMax] - $y }]]]] 0 0]
    if { $found != $edge } {
      lappend wrong "$name on $found"
    }
  }
}
verdict floorplan_pads [expr { [llength $wrong] == 0 && $listed == 88 && $pads >= 88 }] "88 pads on their sides [lrange $wrong 0 4]"

# macros
set bad_macros {}
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set orient [$inst getOrient]
  if { $orient != "R0" && $orient != "MX" } {
    lappend bad_macros "[$inst getName] $orient"
  } elseif { ![$inst isFixed] } {
    lappend bad_macros "[$inst getName] not fixed"
  } elseif { [overlap [$inst getBBox] $corner_x1 $corner_y1 $corner_x2 $corner_y2] } {
    lappend bad_macros "[$inst getName] in the kept corner"
  }
}
verdict floorplan_macros [expr { $macros == 9 && [llength $bad_macros] == 0 }] "$macros macros fixed in R0 or MX $bad_macros"

# scan: every flop a scan flop on the retimed enable, apart from the retime flop itself
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the source of a net behind any repair buffers
proc source_of { net } {
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set retime [$block findInst u_core.u_clocking.u_shift_retime]
set plain {}
set unenabled {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    lappend scan_flops $inst
    if { $retime == "NULL" || [source_of [[$inst findITerm SCE] getNet]] != $retime } {
      lappend unenabled [$inst getName]
    }
  } elseif { [string match sg13g2_df* $name] && $inst != $retime } {
    lappend plain [$inst getName]
  }
}
verdict floorplan_scan_flops [expr { [llength $scan_flops] > 0 && [llength $plain] == 0 }] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
verdict floorplan_scan_enable [expr { $retime != "NULL" && [llength $unenabled] == 0 }] \
  "scan enable of every scan flop on the retime flop's output [lrange $unenabled 0 4]"

# chains: walk back from each scan input through buffers and lockup latches to a flop or a pad
set heads {}
set next [dict create]
set unstitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  set from NULL
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if { [string match sg13g2_sdf* [$master getName]] || [string match PAD* [$master getType]] } {
      set from $source
      break
    }
    set input [expr { [$source findITerm A] != "NULL" ? [$source findITerm A] : [$source findITerm D] }]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
  if { $from == "NULL" } {
    incr unstitched
  } elseif { [string match PAD* [[$from getMaster] getType]] } {
    lappend heads [list $from $inst]
  } else {
    dict set next $from $inst
  }
}
if { $unstitched == [llength $scan_flops] } {
  puts "NOTE chains are not stitched yet, so their count and balance are not judged"
} else {
  set lengths {}
  set inputs {}
  foreach head $heads {
    lassign $head pad inst
    lappend inputs [$pad getName]
    set length 1
    while { [dict exists $next $inst] } {
      set inst [dict get $next $inst]
      incr length
    }
    lappend lengths $length
  }
  set total [expr { [llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0 }]
  set spread [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0 }]
  verdict floorplan_chains [expr { $unstitched == 0 && [llength $heads] == 8 && $spread <= 1 && $total == [llength $scan_flops] }] \
    "[llength $heads] chains of $lengths flops from [lsort $inputs], $unstitched flops on none"
}

# routing layers
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
verdict floorplan_layers [expr { $max_layer == "Metal5" && [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $min_layer] >= 0 }] \
  "signal routing from $min_layer to $max_layer, within Metal1 to Metal5"
set high {}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" || [$net getWire] == "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getGeometries] {
    if { [$shape isVia] } {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if { [string match TopMetal* $layer] } {
      lappend high [$net getName]
      break
    }
  }
}
verdict floorplan_wires [expr { [llength $high] == 0 }] "no signal wire above Metal5 [lrange $high 0 4]"

if { $open > 0 } {
  puts "$open open, listed in $pending_file"
}
puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
