// Top-level testbench of lrb_top: decoders, renamer, branch unit and AHB master against the reference model

module lrb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECKPOINTS = lrb_pkg::CHECKPOINTS;

  // decoder program segments
  localparam int STRAIGHT = 0;
  localparam int LOOP = 1;
  localparam int SWEEP = 2;

  // decoder states
  localparam int RUN = 0;
  localparam int WAIT_ANSWER = 1;
  localparam int HELD = 2;
  localparam int WAIT_REDIRECT = 3;
  localparam int DONE = 4;

  // misaligned presentation of a loop
  localparam int ALIGNED = 0;
  localparam int SPLIT = 1;
  localparam int TAIL = 2;

  // credit return
  localparam int CREDIT_STEADY = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_WITH_GROUP = 2;

  // ports
  logic clk = 0;
  logic rst_n = 1;
  logic hclk = 0;
  logic hresetn = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [44:0] scan_in = '0;
  wire [44:0] scan_out;

  logic [7:0] dec_valid = '0;
  logic [8*92-1:0] dec_uop = '0;
  wire dec_ready;
  wire dec_continue;
  wire dec_replay;
  wire dec_resume_loop;
  wire dec_resume_redirect;

  wire [7:0] ren_valid;
  wire [8*128-1:0] ren_uop;
  logic ren_credit = 0;
  wire ren_exit_valid;
  wire ren_exit_restore;
  wire [1:0] ren_exit_session;
  wire [11:0] ren_exit_iteration;
  wire [64*9-1:0] ren_exit_map;
  wire ren_map_request;
  logic ren_map_valid = 0;
  logic [2:0] ren_map_beat = '0;
  logic [71:0] ren_map_data = '0;
  logic [7:0] ren_release_valid = '0;
  logic [71:0] ren_release_tag = '0;

  logic bru_valid = 0;
  logic [1:0] bru_session = '0;
  logic [11:0] bru_iteration = '0;
  logic bru_exit = 0;
  logic [8:0] bru_tag = '0;
  logic bru_flush_valid = 0;
  logic [1:0] bru_flush_session = '0;
  logic bru_flush_kill = 0;
  logic bru_retire_valid = 0;
  logic [1:0] bru_retire_session = '0;

  logic ahb_hsel = 0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  lrb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(dec_valid),
    .dec_uop(dec_uop),
    .dec_ready(dec_ready),
    .dec_continue(dec_continue),
    .dec_replay(dec_replay),
    .dec_resume_loop(dec_resume_loop),
    .dec_resume_redirect(dec_resume_redirect),
    .ren_valid(ren_valid),
    .ren_uop(ren_uop),
    .ren_credit(ren_credit),
    .ren_exit_valid(ren_exit_valid),
    .ren_exit_restore(ren_exit_restore),
    .ren_exit_session(ren_exit_session),
    .ren_exit_iteration(ren_exit_iteration),
    .ren_exit_map(ren_exit_map),
    .ren_map_request(ren_map_request),
    .ren_map_valid(ren_map_valid),
    .ren_map_beat(ren_map_beat),
    .ren_map_data(ren_map_data),
    .ren_release_valid(ren_release_valid),
    .ren_release_tag(ren_release_tag),
    .bru_valid(bru_valid),
    .bru_session(bru_session),
    .bru_iteration(bru_iteration),
    .bru_exit(bru_exit),
    .bru_tag(bru_tag),
    .bru_flush_valid(bru_flush_valid),
    .bru_flush_session(bru_flush_session),
    .bru_flush_kill(bru_flush_kill),
    .bru_retire_valid(bru_retire_valid),
    .bru_retire_session(bru_retire_session),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // clocks
  real period_ns = 1.25;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock may be set off 400 MHz to sweep its phase against clk.
  real hclk_half_ns = 1.25;
  initial forever #(hclk_half_ns) hclk = ~hclk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  lrb_model model;
  string test_name;
  int seed = 1;

  // environment state
  bit env_on = 0;
  bit core_in_reset = 1;
  int reset_release_cycle = -100;
  int reset_assert_cycle = 0;

  // loops and program
  bit [91:0] loop_body[16][264];
  int loop_n[16];
  int loop_misalign[16];
  int program_kind[$];
  int program_loop[$];
  int program_trips[$];
  int segment;
  int iteration;
  int group_index;
  int decoder_mode = DONE;
  int pause_until = 0;
  bit target_pending = 0;
  int target_segment;
  int target_iteration;
  bit decoders_wait_for_pending = 1;
  int bubble_percent = 0;
  int last_record_change = -100;
  int held_serial = 0;
  int exit_iteration_seen = 0;

  // exit map hold between strobes
  bit exit_map_strobed = 0;
  bit [64*9-1:0] exit_map_last;
  int exit_map_changes[$];
  int last_stop_drive = -100;

  // sessions as the branch unit sees them
  int session_segment[int];
  int session_offset[int];
  int session_trips[int];
  int pending_count[int];
  bit pending_branch[int];

  // resolutions waiting to be driven
  int bru_due[$];
  int bru_sess[$];
  int bru_iter[$];
  bit bru_exit_q[$];
  int bru_tag_q[$];
  int bru_serial_q[$];
  int bru_delay = 3;
  bit wrong_path_resolve = 0;
  bit drop_squashed = 0;
  bit younger_first = 0;
  bit hold_until_next_session = 0;
  int held_true_index = -1;
  int true_due = 0;

  // background flushes and register traffic of the random runs
  bit traffic_on = 0;
  int flush_gap_low = 0;
  int flush_gap_high = 0;

  // flush request from a test
  bit flush_request = 0;
  bit flush_kill = 0;
  int flush_session = 0;
  int flush_target = 0;

  // renamer
  int credits = 8;
  int renamer_queue = 0;
  int credit_mode = CREDIT_STEADY;
  bit commit_on = 1;
  int commit_lag = 6;
  bit extra_releases = 0;
  int beat_order[8];
  int beats_sent = 8;
  int beat_next = 0;
  int beat_hold = 0;
  bit [64*9-1:0] beat_map;
  int last_present = 0;
  int last_take = 0;
  bit stall_reported = 0;

  // figures
  int replay_uops_at[$];
  int replay_cycle_at[$];
  bit previous_replay = 0;

  // AHB master
  bit ahb_go = 0;
  bit ahb_write_request = 0;
  logic [31:0] ahb_address = '0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  bit ahb_done = 0;
  bit ahb_error = 0;
  bit ahb_aborted = 0;
  logic [31:0] ahb_rdata = '0;
  int ahb_state = 0;
  int ahb_wait = 0;
  bit ahb_error_first = 0;
  int fabric_reset_edges = 0;

  function automatic void fail(string text);
    model.mismatch(text);
  endfunction

  // micro-op construction

  function automatic int mix(int a, int b, int c);
    int h;
    h = a * 1103515245 + b * 12345 + c * 2654435761 + seed * 97;
    h = h ^ (h >>> 13);
    h = h * 1274126177;
    return h ^ (h >>> 16);
  endfunction

  function automatic bit [91:0] make_uop(int payload, bit s0v, int s0, bit s1v, int s1, bit s2v, int s2, bit dv, int dest,
                                          bit start_mark, bit end_mark, int loop_id);
    bit [91:0] uop;
    uop = '0;
    uop[47:0] = {16'(payload >>> 7), 32'(payload)};
    uop[53:48] = 6'(s0);
    uop[54] = s0v;
    uop[60:55] = 6'(s1);
    uop[61] = s1v;
    uop[67:62] = 6'(s2);
    uop[68] = s2v;
    uop[74:69] = 6'(dest);
    uop[75] = dv;
    uop[76] = start_mark;
    uop[77] = end_mark;
    uop[85:78] = 8'(loop_id);
    return uop;
  endfunction

  // a body of n micro-ops with d destination writers; registers 1 to 7 are rewritten so that
  // several are written twice and read across iterations, and registers 8 to 15 are live-ins
  function automatic void build_loop(int index, int loop_id, int n, int d, bit branch_writes, int misalign);
    int writers;
    int plain;
    int plain_writers;
    int modulus;
    writers = 0;
    plain = n - 1;
    plain_writers = branch_writes ? d - 1 : d;
    modulus = (d > 7) ? 7 : ((d > 2) ? d - 1 : 1);
    loop_n[index] = n;
    loop_misalign[index] = misalign;
    for (int p = 0; p < n; p++) begin
      int h;
      bit closing;
      bit writes;
      int dest;
      h = mix(index, p, loop_id);
      closing = (p == n - 1);
      if (closing)
        writes = branch_writes;
      else
        writes = (plain > 0) && (((p + 1) * plain_writers) / plain != (p * plain_writers) / plain);
      dest = 1 + (writers % modulus);
      if (writes)
        writers++;
      loop_body[index][p] = make_uop(h, 1, 1 + ((h >>> 3) & 7), (h & 3) != 0, 8 + ((h >>> 6) & 7), (h & 12) == 12, (h >>> 9) & 63,
                                     writes, closing ? 9 : dest, p == 0, closing, loop_id);
    end
  endfunction

  // a body in which micro-op p writes register p, so that every register ends a session on a pool tag
  function automatic void build_sweep_loop(int index, int loop_id);
    loop_n[index] = 64;
    loop_misalign[index] = ALIGNED;
    for (int p = 0; p < 64; p++) begin
      int h;
      h = mix(index, p, loop_id);
      loop_body[index][p] = make_uop(h, 1, (h >>> 3) & 63, 1, (h >>> 9) & 63, 0, 0, 1, p, p == 0, p == 63, loop_id);
    end
  endfunction

  // eight micro-ops that write registers first to first + 7 and read them two and four slots on,
  // so each source is produced either earlier in the iteration or by the previous one
  function automatic void build_block_loop(int index, int loop_id, int first);
    loop_n[index] = 8;
    loop_misalign[index] = ALIGNED;
    for (int p = 0; p < 8; p++)
      loop_body[index][p] = make_uop(mix(index, p, loop_id), 1, first + (p + 2) % 8, 1, first + (p + 4) % 8, 0, 0, 1, first + p,
                                     p == 0, p == 7, loop_id);
  endfunction

  // four micro-ops that read twelve registers from first on as live-ins and write only first + 12
  function automatic void build_live_in_loop(int index, int loop_id, int first);
    loop_n[index] = 4;
    loop_misalign[index] = ALIGNED;
    for (int p = 0; p < 4; p++)
      loop_body[index][p] = make_uop(mix(index, p, loop_id), 1, (first + 3 * p) % 64, 1, (first + 3 * p + 1) % 64, 1,
                                     (first + 3 * p + 2) % 64, p == 0, (first + 12) % 64, p == 0, p == 3, loop_id);
  endfunction

  // A sweep whose micro-op p writes register p + 33 (mod 64) and whose closing branch writes
  // nothing, so every register gets another offset than in the plain sweep (r32, unwritten, has 0
  // against 32) and only the plain sweep's base needs the branch offset taken off.
  function automatic void build_shifted_sweep_loop(int index, int loop_id);
    loop_n[index] = 64;
    loop_misalign[index] = ALIGNED;
    for (int p = 0; p < 64; p++) begin
      int h;
      h = mix(index, p, loop_id);
      loop_body[index][p] = make_uop(h, 1, (h >>> 3) & 63, 1, (h >>> 9) & 63, 0, 0, p < 63, (p + 33) % 64, p == 0, p == 63,
                                     loop_id);
    end
  endfunction

  // Row 0 writes r16 to r23 (slot l writes 16 + l), and rows 1 and 2 read them back on every source
  // of every lane, so those reads resolve through the last-writer table rather than by forwarding
  // inside the group. Row 2 writes r24 to r30 for row 0 of the next iteration.
  function automatic void build_cross_row_loop(int index, int loop_id);
    loop_n[index] = 24;
    loop_misalign[index] = ALIGNED;
    for (int l = 0; l < 8; l++) begin
      loop_body[index][l] = make_uop(mix(index, l, loop_id), 1, 24 + l, 1, 18, 0, 0, 1, 16 + l, l == 0, 0, loop_id);
      loop_body[index][8 + l] = make_uop(mix(index, 8 + l, loop_id), 1, 16 + l, 1, 18, 1, 23 - l, 0, 0, 0, 0, loop_id);
      loop_body[index][16 + l] = make_uop(mix(index, 16 + l, loop_id), 1, 18, 1, 16 + ((l + 3) % 8), 1, 18, l < 7, 24 + l,
                                          0, l == 7, loop_id);
    end
  endfunction

  function automatic bit [91:0] filler_uop(int where, int s);
    int h;
    h = mix(where, s, 77);
    return make_uop(h, 1, (h >>> 4) & 63, 1, (h >>> 10) & 63, 0, 0, (h & 1), 16 + ((h >>> 16) & 15), 0, 0, 0);
  endfunction

  // groups of the current program position

  function automatic int groups_in_iteration(int index);
    int rows;
    rows = (loop_n[index] + 7) / 8;
    return rows + ((loop_misalign[index] == SPLIT && loop_n[index] > 8) ? 1 : 0);
  endfunction

  function automatic void loop_group(int index, int g, output bit [7:0] valid, output bit [8*92-1:0] uop, output bit last);
    int n;
    int rows;
    int row;
    bit [7:0] keep;
    bit split;
    n = loop_n[index];
    rows = (n + 7) / 8;
    row = g;
    keep = 8'hFF;
    split = (loop_misalign[index] == SPLIT && n > 8);
    if (split) begin
      row = (g == 0) ? 0 : g - 1;
      keep = (g == 0) ? 8'h0F : ((g == 1) ? 8'hF0 : 8'hFF);
    end
    valid = '0;
    uop = '0;
    for (int l = 0; l < 8; l++)
      if (8 * row + l < n && keep[l]) begin
        valid[l] = 1;
        uop[92*l +: 92] = loop_body[index][8 * row + l];
      end
    last = (row == rows - 1);
    if (last && loop_misalign[index] == TAIL && n % 8 != 0) begin
      valid[n % 8] = 1;
      uop[92*(n % 8) +: 92] = filler_uop(index, 99);
    end
  endfunction

  function automatic void straight_group(int where, int g, output bit [7:0] valid, output bit [8*92-1:0] uop);
    valid = 8'hFF;
    for (int l = 0; l < 8; l++)
      uop[92*l +: 92] = filler_uop(where * 64 + g, l);
  endfunction

  // non-loop code that writes register 8g + l in slot l of group g
  function automatic void sweep_group(int g, output bit [7:0] valid, output bit [8*92-1:0] uop);
    valid = 8'hFF;
    for (int l = 0; l < 8; l++) begin
      int h;
      h = mix(g, l, 55);
      uop[92*l +: 92] = make_uop(h, 1, (h >>> 4) & 63, 0, 0, 0, 0, 1, 8 * g + l, 0, 0, 0);
    end
  endfunction

  // program set-up from the tests

  function automatic void add_straight(int groups);
    program_kind.push_back(STRAIGHT);
    program_loop.push_back(0);
    program_trips.push_back(groups);
  endfunction

  function automatic void add_sweep();
    program_kind.push_back(SWEEP);
    program_loop.push_back(0);
    program_trips.push_back(8);
  endfunction

  function automatic void add_loop(int index, int trips);
    program_kind.push_back(LOOP);
    program_loop.push_back(index);
    program_trips.push_back(trips);
  endfunction

  function automatic void start_program();
    if (decoder_mode == DONE) begin
      decoder_mode = RUN;
      if (segment >= program_kind.size())
        decoder_mode = DONE;
    end
  endfunction

  function automatic void next_segment();
    segment++;
    iteration = 0;
    group_index = 0;
    if (segment >= program_kind.size())
      decoder_mode = DONE;
  endfunction

  function automatic void go_to(int seg, int iter);
    segment = seg;
    iteration = iter;
    group_index = 0;
    decoder_mode = RUN;
    if (segment < program_kind.size() && program_kind[segment] == LOOP && iteration >= program_trips[segment])
      next_segment();
    if (segment >= program_kind.size())
      decoder_mode = DONE;
  endfunction

  // the core redirects fetch; the decoders start there after the two quiet cycles
  function automatic void redirect(int seg, int iter);
    target_pending = 1;
    target_segment = seg;
    target_iteration = iter;
    pause_until = cycle + 3;
  endfunction

  // observation at the falling edge

  function automatic void observe();
    bit strobe;
    bit falling;
    strobe = ren_exit_valid;
    falling = previous_replay && !dec_replay;

    if (ren_valid != 0) begin
      int uops;
      bit replayed;
      uops = 0;
      replayed = 0;
      if (credits <= 0)
        fail($sformatf("group presented with no credit (valid %02h)", ren_valid));
      credits--;
      renamer_queue++;
      last_present = cycle;
      for (int s = 0; s < 8; s++)
        if (ren_valid[s]) begin
          uops++;
          if (ren_uop[128*s + 91])
            replayed = 1;
        end
      if (replayed) begin
        replay_uops_at.push_back(uops);
        replay_cycle_at.push_back(cycle);
      end
      model.present(ren_valid, ren_uop, cycle);
    end

    // branches presented this cycle
    while (model.branch_serial.size() > 0)
      branch_seen(model.branch_serial.pop_front(), model.branch_session.pop_front(), model.branch_iteration.pop_front(),
                  model.branch_tag.pop_front(), model.branch_marked.pop_front());

    check_exit_map_hold(strobe);

    if (strobe) begin
      if (!ren_exit_restore)
        exit_iteration_seen = ren_exit_iteration;
      model.exit_strobe(ren_exit_restore, ren_exit_session, ren_exit_iteration, ren_exit_map, falling, dec_resume_loop,
                        dec_resume_redirect, cycle);
    end

    if (falling) begin
      model.replay_fall(cycle, dec_resume_loop, dec_resume_redirect, strobe, strobe && ren_exit_restore);
      if (decoder_mode == HELD)
        decoders_resume(dec_resume_loop, dec_resume_redirect);
    end

    if (dec_replay && !previous_replay) begin
      model.replay_rise(cycle);
      if (decoder_mode != WAIT_ANSWER)
        fail("dec_replay rose while the decoders were not waiting for an answer");
      decoder_mode = HELD;
      held_serial = model.generator_serial;
      session_segment[held_serial] = segment;
      session_offset[held_serial] = iteration;
      session_trips[held_serial] = program_trips[segment];
      pending_count[held_serial] = 0;
      if (hold_until_next_session && held_true_index >= 0) begin
        bru_due[held_true_index] = cycle + 8;
        held_true_index = -1;
      end
    end
    previous_replay = dec_replay;

    if (dec_continue) begin
      model.answer_continue(cycle);
      if (decoder_mode == WAIT_ANSWER) begin
        iteration++;
        group_index = 0;
        decoder_mode = RUN;
        if (iteration >= program_trips[segment])
          next_segment();
      end
    end

    if (ren_map_request && model.map_request(cycle)) begin
      beat_map = model.map_image();
      for (int i = 0; i < 8; i++)
        beat_order[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int t;
        j = $urandom_range(i, 0);
        t = beat_order[i];
        beat_order[i] = beat_order[j];
        beat_order[j] = t;
      end
      beats_sent = 0;
      beat_next = cycle + 1 + beat_hold;
    end

    // liveness: a waiting group with a credit left must move
    if (credits > 0 && model.pass_queue.size() > 0 && !model.pass_queue[0].optional
        && cycle - last_present > 60 && cycle - last_take > 60 && !stall_reported) begin
      fail("a taken group was not presented within 60 cycles with a credit left");
      stall_reported = 1;
    end

    model.tick(cycle);
  endfunction

  // The exit registers load up to two cycles ahead of their strobe, and a flush can cancel a strobe
  // whose load has already been issued, so a change is accepted next to either.
  function automatic void check_exit_map_hold(bit strobe);
    if (exit_map_strobed && ren_exit_map != exit_map_last)
      exit_map_changes.push_back(cycle);
    exit_map_last = ren_exit_map;
    while (exit_map_changes.size() > 0 && cycle > exit_map_changes[0] + 3) begin
      int changed;
      changed = exit_map_changes.pop_front();
      if (last_stop_drive < changed - 8 || last_stop_drive > changed + 3)
        fail($sformatf("ren_exit_map changed in cycle %0d with no strobe after it", changed));
    end
    if (strobe) begin
      exit_map_strobed = 1;
      exit_map_changes.delete();
    end
  endfunction

  function automatic void decoders_resume(bit resume_loop, bit resume_redirect);
    int serial;
    bit pending;
    serial = held_serial;
    pending = pending_count.exists(serial) && pending_count[serial] > 0;
    if (resume_redirect) begin
      decoder_mode = WAIT_REDIRECT;
      return;
    end
    if (pending && decoders_wait_for_pending) begin
      decoder_mode = WAIT_REDIRECT;
      return;
    end
    if (resume_loop)
      go_to(session_segment[serial], session_offset[serial] + exit_iteration_seen + 1);
    else
      go_to(session_segment[serial] + 1, 0);
  endfunction

  // the branch unit reports closing branches whose outcome differs from their mark
  function automatic void branch_seen(int serial, int session, int iter, int tag, bit marked);
    int l;
    int trips;
    l = session_offset[serial] + iter;
    trips = session_trips[serial];
    if (l <= trips - 1) begin
      bit outcome_exit;
      outcome_exit = (l == trips - 1);
      if (marked != outcome_exit) begin
        bru_due.push_back(cycle + bru_delay);
        bru_sess.push_back(session);
        bru_iter.push_back(iter);
        bru_exit_q.push_back(outcome_exit);
        bru_tag_q.push_back(tag);
        bru_serial_q.push_back(serial);
        pending_count[serial]++;
        pending_branch[serial * 4096 + iter] = 1;
        true_due = cycle + bru_delay;
        if (younger_first || hold_until_next_session) begin
          bru_due[bru_due.size() - 1] = 1 << 30;
          held_true_index = bru_due.size() - 1;
        end
      end
    end else if (!marked && ((wrong_path_resolve && l == trips && iter > 1) || (younger_first && l == trips + 2))) begin
      int due;
      due = younger_first ? cycle + 2 : ((true_due + 1 > cycle + bru_delay) ? true_due + 1 : cycle + bru_delay);
      bru_due.push_back(due);
      bru_sess.push_back(session);
      bru_iter.push_back(iter);
      bru_exit_q.push_back(1);
      bru_tag_q.push_back(tag);
      bru_serial_q.push_back(serial);
      if (younger_first && held_true_index >= 0) begin
        bru_due[held_true_index] = cycle + 4;
        held_true_index = -1;
      end
    end
  endfunction

  // A core never resolves a branch that a flush or a restore of an older session has squashed, and the
  // record may already belong to a new session, so the random runs drop such resolutions.
  function automatic void forget_squashed();
    for (int i = bru_due.size() - 1; i >= 0; i--) begin
      int session;
      int serial;
      session = bru_sess[i];
      serial = bru_serial_q[i];
      if (model.records[session].live && model.records[session].serial == serial)
        continue;
      if (pending_branch.exists(serial * 4096 + bru_iter[i])) begin
        pending_branch.delete(serial * 4096 + bru_iter[i]);
        pending_count[serial]--;
      end
      if (held_true_index == i)
        held_true_index = -1;
      else if (held_true_index > i)
        held_true_index--;
      bru_due.delete(i);
      bru_sess.delete(i);
      bru_iter.delete(i);
      bru_exit_q.delete(i);
      bru_tag_q.delete(i);
      bru_serial_q.delete(i);
    end
  endfunction

  // branch unit drive: flushes first, then one resolution, then retires

  function automatic void branch_drive();
    int pick;
    pick = -1;
    bru_valid = 0;
    bru_flush_valid = 0;
    bru_flush_kill = 0;
    bru_retire_valid = 0;

    if (drop_squashed)
      forget_squashed();

    if (flush_request) begin
      int orphan;
      flush_request = 0;
      orphan = model.oldest_without_branch();
      if (orphan >= 0 && (!flush_kill || model.records[orphan].age < model.records[flush_session].age)) begin
        flush_kill = 1;
        flush_session = orphan;
      end
      bru_flush_valid = 1;
      bru_flush_kill = flush_kill;
      bru_flush_session = 2'(flush_session);
      model.flush(cycle, flush_kill, flush_session);
      last_stop_drive = cycle;
      beats_sent = 8;
      last_record_change = cycle;
      redirect(flush_target, 0);
      return;
    end

    for (int i = 0; i < bru_due.size(); i++)
      if (bru_due[i] <= cycle && (pick < 0 || bru_due[i] < bru_due[pick]))
        pick = i;
    if (pick >= 0) begin
      int serial;
      int session;
      int iter;
      bit exit_taken;
      bit restores;
      serial = bru_serial_q[pick];
      session = bru_sess[pick];
      iter = bru_iter[pick];
      exit_taken = bru_exit_q[pick];
      bru_valid = 1;
      bru_session = 2'(session);
      bru_iteration = 12'(iter);
      bru_exit = exit_taken;
      bru_tag = 9'(bru_tag_q[pick]);
      if (pending_branch.exists(serial * 4096 + iter)) begin
        pending_branch.delete(serial * 4096 + iter);
        pending_count[serial]--;
      end
      restores = model.resolve(cycle, session, iter, exit_taken, bru_tag_q[pick]);
      if (held_true_index > pick)
        held_true_index--;
      bru_due.delete(pick);
      bru_sess.delete(pick);
      bru_iter.delete(pick);
      bru_exit_q.delete(pick);
      bru_tag_q.delete(pick);
      bru_serial_q.delete(pick);
      if (restores) begin
        last_stop_drive = cycle;
        beats_sent = 8;
        last_record_change = cycle;
        if (exit_taken)
          redirect(session_segment[serial] + 1, 0);
        else
          redirect(session_segment[serial], session_offset[serial] + iter + 1);
      end
      return;
    end

    begin
      int session;
      session = model.retire_ready();
      if (session >= 0) begin
        bru_retire_valid = 1;
        bru_retire_session = 2'(session);
        model.retire(cycle, session);
        last_record_change = cycle;
      end
    end
  endfunction

  // decoder drive

  function automatic void decoder_drive();
    bit [7:0] valid;
    bit [8*92-1:0] uop;
    bit last;
    bit taken;
    valid = '0;
    uop = '0;
    last = 0;

    if (target_pending && decoder_mode != HELD) begin
      target_pending = 0;
      go_to(target_segment, target_iteration);
    end
    dec_valid = '0;
    if (decoder_mode != RUN || cycle < pause_until)
      return;
    if (bubble_percent > 0 && $urandom_range(99, 0) < bubble_percent)
      return;

    if (program_kind[segment] == STRAIGHT)
      straight_group(segment, group_index, valid, uop);
    else if (program_kind[segment] == SWEEP)
      sweep_group(group_index, valid, uop);
    else begin
      int index;
      index = program_loop[segment];
      loop_group(index, group_index, valid, uop, last);
      // records freed in the last few cycles make the capture decision ambiguous, so wait
      if (group_index == 0 && cycle - last_record_change < 8)
        return;
    end
    dec_valid = valid;
    dec_uop = uop;
    taken = dec_ready && (valid != 0);
    if (!taken)
      return;
    last_take = cycle;
    if (model.take(valid, uop, cycle)) begin
      decoder_mode = WAIT_ANSWER;
      return;
    end
    group_index++;
    if (program_kind[segment] != LOOP) begin
      if (group_index >= program_trips[segment])
        next_segment();
    end else if (group_index >= groups_in_iteration(program_loop[segment])) begin
      // the loop end group was dropped by a flush
      group_index = 0;
    end
  endfunction

  // renamer drive: credits, map beats, releases

  function automatic void renamer_drive();
    int slot_count;
    slot_count = 0;
    ren_credit = 0;
    case (credit_mode)
      CREDIT_STEADY:
        if (renamer_queue > 0) begin
          ren_credit = 1;
          renamer_queue--;
          credits++;
        end
      CREDIT_WITH_GROUP:
        if (renamer_queue > 0 && ren_valid != 0) begin
          ren_credit = 1;
          renamer_queue--;
          credits++;
        end
      default: ;
    endcase

    // Beat and data are don't-care without ren_map_valid, so they carry junk,
    // except in the workload run, whose activity gives the power and IR figures.
    ren_map_valid = 0;
    if (test_name != "workload") begin
      ren_map_beat = 3'(mix(cycle, 1, 88));
      ren_map_data = {8'(mix(cycle, 2, 88)), 32'(mix(cycle, 3, 88)), 32'(mix(cycle, 4, 88))};
    end
    if (beats_sent < 8 && cycle >= beat_next) begin
      int b;
      b = beat_order[beats_sent];
      ren_map_valid = 1;
      ren_map_beat = 3'(b);
      ren_map_data = beat_map[72*b +: 72];
      beats_sent++;
      beat_next = cycle + 1 + $urandom_range(2, 0);
    end

    ren_release_valid = '0;
    ren_release_tag = '0;
    while (slot_count < 8 && model.release_queue.size() > 0) begin
      int tag;
      tag = model.release_queue.pop_front();
      ren_release_valid[slot_count] = 1;
      ren_release_tag[9*slot_count +: 9] = 9'(tag);
      model.released(tag, cycle);
      slot_count++;
    end
    while (commit_on && slot_count < 8 && model.history.size() > 0 && model.history[0].cycle <= cycle - commit_lag) begin
      int tag;
      if (model.history[0].branch && pending_branch.exists(model.history[0].serial * 4096 + model.history[0].iteration))
        break;
      tag = model.commit_oldest();
      if (tag >= 0) begin
        ren_release_valid[slot_count] = 1;
        ren_release_tag[9*slot_count +: 9] = 9'(tag);
        model.released(tag, cycle);
        slot_count++;
      end
    end
    // a tag twice in one cycle and a tag outside the pool are both ignored
    if (extra_releases && slot_count > 0 && slot_count < 7) begin
      ren_release_valid[slot_count] = 1;
      ren_release_tag[9*slot_count +: 9] = ren_release_tag[8:0];
      ren_release_valid[slot_count + 1] = 1;
      ren_release_tag[9*(slot_count + 1) +: 9] = 9'(model.pool_base ^ 9'h100);
    end
  endfunction

  // one core cycle of the environment
  always @(negedge clk) begin
    if (env_on) begin
      if (!rst_n || core_in_reset) begin
        // the synchronized reset clears dec_ready at the first edge after rst_n falls
        if (dec_ready === 1'b1 && cycle > reset_assert_cycle)
          fail("dec_ready high while the core domain is in reset");
        dec_valid <= '0;
      end else begin
        observe();
        branch_drive();
        decoder_drive();
        renamer_drive();
      end
    end
  end

  // AHB-Lite master on the fabric clock
  always @(negedge hclk) begin
    if (!hresetn) begin
      // the slave's flops take the synchronized reset at the first fabric edge of the reset
      if (env_on && fabric_reset_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB outputs not idle and OKAY while hresetn is low");
      fabric_reset_edges++;
      if (ahb_state != 0 || ahb_go) begin
        ahb_aborted = 1;
        ahb_done = 1;
        ahb_go = 0;
      end
      ahb_state = 0;
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
    end else begin
      fabric_reset_edges = 0;
      case (ahb_state)
        0:
          if (ahb_go) begin
            ahb_go = 0;
            ahb_done = 0;
            ahb_aborted = 0;
            ahb_error = 0;
            ahb_error_first = 0;
            ahb_hsel <= 1;
            ahb_htrans <= 2'b10;
            ahb_haddr <= ahb_address;
            ahb_hwrite <= ahb_write_request;
            ahb_hsize <= ahb_size;
            ahb_state = 1;
            ahb_wait = 0;
          end
        1: begin
          ahb_hsel <= 0;
          ahb_htrans <= 2'b00;
          ahb_hwdata <= ahb_wdata;
          ahb_state = 2;
          if (ahb_hresp) begin
            if (ahb_hreadyout)
              fail("AHB ERROR response without its first cycle");
            ahb_error_first = 1;
          end else if (ahb_hreadyout) begin
            ahb_rdata = ahb_hrdata;
            ahb_done = 1;
            ahb_state = 0;
          end
        end
        default: begin
          ahb_wait++;
          if (ahb_hreadyout) begin
            if (ahb_hresp && !ahb_error_first)
              fail("AHB ERROR response without its first cycle");
            if (ahb_error_first && !ahb_hresp)
              fail("AHB ERROR response not held for its second cycle");
            ahb_error = ahb_hresp;
            ahb_rdata = ahb_hrdata;
            ahb_done = 1;
            ahb_state = 0;
          end else if (ahb_hresp) begin
            // the first cycle of an ERROR response is exactly one cycle long
            if (ahb_error_first)
              fail("AHB ERROR response held in its first cycle for more than one cycle");
            ahb_error_first = 1;
          end else if (ahb_error_first)
            fail("AHB ERROR response dropped before its second cycle");
          if (ahb_wait > 400) begin
            fail("AHB transfer not answered within 400 fabric cycles");
            ahb_done = 1;
            ahb_state = 0;
          end
        end
      endcase
    end
  end

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ahb_access(bit write, int address, int size, int wdata, output int rdata, output bit error, output bit aborted);
    @(negedge hclk);
    ahb_write_request = write;
    ahb_address = address;
    ahb_size = 3'(size);
    ahb_wdata = wdata;
    ahb_done = 0;
    ahb_go = 1;
    @(negedge hclk);
    while (!ahb_done)
      @(negedge hclk);
    rdata = ahb_rdata;
    error = ahb_error;
    aborted = ahb_aborted;
  endtask

  task automatic write_register(int address, int value);
    int data;
    bit error;
    bit aborted;
    ahb_access(1, address, 2, value, data, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %08h to register %02h answered ERROR", value, address));
  endtask

  task automatic read_register(int address, output int value);
    bit error;
    bit aborted;
    ahb_access(0, address, 2, 0, value, error, aborted);
    if (error || aborted)
      fail($sformatf("read of register %02h answered ERROR", address));
  endtask

  task automatic expect_register(int address, int value, string what);
    int data;
    read_register(address, data);
    if (data != value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // register settings reach the model once the write has crossed
  task automatic set_control(bit enable, int threshold);
    write_register(8'h00, {29'd0, 2'(threshold), enable});
    wait_cycles(4);
    model.set_control(enable, threshold);
  endtask

  task automatic wait_for_commits(int limit);
    int start;
    start = cycle;
    while (model.history.size() > 0 && cycle - start < limit)
      @(negedge clk);
    if (model.history.size() > 0)
      fail($sformatf("%0d renamed micro-ops not retired after %0d cycles", model.history.size(), limit));
    wait_cycles(4);
  endtask

  task automatic expect_pool_idle(bit idle, string what);
    int data;
    read_register(8'h0C, data);
    if (data[3] != idle)
      fail($sformatf("%s: STATUS pool idle reads %0d, expected %0d", what, data[3], idle));
  endtask

  task automatic wait_pool_idle(int limit);
    int data;
    int start;
    start = cycle;
    do
      read_register(8'h0C, data);
    while (!data[3] && cycle - start < limit);
    if (!data[3])
      fail($sformatf("STATUS pool idle still 0 %0d cycles after every pool tag was released", cycle - start));
  endtask

  // A pool change waits until every pool tag is back. The core retires everything, then decodes code
  // that writes every register, so that the renamer moves its live-outs onto its own tags and
  // releases the pool tags as that code retires. A write before then must be ignored.
  task automatic set_pool(int base, int size_log2);
    int old_word;
    old_word = (model.size_log2 << 16) | model.pool_base;
    set_control(0, model.threshold);
    commit_on = 1;
    drain(3000);
    wait_for_commits(3000);
    if (model.pool_held() > 0) begin
      expect_pool_idle(0, "pool tags held before a pool change");
      write_register(8'h04, (size_log2 << 16) | base);
      expect_register(8'h04, old_word, "POOL written while pool tags are held");
    end
    clear_program();
    add_sweep();
    run_program(1000);
    wait_for_commits(1000);
    if (model.pool_held() > 0)
      fail($sformatf("%0d pool tags still held by the renamer after the sweep", model.pool_held()));
    wait_pool_idle(200);
    write_register(8'h04, (size_log2 << 16) | base);
    wait_cycles(4);
    model.set_pool(base, size_log2, cycle);
    set_control(1, model.threshold);
  endtask

  task automatic set_tag_wait(int value);
    write_register(8'h08, value);
    wait_cycles(4);
    model.set_tag_wait(value);
  endtask

  // run the program to its end and wait for the buffer to settle
  task automatic run_program(int limit);
    int start;
    start = cycle;
    start_program();
    while (cycle - start < limit) begin
      @(negedge clk);
      if (decoder_mode == DONE && model.quiet() && bru_due.size() == 0 && renamer_queue == 0
          && model.pass_queue.size() == 0 && !target_pending)
        break;
    end
    if (cycle - start >= limit)
      fail($sformatf("program not finished after %0d cycles (decoders in state %0d, segment %0d, iteration %0d)",
                     limit, decoder_mode, segment, iteration));
    wait_cycles(12);
  endtask

  // wait until every live session has retired
  task automatic drain(int limit);
    int start;
    start = cycle;
    while (model.live_mask() != 0 && cycle - start < limit)
      @(negedge clk);
    if (model.live_mask() != 0)
      fail($sformatf("session records %0h still live after %0d cycles", model.live_mask(), limit));
    wait_cycles(8);
  endtask

  task automatic flush_now(bit kill, int session, int target);
    flush_kill = kill;
    flush_session = session;
    flush_target = target;
    flush_request = 1;
    @(negedge clk);
    while (flush_request)
      @(negedge clk);
  endtask

  task automatic wait_for_replay(int limit);
    int start;
    start = cycle;
    while (!dec_replay && cycle - start < limit)
      @(negedge clk);
    if (!dec_replay)
      fail("replay did not start");
  endtask

  task automatic check_counters(string what);
    int data;
    read_register(8'h10, data);
    if (data != model.captures)
      fail($sformatf("%s: CAPTURES %0d, expected %0d", what, data, model.captures));
    read_register(8'h14, data);
    if (data != model.aborts)
      fail($sformatf("%s: ABORTS %0d, expected %0d", what, data, model.aborts));
    read_register(8'h18, data);
    if (data != model.sessions)
      fail($sformatf("%s: SESSIONS %0d, expected %0d", what, data, model.sessions));
    read_register(8'h1C, data);
    if (model.replayed_exact ? data != model.replayed_presented : data < model.replayed_presented)
      fail($sformatf("%s: REPLAYED %0d, expected %s%0d", what, data, model.replayed_exact ? "" : "at least ", model.replayed_presented));
    read_register(8'h20, data);
    if (data != model.restores)
      fail($sformatf("%s: RESTORES %0d, expected %0d", what, data, model.restores));
    read_register(8'h0C, data);
    if (data[7:4] != 4'(model.live_mask()))
      fail($sformatf("%s: STATUS live records %0h, expected %0h", what, data[7:4], model.live_mask()));
  endtask

  // resets

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    reset_assert_cycle = cycle;
    core_in_reset = 1;
    decoder_mode = DONE;
    dec_valid = '0;
    bru_valid = 0;
    bru_flush_valid = 0;
    bru_retire_valid = 0;
    ren_credit = 0;
    ren_map_valid = 0;
    ren_release_valid = '0;
    wait_cycles(length);
    rst_n = 1;
    reset_release_cycle = cycle;
    environment_reset();
    // the domain leaves reset at the second edge; dec_ready stays low until the cycle after that
    repeat (2) begin
      @(negedge clk);
      if (dec_ready !== 1'b0)
        fail($sformatf("dec_ready %b in cycle %0d after rst_n was released", dec_ready, cycle - reset_release_cycle));
    end
    core_in_reset = 0;
    if ($isunknown({dec_ready, dec_continue, dec_replay, dec_resume_loop, dec_resume_redirect, ren_valid, ren_exit_valid,
                    ren_map_request}))
      fail("a control output is unknown after the core reset");
  endtask

  function automatic void environment_reset();
    model.reset(cycle);
    credits = 8;
    renamer_queue = 0;
    beats_sent = 8;
    bru_due.delete();
    bru_sess.delete();
    bru_iter.delete();
    bru_exit_q.delete();
    bru_tag_q.delete();
    bru_serial_q.delete();
    pending_count.delete();
    pending_branch.delete();
    held_true_index = -1;
    target_pending = 0;
    flush_request = 0;
    previous_replay = 0;
    decoder_mode = DONE;
    stall_reported = 0;
    exit_map_changes.delete();
    exit_map_last = ren_exit_map;
  endfunction

  task automatic fabric_reset(int length);
    @(negedge hclk);
    hresetn = 0;
    repeat (length) @(negedge hclk);
    hresetn = 1;
    repeat (2) @(posedge hclk);
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      fail("an AHB output is unknown after the fabric reset");
  endtask

  // loops used by several runs

  function automatic void clear_program();
    program_kind.delete();
    program_loop.delete();
    program_trips.delete();
    segment = 0;
    iteration = 0;
    group_index = 0;
    decoder_mode = DONE;
  endfunction

  // runs

  task automatic run_workload();
    int first;
    int last;
    int low;
    int high;
    int uops;
    real figure;
    uops = 0;
    set_control(1, 0);
    build_loop(0, 8'h21, 4, 3, 0, ALIGNED);
    clear_program();
    add_straight(2);
    add_loop(0, 241);
    add_straight(2);
    add_loop(0, 241);
    add_straight(4);
    run_program(6000);
    drain(400);
    check_counters("workload");

    // steady state: the middle half of the replay session
    if (replay_cycle_at.size() < 40)
      fail("workload: the four-micro-op loop was not replayed");
    else begin
      first = replay_cycle_at[0];
      last = replay_cycle_at[replay_cycle_at.size() - 1];
      low = first + (last - first) / 4;
      high = last - (last - first) / 4;
      foreach (replay_cycle_at[i])
        if (replay_cycle_at[i] >= low && replay_cycle_at[i] < high)
          uops += replay_uops_at[i];
      figure = real'(uops) / real'(high - low);
      $display("FIGURE replay_uops_per_cycle %0.2f", figure);
      if (figure < 8.0)
        fail($sformatf("replay throughput %0.2f micro-ops a cycle, the specification gives 8", figure));
    end
  endtask

  task automatic run_bodies();
    int sizes[10] = '{1, 2, 3, 4, 8, 9, 12, 16, 24, 256};
    int dests[10] = '{0, 1, 3, 3, 5, 8, 9, 12, 10, 100};
    set_control(1, 0);
    clear_program();
    foreach (sizes[i]) begin
      build_loop(i, 8'h30 + i, sizes[i], dests[i], 0, ALIGNED);
      add_straight(2);
      add_loop(i, sizes[i] > 100 ? 3 : 6);
      add_straight(2);
      add_loop(i, sizes[i] > 100 ? 3 : 6);
    end
    // a body over 256 micro-ops, and two misaligned passes
    build_loop(10, 8'h3A, 257, 60, 0, ALIGNED);
    build_loop(11, 8'h3B, 20, 6, 0, SPLIT);
    build_loop(12, 8'h3C, 13, 5, 0, TAIL);
    // a closing branch that writes a register
    build_loop(13, 8'h3D, 6, 4, 1, ALIGNED);
    // sources that read a register written in an earlier row
    build_cross_row_loop(14, 8'h3E);
    // in a pair row, slot 0 of the second iteration reads r9 on sources 1 and 2 from the first
    // iteration's closing branch
    build_loop(15, 8'h3F, 4, 3, 1, ALIGNED);
    loop_body[15][0][68:55] = {1'b1, 6'd9, 1'b1, 6'd9};
    for (int i = 10; i < 16; i++) begin
      add_straight(2);
      add_loop(i, 3);
      add_straight(2);
      add_loop(i, 3);
    end
    add_straight(3);
    run_program(20000);
    drain(400);
    check_counters("bodies");
    if (model.aborts < 6)
      fail($sformatf("bodies: %0d aborts, the 257-micro-op body and the misaligned passes must abort", model.aborts));
  endtask

  task automatic run_mispredict();
    set_control(1, 0);

    // pair mode, early exit and a late exit
    build_loop(0, 8'h41, 4, 3, 0, ALIGNED);
    clear_program();
    add_loop(0, 9);
    add_straight(2);
    add_loop(0, 5);
    add_straight(2);
    run_program(3000);
    drain(300);
    clear_program();
    add_loop(0, 7);
    add_straight(2);
    add_loop(0, 7);
    add_straight(2);
    add_loop(0, 10);
    add_straight(2);
    run_program(3000);
    drain(300);

    // single mode with a writing closing branch, early and late
    build_loop(1, 8'h42, 12, 6, 1, ALIGNED);
    clear_program();
    add_loop(1, 10);
    add_straight(2);
    add_loop(1, 6);
    add_straight(2);
    add_loop(1, 6);
    add_straight(2);
    add_loop(1, 9);
    add_straight(2);
    run_program(4000);
    drain(300);

    // out of order: a younger wrong-path resolution first, then the true exit
    build_loop(2, 8'h43, 12, 5, 0, ALIGNED);
    younger_first = 1;
    clear_program();
    add_loop(2, 12);
    add_straight(2);
    add_loop(2, 4);
    add_straight(2);
    run_program(4000);
    younger_first = 0;
    drain(300);

    // a wrong-path resolution one cycle after the true exit is ignored
    build_loop(3, 8'h44, 4, 3, 0, ALIGNED);
    wrong_path_resolve = 1;
    bru_delay = 1;
    clear_program();
    add_loop(3, 20);
    add_straight(2);
    add_loop(3, 11);
    add_straight(2);
    run_program(4000);
    wrong_path_resolve = 0;
    bru_delay = 3;
    drain(300);

    // exit mispredict after the pool has wrapped
    set_pool(9'h1E0, 5);
    build_loop(4, 8'h45, 9, 5, 0, ALIGNED);
    clear_program();
    add_loop(4, 14);
    add_straight(2);
    add_loop(4, 11);
    add_straight(2);
    run_program(4000);
    drain(300);
    set_pool(9'h100, 8);

    // two loops: the first one's exit resolves after the second has started
    build_loop(5, 8'h46, 4, 3, 0, ALIGNED);
    build_loop(6, 8'h47, 9, 4, 0, ALIGNED);
    clear_program();
    add_loop(6, 8);
    add_straight(2);
    add_loop(5, 8);
    add_straight(2);
    add_loop(5, 5);
    add_straight(2);
    add_loop(6, 8);
    add_straight(3);
    hold_until_next_session = 1;
    decoders_wait_for_pending = 0;
    run_program(5000);
    hold_until_next_session = 0;
    decoders_wait_for_pending = 1;
    drain(400);

    // restores from images 0, 1 and 2 with every live-in on a pool tag (bit 8 set), so the whole
    // exit map, lane 7's registers 56 to 63 included, comes from the image's tag entries
    build_sweep_loop(7, 8'h48);
    build_loop(8, 8'h49, 6, 2, 0, ALIGNED);
    build_loop(9, 8'h4A, 5, 2, 0, ALIGNED);
    clear_program();
    add_loop(8, 6);
    add_loop(9, 4);
    add_loop(7, 3);
    add_loop(7, 3);
    run_program(4000);
    drain(400);
    clear_program();
    add_loop(8, 3);
    run_program(2000);
    drain(400);
    // long retire lag: the older sessions still hold records 0 and 1 when loop 8 is captured
    commit_lag = 60;
    clear_program();
    add_loop(7, 3);
    add_loop(8, 2);
    run_program(3000);
    drain(600);
    clear_program();
    add_loop(7, 3);
    add_loop(9, 4);
    add_loop(8, 3);
    run_program(3000);
    commit_lag = 6;
    drain(600);
    for (int older_sessions = 0; older_sessions < 3; older_sessions++)
      check_restore_after_table_reload(older_sessions);
    check_retire_trains_its_own_loop();
    if (model.restores < 11)
      fail($sformatf("mispredict: only %0d restores after the image rounds", model.restores));
    check_counters("mispredict");
    if (model.restores < 8)
      fail($sformatf("mispredict: only %0d restores", model.restores));
  endtask

  // A restore must rebuild the map from the image's own offsets, and base(k) from its own record,
  // after a younger session has reloaded the offset table and been described. The sweep's early
  // exit resolves only once the shifted sweep has started, so every register of every lane's exit
  // slice has another offset in the table, and the younger record's closing branch writes nothing.
  // Short sessions captured just before the sweep, and kept live by a long retire lag, put the
  // sweep into record 1 or 2.
  task automatic check_restore_after_table_reload(int older_sessions);
    int tag_bits;
    tag_bits = 16 * older_sessions;
    build_sweep_loop(10, 8'h4B + tag_bits);
    build_shifted_sweep_loop(11, 8'h4C + tag_bits);
    build_loop(14, 8'h4F + tag_bits, 4, 3, 0, ALIGNED);
    build_loop(15, 8'h40 + tag_bits, 4, 3, 0, ALIGNED);
    clear_program();
    for (int i = 0; i < older_sessions; i++) begin
      add_loop(14 + i, 3);
      add_straight(1);
    end
    add_loop(11, 3);
    add_straight(1);
    add_loop(10, 3);
    add_straight(1);
    for (int i = 0; i < older_sessions; i++)
      add_loop(14 + i, 3);
    add_loop(10, 2);
    add_straight(6);
    add_loop(11, 3);
    add_straight(2);
    commit_lag = older_sessions > 0 ? 40 : 6;
    hold_until_next_session = 1;
    decoders_wait_for_pending = 0;
    run_program(5000);
    hold_until_next_session = 0;
    decoders_wait_for_pending = 1;
    commit_lag = 6;
    drain(400);
  endtask

  // A retire trains the retired session's loop even while a younger session of another loop is
  // live. THRESHOLD 1 captures both loops after two runs, and the long retire lag keeps the first
  // session's record live until the second loop has been captured. Only the first loop's own
  // retire then brings its confidence to 2, which the next run needs under THRESHOLD 2.
  task automatic check_retire_trains_its_own_loop();
    int captures_before;
    build_loop(12, 8'h4D, 4, 3, 0, ALIGNED);
    build_loop(13, 8'h4E, 4, 2, 0, ALIGNED);
    set_control(1, 1);
    clear_program();
    add_loop(12, 4);
    add_straight(1);
    add_loop(12, 4);
    add_straight(1);
    add_loop(13, 4);
    add_straight(1);
    add_loop(13, 4);
    add_straight(1);
    run_program(3000);
    drain(300);
    commit_lag = 60;
    clear_program();
    add_loop(12, 4);
    add_loop(13, 4);
    add_straight(2);
    run_program(3000);
    drain(600);
    commit_lag = 6;
    set_control(1, 2);
    captures_before = model.captures;
    clear_program();
    add_loop(12, 4);
    add_straight(2);
    run_program(3000);
    drain(300);
    if (model.captures != captures_before + 1)
      fail("retire training: the loop whose session retired was not captured under THRESHOLD 2");
    set_control(1, 0);
  endtask

  // Map updates and restores keep the pool base's bits above the mask. A 16-tag pool at 496 sets
  // all four of them. Eight loops of eight writers are each predicted at 3 iterations and leave
  // after 2, so every register ends a session on a pool tag and is then restored onto one, and
  // both exit maps show it. The sweep after each loop moves the live-outs back onto the renamer's
  // own tags, or the next loop would find the pool held.
  task automatic check_map_update_in_small_pool();
    set_pool(9'h1F0, 4);
    clear_program();
    for (int k = 0; k < 8; k++) begin
      build_block_loop(8 + k, 8'h50 | ((9 + k) & 15), 8 * k);
      add_loop(8 + k, 3);
      add_sweep();
      add_loop(8 + k, 2);
      add_sweep();
    end
    run_program(8000);
    drain(300);
    check_counters("map update in a small pool");
    set_pool(9'h100, 8);
  endtask

  // In a pair row the second iteration reads live-ins from the map like the first. Six bodies of
  // four read every register as a live-in.
  task automatic check_pair_row_live_ins();
    clear_program();
    for (int k = 0; k < 6; k++) begin
      build_live_in_loop(k, 8'h60 | k, 12 * k);
      add_loop(k, 5);
      add_straight(1);
      add_loop(k, 5);
      add_straight(1);
    end
    run_program(4000);
    drain(300);
    check_counters("pair row live-ins");
  endtask

  task automatic run_tags();
    int trips;
    set_control(1, 0);
    set_tag_wait(8);

    // a held live-out across two loops in a small pool, then D at half the pool and one over
    set_pool(9'h1F0, 4);
    build_loop(0, 8'h51, 4, 3, 0, ALIGNED);
    build_loop(1, 8'h52, 9, 4, 0, ALIGNED);
    build_loop(2, 8'h53, 9, 8, 0, ALIGNED);
    build_loop(3, 8'h54, 10, 9, 0, ALIGNED);
    clear_program();
    add_loop(0, 6);
    add_straight(1);
    add_loop(0, 6);
    add_straight(1);
    add_loop(1, 6);
    add_straight(1);
    add_loop(1, 6);
    add_straight(1);
    add_loop(2, 5);
    add_straight(1);
    add_loop(2, 5);
    add_straight(1);
    add_loop(3, 4);
    add_straight(1);
    add_loop(3, 4);
    add_straight(1);
    run_program(5000);
    drain(300);

    // a tag stop and its resume: nothing is retired, so the pool runs dry mid-session
    commit_on = 0;
    clear_program();
    add_loop(0, 12);
    add_straight(1);
    run_program(3000);
    commit_on = 1;
    drain(300);

    // sessions that end before any closing branch, more of them than checkpoints
    commit_on = 0;
    clear_program();
    add_loop(2, 5);
    add_straight(1);
    add_loop(2, 8);
    add_straight(1);
    run_program(4000);
    commit_on = 1;
    wait_cycles(40);
    clear_program();
    add_loop(2, 5);
    add_straight(2);
    run_program(2000);
    drain(300);
    check_counters("tags");

    // After an early exit the pointer rolls back to just past iteration 1, whose tags the renamer
    // still holds. The next session's ranges run up to them and must step past the held ones,
    // including a range that wraps and straddles them.
    set_pool(9'h1F0, 4);
    build_loop(4, 8'h55, 4, 3, 0, ALIGNED);
    build_loop(5, 8'h56, 4, 3, 0, ALIGNED);
    clear_program();
    add_loop(4, 6);
    add_loop(5, 7);
    add_straight(1);
    run_program(2000);
    drain(300);
    commit_on = 0;
    clear_program();
    add_loop(4, 2);
    add_straight(1);
    add_loop(5, 7);
    add_straight(1);
    run_program(3000);
    commit_on = 1;
    drain(300);
    check_counters("tags after the rollback");
    set_pool(9'h100, 8);

    // A session whose only live-out (r40) lands on pool offset 52, in a row that does not wrap, then
    // a flush while the renamer still maps it. The tag left the pending bitmap when its row was
    // presented, so the flush must not free it, and the next loop's ranges step past it as they
    // come round the pool.
    build_loop(6, 8'h57, 8, 1, 0, ALIGNED);
    for (int p = 0; p < 8; p++)
      if (loop_body[6][p][75])
        loop_body[6][p][74:69] = 6'd40;
    build_loop(7, 8'h58, 4, 3, 0, ALIGNED);
    trips = ((52 - model.pointer) & model.mask) + 2;
    clear_program();
    add_loop(6, trips);
    add_straight(1);
    add_loop(6, trips);
    add_straight(2);
    run_program(3000);
    drain(300);
    if (model.pool_held() != 1)
      fail($sformatf("tags: %0d pool tags held after the single live-out session, expected 1", model.pool_held()));
    flush_now(0, 0, program_kind.size());
    wait_cycles(8);
    clear_program();
    add_loop(7, 100);
    add_straight(1);
    add_loop(7, 100);
    add_straight(2);
    run_program(3000);
    drain(300);
    check_counters("tags after a flush with a live-out held");
    check_map_update_in_small_pool();
    check_pair_row_live_ins();
    check_pool_quarters();
  endtask

  // Every bit of the range masks must count. A sweep's 64 live-outs are placed on each quarter of
  // the pool in turn, from the first replayed iteration (rounds 0 to 3, quarters from offset 16)
  // and from the second (rounds 4 to 7, from offset 12, so that the rows no longer start on a
  // multiple of 8 and one of them wraps). A flush then frees the pending tags, and a walk of
  // single-tag ranges goes round the pool and must step past every held tag. A positioning loop
  // of one writer a trip sets the pointer after each pool reset.
  task automatic check_pool_quarters();
    int saved_tag_wait;
    saved_tag_wait = model.tag_wait;
    set_tag_wait(255);
    build_loop(0, 8'hB8, 4, 1, 0, ALIGNED);
    build_sweep_loop(1, 8'hB9);
    build_sweep_loop(2, 8'hBA);
    for (int p = 0; p < 4; p++)
      if (loop_body[0][p][75])
        loop_body[0][p][74:69] = 6'd63;
    clear_program();
    add_loop(1, 2);
    add_straight(1);
    add_loop(2, 3);
    add_straight(1);
    add_loop(0, 300);
    add_straight(1);
    run_program(3000);
    drain(300);

    for (int round = 0; round < 8; round++) begin
      int trips;
      int first;
      int base;
      int held;
      trips = (round < 4) ? 2 : 3;
      first = (round < 4) ? 16 + 64 * round : 12 + 64 * (round - 4);
      base = (first - 64 * (trips - 2)) & 255;
      set_pool(9'h100, 8);
      build_loop(3, 8'hB0 + round, 4, 1, 0, ALIGNED);
      clear_program();
      add_loop(3, base + 1);
      add_straight(1);
      add_loop(3, base + 1);
      add_loop(trips - 1, trips);
      run_program(3000);
      wait_for_commits(300);
      held = 0;
      for (int i = 0; i < 64; i++)
        if (model.tag_state[(first + i) & 255] == lrb_model::TAG_HELD)
          held++;
      if (held != 64 || model.pool_held() != 64)
        fail($sformatf("pool quarters, round %0d: %0d of the 64 tags from %0d held, %0d pool tags held", round, held,
                       9'h100 + first, model.pool_held()));
      flush_now(0, 0, program_kind.size());
      wait_cycles(8);
      clear_program();
      add_loop(0, 300);
      add_straight(1);
      run_program(3000);
      drain(300);
      check_counters($sformatf("pool quarters, round %0d", round));
    end

    // A range that ends on the pool's last tag has a stop of 0, so the masks take it as wrapping.
    // A 96-writer body from offset 64 puts its second range on 160 to 255, with live-outs on 160
    // to 191 and 224 to 255.
    set_pool(9'h100, 8);
    build_wide_loop(4, 8'hBB);
    build_loop(3, 8'hBC, 4, 1, 0, ALIGNED);
    clear_program();
    add_loop(4, 3);
    add_straight(1);
    add_loop(3, 65);
    add_straight(1);
    add_loop(3, 65);
    add_loop(4, 3);
    run_program(3000);
    wait_for_commits(300);
    begin
      int held;
      held = 0;
      for (int i = 0; i < 32; i++)
        if (model.tag_state[160 + i] == lrb_model::TAG_HELD && model.tag_state[224 + i] == lrb_model::TAG_HELD)
          held++;
      if (held != 32 || model.pool_held() != 64)
        fail($sformatf("pool quarters, wide body: %0d of 32 tag pairs held, %0d pool tags held", held, model.pool_held()));
    end
    flush_now(0, 0, program_kind.size());
    wait_cycles(8);
    clear_program();
    add_loop(0, 300);
    add_straight(1);
    run_program(3000);
    drain(300);
    check_counters("pool quarters, wide body");
    set_pool(9'h100, 8);
    set_tag_wait(saved_tag_wait);
  endtask

  // 96 writers: micro-ops 0 to 31 write r0 to r31 once, and micro-ops 32 to 95 write r32 to r63
  // twice, so the live-outs sit at offsets 0 to 31 and 64 to 95
  function automatic void build_wide_loop(int index, int loop_id);
    loop_n[index] = 96;
    loop_misalign[index] = ALIGNED;
    for (int p = 0; p < 96; p++) begin
      int h;
      h = mix(index, p, loop_id);
      loop_body[index][p] = make_uop(h, 1, (h >>> 3) & 63, 1, (h >>> 9) & 63, 0, 0, 1, (p < 32) ? p : 32 + (p - 32) % 32,
                                     p == 0, p == 95, loop_id);
    end
  endfunction

  task automatic run_flush();
    set_control(1, 0);
    build_loop(0, 8'h61, 24, 8, 0, ALIGNED);
    build_loop(1, 8'h62, 12, 5, 0, ALIGNED);
    build_loop(2, 8'h63, 4, 3, 0, ALIGNED);

    // during capture: flush after the second group of the captured pass
    clear_program();
    add_loop(0, 4);
    add_straight(1);
    add_loop(0, 4);
    add_straight(2);
    start_program();
    while (!(segment == 2 && group_index == 2))
      @(negedge clk);
    flush_now(0, 0, 3);
    run_program(3000);
    drain(300);

    // during replay, both modes, three times each; with and without killing the session
    for (int round = 0; round < 3; round++) begin
      for (int index = 1; index <= 2; index++) begin
        clear_program();
        add_loop(index, 30);
        add_straight(1);
        add_loop(index, 30);
        add_straight(2);
        start_program();
        wait_for_replay(2000);
        wait_cycles(4 + round);
        flush_now(round != 1, model.generator_record, 3);
        run_program(3000);
        drain(300);
      end
    end

    // after the captured pass, while the session waits for the renamer's map
    for (int round = 0; round < 3; round++) begin
      beat_hold = 20;
      clear_program();
      add_loop(2, 8);
      add_straight(1);
      add_loop(2, 8);
      add_straight(2);
      start_program();
      while (model.state != lrb_model::START)
        @(negedge clk);
      while (!model.request_seen && model.state == lrb_model::START)
        @(negedge clk);
      wait_cycles(round == 2 ? 22 : 3);
      flush_now(0, 0, 3);
      beat_hold = 0;
      run_program(3000);
      drain(300);
    end
    check_counters("flush");
    check_flush_in_every_record_order();
  endtask

  // A killing flush ends the named record and the records younger than it, whatever the record
  // numbers. Three sessions fill records 0 to 2. Then, for each record in turn, its session
  // retires alone, a new session takes the record and is killed while the other two are live and
  // older, and STATUS must still show those two. A further session fills the record again, so the
  // age order rotates through (1, 2, 0), (2, 0, 1) and (0, 1, 2). Commits are held back, so that
  // nothing else retires before STATUS has been read.
  task automatic check_flush_in_every_record_order();
    int next_loop;
    for (int k = 0; k < 9; k++)
      build_loop(4 + k, 8'h64 + k, 4, 3, 0, ALIGNED);
    clear_program();
    for (int k = 0; k < 9; k++) begin
      add_loop(4 + k, 6);
      add_straight(1);
    end
    run_program(4000);
    drain(300);

    commit_on = 0;
    clear_program();
    for (int k = 0; k < 3; k++) begin
      add_loop(4 + k, 6);
      add_straight(4);
    end
    run_program(3000);
    if (model.live_mask() != 7 || model.records[0].age > model.records[1].age || model.records[1].age > model.records[2].age)
      fail($sformatf("flush in every record order: live records %0h after three sessions, expected 7 in age order",
                     model.live_mask()));
    next_loop = 3;

    for (int step = 0; step < 3 && model.live_mask() == 7; step++) begin
      int serial;
      int last_entry;
      int data;

      // retire the oldest session alone; the straight code after it keeps the commits apart
      serial = model.records[step].serial;
      last_entry = -1;
      foreach (model.history[i])
        if (model.history[i].serial == serial)
          last_entry = model.history[i].cycle;
      while (model.records[step].live && cycle < last_entry + 2000) begin
        commit_on = model.history.size() > 0 && model.history[0].cycle <= last_entry;
        @(negedge clk);
      end
      commit_on = 0;

      // a new session in the freed record, killed while it is the youngest
      clear_program();
      add_loop(4 + next_loop, 6);
      add_straight(4);
      next_loop++;
      start_program();
      wait_for_replay(2000);
      if (model.live_mask() != 7 || !model.records[step].live
          || model.records[step].age < model.records[(step + 1) % 3].age || model.records[step].age < model.records[(step + 2) % 3].age)
        fail($sformatf("flush in every record order, step %0d: live records %0h, record %0d not the youngest", step,
                       model.live_mask(), step));
      flush_now(1, step, program_kind.size());
      run_program(2000);
      read_register(8'h0C, data);
      if (model.live_mask() != (7 & ~(1 << step)))
        fail($sformatf("flush in every record order, step %0d: model has live records %0h after the flush", step,
                       model.live_mask()));
      if (data[7:4] != 4'(model.live_mask()))
        fail($sformatf("flush in every record order, step %0d: STATUS live records %0h, expected %0h", step, data[7:4],
                       model.live_mask()));

      // fill the record again
      clear_program();
      add_loop(4 + next_loop, 6);
      add_straight(4);
      next_loop++;
      run_program(2000);
    end
    commit_on = 1;
    drain(600);
    check_counters("flush in every record order");
  endtask

  task automatic run_credits();
    set_control(1, 0);
    build_loop(0, 8'h71, 8, 5, 0, ALIGNED);
    build_loop(1, 8'h72, 4, 3, 0, ALIGNED);
    extra_releases = 1;

    // starve the renamer's credits in pass-through and in replay
    clear_program();
    add_straight(20);
    add_loop(0, 40);
    add_straight(2);
    add_loop(0, 40);
    add_straight(2);
    start_program();
    wait_cycles(10);
    credit_mode = CREDIT_HOLD;
    wait_cycles(40);
    if (credits != 0)
      fail($sformatf("credits: %0d credits left unused while groups waited", credits));
    credit_mode = CREDIT_STEADY;
    wait_for_replay(3000);
    wait_cycles(6);
    credit_mode = CREDIT_HOLD;
    wait_cycles(30);
    if (credits != 0)
      fail($sformatf("credits: %0d credits left unused in replay", credits));
    // one credit back, then a credit only in the cycle of each presented group
    credit_mode = CREDIT_STEADY;
    wait_cycles(1);
    credit_mode = CREDIT_WITH_GROUP;
    wait_cycles(60);
    credit_mode = CREDIT_STEADY;
    run_program(4000);

    // a credit in every cycle of a pop, in pair mode
    clear_program();
    add_loop(1, 40);
    add_straight(1);
    add_loop(1, 40);
    add_straight(2);
    credit_mode = CREDIT_WITH_GROUP;
    start_program();
    wait_for_replay(3000);
    wait_cycles(20);
    credit_mode = CREDIT_STEADY;
    run_program(3000);
    drain(300);
    extra_releases = 0;
    check_counters("credits");
  endtask

  task automatic run_registers();
    int data;
    bit error;
    bit aborted;

    // A fabric clock 0.8% slow moves its phase across the core clock, so the acknowledge reaches
    // the fabric synchronizer at every offset over the run.
    hclk_half_ns = 1.26;

    // reset values
    expect_register(8'h00, 32'h0000_0005, "reset value of CTRL");
    expect_register(8'h04, 32'h0008_0100, "reset value of POOL");
    expect_register(8'h08, 32'h0000_0010, "reset value of TAGWAIT");
    expect_register(8'h0C, 32'h0000_0008, "reset value of STATUS");
    for (int a = 8'h10; a <= 8'h20; a += 4)
      expect_register(a, 0, "reset value of a counter");
    expect_register(8'h24, 0, "unused offset");
    expect_register(8'hFC, 0, "unused offset");

    // writes and read-back
    write_register(8'h08, 32'h0000_00A5);
    expect_register(8'h08, 32'h0000_00A5, "TAGWAIT");
    write_register(8'h08, 0);
    expect_register(8'h08, 32'h0000_0001, "TAGWAIT written with 0");
    write_register(8'h08, 32'hFFFF_FF10);
    expect_register(8'h08, 32'h0000_0010, "TAGWAIT upper bits");
    write_register(8'h00, 32'hFFFF_FFF3);
    expect_register(8'h00, 32'h0000_0003, "CTRL");
    write_register(8'h0C, 32'hFFFF_FFFF);
    expect_register(8'h0C, 32'h0000_0008, "STATUS after a write");
    write_register(8'h40, 32'h1234_5678);
    expect_register(8'h40, 0, "unused offset after a write");

    // POOL: refused while enabled, applied when disabled, low base bits read as zero, size outside 4 to 8 ignored
    write_register(8'h04, 32'h0005_01E0);
    expect_register(8'h04, 32'h0008_0100, "POOL written while enabled");
    write_register(8'h00, 32'h0000_0004);
    write_register(8'h04, 32'h0005_01E7);
    expect_register(8'h04, 32'h0005_01E0, "POOL written while disabled");
    write_register(8'h04, 32'h0009_0000);
    expect_register(8'h04, 32'h0005_01E0, "POOL with SIZE_LOG2 9");
    write_register(8'h04, 32'h0003_0000);
    expect_register(8'h04, 32'h0005_01E0, "POOL with SIZE_LOG2 3");
    write_register(8'h04, 32'h0008_0100);
    write_register(8'h00, 32'h0000_0001);
    model.set_pool(9'h100, 8, cycle);
    model.set_control(1, 0);

    // non-word transfers get ERROR and have no effect
    ahb_access(1, 8'h08, 1, 32'h0000_0033, data, error, aborted);
    if (!error)
      fail("a halfword write was not answered ERROR");
    ahb_access(1, 8'h0A, 2, 32'h0000_0044, data, error, aborted);
    if (!error)
      fail("a misaligned word write was not answered ERROR");
    ahb_access(0, 8'h01, 2, 0, data, error, aborted);
    if (!error)
      fail("a misaligned word read was not answered ERROR");
    ahb_access(0, 8'h00, 0, 0, data, error, aborted);
    if (!error)
      fail("a byte read was not answered ERROR");
    expect_register(8'h08, 32'h0000_0010, "TAGWAIT after refused writes");

    // counters after traffic, and a counter written while it counts
    build_loop(0, 8'h81, 8, 4, 0, ALIGNED);
    clear_program();
    add_loop(0, 6);
    add_straight(1);
    add_loop(0, 6);
    add_straight(1);
    add_loop(0, 40);
    add_straight(1);
    run_program(4000);
    drain(300);
    check_counters("registers");

    // POOL while the renamer holds live-outs: both a move and a rewrite of the same pool are ignored,
    // and the loop after them must never get a held tag
    wait_for_commits(300);
    set_control(0, 0);
    if (model.pool_held() == 0)
      fail("registers: no pool tag held after the loops");
    expect_register(8'h0C, 32'h0000_0000, "STATUS with pool tags held");
    write_register(8'h04, 32'h0005_01E0);
    expect_register(8'h04, 32'h0008_0100, "POOL moved while pool tags are held");
    write_register(8'h04, 32'h0008_0100);
    set_control(1, 0);
    clear_program();
    add_loop(0, 20);
    add_straight(1);
    run_program(3000);
    drain(300);
    set_pool(9'h1E0, 5);
    expect_register(8'h04, 32'h0005_01E0, "POOL after every pool tag was back");
    expect_pool_idle(1, "after a pool change");
    clear_program();
    add_loop(0, 6);
    add_straight(1);
    run_program(3000);
    drain(300);
    expect_pool_idle(0, "pool tags held after a loop in the new pool");
    set_pool(9'h100, 8);
    expect_register(8'h04, 32'h0008_0100, "POOL back to its reset value");
    write_register(8'h10, 32'h0000_0100);
    expect_register(8'h10, 32'h0000_0100, "CAPTURES written");
    write_register(8'h10, model.captures);
    write_register(8'h1C, 0);
    model.replayed_presented = 0;
    // 600 trips, so the run count and the predicted count need their tenth bit
    build_loop(1, 8'h82, 8, 4, 0, ALIGNED);
    clear_program();
    add_loop(1, 600);
    add_straight(1);
    add_loop(1, 600);
    add_straight(1);
    start_program();
    wait_for_replay(3000);
    wait_cycles(30);
    write_register(8'h1C, 32'h8000_0000);
    begin
      int at_write;
      at_write = model.replayed_presented;
      run_program(6000);
      read_register(8'h1C, data);
      if (data < 32'h8000_0000 || data > 32'h8000_0000 + (model.replayed_presented - at_write) + 64)
        fail($sformatf("REPLAYED written during replay reads %08h", data));
      if (data == 32'h8000_0000)
        fail("REPLAYED did not count after the write");
    end
    drain(300);
    write_register(8'h1C, 32'hFFFF_FFFF);
    expect_register(8'h1C, 32'hFFFF_FFFF, "REPLAYED written");
    check_pipelined_transfers();
  endtask

  // Two transfers from a pipelined master: the second one's address phase is driven in the first
  // one's data phase and held until ahb_hready is high, which is the last cycle of the first
  // response, the second cycle of an ERROR included. The regular master stays idle meanwhile.
  task automatic ahb_pipelined_pair(bit write_first, int address_first, int size_first, int wdata_first,
                                    bit write_second, int address_second, int size_second, int wdata_second,
                                    output bit error_first, output int rdata_first, output int low_first,
                                    output bit error_second, output int rdata_second, output int low_second);
    @(negedge hclk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address_first;
    ahb_hwrite <= write_first;
    ahb_hsize <= 3'(size_first);

    // first data phase, second address phase
    @(negedge hclk);
    ahb_haddr <= address_second;
    ahb_hwrite <= write_second;
    ahb_hsize <= 3'(size_second);
    ahb_hwdata <= wdata_first;
    ahb_pipelined_response(error_first, rdata_first, low_first);

    // second data phase
    @(negedge hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata_second;
    ahb_pipelined_response(error_second, rdata_second, low_second);
    @(negedge hclk);
  endtask

  // Waits in a data phase up to its last cycle, in which ahb_hreadyout is high.
  task automatic ahb_pipelined_response(output bit error, output int rdata, output int low);
    bit error_first;
    error_first = 0;
    low = 0;
    while (!ahb_hreadyout && low <= 400) begin
      if (ahb_hresp) begin
        if (error_first)
          fail("pipelined AHB: ERROR response held in its first cycle for more than one cycle");
        error_first = 1;
      end else if (error_first)
        fail("pipelined AHB: ERROR response dropped before its second cycle");
      low++;
      @(negedge hclk);
    end
    if (low > 400)
      fail("pipelined AHB: transfer not answered within 400 fabric cycles");
    if (ahb_hresp && !error_first)
      fail("pipelined AHB: ERROR response without its first cycle");
    if (error_first && !ahb_hresp)
      fail("pipelined AHB: ERROR response not held for its second cycle");
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  // A pipelined master may keep its next transfer on the bus through an ERROR response, so a
  // transfer whose address phase falls in the second ERROR cycle must be taken like any other.
  // Transfers that follow straight on an OKAY are checked too, with their wait states.
  task automatic check_pipelined_transfers();
    bit error_first;
    bit error_second;
    int rdata_first;
    int rdata_second;
    int low_first;
    int low_second;

    // a read in the second cycle of an ERROR
    write_register(8'h08, 32'h0000_005A);
    ahb_pipelined_pair(0, 8'h00, 0, 0, 0, 8'h08, 2, 0, error_first, rdata_first, low_first, error_second, rdata_second,
                       low_second);
    if (!error_first)
      fail("pipelined AHB: a byte read was not answered ERROR");
    if (error_second || rdata_second != 32'h5A)
      fail($sformatf("pipelined AHB: read in the second ERROR cycle got error %0b, data %08h, expected OKAY and 0000005a",
                     error_second, rdata_second));

    // a write in the second cycle of an ERROR
    ahb_pipelined_pair(1, 8'h0A, 2, 32'h77, 1, 8'h08, 2, 32'h3C, error_first, rdata_first, low_first, error_second,
                       rdata_second, low_second);
    if (!error_first)
      fail("pipelined AHB: a misaligned write was not answered ERROR");
    if (error_second)
      fail("pipelined AHB: write in the second ERROR cycle answered ERROR");
    expect_register(8'h08, 32'h0000_003C, "TAGWAIT written in the second cycle of an ERROR");

    // straight on an OKAY, a read and then an ERROR
    ahb_pipelined_pair(0, 8'h00, 2, 0, 0, 8'h08, 2, 0, error_first, rdata_first, low_first, error_second, rdata_second,
                       low_second);
    if (error_first || error_second || rdata_first != 32'h1 || rdata_second != 32'h3C)
      fail($sformatf("pipelined AHB: reads straight on each other got %08h and %08h, errors %0b and %0b", rdata_first,
                     rdata_second, error_first, error_second));
    if (low_first < 5 || low_first > 6 || low_second < 6 || low_second > 7)
      fail($sformatf("pipelined AHB: reads straight on each other held ahb_hreadyout low for %0d and %0d cycles",
                     low_first, low_second));
    ahb_pipelined_pair(1, 8'h08, 2, 32'h21, 1, 8'h08, 0, 32'h44, error_first, rdata_first, low_first, error_second,
                       rdata_second, low_second);
    if (error_first || !error_second)
      fail($sformatf("pipelined AHB: a write and a byte write straight on it got errors %0b and %0b", error_first,
                     error_second));
    expect_register(8'h08, 32'h0000_0021, "TAGWAIT after a byte write straight on a word write");
    model.set_tag_wait(32'h21);
  endtask

  task automatic run_resets();
    int data;
    bit error;
    bit aborted;
    set_control(1, 0);
    build_loop(0, 8'h91, 4, 3, 0, ALIGNED);

    // core reset alone in mid-replay, then a group in the first cycle after
    clear_program();
    add_loop(0, 60);
    add_straight(1);
    add_loop(0, 60);
    add_straight(1);
    start_program();
    wait_for_replay(3000);
    wait_cycles(7);
    core_reset(4);
    clear_program();
    add_straight(4);
    start_program();
    ahb_access(0, 8'h00, 2, 0, data, error, aborted);
    run_program(400);
    expect_register(8'h00, 32'h0000_0005, "CTRL after the core reset");
    expect_register(8'h18, 0, "SESSIONS after the core reset");
    set_control(1, 0);

    // an AHB transfer while the core domain is in reset
    fork
      core_reset(12);
      begin
        wait_cycles(3);
        ahb_access(0, 8'h00, 2, 0, data, error, aborted);
        if (!error && !rst_n)
          fail("an AHB read during the core reset was answered OKAY");
      end
    join
    wait_cycles(10);
    set_control(1, 0);

    // fabric reset alone in mid-replay: the session completes and the registers keep their values
    write_register(8'h08, 32'h0000_0021);
    model.set_tag_wait(32'h21);
    clear_program();
    add_loop(0, 40);
    add_straight(1);
    add_loop(0, 40);
    add_straight(2);
    start_program();
    wait_for_replay(3000);
    fabric_reset(3);
    // first fabric cycle after the domain leaves reset
    ahb_access(0, 8'h08, 2, 0, data, error, aborted);
    if (error || data != 32'h21)
      fail($sformatf("first read after the fabric reset: %08h, error %0b", data, error));
    run_program(3000);
    drain(300);
    expect_register(8'h00, 32'h0000_0001, "CTRL after the fabric reset");

    // the fabric reset in each cycle of a write across the crossing
    for (int offset = 0; offset < 8; offset++) begin
      int value;
      value = 32'h40 + offset;
      fork
        ahb_access(1, 8'h08, 2, value, data, error, aborted);
        begin
          @(negedge hclk);
          repeat (offset) @(negedge hclk);
          fabric_reset(3);
        end
      join
      repeat (2) @(negedge hclk);
      read_register(8'h08, data);
      if (data != value && data != value - 1 && !(offset == 0 && data == 32'h21))
        fail($sformatf("TAGWAIT %08h after a fabric reset in cycle %0d of a write of %08h", data, offset, value));
      write_register(8'h08, value);
      expect_register(8'h08, value, "TAGWAIT after a fabric reset");
    end

    // the core reset in each core cycle of a write across the crossing
    for (int offset = 0; offset < 14; offset++) begin
      fork
        ahb_access(1, 8'h08, 2, 32'h77, data, error, aborted);
        begin
          wait_cycles(1 + offset);
          core_reset(4);
        end
      join
      wait_cycles(6);
      expect_register(8'h08, 32'h10, $sformatf("TAGWAIT after a core reset in cycle %0d of a write", offset));
    end
    model.set_control(1, 2);

    // both resets at their minimum length, together, from traffic in flight
    for (int round = 0; round < 3; round++) begin
      set_control(1, 0);
      clear_program();
      add_loop(0, 30);
      add_straight(1);
      add_loop(0, 30);
      add_straight(3);
      start_program();
      wait_cycles($urandom_range(200, 20));
      fork
        core_reset(4);
        fabric_reset(3);
        begin
          wait_cycles(round);
          ahb_access(0, 8'h0C, 2, 0, data, error, aborted);
        end
      join
      clear_program();
      add_straight(3);
      start_program();
      ahb_access(0, 8'h00, 2, 0, data, error, aborted);
      if (!error && data != 32'h5)
        fail($sformatf("CTRL %08h after both resets", data));
      run_program(400);
      expect_register(8'h00, 32'h5, "CTRL after both resets");
      expect_register(8'h0C, 32'h0000_0008, "STATUS after both resets");
    end
    model.set_control(1, 2);
  endtask

  // random bodies: registers drawn from a window of the 64, so that narrow windows give many
  // rewrites and reads inside one group and wide ones reach every register in every slot
  function automatic void random_loop(int index, int loop_id, int n, int write_percent, int low, int width,
                                      bit branch_writes);
    loop_n[index] = n;
    loop_misalign[index] = ALIGNED;
    for (int p = 0; p < n; p++) begin
      bit closing;
      bit writes;
      int sources[3];
      bit valid[3];
      closing = (p == n - 1);
      writes = closing ? branch_writes : ($urandom_range(99, 0) < write_percent);
      for (int k = 0; k < 3; k++) begin
        valid[k] = $urandom_range(99, 0) < 85 - 20 * k;
        sources[k] = (low + $urandom_range(width - 1, 0)) & 63;
      end
      loop_body[index][p] = make_uop($urandom(), valid[0], sources[0], valid[1], sources[1], valid[2], sources[2],
                                     writes, (low + $urandom_range(width - 1, 0)) & 63, p == 0, closing, loop_id);
    end
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 30)
      return $urandom_range(4, 1);
    if (pick < 60)
      return $urandom_range(16, 5);
    if (pick < 85)
      return $urandom_range(40, 17);
    if (pick < 97)
      return $urandom_range(96, 41);
    return $urandom_range(256, 200);
  endfunction

  task automatic random_flushes();
    while (traffic_on) begin
      int gap;
      int target;
      int session;
      bit kill;
      gap = $urandom_range(flush_gap_high, flush_gap_low);
      while (gap > 0 && traffic_on) begin
        @(negedge clk);
        gap--;
      end
      if (!traffic_on || decoder_mode == DONE)
        break;
      kill = 0;
      session = 0;
      if (model.live_mask() != 0 && $urandom_range(1, 0)) begin
        do
          session = $urandom_range(CHECKPOINTS - 1, 0);
        while (!model.records[session].live);
        kill = 1;
      end
      target = segment + $urandom_range(1, 0);
      if (target > program_kind.size())
        target = program_kind.size();
      flush_now(kill, session, target);
    end
  endtask

  // static registers read back while the core is busy; counters are read for traffic only
  task automatic random_reads();
    while (traffic_on) begin
      int data;
      case ($urandom_range(4, 0))
        0: expect_register(8'h00, {29'd0, 2'(model.threshold), model.enable}, "CTRL during traffic");
        1: expect_register(8'h04, (model.size_log2 << 16) | model.pool_base, "POOL during traffic");
        2: expect_register(8'h08, model.tag_wait, "TAGWAIT during traffic");
        3: begin
          int start;
          start = cycle;
          read_register(8'h0C, data);
          if (model.pool_view != 2 && model.pool_view_changed < start - 8 && data[3] != (model.pool_view == 0))
            fail($sformatf("STATUS pool idle reads %0d during traffic, expected %0d", data[3], model.pool_view == 0));
        end
        default: read_register(8'h10 + 4 * $urandom_range(4, 0), data);
      endcase
      repeat ($urandom_range(40, 0)) @(negedge hclk);
    end
  endtask

  task automatic run_random();
    int episodes;
    episodes = 40;
    if ($value$plusargs("episodes=%d", episodes)) begin
    end
    drop_squashed = 1;
    for (int episode = 0; episode < episodes; episode++) begin
      int loops;
      int trips[6];
      int count;

      // settings
      if (episode % 3 == 1) begin
        int size_log2;
        size_log2 = $urandom_range(8, 4);
        set_pool(256 | ($urandom_range(255, 0) & ~((1 << size_log2) - 1) & 255), size_log2);
      end
      set_control(1, $urandom_range(3, 0) == 0 ? 1 : 0);
      set_tag_wait($urandom_range(3, 0) == 0 ? 0 : $urandom_range(40, 1));
      bubble_percent = $urandom_range(2, 0) == 0 ? $urandom_range(30, 5) : 0;
      commit_lag = $urandom_range(30, 2);
      commit_on = $urandom_range(5, 0) != 0;
      bru_delay = $urandom_range(8, 1);
      extra_releases = $urandom_range(1, 0);
      wrong_path_resolve = $urandom_range(1, 0);
      credit_mode = $urandom_range(4, 0) == 0 ? CREDIT_WITH_GROUP : CREDIT_STEADY;

      // loops
      loops = $urandom_range(4, 2);
      for (int i = 0; i < loops; i++) begin
        int n;
        int width;
        int write_percent;
        n = random_length();
        width = ($urandom_range(2, 0) == 0) ? 64 : $urandom_range(12, 2);
        write_percent = $urandom_range(90, 10);
        if (n * write_percent > 100 * model.pool_size / 2 && $urandom_range(7, 0) != 0)
          write_percent = 50 * model.pool_size / n;
        random_loop(i, $urandom_range(255, 0), n, write_percent, $urandom_range(63, 0), width, $urandom_range(3, 0) == 0);
        trips[i] = (n > 100) ? $urandom_range(4, 2) : $urandom_range(14, 2);
      end
      clear_program();
      count = $urandom_range(14, 8);
      for (int segment_index = 0; segment_index < count; segment_index++) begin
        int i;
        int t;
        i = $urandom_range(loops - 1, 0);
        t = trips[i];
        if ($urandom_range(3, 0) == 0)
          t = t + $urandom_range(6, 0) - 3;
        add_loop(i, t < 2 ? 2 : t);
        add_straight($urandom_range(3, 1));
      end

      // background flushes and register reads
      flush_gap_low = 150;
      flush_gap_high = 1500;
      traffic_on = 1;
      fork
        begin
          run_program(40000);
          traffic_on = 0;
        end
        if ($urandom_range(1, 0))
          random_flushes();
        random_reads();
      join
      commit_on = 1;
      credit_mode = CREDIT_STEADY;
      drain(3000);
      check_counters($sformatf("random episode %0d", episode));
    end
    drop_squashed = 0;
    wrong_path_resolve = 0;
    bubble_percent = 0;
    extra_releases = 0;
    bru_delay = 3;
    commit_lag = 6;
  endtask

  // watchdog
  initial begin
    #400us;
    $display("MISMATCH watchdog: the run did not finish in 400 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    model = new(CHECKPOINTS);
    model.verbose = $test$plusargs("verbose");

    // both resets at the start
    // Each reset falls just after time 0, so the synchronizers' asynchronous
    // assertion acts before the first clock edge from any start state.
    #0.001;
    rst_n = 0;
    hresetn = 0;
    repeat (4) @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    reset_release_cycle = cycle;
    repeat (3) @(negedge clk);
    env_on = 1;
    core_in_reset = 0;
    model.reset(cycle);
    repeat (4) @(negedge clk);

    case (test_name)
      "workload": run_workload();
      "bodies": run_bodies();
      "mispredict": run_mispredict();
      "tags": run_tags();
      "flush": run_flush();
      "credits": run_credits();
      "registers": run_registers();
      "resets": run_resets();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    $display("captures %0d, aborts %0d, sessions %0d, restores %0d, tag stops %0d, early stops %0d, replayed %0d",
             model.captures, model.aborts, model.sessions, model.restores, model.tag_stops, model.empty_stops,
             model.replayed_presented);
    if (model.worst_recovery >= 0)
      $display("FIGURE recovery_cycles %0d", model.worst_recovery);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
