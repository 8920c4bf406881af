module scl_psum_test
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  mtest_req_t request,
  input  logic test_slot,
  input  logic [PORTS-1:0][WORD_W-1:0] results,
  output logic [1:0] port,
  output logic [5:0] bank,
  output logic [BANKS-1:0] select,
  output logic [BANK_ADDR_W-1:0] addr,
  output logic [3:0] stage,
  output logic done,
  output logic [WORD_W-1:0] rdata
);

  // the port that owns the word, by inverting the address map
  logic slot;
  logic parity;
  logic [3:0] chroma_bank;
  logic [4:0] shifted;
  logic [3:0] word_mod;

  assign slot = request.addr[6];
  assign chroma_bank = (request.mem < 6'd33) ? 4'(request.mem - 6'd22) : 4'(request.mem - 6'd33);
  assign shifted = {1'b0, chroma_bank} + (slot ? 5'd6 : 5'd0);
  assign word_mod = (shifted >= 5'd11) ? 4'(shifted - 5'd11) : shifted[3:0];

  // chroma words are 11 to a bank row, so the row number adds to the parity
  always_comb begin
    if (request.mem < 6'd22) begin
      parity = request.mem[0] ^ slot;
    end else begin
      parity = word_mod[0] ^ request.addr[0];
    end
  end

  assign port = {slot, parity};
  assign bank = request.mem;
  assign addr = request.addr;

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign select[b] = request.mem == 6'(b);
  end

  // the access passes e0 to e3 with the updates; its word is in the port's write-back register at e3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      done <= 1'b0;
    end else begin
      stage <= {stage[2:0], test_slot};
      done <= stage[3];
    end
  end

  logic rdata_clk;

  scl_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (stage[3]),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= results[port];
  end

  always_ff @(posedge clk) begin
    if (rst_n && test_slot) begin
      assert (request.valid && request.mem < 6'(BANKS))
        else $error("test access to memory %0d", request.mem);
    end
  end

endmodule
