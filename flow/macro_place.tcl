set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set core_side [expr { $core_ux - $core_lx }]

proc macros_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# lower-left corner on the site and row grid, so no sliver rows are left
proc put { inst x y orient } {
  global core_lx core_ly
  set x [expr { $core_lx + floor(($x - $core_lx) / 0.48) * 0.48 }]
  set y [expr { $core_ly + floor(($y - $core_ly) / 3.78) * 3.78 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set sample_hist [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set fit_state [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set pos_hist [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if { [llength $sample_hist] != 4 || [llength $fit_state] != 1 || [llength $pos_hist] != 4 } {
  utl::error FLW 910 "expected 4, 1 and 4 macros, found [llength $sample_hist], [llength $fit_state] and [llength $pos_hist]"
}
set height 118.78

# kept corner
set corner_side [expr { $core_side / 6.0 }]
set corner_lx [expr { $core_ux - $corner_side }]
set corner_ly [expr { $core_uy - $corner_side }]

# north strip: sample histories 0 to 2 on the north edge, pins facing south
set strip_gap 40.0
set north_y [expr { $core_uy - $height }]
set width_32 416.64
set north_span [expr { $corner_lx - $strip_gap - $core_lx }]
set north_pitch [expr { ($north_span - $width_32) / 2.0 }]
for { set index 0 } { $index < 3 } { incr index } {
  put [lindex $sample_hist $index] [expr { $core_lx + $index * $north_pitch }] $north_y R0
}

# second strip: sample history 3 and the fit state, mirrored to face the north strip across the fit engine channel
set fit_channel 380.0
set inner_y [expr { $north_y - $fit_channel - $height }]
set width_48 596.48
set inner_lx [expr { $core_lx + ($north_span - $width_32 - $strip_gap - $width_48) / 2.0 }]
put [lindex $sample_hist 3] $inner_lx $inner_y MX
put $fit_state [expr { $inner_lx + $width_32 + $strip_gap }] $inner_y MX

# east column: position histories in two facing pairs, each pair around its own channel
set width_64 784.48
set column_x [expr { $core_ux - 150.0 - $width_64 }]
set pair_channel 80.0
set pair_gap 140.0
set y [expr { $core_ly + 150.0 }]
foreach { lower upper } $pos_hist {
  put $lower $column_x $y MX
  put $upper $column_x [expr { $y + $height + $pair_channel }] R0
  set y [expr { $y + 2 * $height + $pair_channel + $pair_gap }]
}

# kept corner: no cells and no wires below TopMetal1
set x1 [expr { round($corner_lx * $dbu) }]
set y1 [expr { round($corner_ly * $dbu) }]
set x2 [$core xMax]
set y2 [$core yMax]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}
