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

  assign rst_n_out = test_mode ? rst_n_in : stage_second;

endmodule
