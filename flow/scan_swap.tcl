set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and Vt, which has the same
# function and pins beside SE and SI. The new cell takes the old name, so
# registers still pair with the RTL. SI stays open until the chains are
# stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name {SDFH\1} twin]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDF* $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster $twin]
  if {$scan_master eq "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

if {[llength $plain] > 0} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "SCAN: $swapped flops swapped for scan flops"
