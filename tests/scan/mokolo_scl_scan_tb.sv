module mokolo_scl_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk;
  logic ring_clk;
  logic scan_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // functional outputs, unused in shift
  logic ring_out_valid;
  logic [1:0] ring_out_kind;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic s_axis_tready;
  logic m_axi_awvalid;
  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bready;

  // functional inputs stay unknown, so that a leak from the functional path into a chain shows
  mokolo_scl dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'bx),
    .ring_in_kind   (2'bx),
    .ring_in_addr   (16'bx),
    .ring_in_data   (32'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .s_axis_tvalid  (1'bx),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (128'bx),
    .s_axis_tlast   (1'bx),
    .s_axis_tuser   (1'bx),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'bx),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'bx),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'bx),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (4'bx),
    .m_axi_bresp    (2'bx),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clock ports at the shift rate, in phase
  initial begin
    clk = 0;
    ring_clk = 0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  int max_length;
  int check_bits;
  int expected_flops;
  int cycles;

  // pattern and response of each chain, one bit a shift
  bit pattern [CHAINS][];
  logic response [CHAINS][];

  function automatic bit [31:0] next_state(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    bit [31:0] lfsr [CHAINS];
    int length [CHAINS];
    bit inverted [CHAINS];
    int mismatches [CHAINS];
    int failures;
    int total;

    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    if (!$value$plusargs("check_bits=%d", check_bits)) check_bits = 512;
    if (!$value$plusargs("flops=%d", expected_flops)) expected_flops = -1;
    cycles = max_length + check_bits;

    // the chains start unknown; each one's first known output marks its length
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[cycles];
      response[i] = new[cycles];
      lfsr[i] = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t > 0) for (int i = 0; i < CHAINS; i++) response[i][t - 1] = scan_out[i];
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = next_state(lfsr[i]);
        pattern[i][t] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
    end
    @(negedge clk);
    for (int i = 0; i < CHAINS; i++) response[i][cycles - 1] = scan_out[i];

    // response t holds pattern t - length + 1
    failures = 0;
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int first_known;
      first_known = -1;
      for (int t = 0; t < cycles && first_known < 0; t++)
        if (!$isunknown(response[i][t])) first_known = t;
      if (first_known < 0 || first_known >= cycles - check_bits) begin
        $display("SCAN FAIL: chain %0d gives no known output within %0d shifts", i, cycles - check_bits);
        failures++;
        continue;
      end
      length[i] = first_known + 1;
      inverted[i] = response[i][first_known] ^ pattern[i][0];
      mismatches[i] = 0;
      for (int t = first_known; t < cycles; t++)
        if (response[i][t] !== (pattern[i][t - first_known] ^ inverted[i])) mismatches[i]++;
      total += length[i];
      if (mismatches[i] != 0) begin
        $display("SCAN FAIL: chain %0d, %0d of %0d bits differ after %0d flops", i, mismatches[i], cycles - first_known,
                 length[i]);
        failures++;
      end else begin
        $display("chain %2d: %5d flops, %s, %0d bits checked", i, length[i], inverted[i] ? "inverted" : "not inverted",
                 cycles - first_known);
      end
    end

    if (expected_flops >= 0 && failures == 0 && total != expected_flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist %0d scan flops", total, expected_flops);
      failures++;
    end
    if (failures == 0) $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    else $display("SCAN FAIL: %0d chains failed", failures);
    $finish;
  end

endmodule
