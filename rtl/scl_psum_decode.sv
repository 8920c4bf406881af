module scl_psum_decode
  import scl_pkg::*;
(
  input  vhead_t head,
  input  vlane_t [LANES-1:0] lanes,
  output logic [PORTS-1:0] port_valid,
  output logic [PORTS-1:0] port_read,
  output logic [PORTS-1:0] port_write,
  output logic [PORTS-1:0][5:0] port_bank,
  output logic [PORTS-1:0][BANKS-1:0] port_select,
  output logic [PORTS-1:0][BANK_ADDR_W-1:0] port_addr,
  output logic [1:0] first_lane,
  output logic [1:0] first_sum,
  output logic first_parity,
  output logic [OUT_COL_W-1:0] first_col,
  output logic [1:0] slot_valid,
  output logic [1:0][1:0] slot_op,
  output logic [1:0][OUT_ROW_W-1:0] slot_row,
  output logic [1:0][LANES-1:0][SUM_W-1:0] slot_product,
  output logic finishing,
  output logic finish_slot,
  output logic two_finishing,
  output logic needs_credit
);

  // sum position and word parity of the first column, by its remainder modulo 66
  function automatic logic [3*128-1:0] build_first();
    logic [3*128-1:0] bits;
    bits = '0;
    for (int rem = 0; rem < 66; rem++) begin
      bits[rem*3 +: 3] = {1'((rem / 3) % 2), 2'(rem % 3)};
    end
    return bits;
  endfunction

  localparam logic [3*128-1:0] FIRST = build_first();

  // first and last valid lanes
  logic any_lane;
  logic [1:0] last_lane;

  always_comb begin
    any_lane = 1'b0;
    first_lane = '0;
    last_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lanes[i].valid) begin
        first_lane = 2'(i);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i].valid) begin
        any_lane = 1'b1;
        last_lane = 2'(i);
      end
    end
  end

  assign first_col = lanes[first_lane].col;

  // column / 66 from column = 64 * high + low: low - 2 * high lies in -126 to 63
  logic [5:0] high;
  logic [5:0] low;
  logic [8:0] rest_0;
  logic [8:0] rest_1;
  logic [8:0] rest_2;
  logic [6:0] rest;
  logic [5:0] quotient;

  assign high = first_col[11:6];
  assign low = first_col[5:0];
  assign rest_0 = {3'b000, low} - {2'b00, high, 1'b0};
  assign rest_1 = rest_0 + 9'd66;
  assign rest_2 = rest_0 + 9'd132;

  always_comb begin
    if (!rest_0[8]) begin
      rest = rest_0[6:0];
      quotient = high;
    end else if (!rest_1[8]) begin
      rest = rest_1[6:0];
      quotient = high - 6'd1;
    end else begin
      rest = rest_2[6:0];
      quotient = high - 6'd2;
    end
  end

  assign {first_parity, first_sum} = FIRST[rest*3 +: 3];

  // the last lane reaches the second word when its sum position passes 2
  logic [3:0] last_position;
  logic high_word;

  assign last_position = {2'b00, first_sum} + {2'b00, last_lane} - {2'b00, first_lane};
  assign high_word = last_position >= 4'd3;

  // rows to row slots
  logic [1:0] slot_a;
  logic [1:0] slot_b;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_a[s] = head.row_a.valid && head.row_a.row[0] == 1'(s);
    assign slot_b[s] = head.row_b.valid && head.row_b.row[0] == 1'(s);
    assign slot_valid[s] = head.valid && (slot_a[s] || slot_b[s]);
    assign slot_op[s] = slot_a[s] ? head.row_a.op : head.row_b.op;
    assign slot_row[s] = slot_a[s] ? head.row_a.row : head.row_b.row;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign slot_product[s][i] = slot_a[s] ? lanes[i].product_a : lanes[i].product_b;
    end
  end

  // update ports, index 2 * row slot + word parity
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int SLOT = p / 2;
    localparam int PARITY = p % 2;

    logic touched;

    assign touched = (first_parity == 1'(PARITY)) ? any_lane : high_word;
    assign port_valid[p] = slot_valid[SLOT] && touched;
    assign port_read[p] = port_valid[p] && (slot_op[SLOT] == OP_ACC || slot_op[SLOT] == OP_FINISH);
    assign port_write[p] = port_valid[p] && (slot_op[SLOT] == OP_INIT || slot_op[SLOT] == OP_ACC);

    scl_psum_map #(
      .SLOT     (SLOT),
      .PARITY   (PARITY)
    ) u_map (
      .plane    (head.plane),
      .rest     (rest),
      .quotient (quotient),
      .bank     (port_bank[p]),
      .select   (port_select[p]),
      .addr     (port_addr[p])
    );
  end

  // rows whose tap sets both end on the last input row finish together, and go out in row order
  logic finish_a;
  logic finish_b;

  assign finish_a = head.row_a.valid && (head.row_a.op == OP_FINISH || head.row_a.op == OP_ONLY);
  assign finish_b = head.row_b.valid && (head.row_b.op == OP_FINISH || head.row_b.op == OP_ONLY);
  assign finishing = head.valid && (finish_a || finish_b);
  assign two_finishing = head.valid && finish_a && finish_b;
  assign finish_slot = finish_a ? head.row_a.row[0] : head.row_b.row[0];
  assign needs_credit = head.valid && (finishing || head.pic_last);

endmodule
