// Branch-unit inputs registered at the east edge (E0)
module lrb_east_edge
  import lrb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bru_valid,
  input  logic [SESSION_BITS-1:0]   bru_session,
  input  logic [ITERATION_BITS-1:0] bru_iteration,
  input  logic                      bru_exit,
  input  logic [TAG_BITS-1:0]       bru_tag,
  input  logic                      bru_flush_valid,
  input  logic [SESSION_BITS-1:0]   bru_flush_session,
  input  logic                      bru_flush_kill,
  input  logic                      bru_retire_valid,
  input  logic [SESSION_BITS-1:0]   bru_retire_session,

  output logic                      e0_valid,
  output logic [SESSION_BITS-1:0]   e0_session,
  output logic [ITERATION_BITS-1:0] e0_iteration,
  output logic                      e0_exit,
  output logic [TAG_BITS-1:0]       e0_tag,
  output logic                      e0_flush_valid,
  output logic [SESSION_BITS-1:0]   e0_flush_session,
  output logic                      e0_flush_kill,
  output logic                      e0_retire_valid,
  output logic [SESSION_BITS-1:0]   e0_retire_session
);

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_flush_valid <= 1'b0;
      e0_retire_valid <= 1'b0;
    end else begin
      e0_valid <= bru_valid;
      e0_flush_valid <= bru_flush_valid;
      e0_retire_valid <= bru_retire_valid;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    e0_session <= bru_session;
    e0_iteration <= bru_iteration;
    e0_exit <= bru_exit;
    e0_tag <= bru_tag;
    e0_flush_session <= bru_flush_session;
    e0_flush_kill <= bru_flush_kill;
    e0_retire_session <= bru_retire_session;
  end

endmodule
