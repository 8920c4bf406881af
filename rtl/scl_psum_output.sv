module scl_psum_output
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic valid,
  input  logic finishing,
  input  logic slot,
  input  logic [1:0] plane,
  input  logic [OUT_ROW_W-1:0] row,
  input  logic [SEG_W-1:0] seg,
  input  logic seg_last,
  input  logic pic_last,
  input  logic [LANES-1:0] lane_valid,
  input  logic [1:0] first_lane,
  input  logic [OUT_COL_W-1:0] first_col,
  input  logic [LANES-1:0][1:0][2:0] lane_select,
  input  logic [PORTS-1:0][WORD_W-1:0] results,
  output fin_head_t fin_head,
  output fin_lane_t [LANES-1:0] fin_lanes
);

  // the finishing row's two ports, by word parity
  logic [1:0][WORD_W-1:0] words;

  assign words[0] = slot ? results[2] : results[0];
  assign words[1] = slot ? results[3] : results[1];

  logic [LANES-1:0][SUM_W-1:0] sums;
  logic [LANES-1:0][OUT_COL_W-1:0] cols;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      sums[i] = '0;
      for (int par = 0; par < 2; par++) begin
        for (int g = 0; g < 3; g++) begin
          sums[i] = sums[i] | (words[par][SUM_W*g +: SUM_W] & {SUM_W{lane_select[i][par][g]}});
        end
      end
      cols[i] = first_col + OUT_COL_W'(i) - OUT_COL_W'(first_lane);
    end
  end

  // valid bits
  logic head_valid;
  logic [LANES-1:0] sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      sum_valid <= '0;
    end else begin
      head_valid <= valid;
      sum_valid <= lane_valid & {LANES{valid && finishing}};
    end
  end

  // payload
  logic data_clk;

  scl_clock_gate u_data_gate (
    .clk     (clk),
    .en      (valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  logic [1:0] head_plane;
  logic [OUT_ROW_W-1:0] head_row;
  logic [SEG_W-1:0] head_seg;
  logic head_seg_last;
  logic head_pic_last;
  logic [LANES-1:0][OUT_COL_W-1:0] lane_col;
  logic [LANES-1:0][SUM_W-1:0] lane_sum;

  always_ff @(posedge data_clk) begin
    head_plane <= plane;
    head_row <= row;
    head_seg <= seg;
    head_seg_last <= seg_last;
    head_pic_last <= pic_last;
    lane_col <= cols;
    lane_sum <= sums;
  end

  assign fin_head.valid = head_valid;
  assign fin_head.plane = head_plane;
  assign fin_head.row = head_row;
  assign fin_head.seg = head_seg;
  assign fin_head.seg_last = head_seg_last;
  assign fin_head.pic_last = head_pic_last;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign fin_lanes[i].valid = sum_valid[i];
    assign fin_lanes[i].col = lane_col[i];
    assign fin_lanes[i].sum = lane_sum[i];
  end

endmodule
