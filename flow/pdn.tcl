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

# MESH OVER THE MACROS
# Each macro draws its current through the M9 straps that cross it, and a
# strap that no bump covers must be fed sideways on M8. Every place of the
# core mesh whose strap clears the other net's stacks over a macro carries a
# strap across it, joined to the core's straps at its edges and to the M9
# straps of its net where no stack stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set half_width [expr {round($mesh_width * $dbu / 2)}]
set clear [expr {round(0.05 * $dbu)}]
set min_step [expr {round(0.045 * $dbu)}]

# M8 shapes and V8 cuts of both nets, vias by their extent
set shapes [dict create VDD {} VSS {}]
set cuts {}
set straps9 [dict create VDD {} VSS {}]
set template {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom eq "M8" || $top eq "M8"} {
          dict lappend shapes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$bottom eq "M8"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$template eq {} && $net_name eq "VDD" && [$box getDY] <= 2 * $half_width + 10} {
            set template $box
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        dict lappend shapes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m9 && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend straps9 $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$template eq {}} {
  error "the core grid has no M8 to M9 via to copy"
}
set template_via [$template getBlockVia]
if {$template_via eq "NULL"} { set template_via [$template getTechVia] }
lassign [$template getViaXY] template_x template_y
set template_dx [expr {$template_x - ([$template xMin] + [$template xMax]) / 2}]
set template_dy [expr {$template_y - ([$template yMin] + [$template yMax]) / 2}]

proc gap {low high box} {
  return [expr {max([lindex $box 1] - $high, $low - [lindex $box 3])}]
}

set added [dict create VDD 0 VSS 0]
set vias [dict create VDD 0 VSS 0]
set wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set pitch [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]; set x1 [$bbox xMax]; set y0 [$bbox yMin]; set y1 [$bbox yMax]
  set first [expr {int(ceil(($y0 + $half_width - $core_lly * $dbu - 1.5 * $pitch) / double($pitch)))}]
  for {set k $first} {$core_lly * $dbu + (1.5 + $k) * $pitch + $half_width <= $y1} {incr k} {
    set y [expr {round($core_lly * $dbu + (1.5 + $k) * $pitch)}]
    set net_name [expr {$k % 2 == 0 ? "VDD" : "VSS"}]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set low [expr {$y - $half_width}]
    set high [expr {$y + $half_width}]
    set ok 1
    foreach box [dict get $shapes $other] {
      if {[lindex $box 2] <= $x0 || [lindex $box 0] >= $x1} { continue }
      if {[gap $low $high $box] < $clear} { set ok 0; break }
    }
    if {!$ok} { continue }
    # A shape of the same net that the strap overlaps must leave no step
    # shorter than the M8 minimum step in their outline.
    set exists 0
    foreach box [dict get $shapes $net_name] {
      if {[lindex $box 2] <= $x0 || [lindex $box 0] >= $x1} { continue }
      set g [gap $low $high $box]
      if {$g >= 0 && $g < $clear} { set ok 0; break }
      if {$g < 0} {
        foreach step [list [expr {abs([lindex $box 1] - $low)}] [expr {abs([lindex $box 3] - $high)}] \
                        [expr {max(0, $x0 - [lindex $box 0])}] [expr {max(0, [lindex $box 2] - $x1)}]] {
          if {$step > 0 && $step < $min_step} { set ok 0 }
        }
        if {!$ok} { break }
      }
      if {[lindex $box 1] == $low && [lindex $box 3] == $high && [lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} { set exists 1 }
    }
    if {!$ok || $exists} { continue }
    odb::dbSBox_create [dict get $wires $net_name] $m8 $x0 $low $x1 $high STRIPE
    dict incr added $net_name
    foreach strap [dict get $straps9 $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy0 > $low || $sy1 < $high} { continue }
      set cx [expr {($sx0 + $sx1) / 2}]
      set free 1
      foreach cut $cuts {
        if {[lindex $cut 2] + $clear <= $sx0 || [lindex $cut 0] - $clear >= $sx1} { continue }
        if {[gap $low $high $cut] < 2 * $clear} { set free 0; break }
      }
      if {$free} {
        odb::dbSBox_create [dict get $wires $net_name] $template_via [expr {$cx + $template_dx}] [expr {$y + $template_dy}] STRIPE
        lappend cuts [list $sx0 $low $sx1 $high]
        dict incr vias $net_name
      }
    }
  }
}
puts "GRID: M8 straps added over the macros: VDD [dict get $added VDD], VSS [dict get $added VSS];\
  vias to M9: VDD [dict get $vias VDD], VSS [dict get $vias VSS]"

# The grid builder leaves 40 nm between the M8 straps of two grids, at every
# macro edge, and a short piece of strap closes each such gap. Wider gaps are
# its cut-outs around the other net's vias and stay open.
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

# WHOLE M9 STRAPS
# Between the match-list column and the east core edge at four lanes the grid
# builder draws a strap in pieces: 1.16 um squares 2.16 um apart, with 40 nm
# slivers over the stacks at the strap's east edge, and none south of the
# column. The pieces are supply pins, and a parent's grid reached few of
# them. Each such group of pieces becomes one strap over the core's height,
# as wide as the group, joined to every M8 strap of its net that crosses it
# where no via stands. A grid without pieces is left as it is.
set tall {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getWireShapeType] eq "STRIPE" &&
          [$box getDY] > 0.9 * ($core_ury - $core_lly) * $dbu} {
        lappend tall [list [$box yMin] [$box yMax]]
      }
    }
  }
}
if {[llength $tall] == 0} {
  error "the core grid has no M9 strap over the core's height"
}
set strap_y0 [tcl::mathfunc::max {*}[lmap span $tall {lindex $span 0}]]
set strap_y1 [tcl::mathfunc::min {*}[lmap span $tall {lindex $span 1}]]
set join_gap [expr {round(0.1 * $dbu)}]
set v8_clear [expr {round(0.1 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pieces {}
  set m8_straps {}
  set v8 {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] eq "M8"} {
          lappend v8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $m9 && [$box getDY] < 0.9 * ($core_ury - $core_lly) * $dbu} {
        lappend pieces $box
      } elseif {[$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "STRIPE"} {
        lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pieces] == 0} {
    continue
  }
  # groups of pieces that overlap or nearly touch in x
  set groups {}
  foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pieces] {
    if {[llength $groups] > 0 && [$box xMin] <= [lindex $groups end 1] + $join_gap} {
      lset groups end 1 [expr {max([lindex $groups end 1], [$box xMax])}]
    } else {
      lappend groups [list [$box xMin] [$box xMax]]
    }
  }
  set wire [[lindex $pieces 0] getSWire]
  foreach box $pieces {
    odb::dbSBox_destroy $box
  }
  set joined 0
  foreach group $groups {
    lassign $group x0 x1
    odb::dbSBox_create $wire $m9 $x0 $strap_y0 $x1 $strap_y1 STRIPE
    set cx [expr {($x0 + $x1) / 2}]
    foreach strap $m8_straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 > $x0 || $sx1 < $x1 || $sy1 - $sy0 != 2 * $half_width} { continue }
      set free 1
      foreach cut $v8 {
        if {[lindex $cut 2] <= $x0 || [lindex $cut 0] >= $x1} { continue }
        if {[lindex $cut 1] < $sy1 + $v8_clear && [lindex $cut 3] > $sy0 - $v8_clear} { set free 0; break }
      }
      if {$free} {
        odb::dbSBox_create $wire $template_via [expr {$cx + $template_dx}] [expr {($sy0 + $sy1) / 2 + $template_dy}] STRIPE
        lappend v8 [list $x0 $sy0 $x1 $sy1]
        incr joined
      }
    }
  }
  # the net's pin takes the whole straps in place of the pieces
  set bterm [$block findBTerm $net_name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set inside 0
      foreach group $groups {
        if {$layer eq $m9 && [$box xMin] >= [lindex $group 0] && [$box xMax] <= [lindex $group 1]} { set inside 1 }
      }
      if {!$inside} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach group $groups {
    lappend boxes [list $m9 [lindex $group 0] $strap_y0 [lindex $group 1] $strap_y1]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
  puts "GRID: $net_name M9 pieces joined: [llength $pieces] pieces into [llength $groups] straps, $joined vias to M8"
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
