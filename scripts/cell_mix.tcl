# VIEWS AND DESIGN
source [file join [file dirname [info script]] ../flow/kit_views.tcl]
read_kit_lefs
if {[info exists ::env(MIX_DEF)]} {
  read_def $::env(MIX_DEF)
} else {
  read_verilog $::env(MIX_NETLIST)
  link_design lorca_dfa
}
set block [ord::get_db_block]

# CELLS BY KIND AND VT
# Taps and fill are not cells of the design. Buffers, inverters and ties are
# counted apart from the logic, which includes the flops and clock gates.
set kinds [dict create logic 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0]
set vts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr kinds macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
  dict incr vts $vt
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr kinds flops
    dict incr kinds logic
  } elseif {[string match ICG* $master]} {
    dict incr kinds clock_gates
    dict incr kinds logic
  } elseif {[regexp {^(BUF|HB)} $master]} {
    dict incr kinds buffers
  } elseif {[string match INV* $master]} {
    dict incr kinds inverters
  } elseif {[string match TIE* $master]} {
    dict incr kinds ties
  } else {
    dict incr kinds logic
  }
}

set slvt [expr {100.0 * [dict get $vts SL] / max(1, $cells)}]
puts "CELLS: $cells standard cells and [dict get $kinds macros] macros"
puts "CELLS: logic [dict get $kinds logic] (flops [dict get $kinds flops], clock gates [dict get $kinds clock_gates]),\
 inverters [dict get $kinds inverters], buffers [dict get $kinds buffers], ties [dict get $kinds ties]"
puts [format "CELLS: RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" [dict get $vts R] [dict get $vts L] [dict get $vts SL] $slvt]
puts [format "FIGURE slvt_share_pct %.1f" $slvt]
puts "FIGURE logic_cells [dict get $kinds logic]"
if {[info exists ::env(MIX_SLVT_LIMIT)]} {
  if {$slvt > $::env(MIX_SLVT_LIMIT)} {
    puts "CELL MIX FAIL: SLVT share over $::env(MIX_SLVT_LIMIT)%"
    exit 1
  }
  puts "CELL MIX PASS"
}
