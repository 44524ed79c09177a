module cfm_top (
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

  // stand-in whose stream ready is a register that no reset reaches, so a
  // four-state run must report it unknown
  logic ready_held;

  always_ff @(posedge core_clk) begin
    ready_held <= ready_held;
  end

  assign s_axis_tready = ready_held;
  assign scan_out = '0;
  assign m_axis_tdata = '0;
  assign m_axis_tuser = '0;
  assign m_axis_tvalid = 1'b0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;

endmodule
