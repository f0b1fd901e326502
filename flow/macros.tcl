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
if {$spare_strip eq "north"} {
  # The spare height above the least north strip is free for cells.
  set strip_y1 [expr {round(min($core_ury, $stack_top + $north_strip) * $dbu)}]
}
set blockage [odb::dbBlockage_create $block $strip_x0 $strip_y0 $strip_x1 $strip_y1]
$blockage setSoft
puts [format "MACROS: north strip over the stack kept for buffers, %.2f to %.2f um" \
  [expr {$strip_x0 / double($dbu)}] [expr {$strip_x1 / double($dbu)}]]

# STRIP REGIONS
# With STRIP_REGIONS set, the strip units get placement regions (inclusive:
# other cells may enter them). The dispatcher takes the west strip and the
# south strip under the west half of the lanes, next to the ingress pins and
# the lanes that it feeds; the result egress takes the east strip and the
# south strip under the east half, next to the result pins, whose input
# budget leaves no time for a crossing of the die. Only cells that keep
# their unit's name join; synthesis's own cells follow them in placement.
if {[info exists ::env(STRIP_REGIONS)] && $::env(STRIP_REGIONS)} {
  set split_x [expr {$core_llx + $west_width + $lanes / 2 * $lane_width}]
  set east_x [expr {$core_llx + $west_width + $lanes * $lane_width}]
  if {$spare_strip eq "north"} {
    set spare_y0 [expr {$stack_top + $north_strip}]
    set spare_y1 $core_ury
  } else {
    set spare_y0 $core_lly
    set spare_y1 $leaf_y
  }
  set regions [dict create \
    DISPATCHER [list {^u_dispatcher\.} \
      [list $core_llx $core_lly [expr {$core_llx + $west_width}] $core_ury] \
      [list $core_llx $spare_y0 $split_x $spare_y1]] \
    EGRESS [list {^u_result_egress\.} \
      [list $east_x $core_lly $core_urx $core_ury] \
      [list $split_x $spare_y0 $core_urx $spare_y1]]]
  dict for {name region} $regions {
    set boxes [lassign $region pattern]
    set db_region [odb::dbRegion_create $block $name]
    $db_region setRegionType INCLUSIVE
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
      odb::dbBox_create $db_region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $db_region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "MACROS: region %s of %d cells in %s" $name $members \
      [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " and "]]
  }
}

# PORT REGISTER REGIONS
# With PORT_REGISTER_REGIONS set to a width in um, each result link's port
# registers (the FIFO head, its skid entry and the east-edge register that
# counts the transfer) get an inclusive region of that width along the east
# core edge, over the span of the link's own pins (as flow/pins.tcl spreads
# them). Each link's ready then reaches its registers without a crossing of
# the die; the FIFO body and the mid-die register stay free, so lane 0's
# crossing lies on the paths from the lane to the mid-die register and on to
# the FIFO, which have a cycle each. Only registers join; their logic follows
# them in placement.
if {[info exists ::env(PORT_REGISTER_REGIONS)] && $::env(PORT_REGISTER_REGIONS) > 0} {
  set width $::env(PORT_REGISTER_REGIONS)
  set list_bottom [expr {$north_y - $north_row_height - $macro_gap}]
  set low [expr {$core_lly + 1.0}]
  set high [expr {$list_bottom - 1.0}]
  set data_bits [llength [lmap bterm [$block getBTerms] {expr {[string match {m_result_data*} [$bterm getName]] ? 1 : [continue]}}]]
  set per_lane [expr {$data_bits / $lanes + 2}]
  set pitch [expr {($high - $low) / ($lanes * $per_lane)}]
  # Neighbouring regions meet without overlap: a cell of one link's group
  # inside another link's region breaks the placement check. The outer ends
  # reach the core's south edge and the match-list column.
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set y0 [expr {$lane == 0 ? $core_lly : $low + $lane * $per_lane * $pitch}]
    set y1 [expr {$lane == $lanes - 1 ? $list_bottom : $low + ($lane + 1) * $per_lane * $pitch}]
    set x0 [expr {$core_urx - $width}]
    set name PORT_REGISTERS_$lane
    set db_region [odb::dbRegion_create $block $name]
    $db_region setRegionType INCLUSIVE
    odb::dbBox_create $db_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($core_urx * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $db_region $name]
    set members 0
    set pattern "^u_result_egress\\.gen_lane\\\\?\\\[$lane\\\\?\\\]\\.(head_|gen_skid\\.|edge_)"
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "region $name has no members"
    }
    puts [format "MACROS: region %s of %d registers in (%.2f %.2f %.2f %.2f)" $name $members $x0 $y0 $core_urx $y1]
  }
}
