module scl_out_response
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic m_axi_bvalid,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic issue,
  input  logic [1:0] issue_plane,
  input  logic record,
  output logic [2:0] pending_full,
  output logic tracker_free,
  output logic pic_done,
  output logic write_error
);

  localparam int PLANES = 3;
  localparam int PENDING_W = 6;
  localparam int TRACKERS = 2;

  // responses are registered before they are counted
  logic response_valid;
  logic response_known;
  logic [1:0] response_plane;
  logic response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= m_axi_bvalid;
      response_error <= m_axi_bvalid && (m_axi_bresp != 2'b00 || m_axi_bid > 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    response_known <= m_axi_bid <= 4'd2;
    response_plane <= m_axi_bid[1:0];
  end

  assign write_error = response_error;

  // outstanding bursts by plane
  logic [PLANES-1:0][PENDING_W-1:0] pending;
  logic [PLANES-1:0][PENDING_W-1:0] pending_next;
  logic [PLANES-1:0][PENDING_W-1:0] pending_up;
  logic [PLANES-1:0][PENDING_W-1:0] pending_down;
  logic [PLANES-1:0] waiting;
  logic [PLANES-1:0] issued;
  logic [PLANES-1:0] answered;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    assign waiting[p] = pending[p] != '0;
    assign pending_full[p] = &pending[p];
    assign pending_up[p] = pending[p] + PENDING_W'(1);
    assign pending_down[p] = pending[p] - PENDING_W'(1);
  end

  always_comb begin
    issued = '0;
    case (issue_plane)
      PLANE_Y: issued[0] = issue;
      PLANE_CB: issued[1] = issue;
      default: issued[2] = issue;
    endcase
  end

  // a response with an unknown id, or with none pending on its own, answers the first plane that waits.
  // Every response is then counted and a picture still ends.
  logic [PLANES-1:0] own;

  always_comb begin
    own = '0;
    case (response_plane)
      PLANE_Y: own[0] = response_known;
      PLANE_CB: own[1] = response_known;
      default: own[2] = response_known;
    endcase
  end

  always_comb begin
    answered = '0;
    if (response_valid) begin
      if ((own & waiting) != '0) begin
        answered = own;
      end else if (waiting[0]) begin
        answered[0] = 1'b1;
      end else if (waiting[1]) begin
        answered[1] = 1'b1;
      end else if (waiting[2]) begin
        answered[2] = 1'b1;
      end
    end
  end

  // the issue comes late in the cycle, so it only selects between precomputed counts
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      if (issued[p] && !answered[p]) begin
        pending_next[p] = pending_up[p];
      end else if (answered[p] && !issued[p]) begin
        pending_next[p] = pending_down[p];
      end else begin
        pending_next[p] = pending[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // pictures whose addresses have all been issued, oldest first
  // responses of one id arrive in order, and a picture ends when each plane has answered the bursts that were
  // outstanding when its last address was issued
  logic [TRACKERS-1:0] tracker_valid;
  logic [TRACKERS-1:0][PLANES-1:0][PENDING_W-1:0] tracker_count;
  logic [TRACKERS-1:0][PLANES-1:0][PENDING_W-1:0] count_answered;
  logic [TRACKERS-1:0] valid_next;
  logic [TRACKERS-1:0][PLANES-1:0][PENDING_W-1:0] count_next;
  logic retire;

  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      assign count_answered[t][p] = tracker_count[t][p] - PENDING_W'(answered[p] && tracker_count[t][p] != '0);
    end
  end

  assign retire = tracker_valid[0] && tracker_count[0] == '0;
  assign tracker_free = !tracker_valid[TRACKERS-1];

  always_comb begin
    valid_next = tracker_valid;
    count_next = count_answered;
    if (retire) begin
      valid_next = {1'b0, tracker_valid[1]};
      count_next[0] = count_answered[1];
    end
    if (record) begin
      if (!valid_next[0]) begin
        valid_next[0] = 1'b1;
        count_next[0] = pending_next;
      end else begin
        valid_next[1] = 1'b1;
        count_next[1] = pending_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_valid <= '0;
      tracker_count <= '0;
      pic_done <= 1'b0;
    end else begin
      tracker_valid <= valid_next;
      tracker_count <= count_next;
      pic_done <= retire;
    end
  end

endmodule
