module scl_cdc_fifo
  import scl_pkg::*;
#(
  parameter int WIDTH = 44,
  parameter int DEPTH = 4
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_peer_rst_n,
  output logic wr_ready,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,

  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_peer_rst_n,
  output logic rd_ready,
  input  logic rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  // Clearing handshake. Neither pointer is ever reset directly, because a reset in one domain
  // would reach the far synchronizer as a jump of several bits. The write side leads: it holds,
  // raises clear_request once it sees clear_grant low, and clears its pointer when it sees
  // clear_grant high. The read side holds and clears its pointer while it sees clear_request,
  // and raises clear_grant a cycle after its first clear. Either reset, alone or overlapping
  // the other in any order, reaches the write side as its own or the carried one and starts
  // such a clearing. A reset that arrives during one only lengthens it, since neither side
  // moves while it holds.
  //
  // A side clears only while the other holds. The read side holds from the moment it sees
  // clear_request until a cycle after it sees it fall, and the write side holds while it drives
  // clear_request. A side leaves only after the far clear has settled in its synchronizer: each
  // handshake bit changes at least a cycle after the clear it reports, every crossing is bounded
  // by one clk period, so the cleared pointer arrives no later than the bit, and the pointer is
  // used only from the cycle after the bit has been acted on. The write side asks again only
  // after clear_grant has fallen, so a grant left from an earlier clearing is never taken for a
  // new one, however close the resets follow each other.

  // write side
  logic wr_request;
  logic wr_hold;
  logic clear_request;
  logic wr_cleared;
  logic grant_seen;
  logic wr_clear;
  logic wr_free;
  logic wr_push;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_seen;
  logic [WIDTH-1:0] storage [DEPTH];

  // read side
  logic rd_request;
  logic rd_hold;
  logic request_seen;
  logic request_seen_last;
  logic clear_grant;
  logic rd_free;
  logic rd_pop;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_seen;

  // Pushes and pops follow the hold registers, never a reset directly. A synchronized reset asserts
  // between edges, and a push withdrawn by it could reach the pointer and the slot's bits on
  // different sides of an edge, so the reader would take a torn word. A side can still push or pop
  // on the edge at which its hold is set.

  // write side hold and clearing
  assign wr_request = !wr_rst_n || !wr_peer_rst_n;
  assign wr_clear = clear_request && grant_seen;
  assign wr_free = !wr_hold;

  // The request is written as one expression, so that in a four-state simulation it becomes
  // known from the grant alone. The cleared flag starts at zero in every reset of this domain.
  always_ff @(posedge wr_clk) begin
    if (wr_request) begin
      wr_hold <= 1'b1;
    end else if (clear_request && wr_cleared) begin
      wr_hold <= 1'b0;
    end

    clear_request <= (wr_hold || wr_request) && (clear_request ? !(wr_cleared && !wr_request) : !grant_seen);

    if (!wr_rst_n) begin
      wr_cleared <= 1'b0;
    end else begin
      wr_cleared <= clear_request && (wr_cleared || grant_seen);
    end
  end

  scl_sync u_grant_sync (
    .clk (wr_clk),
    .d   (clear_grant),
    .q   (grant_seen)
  );

  // write pointer and storage
  assign wr_full = !wr_free || (wr_gray == {~rd_gray_seen[PTR_W-1:PTR_W-2], rd_gray_seen[PTR_W-3:0]});
  assign wr_ready = wr_free;
  assign wr_push = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_pointer_sync
    scl_sync u_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_seen[i])
    );
  end

  // read side hold and clearing
  assign rd_request = !rd_rst_n || !rd_peer_rst_n;
  assign rd_free = !rd_hold && !request_seen && !clear_grant;

  always_ff @(posedge rd_clk) begin
    rd_hold <= rd_request;
  end

  scl_sync u_request_sync (
    .clk (rd_clk),
    .d   (clear_request),
    .q   (request_seen)
  );

  // The grant follows the first clear by a cycle. It is held low while both resets are seen
  // here, which only delays the write side, and gives it a known start.
  always_ff @(posedge rd_clk) begin
    request_seen_last <= request_seen;
    if (!rd_rst_n && !rd_peer_rst_n) begin
      clear_grant <= 1'b0;
    end else begin
      clear_grant <= request_seen && request_seen_last;
    end
  end

  // read pointer
  assign rd_empty = !rd_free || (rd_gray == wr_gray_seen);
  assign rd_ready = rd_free;
  assign rd_pop = rd_en && !rd_empty;
  // the word read has been stable since the write pointer step that shows it crossed
  assign rd_data = storage[rd_bin[ADDR_W-1:0]];

  always_ff @(posedge rd_clk) begin
    if (request_seen) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end
  end

  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_pointer_sync
    scl_sync u_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_seen[i])
    );
  end

  // checks
  initial begin
    assert (DEPTH >= 4 && (1 << ADDR_W) == DEPTH);
  end

  // from an unknown start, a clear can meet the first edge of a reset, on which the hold is only being set
  property clear_only_in_hold;
    @(posedge wr_clk) wr_clear |-> !wr_free || wr_request;
  endproperty
  assert property (clear_only_in_hold);

endmodule
