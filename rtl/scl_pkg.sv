package scl_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int SCAN_CHAINS = 16;
  localparam logic [5:0] NODE_ID = 6'd5;

  // number formats
  localparam int SAMPLE_W = 10;
  localparam int HCOEF_W = 10;
  localparam int VCOEF_W = 8;
  localparam int VWEIGHT_W = 10;
  localparam int HRES_W = 12;
  localparam int SUM_W = 21;
  localparam int HTAPS = 8;
  localparam int VTAPS = 4;
  localparam int PHASES = 32;

  // picture geometry
  localparam int COL_W = 14;
  localparam int ROW_W = 14;
  localparam int OUT_COL_W = 12;
  localparam int OUT_ROW_W = 12;
  localparam int SEG_W = 7;
  localparam int POS_W = 30;

  // partial-sum store
  localparam int BANKS = 44;
  localparam int LUMA_BANKS = 22;
  localparam int CHROMA_BANKS = 11;
  localparam int BANK_ADDR_W = 7;
  localparam int CTX_ADDR_W = 6;
  localparam int WORD_W = 64;
  localparam int PORTS = 4;

  // output stage
  localparam int OUT_CREDITS = 16;

  typedef enum logic [1:0] {
    PLANE_Y = 2'd0,
    PLANE_CB = 2'd1,
    PLANE_CR = 2'd2
  } plane_e;

  typedef enum logic [1:0] {
    OP_INIT = 2'd0,
    OP_ACC = 2'd1,
    OP_FINISH = 2'd2,
    OP_ONLY = 2'd3
  } op_e;

  // working picture setup, moved from the pending copy at picture start
  typedef struct packed {
    logic [13:0] src_w;
    logic [13:0] src_h;
    logic [12:0] dst_w;
    logic [12:0] dst_h;
    logic [19:0] h_step;
    logic [19:0] v_step;
    logic [19:0] h_init_y;
    logic [19:0] h_init_c;
    logic [19:0] v_init_y;
    logic [19:0] v_init_c;
    logic [39:0] base_y;
    logic [39:0] base_cb;
    logic [39:0] base_cr;
    logic [23:0] stride_y;
    logic [23:0] stride_c;
  } setup_t;

  // tile input stage to horizontal filter, one input row segment a beat of lanes
  typedef struct packed {
    logic valid;
    logic [1:0] plane;
    logic [ROW_W-1:0] row;
    logic [SEG_W-1:0] seg;
    logic row_first;
    logic row_last;
    logic pic_last;
  } lane_head_t;

  typedef struct packed {
    logic valid;
    logic [OUT_COL_W-1:0] col;
    logic [4:0] phase;
    logic [HTAPS*SAMPLE_W-1:0] window;
  } window_t;

  // horizontal filter to vertical stage
  typedef struct packed {
    logic valid;
    logic [OUT_COL_W-1:0] col;
    logic signed [HRES_W-1:0] value;
  } hres_t;

  // vertical stage to partial-sum engine: up to two output rows per input row
  typedef struct packed {
    logic valid;
    logic [OUT_ROW_W-1:0] row;
    logic [1:0] op;
  } vrow_t;

  typedef struct packed {
    logic valid;
    logic [OUT_COL_W-1:0] col;
    logic signed [SUM_W-1:0] product_a;
    logic signed [SUM_W-1:0] product_b;
  } vlane_t;

  typedef struct packed {
    logic valid;
    logic [1:0] plane;
    logic [SEG_W-1:0] seg;
    logic row_last;
    logic pic_last;
    vrow_t row_a;
    vrow_t row_b;
  } vhead_t;

  // partial-sum engine to output stage: finished sums of one output row
  typedef struct packed {
    logic valid;
    logic [1:0] plane;
    logic [OUT_ROW_W-1:0] row;
    logic [SEG_W-1:0] seg;
    logic seg_last;
    logic pic_last;
  } fin_head_t;

  typedef struct packed {
    logic valid;
    logic [OUT_COL_W-1:0] col;
    logic signed [SUM_W-1:0] sum;
  } fin_lane_t;

  // memory test access from the register block
  typedef struct packed {
    logic valid;
    logic write;
    logic [5:0] mem;
    logic [BANK_ADDR_W-1:0] addr;
    logic [WORD_W-1:0] wdata;
  } mtest_req_t;

  // ring frame and crossing FIFO words
  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [15:0] addr;
    logic [31:0] data;
  } frame_t;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] addr;
    logic [31:0] data;
  } ring_word_t;

endpackage
