module scl_regs_group
  import scl_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  scl_clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
