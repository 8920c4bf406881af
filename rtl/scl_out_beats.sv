module scl_out_beats
  import scl_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic [7:0][SAMPLE_W-1:0] write_data,
  input  logic [7:0] write_strobe,
  input  logic write_last,
  input  logic mark_last,
  input  logic read,
  output logic [7:0][SAMPLE_W-1:0] head_data,
  output logic [7:0] head_strobe,
  output logic head_last,
  output logic room,
  input  logic scan_en
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] previous_pointer;
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (read) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      if (write && !read) begin
        count <= count + COUNT_W'(1);
      end else if (read && !write) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  assign previous_pointer = write_pointer - POINTER_W'(1);
  assign room = count != COUNT_W'(DEPTH);

  // samples and strobes
  logic [DEPTH-1:0][7:0][SAMPLE_W-1:0] data;
  logic [DEPTH-1:0][7:0] strobe;
  logic [DEPTH-1:0] last;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic enable;
    logic entry_clk;
    logic [7:0][SAMPLE_W-1:0] samples;
    logic [7:0] strobes;

    assign enable = write && write_pointer == POINTER_W'(i);

    scl_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      samples <= write_data;
      strobes <= write_strobe;
    end

    assign data[i] = samples;
    assign strobe[i] = strobes;

    // the last flag can also be set after the write, while its burst is still open
    always_ff @(posedge clk) begin
      if (enable) begin
        last[i] <= write_last;
      end else if (mark_last && previous_pointer == POINTER_W'(i)) begin
        last[i] <= 1'b1;
      end
    end
  end

  assign head_data = data[read_pointer];
  assign head_strobe = strobe[read_pointer];
  assign head_last = last[read_pointer];

  assert property (@(posedge clk) disable iff (!rst_n) !(write && !room && !read));
  assert property (@(posedge clk) disable iff (!rst_n) !(read && count == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(write && mark_last));

endmodule
