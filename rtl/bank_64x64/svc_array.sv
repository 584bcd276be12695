// ============================================================================
// svc_array.sv : 256x192 two-port array of twelve 64x64 macros
// ============================================================================

module svc_array (
  input  logic         clk,
  // Low where the wrapper is simulated without the bank
  input  logic         scan_en = 1'b0,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [191:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [191:0] wr_data
);

  // ==========================================================================
  // Quarter select and same-row detect
  // ==========================================================================

  logic [3:0] read_quarter;
  logic [3:0] write_quarter;
  logic       same_row;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      read_quarter[quarter]  = rd_en & (rd_addr[7:6] == 2'(quarter));
      write_quarter[quarter] = wr_en & (wr_addr[7:6] == 2'(quarter));
    end
  end

  assign same_row = rd_en & wr_en & (rd_addr == wr_addr);

  // ==========================================================================
  // Macro clock gates
  // ==========================================================================

  // One gate per macro clock pin, enabled by its quarter. Each stands beside
  // its macro, and the layout adds the clock buffer after it.
  logic [3:0] rclk_c0;
  logic [3:0] rclk_c1;
  logic [3:0] rclk_c2;
  logic [3:0] wclk_c0;
  logic [3:0] wclk_c1;
  logic [3:0] wclk_c2;

  svc_clock_gate u_rclk_gate_q0_c0 (
    .clk       (clk),
    .enable    (read_quarter[0]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c0[0])
  );

  svc_clock_gate u_rclk_gate_q0_c1 (
    .clk       (clk),
    .enable    (read_quarter[0]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c1[0])
  );

  svc_clock_gate u_rclk_gate_q0_c2 (
    .clk       (clk),
    .enable    (read_quarter[0]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c2[0])
  );

  svc_clock_gate u_rclk_gate_q1_c0 (
    .clk       (clk),
    .enable    (read_quarter[1]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c0[1])
  );

  svc_clock_gate u_rclk_gate_q1_c1 (
    .clk       (clk),
    .enable    (read_quarter[1]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c1[1])
  );

  svc_clock_gate u_rclk_gate_q1_c2 (
    .clk       (clk),
    .enable    (read_quarter[1]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c2[1])
  );

  svc_clock_gate u_rclk_gate_q2_c0 (
    .clk       (clk),
    .enable    (read_quarter[2]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c0[2])
  );

  svc_clock_gate u_rclk_gate_q2_c1 (
    .clk       (clk),
    .enable    (read_quarter[2]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c1[2])
  );

  svc_clock_gate u_rclk_gate_q2_c2 (
    .clk       (clk),
    .enable    (read_quarter[2]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c2[2])
  );

  svc_clock_gate u_rclk_gate_q3_c0 (
    .clk       (clk),
    .enable    (read_quarter[3]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c0[3])
  );

  svc_clock_gate u_rclk_gate_q3_c1 (
    .clk       (clk),
    .enable    (read_quarter[3]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c1[3])
  );

  svc_clock_gate u_rclk_gate_q3_c2 (
    .clk       (clk),
    .enable    (read_quarter[3]),
    .scan_en   (scan_en),
    .gated_clk (rclk_c2[3])
  );

  svc_clock_gate u_wclk_gate_q0_c0 (
    .clk       (clk),
    .enable    (write_quarter[0]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c0[0])
  );

  svc_clock_gate u_wclk_gate_q0_c1 (
    .clk       (clk),
    .enable    (write_quarter[0]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c1[0])
  );

  svc_clock_gate u_wclk_gate_q0_c2 (
    .clk       (clk),
    .enable    (write_quarter[0]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c2[0])
  );

  svc_clock_gate u_wclk_gate_q1_c0 (
    .clk       (clk),
    .enable    (write_quarter[1]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c0[1])
  );

  svc_clock_gate u_wclk_gate_q1_c1 (
    .clk       (clk),
    .enable    (write_quarter[1]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c1[1])
  );

  svc_clock_gate u_wclk_gate_q1_c2 (
    .clk       (clk),
    .enable    (write_quarter[1]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c2[1])
  );

  svc_clock_gate u_wclk_gate_q2_c0 (
    .clk       (clk),
    .enable    (write_quarter[2]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c0[2])
  );

  svc_clock_gate u_wclk_gate_q2_c1 (
    .clk       (clk),
    .enable    (write_quarter[2]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c1[2])
  );

  svc_clock_gate u_wclk_gate_q2_c2 (
    .clk       (clk),
    .enable    (write_quarter[2]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c2[2])
  );

  svc_clock_gate u_wclk_gate_q3_c0 (
    .clk       (clk),
    .enable    (write_quarter[3]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c0[3])
  );

  svc_clock_gate u_wclk_gate_q3_c1 (
    .clk       (clk),
    .enable    (write_quarter[3]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c1[3])
  );

  svc_clock_gate u_wclk_gate_q3_c2 (
    .clk       (clk),
    .enable    (write_quarter[3]),
    .scan_en   (scan_en),
    .gated_clk (wclk_c2[3])
  );

  // ==========================================================================
  // Macros: rows 64k to 64k+63 in quarter k, 64 bits per column
  // ==========================================================================

  logic [191:0] data_q0;
  logic [191:0] data_q1;
  logic [191:0] data_q2;
  logic [191:0] data_q3;

  fakeregfile_64x64 u_mem_q0_c0 (
    .rclk      (rclk_c0[0]),
    .ren_in    (read_quarter[0]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q0[63:0]),
    .wclk      (wclk_c0[0]),
    .wen_in    (write_quarter[0]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q0_c1 (
    .rclk      (rclk_c1[0]),
    .ren_in    (read_quarter[0]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q0[127:64]),
    .wclk      (wclk_c1[0]),
    .wen_in    (write_quarter[0]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q0_c2 (
    .rclk      (rclk_c2[0]),
    .ren_in    (read_quarter[0]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q0[191:128]),
    .wclk      (wclk_c2[0]),
    .wen_in    (write_quarter[0]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q1_c0 (
    .rclk      (rclk_c0[1]),
    .ren_in    (read_quarter[1]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q1[63:0]),
    .wclk      (wclk_c0[1]),
    .wen_in    (write_quarter[1]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q1_c1 (
    .rclk      (rclk_c1[1]),
    .ren_in    (read_quarter[1]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q1[127:64]),
    .wclk      (wclk_c1[1]),
    .wen_in    (write_quarter[1]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q1_c2 (
    .rclk      (rclk_c2[1]),
    .ren_in    (read_quarter[1]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q1[191:128]),
    .wclk      (wclk_c2[1]),
    .wen_in    (write_quarter[1]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q2_c0 (
    .rclk      (rclk_c0[2]),
    .ren_in    (read_quarter[2]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q2[63:0]),
    .wclk      (wclk_c0[2]),
    .wen_in    (write_quarter[2]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q2_c1 (
    .rclk      (rclk_c1[2]),
    .ren_in    (read_quarter[2]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q2[127:64]),
    .wclk      (wclk_c1[2]),
    .wen_in    (write_quarter[2]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q2_c2 (
    .rclk      (rclk_c2[2]),
    .ren_in    (read_quarter[2]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q2[191:128]),
    .wclk      (wclk_c2[2]),
    .wen_in    (write_quarter[2]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q3_c0 (
    .rclk      (rclk_c0[3]),
    .ren_in    (read_quarter[3]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q3[63:0]),
    .wclk      (wclk_c0[3]),
    .wen_in    (write_quarter[3]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q3_c1 (
    .rclk      (rclk_c1[3]),
    .ren_in    (read_quarter[3]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q3[127:64]),
    .wclk      (wclk_c1[3]),
    .wen_in    (write_quarter[3]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_mem_q3_c2 (
    .rclk      (rclk_c2[3]),
    .ren_in    (read_quarter[3]),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (data_q3[191:128]),
    .wclk      (wclk_c2[3]),
    .wen_in    (write_quarter[3]),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  // ==========================================================================
  // Read result select
  // ==========================================================================

  logic         select_forward_q;
  logic [3:0]   select_quarter_q;
  logic [191:0] forward_data_q;

  // The macro's own result is not defined when the row is written at the read
  // edge, so the write data is kept and returned instead. The quarter selects
  // are decoded one-hot ahead of their flops, so that the first stage of the
  // depth mux is one AND-OR cell on the two macros of a pair.
  always_ff @(posedge clk) begin
    if (rd_en) begin
      select_forward_q <= same_row;
      for (int quarter = 0; quarter < 4; quarter++) begin
        select_quarter_q[quarter] <= ~same_row & (rd_addr[7:6] == 2'(quarter));
      end
    end
  end

  logic forward_clk;

  svc_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (same_row),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data_q <= wr_data;
  end

  // First stage beside each pair's read-data pins, second in the logic region
  logic [191:0] data_pair_low;
  logic [191:0] data_pair_high;

  svc_pair_mux u_pair_mux_q01_c0 (
    .select_a (select_quarter_q[0]),
    .data_a   (data_q0[63:0]),
    .select_b (select_quarter_q[1]),
    .data_b   (data_q1[63:0]),
    .data     (data_pair_low[63:0])
  );

  svc_pair_mux u_pair_mux_q23_c0 (
    .select_a (select_quarter_q[2]),
    .data_a   (data_q2[63:0]),
    .select_b (select_quarter_q[3]),
    .data_b   (data_q3[63:0]),
    .data     (data_pair_high[63:0])
  );

  svc_pair_mux u_pair_mux_q01_c1 (
    .select_a (select_quarter_q[0]),
    .data_a   (data_q0[127:64]),
    .select_b (select_quarter_q[1]),
    .data_b   (data_q1[127:64]),
    .data     (data_pair_low[127:64])
  );

  svc_pair_mux u_pair_mux_q23_c1 (
    .select_a (select_quarter_q[2]),
    .data_a   (data_q2[127:64]),
    .select_b (select_quarter_q[3]),
    .data_b   (data_q3[127:64]),
    .data     (data_pair_high[127:64])
  );

  svc_pair_mux u_pair_mux_q01_c2 (
    .select_a (select_quarter_q[0]),
    .data_a   (data_q0[191:128]),
    .select_b (select_quarter_q[1]),
    .data_b   (data_q1[191:128]),
    .data     (data_pair_low[191:128])
  );

  svc_pair_mux u_pair_mux_q23_c2 (
    .select_a (select_quarter_q[2]),
    .data_a   (data_q2[191:128]),
    .select_b (select_quarter_q[3]),
    .data_b   (data_q3[191:128]),
    .data     (data_pair_high[191:128])
  );

  assign rd_data = ({192{select_forward_q}} & forward_data_q) | data_pair_low | data_pair_high;

endmodule

// ============================================================================
// First stage of the depth mux
// ============================================================================

// Kept whole by synthesis, so that each bit is one AND-OR cell on the two
// macros of a pair and can stand in the pair's channel.
module svc_pair_mux (
  input  logic        select_a,
  input  logic [63:0] data_a,
  input  logic        select_b,
  input  logic [63:0] data_b,
  output logic [63:0] data
);

  assign data = ({64{select_a}} & data_a) | ({64{select_b}} & data_b);

endmodule
