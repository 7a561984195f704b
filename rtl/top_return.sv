// Return multiplexer along the spine and the egress register. A lane holds its
// result for several cycles after out_valid, so we register out_valid at each
// column and take the result one cycle later (edge s + 13). The select then comes
// from a register next to the AND-OR cells it drives, and the lane's data has two
// cycles to reach the egress register.
module top_return
  import srhv_pkg::*;
#(
  parameter int RESULT_BITS = WINDOW_BITS + META_BITS + VERDICT_BITS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    lane_out_valid,
  input  logic [LANES-1:0][RESULT_BITS-1:0]   lane_result,

  output logic                                res_valid,
  output logic [RESULT_BITS-1:0]              res_result
);

  localparam int COLUMNS = LANES / 2;

  logic [RESULT_BITS-1:0] chain [COLUMNS];
  logic [LANES-1:0]       select;

  // One select bank and one AND-OR stage per column, flowing east
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [RESULT_BITS-1:0] chain_in;

    if (column == 0) begin : g_first
      assign chain_in = '0;
    end else begin : g_next
      assign chain_in = chain[column - 1];
    end

    top_return_column #(
      .RESULT_BITS (RESULT_BITS),
      .FIRST       (column == 0)
    ) u_column (
      .clk            (clk),
      .rst_n          (rst_n),
      .lane_out_valid (lane_out_valid[2*column +: 2]),
      .south_result   (lane_result[2*column]),
      .north_result   (lane_result[2*column + 1]),
      .chain_in       (chain_in),
      .select         (select[2*column +: 2]),
      .chain_out      (chain[column])
    );
  end

  // Egress register
  logic result_taken;
  logic egress_load;
  logic egress_clk;

  assign result_taken = |select;

  // The result registers keep their value through a reset, as res_valid falls.
  assign egress_load = result_taken & rst_n;

  clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_load),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    res_result <= chain[COLUMNS - 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_taken;
    end
  end

endmodule
