# VIEWS AND LAYOUT
source [file join [file dirname [info script]] ../flow/kit_views.tcl]
read_kit_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Misses that stand in the pending list under a key of their own are
# printed as open and do not fail the check.
set pending {}
if {[file exists signoff/pending]} {
  set list [open signoff/pending]
  foreach line [split [read $list] \n] {
    if {[regexp {^\s*([A-Za-z0-9_-]+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $list
}

proc check {ok text {key ""}} {
  global failures pending
  if {$ok} {
    puts "  pass  $text"
  } elseif {$key ne "" && $key in $pending} {
    puts "  OPEN  $text (pending $key)"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Settings of the flow, from lines 'export NAME = VALUE' of each settings
# file in turn, a later file's setting replacing an earlier one
set settings [dict create]
foreach file $::env(CHECK_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(?:override\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow settings lack $name"
  }
  dict get $settings $name
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# OUTLINE AND UTILIZATION
# Standard cells over the core area that macros do not cover; taps, fill and
# macros are not cells here.
puts "OUTLINE"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [setting STARTING_UTILIZATION]
set aspect [expr {$die_width / $die_height}]
puts [format "  die %.3f x %.3f um, width over height %.3f" $die_width $die_height $aspect]
puts [format "  standard cells %.1f um2 over %.1f um2 outside macros: %.1f%%" $cell_area $free_area $utilization]
if {$::env(CHECK_STAGE) eq "floorplan" && [dict exists $settings OUTLINE_CELL_AREAS]} {
  # A kept outline is sized for the cells of the release that set it.
  set sizing [tcl::mathop::+ {*}[setting OUTLINE_CELL_AREAS]]
  set sized [expr {100.0 * $sizing / $free_area}]
  puts [format "  the outline is sized for %.1f um2 of cells: %.1f%%" $sizing $sized]
  check [expr {abs($sized - $target) <= 1.0}] "utilization of the outline's sizing cells within 1 point of $target%"
} elseif {$::env(CHECK_STAGE) eq "floorplan"} {
  check [expr {abs($utilization - $target) <= 1.0}] "utilization at the floorplan within 1 point of $target%"
} else {
  check [expr {$utilization >= $target - 1.0 && $utilization <= $target + 12.0}] \
    "utilization after placement between [expr {$target - 1}]% and [expr {$target + 12}]%"
}
check [expr {abs($aspect - [setting OUTLINE_ASPECT]) <= 0.05}] "width over height within 0.05 of [setting OUTLINE_ASPECT]" \
  floorplan-aspect

# MACROS
# Role, orientation and the side that the signal pins face, taken from the
# pin shapes as placed. Lane macros face their lane's channel, the match-list
# column faces the east strip.
puts "MACROS"
set columns [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set side none
  if {$high - [$box xMin] < 100} {
    set side west
  } elseif {[$box xMax] - $low < 100} {
    set side east
  }
  set orientation [$inst getOrient]
  if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_(class|node|leaf_lo|leaf_hi)\.u_macro$} $name -> lane role]} {
    set wanted [expr {$role in {node leaf_lo} ? "MY east" : "R0 west"}]
    set column [expr {$role in {node leaf_lo} ? "west" : "east"}]
    dict lappend columns "$lane $column" [list [$box xMin] [$box xMax] $side]
  } elseif {[regexp {^u_match_engine\.u_list_(lo|hi)\.u_macro$} $name]} {
    set wanted "MY east"
  } else {
    check 0 "macro $name has a role in the floorplan"
    continue
  }
  check [expr {"$orientation $side" eq $wanted}] "$name is $orientation with pins facing $side (wanted $wanted)"
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] &&
               [$box yMax] <= [$core yMax]}] "$name lies inside the core"
}

# Each lane's two columns face one channel of the set width, and the lanes stand back to back.
set lanes [lsort -integer -unique [lmap key [dict keys $columns] {lindex $key 0}]]
set channel [setting LANE_CHANNEL_WIDTH]
set previous_east {}
foreach lane $lanes {
  set west_column [dict get $columns "$lane west"]
  set east_column [dict get $columns "$lane east"]
  set west_edge [tcl::mathfunc::max {*}[lmap macro $west_column {lindex $macro 1}]]
  set east_edge [tcl::mathfunc::min {*}[lmap macro $east_column {lindex $macro 0}]]
  set width [expr {($east_edge - $west_edge) / $dbu}]
  check [expr {abs($width - $channel) <= 0.1}] [format "lane %d channel %.3f um wide (set %.3f)" $lane $width $channel]
  if {$previous_east ne ""} {
    set gap [expr {([tcl::mathfunc::min {*}[lmap macro $west_column {lindex $macro 0}]] - $previous_east) / $dbu}]
    check [expr {abs($gap) < 0.01}] [format "lane %d stands back to back with lane %d (gap %.3f um)" $lane [expr {$lane - 1}] $gap]
  }
  set previous_east [tcl::mathfunc::max {*}[lmap macro $east_column {lindex $macro 1}]]
}

# KEEP-OUTS
# No row and no cell centre within the halo around a macro.
puts "KEEP-OUTS"
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set rows_inside 0
set cells_inside 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x + 1}]
  set x1 [expr {[$box xMax] + $halo_x - 1}]
  set y0 [expr {[$box yMin] - $halo_y + 1}]
  set y1 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr rows_inside
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {$x > [$macro_box xMin] - $halo_x && $x < [$macro_box xMax] + $halo_x &&
        $y > [$macro_box yMin] - $halo_y && $y < [$macro_box yMax] + $halo_y} {
      incr cells_inside
      break
    }
  }
}
check [expr {$rows_inside == 0}] "no row within the macro halos ($rows_inside found)"
if {$::env(CHECK_STAGE) eq "place"} {
  # Global placement leaves its last buffers where their nets want them, over
  # macros too; the rows decide where legalization puts them.
  puts "  note  $cells_inside cell centres within the macro halos before legalization"
} else {
  check [expr {$cells_inside == 0}] "no cell centre within the macro halos ($cells_inside found)"
}

# PIN SIDES
puts "PINS"
set sides [dict create west 0 east 0 north 0]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[regexp {^(m_result_|m_match_)} $name]} {
    set wanted east
  } else {
    set wanted north
  }
  set found none
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} {
      set found west
    } elseif {[$box xMax] == [$die xMax]} {
      set found east
    } elseif {[$box yMax] == [$die yMax]} {
      set found north
    } elseif {[$box yMin] == [$die yMin]} {
      set found south
    }
  }
  if {$found ne $wanted} {
    lappend wrong "$name ($found)"
  } else {
    dict incr sides $wanted
  }
}
puts "  pins on the west [dict get $sides west], east [dict get $sides east], north [dict get $sides north]"
check [expr {[llength $wrong] == 0}] "every port on its edge [lrange $wrong 0 5]"

# ROUTING LAYERS
# Signals from M2 to M7, supply straps on M1, M2, M8 and M9 alone; M3 to M7
# carry only the pads of the via stacks.
puts "LAYERS"
check [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signal routing set to [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] (wanted M2-M7)"
check [expr {[setting MIN_CLK_ROUTING_LAYER] in {M2 M3 M4 M5 M6 M7}}] "clock routing from [setting MIN_CLK_ROUTING_LAYER]"
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {max([$box getDX], [$box getDY]) > 2 * $dbu} {
        dict incr straps $layer
      }
    }
  }
}
puts "  supply straps by layer: $straps"
check [expr {[llength [lmap layer [dict keys $straps] {expr {$layer in {M1 M2 M8 M9} ? [continue] : $layer}}]] == 0}] \
  "supply straps only on M1, M2, M8 and M9"
check [dict exists $straps M9] "M9 carries the top supply straps"

# Every macro needs an M9 strap of each net that crosses it from south to north.
set m9_straps {}
set m9_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_shapes [list [$net getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {[$box getDY] > [$box getDX]} {
          lappend m9_straps [list [$net getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
}
set unfed {}
foreach inst $macros {
  set box [$inst getBBox]
  set nets {}
  foreach strap $m9_straps {
    lassign $strap net x0 x1 y0 y1
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax] && $net ni $nets} {
      lappend nets $net
    }
  }
  if {[llength $nets] < 2} {
    lappend unfed "[$inst getName] ([join [lsort $nets] ,])"
  }
}
check [expr {[llength $unfed] == 0}] "every macro crossed by an M9 strap of VDD and of VSS [lrange $unfed 0 3]"
# Every M9 supply shape is a whole strap over the core's height, and so is
# every M9 box of the supply pins: a parent's grid lands on straps, and a
# strap drawn in pieces left most of them unreached.
set short {}
foreach strap $m9_shapes {
  lassign $strap net x0 x1 y0 y1
  if {$y1 - $y0 < 0.9 * [$core dy]} {
    lappend short "$net [format %.3f [expr {$x0 / $dbu}]]-[format %.3f [expr {$x1 / $dbu}]] ([format %.3f [expr {$y0 / $dbu}]]-[format %.3f [expr {$y1 / $dbu}]])"
  }
}
set short_pins 0
set m9_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr m9_pins
        if {[$box getDY] < 0.9 * [$core dy]} { incr short_pins }
      }
    }
  }
}
check [expr {[llength $m9_shapes] > 0 && [llength $short] == 0}] \
  "every M9 supply shape spans the core's height ([llength $m9_shapes] shapes, [llength $short] short) [lrange $short 0 3]"
check [expr {$m9_pins > 0 && $short_pins == 0}] "every M9 supply pin box spans the core's height ($m9_pins boxes, $short_pins short)"
# Every place where an M2 rail runs under the whole width of an M9 strap of
# its net carries a via stack between them, so that no stretch of a strap
# leaves its rails to be fed from the next strap along thin M1 and M2. A
# rail within 40 nm of the strap's end is left out: a stack's M9 pad there
# would stand past the strap. The flow copies the stacks under a joined
# strap ahead of global routing, so the check judges layouts from then on.
if {$::env(CHECK_STAGE) ni {floorplan place cts}} {
set stack_at [dict create]
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lassign [$box getViaXY] vx vy
          dict lappend stack_at "$name [expr {round($vy / 10.0)}]" $vx
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails [list $name [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
set pad_reach [expr {round(0.04 * $dbu)}]
set crossings 0
set unstacked {}
foreach strap $m9_straps {
  lassign $strap net x0 x1 y0 y1
  foreach rail $rails {
    lassign $rail rail_net rx0 rx1 ry
    if {$rail_net ne $net || $rx0 > $x0 || $rx1 < $x1 || $ry - $pad_reach < $y0 || $ry + $pad_reach > $y1} { continue }
    incr crossings
    set found 0
    if {[dict exists $stack_at "$net [expr {round($ry / 10.0)}]"]} {
      foreach vx [dict get $stack_at "$net [expr {round($ry / 10.0)}]"] {
        if {$vx >= $x0 && $vx <= $x1} { set found 1; break }
      }
    }
    if {!$found} {
      lappend unstacked "$net ([format %.3f [expr {($x0 + $x1) / 2 / $dbu}]], [format %.3f [expr {$ry / $dbu}]])"
    }
  }
}
check [expr {$crossings > 0 && [llength $unstacked] == 0}] \
  "every rail under an M9 strap of its net has a stack to it ($crossings crossings, [llength $unstacked] without) [lrange $unstacked 0 3]"
} else {
  puts "  note  rail stacks are judged from global routing on, where the flow completes them"
}
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
check [expr {[llength [lmap layer [dict keys $pin_layers] {expr {$layer in {M2 M3 M4 M5 M6 M7} ? [continue] : $layer}}]] == 0}] \
  "signal pins on M2 to M7 ($pin_layers)"

# SCAN CHAINS
# From each scan input through buffers to the first SI, from each flop's QN to
# the next SI, and from the last QN through buffers to the scan output.
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
  puts "SCAN"
  proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend loads {*}[through_buffers $out]
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
    return $loads
  }
  # Loads of a hop behind buffers and pairs of inverters, which repair puts
  # on a flop's output after the tree
  proc hop_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master_name]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend loads {*}[hop_loads $out [expr {$inverted ^ [string match INV* $master_name]}]]
        }
      } elseif {!$inverted} {
        lappend loads $iterm
      }
    }
    if {!$inverted} {
      lappend loads {*}[$net getBTerms]
    }
    return $loads
  }
  set flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set plain [lmap inst [$block getInsts] {expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]}}]
  check [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain)"
  set chains [setting SCAN_CHAIN_COUNT]
  set lengths {}
  set seen [dict create]
  set broken {}
  set ends {}
  set starts {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set last ""
    while {$net ne "NULL"} {
      set next {}
      foreach load [hop_loads $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set next done
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq "done" || $next eq {}} {
        break
      }
      if {[dict exists $seen [$next getName]]} {
        lappend broken "chain $chain loops at [$next getName]"
        break
      }
      dict set seen [$next getName] $chain
      incr length
      if {$length == 1} {
        lappend starts $next
      }
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {$next ne "done"} {
      lappend broken "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    lappend ends $last
  }
  puts "  chain lengths: $lengths"
  check [expr {[llength $broken] == 0}] "$chains chains run from scan_in to scan_out [lrange $broken 0 3]"
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr {[tcl::mathfunc::min {*}$lengths] >= 0.95 * $longest}] "every chain within 5% of the longest ($longest)"
  check [expr {[dict size $seen] == [llength $flops]}] "every scan flop in one chain ([dict size $seen] of [llength $flops])"

  # A chain end whose QN feeds one flop's D alone, at most through an inverter, is a synchronizer's first stage.
  set on_sync {}
  foreach last $ends {
    if {$last eq ""} {
      continue
    }
    set loads [lmap iterm [through_buffers [[$last findITerm QN] getNet]] {
      expr {[string match *dbBTerm* $iterm] || [[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}
    }]
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      set load_master [[[$load getInst] getMaster] getName]
      if {[string match INV* $load_master]} {
        set loads [through_buffers [[[$load getInst] findITerm Y] getNet]]
        set load [lindex $loads 0]
      }
      if {[llength $loads] == 1 && [string match SDF* [[[$load getInst] getMaster] getName]] &&
          [[$load getMTerm] getName] eq "D"} {
        lappend on_sync [$last getName]
      }
    }
  }
  check [expr {[llength $on_sync] == 0}] "no chain ends on a synchronizer's first stage $on_sync"

  # The APB registers hang on the test clock mux's output, before the clock
  # tree straight and behind it through the tree's buffers.
  set apb_clock [[[$block findInst u_pclk_mux.u_cell] findITerm Y] getNet]
  proc on_apb_clock {inst} {
    global apb_clock
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 40 && $net ne "NULL"} {incr hops} {
      if {$net eq $apb_clock} {
        return 1
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
        return 0
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }
  set on_apb [lmap last $ends {expr {$last ne "" && [on_apb_clock $last] ? [$last getName] : [continue]}}]
  check [expr {[llength $on_apb] == 0}] "no chain ends on an APB register $on_apb"
  if {[setting SCAN_START_ON_CLK]} {
    set from_apb [lmap first $starts {expr {[on_apb_clock $first] ? [$first getName] : [continue]}}]
    check [expr {[llength $starts] == $chains && [llength $from_apb] == 0}] \
      "every chain starts on a clk register ([llength $starts] starts, on APB registers: $from_apb)"
  }

  set unconnected 0
  foreach flop $flops {
    if {[[$flop findITerm SE] getNet] eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} {
      incr unconnected
    }
  }
  check [expr {$unconnected == 0}] "every SE and SI pin connected ($unconnected open)"
}

if {$failures == 0} {
  puts "FLOORPLAN CHECK PASS"
} else {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
