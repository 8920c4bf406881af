module scl_out_master
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic burst_ready,
  input  logic burst_present,
  input  logic burst_pic_end,
  input  logic [39:4] burst_address,
  input  logic [3:0] burst_length,
  input  logic [1:0] burst_plane,
  output logic burst_pop,

  input  logic [7:0][SAMPLE_W-1:0] beat_data,
  input  logic [7:0] beat_strobe,
  input  logic beat_last,
  output logic beat_read,

  input  logic [2:0] pending_full,
  input  logic tracker_free,
  output logic issue,
  output logic record,
  output logic address_busy,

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

  input  logic scan_en
);

  localparam int OFFERED_W = 5;

  // address channel
  // a burst is loaded only into an empty register, so that awready drives nothing but the valid flop
  logic address_valid;
  logic address_clk;
  logic plane_full;
  logic [39:4] address;
  logic [3:0] length;
  logic [1:0] id;

  always_comb begin
    case (burst_plane)
      PLANE_Y: plane_full = pending_full[0];
      PLANE_CB: plane_full = pending_full[1];
      default: plane_full = pending_full[2];
    endcase
  end

  assign burst_pop = burst_ready
                  && (!burst_present || (!address_valid && !plane_full))
                  && (!burst_pic_end || tracker_free);
  assign issue = burst_pop && burst_present;
  assign record = burst_pop && burst_pic_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (issue) begin
      address_valid <= 1'b1;
    end else if (m_axi_awready) begin
      address_valid <= 1'b0;
    end
  end

  scl_clock_gate u_address_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= burst_address;
    length <= burst_length;
    id <= burst_plane;
  end

  assign address_busy = address_valid;

  assign m_axi_awvalid = address_valid & rst_n;
  assign m_axi_awid = {2'b00, id};
  assign m_axi_awaddr = {address, 4'b0000};
  assign m_axi_awlen = {4'b0000, length};
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;

  // data channel
  // a burst's first beat waits until its address has been loaded on an earlier edge. After reset the register
  // holds a last beat, so that the next beat starts a burst.
  logic data_valid;
  logic data_clk;
  logic last;
  logic in_burst;
  logic [OFFERED_W-1:0] offered;
  logic [7:0][SAMPLE_W-1:0] data;
  logic [7:0] strobe;

  assign in_burst = !last;
  assign beat_read = (!data_valid || m_axi_wready) && (in_burst || offered != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      last <= 1'b1;
      offered <= '0;
    end else begin
      if (beat_read) begin
        data_valid <= 1'b1;
      end else if (m_axi_wready) begin
        data_valid <= 1'b0;
      end
      if (beat_read) begin
        last <= beat_last;
      end
      if (issue && !(beat_read && !in_burst)) begin
        offered <= offered + OFFERED_W'(1);
      end else if (!issue && beat_read && !in_burst) begin
        offered <= offered - OFFERED_W'(1);
      end
    end
  end

  scl_clock_gate u_data_gate (
    .clk     (clk),
    .en      (beat_read),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= beat_data;
    strobe <= beat_strobe;
  end

  for (genvar s = 0; s < 8; s++) begin : g_sample
    assign m_axi_wdata[16*s +: 16] = {(16 - SAMPLE_W)'(0), data[s]};
    assign m_axi_wstrb[2*s +: 2] = {2{strobe[s]}};
  end

  assign m_axi_wvalid = data_valid & rst_n;
  assign m_axi_wlast = last;

endmodule
