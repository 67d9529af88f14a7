# logic cells exclude pads, macros, buffers and tie cells, as the size check counts them
read_db $::env(ODB)

set counts [dict create total 0 buffers 0 ties 0 pads 0 macros 0 logic 0 flops 0 area_um2 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts total
  if {[string match PAD* [$master getType]]} {
    dict incr counts pads
    continue
  }
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    dict incr counts ties
    continue
  }
  dict incr counts logic
  if {[string match sg13g2_*df* $name]} {
    dict incr counts flops
  }
  dict set counts area_um2 [expr {[dict get $counts area_um2] + [$master getWidth] * [$master getHeight] / 1e6}]
}

dict for {key value} $counts {
  puts "$key $value"
}
