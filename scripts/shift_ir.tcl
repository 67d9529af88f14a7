# usage: IFR_ODB=<database> IFR_WORK=<folder> [IFR_SDC=<shift sdc>] [IFR_SPEF=<spef>] openroad -no_init -exit scripts/shift_ir.tcl
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc [expr { [info exists env(IFR_SDC)] ? $env(IFR_SDC) : "flow/sdc/shift.sdc" }]
set supply 1.08

foreach file [list $env(IFR_ODB) $sdc] {
  if { ![file exists $file] } {
    puts "SHIFT IR FAIL: $file is missing"
    exit 1
  }
}
file mkdir $env(IFR_WORK)

# slow corner
read_db $env(IFR_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach width {32 48 64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x${width}_c2_bm_bist_slow_1p08V_125C.lib
}
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the grid keeps the technology LEF's resistances, so only the platform's wire estimate is taken from setRC.tcl
if { [info exists env(IFR_SPEF)] } {
  read_spef $env(IFR_SPEF)
} else {
  set file [open $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if { [string match "set_wire_rc *" $line] } {
      eval $line
    }
  }
  close $file
  estimate_parasitics -placement
}

# shift workload, each scan flop and lockup latch toggling with probability one half per cycle
set scan_cells [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set lockups [get_cells -quiet -filter "ref_name =~ sg13g2_dl*" u_core.scan_lockup_*]
if { [llength $scan_cells] == 0 } {
  puts "SHIFT IR FAIL: no scan flops (sg13g2_sdf*) in the database"
  exit 1
}
set scan_outputs [get_pins -of_objects [concat $scan_cells $lockups] -filter "direction == output"]
set period [get_property [get_clocks clk] period]
set density [expr { 0.5 / $period }]

# the tool refuses a zero activity, so the held inputs get one transition a second
set_power_activity -input -density 1e-9
set_power_activity -input_ports [get_ports {adc_d[0] adc_d[4] adc_d[8] adc_d[12] adc_d[16] adc_d[20] adc_d[24] adc_d[28]}] \
  -density $density -duty 0.5
set_power_activity -pins $scan_outputs -density $density -duty 0.5
puts "SCAN FLOPS [llength $scan_cells] LOCKUPS [llength $lockups] OUTPUTS [llength $scan_outputs] PERIOD $period"
report_power

# each group's share, for the current at its edge: the registers below its clock mux and the tree that clocks them
set group_muxes {u_core.u_clocking.u_adc_test_mux.u_mux 0 u_core.u_clocking.u_mux_g1.u_mux 1
  u_core.u_clocking.u_mux_g2.u_mux 2 u_core.u_clocking.u_mux_g3.u_mux 3 u_core.u_clocking.u_spi_test_mux.u_mux 3spi}
foreach {mux group} $group_muxes {
  set inst [$block findInst $mux]
  if { $inst == "NULL" } {
    puts "SHIFT IR FAIL: group mux $mux not found"
    exit 1
  }
  set nets [list [[$inst findITerm X] getNet]]
  set cells {}
  set registers 0
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      set output ""
      if { [regexp {^sg13g2_(buf|dlygate)} $cell] } {
        set output X
      } elseif { [string match sg13g2_inv_* $cell] } {
        set output Y
      } elseif { [string match sg13g2_*lgcp_* $cell] && [[$iterm getMTerm] getName] == "CLK" } {
        set output GCLK
      } elseif { ![[$load getMaster] isSequential] || [[$load getMaster] getType] == "BLOCK" } {
        continue
      } else {
        incr registers
      }
      lappend cells [$load getName]
      if { $output != "" && [[$load findITerm $output] getNet] != "NULL" } {
        lappend nets [[$load findITerm $output] getNet]
      }
    }
  }
  sta::redirect_string_begin
  report_power -instances [get_cells $cells]
  set table [sta::redirect_string_end]
  set total 0.0
  foreach line [split $table "\n"] {
    if { [regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> power] && [string is double -strict $power] } {
      set total [expr { $total + $power }]
    }
  }
  puts "GROUP $group REGISTERS $registers CELLS [llength $cells] POWER $total"
}

# feed points on the grid's stubs into the pads
proc overlap { box rect } {
  expr { [$box xMin] < [lindex $rect 2] && [$box xMax] > [lindex $rect 0]
    && [$box yMin] < [lindex $rect 3] && [$box yMax] > [lindex $rect 1] }
}

proc pad_stubs { net layers pads } {
  set stubs {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [lsearch -exact $layers [$box getTechLayer]] < 0 } {
        continue
      }
      foreach pad $pads {
        set pad_box [$pad getBBox]
        set rect [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]
        if { [overlap $box $rect] } {
          lappend stubs [list [expr { max([$box xMin], [lindex $rect 0]) }] [expr { max([$box yMin], [lindex $rect 1]) }] \
            [expr { min([$box xMax], [lindex $rect 2]) }] [expr { min([$box yMax], [lindex $rect 3]) }]]
        }
      }
    }
  }
  return $stubs
}

set pads {}
foreach inst [$block getInsts] {
  if { [string match PAD* [[$inst getMaster] getType]] } {
    lappend pads $inst
  }
}

foreach {rail pin pad_master} {VDD vdd sg13g2_IOPadVdd VSS vss sg13g2_IOPadVss} {
  set net [$block findNet $rail]
  if { $net == "NULL" } {
    puts "SHIFT IR FAIL: no net $rail"
    exit 1
  }
  set top_layer ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && ($top_layer == "" || [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]) } {
        set top_layer [$box getTechLayer]
      }
    }
  }
  if { $top_layer == "" } {
    puts "SHIFT IR FAIL: $rail has no grid"
    exit 1
  }

  # a stub that passes under the other rail's ring runs one layer below the top. analyze_power_grid attaches a feed
  # that misses the top layer to the nearest top-layer node, which is then the ring just above that stub.
  set below [[ord::get_db_tech] findRoutingLayer [expr { [$top_layer getRoutingLevel] - 1 }]]
  set stubs [pad_stubs $net [list $top_layer $below] $pads]

  # a stub that lands on the supply pad feeds it. Without one the pad is fed over the pad ring's rail through the
  # nearest stubs on either side, and the rail's resistance is not in the grid model.
  set sources {}
  foreach pad $pads {
    if { [[$pad getMaster] getName] != $pad_master || [[$pad findITerm $pin] getNet] != $net } {
      continue
    }
    set box [$pad getBBox]
    set along_x [expr { [$box getDX] < [$box getDY] }]
    set center [expr { $along_x ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]
    set own {}
    set below {}
    set above {}
    foreach stub $stubs {
      lassign $stub x1 y1 x2 y2
      set inside [expr { $x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax] }]
      set same_side [expr { $along_x ? ($y1 < [$box yMax] && $y2 > [$box yMin]) : ($x1 < [$box xMax] && $x2 > [$box xMin]) }]
      set position [expr { $along_x ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2 }]
      if { $inside } {
        lappend own $stub
      } elseif { $same_side && $position < $center && ($below == "" || $position > [lindex $below 0]) } {
        set below [list $position $stub]
      } elseif { $same_side && $position > $center && ($above == "" || $position < [lindex $above 0]) } {
        set above [list $position $stub]
      }
    }
    if { [llength $own] > 0 } {
      set feeds $own
      set how "on the pad"
    } else {
      set feeds [lmap side [list $below $above] { expr { $side == "" ? [continue] : [lindex $side 1] } }]
      set how "on the neighbouring pads"
    }
    if { [llength $feeds] == 0 } {
      puts "SHIFT IR FAIL: no $rail stub on or beside [$pad getName]"
      exit 1
    }
    foreach stub $feeds {
      lassign $stub x1 y1 x2 y2
      lappend sources [format "%.3f,%.3f,%.3f,%.3f" [expr { ($x1 + $x2) / 2.0 / $dbu }] [expr { ($y1 + $y2) / 2.0 / $dbu }] \
        [expr { min($x2 - $x1, $y2 - $y1) / double($dbu) }] [expr { $rail == "VDD" ? $supply : 0.0 }]]
    }
    puts "FEED $rail [$pad getName] [llength $feeds] $how"
  }
  if { [llength $sources] == 0 } {
    puts "SHIFT IR FAIL: no $pad_master pad on $rail"
    exit 1
  }
  set vsrc $env(IFR_WORK)/$rail.vsrc
  set file [open $vsrc w]
  puts $file [join $sources "\n"]
  close $file

  set_pdnsim_net_voltage -net $rail -voltage [expr { $rail == "VDD" ? $supply : 0.0 }]
  analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $env(IFR_WORK)/$rail.voltage.csv \
    -error_file $env(IFR_WORK)/$rail.error.txt -enable_em -em_outfile $env(IFR_WORK)/$rail.current.csv
  puts "ANALYZED $rail"
}
