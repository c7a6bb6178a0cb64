// Trace of the top's capture decision, flushes and session records, a second top beside lrb_tb
module regression_trace;

  timeunit 1ns;
  timeprecision 1ps;

  // One line at each rising edge where a flush, a start decision, a counter
  // pulse or a change of the held records is seen. The values are those before
  // the edge, and the cycle is the bench's own count.
  logic [lrb_pkg::CHECKPOINTS-1:0] held_last = '0;

  always @(posedge lrb_tb.clk) begin
    if (lrb_tb.env_on && (lrb_tb.dut.u_control.bru_flush_valid || lrb_tb.dut.u_control.decide
                          || lrb_tb.dut.u_control.count_capture || lrb_tb.dut.u_control.count_abort
                          || lrb_tb.dut.u_control.u_sessions.held != held_last))
      $display("DUT %0d flush %0b kill %0b session %0d decide %0b accept %0b deny %0b phase %0d held %b older %b,%b,%b,%b flush_kill %b count_capture %0b count_abort %0b",
               lrb_tb.cycle, lrb_tb.dut.u_control.bru_flush_valid, lrb_tb.dut.u_control.bru_flush_kill,
               lrb_tb.dut.u_control.bru_flush_session, lrb_tb.dut.u_control.decide, lrb_tb.dut.u_control.accept_start,
               lrb_tb.dut.u_control.deny_start, lrb_tb.dut.u_control.phase, lrb_tb.dut.u_control.u_sessions.held,
               lrb_tb.dut.u_control.u_sessions.older[0], lrb_tb.dut.u_control.u_sessions.older[1],
               lrb_tb.dut.u_control.u_sessions.older[2], lrb_tb.dut.u_control.u_sessions.older[3],
               lrb_tb.dut.u_control.u_sessions.flush_kill, lrb_tb.dut.u_control.count_capture,
               lrb_tb.dut.u_control.count_abort);
    held_last <= lrb_tb.dut.u_control.u_sessions.held;
  end

endmodule
