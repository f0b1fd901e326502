// Stuck-bit fault that the SRAM models plant in one named wrapper.
package sram_fault_pkg;

  string stuck_instance = "";  // wrapper path below dut, e.g. "gen_lane[2].u_lane.u_leaf_hi"; empty: no fault
  int    stuck_bit = 0;        // read-data bit held at stuck_value
  bit    stuck_value = 1'b0;

endpackage
