# logic cells of a synthesized or placed database: pads, macros, buffers and tie cells are counted apart
read_db $env(IFR_ODB)
set counts [dict create logic 0 flops 0 buffers 0 ties 0 pads 0 macros 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { [string match COVER* $type] || $type == "PAD_SPACER" } {
    continue
  } elseif { [string match PAD* $type] } {
    dict incr counts pads
  } elseif { [$master isBlock] } {
    dict incr counts macros
  } elseif { [string match sg13g2_buf_* $name] } {
    dict incr counts buffers
  } elseif { [string match sg13g2_tie* $name] } {
    dict incr counts ties
  } else {
    dict incr counts logic
    if { [$master isSequential] } {
      dict incr counts flops
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / 1e6 }]
  }
}
puts "[dict get $counts logic] logic cells ([dict get $counts flops] sequential), [format %.3f [expr { $area / 1e6 }]] mm2;\
 apart: [dict get $counts buffers] buffers, [dict get $counts ties] ties, [dict get $counts pads] pads,\
 [dict get $counts macros] macros"
