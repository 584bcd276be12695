// ============================================================================
// svc_bank_input.sv : request select and bank input register
// ============================================================================

module svc_bank_input
  import svc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // request buses
  input  logic             req0_sel,
  input  logic             req0_late,
  input  logic [REQ_W-1:0] req0_word,
  input  logic             req1_sel,
  input  logic             req1_late,
  input  logic [REQ_W-1:0] req1_word,

  // bank input register
  output logic             in_valid,
  output logic             in_port,
  output logic             in_late,
  output logic [REQ_W-1:0] in_word
);

  logic selected;
  logic word_clk;

  assign selected = req0_sel | req1_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= selected;
    end
  end

  // Request of this bank only
  svc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (selected),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    in_port <= req1_sel;
    in_late <= req0_sel ? req0_late : req1_late;
    in_word <= req0_sel ? req0_word : req1_word;
  end

endmodule
