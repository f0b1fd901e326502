# RAIL STACKS UNDER JOINED STRAPS
# The grid builder puts via stacks from the M2 rails up to M9 only under the
# strap pieces that it draws, and the grid script joins such pieces into one
# strap over the core's height (four lanes: the VSS strap east of the
# match-list column, drawn in pieces from y = 60.5 to 145.8 um). Rails under
# the rest of that strap had no stack, and the south-east corner drew its
# current from the strap 10 um west along M1 and M2.
#
# Here each rail that runs under the whole width of an M9 strap of its net
# and has no stack gets a copy of that strap's fullest stack (its cuts and
# pads on every layer), where the copy's pads stay within the strap's ends.
# Rails of one net repeat at twice the row height, as do the M8 straps
# between them, so each copy has the neighbours of the original, and its
# M8 to M9 cuts stand as far from the M8 straps' own as the builder's do.
#
# This runs ahead of global routing rather than in the grid script: the
# detailed placement's improvement step reads the supply shapes, and with
# the copies in place from the floorplan on it moved 33,522 cells by a
# median of 0.16 um, after which the tree builder made 888 clock buffers in
# place of 644. Copied here, behind the tree, they leave the layout of the
# tree step as it was.

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc copy_rail_stacks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set total 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set rails {}
    set shapes {}
    set wire {}
    foreach net_wire [$net getSWires] {
      foreach box [$net_wire getWires] {
        if {[$box isVia]} {
          lappend shapes $box
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9" && [$box getWireShapeType] eq "STRIPE" && [$box getDY] > 0.9 * [$core dy]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$wire eq {}} { set wire $net_wire }
        } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [lindex [box_centre $box] 1]]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          lappend shapes $box
        }
      }
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      # vias and pads under the strap, and the rails that have a stack
      set under {}
      set stacked {}
      foreach box $shapes {
        lassign [box_centre $box] cx cy
        if {$cx < $x0 || $cx > $x1} { continue }
        lappend under $box
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {[[$via getBottomLayer] getName] eq "M2"} {
            lappend stacked [lindex [$box getViaXY] 1]
          }
        }
      }
      set bare {}
      foreach rail $rails {
        lassign $rail rx0 rx1 ry
        if {$rx0 <= $x0 && $rx1 >= $x1 && $ry >= $y0 && $ry <= $y1 && [lsearch -exact -integer $stacked $ry] < 0} {
          lappend bare $ry
        }
      }
      if {[llength $bare] == 0} { continue }
      if {[llength $stacked] == 0} {
        error "the $net_name strap at x [expr {($x0 + $x1) / 2.0 / $dbu}] has rails without a stack and no stack to copy"
      }
      # the fullest stack, the southmost of those, as shapes relative to its rail
      set half_pitch [expr {round(0.048 * $dbu)}]
      set stack {}
      set stack_y {}
      foreach y [lsort -integer -unique $stacked] {
        set copy {}
        foreach box $under {
          if {abs([lindex [box_centre $box] 1] - $y) > $half_pitch} { continue }
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] vx vy
            lappend copy [list via $via $vx [expr {$vy - $y}] [expr {[$box yMin] - $vy}] [expr {[$box yMax] - $vy}]]
          } else {
            lappend copy [list fill [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $y}] [$box xMax] [expr {[$box yMax] - $y}]]
          }
        }
        if {[llength $copy] > [llength $stack]} {
          set stack $copy
          set stack_y $y
        }
      }
      set low 0
      set high 0
      foreach shape $stack {
        if {[lindex $shape 0] eq "via"} {
          set low [expr {min($low, [lindex $shape 3] + [lindex $shape 4])}]
          set high [expr {max($high, [lindex $shape 3] + [lindex $shape 5])}]
        } else {
          set low [expr {min($low, [lindex $shape 3])}]
          set high [expr {max($high, [lindex $shape 5])}]
        }
      }
      set copies 0
      set skipped 0
      foreach y [lsort -integer -unique $bare] {
        if {$y + $low < $y0 || $y + $high > $y1} {
          incr skipped
          continue
        }
        if {($y - $stack_y) % round(0.54 * $dbu) != 0} {
          error "the $net_name rail at y [expr {$y / double($dbu)}] lies off the pattern of the stack at y [expr {$stack_y / double($dbu)}]"
        }
        foreach shape $stack {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via vx dy
            odb::dbSBox_create $wire $via $vx [expr {$y + $dy}] STRIPE
          } else {
            lassign $shape kind layer fx0 fy0 fx1 fy1
            odb::dbSBox_create $wire $layer $fx0 [expr {$y + $fy0}] $fx1 [expr {$y + $fy1}] DRCFILL
          }
        }
        incr copies
      }
      puts "GRID: $net_name strap at x [format %.3f [expr {($x0 + $x1) / 2.0 / $dbu}]]: [llength $stack] shapes of the\
        stack at y [format %.3f [expr {$stack_y / double($dbu)}]] copied onto $copies rails without one\
        ($skipped too near the strap's end)"
      incr total $copies
    }
  }
  return $total
}
