# SPARES, THEN CHAINS
# The spare flops take their places in the chains, so they come first.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
