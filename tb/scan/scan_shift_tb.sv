// Scan shift through every chain of a stitched netlist, at the 100 MHz shift clock
`timescale 1ns/1ps
module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 10ns;

  // chain lengths and inversions, written by the scan check
  `include "scan_chains.svh"

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire [CHAINS-1:0] chain_out;

  // the netlist with scan_en and test_mode at 1 and the other inputs at rest
  `include "scan_dut.svh"

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  bit pattern [CHAINS][SHIFTS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // Each cycle the outputs are sampled at the falling edge, before the next
  // input bit is driven. Bit t comes out at cycle t + LENGTH, inverted where
  // the chain has an odd number of inverting stages.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 0; shift < SHIFTS; shift++)
        pattern[chain][shift] = 1'($urandom_range(0, 1));

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && shift >= LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(chain_out[chain]))
            unknowns[chain]++;
          else if (chain_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERT[chain]))
            mismatches[chain]++;
        end
        chain_in[chain] = pattern[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d invert %0d compared %0d mismatches %0d unknown %0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain], unknowns[chain]);
    $finish;
  end

endmodule
