# RAIL STACKS
# Rails under a joined strap get their stacks here, ahead of routing.
source [file join [file dirname [info script]] rail_stacks.tcl]
puts "GRID: [copy_rail_stacks] rail stacks copied"

# LAYER CAPACITY
# The platform keeps a quarter of every layer back. Over the macros, whose
# obstructions take M1 to M4, M6 is the only horizontal layer, and the grid's
# via stacks down to the macro straps take some of its tracks there. What
# overflowed at that reserve lay on M6 over the leaf macros, on edges that
# still had free tracks, so M6 keeps none back and M5 and M7, which have room
# to spare over the whole die, keep less. Detailed routing judges the result.
set_global_routing_layer_adjustment M2-M4 $::env(LOWER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15

# HOLD REPAIR
# As behind the tree, with the kit's delay cells freed and the port buffers
# and nets held, and the spare flops held too, since this repair also sizes
# for setup; the hook behind global routing undoes all three.
source [file join [file dirname [info script]] port_buffers.tcl]
puts "HOLD: [hold_ports 1] port buffers and their nets held"
puts "HOLD: [hold_spare_flops 1] spare flops held"
unset_dont_use $::env(HOLD_CELLS)
