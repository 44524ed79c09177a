module cfm_merge_buffer
  import cfm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int SLOT_WIDTH = INSTRUMENT_WIDTH - BANK_BITS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [INSTRUMENT_WIDTH-1:0]  update_instrument,
  input  logic [INSTRUMENT_WIDTH-1:0]  drain_instrument,
  input  logic [NUM_BANKS*ENTRIES-1:0] retire,
  output logic                         update_match,
  output logic [ENTRIES-1:0]           update_match_entry,
  output logic                         update_free,
  output logic [ENTRIES-1:0]           update_free_entry,
  output logic                         update_dirty,
  output logic                         drain_blocked,
  output logic                         busy,
  input  logic                         allocate,
  input  logic                         fold,
  input  logic [ENTRIES-1:0]           command_entry,
  input  logic                         dirty_set,
  input  logic                         dirty_clear
);

  localparam int INSTRUMENTS = 1 << INSTRUMENT_WIDTH;

  logic [ENTRIES-1:0]    tag_valid [NUM_BANKS];
  logic [SLOT_WIDTH-1:0] tag_slot [NUM_BANKS][ENTRIES];
  logic [ENTRIES-1:0]    folded [NUM_BANKS];
  logic [ENTRIES-1:0]    present [NUM_BANKS];
  logic [ENTRIES-1:0]    retiring [NUM_BANKS];

  logic [BANK_BITS-1:0]  update_bank;
  logic [SLOT_WIDTH-1:0] update_slot;
  logic [BANK_BITS-1:0]  drain_bank;
  logic [SLOT_WIDTH-1:0] drain_slot;
  logic [ENTRIES-1:0]    update_hit;
  logic [ENTRIES-1:0]    drain_hit;

  logic [INSTRUMENTS-1:0] dirty;
  logic                        set_valid;
  logic [INSTRUMENT_WIDTH-1:0] set_instrument;
  logic                        clear_valid;
  logic [INSTRUMENT_WIDTH-1:0] clear_instrument;

  assign update_bank = update_instrument[BANK_BITS-1:0];
  assign update_slot = update_instrument[INSTRUMENT_WIDTH-1:BANK_BITS];
  assign drain_bank = drain_instrument[BANK_BITS-1:0];
  assign drain_slot = drain_instrument[INSTRUMENT_WIDTH-1:BANK_BITS];

  // An entry whose retire flag is up stops matching and counts as free,
  // unless a fold was sent to it in the cycle before. That fold reaches the
  // bank together with the flag and makes one more write, so the tag stays.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      retiring[bank] = retire[bank*ENTRIES +: ENTRIES] & ~folded[bank];
      present[bank] = tag_valid[bank] & ~retiring[bank];
    end
  end

  // lookups
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      update_hit[entry] = present[update_bank][entry] && tag_slot[update_bank][entry] == update_slot;
      drain_hit[entry] = present[drain_bank][entry] && tag_slot[drain_bank][entry] == drain_slot;
    end
  end

  // the lowest free entry, one-hot
  always_comb begin
    update_free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!present[update_bank][entry]) begin
        update_free_entry = '0;
        update_free_entry[entry] = 1'b1;
      end
    end
  end

  assign update_match_entry = update_hit;
  assign update_match = |update_hit;
  assign update_free = ~&present[update_bank];
  assign drain_blocked = |drain_hit;
  // A set or clear is applied one edge after the decision, which keeps the
  // decision off the enables of the 2,048 flags. The lookup sees it at once
  // through the compares below. Set and clear never come in one cycle.
  always_comb begin
    if (set_valid && set_instrument == update_instrument) begin
      update_dirty = 1'b1;
    end else if (clear_valid && clear_instrument == update_instrument) begin
      update_dirty = 1'b0;
    end else begin
      update_dirty = dirty[update_instrument];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      busy = busy | (|tag_valid[bank]);
    end
  end

  // tag table
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        tag_valid[bank] <= '0;
        folded[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          logic selected;

          selected = update_bank == BANK_BITS'(bank) && command_entry[entry];
          if (allocate && selected) begin
            tag_valid[bank][entry] <= 1'b1;
          end else if (retiring[bank][entry]) begin
            tag_valid[bank][entry] <= 1'b0;
          end
          folded[bank][entry] <= fold && selected;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && update_bank == BANK_BITS'(bank) && command_entry[entry]) begin
          tag_slot[bank][entry] <= update_slot;
        end
      end
    end
  end

  // dirty map
  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      set_valid <= dirty_set;
      clear_valid <= dirty_clear;
    end
  end

  always_ff @(posedge clk) begin
    set_instrument <= update_instrument;
    clear_instrument <= drain_instrument;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty <= '0;
    end else begin
      if (set_valid) begin
        dirty[set_instrument] <= 1'b1;
      end
      if (clear_valid) begin
        dirty[clear_instrument] <= 1'b0;
      end
    end
  end

  // rules, from the end of the first reset on
  // The flag starts at 0 by its declaration and not by a reset, so that a
  // random start of the registers cannot fire a rule before any reset.
  logic reset_seen = 1'b0;

  // the head compare is unknown until the first update, so only a known miss fails
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst === 1'b0) begin
      allocate_free: assert (!allocate || (command_entry != '0 && (command_entry & (command_entry - 1'b1)) == '0 && (present[update_bank] & command_entry) == '0));
      fold_present: assert (!fold || (update_hit != '0 && command_entry == update_hit));
      match_dirty: assert (update_match !== 1'b1 || update_dirty !== 1'b0);
      set_or_clear: assert (!(dirty_set && dirty_clear));
      one_match: assert (((update_hit & (update_hit - 1'b1)) != '0) !== 1'b1);
    end
  end

endmodule
