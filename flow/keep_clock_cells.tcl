# the delay line, balancing delays, clock muxes and clock gates are kit cells placed by the rtl; remove_buffers
# would take the delay cells for buffers, and the resizer would change the taps, so all of them are kept as drawn
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ([string match u_core.u_clocking.* [$inst getName]] && ![[$inst getMaster] isSequential])
    || [string match sg13g2_slgcp* $master] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 950 "$kept clock cells kept from buffer removal and resizing"
