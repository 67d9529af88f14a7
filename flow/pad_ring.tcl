proc pad_of { name } {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if { $term != "NULL" } {
    foreach iterm [[$term getNet] getITerms] {
      if { [string match "PAD*" [[[$iterm getInst] getMaster] getType]] } {
        return [[$iterm getInst] getName]
      }
    }
    utl::error FLW 901 "port $name has no pad"
  }
  set inst [$block findInst u_pad_$name]
  if { $inst == "NULL" } {
    utl::error FLW 902 "no pad for $name"
  }
  return [$inst getName]
}

proc bus { name first last } {
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pad order: west and east from south to north, south and north from west to east
set west [concat [bus adc_d 0 7] iovdd_w0 vdd_w0 adc_clk adc_frame vss_w0 iovss_w0 [bus adc_d 8 15]]
set south [concat [bus adc_d 16 23] iovdd_s0 vss_s0 vdd_s0 vss_s1 iovss_s0 iovdd_s1 [bus adc_d 24 31]]
set east [concat [bus out_d 0 7] iovdd_e0 vdd_e0 out_clk out_frame vss_e0 iovss_e0 [bus out_d 8 15]]

# the output bus has one i/o supply pair of its own, so the north side keeps its i/o supplies at the east end
set north {rst_n strobe test_mode scan_en spi_sclk spi_cs_n spi_mosi spi_miso irq vdd_n0 clk vss_n0 vdd_n1
  iovdd_n0 iovss_n0 iovdd_n1 iovss_n1 iovdd_n2 iovss_n2 iovdd_n3 iovss_n3 iovss_n4}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# bond pad 70 um plus seal ring 70 um
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

foreach side {north east south west} {
  set pads {}
  foreach name [set $side] {
    lappend pads [pad_of $name]
  }
  if { [llength $pads] != 22 } {
    utl::error FLW 903 "$side side has [llength $pads] pads"
  }
  place_pads -row IO_[string toupper $side] {*}$pads
}

place_corners sg13g2_Corner

# the pads are spread evenly, so every pair is parted by about 4 um of filler
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}

connect_by_abutment
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $pads -offset {5.0 -70.0}
remove_io_rows
