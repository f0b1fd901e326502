// Metal-only patch of register map revision 1, in spare cells of the base layout.
module rule_rejected_patch (
  input  wire [15:0] access_addr_n,
  input  wire        access_valid_n,
  input  wire        access_write_n,
  input  wire        access_error_next,
  input  wire        core_reset,
  input  wire        ack_rdata4_old,
  input  wire        ack_rdata6_old,
  output wire        ack_rdata4_next,
  output wire        ack_rdata6_next
);

  wire address3_n, high_zero, middle_zero, low_zero, bottom_zero, other_zero;
  wire read_low_n, read_low, read_id, status_set, read_status_set;
  wire command_bits, command_n, command, tie_high, rule_rejected, rule_rejected_n, keep_n, rule_rejected_next;

  // ADDRESS DECODE
  // Every address bit but 5 and 3 is zero for ID (0x000), STATUS (0x008) and
  // RULE_CMD (0x020). Bit 3 feeds four gates, so a buffer beside its register
  // keeps their wire off the register's read paths.
  BUFx2_ASAP7_75t_R   u_address3    (.A(access_addr_n[3]), .Y(address3_n));
  AND4x1_ASAP7_75t_R  u_high_zero   (.A(access_addr_n[15]), .B(access_addr_n[14]), .C(access_addr_n[13]), .D(access_addr_n[12]), .Y(high_zero));
  AND4x1_ASAP7_75t_R  u_middle_zero (.A(access_addr_n[11]), .B(access_addr_n[10]), .C(access_addr_n[9]), .D(access_addr_n[8]), .Y(middle_zero));
  AND4x1_ASAP7_75t_R  u_low_zero    (.A(access_addr_n[7]), .B(access_addr_n[6]), .C(access_addr_n[4]), .D(access_addr_n[2]), .Y(low_zero));
  AND2x2_ASAP7_75t_R  u_bottom_zero (.A(access_addr_n[1]), .B(access_addr_n[0]), .Y(bottom_zero));
  AND4x1_ASAP7_75t_R  u_other_zero  (.A(high_zero), .B(middle_zero), .C(low_zero), .D(bottom_zero), .Y(other_zero));

  // READ DATA
  // A read of ID or STATUS returned zero in bits 4 and 6 before, so the new
  // bits are ORed into the response register's next value.
  NAND3x1_ASAP7_75t_R u_read_low_n  (.A(other_zero), .B(access_addr_n[5]), .C(access_write_n), .Y(read_low_n));
  NOR2x1_ASAP7_75t_R  u_read_low    (.A(access_valid_n), .B(read_low_n), .Y(read_low));
  AND2x2_ASAP7_75t_R  u_read_id     (.A(read_low), .B(address3_n), .Y(read_id));
  NOR2x1_ASAP7_75t_R  u_status_set  (.A(address3_n), .B(rule_rejected_n), .Y(status_set));
  AND2x2_ASAP7_75t_R  u_read_status (.A(read_low), .B(status_set), .Y(read_status_set));
  OR2x2_ASAP7_75t_R   u_ack_rdata4  (.A(ack_rdata4_old), .B(read_id), .Y(ack_rdata4_next));
  OR2x2_ASAP7_75t_R   u_ack_rdata6  (.A(ack_rdata6_old), .B(read_status_set), .Y(ack_rdata6_next));

  // RULE_REJECTED
  // A RULE_CMD write takes the access's error, which for that address is the
  // rejection; the response register's next value carries it in that cycle.
  // The command's two polarities come from gates side by side, to keep the
  // path into the register short.
  NOR3x1_ASAP7_75t_R  u_command_bits (.A(access_valid_n), .B(access_write_n), .C(access_addr_n[5]), .Y(command_bits));
  NAND3x1_ASAP7_75t_R u_command_n    (.A(other_zero), .B(address3_n), .C(command_bits), .Y(command_n));
  TIEHIx1_ASAP7_75t_R u_tie_high     (.H(tie_high));
  AND4x1_ASAP7_75t_R  u_command      (.A(other_zero), .B(address3_n), .C(command_bits), .D(tie_high), .Y(command));
  INVx1_ASAP7_75t_R   u_rule_rejected (.A(rule_rejected_n), .Y(rule_rejected));
  AOI22x1_ASAP7_75t_R u_keep_n       (.A1(command), .A2(access_error_next), .B1(command_n), .B2(rule_rejected), .Y(keep_n));
  NOR2x1_ASAP7_75t_R  u_rule_rejected_next (.A(core_reset), .B(keep_n), .Y(rule_rejected_next));
  SDFHx1_ASAP7_75t_R  u_rule_rejected_reg (.D(rule_rejected_next), .QN(rule_rejected_n));

endmodule
