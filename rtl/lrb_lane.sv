// One replay lane: the micro-op store of its slot, the map copy and the renaming of
// replayed micro-ops. A replay row is read from the three macros in S1, renamed in S2
// from the dependence entry, the map copy and the bases of the row, and pushed into the
// skid queue in S3. Outside replay the slot's micro-op takes the same path unrenamed,
// and capture writes it into the micro-op macros on the way.
module lrb_lane
  import lrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] lane_index,

  // north
  input  logic dec_valid,
  input  logic [UOP_BITS-1:0] dec_uop,

  // south
  output logic ren_valid,
  output logic [REN_BITS-1:0] ren_uop,
  output logic [71:0] ren_exit_map,

  // top
  output logic [WORD_BITS-1:0] cap_data,
  output logic cap_slot_valid,
  input  logic dep_write,
  input  logic [1:0] dep_select,
  input  logic [4:0] dep_row,
  input  logic [WORD_BITS-1:0] dep_data,

  // broadcast command
  input  logic cmd_pass,
  input  logic cmd_capture,
  input  logic cmd_replay,
  input  logic [4:0] cmd_row,
  input  logic [LANES-1:0] cmd_lanes,
  input  logic cmd_pair,
  input  logic cmd_last,
  input  logic [TAG_BITS-1:0] cmd_base,
  input  logic [TAG_BITS-1:0] cmd_base_next,
  input  logic [ITERATION_BITS-1:0] cmd_iteration,
  input  logic [SESSION_BITS-1:0] cmd_session,
  input  logic [1:0] cmd_exit_mark,
  input  logic cmd_pop,
  input  logic cmd_flush,
  input  logic cmd_load,
  input  logic [3:0] cmd_load_beat,
  input  logic [71:0] cmd_load_data,
  input  logic [1:0] cmd_checkpoint,
  input  logic cmd_restore,
  input  logic cmd_exit,
  input  logic cmd_copy,
  input  logic [1:0] cmd_copy_select,
  input  logic [OFFSET_BITS-1:0] cmd_pool_mask,

  // test
  // The chains are stitched in the layout, so test_mode and scan_in have no load here.
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  input  logic [4:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0] scan_out
);

  assign scan_out = '0;

  // lane number
  // The index is tied at the top, but the pin still carries the inner edge's input
  // budget, so it is registered to keep it off the S2 and macro address paths.
  logic [2:0] lane_q;

  always_ff @(posedge clk) begin
    lane_q <= lane_index;
  end

  // command register
  logic cmd_pass_q;
  logic cmd_replay_q;
  logic cmd_pop_q;
  logic cmd_flush_q;
  logic cmd_load_q;
  logic cmd_restore_q;
  logic cmd_exit_q;
  logic cmd_copy_q;
  logic [4:0] cmd_row_q;
  logic [LANES-1:0] cmd_lanes_q;
  logic cmd_pair_q;
  logic cmd_last_q;
  logic [TAG_BITS-1:0] cmd_base_q;
  logic [TAG_BITS-1:0] cmd_base_next_q;
  logic [ITERATION_BITS-1:0] cmd_iteration_q;
  logic [SESSION_BITS-1:0] cmd_session_q;
  logic [1:0] cmd_exit_mark_q;
  logic [3:0] cmd_load_beat_q;
  logic [71:0] cmd_load_data_q;
  logic [1:0] cmd_checkpoint_q;
  logic [1:0] cmd_copy_select_q;
  logic [OFFSET_BITS-1:0] cmd_pool_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pass_q <= 1'b0;
      cmd_replay_q <= 1'b0;
      cmd_pop_q <= 1'b0;
      cmd_flush_q <= 1'b0;
      cmd_load_q <= 1'b0;
      cmd_restore_q <= 1'b0;
      cmd_exit_q <= 1'b0;
      cmd_copy_q <= 1'b0;
    end else begin
      cmd_pass_q <= cmd_pass;
      cmd_replay_q <= cmd_replay;
      cmd_pop_q <= cmd_pop;
      cmd_flush_q <= cmd_flush;
      cmd_load_q <= cmd_load;
      cmd_restore_q <= cmd_restore;
      cmd_exit_q <= cmd_exit;
      cmd_copy_q <= cmd_copy;
    end
  end

  always_ff @(posedge clk) begin
    cmd_row_q <= cmd_row;
    cmd_lanes_q <= cmd_lanes;
    cmd_pair_q <= cmd_pair;
    cmd_last_q <= cmd_last;
    cmd_base_q <= cmd_base;
    cmd_base_next_q <= cmd_base_next;
    cmd_iteration_q <= cmd_iteration;
    cmd_session_q <= cmd_session;
    cmd_exit_mark_q <= cmd_exit_mark;
    cmd_load_beat_q <= cmd_load_beat;
    cmd_load_data_q <= cmd_load_data;
    cmd_checkpoint_q <= cmd_checkpoint;
    cmd_copy_select_q <= cmd_copy_select;
    cmd_pool_mask_q <= cmd_pool_mask;
  end

  // dependence write register
  logic dep_write_q;
  logic [1:0] dep_select_q;
  logic [4:0] dep_row_q;
  logic [WORD_BITS-1:0] dep_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_write_q <= 1'b0;
    end else begin
      dep_write_q <= dep_write;
    end
  end

  always_ff @(posedge clk) begin
    dep_select_q <= dep_select;
    dep_row_q <= dep_row;
    dep_data_q <= dep_data;
  end

  // north register and pass-through delay
  logic north_valid_q;
  logic [UOP_BITS-1:0] north_uop_q;
  logic pass_valid_q;
  logic [UOP_BITS-1:0] pass_uop_q;
  logic capture_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid_q <= 1'b0;
      pass_valid_q <= 1'b0;
    end else begin
      north_valid_q <= dec_valid;
      pass_valid_q <= north_valid_q;
    end
  end

  // The capture write is decided one stage early, so that the select of the 92 data
  // bits and of the write row starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_write_q <= 1'b0;
    end else begin
      capture_write_q <= cmd_capture && cmd_pass && north_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    north_uop_q <= dec_uop;
    pass_uop_q <= north_uop_q;
  end

  // macro requests
  // Replay and copy reads come straight from the command port so that the word is out
  // in the next cycle. A lane reads only for a row it emits, and only lanes 0 to 3 take
  // part in a copy, to keep unwritten rows out of the read data.
  logic replay_read;
  logic copy_read;
  logic [4:0] read_row;
  logic [4:0] uop_write_row;
  logic [2:0] macro_write;
  logic [2:0] macro_read;
  logic [2:0][4:0] macro_addr;
  logic [2:0][WORD_BITS-1:0] macro_wdata;
  logic [2:0][WORD_BITS-1:0] macro_rdata;

  assign replay_read = cmd_replay && cmd_lanes[lane_q];
  assign copy_read = cmd_copy && !lane_q[2];
  assign read_row = replay_read ? cmd_row : 5'd0;

  // Capture writes only the two micro-op macros, so the dependence macro always
  // takes its row from dep_*, even while a capture write is in the same cycle.
  assign uop_write_row = capture_write_q ? cmd_row_q : dep_row_q;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      macro_write[m] = dep_write_q && dep_select_q == m[1:0];
      macro_read[m] = replay_read || (copy_read && cmd_copy_select == m[1:0]);
    end
    macro_write[SELECT_UOP_LOW] = macro_write[SELECT_UOP_LOW] || capture_write_q;
    macro_write[SELECT_UOP_HIGH] = macro_write[SELECT_UOP_HIGH] || capture_write_q;

    macro_wdata[SELECT_UOP_LOW] = capture_write_q ? pass_uop_q[WORD_BITS-1:0] : dep_data_q;
    macro_wdata[SELECT_UOP_HIGH] = capture_write_q ? pass_uop_q[UOP_BITS-1:WORD_BITS] : dep_data_q;
    macro_wdata[SELECT_DEPENDENCE] = dep_data_q;

    macro_addr[SELECT_UOP_LOW] = macro_write[SELECT_UOP_LOW] ? uop_write_row : read_row;
    macro_addr[SELECT_UOP_HIGH] = macro_write[SELECT_UOP_HIGH] ? uop_write_row : read_row;
    macro_addr[SELECT_DEPENDENCE] = macro_write[SELECT_DEPENDENCE] ? dep_row_q : read_row;
  end

  lrb_sram_32x46 u_uop_low (
    .clk(clk),
    .ce(macro_write[SELECT_UOP_LOW] || macro_read[SELECT_UOP_LOW]),
    .we(macro_write[SELECT_UOP_LOW]),
    .addr(macro_addr[SELECT_UOP_LOW]),
    .wdata(macro_wdata[SELECT_UOP_LOW]),
    .rdata(macro_rdata[SELECT_UOP_LOW])
  );

  lrb_sram_32x46 u_uop_high (
    .clk(clk),
    .ce(macro_write[SELECT_UOP_HIGH] || macro_read[SELECT_UOP_HIGH]),
    .we(macro_write[SELECT_UOP_HIGH]),
    .addr(macro_addr[SELECT_UOP_HIGH]),
    .wdata(macro_wdata[SELECT_UOP_HIGH]),
    .rdata(macro_rdata[SELECT_UOP_HIGH])
  );

  lrb_sram_32x46 u_dependence (
    .clk(clk),
    .ce(macro_write[SELECT_DEPENDENCE] || macro_read[SELECT_DEPENDENCE]),
    .we(macro_write[SELECT_DEPENDENCE]),
    .addr(macro_addr[SELECT_DEPENDENCE]),
    .wdata(macro_wdata[SELECT_DEPENDENCE]),
    .rdata(macro_rdata[SELECT_DEPENDENCE])
  );

  // slot valid to the top
  // The top's take decision needs every slot's valid in the cycle it is
  // presented, and top wiring may cross a lane only in its corridor, so the
  // valid runs through the lane from its north pin to its inner edge.
  assign cap_slot_valid = dec_valid;

  // copy and capture fields to the top
  // cap_data always leaves from a register, so its clock-to-output stays short
  // for the top's same-cycle use of lane 0's loop start bit. A copy word
  // therefore reaches the top one cycle after the macro read.
  logic [WORD_BITS-1:0] cap_next;
  logic cap_top_q;
  logic cap_valid_q;
  logic [WORD_BITS-3:0] cap_low_q;

  always_comb begin
    cap_next = {1'b0, dec_valid, dec_uop[UOP_BITS-1:SRC0_LSB]};
    if (cmd_copy_q && !lane_q[2]) begin
      case (cmd_copy_select_q)
        SELECT_UOP_LOW: cap_next = macro_rdata[SELECT_UOP_LOW];
        SELECT_UOP_HIGH: cap_next = macro_rdata[SELECT_UOP_HIGH];
        default: cap_next = macro_rdata[SELECT_DEPENDENCE];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= cap_next[WORD_BITS-2];
    end
  end

  always_ff @(posedge clk) begin
    cap_top_q <= cap_next[WORD_BITS-1];
    cap_low_q <= cap_next[WORD_BITS-3:0];
  end

  assign cap_data = {cap_top_q, cap_valid_q, cap_low_q};

  // S2 fields of the replayed micro-op
  logic [UOP_BITS-1:0] uop;
  logic [WORD_BITS-1:0] dependence;
  logic half;
  logic [TAG_BITS-1:0] base;
  logic [ITERATION_BITS-1:0] iteration;
  logic exit_mark;
  logic loop_end;

  assign uop = {macro_rdata[SELECT_UOP_HIGH], macro_rdata[SELECT_UOP_LOW]};
  assign dependence = macro_rdata[SELECT_DEPENDENCE];
  assign loop_end = uop[LOOP_END_BIT];

  // In a pair row lanes 4 to 7 emit the second iteration of the row.
  assign half = cmd_pair_q && lane_q[2];
  assign base = half ? cmd_base_next_q : cmd_base_q;
  assign iteration = cmd_iteration_q + {{(ITERATION_BITS-1){1'b0}}, half};
  assign exit_mark = half ? cmd_exit_mark_q[1] : cmd_exit_mark_q[0];

  // map copy
  logic [2:0][5:0] source_register;
  logic [2:0][TAG_BITS-1:0] map_tag;
  logic [2:0] table_written;
  logic [2:0][OFFSET_BITS-1:0] table_offset;
  logic [7:0][TAG_BITS-1:0] exit_slice;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      source_register[s] = uop[SRC0_LSB + 7 * s +: 6];
    end
  end

  lrb_lane_map u_map (
    .clk(clk),
    .scan_en(scan_en),
    .lane_index(lane_q),
    .load(cmd_load_q),
    .load_beat(cmd_load_beat_q),
    .load_data(cmd_load_data_q),
    .checkpoint(cmd_checkpoint_q),
    .restore(cmd_restore_q),
    .restore_base(cmd_base_q),
    .update(cmd_replay_q && cmd_last_q),
    .update_base(cmd_pair_q ? cmd_base_next_q : cmd_base_q),
    .pool_mask(cmd_pool_mask_q),
    .read_register(source_register),
    .read_tag(map_tag),
    .read_written(table_written),
    .read_offset(table_offset),
    .exit_slice(exit_slice)
  );

  // tag generation
  // A source produced in this iteration is base plus its offset. One carried from the
  // previous iteration reads the map, except in the second half of a pair row, where
  // that iteration is the first half of the same row and its writes are not yet in
  // the map, so the tag is rebuilt from the first base and the offset table.
  logic [TAG_BITS-1:0] dest_tag;
  logic [2:0] source_valid;
  logic [2:0] source_local;
  logic [2:0][TAG_BITS-1:0] source_tag;

  always_comb begin
    if (uop[DEST_LSB + 6]) begin
      dest_tag = pool_tag(base, dependence[DEP_DEST_LSB +: OFFSET_BITS], cmd_pool_mask_q);
    end else if (loop_end) begin
      dest_tag = base;
    end else begin
      dest_tag = '0;
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      source_valid[s] = uop[SRC0_LSB + 7 * s + 6];
      source_local[s] = dependence[DEP_SRC0_LSB + 9 * s + OFFSET_BITS];
      if (!source_valid[s]) begin
        source_tag[s] = '0;
      end else if (source_local[s]) begin
        source_tag[s] = pool_tag(base, dependence[DEP_SRC0_LSB + 9 * s +: OFFSET_BITS], cmd_pool_mask_q);
      end else if (half && table_written[s]) begin
        source_tag[s] = pool_tag(cmd_base_q, table_offset[s], cmd_pool_mask_q);
      end else begin
        source_tag[s] = map_tag[s];
      end
    end
  end

  // S2 register
  logic [REN_BITS-1:0] replay_uop;
  logic s2_row_valid;
  logic s2_valid;
  logic [REN_BITS-1:0] s2_uop;

  assign replay_uop = {
    source_tag[2],
    source_tag[1],
    source_tag[0],
    dest_tag,
    1'b1,
    exit_mark && loop_end,
    cmd_session_q,
    iteration,
    uop[LOOP_LSB-1:0]
  };

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_flush_q) begin
      s2_row_valid <= 1'b0;
    end else begin
      s2_row_valid <= cmd_pass_q || cmd_replay_q;
    end
  end

  // Loaded every cycle, since the row valid bit qualifies it.
  always_ff @(posedge clk) begin
    if (cmd_replay_q) begin
      s2_valid <= cmd_lanes_q[lane_q];
      s2_uop <= replay_uop;
    end else begin
      s2_valid <= pass_valid_q;
      s2_uop <= {{(REN_BITS-UOP_BITS){1'b0}}, pass_uop_q};
    end
  end

  // skid queue
  logic head_valid;
  logic [REN_BITS-1:0] head_uop;

  lrb_lane_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(s2_row_valid && !cmd_flush_q),
    .push_valid(s2_valid),
    .push_uop(s2_uop),
    .pop(cmd_pop_q && !cmd_flush_q),
    .flush(cmd_flush_q),
    .head_valid(head_valid),
    .head_uop(head_uop)
  );

  // output register
  logic ren_valid_q;
  logic [REN_BITS-1:0] ren_uop_q;

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_flush_q) begin
      ren_valid_q <= 1'b0;
    end else begin
      ren_valid_q <= cmd_pop_q && head_valid;
    end
  end

  always_ff @(posedge clk) begin
    ren_uop_q <= head_uop;
  end

  assign ren_valid = ren_valid_q;
  assign ren_uop = ren_uop_q;

  // exit map register
  logic [71:0] exit_map_q;

  always_ff @(posedge clk) begin
    if (cmd_exit_q) begin
      exit_map_q <= exit_slice;
    end
  end

  assign ren_exit_map = exit_map_q;

  // a macro never writes and reads in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((macro_write & macro_read) == 3'b000);
    end
  end

endmodule
