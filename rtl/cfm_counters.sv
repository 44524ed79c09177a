module cfm_counters (
  input  logic               clk,
  input  logic               rst,
  input  logic               count_update,
  input  logic               count_drop,
  input  logic               count_live,
  input  logic               count_conflated,
  input  logic               count_episode,
  input  logic [1:0]         state,
  input  logic [11:0]        dirty_count,
  output cfm_pkg::snapshot_t snapshot
);

  logic [31:0] updates;
  logic [31:0] dropped;
  logic [31:0] live_out;
  logic [31:0] conflated_out;
  logic [31:0] episodes;
  logic [1:0]  state_copy;
  logic [11:0] dirty_count_copy;

  // port counters, wrapping
  always_ff @(posedge clk) begin
    if (rst) begin
      updates <= '0;
      dropped <= '0;
      live_out <= '0;
      conflated_out <= '0;
      episodes <= '0;
    end else begin
      if (count_update) begin
        updates <= updates + 32'd1;
      end
      if (count_drop) begin
        dropped <= dropped + 32'd1;
      end
      if (count_live) begin
        live_out <= live_out + 32'd1;
      end
      if (count_conflated) begin
        conflated_out <= conflated_out + 32'd1;
      end
      if (count_episode) begin
        episodes <= episodes + 32'd1;
      end
    end
  end

  // status copies
  // They keep the path from dispatch to the snapshot register short, and a
  // value one cycle old is still inside the access that reads it.
  always_ff @(posedge clk) begin
    state_copy <= state;
    dirty_count_copy <= dirty_count;
  end

  assign snapshot.updates = updates;
  assign snapshot.dropped = dropped;
  assign snapshot.live_out = live_out;
  assign snapshot.conflated_out = conflated_out;
  assign snapshot.episodes = episodes;
  assign snapshot.state = state_copy;
  assign snapshot.dirty_count = dirty_count_copy;

endmodule
