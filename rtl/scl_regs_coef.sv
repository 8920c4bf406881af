module scl_regs_coef
  import scl_pkg::*;
#(
  parameter int TAPS = 8,
  parameter int COEF_W = 10
) (
  input  logic clk,
  input  logic test_en,
  input  logic clear,
  input  logic write,
  input  logic [$clog2(PHASES*TAPS)-1:0] index,
  input  logic [COEF_W-1:0] wdata_n,
  input  logic [PHASES-1:0] read_phase,
  output logic [TAPS*COEF_W-1:0] read_row,
  output logic [PHASES*TAPS*COEF_W-1:0] coefficients
);

  // One gated group a coefficient. The groups hold the complement, so that the inverted
  // output of the library's flops gives the coefficient without an inverter a bit, and they
  // take the complement of the write data.
  for (genvar i = 0; i < PHASES * TAPS; i++) begin : g_entry
    logic enable;
    logic [COEF_W-1:0] stored_n;

    assign enable = clear || (write && (index == i));

    scl_regs_group #(
      .WIDTH (COEF_W)
    ) u_entry (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .d       (wdata_n),
      .q       (stored_n)
    );

    assign coefficients[i*COEF_W +: COEF_W] = ~stored_n;
  end

  // phase row, one-hot select
  always_comb begin
    read_row = '0;
    for (int p = 0; p < PHASES; p++) begin
      read_row = read_row | ({(TAPS*COEF_W){read_phase[p]}} & coefficients[p*TAPS*COEF_W +: TAPS*COEF_W]);
    end
  end

endmodule
