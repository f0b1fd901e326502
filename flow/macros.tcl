source $::env(OBJECTS_DIR)/floorplan_geometry.tcl
set block [ord::get_db_block]

# MACRO COLUMNS
# Every macro has its pins on its west edge in R0. In each lane the west
# column (node above leaf low) is mirrored so that its pins face east into the
# lane's channel, and the east column (class above leaf high) stays R0, so
# neighbouring lanes stand back to back. The class macro is half as wide and
# stands at the back of its column, which widens the channel where the slot
# contexts sit.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_(class|node|leaf_lo|leaf_hi)\.u_macro$} $name -> lane role]} {
    set lane_x [expr {$core_llx + $west_width + $lane * $lane_width}]
    switch $role {
      node {
        set location [list $lane_x $north_y]
        set orientation MY
      }
      leaf_lo {
        set location [list $lane_x $leaf_y]
        set orientation MY
      }
      leaf_hi {
        set location [list [expr {$lane_x + $leaf_width + $channel}] $leaf_y]
        set orientation R0
      }
      class {
        set location [list [expr {$lane_x + $lane_width - $class_width}] $north_y]
        set orientation R0
      }
    }
  } elseif {[regexp {^u_match_engine\.u_list_(lo|hi)\.u_macro$} $name -> half]} {
    # The match-list column stands back to back with the last lane, at the
    # north end of the east strip, with its pins facing the strip and the
    # same gap between its two macros as between the rows of a lane.
    set list_x [expr {$core_llx + $west_width + $lanes * $lane_width}]
    set list_y [expr {$half eq "lo" ? $north_y : $north_y - $north_row_height - $macro_gap}]
    set location [list $list_x $list_y]
    set orientation MY
  } else {
    error "macro $name has no place in the floorplan"
  }
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
puts "MACROS: $placed placed"

# NORTH STRIP
# Over the macro stack the strip is the only place where M2 and M4 run east
# to west, and cells placed there tie those tracks up with nets that cross
# the die. Placement keeps it for the pin and clock buffers alone.
set dbu [$block getDbUnitsPerMicron]
set strip_x0 [expr {round(($core_llx + $west_width) * $dbu)}]
set strip_x1 [expr {round(($core_llx + $west_width + $lanes * $lane_width + $leaf_width) * $dbu)}]
set strip_y0 [expr {round($stack_top * $dbu)}]
set strip_y1 [expr {round($core_ury * $dbu)}]
set blockage [odb::dbBlockage_create $block $strip_x0 $strip_y0 $strip_x1 $strip_y1]
$blockage setSoft
puts [format "MACROS: north strip over the stack kept for buffers, %.2f to %.2f um" \
  [expr {$strip_x0 / double($dbu)}] [expr {$strip_x1 / double($dbu)}]]
