foreach name {IFR_ODB IFR_CORNER IFR_SPEF IFR_WORK} {
  if { ![info exists ::env($name)] } {
    puts "sample offset: $name is not set"
    exit 1
  }
}
foreach name {IFR_ODB IFR_SPEF} {
  if { ![file exists $::env($name)] } {
    puts "sample offset: $::env($name) is missing"
    exit 1
  }
}
set corner $::env(IFR_CORNER)
set work $::env(IFR_WORK)
file mkdir $work

# kit views of the one corner, in a session of its own
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set io_corners {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
}
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if { ![dict exists $io_corners $corner] } {
  puts "sample offset: no corner $corner"
  exit 1
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}

read_db $::env(IFR_ODB)
read_spef $::env(IFR_SPEF)

# the functional clocks and board of flow/sdc/func.sdc, without its uncertainty, derates and exceptions, so that
# the arrivals are the corner's own and the crossing keeps its setup and hold checks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_core.u_clocking.u_shift_retime/Q]
set_disable_timing -from A1 -to X [get_cells {u_core.u_clocking.u_adc_test_mux.u_mux u_core.u_clocking.u_spi_test_mux.u_mux}]
set_disable_timing -from A1 -to X [get_cells {u_core.u_clocking.u_mux_g1.u_mux u_core.u_clocking.u_mux_g2.u_mux u_core.u_clocking.u_mux_g3.u_mux}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

proc register { pattern } {
  set found {}
  foreach cell [get_cells *] {
    if { [string match $pattern [get_full_name $cell]] && [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]] == 1 } {
      lappend found $cell
    }
  }
  if { [llength $found] != 1 } {
    puts "sample offset: [llength $found] registers match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

proc pin { cell name } {
  return [get_pins -of_objects $cell -filter "lib_pin_name==$name"]
}

proc leaf { cell } {
  set net [get_nets -of_objects [pin $cell CLK]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return none
}

proc read_file { name } {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc library_time { report label } {
  if { ![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $label time" $report whole value] } {
    puts "sample offset: no library $label time in the report"
    exit 1
  }
  return $value
}

# IFR_TOGGLE and IFR_STAGE name another pair, as the check's own case does
set toggle_pattern u_core.u_receive.sample_toggle_adc*
set stage_pattern u_core.u_sample_time.u_toggle_sync.stage1_q*
if { [info exists ::env(IFR_TOGGLE)] } {
  set toggle_pattern $::env(IFR_TOGGLE)
}
if { [info exists ::env(IFR_STAGE)] } {
  set stage_pattern $::env(IFR_STAGE)
}
# arrivals are read from a timed graph
report_worst_slack -max

set toggle [register $toggle_pattern]
set stage [register $stage_pattern]
set toggle_clock [pin $toggle CLK]
set stage_clock [pin $stage CLK]
set stage_data [pin $stage D]
set clock_arrival [get_property $stage_clock arrival_max_rise]
puts [format "sample offset %s toggle {%s} on %s, adc_clk %.4f ns" $corner [get_full_name $toggle] [leaf $toggle] \
  [get_property $toggle_clock arrival_max_rise]]
puts [format "sample offset %s stage {%s} on %s, clk %.4f ns" $corner [get_full_name $stage] [leaf $stage] $clock_arrival]

# the stage decides midway between its setup and hold times, so that is where the toggle's edge is measured
foreach direction {rise fall} {
  set report_file [file join $work $corner.$direction.rpt]
  report_checks -path_delay max -from $toggle_clock -${direction}_to $stage_data -digits 4 -format full > $report_file
  set setup_report [read_file $report_file]
  report_checks -path_delay min -from $toggle_clock -${direction}_to $stage_data -digits 4 -format full > $report_file
  set hold_report [read_file $report_file]
  if { [info exists ::env(IFR_SHOW)] } {
    puts $setup_report
    puts $hold_report
  }
  set setup [library_time $setup_report setup]
  set hold [library_time $hold_report hold]
  set arrival [get_property $stage_data arrival_max_$direction]
  set offset [expr { $arrival - ($setup + $hold) / 2.0 - $clock_arrival }]
  puts [format "sample offset %s %s: data %.4f ns, setup %.4f ns, hold %.4f ns, offset %.4f ns" $corner $direction \
    $arrival $setup $hold $offset]
}
