# Times in ps. The 1.25 GHz grade of the four-lane block, lorca_dfa4_1g25:
# the scan mode. Scan shift runs at 5 ns as in the 1.0 GHz levels, so the
# constraints are theirs.
source [file join [file dirname [info script]] .. shift.sdc]
