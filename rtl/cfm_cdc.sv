module cfm_cdc (
  input  logic               core_clock,
  input  logic               core_rst,
  input  logic               apb_clock,
  input  logic               apb_rst,
  input  cfm_pkg::settings_t apb_settings,
  input  logic               apb_settings_send,
  output logic               apb_core_up,
  input  logic               apb_snapshot_request,
  output logic               apb_snapshot_done,
  output cfm_pkg::snapshot_t apb_snapshot,
  output cfm_pkg::settings_t core_settings,
  input  cfm_pkg::snapshot_t core_snapshot
);

  import cfm_pkg::*;

  // apb side
  settings_t settings;
  logic      settings_request;
  logic      settings_pending;
  logic      settings_acknowledge_synced;
  logic      settings_start;
  logic      core_up_seen;
  logic      core_up_rise;
  logic      snapshot_request;
  logic      snapshot_wanted;
  logic      snapshot_acknowledge_synced;
  logic      snapshot_start;
  logic      snapshot_capture;

  // core side
  logic      settings_request_synced;
  logic      settings_acknowledge;
  logic      settings_capture;
  logic      snapshot_request_synced;
  logic      snapshot_acknowledge;
  logic      snapshot_load;
  snapshot_t snapshot;
  logic      core_up;

  // synchronizers
  cfm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_settings_request_sync (
    .clk(core_clock),
    .rst(core_rst),
    .d  (settings_request),
    .q  (settings_request_synced)
  );

  cfm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_settings_acknowledge_sync (
    .clk(apb_clock),
    .rst(apb_rst),
    .d  (settings_acknowledge),
    .q  (settings_acknowledge_synced)
  );

  cfm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_snapshot_request_sync (
    .clk(core_clock),
    .rst(core_rst),
    .d  (snapshot_request),
    .q  (snapshot_request_synced)
  );

  cfm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_snapshot_acknowledge_sync (
    .clk(apb_clock),
    .rst(apb_rst),
    .d  (snapshot_acknowledge),
    .q  (snapshot_acknowledge_synced)
  );

  // This one keeps running through an APB reset, so that the register file
  // knows whether the core is up in the first cycle after that reset.
  cfm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_core_up_sync (
    .clk(apb_clock),
    .rst(1'b0),
    .d  (core_up),
    .q  (apb_core_up)
  );

  // settings request, apb side
  // A rise of core_up is also seen after every APB reset, because
  // core_up_seen resets to 0, so one rule resends after either reset.
  assign core_up_rise = apb_core_up & ~core_up_seen;
  assign settings_start = settings_pending & ~settings_request & ~settings_acknowledge_synced;

  always_ff @(posedge apb_clock) begin
    if (apb_rst) begin
      core_up_seen <= 1'b0;
      settings_pending <= 1'b0;
      settings_request <= 1'b0;
    end else begin
      core_up_seen <= apb_core_up;
      if (apb_settings_send | core_up_rise) begin
        settings_pending <= 1'b1;
      end else if (settings_start) begin
        settings_pending <= 1'b0;
      end
      if (settings_start) begin
        settings_request <= 1'b1;
      end else if (settings_acknowledge_synced) begin
        settings_request <= 1'b0;
      end
    end
  end

  // The held bus has no reset. An APB reset may cut a request that the core
  // is still synchronizing, and the core must then capture the old value,
  // not one that changes under it.
  always_ff @(posedge apb_clock) begin
    if (settings_start) begin
      settings <= apb_settings;
    end
  end

  // settings acknowledge, core side
  assign settings_capture = settings_request_synced & ~settings_acknowledge;

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      settings_acknowledge <= 1'b0;
      core_settings <= SETTINGS_RESET;
    end else begin
      settings_acknowledge <= settings_request_synced;
      if (settings_capture) begin
        core_settings <= settings;
      end
    end
  end

  // core up
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // snapshot request, apb side
  // A request that arrives while a transfer is under way may belong to a
  // newer access than that transfer, so its data is dropped without done
  // and the next transfer serves the request.
  assign snapshot_start = snapshot_wanted & ~snapshot_request & ~snapshot_acknowledge_synced;
  assign snapshot_capture = snapshot_request & snapshot_acknowledge_synced;

  always_ff @(posedge apb_clock) begin
    if (apb_rst) begin
      snapshot_wanted <= 1'b0;
      snapshot_request <= 1'b0;
      apb_snapshot_done <= 1'b0;
    end else begin
      if (apb_snapshot_request) begin
        snapshot_wanted <= 1'b1;
      end else if (snapshot_start) begin
        snapshot_wanted <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_capture) begin
        snapshot_request <= 1'b0;
      end
      apb_snapshot_done <= snapshot_capture & ~snapshot_wanted & ~apb_snapshot_request;
    end
  end

  always_ff @(posedge apb_clock) begin
    if (snapshot_capture) begin
      apb_snapshot <= snapshot;
    end
  end

  // snapshot acknowledge, core side
  assign snapshot_load = snapshot_request_synced & ~snapshot_acknowledge;

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_synced;
    end
  end

  // The held snapshot has no reset, so that a core reset cannot change it
  // while the APB side captures it.
  always_ff @(posedge core_clock) begin
    if (snapshot_load) begin
      snapshot <= core_snapshot;
    end
  end

endmodule
