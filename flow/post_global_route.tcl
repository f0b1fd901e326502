# HOLD REPAIR DONE
hold_ports 0
hold_spare_flops 0
set_dont_use $::env(HOLD_CELLS)
