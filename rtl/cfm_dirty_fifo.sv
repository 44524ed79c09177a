module cfm_dirty_fifo
  import cfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_hold,
  input  logic                   push_valid,
  input  logic [FIFO_WIDTH-1:0]  push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [FIFO_WIDTH-1:0]  head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int PREFETCH = 3;

  logic                    stage_valid;
  logic [FIFO_WIDTH-1:0]   stage_data;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic                     read_pending;
  logic [FIFO_WIDTH-1:0]    read_data;

  logic [PREFETCH-1:0]   prefetch_valid;
  logic [FIFO_WIDTH-1:0] prefetch_data [PREFETCH];
  logic [1:0]            prefetch_used;

  logic direct;
  logic memory_write;
  logic refill;
  logic append;
  logic [FIFO_WIDTH-1:0] append_data;

  logic [PREFETCH-1:0]   kept_valid;
  logic [FIFO_WIDTH-1:0] kept_data [PREFETCH];
  logic [PREFETCH-1:0]   append_place;

  // push staging
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      stage_data <= push_data;
    end
  end

  // port use
  // The staged entry skips the macro when everything older already sits in
  // the prefetch registers. Refill reads use the port only in cycles without
  // a staged write and count the read in flight against the free places.
  assign prefetch_used = 2'(prefetch_valid[0]) + 2'(prefetch_valid[1]) + 2'(prefetch_valid[2]);
  assign direct = stage_valid & (stored == '0) & ~read_pending & ~prefetch_valid[PREFETCH-1];
  assign memory_write = stage_valid & ~direct;
  assign refill = ~stage_valid & (stored != '0) & ((prefetch_used + 2'(read_pending)) < 2'(PREFETCH));

  cfm_sram_2048x39 u_sram (
    .clk      (clk),
    .test_hold(test_hold),
    .ce       (memory_write | refill),
    .we       (memory_write),
    .addr     (memory_write ? write_pointer : read_pointer),
    .wdata    (stage_data),
    .rdata    (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (memory_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (memory_write) begin
        stored <= stored + 1'b1;
      end else if (refill) begin
        stored <= stored - 1'b1;
      end
      read_pending <= refill;
    end
  end

  // prefetch queue
  assign append = read_pending | direct;
  assign append_data = read_pending ? read_data : stage_data;

  always_comb begin
    for (int place = 0; place < PREFETCH - 1; place++) begin
      kept_valid[place] = pop ? prefetch_valid[place+1] : prefetch_valid[place];
      kept_data[place] = pop ? prefetch_data[place+1] : prefetch_data[place];
    end
    kept_valid[PREFETCH-1] = prefetch_valid[PREFETCH-1] & ~pop;
    kept_data[PREFETCH-1] = prefetch_data[PREFETCH-1];
  end

  // the first free place after the pop takes the arrival
  assign append_place = {PREFETCH{append}} & ~kept_valid & {kept_valid[PREFETCH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= '0;
    end else begin
      prefetch_valid <= kept_valid | append_place;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PREFETCH; place++) begin
      if (append_place[place]) begin
        prefetch_data[place] <= append_data;
      end else begin
        prefetch_data[place] <= kept_data[place];
      end
    end
  end

  assign head_valid = prefetch_valid[0];
  assign head_data = prefetch_data[0];

  // entries pushed and not popped
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push_valid) begin
      count <= count + 1'b1;
    end else if (pop) begin
      count <= count - 1'b1;
    end
  end

  // rules, from the end of the first reset on
  // The flag starts at 0 by its declaration and not by a reset, so that a
  // random start of the registers cannot fire a rule before any reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst === 1'b0) begin
      push_or_pop: assert (!(push_valid && pop));
      pop_needs_head: assert (!pop || head_valid);
      no_overflow: assert (!push_valid || count < COUNT_WIDTH'(FIFO_DEPTH));
      prefetch_room: assert (!append || !kept_valid[PREFETCH-1]);
    end
  end

endmodule
