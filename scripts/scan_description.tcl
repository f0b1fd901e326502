read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# SHIFT PATH
# From a net the shift path goes on through the buffers and inverters that
# stitching and repair put in, to the SI pins and scan outputs that it ends
# on. Functional loads and outputs of a flop are left behind.
proc shift_loads {net} {
  set ends {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $cell]}]]
        }
      }
    }
  }
  return $ends
}

# CHAINS FROM THE NETLIST
# Each chain runs from scan_in[k] to scan_out[k]. SDFH holds what SI gives it
# and drives QN only, so every flop inverts once.
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set seen [dict create]
  while {1} {
    set ends [shift_loads $net]
    if {[llength $ends] != 1} {
      error "chain $chain branches or ends after [llength $flops] flops: [llength $ends] shift loads on net [$net getName]"
    }
    lassign [lindex $ends 0] kind object hops
    incr inversions $hops
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $object"
      }
      break
    }
    if {[dict exists $seen $object]} {
      error "chain $chain runs into a loop at [plain [$object getName]]"
    }
    dict set seen $object 1
    lappend flops [plain [$object getName]]
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain stops at [plain [$object getName]], whose QN drives nothing"
    }
  }
  lappend chains [list $flops $inversions]
}
if {[llength $chains] == 0} {
  error "no scan_in\[0\] port in the design"
}

# STITCHING LIST
# The chains the stitching recorded must hold the same flops in the same order.
set recorded {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    lappend recorded {}
  } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
    lset recorded end [concat [lindex $recorded end] [list [plain $flop]]]
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $::env(SCAN_CHAINS): $line"
  }
}
close $file
set faults {}
if {[llength $recorded] != [llength $chains]} {
  lappend faults "[llength $chains] chains in the netlist, [llength $recorded] in the stitching list"
}
for {set chain 0} {$chain < min([llength $chains], [llength $recorded])} {incr chain} {
  set flops [lindex $chains $chain 0]
  set listed [lindex $recorded $chain]
  if {[llength $flops] != [llength $listed]} {
    lappend faults "chain $chain: [llength $flops] flops in the netlist, [llength $listed] in the stitching list"
  }
  for {set index 0} {$index < min([llength $flops], [llength $listed])} {incr index} {
    if {[lindex $flops $index] ne [lindex $listed $index]} {
      lappend faults "chain $chain: flop $index is [lindex $flops $index] in the netlist, [lindex $listed $index] in the stitching list"
      break
    }
  }
}

set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
set on_chains [tcl::mathop::+ {*}[lmap entry $chains {llength [lindex $entry 0]}]]
if {$on_chains != $scan_flops} {
  lappend faults "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}

# DESCRIPTION
set file [open $::env(SCAN_DESCRIPTION) w]
set lengths {}
set index 0
foreach entry $chains {
  lassign $entry flops inversions
  set sense [expr {$inversions % 2 ? "inverted" : "not inverted"}]
  puts $file "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $flops] inversions $inversions output $sense"
  foreach flop $flops {
    puts $file "  $flop"
  }
  lappend lengths [llength $flops]
  incr index
}
close $file

foreach fault $faults {
  puts "  FAIL  $fault"
}
if {[llength $faults]} {
  puts "SCAN DESCRIPTION FAIL: the netlist's chains differ from the stitching list"
  exit 1
}
puts "SCAN DESCRIPTION PASS: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, traced from scan_in to scan_out as stitched"
