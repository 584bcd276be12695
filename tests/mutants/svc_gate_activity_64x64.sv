// ============================================================================
// svc_gate_activity_64x64.sv : activity probes of the 64x64 array gates
// ============================================================================
// Joins the probe module and bank binds of svc_gate_activity.sv, whose own
// array binds name the 3.1 wrapper's clocks and are left out.

// Array macros, by the port and quarter that each serves
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q0_c0")) u_activity_rclk_q0_c0 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd0))), .gated_clk (rclk_c0[0]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q0_c1")) u_activity_rclk_q0_c1 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd0))), .gated_clk (rclk_c1[0]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q0_c2")) u_activity_rclk_q0_c2 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd0))), .gated_clk (rclk_c2[0]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q1_c0")) u_activity_rclk_q1_c0 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd1))), .gated_clk (rclk_c0[1]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q1_c1")) u_activity_rclk_q1_c1 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd1))), .gated_clk (rclk_c1[1]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q1_c2")) u_activity_rclk_q1_c2 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd1))), .gated_clk (rclk_c2[1]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q2_c0")) u_activity_rclk_q2_c0 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd2))), .gated_clk (rclk_c0[2]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q2_c1")) u_activity_rclk_q2_c1 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd2))), .gated_clk (rclk_c1[2]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q2_c2")) u_activity_rclk_q2_c2 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd2))), .gated_clk (rclk_c2[2]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q3_c0")) u_activity_rclk_q3_c0 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd3))), .gated_clk (rclk_c0[3]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q3_c1")) u_activity_rclk_q3_c1 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd3))), .gated_clk (rclk_c1[3]));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_q3_c2")) u_activity_rclk_q3_c2 (
  .clk (clk), .intended (scan_en | (rd_en & (rd_addr[7:6] == 2'd3))), .gated_clk (rclk_c2[3]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q0_c0")) u_activity_wclk_q0_c0 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd0))), .gated_clk (wclk_c0[0]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q0_c1")) u_activity_wclk_q0_c1 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd0))), .gated_clk (wclk_c1[0]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q0_c2")) u_activity_wclk_q0_c2 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd0))), .gated_clk (wclk_c2[0]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q1_c0")) u_activity_wclk_q1_c0 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd1))), .gated_clk (wclk_c0[1]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q1_c1")) u_activity_wclk_q1_c1 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd1))), .gated_clk (wclk_c1[1]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q1_c2")) u_activity_wclk_q1_c2 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd1))), .gated_clk (wclk_c2[1]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q2_c0")) u_activity_wclk_q2_c0 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd2))), .gated_clk (wclk_c0[2]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q2_c1")) u_activity_wclk_q2_c1 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd2))), .gated_clk (wclk_c1[2]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q2_c2")) u_activity_wclk_q2_c2 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd2))), .gated_clk (wclk_c2[2]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q3_c0")) u_activity_wclk_q3_c0 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd3))), .gated_clk (wclk_c0[3]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q3_c1")) u_activity_wclk_q3_c1 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd3))), .gated_clk (wclk_c1[3]));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_q3_c2")) u_activity_wclk_q3_c2 (
  .clk (clk), .intended (scan_en | (wr_en & (wr_addr[7:6] == 2'd3))), .gated_clk (wclk_c2[3]));

// Same-row forward register
bind svc_array svc_gate_activity_probe #(.NAME("forward")) u_activity_forward (
  .clk       (clk),
  .intended  (scan_en | (rd_en & wr_en & (rd_addr == wr_addr))),
  .gated_clk (forward_clk)
);
