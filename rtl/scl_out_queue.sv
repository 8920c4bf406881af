module scl_out_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic full,
  input  logic scan_en
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  // DEPTH must be a power of two, as the pointers wrap
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  assign empty = count == '0;
  assign full = count == COUNT_W'(DEPTH);

  // entries
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic enable;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign enable = push && write_pointer == POINTER_W'(i);

    scl_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  assign head = entries[read_pointer];

  assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));

endmodule
