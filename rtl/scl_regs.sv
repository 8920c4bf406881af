module scl_regs
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fifo_ready,
  input  logic cmd_empty,
  input  ring_word_t cmd_word,
  output logic cmd_pop,
  input  logic rsp_full,
  output logic rsp_push,
  output ring_word_t rsp_word,

  output setup_t setup,
  output logic [PHASES*HTAPS*HCOEF_W-1:0] hcoef_y,
  output logic [PHASES*HTAPS*HCOEF_W-1:0] hcoef_c,
  output logic [PHASES*VTAPS*VCOEF_W-1:0] vcoef_y,
  output logic [PHASES*VTAPS*VCOEF_W-1:0] vcoef_c,

  input  logic pic_waiting,
  output logic pic_may_start,
  input  logic pic_start,
  input  logic pic_done,
  input  logic pipe_idle,
  input  logic psum_idle,
  input  logic out_addr_idle,
  output logic pic_running,
  input  logic slot_error,
  input  logic write_error,

  output mtest_req_t bank_test_req,
  input  logic bank_test_done,
  input  logic [WORD_W-1:0] bank_test_rdata,
  output mtest_req_t ctx_test_req,
  input  logic ctx_test_done,
  input  logic [WORD_W-1:0] ctx_test_rdata,

  input  logic scan_en
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_SRC_SIZE = 10'h002;
  localparam logic [9:0] ADDR_DST_SIZE = 10'h003;
  localparam logic [9:0] ADDR_H_STEP = 10'h004;
  localparam logic [9:0] ADDR_V_STEP = 10'h005;
  localparam logic [9:0] ADDR_H_INIT_Y = 10'h006;
  localparam logic [9:0] ADDR_H_INIT_C = 10'h007;
  localparam logic [9:0] ADDR_V_INIT_Y = 10'h008;
  localparam logic [9:0] ADDR_V_INIT_C = 10'h009;
  localparam logic [9:0] ADDR_BASE_Y_LO = 10'h00A;
  localparam logic [9:0] ADDR_BASE_Y_HI = 10'h00B;
  localparam logic [9:0] ADDR_BASE_CB_LO = 10'h00C;
  localparam logic [9:0] ADDR_BASE_CB_HI = 10'h00D;
  localparam logic [9:0] ADDR_BASE_CR_LO = 10'h00E;
  localparam logic [9:0] ADDR_BASE_CR_HI = 10'h00F;
  localparam logic [9:0] ADDR_STRIDE_Y = 10'h010;
  localparam logic [9:0] ADDR_STRIDE_C = 10'h011;
  localparam logic [9:0] ADDR_MT_ADDR = 10'h020;
  localparam logic [9:0] ADDR_MT_WDATA_LO = 10'h021;
  localparam logic [9:0] ADDR_MT_WDATA_HI = 10'h022;
  localparam logic [9:0] ADDR_MT_CMD = 10'h023;
  localparam logic [9:0] ADDR_MT_RDATA_LO = 10'h024;
  localparam logic [9:0] ADDR_MT_RDATA_HI = 10'h025;
  localparam logic [9:0] ADDR_ID = 10'h030;

  localparam logic [31:0] ID_VALUE = 32'h5343_4C00 + LANES;
  localparam logic [5:0] FIRST_CONTEXT_MEM = 6'd44;

  typedef enum logic [2:0] {
    ST_IDLE = 3'd0,
    ST_FETCH = 3'd1,
    ST_EXECUTE = 3'd2,
    ST_BANK = 3'd3,
    ST_CONTEXT_WAIT = 3'd4,
    ST_CONTEXT = 3'd5,
    ST_RESPOND = 3'd6
  } state_e;

  state_e state;
  logic [1:0] cmd_kind;
  logic [9:0] cmd_addr;
  logic [31:0] cmd_data;
  logic response_lost;
  logic [PHASES-1:0] read_phase;
  logic [HTAPS*HCOEF_W-1:0] read_stage;

  logic armed;
  logic [2:0] unfinished;
  logic running;
  logic picture_finished;
  logic [15:0] pictures;
  logic coef_refused;
  logic setup_refused;
  logic mtest_refused;
  logic write_error_seen;
  logic slot_error_seen;
  logic bank_valid;
  logic ctx_valid;

  // command register, with the coefficient phase decoded ahead of the read
  logic [4:0] phase;

  assign cmd_pop = (state == ST_IDLE) && fifo_ready && !cmd_empty;
  assign phase = (cmd_word.addr[9:8] == 2'b11) ? cmd_word.addr[6:2] : cmd_word.addr[7:3];

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      cmd_kind <= cmd_word.kind;
      cmd_addr <= cmd_word.addr;
      cmd_data <= cmd_word.data;
      read_phase <= PHASES'(1) << phase;
    end
  end

  // address decode
  logic is_write;
  logic is_read;
  logic addr_setup;
  logic addr_coef;
  logic addr_hcoef;
  logic addr_ctrl;
  logic addr_mt_cmd;
  logic executing;
  logic setup_write;
  logic coef_write;
  logic setup_refuse;
  logic coef_refuse;
  logic arm_write;
  logic clear_write;
  logic test_access;
  logic [5:0] mt_mem;
  logic [6:0] mt_word;
  logic bank_access;
  logic context_access;
  logic context_issue;
  logic context_refuse;

  assign is_write = cmd_kind == KIND_WRITE;
  assign is_read = cmd_kind == KIND_READ;
  assign addr_setup = (cmd_addr >= ADDR_SRC_SIZE) && (cmd_addr <= ADDR_STRIDE_C);
  assign addr_coef = cmd_addr[9:8] != 2'b00;
  assign addr_hcoef = cmd_addr[9] != cmd_addr[8];
  assign addr_ctrl = cmd_addr == ADDR_CTRL;
  assign addr_mt_cmd = cmd_addr == ADDR_MT_CMD;

  // refusals and accepted writes
  assign executing = (state == ST_EXECUTE) && is_write;
  assign setup_refuse = executing && addr_setup && armed;
  assign coef_refuse = executing && addr_coef && running;
  assign setup_write = executing && addr_setup && !armed;
  assign coef_write = executing && addr_coef && !running;
  assign arm_write = executing && addr_ctrl && cmd_data[0];
  assign clear_write = executing && addr_ctrl && cmd_data[1];
  assign test_access = executing && addr_mt_cmd && ((cmd_data == 32'd1) || (cmd_data == 32'd2));
  assign bank_access = test_access && (mt_mem < FIRST_CONTEXT_MEM);
  assign context_access = test_access && (mt_mem[5:2] == 4'b1011);

  // a context SRAM access never meets a picture start: it waits while a start is possible
  assign context_refuse = (state == ST_CONTEXT_WAIT) && running;
  assign context_issue = (state == ST_CONTEXT_WAIT) && !running && !(pic_waiting && pic_may_start);

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (cmd_pop) begin
            state <= ST_FETCH;
          end
        end
        ST_FETCH: begin
          state <= ST_EXECUTE;
        end
        ST_EXECUTE: begin
          if (bank_access) begin
            state <= ST_BANK;
          end else if (context_access) begin
            state <= ST_CONTEXT_WAIT;
          end else begin
            state <= ST_RESPOND;
          end
        end
        ST_BANK: begin
          if (bank_test_done) begin
            state <= ST_RESPOND;
          end
        end
        ST_CONTEXT_WAIT: begin
          if (context_refuse) begin
            state <= ST_RESPOND;
          end else if (context_issue) begin
            state <= ST_CONTEXT;
          end
        end
        ST_CONTEXT: begin
          if (ctx_test_done) begin
            state <= ST_RESPOND;
          end
        end
        default: begin
          if (response_lost || !fifo_ready || !rsp_full) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // A clearing of the crossing FIFOs while a command runs means the ring was reset, so the
  // command completes but its response is not sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_lost <= 1'b0;
    end else if (state == ST_IDLE) begin
      response_lost <= 1'b0;
    end else if (!fifo_ready) begin
      response_lost <= 1'b1;
    end
  end

  // response: read data, a refusal, or word of kind write for an accepted write, which the ring
  // node takes as the end of the command and does not send
  logic [31:0] read_value;

  assign rsp_push = (state == ST_RESPOND) && fifo_ready && !response_lost && !rsp_full;

  always_ff @(posedge clk) begin
    if (state == ST_EXECUTE) begin
      if (is_read) begin
        rsp_word.kind <= KIND_RESPONSE;
      end else if (setup_refuse || coef_refuse) begin
        rsp_word.kind <= KIND_ERROR;
      end else begin
        rsp_word.kind <= KIND_WRITE;
      end
      rsp_word.addr <= cmd_addr;
      rsp_word.data <= is_read ? read_value : 32'd1;
    end else if (context_refuse) begin
      rsp_word.kind <= KIND_ERROR;
      rsp_word.addr <= cmd_addr;
      rsp_word.data <= 32'd1;
    end
  end

  // During reset every gated group below has its gate open and takes zero from the write bus,
  // which rst_n masks. The working setup copies the pending one and the tables take their own
  // write register, so both are clear from the second reset cycle on.
  logic [31:0] bus;
  logic clearing;

  assign clearing = !rst_n;
  assign bus = cmd_data & {32{rst_n}};

  // pending setup
  logic [13:0] pending_src_w;
  logic [13:0] pending_src_h;
  logic [12:0] pending_dst_w;
  logic [12:0] pending_dst_h;
  logic [19:0] pending_h_step;
  logic [19:0] pending_v_step;
  logic [19:0] pending_h_init_y;
  logic [19:0] pending_h_init_c;
  logic [19:0] pending_v_init_y;
  logic [19:0] pending_v_init_c;
  logic [39:4] pending_base_y;
  logic [39:4] pending_base_cb;
  logic [39:4] pending_base_cr;
  logic [23:4] pending_stride_y;
  logic [23:4] pending_stride_c;

  scl_regs_group #(.WIDTH(28)) u_src_size (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_SRC_SIZE))),
    .test_en (scan_en),
    .d       ({bus[29:16], bus[13:0]}),
    .q       ({pending_src_h, pending_src_w})
  );

  scl_regs_group #(.WIDTH(26)) u_dst_size (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_DST_SIZE))),
    .test_en (scan_en),
    .d       ({bus[28:16], bus[12:0]}),
    .q       ({pending_dst_h, pending_dst_w})
  );

  scl_regs_group #(.WIDTH(20)) u_h_step (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_H_STEP))),
    .test_en (scan_en),
    .d       (bus[19:0]),
    .q       (pending_h_step)
  );

  scl_regs_group #(.WIDTH(20)) u_v_step (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_V_STEP))),
    .test_en (scan_en),
    .d       (bus[19:0]),
    .q       (pending_v_step)
  );

  scl_regs_group #(.WIDTH(20)) u_h_init_y (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_H_INIT_Y))),
    .test_en (scan_en),
    .d       (bus[19:0]),
    .q       (pending_h_init_y)
  );

  scl_regs_group #(.WIDTH(20)) u_h_init_c (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_H_INIT_C))),
    .test_en (scan_en),
    .d       (bus[19:0]),
    .q       (pending_h_init_c)
  );

  scl_regs_group #(.WIDTH(20)) u_v_init_y (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_V_INIT_Y))),
    .test_en (scan_en),
    .d       (bus[19:0]),
    .q       (pending_v_init_y)
  );

  scl_regs_group #(.WIDTH(20)) u_v_init_c (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_V_INIT_C))),
    .test_en (scan_en),
    .d       (bus[19:0]),
    .q       (pending_v_init_c)
  );

  scl_regs_group #(.WIDTH(28)) u_base_y_lo (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_BASE_Y_LO))),
    .test_en (scan_en),
    .d       (bus[31:4]),
    .q       (pending_base_y[31:4])
  );

  scl_regs_group #(.WIDTH(8)) u_base_y_hi (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_BASE_Y_HI))),
    .test_en (scan_en),
    .d       (bus[7:0]),
    .q       (pending_base_y[39:32])
  );

  scl_regs_group #(.WIDTH(28)) u_base_cb_lo (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_BASE_CB_LO))),
    .test_en (scan_en),
    .d       (bus[31:4]),
    .q       (pending_base_cb[31:4])
  );

  scl_regs_group #(.WIDTH(8)) u_base_cb_hi (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_BASE_CB_HI))),
    .test_en (scan_en),
    .d       (bus[7:0]),
    .q       (pending_base_cb[39:32])
  );

  scl_regs_group #(.WIDTH(28)) u_base_cr_lo (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_BASE_CR_LO))),
    .test_en (scan_en),
    .d       (bus[31:4]),
    .q       (pending_base_cr[31:4])
  );

  scl_regs_group #(.WIDTH(8)) u_base_cr_hi (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_BASE_CR_HI))),
    .test_en (scan_en),
    .d       (bus[7:0]),
    .q       (pending_base_cr[39:32])
  );

  scl_regs_group #(.WIDTH(20)) u_stride_y (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_STRIDE_Y))),
    .test_en (scan_en),
    .d       (bus[23:4]),
    .q       (pending_stride_y)
  );

  scl_regs_group #(.WIDTH(20)) u_stride_c (
    .clk     (clk),
    .en      (clearing || (setup_write && (cmd_addr == ADDR_STRIDE_C))),
    .test_en (scan_en),
    .d       (bus[23:4]),
    .q       (pending_stride_c)
  );

  // Working setup, moved at picture start. It holds the complement, so that the inverted
  // outputs of the flops drive the setup port without an inverter a bit.
  logic working_clk;
  logic [13:0] working_src_w_n;
  logic [13:0] working_src_h_n;
  logic [12:0] working_dst_w_n;
  logic [12:0] working_dst_h_n;
  logic [19:0] working_h_step_n;
  logic [19:0] working_v_step_n;
  logic [19:0] working_h_init_y_n;
  logic [19:0] working_h_init_c_n;
  logic [19:0] working_v_init_y_n;
  logic [19:0] working_v_init_c_n;
  logic [39:4] working_base_y_n;
  logic [39:4] working_base_cb_n;
  logic [39:4] working_base_cr_n;
  logic [23:4] working_stride_y_n;
  logic [23:4] working_stride_c_n;

  scl_clock_gate u_working_gate (
    .clk     (clk),
    .en      (clearing || pic_start),
    .test_en (scan_en),
    .gclk    (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working_src_w_n <= ~pending_src_w;
    working_src_h_n <= ~pending_src_h;
    working_dst_w_n <= ~pending_dst_w;
    working_dst_h_n <= ~pending_dst_h;
    working_h_step_n <= ~pending_h_step;
    working_v_step_n <= ~pending_v_step;
    working_h_init_y_n <= ~pending_h_init_y;
    working_h_init_c_n <= ~pending_h_init_c;
    working_v_init_y_n <= ~pending_v_init_y;
    working_v_init_c_n <= ~pending_v_init_c;
    working_base_y_n <= ~pending_base_y;
    working_base_cb_n <= ~pending_base_cb;
    working_base_cr_n <= ~pending_base_cr;
    working_stride_y_n <= ~pending_stride_y;
    working_stride_c_n <= ~pending_stride_c;
  end

  assign setup.src_w = ~working_src_w_n;
  assign setup.src_h = ~working_src_h_n;
  assign setup.dst_w = ~working_dst_w_n;
  assign setup.dst_h = ~working_dst_h_n;
  assign setup.h_step = ~working_h_step_n;
  assign setup.v_step = ~working_v_step_n;
  assign setup.h_init_y = ~working_h_init_y_n;
  assign setup.h_init_c = ~working_h_init_c_n;
  assign setup.v_init_y = ~working_v_init_y_n;
  assign setup.v_init_c = ~working_v_init_c_n;
  assign setup.base_y = {~working_base_y_n, 4'd0};
  assign setup.base_cb = {~working_base_cb_n, 4'd0};
  assign setup.base_cr = {~working_base_cr_n, 4'd0};
  assign setup.stride_y = {~working_stride_y_n, 4'd0};
  assign setup.stride_c = {~working_stride_c_n, 4'd0};

  // memory test registers
  logic [31:0] mt_wdata_lo;
  logic [31:0] mt_wdata_hi;
  logic [WORD_W-1:0] mt_rdata;
  logic bank_capture;
  logic ctx_capture;

  scl_regs_group #(.WIDTH(13)) u_mt_addr (
    .clk     (clk),
    .en      (clearing || (executing && (cmd_addr == ADDR_MT_ADDR))),
    .test_en (scan_en),
    .d       ({bus[14:8], bus[5:0]}),
    .q       ({mt_word, mt_mem})
  );

  scl_regs_group #(.WIDTH(32)) u_mt_wdata_lo (
    .clk     (clk),
    .en      (clearing || (executing && (cmd_addr == ADDR_MT_WDATA_LO))),
    .test_en (scan_en),
    .d       (bus),
    .q       (mt_wdata_lo)
  );

  scl_regs_group #(.WIDTH(32)) u_mt_wdata_hi (
    .clk     (clk),
    .en      (clearing || (executing && (cmd_addr == ADDR_MT_WDATA_HI))),
    .test_en (scan_en),
    .d       (bus),
    .q       (mt_wdata_hi)
  );

  // MT_CMD holds 1 or 2 while an access runs, so bit 1 is the write flag
  assign bank_capture = (state == ST_BANK) && bank_test_done && !cmd_data[1];
  assign ctx_capture = (state == ST_CONTEXT) && ctx_test_done && !cmd_data[1];

  scl_regs_group #(.WIDTH(WORD_W)) u_mt_rdata (
    .clk     (clk),
    .en      (clearing || bank_capture || ctx_capture),
    .test_en (scan_en),
    .d       (({WORD_W{bank_capture}} & bank_test_rdata) | ({WORD_W{ctx_capture}} & ctx_test_rdata)),
    .q       (mt_rdata)
  );

  // memory test requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      if (state == ST_EXECUTE && bank_access) begin
        bank_valid <= 1'b1;
      end else if (bank_test_done) begin
        bank_valid <= 1'b0;
      end

      if (context_issue) begin
        ctx_valid <= 1'b1;
      end else if (ctx_test_done) begin
        ctx_valid <= 1'b0;
      end
    end
  end

  assign bank_test_req.valid = bank_valid;
  assign bank_test_req.write = cmd_data[1];
  assign bank_test_req.mem = mt_mem;
  assign bank_test_req.addr = mt_word;
  assign bank_test_req.wdata = {mt_wdata_hi, mt_wdata_lo};

  assign ctx_test_req.valid = ctx_valid;
  assign ctx_test_req.write = cmd_data[1];
  assign ctx_test_req.mem = mt_mem;
  assign ctx_test_req.addr = mt_word;
  assign ctx_test_req.wdata = {mt_wdata_hi, mt_wdata_lo};

  // coefficient tables
  logic [HCOEF_W-1:0] coef_wdata_n;
  logic [HTAPS*HCOEF_W-1:0] hcoef_y_row;
  logic [HTAPS*HCOEF_W-1:0] hcoef_c_row;
  logic [VTAPS*VCOEF_W-1:0] vcoef_y_row;
  logic [VTAPS*VCOEF_W-1:0] vcoef_c_row;

  // The write data goes to 768 groups, so it is registered a cycle ahead of the write. It is
  // the complement that the tables keep, all ones during reset so that they clear to zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wdata_n <= '1;
    end else if (state == ST_FETCH) begin
      coef_wdata_n <= ~cmd_data[HCOEF_W-1:0];
    end
  end

  scl_regs_coef #(
    .TAPS   (HTAPS),
    .COEF_W (HCOEF_W)
  ) u_hcoef_y (
    .clk          (clk),
    .test_en      (scan_en),
    .clear        (clearing),
    .write        (coef_write && (cmd_addr[9:8] == 2'b01)),
    .index        (cmd_addr[7:0]),
    .wdata_n      (coef_wdata_n),
    .read_phase   (read_phase),
    .read_row     (hcoef_y_row),
    .coefficients (hcoef_y)
  );

  scl_regs_coef #(
    .TAPS   (HTAPS),
    .COEF_W (HCOEF_W)
  ) u_hcoef_c (
    .clk          (clk),
    .test_en      (scan_en),
    .clear        (clearing),
    .write        (coef_write && (cmd_addr[9:8] == 2'b10)),
    .index        (cmd_addr[7:0]),
    .wdata_n      (coef_wdata_n),
    .read_phase   (read_phase),
    .read_row     (hcoef_c_row),
    .coefficients (hcoef_c)
  );

  scl_regs_coef #(
    .TAPS   (VTAPS),
    .COEF_W (VCOEF_W)
  ) u_vcoef_y (
    .clk          (clk),
    .test_en      (scan_en),
    .clear        (clearing),
    .write        (coef_write && (cmd_addr[9:7] == 3'b110)),
    .index        (cmd_addr[6:0]),
    .wdata_n      (coef_wdata_n[VCOEF_W-1:0]),
    .read_phase   (read_phase),
    .read_row     (vcoef_y_row),
    .coefficients (vcoef_y)
  );

  scl_regs_coef #(
    .TAPS   (VTAPS),
    .COEF_W (VCOEF_W)
  ) u_vcoef_c (
    .clk          (clk),
    .test_en      (scan_en),
    .clear        (clearing),
    .write        (coef_write && (cmd_addr[9:7] == 3'b111)),
    .index        (cmd_addr[6:0]),
    .wdata_n      (coef_wdata_n[VCOEF_W-1:0]),
    .read_phase   (read_phase),
    .read_row     (vcoef_c_row),
    .coefficients (vcoef_c)
  );

  // register read, first stage: the phase row of a coefficient, or the whole register
  logic [31:0] register_value;
  logic [31:0] status;

  assign status = {
    pictures, 8'd0, slot_error_seen, write_error_seen, mtest_refused, setup_refused, coef_refused,
    armed, running, !running
  };

  always_comb begin
    case (cmd_addr)
      ADDR_STATUS: register_value = status;
      ADDR_SRC_SIZE: register_value = {2'd0, pending_src_h, 2'd0, pending_src_w};
      ADDR_DST_SIZE: register_value = {3'd0, pending_dst_h, 3'd0, pending_dst_w};
      ADDR_H_STEP: register_value = {12'd0, pending_h_step};
      ADDR_V_STEP: register_value = {12'd0, pending_v_step};
      ADDR_H_INIT_Y: register_value = {12'd0, pending_h_init_y};
      ADDR_H_INIT_C: register_value = {12'd0, pending_h_init_c};
      ADDR_V_INIT_Y: register_value = {12'd0, pending_v_init_y};
      ADDR_V_INIT_C: register_value = {12'd0, pending_v_init_c};
      ADDR_BASE_Y_LO: register_value = {pending_base_y[31:4], 4'd0};
      ADDR_BASE_Y_HI: register_value = {24'd0, pending_base_y[39:32]};
      ADDR_BASE_CB_LO: register_value = {pending_base_cb[31:4], 4'd0};
      ADDR_BASE_CB_HI: register_value = {24'd0, pending_base_cb[39:32]};
      ADDR_BASE_CR_LO: register_value = {pending_base_cr[31:4], 4'd0};
      ADDR_BASE_CR_HI: register_value = {24'd0, pending_base_cr[39:32]};
      ADDR_STRIDE_Y: register_value = {8'd0, pending_stride_y, 4'd0};
      ADDR_STRIDE_C: register_value = {8'd0, pending_stride_c, 4'd0};
      ADDR_MT_ADDR: register_value = {17'd0, mt_word, 2'd0, mt_mem};
      ADDR_MT_WDATA_LO: register_value = mt_wdata_lo;
      ADDR_MT_WDATA_HI: register_value = mt_wdata_hi;
      ADDR_MT_RDATA_LO: register_value = mt_rdata[31:0];
      ADDR_MT_RDATA_HI: register_value = mt_rdata[63:32];
      ADDR_ID: register_value = ID_VALUE;
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ST_FETCH) begin
      case (cmd_addr[9:7])
        3'b010, 3'b011: read_stage <= hcoef_y_row;
        3'b100, 3'b101: read_stage <= hcoef_c_row;
        3'b110: read_stage <= {48'd0, vcoef_y_row};
        3'b111: read_stage <= {48'd0, vcoef_c_row};
        default: read_stage <= {48'd0, register_value};
      endcase
    end
  end

  // register read, second stage: the tap, sign-extended
  logic [HCOEF_W-1:0] hcoef_tap;
  logic [VCOEF_W-1:0] vcoef_tap;

  assign hcoef_tap = read_stage[cmd_addr[2:0]*HCOEF_W +: HCOEF_W];
  assign vcoef_tap = read_stage[cmd_addr[1:0]*VCOEF_W +: VCOEF_W];

  always_comb begin
    if (addr_hcoef) begin
      read_value = {{(32-HCOEF_W){hcoef_tap[HCOEF_W-1]}}, hcoef_tap};
    end else if (addr_coef) begin
      read_value = {{(32-VCOEF_W){vcoef_tap[VCOEF_W-1]}}, vcoef_tap};
    end else begin
      read_value = read_stage[31:0];
    end
  end

  // Picture control. The padding of a picture's last superblocks and a superblock without outputs give no
  // bursts, so the output stage can retire the newest picture while its input is still arriving. Such a retire
  // is held until the pipeline is idle. A finished picture is counted a cycle later, in RUNNING and in PICTURES
  // alike, so that one STATUS read never shows only half of it.
  logic armed_next;
  logic [2:0] unfinished_next;
  logic ctx_valid_next;
  logic input_open;
  logic input_open_now;
  logic retired_early;
  logic retire_held;
  logic [2:0] unretired;
  logic finish;

  assign input_open_now = input_open && !pipe_idle;
  assign retire_held = pic_done && input_open_now && (unretired == 3'd1);
  assign finish = (pic_done && !retire_held) || (retired_early && !input_open_now);

  assign armed_next = !pic_start && (armed || arm_write);
  assign unfinished_next = unfinished + {2'd0, pic_start} - {2'd0, picture_finished};
  assign ctx_valid_next = context_issue || (ctx_valid && !ctx_test_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      unfinished <= 3'd0;
      running <= 1'b0;
      picture_finished <= 1'b0;
      pictures <= 16'd0;
      pic_may_start <= 1'b0;
      input_open <= 1'b0;
      retired_early <= 1'b0;
      unretired <= 3'd0;
    end else begin
      armed <= armed_next;
      unfinished <= unfinished_next;
      running <= unfinished_next != 3'd0;
      picture_finished <= finish;
      pictures <= pictures + {15'd0, picture_finished};
      pic_may_start <= armed_next && pipe_idle && psum_idle && out_addr_idle && !ctx_valid_next;
      input_open <= pic_start || input_open_now;
      retired_early <= retire_held || (retired_early && input_open_now);
      unretired <= unretired + {2'd0, pic_start} - {2'd0, pic_done};
    end
  end

  assign pic_running = running;

  // sticky status, an event on the edge of CLEAR stays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_refused <= 1'b0;
      setup_refused <= 1'b0;
      mtest_refused <= 1'b0;
      write_error_seen <= 1'b0;
      slot_error_seen <= 1'b0;
    end else begin
      coef_refused <= coef_refuse || (coef_refused && !clear_write);
      setup_refused <= setup_refuse || (setup_refused && !clear_write);
      mtest_refused <= context_refuse || (mtest_refused && !clear_write);
      write_error_seen <= write_error || (write_error_seen && !clear_write);
      slot_error_seen <= slot_error || (slot_error_seen && !clear_write);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) pic_start |-> pic_may_start);
  assert property (@(posedge clk) disable iff (!rst_n) picture_finished |-> unfinished != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) pic_start && !picture_finished |-> unfinished != 3'd7);
  assert property (@(posedge clk) disable iff (!rst_n) pic_start |-> !input_open && !retired_early);
  assert property (@(posedge clk) disable iff (!rst_n) pic_done |-> unretired != 3'd0 && !retired_early);
  assert property (@(posedge clk) disable iff (!rst_n) pic_start |=> !pipe_idle);

endmodule
