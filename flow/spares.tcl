set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

source [file join [file dirname [info script]] spare_mix.tcl]
set spare_width 0
set spare_area 0.0
foreach row $spare_rows {
  set width 0
  foreach {cell kind count} $row {
    set master [$spare_db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spare cell ${cell}_ASAP7_75t_R is not in the library"
    }
    incr width [expr {$count * [$master getWidth]}]
    set spare_area [expr {$spare_area + $count * [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
  }
  set spare_width [expr {max($spare_width, $width)}]
}

# GROUP COUNT
# The spares take SPARE_SHARE percent of the standard-cell area at global
# placement; taps and macros are left out.
set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
set groups [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $cell_area / $spare_area))}]

# FREE PLACES
# A group may stand where both of its rows lie in the core, clear of every
# macro by a halo, on a grid of 2.16 um by two rows.
set row_height [[lindex [$spare_block getRows] 0] getBBox]
set row_height [$row_height getDY]
set halo [expr {round(1.5 * $spare_dbu)}]
set blocked {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set candidates {}
set step_x [expr {round(2.16 * $spare_dbu)}]
for {set y [$spare_core yMin]} {$y + 2 * $row_height <= [$spare_core yMax]} {incr y [expr {2 * $row_height}]} {
  for {set x [expr {[$spare_core xMin] + $step_x}]} {$x + $spare_width + $step_x <= [$spare_core xMax]} {incr x $step_x} {
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x0 < $x + $spare_width && $y < $y1 && $y0 < $y + 2 * $row_height} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list $x $y]
    }
  }
}
if {[llength $candidates] < $groups} {
  error "only [llength $candidates] free places for $groups spare groups"
}

# GROUP PLACES
# Farthest-point choice: each group goes to the free place farthest from the
# groups already chosen, which spreads them evenly over every strip and
# channel, however narrow. The first stands at the core's south-west corner.
set distance {}
foreach place $candidates {
  lappend distance 1e18
}
set chosen {}
set next 0
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $candidates $next] gx gy
  lappend chosen [list $gx $gy]
  set farthest -1
  set index 0
  set new_distance {}
  foreach place $candidates old $distance {
    lassign $place x y
    set d [expr {min($old, double($x - $gx) * ($x - $gx) + double($y - $gy) * ($y - $gy))}]
    lappend new_distance $d
    if {$d > $farthest} {
      set farthest $d
      set next $index
    }
    incr index
  }
  set distance $new_distance
}

# REACH
# The group nearest the register that is farthest from every group moves to
# the free place nearest that register, as long as the worst distance from a
# register to a group's centre falls. Spread alone left a register 19.6 um
# from its nearest group.
set centre_dx [expr {$spare_width / 2}]
set centre_dy $row_height
set registers {}
foreach inst [$spare_block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc spare_reach {registers chosen dx dy} {
  set worst -1
  foreach register $registers {
    lassign $register x y
    set nearest 1e18
    set index 0
    foreach place $chosen {
      lassign $place gx gy
      set d [expr {double($x - $gx - $dx) ** 2 + double($y - $gy - $dy) ** 2}]
      if {$d < $nearest} {
        set nearest $d
        set group $index
      }
      incr index
    }
    if {$nearest > $worst} {
      set worst $nearest
      set found [list $register $group]
    }
  }
  return [list $worst {*}$found]
}
lassign [spare_reach $registers $chosen $centre_dx $centre_dy] worst register group
set start [expr {sqrt($worst) / $spare_dbu}]
for {set move 0} {$move < 40} {incr move} {
  lassign $register rx ry
  set best 1e18
  foreach place $candidates {
    lassign $place x y
    set d [expr {double($x + $centre_dx - $rx) ** 2 + double($y + $centre_dy - $ry) ** 2}]
    if {$d < $best && [lsearch -exact $chosen $place] < 0} {
      set best $d
      set nearest_place $place
    }
  }
  # The four groups nearest the register are tried in turn.
  set ranked {}
  set index 0
  foreach place $chosen {
    lassign $place gx gy
    lappend ranked [list [expr {double($rx - $gx - $centre_dx) ** 2 + double($ry - $gy - $centre_dy) ** 2}] $index]
    incr index
  }
  set improved 0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
    set trial [lreplace $chosen [lindex $entry 1] [lindex $entry 1] $nearest_place]
    lassign [spare_reach $registers $trial $centre_dx $centre_dy] trial_worst trial_register trial_group
    if {$trial_worst < $worst} {
      set chosen $trial
      lassign [list $trial_worst $trial_register $trial_group] worst register group
      set improved 1
      break
    }
  }
  if {!$improved} {
    break
  }
}
puts [format "SPARES: worst register to group centre %.1f um by spread, %.1f um after %d moves" $start \
  [expr {sqrt($worst) / $spare_dbu}] $move]

# GROUPS
# Gate inputs and flop D pins hang on the group's TIELO, so no input floats.
# Gates and ties are dont_touch, so that no repair sizes, buffers or removes
# them. The flops stay free, since the tree builder stops on a dont_touch
# sink; they take clk, the scan enable of the nearest scan flop, and their
# place in a chain when the chains are stitched.
set clock_net [[$spare_block findBTerm clk] getNet]
set scan_flops {}
foreach inst [$spare_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
    set box [$inst getBBox]
    lappend scan_flops [list [$box xMin] [$box yMin] [[$inst findITerm SE] getNet]]
  }
}
set cells 0
set group 0
foreach place $chosen {
  lassign $place gx gy
  set prefix [format "spare_%02d" $group]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_tielo]
  set enable_net ""
  set best 1e18
  foreach flop $scan_flops {
    lassign $flop fx fy net
    set d [expr {double($fx - $gx) * ($fx - $gx) + double($fy - $gy) * ($fy - $gy)}]
    if {$d < $best} {
      set best $d
      set enable_net $net
    }
  }
  set row_index 0
  foreach row $spare_rows {
    set x $gx
    set y [expr {$gy + $row_index * $row_height}]
    foreach {cell kind count} $row {
      set master [$spare_db findMaster ${cell}_ASAP7_75t_R]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $spare_block $master ${prefix}_${kind}_$copy]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr cells
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          switch -- [$mterm getName] {
            CLK {$iterm connect $clock_net}
            SE {$iterm connect $enable_net}
            SI {}
            default {$iterm connect $tie_net}
          }
        }
        if {$kind eq "tielo"} {
          [$inst findITerm L] connect $tie_net
        }
        if {$kind ne "sdff"} {
          $inst setDoNotTouch 1
        }
      }
    }
    incr row_index
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts [format "SPARES: %d groups, %d cells, %.1f um2 (%.2f%% of %.1f um2 of cells)" $groups $cells \
  [expr {$groups * $spare_area}] [expr {100.0 * $groups * $spare_area / $cell_area}] $cell_area]
