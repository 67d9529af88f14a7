foreach name {IFR_ODB IFR_CORNER IFR_SPEF IFR_SDF} {
  if { ![info exists ::env($name)] } {
    puts "write sdf: $name is not set"
    exit 1
  }
}
foreach name {IFR_ODB IFR_SPEF} {
  if { ![file exists $::env($name)] } {
    puts "write sdf: $::env($name) is missing"
    exit 1
  }
}
set corner $::env(IFR_CORNER)

# kit views of the one corner. A session with several corners loaded gave the fast view the slow delays, so each
# corner gets its own session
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
  puts "write sdf: no corner $corner"
  exit 1
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}

read_db $::env(IFR_ODB)
read_spef $::env(IFR_SPEF)

# no constraints are read: the delays need none, and the arcs that a mode's constraints disable (the group muxes'
# A0 and S in shift) would be written with zero delay
write_sdf -divider . -digits 4 -no_timestamp $::env(IFR_SDF)
puts "wrote $::env(IFR_SDF) at $corner"
