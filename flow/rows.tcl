# rows stop 20 um short of every macro, which gives each macro its placement halo
cut_rows -halo_width_x 20 -halo_width_y 20

# cut_rows leaves rows under placement blockages, so the kept corner is cut here
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
      || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin] } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr { ([$box xMin] - [$row_box xMin]) / $site_width }]
    set right_x [expr { [$row_box xMin] + int(ceil(double([$box xMax] - [$row_box xMin]) / $site_width)) * $site_width }]
    set right_sites [expr { ([$row_box xMax] - $right_x) / $site_width }]
    odb::dbRow_destroy $row
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL \
        $left_sites $site_width
    }
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_x [$row_box yMin] $orient HORIZONTAL \
        $right_sites $site_width
    }
  }
}
