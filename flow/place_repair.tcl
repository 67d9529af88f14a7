# the retimed scan enable drives every scan flop, clock gate and clock mux select, and test_mode every scan output
# mux and test clock mux. The func constraints hold both constant, so repair_design left them unbuffered and the
# timer would carry their transitions of several ns into the clock muxes' outputs. They are buffered here with their
# case analysis lifted.
set block [ord::get_db_block]
set retime_q [get_pins u_core.u_clocking.u_shift_retime/Q]
unset_case_analysis $retime_q
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 $retime_q
set_case_analysis 0 [get_ports test_mode]

# flow only: the output bus is held against out_clk by its own delay cells and judged at sign-off one corner at a
# time. With both corners loaded, or with ideal clocks, the timer reads it 2 to 5 ns wrong, and repair would chase
# it ahead of every real path. The constraints in flow/sdc keep the bus timed.
set_false_path -to [get_ports {out_d[*] out_frame}]
utl::info FLW 986 "scan enable net now drives [llength [[[[$block findInst u_core.u_clocking.u_shift_retime] findITerm Q] getNet] getITerms]] pins"

# in shift the scan enable must reach every scan flop within about 4 ns of the latest shift clock's falling edge,
# and repair_design's tree of buf_1 cells took about 5.6 ns at the slow corner, so its buffers are made buf_8. No
# repair sees these paths, because only the shift constraints time them.
set scan_nets [list [[[$block findInst u_core.u_clocking.u_shift_retime] findITerm Q] getNet]]
set resized 0
for { set index 0 } { $index < [llength $scan_nets] } { incr index } {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    lappend scan_nets [[$inst findITerm X] getNet]
    if { [[$inst getMaster] getName] != "sg13g2_buf_8" } {
      replace_cell [$inst getName] sg13g2_buf_8
      incr resized
    }
  }
}
utl::info FLW 992 "scan enable tree: [expr { [llength $scan_nets] - 1 }] buffers, $resized made buf_8"

# the reset trees that repair_design builds of buf_1 cells reached the last flops up to 6 ns after the synchronizer,
# past the recovery time at the slow corner, so every buffer that feeds an asynchronous reset pin is made buf_4
set reset_buffers {}
set seen {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if { $reset == "NULL" || [$reset getNet] == "NULL" || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set net [$reset getNet]
  while { ![dict exists $seen [$net getName]] } {
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    lappend reset_buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set resized 0
foreach inst $reset_buffers {
  if { [lsearch {sg13g2_buf_1 sg13g2_buf_2} [[$inst getMaster] getName]] >= 0 } {
    replace_cell [$inst getName] sg13g2_buf_4
    incr resized
  }
}
utl::info FLW 993 "reset trees: [llength $reset_buffers] buffers, $resized made buf_4"

# scan outputs
# the last flop of each chain sits with its own logic, up to 2 mm from the scan output mux at its pad, and only the
# shift constraints time that wire. A buf_8 beside the flop drives it, which the shift budget of 10 ns at the pin needs.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set scan_out_buffers {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_core\.g_scan_out\\?\[(\d+)\\?\]\.u_scan_out_mux\.u_mux$} [$inst getName] -> chain] } {
    continue
  }
  set load [$inst findITerm A1]
  set net [$load getNet]
  $load disconnect

  # back through the buffers that repair_design put on the wire, to the flop
  set driver [$net getFirstOutput]
  while { [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    if { [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]] == 0 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set net $input_net
    set driver [$net getFirstOutput]
  }

  set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$chain]
  set buffered [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $load connect $buffered
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend scan_out_buffers $buffer
}
utl::info FLW 994 "[llength $scan_out_buffers] scan output wires buffered at their last flops"

# tester inputs in capture mode
# the tester may change its inputs at the clk edge, and strobe, rst_n and the spi inputs reach registers about 3 ns
# down the clock tree (slow corner, 1.3 ns fast). Five delay cells after the strobe and rst_n pads hold them, which
# leaves 3 ns of the functional bound of 7 ns, and three after the spi pads, which leaves about 2 ns of the spi setup.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set input_delays {}
foreach {pad_name cells} {u_pad_strobe 5 u_pad_rst_n 5 u_pad_spi_mosi 3 u_pad_spi_cs_n 3} {
  set net [[[$block findInst $pad_name] findITerm p2c] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr { $sum_x / [llength $loads] }]
  set y [expr { $sum_y / [llength $loads] }]
  foreach iterm $loads {
    $iterm disconnect
  }
  for { set index 0 } { $index < $cells } { incr index } {
    set cell [odb::dbInst_create $block $delay_master ${pad_name}_delay_$index]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${pad_name}_delayed_$index]
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend input_delays $cell
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}
utl::info FLW 995 "[llength $input_delays] delay cells after the strobe, rst_n and spi input pads"

# global_connect passes over dont_touch cells, so they are kept only once their supplies are on
global_connect
foreach cell [concat $scan_out_buffers $input_delays] {
  $cell setDoNotTouch 1
}

# setup repair ahead of legalization, so the worst paths read after placement are the logic's own and not those of
# the buf_1 fanout trees that repair_design leaves on every wide select
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100

