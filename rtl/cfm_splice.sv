module cfm_splice
  import cfm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [FILL_WIDTH-1:0]               dma_fill_level,
  output logic [FILL_WIDTH-1:0]               fill_level,
  input  logic                                live_valid,
  input  logic [RECORD_WIDTH-1:0]             live_data,
  input  logic                                fence_valid,
  input  logic [RECORD_WIDTH-1:0]             fence_data,
  input  logic [NUM_BANKS-1:0]                drain_valid,
  input  logic [NUM_BANKS*RECORD_WIDTH-1:0]   drain_data,
  input  logic [NUM_BANKS*OFFSET_WIDTH-1:0]   drain_offset,
  input  logic                                egress_issue,
  output logic                                egress_room,
  output logic                                egress_ready,
  output logic [RECORD_WIDTH-1:0]             m_axis_tdata,
  output logic [USER_WIDTH-1:0]               m_axis_tuser,
  output logic                                m_axis_tvalid,
  input  logic                                m_axis_tready,
  output logic                                count_live,
  output logic                                count_conflated,
  output logic                                count_episode
);

  // At most eight beats are issued and not yet taken. The queue grows only
  // while the output and skid registers both hold a beat, so six entries do.
  localparam int BEATS = 8;
  localparam int DEPTH = BEATS - 2;
  localparam int INDEX_WIDTH = 3;
  localparam logic [INDEX_WIDTH:0] COUNT_LIMIT = 4'(BEATS);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = 3'(DEPTH - 1);

  logic [RECORD_WIDTH-1:0] bus_data;
  logic [OFFSET_WIDTH-1:0] bus_offset;
  logic                    stage_valid;
  logic [RECORD_WIDTH-1:0] stage_data;
  logic [OFFSET_WIDTH-1:0] stage_offset;

  logic                    arrival_valid;
  logic [RECORD_WIDTH-1:0] arrival_data;
  logic [OFFSET_WIDTH-1:0] arrival_offset;

  logic [RECORD_WIDTH-1:0] queue_data [DEPTH];
  logic [OFFSET_WIDTH-1:0] queue_offset [DEPTH];
  logic [INDEX_WIDTH-1:0]  write_index;
  logic [INDEX_WIDTH-1:0]  read_index;
  logic                    write_lap;
  logic                    read_lap;
  logic [RECORD_WIDTH-1:0] queue_head_data;
  logic [OFFSET_WIDTH-1:0] queue_head_offset;
  logic                    queue_empty;
  logic                    queue_full;
  logic                    enqueue;
  logic                    dequeue;

  logic                    feed_valid;
  logic [RECORD_WIDTH-1:0] feed_data;
  logic [OFFSET_WIDTH-1:0] feed_offset;

  logic                    skid_valid;
  logic [RECORD_WIDTH-1:0] skid_data;
  logic [OFFSET_WIDTH-1:0] skid_offset;
  logic                    out_valid;
  logic [RECORD_WIDTH-1:0] out_data;
  logic [OFFSET_WIDTH-1:0] out_offset;
  logic                    out_load;
  logic                    transfer;
  logic [KIND_WIDTH-1:0]   out_kind;

  logic [INDEX_WIDTH:0]    beat_count;
  logic [INDEX_WIDTH:0]    issued_count;
  logic [INDEX_WIDTH:0]    issued_less_one;
  logic [NUM_BANKS+1:0]    sources;

  // east port registers
  always_ff @(posedge clk) begin
    fill_level <= dma_fill_level;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_ready <= 1'b0;
    end else begin
      egress_ready <= m_axis_tready;
    end
  end

  // drain bus
  // Bank drain registers are not cleared between records, so each source is
  // masked with its valid before the OR.
  always_comb begin
    bus_data = fence_data & {RECORD_WIDTH{fence_valid}};
    bus_offset = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bus_data = bus_data | (drain_data[bank*RECORD_WIDTH +: RECORD_WIDTH] & {RECORD_WIDTH{drain_valid[bank]}});
      bus_offset = bus_offset | (drain_offset[bank*OFFSET_WIDTH +: OFFSET_WIDTH] & {OFFSET_WIDTH{drain_valid[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fence_valid | (|drain_valid);
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= bus_data;
    stage_offset <= bus_offset;
  end

  // arrivals
  assign arrival_valid = stage_valid | live_valid;
  assign arrival_data = stage_valid ? stage_data : live_data;
  assign arrival_offset = stage_valid ? stage_offset : '0;

  // egress queue
  assign queue_empty = (write_index == read_index) & (write_lap == read_lap);
  assign queue_full = (write_index == read_index) & (write_lap != read_lap);

  // The indices run over 0 to DEPTH - 1 only, and the selects compare
  // against each place, so no index can leave the array.
  always_comb begin
    queue_head_data = queue_data[0];
    queue_head_offset = queue_offset[0];
    for (int place = 1; place < DEPTH; place++) begin
      if (read_index == INDEX_WIDTH'(place)) begin
        queue_head_data = queue_data[place];
        queue_head_offset = queue_offset[place];
      end
    end
  end

  assign feed_valid = ~queue_empty | arrival_valid;
  assign feed_data = queue_empty ? arrival_data : queue_head_data;
  assign feed_offset = queue_empty ? arrival_offset : queue_head_offset;

  // an arrival bypasses the queue when the queue is empty and the skid can take a beat
  assign enqueue = arrival_valid & (~queue_empty | skid_valid);
  assign dequeue = ~queue_empty & ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      write_lap <= 1'b0;
      read_index <= '0;
      read_lap <= 1'b0;
    end else begin
      if (enqueue && write_index == LAST_INDEX) begin
        write_index <= '0;
        write_lap <= ~write_lap;
      end else if (enqueue) begin
        write_index <= write_index + 1'b1;
      end
      if (dequeue && read_index == LAST_INDEX) begin
        read_index <= '0;
        read_lap <= ~read_lap;
      end else if (dequeue) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // The entry at the write index is free, so it takes every arrival and is
  // kept only when the index moves.
  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++) begin
      if (arrival_valid && write_index == INDEX_WIDTH'(place)) begin
        queue_data[place] <= arrival_data;
        queue_offset[place] <= arrival_offset;
      end
    end
  end

  // output and skid registers
  // m_axis_tready only enables the output register and sets the two valid
  // bits. The feed is taken whenever the skid is empty, and the skid catches
  // the beat that arrives while the output is held.
  assign out_load = ~out_valid | m_axis_tready;
  assign transfer = out_valid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | feed_valid;
      skid_valid <= 1'b0;
    end else if (feed_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : feed_data;
      out_offset <= skid_valid ? skid_offset : feed_offset;
    end
    if (~skid_valid) begin
      skid_data <= feed_data;
      skid_offset <= feed_offset;
    end
  end

  assign out_kind = out_data[KIND_LSB +: KIND_WIDTH];

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_data;
  assign m_axis_tuser = {out_offset, 2'b00, out_kind};

  // room for issued beats
  assign issued_count = beat_count + {{INDEX_WIDTH{1'b0}}, egress_issue};
  assign issued_less_one = issued_count - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      egress_room <= 1'b0;
    end else if (transfer) begin
      beat_count <= issued_less_one;
      egress_room <= issued_less_one < COUNT_LIMIT;
    end else begin
      beat_count <= issued_count;
      egress_room <= issued_count < COUNT_LIMIT;
    end
  end

  // counter pulses, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      count_live <= 1'b0;
      count_conflated <= 1'b0;
      count_episode <= 1'b0;
    end else begin
      count_live <= transfer & (out_kind == KIND_UPDATE);
      count_conflated <= transfer & (out_kind == KIND_CONFLATED);
      count_episode <= transfer & (out_kind == KIND_CLOSE_FENCE);
    end
  end

  // rules, from the end of the first reset on
  // The flag starts at 0 by its declaration and not by a reset, so that a
  // random start of the registers cannot fire a rule before any reset.
  logic reset_seen = 1'b0;

  assign sources = {live_valid, fence_valid, drain_valid};

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst === 1'b0) begin
      one_source: assert ((sources & (sources - 1'b1)) == '0);
      live_after_bus: assert (!(live_valid && stage_valid));
      queue_bound: assert (!(enqueue && queue_full));
      index_range: assert (write_index <= LAST_INDEX && read_index <= LAST_INDEX);
      issue_with_room: assert (!egress_issue || egress_room);
      count_bound: assert (beat_count <= COUNT_LIMIT && !(transfer && beat_count == '0));
    end
  end

endmodule
