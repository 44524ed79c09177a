module cfm_top(core_clk, s_axis_tvalid, m_axis_tvalid);
  input core_clk;
  input s_axis_tvalid;
  output m_axis_tvalid;
  DFFHQNx1_ASAP7_75t_L \u_ingress.port_data[0]$_DFF_P_  (.CLK(core_clk), .D(s_axis_tvalid), .QN(m_axis_tvalid));
endmodule
