read_db $::env(IFR_SAMPLE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# pins of every signal net before the change, so that the routing step finds the nets to route again
proc net_signature { net } {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend signature [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [[$iterm getMTerm] getName]]
  }
  return [lsort $signature]
}
set sink [open $::env(IFR_SAMPLE_WORK)/net_pins.txt w]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    puts $sink [list [$net getName] [net_signature $net]]
  }
}
close $sink

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1001 "instance $name not found"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1002 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc named_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# nets that lose a load are swept afterwards
set ::loosened {}
proc attach { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend ::loosened $old
  }
  $iterm connect $net
}

# patch commands
set ::created {}
set ::removed {}
set ::registers {}
set ::ties 0

# the scan successor of a removed register is found through buffers from its output and takes over its scan input
proc scan_successors { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $cell] } {
        lappend queue [[$inst findITerm X] getNet]
      } elseif { ($pin == "SCD") || ($pin == "D" && [string match sg13g2_dllrq* $cell]) ||
                 ($pin == "A1" && [string match *scan_out_mux* [$inst getName]]) } {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc patch_remove { name } {
  set inst [find_inst $name]
  set scan_in [$inst findITerm SCD]
  if { $scan_in != "NULL" && [$scan_in getNet] != "NULL" } {
    set successors [scan_successors [[$inst findITerm Q] getNet]]
    if { [llength $successors] != 1 } {
      utl::error FLW 1011 "$name has [llength $successors] scan successors"
    }
    attach [lindex $successors 0] [$scan_in getNet]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      if { [$iterm isInputSignal] } {
        lappend ::loosened [$iterm getNet]
      }
      $iterm disconnect
    }
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

# new registers take the scan twin of their cell, as scan_replace gave every flop
proc patch_register { name cell } {
  set scan_cell [regsub {^sg13g2_} $cell sg13g2_s]
  set master [[ord::get_db] findMaster $scan_cell]
  if { $master == "NULL" } {
    utl::error FLW 1003 "no scan cell $scan_cell for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::created $inst
  lappend ::registers $inst
}

proc patch_gate { name cell } {
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 1004 "cell $cell not found"
  }
  lappend ::created [odb::dbInst_create [ord::get_db_block] $master $name]
}

set ::changed [dict create]
proc patch_connect { name pin kind args } {
  set inst [find_inst $name]
  set iterm [find_iterm $inst $pin]
  if { [lsearch -exact $::created $inst] < 0 } {
    dict set ::changed $name 1
  }
  switch $kind {
    net {
      set net [named_net [lindex $args 0]]
    }
    pin {
      set net [[find_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet]
      if { $net == "NULL" } {
        utl::error FLW 1005 "[lindex $args 0]/[lindex $args 1] drives no net"
      }
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $args 0]]
      if { $bterm == "NULL" } {
        utl::error FLW 1006 "port [lindex $args 0] not found"
      }
      set net [$bterm getNet]
    }
    const {
      set cell [expr { [lindex $args 0] == 1 ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set port [expr { [lindex $args 0] == 1 ? "L_HI" : "L_LO" }]
      set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] eco_tie_$::ties]
      set net [odb::dbNet_create [ord::get_db_block] eco_tie_net_$::ties]
      [$tie findITerm $port] connect $net
      lappend ::created $tie
      incr ::ties
    }
    default {
      utl::error FLW 1007 "unknown reference $kind"
    }
  }
  attach $iterm $net
}

source $::env(IFR_SAMPLE_PATCH)
utl::info FLW 1008 "[llength $::created] cells added ([llength $::registers] registers), [llength $::removed] registers removed,\
  [dict size $::changed] kept cells with changed inputs"

# sweep
# a gate goes once nothing reads it. Clock tree cells, kept cells and the sequential cells stay.
set swept 0
set visited [dict create]
while { [llength $::loosened] > 0 } {
  set ::loosened [lassign $::loosened net]
  if { [dict exists $visited $net] } {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  dict set visited $net 1
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if { [$master isSequential] || [$master getType] != "CORE" || [$driver isDoNotTouch] || [$net getSigType] == "CLOCK" } {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
      incr outputs
    }
  }
  if { $outputs > 0 } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && ![$input isSpecial] } {
      $iterm disconnect
      if { [$iterm isInputSignal] } {
        lappend ::loosened $input
      }
    }
  }
  utl::info FLW 1009 "swept [$driver getName] ([$master getName])"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
utl::info FLW 1010 "$swept gates swept"

# new cells carry no location yet, so the placement step finds them by status
global_connect
set sink [open $::env(IFR_SAMPLE_WORK)/added.txt w]
foreach inst $::created {
  puts $sink [$inst getName]
}
close $sink
set sink [open $::env(IFR_SAMPLE_WORK)/changed.txt w]
foreach name [dict keys $::changed] {
  puts $sink $name
}
close $sink
write_db $::env(IFR_SAMPLE_OUT)
