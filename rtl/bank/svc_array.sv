// ============================================================================
// svc_array.sv : 256x192 two-port array of six 128x64 macros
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
  // Half select and same-row detect
  // ==========================================================================

  logic read_low;
  logic read_high;
  logic write_low;
  logic write_high;
  logic same_row;

  assign read_low   = rd_en & ~rd_addr[7];
  assign read_high  = rd_en &  rd_addr[7];
  assign write_low  = wr_en & ~wr_addr[7];
  assign write_high = wr_en &  wr_addr[7];
  assign same_row   = rd_en & wr_en & (rd_addr == wr_addr);

  // ==========================================================================
  // Macro clock gates
  // ==========================================================================

  // One gate per macro clock pin, because a gate cannot drive the pins of a
  // whole half. Each stands beside its macro, and the layout adds the clock
  // buffer after it.
  logic rclk_h0_c0;
  logic rclk_h0_c1;
  logic rclk_h0_c2;
  logic rclk_h1_c0;
  logic rclk_h1_c1;
  logic rclk_h1_c2;
  logic wclk_h0_c0;
  logic wclk_h0_c1;
  logic wclk_h0_c2;
  logic wclk_h1_c0;
  logic wclk_h1_c1;
  logic wclk_h1_c2;

  svc_clock_gate u_rclk_gate_h0_c0 (
    .clk       (clk),
    .enable    (read_low),
    .scan_en   (scan_en),
    .gated_clk (rclk_h0_c0)
  );

  svc_clock_gate u_rclk_gate_h0_c1 (
    .clk       (clk),
    .enable    (read_low),
    .scan_en   (scan_en),
    .gated_clk (rclk_h0_c1)
  );

  svc_clock_gate u_rclk_gate_h0_c2 (
    .clk       (clk),
    .enable    (read_low),
    .scan_en   (scan_en),
    .gated_clk (rclk_h0_c2)
  );

  svc_clock_gate u_rclk_gate_h1_c0 (
    .clk       (clk),
    .enable    (read_high),
    .scan_en   (scan_en),
    .gated_clk (rclk_h1_c0)
  );

  svc_clock_gate u_rclk_gate_h1_c1 (
    .clk       (clk),
    .enable    (read_high),
    .scan_en   (scan_en),
    .gated_clk (rclk_h1_c1)
  );

  svc_clock_gate u_rclk_gate_h1_c2 (
    .clk       (clk),
    .enable    (read_high),
    .scan_en   (scan_en),
    .gated_clk (rclk_h1_c2)
  );

  svc_clock_gate u_wclk_gate_h0_c0 (
    .clk       (clk),
    .enable    (write_low),
    .scan_en   (scan_en),
    .gated_clk (wclk_h0_c0)
  );

  svc_clock_gate u_wclk_gate_h0_c1 (
    .clk       (clk),
    .enable    (write_low),
    .scan_en   (scan_en),
    .gated_clk (wclk_h0_c1)
  );

  svc_clock_gate u_wclk_gate_h0_c2 (
    .clk       (clk),
    .enable    (write_low),
    .scan_en   (scan_en),
    .gated_clk (wclk_h0_c2)
  );

  svc_clock_gate u_wclk_gate_h1_c0 (
    .clk       (clk),
    .enable    (write_high),
    .scan_en   (scan_en),
    .gated_clk (wclk_h1_c0)
  );

  svc_clock_gate u_wclk_gate_h1_c1 (
    .clk       (clk),
    .enable    (write_high),
    .scan_en   (scan_en),
    .gated_clk (wclk_h1_c1)
  );

  svc_clock_gate u_wclk_gate_h1_c2 (
    .clk       (clk),
    .enable    (write_high),
    .scan_en   (scan_en),
    .gated_clk (wclk_h1_c2)
  );

  // ==========================================================================
  // Macros: rows 0..127 in h0, rows 128..255 in h1, 64 bits per column
  // ==========================================================================

  logic [191:0] data_low;
  logic [191:0] data_high;

  fakeregfile_128x64 u_mem_h0_c0 (
    .rclk      (rclk_h0_c0),
    .ren_in    (read_low),
    .raddr_in  (rd_addr[6:0]),
    .rdata_out (data_low[63:0]),
    .wclk      (wclk_h0_c0),
    .wen_in    (write_low),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_mem_h0_c1 (
    .rclk      (rclk_h0_c1),
    .ren_in    (read_low),
    .raddr_in  (rd_addr[6:0]),
    .rdata_out (data_low[127:64]),
    .wclk      (wclk_h0_c1),
    .wen_in    (write_low),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_mem_h0_c2 (
    .rclk      (rclk_h0_c2),
    .ren_in    (read_low),
    .raddr_in  (rd_addr[6:0]),
    .rdata_out (data_low[191:128]),
    .wclk      (wclk_h0_c2),
    .wen_in    (write_low),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_mem_h1_c0 (
    .rclk      (rclk_h1_c0),
    .ren_in    (read_high),
    .raddr_in  (rd_addr[6:0]),
    .rdata_out (data_high[63:0]),
    .wclk      (wclk_h1_c0),
    .wen_in    (write_high),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_mem_h1_c1 (
    .rclk      (rclk_h1_c1),
    .ren_in    (read_high),
    .raddr_in  (rd_addr[6:0]),
    .rdata_out (data_high[127:64]),
    .wclk      (wclk_h1_c1),
    .wen_in    (write_high),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_mem_h1_c2 (
    .rclk      (rclk_h1_c2),
    .ren_in    (read_high),
    .raddr_in  (rd_addr[6:0]),
    .rdata_out (data_high[191:128]),
    .wclk      (wclk_h1_c2),
    .wen_in    (write_high),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  // ==========================================================================
  // Read result select
  // ==========================================================================

  logic         select_forward_q;
  logic         select_low_q;
  logic         select_high_q;
  logic [191:0] forward_data_q;

  // The macro's own result is not defined when the row is written at the read
  // edge, so the write data is kept and returned instead. The selects are
  // decoded one-hot ahead of their flops to leave a single AND-OR level
  // between the macro outputs and the bank's forwarding mux.
  always_ff @(posedge clk) begin
    if (rd_en) begin
      select_forward_q <=  same_row;
      select_low_q     <= ~same_row & ~rd_addr[7];
      select_high_q    <= ~same_row &  rd_addr[7];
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

  assign rd_data = ({192{select_forward_q}} & forward_data_q)
                 | ({192{select_low_q}}     & data_low)
                 | ({192{select_high_q}}    & data_high);

endmodule
