# the first stage of each adc lane samples 1.2 ns after its data settles at the pin, so it is moved from where the
# global placer left it to the core edge in front of its own pad, where the pad drives a short wire
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if { ![string match {adc_d\[*} $name] && $name != "adc_frame" } {
    continue
  }
  set pad NULL
  foreach iterm [[$term getNet] getITerms] {
    if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
      set pad [$iterm getInst]
    }
  }
  set box [$pad getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box xMax] <= [$core xMin] } {
    set x [expr { [$core xMin] + 2000 }]
  } elseif { [$box yMax] <= [$core yMin] } {
    set y [expr { [$core yMin] + 2000 }]
  }
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] == "D" } {
      $inst setLocation $x $y
      incr moved
    }
  }
}
utl::info FLW 960 "$moved adc first-stage flops moved to their pads"

source [file join [file dirname [info script]] check_constraints.tcl]
