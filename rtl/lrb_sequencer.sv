// Replay sequencer: picks rows and iterations, asks the allocator for bases,
// and keeps the mirror of the lanes' skid queues that paces rows and pops.
// Every row, replayed or passed through, is counted from its command until its
// pop, and a pop is issued only for a row that has reached the queue and only
// against a credit.
module lrb_sequencer
  import lrb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      stop,
  input  logic                      stop_late,
  input  logic                      pass_sent,

  input  logic                      load,
  input  logic [8:0]                length,
  input  logic                      pair_off,
  input  logic [2:0]                short_count,
  input  logic [ITERATION_BITS-1:0] trips,
  input  logic                      run,
  input  logic [7:0]                tag_wait,
  input  logic [OFFSET_BITS-1:0]    pool_mask,

  output logic [4:0]                count_row,
  input  logic [3:0]                row_dests,

  output logic                      request_first,
  output logic                      request_second,
  input  logic                      grant_first,
  input  logic                      grant_second,
  input  logic [TAG_BITS-1:0]       base_first,
  input  logic [TAG_BITS-1:0]       base_second,

  output logic                      issue,
  output logic [4:0]                row,
  output logic [LANES-1:0]          lanes,
  output logic                      pair,
  output logic                      last,
  output logic [TAG_BITS-1:0]       base,
  output logic [TAG_BITS-1:0]       base_next,
  output logic [ITERATION_BITS-1:0] iteration,
  output logic [1:0]                exit_mark,
  output logic [3:0]                replayed,

  output logic                      done,
  output logic                      tag_stop,
  output logic [ITERATION_BITS-1:0] last_iteration,

  input  logic                      ren_credit,
  output logic                      pop,
  output logic                      room,
  output logic                      drained,
  input  logic                      pop_sent,
  output logic                      present_valid,
  output logic [OFFSET_BITS-1:0]    present_start,
  output logic [OFFSET_BITS-1:0]    present_stop
);

  // session shape, set at session start
  // PAIR_OFF is sampled with the shape, so a session keeps the schedule it
  // started with.
  logic [5:0]       rows;
  logic             short_body;
  logic [LANES-1:0] tail_lanes;
  logic [3:0]       tail_count;
  logic [3:0]       pair_count;
  logic [3:0]       pair_dests;

  // the shape is reset so that the row fields of the command are known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= 6'd1;
      short_body <= 1'b0;
      tail_lanes <= '0;
      tail_count <= '0;
      pair_count <= '0;
      pair_dests <= '0;
    end else if (load) begin
      rows <= 6'((length + 9'd7) >> 3);
      short_body <= length <= 9'd4 && !pair_off;
      tail_lanes <= 8'((16'd2 << (length[2:0] - 3'd1)) - 16'd1);
      tail_count <= {1'b0, length[2:0] - 3'd1} + 4'd1;
      pair_count <= {length[2:0], 1'b0};
      pair_dests <= {short_count, 1'b0};
    end
  end

  // iteration and row state
  logic [ITERATION_BITS-1:0] remaining;
  logic [TAG_BITS-1:0]       row_base;
  logic [OFFSET_BITS-1:0]    row_offset;
  logic                      first_row;
  logic                      tail_row;
  logic                      space;

  assign first_row = row == 5'd0;
  assign tail_row = {1'b0, row} == rows - 6'd1;
  assign count_row = row;

  // tag wait
  logic [7:0] waited;
  logic [7:0] wait_limit;

  assign wait_limit = (tag_wait == 8'd0) ? 8'd1 : tag_wait;

  // row issue
  logic want;

  // A row that gets its tags at a flush or restore (E1) is not sent, and its
  // tags are freed with the other pending ones.
  assign want = run && space && remaining != '0 && !tag_stop;
  assign request_first = want && first_row;
  assign request_second = want && first_row && short_body && remaining != 12'd1;
  assign issue = first_row ? grant_first : want;
  assign pair = grant_second;
  assign last = tail_row;
  assign base = first_row ? base_first : row_base;
  assign base_next = base_second;
  assign exit_mark = {pair && remaining == 12'd2, remaining == 12'd1};
  assign lanes = pair ? {tail_lanes[3:0], tail_lanes[3:0]} : (tail_row ? tail_lanes : 8'hff);
  assign replayed = pair ? pair_count : (tail_row ? tail_count : 4'd8);
  assign done = remaining == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      iteration <= '0;
      row <= '0;
      row_offset <= '0;
    end else if (load) begin
      remaining <= trips - 12'd1;
      iteration <= 12'd1;
      row <= '0;
      row_offset <= '0;
    end else if (stop) begin
      remaining <= '0;
    end else if (issue) begin
      if (tail_row) begin
        remaining <= remaining - (pair ? 12'd2 : 12'd1);
        iteration <= iteration + (pair ? 12'd2 : 12'd1);
        row <= '0;
        row_offset <= '0;
      end else begin
        row <= row + 5'd1;
        row_offset <= row_offset + {4'd0, row_dests};
      end
    end
  end

  always_ff @(posedge clk)
    if (issue && first_row)
      row_base <= base_first;

  assign last_iteration = iteration - 12'd1;

  // The count starts at the first failed attempt and the stop is registered
  // as the count reaches TAGWAIT.
  always_ff @(posedge clk) begin
    if (!rst_n || load || stop || !run || grant_first) begin
      waited <= '0;
      tag_stop <= 1'b0;
    end else if ((request_first && !grant_first) || waited != 8'd0) begin
      if (waited != 8'hff)
        waited <= waited + 8'd1;
      tag_stop <= waited + 8'd1 >= wait_limit;
    end
  end

  // skid mirror
  // held counts rows from their command to their pop, and a pass-through row
  // from the edge after its command, so that dec_valid reaches no counter. A
  // row can be popped at the second edge after its command, when it is one
  // edge from the queue. The mirror is cleared one cycle after a flush or
  // restore and no pop is sent in either cycle, which keeps the branch unit's
  // inputs off the counters.
  logic [3:0] held;
  logic [3:0] queued;
  logic [3:0] credits;
  logic       any_issue;
  logic [3:0] occupied;
  logic       pop_ready;
  logic       issued_1;
  logic       issued_2;
  logic       pop_1;

  assign any_issue = issue || pass_sent;
  assign occupied = held + {3'd0, pass_sent};
  assign space = occupied < 4'd8;
  assign room = occupied < 4'd7;
  assign pop_ready = credits != 4'd0 && (queued != 4'd0 || issued_2);
  assign pop = pop_ready && !stop && !stop_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, pop} + {3'd0, ren_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop_late) begin
      held <= '0;
      queued <= '0;
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
    end else begin
      held <= held + {3'd0, any_issue} - {3'd0, pop_ready};
      queued <= queued + {3'd0, issued_2} - {3'd0, pop_ready};
      issued_1 <= issue;
      issued_2 <= issued_1 || pass_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_1 <= 1'b0;
    else
      pop_1 <= pop_sent;
  end

  // the last pop is presented by the edge two after pop_sent falls
  assign drained = occupied == 4'd0 && !pop_sent && !pop_1;

  // tag ranges of the rows between command and pop
  logic [TAG_BITS-1:0]    range_base [LANES];
  logic [OFFSET_BITS-1:0] range_offset [LANES];
  logic [OFFSET_BITS-1:0] range_stop [LANES];
  logic [2:0]             write_slot;
  logic [2:0]             read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || stop_late) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (any_issue)
        write_slot <= write_slot + 3'd1;
      if (pop_ready)
        read_slot <= read_slot + 3'd1;
    end
  end

  // Only the slot under the write pointer can load, so each slot is clocked
  // through a gate that the registered pointer opens, a cycle in eight.
  logic [OFFSET_BITS-1:0] stop_next;

  assign stop_next = row_offset + (!issue ? 8'd0 : pair ? {4'd0, pair_dests} : {4'd0, row_dests});

  for (genvar s = 0; s < LANES; s++) begin : g_slot
    logic slot_clk;

    lrb_clock_gate u_gate (
      .clk(clk),
      .enable(write_slot == 3'(s)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [TAG_BITS-1:0]    slot_base;
    logic [OFFSET_BITS-1:0] slot_offset;
    logic [OFFSET_BITS-1:0] slot_stop;

    always_ff @(posedge slot_clk) begin
      if (any_issue) begin
        slot_base <= base;
        slot_offset <= row_offset;
        slot_stop <= stop_next;
      end
    end

    assign range_base[s] = slot_base;
    assign range_offset[s] = slot_offset;
    assign range_stop[s] = slot_stop;
  end

  logic [OFFSET_BITS-1:0] range_first;
  logic [OFFSET_BITS-1:0] range_last;

  assign range_first = range_base[read_slot][OFFSET_BITS-1:0] + range_offset[read_slot];
  assign range_last = range_base[read_slot][OFFSET_BITS-1:0] + range_stop[read_slot];
  assign present_valid = pop;
  assign present_start = range_first & pool_mask;
  assign present_stop = range_last & pool_mask;

  // the queue never takes a ninth row and is never popped empty
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (held <= 4'd8);
      assert (!(pop && held == 4'd0));
      assert (!(issue && pass_sent));
      assert (credits <= 4'd8);
    end
  end

endmodule
