module cfm_dispatch
  import cfm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int SLOT_WIDTH = INSTRUMENT_WIDTH - BANK_BITS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  settings_t                    settings,
  input  logic [FILL_WIDTH-1:0]        fill_level,
  input  logic [7:0]                   occupancy,
  input  logic                         head_valid,
  input  logic [RECORD_WIDTH-1:0]      head_data,
  output logic                         head_pop,
  output logic [NUM_BANKS-1:0]         request_valid,
  output logic [1:0]                   request_op,
  output logic [ENTRIES-1:0]           request_entry,
  output logic [NUM_BANKS-1:0]         update_load,
  output logic [RECORD_WIDTH-1:0]      update_data,
  output logic [SLOT_WIDTH-1:0]        drain_slot,
  output logic [OFFSET_WIDTH-1:0]      drain_offset,
  input  logic [NUM_BANKS*ENTRIES-1:0] retire,
  output logic                         push_valid,
  output logic [FIFO_WIDTH-1:0]        push_data,
  output logic                         pop,
  input  logic                         fifo_head_valid,
  input  logic [FIFO_WIDTH-1:0]        fifo_head_data,
  output logic                         live_valid,
  output logic [RECORD_WIDTH-1:0]      live_data,
  output logic                         fence_valid,
  output logic [RECORD_WIDTH-1:0]      fence_data,
  output logic                         egress_issue,
  input  logic                         egress_room,
  input  logic                         egress_ready,
  output logic [1:0]                   state,
  output logic [COUNT_WIDTH-1:0]       dirty_count
);

  // A fence or drain issued at cycle t reaches the splice in cycle t + 3 and
  // its stage register in t + 4, where a live beat issued at t + 3 would
  // meet it. Live issue therefore waits three cycles after the closing fence.
  localparam int FENCE_STAGES = 3;
  localparam logic [1:0] LIVE_HOLD = 2'd3;
  localparam logic [OFFSET_WIDTH-1:0] OFFSET_SATURATED = '1;

  // settings compares, one cycle late
  logic fill_high;
  logic fill_low;
  logic buffer_full;
  logic dirty_close;

  // merge buffer
  logic                  update_match;
  logic [ENTRIES-1:0]    update_match_entry;
  logic                  update_free;
  logic [ENTRIES-1:0]    update_free_entry;
  logic                  update_dirty;
  logic                  drain_blocked;
  logic                  tags_busy;

  // head fields
  logic [INSTRUMENT_WIDTH-1:0] update_instrument;
  logic [SEQUENCE_WIDTH-1:0]   update_sequence;
  logic [BANK_BITS-1:0]        update_bank;
  logic [INSTRUMENT_WIDTH-1:0] drain_instrument;
  logic [BANK_BITS-1:0]        drain_bank;

  // episode
  logic                      anything_conflated;
  logic [SEQUENCE_WIDTH-1:0] first_sequence;
  logic [SEQUENCE_WIDTH-1:0] last_sequence;
  logic [31:0]               pop_count;
  logic                      pop_limit;
  logic                      open_pending;
  logic [SEQUENCE_WIDTH-1:0] open_last;
  logic [COUNT_WIDTH-1:0]    open_count;
  logic [SEQUENCE_WIDTH-1:0] close_first;
  logic [SEQUENCE_WIDTH-1:0] close_last;
  logic [31:0]               close_count;
  logic [SEQUENCE_WIDTH-1:0] sequence_distance;
  logic [OFFSET_WIDTH-1:0]   first_offset;
  logic [SEQUENCE_WIDTH-1:0] last_sequence_next;
  logic [COUNT_WIDTH-1:0]    dirty_count_next;

  // decision
  logic in_live;
  logic in_conflate;
  logic in_drain;
  logic in_close;
  logic conflate_exit;
  logic close_reopen;
  logic open_go;
  logic close_go;
  logic fence_go;
  logic live_go;
  logic drain_wanted;
  logic drain_ready;
  logic drain_ok;
  logic hot;
  logic update_ok;
  logic drain_go;
  logic update_go;
  logic first_go;
  logic drain_turn;
  logic [1:0] update_wins;
  logic last_drain_valid;
  logic [BANK_BITS-1:0] last_drain_bank;
  logic [1:0] live_hold;
  logic [1:0] state_next;

  // fence tokens
  logic [FENCE_STAGES-1:0] fence_stage_valid;
  logic [FENCE_STAGES-1:0] fence_stage_close;

  logic live_hold_valid;
  logic [3:0] operations;

  assign update_instrument = head_data[INSTRUMENT_LSB +: INSTRUMENT_WIDTH];
  assign update_sequence = head_data[SEQUENCE_LSB +: SEQUENCE_WIDTH];
  assign update_bank = update_instrument[BANK_BITS-1:0];
  assign drain_instrument = fifo_head_data[INSTRUMENT_WIDTH-1:0];
  assign drain_bank = drain_instrument[BANK_BITS-1:0];

  always_ff @(posedge clk) begin
    fill_high <= fill_level >= settings.high;
    fill_low <= fill_level <= settings.low;
    buffer_full <= occupancy >= {1'b0, settings.buf_threshold};
    dirty_close <= dirty_count <= settings.close_threshold;
  end

  cfm_merge_buffer #(
    .NUM_BANKS(NUM_BANKS)
  ) u_merge_buffer (
    .clk               (clk),
    .rst               (rst),
    .update_instrument (update_instrument),
    .drain_instrument  (drain_instrument),
    .retire            (retire),
    .update_match      (update_match),
    .update_match_entry(update_match_entry),
    .update_free       (update_free),
    .update_free_entry (update_free_entry),
    .update_dirty      (update_dirty),
    .drain_blocked     (drain_blocked),
    .busy              (tags_busy),
    .allocate          (update_go & ~update_match),
    .fold              (update_go & update_match),
    .command_entry     (update_match ? update_match_entry : update_free_entry),
    .dirty_set         (first_go),
    .dirty_clear       (drain_go)
  );

  // decision
  assign in_live = state == STATE_LIVE;
  assign in_conflate = state == STATE_CONFLATE;
  assign in_drain = state == STATE_DRAIN;
  assign in_close = state == STATE_CLOSE;

  // Leaving CONFLATE for LIVE dispatches nothing, so the episode stays empty.
  // While the buffer threshold holds, the head is dispatched instead and the
  // episode goes on to DRAIN, because otherwise LIVE and CONFLATE alternate
  // and nothing leaves a buffer that the egress cannot empty.
  assign conflate_exit = in_conflate & fill_low & ~anything_conflated & ~buffer_full;
  assign close_reopen = in_close & (fill_high | (buffer_full & ~egress_ready));

  assign open_go = in_drain & open_pending & egress_room;
  assign close_go = in_close & ~close_reopen & dirty_count == '0 & ~tags_busy & egress_room;
  assign fence_go = open_go | close_go;

  assign live_go = in_live & head_valid & egress_room & ~live_hold_valid;

  // A drain is held while its instrument has an entry in flight. Updates to
  // that instrument wait while the drain could otherwise go, so the entry can
  // retire, but never while the egress has no room.
  assign drain_wanted = ((in_drain & ~open_pending) | in_close) & ~fill_high & fifo_head_valid;
  assign drain_ready = drain_wanted & ~(last_drain_valid & last_drain_bank == drain_bank) & egress_room;
  assign drain_ok = drain_ready & ~drain_blocked;
  assign hot = drain_ready & update_instrument == drain_instrument;
  assign update_ok = ((in_conflate & ~conflate_exit) | in_drain) & head_valid & (update_match | update_free) & ~hot;

  assign drain_turn = update_wins == 2'd3;
  assign drain_go = ~fence_go & drain_ok & (~update_ok | drain_turn);
  assign update_go = ~fence_go & update_ok & ~drain_go;
  assign first_go = update_go & ~update_match & ~update_dirty;

  assign head_pop = live_go | update_go;
  assign egress_issue = live_go | drain_go | fence_go;
  assign pop = drain_go;
  assign push_valid = first_go;

  // bank requests
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      request_valid[bank] = (update_go && update_bank == BANK_BITS'(bank)) || (drain_go && drain_bank == BANK_BITS'(bank));
      update_load[bank] = head_valid && !in_live && update_bank == BANK_BITS'(bank);
    end
  end

  always_comb begin
    if (drain_go) begin
      request_op = OP_DRAIN;
    end else if (update_match) begin
      request_op = OP_FOLD;
    end else if (update_dirty) begin
      request_op = OP_RMW;
    end else begin
      request_op = OP_FIRST;
    end
  end

  assign request_entry = update_match ? update_match_entry : update_free_entry;
  assign update_data = head_data;
  assign drain_slot = drain_instrument[INSTRUMENT_WIDTH-1:BANK_BITS];
  assign drain_offset = fifo_head_data[FIFO_WIDTH-1:INSTRUMENT_WIDTH];

  // first-sequence offset for the dirty FIFO
  assign sequence_distance = update_sequence - first_sequence;
  always_comb begin
    if (!anything_conflated) begin
      first_offset = '0;
    end else if (|sequence_distance[SEQUENCE_WIDTH-1:OFFSET_WIDTH]) begin
      first_offset = OFFSET_SATURATED;
    end else begin
      first_offset = sequence_distance[OFFSET_WIDTH-1:0];
    end
  end

  assign push_data = {first_offset, update_instrument};

  // arbitration history
  always_ff @(posedge clk) begin
    if (rst) begin
      update_wins <= '0;
      last_drain_valid <= 1'b0;
    end else begin
      if (drain_go) begin
        update_wins <= '0;
      end else if (update_go && drain_ok && !drain_turn) begin
        update_wins <= update_wins + 2'd1;
      end
      last_drain_valid <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    last_drain_bank <= drain_bank;
  end

  // operating state
  always_comb begin
    state_next = state;
    case (state)
      STATE_LIVE: begin
        if (fill_high || buffer_full) begin
          state_next = STATE_CONFLATE;
        end
      end
      STATE_CONFLATE: begin
        if (fill_low && (anything_conflated || update_go)) begin
          state_next = STATE_DRAIN;
        end else if (fill_low) begin
          state_next = STATE_LIVE;
        end
      end
      STATE_DRAIN: begin
        if ((dirty_close || pop_limit) && !fill_high && egress_ready && !open_pending) begin
          state_next = STATE_CLOSE;
        end
      end
      default: begin
        if (close_reopen) begin
          state_next = STATE_DRAIN;
        end else if (close_go) begin
          state_next = STATE_LIVE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_LIVE;
    end else begin
      state <= state_next;
    end
  end

  // dirty count
  always_comb begin
    dirty_count_next = dirty_count;
    if (first_go) begin
      dirty_count_next = dirty_count + 1'b1;
    end else if (drain_go) begin
      dirty_count_next = dirty_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty_count <= '0;
    end else begin
      dirty_count <= dirty_count_next;
    end
  end

  // episode registers
  assign last_sequence_next = update_go ? update_sequence : last_sequence;

  always_ff @(posedge clk) begin
    if (rst) begin
      anything_conflated <= 1'b0;
      pop_count <= '0;
      pop_limit <= 1'b0;
      open_pending <= 1'b0;
    end else if (in_live) begin
      anything_conflated <= 1'b0;
      pop_count <= '0;
      pop_limit <= 1'b0;
      open_pending <= 1'b0;
    end else begin
      if (update_go) begin
        anything_conflated <= 1'b1;
      end
      if (drain_go) begin
        pop_count <= pop_count + 1'b1;
      end
      if (drain_go && pop_count == 32'(POP_LIMIT - 1)) begin
        pop_limit <= 1'b1;
      end
      if (in_conflate && state_next == STATE_DRAIN) begin
        open_pending <= 1'b1;
      end else if (open_go) begin
        open_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_go && !anything_conflated) begin
      first_sequence <= update_sequence;
    end
    if (update_go) begin
      last_sequence <= update_sequence;
    end
    if (in_conflate && state_next == STATE_DRAIN) begin
      open_last <= last_sequence_next;
      open_count <= dirty_count_next;
    end
    if (close_go) begin
      close_first <= first_sequence;
      close_last <= last_sequence;
      close_count <= pop_count;
    end
  end

  // live register
  always_ff @(posedge clk) begin
    if (rst) begin
      live_valid <= 1'b0;
      live_hold <= '0;
    end else begin
      live_valid <= live_go;
      if (close_go) begin
        live_hold <= LIVE_HOLD;
      end else if (live_hold_valid) begin
        live_hold <= live_hold - 2'd1;
      end
    end
  end

  assign live_hold_valid = live_hold != '0;

  always_ff @(posedge clk) begin
    if (head_valid && in_live) begin
      live_data <= head_data;
    end
  end

  // fence tokens
  // The payloads stay in their own registers while the token travels. The
  // opening one is written at DRAIN entry and the closing one at issue,
  // because the next episode may start before the closing token arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_stage_valid <= '0;
    end else begin
      fence_stage_valid <= {fence_stage_valid[FENCE_STAGES-2:0], fence_go};
    end
  end

  always_ff @(posedge clk) begin
    fence_stage_close <= {fence_stage_close[FENCE_STAGES-2:0], close_go};
  end

  always_comb begin
    fence_data = '0;
    if (fence_stage_close[FENCE_STAGES-1]) begin
      fence_data[KIND_LSB +: KIND_WIDTH] = KIND_CLOSE_FENCE;
      fence_data[FENCE_FIRST_LSB +: SEQUENCE_WIDTH] = close_first;
      fence_data[FENCE_LAST_LSB +: SEQUENCE_WIDTH] = close_last;
      fence_data[FENCE_COUNT_LSB +: FENCE_COUNT_WIDTH] = close_count;
    end else begin
      fence_data[KIND_LSB +: KIND_WIDTH] = KIND_OPEN_FENCE;
      fence_data[FENCE_FIRST_LSB +: SEQUENCE_WIDTH] = first_sequence;
      fence_data[FENCE_LAST_LSB +: SEQUENCE_WIDTH] = open_last;
      fence_data[FENCE_COUNT_LSB +: FENCE_COUNT_WIDTH] = 32'(open_count);
    end
  end

  assign fence_valid = fence_stage_valid[FENCE_STAGES-1];

  // rules, from the end of the first reset on
  // The flag starts at 0 by its declaration and not by a reset, so that a
  // random start of the registers cannot fire a rule before any reset.
  logic reset_seen = 1'b0;

  assign operations = {live_go, update_go, drain_go, fence_go};

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst === 1'b0) begin
      one_op: assert ((operations & (operations - 4'd1)) == '0);
      push_or_pop: assert (!(push_valid && pop));
      issue_room: assert (!egress_issue || egress_room);
      drain_apart: assert (!(drain_go && last_drain_valid && last_drain_bank == drain_bank));
      dirty_bound: assert (dirty_count <= COUNT_WIDTH'(FIFO_DEPTH));
    end
  end

endmodule
