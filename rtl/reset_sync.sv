// Reset synchronizer with an optional release stretch and a scan bypass.
module reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic released;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // RELEASE STRETCH
  generate
    if (STRETCH > 0) begin : gen_stretch
      localparam int COUNT_WIDTH = $clog2(STRETCH + 1);

      logic [COUNT_WIDTH-1:0] count;
      logic                   stretching;

      always_ff @(posedge clk) begin
        if (!stage2) begin
          count <= COUNT_WIDTH'(STRETCH);
          stretching <= 1'b1;
        end else if (stretching) begin
          count <= count - 1'b1;
          stretching <= (count != COUNT_WIDTH'(1));
        end
      end

      assign released = stage2 & ~stretching;
    end else begin : gen_direct
      assign released = stage2;
    end
  endgenerate

  // The pin drives the reset directly in scan mode, so the reset is controllable from the tester.
  assign reset = scan_mode ? ~reset_n : ~released;

endmodule
