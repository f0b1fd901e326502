set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# ROWS AND TAPS
# The halo keeps the rows off the macro edges, where the pin escapes and the
# hold buffers of the macro inputs go.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# NARROW ROWS
# Row pieces in the lane channels are narrower than the tap step, and the tap
# placer can leave them without a tap. Any piece still without one gets one at
# both ends.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        incr inside
      }
    }
  }
  if {$inside > 0} {
    continue
  }
  set tap_width [$tap_master getWidth]
  set site_width [[$row getSite] getWidth]
  foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master "TAP_[$row getName]_$x"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "TAPS: $added taps added in rows that had none"
