module scl_psum_port
  import scl_pkg::*;
#(
  parameter int SLOT = 0,
  parameter int PARITY = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load,
  input  logic req_valid,
  input  logic req_read,
  input  logic req_write,
  input  logic [5:0] req_bank,
  input  logic [BANKS-1:0] req_select,
  input  logic [BANK_ADDR_W-1:0] req_addr,

  input  logic [WORD_W-1:0] product,
  input  logic [3:0] mask,
  input  logic [WORD_W-1:0] returned,

  output logic [BANKS-1:0] read_select,
  output logic [BANK_ADDR_W-1:0] read_addr,
  output logic [BANKS-1:0] return_select,
  output logic [BANKS-1:0] write_select,
  output logic [BANK_ADDR_W-1:0] write_addr,
  output logic [WORD_W-1:0] write_data,
  output logic [3:0] write_mask
);

  // banks this port can reach under the address map
  function automatic logic [BANKS-1:0] reach();
    logic [BANKS-1:0] banks;
    for (int b = 0; b < BANKS; b++) begin
      banks[b] = (b >= LUMA_BANKS) || ((b % 2) == (SLOT ^ PARITY));
    end
    return banks;
  endfunction

  localparam logic [BANKS-1:0] REACH = reach();
  localparam int WORD_ID_W = 6 + BANK_ADDR_W - 1;

  // sum g of a word is bits 21g to 21g+20, and group 3 is the spare bit 63
  function automatic logic [WORD_W-1:0] spread(input logic [3:0] groups);
    return {groups[3], {SUM_W{groups[2]}}, {SUM_W{groups[1]}}, {SUM_W{groups[0]}}};
  endfunction

  // stage flags
  logic valid_0;
  logic read_0;
  logic write_0;
  logic valid_1;
  logic read_1;
  logic write_1;
  logic valid_2;
  logic add_2;
  logic write_2;
  logic write_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      read_0 <= 1'b0;
      write_0 <= 1'b0;
      valid_1 <= 1'b0;
      read_1 <= 1'b0;
      write_1 <= 1'b0;
      valid_2 <= 1'b0;
      add_2 <= 1'b0;
      write_2 <= 1'b0;
      write_3 <= 1'b0;
    end else begin
      valid_0 <= load && req_valid;
      read_0 <= load && req_valid && req_read;
      write_0 <= load && req_valid && req_write;
      valid_1 <= valid_0;
      read_1 <= read_0;
      write_1 <= write_0;
      valid_2 <= valid_1;
      add_2 <= read_1;
      write_2 <= write_1;
      write_3 <= valid_2 && write_2;
    end
  end

  // e0 request, whose select and address cross the spine to the bank by e1. The bank selects
  // are flops of their own, cleared when their stage empties, so that no gate sits on the spine.
  logic gclk_0;
  logic gclk_select_0;
  logic [BANKS-1:0] select_0;
  logic [WORD_ID_W-1:0] word_0;
  logic [BANK_ADDR_W-1:0] addr_0;

  scl_clock_gate u_gate_0 (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gclk_0)
  );

  scl_clock_gate u_select_gate_0 (
    .clk     (clk),
    .en      (load || read_0 || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk_select_0)
  );

  always_ff @(posedge gclk_0) begin
    word_0 <= {req_bank, req_addr[BANK_ADDR_W-2:0]};
    addr_0 <= req_addr;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_select_0
    if (REACH[b]) begin : g_reached
      always_ff @(posedge gclk_select_0) begin
        select_0[b] <= rst_n && load && req_valid && req_read && req_select[b];
      end
    end else begin : g_unreached
      assign select_0[b] = 1'b0;
    end
  end

  assign read_select = select_0;
  assign read_addr = addr_0;

  // e1, with the return tree selected for the bank read
  logic gclk_1;
  logic gclk_select_1;
  logic [BANKS-1:0] select_1;
  logic [WORD_ID_W-1:0] word_1;
  logic [BANK_ADDR_W-1:0] addr_1;
  logic [3:0] merge_new;
  logic [3:0] merge_old;

  // word in the e2 stage and in write-back
  logic [WORD_ID_W-1:0] word_2;
  logic [3:0] mask_2;
  logic [WORD_ID_W-1:0] word_3;
  logic [3:0] mask_3;

  scl_clock_gate u_gate_1 (
    .clk     (clk),
    .en      (valid_0),
    .test_en (scan_en),
    .gclk    (gclk_1)
  );

  // the writes two and three entries ahead miss the bank read, so the read register takes them
  always_ff @(posedge gclk_1) begin
    word_1 <= word_0;
    addr_1 <= addr_0;
    for (int g = 0; g < 4; g++) begin
      merge_new[g] <= valid_2 && write_2 && mask_2[g] && word_2 == word_0;
      merge_old[g] <= write_3 && mask_3[g] && word_3 == word_0;
    end
  end

  scl_clock_gate u_select_gate_1 (
    .clk     (clk),
    .en      (read_0 || read_1 || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk_select_1)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_select_1
    if (REACH[b]) begin : g_reached
      always_ff @(posedge gclk_select_1) begin
        select_1[b] <= rst_n && select_0[b];
      end
    end else begin : g_unreached
      assign select_1[b] = 1'b0;
    end
  end

  assign return_select = select_1;

  // e2 read register, newest write first
  logic gclk_2;
  logic [WORD_W-1:0] read_2;
  logic [WORD_W-1:0] product_2;
  logic [BANK_ADDR_W-1:0] addr_2;
  logic [3:0] bypass;
  logic [WORD_W-1:0] data_3;
  logic [WORD_W-1:0] data_4;
  logic [WORD_W-1:0] merged;

  scl_clock_gate u_gate_2 (
    .clk     (clk),
    .en      (valid_1),
    .test_en (scan_en),
    .gclk    (gclk_2)
  );

  assign merged = (data_3 & spread(merge_new))
                | (data_4 & spread(merge_old & ~merge_new))
                | (returned & spread(~(merge_new | merge_old)));

  // the write one entry ahead is still in the adder, so only a select can take it
  always_ff @(posedge gclk_2) begin
    read_2 <= merged;
    product_2 <= product;
    mask_2 <= mask;
    word_2 <= word_1;
    addr_2 <= addr_1;
    for (int g = 0; g < 4; g++) begin
      bypass[g] <= valid_2 && write_2 && mask_2[g] && word_2 == word_1;
    end
  end

  // e3 add into write-back. An initialise, an only tap and a test write take the product alone.
  logic [WORD_W-1:0] base;
  logic [WORD_W-1:0] sum;

  assign base = ((data_3 & spread(bypass)) | (read_2 & spread(~bypass))) & {WORD_W{add_2}};

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      sum[SUM_W*g +: SUM_W] = base[SUM_W*g +: SUM_W] + product_2[SUM_W*g +: SUM_W];
    end
    sum[WORD_W-1] = base[WORD_W-1] | product_2[WORD_W-1];
  end

  logic gclk_3;
  logic gclk_select_3;
  logic [BANKS-1:0] select_3;
  logic [BANK_ADDR_W-1:0] addr_3;

  scl_clock_gate u_gate_3 (
    .clk     (clk),
    .en      (valid_2),
    .test_en (scan_en),
    .gclk    (gclk_3)
  );

  always_ff @(posedge gclk_3) begin
    data_3 <= sum;
    mask_3 <= mask_2;
    word_3 <= word_2;
    addr_3 <= addr_2;
  end

  scl_clock_gate u_select_gate_3 (
    .clk     (clk),
    .en      (valid_2 || write_3 || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk_select_3)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_select_3
    if (REACH[b]) begin : g_reached
      always_ff @(posedge gclk_select_3) begin
        select_3[b] <= rst_n && valid_2 && write_2 && word_2[WORD_ID_W-1 -: 6] == 6'(b);
      end
    end else begin : g_unreached
      assign select_3[b] = 1'b0;
    end
  end

  assign write_select = select_3;
  assign write_addr = addr_3;
  assign write_data = data_3;
  assign write_mask = mask_3;

  // the bank writes at e4, and the word stays here a cycle longer for a read that sampled on that edge
  logic gclk_4;

  scl_clock_gate u_gate_4 (
    .clk     (clk),
    .en      (write_3),
    .test_en (scan_en),
    .gclk    (gclk_4)
  );

  always_ff @(posedge gclk_4) begin
    data_4 <= data_3;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && req_valid && (req_select & ~REACH) != '0))
        else $error("port %0d given an unreachable bank", 2 * SLOT + PARITY);
      assert (!(valid_0 && addr_0[BANK_ADDR_W-1] != 1'(SLOT)))
        else $error("port %0d given an address of the other row slot", 2 * SLOT + PARITY);
    end
  end

endmodule
