// One bank of a column's select register: the registered out_valid of the
// column's two lanes. Synthesis keeps each bank whole, so that equal banks are
// not merged into one register.
(* keep_hierarchy *)
module top_return_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] lane_out_valid,
  output logic [1:0] select
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= lane_out_valid;
    end
  end

endmodule

// One column of the return multiplexer: the select register of the column's two
// lanes and one AND-OR stage of every result bit. Synthesis keeps this module
// whole, because a flattened netlist merged the four stages of each bit into one
// OR gate at the east end, which put four wires per bit along the spine in place
// of one. The select register has one bank per group of SELECT_GROUP_BITS result
// bits, each holding the same value, so that a bank drives only its group's
// AND-OR gates and can be placed among them: one register for all 1,120 bits
// took 400 ps of buffer tree at SS (run srhv_l).
(* keep_hierarchy *)
module top_return_column
  import srhv_pkg::*;
#(
  parameter int RESULT_BITS = WINDOW_BITS + META_BITS + VERDICT_BITS,
  parameter bit FIRST       = 1'b0,
  parameter int SELECT_GROUP_BITS = 70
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

  localparam int GROUPS = (RESULT_BITS + SELECT_GROUP_BITS - 1) / SELECT_GROUP_BITS;

  logic [RESULT_BITS-1:0] column_result;
  logic [GROUPS-1:0][1:0] bank_select;

  for (genvar group = 0; group < GROUPS; group++) begin : g_bank
    localparam int LOW  = group * SELECT_GROUP_BITS;
    localparam int BITS = (RESULT_BITS - LOW < SELECT_GROUP_BITS) ? RESULT_BITS - LOW : SELECT_GROUP_BITS;

    top_return_select u_select (
      .clk            (clk),
      .rst_n          (rst_n),
      .lane_out_valid (lane_out_valid),
      .select         (bank_select[group])
    );

    assign column_result[LOW +: BITS] = ({BITS{bank_select[group][0]}} & south_result[LOW +: BITS])
                                      | ({BITS{bank_select[group][1]}} & north_result[LOW +: BITS]);
  end

  // The egress load and res_valid read the first bank.
  assign select = bank_select[0];

  if (FIRST) begin : g_first
    assign chain_out = column_result;
  end else begin : g_next
    assign chain_out = chain_in | column_result;
  end

endmodule
