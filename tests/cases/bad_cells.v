module cfm_top(core_clk, s_axis_tvalid, m_axis_tvalid);
  input core_clk;
  input s_axis_tvalid;
  output m_axis_tvalid;
  wire _000001_;
  NAND2xp5_ASAP7_75t_L _000101_ (.A(s_axis_tvalid), .B(s_axis_tvalid), .Y(_000001_));
  fakeregfile_128x64 \u_elastic_buffer.g_lane[0].u_regfile.u_macro  (.rclk(core_clk), .wclk(core_clk));
  DFFHQNx1_ASAP7_75t_L \g_bank[0].u_bank.drain_hold_data[0]$_DFFE_PP_  (.CLK(core_clk), .D(_000001_), .QN(m_axis_tvalid));
endmodule
