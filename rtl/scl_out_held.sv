module scl_out_held
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [39:4] start_address,
  input  logic write,
  input  logic complete,
  input  logic [1:0] write_plane,
  input  logic [7:0][SAMPLE_W-1:0] write_data,
  input  logic [7:0] write_strobe,
  input  logic [7:0][SAMPLE_W-1:0] upper_data,
  input  logic [7:0] upper_strobe,
  input  logic close,
  input  logic close_pic_end,

  input  logic replay,
  output logic [7:0][SAMPLE_W-1:0] replay_data,
  output logic [7:0] replay_strobe,
  output logic replay_first,
  output logic replay_final,

  output logic [7:0][SAMPLE_W-1:0] open_data,
  output logic [7:0] open_strobe,
  output logic [39:4] address,
  output logic [1:0] plane,
  output logic pic_end,
  output logic active,
  output logic pending,
  input  logic scan_en
);

  // a legal row segment has at most 34 samples, so at most six beats: five complete rows and the open beat
  localparam int ROWS = 5;
  localparam int INDEX_W = 3;

  logic [INDEX_W-1:0] count;
  logic [INDEX_W-1:0] index;
  logic at_open;
  logic row_write;
  logic done;

  // a full store keeps a completed beat open, as a marker may still close the segment after it. Only a broken
  // setup goes beyond, and its later samples merge into that beat, which lies inside the segment's own bytes.
  assign row_write = write && complete && count != INDEX_W'(ROWS);
  assign done = replay && replay_final;

  // segment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      pic_end <= 1'b0;
      count <= '0;
      index <= '0;
      at_open <= 1'b1;
      open_strobe <= '0;
    end else if (done) begin
      active <= 1'b0;
      pending <= 1'b0;
      count <= '0;
      index <= '0;
      at_open <= 1'b1;
      open_strobe <= '0;
    end else begin
      if (write) begin
        active <= 1'b1;
        open_strobe <= row_write ? upper_strobe : write_strobe;
      end
      if (close) begin
        pending <= 1'b1;
        pic_end <= close_pic_end;
      end
      if (row_write) begin
        count <= count + INDEX_W'(1);
        at_open <= 1'b0;
      end
      if (replay) begin
        index <= index + INDEX_W'(1);
        at_open <= index + INDEX_W'(1) == count;
      end
    end
  end

  // open beat
  logic open_clk;

  scl_clock_gate u_open_gate (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    plane <= write_plane;
    if (row_write) begin
      open_data <= upper_data;
    end else begin
      open_data <= write_data;
    end
  end

  // the segment's address leaves the segment queue when it opens, as later segments may fill that queue before
  // the replay
  logic address_clk;

  scl_clock_gate u_address_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= start_address;
  end

  // complete rows
  logic [ROWS-1:0][7:0][SAMPLE_W-1:0] row_data;
  logic [ROWS-1:0][7:0] row_strobe;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic enable;
    logic row_clk;
    logic [7:0][SAMPLE_W-1:0] samples;
    logic [7:0] strobes;

    assign enable = row_write && count == INDEX_W'(r);

    scl_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      samples <= write_data;
      strobes <= write_strobe;
    end

    assign row_data[r] = samples;
    assign row_strobe[r] = strobes;
  end

  // replay, rows first and the open beat last
  // the open beat is selected by a flop of its own, to keep the count compare off the wide select. A marker
  // can close the segment just after a row was completed, so the open beat may be empty.
  always_comb begin
    replay_data = open_data;
    replay_strobe = open_strobe;
    if (!at_open) begin
      for (int r = 0; r < ROWS; r++) begin
        if (index == INDEX_W'(r)) begin
          replay_data = row_data[r];
          replay_strobe = row_strobe[r];
        end
      end
    end
  end

  assign replay_first = index == '0;
  assign replay_final = open_strobe == '0 ? index + INDEX_W'(1) == count : at_open;

  assert property (@(posedge clk) disable iff (!rst_n) !(write && pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(start && (active || !write)));
  assert property (@(posedge clk) disable iff (!rst_n) !(replay && !pending));
  assert property (@(posedge clk) disable iff (!rst_n) pending |-> (count != '0 || open_strobe != '0));
  assert property (@(posedge clk) disable iff (!rst_n) at_open == (index == count));

endmodule
