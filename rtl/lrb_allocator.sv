// Tag-range allocator. The masks of the next two candidate ranges are built a
// cycle ahead from registered positions, so a cycle only checks them against
// the free bitmap and takes one or two ranges. Released tags come back by
// identity, and tags allocated to rows that were never presented are held in
// a pending bitmap until a flush or restore frees them.
module lrb_allocator
  import lrb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [TAG_BITS-1:0]    pool_base,
  input  logic [OFFSET_BITS-1:0] pool_mask,
  input  logic                   pool_reset,

  input  logic                   prepare,
  input  logic [OFFSET_BITS-1:0] count,
  input  logic                   rollback,
  input  logic [OFFSET_BITS-1:0] rollback_base,
  input  logic [OFFSET_BITS-1:0] rollback_count,

  input  logic                   request_first,
  input  logic                   request_second,
  output logic                   grant_first,
  output logic                   grant_second,
  output logic [TAG_BITS-1:0]    base_first,
  output logic [TAG_BITS-1:0]    base_second,

  input  logic                   present_valid,
  input  logic [OFFSET_BITS-1:0] present_start,
  input  logic [OFFSET_BITS-1:0] present_stop,
  input  logic                   free_pending,

  input  logic [LANES-1:0]       release_valid,
  input  logic [LANES*TAG_BITS-1:0] release_tag,

  output logic                   all_free
);

  localparam int POOL = 256;

  // tags from start up to stop, wrapping inside the pool
  // Both ends come from registers, so the mask is two comparisons a bit and
  // no sum. A range is never as long as the pool, so stop below start means
  // that it wraps, and stop equal to start that it is empty.
  function automatic logic [POOL-1:0] range_mask(
    input logic [OFFSET_BITS-1:0] start,
    input logic [OFFSET_BITS-1:0] stop,
    input logic [OFFSET_BITS-1:0] mask
  );
    logic       wrap;
    logic [7:0] index;
    wrap = stop < start;
    for (int i = 0; i < POOL; i++) begin
      index = 8'(i);
      range_mask[i] = ((index & ~mask) == 8'd0)
                      && (wrap ? (index >= start || index < stop) : (index >= start && index < stop));
    end
  endfunction

  function automatic logic [OFFSET_BITS-1:0] advance(
    input logic [OFFSET_BITS-1:0] position,
    input logic [OFFSET_BITS-1:0] step,
    input logic [OFFSET_BITS-1:0] mask
  );
    advance = (position + step) & mask;
  endfunction

  logic [POOL-1:0]        free;
  logic [POOL-1:0]        pending;

  // candidate positions p0 to p3 are D apart; masks of p0 and p1 are registered
  logic [OFFSET_BITS-1:0] position0;
  logic [OFFSET_BITS-1:0] position1;
  logic [OFFSET_BITS-1:0] position2;
  logic [OFFSET_BITS-1:0] position3;
  logic [OFFSET_BITS-1:0] position4;
  logic [POOL-1:0]        mask_first;
  logic [POOL-1:0]        mask_second;
  logic [OFFSET_BITS-1:0] length;
  logic [1:0]             setup;
  logic                   ready;

  logic [POOL-1:0]        mask_third;
  logic [POOL-1:0]        mask_fourth;

  assign mask_third = range_mask(position2, position3, pool_mask);
  assign mask_fourth = range_mask(position3, position4, pool_mask);

  // range check
  logic first_free;
  logic second_free;
  logic step_past;
  logic [1:0] taken;

  assign first_free = &(free | ~mask_first);
  assign second_free = &(free | ~mask_second);
  assign grant_first = ready && request_first && first_free;
  assign grant_second = grant_first && request_second && second_free;
  assign step_past = ready && request_first && !first_free;
  assign taken = grant_second ? 2'd2 : (grant_first || step_past) ? 2'd1 : 2'd0;

  assign base_first = {pool_base[TAG_BITS-1], (pool_base[OFFSET_BITS-1:0] & ~pool_mask) | position0};
  assign base_second = {pool_base[TAG_BITS-1], (pool_base[OFFSET_BITS-1:0] & ~pool_mask) | position1};

  // candidate pipeline
  // After a rollback only p0 is right. A prepare then rebuilds p1 to p3 and
  // both masks in two cycles, long before the session's first row.
  always_ff @(posedge clk) begin
    if (!rst_n || pool_reset) begin
      position0 <= '0;
      ready <= 1'b0;
      setup <= 2'd0;
    end else if (rollback) begin
      position0 <= advance(rollback_base, rollback_count, pool_mask);
      ready <= 1'b0;
      setup <= 2'd0;
    end else if (prepare) begin
      ready <= 1'b0;
      setup <= 2'd1;
    end else if (setup == 2'd1) begin
      setup <= 2'd2;
    end else if (setup == 2'd2 || taken == 2'd2) begin
      position0 <= position2;
      ready <= 1'b1;
      setup <= 2'd0;
    end else if (taken == 2'd1) begin
      position0 <= position1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= '0;
      position1 <= '0;
      position2 <= '0;
      position3 <= '0;
      position4 <= '0;
    end else if (prepare) begin
      length <= count;
    end else if (setup == 2'd1) begin
      position2 <= position0;
      position3 <= advance(position0, length, pool_mask);
      position4 <= advance(position0, {length[6:0], 1'b0}, pool_mask);
    end else if (setup == 2'd2 || taken == 2'd2) begin
      position1 <= position3;
      position2 <= position4;
      position3 <= advance(position4, length, pool_mask);
      position4 <= advance(position4, {length[6:0], 1'b0}, pool_mask);
      mask_first <= mask_third;
      mask_second <= mask_fourth;
    end else if (taken == 2'd1) begin
      position1 <= position2;
      position2 <= position3;
      position3 <= position4;
      position4 <= advance(position4, length, pool_mask);
      mask_first <= mask_second;
      mask_second <= mask_third;
    end
  end

  // releases by identity
  logic [POOL-1:0] release_mask;

  always_comb begin
    logic [TAG_BITS-1:0] tag;
    release_mask = '0;
    for (int s = 0; s < LANES; s++) begin
      tag = release_tag[TAG_BITS*s +: TAG_BITS];
      if (release_valid[s] && ((tag ^ pool_base) & {1'b1, ~pool_mask}) == '0)
        release_mask[tag[OFFSET_BITS-1:0] & pool_mask] = 1'b1;
    end
  end

  // presented rows leave the pending bitmap one cycle after their pop
  // A flush or restore frees the pending tags one cycle late, once the row
  // popped at E0 has left the bitmap. Nothing is allocated in between.
  logic                   present_q;
  logic [OFFSET_BITS-1:0] present_start_q;
  logic [OFFSET_BITS-1:0] present_stop_q;
  logic [POOL-1:0]        present_mask;
  logic                   release_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_q <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      present_q <= present_valid;
      release_pending <= free_pending;
    end
    present_start_q <= present_start;
    present_stop_q <= present_stop;
  end

  assign present_mask = present_q ? range_mask(present_start_q, present_stop_q, pool_mask) : '0;

  // free and pending bitmaps
  logic [POOL-1:0] allocated;
  logic [POOL-1:0] unpresented;

  assign allocated = (grant_first ? mask_first : '0) | (grant_second ? mask_second : '0);
  assign unpresented = pending & ~present_mask;

  // Both bitmaps are clocked in groups of eight tags, and a group only in a
  // cycle that can change it. Every enable carries the clear terms (rst_n and a
  // pool reset) and the pending release, so a core reset in mid-replay still
  // reaches every bit. A group can be taken only where a candidate mask has its
  // bits, so the registered masks stand in for the grants.
  localparam int GROUPS = POOL / 8;

  logic [GROUPS-1:0] free_load;
  logic [GROUPS-1:0] pending_load;
  logic              clear;

  assign clear = !rst_n || pool_reset || release_pending;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      free_load[g] = clear || |mask_first[8*g +: 8] || |mask_second[8*g +: 8] || |release_mask[8*g +: 8];
      pending_load[g] = clear || |mask_first[8*g +: 8] || |mask_second[8*g +: 8]
                        || |(pending[8*g +: 8] & present_mask[8*g +: 8]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic       free_clk;
    logic       pending_clk;
    logic [7:0] free_bits;
    logic [7:0] pending_bits;

    lrb_clock_gate u_free_gate (
      .clk(clk),
      .enable(free_load[g]),
      .test_enable(scan_en),
      .gated_clk(free_clk)
    );

    lrb_clock_gate u_pending_gate (
      .clk(clk),
      .enable(pending_load[g]),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge free_clk) begin
      if (!rst_n || pool_reset) begin
        free_bits <= '1;
      end else begin
        free_bits <= (free_bits & ~allocated[8*g +: 8]) | release_mask[8*g +: 8]
                     | (release_pending ? unpresented[8*g +: 8] : '0);
      end
    end

    always_ff @(posedge pending_clk) begin
      if (!rst_n || pool_reset) begin
        pending_bits <= '0;
      end else begin
        pending_bits <= release_pending ? '0 : (unpresented[8*g +: 8] | allocated[8*g +: 8]);
      end
    end

    assign free[8*g +: 8] = free_bits;
    assign pending[8*g +: 8] = pending_bits;
  end

  // every pool tag back
  // Tags outside the pool are never taken, so their bits stay set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_free <= 1'b1;
    end else begin
      all_free <= &free;
    end
  end

  // a taken range is all free, and nothing is taken while pending tags are freed
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(allocated & ~free)));
      assert (!(release_pending && |allocated));
    end
  end

endmodule
