set_thread_count $::env(HANDOFF_THREADS)
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs
read_lef $::env(HANDOFF_DIR)/lorca_dfa.lef
set parent_dir $::env(HANDOFF_PARENT)
set master [[ord::get_db] findMaster lorca_dfa]
if {$master eq "NULL"} {
  error "no macro lorca_dfa in the abstract"
}

# BLOCK AS A BLACK BOX
# Only the port declarations of the block's netlist are read, and each port the
# trial connects must be a pin of the abstract with the same direction.
set ports [dict create]
set file [open $::env(HANDOFF_DIR)/lorca_dfa.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    dict set ports $name [list $direction $msb $lsb]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {[dict size $ports] == 0} {
  error "no port declarations in $::env(HANDOFF_DIR)/lorca_dfa.v"
}

# TRIAL PINS
# A few signal pins of each interface, on both instances. Each block input is
# driven by a stand-in flop, and each block output loads one.
set trial {
  west  clk  s_axis_tdata[0]    west  clk  s_axis_tkeep[7]    west  clk  s_axis_tvalid
  west  clk  s_axis_tlast       west  clk  s_axis_tready
  east  clk  m_result_data[0]   east  clk  m_result_valid[0]  east  clk  m_result_ready[0]
  east  clk  m_match_data[142]  east  clk  m_match_valid      east  clk  m_match_ready
  north pclk apb_psel           north pclk apb_paddr[0]       north pclk apb_pwdata[31]
  north pclk apb_prdata[0]      north pclk apb_pready
  north clk  scan_in[0]         north clk  scan_out[0]        north clk  scan_in[11]
  north clk  scan_out[11]       north clk  scan_en
}
set faults {}
foreach {edge clock pin} $trial {
  regexp {^(\w+)(?:\[(\d+)\])?$} $pin -> port bit
  set mterm [$master findMTerm $pin]
  if {![dict exists $ports $port]} {
    lappend faults "pin $pin is no port of the block's netlist"
  } elseif {$mterm eq "NULL"} {
    lappend faults "pin $pin is missing from the abstract"
  } elseif {[string tolower [$mterm getIoType]] ne [lindex [dict get $ports $port] 0]} {
    lappend faults "pin $pin is [$mterm getIoType] in the abstract, [lindex [dict get $ports $port] 0] in the netlist"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "  FAIL  $fault"
  }
  error "the trial pins do not match the block's views"
}

# PARENT NETLIST
# The engine row: a parser stage west of two blocks side by side and a policy
# stage east of them, both feeding or taking every block, and the APB and scan
# stand-ins in the channel above each block. Every stand-in is one flop, so
# that each trial pin is one net between a flop and the block.
set flop_cell DFFHQNx1_ASAP7_75t_R
set blocks {u_dfa0 u_dfa1}
set stage_of {west u_parser east u_policy north u_north}
proc net_name {block pin} {
  return "[string range $block 2 end]_[string map {[ _ ] {}} $pin]"
}
set verilog [open $parent_dir/engine_row.v w]
puts $verilog "module engine_row (clk, pclk);"
puts $verilog "  input clk;"
puts $verilog "  input pclk;"
foreach block $blocks {
  set connections {}
  dict for {port entry} $ports {
    lassign $entry direction msb lsb
    if {$port in {clk pclk}} {
      lappend connections ".$port\($port\)"
      continue
    }
    set wire [net_name $block $port]
    puts $verilog [expr {$msb eq "" ? "  wire $wire;" : "  wire \[$msb:$lsb\] $wire;"}]
    lappend connections ".$port\($wire\)"
  }
  puts $verilog "  lorca_dfa $block ([join $connections {, }]);"
}
set stand_ins {}
foreach block $blocks {
  foreach {edge clock pin} $trial {
    regexp {^(\w+)(?:\[(\d+)\])?$} $pin -> port bit
    set net [expr {$bit eq "" ? [net_name $block $port] : "[net_name $block $port]\[$bit\]"}]
    set flop "[dict get $stage_of $edge]_[net_name $block $pin]"
    if {[lindex [dict get $ports $port] 0] eq "input"} {
      puts $verilog "  $flop_cell $flop (.CLK($clock), .D($net), .QN($net));"
    } else {
      puts $verilog "  $flop_cell $flop (.CLK($clock), .D($net), .QN());"
    }
    lappend stand_ins [list $flop $block $edge $pin]
  }
}
puts $verilog "endmodule"
close $verilog
read_verilog $parent_dir/engine_row.v
link_design engine_row

# FLOORPLAN
# Block origins sit on a 4.32 um grid, a common multiple of the M4 and M5
# track pitches and the site width, so the block's pins stay on the parent's
# tracks. The core is inset from the die, so that the grid's straps end
# inside it. The north channel holds the stand-ins of the north pins.
set grid 4.32
set margin 2.16
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set stage_width 21.6
set gap 19.872
set channel_height 10.8
set first [expr {ceil(($margin + $stage_width) / $grid) * $grid}]
set origins [list $first [expr {ceil(($first + $block_width + $gap) / $grid) * $grid}]]
set die_width [expr {ceil(([lindex $origins 1] + $block_width + $stage_width + $margin) / $grid) * $grid}]
set die_height [expr {$margin + $block_height + $channel_height + $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block_db [ord::get_db_block]
foreach block $blocks origin $origins {
  set inst [$block_db findInst $block]
  $inst setLocation [ord::microns_to_dbu $origin] [ord::microns_to_dbu $margin]
  $inst setPlacementStatus FIRM
}
cut_rows
foreach port {clk pclk} offset {-1.2 1.2} {
  set x [expr {0.012 + round(($die_width / 2 + $offset - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer M5 -location [list $x $die_height]
}
puts [format "PARENT: die %.2f x %.2f um, blocks at x = %.2f and %.2f um, %.2f um apart, channel %.2f um above them" \
  $die_width $die_height {*}$origins [expr {[lindex $origins 1] - [lindex $origins 0] - $block_width}] $channel_height]

# STAND-INS
# Each flop starts beside its pin, the parser's and policy's flops of the far
# block at the north end of their stage, and is then legalized.
foreach entry $stand_ins {
  lassign $entry flop block edge pin
  set origin [lindex $origins [lsearch $blocks $block]]
  set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
  set pin_x [expr {$origin + [ord::dbu_to_microns [$box xMin]]}]
  set pin_y [expr {$margin + [ord::dbu_to_microns [$box yMin]]}]
  switch $edge {
    west {
      set location [expr {$block eq "u_dfa0" ? [list [expr {$origin - 4}] $pin_y] : \
        [list [expr {$margin + 2}] [expr {$margin + $block_height - 6}]]}]
    }
    east {
      set location [expr {$block eq "u_dfa1" ? [list [expr {$origin + $block_width + 3}] $pin_y] : \
        [list [expr {$die_width - $margin - 6}] [expr {$margin + $block_height - 6}]]}]
    }
    north {
      set location [list $pin_x [expr {$margin + $block_height + 2}]]
    }
  }
  set inst [$block_db findInst $flop]
  $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# SUPPLY GRID
# The blocks take their supply on their M9 pins. The parent runs Pad straps
# across the row, joined by V9 to every M9 strap of a block that they cross,
# and M9 straps of its own in the stages and the gap, which carry the supply
# down to the stand-ins' rails.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name parent -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid parent -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid parent -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid parent -layer M9 -width 1.2 -spacing 3.12 -pitch 8.64 -starts_with POWER
add_pdn_stripe -grid parent -layer Pad -width 2.4 -spacing 2.4 -pitch 21.6 -offset 4.32 -starts_with POWER
add_pdn_connect -grid parent -layers {M1 M2}
add_pdn_connect -grid parent -layers {M2 M9} -max_columns 2 -cut_pitch 0.1
add_pdn_connect -grid parent -layers {M9 Pad}
define_pdn_grid -name blocks -macro -instances {u_dfa0 u_dfa1} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid blocks -layer Pad -width 2.4 -spacing 2.4 -pitch 21.6 -offset 4.32 -starts_with POWER
add_pdn_connect -grid blocks -layers {M9 Pad}
pdngen -skip_trim

# The grid builder stops each grid's Pad straps one spacing short of a block's
# outline, and a piece of strap closes each such gap.
set dbu [$block_db getDbUnitsPerMicron]
set pad [[ord::get_db_tech] findLayer Pad]
foreach net_name {VDD VSS} {
  set net [$block_db findNet $net_name]
  set rows [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pad} {
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bridges [odb::dbSWire_create $net ROUTED]
  dict for {key spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      if {$gap > 0 && $gap <= 3 * $dbu} {
        odb::dbSBox_create $bridges $pad [lindex $left 1] [lindex $key 0] [lindex $right 0] [lindex $key 1] STRIPE
      }
    }
  }
}
set grid_faults 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals -error_file $parent_dir/grid_$net_name.rpt}]} {
    incr grid_faults
  }
}

# ROUTES
# Global routing goes on past congestion, so that a pin that cannot be
# reached shows as an open net below rather than as a stop.
set_routing_layers -signal M2-M7
global_route -allow_congestion
detailed_route -output_drc $parent_dir/drc.rpt
write_db $parent_dir/engine_row.odb
write_def $parent_dir/engine_row.def

# OPEN PINS
# The wire shapes of a net, its via layers and its pins are joined where
# they touch on one layer. Every pin must end in the part of the first one.
proc find {parents item} {
  upvar $parents parent
  while {$parent($item) != $item} {
    set item $parent($item)
  }
  return $item
}

proc open_pins {net} {
  set shapes {}
  set owners {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set count 0
    while {[$iterator next $shape]} {
      incr count
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          lappend owners "via$count"
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend owners "wire$count"
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pins $pin
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend owners $pin
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend owners [$bterm getName]
      }
    }
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set first [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set owner [lindex $owners $i]
    if {[dict exists $first $owner]} {
      set parent([find parent $i]) [find parent [dict get $first $owner]]
    } else {
      dict set first $owner $i
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other u0 v0 u1 v1
      if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        set parent([find parent $i]) [find parent $j]
      }
    }
  }
  set root [find parent [dict get $first [lindex $pins 0]]]
  return [lmap pin [lrange $pins 1 end] {expr {[find parent [dict get $first $pin]] == $root ? [continue] : $pin}}]
}

# A wire that reaches a pin only across the block's obstructions does not
# count: every shape of a net must stay outside the blocks but for the depth
# of their pins at the edge.
proc across_blocks {net} {
  global block_db blocks
  set depth [ord::microns_to_dbu 0.2]
  set count 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    foreach block $blocks {
      set box [[$block_db findInst $block] getBBox]
      if {[$shape xMax] > [$box xMin] + $depth && [$shape xMin] < [$box xMax] - $depth &&
          [$shape yMax] > [$box yMin] + $depth && [$shape yMin] < [$box yMax] - $depth} {
        incr count
      }
    }
  }
  return $count
}

# PINS REACHED
set unreached 0
foreach entry $stand_ins {
  lassign $entry flop block edge pin
  set net [[[$block_db findInst $flop] findITerm D] getNet]
  set open [open_pins $net]
  set across [across_blocks $net]
  if {[llength $open]} {
    incr unreached
    puts "PARENT PIN $block/$pin ($edge): UNREACHED, open: [join $open {, }]"
  } elseif {$across} {
    incr unreached
    puts "PARENT PIN $block/$pin ($edge): UNREACHED, wired across the block's obstructions ($across shapes)"
  } else {
    puts "PARENT PIN $block/$pin ($edge): routed"
  }
}
foreach clock {clk pclk} {
  set open [open_pins [$block_db findNet $clock]]
  if {[llength $open] || [across_blocks [$block_db findNet $clock]]} {
    incr unreached
    puts "PARENT PIN $clock: UNREACHED, open: [join $open {, }], or wired across a block"
  } else {
    puts "PARENT PIN $clock: routed to both blocks and [expr {[llength [[$block_db findNet $clock] getITerms]] - 2}] stand-ins"
  }
}

# SUPPLY STRAPS REACHED
# Every M9 strap of each block must take at least one via from the parent's
# Pad straps, since the block's supply analysis feeds every strap.
set v9 [[ord::get_db_tech] findLayer V9]
foreach block $blocks {
  set inst [$block_db findInst $block]
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    set cuts {}
    foreach wire [[$block_db findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M9"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set straps 0
    set reached 0
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        incr straps
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          if {$x0 >= [$rect xMin] && $x1 <= [$rect xMax] && $y0 >= [$rect yMin] && $y1 <= [$rect yMax]} {
            incr reached
            break
          }
        }
      }
    }
    puts "PARENT SUPPLY $block/$net_name: $reached of $straps M9 straps joined to the Pad straps"
    if {$reached < $straps} {
      incr unreached [expr {$straps - $reached}]
    }
  }
}

if {$grid_faults} {
  puts "PARENT SUPPLY: the grid falls apart on $grid_faults nets"
  incr unreached $grid_faults
}

# VIOLATIONS LEFT
set violations [dict create]
set file [open $parent_dir/drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    dict incr violations $type
  }
}
close $file
set total [tcl::mathop::+ 0 {*}[dict values $violations]]
puts "PARENT VIOLATIONS: $total left[expr {$total ? " ([join [lmap {type count} $violations {list $count $type}] {, }])" : ""}]"

if {$unreached} {
  puts "PARENT ROUTE FAIL: $unreached pins or straps not reached"
  exit 1
}
puts "PARENT ROUTE PASS: [llength $stand_ins] signal pins, both clocks and every supply strap reached"
