// Capture and dependence analysis. A taken group's lane fields are registered
// from cap_data (C1), and in the next cycle (C2) every source is resolved against
// the last-writer table and the earlier slots of the group while the table and D
// are updated, so one group a cycle needs no bypass. The entries go out on dep_*
// a cycle later (C3), and the same outputs carry the short-body copy into lanes 4 to 7.
module lrb_capture
  import lrb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES*WORD_BITS-1:0]  cap_data,
  input  logic                        group_valid,
  input  logic [4:0]                  group_row,
  input  logic                        group_captured,
  input  logic                        copy_valid,
  input  logic [1:0]                  copy_select,
  input  logic                        drop,

  output logic                        stage_valid,
  output logic [4:0]                  stage_row,
  output logic                        stage_captured,
  output logic                        stage_start,
  output logic [7:0]                  stage_start_loop,
  output logic                        stage_end,
  output logic [7:0]                  stage_end_loop,
  output logic                        stage_broken,
  output logic                        overfull,
  input  logic                        stage_join,
  input  logic [OFFSET_BITS-1:0]      pool_mask,

  output logic [8:0]                  body_length,
  output logic [OFFSET_BITS-1:0]      dests,
  output logic                        branch_writes,
  output logic [OFFSET_BITS-1:0]      branch_offset,

  input  logic [2:0]                  table_beat,
  output logic [8*TAG_BITS-1:0]       table_data,
  input  logic [4:0]                  count_row,
  output logic [3:0]                  row_dests,

  output logic [LANES-1:0]            dep_write,
  output logic [LANES*2-1:0]          dep_select,
  output logic [LANES*5-1:0]          dep_row,
  output logic [LANES*WORD_BITS-1:0]  dep_data
);

  // cap_data field positions: {1'b0, valid, uop[91:48]}
  localparam int FIELD = 48;
  localparam int VALID = 44;
  localparam int SOURCE_LSB [3] = '{SRC0_LSB - FIELD, SRC1_LSB - FIELD, SRC2_LSB - FIELD};
  localparam int DEST = DEST_LSB - FIELD;
  localparam int START = LOOP_START_BIT - FIELD;
  localparam int END = LOOP_END_BIT - FIELD;
  localparam int LOOP = LOOP_ID_LSB - FIELD;

  // C1: lane fields registered
  logic                           group_clk;
  logic [LANES*WORD_BITS-1:0]     word;
  logic                           c1_valid;
  logic [4:0]                     c1_row;
  logic                           c1_captured;
  logic                           c1_copy;
  logic [1:0]                     c1_copy_select;

  lrb_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_valid || copy_valid),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk)
    word <= cap_data;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      c1_valid <= 1'b0;
      c1_copy <= 1'b0;
    end else begin
      c1_valid <= group_valid;
      c1_copy <= copy_valid;
    end
    c1_row <= group_row;
    c1_captured <= group_captured;
    c1_copy_select <= copy_select;
  end

  // C2: fields of the group
  logic [LANES-1:0]  valid;
  logic [LANES-1:0]  start;
  logic [LANES-1:0]  loop_end;
  logic [LANES-1:0]  writes;
  logic [5:0]        dest [LANES];
  logic [5:0]        source [LANES][3];
  logic              source_valid [LANES][3];
  logic [7:0]        loop_id [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      valid[l] = word[WORD_BITS*l + VALID];
      start[l] = valid[l] && word[WORD_BITS*l + START];
      loop_end[l] = valid[l] && word[WORD_BITS*l + END];
      writes[l] = valid[l] && word[WORD_BITS*l + DEST + 6];
      dest[l] = word[WORD_BITS*l + DEST +: 6];
      loop_id[l] = word[WORD_BITS*l + LOOP +: 8];
      for (int k = 0; k < 3; k++) begin
        source[l][k] = word[WORD_BITS*l + SOURCE_LSB[k] +: 6];
        source_valid[l][k] = valid[l] && word[WORD_BITS*l + SOURCE_LSB[k] + 6];
      end
    end
  end

  // alignment and marks
  logic [2:0]       end_slot;
  logic [LANES-1:0] expected;

  always_comb begin
    end_slot = 3'd0;
    for (int l = LANES - 1; l >= 0; l--)
      if (loop_end[l])
        end_slot = 3'(l);
    expected = |loop_end ? 8'((16'd2 << end_slot) - 16'd1) : 8'hff;
  end

  assign stage_valid = c1_valid;
  assign stage_row = c1_row;
  assign stage_captured = c1_captured;
  assign stage_start = start[0];
  assign stage_start_loop = loop_id[0];
  assign stage_end = |loop_end;
  assign stage_end_loop = loop_id[end_slot];

  // A first group may hold further start marks unless it also ends the body.
  logic first_row;
  logic extra_start;

  assign first_row = c1_row == 5'd0;
  assign extra_start = first_row ? (|loop_end && |start[LANES-1:1]) : |start;
  assign stage_broken = valid != expected || extra_start;

  // destination offsets: D before the group plus a prefix count
  logic [8:0]             dests_total;
  logic [8:0]             dests_before;
  logic [3:0]             prefix [LANES+1];
  logic [OFFSET_BITS-1:0] offset [LANES];
  logic [8:0]             dests_after;
  logic [9:0]             pool_size;

  assign dests_before = first_row ? 9'd0 : dests_total;

  always_comb begin
    prefix[0] = 4'd0;
    for (int l = 0; l < LANES; l++)
      prefix[l+1] = prefix[l] + {3'd0, writes[l]};
    for (int l = 0; l < LANES; l++)
      offset[l] = dests_before[OFFSET_BITS-1:0] + {4'd0, prefix[l]};
  end

  assign dests_after = dests_before + {5'd0, prefix[LANES]};
  assign pool_size = {2'd0, pool_mask} + 10'd1;

  // last-writer table
  // Offsets are kept to 7 bits because a capture with D over 128 never fits
  // two ranges into the largest pool and aborts anyway.
  logic [ARCH_REGS-1:0]   table_written;
  logic [6:0]             table_offset [ARCH_REGS];

  // sources: forwarding from earlier slots, else the table
  // Reads and writes of the table go through one-hot register selects, so
  // that each of the 24 reads and 8 writes is a plain AND-OR over 64 entries.
  logic [ARCH_REGS-1:0] source_select [LANES][3];
  logic [TAG_BITS-1:0]  looked_up [LANES][3];
  logic [LANES-1:0]     earlier [LANES][3];
  logic [TAG_BITS-1:0]  forwarded [LANES][3];
  logic [TAG_BITS-1:0]  resolved [LANES][3];

  always_comb begin
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 3; k++) begin
        source_select[l][k] = ARCH_REGS'(1) << source[l][k];
        looked_up[l][k] = '0;
        for (int r = 0; r < ARCH_REGS; r++)
          if (source_select[l][k][r] && table_written[r])
            looked_up[l][k] = looked_up[l][k] | {2'b10, table_offset[r]};
        if (first_row || !source_valid[l][k])
          looked_up[l][k] = '0;
      end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < LANES; j++)
          earlier[l][k][j] = j < l && writes[j] && dest[j] == source[l][k] && source_valid[l][k];
        forwarded[l][k] = '0;
        for (int j = 0; j < LANES; j++)
          if (earlier[l][k][j] && (earlier[l][k] >> (j + 1)) == '0)
            forwarded[l][k] = forwarded[l][k] | {1'b1, offset[j]};
        resolved[l][k] = |earlier[l][k] ? forwarded[l][k] : looked_up[l][k];
      end
  end

  // the last writer of each register within the group
  logic [LANES-1:0] last_writer;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      last_writer[l] = writes[l];
      for (int j = l + 1; j < LANES; j++)
        if (writes[j] && dest[j] == dest[l])
          last_writer[l] = 1'b0;
    end
  end

  // table update, cleared by the first group of a capture
  logic                   table_clk;
  logic [ARCH_REGS-1:0]   dest_select [LANES];
  logic [ARCH_REGS-1:0]   table_hit;
  logic [6:0]             table_value [ARCH_REGS];

  always_comb begin
    for (int l = 0; l < LANES; l++)
      dest_select[l] = last_writer[l] ? ARCH_REGS'(1) << dest[l] : '0;
    for (int r = 0; r < ARCH_REGS; r++) begin
      table_hit[r] = 1'b0;
      table_value[r] = '0;
      for (int l = 0; l < LANES; l++)
        if (dest_select[l][r]) begin
          table_hit[r] = 1'b1;
          table_value[r] = table_value[r] | offset[l][6:0];
        end
      if (!table_hit[r])
        table_value[r] = table_offset[r];
    end
  end

  lrb_clock_gate u_table_gate (
    .clk(clk),
    .enable(stage_join),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk)
    for (int r = 0; r < ARCH_REGS; r++)
      table_offset[r] <= table_value[r];

  // The written bits keep their reset, so their gate opens for it too.
  logic written_clk;

  lrb_clock_gate u_written_gate (
    .clk(clk),
    .enable(!rst_n || stage_join),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_n)
      table_written <= '0;
    else
      table_written <= first_row ? table_hit : (table_written | table_hit);
  end

  // body figures
  logic [3:0] dests_in_row [ROWS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      dests_total <= '0;
    else if (stage_join)
      dests_total <= dests_after;
  end

  // These load only as a row joins the body, on the table's gated clock.
  always_ff @(posedge table_clk) begin
    dests_in_row[c1_row] <= prefix[LANES];
    body_length <= {c1_row, 3'd0} + {6'd0, end_slot} + 9'd1;
    branch_writes <= writes[end_slot];
    branch_offset <= offset[end_slot];
  end

  assign row_dests = dests_in_row[count_row];
  assign overfull = {dests_total, 1'b0} > pool_size;
  assign dests = dests_total[OFFSET_BITS-1:0];

  always_comb begin
    for (int i = 0; i < 8; i++)
      table_data[TAG_BITS*i +: TAG_BITS] = table_written[{table_beat, 3'(i)}]
                                           ? {2'b10, table_offset[{table_beat, 3'(i)}]} : '0;
  end

  // C2 entry registers
  logic                  entry_clk;
  logic [LANES-1:0]      entry_write;
  logic [4:0]            entry_row;
  logic [DEP_DEST_LSB+7:0] entry [LANES];

  lrb_clock_gate u_entry_gate (
    .clk(clk),
    .enable(stage_join),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_row <= c1_row;
    for (int l = 0; l < LANES; l++)
      entry[l] <= {writes[l] ? offset[l] : 8'd0, resolved[l][2], resolved[l][1], resolved[l][0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop)
      entry_write <= '0;
    else
      entry_write <= stage_join ? valid : '0;
  end

  // C3: dep_* outputs
  // A copy word goes from the C1 register straight to dep_*, a stage earlier
  // than an entry, so that the word is taken before the next one replaces it.
  // Copies come only after the last entry, so the two never meet.
  logic                  dep_clk;
  logic [1:0]            select;
  logic [4:0]            row;
  logic [DEP_DEST_LSB+7:0] dep_low [4];
  logic [WORD_BITS-1:0]  dep_high [4];

  lrb_clock_gate u_dep_gate (
    .clk(clk),
    .enable(|entry_write || c1_copy),
    .test_enable(scan_en),
    .gated_clk(dep_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= SELECT_DEPENDENCE;
      row <= '0;
    end else if (|entry_write || c1_copy) begin
      select <= c1_copy ? c1_copy_select : SELECT_DEPENDENCE;
      row <= c1_copy ? 5'd0 : entry_row;
    end
  end

  always_ff @(posedge dep_clk) begin
    for (int l = 0; l < 4; l++) begin
      dep_low[l] <= entry[l];
      dep_high[l] <= c1_copy ? word[WORD_BITS*l +: WORD_BITS] : {11'd0, entry[l+4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop)
      dep_write <= '0;
    else
      dep_write <= c1_copy ? 8'hf0 : entry_write;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dep_select[2*l +: 2] = select;
      dep_row[5*l +: 5] = row;
    end
    for (int l = 0; l < 4; l++) begin
      dep_data[WORD_BITS*l +: WORD_BITS] = {11'd0, dep_low[l]};
      dep_data[WORD_BITS*(l+4) +: WORD_BITS] = dep_high[l];
    end
  end

endmodule
