# ARGUMENTS: OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top lorca_dfa
set lanes $::env(LANES)
# DEFINES: the design's defines as NAME=VALUE words, LORCA_LANES among them
set defines [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : "LORCA_LANES=$lanes"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# SLOW CORNER LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF).
set cell_libs {}
foreach vt {R L SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
read_liberty {*}$cell_libs
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
# Clock gates are instantiated by the RTL, never inferred. The fractional
# sizes stay out as in the rest of the flow, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $threads

# REGISTERS
# Every register of the RTL keeps its name and stores its own value, so the
# scan chains, the equivalence check and the sign-off's reading of the RTL
# pair up register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}[concat {*}[lmap define $defines {list -define $define}]] {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Cells named by the constraints, and the clock gates, stay as instantiated.
set_dont_touch [get_cells {u_pclk_mux.u_cell u_pclk_mux.u_select_inv u_mbist.u_select_buf *.u_icg}]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
