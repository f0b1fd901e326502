# LAYOUT
source [file join [file dirname [info script]] ../flow/kit_views.tcl]
read_kit_lefs
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

# SPARE GROUPS
# Every group holds the whole mix. A spare is free while its inputs sit on
# its group's tie net and its output is open (a flop: D tied, clocked, in a
# chain); otherwise it is used and named.
source [file join [file dirname [info script]] ../flow/spare_mix.tcl]
set mix [concat {*}[lmap row $spare_rows {concat {*}[lmap {cell kind count} $row {list $cell $count}]}]]
set groups [dict create]
set used {}
set listing {}
set area 0.0
set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    if {[string match SDF* $master_name]} {
      lappend registers [list $x $y]
    }
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set kind [regsub {_ASAP7_75t_R$} $master_name {}]
  dict update groups $group entry {
    dict incr entry $kind
    dict lappend entry places [list $x $y]
  }
  if {$kind eq "TIELOx1"} {
    continue
  }
  set tie [$block findNet spare_${group}_tielo]
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$kind eq "TIEHIx1"} {
      if {$net ne "NULL"} {
        set free 0
      }
    } elseif {$kind eq "SDFHx1"} {
      if {$pin eq "D" && $net ne $tie} {
        set free 0
      }
      if {$pin in {CLK SE SI QN} && $net eq "NULL"} {
        lappend faults "spare flop [$inst getName] has $pin open"
      }
    } elseif {[$mterm getIoType] eq "INPUT" && $net ne $tie} {
      set free 0
    } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      set free 0
    }
  }
  if {!$free} {
    lappend used "[$inst getName] ($kind)"
  }
  lappend listing [format "%-20s %-8s %8.3f %8.3f %s" [$inst getName] $kind $x $y [expr {$free ? "free" : "used"}]]
}
if {[dict size $groups] == 0} {
  lappend faults "no spare group in the layout"
}
set centres {}
dict for {group entry} $groups {
  foreach {kind count} $mix {
    set have [expr {[dict exists $entry $kind] ? [dict get $entry $kind] : 0}]
    if {$have != $count} {
      lappend faults "spare group $group has $have $kind, not $count"
    }
  }
  set places [dict get $entry places]
  lappend centres [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
                        [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
}

# REACH
# The distance from each register to the centre of its nearest group.
set worst 0.0
set total 0.0
foreach register $registers {
  lassign $register x y
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  set worst [expr {max($worst, $nearest)}]
  set total [expr {$total + $nearest}]
}

puts [format "SPARES: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" [dict size $groups] \
  [tcl::mathop::+ 0 {*}[lmap {g e} $groups {tcl::mathop::+ 0 {*}[lmap {k c} $mix {expr {[dict exists $e $k] ? [dict get $e $k] : 0}}]}]] \
  $area [expr {100.0 * $area / $cell_area}] $cell_area]
puts [format "SPARES: register to nearest group, mean %.1f um, worst %.1f um, over %d registers" \
  [expr {[llength $registers] ? $total / [llength $registers] : 0}] $worst [llength $registers]]
puts "SPARES: [llength $used] used"
foreach name $used {
  puts "  used  $name"
}
if {[info exists ::env(SPARE_USED)] && [llength $used] != $::env(SPARE_USED)} {
  lappend faults "[llength $used] spares are used, not $::env(SPARE_USED)"
}
if {[info exists ::env(SPARE_LIST)]} {
  set list_file [open $::env(SPARE_LIST) w]
  puts $list_file "# Spare cells of the final layout: instance, cell, centre x and y in um, state"
  puts $list_file [join [lsort $listing] "\n"]
  close $list_file
}
foreach fault $faults {
  puts "  FAIL  $fault"
}
puts "SPARE CHECK [expr {[llength $faults] ? "FAIL" : "PASS"}]"
