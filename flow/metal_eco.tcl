# DESIGN AND CONSTRAINTS
set routed_db $::env(ECO_BASE)
source [file join [file dirname [info script]] routed_session.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dir $::env(ECO_DIR)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# PATCH
# One cell a line: master, instance, and its pins on patch nets.
set patch {}
set source [open $::env(ECO_PATCH)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(\S+_ASAP7_75t_R)\s+(\S+)\s*\((.*)\);\s*$} $line -> master name pins]} {
    set connections [regexp -all -inline {\.([A-Z0-9]+)\(([^)]+)\)} $pins]
    lappend patch [list $master $name [lmap {all pin net} $connections {list $pin $net}]]
  }
}
close $source
if {[llength $patch] == 0} {
  error "no cells in $::env(ECO_PATCH)"
}

# TAPS
# "net" ports read the net on the base pin; "pin" ports take the base pin.
set port_net [dict create]
set anchors [dict create]
set moved_pins {}
set tap_places [dict create]
set source [open $::env(ECO_TAPS)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[lindex $line 0] eq "place"} {
    lassign $line - cell_name inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "place $cell_name: no instance $inst_name in the base"
    }
    dict set anchors $cell_name [centre $inst]
    continue
  }
  lassign $line port pin use
  regexp {^(.*)/([A-Z0-9]+)$} $pin -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "tap $port: no instance $inst_name in the base"
  }
  set iterm [$inst findITerm $pin_name]
  dict lappend tap_places $port [centre $inst]
  if {$use eq "net"} {
    if {[$iterm getNet] eq "NULL"} {
      error "tap $port: $pin has no net"
    }
    dict set port_net $port [$iterm getNet]
  } elseif {$use eq "pin"} {
    lappend moved_pins [list $port $iterm]
  } else {
    error "tap $port: unknown use $use"
  }
}
close $source

# FREE SPARES
# A spare gate or TIEHI is free while its output is open, a spare flop while
# its D pin is tied.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tielo_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set usable [string match *_tielo [[[$inst findITerm D] getNet] getName]]
  } elseif {[string match TIEHI* $master]} {
    set usable [expr {[[$inst findITerm H] getNet] eq "NULL"}]
  } else {
    set usable [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
  }
  if {$usable} {
    dict lappend free $master $inst
  }
}

# MAPPING
# Each patch cell takes the nearest free spare of its master to its place
# below. A committed mapping is applied as it stands, once each of its spares is seen
# to be free and of the cell's master.
set all_places [concat {*}[dict values $tap_places]]
proc mean_place {places} {
  set n [llength $places]
  list [expr {[tcl::mathop::+ 0 {*}[lmap p $places {lindex $p 0}]] / $n}] \
       [expr {[tcl::mathop::+ 0 {*}[lmap p $places {lindex $p 1}]] / $n}]
}
set committed [dict create]
if {[info exists ::env(ECO_MAPPING)] && [file exists $::env(ECO_MAPPING)]} {
  set source [open $::env(ECO_MAPPING)]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*(#|$)} $line]} {
      dict set committed [lindex $line 0] [lindex $line 1]
    }
  }
  close $source
}
# Each cell is first moved to the mean place of the pins that it meets, the
# taps held where they are, over a hundred rounds, so a chain of cells lies
# along the way between its taps rather than at each cell's own taps. A
# cell that the taps file places beside a base instance stays there.
set net_cells [dict create]
set target [dict create]
foreach cell $patch {
  lassign $cell master name pins
  foreach pin $pins {
    dict lappend net_cells [lindex $pin 1] $name
  }
  dict set target $name [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : [mean_place $all_places]}]
}
for {set round 0} {$round < 100} {incr round} {
  foreach cell $patch {
    lassign $cell master name pins
    set places {}
    foreach pin $pins {
      set net [lindex $pin 1]
      if {[dict exists $tap_places $net]} {
        lappend places {*}[dict get $tap_places $net]
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          lappend places [dict get $target $other]
        }
      }
    }
    if {[llength $places] > 0 && ![dict exists $anchors $name]} {
      dict set target $name [mean_place $places]
    }
  }
}

set mapping {}
foreach cell $patch {
  lassign $cell master name pins
  if {![dict exists $free $master]} {
    error "no free spare $master for $name"
  }
  if {[dict size $committed] > 0} {
    if {![dict exists $committed $name]} {
      error "$::env(ECO_MAPPING) has no spare for $name"
    }
    set best [$block findInst [dict get $committed $name]]
    if {$best eq "NULL" || [lsearch -exact [dict get $free $master] $best] < 0} {
      error "spare [dict get $committed $name] for $name is missing, used or not a $master"
    }
  } else {
    lassign [dict get $target $name] tx ty
    set best ""
    set best_distance 1e18
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $free $master]] {
      lassign [centre $inst] x y
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no free spare $master for $name"
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  lappend mapping [list $name $best $pins]
}

set record [open $dir/mapping.txt w]
puts $record "# patch cell, spare"
foreach entry $mapping {
  lassign $entry name inst
  puts $record [format "%-26s %s" $name [$inst getName]]
}
close $record
puts "ECO: [expr {[dict size $committed] ? "mapping from $::env(ECO_MAPPING)" : "mapping chosen"}], in $dir/mapping.txt"

set route [expr {$::env(ECO_ROUTE) == 1}]

# TIMING BEFORE
if {$route} {
  extract_wires $dir/base.spef
}
set watched {}
set source [open $::env(ECO_TAPS)]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(#|$|place )} $line] && [lindex $line 1] ni $watched} {
    lappend watched [lindex $line 1]
  }
}
close $source
proc report_watched {label} {
  global watched
  foreach corner {slow fast} {
    puts [format "ECO: %s corner %s setup WNS %.1f ps hold WNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  foreach name $watched {
    set pin [get_pins $name]
    puts [format "ECO: %s pin %s setup %.1f ps hold %.1f ps" $label $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
if {$route} {
  report_watched before
}

# EDITS
# Spare inputs leave their tie, moved pins leave their old net, and every
# patch pin goes onto its net; a patch net that no tap names is new.
set before [net_pins $block]
if {$route} {
  global_route -start_incremental
}
foreach entry $mapping {
  lassign $entry name inst pins
  $inst setDoNotTouch 0
  foreach pin $pins {
    lassign $pin pin_name net_name
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
  }
}
foreach entry $moved_pins {
  [lindex $entry 1] disconnect
}
foreach direction {output input} {
  foreach entry $mapping {
    lassign $entry name inst pins
    foreach pin $pins {
      lassign $pin pin_name net_name
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getIoType] ne [string toupper $direction]} {
        continue
      }
      if {![dict exists $port_net $net_name]} {
        if {$direction eq "input"} {
          error "patch net $net_name has no driver"
        }
        if {[$iterm getNet] ne "NULL"} {
          dict set port_net $net_name [$iterm getNet]
          continue
        }
        dict set port_net $net_name [odb::dbNet_create $block eco_$net_name]
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [dict get $port_net $net_name]
      }
    }
  }
}
foreach entry $moved_pins {
  lassign $entry port iterm
  $iterm connect [dict get $port_net $port]
}

# Every patch net has exactly one driver.
dict for {name net} $port_net {
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  if {$drivers + [llength [$net getBTerms]] == 0 || $drivers > 1} {
    error "patch net $name has $drivers drivers"
  }
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
set record [open $dir/nets.txt w]
puts $record [join [lsort $touched] "\n"]
close $record
puts "ECO: [llength $mapping] spares used, [llength $touched] nets touched"
if {$route} {
  global_route -end_incremental
  detailed_route -output_drc $dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  global_connect

  # TIMING AFTER
  extract_wires $dir/eco.spef
  foreach entry $mapping {
    lassign $entry name inst
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend watched [[$inst findITerm D] getName]
    }
  }
  report_watched after
}
write_db $::env(ECO_OUTPUT)
