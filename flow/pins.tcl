source $::env(OBJECTS_DIR)/floorplan_geometry.tcl
set block [ord::get_db_block]

# Port names matching each pattern in turn, each bus in ascending bit order
proc ports {args} {
  set ordered {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ordered} {
        set index -1
        regexp {\[([0-9]+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Pins from low to high along an edge, evenly spaced over a span.
proc spread {names edge low high} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {($high - $low) / max(1, $count)}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    switch $edge {
      west {place_pin -pin_name $name -layer M4 -location [list 0 $along] -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list $die_width $along] -force_to_die_boundary}
      north {place_pin -pin_name $name -layer M5 -location [list $along $die_height] -force_to_die_boundary}
    }
    incr index
  }
}

# WEST EDGE: INGRESS
# The ingress registers fill the west strip, so the beat is spread over most of its height.
set ingress [ports s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tid* s_axis_tuser* s_axis_tkeep* s_axis_tdata*]
set span [expr {$core_ury - $core_lly}]
spread $ingress west [expr {$core_lly + 0.1 * $span}] [expr {$core_ury - 0.1 * $span}]

# EAST EDGE: EGRESS
# Match reports leave beside the match-list column in the north of the east
# strip, and the result links below it, where the result FIFOs sit.
set list_bottom [expr {$north_y - $north_row_height - $macro_gap}]
set match [ports m_match_valid m_match_ready m_match_data*]
spread $match east [expr {$list_bottom + 1.0}] [expr {$stack_top - 1.0}]
set results {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend results m_result_valid\[$lane\] m_result_ready\[$lane\]
  set width [expr {[llength [ports m_result_data*]] / $lanes}]
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    lappend results m_result_data\[$bit\]
  }
}
spread $results east [expr {$core_lly + 1.0}] [expr {$list_bottom - 1.0}]

# NORTH EDGE: APB, BIST, SCAN AND CLOCKS
# The APB and BIST ports stand over the west strip, whose north end holds the
# APB slave, the control registers and the BIST controller. Each scan chain
# covers one slice of the die from west to east, starting and ending at the
# north edge, so its two ports sit above the middle of its slice. The clocks,
# resets and scan controls take the middle of the edge, where the clock roots
# are placed.
global taken slot_count slot_pitch
set slot_pitch 0.384
set slot_count [expr {int(($core_urx - $core_llx) / $slot_pitch)}]
set taken {}
proc take_slot {wanted} {
  global taken slot_count
  for {set step 0} {$step < $slot_count} {incr step} {
    foreach slot [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$slot >= 0 && $slot < $slot_count && ![dict exists $taken $slot]} {
        dict set taken $slot 1
        return $slot
      }
    }
  }
  error "no free pin slot on the north edge"
}
proc north_pin {name slot} {
  global core_llx die_height slot_pitch
  place_pin -pin_name $name -layer M5 -location [list [expr {$core_llx + ($slot + 0.5) * $slot_pitch}] $die_height] \
    -force_to_die_boundary
}

set control [ports pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr \
               bist_start bist_done bist_pass]
set next 0
foreach name $control {
  set next [take_slot $next]
  north_pin $name $next
}

set chains $::env(SCAN_CHAIN_COUNT)
set slice [expr {($core_urx - $core_llx) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {int(($chain + 0.5) * $slice / $slot_pitch)}]
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] offset {-1 1} {
    north_pin $name [take_slot [expr {$middle + $offset}]]
  }
}

set roots [ports clk rst_n scan_en scan_mode]
set next [expr {$slot_count / 2 - [llength $roots] / 2}]
foreach name $roots {
  set next [take_slot $next]
  north_pin $name $next
}

# Every port has a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin place"
  }
}
