# clock nets on the upper layers, whose resistance the tree was sized for
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# reserve more of the crowded lower layers, which shortens detailed routing. Metal3 keeps more room than Metal2
# and the upper layers nearly all of theirs for the horizontal runs out of the channels between the position
# history pairs: with 0.4 on Metal3 and 0.1 above, 61 gcells overflowed at those channels' mouths on the 2.8 mm die.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# input pads into kept cells
# the kept delay cells behind the rst_n, spi_cs_n, spi_mosi and strobe pads sit beside the logic that they feed, 0.5
# to 1.25 mm from their pads, so the pad's own output drove that wire. Repair after global routing then stopped on
# spi_mosi (RSZ-3006 in a trial of the channel trunks), since it may not put a buffer ahead of a kept cell. Each such
# net longer than 300 um gets a buf_8 beside its pad, which drives the wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pad_drivers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_IOPadIn" } {
    continue
  }
  set output [$inst findITerm p2c]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  lassign [$inst getLocation] pad_x pad_y
  set loads {}
  set far 0
  set kept 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    set far [expr { max($far, abs($x - $pad_x) + abs($y - $pad_y)) }]
    set kept [expr { $kept && [[$iterm getInst] isDoNotTouch] }]
  }
  if { [llength $loads] == 0 || !$kept || $far < 300000 } {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [$inst getName]_driver]
  set pad_net [odb::dbNet_create $block [$net getName]_pad]
  $output disconnect
  $output connect $pad_net
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm X] connect $net
  set x [expr { min(max($pad_x, [$core xMin] + 5000), [$core xMax] - 20000) }]
  set y [expr { min(max($pad_y, [$core yMin] + 5000), [$core yMax] - 10000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr pad_drivers
  utl::info FLW 944 [format "%s drove %.0f um to kept cells: a buf_8 now drives the wire" [$inst getName] [expr { $far / 1000.0 }]]
}
if { $pad_drivers > 0 } {
  global_connect
  detailed_placement
}
