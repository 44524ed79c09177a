module cfm_apb_regs (
  input  logic               clk,
  input  logic               rst,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  output cfm_pkg::settings_t settings,
  output logic               settings_send,
  input  logic               core_up,
  output logic               snapshot_request,
  input  logic               snapshot_done,
  input  cfm_pkg::snapshot_t snapshot
);

  import cfm_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h43464D01;
  localparam logic [6:0] BUF_THRESHOLD_LIMIT = 7'd120;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_HIGH = 10'h001;
  localparam logic [9:0] ADDRESS_LOW = 10'h002;
  localparam logic [9:0] ADDRESS_BUF_THRESHOLD = 10'h003;
  localparam logic [9:0] ADDRESS_CLOSE_THRESHOLD = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_UPDATES = 10'h006;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h007;
  localparam logic [9:0] ADDRESS_LIVE_OUT = 10'h008;
  localparam logic [9:0] ADDRESS_CONFLATED_OUT = 10'h009;
  localparam logic [9:0] ADDRESS_EPISODES = 10'h00A;

  logic [15:0] high;
  logic [15:0] low;
  logic [6:0]  buf_threshold;
  logic [11:0] close_threshold;

  logic        ready;
  logic        error;
  logic        waiting;
  logic [31:0] read_data;

  logic [9:0]  address;
  logic        start;
  logic        is_snapshot;
  logic        is_setting;
  logic        is_known;
  logic        write_legal;
  logic        write_accepted;
  logic [31:0] register_value;
  logic [31:0] snapshot_value;
  logic [15:0] new_watermark;
  logic [6:0]  new_buf_threshold;

  // decode
  // An access starts on apb_psel alone while the slave is idle. After a
  // reset the master may already be in its access phase, and it is then
  // still answered.
  assign address = apb_paddr[11:2];
  assign start = apb_psel & ~ready & ~waiting;
  assign is_snapshot = (address >= ADDRESS_STATUS) & (address <= ADDRESS_EPISODES);
  assign is_setting = (address >= ADDRESS_HIGH) & (address <= ADDRESS_CLOSE_THRESHOLD);
  assign is_known = address <= ADDRESS_EPISODES;

  // legality of settings writes
  assign new_watermark = apb_pwdata[15:0];
  assign new_buf_threshold = apb_pwdata[6:0];

  always_comb begin
    case (address)
      ADDRESS_HIGH: write_legal = (new_watermark != 16'd0) & (new_watermark > low);
      ADDRESS_LOW: write_legal = new_watermark < high;
      ADDRESS_BUF_THRESHOLD: write_legal = (new_buf_threshold != 7'd0) & (new_buf_threshold <= BUF_THRESHOLD_LIMIT);
      ADDRESS_CLOSE_THRESHOLD: write_legal = 1'b1;
      default: write_legal = 1'b0;
    endcase
  end

  assign write_accepted = start & apb_pwrite & is_setting & write_legal;

  // read values
  always_comb begin
    case (address)
      ADDRESS_ID: register_value = ID_VALUE;
      ADDRESS_HIGH: register_value = {16'd0, high};
      ADDRESS_LOW: register_value = {16'd0, low};
      ADDRESS_BUF_THRESHOLD: register_value = {25'd0, buf_threshold};
      ADDRESS_CLOSE_THRESHOLD: register_value = {20'd0, close_threshold};
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    case (address)
      ADDRESS_UPDATES: snapshot_value = snapshot.updates;
      ADDRESS_DROPPED: snapshot_value = snapshot.dropped;
      ADDRESS_LIVE_OUT: snapshot_value = snapshot.live_out;
      ADDRESS_CONFLATED_OUT: snapshot_value = snapshot.conflated_out;
      ADDRESS_EPISODES: snapshot_value = snapshot.episodes;
      default: snapshot_value = {4'd0, snapshot.dirty_count, 14'd0, snapshot.state};
    endcase
  end

  // settings registers
  always_ff @(posedge clk) begin
    if (rst) begin
      high <= HIGH_RESET;
      low <= LOW_RESET;
      buf_threshold <= BUF_THRESHOLD_RESET;
      close_threshold <= CLOSE_THRESHOLD_RESET;
      settings_send <= 1'b0;
    end else begin
      if (write_accepted) begin
        case (address)
          ADDRESS_HIGH: high <= new_watermark;
          ADDRESS_LOW: low <= new_watermark;
          ADDRESS_BUF_THRESHOLD: buf_threshold <= new_buf_threshold;
          default: close_threshold <= apb_pwdata[11:0];
        endcase
      end
      settings_send <= write_accepted;
    end
  end

  assign settings.high = high;
  assign settings.low = low;
  assign settings.buf_threshold = buf_threshold;
  assign settings.close_threshold = close_threshold;

  // response
  // Reads of STATUS and the counters wait for a snapshot from the core, and
  // fail at once, or as soon as the core is seen to go down, while it is in
  // reset. Everything else completes without wait states. A done in the
  // cycle of the request pulse belongs to an older transfer and is ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      error <= 1'b0;
      waiting <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= 1'b0;
      if (start) begin
        if (is_snapshot & ~apb_pwrite & core_up) begin
          waiting <= 1'b1;
          snapshot_request <= 1'b1;
        end else begin
          ready <= 1'b1;
          error <= ~is_known | (apb_pwrite & ~write_accepted) | (is_snapshot & ~apb_pwrite);
        end
      end else if (waiting) begin
        if (~core_up) begin
          waiting <= 1'b0;
          ready <= 1'b1;
          error <= 1'b1;
        end else if (snapshot_done & ~snapshot_request) begin
          waiting <= 1'b0;
          ready <= 1'b1;
          error <= 1'b0;
        end
      end else if (apb_psel & apb_penable) begin
        ready <= 1'b0;
        error <= 1'b0;
      end
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (start) begin
      read_data <= (is_known & ~apb_pwrite) ? register_value : 32'd0;
    end else if (waiting & ~core_up) begin
      read_data <= 32'd0;
    end else if (waiting & snapshot_done & ~snapshot_request) begin
      read_data <= snapshot_value;
    end
  end

  // The reset reaches these outputs without a register, so that no access
  // completes in the first cycle of the reset.
  assign apb_prdata = read_data;
  assign apb_pready = ready & ~rst;
  assign apb_pslverr = error & ~rst;

endmodule
