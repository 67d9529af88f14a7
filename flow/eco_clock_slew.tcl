# Register clock pins whose edge at the typical corner comes near the specification's clock slew limit of 150 ps,
# read on sign-off's extraction of the routed database at that corner. The ECO stage (flow/eco_repair.tcl) gives
# each listed register a clock buffer of its own.
#
# The tree builder hangs some registers on upper tree nets far from their buf_16: with a repeater every 500 um on
# the tree's wires, u_fit.registers[741], 260 um from its driver, got a 205 ps edge at typical (run trial11), and
# another 25 registers lie 150 to 275 um from theirs. Distance alone does not pick it, since the edge also follows
# the net's other loads and wires, so the list is read from the extraction.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach width {32 48 64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x${width}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(IFR_ECO_IN)
read_sdc $::env(IFR_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(IFR_ECO_SPEF_DIR)/typ_1p20V_25C.spef

# 10 ps under the limit, for the change that the ECO stage's rerouting can bring
set limit 0.140
set worst 0
set count 0
set listed 0
set sink [open $::env(IFR_ECO_WORK)/clock_pins.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew == "" } {
    utl::error FLW 937 "no slew at [get_full_name $pin]"
  }
  incr count
  set worst [expr { max($worst, $slew) }]
  if { $slew > $limit } {
    puts $sink [format "%s %.4f" [get_full_name $pin] $slew]
    utl::info FLW 938 [format "%s at %.1f ps" [get_full_name $pin] [expr { $slew * 1000 }]]
    incr listed
  }
}
close $sink
if { $count < 10000 } {
  utl::error FLW 939 "only $count register clock pins found"
}
utl::info FLW 940 [format "%d of %d register clock pins over %.0f ps at typical, worst %.1f ps" \
  $listed $count [expr { $limit * 1000 }] [expr { $worst * 1000 }]]
