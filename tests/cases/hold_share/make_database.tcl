# usage: IFR_BAD_ODB=<output> openroad -no_init -exit tests/cases/hold_share/make_database.tcl
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip hold_share_case]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect die 0 0 [expr { 700 * $dbu }] [expr { 700 * $dbu }]]
$block setCoreArea [odb::Rect core [expr { 50 * $dbu }] [expr { 50 * $dbu }] [expr { 650 * $dbu }] [expr { 650 * $dbu }]]

proc add { master_name count prefix { first 0 } } {
  set master [[ord::get_db] findMaster $master_name]
  for { set i $first } { $i < $first + $count } { incr i } {
    odb::dbInst_create $::block $master $prefix$i
  }
  expr { $count * double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }
}

# hold buffers of two sizes among logic, clock tree and decoys whose names only start alike
set hold [add sg13g2_dlygate4sd3_1 700 hold]
set hold [expr { $hold + [add sg13g2_buf_1 300 hold 700] }]
set other [add sg13g2_nand2_1 12000 _logic_]
set other [expr { $other + [add sg13g2_buf_8 200 clkbuf_0_] }]
set other [expr { $other + [add sg13g2_dfrbp_1 100 holding_] }]
add sg13g2_fill_8 3000 filler_
add sg13g2_decap_8 3000 decap_
puts [format "expected share %.2f%%" [expr { 100.0 * $hold / ($hold + $other) }]]
write_db $env(IFR_BAD_ODB)
