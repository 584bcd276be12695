// ============================================================================
// fakeregfile_64x64.sv : simulation model of the 64x64 two-port macro
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Written by a plain process, so a testbench can also load it directly
  logic [63:0] mem [0:63];

  logic [63:0] write_word;

  // The macro does not define a read of the row that is written in the same
  // cycle. This model returns the inverse of the written bits then, in
  // two-state and four-state simulation alike, so a wrapper that uses such a
  // result fails. The clocks can be gated apart, so each port notes the time
  // and row of its last edge, and whichever edge of a time step comes second
  // forms the clash word. Each edge is stamped in the order the simulator
  // runs them, which is why the stamps use blocking assignments.
  realtime     read_time  = -1.0;
  realtime     write_time = -1.0;
  logic [5:0]  read_row;
  logic [5:0]  write_row;
  logic [63:0] write_bits;
  logic [63:0] write_mask;

  // Output state, updated like a register
  logic [63:0] read_word;
  realtime     read_stamp  = -1.0;
  logic [63:0] clash_word;
  realtime     clash_stamp = -2.0;

  // ==========================================================================
  // Write port
  // ==========================================================================

  assign write_word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge wclk) begin
    if (wen_in) begin
      write_time  = $realtime;
      write_row   = waddr_in;
      write_bits  = wdata_in;
      write_mask  = wmask_in;
      mem[waddr_in] <= write_word;

      // Read of this row earlier in the time step
      if (read_time == $realtime && read_row == waddr_in) begin
        clash_word  <= (mem[waddr_in] & ~wmask_in) | (~wdata_in & wmask_in);
        clash_stamp <= $realtime;
      end
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // The output holds between reads.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_row  = raddr_in;
      read_stamp <= $realtime;

      // Write of this row earlier in the time step
      if (write_time == $realtime && write_row == raddr_in) begin
        read_word <= (mem[raddr_in] & ~write_mask) | (~write_bits & write_mask);
      end else begin
        read_word <= mem[raddr_in];
      end
    end
  end

  assign rdata_out = (clash_stamp == read_stamp) ? clash_word : read_word;

endmodule
