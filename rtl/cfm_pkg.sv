package cfm_pkg;

  // record fields
  localparam int RECORD_WIDTH = 256;
  localparam int KIND_LSB = 0;
  localparam int KIND_WIDTH = 2;
  localparam int INSTRUMENT_LSB = 2;
  localparam int INSTRUMENT_WIDTH = 11;
  localparam int MASK_LSB = 13;
  localparam int MASK_WIDTH = 3;
  localparam int SEQUENCE_LSB = 16;
  localparam int SEQUENCE_WIDTH = 48;
  localparam int BID_LSB = 64;
  localparam int ASK_LSB = 96;
  localparam int LAST_LSB = 128;
  localparam int HIGH_LSB = 160;
  localparam int LOW_LSB = 192;
  localparam int VOLUME_LSB = 224;
  localparam int PRICE_WIDTH = 32;

  // fence fields
  localparam int FENCE_FIRST_LSB = 16;
  localparam int FENCE_LAST_LSB = 64;
  localparam int FENCE_COUNT_LSB = 112;
  localparam int FENCE_COUNT_WIDTH = 32;

  // record kinds
  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_CONFLATED = 2'd1;
  localparam logic [1:0] KIND_OPEN_FENCE = 2'd2;
  localparam logic [1:0] KIND_CLOSE_FENCE = 2'd3;

  // side band and dirty FIFO
  localparam int USER_WIDTH = 32;
  localparam int OFFSET_WIDTH = 28;
  localparam int FIFO_WIDTH = INSTRUMENT_WIDTH + OFFSET_WIDTH;
  localparam int FIFO_DEPTH = 2048;
  localparam int COUNT_WIDTH = 12;

  // operating states
  localparam logic [1:0] STATE_LIVE = 2'd0;
  localparam logic [1:0] STATE_CONFLATE = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;
  localparam logic [1:0] STATE_CLOSE = 2'd3;

  // settings and their reset values
  localparam int FILL_WIDTH = 16;
  localparam logic [15:0] HIGH_RESET = 16'h0400;
  localparam logic [15:0] LOW_RESET = 16'h0100;
  localparam logic [6:0] BUF_THRESHOLD_RESET = 7'd96;
  localparam logic [11:0] CLOSE_THRESHOLD_RESET = 12'd32;
  localparam int POP_LIMIT = 2048;

  typedef struct packed {
    logic [15:0] high;
    logic [15:0] low;
    logic [6:0] buf_threshold;
    logic [11:0] close_threshold;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    high: HIGH_RESET,
    low: LOW_RESET,
    buf_threshold: BUF_THRESHOLD_RESET,
    close_threshold: CLOSE_THRESHOLD_RESET
  };

  typedef struct packed {
    logic [31:0] updates;
    logic [31:0] dropped;
    logic [31:0] live_out;
    logic [31:0] conflated_out;
    logic [31:0] episodes;
    logic [1:0] state;
    logic [11:0] dirty_count;
  } snapshot_t;

endpackage
