// Skid queue of eight renamed slots between S3 and the output register.
// Every lane pushes and pops in the same cycles under the top's commands, and the top
// keeps its own count, so the queue has no full or empty flags. Each entry is clocked
// through its own gate, opened only in the cycle it is written.
module lrb_lane_skid
  import lrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic push_valid,
  input  logic [REN_BITS-1:0] push_uop,
  input  logic pop,
  input  logic flush,

  output logic head_valid,
  output logic [REN_BITS-1:0] head_uop
);

  localparam int ENTRIES = 8;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][REN_BITS-1:0] entry_uop;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic valid;
    logic [REN_BITS-1:0] uop;

    lrb_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == e[2:0]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      valid <= push_valid;
      uop <= push_uop;
    end

    assign entry_valid[e] = valid;
    assign entry_uop[e] = uop;
  end

  // head
  assign head_valid = entry_valid[read_pointer];
  assign head_uop = entry_uop[read_pointer];

endmodule
