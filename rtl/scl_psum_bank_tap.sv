module scl_psum_bank_tap
  import scl_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic [PORTS-1:0] read_select,
  input  logic [PORTS-1:0][BANK_ADDR_W-1:0] read_addr,
  input  logic [PORTS-1:0] return_select,
  input  logic [PORTS-1:0] write_select,
  input  logic [PORTS-1:0][BANK_ADDR_W-1:0] write_addr,
  input  logic [PORTS-1:0][WORD_W-1:0] write_data,
  input  logic [PORTS-1:0][3:0] write_mask,
  output logic rd_en,
  output logic [BANK_ADDR_W-1:0] rd_addr,
  input  logic [WORD_W-1:0] rd_data,
  output logic wr_en,
  output logic [BANK_ADDR_W-1:0] wr_addr,
  output logic [WORD_W-1:0] wr_data,
  output logic [WORD_W-1:0] wr_mask,
  output logic [PORTS-1:0][WORD_W-1:0] returns
);

  // a luma bank is reached by the two ports whose slot and parity differ as its own parity,
  // a chroma bank by all four
  function automatic logic [PORTS-1:0] reach();
    logic [PORTS-1:0] ports;
    for (int p = 0; p < PORTS; p++) begin
      ports[p] = (BANK >= LUMA_BANKS) || (((p / 2) ^ (p % 2)) == (BANK % 2));
    end
    return ports;
  endfunction

  localparam logic [PORTS-1:0] REACH = reach();

  logic [3:0] mask;

  // write and read address muxes, one-hot by port
  always_comb begin
    rd_en = 1'b0;
    rd_addr = '0;
    wr_en = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    mask = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (REACH[p]) begin
        rd_en = rd_en | read_select[p];
        rd_addr = rd_addr | (read_addr[p] & {BANK_ADDR_W{read_select[p]}});
        wr_en = wr_en | write_select[p];
        wr_addr = wr_addr | (write_addr[p] & {BANK_ADDR_W{write_select[p]}});
        wr_data = wr_data | (write_data[p] & {WORD_W{write_select[p]}});
        mask = mask | (write_mask[p] & {4{write_select[p]}});
      end
    end
  end

  // sums 0 to 2 take 21 bits each, the fourth mask bit covers the spare bit 63
  assign wr_mask = {mask[3], {SUM_W{mask[2]}}, {SUM_W{mask[1]}}, {SUM_W{mask[0]}}};

  // read taps into each port's return tree
  for (genvar p = 0; p < PORTS; p++) begin : g_return
    if (REACH[p]) begin : g_reached
      assign returns[p] = rd_data & {WORD_W{return_select[p]}};
    end else begin : g_unreached
      assign returns[p] = '0;
    end
  end

endmodule
