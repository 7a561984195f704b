// One column of the return multiplexer: the select register of the column's two
// lanes and one AND-OR stage of every result bit. Synthesis keeps this module
// whole, because a flattened netlist merged the four stages of each bit into one
// OR gate at the east end, which put four wires per bit along the spine in place
// of one.
(* keep_hierarchy *)
module top_return_column
  import srhv_pkg::*;
#(
  parameter int RESULT_BITS = WINDOW_BITS + META_BITS + VERDICT_BITS,
  parameter bit FIRST       = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0]             lane_out_valid,
  input  logic [RESULT_BITS-1:0] south_result,
  input  logic [RESULT_BITS-1:0] north_result,
  input  logic [RESULT_BITS-1:0] chain_in,

  output logic [1:0]             select,
  output logic [RESULT_BITS-1:0] chain_out
);

  logic [RESULT_BITS-1:0] column_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= lane_out_valid;
    end
  end

  assign column_result = ({RESULT_BITS{select[0]}} & south_result)
                       | ({RESULT_BITS{select[1]}} & north_result);

  if (FIRST) begin : g_first
    assign chain_out = column_result;
  end else begin : g_next
    assign chain_out = chain_in | column_result;
  end

endmodule
