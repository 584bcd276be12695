// ============================================================================
// svc_bank_pipe.sv : array read and row register stages
// ============================================================================

module svc_bank_pipe
  import svc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // bank input register
  input  logic               in_valid,
  input  logic               in_port,
  input  logic               in_late,
  input  logic [REQ_W-1:0]   in_word,

  // array read port
  output logic               rd_en,
  output logic [INDEX_W-1:0] rd_addr,
  input  logic [ROW_W-1:0]   rd_data,

  // result register
  input  logic               result_valid,
  input  logic [INDEX_W-1:0] result_index,
  input  logic [ROW_W-1:0]   result_row,

  // index seen by the queue precompute
  output logic [INDEX_W-1:0] probe_index,

  // row register
  output logic               row_valid,
  output logic               row_port,
  output logic               row_late,
  output logic [3:0]         row_opcode,
  output logic [6:0]         row_sm,
  output logic [5:0]         row_warp,
  output logic [6:0]         row_id,
  output logic [INDEX_W-1:0] row_index,
  output logic [TAG_W-1:0]   row_tag,
  output logic [VALUE_W-1:0] row_operand,
  output logic [VALUE_W-1:0] row_expected,
  output logic [ROW_W-1:0]   row_data,
  output logic               row_follows
);

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic [ADDR_W-1:0] in_addr;

  assign in_addr = in_word[REQ_ADDR_LSB +: ADDR_W];
  assign rd_en   = in_valid;
  assign rd_addr = addr_index(in_addr);

  logic               read_valid;
  logic               read_port;
  logic               read_late;
  logic [3:0]         read_opcode;
  logic [6:0]         read_sm;
  logic [5:0]         read_warp;
  logic [6:0]         read_id;
  logic [INDEX_W-1:0] read_index;
  logic [TAG_W-1:0]   read_tag;
  logic [VALUE_W-1:0] read_operand;
  logic [VALUE_W-1:0] read_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  // Only a valid op loads the stage. Every reader is qualified by read_valid,
  // and the queue matches that probe_index feeds are taken only with
  // row_valid one cycle later.
  logic read_clk;

  svc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_port     <= in_port;
    read_late     <= in_late;
    read_opcode   <= in_word[REQ_OP_LSB       +: 4];
    read_sm       <= in_word[REQ_SM_LSB       +: 7];
    read_warp     <= in_word[REQ_WARP_LSB     +: 6];
    read_id       <= in_word[REQ_ID_LSB       +: 7];
    read_operand  <= in_word[REQ_OPERAND_LSB  +: VALUE_W];
    read_expected <= in_word[REQ_EXPECTED_LSB +: VALUE_W];
    read_index    <= addr_index(in_addr);
    read_tag      <= addr_tag(in_addr);
  end

  assign probe_index = read_index;

  // ==========================================================================
  // Row stage
  // ==========================================================================

  // Distance 1 is flagged here for the bypass in the next stage. Distance 2
  // takes the result register in place of the array, whose read was issued
  // before that op wrote the row. Distance 3 is the array's same-row read.
  logic follows;
  logic forward;
  logic acquire;

  assign follows = row_valid & (read_index == row_index);
  assign forward = result_valid & (read_index == result_index);

  // An ACQUIRE decrements by adding all ones and sleeps on an expected value
  // of 0, so both fields are forced here and the atomic stage reuses the
  // adder and the expected-value compare.
  assign acquire = (read_opcode == OP_ACQUIRE);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid   <= 1'b0;
      row_follows <= 1'b0;
    end else begin
      row_valid   <= read_valid;
      row_follows <= read_valid & follows;
    end
  end

  // Only a valid op loads the stage, as in the read stage
  logic row_clk;

  svc_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_port     <= read_port;
    row_late     <= read_late;
    row_opcode   <= read_opcode;
    row_sm       <= read_sm;
    row_warp     <= read_warp;
    row_id       <= read_id;
    row_index    <= read_index;
    row_tag      <= read_tag;
    row_operand  <= acquire ? '1 : read_operand;
    row_expected <= acquire ? '0 : read_expected;
    row_data     <= forward ? result_row : rd_data;
  end

endmodule
