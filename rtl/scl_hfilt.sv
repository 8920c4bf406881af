module scl_hfilt
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic [PHASES*HTAPS*HCOEF_W-1:0] hcoef_y,
  input  logic [PHASES*HTAPS*HCOEF_W-1:0] hcoef_c,
  input  lane_head_t head_in,
  input  window_t [LANES-1:0] lanes_in,
  output lane_head_t head_out,
  output hres_t [LANES-1:0] lanes_out,
  output logic idle,
  input  logic scan_en
);

  localparam int PHASE_W = HTAPS * HCOEF_W;
  localparam int WINDOW_W = HTAPS * SAMPLE_W;
  localparam int PRODUCT_W = HCOEF_W + SAMPLE_W;
  localparam int TOTAL_W = PRODUCT_W + 3;
  localparam int SCALED_W = TOTAL_W - 8;
  localparam int RESULT_MAX = 2047;

  // stage valids
  logic select_valid;
  logic product_valid;
  logic result_valid;
  logic [LANES-1:0] select_lane_valid;
  logic [LANES-1:0] product_lane_valid;
  logic [LANES-1:0] result_lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
      select_lane_valid <= '0;
      product_lane_valid <= '0;
      result_lane_valid <= '0;
    end else if (!hold) begin
      select_valid <= head_in.valid;
      product_valid <= select_valid;
      result_valid <= product_valid;
      for (int l = 0; l < LANES; l++) begin
        select_lane_valid[l] <= lanes_in[l].valid;
      end
      product_lane_valid <= select_lane_valid;
      result_lane_valid <= product_lane_valid;
    end
  end

  assign idle = !(select_valid | product_valid | result_valid);

  // headers without their valids
  typedef struct packed {
    logic [1:0] plane;
    logic [ROW_W-1:0] row;
    logic [SEG_W-1:0] seg;
    logic row_first;
    logic row_last;
    logic pic_last;
  } head_fields_t;

  head_fields_t select_head;
  head_fields_t product_head;
  head_fields_t result_head;
  logic select_head_clock;
  logic product_head_clock;
  logic result_head_clock;

  scl_clock_gate u_select_head_gate (
    .clk     (clk),
    .en      (!hold & head_in.valid),
    .test_en (scan_en),
    .gclk    (select_head_clock)
  );

  scl_clock_gate u_product_head_gate (
    .clk     (clk),
    .en      (!hold & select_valid),
    .test_en (scan_en),
    .gclk    (product_head_clock)
  );

  scl_clock_gate u_result_head_gate (
    .clk     (clk),
    .en      (!hold & product_valid),
    .test_en (scan_en),
    .gclk    (result_head_clock)
  );

  always_ff @(posedge select_head_clock) begin
    select_head.plane <= head_in.plane;
    select_head.row <= head_in.row;
    select_head.seg <= head_in.seg;
    select_head.row_first <= head_in.row_first;
    select_head.row_last <= head_in.row_last;
    select_head.pic_last <= head_in.pic_last;
  end

  always_ff @(posedge product_head_clock) begin
    product_head <= select_head;
  end

  always_ff @(posedge result_head_clock) begin
    result_head <= product_head;
  end

  always_comb begin
    head_out.valid = result_valid;
    head_out.plane = result_head.plane;
    head_out.row = result_head.row;
    head_out.seg = result_head.seg;
    head_out.row_first = result_head.row_first;
    head_out.row_last = result_head.row_last;
    head_out.pic_last = result_head.pic_last;
  end

  // coefficient table of the entry's plane
  logic [PHASES-1:0][PHASE_W-1:0] plane_coef;

  assign plane_coef = (head_in.plane == PLANE_Y) ? hcoef_y : hcoef_c;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic select_clock;
    logic product_clock;
    logic result_clock;

    scl_clock_gate u_select_gate (
      .clk     (clk),
      .en      (!hold & lanes_in[l].valid),
      .test_en (scan_en),
      .gclk    (select_clock)
    );

    scl_clock_gate u_product_gate (
      .clk     (clk),
      .en      (!hold & select_lane_valid[l]),
      .test_en (scan_en),
      .gclk    (product_clock)
    );

    scl_clock_gate u_result_gate (
      .clk     (clk),
      .en      (!hold & product_lane_valid[l]),
      .test_en (scan_en),
      .gclk    (result_clock)
    );

    // phase select
    logic [OUT_COL_W-1:0] select_col;
    logic [PHASE_W-1:0] select_coef;
    logic [WINDOW_W-1:0] select_window;

    always_ff @(posedge select_clock) begin
      select_col <= lanes_in[l].col;
      select_coef <= plane_coef[lanes_in[l].phase];
      select_window <= lanes_in[l].window;
    end

    // tap products
    logic signed [PRODUCT_W-1:0] tap_product [HTAPS];
    logic signed [PRODUCT_W-1:0] product_tap [HTAPS];
    logic [OUT_COL_W-1:0] product_col;

    for (genvar t = 0; t < HTAPS; t++) begin : g_tap
      logic signed [HCOEF_W-1:0] coefficient;
      logic signed [SAMPLE_W:0] sample;
      logic signed [PRODUCT_W:0] full;

      // the product of a 10-bit coefficient and a sample fits 20 bits
      assign coefficient = select_coef[t*HCOEF_W +: HCOEF_W];
      assign sample = {1'b0, select_window[t*SAMPLE_W +: SAMPLE_W]};
      assign full = coefficient * sample;
      assign tap_product[t] = full[PRODUCT_W-1:0];
    end

    always_ff @(posedge product_clock) begin
      product_col <= select_col;
      product_tap <= tap_product;
    end

    // sum, round and saturate
    logic signed [TOTAL_W-1:0] total;
    logic signed [SCALED_W-1:0] scaled;
    logic signed [HRES_W-1:0] value;

    always_comb begin
      total = TOTAL_W'(128);
      for (int t = 0; t < HTAPS; t++) begin
        total = total + TOTAL_W'(product_tap[t]);
      end
    end

    assign scaled = total[TOTAL_W-1:8];

    // the lower limit is -2047 so that the vertical sums keep inside 21 bits
    always_comb begin
      if (scaled > SCALED_W'(RESULT_MAX)) begin
        value = HRES_W'(RESULT_MAX);
      end else if (scaled < -SCALED_W'(RESULT_MAX)) begin
        value = -HRES_W'(RESULT_MAX);
      end else begin
        value = scaled[HRES_W-1:0];
      end
    end

    logic [OUT_COL_W-1:0] result_col;
    logic signed [HRES_W-1:0] result_value;

    always_ff @(posedge result_clock) begin
      result_col <= product_col;
      result_value <= value;
    end

    assign lanes_out[l].valid = result_lane_valid[l];
    assign lanes_out[l].col = result_col;
    assign lanes_out[l].value = result_value;
  end

endmodule
