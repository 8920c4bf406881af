module scl_out_pack
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic entry_ready,
  input  logic [1:0] entry_plane,
  input  logic entry_close,
  input  logic entry_pic_last,
  input  logic entry_completes,
  input  logic entry_spill,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_upper,
  input  logic [LANES-1:0][2:0] lane_slot,
  input  logic [LANES-1:0][SAMPLE_W-1:0] lane_value,
  output logic entry_pop,

  input  logic segment_ready,
  input  logic [39:4] segment_address,
  output logic segment_pop,

  input  logic beat_room,
  output logic beat_write,
  output logic [7:0][SAMPLE_W-1:0] beat_data,
  output logic [7:0] beat_strobe,
  output logic beat_last,
  output logic beat_mark_last,

  input  logic burst_room,
  output logic burst_push,
  output logic burst_present,
  output logic burst_pic_end,
  output logic [39:4] burst_address,
  output logic [3:0] burst_length,
  output logic [1:0] burst_plane,

  output logic busy,
  input  logic scan_en
);

  localparam int SLOTS = 8;

  logic segment_active;
  logic flush_pending;
  logic flush_pic_end;
  logic [1:0] plane;
  logic [39:4] beat_address;
  logic [39:4] burst_start;
  logic [3:0] burst_count;
  logic [SLOTS-1:0] open_strobe;
  logic [SLOTS-1:0][SAMPLE_W-1:0] open_data;

  // lanes to the slots of the open beat and of the next one
  logic [SLOTS-1:0] lower_strobe;
  logic [SLOTS-1:0] upper_strobe;
  logic [SLOTS-1:0][SAMPLE_W-1:0] lower_data;
  logic [SLOTS-1:0][SAMPLE_W-1:0] upper_data;

  always_comb begin
    lower_strobe = '0;
    upper_strobe = '0;
    lower_data = '0;
    upper_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < LANES; i++) begin
        if (lane_valid[i] && lane_slot[i] == 3'(s)) begin
          if (lane_upper[i]) begin
            upper_strobe[s] = 1'b1;
            upper_data[s] = upper_data[s] | lane_value[i];
          end else begin
            lower_strobe[s] = 1'b1;
            lower_data[s] = lower_data[s] | lane_value[i];
          end
        end
      end
    end
  end

  // taking an entry
  // an entry that closes its segment and spills into the next beat leaves two beats, and the second one
  // goes out alone on the next cycle (flush)
  logic entry_data;
  logic starting;
  logic take;
  logic flush;
  logic step;

  assign entry_data = |lane_valid;
  assign starting = entry_data && !segment_active;
  assign take = entry_ready && !flush_pending && beat_room && burst_room && (!starting || segment_ready);
  assign flush = flush_pending && beat_room && burst_room;
  assign step = take || flush;
  assign entry_pop = take;
  assign segment_pop = take && starting;

  // open beat address and burst limits
  logic [39:4] current_address;
  logic page_end;
  logic burst_end;

  assign current_address = segment_active ? beat_address : segment_address;
  assign page_end = &current_address[11:4];
  assign burst_end = &burst_count;

  // merged beat
  logic [SLOTS-1:0] entry_strobe;

  assign entry_strobe = flush_pending ? '0 : lower_strobe;
  assign beat_strobe = open_strobe | entry_strobe;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign beat_data[s] = entry_strobe[s] ? lower_data[s] : open_data[s];
  end

  // a beat leaves when its last slot is filled or its segment closes
  logic entry_emit;

  assign entry_emit = entry_data
                    ? (entry_completes || entry_spill || entry_close)
                    : (entry_close && open_strobe != '0);
  assign beat_write = flush || (take && entry_emit);
  assign beat_last = flush || (entry_close && !entry_spill) || page_end || burst_end;

  // a marker that closes a segment after its last beat has left ends the burst on that beat
  assign beat_mark_last = take && !entry_data && entry_close && open_strobe == '0 && burst_count != '0;

  // bursts and picture ends
  logic burst_closed;
  logic picture_end;

  assign burst_closed = (beat_write && beat_last) || beat_mark_last;
  assign picture_end = (take && entry_pic_last && !entry_spill) || (flush && flush_pic_end);
  assign burst_push = burst_closed || picture_end;
  assign burst_present = burst_closed;
  assign burst_pic_end = picture_end;
  assign burst_address = burst_count == '0 ? current_address : burst_start;
  assign burst_length = beat_mark_last ? burst_count - 4'd1 : burst_count;
  assign burst_plane = segment_active ? plane : entry_plane;

  // segment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_active <= 1'b0;
      flush_pending <= 1'b0;
      flush_pic_end <= 1'b0;
      burst_count <= '0;
      open_strobe <= '0;
    end else begin
      if (flush) begin
        segment_active <= 1'b0;
        flush_pending <= 1'b0;
        flush_pic_end <= 1'b0;
      end else if (take) begin
        segment_active <= (segment_active || entry_data) && !(entry_close && !entry_spill);
        flush_pending <= entry_close && entry_spill;
        flush_pic_end <= entry_pic_last && entry_spill;
      end

      if (beat_write) begin
        burst_count <= beat_last ? '0 : burst_count + 4'd1;
      end else if (beat_mark_last) begin
        burst_count <= '0;
      end

      if (beat_write) begin
        open_strobe <= take ? upper_strobe : '0;
      end else if (take) begin
        open_strobe <= beat_strobe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_pop) begin
      plane <= entry_plane;
    end
  end

  // open beat and addresses
  logic open_clk;
  logic burst_clk;
  logic burst_load;

  scl_clock_gate u_open_gate (
    .clk     (clk),
    .en      (step),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (beat_write) begin
      open_data <= upper_data;
      beat_address <= current_address + 36'd1;
    end else begin
      open_data <= beat_data;
      beat_address <= current_address;
    end
  end

  assign burst_load = beat_write && burst_count == '0;

  scl_clock_gate u_burst_gate (
    .clk     (clk),
    .en      (burst_load),
    .test_en (scan_en),
    .gclk    (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_start <= current_address;
  end

  assign busy = segment_active;

  // lanes of one entry are consecutive columns, and only an entry that completes its beat can spill
  assert property (@(posedge clk) disable iff (!rst_n) !(take && entry_spill && !entry_completes));

endmodule
