// ============================================================================
// svc_atomic.sv : atomic operation and result register
// ============================================================================

module svc_atomic
  import svc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // row register
  input  logic               row_valid,
  input  logic               row_port,
  input  logic               row_late,
  input  logic [3:0]         row_opcode,
  input  logic [6:0]         row_sm,
  input  logic [5:0]         row_warp,
  input  logic [6:0]         row_id,
  input  logic [INDEX_W-1:0] row_index,
  input  logic [TAG_W-1:0]   row_tag,
  input  logic [VALUE_W-1:0] row_operand,
  input  logic [VALUE_W-1:0] row_expected,
  input  logic [ROW_W-1:0]   row_data,
  input  logic               row_follows,

  // queue state seen by this op
  input  logic               wake_full,
  input  logic               wt_full,
  input  logic               wt_coalesce_ok,
  input  logic               wt_index_held,

  // result register
  output logic               result_valid,
  output logic               result_port,
  output logic               result_late,
  output logic [3:0]         result_opcode,
  output logic [6:0]         result_sm,
  output logic [5:0]         result_warp,
  output logic [6:0]         result_id,
  output logic [1:0]         result_status,
  output logic [VALUE_W-1:0] result_response,
  output logic [INDEX_W-1:0] result_index,
  output logic [TAG_W-1:0]   result_tag,
  output logic [VALUE_W-1:0] result_value,
  output logic [SMS-1:0]     result_waiters,
  output logic [ROW_W-1:0]   result_row,
  output logic               result_write,
  output logic               result_wake,
  output logic               result_wt_new,
  output logic               result_wt_coalesce
);

  // ==========================================================================
  // Current row
  // ==========================================================================

  logic [31:0]        result_tagword;
  logic               result_clear;

  logic [ROW_W-1:0]   current;
  logic [31:0]        tagword;
  logic [VALUE_W-1:0] old;
  logic [SMS-1:0]     waiters;
  logic               hit;
  logic               occupied;
  logic               has_waiters;

  // The op one ahead sits in the result register. Its row always holds the
  // entry after that op, written or not, so it is taken whenever the index
  // matched one stage earlier.
  assign current     = row_follows ? result_row : row_data;
  assign tagword     = current[31:0];
  assign old         = current[63:32];
  assign waiters     = current[191:64];
  assign has_waiters = |waiters;
  assign hit         = tagword[0] & (tagword[29:1] == row_tag);
  assign occupied    = tagword[0] & has_waiters;

  // ==========================================================================
  // Opcode decode
  // ==========================================================================

  logic is_install;
  logic is_wait_eq;
  logic is_wait_ne;
  logic is_acquire;

  assign is_install = (row_opcode == OP_INSTALL);
  assign is_wait_eq = (row_opcode == OP_WAIT_EQ);
  assign is_wait_ne = (row_opcode == OP_WAIT_NE);
  assign is_acquire = (row_opcode == OP_ACQUIRE);

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  logic [VALUE_W-1:0] sum;
  logic               equal_operand;
  logic               equal_expected;
  logic               below;

  assign sum            = old + row_operand;
  assign equal_operand  = (old == row_operand);
  assign equal_expected = (old == row_expected);
  assign below          = (old < row_operand);

  // New value and whether it differs from the old one. The change is found
  // from the operands rather than by comparing the sum, to keep the adder
  // off the busy decision.
  logic [VALUE_W-1:0] candidate;
  logic               changes;

  always_comb begin
    candidate = row_operand;
    changes   = 1'b0;
    case (row_opcode)
      OP_STORE,
      OP_EXCH,
      OP_INSTALL: begin
        changes = ~equal_operand;
      end
      OP_ADD: begin
        candidate = sum;
        changes   = |row_operand;
      end
      OP_AND: begin
        candidate = old & row_operand;
        changes   = |(old & ~row_operand);
      end
      OP_OR: begin
        candidate = old | row_operand;
        changes   = |(~old & row_operand);
      end
      OP_MAX: begin
        changes = below;
      end
      OP_MIN: begin
        changes = ~below & ~equal_operand;
      end
      OP_CAS: begin
        changes = equal_expected & ~equal_operand;
      end
      // Its operand is all ones and its expected value 0 (row stage), so
      // it is an ADD unless it sleeps.
      OP_ACQUIRE: begin
        candidate = sum;
        changes   = |row_operand & ~equal_expected;
      end
      default: begin
        changes = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic sleeps;
  logic need_wake;
  logic need_wt;
  logic need_new_wt;
  logic hit_busy;
  logic claimable;
  logic replace;
  logic performs;
  logic modifies;
  logic waits;
  logic wakes;
  logic writes_through;
  logic wt_new;
  logic wt_coalesce;

  assign sleeps      = (is_wait_eq & ~equal_expected) | ((is_wait_ne | is_acquire) & equal_expected);
  assign need_wake   = changes & has_waiters;
  assign need_wt     = changes | is_install;
  assign need_new_wt = need_wt & ~wt_coalesce_ok;
  assign hit_busy    = (need_wake & wake_full) | (need_new_wt & wt_full);

  assign claimable = is_install & ~hit & ~occupied;
  assign replace   = claimable & ~wt_index_held & ~wt_full;

  assign performs       = hit & ~hit_busy;
  assign modifies       = performs & changes;
  assign waits          = performs & sleeps;
  assign wakes          = performs & need_wake;
  assign writes_through = (performs & need_wt) | replace;
  assign wt_coalesce    = performs & need_wt & wt_coalesce_ok;
  assign wt_new         = writes_through & ~wt_coalesce;

  logic [1:0] status;

  always_comb begin
    if (hit) begin
      if (hit_busy) begin
        status = ST_BUSY;
      end else if (sleeps) begin
        status = ST_WAITING;
      end else begin
        status = ST_DONE;
      end
    end else if (claimable) begin
      status = replace ? ST_DONE : ST_BUSY;
    end else begin
      status = ST_NOT_RESIDENT;
    end
  end

  // ==========================================================================
  // Row after the op
  // ==========================================================================

  logic [SMS-1:0]     sm_bit;
  logic [31:0]        next_tagword;
  logic [VALUE_W-1:0] next_value;
  logic [SMS-1:0]     next_waiters;

  assign sm_bit       = {{(SMS-1){1'b0}}, 1'b1} << row_sm;
  assign next_tagword = replace ? {2'b00, row_tag, 1'b1} : tagword;
  assign next_value   = (modifies | replace) ? candidate : old;
  assign next_waiters = waits ? (waiters | sm_bit) : waiters;

  // ==========================================================================
  // Result register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid       <= 1'b0;
      result_write       <= 1'b0;
      result_wake        <= 1'b0;
      result_wt_new      <= 1'b0;
      result_wt_coalesce <= 1'b0;
    end else begin
      result_valid       <= row_valid;
      result_write       <= row_valid & (modifies | waits | replace);
      result_wake        <= row_valid & wakes;
      result_wt_new      <= row_valid & wt_new;
      result_wt_coalesce <= row_valid & wt_coalesce;
    end
  end

  // Only a valid op loads the data fields. The response, queue entries,
  // sweep write and both bypasses read them only with result_valid or with
  // the flags that it qualifies.
  logic result_clk;

  svc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // The waiters field keeps the bitmap before a wake clears it, because the
  // wake word carries that bitmap. The cleared row is formed at the output.
  always_ff @(posedge result_clk) begin
    result_port     <= row_port;
    result_late     <= row_late;
    result_opcode   <= row_opcode;
    result_sm       <= row_sm;
    result_warp     <= row_warp;
    result_id       <= row_id;
    result_status   <= status;
    result_response <= performs ? old : '0;
    result_index    <= row_index;
    result_tag      <= row_tag;
    result_tagword  <= next_tagword;
    result_value    <= next_value;
    result_waiters  <= next_waiters;
    result_clear    <= wakes | replace;
  end

  assign result_row = {result_waiters & ~{SMS{result_clear}}, result_value, result_tagword};

endmodule
