read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}

# MACROS
# Each macro is placed and fixed, lies inside the core, overlaps no other
# macro and no row.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps row [$row getName]"
      break
    }
  }
}

# SUPPLIES
# Every supply pin is on its net, the grid of each net is one connected piece
# with its block pins, and each macro's M4 straps of both nets meet a via stack.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend faults "supply $net_name has no block pin"
    continue
  }
  if {[catch {check_power_grid -floorplanning -net $net_name} message]} {
    lappend faults "supply $net_name grid: $message"
  }
  set landings [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax] &&
            [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]} {
          dict incr landings [$inst getName]
        }
      }
    }
  }
  foreach inst $macros {
    if {![dict exists $landings [$inst getName]]} {
      lappend faults "macro [$inst getName] has no $net_name via stack on its straps"
    }
  }
}

foreach fault $faults {
  puts "CHECK: $fault"
}
puts "CHECK: [llength $macros] macros, [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
