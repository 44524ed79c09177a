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

  // slot bank operations
  localparam int ENTRIES = 4;
  localparam logic [1:0] OP_FIRST = 2'd0;
  localparam logic [1:0] OP_RMW = 2'd1;
  localparam logic [1:0] OP_FOLD = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  // A is newer than B when (A - B) mod 2^48 lies in [1, 2^47 - 1]. The
  // difference is zero exactly when A equals B, and that compare runs beside
  // the subtraction.
  function automatic logic sequence_newer(
    input logic [SEQUENCE_WIDTH-1:0] a,
    input logic [SEQUENCE_WIDTH-1:0] b
  );
    logic [SEQUENCE_WIDTH-1:0] difference;
    difference = a - b;
    return (a != b) && !difference[SEQUENCE_WIDTH-1];
  endfunction

  // fold of a later update into a slot
  function automatic logic [RECORD_WIDTH-1:0] merge(
    input logic [RECORD_WIDTH-1:0] base,
    input logic [RECORD_WIDTH-1:0] update
  );
    logic [RECORD_WIDTH-1:0] result;
    logic [MASK_WIDTH-1:0] mask;
    logic [SEQUENCE_WIDTH-1:0] base_sequence;
    logic [SEQUENCE_WIDTH-1:0] update_sequence;
    logic [PRICE_WIDTH-1:0] base_high;
    logic [PRICE_WIDTH-1:0] update_high;
    logic [PRICE_WIDTH-1:0] base_low;
    logic [PRICE_WIDTH-1:0] update_low;

    mask = update[MASK_LSB +: MASK_WIDTH];
    base_sequence = base[SEQUENCE_LSB +: SEQUENCE_WIDTH];
    update_sequence = update[SEQUENCE_LSB +: SEQUENCE_WIDTH];
    base_high = base[HIGH_LSB +: PRICE_WIDTH];
    update_high = update[HIGH_LSB +: PRICE_WIDTH];
    base_low = base[LOW_LSB +: PRICE_WIDTH];
    update_low = update[LOW_LSB +: PRICE_WIDTH];

    result = base;
    result[KIND_LSB +: KIND_WIDTH] = KIND_UPDATE;
    result[MASK_LSB +: MASK_WIDTH] = base[MASK_LSB +: MASK_WIDTH] | mask;
    if (sequence_newer(update_sequence, base_sequence)) begin
      result[SEQUENCE_LSB +: SEQUENCE_WIDTH] = update_sequence;
    end
    if (mask[0]) begin
      result[BID_LSB +: PRICE_WIDTH] = update[BID_LSB +: PRICE_WIDTH];
    end
    if (mask[1]) begin
      result[ASK_LSB +: PRICE_WIDTH] = update[ASK_LSB +: PRICE_WIDTH];
    end
    if (mask[2]) begin
      result[LAST_LSB +: PRICE_WIDTH] = update[LAST_LSB +: PRICE_WIDTH];
    end
    if (update_high > base_high) begin
      result[HIGH_LSB +: PRICE_WIDTH] = update_high;
    end
    if (update_low < base_low) begin
      result[LOW_LSB +: PRICE_WIDTH] = update_low;
    end
    result[VOLUME_LSB +: PRICE_WIDTH] = base[VOLUME_LSB +: PRICE_WIDTH] + update[VOLUME_LSB +: PRICE_WIDTH];
    return result;
  endfunction

  // merge(merge(base, first), second) with the compares side by side, so
  // that a late base passes one compare and one select
  function automatic logic [RECORD_WIDTH-1:0] merge_pair(
    input logic [RECORD_WIDTH-1:0] base,
    input logic [RECORD_WIDTH-1:0] first,
    input logic [RECORD_WIDTH-1:0] second,
    input logic use_second
  );
    logic [RECORD_WIDTH-1:0] result;
    logic [MASK_WIDTH-1:0] first_mask;
    logic [MASK_WIDTH-1:0] second_mask;
    logic [SEQUENCE_WIDTH-1:0] base_sequence;
    logic [SEQUENCE_WIDTH-1:0] first_sequence;
    logic [SEQUENCE_WIDTH-1:0] second_sequence;
    logic first_over_base;
    logic second_over_base;
    logic second_over_first;
    logic [PRICE_WIDTH-1:0] base_high;
    logic [PRICE_WIDTH-1:0] first_high;
    logic [PRICE_WIDTH-1:0] second_high;
    logic [PRICE_WIDTH-1:0] base_low;
    logic [PRICE_WIDTH-1:0] first_low;
    logic [PRICE_WIDTH-1:0] second_low;
    logic [PRICE_WIDTH-1:0] second_volume;

    first_mask = first[MASK_LSB +: MASK_WIDTH];
    second_mask = use_second ? second[MASK_LSB +: MASK_WIDTH] : '0;
    base_sequence = base[SEQUENCE_LSB +: SEQUENCE_WIDTH];
    first_sequence = first[SEQUENCE_LSB +: SEQUENCE_WIDTH];
    second_sequence = second[SEQUENCE_LSB +: SEQUENCE_WIDTH];
    base_high = base[HIGH_LSB +: PRICE_WIDTH];
    first_high = first[HIGH_LSB +: PRICE_WIDTH];
    second_high = second[HIGH_LSB +: PRICE_WIDTH];
    base_low = base[LOW_LSB +: PRICE_WIDTH];
    first_low = first[LOW_LSB +: PRICE_WIDTH];
    second_low = second[LOW_LSB +: PRICE_WIDTH];
    second_volume = use_second ? second[VOLUME_LSB +: PRICE_WIDTH] : '0;

    result = base;
    result[KIND_LSB +: KIND_WIDTH] = KIND_UPDATE;
    result[MASK_LSB +: MASK_WIDTH] = base[MASK_LSB +: MASK_WIDTH] | first_mask | second_mask;

    first_over_base = sequence_newer(first_sequence, base_sequence);
    second_over_base = sequence_newer(second_sequence, base_sequence);
    second_over_first = sequence_newer(second_sequence, first_sequence);
    if (use_second && (first_over_base ? second_over_first : second_over_base)) begin
      result[SEQUENCE_LSB +: SEQUENCE_WIDTH] = second_sequence;
    end else if (first_over_base) begin
      result[SEQUENCE_LSB +: SEQUENCE_WIDTH] = first_sequence;
    end

    if (second_mask[0]) begin
      result[BID_LSB +: PRICE_WIDTH] = second[BID_LSB +: PRICE_WIDTH];
    end else if (first_mask[0]) begin
      result[BID_LSB +: PRICE_WIDTH] = first[BID_LSB +: PRICE_WIDTH];
    end
    if (second_mask[1]) begin
      result[ASK_LSB +: PRICE_WIDTH] = second[ASK_LSB +: PRICE_WIDTH];
    end else if (first_mask[1]) begin
      result[ASK_LSB +: PRICE_WIDTH] = first[ASK_LSB +: PRICE_WIDTH];
    end
    if (second_mask[2]) begin
      result[LAST_LSB +: PRICE_WIDTH] = second[LAST_LSB +: PRICE_WIDTH];
    end else if (first_mask[2]) begin
      result[LAST_LSB +: PRICE_WIDTH] = first[LAST_LSB +: PRICE_WIDTH];
    end

    if (use_second && second_high > first_high && second_high > base_high) begin
      result[HIGH_LSB +: PRICE_WIDTH] = second_high;
    end else if (first_high > base_high) begin
      result[HIGH_LSB +: PRICE_WIDTH] = first_high;
    end
    if (use_second && second_low < first_low && second_low < base_low) begin
      result[LOW_LSB +: PRICE_WIDTH] = second_low;
    end else if (first_low < base_low) begin
      result[LOW_LSB +: PRICE_WIDTH] = first_low;
    end

    result[VOLUME_LSB +: PRICE_WIDTH] = base[VOLUME_LSB +: PRICE_WIDTH] + first[VOLUME_LSB +: PRICE_WIDTH] + second_volume;
    return result;
  endfunction

endpackage
