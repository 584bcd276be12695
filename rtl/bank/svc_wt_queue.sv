// ============================================================================
// svc_wt_queue.sv : coalescing write-through queue of one bank
// ============================================================================

module svc_wt_queue
  import svc_pkg::*;
#(
  parameter int DEPTH   = 4,
  parameter int TRANSIT = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [BANK_W-1:0]  bank_id,
  input  logic               coalesce_enable,

  // index of the op in the read stage
  input  logic [INDEX_W-1:0] probe_index,

  // view of the op in the atomic stage
  input  logic               probe_follows,
  output logic               full,
  output logic               coalesce_ok,
  output logic               index_held,

  // enqueue from the result register
  input  logic               enq_new,
  input  logic               enq_coalesce,
  input  logic [INDEX_W-1:0] enq_index,
  input  logic [TAG_W-1:0]   enq_tag,
  input  logic [3:0]         enq_opcode,
  input  logic [VALUE_W-1:0] enq_value,

  // write-through port
  input  logic               grant,
  input  logic               ack,
  output logic               push,
  output logic               valid,
  output logic [WT_USED-1:0] word
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ==========================================================================
  // Port inputs
  // ==========================================================================

  logic grant_q;
  logic ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      grant_q <= grant;
      ack_q   <= ack;
    end
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [DEPTH-1:0]   head;
  logic [DEPTH-1:0]   tail;
  logic [COUNT_W-1:0] count;
  logic [DEPTH-1:0]   occupied;
  logic [INDEX_W-1:0] entry_index [DEPTH];
  logic [TAG_W-1:0]   entry_tag   [DEPTH];
  logic [3:0]         entry_op    [DEPTH];
  logic [VALUE_W-1:0] entry_value [DEPTH];

  logic [DEPTH-1:0]   pop_mask;
  logic [DEPTH-1:0]   alloc_mask;
  logic [DEPTH-1:0]   occupied_next;
  logic [INDEX_W-1:0] index_next [DEPTH];

  assign pop_mask      = head & {DEPTH{grant_q}};
  assign alloc_mask    = tail & {DEPTH{enq_new}};
  assign occupied_next = (occupied & ~pop_mask) | alloc_mask;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      index_next[i] = alloc_mask[i] ? enq_index : entry_index[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head     <= DEPTH'(1);
      tail     <= DEPTH'(1);
      count    <= '0;
      occupied <= '0;
    end else begin
      if (grant_q) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (enq_new) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count    <= count + COUNT_W'(enq_new) - COUNT_W'(grant_q);
      occupied <= occupied_next;
    end
  end

  // ==========================================================================
  // Indices in transit
  // ==========================================================================

  // Every popped index stays here until the port reports it gone, in order.
  logic [TRANSIT-1:0] transit_head;
  logic [TRANSIT-1:0] transit_tail;
  logic [TRANSIT-1:0] transit_occupied;
  logic [INDEX_W-1:0] transit_index [TRANSIT];

  logic [TRANSIT-1:0] transit_pop_mask;
  logic [TRANSIT-1:0] transit_push_mask;
  logic [TRANSIT-1:0] transit_occupied_next;
  logic [INDEX_W-1:0] transit_index_next [TRANSIT];
  logic [INDEX_W-1:0] head_index;

  always_comb begin
    head_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_index = head_index | (entry_index[i] & {INDEX_W{head[i]}});
    end
  end

  assign transit_pop_mask      = transit_head & {TRANSIT{ack_q}};
  assign transit_push_mask     = transit_tail & {TRANSIT{grant_q}};
  assign transit_occupied_next = (transit_occupied & ~transit_pop_mask) | transit_push_mask;

  always_comb begin
    for (int j = 0; j < TRANSIT; j++) begin
      transit_index_next[j] = transit_push_mask[j] ? head_index : transit_index[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transit_head     <= TRANSIT'(1);
      transit_tail     <= TRANSIT'(1);
      transit_occupied <= '0;
    end else begin
      if (ack_q) begin
        transit_head <= {transit_head[TRANSIT-2:0], transit_head[TRANSIT-1]};
      end
      if (grant_q) begin
        transit_tail <= {transit_tail[TRANSIT-2:0], transit_tail[TRANSIT-1]};
      end
      transit_occupied <= transit_occupied_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TRANSIT; j++) begin
      transit_index[j] <= transit_index_next[j];
    end
  end

  // ==========================================================================
  // Index matches, one stage ahead
  // ==========================================================================

  // The op in the read stage is compared against the state that the queue
  // and the transit list will hold when it reaches the atomic stage.
  logic [DEPTH-1:0]   queued_match;
  logic [TRANSIT-1:0] transit_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_match  <= '0;
      transit_match <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queued_match[i] <= occupied_next[i] & (index_next[i] == probe_index);
      end
      for (int j = 0; j < TRANSIT; j++) begin
        transit_match[j] <= transit_occupied_next[j] & (transit_index_next[j] == probe_index);
      end
    end
  end

  // ==========================================================================
  // Atomic stage view
  // ==========================================================================

  // The op enqueues one cycle after the op ahead of it. It sees that op's
  // pending entry, and neither the head popped this cycle nor an index whose
  // departure is acknowledged this cycle.
  logic [DEPTH-1:0] live_match;
  logic [DEPTH-1:0] younger_match;
  logic [DEPTH-1:0] tail_passed [DEPTH];
  logic             follows_new;
  logic [DEPTH-1:0] target;
  logic [DEPTH-1:0] target_q;

  assign live_match  = queued_match & ~pop_mask;
  assign follows_new = probe_follows & enq_new;

  // Younger entries lie between an entry and the tail.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tail_passed[i]   = '0;
      younger_match[i] = 1'b0;
      for (int d = 1; d < DEPTH; d++) begin
        tail_passed[i][d] = tail_passed[i][d-1] | tail[(i + d) % DEPTH];
        younger_match[i]  = younger_match[i] | (live_match[(i + d) % DEPTH] & ~tail_passed[i][d]);
      end
    end
  end

  // Only the youngest entry of the index takes a merge: the one that the op
  // ahead is allocating, else the youngest queued one.
  assign target = follows_new ? tail : (live_match & ~younger_match);
  assign coalesce_ok = coalesce_enable & ((|live_match) | follows_new);

  assign index_held = (|queued_match)
                    | (probe_follows & (enq_new | enq_coalesce))
                    | (|(transit_match & ~transit_pop_mask));

  assign full = ((count == COUNT_W'(DEPTH))     & (enq_new == grant_q))
              | ((count == COUNT_W'(DEPTH - 1)) & enq_new & ~grant_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      target_q <= '0;
    end else begin
      target_q <= target;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // A coalescing op writes its one target entry. Older entries of the index,
  // queued while coalescing was off, keep their values and their order.
  logic [DEPTH-1:0] write_mask;

  assign write_mask = alloc_mask | (target_q & {DEPTH{enq_coalesce}});

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
    logic [3:0]         op;
    logic [VALUE_W-1:0] value;

    svc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_mask[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index <= enq_index;
      tag   <= enq_tag;
      op    <= enq_opcode;
      value <= enq_value;
    end

    assign entry_index[i] = index;
    assign entry_tag[i]   = tag;
    assign entry_op[i]    = op;
    assign entry_value[i] = value;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [TAG_W-1:0]   head_tag;
  logic [3:0]         head_op;
  logic [VALUE_W-1:0] head_value;
  logic               head_updated;
  logic [3:0]         out_op;
  logic [VALUE_W-1:0] out_value;
  logic [ADDR_W-1:0]  out_addr;

  always_comb begin
    head_tag   = '0;
    head_op    = '0;
    head_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_tag   = head_tag   | (entry_tag[i]   & {TAG_W{head[i]}});
      head_op    = head_op    | (entry_op[i]    & {4{head[i]}});
      head_value = head_value | (entry_value[i] & {VALUE_W{head[i]}});
    end
  end

  // An op coalescing into the head as it leaves goes out with it.
  assign head_updated = enq_coalesce & (|(target_q & head));
  assign out_op       = head_updated ? enq_opcode : head_op;
  assign out_value    = head_updated ? enq_value  : head_value;
  assign out_addr     = row_addr(head_tag, head_index, bank_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      push  <= 1'b0;
      valid <= 1'b0;
    end else begin
      push  <= enq_new;
      valid <= grant_q;
    end
  end

  always_ff @(posedge clk) begin
    word <= {out_op, out_addr, out_value} & {WT_USED{grant_q}};
  end

endmodule
