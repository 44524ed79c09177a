module cfm_slot_bank
  import cfm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int SLOT_WIDTH = INSTRUMENT_WIDTH - BANK_BITS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    test_hold,
  input  logic                    request_valid,
  input  logic [1:0]              request_op,
  input  logic [ENTRIES-1:0]      request_entry,
  input  logic                    update_load,
  input  logic [RECORD_WIDTH-1:0] update_data,
  input  logic [SLOT_WIDTH-1:0]   drain_slot,
  input  logic [OFFSET_WIDTH-1:0] drain_request_offset,
  output logic [ENTRIES-1:0]      retire,
  output logic                    drain_valid,
  output logic [RECORD_WIDTH-1:0] drain_data,
  output logic [OFFSET_WIDTH-1:0] drain_offset
);

  localparam int ROWS = 16 / (2 * NUM_BANKS);
  localparam int ADDRESS_WIDTH = 8;
  localparam int HALF_WIDTH = RECORD_WIDTH / 2;

  logic gclk;
  logic busy;

  // request register
  logic                    held_valid;
  logic [RECORD_WIDTH-1:0] held_update;
  logic [SLOT_WIDTH-1:0]   held_drain_slot;
  logic [OFFSET_WIDTH-1:0] held_drain_offset;
  logic [SLOT_WIDTH-1:0]   held_update_slot;
  logic [ENTRIES-1:0]      held_select;

  logic held_first;
  logic held_rmw;
  logic held_fold;
  logic held_drain;

  // entry states, one flag each, none set when free
  logic [ENTRIES-1:0] need_read;
  logic [ENTRIES-1:0] reading;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] urgent;
  logic [ENTRIES-1:0] written;

  logic [SLOT_WIDTH-1:0]   entry_slot [ENTRIES];
  logic [RECORD_WIDTH-1:0] entry_value [ENTRIES];
  logic [ENTRIES-1:0]      older [ENTRIES];

  logic [ENTRIES-1:0] need_read_next;
  logic [ENTRIES-1:0] reading_next;
  logic [ENTRIES-1:0] pending_next;
  logic [ENTRIES-1:0] urgent_next;
  logic [ENTRIES-1:0] written_next;
  logic [ENTRIES-1:0] older_next [ENTRIES];
  logic [ENTRIES-1:0] plan;
  logic [ENTRIES-1:0] plan_next;

  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] fold;
  logic [ENTRIES-1:0] refold;
  logic [ENTRIES-1:0] to_back;
  logic [ENTRIES-1:0] claim_urgent;
  logic [ENTRIES-1:0] claim_ordinary;
  logic [ENTRIES-1:0] oldest_urgent;
  logic [ENTRIES-1:0] oldest_ordinary;
  logic [ENTRIES-1:0] grant_write;
  logic [ENTRIES-1:0] grant_read;
  logic               read_now;

  // port
  logic                    port_enable;
  logic                    port_read;
  logic                    port_write;
  logic [SLOT_WIDTH-1:0]   port_slot;
  logic [RECORD_WIDTH-1:0] port_wdata;

  // read return
  logic                    read_valid;
  logic                    read_drain;
  logic [RECORD_WIDTH-1:0] read_data;
  logic [RECORD_WIDTH-1:0] row_data [ROWS];

  // merge
  logic [RECORD_WIDTH-1:0] fold_base;
  logic [RECORD_WIDTH-1:0] fold_value;
  logic [RECORD_WIDTH-1:0] return_base;
  logic [RECORD_WIDTH-1:0] return_value;

  logic                    drain_hold_valid;
  logic [RECORD_WIDTH-1:0] drain_hold_data;
  logic [OFFSET_WIDTH-1:0] drain_hold_offset;

  // The request register runs on the free clock, so the first request after
  // an idle stretch opens the gate for the entries behind it. Each operation
  // has its own flag, which keeps the drain flag that steers the SRAM pins
  // off the net of the entry enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_first <= 1'b0;
      held_rmw <= 1'b0;
      held_fold <= 1'b0;
      held_drain <= 1'b0;
    end else begin
      held_first <= request_valid && request_op == OP_FIRST;
      held_rmw <= request_valid && request_op == OP_RMW;
      held_fold <= request_valid && request_op == OP_FOLD;
      held_drain <= request_valid && request_op == OP_DRAIN;
    end
  end

  always_ff @(posedge clk) begin
    held_select <= request_entry;
    if (update_load) begin
      held_update <= update_data;
    end
    if (request_valid && request_op == OP_DRAIN) begin
      held_drain_slot <= drain_slot;
      held_drain_offset <= drain_request_offset;
    end
  end

  assign held_update_slot = held_update[INSTRUMENT_LSB + BANK_BITS +: SLOT_WIDTH];
  assign held_valid = held_first | held_rmw | held_fold | held_drain;

  assign load = held_select & {ENTRIES{held_first | held_rmw}};
  assign fold = held_select & {ENTRIES{held_fold}};

  // bank clock gate
  assign busy = read_valid | drain_hold_valid | (|(need_read | reading | pending | written));

  cfm_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (rst | held_valid | busy),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // port arbitration
  // A drain reads in its request cycle. Writes of entries that have read the
  // slot come next and are never held more than two cycles, which keeps
  // every read within four cycles of its write. The rest share the port in
  // order of allocation. The choice among entries is made a cycle ahead from
  // the next states and held in plan, so the SRAM pins are driven from
  // registers through a select only.
  assign grant_write = held_drain ? '0 : plan & pending;
  assign grant_read = held_drain ? '0 : plan & need_read;
  assign read_now = held_rmw & ~held_drain & ~|plan;

  // The port is busy whenever anything wants it, which keeps the enable off
  // the plan.
  assign port_enable = held_drain | held_rmw | (|pending) | (|need_read);
  assign port_write = |grant_write;
  assign port_read = held_drain | (|grant_read) | read_now;

  always_comb begin
    port_slot = '0;
    port_wdata = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (plan[entry]) begin
        port_slot = port_slot | entry_slot[entry];
        port_wdata = port_wdata | entry_value[entry];
      end
    end
    if (held_drain) begin
      port_slot = held_drain_slot;
    end else if (!(|plan)) begin
      port_slot = held_update_slot;
    end
  end

  // slot memories
  logic [ROWS-1:0] row_enable;

  if (ROWS == 1) begin : g_enable_one
    assign row_enable = port_enable;
  end else begin : g_enable_two
    assign row_enable[0] = port_enable & ~port_slot[SLOT_WIDTH-1];
    assign row_enable[1] = port_enable & port_slot[SLOT_WIDTH-1];
  end

  cfm_sram_256x128 u_sram_lo (
    .clk      (clk),
    .test_hold(test_hold),
    .ce       (row_enable[0]),
    .we       (port_write),
    .addr     (port_slot[ADDRESS_WIDTH-1:0]),
    .wdata    (port_wdata[HALF_WIDTH-1:0]),
    .rdata    (row_data[0][HALF_WIDTH-1:0])
  );

  cfm_sram_256x128 u_sram_hi (
    .clk      (clk),
    .test_hold(test_hold),
    .ce       (row_enable[0]),
    .we       (port_write),
    .addr     (port_slot[ADDRESS_WIDTH-1:0]),
    .wdata    (port_wdata[RECORD_WIDTH-1:HALF_WIDTH]),
    .rdata    (row_data[0][RECORD_WIDTH-1:HALF_WIDTH])
  );

  // the second row of a four-bank build
  for (genvar row = 1; row < ROWS; row++) begin : g_row
    cfm_sram_256x128 u_sram_lo (
      .clk      (clk),
      .test_hold(test_hold),
      .ce       (row_enable[row]),
      .we       (port_write),
      .addr     (port_slot[ADDRESS_WIDTH-1:0]),
      .wdata    (port_wdata[HALF_WIDTH-1:0]),
      .rdata    (row_data[row][HALF_WIDTH-1:0])
    );

    cfm_sram_256x128 u_sram_hi (
      .clk      (clk),
      .test_hold(test_hold),
      .ce       (row_enable[row]),
      .we       (port_write),
      .addr     (port_slot[ADDRESS_WIDTH-1:0]),
      .wdata    (port_wdata[RECORD_WIDTH-1:HALF_WIDTH]),
      .rdata    (row_data[row][RECORD_WIDTH-1:HALF_WIDTH])
    );
  end

  // read return
  if (ROWS == 1) begin : g_read_one
    assign read_data = row_data[0];
  end else begin : g_read_two
    logic read_row;

    always_ff @(posedge gclk) begin
      if (port_read) begin
        read_row <= port_slot[SLOT_WIDTH-1];
      end
    end

    assign read_data = read_row ? row_data[1] : row_data[0];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (port_read) begin
      read_drain <= held_drain;
    end
  end

  // merge
  // The returning entry and a fold that reaches it in the same cycle are
  // merged with the read data in one step, so the SRAM output passes one
  // compare and one select.
  always_comb begin
    fold_base = '0;
    return_base = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (held_select[entry]) begin
        fold_base = fold_base | entry_value[entry];
      end
      if (reading[entry]) begin
        return_base = return_base | entry_value[entry];
      end
    end
  end

  assign fold_value = merge(fold_base, held_update);
  assign return_value = merge_pair(read_data, return_base, held_update, |(fold & reading));

  // entry states
  assign need_read_next = (need_read & ~grant_read) | (load & {ENTRIES{held_rmw & ~read_now}});
  assign reading_next = grant_read | (load & {ENTRIES{read_now}});
  assign pending_next = reading | (load & {ENTRIES{held_first}}) | (pending & ~(grant_write & ~fold)) | (written & fold);
  assign urgent_next = reading | (urgent & pending & ~grant_write);
  assign written_next = pending & grant_write & ~fold;

  // Entries are served in the order in which they last joined the queue: a
  // new operation, a read return, or a fold that makes a written entry pending
  // again. An entry that is folded in every cycle would otherwise stay the
  // oldest and keep the port from the others. A read return and the request
  // can join in one cycle, and the read return goes first.
  assign refold = fold & (written | (pending & grant_write));
  assign to_back = load | refold;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reading[entry]) begin
        older_next[entry] = to_back;
      end else if (to_back[entry]) begin
        older_next[entry] = '0;
      end else begin
        older_next[entry] = older[entry] | to_back | reading;
      end
    end
  end

  // entries that claim the port in the next cycle
  assign claim_urgent = pending_next & urgent_next;
  assign claim_ordinary = need_read_next | (pending_next & ~urgent_next);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_urgent[entry] = claim_urgent[entry];
      oldest_ordinary[entry] = claim_ordinary[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (older_next[other][entry]) begin
          oldest_urgent[entry] = oldest_urgent[entry] & ~claim_urgent[other];
          oldest_ordinary[entry] = oldest_ordinary[entry] & ~claim_ordinary[other];
        end
      end
    end
  end

  assign plan_next = (|claim_urgent) ? oldest_urgent : oldest_ordinary;

  always_ff @(posedge gclk) begin
    if (rst) begin
      need_read <= '0;
      reading <= '0;
      pending <= '0;
      urgent <= '0;
      written <= '0;
      plan <= '0;
    end else begin
      need_read <= need_read_next;
      reading <= reading_next;
      pending <= pending_next;
      urgent <= urgent_next;
      written <= written_next;
      plan <= plan_next;
    end
  end

  assign retire = written;

  // entry values and allocation order
  always_ff @(posedge gclk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (load[entry]) begin
        entry_value[entry] <= held_update;
        entry_slot[entry] <= held_update_slot;
      end else if (reading[entry]) begin
        entry_value[entry] <= return_value;
      end else if (fold[entry]) begin
        entry_value[entry] <= fold_value;
      end
    end
  end

  // older[a][b] is set while entry a is ahead of entry b
  always_ff @(posedge gclk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      older[entry] <= older_next[entry];
    end
  end

  // drain output
  // No drain reaches this bank in two cycles in a row, so the held offset is
  // still that of the record read in the cycle before.
  always_ff @(posedge gclk) begin
    if (rst) begin
      drain_hold_valid <= 1'b0;
    end else begin
      drain_hold_valid <= read_valid & read_drain;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid && read_drain) begin
      drain_hold_data <= {read_data[RECORD_WIDTH-1:KIND_WIDTH], KIND_CONFLATED};
      drain_hold_offset <= held_drain_offset;
    end
  end

  assign drain_valid = drain_hold_valid;
  assign drain_data = drain_hold_data;
  assign drain_offset = drain_hold_offset;

  // rules, from the end of the first reset on
  // The flag starts at 0 by its declaration and not by a reset, so that a
  // random start of the registers cannot fire a rule before any reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst === 1'b0) begin
      one_state: assert (((need_read & reading) | (need_read & pending) | (need_read & written) | (reading & pending) | (reading & written) | (pending & written)) == '0);
      load_into_free: assert ((load & (need_read | reading | pending | written)) == '0);
      fold_into_busy: assert ((fold & ~(need_read | reading | pending | written)) == '0);
      one_plan: assert ((plan & (plan - 1'b1)) == '0);
      enable_used: assert (port_enable == (port_read | port_write));
      drain_apart: assert (!(held_drain && read_valid && read_drain));
    end
  end

  // A slot read at cycle r returns at r + 1 and is written back by r + 4, so
  // an urgent write never waits a third cycle.
  always @(posedge clk) begin
    if (reset_seen && rst === 1'b0) begin
      read_to_write: assert ((pending & urgent & $past(pending & urgent) & $past(pending & urgent, 2) & ~grant_write) == '0);
    end
  end

endmodule
