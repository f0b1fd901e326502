# LAYOUT
source [file join [file dirname [info script]] ../flow/kit_views.tcl]
read_kit_lefs
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# REGIONS FROM THE MACRO COLUMNS
# A lane's channel lies between its west column (node, leaf low) and its east
# column (class, leaf high); the strips lie west of lane 0, east of the last
# lane, and south and north of the stack.
set columns [dict create]
set stack_y0 1e12
set stack_y1 -1e12
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / ($dbu * $dbu)}]
  set stack_y0 [expr {min($stack_y0, [$box yMin])}]
  set stack_y1 [expr {max($stack_y1, [$box yMax])}]
  if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_(node|leaf_lo|class|leaf_hi)\.u_macro$} [$inst getName] -> lane role]} {
    set side [expr {$role in {node leaf_lo} ? "west" : "east"}]
    foreach key [list "$lane $side inner" "$lane $side outer"] \
            edge [expr {$side eq "west" ? [list [$box xMax] [$box xMin]] : [list [$box xMin] [$box xMax]]}] {
      if {![dict exists $columns $key]} {
        dict set columns $key $edge
      } else {
        dict set columns $key [expr {max([dict get $columns $key], $edge)}]
      }
    }
  }
}
# The channel reaches the class macro, which stands at the back of the east
# column, so the notch beside it counts as channel.
set lanes [expr {[dict size $columns] / 4}]
set regions {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend regions "lane $lane channel" [dict get $columns "$lane west inner"] $stack_y0 \
    [dict get $columns "$lane east inner"] $stack_y1
}
set first_x [dict get $columns "0 west outer"]
lappend regions "west strip" [$core xMin] [$core yMin] $first_x [$core yMax]
set list_x [dict get $columns "[expr {$lanes - 1}] east outer"]
lappend regions "east strip" $list_x [$core yMin] [$core xMax] [$core yMax]
if {$stack_y0 - [$core yMin] > 1000} {
  lappend regions "south strip" $first_x [$core yMin] $list_x $stack_y0
}
lappend regions "north strip" $first_x $stack_y1 $list_x [$core yMax]

# CELL AREA BY REGION
# A cell counts where its centre lies; taps, fill and macros are left out.
# The free area of a region leaves out the macros inside it.
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$box getDX] * [$box getDY] / ($dbu * $dbu)}]
  set placed 0
  foreach {name x0 y0 x1 y1} $regions {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set cells $name [expr {([dict exists $cells $name] ? [dict get $cells $name] : 0.0) + $area}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict set cells "over the macros" [expr {([dict exists $cells "over the macros"] ? [dict get $cells "over the macros"] : 0.0) + $area}]
  }
}
foreach {name x0 y0 x1 y1} $regions {
  set free [expr {($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - $dx * $dy / ($dbu * $dbu)}]
      }
    }
  }
  set area [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0.0}]
  puts [format "DENSITY %-16s %8.1f um2 of cells over %8.1f um2 free: %5.1f%%" $name $area $free [expr {100.0 * $area / $free}]]
}
if {[dict exists $cells "over the macros"]} {
  puts [format "DENSITY %-16s %8.1f um2 of cells in the halos and gaps" "other" [dict get $cells "over the macros"]]
}
