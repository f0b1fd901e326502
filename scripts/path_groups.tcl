# The worst setup path at SS of each of a list of path groups, shared by the
# crossing and path class reports.
#
# worst_paths GROUPS TAG LINE: GROUPS is a flat list of name, from and
# to, where from and to are pin or port lists, or "any" for an open side.
# Each group's worst path is passed to the procedure LINE with the group's
# name, and the line it returns is printed after TAG. A group that matches no
# pins or has no timed path is printed as a failure; the procedure returns
# the number of those.
proc worst_paths {groups tag line} {
  set failures 0
  foreach {name from to} $groups {
    if {[llength $from] == 0 || [llength $to] == 0} {
      puts "$tag FAIL: $name matches no pins"
      incr failures
      continue
    }
    set options {}
    if {$from ne "any"} {
      lappend options -from $from
    }
    if {$to ne "any"} {
      lappend options -to $to
    }
    set paths [find_timing_paths {*}$options -path_delay max -scene slow -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "$tag FAIL: $name has no timed path"
      incr failures
      continue
    }
    puts "$tag [$line $name [lindex $paths 0]]"
  }
  return $failures
}
