module scl_tile_in_window
  import scl_pkg::*;
#(
  parameter int ROW = 71
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic scan_en,

  input  logic [ROW*SAMPLE_W-1:0] row,
  input  lane_head_t entry_head,
  input  logic [LANES-1:0] entry_valid,
  input  logic [LANES*7-1:0] entry_offset,
  input  logic [LANES*5-1:0] entry_phase,
  input  logic [LANES*OUT_COL_W-1:0] entry_column,

  output lane_head_t head,
  output window_t [LANES-1:0] lanes,
  output logic busy
);

  localparam int PAD = 64;
  localparam int COARSE = 11;
  localparam int WINDOW_W = HTAPS * SAMPLE_W;

  // columns past the row buffer repeat its last sample
  logic [(ROW+PAD)*SAMPLE_W-1:0] extended;

  assign extended = {{PAD{row[(ROW-1)*SAMPLE_W +: SAMPLE_W]}}, row};

  // coarse select by offset bits 6 to 2
  logic coarse_active;
  logic coarse_first;
  logic coarse_last;
  logic coarse_picture_last;
  logic [LANES-1:0] coarse_valid;
  logic [1:0] coarse_plane;
  logic [ROW_W-1:0] coarse_row;
  logic [SEG_W-1:0] coarse_segment;
  logic coarse_load;
  logic coarse_clock;

  assign coarse_load = !hold & entry_head.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_active <= 1'b0;
      coarse_first <= 1'b0;
      coarse_last <= 1'b0;
      coarse_picture_last <= 1'b0;
      coarse_valid <= '0;
    end else if (!hold) begin
      coarse_active <= entry_head.valid;
      coarse_first <= entry_head.row_first;
      coarse_last <= entry_head.row_last;
      coarse_picture_last <= entry_head.pic_last;
      coarse_valid <= entry_valid;
    end
  end

  scl_clock_gate u_coarse_gate (
    .clk     (clk),
    .en      (coarse_load),
    .test_en (scan_en),
    .gclk    (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse_plane <= entry_head.plane;
    coarse_row <= entry_head.row;
    coarse_segment <= entry_head.seg;
  end

  // final select by offset bits 1 and 0
  logic final_active;
  logic final_first;
  logic final_last;
  logic final_picture_last;
  logic [LANES-1:0] final_valid;
  logic [1:0] final_plane;
  logic [ROW_W-1:0] final_row;
  logic [SEG_W-1:0] final_segment;
  logic final_load;
  logic final_clock;

  assign final_load = !hold & coarse_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_active <= 1'b0;
      final_first <= 1'b0;
      final_last <= 1'b0;
      final_picture_last <= 1'b0;
      final_valid <= '0;
    end else if (!hold) begin
      final_active <= coarse_active;
      final_first <= coarse_first;
      final_last <= coarse_last;
      final_picture_last <= coarse_picture_last;
      final_valid <= coarse_valid;
    end
  end

  scl_clock_gate u_final_gate (
    .clk     (clk),
    .en      (final_load),
    .test_en (scan_en),
    .gclk    (final_clock)
  );

  always_ff @(posedge final_clock) begin
    final_plane <= coarse_plane;
    final_row <= coarse_row;
    final_segment <= coarse_segment;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0] offset;
    logic [71*SAMPLE_W-1:0] level64;
    logic [39*SAMPLE_W-1:0] level32;
    logic [23*SAMPLE_W-1:0] level16;
    logic [15*SAMPLE_W-1:0] level8;
    logic [COARSE*SAMPLE_W-1:0] level4;
    logic [COARSE*SAMPLE_W-1:0] coarse_samples;
    logic [1:0] coarse_fine;
    logic [4:0] coarse_phase;
    logic [OUT_COL_W-1:0] coarse_column;
    logic [9*SAMPLE_W-1:0] level2;
    logic [WINDOW_W-1:0] window;
    logic [WINDOW_W-1:0] final_window;
    logic [4:0] final_phase;
    logic [OUT_COL_W-1:0] final_column;

    assign offset = entry_offset[lane*7 +: 7];
    assign level64 = offset[6] ? extended[64*SAMPLE_W +: 71*SAMPLE_W] : extended[0 +: 71*SAMPLE_W];
    assign level32 = offset[5] ? level64[32*SAMPLE_W +: 39*SAMPLE_W] : level64[0 +: 39*SAMPLE_W];
    assign level16 = offset[4] ? level32[16*SAMPLE_W +: 23*SAMPLE_W] : level32[0 +: 23*SAMPLE_W];
    assign level8 = offset[3] ? level16[8*SAMPLE_W +: 15*SAMPLE_W] : level16[0 +: 15*SAMPLE_W];
    assign level4 = offset[2] ? level8[4*SAMPLE_W +: COARSE*SAMPLE_W] : level8[0 +: COARSE*SAMPLE_W];

    always_ff @(posedge coarse_clock) begin
      coarse_samples <= level4;
      coarse_fine <= offset[1:0];
      coarse_phase <= entry_phase[lane*5 +: 5];
      coarse_column <= entry_column[lane*OUT_COL_W +: OUT_COL_W];
    end

    assign level2 = coarse_fine[1] ? coarse_samples[2*SAMPLE_W +: 9*SAMPLE_W] : coarse_samples[0 +: 9*SAMPLE_W];
    assign window = coarse_fine[0] ? level2[SAMPLE_W +: WINDOW_W] : level2[0 +: WINDOW_W];

    always_ff @(posedge final_clock) begin
      final_window <= window;
      final_phase <= coarse_phase;
      final_column <= coarse_column;
    end

    assign lanes[lane].valid = final_valid[lane];
    assign lanes[lane].col = final_column;
    assign lanes[lane].phase = final_phase;
    assign lanes[lane].window = final_window;
  end

  assign head.valid = final_active;
  assign head.plane = final_plane;
  assign head.row = final_row;
  assign head.seg = final_segment;
  assign head.row_first = final_first;
  assign head.row_last = final_last;
  assign head.pic_last = final_picture_last;

  assign busy = coarse_active | final_active;

endmodule
