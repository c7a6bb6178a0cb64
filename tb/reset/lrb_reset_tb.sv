// Four-state reset check of lrb_top: no control output is unknown after the minimum resets
`timescale 1ns/1ps
module lrb_reset_tb;
  import lrb_pkg::*;

  localparam realtime CORE_PERIOD = 1.25ns;
  localparam realtime FABRIC_PERIOD = 2.5ns;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam int CHECK_CYCLES = 64;

  // core clock, reset and test
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [44:0] scan_in;
  logic [44:0] scan_out;

  // decoders
  logic [LANES-1:0] dec_valid;
  logic [LANES*UOP_BITS-1:0] dec_uop;
  logic dec_ready;
  logic dec_continue;
  logic dec_replay;
  logic dec_resume_loop;
  logic dec_resume_redirect;

  // renamer
  logic [LANES-1:0] ren_valid;
  logic [LANES*REN_BITS-1:0] ren_uop;
  logic ren_credit;
  logic ren_exit_valid;
  logic ren_exit_restore;
  logic [SESSION_BITS-1:0] ren_exit_session;
  logic [ITERATION_BITS-1:0] ren_exit_iteration;
  logic [ARCH_REGS*TAG_BITS-1:0] ren_exit_map;
  logic ren_map_request;
  logic ren_map_valid;
  logic [2:0] ren_map_beat;
  logic [8*TAG_BITS-1:0] ren_map_data;
  logic [LANES-1:0] ren_release_valid;
  logic [LANES*TAG_BITS-1:0] ren_release_tag;

  // branch unit
  logic bru_valid;
  logic [SESSION_BITS-1:0] bru_session;
  logic [ITERATION_BITS-1:0] bru_iteration;
  logic bru_exit;
  logic [TAG_BITS-1:0] bru_tag;
  logic bru_flush_valid;
  logic [SESSION_BITS-1:0] bru_flush_session;
  logic bru_flush_kill;
  logic bru_retire_valid;
  logic [SESSION_BITS-1:0] bru_retire_session;

  // fabric
  logic hclk = 1'b0;
  logic hresetn;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  lrb_top dut (.*);

  // clocks
  // The fabric clock starts 0.3 ns late so that no edges of the two clocks meet.
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #0.3ns;
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end

  int samples;
  int unknowns;

  function automatic void unknown(string name);
    unknowns++;
    if (unknowns <= 20)
      $display("UNKNOWN %s at %0t", name, $realtime);
  endfunction

  // control outputs of each domain, written by the reset check
  `include "reset_outputs.svh"

  // idle inputs, both resets asserted at time 0
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    dec_valid = '0;
    dec_uop = '0;
    ren_credit = 1'b0;
    ren_map_valid = 1'b0;
    ren_map_beat = '0;
    ren_map_data = '0;
    ren_release_valid = '0;
    ren_release_tag = '0;
    bru_valid = 1'b0;
    bru_session = '0;
    bru_iteration = '0;
    bru_exit = 1'b0;
    bru_tag = '0;
    bru_flush_valid = 1'b0;
    bru_flush_session = '0;
    bru_flush_kill = 1'b0;
    bru_retire_valid = 1'b0;
    bru_retire_session = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  end

  // core domain: release after the minimum length, then sample every cycle
  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_core();
      samples++;
    end
  end

  // fabric domain
  initial begin
    #(FABRIC_RESET_CYCLES * FABRIC_PERIOD);
    hresetn = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge hclk);
      check_fabric();
      samples++;
    end
  end

  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD + (CHECK_CYCLES + 2) * FABRIC_PERIOD);
    $display("RESET CHECK samples %0d unknown %0d", samples, unknowns);
    if (unknowns > 0)
      $error("%0d samples of control outputs are unknown after reset", unknowns);
    $finish;
  end

endmodule
