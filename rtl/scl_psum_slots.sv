module scl_psum_slots
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic valid,
  input  logic [1:0] plane,
  input  logic [SEG_W-1:0] seg,
  input  logic row_last,
  input  logic pic_last,
  input  logic [1:0] slot_valid,
  input  logic [1:0][1:0] slot_op,
  input  logic [1:0][OUT_ROW_W-1:0] slot_row,
  output logic busy,
  output logic error
);

  localparam int SEGMENTS = 1 << SEG_W;
  localparam int ROW_KEEP_W = OUT_ROW_W - 1;

  // taps counts the input rows done for the slot's output row, and is 0 while the slot is free.
  // The row slot gives the row's low bit, so only the rest is kept. An accumulate of a free slot
  // leaves it free, so that a picture with a broken setup still lets the engine go idle.
  logic [1:0] taps [4][2][SEGMENTS];
  logic [ROW_KEEP_W-1:0] rows [4][2][SEGMENTS];
  logic [3*2*SEGMENTS-1:0] open;
  logic clear;

  // every row is done by the picture's last entry, so it frees every slot, even after a broken setup
  assign clear = !rst_n || (valid && pic_last);

  // a slot moves on the last entry of each input row
  for (genvar p = 0; p < 3; p++) begin : g_plane
    for (genvar s = 0; s < 2; s++) begin : g_slot
      for (genvar n = 0; n < SEGMENTS; n++) begin : g_seg
        logic write;
        logic slot_clk;
        logic [1:0] slot_taps;
        logic [ROW_KEEP_W-1:0] slot_row_kept;
        logic [1:0] next_taps;

        assign write = valid && row_last && slot_valid[s] && plane == 2'(p) && seg == SEG_W'(n);

        always_comb begin
          case (slot_op[s])
            OP_INIT: next_taps = 2'd1;
            OP_ACC: next_taps = slot_taps + 2'(slot_taps != 2'd0);
            default: next_taps = 2'd0;
          endcase
        end

        scl_clock_gate u_gate (
          .clk     (clk),
          .en      (write || clear),
          .test_en (scan_en),
          .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          if (clear) begin
            slot_taps <= 2'd0;
          end else begin
            slot_taps <= next_taps;
          end
          slot_row_kept <= slot_row[s][OUT_ROW_W-1:1];
        end

        assign taps[p][s][n] = slot_taps;
        assign rows[p][s][n] = slot_row_kept;
        assign open[(p*2+s)*SEGMENTS+n] = slot_taps != 2'd0;
      end
    end
  end

  // plane 3 is never sent; its entries keep the read mux a power of two
  for (genvar s = 0; s < 2; s++) begin : g_unused
    for (genvar n = 0; n < SEGMENTS; n++) begin : g_seg
      assign taps[3][s][n] = 2'd0;
      assign rows[3][s][n] = '0;
    end
  end

  // read both row slots of the entry's plane and segment, check a cycle later
  logic checking;
  logic [1:0] check_valid;
  logic [1:0][1:0] check_op;
  logic [1:0][ROW_KEEP_W-1:0] check_row;
  logic [1:0][1:0] found_taps;
  logic [1:0][ROW_KEEP_W-1:0] found_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= valid;
    end
  end

  logic check_clk;

  scl_clock_gate u_check_gate (
    .clk     (clk),
    .en      (valid),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_valid <= slot_valid;
    for (int s = 0; s < 2; s++) begin
      check_op[s] <= slot_op[s];
      check_row[s] <= slot_row[s][OUT_ROW_W-1:1];
      found_taps[s] <= taps[plane][s][seg];
      found_row[s] <= rows[plane][s][seg];
    end
  end

  logic [1:0] unexpected;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (check_op[s])
        OP_INIT: unexpected[s] = found_taps[s] != 2'd0;
        OP_ACC: unexpected[s] = found_taps[s] == 2'd0 || found_taps[s] == 2'd3 || found_row[s] != check_row[s];
        OP_FINISH: unexpected[s] = found_taps[s] == 2'd0 || found_row[s] != check_row[s];
        default: unexpected[s] = found_taps[s] != 2'd0;
      endcase
      unexpected[s] = unexpected[s] && checking && check_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      busy <= 1'b0;
    end else begin
      error <= |unexpected;
      busy <= |open;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (unexpected == 2'b00)
        else $error("update that its slot did not expect");
    end
  end

endmodule
