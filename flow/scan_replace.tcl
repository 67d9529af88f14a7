# the shift retime flop stays a plain flop, because it drives the enables that scan_replace is about to add
set block [ord::get_db_block]
set retime [$block findInst u_core.u_clocking.u_shift_retime]
if { $retime == "NULL" } {
  utl::error FLW 920 "shift retime flop u_core.u_clocking.u_shift_retime not found"
}
set_dont_touch u_core.u_clocking.u_shift_retime

# scan flops go in before the grid, because scan_replace fails once the grid exists
scan_replace
unset_dont_touch u_core.u_clocking.u_shift_retime

# every scan enable follows the retime flop; scan data pins are left for the chain stitcher
set scan_shift [[$retime findITerm Q] getNet]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    [$inst findITerm SCE] connect $scan_shift
  }
}
