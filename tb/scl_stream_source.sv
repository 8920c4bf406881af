module scl_stream_source
  import mokolo_scl_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic         tlast,
  output logic         tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  picture queue[$];
  int gap_percent;
  int junk_beats;
  bit junk_padding;
  int row_pause;
  int pause_beat;
  int pause_cycles;
  rng random;

  longint cycle;
  longint sb_first_cycle[$];
  longint first_beat_wait[$];
  realtime first_beat_at[$];
  int pictures_sent;
  int pictures_aborted;
  int beats_sent;
  int beat_index;
  longint last_beat_cycle;
  bit pausing;
  int pauses;
  longint pause_began;
  bit busy;

  initial begin
    gap_percent = 0;
    junk_beats = 0;
    junk_padding = 1;
    row_pause = 0;
    pause_beat = -1;
    pause_cycles = 0;
    random = new(2);
    cycle = 0;
    pictures_sent = 0;
    pictures_aborted = 0;
    beats_sent = 0;
    beat_index = 0;
    last_beat_cycle = 0;
    pausing = 0;
    pauses = 0;
    pause_began = 0;
    busy = 0;
    tvalid = 0;
    tdata = 0;
    tlast = 0;
    tuser = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [127:0] beat(picture pic, int sb_row, int sb_col, int index);
    logic [127:0] data;
    int plane, row, first;
    if (index < 512) begin
      plane = 0;
      row = sb_row * 64 + index / 8;
      first = sb_col * 64 + (index % 8) * 8;
    end else begin
      plane = index < 640 ? 1 : 2;
      row = sb_row * 32 + ((index - 512) % 128) / 4;
      first = sb_col * 32 + ((index - 512) % 4) * 8;
    end
    for (int i = 0; i < 8; i++) begin
      int x = first + i;
      logic [15:0] container;
      container = 16'(random.next());
      if (!junk_padding) container[15:10] = 0;
      if (x < pic.plane_src_w(plane) && row < pic.plane_src_h(plane)) container[9:0] = 10'(pic.sample(plane, x, row));
      data[16*i +: 16] = container;
    end
    return data;
  endfunction

  // a non-blocking assignment in a task becomes blocking in Verilator and would race the design's flops on the
  // same edge, so the stream is driven a little after the edge instead
  task automatic put(logic valid, logic [127:0] data, logic user, logic last);
    #0.05;
    tvalid = valid;
    tdata = data;
    tuser = user;
    tlast = last;
  endtask

  // offer one beat until it is taken, or drop it at the first edge of a core reset
  task automatic offer(logic [127:0] data, logic user, logic last, output bit accepted);
    put(1, data, user, last);
    accepted = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        put(0, data, 0, 0);
        break;
      end
      if (tready) begin
        accepted = 1;
        break;
      end
    end
  endtask

  task automatic gap(output bit aborted);
    aborted = 0;
    if (gap_percent == 0 || !random.chance(gap_percent)) return;
    put(0, tdata, 0, 0);
    do begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1;
        return;
      end
    end while (random.chance(gap_percent));
  endtask

  task automatic pause(int cycles, output bit aborted);
    put(0, tdata, 0, 0);
    pausing = 1;
    pause_began = cycle;
    for (int i = 0; i < cycles && rst_n; i++) @(posedge clk);
    pausing = 0;
    pauses++;
    aborted = !rst_n;
  endtask

  task automatic send(picture pic);
    bit accepted;
    bit aborted;
    longint offered_at;
    sb_first_cycle.delete();
    for (int i = 0; i < junk_beats; i++) begin
      offer({random.next(), random.next(), random.next(), random.next()}, 0, i == junk_beats - 1, accepted);
      if (!accepted) begin
        pictures_aborted++;
        return;
      end
    end
    for (int m = 0; m < pic.sb_rows(); m++) begin
      for (int n = 0; n < pic.sb_cols(); n++) begin
        for (int b = 0; b < 768; b++) begin
          // tvalid low before a chosen beat of the picture
          if (pause_cycles > 0 && (m * pic.sb_cols() + n) * 768 + b == pause_beat) begin
            pause(pause_cycles, aborted);
            if (aborted) begin
              pictures_aborted++;
              return;
            end
          end

          gap(aborted);
          if (aborted) begin
            pictures_aborted++;
            return;
          end
          if (m == 0 && n == 0 && b == 0) offered_at = cycle;
          offer(beat(pic, m, n, b), m == 0 && n == 0 && b == 0, b == 767, accepted);
          if (!accepted) begin
            pictures_aborted++;
            return;
          end
          beats_sent++;
          beat_index = b;
          last_beat_cycle = cycle;
          if (b == 0) sb_first_cycle.push_back(cycle);
          if (m == 0 && n == 0 && b == 0) begin
            first_beat_wait.push_back(cycle - offered_at);
            first_beat_at.push_back($realtime);
          end
        end
      end

      // tvalid low between superblock rows
      if (row_pause > 0 && m < pic.sb_rows() - 1) begin
        pause(row_pause, aborted);
        if (aborted) begin
          pictures_aborted++;
          return;
        end
      end
    end
    pictures_sent++;
  endtask

  // a queued picture starts at once when the core reset is released
  initial begin
    forever begin
      while (queue.size() == 0 || !rst_n) @(posedge clk or posedge rst_n);
      busy = 1;
      send(queue.pop_front());
      put(0, tdata, 0, 0);
      busy = 0;
    end
  end

  function automatic void enqueue(picture pic);
    queue.push_back(pic);
  endfunction

  function automatic void clear();
    queue.delete();
  endfunction

endmodule
