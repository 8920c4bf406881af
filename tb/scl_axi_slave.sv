module scl_axi_slave
  import mokolo_scl_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // stalls, delays and injected errors, set by the tests
  int aw_stall_percent;
  int w_stall_percent;
  int b_delay_max;
  int w_hold_period;
  int w_hold_cycles;
  int error_burst;
  int bad_id_burst;
  longint final_bytes;
  int final_hold;
  rng random;

  plane_buffer planes[$];
  axi_burst bursts[$];
  axi_burst responses[$];
  axi_burst answering;

  logic [127:0] beat_data[$];
  logic [15:0] beat_strb[$];
  logic beat_last[$];

  longint cycle;
  int release_edges;
  int aw_count;
  int w_bursts;
  bit w_first;
  int beats_applied;
  longint bytes_total;
  longint hold_until;
  longint w_hold_until;
  int responses_sent;
  longint awvalid_cycles;
  bit aw_waiting;
  logic [63:0] aw_held;
  bit w_waiting;
  logic [144:0] w_held;
  int complaints;

  initial begin
    aw_stall_percent = 0;
    w_stall_percent = 0;
    b_delay_max = 0;
    w_hold_period = 0;
    w_hold_cycles = 0;
    error_burst = -1;
    bad_id_burst = -1;
    final_bytes = 0;
    final_hold = 0;
    random = new(1);
    answering = null;
    cycle = 0;
    release_edges = 0;
    aw_count = 0;
    w_bursts = 0;
    w_first = 1;
    beats_applied = 0;
    bytes_total = 0;
    hold_until = 0;
    w_hold_until = 0;
    responses_sent = 0;
    awvalid_cycles = 0;
    aw_waiting = 0;
    aw_held = 0;
    w_waiting = 0;
    w_held = 0;
    complaints = 0;
    awready = 1;
    wready = 1;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  function automatic void complain(string message);
    complaints++;
    if (complaints <= 12) fail($sformatf("axi: %s", message));
  endfunction

  function automatic plane_buffer add_plane(int picture_number, int plane, longint base, longint stride, int width,
                                            int rows);
    plane_buffer buffer = new(picture_number, plane, base, stride, width, rows);
    foreach (planes[i]) begin
      longint start = planes[i].base;
      longint stop = planes[i].base + planes[i].stride * planes[i].rows;
      if (base < stop && base + stride * rows > start)
        fail($sformatf("bench: plane buffers of pictures %0d and %0d overlap", picture_number, planes[i].picture_number));
    end
    planes.push_back(buffer);
    return buffer;
  endfunction

  function automatic void drop_picture(int picture_number);
    for (int i = planes.size() - 1; i >= 0; i--) if (planes[i].picture_number == picture_number) planes.delete(i);
  endfunction

  function automatic longint picture_bytes(int picture_number);
    longint total = 0;
    foreach (planes[i]) if (planes[i].picture_number == picture_number) total += planes[i].bytes_written;
    return total;
  endfunction

  function automatic int unanswered(int picture_number);
    int total = 0;
    foreach (planes[i]) if (planes[i].picture_number == picture_number) total += planes[i].unanswered;
    return total;
  endfunction

  function automatic realtime last_address_at(int picture_number);
    realtime last = 0;
    foreach (planes[i])
      if (planes[i].picture_number == picture_number && planes[i].last_address_at > last)
        last = planes[i].last_address_at;
    return last;
  endfunction

  function automatic plane_buffer find_plane(longint address);
    foreach (planes[i]) if (planes[i].holds(address)) return planes[i];
    return null;
  endfunction

  // Every sample of every plane written once with its value, then the buffers released. A relaxed sample, in a
  // word that a bank test write replaced during the picture, need only be written once: the run that made the
  // writes checks its value.
  function automatic int check_picture(int picture_number);
    int wrong = 0;
    int shown = 0;
    foreach (planes[i]) begin
      plane_buffer buffer = planes[i];
      int plane_wrong = 0;
      int first_row = -1;
      if (buffer.picture_number != picture_number) continue;
      if (buffer.loose) continue;
      if (buffer.bursts_missing() > 0)
        fail($sformatf("picture %0d plane %0d: %0d of its %0d row segment bursts never came", picture_number,
                       buffer.plane, buffer.bursts_missing(), buffer.bursts_expected));
      for (int j = 0; j < buffer.rows; j++) begin
        for (int k = 0; k < buffer.width; k++) begin
          int index = j * 2 * buffer.width + 2 * k;
          int expected = buffer.expected[j * buffer.width + k];
          int seen = {buffer.data[index + 1], buffer.data[index]};
          bit once = buffer.count[index] == 1 && buffer.count[index + 1] == 1;
          if (once && buffer.relaxed.exists(j * buffer.width + k)) begin
            if (seen != expected) shown++;
            continue;
          end
          if (!once || seen != expected) begin
            plane_wrong++;
            if (first_row < 0) first_row = j;
            if (plane_wrong <= 6)
              fail($sformatf("picture %0d plane %0d row %0d column %0d: got %0d (bytes written %0d and %0d times), %s %0d",
                             picture_number, buffer.plane, j, k, seen, buffer.count[index], buffer.count[index + 1],
                             "expected", expected));
          end
        end
      end
      if (plane_wrong > 0)
        fail($sformatf("picture %0d plane %0d: %0d of %0d samples wrong, from row %0d on", picture_number, buffer.plane,
                       plane_wrong, buffer.rows * buffer.width, first_row));
      wrong += plane_wrong;
    end
    if (shown > 0) note($sformatf("picture %0d: %0d samples show a bank test write", picture_number, shown));
    drop_picture(picture_number);
    return wrong;
  endfunction

  function automatic void write_byte(axi_burst burst, longint address, byte unsigned value);
    plane_buffer buffer;
    longint offset;
    longint row;
    longint column;
    int index;
    if (burst.target == null) begin
      complain($sformatf("burst %0d writes %010h, outside every plane", burst.number, address));
      return;
    end
    buffer = burst.target;
    if (!buffer.holds(address)) begin
      complain($sformatf("burst %0d writes %010h, outside the plane it started in", burst.number, address));
      return;
    end
    offset = address - buffer.base;
    row = offset / buffer.stride;
    column = offset % buffer.stride;
    if (burst.row < 0) burst.row = row;
    if (row != burst.row)
      complain($sformatf("burst %0d crosses from row %0d to row %0d", burst.number, burst.row, row));
    if (burst.id != buffer.plane && burst.bytes == 0)
      complain($sformatf("burst %0d has awid %0d but writes plane %0d", burst.number, burst.id, buffer.plane));
    if (column >= 2 * buffer.width) begin
      complain($sformatf("burst %0d writes %010h, past the samples of row %0d of plane %0d", burst.number, address, row,
                         buffer.plane));
      return;
    end
    index = int'(row) * 2 * buffer.width + int'(column);
    if (buffer.count[index] == 1 && !buffer.loose)
      complain($sformatf("byte %010h of plane %0d row %0d written twice", address, buffer.plane, row));
    if (buffer.count[index] < 255) buffer.count[index]++;
    buffer.data[index] = value;
    buffer.bytes_written++;
    bytes_total++;
    if (burst.first_byte < 0) burst.first_byte = address;
    burst.last_byte = address;
    burst.bytes++;
  endfunction

  function automatic void apply_beat(axi_burst burst, logic [127:0] data, logic [15:0] strb, logic last);
    longint address = burst.addr + 16 * burst.beats;
    if (burst.beats > burst.len) begin
      complain($sformatf("burst %0d has more than %0d beats", burst.number, burst.len + 1));
      return;
    end
    if (last != (burst.beats == burst.len))
      complain($sformatf("burst %0d beat %0d of %0d has wlast %0b", burst.number, burst.beats, burst.len + 1, last));
    for (int i = 0; i < 16; i++) if (strb[i]) write_byte(burst, address + i, data[8*i +: 8]);
    burst.beats++;
    if (burst.beats == burst.len + 1) begin
      if (burst.bytes == 0) complain($sformatf("burst %0d writes no byte", burst.number));
      else if (burst.last_byte - burst.first_byte + 1 != burst.bytes)
        complain($sformatf("burst %0d leaves a hole between %010h and %010h", burst.number, burst.first_byte,
                           burst.last_byte));
      burst.ready_cycle = cycle + (b_delay_max > 0 ? random.range(0, b_delay_max) : 0);
      responses.push_back(burst);
      if (final_bytes > 0 && bytes_total >= final_bytes) begin
        hold_until = cycle + final_hold;
        final_bytes = 0;
      end
    end
  endfunction

  function automatic void accept_address();
    axi_burst burst = new(aw_count, longint'(awaddr), int'(awlen), int'(awid));
    aw_count++;
    if (awsize != 3'd4 || awburst != 2'd1 || awcache != 4'd3 || awprot != 3'd0)
      complain($sformatf("burst %0d: awsize %0d awburst %0d awcache %0d awprot %0d", burst.number, awsize, awburst,
                         awcache, awprot));
    if (awid > 4'd2) complain($sformatf("burst %0d: awid %0d", burst.number, awid));
    if (awaddr[3:0] != 0) complain($sformatf("burst %0d: address %010h is not a multiple of 16", burst.number, awaddr));
    if (awlen > 8'd15) complain($sformatf("burst %0d: awlen %0d", burst.number, awlen));
    if ((awaddr & 40'hFFF) + 16 * (awlen + 1) > 4096)
      complain($sformatf("burst %0d: %0d beats from %010h cross a 4 KiB boundary", burst.number, awlen + 1, awaddr));

    // a burst is one row segment's bytes, split only at a page end or after 16 beats
    burst.target = find_plane(longint'(awaddr));
    if (burst.target != null) begin
      burst.target.unanswered++;
      burst.target.last_address_at = $realtime;
      if (!burst.target.loose && !burst.target.take_burst(longint'(awaddr), int'(awlen)))
        complain($sformatf("burst %0d: %0d beats from %010h are not a burst of a row segment of plane %0d",
                           burst.number, awlen + 1, awaddr, burst.target.plane));
    end
    if (w_hold_period > 0 && aw_count % w_hold_period == 0) w_hold_until = cycle + w_hold_cycles;
    bursts.push_back(burst);
  endfunction

  function automatic void reset_state();
    bursts.delete();
    responses.delete();
    beat_data.delete();
    beat_strb.delete();
    beat_last.delete();
    answering = null;
    aw_count = 0;
    w_bursts = 0;
    w_first = 1;
    beats_applied = 0;
    aw_waiting = 0;
    w_waiting = 0;
    hold_until = 0;
    w_hold_until = 0;
  endfunction

  function automatic bit response_due();
    if (answering != null || responses.size() == 0 || cycle < hold_until) return 0;
    return responses[0].ready_cycle <= cycle;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_state();
      release_edges = 0;
      awready <= 1;
      wready <= 1;
      bvalid <= 0;
    end else begin
      release_edges++;
      if (release_edges >= 3 && !bready) complain("m_axi_bready is low outside reset");

      // valid and payload held until the handshake
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst, awcache, awprot} != aw_held[63:0]))
        complain("the write address changed or was withdrawn before its handshake");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held))
        complain("the write data changed or was withdrawn before its handshake");
      aw_waiting = awvalid && !awready;
      aw_held = 64'({awid, awaddr, awlen, awsize, awburst, awcache, awprot});
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      if (awvalid) awvalid_cycles++;

      // a burst's address comes no later than its first data beat
      if (wvalid && w_first && aw_count + (awvalid ? 1 : 0) <= w_bursts)
        complain($sformatf("data of burst %0d offered before its address", w_bursts));

      if (awvalid && awready) accept_address();
      if (wvalid && wready) begin
        if (w_first) w_bursts++;
        w_first = wlast;
        beat_data.push_back(wdata);
        beat_strb.push_back(wstrb);
        beat_last.push_back(wlast);
      end
      while (beat_data.size() > 0 && beats_applied < bursts.size()) begin
        apply_beat(bursts[beats_applied], beat_data.pop_front(), beat_strb.pop_front(), beat_last.pop_front());
        if (bursts[beats_applied].beats > bursts[beats_applied].len) beats_applied++;
      end

      // write responses in order, after a random delay
      if (bvalid && bready) begin
        responses_sent++;
        if (answering.target != null) answering.target.unanswered--;
        answering = null;
      end
      if (response_due()) begin
        answering = responses.pop_front();
        bvalid <= 1;
        bid <= answering.number == bad_id_burst ? 4'd5 : 4'(answering.id);
        bresp <= answering.number == error_burst ? 2'd2 : 2'd0;
      end else if (answering == null) begin
        bvalid <= 0;
      end

      awready <= !random.chance(aw_stall_percent);
      wready <= cycle >= w_hold_until && !random.chance(w_stall_percent);
    end
  end

  function automatic bit quiet();
    return responses.size() == 0 && answering == null && beat_data.size() == 0 && beats_applied == bursts.size();
  endfunction

endmodule
