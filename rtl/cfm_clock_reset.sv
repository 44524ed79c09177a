module cfm_clock_reset (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic apb_rst_n,
  output logic core_clock,
  output logic apb_clock,
  output logic core_rst,
  output logic apb_rst
);

  logic core_rst_n_synced;
  logic apb_rst_n_synced;
  logic core_rst_pipe;
  logic apb_rst_pipe;

  // scan clock muxes
  cfm_clock_mux u_core_clock_mux (
    .clk_func   (core_clk),
    .clk_scan   (scan_clk),
    .select_scan(scan_mode),
    .clk_out    (core_clock)
  );

  cfm_clock_mux u_apb_clock_mux (
    .clk_func   (apb_clk),
    .clk_scan   (scan_clk),
    .select_scan(scan_mode),
    .clk_out    (apb_clock)
  );

  // reset synchronizers
  // The raw pin is the data input of the first stage and nothing else, so
  // the synchronizer's own reset is tied off.
  cfm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(core_clock),
    .rst(1'b0),
    .d  (core_rst_n),
    .q  (core_rst_n_synced)
  );

  cfm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_apb_reset_sync (
    .clk(apb_clock),
    .rst(1'b0),
    .d  (apb_rst_n),
    .q  (apb_rst_n_synced)
  );

  // reset pipeline
  always_ff @(posedge core_clock) begin
    core_rst_pipe <= ~core_rst_n_synced;
  end

  always_ff @(posedge apb_clock) begin
    apb_rst_pipe <= ~apb_rst_n_synced;
  end

  // The force sits behind the pipeline flops, which shift scan data like
  // any other flop, so that no reset reaches the logic during shift.
  assign core_rst = core_rst_pipe & ~scan_mode;
  assign apb_rst = apb_rst_pipe & ~scan_mode;

endmodule
