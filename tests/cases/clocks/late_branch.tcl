# three delay cells in front of one group 1 register put about 2 ns of skew into its group
read_db $env(IFR_ODB)
set block [ord::get_db_block]
set mux_output [[[$block findInst u_core.u_clocking.u_mux_g1.u_mux] findITerm X] getNet]

set net $mux_output
while { 1 } {
  set next ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set next [[$inst findITerm X] getNet]
    } elseif { [[$inst getMaster] isSequential] } {
      set register $iterm
    }
  }
  if { [info exists register] || $next == "" } {
    break
  }
  set net $next
}

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set location [[$register getInst] getLocation]
set clock_net [$register getNet]
$register disconnect
for { set index 0 } { $index < 3 } { incr index } {
  set cell [odb::dbInst_create $block $delay_master clock_case_delay_$index]
  set output [odb::dbNet_create $block clock_case_net_$index]
  [$cell findITerm A] connect $clock_net
  [$cell findITerm X] connect $output
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set clock_net $output
}
$register connect $clock_net
puts "late branch on [[$register getInst] getName]"
write_db $env(IFR_BAD_ODB)
