// Simulation model of the fakeram_256x64 macro with a planted stuck bit for BIST tests.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  import sram_fault_pkg::*;

  localparam int BITS = 64;

  output logic [BITS-1:0] rd_out;
  input  logic [7:0]      addr_in;
  input  logic            we_in;
  input  logic [BITS-1:0] wd_in;
  input  logic            clk;
  input  logic            ce_in;

  logic [BITS-1:0] memory [256];
  string           instance_path;

  // INSTANCE NAME
  // A netlist escapes the flattened instance names, so backslashes and
  // spaces are dropped before the name is compared.
  function automatic string plain_name(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, string'(name[i])};
      end
    end
    return result;
  endfunction

  function automatic bit name_contains(input string name, input string part);
    bit found;
    bit same;
    found = 1'b0;
    if (part.len() > 0) begin
      for (int i = 0; i + part.len() <= name.len() && !found; i++) begin
        same = 1'b1;
        for (int j = 0; j < part.len() && same; j++) begin
          same = (name[i + j] == part[j]);
        end
        found = same;
      end
    end
    return found;
  endfunction

  // STUCK BIT
  function automatic logic [BITS-1:0] faulted(input logic [BITS-1:0] word);
    logic [BITS-1:0] result;
    result = word;
    if (stuck_bit >= 0 && stuck_bit < BITS && name_contains(instance_path, stuck_instance)) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

  initial begin
    instance_path = plain_name($sformatf("%m"));
  end

  // READ AND WRITE
  // The read shows the old word during a write, and rd_out holds while
  // ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= faulted(memory[addr_in]);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
