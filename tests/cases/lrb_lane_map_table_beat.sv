// Bad case for the unit equivalence: the entries' gates also open on the offset
// table's beats (the mutant that the bench leaves alive).
// The lane's copy of the rename map, with the offset table and the checkpoint images.
// At the end of every replayed iteration each register that the body writes is set to
// the iteration's base plus its offset, and a restore rebuilds the whole map from one
// image and the base of the restored iteration. Session-start beats load the offset
// table first, then the map and one image together. The map has three read ports for
// the sources of the lane's micro-op, and the offset table has three matching ones.
module lrb_lane_map
  import lrb_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [2:0] lane_index,

  input  logic load,
  input  logic [3:0] load_beat,
  input  logic [71:0] load_data,
  input  logic [1:0] checkpoint,
  input  logic restore,
  input  logic [TAG_BITS-1:0] restore_base,
  input  logic update,
  input  logic [TAG_BITS-1:0] update_base,
  input  logic [OFFSET_BITS-1:0] pool_mask,

  input  logic [2:0][5:0] read_register,
  output logic [2:0][TAG_BITS-1:0] read_tag,
  output logic [2:0] read_written,
  output logic [2:0][OFFSET_BITS-1:0] read_offset,

  output logic [7:0][TAG_BITS-1:0] exit_slice
);

  localparam int BEAT_ENTRIES = 8;
  localparam int IMAGE_BITS = TAG_BITS + 1;

  logic [ARCH_REGS-1:0][TAG_BITS-1:0] map;
  logic [ARCH_REGS-1:0] table_written;
  logic [ARCH_REGS-1:0][OFFSET_BITS-1:0] table_offset;
  logic [CHECKPOINTS-1:0][ARCH_REGS-1:0][IMAGE_BITS-1:0] image;
  logic [ARCH_REGS-1:0][IMAGE_BITS-1:0] restore_image;
  logic [7:0][TAG_BITS-1:0] beat_data;
  logic [7:0] beat_select;

  // load beats
  assign beat_data = load_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      beat_select[b] = load_beat[2:0] == b[2:0];
    end
  end

  // offset table
  logic table_clk;

  lrb_clock_gate u_table_gate (
    .clk(clk),
    .enable(load && load_beat[3]),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int r = 0; r < ARCH_REGS; r++) begin
      if (beat_select[r / BEAT_ENTRIES]) begin
        table_written[r] <= beat_data[r % BEAT_ENTRIES][OFFSET_BITS];
        table_offset[r] <= beat_data[r % BEAT_ENTRIES][OFFSET_BITS-1:0];
      end
    end
  end

  // checkpoint images
  for (genvar i = 0; i < CHECKPOINTS; i++) begin : g_image
    logic image_clk;
    logic [ARCH_REGS-1:0][IMAGE_BITS-1:0] entries;

    lrb_clock_gate u_gate (
      .clk(clk),
      .enable(load && !load_beat[3] && checkpoint == i[1:0]),
      .test_enable(scan_en),
      .gated_clk(image_clk)
    );

    // A written register keeps only its offset, so a restore never depends on the
    // offset table, which a later session may have reloaded.
    always_ff @(posedge image_clk) begin
      for (int r = 0; r < ARCH_REGS; r++) begin
        if (beat_select[r / BEAT_ENTRIES]) begin
          if (table_written[r]) begin
            entries[r] <= {1'b1, 1'b0, table_offset[r]};
          end else begin
            entries[r] <= {1'b0, beat_data[r % BEAT_ENTRIES]};
          end
        end
      end
    end

    assign image[i] = entries;
  end

  always_comb begin
    restore_image = image[0];
    for (int i = 1; i < CHECKPOINTS; i++) begin
      if (checkpoint == i[1:0]) begin
        restore_image = image[i];
      end
    end
  end

  // map copy
  // An entry is clocked only in a cycle that loads it: a restore, its beat of a
  // session start, or an update of a register that the body writes. A loop body
  // writes a few registers, so most entries see no clock edge while it replays.
  // The map has no reset, so the enables carry no reset term.
  logic [TAG_BITS-1:0] sum_base;
  logic [ARCH_REGS-1:0] entry_load;
  logic [7:0] group_sum;
  logic [7:0][TAG_BITS-1:0] group_base;
  logic [ARCH_REGS-1:0][TAG_BITS-1:0] sum;

  assign sum_base = restore ? restore_base : update_base;

  always_comb begin
    for (int r = 0; r < ARCH_REGS; r++) begin
      entry_load[r] = restore || (load && beat_select[r / BEAT_ENTRIES])
                      || (update && table_written[r]);
    end
  end

  // sum isolation
  // The base changes every replayed cycle. A group of eight entries passes it to
  // its sums only when one of them takes a sum: any restore, or an update of a
  // written entry. A restore takes the sum by its image's flag, whatever the
  // offset table says now, so the restore opens every group.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_sum[g] = restore || (update && |table_written[BEAT_ENTRIES*g +: BEAT_ENTRIES]);
      group_base[g] = sum_base & {TAG_BITS{group_sum[g]}};
    end
  end

  always_comb begin
    for (int r = 0; r < ARCH_REGS; r++) begin
      if (restore) begin
        sum[r] = pool_tag(group_base[r / BEAT_ENTRIES], restore_image[r][OFFSET_BITS-1:0], pool_mask);
      end else begin
        sum[r] = pool_tag(group_base[r / BEAT_ENTRIES], table_offset[r], pool_mask);
      end
    end
  end

  for (genvar r = 0; r < ARCH_REGS; r++) begin : g_entry
    logic entry_clk;

    lrb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[r]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [TAG_BITS-1:0] tag;

    always_ff @(posedge entry_clk) begin
      if (restore) begin
        tag <= restore_image[r][TAG_BITS] ? sum[r] : restore_image[r][TAG_BITS-1:0];
      end else if (load && !load_beat[3] && beat_select[r / BEAT_ENTRIES]) begin
        tag <= beat_data[r % BEAT_ENTRIES];
      end else begin
        tag <= sum[r];
      end
    end

    assign map[r] = tag;
  end

  // read ports
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      read_tag[p] = map[read_register[p]];
      read_written[p] = table_written[read_register[p]];
      read_offset[p] = table_offset[read_register[p]];
    end
  end

  // exit slice
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      exit_slice[e] = map[{lane_index, e[2:0]}];
    end
  end

endmodule
