# usage: IFR_BAD_ODB=<output> openroad -no_init -exit tests/cases/utilization/make_database.tcl
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip utilization_case]
set dbu [$block getDbUnitsPerMicron]

# 600 um core in a 700 um die, so the kept corner is 100 um and 350,000 um2 remain
$block setDieArea [odb::Rect die 0 0 [expr { 700 * $dbu }] [expr { 700 * $dbu }]]
$block setCoreArea [odb::Rect core [expr { 50 * $dbu }] [expr { 50 * $dbu }] [expr { 650 * $dbu }] [expr { 650 * $dbu }]]

proc add { master_name count prefix } {
  set master [[ord::get_db] findMaster $master_name]
  for { set i 0 } { $i < $count } { incr i } {
    odb::dbInst_create $::block $master $prefix$i
  }
  expr { $count * double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }
}

# one macro and buffers for 60%, then fill and decap that must not count
set counted [add RM_IHPSG13_1P_256x32_c2_bm_bist 1 u_macro_]
set buffer_count [expr { int((0.60 * 350000.0 - $counted) / 7.2576) }]
set counted [expr { $counted + [add sg13g2_buf_1 $buffer_count u_buffer_] }]
add sg13g2_fill_8 4000 filler_
add sg13g2_decap_8 4000 decap_
puts [format "expected utilization %.2f%%" [expr { 100.0 * $counted / 350000.0 }]]
write_db $env(IFR_BAD_ODB)
