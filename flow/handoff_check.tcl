set_thread_count $::env(HANDOFF_THREADS)
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster lorca_dfa]
if {$master eq "NULL"} {
  error "no macro lorca_dfa in $::env(HANDOFF_LEF)"
}

# PORTS OF THE DESIGN
set file [open $::env(HANDOFF_PORTS)]
set ports [dict create]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name direction use
  dict set ports $name "$direction $use"
}
close $file

# PINS OF THE ABSTRACT
# Every port must be a pin with its direction and use, the supplies on M9 alone.
set faults {}
set pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind "[$mterm getIoType] [$mterm getSigType]"
  incr pins
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the design"
    continue
  }
  if {[dict get $ports $name] ne $kind} {
    lappend faults "pin $name is $kind, the port [dict get $ports $name]"
  }
  if {$layers eq {}} {
    lappend faults "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND} && $layers ne {M9}} {
    lappend faults "supply pin $name is on $layers"
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  lappend faults "port $name has no pin"
}

foreach fault $faults {
  puts "  FAIL  $fault"
}
set size "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
if {[llength $faults]} {
  puts "LEF CHECK FAIL: [llength $faults] faults, $pins pins, $size"
  exit 1
}
puts "LEF CHECK PASS: $pins pins for $pins ports, supplies on M9, $size"
