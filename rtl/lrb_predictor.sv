// Trip-count predictor: 16 entries, trained by decode runs and by the branch unit
module lrb_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  lookup_loop,
  output logic        lookup_hit,
  output logic [11:0] lookup_count,
  output logic [1:0]  lookup_confidence,

  input  logic        group_valid,
  input  logic        group_start,
  input  logic [7:0]  group_start_loop,
  input  logic        group_end,
  input  logic [7:0]  group_end_loop,
  input  logic        run_stop,

  input  logic        restore_valid,
  input  logic        restore_exit,
  input  logic [7:0]  restore_loop,
  input  logic [11:0] restore_iteration,

  input  logic        retire_valid,
  input  logic [7:0]  retire_loop
);

  logic [15:0] entry_valid;
  logic [3:0]  entry_tag [16];
  logic [11:0] entry_count [16];
  logic [1:0]  entry_confidence [16];

  // lookup
  assign lookup_hit = entry_valid[lookup_loop[3:0]] && entry_tag[lookup_loop[3:0]] == lookup_loop[7:4];
  assign lookup_count = entry_count[lookup_loop[3:0]];
  assign lookup_confidence = entry_confidence[lookup_loop[3:0]];

  // run of one loop in the decode stream
  logic        run_active;
  logic        after_end;
  logic [7:0]  run_loop;
  logic [11:0] run_count;
  logic        run_continues;
  logic        run_ends;
  logic        run_alive;

  assign run_continues = after_end && group_start && group_start_loop == run_loop;
  assign run_ends = group_valid && after_end && !run_continues && !run_stop;
  assign run_alive = run_active && !(after_end && !run_continues);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      after_end <= 1'b0;
    end else if (run_stop) begin
      run_active <= 1'b0;
      after_end <= 1'b0;
    end else if (group_valid) begin
      if (group_end) begin
        run_active <= 1'b1;
        after_end <= 1'b1;
      end else begin
        run_active <= run_alive;
        after_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && group_end && !run_stop) begin
      if (run_alive && group_end_loop == run_loop) begin
        if (run_count != 12'hfff)
          run_count <= run_count + 12'd1;
      end else begin
        run_loop <= group_end_loop;
        run_count <= 12'd1;
      end
    end
  end

  // branch unit updates, applied a cycle after they arrive
  logic        restore_q;
  logic        restore_exit_q;
  logic [7:0]  restore_loop_q;
  logic [11:0] restore_iteration_q;
  logic        retire_q;
  logic [7:0]  retire_loop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      restore_q <= restore_valid;
      retire_q <= retire_valid;
    end
    restore_exit_q <= restore_exit;
    restore_loop_q <= restore_loop;
    restore_iteration_q <= restore_iteration;
    retire_loop_q <= retire_loop;
  end

  // table updates
  // A retire, the end of a decode run and a restore can meet on one entry in
  // one cycle. They are applied in that order, so the restore wins.
  logic [3:0] run_index;
  logic [3:0] retire_index;
  logic [3:0] restore_index;

  assign run_index = run_loop[3:0];
  assign retire_index = retire_loop_q[3:0];
  assign restore_index = restore_loop_q[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
    end else begin
      if (run_ends && !entry_valid[run_index])
        entry_valid[run_index] <= 1'b1;
      if (restore_q && restore_exit_q)
        entry_valid[restore_index] <= 1'b1;
    end
  end

  // Each entry is clocked through its own gate. An entry can change only where
  // a decode run may end on it (the cycle after a group end), a retire or a
  // restore names it, so nothing else opens the gate; the entries have no reset.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic       entry_clk;
    logic       entry_load;
    logic [3:0] tag;
    logic [11:0] count;
    logic [1:0] confidence;

    assign entry_load = (after_end && run_index == 4'(e)) || (retire_q && retire_index == 4'(e))
                        || (restore_q && restore_index == 4'(e));

    lrb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (retire_q && retire_index == 4'(e) && entry_valid[e] && tag == retire_loop_q[7:4]
          && confidence != 2'd3)
        confidence <= confidence + 2'd1;

      if (run_ends && run_index == 4'(e)) begin
        if (entry_valid[e] && tag == run_loop[7:4] && count == run_count) begin
          if (confidence != 2'd3)
            confidence <= confidence + 2'd1;
        end else begin
          tag <= run_loop[7:4];
          count <= run_count;
          confidence <= 2'd0;
        end
      end

      if (restore_q && restore_index == 4'(e)) begin
        if (restore_exit_q) begin
          tag <= restore_loop_q[7:4];
          count <= (restore_iteration_q == 12'hfff) ? 12'hfff : restore_iteration_q + 12'd1;
          confidence <= 2'd0;
        end else if (entry_valid[e] && tag == restore_loop_q[7:4]) begin
          confidence <= 2'd0;
        end
      end
    end

    assign entry_tag[e] = tag;
    assign entry_count[e] = count;
    assign entry_confidence[e] = confidence;
  end

endmodule
