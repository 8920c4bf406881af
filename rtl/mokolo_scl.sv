module mokolo_scl
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [1:0] ring_in_kind,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [1:0] ring_out_kind,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,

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

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic ring_side_rst_n;
  logic ring_rst_in_core_n;
  logic core_rst_in_ring_n;

  scl_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_rst_n)
  );

  scl_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (ring_side_rst_n)
  );

  // each reset carried into the other domain, both edges synchronized
  scl_sync u_ring_reset_to_core (
    .clk        (clk),
    .d          (ring_side_rst_n),
    .q          (ring_rst_in_core_n)
  );

  scl_sync u_core_reset_to_ring (
    .clk        (ring_clk),
    .d          (core_rst_n),
    .q          (core_rst_in_ring_n)
  );

  // register ring and its crossings
  frame_t ring_in_frame;
  frame_t ring_out_frame;

  logic cmd_push;
  ring_word_t cmd_push_word;
  logic cmd_full;
  logic cmd_pop;
  ring_word_t cmd_pop_word;
  logic cmd_empty;

  logic rsp_push;
  ring_word_t rsp_push_word;
  logic rsp_full;
  logic rsp_pop;
  ring_word_t rsp_pop_word;
  logic rsp_empty;

  logic cmd_ring_ready;
  logic cmd_core_ready;
  logic rsp_ring_ready;
  logic rsp_core_ready;
  logic ring_fifo_ready;
  logic core_fifo_ready;

  // both FIFOs must have left their reset hold
  assign ring_fifo_ready = cmd_ring_ready & rsp_ring_ready;
  assign core_fifo_ready = cmd_core_ready & rsp_core_ready;

  assign ring_in_frame.valid = ring_in_valid;
  assign ring_in_frame.kind = ring_in_kind;
  assign ring_in_frame.addr = ring_in_addr;
  assign ring_in_frame.data = ring_in_data;

  scl_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .core_rst_n      (core_rst_in_ring_n),
    .fifo_ready      (ring_fifo_ready),
    .frame_in        (ring_in_frame),
    .frame_out       (ring_out_frame),
    .cmd_push        (cmd_push),
    .cmd_word        (cmd_push_word),
    .cmd_full        (cmd_full),
    .rsp_pop         (rsp_pop),
    .rsp_word        (rsp_pop_word),
    .rsp_empty       (rsp_empty)
  );

  assign ring_out_valid = ring_out_frame.valid & ring_side_rst_n;
  assign ring_out_kind = ring_out_frame.kind;
  assign ring_out_addr = ring_out_frame.addr;
  assign ring_out_data = ring_out_frame.data;

  scl_cdc_fifo #(
    .WIDTH (44)
  ) u_cmd_fifo (
    .wr_clk          (ring_clk),
    .wr_rst_n        (ring_side_rst_n),
    .wr_peer_rst_n   (core_rst_in_ring_n),
    .wr_ready        (cmd_ring_ready),
    .wr_en           (cmd_push),
    .wr_data         (cmd_push_word),
    .wr_full         (cmd_full),
    .rd_clk          (clk),
    .rd_rst_n        (core_rst_n),
    .rd_peer_rst_n   (ring_rst_in_core_n),
    .rd_ready        (cmd_core_ready),
    .rd_en           (cmd_pop),
    .rd_data         (cmd_pop_word),
    .rd_empty        (cmd_empty)
  );

  scl_cdc_fifo #(
    .WIDTH (44)
  ) u_rsp_fifo (
    .wr_clk          (clk),
    .wr_rst_n        (core_rst_n),
    .wr_peer_rst_n   (ring_rst_in_core_n),
    .wr_ready        (rsp_core_ready),
    .wr_en           (rsp_push),
    .wr_data         (rsp_push_word),
    .wr_full         (rsp_full),
    .rd_clk          (ring_clk),
    .rd_rst_n        (ring_side_rst_n),
    .rd_peer_rst_n   (core_rst_in_ring_n),
    .rd_ready        (rsp_ring_ready),
    .rd_en           (rsp_pop),
    .rd_data         (rsp_pop_word),
    .rd_empty        (rsp_empty)
  );

  // registers, picture control and memory test
  setup_t setup;
  logic [PHASES*HTAPS*HCOEF_W-1:0] hcoef_y;
  logic [PHASES*HTAPS*HCOEF_W-1:0] hcoef_c;
  logic [PHASES*VTAPS*VCOEF_W-1:0] vcoef_y;
  logic [PHASES*VTAPS*VCOEF_W-1:0] vcoef_c;

  logic pic_waiting;
  logic pic_start;
  logic pic_may_start;
  logic pic_running;
  logic pic_done;
  logic pipe_idle;
  logic psum_idle;
  logic out_addr_idle;
  logic slot_error;
  logic write_error;

  mtest_req_t bank_test_req;
  logic bank_test_done;
  logic [WORD_W-1:0] bank_test_rdata;
  mtest_req_t ctx_test_req;
  logic ctx_test_done;
  logic [WORD_W-1:0] ctx_test_rdata;

  scl_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fifo_ready      (core_fifo_ready),
    .cmd_empty       (cmd_empty),
    .cmd_word        (cmd_pop_word),
    .cmd_pop         (cmd_pop),
    .rsp_full        (rsp_full),
    .rsp_push        (rsp_push),
    .rsp_word        (rsp_push_word),
    .setup           (setup),
    .hcoef_y         (hcoef_y),
    .hcoef_c         (hcoef_c),
    .vcoef_y         (vcoef_y),
    .vcoef_c         (vcoef_c),
    .pic_waiting     (pic_waiting),
    .pic_may_start   (pic_may_start),
    .pic_start       (pic_start),
    .pic_done        (pic_done),
    .pipe_idle       (pipe_idle),
    .psum_idle       (psum_idle),
    .out_addr_idle   (out_addr_idle),
    .pic_running     (pic_running),
    .slot_error      (slot_error),
    .write_error     (write_error),
    .bank_test_req   (bank_test_req),
    .bank_test_done  (bank_test_done),
    .bank_test_rdata (bank_test_rdata),
    .ctx_test_req    (ctx_test_req),
    .ctx_test_done   (ctx_test_done),
    .ctx_test_rdata  (ctx_test_rdata),
    .scan_en         (scan_en)
  );

  // tile input stage
  logic pipe_hold;
  lane_head_t tile_head;
  window_t [LANES-1:0] tile_lanes;
  logic tile_idle;

  scl_tile_in u_tile_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .setup           (setup),
    .pic_waiting     (pic_waiting),
    .pic_may_start   (pic_may_start),
    .pic_start       (pic_start),
    .hold            (pipe_hold),
    .head            (tile_head),
    .lanes           (tile_lanes),
    .idle            (tile_idle),
    .test_req        (ctx_test_req),
    .test_done       (ctx_test_done),
    .test_rdata      (ctx_test_rdata),
    .scan_en         (scan_en)
  );

  // horizontal filter
  lane_head_t hfilt_head;
  hres_t [LANES-1:0] hfilt_lanes;
  logic hfilt_idle;

  scl_hfilt u_hfilt (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (pipe_hold),
    .hcoef_y         (hcoef_y),
    .hcoef_c         (hcoef_c),
    .head_in         (tile_head),
    .lanes_in        (tile_lanes),
    .head_out        (hfilt_head),
    .lanes_out       (hfilt_lanes),
    .idle            (hfilt_idle),
    .scan_en         (scan_en)
  );

  // vertical stage
  vhead_t vert_head;
  vlane_t [LANES-1:0] vert_lanes;
  logic vert_idle;

  scl_vweight u_vweight (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (pipe_hold),
    .setup           (setup),
    .pic_start       (pic_start),
    .vcoef_y         (vcoef_y),
    .vcoef_c         (vcoef_c),
    .head_in         (hfilt_head),
    .lanes_in        (hfilt_lanes),
    .head_out        (vert_head),
    .lanes_out       (vert_lanes),
    .idle            (vert_idle),
    .scan_en         (scan_en)
  );

  // partial-sum engine
  fin_head_t fin_head;
  fin_lane_t [LANES-1:0] fin_lanes;
  logic credit_return;

  scl_psum u_psum (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (pipe_hold),
    .head_in         (vert_head),
    .lanes_in        (vert_lanes),
    .fin_head        (fin_head),
    .fin_lanes       (fin_lanes),
    .credit_return   (credit_return),
    .test_req        (bank_test_req),
    .test_done       (bank_test_done),
    .test_rdata      (bank_test_rdata),
    .idle            (psum_idle),
    .slot_error      (slot_error),
    .scan_en         (scan_en)
  );

  // output stage and write master
  scl_out u_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .setup           (setup),
    .fin_head        (fin_head),
    .fin_lanes       (fin_lanes),
    .credit_return   (credit_return),
    .addr_idle       (out_addr_idle),
    .pic_done        (pic_done),
    .write_error     (write_error),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .scan_en         (scan_en)
  );

  assign pipe_idle = tile_idle & hfilt_idle & vert_idle;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
