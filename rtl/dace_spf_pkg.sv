package dace_spf_pkg;

  // sizes
  localparam int RUNS_PER_ROW = 24;
  localparam int LABEL_W = 9;
  localparam int NUM_LABELS = 512;
  localparam int RUN_LIST_DEPTH = 1024;
  localparam int FRAME_ROWS = 256;
  localparam int ROW_BEATS = 64;
  localparam int FOLD_QUEUE_DEPTH = 24;

  // stream format
  localparam logic [31:0] SYNC_WORD = 32'hDACE_5FA3;
  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_FRAME = 8'h02;
  localparam logic [7:0] TYPE_END_OF_SERIES = 8'h03;

  // configuration after reset
  localparam logic [15:0] RESET_THRESHOLD = 16'd1000;
  localparam logic [19:0] RESET_MIN_SIZE = 20'd4;
  localparam logic [5:0] RESET_SPAN = 6'd16;

  // frame done kinds
  localparam logic [1:0] DONE_NEXT = 2'd0;
  localparam logic [1:0] DONE_SERIES_END = 2'd1;
  localparam logic [1:0] DONE_ABORTED = 2'd2;

  // output word tags
  localparam logic [1:0] TAG_SPOT = 2'd0;
  localparam logic [1:0] TAG_TRUNCATED = 2'd1;
  localparam logic [1:0] TAG_TRAILER = 2'd2;
  localparam logic [1:0] TAG_ABORTED = 2'd3;

  typedef logic [LABEL_W-1:0] label_t;

  typedef struct packed {
    logic [15:0] frame;
    logic [15:0] threshold;
    logic [19:0] min_size;
    logic [5:0] span;
    logic series_start;
  } frame_config_t;

  typedef struct packed {
    logic [1:0] done_kind;
    logic [15:0] hunt_count;
    logic [15:0] row_drops;
  } frame_done_t;

  // parser to extractor
  typedef enum logic [1:0] {
    PS_PIXEL = 2'd0,
    PS_FRAME_START = 2'd1,
    PS_FRAME_DONE = 2'd2
  } ps_kind_t;

  typedef struct packed {
    ps_kind_t kind;
    logic [63:0] data;
    logic [7:0] row;
    logic [5:0] col;
    frame_config_t config_info;
    frame_done_t done_info;
  } ps_item_t;

  // extractor to resolver
  typedef enum logic [1:0] {
    RS_RUN = 2'd0,
    RS_ROW_END = 2'd1,
    RS_FRAME_START = 2'd2,
    RS_FRAME_DONE = 2'd3
  } rs_kind_t;

  typedef struct packed {
    logic [7:0] y;
    logic [7:0] xs;
    logic [7:0] xe;
    logic [8:0] n;
    logic [23:0] s;
    logic [31:0] sx;
  } run_t;

  typedef struct packed {
    rs_kind_t kind;
    run_t run;
    frame_config_t config_info;
    frame_done_t done_info;
  } run_item_t;

  // parent table entry
  typedef struct packed {
    logic [1:0] zero;
    logic [1:0] link_seq;
    logic [1:0] touch_seq;
    logic live;
    label_t parent;
  } parent_entry_t;

  // resolver to accumulator
  typedef enum logic [1:0] {
    OP_ACC = 2'd0,
    OP_FOLD = 2'd1,
    OP_FRAME_DONE = 2'd2
  } op_kind_t;

  typedef struct packed {
    op_kind_t kind;
    label_t label;
    label_t from_label;
    logic fresh;
    run_t run;
    logic [15:0] frame;
    logic [5:0] span;
  } acc_op_t;

  // resolver to flush
  typedef struct packed {
    logic [15:0] frame;
    logic [1:0] done_kind;
    logic [15:0] threshold;
    logic [19:0] min_size;
    logic [5:0] span;
    logic [15:0] hunt_count;
    logic [15:0] row_drops;
    logic [15:0] list_drops;
    logic [15:0] pool_drops;
    logic [15:0] runs_labeled;
  } frame_info_t;

  // moment record, word k in u_moment{k}
  typedef struct packed {
    logic [5:0] pad3;
    logic [7:0] ymax;
    logic [7:0] ymin;
    logic [41:0] sum_frame;
    logic [3:0] pad2;
    logic [7:0] xmax;
    logic [7:0] xmin;
    logic [43:0] sum_y;
    logic [3:0] pad1;
    logic [15:0] first_frame;
    logic [43:0] sum_x;
    logic pad0;
    logic [5:0] span;
    logic [35:0] sum;
    logic saturated;
    logic [19:0] count;
  } moment_record_t;

endpackage
