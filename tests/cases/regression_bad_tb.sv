// Bad bench of the random regression: seed 1 passes, 2 fails, 3 ends with no verdict, 4 hangs
module regression_bad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int seed = 1;
  logic clk = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    case (seed)
      1: $display("BENCH PASS");
      2: begin
        $display("MISMATCH case: seed 2 fails");
        $display("BENCH FAIL");
      end
      3: $display("case: seed 3 stops without a verdict");
      default: forever #1 clk = ~clk;
    endcase
    $finish;
  end

endmodule
