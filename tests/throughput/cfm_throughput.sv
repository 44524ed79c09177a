`timescale 1ns/1ps
module cfm_throughput;
  import cfm_pkg::*;

  localparam realtime CORE_HALF = 0.4705ns;
  localparam realtime APB_HALF = 5ns;
  localparam int READY_TIMEOUT = 2000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  dma_fill_level = 16'hffff;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #APB_HALF apb_clk = ~apb_clk;

  cfm_top dut (.*);

  longint cycles = 1000000;
  int     seed = 1;
  longint offered = 0;
  longint accepted = 0;
  longint stalls = 0;
  longint egress_beats = 0;
  longint sequence_number = 1;
  int     occupancy_peak = 0;
  logic   measuring = 1'b0;

  function automatic logic [255:0] next_update();
    logic [255:0] record;
    for (int i = 0; i < 8; i++) begin
      record[i*32 +: 32] = $urandom;
    end
    record[KIND_LSB +: KIND_WIDTH] = KIND_UPDATE;
    record[INSTRUMENT_LSB +: INSTRUMENT_WIDTH] = INSTRUMENT_WIDTH'($urandom_range(2047));
    record[SEQUENCE_LSB +: SEQUENCE_WIDTH] = SEQUENCE_WIDTH'(sequence_number);
    sequence_number++;
    return record;
  endfunction

  // counting at the rising edge
  always @(posedge core_clk) begin
    if (measuring) begin
      offered++;
      if (s_axis_tvalid && s_axis_tready) begin
        accepted++;
      end else begin
        stalls++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        egress_beats++;
      end
      // the buffer occupancy is read from inside and used for the report only
      if (int'(dut.u_elastic_buffer.occupancy) > occupancy_peak) begin
        occupancy_peak = int'(dut.u_elastic_buffer.occupancy);
      end
    end
  end

  // one new update in every cycle, held until it is taken
  always @(negedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      s_axis_tdata <= next_update();
    end
  end

  initial begin
    real rate;
    int waited;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets, longer than their minimum lengths
    repeat (100) @(posedge core_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // offer from the first cycle after reset, with the fill level above the
    // high watermark, so the block enters CONFLATE and stays there
    s_axis_tdata = next_update();
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        $display("THROUGHPUT FAIL: s_axis_tready never rose after reset");
        $fatal(1);
      end
    end
    measuring = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    measuring = 1'b0;

    rate = real'(accepted) / real'(offered);
    $display("cycles %0d", offered);
    $display("updates accepted %0d, stalled cycles %0d, egress beats %0d", accepted, stalls, egress_beats);
    $display("accept_per_cycle %0.6f", rate);
    $display("max_buffer_occupancy %0d", occupancy_peak);
    if (accepted < offered) begin
      $display("THROUGHPUT FAIL: acceptance below 1.0");
      $fatal(1);
    end
    $display("THROUGHPUT PASS");
    $finish;
  end

endmodule
