module cfm_ingress
  import cfm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [RECORD_WIDTH-1:0] s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  output logic                    wr_valid,
  output logic [RECORD_WIDTH-1:0] wr_data,
  input  logic                    buffer_ready,
  output logic                    count_update,
  output logic                    count_drop
);

  logic                    port_valid;
  logic [RECORD_WIDTH-1:0] port_data;
  logic                    port_update;

  // west port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      s_axis_tready <= buffer_ready;
      port_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // the data register loads every cycle, so the port sees no enable mux
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
  end

  // kind check
  assign port_update = port_data[KIND_LSB +: KIND_WIDTH] == KIND_UPDATE;

  assign wr_valid = port_valid & port_update;
  assign wr_data = port_data;

  // counter pulses
  assign count_update = port_valid & port_update;
  assign count_drop = port_valid & ~port_update;

endmodule
