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
# the macros' M4 straps. Two cuts across each stack keep most tracks under the
# straps free for signals, and a cut pitch of 0.1 um keeps every cut layer of
# a stack clear of its spacing rule (V6 wants 45 nm, V8 57 nm).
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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.1

# MACRO GRID
# The macros' M4 straps reach the M9 straps that cross them through via
# stacks, and M8 straps over the macros join the M9 straps into a mesh. An M8
# strap blocks the stacks beneath it, so the M8 straps are kept narrow. Over
# the rails they would cut the stacks to M9, so they stay over the macros.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M8 -width 0.544 -spacing [expr {10.8 / 2 - 0.544}] -pitch 10.8 -offset 2.7 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.1
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
