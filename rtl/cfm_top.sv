module cfm_top
  import cfm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [15:0]  dma_fill_level,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int SLOT_WIDTH = INSTRUMENT_WIDTH - BANK_BITS;

  logic core_clock;
  logic apb_clock;
  logic core_rst;
  logic apb_rst;

  logic                    wr_valid;
  logic [RECORD_WIDTH-1:0] wr_data;
  logic                    buffer_ready;
  logic [7:0]              occupancy;
  logic                    head_valid;
  logic [RECORD_WIDTH-1:0] head_data;
  logic                    head_pop;

  logic [NUM_BANKS-1:0]         request_valid;
  logic [1:0]                   request_op;
  logic [ENTRIES-1:0]           request_entry;
  logic [NUM_BANKS-1:0]         update_load;
  logic [RECORD_WIDTH-1:0]      update_data;
  logic [SLOT_WIDTH-1:0]        drain_slot;
  logic [OFFSET_WIDTH-1:0]      drain_request_offset;
  logic [NUM_BANKS*ENTRIES-1:0] retire;

  logic [NUM_BANKS-1:0]              drain_valid;
  logic [NUM_BANKS*RECORD_WIDTH-1:0] drain_data;
  logic [NUM_BANKS*OFFSET_WIDTH-1:0] drain_offset;

  logic                   push_valid;
  logic [FIFO_WIDTH-1:0]  push_data;
  logic                   pop;
  logic                   fifo_head_valid;
  logic [FIFO_WIDTH-1:0]  fifo_head_data;
  logic [COUNT_WIDTH-1:0] fifo_count;

  logic                    live_valid;
  logic [RECORD_WIDTH-1:0] live_data;
  logic                    fence_valid;
  logic [RECORD_WIDTH-1:0] fence_data;
  logic                    egress_issue;
  logic                    egress_room;
  logic                    egress_ready;
  logic [FILL_WIDTH-1:0]   fill_level;

  logic [1:0]             state;
  logic [COUNT_WIDTH-1:0] dirty_count;
  logic                   count_update;
  logic                   count_drop;
  logic                   count_live;
  logic                   count_conflated;
  logic                   count_episode;
  snapshot_t              core_snapshot;
  settings_t              core_settings;

  settings_t apb_settings;
  logic      apb_settings_send;
  logic      apb_core_up;
  logic      apb_snapshot_request;
  logic      apb_snapshot_done;
  snapshot_t apb_snapshot;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  cfm_clock_reset u_clock_reset (
    .core_clk  (core_clk),
    .apb_clk   (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .core_rst_n(core_rst_n),
    .apb_rst_n (apb_rst_n),
    .core_clock(core_clock),
    .apb_clock (apb_clock),
    .core_rst  (core_rst),
    .apb_rst   (apb_rst)
  );

  // west edge
  cfm_ingress u_ingress (
    .clk          (core_clock),
    .rst          (core_rst),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .buffer_ready (buffer_ready),
    .count_update (count_update),
    .count_drop   (count_drop)
  );

  cfm_elastic_buffer u_elastic_buffer (
    .clk         (core_clock),
    .rst         (core_rst),
    .test_hold   (scan_mode),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .buffer_ready(buffer_ready),
    .occupancy   (occupancy),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  // central band
  cfm_dispatch #(
    .NUM_BANKS(NUM_BANKS)
  ) u_dispatch (
    .clk            (core_clock),
    .rst            (core_rst),
    .settings       (core_settings),
    .fill_level     (fill_level),
    .occupancy      (occupancy),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .request_valid  (request_valid),
    .request_op     (request_op),
    .request_entry  (request_entry),
    .update_load    (update_load),
    .update_data    (update_data),
    .drain_slot     (drain_slot),
    .drain_offset   (drain_request_offset),
    .retire         (retire),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .pop            (pop),
    .fifo_head_valid(fifo_head_valid),
    .fifo_head_data (fifo_head_data),
    .live_valid     (live_valid),
    .live_data      (live_data),
    .fence_valid    (fence_valid),
    .fence_data     (fence_data),
    .egress_issue   (egress_issue),
    .egress_room    (egress_room),
    .egress_ready   (egress_ready),
    .state          (state),
    .dirty_count    (dirty_count)
  );

  // slot banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    cfm_slot_bank #(
      .NUM_BANKS(NUM_BANKS)
    ) u_bank (
      .clk                 (core_clock),
      .rst                 (core_rst),
      .scan_en             (scan_en),
      .test_hold           (scan_mode),
      .request_valid       (request_valid[bank]),
      .request_op          (request_op),
      .request_entry       (request_entry),
      .update_load         (update_load[bank]),
      .update_data         (update_data),
      .drain_slot          (drain_slot),
      .drain_request_offset(drain_request_offset),
      .retire              (retire[bank*ENTRIES +: ENTRIES]),
      .drain_valid         (drain_valid[bank]),
      .drain_data          (drain_data[bank*RECORD_WIDTH +: RECORD_WIDTH]),
      .drain_offset        (drain_offset[bank*OFFSET_WIDTH +: OFFSET_WIDTH])
    );
  end

  // east side
  cfm_dirty_fifo u_dirty_fifo (
    .clk       (core_clock),
    .rst       (core_rst),
    .test_hold (scan_mode),
    .push_valid(push_valid),
    .push_data (push_data),
    .pop       (pop),
    .head_valid(fifo_head_valid),
    .head_data (fifo_head_data),
    .count     (fifo_count)
  );

  cfm_splice #(
    .NUM_BANKS(NUM_BANKS)
  ) u_splice (
    .clk            (core_clock),
    .rst            (core_rst),
    .dma_fill_level (dma_fill_level),
    .fill_level     (fill_level),
    .live_valid     (live_valid),
    .live_data      (live_data),
    .fence_valid    (fence_valid),
    .fence_data     (fence_data),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_offset   (drain_offset),
    .egress_issue   (egress_issue),
    .egress_room    (egress_room),
    .egress_ready   (egress_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .count_live     (count_live),
    .count_conflated(count_conflated),
    .count_episode  (count_episode)
  );

  // registers and crossing
  cfm_counters u_counters (
    .clk            (core_clock),
    .rst            (core_rst),
    .count_update   (count_update),
    .count_drop     (count_drop),
    .count_live     (count_live),
    .count_conflated(count_conflated),
    .count_episode  (count_episode),
    .state          (state),
    .dirty_count    (dirty_count),
    .snapshot       (core_snapshot)
  );

  cfm_cdc u_cdc (
    .core_clock          (core_clock),
    .core_rst            (core_rst),
    .apb_clock           (apb_clock),
    .apb_rst             (apb_rst),
    .apb_settings        (apb_settings),
    .apb_settings_send   (apb_settings_send),
    .apb_core_up         (apb_core_up),
    .apb_snapshot_request(apb_snapshot_request),
    .apb_snapshot_done   (apb_snapshot_done),
    .apb_snapshot        (apb_snapshot),
    .core_settings       (core_settings),
    .core_snapshot       (core_snapshot)
  );

  cfm_apb_regs u_apb_regs (
    .clk             (apb_clock),
    .rst             (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .settings        (apb_settings),
    .settings_send   (apb_settings_send),
    .core_up         (apb_core_up),
    .snapshot_request(apb_snapshot_request),
    .snapshot_done   (apb_snapshot_done),
    .snapshot        (apb_snapshot)
  );

  // rules, from the end of the first reset on
  // The flag starts at 0 by its declaration and not by a reset, so that a
  // random start of the registers cannot fire the rule before any reset.
  logic core_reset_seen = 1'b0;

  always @(posedge core_clock) begin
    if (core_rst === 1'b1) begin
      core_reset_seen <= 1'b1;
    end
    if (core_reset_seen && core_rst === 1'b0) begin
      dirty_agrees: assert (fifo_count == dirty_count);
    end
  end

endmodule
