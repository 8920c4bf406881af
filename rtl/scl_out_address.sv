module scl_out_address
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  setup_t setup,
  input  logic start,
  input  logic [1:0] plane,
  input  logic [OUT_ROW_W-1:0] row,
  input  logic [OUT_COL_W-1:3] beat,
  output logic valid,
  output logic [39:4] address,
  input  logic scan_en
);

  localparam int HALF_W = OUT_ROW_W / 2;
  localparam int PRODUCT_W = HALF_W + 20;
  localparam int DIGITS = OUT_ROW_W / 2;

  // stage 1: segment start, with the stride and its triple, and the base moved on to the first beat
  logic start_valid;
  logic start_clk;
  logic [OUT_ROW_W-1:0] start_row;
  logic [23:4] start_stride;
  logic [25:4] start_triple;
  logic [39:4] start_base;
  logic [23:4] stride;
  logic [39:4] base;

  always_comb begin
    case (plane)
      PLANE_Y: begin
        base = setup.base_y[39:4];
        stride = setup.stride_y[23:4];
      end
      PLANE_CB: begin
        base = setup.base_cb[39:4];
        stride = setup.stride_c[23:4];
      end
      default: begin
        base = setup.base_cr[39:4];
        stride = setup.stride_c[23:4];
      end
    endcase
  end

  scl_clock_gate u_start_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_row <= row;
    start_stride <= stride;
    start_triple <= {2'b00, stride} + {1'b0, stride, 1'b0};
    start_base <= base + 36'(beat);
  end

  // stage 2: row times stride in two halves, each from three radix-4 digits
  logic product_valid;
  logic product_clk;
  logic [39:4] product_base;
  logic [PRODUCT_W-1:0] product_low;
  logic [PRODUCT_W-1:0] product_high;
  logic [DIGITS-1:0][25:4] term;

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    always_comb begin
      case (start_row[2*d +: 2])
        2'd0: term[d] = '0;
        2'd1: term[d] = {2'b00, start_stride};
        2'd2: term[d] = {1'b0, start_stride, 1'b0};
        default: term[d] = start_triple;
      endcase
    end
  end

  scl_clock_gate u_product_gate (
    .clk     (clk),
    .en      (start_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_base <= start_base;
    product_low <= PRODUCT_W'(term[0]) + PRODUCT_W'({term[1], 2'b00}) + PRODUCT_W'({term[2], 4'b0000});
    product_high <= PRODUCT_W'(term[3]) + PRODUCT_W'({term[4], 2'b00}) + PRODUCT_W'({term[5], 4'b0000});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      start_valid <= start;
      product_valid <= start_valid;
    end
  end

  // stage 3: the sum goes straight into the segment address queue
  assign valid = product_valid;
  assign address = product_base + 36'(product_low) + 36'({product_high, HALF_W'(0)});

endmodule
