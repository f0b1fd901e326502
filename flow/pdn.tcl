source $::env(OBJECTS_DIR)/floorplan_geometry.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under M9 straps, which are the block's supply pins. The M9
# pitch is a quarter of a lane, so every lane sees the same straps: VDD and
# VSS each cross every macro, the class macro included, and each channel has
# both. M5 to M7 carry no straps, only the via stacks down to the rails and to
# the macros' M4 straps. Two cuts across each rail stack keep most tracks
# under the straps free for signals: six cuts overflowed the global routes
# beside the straps. A cut pitch of 0.1 um keeps every cut layer of a stack
# clear of its spacing rule (V6 wants 45 nm, V8 57 nm).
set vertical_width 1.2
set vertical_pitch [expr {$lane_width / 4}]
set vertical_spacing [expr {$vertical_pitch / 2 - $vertical_width}]
# A VDD strap 0.8 um inside the class macro's west edge puts the VSS strap
# half a pitch east over the same macro.
set class_vdd [expr {$lane_width - $class_width + 0.8 + $vertical_width / 2}]
set first_vdd [expr {fmod($west_width + $class_vdd, $vertical_pitch) - $vertical_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $vertical_width -spacing $vertical_spacing -pitch $vertical_pitch \
  -offset $first_vdd -starts_with POWER
# M8 straps across the whole core join the M9 straps of each net into a mesh,
# so that a strap fed at one point feeds its neighbours too. Each M8 strap
# runs midway between two rails and is narrow enough to clear the stacks on
# both, so every such place carries one, VDD and VSS in turn. A strap over a
# rail would block that rail's stacks.
set row_height 0.27
set mesh_width 0.096
set mesh_pitch [expr {2 * $row_height}]
set mesh_spacing [expr {$row_height - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {1.5 * $row_height}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' M4 straps reach the M9 straps that cross them through via
# stacks of six cuts, since each macro draws its current through a few
# stacks. The core grid stops at the macros, so each row of macros carries
# the M8 straps on in line with the core's, and the mesh runs unbroken
# across the lanes. Over the macros only every eleventh pair of straps goes
# on, since a strap there blocks the other net's stacks down to the macro
# straps, and at the core's density no macro would keep a stack of VDD.
set mesh_first [expr {$core_lly + 1.5 * $row_height}]
set macro_mesh_pitch [expr {22 * $row_height}]
set macro_mesh_spacing [expr {11 * $row_height - $mesh_width}]
set rows [dict create \
  leaf_row [list $leaf_y {.*u_leaf_(lo|hi)\.u_macro}] \
  north_row [list $north_y {.*u_(node|class)\.u_macro .*u_list_lo\.u_macro}] \
  list_row [list [expr {$north_y - $north_row_height - $macro_gap}] {.*u_list_hi\.u_macro}]]
dict for {name row} $rows {
  lassign $row row_y instances
  define_pdn_grid -name $name -macro -instances $instances -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer M8 -width $mesh_width -spacing $macro_mesh_spacing -pitch $macro_mesh_pitch \
    -offset [expr {fmod($mesh_first - $row_y + 100 * $macro_mesh_pitch, $macro_mesh_pitch)}] -starts_with POWER
  add_pdn_connect -grid $name -layers {M4 M9} -max_columns 6 -cut_pitch 0.1
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# BUILD
# A strap segment with a via at one end only is trimmed away, and in a
# channel or over a macro with one strap of its net that took the whole mesh
# between the strips. The grid is built untrimmed here, and the flow's own
# build that follows only takes it as it stands.
pdngen -skip_trim

# The grid builder leaves 40 nm between the M8 straps of two grids, at every
# macro edge, and a short piece of strap closes each such gap. Wider gaps are
# its cut-outs around the other net's vias and stay open.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set widest_gap [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE" ||
          [$box getDY] != round($mesh_width * [$block getDbUnitsPerMicron])} {
        continue
      }
      dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  set bridges [odb::dbSWire_create $net ROUTED]
  set closed 0
  dict for {key spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      if {$gap > 0 && $gap <= $widest_gap} {
        odb::dbSBox_create $bridges $m8 [lindex $left 1] [lindex $key 0] [lindex $right 0] [lindex $key 1] STRIPE
        incr closed
      }
    }
  }
  puts "GRID: $net_name M8 straps joined across $closed gaps"
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
