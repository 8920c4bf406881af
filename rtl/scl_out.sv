module scl_out
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  setup_t setup,
  input  fin_head_t fin_head,
  input  fin_lane_t [LANES-1:0] fin_lanes,
  output logic credit_return,
  output logic addr_idle,
  output logic pic_done,
  output logic write_error,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic scan_en
);

  // the beat buffer holds a whole burst of 16 beats, because a burst is only issued once it is closed
  localparam int BEATS = 16;
  localparam int BURSTS = 4;

  // rounding and clipping
  // the limits are compared on the sum itself, so that only the low ten bits wait for the rounding carry
  logic [LANES-1:0][SAMPLE_W-1:0] lane_value;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [SUM_W-1:0] sum;
    logic below;
    logic above;
    logic [SAMPLE_W-1:0] nearest;

    assign sum = fin_lanes[i].sum;
    assign below = sum[SUM_W-1] && !(&sum[SUM_W-2:5]);
    assign above = !sum[SUM_W-1] && (sum[SUM_W-2:SAMPLE_W+6] != '0 || &sum[SAMPLE_W+5:5]);
    assign nearest = sum[SAMPLE_W+5:6] + SAMPLE_W'(sum[5]);

    always_comb begin
      if (below) begin
        lane_value[i] = '0;
      end else if (above) begin
        lane_value[i] = '1;
      end else begin
        lane_value[i] = nearest;
      end
    end
  end

  // lane positions, against the beat of the first valid lane
  logic [OUT_COL_W-1:3] entry_beat;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_upper;
  logic [LANES-1:0] lane_last_slot;
  logic [LANES-1:0][2:0] lane_slot;
  logic entry_data;
  logic entry_completes;
  logic entry_spill;
  logic entry_close;

  always_comb begin
    entry_beat = fin_lanes[LANES-1].col[OUT_COL_W-1:3];
    for (int i = LANES - 2; i >= 0; i--) begin
      if (fin_lanes[i].valid) begin
        entry_beat = fin_lanes[i].col[OUT_COL_W-1:3];
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_position
    assign lane_valid[i] = fin_lanes[i].valid;
    assign lane_upper[i] = fin_lanes[i].col[OUT_COL_W-1:3] != entry_beat;
    assign lane_slot[i] = fin_lanes[i].col[2:0];
    assign lane_last_slot[i] = &fin_lanes[i].col[2:0];
  end

  assign entry_data = |lane_valid;
  assign entry_completes = |(lane_valid & ~lane_upper & lane_last_slot);
  assign entry_spill = |(lane_valid & lane_upper);
  assign entry_close = fin_head.seg_last || fin_head.pic_last;

  // open row segments by row parity
  // at the bottom edge of a plane rows j and j+1 finish on one input row and their entries interleave. The
  // segment that opens second is held whole in the packer and written after it closes. A marker closes both.
  logic entry_parity;
  logic [1:0] segment_open;
  logic [1:0] segment_held;
  logic own_open;
  logic other_open;
  logic entry_opens;
  logic entry_hold;
  logic close_all;
  logic entry_release;

  assign entry_parity = fin_head.row[0];
  assign own_open = segment_open[entry_parity];
  assign other_open = segment_open[!entry_parity];
  assign entry_opens = entry_data && !own_open;
  assign entry_hold = entry_data && (own_open ? segment_held[entry_parity] : other_open);
  assign close_all = entry_close && !entry_data;
  assign entry_release = entry_close && (entry_hold || (close_all && segment_held != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= '0;
      segment_held <= '0;
    end else if (fin_head.valid) begin
      if (close_all) begin
        segment_open <= '0;
        segment_held <= '0;
      end else if (entry_data) begin
        segment_open[entry_parity] <= !entry_close;
        segment_held[entry_parity] <= entry_hold && !entry_close;
      end
    end
  end

  // input buffer
  typedef struct packed {
    logic [1:0] plane;
    logic data;
    logic opens;
    logic hold;
    logic release_held;
    logic close;
    logic pic_last;
    logic completes;
    logic spill;
    logic [LANES-1:0] lane_valid;
    logic [LANES-1:0] lane_upper;
    logic [LANES-1:0][2:0] lane_slot;
    logic [LANES-1:0][SAMPLE_W-1:0] lane_value;
  } entry_t;

  entry_t arrival;
  entry_t entry;
  logic entry_pop;
  logic entry_empty;
  logic entries_full;

  assign arrival.plane = fin_head.plane;
  assign arrival.data = entry_data;
  assign arrival.opens = entry_opens;
  assign arrival.hold = entry_hold;
  assign arrival.release_held = entry_release;
  assign arrival.close = entry_close;
  assign arrival.pic_last = fin_head.pic_last;
  assign arrival.completes = entry_completes;
  assign arrival.spill = entry_spill;
  assign arrival.lane_valid = lane_valid;
  assign arrival.lane_upper = lane_upper;
  assign arrival.lane_slot = lane_slot;
  assign arrival.lane_value = lane_value;

  scl_out_queue #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (OUT_CREDITS)
  ) u_entries (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fin_head.valid),
    .push_data (arrival),
    .pop       (entry_pop),
    .head      (entry),
    .empty     (entry_empty),
    .full      (entries_full),
    .scan_en   (scan_en)
  );

  // row address of each segment, from its first entry with samples
  logic segment_start;
  logic address_valid;
  logic [39:4] address;

  assign segment_start = fin_head.valid && entry_opens;

  scl_out_address u_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .setup   (setup),
    .start   (segment_start),
    .plane   (fin_head.plane),
    .row     (fin_head.row),
    .beat    (entry_beat),
    .valid   (address_valid),
    .address (address),
    .scan_en (scan_en)
  );

  logic [39:4] segment_address;
  logic segment_pop;
  logic segment_empty;
  logic segments_full;

  scl_out_queue #(
    .WIDTH (36),
    .DEPTH (OUT_CREDITS)
  ) u_segments (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (address_valid),
    .push_data (address),
    .pop       (segment_pop),
    .head      (segment_address),
    .empty     (segment_empty),
    .full      (segments_full),
    .scan_en   (scan_en)
  );

  // packing into beats and bursts
  logic beat_room;
  logic beat_write;
  logic [7:0][SAMPLE_W-1:0] beat_data;
  logic [7:0] beat_strobe;
  logic beat_last;
  logic beat_mark_last;
  logic burst_room;
  logic burst_push;
  logic pack_busy;

  typedef struct packed {
    logic present;
    logic pic_end;
    logic [39:4] address;
    logic [3:0] length;
    logic [1:0] plane;
  } burst_t;

  burst_t burst_in;
  burst_t burst;

  scl_out_pack u_pack (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_ready     (!entry_empty),
    .entry_plane     (entry.plane),
    .entry_data      (entry.data),
    .entry_opens     (entry.opens),
    .entry_hold      (entry.hold),
    .entry_release   (entry.release_held),
    .entry_close     (entry.close),
    .entry_pic_last  (entry.pic_last),
    .entry_completes (entry.completes),
    .entry_spill     (entry.spill),
    .lane_valid      (entry.lane_valid),
    .lane_upper      (entry.lane_upper),
    .lane_slot       (entry.lane_slot),
    .lane_value      (entry.lane_value),
    .entry_pop       (entry_pop),
    .segment_ready   (!segment_empty),
    .segment_address (segment_address),
    .segment_pop     (segment_pop),
    .beat_room       (beat_room),
    .beat_write      (beat_write),
    .beat_data       (beat_data),
    .beat_strobe     (beat_strobe),
    .beat_last       (beat_last),
    .beat_mark_last  (beat_mark_last),
    .burst_room      (burst_room),
    .burst_push      (burst_push),
    .burst_present   (burst_in.present),
    .burst_pic_end   (burst_in.pic_end),
    .burst_address   (burst_in.address),
    .burst_length    (burst_in.length),
    .burst_plane     (burst_in.plane),
    .busy            (pack_busy),
    .scan_en         (scan_en)
  );

  logic beat_read;
  logic [7:0][SAMPLE_W-1:0] head_data;
  logic [7:0] head_strobe;
  logic head_last;

  scl_out_beats #(
    .DEPTH (BEATS)
  ) u_beats (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (beat_write),
    .write_data   (beat_data),
    .write_strobe (beat_strobe),
    .write_last   (beat_last),
    .mark_last    (beat_mark_last),
    .read         (beat_read),
    .head_data    (head_data),
    .head_strobe  (head_strobe),
    .head_last    (head_last),
    .room         (beat_room),
    .scan_en      (scan_en)
  );

  logic burst_pop;
  logic burst_empty;
  logic burst_full;

  assign burst_room = !burst_full;

  scl_out_queue #(
    .WIDTH ($bits(burst_t)),
    .DEPTH (BURSTS)
  ) u_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (burst_push),
    .push_data (burst_in),
    .pop       (burst_pop),
    .head      (burst),
    .empty     (burst_empty),
    .full      (burst_full),
    .scan_en   (scan_en)
  );

  // write channels and responses
  logic [2:0] pending_full;
  logic tracker_free;
  logic issue;
  logic record;
  logic address_busy;

  scl_out_master u_master (
    .clk           (clk),
    .rst_n         (rst_n),
    .burst_ready   (!burst_empty),
    .burst_present (burst.present),
    .burst_pic_end (burst.pic_end),
    .burst_address (burst.address),
    .burst_length  (burst.length),
    .burst_plane   (burst.plane),
    .burst_pop     (burst_pop),
    .beat_data     (head_data),
    .beat_strobe   (head_strobe),
    .beat_last     (head_last),
    .beat_read     (beat_read),
    .pending_full  (pending_full),
    .tracker_free  (tracker_free),
    .issue         (issue),
    .record        (record),
    .address_busy  (address_busy),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .scan_en       (scan_en)
  );

  scl_out_response u_response (
    .clk          (clk),
    .rst_n        (rst_n),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bid    (m_axi_bid),
    .m_axi_bresp  (m_axi_bresp),
    .issue        (issue),
    .issue_plane  (burst.plane),
    .record       (record),
    .pending_full (pending_full),
    .tracker_free (tracker_free),
    .pic_done     (pic_done),
    .write_error  (write_error)
  );

  assign m_axi_bready = rst_n;

  // credits and address idle
  logic idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      idle <= 1'b0;
    end else begin
      credit_return <= entry_pop;
      idle <= !fin_head.valid && entry_empty && !pack_busy && burst_empty && !address_busy;
    end
  end

  // an entry on the input this cycle is not yet counted by the registered state, and the start of a picture
  // on this edge would change the setup under it
  assign addr_idle = idle && !fin_head.valid;

  // only the two rows of one input row can be open together, and the end of a picture comes on the second
  assert property (@(posedge clk) disable iff (!rst_n) !(segment_start && segment_held != '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fin_head.valid && fin_head.pic_last && entry_data && other_open));

endmodule
