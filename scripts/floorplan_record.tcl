# VIEWS AND DESIGN
source [file join [file dirname [info script]] ../flow/kit_views.tcl]
read_kit_lefs
read_def $::env(RECORD_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  global units
  return [format %.2f [expr {double($value) / $units}]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
puts "OUTLINE die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]])"

# MACROS
# Lower-left corner, size and orientation of each macro, west to east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [um [$box getDX]] [um [$box getDY]] [$inst getOrient]]
  }
}
foreach macro [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {
  lassign $macro x y name master width height orient
  puts "MACRO $name $master at ([um $x], [um $y]) size $width x $height $orient"
}

# BIST PLACEMENT
# The controller, the collars of each lane together and each collar alone, by
# the bounding box of the cells that keep their RTL names after flat synthesis
# (the flops and the kit cells of the wrappers).
set groups [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_mbist\.} $name]} {
    set names controller
  } elseif {[regexp {^((gen_lane\[[0-9]+\]|u_match_engine)\..*)\.u_collar\.} $name -> wrapper owner]} {
    set names [list "collars of $owner" "collar of $wrapper"]
  } else {
    continue
  }
  set box [$inst getBBox]
  foreach group $names {
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $groups $group] count x0 y0 x1 y1
    dict set groups $group [list [incr count] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {![dict exists $groups controller]} {
  puts "ERROR no cell of the BIST controller found"
  exit 1
}
dict for {group entry} $groups {
  lassign $entry count x0 y0 x1 y1
  puts "BIST $group: $count named cells in ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# BIST FAIL ORDER
# Bit m of BIST_FAIL is the controller's fail_q[m], which registers the fail
# bit of one collar: in each lane the class, node, leaf low and leaf high
# macros, four bits a lane from lane 0, then the low and high match lists.
# The order is traced back through the netlist from each fail_q flop to the
# collar flop that feeds it, through buffers and inverters only, and must be
# the one that the controller's ports give.
set expected {}
for {set lane 0} {[$block findInst "gen_lane\\\[$lane\\\].u_lane.u_class.u_macro"] ne "NULL"} {incr lane} {
  foreach wrapper {u_class u_node u_leaf_lo u_leaf_hi} {
    lappend expected "gen_lane\[$lane\].u_lane.$wrapper"
  }
}
lappend expected u_match_engine.u_list_lo u_match_engine.u_list_hi
set faults 0
for {set bit 0} {$bit < [llength $expected]} {incr bit} {
  set flop [$block findInst "u_mbist.fail_q\\\[$bit\\\]\$_DFF_P_"]
  if {$flop eq "NULL"} {
    puts "ERROR no register u_mbist.fail_q\[$bit\] in the netlist"
    exit 1
  }
  set net [[$flop findITerm D] getNet]
  set source ""
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set source [string map {\\ {}} [$inst getName]]
      break
    }
  }
  if {![regexp {^(.*)\.u_collar\.bist_fail\$} $source -> wrapper]} {
    puts "ERROR BIST_FAIL bit $bit comes from [expr {$source eq "" ? "no register" : $source}], not from a collar's fail bit"
    exit 1
  }
  if {$wrapper ne [lindex $expected $bit]} {
    puts "ERROR BIST_FAIL bit $bit comes from the collar of $wrapper, the controller's ports give [lindex $expected $bit]"
    incr faults
  }
  set macro [$block findInst [string map {[ \\[ ] \\]} $wrapper].u_macro]
  set box [$macro getBBox]
  puts "BIST_FAIL bit $bit: $wrapper.u_macro [[$macro getMaster] getName] at ([um [$box xMin]], [um [$box yMin]])\
    [$macro getOrient], collar flop $source"
}
if {$faults} {
  exit 1
}
if {[$block findInst "u_mbist.fail_q\\\[[llength $expected]\\\]\$_DFF_P_"] ne "NULL"} {
  puts "ERROR u_mbist.fail_q has more bits than the [llength $expected] macros"
  exit 1
}

# PINS BY EDGE
# Signal ports of each interface, the edge and layer they are on, and the
# span they take along it.
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  regexp {^(s_axis|m_result|m_match|apb|scan|bist)_} $port -> port
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along [$box yMin]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along [$box yMin]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along [$box xMin]
      } else {
        set edge south
        set along [$box xMin]
      }
      set key [list $port $edge $layer]
      if {![dict exists $spans $key]} {
        dict set spans $key [list 0 $along $along]
      }
      lassign [dict get $spans $key] count low high
      dict set spans $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    }
  }
}
dict for {key entry} $spans {
  lassign $key port edge layer
  lassign $entry count low high
  puts "PINS $port: $count on the $edge edge, $layer, from [um $low] to [um $high] um"
}

# SUPPLY PINS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set count 0
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr count
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  if {$count == 0} {
    puts "ERROR $net_name has no block pin"
    exit 1
  }
  puts "SUPPLY $net_name: $count pin shapes on [join $layers {, }]"
}
