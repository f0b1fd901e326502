# Port nets and their buffers, which hold repair leaves as they are: a port's
# buffer lies on every path of the port, and delay cells there took 100 ps of
# setup at SS from an egress port's paths. Held so, the padding goes on the
# branch to the register that needs it.
proc hold_ports {held} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    $net setDoNotTouch $held
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch $held
        incr count
      }
    }
  }
  return $count
}

# Spare flops, which setup repair leaves as they are: the tree builder needs
# them free, and repair had sized four of them up, out of their group's mix.
proc hold_spare_flops {held} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_sdff_* [$inst getName]]} {
      $inst setDoNotTouch $held
      incr count
    }
  }
  return $count
}
