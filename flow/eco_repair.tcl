set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# both corners, as the flow reads them
define_corners slow fast
foreach {corner stdcell io macro} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$stdcell.lib
  read_liberty -corner $corner $platform/lib/$io.lib
  foreach width {32 48 64} {
    read_liberty -corner $corner $sram/RM_IHPSG13_1P_256x${width}_c2_bm_bist_$macro.lib
  }
}

read_db $::env(IFR_ECO_IN)
set block [ord::get_db_block]
read_sdc $::env(IFR_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# flow only, as at placement and after the tree: the bus is balanced by its delay cells and judged at sign-off one
# corner at a time
set_false_path -to [get_ports {out_d[*] out_frame}]

# parasitics of the routed wires from sign-off's extraction at each corner where given, else from the final stage's.
# The final stage's extraction read the worst setup paths of run final7 up to 0.57 ns better than sign-off's.
# Extracting here would first order every net's wire into one chained path, which the detailed router reads back
# wrongly (run eco2): a turn onto a truncated pin end becomes a diagonal (DRT-1010) and a path that steps back down
# a layer keeps the upper one.
if { [info exists ::env(IFR_ECO_SPEF_DIR)] } {
  read_spef -corner slow $::env(IFR_ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(IFR_ECO_SPEF_DIR)/fast_1p32V_m40C.spef
} else {
  read_spef $::env(IFR_ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# the pins of every signal net, to find afterwards the nets whose wiring no longer fits
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(IFR_FLOW_DIR)/route_layers.tcl
source $::env(IFR_FLOW_DIR)/route_global_setup.tcl
global_route -start_incremental

# macro input pins near their limit, then setup, then hold. repair_design is left out: in the incremental session
# it sizes new buffers on wire-load models (EST-0027), and its 13 fanout buffers of run eco8, buf_1 cells on nets of
# up to 0.26 pF once routed, took sign-off's setup from -0.20 to -2.36 ns.

# the srams limit their inputs to 0.595 ns at the slow corner, and the flow's repair left five data inputs at 0.62
# to 0.63 ns of sign-off's extraction (run final8). Every macro input above 0.5 ns gets a buffer of its own beside
# its pin, outside the macro's edge.
set pin_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { $slew <= 0.5 } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
    set y [expr { [$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax] ?
                  [$macro_box yMin] / 1000.0 - 6.0 : [$macro_box yMax] / 1000.0 + 6.0 }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_net_$pin_buffers
    utl::info FLW 992 [format "%s at %.3f ns takes eco_pin_buffer_%d" [get_full_name $pin] $slew $pin_buffers]
    incr pin_buffers
  }
}
utl::info FLW 993 "$pin_buffers macro input pins over 0.5 ns given a buffer of their own"

# registers whose clock edge at the typical corner came over 140 ps on sign-off's extraction (flow/eco_clock_slew.tcl)
# get a buf_4 of their own beside them, ahead of the setup repair, which then times the later edge
set clock_buffers 0
set source [open $::env(IFR_ECO_WORK)/clock_pins.txt]
foreach line [split [string trim [read $source]] \n] {
  if { $line == "" } {
    continue
  }
  lassign $line name slew
  set pin [get_pins $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 921 "clock pin $name not found"
  }
  set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$db_inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 + 3.78 }]] \
    -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers
  utl::info FLW 922 [format "%s at %.1f ps at typical takes eco_clock_buffer_%d" $name [expr { $slew * 1000 }] \
    $clock_buffers]
  incr clock_buffers
}
close $source
utl::info FLW 923 "$clock_buffers register clock pins given a buffer of their own"

# early registers of each core group. The specification allows 0.6 ns of skew within a shift group; trial11's tree
# left group 3 at 0.597 ns on sign-off's extraction and 0.611 ns after this stage's rerouting. Its earliest
# registers hang on upper tree nets beside buf_16 repeaters (u_mbist.check_address_3[4] 274 um from its driver),
# so they miss the leaf buffer's level and come 0.55 to 0.6 ns before the group's latest. A register of groups 1 to 3
# that comes more than 0.54 ns before its group's latest gets a buf_2 on its clock pin (about 0.08 ns at slow), when
# its outgoing paths keep 0.3 ns of setup.
proc group_registers { group } {
  set block [ord::get_db_block]
  set queue [list [[[$block findInst u_core.u_clocking.u_mux_g$group.u_mux] findITerm X] getNet]]
  set visited [dict create]
  set registers {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $cell] } {
        lappend queue [[$inst findITerm X] getNet]
      } elseif { [string match sg13g2_*lgcp_* $cell] } {
        if { [[$iterm getMTerm] getName] == "CLK" } {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } elseif { [[$inst getMaster] getType] == "CORE" && [[$inst getMaster] isSequential] &&
                 [[$iterm getMTerm] getName] == "CLK" } {
        lappend registers $inst
      }
    }
  }
  return $registers
}
set early_buffers 0
foreach group {1 2 3} {
  set arrivals {}
  foreach inst [group_registers $group] {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      lappend arrivals [list $inst $arrival]
    }
  }
  if { [llength $arrivals] < 1000 } {
    utl::error FLW 925 "group $group: only [llength $arrivals] registers traced from its clock mux"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  utl::info FLW 926 [format "group %d: %d registers from %.3f to %.3f ns at slow, spread %.3f ns" $group \
    [llength $arrivals] $earliest $latest [expr { $latest - $earliest }]]
  foreach entry $arrivals {
    lassign $entry inst arrival
    if { $arrival >= $latest - 0.54 } {
      break
    }
    set name [$inst getName]
    set q_slack [get_property [get_pins $name/Q] slack_max]
    if { $q_slack < 0.3 } {
      utl::warn FLW 927 [format "%s at %.3f ns keeps only %.3f ns of setup after it and is left early" $name \
        $arrival $q_slack]
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/CLK] \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 + 3.78 }]] \
      -buffer_name eco_early_buffer_$early_buffers -net_name eco_early_net_$early_buffers
    utl::info FLW 928 [format "%s of group %d at %.3f ns takes eco_early_buffer_%d" $name $group $arrival \
      $early_buffers]
    incr early_buffers
  }
}
utl::info FLW 929 "$early_buffers early registers given a clock buffer"

repair_timing -setup -skip_last_gasp -repair_tns 100

# capture clocks of the last setup misses
# sizing left run final10's last miss at -0.003 ns in this view and -0.023 ns at sign-off: a path of group 2 whose
# capture register is clocked 0.65 ns before its launch register, from another branch of the group's tree. A
# register that misses by less than 0.3 ns, or meets by less than 0.05 ns, gets a buf_2 of its own (about 0.1 ns at
# the slow corner) on its clock pin, when its own outgoing paths keep 0.5 ns of setup and its inputs 0.15 ns of hold.
# The hold repair below then runs on the result.
set skew_buffers 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 20 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set db_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
  if { $slack < -0.3 || ![[$db_inst getMaster] isSequential] || [$db_inst findITerm CLK] == "NULL" ||
       [$db_inst findITerm Q] == "NULL" } {
    continue
  }
  set name [$db_inst getName]
  set q_slack [get_property [get_pins $name/Q] slack_max]
  set hold 1e9
  foreach iterm [$db_inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "CLK" } {
      set hold [expr { min($hold, [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]) }]
    }
  }
  if { $q_slack < 0.5 || $hold < 0.15 } {
    utl::info FLW 946 [format "%s at %.3f ns of setup slack keeps only %.3f ns after it and %.3f ns of hold" \
      $name $slack $q_slack $hold]
    continue
  }
  lassign [$db_inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/CLK] \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 + 3.78 }]] \
    -buffer_name eco_skew_buffer_$skew_buffers -net_name eco_skew_net_$skew_buffers
  utl::info FLW 945 [format "%s at %.3f ns of setup slack takes eco_skew_buffer_%d on its clock pin" \
    $name $slack $skew_buffers]
  incr skew_buffers
}
utl::info FLW 947 "$skew_buffers capture clocks delayed"
report_worst_slack -max

repair_timing -hold -hold_margin 0.05

# only new and resized cells move. In run trial11 the legalizer shifted 64 cells by up to 44 um, among them a macro's
# clock buffer on the group 2 tree's first net; that net was then routed again without its first route's rule, took
# 0.088 pF more and came 0.118 ns later at the fast corner, which left three hold paths 0.021 ns short at sign-off
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters [$inst getName]] &&
       [dict get $masters [$inst getName]] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 924 "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets with a new, resized or moved pin lose their wires and are routed again
set after [net_pins]
set rerouted 0
foreach name [dict keys $after] {
  if { [dict exists $before $name] && [dict get $before $name] == [dict get $after $name] } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 995 "$rerouted nets to route again"
global_route -end_incremental

# the tree's non-default rules come off before the router reads the nets back. With them, the router counted 983
# Metal1 spacing violations on clock nets that the first route had left clean, and repaired none (run eco2).
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 994 "non-default rules taken off $ndr_nets nets"

set drc $::env(IFR_ECO_WORK)/eco_drc.rpt
detailed_route -output_drc $drc -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $drc -verbose 1
}
check_antennas

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the database is written ahead of the extraction below, which would leave its wires ordered
write_db $::env(IFR_ECO_OUT)

# timing with the new wiring, extracted with the kit's rules and the via resistances of sign-off's extraction
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(IFR_ECO_WORK)/eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
