module mokolo_scl_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.7353;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real RESET_NS = 8 * RING_PERIOD_NS > 16 * CLK_PERIOD_NS ? 8 * RING_PERIOD_NS : 16 * CLK_PERIOD_NS;
  localparam real RUN_NS = 1500.0;
  localparam logic [15:0] ID_ADDR = {6'd5, 10'h030};

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic ring_in_valid;
  logic [1:0] ring_in_kind;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [1:0] ring_out_kind;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic s_axis_tlast;
  logic s_axis_tuser;

  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;

  logic [15:0] scan_out;

  mokolo_scl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  int failures;
  bit checking;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    clk = 0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // control outputs, sampled mid-cycle in each domain
  task automatic check_controls(string where);
    if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b (%s)", s_axis_tready, where));
    if ($isunknown(m_axi_awvalid)) fail($sformatf("m_axi_awvalid is %b (%s)", m_axi_awvalid, where));
    if ($isunknown(m_axi_wvalid)) fail($sformatf("m_axi_wvalid is %b (%s)", m_axi_wvalid, where));
    if ($isunknown(m_axi_wlast)) fail($sformatf("m_axi_wlast is %b (%s)", m_axi_wlast, where));
    if ($isunknown(m_axi_bready)) fail($sformatf("m_axi_bready is %b (%s)", m_axi_bready, where));
    if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b (%s)", ring_out_valid, where));
  endtask

  always @(negedge clk) if (checking) check_controls("clk");
  always @(negedge ring_clk) if (checking) check_controls("ring_clk");

  // the ring master's side: frames change on the falling edge of ring_clk
  task automatic send_idle();
    ring_in_valid = 1'b0;
    ring_in_kind = 2'bx;
    ring_in_addr = 16'bx;
    ring_in_data = 32'bx;
  endtask

  task automatic read_id();
    int slots;
    int waited;
    bit answered;
    answered = 0;
    slots = 0;

    // frames pass from the third ring_clk edge after the release
    repeat (3) @(posedge ring_clk);
    while (!answered && slots < 96) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_kind = 2'd1;
      ring_in_addr = ID_ADDR;
      ring_in_data = 32'd0;
      @(negedge ring_clk);
      send_idle();
      slots += 2;

      // the frame comes back one ring_clk edge later, unchanged when it was not taken
      if (ring_out_valid === 1'b1 && ring_out_kind === 2'd1 && ring_out_addr === ID_ADDR) continue;
      waited = 0;
      while (!answered && waited < 24) begin
        @(negedge ring_clk);
        slots++;
        waited++;
        if (ring_out_valid === 1'b1 && ring_out_kind === 2'd2 && ring_out_addr === ID_ADDR) begin
          answered = 1;
          if (ring_out_data[31:8] !== 24'h53434C) fail($sformatf("ID reads %h", ring_out_data));
          else $display("[%0.3f ns] ID read back as %h after %0d ring_clk cycles", $realtime, ring_out_data, slots);
        end
        if (ring_out_valid === 1'b1 && ring_out_kind === 2'd3) begin
          answered = 1;
          fail("ID read refused");
        end
      end
    end
    if (!answered) fail($sformatf("ID read unanswered after %0d ring_clk cycles", slots));
  endtask

  // inputs idle, payloads unknown, flops at X from time zero
  initial begin
    failures = 0;
    checking = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    send_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 1'bx;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_bid = 'x;
    m_axi_bresp = 'x;
    $display("[%0.3f ns] both resets held for %0.1f ns", $realtime, RESET_NS);

    #(RESET_NS);
    checking = 1;
    check_controls("end of the reset");

    // release between clock edges, to avoid a race with the synchronizers
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    read_id();

    #(RUN_NS - $realtime);
    check_controls("end of the run");
    if (failures == 0) $display("XCHECK PASS: control outputs known from %0.1f ns to %0.1f ns", RESET_NS, $realtime);
    else $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(10.0 * RUN_NS);
    $display("XCHECK FAIL: the run did not end");
    $finish;
  end

endmodule
