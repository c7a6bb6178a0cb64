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

  // exit fields hold between strobes, and a flush at a set distance after a restore (-1: none)
  bit exit_fields_known = 0;
  bit [14:0] exit_fields_last;
  int restore_flush_distance = -1;
  int restore_flush_due = -1;
  int restore_flush_target = 0;
  bit exit_window_open = 0;
  int exit_window_distance;
  int exit_window_start;
  int exit_window_end;
  bit exit_window_failed;
  bit exit_map_strict = 0;
  bit [64*9+14:0] exit_window_outputs;
  int exit_window_held[6] = '{default: 0};
  int exit_window_strobes[6] = '{default: 0};

  // a restore strobe met by a flush with a kill at the renamer's edge
  bit restore_flush_kill = 0;
  int restore_flush_session = 0;
  int restore_strobe_cycle = -1;
  bit [64*9-1:0] restore_strobe_map;
  bit [64*9-1:0] start_image[4];
  int rebuilt_map_checks = 0;

  // session ends registered at E0 of a flush, by the flush's kill bit
  int flush_e0 = -1;
  bit flush_e0_replaying = 0;
  bit flush_e0_kill = 0;
  int ends_at_flush_e0[2] = '{default: 0};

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
  int first_replayed_group = -1;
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
  bit ahb_after_reset = 1;
  bit ahb_timed = 0;

  function automatic void fail(string text);
    model.mismatch(text);
  endfunction

  // The bench draws from its own generator, so that one +seed gives one
  // stimulus in every simulator. Each process that draws has a stream of its
  // own, which keeps the draws apart from the order in which the simulator
  // runs processes at one edge.
  localparam int MAIN_DRAWS = 0;
  localparam int ENVIRONMENT_DRAWS = 1;
  localparam int FLUSH_DRAWS = 2;
  localparam int READ_DRAWS = 3;

  bit [63:0] draw_state[4];

  function automatic void seed_draws(int value);
    for (int k = 0; k < 4; k++)
      draw_state[k] = {32'(value), 32'(k)} ^ 64'h6A09_E667_F3BC_C908;
  endfunction

  // splitmix64, upper half
  function automatic int unsigned draw(int stream);
    bit [63:0] z;
    draw_state[stream] = draw_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    z = draw_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  // a value from the two bounds inclusive, in either order, as $urandom_range gives it
  function automatic int draw_range(int stream, int first, int second);
    int low;
    longint span;
    low = (first < second) ? first : second;
    span = longint'((first < second) ? second : first) - low + 1;
    return low + int'(longint'(draw(stream)) % span);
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
        if (first_replayed_group < 0)
          first_replayed_group = cycle;
      end
      model.present(ren_valid, ren_uop, cycle);
    end

    // branches presented this cycle
    while (model.branch_serial.size() > 0)
      branch_seen(model.branch_serial.pop_front(), model.branch_session.pop_front(), model.branch_iteration.pop_front(),
                  model.branch_tag.pop_front(), model.branch_marked.pop_front());

    check_exit_map_hold(strobe);
    check_exit_fields_hold(strobe);

    if (strobe) begin
      if (!ren_exit_restore)
        exit_iteration_seen = ren_exit_iteration;
      model.exit_strobe(ren_exit_restore, ren_exit_session, ren_exit_iteration, ren_exit_map, falling, dec_resume_loop,
                        dec_resume_redirect, cycle);
    end

    // A session end registered at the flush's E0 is masked: no strobe, and the decoders follow the
    // redirect.
    if (falling && cycle == flush_e0 && flush_e0_replaying) begin
      ends_at_flush_e0[flush_e0_kill]++;
      if (strobe)
        fail($sformatf("ren_exit_valid strobed (restore %0b, session %0d, iteration %0d) at E0 of a flush", ren_exit_restore,
                       ren_exit_session, ren_exit_iteration));
      if (!dec_resume_redirect || dec_resume_loop)
        fail($sformatf("dec_replay fell at E0 of a flush with loop %0b redirect %0b, expected redirect", dec_resume_loop,
                       dec_resume_redirect));
    end

    if (falling) begin
      model.replay_fall(cycle, dec_resume_loop, dec_resume_redirect, strobe, strobe && ren_exit_restore);
      if (decoder_mode == HELD)
        decoders_resume(dec_resume_loop, dec_resume_redirect);
    end

    if (dec_replay && !previous_replay) begin
      first_replayed_group = -1;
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
      start_image[model.current] = beat_map;
      for (int i = 0; i < 8; i++)
        beat_order[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int t;
        j = draw_range(ENVIRONMENT_DRAWS, i, 0);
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

  // A flush one to four cycles after a restore's resolution takes its strobe away. At four it is
  // sampled at the restore's E4, the edge that registers the strobe, which is then masked at the port.
  // A flush in the cycle of the resolution, or five cycles after it, leaves the strobe.
  function automatic bit flush_cancels_strobe(int distance);
    return distance >= 1 && distance <= 4;
  endfunction

  // ren_exit_restore, ren_exit_session and ren_exit_iteration change only in a strobe cycle, in
  // every run. After a restore that a flush follows at restore_flush_distance, none of them may
  // change until the window closes, whether the flush takes the strobe away or not. The map keeps
  // the rule of check_exit_map_hold there, because it is loaded at E4 from a command registered at
  // E2, unless exit_map_strict asks for it to hold too.
  function automatic void check_exit_fields_hold(bit strobe);
    bit [14:0] fields;
    fields = {ren_exit_restore, ren_exit_session, ren_exit_iteration};
    if (exit_fields_known && !strobe && fields != exit_fields_last)
      fail($sformatf("ren_exit_restore/session/iteration changed from %0b/%0d/%0d to %0b/%0d/%0d with no strobe",
                     exit_fields_last[14], exit_fields_last[13:12], exit_fields_last[11:0], ren_exit_restore,
                     ren_exit_session, ren_exit_iteration));
    exit_fields_last = fields;
    exit_fields_known = 1;

    if (!exit_window_open)
      return;
    // a session end registered at the restore's E0 stands, and its fields are the ones to hold
    if (strobe && !ren_exit_restore) begin
      exit_window_outputs[64*9 +: 15] = fields;
      return;
    end
    if (strobe) begin
      if (flush_cancels_strobe(exit_window_distance))
        fail($sformatf("restore strobed although a flush followed it by %0d cycles", exit_window_distance));
      exit_window_strobes[exit_window_distance]++;
      restore_strobe_cycle = cycle;
      restore_strobe_map = ren_exit_map;
      exit_window_open = 0;
      return;
    end
    if (!exit_window_failed && fields != exit_window_outputs[64*9 +: 15]) begin
      fail($sformatf("ren_exit_restore/session/iteration changed to %0b/%0d/%0d with no strobe, %0d cycles after a restore that a flush followed by %0d",
                     ren_exit_restore, ren_exit_session, ren_exit_iteration, cycle - exit_window_start, exit_window_distance));
      exit_window_failed = 1;
    end
    if (exit_map_strict && !exit_window_failed && ren_exit_map != exit_window_outputs[0 +: 64*9]) begin
      fail($sformatf("ren_exit_map changed with no strobe, %0d cycles after a restore that a flush followed by %0d",
                     cycle - exit_window_start, exit_window_distance));
      exit_window_failed = 1;
    end
    if (cycle >= exit_window_end) begin
      if (!flush_cancels_strobe(exit_window_distance))
        fail($sformatf("no restored exit map although the flush came %0d cycles after the restore", exit_window_distance));
      else if (!exit_window_failed)
        exit_window_held[exit_window_distance]++;
      exit_window_open = 0;
    end
  endfunction

  // Called where the branch unit drives a resolution that restores. The flush redirects to the
  // first iteration of its target, so only an early exit, which resumes after the loop, is followed.
  // At distance 0 branch_drive has already driven the flush with the resolution.
  function automatic void arm_restore_flush(int session);
    if (restore_flush_distance < 0 || target_iteration != 0)
      return;
    restore_flush_session = session;
    if (restore_flush_distance > 0)
      restore_flush_due = cycle + restore_flush_distance;
    restore_flush_target = target_segment;
    exit_window_open = 1;
    exit_window_distance = restore_flush_distance;
    exit_window_start = cycle;
    exit_window_end = cycle + restore_flush_distance + 12;
    exit_window_failed = 0;
    exit_window_outputs = {ren_exit_restore, ren_exit_session, ren_exit_iteration, ren_exit_map};
  endfunction

  function automatic void drive_restore_flush();
    if (restore_flush_due != cycle)
      return;
    restore_flush_due = -1;
    flush_request = 1;
    flush_kill = restore_flush_kill;
    flush_session = restore_flush_kill ? restore_flush_session : 0;
    flush_target = restore_flush_target;
  endfunction

  // The renamer samples the restore's strobe and the flush at one edge, and its flush wins. It keeps
  // the map rebuilt by the kill, which is the image it sent at the session's start, and drops the
  // strobed one. The kill makes the two differ, so a renamer that took the strobe is told apart.
  function automatic void check_rebuilt_map();
    bit [64*9-1:0] image;
    int differ;
    image = model.map_image();
    differ = 0;
    for (int r = 0; r < 64; r++)
      if (restore_strobe_map[9*r +: 9] != start_image[flush_session][9*r +: 9])
        differ++;
    $display("flush in the cycle of a restore strobe, kill of session %0d: the strobed map differs from the rebuilt one in %0d registers",
             flush_session, differ);
    if (differ == 0)
      fail("flush in the cycle of a restore strobe: the strobed map equals the rebuilt one, so the case shows nothing");
    if (image != start_image[flush_session])
      fail($sformatf("flush in the cycle of a restore strobe: the renamer's map is not the one rebuilt to the start of session %0d",
                     flush_session));
    rebuilt_map_checks++;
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

  function automatic void drop_resolution(int i);
    int serial;
    serial = bru_serial_q[i];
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
      drop_resolution(i);
    end
  endfunction

  // closing branches presented in the cycle of a flush never reach the core, so they are not resolved
  function automatic void forget_dropped_branches();
    while (model.dropped_branches.size() > 0) begin
      int key;
      key = model.dropped_branches.pop_front();
      for (int i = bru_due.size() - 1; i >= 0; i--)
        if (bru_serial_q[i] * 4096 + bru_iter[i] == key)
          drop_resolution(i);
    end
  endfunction

  // whether a flush driven in this cycle may name record r
  function automatic bit can_name(int r);
    return model.records[r].live && model.received(r, cycle);
  endfunction

  // live sessions that a core can name in a flush
  function automatic int named_sessions();
    int count;
    count = 0;
    for (int r = 0; r < CHECKPOINTS; r++)
      if (model.nameable(r))
        count++;
    return count;
  endfunction

  // branch unit drive: flushes first, then one resolution, then retires

  function automatic void branch_drive();
    int pick;
    pick = -1;
    bru_valid = 0;
    bru_flush_valid = 0;
    bru_retire_valid = 0;
    // Each field is read only with its strobe (bru_flush_session only with bru_flush_kill), so
    // between strobes the fields carry junk, as a branch unit's result buses do. A field that the
    // buffer samples in another cycle than its strobe's then shows at the outputs.
    bru_session = 2'(mix(cycle, 5, 77));
    bru_iteration = 12'(mix(cycle, 6, 77));
    bru_exit = 1'(mix(cycle, 7, 77));
    bru_tag = 9'(mix(cycle, 8, 77));
    bru_flush_kill = 1'(mix(cycle, 9, 77));
    bru_flush_session = 2'(mix(cycle, 10, 77));
    bru_retire_session = 2'(mix(cycle, 11, 77));

    if (drop_squashed)
      forget_squashed();

    drive_restore_flush();
    if (flush_request) begin
      drive_flush();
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
      // a flush in the cycle of the resolution, without a kill, is applied first
      if (restore_flush_distance == 0 && exit_taken) begin
        flush_kill = 0;
        flush_session = 0;
        flush_target = session_segment[serial] + 1;
        drive_flush();
      end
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
        arm_restore_flush(session);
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

  // The flush is driven in this cycle, so its E0 is the next edge. A flush that stops a replaying
  // session is noted, so that observe() can tell a session end registered at that E0.
  function automatic void drive_flush();
    int orphan;
    flush_request = 0;
    if (flush_kill && flush_session < 0) begin
      flush_kill = 0;
      flush_session = 0;
      if (named_sessions() != 0) begin
        do
          flush_session = draw_range(ENVIRONMENT_DRAWS, CHECKPOINTS - 1, 0);
        while (!model.nameable(flush_session));
        flush_kill = 1;
      end
    end
    orphan = model.oldest_without_branch();
    if (orphan >= 0 && (!flush_kill || model.records[orphan].age < model.records[flush_session].age)) begin
      flush_kill = 1;
      flush_session = orphan;
    end
    if (flush_kill && !model.nameable(flush_session))
      fail($sformatf("flush kills record %0d, which is no session that a core can name (live %0h, state %0d, record %0d)",
                     flush_session, model.live_mask(), model.state, model.current));
    bru_flush_valid = 1;
    bru_flush_kill = flush_kill;
    if (flush_kill)
      bru_flush_session = 2'(flush_session);
    flush_e0 = cycle + 1;
    flush_e0_replaying = model.state == lrb_model::REPLAY;
    flush_e0_kill = flush_kill;
    model.flush(cycle, flush_kill, flush_session);
    if (flush_kill && restore_strobe_cycle == cycle)
      check_rebuilt_map();
    forget_dropped_branches();
    last_stop_drive = cycle;
    beats_sent = 8;
    last_record_change = cycle;
    redirect(flush_target, 0);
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
    if (bubble_percent > 0 && draw_range(ENVIRONMENT_DRAWS, 99, 0) < bubble_percent)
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

    // beat and data are don't-care without ren_map_valid, so they carry junk
    ren_map_valid = 0;
    ren_map_beat = 3'(mix(cycle, 1, 88));
    ren_map_data = {8'(mix(cycle, 2, 88)), 32'(mix(cycle, 3, 88)), 32'(mix(cycle, 4, 88))};
    if (beats_sent < 8 && cycle >= beat_next) begin
      int b;
      b = beat_order[beats_sent];
      ren_map_valid = 1;
      ren_map_beat = 3'(b);
      ren_map_data = beat_map[72*b +: 72];
      beats_sent++;
      beat_next = cycle + 1 + draw_range(ENVIRONMENT_DRAWS, 2, 0);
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

  // The environment and the AHB master act on copies of the clocks that fall
  // after the clocks themselves, in the same time step. A test's writes at a
  // falling edge (decoder_mode, a flush request, an AHB request) are then seen
  // at that edge in every simulator, where the order of two processes woken by
  // one edge is free.
  logic clk_late = 0;
  logic hclk_late = 0;

  always @(clk)
    clk_late <= clk;

  always @(hclk)
    hclk_late <= hclk;

  // one core cycle of the environment
  always @(negedge clk_late) begin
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

  // The interface gives the wait states of a transfer in normal operation. The first transfer
  // after either reset is left out, because the slave may first settle a handshake from before it.
  always @(negedge rst_n or negedge hresetn)
    ahb_after_reset = 1;

  function automatic void check_wait_states(int low);
    if (ahb_timed && (low < 5 || low > 6))
      fail($sformatf("AHB transfer to %02h held ahb_hreadyout low for %0d cycles, the interface gives 5 or 6",
                     ahb_address[7:0], low));
  endfunction

  // AHB-Lite master on the fabric clock
  always @(negedge hclk_late) begin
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
            ahb_timed = !ahb_after_reset;
            ahb_after_reset = 0;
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
            check_wait_states(0);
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
            if (!ahb_hresp)
              check_wait_states(ahb_wait);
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
    exit_fields_known = 0;
    exit_window_open = 0;
    restore_flush_due = -1;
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
      $display("workload: replayed groups from cycle %0d to %0d, throughput window %0d to %0d", first, last, low, high - 1);
      $display("FIGURE replay_uops_per_cycle %0.2f", figure);
      if (figure < 8.0)
        fail($sformatf("replay throughput %0.2f micro-ops a cycle, the specification gives 8", figure));
    end
  endtask

  // Every lane's map copy must give every register, written by the body or a live-in. Body k of n
  // micro-ops writes k + 64p/n in slot p, and slot p reads its own destination and that of the slot
  // after it, both carried from the previous iteration, and one register that the body leaves
  // alone. Over k = 0 to 63 every slot reads every register in both ways. Bodies of four run in
  // pair rows, where lanes 4 to 7 take a carried source from the offset table.
  task automatic check_map_reads(int n);
    int stride;
    stride = 64 / n;
    for (int chunk = 0; chunk < 4; chunk++) begin
      clear_program();
      for (int i = 0; i < 16; i++) begin
        int k;
        k = 16 * chunk + i;
        loop_n[i] = n;
        loop_misalign[i] = ALIGNED;
        for (int p = 0; p < n; p++) begin
          int written;
          int next_written;
          written = (k + stride * p) % 64;
          next_written = (k + stride * ((p + 1 < n) ? p + 1 : p)) % 64;
          loop_body[i][p] = make_uop(mix(i, p, k + 64 * n), 1, written, 1, next_written, 1, (written + stride / 2) % 64,
                                     1, written, p == 0, p == n - 1, (n == 4 ? 8'h80 : 8'hC0) + k);
        end
        add_loop(i, 5);
        add_straight(1);
        add_loop(i, 5);
        add_straight(1);
      end
      run_program(8000);
      drain(300);
      check_counters($sformatf("map reads, bodies of %0d, part %0d", n, chunk));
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
    check_map_reads(4);
    check_map_reads(8);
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
  // live, and it does so in every one of the 16 entries. Each entry gets its own loop with tag 7,
  // which no earlier check of the run uses, and two decode runs under THRESHOLD 1 bring it to
  // confidence 1. The loops are then captured in pairs (entries i and 15 - i, so the two indices
  // differ in every bit), with a long retire lag that keeps the older record live until the
  // younger loop has been captured. Only each loop's own retire brings it to confidence 2, which
  // its next run needs to be captured under THRESHOLD 2.
  task automatic check_retire_trains_its_own_loop();
    int captures_before;
    int trained;
    set_control(1, 1);
    for (int e = 0; e < 16; e++)
      build_loop(e, 8'h70 | e, 4, 3, 0, ALIGNED);

    // Two decode runs of every loop. The sweep first moves the live-outs of the earlier checks back
    // onto the renamer's own tags, since the last sweep loop's block of 64 held pool tags would
    // otherwise end one of these sessions in a tag stop and capture its loop a second time.
    clear_program();
    add_sweep();
    for (int round = 0; round < 2; round++)
      for (int e = 0; e < 16; e++) begin
        add_loop(e, 4);
        add_straight(1);
      end
    run_program(3000);
    drain(300);

    // one retired session of every loop, the older of each pair still live at the younger's capture
    commit_lag = 60;
    for (int i = 0; i < 8; i++) begin
      captures_before = model.captures;
      clear_program();
      add_loop(i, 4);
      add_loop(15 - i, 4);
      add_straight(2);
      run_program(3000);
      drain(600);
      if (model.captures != captures_before + 2)
        fail($sformatf("retire training: loops %02h and %02h were not both captured under THRESHOLD 1", 8'h70 | i,
                       8'h70 | (15 - i)));
    end
    commit_lag = 6;

    // a capture of every loop on its retire's training alone
    set_control(1, 2);
    trained = 0;
    for (int i = 0; i < 8; i++) begin
      captures_before = model.captures;
      clear_program();
      add_loop(i, 4);
      add_loop(15 - i, 4);
      add_straight(2);
      run_program(3000);
      drain(300);
      if (model.captures == captures_before + 2)
        trained += 2;
      else
        fail($sformatf("retire training: loops %02h and %02h, whose sessions retired, were not both captured under THRESHOLD 2",
                       8'h70 | i, 8'h70 | (15 - i)));
    end
    $display("retire training: %0d of 16 entries captured under THRESHOLD 2 after one retire", trained);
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

    // During replay, both modes, three times each, with and without killing the session. A core
    // kills only a session that it has received a group of, so an earlier flush goes without the kill.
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
        flush_now(round != 1 && can_name(model.generator_record), model.generator_record, 3);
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
    check_flush_at_start_decision();
    check_counters("flush");
    check_flush_in_every_record_order();
    check_flush_before_first_group();
    check_flush_at_session_end(8'h6E, 4, 1);
    check_flush_at_session_end(8'h6F, 2, 0);
    check_flush_near_replayed_groups();
  endtask

  // The renamer takes every group that is presented, so a replayed group sampled at a flush's E0,
  // E0+1 or E0+2 still returns its credit, and its tags come back through the renamer's releases.
  // The flush is swept over the first groups of a session's replay. After each flush the buffer
  // must use exactly 8 credits while they are held, and once a sweep has retired, every pool tag
  // must be free again (STATUS[3]).
  task automatic check_flush_near_replayed_groups();
    int met[3] = '{default: 0};
    build_loop(3, 8'h6C, 8, 3, 0, ALIGNED);
    clear_program();
    add_loop(3, 12);
    add_straight(2);
    run_program(2000);
    drain(300);
    for (int offset = 3; offset <= 8; offset++) begin
      int flush_cycle;
      int first_seen;
      clear_program();
      add_loop(3, 12);
      add_straight(2);
      start_program();
      wait_for_replay(2000);
      wait_cycles(offset);
      flush_cycle = cycle;
      first_seen = replay_cycle_at.size();
      flush_now(0, 0, 1);
      wait_cycles(4);
      for (int i = first_seen; i < replay_cycle_at.size(); i++)
        if (replay_cycle_at[i] >= flush_cycle && replay_cycle_at[i] <= flush_cycle + 2)
          met[replay_cycle_at[i] - flush_cycle]++;
      run_program(2000);
      drain(300);

      // the buffer's credit count
      clear_program();
      add_straight(12);
      credit_mode = CREDIT_HOLD;
      start_program();
      wait_cycles(40);
      if (credits != 0)
        fail($sformatf("flush %0d cycles into replay: %0d credits left unused while groups waited", offset, credits));
      credit_mode = CREDIT_STEADY;
      run_program(400);

      // every pool tag back
      clear_program();
      add_sweep();
      run_program(1000);
      wait_for_commits(1000);
      if (model.pool_held() > 0)
        fail($sformatf("flush %0d cycles into replay: %0d pool tags still held by the renamer after the sweep", offset,
                       model.pool_held()));
      wait_pool_idle(200);
    end
    $display("flush near replayed groups: groups sampled at E0 %0d, at E0+1 %0d, at E0+2 %0d", met[0], met[1], met[2]);
    if (met[0] == 0 || met[1] == 0 || met[2] == 0)
      fail("flush near replayed groups: a position from E0 to E0+2 was never met");
    check_counters("flush near replayed groups");
  endtask

  // A flush without a kill from the first cycle of replay on. A group counts as received once the
  // renamer has sampled it before the flush's E0. While none has been, the core can neither name
  // the session nor retire it, so the buffer frees the record at E1, STATUS shows no live record
  // with every commit held back, and the next capture takes record 0 again. Once the first group
  // (the whole iteration, closing branch included) has been received, the record stays live until
  // its retire. The body is one group of eight with three writers, trained at 12 trips.
  task automatic check_flush_before_first_group();
    int freed_cases;
    int kept_cases;
    build_loop(3, 8'h6D, 8, 3, 0, ALIGNED);
    clear_program();
    add_loop(3, 12);
    add_straight(2);
    run_program(2000);
    drain(300);
    freed_cases = 0;
    kept_cases = 0;
    for (int offset = 0; offset <= 6; offset++) begin
      int rise;
      int flush_cycle;
      bit freed;
      int data;
      clear_program();
      add_loop(3, 12);
      add_straight(2);
      commit_on = 0;
      start_program();
      wait_for_replay(2000);
      rise = cycle;
      if (model.current != 0)
        fail($sformatf("flush before the first group, offset %0d: session captured in record %0d, expected 0", offset,
                       model.current));
      wait_cycles(offset);
      flush_cycle = cycle;
      freed = !model.received(0, flush_cycle);
      flush_now(0, 0, 1);
      wait_cycles(60);
      read_register(8'h0C, data);
      $display("flush before the first group: dec_replay rose at edge R, first group sampled at %s, flush E0 at R+%0d, STATUS %02h",
               first_replayed_group < 0 ? "none" : $sformatf("R+%0d", first_replayed_group + 1 - rise), flush_cycle + 1 - rise,
               data[7:0]);
      if (freed) begin
        freed_cases++;
        if (data[7:4] != 0)
          fail($sformatf("flush at E0 = R+%0d, before any group was received: STATUS live records %0h, expected 0",
                         flush_cycle + 1 - rise, data[7:4]));
      end else begin
        kept_cases++;
        if (data[7:4] != 1)
          fail($sformatf("flush at E0 = R+%0d, after a group was received: STATUS live records %0h, expected 1 until its retire",
                         flush_cycle + 1 - rise, data[7:4]));
      end
      if (data[7:4] != 4'(model.live_mask()))
        fail($sformatf("flush before the first group: STATUS live records %0h, model %0h", data[7:4], model.live_mask()));
      commit_on = 1;
      run_program(2000);
      drain(300);
    end
    if (freed_cases == 0 || kept_cases == 0)
      fail($sformatf("flush before the first group: %0d flushes freed the record and %0d kept it, expected both", freed_cases,
                     kept_cases));

    // the next trained loop is captured on record 0
    clear_program();
    add_loop(3, 12);
    add_straight(2);
    start_program();
    wait_for_replay(2000);
    if (model.current != 0)
      fail($sformatf("flush before the first group: the next session took record %0d, expected 0", model.current));
    run_program(2000);
    drain(300);
    check_counters("flush before the first group");
  endtask

  // A flush whose E0 is the edge that registers a session's end. The strobe of the exit map is
  // masked, the exit fields keep the last map sent, and dec_replay falls with dec_resume_redirect.
  // A body of two runs in pair mode. At P = 4 there is a pair row and then a single row, so the first
  // row has been received when the flush meets the end, and the session can be killed or left to
  // retire. At P = 2 the only row is presented in the cycle of that flush, so the core can't name
  // the session and the record must be freed. The flush is swept over the cycles around the end,
  // from the latest back, and observe() counts the ends that it met. STATUS is read after each flush
  // with commits held.
  task automatic check_flush_at_session_end(int loop_id, int trips, bit need_kill);
    build_loop(3, loop_id, 2, 1, 0, ALIGNED);
    clear_program();
    add_loop(3, trips);
    add_straight(2);
    run_program(2000);
    drain(300);
    ends_at_flush_e0 = '{default: 0};
    for (int kill = 0; kill < 2; kill++)
      for (int offset = 10; offset >= 2; offset--) begin
        int data;
        int rise;
        int met;
        clear_program();
        add_loop(3, trips);
        add_straight(2);
        commit_on = 0;
        start_program();
        wait_for_replay(2000);
        rise = cycle;
        wait_cycles(offset);
        met = ends_at_flush_e0[0] + ends_at_flush_e0[1];
        flush_now(kill && can_name(0), 0, 1);
        wait_cycles(8);
        read_register(8'h0C, data);
        if (ends_at_flush_e0[0] + ends_at_flush_e0[1] != met)
          $display("flush at a session end, P = %0d: dec_replay rose at edge R, first row sampled at R+%0d, flush E0 at R+%0d with kill %0b, STATUS %02h",
                   trips, first_replayed_group + 1 - rise, offset + 1, flush_e0_kill, data[7:0]);
        if (data[7:4] != 4'(model.live_mask()))
          fail($sformatf("flush at a session end, P = %0d, flush %0d cycles after the rise: STATUS live records %0h, expected %0h",
                         trips, offset, data[7:4], model.live_mask()));
        commit_on = 1;
        run_program(2000);
        drain(300);
      end
    $display("flush at a session end, P = %0d: %0d ends met without a kill, %0d with a kill", trips, ends_at_flush_e0[0],
             ends_at_flush_e0[1]);
    if (ends_at_flush_e0[0] == 0 || (need_kill && ends_at_flush_e0[1] == 0))
      fail($sformatf("flush at a session end, P = %0d: %0d ends met without a kill and %0d with one", trips,
                     ends_at_flush_e0[0], ends_at_flush_e0[1]));
    check_counters("flush at a session end");
  endtask

  // A one-group body met by a flush at its start decision. The loop start group, which also closes
  // the capture, is taken at one edge and the flush is driven in the cycle after it, so the flush is
  // sampled at the edge that decides the start. The flush wins, so no capture starts and neither
  // CAPTURES nor ABORTS counts. Without a kill the flush still names the oldest session with no
  // closing branch, which must not be the record whose start it denies.
  task automatic check_flush_at_start_decision();
    int start;
    clear_program();
    add_loop(2, 8);
    add_straight(1);
    add_loop(2, 8);
    add_straight(2);
    start_program();
    start = cycle;
    while (!(model.state == lrb_model::START && model.capture_edge == cycle) && cycle - start < 3000)
      @(negedge clk);
    if (cycle - start >= 3000)
      fail("flush at the start decision: the one-group body started no capture");
    flush_now(0, 0, 3);
    run_program(3000);
    drain(300);
    check_counters("flush at the start decision of a one-group body");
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
      while (!can_name(step) && dec_replay)
        @(negedge clk);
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

  // One read of the overlap sweep. The fabric reset starts about fabric_offset fabric cycles after
  // the core reset (half a cycle more at 400 MHz, and before it when negative), and the read's
  // address phase is sampled read_delay cycles after the first fabric edge out of reset. The read
  // is handed to the master at a rising edge, so that its address phase does not depend on how a
  // simulator orders the falling-edge processes.
  // The outcome comes from the interface's figures. The ready flag rises at the fifth clk edge
  // after rst_n rises (2 to leave reset, 3 more), and the slave sees it 2 to 3 hclk cycles later,
  // so a read sampled less than 2 cycles after the rise gets ERROR and one 3 or more cycles after
  // it gets OKAY. Wait states are left free.
  task automatic reset_overlap_case(int core_length, int fabric_offset, int read_delay, output bit fabric_late,
                                    output bit must_error, output bit must_okay);
    real fabric_period;
    real core_start;
    real fabric_start;
    real flag_rise;
    real address_phase;
    real flag_age;
    bit sampled;
    string case_name;

    fabric_period = 2.0 * hclk_half_ns;
    sampled = 0;
    @(negedge hclk);
    fork
      begin
        if (fabric_offset < 0)
          repeat (-fabric_offset) @(negedge hclk);
        core_reset(core_length);
      end

      begin
        if (fabric_offset > 0)
          repeat (fabric_offset) @(negedge hclk);
        fabric_reset(3);
        repeat (read_delay) @(posedge hclk);
        ahb_write_request = 0;
        ahb_address = 8'h00;
        ahb_size = 3'd2;
        ahb_done = 0;
        ahb_go = 1;
        while (!ahb_done)
          @(negedge hclk);
      end

      // reset and flag times
      begin
        @(negedge rst_n);
        core_start = $realtime;
        @(posedge rst_n);
        repeat (5) @(posedge clk);
        flag_rise = $realtime;
      end

      begin
        @(negedge hresetn);
        fabric_start = $realtime;
      end

      // address phase of the read
      begin
        @(posedge hresetn);
        while (!sampled) begin
          @(posedge hclk);
          if (ahb_hsel && ahb_htrans == 2'b10 && ahb_hready) begin
            address_phase = $realtime;
            sampled = 1;
          end
        end
      end
    join

    flag_age = (address_phase - flag_rise) / fabric_period;
    fabric_late = fabric_start - flag_rise >= 3.0 * fabric_period;
    must_error = flag_age < 2.0;
    must_okay = flag_age >= 3.0;
    case_name = $sformatf("core reset of %0d cycles, fabric reset starting %.2f fabric cycles after it, read in fabric cycle %0d after the fabric reset",
                          core_length, (fabric_start - core_start) / fabric_period, read_delay + 1);
    if (address_phase <= core_start)
      fail($sformatf("overlap sweep: %s: read sampled before the core reset", case_name));
    if (ahb_aborted)
      fail($sformatf("overlap sweep: %s: read aborted", case_name));
    else if (must_error && !ahb_error)
      fail($sformatf("overlap sweep: %s, %.2f fabric cycles after the flag rose: OKAY, expected ERROR", case_name,
                     flag_age));
    else if (must_okay && ahb_error)
      fail($sformatf("overlap sweep: %s, %.2f fabric cycles after the flag rose: ERROR, expected OKAY", case_name,
                     flag_age));
    else if (!ahb_error && ahb_rdata != 32'h0000_0005)
      fail($sformatf("overlap sweep: %s: CTRL %08h, expected 00000005", case_name, ahb_rdata));
  endtask

  // AHB-Lite releases hresetn after an hclk edge (H0). A transfer whose address phase is sampled at
  // H1, H2 or H3 is taken, held with wait states while the fabric reset synchronizer still holds the
  // handshake, and completes with its effect, with the core domain running. At the steady phase of
  // this run the interface allows up to 3, 2 and 1 wait states more than the usual 5 or 6.
  // TAGWAIT reads 16 before each transfer.
  task automatic check_transfers_after_fabric_reset();
    for (int write = 0; write < 2; write++)
      for (int phase_edge = 1; phase_edge <= 3; phase_edge++) begin
        string kind;
        string what;
        int most;
        kind = "read";
        if (write)
          kind = "write";
        what = $sformatf("%s of TAGWAIT with its address phase at H%0d after hresetn", kind, phase_edge);
        most = 6 + 4 - phase_edge;
        set_tag_wait(16);
        @(negedge hclk);
        hresetn = 0;
        repeat (3) @(negedge hclk);
        hresetn = 1;
        repeat (phase_edge - 1) @(negedge hclk);
        ahb_write_request = write;
        ahb_address = 8'h08;
        ahb_size = 3'd2;
        ahb_wdata = 74;
        ahb_done = 0;
        ahb_go = 1;
        @(negedge hclk);
        while (!ahb_done)
          @(negedge hclk);
        $display("%s: %0d wait states, at most %0d", what, ahb_wait, most);
        if (ahb_error || ahb_aborted)
          fail($sformatf("%s: answered ERROR", what));
        else if (ahb_wait < 5 || ahb_wait > most)
          fail($sformatf("%s: %0d wait states, the interface gives 5 to %0d", what, ahb_wait, most));
        if (write) begin
          expect_register(8'h08, 74, what);
          model.set_tag_wait(74);
        end else if (ahb_rdata != 16)
          fail($sformatf("%s: read %08h, expected 00000010", what, ahb_rdata));
      end
    set_tag_wait(32'h21);
  endtask

  task automatic run_resets();
    int data;
    bit error;
    bit aborted;
    int overlap_error = 0;
    int overlap_okay = 0;
    int overlap_either = 0;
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
    check_transfers_after_fabric_reset();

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
      wait_cycles(draw_range(MAIN_DRAWS, 200, 20));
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

    // A fabric reset overlapping the core reset, in both orders, from before the core reset to the
    // first offset after the flag's window, with reads through that window. The second pass runs
    // hclk at 1.26 ns a half cycle, so that the phase between the clocks moves from case to case.
    for (int pass = 0; pass < 2; pass++) begin
      hclk_half_ns = pass == 0 ? 1.25 : 1.26;
      for (int core_length = 4; core_length <= 8; core_length += 4) begin
        bit fabric_late;
        fabric_late = 0;
        for (int fabric_offset = -3; !fabric_late && fabric_offset < 24; fabric_offset++) begin
          bit must_error;
          bit must_okay;
          must_okay = 0;
          for (int read_delay = 0; !must_okay && read_delay < 16; read_delay++) begin
            reset_overlap_case(core_length, fabric_offset, read_delay, fabric_late, must_error, must_okay);
            if (must_error)
              overlap_error++;
            else if (must_okay)
              overlap_okay++;
            else
              overlap_either++;
          end
          if (!must_okay)
            fail($sformatf("overlap sweep: no read passed the flag's window (core %0d, offset %0d)", core_length,
                           fabric_offset));
        end
        if (!fabric_late)
          fail($sformatf("overlap sweep: no fabric reset after the flag's window (core %0d)", core_length));
      end
    end
    hclk_half_ns = 1.25;
    $display("reset overlap sweep: %0d reads, %0d must be ERROR, %0d must be OKAY, %0d either",
             overlap_error + overlap_okay + overlap_either, overlap_error, overlap_okay, overlap_either);
    model.set_control(1, 2);
  endtask

  // A flush from the cycle of a restore's resolution to five cycles after it, in pair and single
  // mode. The flush four cycles on is sampled at the restore's E4, the edge that registers the strobe,
  // and the strobe is masked at the port. Three cycles on it meets the restore's last stage, where the
  // exit fields used to load without their strobe. Each loop is trained at 9 trips and then leaves
  // early, so that the restored iteration differs between the bodies, and has a predictor entry of its
  // own. The body of nine leaves after iteration 3 of session 0.
  task automatic run_exit_hold();
    string outputs;
    int bodies;
    bodies = 3;
    set_control(1, 0);
    for (int distance = 0; distance <= 5; distance++)
      for (int index = 0; index < bodies; index++) begin
        int loop_id;
        loop_id = 8'hA0 + bodies * distance + index;
        if (index == 0)
          build_loop(index, loop_id, 4, 3, 0, ALIGNED);
        else if (index == 1)
          build_loop(index, loop_id, 12, 6, 1, ALIGNED);
        else
          build_loop(index, loop_id, 9, 4, 0, ALIGNED);
        restore_flush_distance = distance;
        clear_program();
        add_loop(index, 9);
        add_straight(2);
        add_loop(index, index == 2 ? 4 : 5 + index);
        add_straight(2);
        run_program(3000);
        restore_flush_distance = -1;
        drain(300);
      end

    // The same five cycles on, with a kill of the restored session, then a session on the rebuilt
    // map. Commits are held until the flush, so that the session is still live to be named.
    build_loop(1, 8'hC5, 12, 6, 1, ALIGNED);
    clear_program();
    add_loop(1, 9);
    add_straight(2);
    run_program(3000);
    drain(300);
    restore_flush_distance = 5;
    restore_flush_kill = 1;
    clear_program();
    add_loop(1, 6);
    add_straight(2);
    commit_on = 0;
    start_program();
    for (int wait_count = 0; wait_count < 2000 && rebuilt_map_checks == 0; wait_count++)
      @(negedge clk);
    commit_on = 1;
    run_program(3000);
    restore_flush_distance = -1;
    restore_flush_kill = 0;
    drain(300);
    clear_program();
    add_loop(1, 9);
    add_straight(2);
    run_program(3000);
    drain(300);
    if (rebuilt_map_checks == 0)
      fail("no flush with a kill met a restore strobe at the renamer's edge");

    outputs = exit_map_strict ? "exit fields and map" : "exit fields";
    for (int distance = 0; distance <= 5; distance++)
      if (flush_cancels_strobe(distance)) begin
        $display("exit hold: flush %0d cycles after a restore, %0d restores with the %s held", distance,
                 exit_window_held[distance], outputs);
        if (exit_window_held[distance] < bodies)
          fail($sformatf("exit hold: %0d of %0d restores followed by a flush %0d cycles later were seen to hold",
                         exit_window_held[distance], bodies, distance));
      end else begin
        $display("exit hold: flush %0d cycles after a restore, %0d restores strobed", distance, exit_window_strobes[distance]);
        if (exit_window_strobes[distance] < bodies)
          fail($sformatf("exit hold: %0d of %0d restores followed by a flush %0d cycles later were strobed",
                         exit_window_strobes[distance], bodies, distance));
      end
    check_counters("exit hold");
  endtask

  // CTRL with PAIR_OFF; the model takes the setting once the write has crossed
  task automatic set_schedule(bit enable, int threshold, bit pair_off);
    write_register(8'h00, {28'd0, pair_off, 2'(threshold), enable});
    wait_cycles(4);
    model.set_control(enable, threshold);
    model.set_pair_off(pair_off);
  endtask

  // replay rate of one session over the middle half of its rows
  function automatic real session_rate(int serial);
    int first;
    int last;
    int low;
    int high;
    int uops;
    int rows;
    rows = model.short_row_cycle[serial].size();
    if (rows < 8)
      return 0.0;
    first = model.short_row_cycle[serial][0];
    last = model.short_row_cycle[serial][rows - 1];
    low = first + (last - first) / 4;
    high = last - (last - first) / 4;
    uops = 0;
    for (int i = 0; i < rows; i++)
      if (model.short_row_cycle[serial][i] >= low && model.short_row_cycle[serial][i] < high)
        uops += model.short_row_uops[serial][i];
    return real'(uops) / real'(high - low);
  endfunction

  function automatic void expect_schedule(int serial, bit pair_off, string what);
    real rate;
    rate = session_rate(serial);
    $display("pair off: %s, session %0d, PAIR_OFF %0b, %0d pair rows, %0d single rows, %0.2f micro-ops a cycle", what,
             serial, model.session_pair_off[serial], model.pair_rows[serial], model.single_rows[serial], rate);
    if (model.session_pair_off[serial] != pair_off)
      fail($sformatf("%s: session started with PAIR_OFF %0b, expected %0b", what, model.session_pair_off[serial], pair_off));
    if (pair_off && (model.pair_rows[serial] != 0 || model.single_rows[serial] == 0))
      fail($sformatf("%s: %0d pair and %0d single rows with PAIR_OFF set", what, model.pair_rows[serial], model.single_rows[serial]));
    if (!pair_off && model.pair_rows[serial] == 0)
      fail($sformatf("%s: %0d pair and %0d single rows with PAIR_OFF clear", what, model.pair_rows[serial], model.single_rows[serial]));
  endfunction

  // the serial of the session that the decoders wait on next
  task automatic next_session(int limit, output int serial);
    wait_for_replay(limit);
    @(negedge clk);
    serial = model.generator_serial;
  endtask

  // The run starts from a core reset, so that it can follow another run.
  task automatic run_pair_off();
    int serial;
    int first;
    int second;
    int rows_at_write;

    // at reset: CTRL 0x5, so a body of four pairs at 8 a cycle
    core_reset(4);
    wait_cycles(10);
    expect_register(8'h00, 32'h0000_0005, "reset value of CTRL");
    build_loop(0, 8'hB1, 4, 3, 0, ALIGNED);
    clear_program();
    for (int k = 0; k < 4; k++) begin
      add_loop(0, 81);
      add_straight(2);
    end
    start_program();
    next_session(3000, serial);
    run_program(6000);
    drain(300);
    expect_schedule(serial, 0, "at reset");
    if (session_rate(serial) < 8.0)
      fail($sformatf("pair off: %0.2f micro-ops a cycle at reset, the specification gives 8", session_rate(serial)));

    // read-back of every CTRL bit
    write_register(8'h00, 32'h0000_000D);
    expect_register(8'h00, 32'h0000_000D, "CTRL with PAIR_OFF");
    write_register(8'h00, 32'hFFFF_FFFF);
    expect_register(8'h00, 32'h0000_000F, "CTRL written with ones");
    write_register(8'h00, 32'hFFFF_FFF7);
    expect_register(8'h00, 32'h0000_0007, "CTRL with PAIR_OFF cleared");
    write_register(8'h00, 32'h0000_0008);
    expect_register(8'h00, 32'h0000_0008, "CTRL with PAIR_OFF alone");

    // short bodies with PAIR_OFF set: early and late exits, and a closing branch that writes
    set_schedule(1, 0, 1);
    build_loop(1, 8'hB2, 1, 0, 0, ALIGNED);
    build_loop(2, 8'hB3, 2, 1, 0, ALIGNED);
    build_loop(3, 8'hB4, 3, 3, 0, ALIGNED);
    build_loop(4, 8'hB5, 4, 3, 0, ALIGNED);
    build_loop(5, 8'hB6, 4, 3, 1, ALIGNED);
    for (int index = 1; index <= 5; index++) begin
      clear_program();
      add_loop(index, 9);
      add_straight(2);
      add_loop(index, 5);
      add_straight(2);
      add_loop(index, 7);
      add_straight(2);
      add_loop(index, 10);
      add_straight(2);
      run_program(4000);
      drain(300);
    end
    build_loop(6, 8'hB7, 4, 3, 0, ALIGNED);
    clear_program();
    add_loop(6, 81);
    add_straight(2);
    add_loop(6, 81);
    add_straight(2);
    start_program();
    next_session(3000, serial);
    run_program(3000);
    drain(300);
    expect_schedule(serial, 1, "set before the session");
    if (session_rate(serial) != 4.0)
      fail($sformatf("pair off: %0.2f micro-ops a cycle for a body of four, expected one iteration a cycle", session_rate(serial)));

    // PAIR_OFF cleared during a session, then set during the next
    build_loop(7, 8'hB8, 4, 3, 0, ALIGNED);
    for (int round = 0; round < 2; round++) begin
      bit started_off;
      started_off = (round == 0);
      clear_program();
      if (round == 0) begin
        add_loop(7, 300);
        add_straight(2);
      end
      add_loop(7, 300);
      add_straight(2);
      add_loop(7, 300);
      add_straight(2);
      start_program();
      next_session(3000, first);
      wait_cycles(20);
      set_schedule(1, 0, !started_off);
      if (model.state != lrb_model::REPLAY || model.generator_serial != first)
        fail("pair off: the write did not land inside the session");
      rows_at_write = started_off ? model.single_rows[first] : model.pair_rows[first];
      while (dec_replay)
        @(negedge clk);
      next_session(3000, second);
      run_program(6000);
      drain(300);
      if (started_off ? model.single_rows[first] <= rows_at_write : model.pair_rows[first] <= rows_at_write)
        fail("pair off: the session issued no row of its own schedule after the write");
      expect_schedule(first, started_off, "written during the session");
      expect_schedule(second, !started_off, "session after the write");
    end

    // a core reset clears PAIR_OFF
    core_reset(4);
    wait_cycles(10);
    expect_register(8'h00, 32'h0000_0005, "CTRL after a core reset with PAIR_OFF set");
    set_control(1, 0);
    clear_program();
    add_loop(7, 81);
    add_straight(2);
    add_loop(7, 81);
    add_straight(2);
    start_program();
    next_session(3000, serial);
    run_program(3000);
    drain(300);
    expect_schedule(serial, 0, "after a core reset");
    check_counters("pair off");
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
      int payload;
      int dest;
      closing = (p == n - 1);
      writes = closing ? branch_writes : (draw_range(MAIN_DRAWS, 99, 0) < write_percent);
      for (int k = 0; k < 3; k++) begin
        valid[k] = draw_range(MAIN_DRAWS, 99, 0) < 85 - 20 * k;
        sources[k] = (low + draw_range(MAIN_DRAWS, width - 1, 0)) & 63;
      end
      payload = draw(MAIN_DRAWS);
      dest = (low + draw_range(MAIN_DRAWS, width - 1, 0)) & 63;
      loop_body[index][p] = make_uop(payload, valid[0], sources[0], valid[1], sources[1], valid[2], sources[2],
                                     writes, dest, p == 0, closing, loop_id);
    end
  endfunction

  function automatic int random_length();
    int pick;
    pick = draw_range(MAIN_DRAWS, 99, 0);
    if (pick < 30)
      return draw_range(MAIN_DRAWS, 4, 1);
    if (pick < 60)
      return draw_range(MAIN_DRAWS, 16, 5);
    if (pick < 85)
      return draw_range(MAIN_DRAWS, 40, 17);
    if (pick < 97)
      return draw_range(MAIN_DRAWS, 96, 41);
    return draw_range(MAIN_DRAWS, 256, 200);
  endfunction

  task automatic random_flushes();
    while (traffic_on) begin
      int gap;
      int target;
      bit kill;
      gap = draw_range(FLUSH_DRAWS, flush_gap_high, flush_gap_low);
      while (gap > 0 && traffic_on) begin
        @(negedge clk);
        gap--;
      end
      if (!traffic_on || decoder_mode == DONE)
        break;
      // The session to kill is picked where the flush is driven, since a session can end
      // between here and there.
      kill = named_sessions() != 0 && draw_range(FLUSH_DRAWS, 1, 0);
      target = segment + draw_range(FLUSH_DRAWS, 1, 0);
      if (target > program_kind.size())
        target = program_kind.size();
      flush_now(kill, -1, target);
    end
  endtask

  // static registers read back while the core is busy; counters are read for traffic only
  task automatic random_reads();
    while (traffic_on) begin
      int data;
      case (draw_range(READ_DRAWS, 4, 0))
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
        default: read_register(8'h10 + 4 * draw_range(READ_DRAWS, 4, 0), data);
      endcase
      repeat (draw_range(READ_DRAWS, 40, 0)) @(negedge hclk);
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
        size_log2 = draw_range(MAIN_DRAWS, 8, 4);
        set_pool(256 | (draw_range(MAIN_DRAWS, 255, 0) & ~((1 << size_log2) - 1) & 255), size_log2);
      end
      set_control(1, draw_range(MAIN_DRAWS, 3, 0) == 0 ? 1 : 0);
      set_tag_wait(draw_range(MAIN_DRAWS, 3, 0) == 0 ? 0 : draw_range(MAIN_DRAWS, 40, 1));
      bubble_percent = draw_range(MAIN_DRAWS, 2, 0) == 0 ? draw_range(MAIN_DRAWS, 30, 5) : 0;
      commit_lag = draw_range(MAIN_DRAWS, 30, 2);
      commit_on = draw_range(MAIN_DRAWS, 5, 0) != 0;
      bru_delay = draw_range(MAIN_DRAWS, 8, 1);
      extra_releases = draw_range(MAIN_DRAWS, 1, 0);
      wrong_path_resolve = draw_range(MAIN_DRAWS, 1, 0);
      credit_mode = draw_range(MAIN_DRAWS, 4, 0) == 0 ? CREDIT_WITH_GROUP : CREDIT_STEADY;

      // loops
      loops = draw_range(MAIN_DRAWS, 4, 2);
      for (int i = 0; i < loops; i++) begin
        int n;
        int width;
        int write_percent;
        int loop_id;
        int low;
        bit branch_writes;
        n = random_length();
        width = (draw_range(MAIN_DRAWS, 2, 0) == 0) ? 64 : draw_range(MAIN_DRAWS, 12, 2);
        write_percent = draw_range(MAIN_DRAWS, 90, 10);
        if (n * write_percent > 100 * model.pool_size / 2 && draw_range(MAIN_DRAWS, 7, 0) != 0)
          write_percent = 50 * model.pool_size / n;
        loop_id = draw_range(MAIN_DRAWS, 255, 0);
        low = draw_range(MAIN_DRAWS, 63, 0);
        branch_writes = draw_range(MAIN_DRAWS, 3, 0) == 0;
        random_loop(i, loop_id, n, write_percent, low, width, branch_writes);
        trips[i] = (n > 100) ? draw_range(MAIN_DRAWS, 4, 2) : draw_range(MAIN_DRAWS, 14, 2);
      end
      clear_program();
      count = draw_range(MAIN_DRAWS, 14, 8);
      for (int segment_index = 0; segment_index < count; segment_index++) begin
        int i;
        int t;
        i = draw_range(MAIN_DRAWS, loops - 1, 0);
        t = trips[i];
        if (draw_range(MAIN_DRAWS, 3, 0) == 0)
          t = t + draw_range(MAIN_DRAWS, 6, 0) - 3;
        add_loop(i, t < 2 ? 2 : t);
        add_straight(draw_range(MAIN_DRAWS, 3, 1));
      end

      // background flushes and register reads
      flush_gap_low = 150;
      flush_gap_high = 1500;
      traffic_on = 1;
      fork
        // Written after the edge, so that the reads and flushes waking at this
        // edge all still see the traffic on.
        begin
          run_program(40000);
          traffic_on <= 0;
        end
        if (draw_range(MAIN_DRAWS, 1, 0))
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
    seed_draws(seed);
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
      "bodies": begin
        run_bodies();
        run_pair_off();
      end
      "mispredict": begin
        run_mispredict();
        run_exit_hold();
      end
      "tags": run_tags();
      "flush": run_flush();
      "credits": run_credits();
      "registers": run_registers();
      "resets": run_resets();
      "random": run_random();
      "exit_hold": run_exit_hold();
      "exit_map_hold": begin
        exit_map_strict = 1;
        run_exit_hold();
      end
      "pair_off": run_pair_off();
      "flush_first_group": begin
        set_control(1, 0);
        check_flush_before_first_group();
      end
      "flush_session_end": begin
        set_control(1, 0);
        check_flush_at_session_end(8'h6E, 4, 1);
      end
      "flush_end_unnamed": begin
        set_control(1, 0);
        check_flush_at_session_end(8'h6F, 2, 0);
      end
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
