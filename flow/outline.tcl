# TARGETS AND GRID
# Sizes in um. The die follows from the cell area, the target utilization and
# the aspect ratio; the strips take what the lanes leave.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(STARTING_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set channel $::env(LANE_CHANNEL_WIDTH)
set north_strip $::env(NORTH_STRIP_HEIGHT)
set site_width 0.054
set row_height 0.27
# A multiple of the rows and of the M4 track pitch, so that macro pins land on tracks.
set macro_step 2.16
set margin 2.16

# KEPT CELLS
# The constraints name these cells, and the BIST select buffer would
# otherwise go with the buffers that placement removes.
foreach name {u_pclk_mux.u_cell u_pclk_mux.u_select_inv u_mbist.u_select_buf} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the netlist lacks $name"
  }
  $inst setDoNotTouch 1
}

# TIMING REPAIR
# Unplaced, the flow's repair at this step times every wide net of the
# netlist as one unbuffered wire, and would trade sizes and Vt for it. The
# netlist goes on as synthesis left it; placement repairs with real wires.
set ::env(SETUP_SLACK_MARGIN) -1e6
set_dont_use $::env(DONT_USE_CELLS)

# CELL AREA BY STRIP
# Registers and instantiated cells keep the names of their units, so they
# tell the strip. Logic that synthesis named anew takes the strip that most
# of its neighbours on short nets have. Flops count as the scan flops that
# replace them after the floorplan.
set macro_area 0.0
set macro_count 0
set flop_count 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr macro_count
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
    incr flop_count
  }
  set name [$inst getName]
  set strip {}
  if {[regexp {^gen_lane} $name]} {
    set strip lanes
  } elseif {[regexp {^u_dispatcher\.} $name]} {
    set strip west
  } elseif {[regexp {^(u_result_egress|u_match_engine)\.} $name]} {
    set strip east
  } elseif {[regexp {^u_} $name]} {
    # The APB slave, bridge, control registers and BIST controller sit at the
    # north end of the west strip, so the thin north strip keeps only what the
    # north pins need.
    set strip west
  }
  dict set cells $inst [list [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] $strip]
}
for {set pass 0} {$pass < 30} {incr pass} {
  set changed 0
  dict for {inst cell} $cells {
    if {[lindex $cell 1] ne {}} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $cells $other_inst]} {
          set other_strip [lindex [dict get $cells $other_inst] 1]
          if {$other_strip ne {}} {
            dict incr votes $other_strip
          }
        }
      }
    }
    if {[dict size $votes] > 0} {
      set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
      dict set cells $inst [list [lindex $cell 0] [lindex $ranked 0]]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
set area [dict create west 0.0 lanes 0.0 east 0.0 north 0.0]
dict for {inst cell} $cells {
  lassign $cell cell_size strip
  if {$strip eq {}} {
    set strip north
  }
  dict set area $strip [expr {[dict get $area $strip] + $cell_size}]
}
# A released outline stays as it is: OUTLINE_CELL_AREAS gives the cell
# areas by strip (west, lanes, east, north) that sized it.
if {[info exists ::env(OUTLINE_CELL_AREAS)] && $::env(OUTLINE_CELL_AREAS) ne ""} {
  puts [format "OUTLINE: synthesis gives cells by strip west %.1f lanes %.1f east %.1f north %.1f" \
    [dict get $area west] [dict get $area lanes] [dict get $area east] [dict get $area north]]
  set area [dict create {*}[concat {*}[lmap strip {west lanes east north} value $::env(OUTLINE_CELL_AREAS) {list $strip $value}]]]
}
set cell_area [tcl::mathop::+ {*}[dict values $area]]

# MACRO SIZES
# Taken from the macros that the netlist holds, by their role in a lane.
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_([a-z_]+)\.u_macro$} [$inst getName] -> lane role]} {
    continue
  }
  set lanes [expr {max($lanes, $lane + 1)}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  switch $role {
    leaf_lo {
      set leaf_width $width
      set leaf_height $height
    }
    node {
      set north_row_height $height
    }
    class {
      set class_width $width
    }
  }
}

# OUTLINE
# Core area = macros + cells / utilization, with the die (core plus margin) at the aspect ratio.
set core_area [expr {$macro_area + $cell_area / $utilization}]
set grow [expr {2 * $margin * ($aspect - 1)}]
set core_height [expr {(-$grow + sqrt($grow * $grow + 4 * $aspect * $core_area)) / (2 * $aspect)}]

# The north row stands a little above the leaves. Each macro has M4 pins
# within 0.06 um of its bottom edge, and a wire to one of them breaks the M4
# spacing to the obstruction of a macro abutted below. The gap is six M4
# tracks, so the pins stay on tracks.
set macro_gap 0.288
set stack_height [expr {$leaf_height + $macro_gap + $north_row_height}]
set least_height [expr {$stack_height + $north_strip}]
if {$core_height < $least_height} {
  puts "OUTLINE: the macro stack sets the height; width over height falls below $aspect"
  set core_height $least_height
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_width [expr {$core_area / $core_height}]

set lane_width [expr {2 * $leaf_width + $channel}]

# The east strip needs the match-list column and a channel beside it, the west strip some rows.
set east_least [expr {$leaf_width + 6.0}]
set west_least 6.0
set strips [expr {$core_width - $lanes * $lane_width}]
if {$strips < $east_least + $west_least} {
  puts "OUTLINE: the lanes and strips set the width; utilization falls below $::env(STARTING_UTILIZATION)%"
  set strips [expr {$east_least + $west_least}]
  set core_width [expr {$lanes * $lane_width + $strips}]
}

# The strips get free area in the ratio of the cells that sit there.
set list_area [expr {2 * $leaf_width * $north_row_height}]
set strip_free [expr {$strips * $core_height - $list_area}]
set west_share [expr {[dict get $area west] / max(1e-9, [dict get $area west] + [dict get $area east])}]
set west_width [expr {$strip_free * $west_share / $core_height}]
set west_width [expr {min(max($west_width, $west_least), $strips - $east_least)}]
set west_width [expr {round($west_width / $site_width) * $site_width}]
if {[info exists ::env(OUTLINE_WEST_WIDTH)] && $::env(OUTLINE_WEST_WIDTH) ne ""} {
  set west_width $::env(OUTLINE_WEST_WIDTH)
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set east_width [expr {$core_width - $west_width - $lanes * $lane_width}]

# ROWS OF MACROS
# Leaves stand on the south row. What the north strip leaves goes south of them,
# where the leaf read pins and MATCH are.
set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
# With SPARE_STRIP = north the stack stands on the south edge and the height
# left over goes to the north strip instead.
set spare_strip [expr {[info exists ::env(SPARE_STRIP)] ? $::env(SPARE_STRIP) : "south"}]
set south_strip [expr {$core_height - $stack_height - $north_strip}]
if {$south_strip < 2.0 || $spare_strip eq "north"} {
  set south_strip 0.0
}
set leaf_y [expr {floor(($core_lly + $south_strip) / $macro_step + 1e-6) * $macro_step}]
if {$leaf_y < $core_lly} {
  set leaf_y [expr {$leaf_y + $macro_step}]
}
set north_y [expr {$leaf_y + $leaf_height + $macro_gap}]
set stack_top [expr {$north_y + $north_row_height}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]

# FLOORPLAN RECORD
# Later steps run in other sessions and read the same numbers. The flow
# sources its hooks inside a procedure, so the record declares them global.
set record [open $::env(OBJECTS_DIR)/floorplan_geometry.tcl w]
foreach name {lanes lane_width channel leaf_width class_width leaf_height north_row_height macro_gap core_llx core_lly core_urx
              core_ury west_width east_width leaf_y north_y stack_top south_strip die_width die_height spare_strip
              north_strip} {
  puts $record "global $name"
  puts $record [format "set %s %s" $name [set $name]]
}
close $record

puts [format "OUTLINE: cells %.1f um2 (%d flops as scan flops), macros %d of %.1f um2" $cell_area $flop_count $macro_count $macro_area]
puts [format "OUTLINE: cells by strip west %.1f lanes %.1f east %.1f north %.1f" \
  [dict get $area west] [dict get $area lanes] [dict get $area east] [dict get $area north]]
puts [format "OUTLINE: die %.3f x %.3f um (%.3f), core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "OUTLINE: utilization %.1f%% of the core outside macros" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts [format "OUTLINE: west strip %.3f, %d lanes of %.3f, east strip %.3f, south strip %.3f, north strip %.3f um" \
  $west_width $lanes $lane_width $east_width [expr {$leaf_y - $core_lly}] [expr {$core_ury - $stack_top}]]
