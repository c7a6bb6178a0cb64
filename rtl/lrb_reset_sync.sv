// Reset synchronizer: asynchronous assertion, release after two clock edges
module lrb_reset_sync
  import lrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // These two are the only flops with an asynchronous reset in the design.
  // They are left out of scan, and test mode hands the reset to the port.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // test-mode bypass
  // The bypass is built from kit cells, so that every term of rst_n_in is
  // gated by test_mode and case analysis in functional mode blocks it. A
  // synthesized mux kept the consensus term (rst_n_in | stage_second), which
  // let rst_n_in reach every flop's reset whatever test_mode was.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(stage_second),
    .Y(rst_n_out)
  );

endmodule
