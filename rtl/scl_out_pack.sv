module scl_out_pack
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic entry_ready,
  input  logic [1:0] entry_plane,
  input  logic entry_data,
  input  logic entry_opens,
  input  logic entry_hold,
  input  logic entry_release,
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
  logic take;
  logic main_take;
  logic hold_take;
  logic flush;
  logic replay;
  logic step;

  logic held_active;
  logic held_pending;
  logic held_pic_end;
  logic [1:0] held_plane;
  logic [39:4] held_address;
  logic [SLOTS-1:0] held_strobe;
  logic [SLOTS-1:0][SAMPLE_W-1:0] held_data;
  logic [SLOTS-1:0] replay_strobe;
  logic [SLOTS-1:0][SAMPLE_W-1:0] replay_data;
  logic replay_first;
  logic replay_final;

  assign take = entry_ready && !flush_pending && !held_pending && beat_room && burst_room
             && (!entry_opens || segment_ready);
  assign main_take = take && !entry_hold;
  assign hold_take = take && entry_hold;
  assign flush = flush_pending && beat_room && burst_room;
  assign entry_pop = take;

  // a held segment is replayed once it has closed, which is after the open segment has closed and flushed
  assign replay = held_pending && beat_room && burst_room;
  assign step = main_take || flush || replay;
  assign segment_pop = take && entry_opens;

  // open beat address and burst limits
  logic [39:4] current_address;
  logic page_end;
  logic burst_end;

  always_comb begin
    if (segment_active || !replay_first) begin
      current_address = beat_address;
    end else if (held_pending) begin
      current_address = held_address;
    end else begin
      current_address = segment_address;
    end
  end

  assign page_end = &current_address[11:4];
  assign burst_end = &burst_count;

  // merged beats
  // each destination has a merge of its own, so that the hold flag only reaches enables and the replay
  // select stays off the open beat
  logic [SLOTS-1:0] source_strobe;
  logic [SLOTS-1:0][SAMPLE_W-1:0] source_data;
  logic [SLOTS-1:0] entry_strobe;
  logic [SLOTS-1:0] open_beat_strobe;
  logic [SLOTS-1:0][SAMPLE_W-1:0] open_beat_data;
  logic [SLOTS-1:0] held_beat_strobe;
  logic [SLOTS-1:0][SAMPLE_W-1:0] held_beat_data;

  assign source_strobe = held_pending ? replay_strobe : open_strobe;
  assign source_data = held_pending ? replay_data : open_data;
  assign entry_strobe = (flush_pending || held_pending) ? '0 : lower_strobe;
  assign beat_strobe = source_strobe | entry_strobe;
  assign open_beat_strobe = open_strobe | entry_strobe;
  assign held_beat_strobe = held_strobe | entry_strobe;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign beat_data[s] = entry_strobe[s] ? lower_data[s] : source_data[s];
    assign open_beat_data[s] = entry_strobe[s] ? lower_data[s] : open_data[s];
    assign held_beat_data[s] = entry_strobe[s] ? lower_data[s] : held_data[s];
  end

  // a beat leaves when its last slot is filled or its segment closes
  logic entry_emit;

  assign entry_emit = entry_data
                    ? (entry_completes || entry_spill || entry_close)
                    : (entry_close && open_strobe != '0);
  assign beat_write = flush || replay || (main_take && entry_emit);
  assign beat_last = flush || page_end || burst_end || (held_pending ? replay_final : entry_close && !entry_spill);

  // a marker that closes a segment after its last beat has left ends the burst on that beat
  assign beat_mark_last = main_take && !entry_data && entry_close && open_strobe == '0 && burst_count != '0;

  // bursts and picture ends
  // the end of a picture waits behind a held segment that the same entry closes
  logic burst_closed;
  logic picture_end;

  assign burst_closed = (beat_write && beat_last) || beat_mark_last;
  assign picture_end = (take && entry_pic_last && !entry_spill && !entry_release)
                    || (flush && flush_pic_end)
                    || (replay && replay_final && held_pic_end);
  assign burst_push = burst_closed || picture_end;
  assign burst_present = burst_closed;
  assign burst_pic_end = picture_end;
  assign burst_address = burst_count == '0 ? current_address : burst_start;
  assign burst_length = beat_mark_last ? burst_count - 4'd1 : burst_count;
  assign burst_plane = held_pending ? held_plane : (segment_active ? plane : entry_plane);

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
      end else if (main_take) begin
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
        open_strobe <= main_take ? upper_strobe : '0;
      end else if (main_take) begin
        open_strobe <= open_beat_strobe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_take && entry_opens) begin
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
      open_data <= open_beat_data;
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

  // held segment
  scl_out_held u_held (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (hold_take && entry_opens),
    .start_address (segment_address),
    .write         (hold_take),
    .complete      (entry_spill || (entry_completes && !entry_close)),
    .write_plane   (entry_plane),
    .write_data    (held_beat_data),
    .write_strobe  (held_beat_strobe),
    .upper_data    (upper_data),
    .upper_strobe  (upper_strobe),
    .close         (take && entry_release),
    .close_pic_end (entry_pic_last),
    .replay        (replay),
    .replay_data   (replay_data),
    .replay_strobe (replay_strobe),
    .replay_first  (replay_first),
    .replay_final  (replay_final),
    .open_data     (held_data),
    .open_strobe   (held_strobe),
    .address       (held_address),
    .plane         (held_plane),
    .pic_end       (held_pic_end),
    .active        (held_active),
    .pending       (held_pending),
    .scan_en       (scan_en)
  );

  assign busy = segment_active || held_active;

  // lanes of one entry are consecutive columns, and only an entry that completes its beat can spill
  assert property (@(posedge clk) disable iff (!rst_n) !(take && entry_spill && !entry_completes));

  // the input side and the packer must agree on which segments are open
  assert property (@(posedge clk) disable iff (!rst_n) !(main_take && entry_opens && segment_active));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(main_take && entry_data && !entry_opens && !segment_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(held_pending && (segment_active || flush_pending)));

endmodule
