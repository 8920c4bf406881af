module mokolo_scl_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import mokolo_scl_bench_pkg::*;

  localparam real RING_HALF_NS = 2.5;
  localparam real RING_PHASE_NS = 1.3;

  real period_ns;
  real reset_ns;
  string test;
  int seed;
  rng random;
  coef_set coefs;
  int pictures_done;
  int lanes;
  bit port_checks;
  picture powerup_picture;
  string awaited;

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

  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scl_stream_source u_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser)
  );

  scl_axi_slave u_slave (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  scl_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rst_n      (rst_n),
    .in_valid   (ring_in_valid),
    .in_kind    (ring_in_kind),
    .in_addr    (ring_in_addr),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_kind   (ring_out_kind),
    .out_addr   (ring_out_addr),
    .out_data   (ring_out_data)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7353;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  longint cycle;
  realtime clk_rise_at;
  realtime clk_period_seen;

  initial begin
    cycle = 0;
    clk_rise_at = 0;
    clk_period_seen = 0.736;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clk_rise_at > 0) clk_period_seen = $realtime - clk_rise_at;
    clk_rise_at = $realtime;
  end

  // no handshake while a reset is asserted
  int core_high_edges;

  initial core_high_edges = 0;

  always @(posedge clk) begin
    if (port_checks && rst_n && core_high_edges < 2 && (s_axis_tready || m_axi_awvalid || m_axi_wvalid || m_axi_bready))
      fail($sformatf("edge %0d after the core reset: tready %0b awvalid %0b wvalid %0b bready %0b", core_high_edges + 1,
                     s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
    if (!rst_n) core_high_edges = 0;
    else if (core_high_edges < 1_000_000) core_high_edges++;
  end

  stream_quiet_in_reset: assert property (@(posedge clk) disable iff (!port_checks)
                                          !rst_n |-> !(s_axis_tvalid && s_axis_tready))
    else fail("stream handshake while rst_n is low");
  address_quiet_in_reset: assert property (@(posedge clk) disable iff (!port_checks)
                                           !rst_n |-> !(m_axi_awvalid && m_axi_awready))
    else fail("AW handshake while rst_n is low");
  data_quiet_in_reset: assert property (@(posedge clk) disable iff (!port_checks)
                                        !rst_n |-> !(m_axi_wvalid && m_axi_wready))
    else fail("W handshake while rst_n is low");
  response_quiet_in_reset: assert property (@(posedge clk) disable iff (!port_checks)
                                            !rst_n |-> !(m_axi_bvalid && m_axi_bready))
    else fail("B handshake while rst_n is low");
  outputs_low_in_reset: assert property (@(posedge clk) disable iff (!port_checks)
                                         !rst_n |-> !(s_axis_tready || m_axi_awvalid || m_axi_wvalid || m_axi_bready))
    else fail("tready, awvalid, wvalid or bready high while rst_n is low");
  ring_quiet_in_reset: assert property (@(posedge ring_clk) disable iff (!port_checks) !ring_rst_n |-> !ring_out_valid)
    else fail("ring_out_valid high while ring_rst_n is low");

  // the outputs fall with the reset, not at the next edge
  always @(negedge rst_n) begin
    if (port_checks) begin
      #0.005;
      if (s_axis_tready || m_axi_awvalid || m_axi_wvalid || m_axi_bready)
        fail("tready, awvalid, wvalid or bready did not fall as rst_n fell");
    end
  end

  always @(negedge ring_rst_n) begin
    if (port_checks) begin
      #0.005;
      if (ring_out_valid) fail("ring_out_valid did not fall as ring_rst_n fell");
    end
  end

  // resets

  // keep reset edges clear of clock edges, whose order against them would be a race
  function automatic real clear_of_edges(real t);
    for (int i = 0; i < 100; i++) begin
      real half = clk_period_seen / 2.0;
      real c = (t - clk_rise_at) / half;
      real r = (t - RING_PHASE_NS) / RING_HALF_NS;
      c = (c - $floor(c)) * half;
      r = (r - $floor(r)) * RING_HALF_NS;
      if (c > 0.01 && half - c > 0.01 && r > 0.01 && RING_HALF_NS - r > 0.01) return t;
      t += 0.013;
    end
    return t;
  endfunction

  task automatic reset_pulse(bit core, bit ring, real length_ns = 0.0);
    real start = clear_of_edges($realtime);
    real stop;
    #(start - $realtime);
    if (core) rst_n = 0;
    if (ring) ring_rst_n = 0;
    if (core) coefs.clear();
    if (core) pictures_done = 0;
    stop = clear_of_edges(start + (length_ns > 0.0 ? length_ns : reset_ns));
    #(stop - $realtime);
    if (core) rst_n = 1;
    if (ring) ring_rst_n = 1;
  endtask

  // register access over the ring
  task automatic sync();
    int data;
    int result;
    u_ring.read(REG_ID, data, result);
    if (result != RES_DATA) fail($sformatf("ring: the settling read of ID ended with outcome %0d", result));
  endtask

  task automatic reg_write(int addr, int data);
    void'(u_ring.post(KIND_WRITE, addr, data));
  endtask

  task automatic reg_read(int addr, output int data);
    int result;
    u_ring.read(addr, data, result);
    if (result != RES_DATA) fail($sformatf("ring: read of %03h ended with outcome %0d", addr, result));
  endtask

  task automatic reg_expect(int addr, int expected, string what);
    int data;
    reg_read(addr, data);
    if (data != expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic reg_refused(int addr, int data, string what);
    ring_request request = u_ring.post(KIND_WRITE, addr, data, 1);
    sync();
    u_ring.wait_done(request);
    if (request.result != RES_REFUSED) fail($sformatf("%s: write of %03h was not refused (outcome %0d)", what, addr,
                                                      request.result));
  endtask

  task automatic read_status(output int status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic expect_status(int mask, int value, string what);
    int status;
    read_status(status);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, value, mask));
  endtask

  task automatic read_id();
    int id;
    reg_read(REG_ID, id);
    lanes = id - ID_BASE;
    if (id[31:8] != 24'h53434C || lanes < 1 || lanes > 8) fail($sformatf("ID reads %08h", id));
    if (lanes != scl_pkg::LANES) fail($sformatf("ID gives %0d lanes, the package %0d", lanes, scl_pkg::LANES));
  endtask

  // coefficient tables from a test file, loaded over the ring; with pictures given, only the phases they use
  task automatic load_coefs(string name, phase_set phases = null);
    logic [15:0] words [0:COEFS-1];
    foreach (words[i]) words[i] = 16'h8000;
    $readmemh(name, words);
    foreach (words[i]) begin
      int value = int'(signed'(words[i]));
      int limit = i < 512 ? 512 : 128;
      if (value < -limit || value >= limit) fail($sformatf("%s: entry %0d reads %04h", name, i, words[i]));
      if (phases != null) begin
        if (!phases.holds(i)) continue;
      end
      coefs.word[i] = value;
      reg_write(REG_COEF + i, value);
    end
    sync();
  endtask

  // Every coefficient gets a nonzero value of its own within its table, with junk above its field, so that a
  // write that reaches another entry, or none, shows on read-back. Phases that pictures use take the named table.
  task automatic load_pattern(string name, phase_set phases);
    logic [15:0] words [0:COEFS-1];
    $readmemh(name, words);
    for (int group = 0; group < 4; group++) begin
      int first = group < 2 ? 256 * group : 512 + 128 * (group - 2);
      int size = group < 2 ? 256 : 128;
      int limit = group < 2 ? 512 : 128;
      int values[$];
      for (int v = -limit; v < limit; v++) if (v != 0) values.push_back(v);
      for (int i = values.size() - 1; i > 0; i--) begin
        int other = random.range(0, i);
        int kept = values[i];
        values[i] = values[other];
        values[other] = kept;
      end
      for (int i = 0; i < size; i++) begin
        int index = first + i;
        int field = (1 << coef_set::field_width(index)) - 1;
        coefs.word[index] = phases.holds(index) ? int'(signed'(words[index])) : values[i];
        reg_write(REG_COEF + index, (coefs.word[index] & field) | (int'(random.next()) & ~field));
      end
    end
    sync();
  endtask

  task automatic check_coefs(string what);
    int data;
    int wrong = 0;
    for (int i = 0; i < COEFS; i++) begin
      reg_read(REG_COEF + i, data);
      if (data != coefs.word[i]) begin
        wrong++;
        if (wrong <= 8) fail($sformatf("%s: coefficient %03h reads %08h, written %0d", what, REG_COEF + i, data,
                                       coefs.word[i]));
      end
    end
    note($sformatf("%s: %0d coefficients read back, %0d wrong", what, COEFS, wrong));
  endtask

  function automatic phase_set phases_of(picture first, picture second = null, picture third = null);
    phase_set phases = new();
    phases.add(first);
    if (second != null) phases.add(second);
    if (third != null) phases.add(third);
    return phases;
  endfunction

  // pictures
  task automatic setup_picture(picture pic);
    if (!pic.legal() && !pic.broken) fail($sformatf("bench: %s breaks the setup rules", pic.describe()));
    for (int i = 0; i < SETUP_REGS; i++) reg_write(REG_SRC_SIZE + i, pic.setup_value(i));
  endtask

  task automatic arm();
    reg_write(REG_CTRL, CTRL_ARM);
  endtask

  function automatic void prepare_picture(picture pic, model_stats stats, bit with_model = 1);
    for (int plane = 0; plane < 3; plane++) begin
      plane_buffer buffer = u_slave.add_plane(pic.number, plane, pic.plane_base(plane), pic.plane_stride(plane),
                                              pic.plane_dst_w(plane), pic.plane_dst_h(plane));
      buffer.loose = pic.broken;
      if (pic.broken) continue;
      expect_bursts(pic, buffer);
      if (with_model) model_plane(pic, coefs, buffer, stats);
    end
  endfunction

  task automatic start_picture(picture pic, model_stats stats);
    note(pic.describe());
    prepare_picture(pic, stats);
    setup_picture(pic);
    arm();
    u_source.enqueue(pic);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // All bytes written and PICTURES counted, then every sample compared. STATUS is read every 200 ns meanwhile,
  // because a picture must not be counted before its last byte and its last write response.
  task automatic finish_picture(picture pic);
    longint deadline = cycle + 2 * 900 * pic.sb_cols() * pic.sb_rows() + 8000;
    int status;
    int wrong;
    bit counted;
    bit complete;
    awaited = pic.describe();
    forever begin
      for (int i = 0; i < 8 && u_slave.picture_bytes(pic.number) < pic.output_bytes(); i++) wait_ns(25.0);
      read_status(status);
      counted = status[31:16] == 16'(pictures_done + 1);
      complete = u_slave.picture_bytes(pic.number) >= pic.output_bytes();
      if (counted || cycle >= deadline) break;
    end
    if (counted && !complete)
      fail($sformatf("picture %0d: counted in STATUS.PICTURES with %0d of %0d output bytes written", pic.number,
                     u_slave.picture_bytes(pic.number), pic.output_bytes()));
    else if (!complete)
      fail($sformatf("picture %0d: %0d of %0d output bytes written", pic.number, u_slave.picture_bytes(pic.number),
                     pic.output_bytes()));
    else if (!counted)
      fail($sformatf("picture %0d: STATUS.PICTURES is %0d, expected %0d", pic.number, status[31:16], pictures_done + 1));
    if (counted && u_slave.unanswered(pic.number) > 0)
      fail($sformatf("picture %0d: counted with %0d write responses still to come", pic.number,
                     u_slave.unanswered(pic.number)));
    pictures_done++;
    if (status[ST_SLOT_ERROR]) fail($sformatf("picture %0d: STATUS.SLOT_ERROR is set", pic.number));
    wrong = u_slave.check_picture(pic.number);
    note($sformatf("picture %0d: %0d output samples checked, %0d wrong", pic.number, pic.output_bytes() / 2, wrong));
    awaited = "";
  endtask

  // a picture whose setup breaks the rules still ends, and writes only inside the samples of its rows
  task automatic finish_broken(picture pic, longint cycles = 0);
    longint deadline = cycle + (cycles > 0 ? cycles : 4 * 900 * pic.sb_cols() * pic.sb_rows() + 8000);
    int status;
    awaited = pic.describe();
    do begin
      wait_ns(100.0);
      read_status(status);
    end while (status[31:16] != 16'(pictures_done + 1) && cycle < deadline);
    if (status[31:16] != 16'(pictures_done + 1))
      fail($sformatf("picture %0d with a broken setup did not end: STATUS %08h after %0d bytes", pic.number, status,
                     u_slave.picture_bytes(pic.number)));
    else if (u_slave.unanswered(pic.number) > 0)
      fail($sformatf("picture %0d: counted with %0d write responses still to come", pic.number,
                     u_slave.unanswered(pic.number)));
    else
      note($sformatf("picture %0d with a broken setup ended after %0d bytes, STATUS %08h", pic.number,
                     u_slave.picture_bytes(pic.number), status));
    pictures_done++;
    u_slave.drop_picture(pic.number);
    awaited = "";
  endtask

  task automatic wait_running();
    int status;
    longint deadline = cycle + 20000;
    do begin
      read_status(status);
    end while (!(status[ST_RUNNING] && !status[ST_ARMED]) && cycle < deadline);
    if (!status[ST_RUNNING]) fail("the picture did not start");
  endtask

  // just after the ring_clk edge at which the node sees a request
  task automatic wait_sampled(ring_request request);
    real sampled;
    #0.01;
    while (request.state == REQ_QUEUED) begin
      @(negedge ring_clk);
      #0.01;
    end
    sampled = request.driven_at + RING_HALF_NS + 0.1;
    if (sampled > $realtime) #(sampled - $realtime);
  endtask

  task automatic wait_superblocks(int count);
    longint deadline = cycle + 1000 * (count + 2) + 20000;
    while (u_source.sb_first_cycle.size() < count && cycle < deadline) wait_ns(10.0);
    if (u_source.sb_first_cycle.size() < count) fail($sformatf("superblock %0d was never accepted", count));
  endtask

  // memory test access
  task automatic mt_write(int memory, int word, longint value, int expect_refused = 0);
    reg_write(REG_MT_ADDR, memory | (word << 8));
    reg_write(REG_MT_WDATA_LO, int'(value[31:0]));
    reg_write(REG_MT_WDATA_HI, int'(value[63:32]));
    void'(u_ring.post(KIND_WRITE, REG_MT_CMD, 2, expect_refused));
  endtask

  // Test reads of each memory, and those of them during which the memory read the word after a cycle with its
  // read clock stopped (counted by the register file checks), so that a run can show that the gate opened for them.
  int mt_reads[MEM_BANKS + MEM_CONTEXTS];
  int mt_reads_after_stop[MEM_BANKS + MEM_CONTEXTS];

  task automatic mt_read(int memory, int word, output longint value);
    int low;
    int high;
    int index = memory < MEM_BANKS ? word & 127 : word & 63;
    int unsigned stopped_then = stopped_reads[memory % (MEM_BANKS + MEM_CONTEXTS)][index];
    reg_write(REG_MT_ADDR, memory | (word << 8));
    reg_write(REG_MT_CMD, 1);
    reg_read(REG_MT_RDATA_LO, low);
    reg_read(REG_MT_RDATA_HI, high);
    value = {32'(high), 32'(low)};
    if (memory < MEM_BANKS + MEM_CONTEXTS) begin
      mt_reads[memory]++;
      if (stopped_reads[memory][index] != stopped_then) mt_reads_after_stop[memory]++;
    end
  endtask

  // every memory has had a test read, answered and checked, for which its read clock started from a stop
  task automatic check_reads_after_stop(string what);
    int banks = 0;
    int contexts = 0;
    int reads = 0;
    int after_stop = 0;
    if (!inside_checks()) return;
    for (int memory = 0; memory < MEM_BANKS + MEM_CONTEXTS; memory++) begin
      reads += mt_reads[memory];
      after_stop += mt_reads_after_stop[memory];
      if (mt_reads_after_stop[memory] == 0)
        fail($sformatf("%s: none of the %0d test reads of memory %0d came after a cycle with its read clock stopped",
                       what, mt_reads[memory], memory));
      else if (memory < MEM_BANKS) banks++;
      else contexts++;
    end
    note($sformatf("%s: %0d of %0d test reads after a cycle with the read clock stopped, in %0d banks and %0d %s",
                   what, after_stop, reads, banks, contexts, "context SRAMs"));
  endtask

  // a partial-sum word against what the picture left in it, once the picture has passed its segment
  task automatic check_bank_word(picture pic, int plane, int slot, int m);
    longint expected;
    longint value;
    bit [2:0] written;
    int bank;
    int address;
    bank_word(pic, coefs, plane, slot, m, expected, written);
    if (written == 0) return;
    word_place(plane, slot, m, bank, address);
    mt_read(bank, address, value);
    for (int i = 0; i < 3; i++)
      if (written[i] && value[21*i +: 21] != expected[21*i +: 21])
        fail($sformatf("plane %0d slot %0d word %0d (bank %0d word %0d) sum %0d reads %0d, expected %0d", plane, slot,
                       m, bank, address, i, signed'(value[21*i +: 21]), signed'(expected[21*i +: 21])));
  endtask

  function automatic longint mt_pattern(int memory, int word);
    longint value = {32'hC0DE_0000 | 32'(memory << 8) | 32'(word),
                     32'h5A00_0000 ^ 32'(word * 'h10001) ^ 32'(memory * 'h3000)};
    return value ^ (longint'(random.next()) << 17);
  endfunction

  function automatic picture two_to_one(int number, int width, int height, longint base);
    picture pic = new(number);
    pic.src_w = width;
    pic.src_h = height;
    pic.dst_w = width / 2;
    pic.dst_h = height / 2;
    pic.h_init_y = 'h8000;
    pic.h_init_c = 'h8000;
    pic.v_init_y = 'h8000;
    pic.v_init_c = 'h8000;
    pic.seed = seed * 100 + number;
    pic.place(base, 32);
    return pic;
  endfunction

  // output rows j and j+1 both finish on the last input row of each plane
  function automatic void bottom_edge(picture pic);
    pic.v_init_y = 'h18000;
    pic.v_init_c = 'h18000;
    pic.dst_h = pic.src_h / 2;
  endfunction

  // runs

  task automatic test_workload();
    picture pic;
    model_stats stats = new();
    longint total = 0;
    int count = 0;
    longint shortest = 1 << 30;
    longint longest = 0;
    real mean;
    $display("FIGURE lanes %0d", lanes);
    pic = two_to_one(1, 640, 128, 40'h00_1000_0000);
    pic.place_far(40'h00_1000_0000, 'hFF_FFF0, 'hA5_C3F0);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(pic));
    u_source.junk_padding = 0;
    start_picture(pic, stats);
    finish_picture(pic);
    expect_status(32'h0000_FFFF, 32'h0000_0001, "after the workload");

    // superblocks followed by another in the same row
    for (int i = 0; i + 1 < u_source.sb_first_cycle.size(); i++) begin
      if (i % pic.sb_cols() == pic.sb_cols() - 1) continue;
      begin
        longint span = u_source.sb_first_cycle[i + 1] - u_source.sb_first_cycle[i];
        total += span;
        count++;
        if (span < shortest) shortest = span;
        if (span > longest) longest = span;
      end
    end
    if (count != (pic.sb_cols() - 1) * pic.sb_rows())
      fail($sformatf("throughput: %0d superblock spans, expected %0d", count, (pic.sb_cols() - 1) * pic.sb_rows()));
    if (count == 0) return;
    mean = real'(total) / count;
    note($sformatf("superblock spans %0d to %0d cycles", shortest, longest));
    if (total % count == 0) $display("FIGURE sb_cycles %0d", total / count);
    else $display("FIGURE sb_cycles %0.2f", mean);
    if (mean > 3072.0 / lanes) fail($sformatf("throughput: %0.2f cycles a superblock, over 3072 / %0d", mean, lanes));
  endtask

  task automatic test_wide();
    picture pic;
    model_stats stats = new();
    ring_request first;
    ring_request second;
    ring_request passing[$];
    longint value;
    longint patterns[int];
    int unmapped[6] = '{'h012, 'h01F, 'h026, 'h02F, 'h031, 'h0FF};
    int addresses[8] = '{0, 1, 2, 4, 8, 16, 32, 62};
    int words[$];
    int pending;
    pic = two_to_one(1, 8192, 8, 40'h23_4567_8F40);
    pic.place(40'h23_4567_8F40, 48);

    // context SRAMs while idle: two words each, then the word bits above their depth
    for (int memory = MEM_BANKS; memory < MEM_BANKS + MEM_CONTEXTS; memory++) begin
      int word = (memory * 37 + 11) % 64;
      patterns[memory * 256 + word] = mt_pattern(memory, word);
      mt_write(memory, word, patterns[memory * 256 + word]);
      patterns[memory * 256 + 63] = mt_pattern(memory, 63);
      mt_write(memory, 63, patterns[memory * 256 + 63]);
    end
    foreach (patterns[key]) begin
      mt_read(key / 256, key % 256, value);
      if (value != patterns[key])
        fail($sformatf("context SRAM %0d word %0d reads %016h, written %016h", key / 256, key % 256, value,
                       patterns[key]));
      if (inside_checks() && stopped_writes[key / 256][key % 256] == 0)
        fail($sformatf("context SRAM %0d word %0d: no test write came after a cycle with the write clock stopped",
                       key / 256, key % 256));
    end
    patterns.delete();
    mt_write(45, 69, 64'h0123_4567_89AB_CDEF);
    mt_read(45, 5, value);
    if (value != 64'h0123_4567_89AB_CDEF)
      fail($sformatf("context SRAM 45 word 5 reads %016h after a write to word 69", value));

    // every coefficient of the four tables, read back while the picture runs
    load_pattern("tests/cases/coef_2to1.hex", phases_of(pic));
    start_picture(pic, stats);
    wait_running();

    // setup and test registers
    for (int i = 0; i < SETUP_REGS; i++) begin
      int pattern = int'(random.next());
      reg_write(REG_SRC_SIZE + i, -1);
      reg_expect(REG_SRC_SIZE + i, setup_mask(i), "pending setup, all ones");
      reg_write(REG_SRC_SIZE + i, pattern);
      reg_expect(REG_SRC_SIZE + i, pattern & setup_mask(i), "pending setup, pattern");
      if (i == 0) pending = pattern & setup_mask(i);
    end
    reg_write(REG_MT_ADDR, -1);
    reg_expect(REG_MT_ADDR, 'h7F3F, "MT_ADDR");
    reg_write(REG_MT_WDATA_LO, 'h1234_5678);
    reg_write(REG_MT_WDATA_HI, 'h9ABC_DEF0);
    reg_expect(REG_MT_WDATA_LO, 'h1234_5678, "MT_WDATA_LO");
    reg_expect(REG_MT_WDATA_HI, 'h9ABC_DEF0, "MT_WDATA_HI");
    reg_expect(REG_CTRL, 0, "CTRL");
    reg_expect(REG_MT_CMD, 0, "MT_CMD");

    // addresses outside the map read 0 and take writes without effect
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 'h5555_AAAA);
      reg_expect(unmapped[i], 0, "unmapped");
    end

    // a second read while one is outstanding passes unchanged
    first = u_ring.post(KIND_READ, REG_SRC_SIZE, 0);
    #0.01;
    while (first.state == REQ_QUEUED) begin
      @(negedge ring_clk);
      #0.01;
    end
    second = u_ring.post(KIND_READ, REG_ID, 0, -1, 1);
    u_ring.wait_done(first);
    u_ring.wait_done(second);
    if (first.result != RES_DATA || first.rdata != pending) fail("the first of two reads was not answered");
    if (second.result != RES_RETURNED)
      fail($sformatf("the second of two reads in a row ended with outcome %0d, not returned unchanged", second.result));

    // frames for other nodes and response frames pass unchanged
    passing.push_back(u_ring.post_passing(KIND_WRITE, (4 << 10) | REG_SRC_SIZE, 'h1111_2222));
    passing.push_back(u_ring.post_passing(KIND_READ, (6 << 10) | REG_ID, 0));
    passing.push_back(u_ring.post_passing(KIND_RESPONSE, (NODE << 10) | REG_ID, 'h0BAD_F00D));
    passing.push_back(u_ring.post_passing(KIND_ERROR, (NODE << 10) | REG_SRC_SIZE, 1));
    foreach (passing[i]) begin
      u_ring.wait_done(passing[i]);
      if (passing[i].result != RES_PASSED) fail($sformatf("%s did not pass unchanged", passing[i].describe()));
    end
    reg_expect(REG_SRC_SIZE, pending, "after frames for other nodes");

    // refused while running
    reg_refused(REG_COEF + 130, 'h0123, "coefficient write while running");
    reg_refused(REG_COEF + 513, 'h0011, "coefficient write while running");
    reg_write(REG_MT_ADDR, 46 | (9 << 8));
    reg_refused(REG_MT_CMD, 1, "context SRAM read while running");
    reg_write(REG_MT_ADDR, 47 | (3 << 8));
    reg_refused(REG_MT_CMD, 2, "context SRAM write while running");

    // bank test writes and reads of words 63 and 127, which a picture of 8192 columns at 2:1 never uses
    for (int bank = 0; bank < MEM_BANKS; bank++) begin
      for (int word = 63; word < 128; word += 64) begin
        patterns[bank * 256 + word] = mt_pattern(bank, word);
        mt_write(bank, word, patterns[bank * 256 + word]);
      end
    end
    foreach (patterns[key]) begin
      mt_read(key / 256, key % 256, value);
      if (value != patterns[key])
        fail($sformatf("bank %0d word %0d reads %016h during the picture, written %016h", key / 256, key % 256, value,
                       patterns[key]));
      if (inside_checks() && stopped_writes[key / 256][key % 256] == 0)
        fail($sformatf("bank %0d word %0d: no test write came after a cycle with the write clock stopped", key / 256,
                       key % 256));
    end

    check_coefs("during the wide picture");
    expect_status(1 << ST_RUNNING, 1 << ST_RUNNING, "still running after the register checks");

    // Partial-sum words at each address bit of both row slots and both word parities, in segment order, each once
    // the stream is two superblocks past it. Between them, a test read at the address the engine is updating.
    for (int a = 0; a < 8; a++)
      for (int plane = 0; plane < 3; plane++)
        for (int slot = 0; slot < 2; slot++)
          for (int parity = 0; parity < 2; parity++) begin
            int banks = plane == 0 ? 22 : 11;
            int m = addresses[a] * banks + parity;
            if (3 * m < pic.plane_dst_w(plane)) words.push_back((m << 3) | (slot << 2) | plane);
          end
    foreach (words[i]) begin
      int plane = words[i] & 3;
      int slot = (words[i] >> 2) & 1;
      int m = words[i] >> 3;
      int last = 3 * m + 2 < pic.plane_dst_w(plane) ? 3 * m + 2 : pic.plane_dst_w(plane) - 1;
      int segment = pic.segment(plane, last);
      while (u_source.sb_first_cycle.size() < segment + 3 && u_slave.picture_bytes(pic.number) < pic.output_bytes())
        wait_ns(50.0);
      check_bank_word(pic, plane, slot, m);
      if (i % 8 == 0 && u_slave.picture_bytes(pic.number) < pic.output_bytes()) begin
        int now = u_source.sb_first_cycle.size();
        mt_read(now % 22, (now * 32 / 66) % 63, value);
      end
    end

    finish_picture(pic);
    for (int bank = 0; bank < MEM_BANKS; bank += 21) begin
      mt_read(bank, 127, value);
      if (value != patterns[bank * 256 + 127])
        fail($sformatf("bank %0d word 127 reads %016h after the picture, written %016h", bank, value,
                       patterns[bank * 256 + 127]));
    end
    check_reads_after_stop("wide");
    expect_status(32'hFFFF_00FF, 32'h0001_0001 | (1 << ST_COEF_REFUSED) | (1 << ST_MTEST_REFUSED),
                  "after the wide picture");
    reg_write(REG_CTRL, CTRL_CLEAR);
    expect_status(32'hFFFF_00FF, 32'h0001_0001, "after CLEAR");
  endtask

  task automatic test_ratios();
    picture pic;
    model_stats stats;
    u_source.gap_percent = 5;
    u_source.junk_beats = 5;
    u_slave.aw_stall_percent = 10;
    u_slave.w_stall_percent = 10;
    u_slave.b_delay_max = 8;

    // 3:1, two superblocks across and two down, neither size a multiple of 64
    stats = new();
    pic = new(1);
    pic.src_w = 72;
    pic.src_h = 72;
    pic.h_step = 'h30000;
    pic.v_step = 'h30000;
    pic.h_init_y = 'h10000;
    pic.h_init_c = 'h08000;
    pic.v_init_y = 'h10000;
    pic.v_init_c = 'h08000;
    pic.seed = seed * 10 + 1;
    pic.fit();
    pic.place(40'h00_4000_0F00, 16);
    load_coefs("tests/cases/coef_3to1.hex", phases_of(pic));
    start_picture(pic, stats);
    finish_picture(pic);

    // 8:1, two superblocks across
    stats = new();
    pic = new(2);
    pic.src_w = 72;
    pic.src_h = 24;
    pic.h_step = 'h80000;
    pic.v_step = 'h80000;
    pic.h_init_y = 'h38000;
    pic.h_init_c = 'h1C000;
    pic.v_init_y = 'h38000;
    pic.v_init_c = 'h1C000;
    pic.seed = seed * 10 + 2;
    pic.fit();
    pic.place(40'h00_5000_0FE0, 32);
    load_coefs("tests/cases/coef_8to1.hex", phases_of(pic));
    start_picture(pic, stats);
    finish_picture(pic);

    // 2.5 across and 2.75 down from fractional starts, random coefficients
    stats = new();
    pic = new(3);
    pic.src_w = 72;
    pic.src_h = 24;
    pic.h_step = 'h28000;
    pic.v_step = 'h2C000;
    pic.h_init_y = 'h2A000;
    pic.h_init_c = 'h0C000;
    pic.v_init_y = 'h14000;
    pic.v_init_c = 'h06000;
    pic.seed = seed * 10 + 3;
    pic.fit();
    pic.place(40'hF0_0000_0400, 16);
    load_coefs("tests/cases/coef_random.hex", phases_of(pic));
    start_picture(pic, stats);
    finish_picture(pic);
    note($sformatf("random coefficients: %0d results saturated high, %0d low, %0d outputs clipped high, %0d low",
                   stats.h_sat_high, stats.h_sat_low, stats.clip_high, stats.clip_low));
    if (stats.h_sat_high == 0 || stats.h_sat_low == 0) fail("the random picture did not saturate both ways");
    expect_status(32'h0000_FFFF, 32'h0000_0001, "after the ratio pictures");
  endtask

  task automatic test_backtoback();
    picture first;
    picture second;
    picture third;
    picture fourth;
    model_stats stats = new();
    int status;
    realtime first_addresses;
    u_source.gap_percent = 5;

    // The first starts from 12.0 across, so that its luma segments start on whole beats. It ends at the bottom edge
    // with an even luma row and an odd chroma row second to last.
    first = two_to_one(1, 128, 12, 40'h01_0000_0000);
    first.h_init_y = 'hC0000;
    first.h_init_c = 'h60000;
    bottom_edge(first);
    first.fit();
    first.dst_h = first.src_h / 2;
    first.place(40'h01_0000_0000, 16);

    // the second runs at 3:1 through the same tables, into its own buffers with strides of megabytes
    second = new(2);
    second.src_w = 64;
    second.src_h = 16;
    second.h_step = 'h30000;
    second.v_step = 'h30000;
    second.h_init_y = 'h10000;
    second.h_init_c = 'h04000;
    second.v_init_y = 'h18000;
    second.v_init_c = 'h0C000;
    second.seed = seed * 10 + 2;
    second.fit();
    second.place_far(40'h02_0000_0000, 'h3F_5A50, 'hC0_0030);

    // The third is one superblock across and two down. Its chroma planes end on row 32, the top row of their second
    // superblock row, and the fourth, one superblock, must start its chroma planes afresh after that.
    third = two_to_one(3, 64, 66, 40'h03_0000_0000);
    third.v_init_y = 'h18000;
    third.v_init_c = 'h18000;
    third.dst_h = 32;
    third.place(40'h03_0000_0000, 32);
    fourth = two_to_one(4, 64, 8, 40'h04_0000_0000);
    bottom_edge(fourth);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(first, second, third));

    start_picture(first, stats);
    prepare_picture(second, stats);
    u_source.enqueue(second);
    wait_running();

    // a coefficient write while running is refused and leaves the table
    reg_refused(REG_COEF + 3, 'h0155, "coefficient write while running");
    reg_expect(REG_COEF + 3, coefs.word[3], "coefficient after the refused write");
    expect_status(1 << ST_COEF_REFUSED, 1 << ST_COEF_REFUSED, "COEF_REFUSED");

    // the second setup is written and armed while the first runs
    note(second.describe());
    setup_picture(second);
    arm();
    expect_status(1 << ST_ARMED, 1 << ST_ARMED, "second picture armed");

    // setup writes after ARM are refused, the armed setup stands
    reg_refused(REG_BASE_Y_LO, 'h7700_0000, "setup write after ARM");
    reg_refused(REG_DST_SIZE, 'h0002_0002, "setup write after ARM");
    expect_status(1 << ST_SETUP_REFUSED, 1 << ST_SETUP_REFUSED, "SETUP_REFUSED");
    reg_expect(REG_BASE_Y_LO, second.setup_value(8), "armed BASE_Y_LO");
    reg_expect(REG_DST_SIZE, second.setup_value(1), "armed DST_SIZE");
    arm();

    // the second picture starts only once the first has issued every burst address
    while (u_slave.picture_bytes(first.number) < first.output_bytes()) wait_ns(10.0);
    first_addresses = u_slave.last_address_at(first.number);
    finish_picture(first);

    // once the second has started, setup writes go to the pending copy again
    begin
      longint deadline = cycle + 40000;
      do read_status(status); while (status[ST_ARMED] && cycle < deadline);
      if (status[ST_ARMED]) fail("the second picture never started");
    end
    prepare_picture(third, stats);
    setup_picture(third);
    arm();
    u_source.enqueue(third);
    finish_picture(second);
    finish_picture(third);
    start_picture(fourth, stats);
    finish_picture(fourth);
    note($sformatf("first beats waited %0d, %0d and %0d cycles", u_source.first_beat_wait[0],
                   u_source.first_beat_wait[1], u_source.first_beat_wait[2]));
    if (u_source.first_beat_at[1] <= first_addresses)
      fail($sformatf("the second picture's tuser beat was taken at %0.3f ns, the first picture's last address at %0.3f",
                     u_source.first_beat_at[1], first_addresses));
    if (u_source.first_beat_wait[1] == 0) fail("the second picture's tuser beat was taken as it was offered");

    expect_status(32'h0000_00FF, (1 << ST_IDLE) | (1 << ST_COEF_REFUSED) | (1 << ST_SETUP_REFUSED),
                  "after four pictures");
    reg_write(REG_CTRL, CTRL_CLEAR);
    expect_status(32'hFFFF_00FF, 32'h0004_0001, "after CLEAR");
  endtask

  task automatic test_axi_stall();
    picture pic;
    picture second;
    model_stats stats = new();
    int status;
    u_source.gap_percent = 10;
    u_slave.aw_stall_percent = 45;
    u_slave.w_stall_percent = 45;
    u_slave.b_delay_max = 60;
    pic = two_to_one(1, 64, 16, 40'h00_7000_0040);
    second = two_to_one(2, 64, 16, 40'h00_7100_0000);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(pic, second));

    // an error response, and the last response held back
    u_slave.error_burst = u_slave.aw_count + 9;
    u_slave.final_bytes = u_slave.bytes_total + pic.output_bytes();
    u_slave.final_hold = 600;
    start_picture(pic, stats);
    while (u_slave.picture_bytes(pic.number) < pic.output_bytes()) wait_ns(5.0);
    read_status(status);
    if (!status[ST_RUNNING] || status[31:16] != 0)
      fail($sformatf("STATUS %08h with the last write response outstanding, expected RUNNING and no picture", status));
    finish_picture(pic);
    expect_status(32'h0000_00FF, (1 << ST_IDLE) | (1 << ST_WRITE_ERROR), "after an error response");
    reg_write(REG_CTRL, CTRL_CLEAR);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after CLEAR");

    // an unknown response ID
    pic = second;
    u_slave.bad_id_burst = u_slave.aw_count + 4;
    u_slave.b_delay_max = 200;
    start_picture(pic, stats);
    finish_picture(pic);
    expect_status(32'h0000_00FF, (1 << ST_IDLE) | (1 << ST_WRITE_ERROR), "after an unknown response ID");
    reg_write(REG_CTRL, CTRL_CLEAR);

    // The write channel held for 500 cycles after every sixth address, so that the beat buffer fills to its 16 beats
    // and then empties past several closed bursts.
    u_source.gap_percent = 0;
    u_slave.aw_stall_percent = 0;
    u_slave.w_stall_percent = 0;
    u_slave.b_delay_max = 4;
    u_slave.w_hold_period = 6;
    u_slave.w_hold_cycles = 500;
    pic = two_to_one(3, 128, 16, 40'h00_7200_0000);
    start_picture(pic, stats);
    finish_picture(pic);

    expect_status(32'h0000_00FF, 32'h0000_0001, "after the held write channel");
  endtask

  // the words of a plane whose sums lie in the segment of the superblock now entering
  function automatic void words_now(picture pic, int plane, output int first, output int last);
    int column = u_source.sb_first_cycle.size() - 1;
    int k = 0;
    while (k < pic.plane_dst_w(plane) - 1 && pic.segment(plane, k) < column) k++;
    first = k / 3;
    while (k < pic.plane_dst_w(plane) - 1 && pic.segment(plane, k + 1) == pic.segment(plane, k)) k++;
    last = k / 3;
  endfunction

  // Bank test writes of a zero word into words that the engine is updating. A word then shows, in each sum, the
  // updates after the write, so the rows it was written in can be told apart and every sum of the word must agree
  // on one point among the updates. The update after a test write may come one, two or three cycles later and must
  // take it through forwarding. At 4:1 across, a row segment takes as many cycles as its beats, so each word is
  // updated every eight cycles in luma and every four in chroma, and segments start on odd columns, so that an
  // update entry holds sums 1 and 2 of an even word.
  task automatic test_forwarding();
    picture pic;
    model_stats stats = new();
    plane_buffer buffers[3];
    int targets[int];
    int writes = 0;
    int bad = 0;
    pic = two_to_one(1, 256, 64, 40'h00_0900_0000);
    pic.h_step = 'h40000;
    pic.h_init_y = 'h28000;
    pic.h_init_c = 'h28000;
    pic.fit();
    pic.place(40'h00_0900_0000, 32);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(pic));
    reg_write(REG_MT_WDATA_LO, 0);
    reg_write(REG_MT_WDATA_HI, 0);
    start_picture(pic, stats);
    foreach (u_slave.planes[i])
      if (u_slave.planes[i].picture_number == pic.number) buffers[u_slave.planes[i].plane] = u_slave.planes[i];
    wait_superblocks(1);

    // Each write goes to the next word of the segment in turn, both slots, so that a word is written once in an
    // output row's time and a forwarding miss is not hidden by a later write. A chroma segment is only eight
    // outputs wide, so its end words, whose other sums are updated a superblock later, are left out.
    while (u_slave.picture_bytes(pic.number) < pic.output_bytes()) begin
      int plane = u_source.beat_index < 512 ? 0 : u_source.beat_index < 640 ? 1 : 2;
      int first;
      int last;
      int m;
      int slot;
      int bank;
      int address;
      words_now(pic, plane, first, last);
      if (plane != 0) begin
        if (pic.segment(plane, 3 * first) != pic.segment(plane, 3 * first + 2)) first++;
        if (pic.segment(plane, 3 * last) != pic.segment(plane, 3 * last + 2)) last--;
      end
      m = first + (writes / 2) % (last - first + 1);
      slot = writes % 2;
      word_place(plane, slot, m, bank, address);
      targets[(m << 3) | (slot << 2) | plane] = 1;
      reg_write(REG_MT_ADDR, bank | (address << 8));
      u_ring.wait_taken(u_ring.post(KIND_WRITE, REG_MT_CMD, 2));
      writes++;
    end

    // samples of a written word are checked here, in every row of its slot
    foreach (targets[key]) begin
      plane_buffer buffer = buffers[key & 3];
      for (int j = (key >> 2) & 1; j < buffer.rows; j += 2)
        for (int k = 3 * (key >> 3); k < 3 * (key >> 3) + 3 && k < buffer.width; k++)
          buffer.relaxed[j * buffer.width + k] = 1;
    end
    note($sformatf("%0d bank test writes into %0d words during the picture", writes, targets.size()));
    finish_picture(pic);
    foreach (targets[key]) bad += check_written_word(pic, coefs, buffers[key & 3], (key >> 2) & 1, key >> 3, 0);
    note($sformatf("picture %0d: %0d rows of written words out of order", pic.number, bad));
    expect_status(32'h0000_00FF, 32'h0000_0001, "after the test writes");
  endtask

  // Scan shift with every clock gate open: scan_mode and scan_en high for some clk cycles, at the functional clock
  // rates, while the register file checks expect an edge at every gated clock pin in every cycle. Both resets are
  // held low from before the shift to a whole reset length after it: shift leaves every flop as the chains left it,
  // and with scan_mode high the reset pins hold the handshake outputs low, so that a netlist with chains shifts
  // without a stray handshake.
  task automatic scan_shift(int cycles);
    longint checked = gate_scan_cycles_checked;
    real start = clear_of_edges($realtime);
    real stop;
    #(start - $realtime);
    rst_n = 0;
    ring_rst_n = 0;
    coefs.clear();
    pictures_done = 0;
    @(posedge clk);
    #(0.25 * period_ns);
    scan_mode = 1;
    scan_en = 1;
    repeat (cycles) begin
      scan_in = 16'(random.next());
      @(posedge clk);
      #(0.25 * period_ns);
    end
    scan_en = 0;
    scan_in = '0;
    @(posedge clk);
    #(0.25 * period_ns);
    scan_mode = 0;
    checked = gate_scan_cycles_checked - checked;
    if (inside_checks() && checked != longint'(cycles) * (MEM_BANKS + MEM_CONTEXTS))
      fail($sformatf("scan shift: %0d wrapper cycles checked in %0d cycles of 48 wrappers", checked, cycles));
    note($sformatf("scan shift: %0d clk cycles%s", cycles, inside_checks() ?
                   ", both clocks of all 48 register files following clk" : ""));
    stop = clear_of_edges($realtime + reset_ns);
    #(stop - $realtime);
    rst_n = 1;
    ring_rst_n = 1;
  endtask

  task automatic test_core_reset();
    picture first;
    picture second;
    model_stats stats = new();
    ring_request outstanding;
    ring_request early;
    ring_request during_write;
    ring_request during_read;
    int returned_before;
    int sampled[6] = '{0, 5, 300, 511, 600, 767};
    real arrival;
    u_slave.aw_stall_percent = 20;
    u_slave.w_stall_percent = 20;
    u_slave.b_delay_max = 20;
    first = two_to_one(1, 128, 8, 40'h00_2000_0000);
    second = two_to_one(2, 64, 8, 40'h00_3000_0000);
    scan_shift(32);
    read_id();
    load_coefs("tests/cases/coef_2to1.hex", phases_of(first));
    start_picture(first, stats);
    wait_superblocks(1);

    // a read taken on the edge just before the reset
    outstanding = u_ring.post(KIND_READ, REG_V_STEP, 0);
    wait_sampled(outstanding);
    returned_before = u_ring.returned_reads;
    u_slave.drop_picture(first.number);
    u_source.clear();
    fork
      reset_pulse(1, 0);
      begin
        // frames sent during the reset come back unchanged
        repeat (4) @(posedge ring_clk);
        during_write = u_ring.post(KIND_WRITE, REG_DST_SIZE, 'h00AA_00BB, -1, 1);
        during_read = u_ring.post(KIND_READ, REG_ID, 0, -1, 1);
      end
      begin
        // the reset falls just after a ring_clk rising edge and lasts whole ring periods, so this read is driven
        // on the falling edge after the release and reaches the node on the first rising edge after it
        #(reset_ns - 1.0);
        u_source.enqueue(second);
        early = u_ring.post(KIND_READ, REG_ID, 0, -1, 1);
      end
    join
    u_ring.wait_done(during_write);
    u_ring.wait_done(during_read);
    if (during_write.result != RES_RETURNED) fail($sformatf("a write sent during the core reset ended with outcome %0d",
                                                            during_write.result));
    if (during_read.result != RES_RETURNED) fail($sformatf("a read sent during the core reset ended with outcome %0d",
                                                           during_read.result));
    u_ring.wait_done(early);
    arrival = early.driven_at + RING_HALF_NS;
    if (arrival > u_ring.core_release_at + 0.01 || arrival < u_ring.core_release_at - 0.01)
      fail($sformatf("the read meant for the first ring edge after the core reset came at %0.3f ns, the edge at %0.3f",
                     arrival, u_ring.core_release_at));
    if (early.result == RES_DATA && early.rdata != ID_BASE + lanes)
      fail($sformatf("ID reads %08h after the core reset", early.rdata));
    if (early.result != RES_DATA && early.result != RES_RETURNED)
      fail($sformatf("the read on the first ring edge after the core reset ended with outcome %0d", early.result));
    note($sformatf("the read on the first ring edge after the core reset was %s",
                   early.result == RES_DATA ? "answered" : "returned"));
    u_ring.wait_done(outstanding);
    if (outstanding.result != RES_DATA || (outstanding.rdata != 'h20000 && outstanding.rdata != 0))
      fail($sformatf("the read outstanding at the reset ended with outcome %0d data %08h", outstanding.result,
                     outstanding.rdata));
    note($sformatf("the read outstanding at the reset was %s", u_ring.returned_reads > returned_before ?
                   "returned and sent again" : "answered"));

    // every register is back at its reset value
    expect_status(-1, 32'h0000_0001, "after the core reset");
    for (int i = 0; i < SETUP_REGS; i++) reg_expect(REG_SRC_SIZE + i, 0, "setup after the core reset");
    foreach (sampled[i]) reg_expect(REG_COEF + sampled[i], 0, "coefficient after the core reset");

    // a whole picture after the reset, from the beat held since the release
    load_coefs("tests/cases/coef_2to1.hex", phases_of(second));
    note(second.describe());
    prepare_picture(second, stats);
    setup_picture(second);
    arm();
    finish_picture(second);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after the picture");

    // a read across a core reset in each ring_clk cycle of its way
    reset_read_sweep();
  endtask

  localparam int H_STEP_VALUE = 'h0001_2345;
  localparam int WATCH_EDGES = 20;

  // A read of H_STEP, taken on ring_clk edge E with nothing else unfinished, and rst_n falling delay_ns after E
  // (no reset for a negative delay). The master sends nothing more until the read's frames have been watched for
  // WATCH_EDGES edges after the first of them, and for as long after the window in which frames may pass
  // unchanged after the release. Exactly one frame must come back: the response with the written value, or the
  // request itself.
  task automatic reset_read(real delay_ns, real length_ns, output int outcome, output int edges);
    ring_request read;
    realtime edge_at;
    longint watch_end;
    int responses = 0;
    int returns = 0;
    int others = 0;
    string seen = "";
    string when = "no reset";
    outcome = RES_NONE;
    edges = -1;
    reg_write(REG_H_STEP, H_STEP_VALUE);
    reg_expect(REG_H_STEP, H_STEP_VALUE, "H_STEP before the read");
    if (u_ring.pending() != 0) fail($sformatf("ring: %0d requests unfinished before the read", u_ring.pending()));

    read = u_ring.post_watched(KIND_READ, REG_H_STEP, 0);
    #0.01;
    while (read.state == REQ_QUEUED) begin
      @(negedge ring_clk);
      #0.01;
    end
    edge_at = read.driven_at + RING_HALF_NS;
    if (delay_ns >= 0.0) begin
      int cycles = int'($floor(delay_ns / (2.0 * RING_HALF_NS)));
      #(edge_at + delay_ns - $realtime);
      when = $sformatf("rst_n falls %0.2f ns after edge E+%0d for %0.1f ns", delay_ns - cycles * 2.0 * RING_HALF_NS,
                       cycles, length_ns);
      reset_pulse(1, 0, length_ns);
      @(posedge ring_clk);
      watch_end = u_ring.core_release_edge + 6 + WATCH_EDGES;
    end else begin
      watch_end = 0;
    end
    do begin
      @(negedge ring_clk);
      #0.01;
    end while (read.state == REQ_TAKEN && u_ring.edge_count < watch_end
               || read.state == REQ_TAKEN && read.answer_edge.size() == 0 && u_ring.edge_count < read.taken_edge + 400
               || read.answer_edge.size() > 0 && u_ring.edge_count < read.answer_edge[0] + WATCH_EDGES);
    if (read.taken_edge < 0) begin
      u_ring.unwatch(RES_RETURNED);
      fail($sformatf("core reset read, %s: the read was not taken", when));
      return;
    end

    foreach (read.answer_kind[i]) begin
      int kind = read.answer_kind[i];
      int data = read.answer_data[i];
      longint at = read.answer_edge[i] - read.taken_edge;
      if (kind == KIND_RESPONSE && data == H_STEP_VALUE) begin
        responses++;
        edges = int'(at);
        seen = {seen, $sformatf(" response on E+%0d", at)};
      end else if (kind == KIND_READ && data == read.data) begin
        returns++;
        seen = {seen, $sformatf(" request returned on E+%0d", at)};
      end else begin
        others++;
        seen = {seen, $sformatf(" kind %0d data %08h on E+%0d", kind, data, at)};
        fail($sformatf("core reset read, %s: frame kind %0d addr %04h data %08h on E+%0d, %s", when, kind, read.addr,
                       data, at, "neither the response with the written value nor the request"));
      end
    end
    if (responses + returns + others == 0) begin
      seen = " nothing";
      fail($sformatf("core reset read, %s: neither a response nor the request came back by E+%0d", when,
                     u_ring.edge_count - read.taken_edge));
    end else if (responses + returns + others > 1) begin
      fail($sformatf("core reset read, %s: %0d frames came back for one read:%s", when,
                     responses + returns + others, seen));
    end
    if (responses + returns + others == 1 && others == 0) outcome = responses == 1 ? RES_DATA : RES_RETURNED;
    u_ring.unwatch(outcome == RES_NONE ? RES_DROPPED : outcome);
    note($sformatf("core reset read, %s: taken on edge %0d,%s", when, read.taken_edge, seen));

    // the core reset cleared H_STEP, and a read sent again is a new request
    if (delay_ns >= 0.0) reg_expect(REG_H_STEP, 0, "H_STEP after the core reset");
  endtask

  // The reset falls in each ring_clk cycle from the take of the read to one past the response's arrival: once in
  // each clk cycle of the ring cycle, from just after its first edge, and once just before the next ring edge,
  // where the core has gone furthest for what the ring side sees. The second sweep holds the reset 3.7 ns longer.
  task automatic reset_read_sweep();
    int latency = 0;
    int cycles;
    real offsets[$];
    int outcome;
    int edges;
    for (int i = 0; i < 3; i++) begin
      reset_read(-1.0, 0.0, outcome, edges);
      if (outcome != RES_DATA) fail("core reset read: the read without a reset was not answered");
      if (edges > latency) latency = edges;
    end
    cycles = latency + 2;
    for (real offset = 0.1; offset < 2.0 * RING_HALF_NS - 0.4; offset += period_ns) offsets.push_back(offset);
    offsets.push_back(2.0 * RING_HALF_NS - 0.05);
    note($sformatf("core reset read: the response arrives on E+%0d without a reset, so %0d starts in %0d ring cycles",
                   latency, cycles * offsets.size(), cycles));
    for (int sweep = 0; sweep < 2; sweep++) begin
      real length_ns = sweep == 0 ? reset_ns : reset_ns + 3.7;
      int answers = 0;
      int returns = 0;
      for (int ring_cycle = 0; ring_cycle < cycles; ring_cycle++)
        foreach (offsets[i]) begin
          reset_read(ring_cycle * 2.0 * RING_HALF_NS + offsets[i], length_ns, outcome, edges);
          if (outcome == RES_DATA) answers++;
          if (outcome == RES_RETURNED) returns++;
        end
      note($sformatf("core reset read, %0.1f ns resets: %0d answered, %0d returned, of %0d starts", length_ns, answers,
                     returns, cycles * offsets.size()));
      if (answers == 0) note($sformatf("core reset read, %0.1f ns resets: no start ended in a response", length_ns));
      if (returns == 0) note($sformatf("core reset read, %0.1f ns resets: no start returned the read", length_ns));
    end
  endtask

  task automatic test_ring_reset();
    picture first;
    picture second;
    model_stats stats = new();
    ring_request lost;
    ring_request early;
    u_source.gap_percent = 10;
    u_slave.aw_stall_percent = 20;
    u_slave.w_stall_percent = 20;
    u_slave.b_delay_max = 20;
    first = two_to_one(1, 128, 8, 40'h00_2000_0000);
    second = two_to_one(2, 64, 8, 40'h00_3000_0000);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(first, second));
    start_picture(first, stats);
    wait_superblocks(1);

    // a read in flight is dropped with the ring
    lost = u_ring.post(KIND_READ, REG_STATUS, 0);
    wait_sampled(lost);
    reset_pulse(0, 1);
    if (lost.result != RES_DROPPED && lost.result != RES_DATA)
      fail("the read in flight at the ring reset was neither answered nor dropped");

    early = u_ring.post(KIND_READ, REG_ID, 0);
    u_ring.wait_done(early);
    if (early.result != RES_DATA || early.rdata != ID_BASE + lanes)
      fail($sformatf("the first read after the ring reset ended with outcome %0d data %08h", early.result,
                     early.rdata));
    else if (early.taken_edge - u_ring.ring_release_edge > 6)
      fail($sformatf("the first read after the ring reset was taken %0d edges after the release",
                     early.taken_edge - u_ring.ring_release_edge + 1));
    note($sformatf("the first read after the ring reset came back %0d times, was taken on edge %0d after the release",
                   early.bounces, early.taken_edge - u_ring.ring_release_edge + 1));

    // the core kept its setup and tables
    reg_expect(REG_SRC_SIZE, first.setup_value(0), "pending SRC_SIZE after the ring reset");
    reg_expect(REG_BASE_Y_LO, first.setup_value(8), "pending BASE_Y_LO after the ring reset");
    reg_expect(REG_COEF + 20, coefs.word[20], "coefficient after the ring reset");
    expect_status((1 << ST_RUNNING) | 32'hFFFF_00F8, 1 << ST_RUNNING, "running through the ring reset");
    finish_picture(first);

    // the ring works for the next picture
    start_picture(second, stats);
    finish_picture(second);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after the pictures");
  endtask

  // a value that a picture's setup could hold: steps from 2.0 to 8.0, positions below 16.0
  function automatic int legal_setup(int index);
    int value = int'(random.next()) & setup_mask(index);
    if (index == 2 || index == 3) value = random.range('h20000, 'h80000);
    if (index >= 4 && index <= 7) value = random.range(0, 'hFFFFF);
    return value;
  endfunction

  task automatic test_reset_sweep();
    int shadow[SETUP_REGS];
    int target = 5;
    int number = 10;
    picture pic;
    model_stats stats = new();
    foreach (shadow[i]) shadow[i] = 0;

    // a register write crossing from the ring to the core, reset in each clk cycle of the way
    for (int variant = 0; variant < 3; variant++) begin
      bit core = variant != 1;
      bit ring = variant != 0;
      string outcomes = "";
      if (variant == 1) begin
        for (int i = 0; i < SETUP_REGS; i++) begin
          shadow[i] = legal_setup(i);
          reg_write(REG_SRC_SIZE + i, shadow[i]);
        end
        sync();
      end
      for (int offset = variant == 2 ? 1 : 0; offset < 16; offset += variant == 2 ? 2 : 1) begin
        ring_request write;
        ring_request read;
        int value = legal_setup(target);
        int data;
        if (value == shadow[target]) value ^= 1;
        write = u_ring.post(KIND_WRITE, REG_SRC_SIZE + target, value, -1, 1);
        read = u_ring.post(KIND_READ, REG_SRC_SIZE + target, 0, -1, 1);
        wait_sampled(write);
        repeat (offset) @(posedge clk);
        #(0.25 * period_ns);
        reset_pulse(core, ring);
        u_ring.wait_done(read);
        outcomes = {outcomes, read.result == RES_DATA ? "a" : read.result == RES_RETURNED ? "r" : "-"};
        if (read.result == RES_DATA && read.rdata != value)
          fail($sformatf("reset %0d offset %0d: read after the write returned %08h, written %08h", variant, offset,
                         read.rdata, value));

        // the first access after the reset, then nothing changed but the register written, all of them read at the
        // last offset
        for (int i = 0; i < SETUP_REGS; i++) begin
          if (offset < 15 && i != target) continue;
          reg_read(REG_SRC_SIZE + i, data);
          if (core) begin
            if (data != 0) fail($sformatf("core reset at offset %0d: register %03h reads %08h after the reset", offset,
                                          REG_SRC_SIZE + i, data));
          end else if (i == target) begin
            outcomes = {outcomes, data == value ? "N" : "O"};
            if (data != shadow[i] && data != value)
              fail($sformatf("ring reset at offset %0d: written register reads %08h, old %08h, new %08h", offset, data,
                             shadow[i], value));
          end else if (data != shadow[i]) begin
            fail($sformatf("ring reset at offset %0d: register %03h changed from %08h to %08h", offset,
                           REG_SRC_SIZE + i, shadow[i], data));
          end
          shadow[i] = core ? 0 : data;
        end
        expect_status(-1, 32'h0000_0001, $sformatf("reset %0d offset %0d", variant, offset));
        u_ring.wait_done(write);
        if (write.result == RES_RETURNED) note($sformatf("offset %0d: the write was not taken", offset));
      end
      note($sformatf("%s reset across a register write, read outcome (and value) by offset: %s",
                     variant == 0 ? "core" : variant == 1 ? "ring" : "both", outcomes));
    end

    // core reset alone in each cycle across the first burst's address, data and response, and with the ring in
    // every other one
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = variant; offset < 10; offset += variant + 1) begin
        longint seen;
        longint deadline;
        pic = two_to_one(number, 64, 8, 40'h00_4000_0000 + 40'(number) * 'h10_0000);
        number++;
        prepare_picture(pic, stats, 0);
        setup_picture(pic);
        arm();
        seen = u_slave.awvalid_cycles;
        u_source.enqueue(pic);
        deadline = cycle + 10000;
        while (u_slave.awvalid_cycles == seen && cycle < deadline) @(posedge clk);
        if (u_slave.awvalid_cycles == seen) fail("no write burst started");
        repeat (offset) @(posedge clk);
        #(0.25 * period_ns);
        u_slave.drop_picture(pic.number);
        u_source.clear();
        reset_pulse(1, variant == 1);
        expect_status(-1, 32'h0000_0001, $sformatf("core reset %0d cycles into the bursts", offset));
      end
    end

    // a whole picture afterwards
    pic = two_to_one(number, 64, 8, 40'h00_6000_0000);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(pic));
    start_picture(pic, stats);
    finish_picture(pic);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after the sweep");
  endtask

  task automatic test_powerup();
    picture pic;
    model_stats stats = new();
    ring_request early;
    early = u_ring.post(KIND_READ, REG_ID, 0);
    u_ring.wait_done(early);
    if (early.result != RES_DATA || early.rdata[31:8] != 24'h53434C)
      fail($sformatf("the first read after power-up ended with outcome %0d data %08h", early.result, early.rdata));
    else if (early.taken_edge - u_ring.ring_release_edge > 6)
      fail($sformatf("the first read after power-up was taken %0d edges after the release",
                     early.taken_edge - u_ring.ring_release_edge + 1));
    note($sformatf("the first read after power-up came back %0d times, was taken on edge %0d after the release",
                   early.bounces, early.taken_edge - u_ring.ring_release_edge + 1));
    read_id();

    // reset values
    reg_expect(REG_STATUS, 1, "STATUS at power-up");
    reg_expect(REG_CTRL, 0, "CTRL at power-up");
    for (int i = 0; i < SETUP_REGS; i++) reg_expect(REG_SRC_SIZE + i, 0, "setup at power-up");
    for (int addr = REG_MT_ADDR; addr <= REG_MT_RDATA_HI; addr++) reg_expect(addr, 0, "test register at power-up");
    for (int i = 0; i < COEFS; i += 97) reg_expect(REG_COEF + i, 0, "coefficient at power-up");
    reg_expect(REG_COEF + COEFS - 1, 0, "coefficient at power-up");

    // the picture whose first beat waits since the release
    pic = powerup_picture;
    load_coefs("tests/cases/coef_2to1.hex", phases_of(pic));
    note(pic.describe());
    prepare_picture(pic, stats);
    setup_picture(pic);
    arm();
    finish_picture(pic);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after the picture");
  endtask

  task automatic test_extreme();
    picture pic;
    picture odd_pictures[5];
    picture paused[3];
    picture legal[3];
    picture padded;
    picture columnless;
    picture rowless;
    phase_set phases;
    model_stats stats = new();
    int status;

    // A vertical step of 1.75 puts two rows of one slot on one input row. The slot error is set, the picture still
    // ends and writes only inside its rows, and CLEAR clears the error.
    pic = two_to_one(1, 64, 16, 40'h00_0500_0000);
    pic.v_step = 'h1C000;
    pic.broken = 1;
    pic.dst_h = 8;
    pic.place(40'h00_0500_0000, 32);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(pic));

    // the slot table's assertion is expected to fire here, so assertions are off for this picture alone
    $assertoff;
    start_picture(pic, stats);
    finish_broken(pic);
    $asserton;
    read_status(status);
    if (!status[ST_SLOT_ERROR] || status[ST_RUNNING] || status[31:16] != 16'(pictures_done))
      fail($sformatf("STATUS %08h after the broken picture, expected SLOT_ERROR, idle and %0d pictures", status,
                     pictures_done));
    reg_write(REG_CTRL, CTRL_CLEAR);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after CLEAR");

    // the next picture is whole: flat 1023 through the extreme tables
    pic = two_to_one(2, 64, 8, 40'h00_0400_0000);
    pic.pattern = FLAT;
    pic.flat = 1023;
    load_coefs("tests/cases/coef_extreme.hex", phases_of(pic));
    start_picture(pic, stats);

    // the model itself must reach the case
    note($sformatf("extreme: %0d results saturated at -2047, partial sums %0d to %0d", stats.h_sat_low, stats.v_sum_min,
                   stats.v_sum_max));
    if (stats.h_sat_low == 0 || stats.v_sum_max != 4 * 2047 * 128 || stats.v_sum_min != -4 * 2047 * 127)
      fail("bench: the extreme picture does not reach the largest partial sums");
    foreach (u_slave.planes[i]) begin
      plane_buffer buffer = u_slave.planes[i];
      foreach (buffer.expected[k])
        if (buffer.expected[k] != (buffer.plane == 0 ? 1023 : 0)) begin
          fail($sformatf("bench: extreme model gives %0d in plane %0d", buffer.expected[k], buffer.plane));
          break;
        end
    end
    finish_picture(pic);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after the extreme picture");

    // heights of 64n + 1, whose last superblock row holds one luma row
    odd_pictures[0] = odd_picture(3, 64, 65, 32, 30, 40'h00_0600_0000);
    odd_pictures[1] = odd_picture(4, 64, 129, 32, 64, 40'h00_0610_0000);
    odd_pictures[2] = odd_picture(5, 64, 193, 32, 96, 40'h00_0620_0000);
    odd_pictures[3] = odd_picture(6, 128, 65, 64, 32, 40'h00_0630_0000);
    odd_pictures[4] = odd_picture(7, 64, 65, 32, 2, 40'h00_0640_0000);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(odd_pictures[0]));
    foreach (odd_pictures[i]) odd_height(odd_pictures[i]);
    read_status(status);
    if (status[ST_RUNNING] || status[31:16] != 16'(pictures_done))
      fail($sformatf("STATUS %08h after the pictures of odd height, expected idle and %0d pictures", status,
                     pictures_done));
    reg_write(REG_CTRL, CTRL_CLEAR);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after CLEAR");

    // odd heights again, with the stream paused between superblock rows, each followed by a legal picture
    paused[0] = odd_picture(8, 64, 65, 32, 30, 40'h00_0650_0000);
    paused[1] = odd_picture(9, 64, 129, 32, 64, 40'h00_0660_0000);
    paused[2] = odd_picture(10, 128, 65, 64, 32, 40'h00_0670_0000);
    foreach (legal[i]) legal[i] = two_to_one(11 + i, 64, 8, 40'h00_0680_0000 + 40'(i) * 'h1_0000);
    load_coefs("tests/cases/coef_2to1.hex", phases_of(paused[0], legal[0]));
    foreach (paused[i]) odd_height_paused(paused[i], legal[i], i == 0 ? 40000 : 5000);
    expect_status(32'h0000_00FF, 32'h0000_0001, "after the paused pictures of odd height");

    // legal pictures whose stream pauses where no output is left to come
    padded = picture_of(14, 128, 100, 64, 50, 40'h00_0690_0000, 0);
    columnless = picture_of(15, 100, 22, 2, 4, 40'h00_06A0_0000, 32);
    columnless.h_step = 'h33F56;
    columnless.v_step = 'h542BD;
    columnless.h_init_y = 'h270EA;
    columnless.h_init_c = 'h08000;
    columnless.v_init_y = 'h3EC2F;
    columnless.v_init_c = 'h02D3E;
    rowless = two_to_one(16, 64, 96, 40'h00_06B0_0000);
    rowless.dst_h = 30;
    rowless.place(40'h00_06B0_0000, 32);
    for (int plane = 0; plane < 3; plane++) begin
      for (int k = 0; k < columnless.plane_dst_w(plane); k++)
        if (columnless.segment(plane, k) != 0)
          fail($sformatf("bench: picture 15 plane %0d column %0d lies outside superblock column 0", plane, k));
      if (last_tap_row(rowless, plane) >= (plane == 0 ? 64 : 32))
        fail($sformatf("bench: picture 16 plane %0d has output in its last superblock row", plane));
    end
    phases = phases_of(padded, columnless, rowless);
    load_coefs("tests/cases/coef_2to1.hex", phases);

    // Cr row 18 of the last superblock is the first below the picture
    stream_paused("padding pause", padded, phases, 3 * 768 + 512 + 128 + 18 * 4 + 2, 6000, 3000, 46, 50);
    stream_paused("column pause", columnless, phases, 768, 3000, 1500, 44, 5);
    stream_paused("row pause", rowless, phases, 768, 3000, 1500, 47, 60);
  endtask

  localparam int ROW_PAUSE = 6000;

  // During a pause the picture has not had all its input, so it must not be finished. After its last beat it ends
  // once and stays ended until settle cycles after that beat. The legal picture after it runs and is counted.
  task automatic odd_height_paused(picture pic, picture next, int settle);
    model_stats stats = new();
    int status;
    int counted;
    int pauses;
    longint deadline;
    longint last_beat;
    bit ended;
    read_status(status);
    counted = status[31:16];
    if (status[ST_RUNNING] || counted != pictures_done)
      fail($sformatf("STATUS %08h before picture %0d, expected idle and %0d pictures", status, pic.number,
                     pictures_done));
    pauses = u_source.pauses;
    u_source.row_pause = ROW_PAUSE;
    $assertoff;
    start_picture(pic, stats);

    // STATUS through each pause
    for (int row = 1; row < pic.sb_rows(); row++) begin
      int reads = 0;
      bit wrong = 0;
      deadline = cycle + 4 * (3072 / lanes) * pic.sb_cols() + 20000;
      while (!(u_source.pausing && u_source.pauses == pauses + row - 1) && cycle < deadline) wait_ns(10.0);
      if (!u_source.pausing) fail($sformatf("picture %0d: the stream never paused after superblock row %0d",
                                            pic.number, row - 1));
      while (u_source.pausing) begin
        read_status(status);
        reads++;
        if (!wrong && (status[31:16] != 16'(counted) || !status[ST_RUNNING])) begin
          wrong = 1;
          fail($sformatf("picture %0d: STATUS %08h in the pause after superblock row %0d, %0d pictures before it, %s",
                         pic.number, status, row - 1, counted, "expected RUNNING and no picture more"));
        end
        wait_ns(200.0);
      end
      note($sformatf("picture %0d: %0d STATUS reads in the %0d-cycle pause after superblock row %0d", pic.number,
                     reads, ROW_PAUSE, row - 1));
    end

    // ends once after its last beat
    deadline = cycle + 4 * (3072 / lanes) * pic.sb_cols() + 20000;
    while ((u_source.busy || u_source.queue.size() > 0) && cycle < deadline) wait_ns(10.0);
    last_beat = u_source.last_beat_cycle;
    deadline = last_beat + 2 * (3072 / lanes) * pic.sb_cols() + 4000;
    do begin
      wait_ns(100.0);
      read_status(status);
    end while (status[31:16] == 16'(counted) && cycle < deadline);
    ended = status[31:16] != 16'(counted);
    if (!ended)
      fail($sformatf("picture %0d did not end within %0d cycles of its last beat: STATUS %08h after %0d bytes",
                     pic.number, deadline - last_beat, status, u_slave.picture_bytes(pic.number)));
    else if (status[31:16] != 16'(counted + 1) || status[ST_RUNNING])
      fail($sformatf("picture %0d: STATUS %08h as it ended, %0d pictures before it, expected one more and idle",
                     pic.number, status, counted));
    else
      note($sformatf("picture %0d ended %0d cycles after its last beat, after %0d bytes, STATUS %08h", pic.number,
                     cycle - last_beat, u_slave.picture_bytes(pic.number), status));

    // and stays ended
    if (ended) begin
      pictures_done = status[31:16];
      do begin
        wait_ns(1000.0);
        read_status(status);
        if (status[31:16] != 16'(counted + 1) || status[ST_RUNNING]) begin
          fail($sformatf("picture %0d: STATUS %08h %0d cycles after its last beat, %0d pictures before it", pic.number,
                         status, cycle - last_beat, counted));
          break;
        end
      end while (cycle < last_beat + settle);
      note($sformatf("picture %0d: STATUS %08h %0d cycles after its last beat", pic.number, status, cycle - last_beat));
    end
    $asserton;
    u_source.row_pause = 0;
    u_slave.drop_picture(pic.number);
    if (!ended || status[ST_RUNNING]) begin
      note($sformatf("picture %0d is still running, so a core reset ends it", pic.number));
      u_source.clear();
      reset_pulse(1, 0);
      load_coefs("tests/cases/coef_2to1.hex", phases_of(pic, next));
    end

    // a broken setup may leave SLOT_ERROR set, so the legal picture starts after a CLEAR
    reg_write(REG_CTRL, CTRL_CLEAR);
    start_picture(next, stats);
    wait_running();
    expect_status((1 << ST_RUNNING) | 32'hFFFF_0000, (1 << ST_RUNNING) | (pictures_done << 16),
                  $sformatf("picture %0d running", next.number));
    finish_picture(next);
    expect_status((1 << ST_RUNNING) | 32'hFFFF_0000, pictures_done << 16, $sformatf("after picture %0d", next.number));
  endtask

  function automatic picture odd_picture(int number, int width, int height, int dst_w, int dst_h, longint base);
    picture pic = new(number);
    pic.src_w = width;
    pic.src_h = height;
    pic.dst_w = dst_w;
    pic.dst_h = dst_h;
    pic.broken = 1;
    pic.seed = seed * 100 + number;
    pic.place(base, 0);
    return pic;
  endfunction

  // a picture that does not end within twice its superblocks' cycles at full rate is ended by a core reset, so
  // that the run goes on to the next one
  task automatic odd_height(picture pic);
    model_stats stats = new();
    int status;
    $assertoff;
    start_picture(pic, stats);
    finish_broken(pic, 2 * (3072 / lanes) * pic.sb_cols() * pic.sb_rows() + 4000);
    $asserton;
    read_status(status);
    if (status[ST_RUNNING]) begin
      note($sformatf("picture %0d is still running, so a core reset ends it", pic.number));
      u_source.clear();
      reset_pulse(1, 0);
      load_coefs("tests/cases/coef_2to1.hex", phases_of(pic));
    end
  endtask

  function automatic picture picture_of(int number, int width, int height, int dst_w, int dst_h, longint base, int gap);
    picture pic = new(number);
    pic.src_w = width;
    pic.src_h = height;
    pic.dst_w = dst_w;
    pic.dst_h = dst_h;
    pic.seed = seed * 100 + number;
    pic.place(base, gap);
    return pic;
  endfunction

  // the last input row that the plane's output rows take
  function automatic int last_tap_row(picture pic, int plane);
    longint position = longint'(pic.plane_v_init(plane)) + longint'(pic.plane_dst_h(plane) - 1) * pic.v_step;
    return clamp(int'(position >> 16) + 2, 0, pic.plane_src_h(plane) - 1);
  endfunction

  localparam int PAUSE_SETTLE = 3000;

  // Until its last beat the picture has not had all its input, so it stays RUNNING and uncounted through the pause
  // even once every output has its write response, and a context SRAM test write in the pause is refused.
  task automatic stream_paused(string what, picture pic, phase_set phases, int beat, int hold, int probe, int memory,
                               int word);
    model_stats stats = new();
    ring_request command;
    longint value = {16'hA5A5, 8'(memory), 8'(word), 16'h5A5A, 8'(memory), 8'(word)};
    int beats = 768 * pic.sb_cols() * pic.sb_rows();
    int first_beat;
    int status;
    int counted;
    int pauses;
    int reads = 0;
    int paused_reads = 0;
    int finished_reads = 0;
    int refusals = 0;
    int wrong;
    bit probed = 0;
    bit sticky_missing = 0;
    bit ended;
    longint deadline;
    longint last_beat;

    read_status(status);
    counted = status[31:16];
    if (status[ST_RUNNING] || counted != pictures_done)
      fail($sformatf("%s: STATUS %08h before picture %0d, expected idle and %0d pictures", what, status, pic.number,
                     pictures_done));
    pauses = u_source.pauses;
    first_beat = u_source.beats_sent;
    u_source.pause_beat = beat;
    u_source.pause_cycles = hold;
    start_picture(pic, stats);

    // STATUS through the pause, and a test write once the output has drained
    deadline = cycle + 4 * (3072 / lanes) * (beat / 768 + 1) + 20000;
    while (u_source.pauses == pauses && !u_source.pausing && cycle < deadline) wait_ns(10.0);
    if (!u_source.pausing)
      fail($sformatf("%s: picture %0d: the stream never paused before beat %0d", what, pic.number, beat));
    else if (u_source.beats_sent - first_beat != beat)
      fail($sformatf("bench: picture %0d paused after %0d beats, not %0d", pic.number, u_source.beats_sent - first_beat,
                     beat));
    while (u_source.pausing) begin
      if (!probed && cycle - u_source.pause_began >= probe) begin
        probed = 1;
        reg_write(REG_MT_ADDR, memory | (word << 8));
        reg_write(REG_MT_WDATA_LO, int'(value[31:0]));
        reg_write(REG_MT_WDATA_HI, int'(value[63:32]));
        command = u_ring.post(KIND_WRITE, REG_MT_CMD, 2, 1);
        sync();
        u_ring.wait_done(command);
        if (command.result == RES_REFUSED) refusals++;
        else
          fail($sformatf("%s: picture %0d: MT_CMD 2 on memory %0d word %0d, %0d cycles into the pause, %s (outcome %0d)",
                         what, pic.number, memory, word, cycle - u_source.pause_began, "was not refused",
                         command.result));
      end
      read_status(status);
      reads++;

      // judged by the beats taken, since a read can end just after the pause
      if (u_source.beats_sent - first_beat < beats) begin
        paused_reads++;
        if (status[31:16] != 16'(counted) || !status[ST_RUNNING]) begin
          if (finished_reads == 0)
            fail($sformatf("%s: picture %0d: STATUS %08h %0d cycles into the pause before beat %0d, %0d pictures %s",
                           what, pic.number, status, cycle - u_source.pause_began, beat, counted,
                           "before it, expected RUNNING and no picture more"));
          finished_reads++;
        end
        if (refusals > 0 && !status[ST_MTEST_REFUSED] && !sticky_missing) begin
          sticky_missing = 1;
          fail($sformatf("%s: picture %0d: STATUS %08h after the refused test write, MTEST_REFUSED clear", what,
                         pic.number, status));
        end
      end
      wait_ns(200.0);
    end
    if (!probed) fail($sformatf("%s: picture %0d: the pause ended before the test write", what, pic.number));
    note($sformatf("%s: picture %0d: %0d STATUS reads in the %0d-cycle pause before beat %0d, %0d %s, %0d of %0d %s",
                   what, pic.number, paused_reads, hold, beat, finished_reads, "showing it finished", refusals,
                   int'(probed), "context SRAM test writes refused"));

    // ends once after its last beat
    deadline = cycle + 4 * (3072 / lanes) * pic.sb_cols() * pic.sb_rows() + 20000;
    while ((u_source.busy || u_source.queue.size() > 0) && cycle < deadline) wait_ns(10.0);
    if (u_source.busy)
      fail($sformatf("%s: picture %0d: the stream stopped after %0d of its %0d beats", what, pic.number,
                     u_source.beats_sent - first_beat, beats));
    last_beat = u_source.last_beat_cycle;
    deadline = cycle + 2 * (3072 / lanes) * pic.sb_cols() + 4000;
    do begin
      wait_ns(100.0);
      read_status(status);
      reads++;
    end while (status[31:16] == 16'(counted) && cycle < deadline);
    ended = status[31:16] != 16'(counted);
    if (!ended)
      fail($sformatf("%s: picture %0d did not end within %0d cycles of its last beat: STATUS %08h after %0d bytes", what,
                     pic.number, cycle - last_beat, status, u_slave.picture_bytes(pic.number)));
    else if (status[31:16] != 16'(counted + 1) || status[ST_RUNNING])
      fail($sformatf("%s: picture %0d: STATUS %08h as it ended, %0d pictures before it, expected one more and idle",
                     what, pic.number, status, counted));
    else if (u_slave.picture_bytes(pic.number) < pic.output_bytes())
      fail($sformatf("%s: picture %0d: counted with %0d of %0d output bytes written", what, pic.number,
                     u_slave.picture_bytes(pic.number), pic.output_bytes()));
    else if (u_slave.unanswered(pic.number) > 0)
      fail($sformatf("%s: picture %0d: counted with %0d write responses still to come", what, pic.number,
                     u_slave.unanswered(pic.number)));
    else if (finished_reads > 0)
      note($sformatf("%s: picture %0d was counted before its last beat, STATUS %08h %0d cycles after it", what,
                     pic.number, status, cycle - last_beat));
    else
      note($sformatf("%s: picture %0d ended %0d cycles after its last beat, STATUS %08h", what, pic.number,
                     cycle - last_beat, status));

    // and stays ended
    if (ended) begin
      while (cycle < last_beat + PAUSE_SETTLE) begin
        wait_ns(500.0);
        read_status(status);
        reads++;
        if (status[31:16] != 16'(counted + 1) || status[ST_RUNNING]) begin
          fail($sformatf("%s: picture %0d: STATUS %08h %0d cycles after its last beat, %0d pictures before it", what,
                         pic.number, status, cycle - last_beat, counted));
          break;
        end
      end
      pictures_done = status[31:16];
    end
    if (status[ST_SLOT_ERROR]) fail($sformatf("%s: picture %0d: STATUS.SLOT_ERROR is set", what, pic.number));
    wrong = u_slave.check_picture(pic.number);
    note($sformatf("%s: picture %0d: %0d output samples checked, %0d wrong, %0d STATUS reads in all", what, pic.number,
                   pic.output_bytes() / 2, wrong, reads));
    u_source.pause_beat = -1;
    u_source.pause_cycles = 0;
    if (!ended || status[ST_RUNNING]) begin
      note($sformatf("picture %0d is still running, so a core reset ends it", pic.number));
      u_source.clear();
      reset_pulse(1, 0);
      load_coefs("tests/cases/coef_2to1.hex", phases);
      return;
    end

    // the refusal is the only sticky bit
    expect_status(32'h0000_00FF, (1 << ST_IDLE) | (1 << ST_MTEST_REFUSED), $sformatf("%s: after picture %0d", what,
                                                                                      pic.number));
    reg_write(REG_CTRL, CTRL_CLEAR);
    expect_status(32'h0000_00FF, 1 << ST_IDLE, $sformatf("%s: after CLEAR", what));
  endtask

  // ring traffic with no idle slot
  localparam int ANSWER_EDGES = 100;
  localparam int BUSY_READS = 30;

  function automatic string ring_fate(ring_request request);
    if (request.state == REQ_TAKEN) return $sformatf("taken on edge %0d and not answered", request.taken_edge);
    if (request.first_edge < 0) return "never sent";
    return $sformatf("returned unchanged %0d times", request.bounces);
  endfunction

  // with three reads pending and no idle slot, each request must be answered within ANSWER_EDGES edges of its
  // first slot (or of its posting while it has none), because the node's one unfinished command needs a round
  // trip of a few ring_clk cycles and its output leaves in the slot of the next request taken
  task automatic busy_reads(string what, int setup[4], int status, ring_request watched[$]);
    int registers[6] = '{REG_ID, REG_STATUS, REG_SRC_SIZE, REG_DST_SIZE, REG_H_STEP, REG_V_STEP};
    int values[6];
    ring_request reads[$];
    ring_request waiting[$];
    longint since[$];
    longint posted[$];
    longint start_edge = u_ring.edge_count;
    int answered = 0;
    int longest = 0;
    int returns = 0;
    longint stall_edge = -1;
    values[0] = ID_BASE + lanes;
    values[1] = status;
    foreach (setup[i]) values[2 + i] = setup[i];
    u_ring.eager = 1;
    while (answered < reads.size() || (stall_edge < 0 && answered < BUSY_READS)) begin
      while (stall_edge < 0 && reads.size() < BUSY_READS && reads.size() - answered < 3) begin
        reads.push_back(u_ring.post(KIND_READ, registers[reads.size() % 6], 0));
        posted.push_back(u_ring.edge_count);
      end
      @(negedge ring_clk);
      #0.01;

      // responses in order, each with its register's value
      while (answered < reads.size() && reads[answered].state == REQ_DONE) begin
        ring_request read = reads[answered];
        int index = answered % 6;
        longint edges = read.done_edge - read.first_edge;
        if (read.result != RES_DATA)
          fail($sformatf("ring, %s: %s ended with outcome %0d, not a response", what, read.describe(), read.result));
        else if (read.rdata != values[index])
          fail($sformatf("ring, %s: read of %03h answered %08h, expected %08h", what, registers[index], read.rdata,
                         values[index]));
        if (stall_edge < 0 && edges > ANSWER_EDGES)
          fail($sformatf("ring, %s: %s answered %0d ring_clk edges after its first slot, over %0d", what,
                         read.describe(), edges, ANSWER_EDGES));
        if (edges > longest) longest = edges;
        returns += read.bounces;
        answered++;
      end

      // after a stall, only the drain
      if (stall_edge >= 0) begin
        if (u_ring.edge_count - stall_edge > 20 * ANSWER_EDGES) begin
          fail($sformatf("ring, %s: %0d reads still unanswered %0d edges after the stall", what,
                         reads.size() - answered, 20 * ANSWER_EDGES));
          break;
        end
        continue;
      end

      // each request answered in time
      waiting.delete();
      since.delete();
      foreach (watched[i])
        if (watched[i].state != REQ_DONE) begin
          waiting.push_back(watched[i]);
          since.push_back(watched[i].first_edge >= 0 ? watched[i].first_edge : start_edge);
        end
      for (int i = answered; i < reads.size(); i++) begin
        waiting.push_back(reads[i]);
        since.push_back(reads[i].first_edge >= 0 ? reads[i].first_edge : posted[i]);
      end
      foreach (waiting[i]) if (u_ring.edge_count - since[i] > ANSWER_EDGES) stall_edge = u_ring.edge_count;
      if (stall_edge >= 0) begin
        fail($sformatf("ring, %s: a request was not answered within %0d ring_clk edges of its first slot, %0d of %0d %s",
                       what, ANSWER_EDGES, answered, BUSY_READS, "reads answered"));
        foreach (waiting[i])
          fail($sformatf("ring, %s: %s unanswered, %s", what, waiting[i].describe(), ring_fate(waiting[i])));

        // paced frames again, so that the reads drain
        u_ring.eager = 0;
      end
    end
    u_ring.eager = 0;
    note($sformatf("ring, %s: %0d of %0d reads answered, at most %0d ring_clk edges from first slot to response, %0d %s",
                   what, answered, reads.size(), longest, returns, "frames returned unchanged"));
  endtask

  task automatic test_ring_full();
    int setup[4];
    ring_request none[$];
    ring_request refused[$];
    foreach (setup[i]) begin
      setup[i] = legal_setup(i);
      reg_write(REG_SRC_SIZE + i, setup[i]);
    end
    sync();

    // reads alone
    busy_reads("reads alone", setup, 1 << ST_IDLE, none);

    // ARM, then a setup write that is refused, ahead of the reads
    u_ring.eager = 1;
    void'(u_ring.post(KIND_WRITE, REG_CTRL, CTRL_ARM));
    refused.push_back(u_ring.post(KIND_WRITE, REG_DST_SIZE, setup[1] ^ 'h0002_0002, 1));
    busy_reads("after a refused write", setup, (1 << ST_IDLE) | (1 << ST_ARMED) | (1 << ST_SETUP_REFUSED), refused);
    if (refused[0].result != RES_REFUSED)
      fail($sformatf("ring, after a refused write: the setup write after ARM ended with outcome %0d, %s",
                     refused[0].result, "not an error response"));

    // a core reset clears the armed setup
    reset_pulse(1, 0);
    expect_status(-1, 1 << ST_IDLE, "after the core reset");
    reg_expect(REG_DST_SIZE, 0, "DST_SIZE after the core reset");
  endtask

  task automatic end_run();
    sync();
    if (inside_checks()) begin
      if (gate_checkers != MEM_BANKS + MEM_CONTEXTS)
        fail($sformatf("bench: %0d register file checks bound, not %0d", gate_checkers, MEM_BANKS + MEM_CONTEXTS));
      note($sformatf("register files: %0d wrapper cycles of gated clocks checked, %0d in scan shift; %0d reads %s",
                     gate_cycles_checked, gate_scan_cycles_checked, gate_reads_compared, "compared with the writes"));
    end
    u_ring.drain();
    if (u_ring.pending() != 0) fail($sformatf("ring: %0d requests unsettled at the end", u_ring.pending()));
    if (!u_slave.quiet()) fail("axi: write data or responses left at the end");
    if (u_slave.planes.size() != 0) fail("bench: a picture was left unchecked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_us;
    string name;
    limit_us = 60.0;
    if ($value$plusargs("test=%s", name) && name == "wide") limit_us = 120.0;
    if (name == "extreme") limit_us = 180.0;
    #(limit_us * 1000.0);
    if (awaited != "") fail($sformatf("watchdog: the run did not end within %0.0f us, waiting for %s to end", limit_us,
                                      awaited));
    else fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    // the resets rise and fall again just after time zero, before any clock edge, so that a synchronizer with
    // an asynchronous reset sees a falling edge whatever state it starts in
    rst_n = 0;
    ring_rst_n = 0;
    #0.005;
    rst_n = 1;
    ring_rst_n = 1;
    #0.005;
    rst_n = 0;
    ring_rst_n = 0;
    port_checks = 0;
    gate_checks = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    pictures_done = 0;
    awaited = "";
    lanes = 0;
    coefs = new();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7353;
    random = new(seed);
    u_slave.random = new(seed + 1000);
    u_source.random = new(seed + 2000);
    reset_ns = 8 * 2 * RING_HALF_NS > 16 * period_ns ? 8 * 2 * RING_HALF_NS : 16 * period_ns;
    note($sformatf("test %s, seed %0d, clk %0.4f ns, resets %0.1f ns", test, seed, period_ns, reset_ns));

    // both resets from power-up, nothing else
    if (test == "powerup") begin
      powerup_picture = two_to_one(1, 64, 8, 40'h00_0100_0000);
      u_source.enqueue(powerup_picture);
    end
    #(reset_ns / 2.0);
    port_checks = 1;
    gate_checks = 1;
    #(reset_ns / 2.0);
    rst_n = 1;
    ring_rst_n = 1;

    if (test != "powerup") read_id();
    case (test)
      "workload": test_workload();
      "wide": test_wide();
      "ratios": test_ratios();
      "backtoback": test_backtoback();
      "axi_stall": test_axi_stall();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_sweep": test_reset_sweep();
      "powerup": test_powerup();
      "extreme": test_extreme();
      "forwarding": test_forwarding();
      "ring_full": test_ring_full();
      default: fail($sformatf("unknown test %s", test));
    endcase
    end_run();
  end

endmodule
