module scl_vweight
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  setup_t setup,
  input  logic pic_start,
  input  logic [PHASES*VTAPS*VCOEF_W-1:0] vcoef_y,
  input  logic [PHASES*VTAPS*VCOEF_W-1:0] vcoef_c,
  input  lane_head_t head_in,
  input  hres_t [LANES-1:0] lanes_in,
  output vhead_t head_out,
  output vlane_t [LANES-1:0] lanes_out,
  output logic idle,
  input  logic scan_en
);

  localparam int INDEX_W = OUT_ROW_W + 1;
  localparam int OFFSET_W = ROW_W + 1;
  localparam int PHASE_W = VTAPS * VCOEF_W;
  localparam int FRACTION_W = 16;
  localparam int PHASE_LSB = 11;

  // row walker state: the first output row j whose taps can still reach the row, with positions of j and j+1
  typedef struct packed {
    logic [ROW_W-1:0] row;
    logic [INDEX_W-1:0] index;
    logic [POS_W-1:0] position;
    logic [POS_W-1:0] next_position;
  } walker_t;

  // entry header after the walker
  typedef struct packed {
    logic [1:0] plane;
    logic [ROW_W-1:0] row;
    logic [SEG_W-1:0] seg;
    logic row_last;
    logic pic_last;
  } entry_head_t;

  // entry header with its tap masks
  typedef struct packed {
    logic [1:0] plane;
    logic [SEG_W-1:0] seg;
    logic row_last;
    logic pic_last;
    logic [OUT_ROW_W-1:0] index;
    logic [VTAPS-1:0] mask_a;
    logic [VTAPS-1:0] mask_b;
    logic [PHASE_W-1:0] coef_a;
    logic [PHASE_W-1:0] coef_b;
  } tap_head_t;

  // entry header with its folded weights
  typedef struct packed {
    logic [1:0] plane;
    logic [SEG_W-1:0] seg;
    logic row_last;
    logic pic_last;
    vrow_t row_a;
    vrow_t row_b;
    logic signed [VWEIGHT_W-1:0] weight_a;
    logic signed [VWEIGHT_W-1:0] weight_b;
  } weight_head_t;

  // output header without its valid
  typedef struct packed {
    logic [1:0] plane;
    logic [SEG_W-1:0] seg;
    logic row_last;
    logic pic_last;
    vrow_t row_a;
    vrow_t row_b;
  } out_head_t;

  // tap t reaches row r where r = y - 1 + t, and also past either edge, with offset = r + 1 - y
  function automatic logic [VTAPS-1:0] tap_mask(
    input logic signed [OFFSET_W-1:0] offset,
    input logic top,
    input logic bottom
  );
    for (int t = 0; t < VTAPS; t++) begin
      tap_mask[t] = (offset == OFFSET_W'(t))
                  | (top & (offset >= OFFSET_W'(t)))
                  | (bottom & (offset <= OFFSET_W'(t)));
    end
  endfunction

  function automatic logic signed [VWEIGHT_W-1:0] fold(
    input logic [VTAPS-1:0] mask,
    input logic [PHASE_W-1:0] coef
  );
    logic signed [VCOEF_W-1:0] tap;
    fold = '0;
    for (int t = 0; t < VTAPS; t++) begin
      tap = coef[t*VCOEF_W +: VCOEF_W];
      if (mask[t]) begin
        fold = fold + VWEIGHT_W'(tap);
      end
    end
  endfunction

  // taps 0 and 3 always land on the ends of the tap set
  function automatic logic [1:0] tap_op(input logic [VTAPS-1:0] mask);
    if (mask[0] & mask[VTAPS-1]) begin
      tap_op = OP_ONLY;
    end else if (mask[0]) begin
      tap_op = OP_INIT;
    end else if (mask[VTAPS-1]) begin
      tap_op = OP_FINISH;
    end else begin
      tap_op = OP_ACC;
    end
  endfunction

  // plane geometry, walker 0 luma and walker 1 chroma
  logic [ROW_W-1:0] plane_rows [2];
  logic [INDEX_W-1:0] plane_outputs [2];
  logic [POS_W-1:0] plane_init [2];

  assign plane_rows[0] = setup.src_h;
  assign plane_rows[1] = {1'b0, setup.src_h[ROW_W-1:1]};
  assign plane_outputs[0] = setup.dst_h;
  assign plane_outputs[1] = {1'b0, setup.dst_h[INDEX_W-1:1]};
  assign plane_init[0] = POS_W'(setup.v_init_y);
  assign plane_init[1] = POS_W'(setup.v_init_c);

  // the working setup is valid from the cycle after the start
  logic restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= pic_start;
    end
  end

  // stage valids
  logic entry_valid;
  logic tap_valid;
  logic weight_valid;
  logic out_valid;
  logic [LANES-1:0] entry_lane_valid;
  logic [LANES-1:0] tap_lane_valid;
  logic [LANES-1:0] weight_lane_valid;
  logic [LANES-1:0] out_lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      tap_valid <= 1'b0;
      weight_valid <= 1'b0;
      out_valid <= 1'b0;
      entry_lane_valid <= '0;
      tap_lane_valid <= '0;
      weight_lane_valid <= '0;
      out_lane_valid <= '0;
    end else if (!hold) begin
      entry_valid <= head_in.valid;
      tap_valid <= entry_valid;
      weight_valid <= tap_valid;
      out_valid <= weight_valid;
      for (int l = 0; l < LANES; l++) begin
        entry_lane_valid[l] <= lanes_in[l].valid;
      end
      tap_lane_valid <= entry_lane_valid;
      weight_lane_valid <= tap_lane_valid;
      out_lane_valid <= weight_lane_valid;
    end
  end

  assign idle = !(entry_valid | tap_valid | weight_valid | out_valid);

  // row walkers
  // Cb and Cr share the chroma walker. Both planes have the same rows, and the Cr rows of a superblock restore
  // the start that its Cb rows began from.
  logic accept;
  walker_t current [2];

  assign accept = head_in.valid & !hold;

  for (genvar w = 0; w < 2; w++) begin : g_walker
    walker_t held;
    walker_t saved;
    walker_t next;
    walker_t start;
    logic [ROW_W-1:0] centre;
    logic own;
    logic resume;
    logic done;
    logic advance;
    logic current_clock;
    logic saved_clock;

    // a row_first of the saved start row is a later superblock column of the same superblock row
    assign own = (head_in.plane != PLANE_Y) == (w == 1);
    assign resume = head_in.row_first & (head_in.row == saved.row);
    assign current[w] = held;

    // the held row is the last tap row of output row j, so a new row starts at j+1
    assign centre = held.position[POS_W-1:FRACTION_W];
    assign done = {1'b0, held.row} >= {1'b0, centre} + OFFSET_W'(2);
    assign advance = done & (head_in.row != held.row);

    always_comb begin
      if (resume) begin
        next = saved;
      end else if (advance) begin
        next.row = head_in.row;
        next.index = held.index + INDEX_W'(1);
        next.position = held.next_position;
        next.next_position = held.next_position + POS_W'(setup.v_step);
      end else begin
        next = held;
        next.row = head_in.row;
      end
    end

    always_comb begin
      start.row = '0;
      start.index = '0;
      start.position = plane_init[w];
      start.next_position = plane_init[w] + POS_W'(setup.v_step);
    end

    scl_clock_gate u_current_gate (
      .clk     (clk),
      .en      (restart | (accept & own)),
      .test_en (scan_en),
      .gclk    (current_clock)
    );

    // the first superblock column of a new superblock row moves the saved start
    scl_clock_gate u_saved_gate (
      .clk     (clk),
      .en      (restart | (accept & own & head_in.row_first & !resume)),
      .test_en (scan_en),
      .gclk    (saved_clock)
    );

    always_ff @(posedge current_clock) begin
      held <= restart ? start : next;
    end

    always_ff @(posedge saved_clock) begin
      saved <= restart ? start : next;
    end

    // rows of a plane arrive in order, one step at a time
    always_ff @(posedge clk) begin
      if (rst_n & accept & own & !restart & !resume) begin
        assert ((head_in.row == held.row) | (head_in.row == held.row + ROW_W'(1)));
      end
    end
  end

  // entry stage
  entry_head_t entry_head;
  logic entry_head_clock;

  scl_clock_gate u_entry_head_gate (
    .clk     (clk),
    .en      (!hold & head_in.valid),
    .test_en (scan_en),
    .gclk    (entry_head_clock)
  );

  always_ff @(posedge entry_head_clock) begin
    entry_head.plane <= head_in.plane;
    entry_head.row <= head_in.row;
    entry_head.seg <= head_in.seg;
    entry_head.row_last <= head_in.row_last;
    entry_head.pic_last <= head_in.pic_last;
  end

  // tap masks and phase coefficients of rows j and j+1
  walker_t state;
  logic chroma;
  logic [ROW_W-1:0] rows;
  logic [INDEX_W-1:0] outputs;
  logic top;
  logic bottom;
  logic in_picture;
  logic reach_a;
  logic reach_b;
  logic signed [OFFSET_W-1:0] offset_a;
  logic signed [OFFSET_W-1:0] offset_b;
  logic [PHASES-1:0][PHASE_W-1:0] plane_coef;
  tap_head_t tap_next;
  tap_head_t tap_head;
  logic tap_head_clock;

  assign chroma = entry_head.plane != PLANE_Y;
  assign state = chroma ? current[1] : current[0];
  assign rows = chroma ? plane_rows[1] : plane_rows[0];
  assign outputs = chroma ? plane_outputs[1] : plane_outputs[0];
  assign plane_coef = chroma ? vcoef_c : vcoef_y;

  assign top = entry_head.row == '0;
  assign bottom = entry_head.row == rows - ROW_W'(1);
  assign in_picture = entry_head.row < rows;
  assign reach_a = state.index < outputs;
  assign reach_b = state.index + INDEX_W'(1) < outputs;
  assign offset_a = OFFSET_W'(entry_head.row) + OFFSET_W'(1) - OFFSET_W'(state.position[POS_W-1:FRACTION_W]);
  assign offset_b = OFFSET_W'(entry_head.row) + OFFSET_W'(1) - OFFSET_W'(state.next_position[POS_W-1:FRACTION_W]);

  always_comb begin
    tap_next.plane = entry_head.plane;
    tap_next.seg = entry_head.seg;
    tap_next.row_last = entry_head.row_last;
    tap_next.pic_last = entry_head.pic_last;
    tap_next.index = state.index[OUT_ROW_W-1:0];
    tap_next.mask_a = (in_picture & reach_a) ? tap_mask(offset_a, top, bottom) : '0;
    tap_next.mask_b = (in_picture & reach_b) ? tap_mask(offset_b, top, bottom) : '0;
    tap_next.coef_a = plane_coef[state.position[FRACTION_W-1:PHASE_LSB]];
    tap_next.coef_b = plane_coef[state.next_position[FRACTION_W-1:PHASE_LSB]];
  end

  scl_clock_gate u_tap_head_gate (
    .clk     (clk),
    .en      (!hold & entry_valid),
    .test_en (scan_en),
    .gclk    (tap_head_clock)
  );

  always_ff @(posedge tap_head_clock) begin
    tap_head <= tap_next;
  end

  // folded weights and ops
  weight_head_t weight_next;
  weight_head_t weight_head;
  logic weight_head_clock;

  always_comb begin
    weight_next.plane = tap_head.plane;
    weight_next.seg = tap_head.seg;
    weight_next.row_last = tap_head.row_last;
    weight_next.pic_last = tap_head.pic_last;
    weight_next.row_a.valid = |tap_head.mask_a;
    weight_next.row_a.row = tap_head.index;
    weight_next.row_a.op = tap_op(tap_head.mask_a);
    weight_next.row_b.valid = |tap_head.mask_b;
    weight_next.row_b.row = tap_head.index + OUT_ROW_W'(1);
    weight_next.row_b.op = tap_op(tap_head.mask_b);
    weight_next.weight_a = fold(tap_head.mask_a, tap_head.coef_a);
    weight_next.weight_b = fold(tap_head.mask_b, tap_head.coef_b);
  end

  scl_clock_gate u_weight_head_gate (
    .clk     (clk),
    .en      (!hold & tap_valid),
    .test_en (scan_en),
    .gclk    (weight_head_clock)
  );

  always_ff @(posedge weight_head_clock) begin
    weight_head <= weight_next;
  end

  // output header
  out_head_t out_head;
  logic out_head_clock;

  scl_clock_gate u_out_head_gate (
    .clk     (clk),
    .en      (!hold & weight_valid),
    .test_en (scan_en),
    .gclk    (out_head_clock)
  );

  always_ff @(posedge out_head_clock) begin
    out_head.plane <= weight_head.plane;
    out_head.seg <= weight_head.seg;
    out_head.row_last <= weight_head.row_last;
    out_head.pic_last <= weight_head.pic_last;
    out_head.row_a <= weight_head.row_a;
    out_head.row_b <= weight_head.row_b;
  end

  always_comb begin
    head_out.valid = out_valid;
    head_out.plane = out_head.plane;
    head_out.seg = out_head.seg;
    head_out.row_last = out_head.row_last;
    head_out.pic_last = out_head.pic_last;
    head_out.row_a = out_head.row_a;
    head_out.row_b = out_head.row_b;
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic entry_clock;
    logic tap_clock;
    logic weight_clock;
    logic out_clock;

    scl_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (!hold & lanes_in[l].valid),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    scl_clock_gate u_tap_gate (
      .clk     (clk),
      .en      (!hold & entry_lane_valid[l]),
      .test_en (scan_en),
      .gclk    (tap_clock)
    );

    scl_clock_gate u_weight_gate (
      .clk     (clk),
      .en      (!hold & tap_lane_valid[l]),
      .test_en (scan_en),
      .gclk    (weight_clock)
    );

    scl_clock_gate u_out_gate (
      .clk     (clk),
      .en      (!hold & weight_lane_valid[l]),
      .test_en (scan_en),
      .gclk    (out_clock)
    );

    // horizontal results wait for their weights
    logic [OUT_COL_W-1:0] entry_col;
    logic [OUT_COL_W-1:0] tap_col;
    logic [OUT_COL_W-1:0] weight_col;
    logic signed [HRES_W-1:0] entry_value;
    logic signed [HRES_W-1:0] tap_value;
    logic signed [HRES_W-1:0] weight_value;

    always_ff @(posedge entry_clock) begin
      entry_col <= lanes_in[l].col;
      entry_value <= lanes_in[l].value;
    end

    always_ff @(posedge tap_clock) begin
      tap_col <= entry_col;
      tap_value <= entry_value;
    end

    always_ff @(posedge weight_clock) begin
      weight_col <= tap_col;
      weight_value <= tap_value;
    end

    // products, at most 2047 x 512 in magnitude
    logic signed [HRES_W+VWEIGHT_W-1:0] full_a;
    logic signed [HRES_W+VWEIGHT_W-1:0] full_b;
    logic [OUT_COL_W-1:0] out_col;
    logic signed [SUM_W-1:0] out_product_a;
    logic signed [SUM_W-1:0] out_product_b;

    assign full_a = weight_value * weight_head.weight_a;
    assign full_b = weight_value * weight_head.weight_b;

    always_ff @(posedge out_clock) begin
      out_col <= weight_col;
      out_product_a <= full_a[SUM_W-1:0];
      out_product_b <= full_b[SUM_W-1:0];
    end

    assign lanes_out[l].valid = out_lane_valid[l];
    assign lanes_out[l].col = out_col;
    assign lanes_out[l].product_a = out_product_a;
    assign lanes_out[l].product_b = out_product_b;
  end

endmodule
