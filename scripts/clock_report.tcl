set root [file normalize [file join [file dirname [info script]] ..]]
set modes [expr { [info exists env(IFR_CLOCK_MODES)] ? $env(IFR_CLOCK_MODES) : {func shift capture} }]
set corners [expr { [info exists env(IFR_CLOCK_CORNERS)] ? $env(IFR_CLOCK_CORNERS) :
  {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} }]
set work [expr { [info exists env(IFR_CLOCK_WORK)] ? $env(IFR_CLOCK_WORK) : "$root/build/clock_report" }]

# one session for each mode and corner, three at a time unless IFR_CLOCK_JOBS says otherwise
if { ![info exists env(IFR_CLOCK_MODE)] } {
  set jobs [expr { [info exists env(IFR_CLOCK_JOBS)] ? $env(IFR_CLOCK_JOBS) : 3 }]
  if { ![info exists env(IFR_ODB)] || ![file exists $env(IFR_ODB)] } {
    puts "clock report: no database (IFR_ODB)"
    exit 1
  }
  file mkdir $work
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }
  set failed 0
  while { [llength $sessions] > 0 } {
    set running {}
    foreach session [lrange $sessions 0 [expr { $jobs - 1 }]] {
      lassign $session mode corner
      set env(IFR_CLOCK_MODE) $mode
      set env(IFR_CLOCK_CORNER) $corner
      set log $work/$mode.$corner.log
      lappend running [list [open "|openroad -no_init -exit [info script] >$log 2>@1" w] $log]
    }
    unset env(IFR_CLOCK_MODE) env(IFR_CLOCK_CORNER)
    set sessions [lrange $sessions $jobs end]
    foreach pair $running {
      lassign $pair channel log
      if { [catch { close $channel }] } {
        set failed 1
      }
      set file [open $log]
      foreach line [split [read $file] "\n"] {
        if { [string match "clock *" $line] } {
          puts $line
        }
      }
      close $file
    }
  }
  puts [expr { $failed ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS" }]
  exit $failed
}

set mode $env(IFR_CLOCK_MODE)
set corner $env(IFR_CLOCK_CORNER)
set tag "clock $mode $corner"
set slow [string match slow* $corner]

# libraries
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach size {256x32 256x48 256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
read_db $env(IFR_ODB)
set block [ord::get_db_block]

# constraints
set sdc_files [list $root/flow/sdc/$mode.sdc]
if { [info exists env(IFR_CLOCK_EXTRA_SDC)] } {
  lappend sdc_files $env(IFR_CLOCK_EXTRA_SDC)
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# parasitics: sign-off's spef of each corner or the flow's spef where given, extracted on a routed database,
# estimated from placement otherwise
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [info exists env(IFR_SPEF_DIR)] } {
  read_spef $env(IFR_SPEF_DIR)/$corner.spef
} elseif { [info exists env(IFR_SPEF)] } {
  read_spef $env(IFR_SPEF)
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $work/$mode.$corner.spef
  read_spef $work/$mode.$corner.spef
} else {
  source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# get_property on a pin crashes (signal 11) until something has built the timing graph
report_worst_slack -max

# trace every clock from its pad through buffers, delay cells, inverters, muxes and gates, with the group muxes
# naming the shift group of everything below them
set group_muxes {
  u_core.u_clocking.u_adc_test_mux.u_mux 0
  u_core.u_clocking.u_mux_g1.u_mux 1
  u_core.u_clocking.u_mux_g2.u_mux 2
  u_core.u_clocking.u_mux_g3.u_mux 3
  u_core.u_clocking.u_spi_test_mux.u_mux 3spi
}
set queue {}
foreach port {clk adc_clk spi_sclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
      lappend queue [list [[[$iterm getInst] findITerm p2c] getNet] root 0]
    }
  }
}
set visited [dict create]
set network_pins {}
set sinks {}
while { [llength $queue] > 0 } {
  set queue [lassign $queue entry]
  lassign $entry net group parity
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      lappend network_pins $iterm
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    set next_group $group
    set next_parity $parity
    if { [regexp {^sg13g2_(buf|dlygate)} $cell] } {
      set output X
    } elseif { [string match sg13g2_inv_* $cell] } {
      set output Y
      set next_parity [expr { 1 - $parity }]
    } elseif { [string match sg13g2_mux2_* $cell] && $pin != "S" } {
      set output X
      if { [dict exists $group_muxes [$inst getName]] } {
        set next_group [dict get $group_muxes [$inst getName]]
      }
    } elseif { [string match sg13g2_*lgcp_* $cell] && $pin == "CLK" } {
      set output GCLK
    } elseif { [[$inst getMaster] getType] == "BLOCK" && [string match *CLK $pin] } {
      lappend sinks [list $iterm $group $parity macro]
    } elseif { [[$inst getMaster] isSequential] && $pin in {CLK GATE GATE_N} } {
      lappend sinks [list $iterm $group $parity register]
    }
    if { $output == "" } {
      continue
    }
    lappend network_pins $iterm
    set next_net [[$inst findITerm $output] getNet]
    if { $next_net != "NULL" } {
      lappend queue [list $next_net $next_group $next_parity]
    }
  }
}

proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# arrival of the active edge at each clock pin, late, with the constraints' derates. A register behind an odd number
# of inverters takes the source's falling edge, so its rising input is judged half a period after that edge, as
# sign-off's port skew judges it; the pad passes a falling edge about 0.5 ns later than a rising one at slow.
set arrivals [dict create]
set outside {}
set unclocked 0
foreach sink $sinks {
  lassign $sink iterm group parity kind
  set pin [sta_pin $iterm]
  if { $parity && $kind == "register" } {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } {
      puts "$tag [llength $clocks] clocks at [get_full_name $pin], one expected"
      exit 1
    }
    set arrival [expr { [get_property $pin arrival_max_rise] - [get_property [lindex $clocks 0] period] / 2.0 }]
  } else {
    set property [expr { $parity ? "arrival_max_fall" : "arrival_max_rise" }]
    set arrival [get_property $pin $property]
  }
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    incr unclocked
    continue
  }
  if { $group == "root" } {
    lappend outside [[$iterm getInst] getName]
    continue
  }
  dict lappend arrivals $group [list $arrival $kind [[$iterm getInst] getName]]
}

set failed 0
proc judge { tag text over } {
  upvar failed failed
  if { $over } {
    puts "$tag $text OVER"
    set failed 1
  } else {
    puts "$tag $text"
  }
}

proc summary { entries kinds } {
  set values {}
  foreach entry $entries {
    if { [lindex $entry 1] in $kinds } {
      lappend values [lindex $entry 0]
    }
  }
  if { [llength $values] == 0 } {
    return {}
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr { $sum / [llength $values] }]]
}

foreach group {0 1 2 3 3spi} {
  if { ![dict exists $arrivals $group] || [summary [dict get $arrivals $group] register] == {} } {
    puts "$tag group $group has no register"
    exit 1
  }
}
foreach name $outside {
  puts "$tag outside the groups: $name"
}
judge $tag "unclocked clock pins $unclocked" [expr { $unclocked > 0 }]

# insertion from the clk pad, judged in func only for the trees on clk
set insertion_limit 3.5
foreach group {0 1 2 3 3spi} {
  foreach kinds {register macro} {
    set figures [summary [dict get $arrivals $group] $kinds]
    if { $figures == {} } {
      continue
    }
    lassign $figures count earliest latest mean
    set text [format "insertion group %s %ss %d min %.3f max %.3f mean %.3f ns" $group $kinds $count $earliest $latest $mean]
    set on_clk [expr { $mode != "func" || $group in {1 2 3} }]
    judge $tag $text [expr { $mode == "func" && $slow && $on_clk && $latest > $insertion_limit }]
  }
}

# skew within each shift group over every tree of the group, and offsets between consecutive groups
if { $mode == "shift" } {
  set skew_limit 0.6
  set means {}
  foreach group {0 1 2 3} {
    set entries [dict get $arrivals $group]
    if { $group == 3 } {
      set entries [concat $entries [dict get $arrivals 3spi]]
    }
    lassign [summary $entries register] count earliest latest mean
    lappend means $mean
    set registers [lsort -real -index 0 [lsearch -all -inline -index 1 $entries register]]
    judge $tag [format "skew group %d %.3f ns over %d registers, earliest %s, latest %s" $group \
      [expr { $latest - $earliest }] $count [lindex $registers 0 2] [lindex $registers end 2]] \
      [expr { $slow && $latest - $earliest > $skew_limit }]
  }
  for { set group 1 } { $group < 4 } { incr group } {
    set offset [expr { [lindex $means $group] - [lindex $means [expr { $group - 1 }]] }]
    judge $tag [format "offset group %d to %d %.3f ns" [expr { $group - 1 }] $group $offset] \
      [expr { $slow && abs($offset - 2.0) > 0.3 }]
  }

  # cells of u_spi_balance that would centre the spi tree on the core tree of group 3
  set balance_cells {}
  foreach inst [$block getInsts] {
    if { [string match u_core.u_clocking.u_spi_balance.* [$inst getName]] } {
      lappend balance_cells $inst
    }
  }
  set balance_delay 0.0
  foreach inst $balance_cells {
    set balance_delay [expr { $balance_delay + [get_property [get_pins [$inst getName]/X] arrival_max_rise] \
      - [get_property [get_pins [$inst getName]/A] arrival_max_rise] }]
  }
  set core_mean [lindex [summary [dict get $arrivals 3] register] 3]
  set spi_mean [lindex [summary [dict get $arrivals 3spi] register] 3]
  if { [llength $balance_cells] > 0 } {
    set cell_delay [expr { $balance_delay / [llength $balance_cells] }]
    set needed [expr { max(0, round(([llength $balance_cells] * $cell_delay + $core_mean - $spi_mean) / $cell_delay)) }]
    puts [format "%s balance u_spi_balance %d cells of %.3f ns, spi tree mean %.3f against core tree %.3f ns, %d cells centre it" \
      $tag [llength $balance_cells] $cell_delay $spi_mean $core_mean $needed]
  }
}

# clock-path slew, where the constraints limit it
set slew_limit {}
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} $line found value] } {
      lappend slew_limit $value
    }
  }
  close $file
}
set worst 0.0
set worst_pin ""
foreach iterm [concat $network_pins [lmap sink $sinks { lindex $sink 0 }]] {
  set slew [get_property [sta_pin $iterm] slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set checked [expr { [llength $network_pins] + [llength $sinks] }]
if { $slew_limit == {} } {
  puts [format "%s slew worst %.3f ns at %s over %d pins, no clock-path limit in the constraints" $tag $worst $worst_pin $checked]
} else {
  set limit [lindex [lsort -real $slew_limit] 0]
  judge $tag [format "slew worst %.3f ns at %s over %d pins, limit %.3f ns" $worst $worst_pin $checked $limit] \
    [expr { $worst > $limit }]
}
exit $failed
