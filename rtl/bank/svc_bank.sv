// ============================================================================
// svc_bank.sv : bank partition of the synchronization-variable cache
// ============================================================================

module svc_bank
  import svc_pkg::*;
#(
  parameter int WAKE_DEPTH = 8,
  parameter int WT_DEPTH   = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                ring_clk,
  input  logic                ring_rst,
  input  logic                scan_en,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out,

  // request buses
  input  logic                req0_sel,
  input  logic                req0_late,
  input  logic [REQ_W-1:0]    req0_word,
  input  logic                req1_sel,
  input  logic                req1_late,
  input  logic [REQ_W-1:0]    req1_word,
  input  logic [BANK_W-1:0]   bank_id,

  // response
  output logic                rsp_valid,
  output logic                rsp_port,
  output logic                rsp_late,
  output logic [RSP_USED-1:0] rsp_word,

  // wake
  output logic                wake_push,
  input  logic                wake_grant,
  output logic                wake_valid,
  output logic [WAKE_W-1:0]   wake_word,

  // write-through
  output logic                wt_push,
  input  logic                wt_grant,
  output logic                wt_valid,
  output logic [WT_USED-1:0]  wt_word,
  input  logic                wt_ack,

  output logic                ready_sweep,

  // register ring
  input  logic                ring_capture,
  input  logic                ring_shift,
  input  logic                ring_update,
  input  logic                ring_request,
  input  logic                ring_si,
  output logic                ring_so
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // Both resets are registered at the pin, so each reset tree starts here
  // and not at the top's leaf register on the far side of the spine.
  logic              core_rst;
  logic              ring_rst_q;
  logic [BANK_W-1:0] bank_id_q;

  always_ff @(posedge clk) begin
    core_rst  <= rst;
    bank_id_q <= bank_id;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // ==========================================================================
  // Bank input register
  // ==========================================================================

  logic             in_valid;
  logic             in_port;
  logic             in_late;
  logic [REQ_W-1:0] in_word;

  svc_bank_input u_input (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .req0_sel  (req0_sel),
    .req0_late (req0_late),
    .req0_word (req0_word),
    .req1_sel  (req1_sel),
    .req1_late (req1_late),
    .req1_word (req1_word),
    .in_valid  (in_valid),
    .in_port   (in_port),
    .in_late   (in_late),
    .in_word   (in_word)
  );

  // ==========================================================================
  // Array read and row register
  // ==========================================================================

  logic               rd_en;
  logic [INDEX_W-1:0] rd_addr;
  logic [ROW_W-1:0]   rd_data;
  logic               wr_en;
  logic [INDEX_W-1:0] wr_addr;
  logic [ROW_W-1:0]   wr_data;

  logic [INDEX_W-1:0] probe_index;
  logic               row_valid;
  logic               row_port;
  logic               row_late;
  logic [3:0]         row_opcode;
  logic [6:0]         row_sm;
  logic [5:0]         row_warp;
  logic [6:0]         row_id;
  logic [INDEX_W-1:0] row_index;
  logic [TAG_W-1:0]   row_tag;
  logic [VALUE_W-1:0] row_operand;
  logic [VALUE_W-1:0] row_expected;
  logic [ROW_W-1:0]   row_data;
  logic               row_follows;

  logic               result_valid;
  logic               result_port;
  logic               result_late;
  logic [3:0]         result_opcode;
  logic [6:0]         result_sm;
  logic [5:0]         result_warp;
  logic [6:0]         result_id;
  logic [1:0]         result_status;
  logic [VALUE_W-1:0] result_response;
  logic [INDEX_W-1:0] result_index;
  logic [TAG_W-1:0]   result_tag;
  logic [VALUE_W-1:0] result_value;
  logic [SMS-1:0]     result_waiters;
  logic [ROW_W-1:0]   result_row;
  logic               result_write;
  logic               result_wake;
  logic               result_wt_new;
  logic               result_wt_coalesce;

  svc_array u_array (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  svc_bank_pipe u_pipe (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_port      (in_port),
    .in_late      (in_late),
    .in_word      (in_word),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_row   (result_row),
    .probe_index  (probe_index),
    .row_valid    (row_valid),
    .row_port     (row_port),
    .row_late     (row_late),
    .row_opcode   (row_opcode),
    .row_sm       (row_sm),
    .row_warp     (row_warp),
    .row_id       (row_id),
    .row_index    (row_index),
    .row_tag      (row_tag),
    .row_operand  (row_operand),
    .row_expected (row_expected),
    .row_data     (row_data),
    .row_follows  (row_follows)
  );

  // ==========================================================================
  // Atomic stage and result register
  // ==========================================================================

  logic wake_full;
  logic wt_full;
  logic wt_coalesce_ok;
  logic wt_index_held;

  svc_atomic u_atomic (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .row_valid          (row_valid),
    .row_port           (row_port),
    .row_late           (row_late),
    .row_opcode         (row_opcode),
    .row_sm             (row_sm),
    .row_warp           (row_warp),
    .row_id             (row_id),
    .row_index          (row_index),
    .row_tag            (row_tag),
    .row_operand        (row_operand),
    .row_expected       (row_expected),
    .row_data           (row_data),
    .row_follows        (row_follows),
    .wake_full          (wake_full),
    .wt_full            (wt_full),
    .wt_coalesce_ok     (wt_coalesce_ok),
    .wt_index_held      (wt_index_held),
    .result_valid       (result_valid),
    .result_port        (result_port),
    .result_late        (result_late),
    .result_opcode      (result_opcode),
    .result_sm          (result_sm),
    .result_warp        (result_warp),
    .result_id          (result_id),
    .result_status      (result_status),
    .result_response    (result_response),
    .result_index       (result_index),
    .result_tag         (result_tag),
    .result_value       (result_value),
    .result_waiters     (result_waiters),
    .result_row         (result_row),
    .result_write       (result_write),
    .result_wake        (result_wake),
    .result_wt_new      (result_wt_new),
    .result_wt_coalesce (result_wt_coalesce)
  );

  svc_sweep u_sweep (
    .clk          (clk),
    .rst          (core_rst),
    .op_write     (result_write),
    .op_next_addr (row_index),
    .op_data      (result_row),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .ready_sweep  (ready_sweep)
  );

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic [RSP_USED-1:0] response;

  assign response = {result_id, result_warp, result_sm, result_opcode, result_status, result_response};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_port <= result_valid & result_port;
    rsp_late <= result_valid & result_late;
    rsp_word <= response & {RSP_USED{result_valid}};
  end

  // ==========================================================================
  // Wake queue
  // ==========================================================================

  logic [WAKE_W-1:0] wake_entry;

  assign wake_entry = {row_addr(result_tag, result_index, bank_id_q), result_value, result_waiters};

  svc_wake_queue #(
    .DEPTH (WAKE_DEPTH)
  ) u_wake (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .enq      (result_wake),
    .enq_word (wake_entry),
    .full     (wake_full),
    .grant    (wake_grant),
    .push     (wake_push),
    .valid    (wake_valid),
    .word     (wake_word)
  );

  // ==========================================================================
  // Write-through queue
  // ==========================================================================

  logic coalesce_enable;

  svc_wt_queue #(
    .DEPTH   (WT_DEPTH),
    .TRANSIT (16)
  ) u_wt (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .bank_id         (bank_id_q),
    .coalesce_enable (coalesce_enable),
    .probe_index     (probe_index),
    .probe_follows   (row_follows),
    .full            (wt_full),
    .coalesce_ok     (wt_coalesce_ok),
    .index_held      (wt_index_held),
    .enq_new         (result_wt_new),
    .enq_coalesce    (result_wt_coalesce),
    .enq_index       (result_index),
    .enq_tag         (result_tag),
    .enq_opcode      (result_opcode),
    .enq_value       (result_value),
    .grant           (wt_grant),
    .ack             (wt_ack),
    .push            (wt_push),
    .valid           (wt_valid),
    .word            (wt_word)
  );

  // ==========================================================================
  // Register ring segment
  // ==========================================================================

  logic event_performed;
  logic event_busy;
  logic event_not_resident;

  assign event_performed    = rsp_valid & ~rsp_word[RSP_STATUS_LSB + 1];
  assign event_busy         = rsp_valid & (rsp_word[RSP_STATUS_LSB +: 2] == ST_BUSY);
  assign event_not_resident = rsp_valid & (rsp_word[RSP_STATUS_LSB +: 2] == ST_NOT_RESIDENT);

  svc_bank_ring u_ring (
    .clk             (clk),
    .rst             (core_rst),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst_q),
    .scan_en         (scan_en),
    .performed       (event_performed),
    .woke            (wake_push),
    .busy            (event_busy),
    .not_resident    (event_not_resident),
    .coalesce_enable (coalesce_enable),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_request    (ring_request),
    .ring_si         (ring_si),
    .ring_so         (ring_so)
  );

endmodule
