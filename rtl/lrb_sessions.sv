// Session records, one per checkpoint image, and the restore decision
module lrb_sessions
  import lrb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [TAG_BITS-1:0]       pool_base,
  input  logic [OFFSET_BITS-1:0]    pool_mask,

  output logic                      any_free,
  output logic [SESSION_BITS-1:0]   free_index,
  input  logic                      take,
  input  logic [7:0]                take_loop,

  input  logic                      describe,
  input  logic [SESSION_BITS-1:0]   describe_index,
  input  logic [OFFSET_BITS-1:0]    describe_count,
  input  logic                      describe_writes,
  input  logic [OFFSET_BITS-1:0]    describe_offset,

  input  logic                      release_valid,
  input  logic [SESSION_BITS-1:0]   release_index,

  input  logic                      bru_valid,
  input  logic [SESSION_BITS-1:0]   bru_session,
  input  logic [ITERATION_BITS-1:0] bru_iteration,
  input  logic [OFFSET_BITS-1:0]    bru_tag,
  input  logic                      bru_flush_valid,
  input  logic [SESSION_BITS-1:0]   bru_flush_session,
  input  logic                      bru_flush_kill,
  input  logic                      bru_retire_valid,
  input  logic [SESSION_BITS-1:0]   bru_retire_session,

  output logic                      restore,
  output logic [TAG_BITS-1:0]       restore_base,
  output logic [OFFSET_BITS-1:0]    restore_count,
  output logic [7:0]                restore_loop,
  output logic                      retire_train,
  output logic [7:0]                retire_loop,
  output logic [CHECKPOINTS-1:0]    live
);

  // Records killed by a restore are cleared a cycle later, and are taken as
  // dead in that cycle. This keeps the restore decision off the live bits.
  logic [CHECKPOINTS-1:0] held;
  logic [CHECKPOINTS-1:0] killed;

  assign live = held & ~killed;

  logic [7:0]                loop_id [CHECKPOINTS];
  logic [OFFSET_BITS-1:0]    count [CHECKPOINTS];
  logic [CHECKPOINTS-1:0]    writes;
  logic [OFFSET_BITS-1:0]    branch_offset [CHECKPOINTS];
  logic [CHECKPOINTS-1:0]    restored;
  logic [ITERATION_BITS-1:0] restored_iteration [CHECKPOINTS];

  // older[i][j]: record i was taken before record j
  logic [CHECKPOINTS-1:0]    older [CHECKPOINTS];

  // lowest free record
  always_comb begin
    any_free = 1'b0;
    free_index = '0;
    for (int r = CHECKPOINTS - 1; r >= 0; r--)
      if (!live[r]) begin
        any_free = 1'b1;
        free_index = SESSION_BITS'(r);
      end
  end

  // one-hot selects of the branch unit's sessions
  logic [CHECKPOINTS-1:0] resolve_hit;
  logic [CHECKPOINTS-1:0] flush_hit;
  logic [CHECKPOINTS-1:0] retire_hit;

  always_comb begin
    for (int r = 0; r < CHECKPOINTS; r++) begin
      resolve_hit[r] = bru_session == SESSION_BITS'(r);
      flush_hit[r] = bru_flush_session == SESSION_BITS'(r);
      retire_hit[r] = bru_retire_session == SESSION_BITS'(r);
    end
  end

  // flush kill: the named record and every younger one
  logic [CHECKPOINTS-1:0] flush_kill;

  always_comb begin
    for (int j = 0; j < CHECKPOINTS; j++) begin
      flush_kill[j] = 1'b0;
      for (int i = 0; i < CHECKPOINTS; i++)
        if (flush_hit[i] && (i == j || older[i][j]))
          flush_kill[j] = 1'b1;
      flush_kill[j] = flush_kill[j] && bru_flush_valid && bru_flush_kill;
    end
  end

  // restore decision
  // A record restored at k' ignores every resolution at k' or later, which
  // also covers the wrong-path branches of iterations after k'.
  logic [CHECKPOINTS-1:0] restore_hit;
  logic [CHECKPOINTS-1:0] restore_kill;

  always_comb begin
    for (int r = 0; r < CHECKPOINTS; r++)
      restore_hit[r] = bru_valid && resolve_hit[r] && live[r] && !flush_kill[r]
                       && !(restored[r] && restored_iteration[r] <= bru_iteration);
    restore = |restore_hit;
  end

  always_comb begin
    restore_kill = '0;
    restore_count = '0;
    restore_loop = '0;
    for (int r = 0; r < CHECKPOINTS; r++)
      if (restore_hit[r]) begin
        restore_kill = older[r];
        restore_count = count[r];
        restore_loop = loop_id[r];
      end
  end

  // base(k) from the branch's own tag
  logic [OFFSET_BITS-1:0] subtrahend;
  logic [OFFSET_BITS-1:0] relative;

  always_comb begin
    subtrahend = '0;
    for (int r = 0; r < CHECKPOINTS; r++)
      if (resolve_hit[r] && writes[r])
        subtrahend = branch_offset[r];
    relative = (bru_tag - subtrahend) & pool_mask;
    restore_base = {pool_base[TAG_BITS-1], (pool_base[OFFSET_BITS-1:0] & ~pool_mask) | relative};
  end

  // retire trains the predictor unless the session was restored
  always_comb begin
    retire_train = 1'b0;
    retire_loop = '0;
    for (int r = 0; r < CHECKPOINTS; r++)
      if (bru_retire_valid && retire_hit[r] && live[r]) begin
        retire_train = !restored[r] && !restore_hit[r];
        retire_loop = loop_id[r];
      end
  end

  // live bits and age order
  always_ff @(posedge clk) begin
    if (!rst_n)
      killed <= '0;
    else
      killed <= restore_kill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      restored <= '0;
      for (int r = 0; r < CHECKPOINTS; r++)
        older[r] <= '0;
    end else begin
      for (int r = 0; r < CHECKPOINTS; r++) begin
        if (take && free_index == SESSION_BITS'(r)) begin
          held[r] <= 1'b1;
          restored[r] <= 1'b0;
          older[r] <= '0;
          for (int i = 0; i < CHECKPOINTS; i++)
            if (i != r)
              older[i][r] <= live[i];
        end
        if (restore_hit[r])
          restored[r] <= 1'b1;
        if (flush_kill[r] || killed[r] || (release_valid && release_index == SESSION_BITS'(r))
            || (bru_retire_valid && retire_hit[r]))
          held[r] <= 1'b0;
      end
    end
  end

  // record contents
  always_ff @(posedge clk) begin
    for (int r = 0; r < CHECKPOINTS; r++) begin
      if (take && free_index == SESSION_BITS'(r))
        loop_id[r] <= take_loop;
      if (describe && describe_index == SESSION_BITS'(r)) begin
        count[r] <= describe_count;
        writes[r] <= describe_writes;
        branch_offset[r] <= describe_offset;
      end
      if (restore_hit[r])
        restored_iteration[r] <= bru_iteration;
    end
  end

endmodule
