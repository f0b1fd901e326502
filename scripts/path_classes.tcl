# The worst setup path at SS of each path class of the design's stages, on a
# final layout with extracted wires, in one mode (CLASS_MODE, func or bist),
# with the figures that tell its cause: cells on the path, the largest fanout
# that it drives, the wire it runs (pin to pin, Manhattan), a macro at either
# end and the BIST select on the path. For the run records; the sign-off
# judges the slack. Fails where a class matches no pins or has no timed path.
#
# Inputs: ODB_FILE, CLASS_DIR (work folder), CLASS_MODE, SDC_DIR, PLATFORM_DIR.
source [file join [file dirname [info script]] ../flow/views.tcl]
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] ../flow/rc.tcl]
set mode $::env(CLASS_MODE)
set spef $::env(CLASS_DIR)/classes_$mode.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# CLASSES
# Each runs from the clock pins of a set of registers or macros, or from input
# ports, to the data pins of another set, or to output ports; "any" leaves a
# side open. Register sets are regular expressions on instance names.
proc clocked {pattern} {
  get_pins -quiet -regexp "(${pattern}).*/(CLK|clk)"
}
proc data {pattern} {
  set expression "(${pattern}).*/"
  append expression {(D|SI|SE|[a-z_]+_in(\[[0-9]+\])?)}
  get_pins -quiet -regexp $expression
}
set lane {gen_lane\[[0-9]\]\.u_lane\.}
set classes [list \
  "ingress ports to registers" [get_ports s_axis_* -filter "direction == input"] any \
  "registers to s_axis_tready" any [get_ports s_axis_tready] \
  "ingress buffer" any [data {u_dispatcher\.entry_}] \
  "stream table" any [data {u_dispatcher\.table_}] \
  "binding" any [data {u_dispatcher\.(choice_|slot_|recent|older|pass_)}] \
  "delivery register" any [data {u_dispatcher\.dlv_}] \
  "delivery into the lanes" [clocked {u_dispatcher\.dlv_}] [data "${lane}gen_slot"] \
  "ADDR: slot to class and node macros" any [data "${lane}u_(class|node)\\.(u_macro|bypass_q)"] \
  "NODE: class and node words" [clocked "${lane}u_(class|node)\\.u_macro"] any \
  "TREE: walk to the leaf macros" any [data "${lane}u_leaf_(lo|hi)\\.(u_macro|bypass_q)"] \
  "LEAF: bucket words" [clocked "${lane}u_leaf_(lo|hi)\\.u_macro"] any \
  "MATCH: compare and select" [clocked "${lane}u_match\\.(bucket_q|key_q)"] any \
  "WRITE: next state, result, match request" [clocked "${lane}u_match\\.(next_state|accept|miss|rule|flags|list_index)"] any \
  "lane result to the mid-die register" [clocked "${lane}res_"] [data {u_result_egress\.gen_lane\[[0-9]\]\.middle_}] \
  "mid-die register to the FIFO" [clocked {u_result_egress\.gen_lane\[[0-9]\]\.middle_}] any \
  "FIFO to its head" [clocked {u_result_egress\.gen_lane\[[0-9]\]\.(gen_body|body_|read_|write_)}] \
    [data {u_result_egress\.gen_lane\[[0-9]\]\.head_}] \
  "FIFO head to the result ports" any [get_ports {m_result_valid* m_result_data*}] \
  "m_result_ready" [get_ports m_result_ready*] any \
  "credit return to the lanes" [clocked {u_result_egress\.}] [data $lane] \
  "m_match_ready" [get_ports m_match_ready] any \
  "lanes to the match engine" [clocked $lane] [data {u_match_engine\.}] \
  "match engine to the match-list macros" any [data {u_match_engine\.u_list_(lo|hi)\.(u_macro|bypass_q)}] \
  "match-list macros to the report" [clocked {u_match_engine\.u_list_(lo|hi)\.u_macro}] any \
  "match engine to the match port" any [get_ports {m_match_valid m_match_data*}] \
  "control registers to the lanes and engine" [clocked {u_ctrl_regs\.}] [data "${lane}|u_match_engine\\."] \
  "BIST controller" [clocked {u_mbist\.}] any \
  "BIST collars" [clocked {.*\.u_collar\.}] any \
  "clk to pclk crossing" [clocked {u_apb_bridge\.(ack|ack_rdata|ack_error|core_reset_flag)}] [data {u_apb_slave\.}] \
  "pclk to clk crossing" [clocked {u_apb_slave\.req}] [data {u_apb_bridge\.}] \
  "scan inputs to scan data pins" [get_ports scan_in*] any \
  "scan hops between registers" [all_registers -clock_pins] [get_pins -quiet -hierarchical */SI] \
]

# FIGURES OF A PATH
proc path_figures {path_end} {
  set cells 0
  set fanout 0
  set wire 0.0
  set macro 0
  set bist_select 0
  set last_xy {}
  set block [ord::get_db_block]
  set seen {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set xy {}
    if {[get_property $pin is_port]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
        set xy [list [$box xCenter] [$box yCenter]]
      }
    } else {
      set inst_name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm ne "NULL"} {
          set box [$iterm getBBox]
          set xy [list [$box xCenter] [$box yCenter]]
        }
        if {[[$inst getMaster] isBlock]} {
          set macro 1
        }
        if {[string match *u_select_buf* $inst_name]} {
          set bist_select 1
        }
        if {[get_property $pin direction] eq "output" && [lsearch -exact $seen $inst_name] < 0} {
          lappend seen $inst_name
          incr cells
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne ""} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            set fanout [expr {max($fanout, $loads)}]
          }
        }
      }
    }
    if {$xy ne "" && $last_xy ne ""} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    if {$xy ne ""} {
      set last_xy $xy
    }
  }
  set um [expr {$wire / double([$block getDbUnitsPerMicron])}]
  return [format "cells %2d  fanout %3d  wire %6.1f um%s%s" $cells $fanout $um \
    [expr {$macro ? "  macro" : ""}] [expr {$bist_select ? "  BIST select" : ""}]]
}

# WORST PATH OF EACH CLASS
source [file join [file dirname [info script]] path_groups.tcl]
proc class_line {name path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  format "%-5s %-42s slack %7.1f ps  %s  %s -> %s" $::mode $name [get_property $path slack] [path_figures $path] $start $end
}
set failures [worst_paths $classes CLASS class_line]
if {$failures} {
  puts "CLASS REPORT FAIL: $failures classes not timed"
  exit 1
}
puts "CLASS REPORT DONE"
