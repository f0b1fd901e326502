# CHAINS BY CLOCK LEAF
# The chains were stitched by place before the tree existed. A hop between
# flops on two leaves of the tree sees their skew, and a third of those hops
# needed a hold cell, against one in 700 on a shared leaf. Each chain keeps
# its flops and both ends, and now runs through one leaf's flops after
# another, in the order of their mean place in the old chain.
set block [ord::get_db_block]

# The flop whose SI a net drives, directly or through buffers, with the
# buffers that serve the hop alone. A buffer that also drives logic, or feeds
# one that does, stays for that logic.
proc shift_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst {} 1]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lassign [shift_load $out] flop buffers alone
        if {$flop ne ""} {
          set alone [expr {$alone && [llength [$out getITerms]] == 2 && [llength [$out getBTerms]] == 0}]
          if {$alone} {
            set buffers [linsert $buffers 0 $inst]
          }
          lappend found [list $flop $buffers $alone]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "net [$net getName] drives [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Whether net "to" is net "from", or is driven from it through buffers alone,
# as repair may put between a chain's last flop, whose output also serves
# logic, and the scan output's buffer.
proc buffered_from {from to} {
  for {set hops 0} {$hops < 20} {incr hops} {
    if {$to eq $from} {
      return 1
    }
    set driver ""
    foreach iterm [$to getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set to [[$driver findITerm A] getNet]
    if {$to eq "NULL"} {
      return 0
    }
  }
  return 0
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAIN_COUNT)} {incr chain} {
  set in_buffer [$block findInst scan_in_buffer_$chain]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "chain $chain has no port buffers"
  }

  # CHAIN AS STITCHED
  set order {}
  set hop_buffers {}
  set net [[$in_buffer findITerm Y] getNet]
  while {[lassign [shift_load $net] flop buffers; set flop] ne ""} {
    lappend order $flop
    lappend hop_buffers {*}$buffers
    set net [[$flop findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "chain $chain does not end"
    }
  }
  if {[llength $order] == 0 || ![buffered_from $net [[$out_buffer findITerm A] getNet]]} {
    error "chain $chain does not end at scan_out_buffer_$chain"
  }

  # LEAF GROUPS
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups [dict create]
  set sums [dict create]
  set index 0
  foreach flop [lrange $order 0 end-1] {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend groups $leaf $flop
    dict incr sums $leaf $index
    incr index
  }
  set ranked {}
  set first_leaf [[$first findITerm CLK] getNet]
  dict for {leaf flops} $groups {
    set rank [expr {$leaf eq $first_leaf ? -1.0 : double([dict get $sums $leaf]) / [llength $flops]}]
    lappend ranked [list $rank $leaf]
  }
  # The last flop stays last, as stitching chose it.
  set new_order {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend new_order {*}[dict get $groups [lindex $entry 1]]
  }
  lappend new_order $last

  # RESTITCH
  # Buffers that repair put on the old hops go; the new hops are short.
  foreach buffer $hop_buffers {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  set net [[$in_buffer findITerm Y] getNet]
  foreach flop $new_order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  foreach list [list $order $new_order] name {crossings_before crossings_after} {
    foreach launch [lrange $list 0 end-1] capture [lrange $list 1 end] {
      if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
        incr $name
      }
    }
  }
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $new_order]"
  foreach flop $new_order {
    puts $record "  [$flop getName]"
  }
}
close $record
puts "SCAN: hops between clock leaves $crossings_before before, $crossings_after after ordering by leaf"
