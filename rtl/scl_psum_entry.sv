module scl_psum_entry
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic consume,
  input  logic second_issue,
  input  vhead_t head,
  input  vlane_t [LANES-1:0] lanes,
  input  logic [1:0] first_lane,
  input  logic [1:0] first_sum,
  input  logic first_parity,
  input  logic [OUT_COL_W-1:0] first_col,
  input  logic [1:0] slot_valid,
  input  logic [1:0][1:0] slot_op,
  input  logic [1:0][OUT_ROW_W-1:0] slot_row,
  input  logic [1:0][LANES-1:0][SUM_W-1:0] slot_product,
  input  logic finishing,
  input  logic finish_slot,
  input  logic two_finishing,

  output logic e0_valid,
  output logic e0_pic_last,
  output logic [1:0] e0_plane,
  output logic [SEG_W-1:0] e0_seg,
  output logic e0_row_last,
  output logic [1:0] e0_slot_valid,
  output logic [1:0][1:0] e0_slot_op,
  output logic [1:0][OUT_ROW_W-1:0] e0_slot_row,

  input  logic [PORTS-1:0] test_write,
  input  logic [WORD_W-1:0] test_wdata,
  output logic [PORTS-1:0][WORD_W-1:0] product,
  output logic [PORTS-1:0][3:0] mask,

  output logic out_valid,
  output logic out_finishing,
  output logic out_slot,
  output logic [1:0] out_plane,
  output logic [OUT_ROW_W-1:0] out_row,
  output logic [SEG_W-1:0] out_seg,
  output logic out_seg_last,
  output logic out_pic_last,
  output logic [LANES-1:0] out_lane_valid,
  output logic [1:0] out_first_lane,
  output logic [OUT_COL_W-1:0] out_first_col,
  output logic [LANES-1:0][1:0][2:0] out_lane_select,
  output logic busy
);

  // fields carried to the output stage
  typedef struct packed {
    logic finishing;
    logic slot;
    logic [1:0] plane;
    logic [OUT_ROW_W-1:0] row;
    logic [SEG_W-1:0] seg;
    logic seg_last;
    logic pic_last;
    logic [LANES-1:0] lane_valid;
    logic [1:0] first_lane;
    logic [OUT_COL_W-1:0] first_col;
  } carry_t;

  logic [3:0] valid;
  logic second_0;

  // the second pass of an entry runs from the e0 registers, which no entry has replaced since
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      second_0 <= 1'b0;
    end else begin
      valid <= {valid[2:0], consume || second_issue};
      second_0 <= second_issue;
    end
  end

  assign busy = |valid;

  // e0
  logic gclk_0;
  carry_t carry_0;
  logic [1:0] first_sum_0;
  logic first_parity_0;
  logic [1:0] slot_valid_0;
  logic [1:0][1:0] slot_op_0;
  logic [1:0][OUT_ROW_W-1:0] slot_row_0;
  logic [1:0][LANES-1:0][SUM_W-1:0] product_0;
  logic two_0;

  scl_clock_gate u_gate_0 (
    .clk     (clk),
    .en      (consume),
    .test_en (scan_en),
    .gclk    (gclk_0)
  );

  always_ff @(posedge gclk_0) begin
    carry_0.finishing <= finishing;
    carry_0.slot <= finish_slot;
    carry_0.plane <= head.plane;
    carry_0.row <= slot_row[finish_slot];
    carry_0.seg <= head.seg;
    carry_0.seg_last <= head.row_last;
    carry_0.pic_last <= head.pic_last;
    for (int i = 0; i < LANES; i++) begin
      carry_0.lane_valid[i] <= lanes[i].valid;
    end
    carry_0.first_lane <= first_lane;
    carry_0.first_col <= first_col;
    first_sum_0 <= first_sum;
    first_parity_0 <= first_parity;
    slot_valid_0 <= slot_valid;
    slot_op_0 <= slot_op;
    slot_row_0 <= slot_row;
    product_0 <= slot_product;
    two_0 <= two_finishing;
  end

  assign e0_valid = valid[0] && !second_0;
  assign e0_pic_last = carry_0.pic_last;
  assign e0_plane = carry_0.plane;
  assign e0_seg = carry_0.seg;
  assign e0_row_last = carry_0.seg_last;
  assign e0_slot_valid = slot_valid_0;
  assign e0_slot_op = slot_op_0;
  assign e0_slot_row = slot_row_0;

  // lanes to sums: a lane's position counts sums from the first sum of the first word
  logic [PORTS-1:0][2:0][LANES-1:0] route;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < 3; g++) begin
        for (int i = 0; i < LANES; i++) begin
          logic [3:0] position;
          logic [3:0] target;
          position = {2'b00, first_sum_0} + 4'(i) - {2'b00, carry_0.first_lane};
          target = ((p % 2) == int'(first_parity_0)) ? 4'(g) : 4'(g + 3);
          route[p][g][i] = carry_0.lane_valid[i] && slot_valid_0[p / 2] && position == target;
        end
      end
    end
  end

  // e1, where the second pass takes the other row and the picture's end moves to it
  logic gclk_1;
  carry_t carry_next;
  carry_t carry_1;
  logic [PORTS-1:0][2:0][LANES-1:0] route_1;
  logic [1:0][LANES-1:0][SUM_W-1:0] product_1;

  scl_clock_gate u_gate_1 (
    .clk     (clk),
    .en      (valid[0]),
    .test_en (scan_en),
    .gclk    (gclk_1)
  );

  always_comb begin
    carry_next = carry_0;
    if (second_0) begin
      carry_next.slot = !carry_0.slot;
      carry_next.row = slot_row_0[!carry_0.slot];
    end else begin
      carry_next.pic_last = carry_0.pic_last && !two_0;
    end
  end

  always_ff @(posedge gclk_1) begin
    carry_1 <= carry_next;
    route_1 <= route;
    product_1 <= product_0;
  end

  // scatter into the ports' operand registers. A test write brings its whole word, and in its
  // bubble the routes of the entry before must not reach the port.
  logic [PORTS-1:0][2:0][LANES-1:0] route_live;

  assign route_live = route_1 & {(PORTS*3*LANES){valid[1]}};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      product[p] = {WORD_W{test_write[p]}} & test_wdata;
      mask[p] = {4{test_write[p]}};
      for (int g = 0; g < 3; g++) begin
        for (int i = 0; i < LANES; i++) begin
          product[p][SUM_W*g +: SUM_W] = product[p][SUM_W*g +: SUM_W]
                                       | ({SUM_W{route_live[p][g][i]}} & product_1[p / 2][i]);
          mask[p][g] = mask[p][g] | route_live[p][g][i];
        end
      end
    end
  end

  // e2 and e3
  logic [LANES-1:0][1:0][2:0] lane_select;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int par = 0; par < 2; par++) begin
        for (int g = 0; g < 3; g++) begin
          lane_select[i][par][g] = route_1[2 * int'(carry_1.slot) + par][g][i];
        end
      end
    end
  end

  logic gclk_2;
  logic gclk_3;
  carry_t carry_2;
  carry_t carry_3;
  logic [LANES-1:0][1:0][2:0] lane_select_2;
  logic [LANES-1:0][1:0][2:0] lane_select_3;

  scl_clock_gate u_gate_2 (
    .clk     (clk),
    .en      (valid[1]),
    .test_en (scan_en),
    .gclk    (gclk_2)
  );

  scl_clock_gate u_gate_3 (
    .clk     (clk),
    .en      (valid[2]),
    .test_en (scan_en),
    .gclk    (gclk_3)
  );

  always_ff @(posedge gclk_2) begin
    carry_2 <= carry_1;
    lane_select_2 <= lane_select;
  end

  always_ff @(posedge gclk_3) begin
    carry_3 <= carry_2;
    lane_select_3 <= lane_select_2;
  end

  // a finishing row or the picture's end gives one output entry
  assign out_valid = valid[3] && (carry_3.finishing || carry_3.pic_last);
  assign out_finishing = carry_3.finishing;
  assign out_slot = carry_3.slot;
  assign out_plane = carry_3.plane;
  assign out_row = carry_3.row;
  assign out_seg = carry_3.seg;
  assign out_seg_last = carry_3.seg_last;
  assign out_pic_last = carry_3.pic_last;
  assign out_lane_valid = carry_3.lane_valid;
  assign out_first_lane = carry_3.first_lane;
  assign out_first_col = carry_3.first_col;
  assign out_lane_select = lane_select_3;

endmodule
