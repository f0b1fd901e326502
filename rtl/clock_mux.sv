// Test clock select that clocks the APB domain from clk in scan mode.
module clock_mux (
  input  logic pclk,
  input  logic clk,
  input  logic scan_mode,
  output logic apb_clk
);

  logic functional_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (pclk),
    .A2 (functional_select),
    .B1 (clk),
    .B2 (scan_mode),
    .Y  (apb_clk)
  );

endmodule
