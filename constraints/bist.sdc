source [file join [file dirname [info script]] func.sdc]

# MODE
# Memory BIST: the select holds every SRAM wrapper's input mux on the
# controller's side, so the march paths are timed alone.
set_case_analysis 1 [get_pins u_mbist.u_select_buf/Y]
