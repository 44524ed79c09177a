module cfm_elastic_buffer
  import cfm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_hold,
  input  logic                    wr_valid,
  input  logic [RECORD_WIDTH-1:0] wr_data,
  output logic                    buffer_ready,
  output logic [7:0]              occupancy,
  output logic                    head_valid,
  output logic [RECORD_WIDTH-1:0] head_data,
  input  logic                    head_pop
);

  localparam int DEPTH = 128;
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 64;

  // A ready computed at edge t admits a beat that is written at edge t + 3,
  // behind the two beats already in flight, so three writes can follow the
  // occupancy seen here. Pops are left out to keep head_pop off this path.
  localparam logic [7:0] READY_LIMIT = 8'(DEPTH - 3);

  logic [7:0]              write_pointer;
  logic [7:0]              read_pointer;
  logic                    read_valid;
  logic [RECORD_WIDTH-1:0] read_data;
  logic                    unread;
  logic                    load_head;
  logic                    read_enable;
  logic [7:0]              occupancy_up;
  logic [7:0]              occupancy_down;
  logic [7:0]              occupancy_next;
  logic                    room;

  // register file lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cfm_regfile_128x64 u_regfile (
      .wclk     (clk),
      .rclk     (clk),
      .test_hold(test_hold),
      .wen      (wr_valid),
      .waddr    (write_pointer[6:0]),
      .wdata    (wr_data[lane*LANE_WIDTH +: LANE_WIDTH]),
      .ren      (read_enable),
      .raddr    (read_pointer[6:0]),
      .rdata    (read_data[lane*LANE_WIDTH +: LANE_WIDTH])
    );
  end

  // read side
  // The register file output holds its word until the next read, so it serves
  // as the prefetch stage behind the head. head_pop arrives late and passes
  // two gates to the read enable and one to the head load.
  assign unread = write_pointer != read_pointer;
  assign load_head = ~head_valid | head_pop;
  assign read_enable = unread & (~read_valid | load_head);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (read_enable) begin
        read_valid <= 1'b1;
      end else if (load_head) begin
        read_valid <= 1'b0;
      end
      if (load_head) begin
        head_valid <= read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data <= read_data;
    end
  end

  // occupancy
  assign occupancy_up = occupancy + 8'd1;
  assign occupancy_down = occupancy - 8'd1;

  always_comb begin
    case ({wr_valid, head_pop})
      2'b10: occupancy_next = occupancy_up;
      2'b01: occupancy_next = occupancy_down;
      default: occupancy_next = occupancy;
    endcase
  end

  assign room = wr_valid ? (occupancy < READY_LIMIT) : (occupancy <= READY_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      buffer_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      buffer_ready <= room;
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
      no_overflow: assert (!(wr_valid && !head_pop && occupancy == 8'(DEPTH)));
      pop_needs_head: assert (!head_pop || head_valid);
    end
  end

endmodule
