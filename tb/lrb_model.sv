// Reference model of the loop replay buffer and of the core's rename state

class lrb_model;

  // Transaction-level model: the bench reports taken groups, presented groups, answers, exit maps,
  // flushes, resolutions, retires and releases as they happen, and the model checks each against
  // the specification. Cycle numbers count rising clk edges and are read at the following falling edge.

  typedef struct {
    bit [7:0] valid;
    bit [8*92-1:0] uop;
    bit optional;
    int cutoff;
  } pass_group_t;

  typedef struct {
    int reg_index;
    int old_tag;
    int new_tag;
    int serial;
    int iteration;
    bit branch;
    bit replayed;
    int cycle;
    bit [64*9-1:0] snapshot;
  } history_t;

  typedef struct {
    bit live;
    int loop_id;
    int n;
    int d;
    int p;
    bit restored;
    int restored_iteration;
    int age;
    int serial;
    bit ended;
    int last_presented;
    int first_presented;
  } record_t;

  localparam int IDLE = 0;
  localparam int CAPTURE = 1;
  localparam int START = 2;
  localparam int REPLAY = 3;

  localparam int TAG_FREE = 0;
  localparam int TAG_ALLOCATED = 1;
  localparam int TAG_HELD = 2;

  // configuration
  int checkpoints;
  bit enable;
  int threshold;
  int pool_base;
  int size_log2;
  int pool_size;
  int mask;
  int tag_wait;
  bit pair_off;

  // exit predictor
  bit predictor_valid[16];
  int predictor_tag[16];
  int predictor_count[16];
  int predictor_confidence[16];
  bit run_active;
  int run_loop;
  int run_count;
  bit last_was_end;
  int last_end_loop;
  int run_end_edge;
  int run_end_index;
  bit saved_valid;
  int saved_tag;
  int saved_count;
  int saved_confidence;

  // records and the session in progress
  record_t records[4];
  int state;
  int current;
  int age_counter;
  int serial_counter;

  // capture analysis
  int capture_rows;
  int capture_edge;
  bit [91:0] capture_body[$];
  bit lw_written[64];
  int lw_offset[64];
  int capture_d;

  // bodies by record
  bit [91:0] body[4][$];
  int dest_offset[4][256];

  // answers to the decoders
  int answer_pending;
  int answer_due;
  bit answer_exact;
  int flush_quiet_until;

  // expected groups
  pass_group_t pass_queue[$];
  int drop_until;
  bit generator_active;
  int generator_record;
  int generator_iteration;
  int generator_row;
  int generator_cutoff;
  int generator_serial;
  int row_times[$];

  // map request and session start
  bit request_expected;
  bit request_seen;
  int session_start_cycle;

  // replay end expectations
  int fall_expected;
  int fall_due;
  bit exit_restore_expected[$];
  int exit_due[$];
  int exit_session[$];
  int exit_iteration[$];
  bit [64*9-1:0] exit_map[$];
  int exit_drive[$];
  int worst_recovery;
  int stopped_record;
  int stopped_e0;
  bit stopped_by_flush;
  int start_stopped_e0;

  // allocator view
  int tag_state[256];
  int tag_changed[256];
  int pointer;
  bit pointer_known;
  int iteration_base[int];
  int base_pending_tag[int][$];
  int base_pending_offset[int][$];

  // core rename state
  int map[64];
  history_t history[$];
  int own_next;
  int release_queue[$];
  int branch_serial[$];
  int branch_session[$];
  int branch_iteration[$];
  int branch_tag[$];
  bit branch_marked[$];
  int branches_open[int];
  int branches_committed[int];
  int dropped_branches[$];

  // counters
  int captures;
  int aborts;
  int sessions;
  int restores;
  int replayed_presented;
  bit replayed_exact;
  int tag_stops;
  int empty_stops;

  // schedule of short bodies by session serial: CTRL.PAIR_OFF as sampled at the session's start,
  // and the rows presented
  bit session_pair_off[int];
  int pair_rows[int];
  int single_rows[int];
  int short_row_cycle[int][$];
  int short_row_uops[int][$];

  // pool idle flag (STATUS bit 3) as far as the model can tell: 0 idle, 1 held, 2 unknown
  int pool_view;
  int pool_view_changed;

  // results
  bit verbose;
  int errors;
  int now;

  function new(int checkpoints_value);
    checkpoints = checkpoints_value;
    errors = 0;
    worst_recovery = -1;
    reset(0);
  endfunction

  function void mismatch(string text);
    errors++;
    if (errors <= 40 || verbose)
      $display("MISMATCH cycle %0d (%0t): %s", now, $time, text);
  endfunction

  // reset of the core domain

  function void reset(int cycle);
    now = cycle;
    enable = 1;
    threshold = 2;
    pool_base = 256;
    size_log2 = 8;
    pool_size = 256;
    mask = 255;
    tag_wait = 16;
    pair_off = 0;
    for (int i = 0; i < 16; i++) begin
      predictor_valid[i] = 0;
      predictor_tag[i] = 0;
      predictor_count[i] = 0;
      predictor_confidence[i] = 0;
    end
    run_active = 0;
    last_was_end = 0;
    run_end_edge = -100;
    for (int i = 0; i < 4; i++)
      records[i] = '{default: 0};
    state = IDLE;
    current = -1;
    age_counter = 0;
    answer_pending = 0;
    flush_quiet_until = -1;
    pass_queue.delete();
    drop_until = -1;
    generator_active = 0;
    generator_cutoff = -1;
    row_times.delete();
    request_expected = 0;
    request_seen = 0;
    fall_expected = 0;
    stopped_record = -1;
    stopped_e0 = -1;
    stopped_by_flush = 0;
    start_stopped_e0 = -1;
    dropped_branches.delete();
    exit_restore_expected.delete();
    exit_due.delete();
    exit_session.delete();
    exit_iteration.delete();
    exit_map.delete();
    exit_drive.delete();
    for (int i = 0; i < 256; i++) begin
      tag_state[i] = TAG_FREE;
      tag_changed[i] = -1000;
    end
    pointer = 0;
    pointer_known = 1;
    iteration_base.delete();
    base_pending_tag.delete();
    base_pending_offset.delete();
    for (int r = 0; r < 64; r++)
      map[r] = r;
    history.delete();
    own_next = 64;
    release_queue.delete();
    branch_serial.delete();
    branch_session.delete();
    branch_iteration.delete();
    branch_tag.delete();
    branch_marked.delete();
    branches_open.delete();
    branches_committed.delete();
    captures = 0;
    aborts = 0;
    sessions = 0;
    restores = 0;
    replayed_presented = 0;
    replayed_exact = 1;
    tag_stops = 0;
    empty_stops = 0;
    pool_view = 0;
    pool_view_changed = cycle;
  endfunction

  // register settings once they have taken effect

  function void set_control(bit enable_value, int threshold_value);
    enable = enable_value;
    threshold = threshold_value;
  endfunction

  function void set_pool(int base_value, int size_log2_value, int cycle);
    now = cycle;
    size_log2 = size_log2_value;
    pool_size = 1 << size_log2;
    mask = pool_size - 1;
    pool_base = base_value & ~mask & 511;
    for (int i = 0; i < 256; i++) begin
      tag_state[i] = TAG_FREE;
      tag_changed[i] = cycle;
    end
    pointer = 0;
    pointer_known = 1;
  endfunction

  function void set_pair_off(bit value);
    pair_off = value;
  endfunction

  function void set_tag_wait(int value);
    tag_wait = (value == 0) ? 1 : value;
  endfunction

  function int pool_held();
    int count;
    count = 0;
    for (int i = 0; i < pool_size; i++)
      if (tag_state[i] != TAG_FREE)
        count++;
    return count;
  endfunction

  // The buffer takes tags before they are presented, so while a session runs or tags are only
  // allocated the flag is not predicted. A presented tag that the renamer still holds is never free.
  function void track_pool(int cycle);
    bit held;
    bit allocated;
    int view;
    held = 0;
    allocated = 0;
    for (int i = 0; i < pool_size; i++) begin
      if (tag_state[i] == TAG_HELD)
        held = 1;
      if (tag_state[i] == TAG_ALLOCATED)
        allocated = 1;
    end
    if (held)
      view = 1;
    else if (allocated || state != IDLE || generator_active || generator_cutoff >= cycle)
      view = 2;
    else
      view = 0;
    if (view != pool_view) begin
      pool_view = view;
      pool_view_changed = cycle;
    end
  endfunction

  // tag arithmetic

  function int pool_tag(int base, int offset);
    return (base & ~mask & 511) | ((base + offset) & mask);
  endfunction

  function bit in_pool(int tag);
    return (tag & ~mask & 511) == pool_base;
  endfunction

  function int free_records();
    int count;
    count = 0;
    for (int i = 0; i < checkpoints; i++)
      if (!records[i].live)
        count++;
    return count;
  endfunction

  function int lowest_free_record();
    for (int i = 0; i < checkpoints; i++)
      if (!records[i].live)
        return i;
    return -1;
  endfunction

  // micro-op fields

  function bit is_start(bit [91:0] uop);
    return !uop[91] && uop[76];
  endfunction

  function bit is_end(bit [91:0] uop);
    return !uop[91] && uop[77];
  endfunction

  function int loop_of(bit [91:0] uop);
    return int'(uop[85:78]);
  endfunction

  function bit [91:0] slot(bit [8*92-1:0] group, int s);
    return group[92*s +: 92];
  endfunction

  // predictor training on one taken group

  function void train(bit [7:0] valid, bit [8*92-1:0] group);
    bit has_end;
    int end_loop;
    bit [91:0] first;
    has_end = 0;
    end_loop = 0;
    first = slot(group, 0);
    if (run_active && last_was_end && !(valid[0] && is_start(first) && loop_of(first) == run_loop))
      end_run();
    for (int s = 0; s < 8; s++)
      if (valid[s] && is_end(slot(group, s))) begin
        has_end = 1;
        end_loop = loop_of(slot(group, s));
      end
    if (has_end && run_active && run_loop == end_loop) begin
      if (run_count < 4095)
        run_count = run_count + 1;
    end else if (has_end) begin
      run_active = 1;
      run_loop = end_loop;
      run_count = 1;
    end
    last_was_end = has_end;
    if (verbose)
      $display("model %0d: train valid %02h end %0b run %0b loop %02h count %0d", now, valid, has_end, run_active, run_loop, run_count);
  endfunction

  function void end_run();
    int index;
    int tag;
    index = run_loop & 15;
    tag = run_loop >> 4;
    if (verbose)
      $display("model %0d: run of loop %02h ends at count %0d", now, run_loop, run_count);
    run_end_edge = now + 1;
    run_end_index = index;
    saved_valid = predictor_valid[index];
    saved_tag = predictor_tag[index];
    saved_count = predictor_count[index];
    saved_confidence = predictor_confidence[index];
    if (predictor_valid[index] && predictor_tag[index] == tag && predictor_count[index] == run_count) begin
      if (predictor_confidence[index] < 3)
        predictor_confidence[index]++;
    end else begin
      predictor_valid[index] = 1;
      predictor_tag[index] = tag;
      predictor_count[index] = run_count;
      predictor_confidence[index] = 0;
    end
    run_active = 0;
    last_was_end = 0;
  endfunction

  // a group taken by the buffer; returns 1 when the decoders must wait for an answer

  function bit take(bit [7:0] valid, bit [8*92-1:0] group, int cycle);
    bit has_end;
    bit [91:0] first;
    int taken_edge;
    bit capturing;
    has_end = 0;
    first = slot(group, 0);
    taken_edge = cycle + 1;
    now = cycle;
    for (int s = 0; s < 8; s++)
      if (valid[s] && is_end(slot(group, s)))
        has_end = 1;
    if (taken_edge <= drop_until)
      return 0;
    if (state == REPLAY || state == START)
      mismatch($sformatf("group taken while %s", state == REPLAY ? "replaying" : "starting a session"));
    train(valid, group);
    pass_queue.push_back('{valid, group, 0, 0});

    // capture start
    if (state == IDLE && valid[0] && is_start(first) && enable && free_records() > 0) begin
      int id;
      int index;
      id = loop_of(first);
      index = id & 15;
      if (verbose)
        $display("model %0d: loop start %02h, entry valid %0b tag %0h count %0d confidence %0d", now, id, predictor_valid[index],
                 predictor_tag[index], predictor_count[index], predictor_confidence[index]);
      if (predictor_valid[index] && predictor_tag[index] == (id >> 4)
          && predictor_confidence[index] >= threshold && predictor_count[index] >= 2) begin
        current = lowest_free_record();
        records[current] = '{default: 0};
        records[current].live = 1;
        records[current].loop_id = id;
        records[current].p = predictor_count[index];
        records[current].age = age_counter++;
        records[current].serial = ++serial_counter;
        records[current].last_presented = 0;
        records[current].first_presented = -1;
        state = CAPTURE;
        capture_edge = taken_edge;
        captures++;
        if (verbose)
          $display("model %0d: capture of loop %02h starts in record %0d", now, id, current);
        capture_rows = 0;
        capture_body.delete();
        capture_d = 0;
        for (int r = 0; r < 64; r++) begin
          lw_written[r] = 0;
          lw_offset[r] = 0;
        end
      end
    end

    capturing = (state == CAPTURE);
    if (capturing)
      capture_group(valid, group);

    if (has_end) begin
      if (answer_pending != 0)
        mismatch("a loop end group was taken before the previous one was answered");
      if (state == START) begin
        answer_pending = 2;
        answer_due = taken_edge + 2000;
      end else begin
        answer_pending = 1;
        answer_due = taken_edge + 2;
      end
      answer_exact = !capturing;
    end
    return has_end;
  endfunction

  function void capture_group(bit [7:0] valid, bit [8*92-1:0] group);
    int end_slot;
    bit bad;
    end_slot = -1;
    bad = 0;
    for (int s = 0; s < 8; s++)
      if (valid[s] && is_end(slot(group, s)) && end_slot < 0)
        end_slot = s;
    for (int s = 0; s < 8; s++)
      if (valid[s] && is_start(slot(group, s)) && !(capture_rows == 0 && s == 0))
        bad = 1;
    if (end_slot < 0 && valid != 8'hFF)
      bad = 1;
    if (end_slot >= 0 && valid != 8'((9'd1 << (end_slot + 1)) - 1))
      bad = 1;
    capture_rows++;
    if (capture_rows > 32)
      bad = 1;
    if (bad) begin
      abort_capture(end_slot >= 0);
      return;
    end
    for (int s = 0; s < 8; s++)
      if (valid[s] && (end_slot < 0 || s <= end_slot)) begin
        bit [91:0] uop;
        int p;
        uop = slot(group, s);
        p = capture_body.size();
        capture_body.push_back(uop);
        if (uop[75]) begin
          dest_offset[current][p] = capture_d;
          lw_written[uop[74:69]] = 1;
          lw_offset[uop[74:69]] = capture_d;
          capture_d++;
        end else
          dest_offset[current][p] = 0;
      end
    if (end_slot >= 0) begin
      if (2 * capture_d > pool_size) begin
        abort_capture(1);
        return;
      end
      records[current].n = capture_body.size();
      records[current].d = capture_d;
      body[current] = capture_body;
      state = START;
      request_expected = 1;
      request_seen = 0;
    end
  endfunction

  function void abort_capture(bit at_end);
    if (verbose)
      $display("model %0d: capture in record %0d aborts", now, current);
    aborts++;
    records[current].live = 0;
    state = IDLE;
    current = -1;
  endfunction

  // answers seen on the north edge

  function void answer_continue(int cycle);
    now = cycle;
    if (cycle <= flush_quiet_until && answer_pending == 0)
      return;
    if (answer_pending == 0)
      mismatch("dec_continue with no loop end group waiting for an answer");
    else if (answer_pending == 2)
      mismatch("dec_continue where the captured loop should have started replay");
    else if (answer_exact && cycle != answer_due)
      mismatch($sformatf("dec_continue at edge %0d, expected two edges after the group, at %0d", cycle, answer_due));
    answer_pending = 0;
  endfunction

  // an aborted capture answers later than two edges; the bench reports a late answer through this
  function void check_answer_late(int cycle);
    now = cycle;
    if (answer_pending == 1 && answer_exact && cycle > answer_due) begin
      mismatch("no dec_continue two edges after a loop end group");
      answer_pending = 0;
    end
    if (answer_pending == 1 && cycle > answer_due + 60)
      mismatch("loop end group not answered within 60 cycles");
    if (answer_pending == 2 && cycle > answer_due)
      mismatch("session start gave no answer");
  endfunction

  function void replay_rise(int cycle);
    now = cycle;
    if (answer_pending != 2 || state != START || !request_seen) begin
      mismatch($sformatf("dec_replay rose unexpectedly (answer %0d, state %0d, request %0b)", answer_pending, state, request_seen));
      return;
    end
    answer_pending = 0;
    state = REPLAY;
    sessions++;
    run_active = 0;
    last_was_end = 0;
    generator_active = 1;
    generator_record = current;
    generator_serial = records[current].serial;
    generator_iteration = 1;
    generator_row = 0;
    row_times.delete();
    session_start_cycle = cycle;
    start_schedule(generator_serial);
  endfunction

  // PAIR_OFF is sampled once a session's replay starts, so a later write leaves the session's
  // schedule alone.
  function void start_schedule(int serial);
    session_pair_off[serial] = pair_off;
    pair_rows[serial] = 0;
    single_rows[serial] = 0;
    short_row_cycle[serial] = {};
    short_row_uops[serial] = {};
  endfunction

  function void short_body_row(int serial, bit pair, bit [7:0] valid);
    if (pair)
      pair_rows[serial]++;
    else
      single_rows[serial]++;
    short_row_cycle[serial].push_back(now);
    short_row_uops[serial].push_back($countones(valid));
    if (pair && session_pair_off[serial])
      mismatch($sformatf("pair row for iterations %0d and %0d in a session that started with PAIR_OFF set",
                         generator_iteration, generator_iteration + 1));
  endfunction

  // the resume bits are checked where dec_replay falls
  function void replay_fall(int cycle, bit resume_loop, bit resume_redirect, bit strobe_now, bit strobe_restore);
    now = cycle;
    if (resume_loop && resume_redirect)
      mismatch("dec_resume_loop and dec_resume_redirect both high");
    if (fall_expected == 3) begin
      if (verbose && cycle == stopped_e0 && stopped_by_flush && records[stopped_record].live)
        $display("model %0d: session %0d ended at E0 of a flush, record live", now, stopped_record);
      else if (verbose && cycle == stopped_e0 && stopped_by_flush)
        $display("model %0d: session %0d ended at E0 of a flush, record freed", now, stopped_record);
      if (!resume_redirect || resume_loop)
        mismatch($sformatf("dec_replay fell after a flush or restore with loop %0b redirect %0b, expected redirect", resume_loop, resume_redirect));
      if (cycle > fall_due)
        mismatch($sformatf("dec_replay fell at %0d, expected by %0d", cycle, fall_due));
      fall_expected = 0;
      return;
    end
    if (!strobe_now || strobe_restore)
      mismatch("dec_replay fell without a flush, a restore or the session's exit map in the same cycle");
  endfunction

  // renamer map request

  function bit map_request(int cycle);
    now = cycle;
    // a request registered at E0 of a flush or restore that ends the session start is void
    if (state == IDLE && cycle == start_stopped_e0)
      return 0;
    if (state != START || !request_expected) begin
      mismatch("ren_map_request outside a session start");
      return 0;
    end
    foreach (pass_queue[i])
      if (!pass_queue[i].optional) begin
        mismatch("ren_map_request before the captured pass was presented");
        break;
      end
    request_expected = 0;
    request_seen = 1;
    return 1;
  endfunction

  function bit [64*9-1:0] map_image();
    bit [64*9-1:0] image;
    for (int r = 0; r < 64; r++)
      image[9*r +: 9] = 9'(map[r]);
    return image;
  endfunction

  // groups presented on the south edge

  function void present(bit [7:0] valid, bit [8*128-1:0] group, int cycle);
    bit replayed;
    replayed = 0;
    now = cycle;
    for (int s = 0; s < 8; s++)
      if (valid[s] && group[128*s + 91])
        replayed = 1;
    if (replayed)
      present_replay(valid, group);
    else
      present_pass(valid, group);
  endfunction

  function void present_pass(bit [7:0] valid, bit [8*128-1:0] group);
    bit squashed;
    while (pass_queue.size() > 0 && pass_queue[0].optional && pass_queue[0].cutoff < now)
      void'(pass_queue.pop_front());
    if (pass_queue.size() == 0) begin
      mismatch($sformatf("unexpected pass-through group, valid %02h", valid));
      return;
    end
    if (pass_queue[0].optional && !match_pass(pass_queue[0], valid, group)) begin
      while (pass_queue.size() > 0 && pass_queue[0].optional)
        void'(pass_queue.pop_front());
      if (pass_queue.size() == 0) begin
        mismatch($sformatf("unexpected pass-through group, valid %02h", valid));
        return;
      end
    end
    squashed = pass_queue[0].optional;
    if (!match_pass(pass_queue[0], valid, group)) begin
      mismatch($sformatf("pass-through group: valid %02h slot 0 %023h, expected valid %02h slot 0 %023h",
                         valid, group[91:0], pass_queue[0].valid, pass_queue[0].uop[91:0]));
      for (int s = 0; s < 8; s++)
        if (valid[s] && group[128*s + 92 +: 36] != 0)
          mismatch($sformatf("pass-through slot %0d carries tags %09h", s, group[128*s + 92 +: 36]));
    end
    void'(pass_queue.pop_front());
    if (squashed)
      return;
    for (int s = 0; s < 8; s++)
      if (valid[s]) begin
        bit [91:0] uop;
        uop = group[128*s +: 92];
        if (uop[75]) begin
          int tag;
          tag = own_next;
          own_next = (own_next == 255) ? 64 : own_next + 1;
          rename(uop[74:69], tag, 0, 0, 0, 0);
        end
      end
  endfunction

  function bit match_pass(pass_group_t expected, bit [7:0] valid, bit [8*128-1:0] group);
    if (valid != expected.valid)
      return 0;
    for (int s = 0; s < 8; s++)
      if (valid[s] && (group[128*s +: 92] != expected.uop[92*s +: 92] || group[128*s + 92 +: 36] != 0))
        return 0;
    return 1;
  endfunction

  function void rename(int reg_index, int tag, int serial, int iteration, bit branch, bit replayed);
    history_t entry;
    entry.reg_index = reg_index;
    entry.old_tag = (reg_index >= 0) ? map[reg_index] : -1;
    entry.new_tag = tag;
    entry.serial = serial;
    entry.iteration = iteration;
    entry.branch = branch;
    entry.replayed = replayed;
    entry.cycle = now;
    if (reg_index >= 0)
      map[reg_index] = tag;
    entry.snapshot = branch ? map_image() : '0;
    history.push_back(entry);
    if (branch) begin
      if (!branches_open.exists(serial))
        branches_open[serial] = 0;
      branches_open[serial]++;
    end
  endfunction

  function void present_replay(bit [7:0] valid, bit [8*128-1:0] group);
    int rec;
    int n;
    int p;
    bit pair;
    bit squashed;
    bit [7:0] expected_valid;
    int first_iteration;
    int iterations;
    if (!generator_active && !(generator_cutoff >= now)) begin
      mismatch($sformatf("unexpected replayed group, valid %02h slot 0 %032h", valid, group[127:0]));
      return;
    end
    squashed = !generator_active;
    rec = generator_record;
    n = records[rec].n;
    p = records[rec].p;
    first_iteration = generator_iteration;

    // row shape
    pair = 0;
    if (n <= 4) begin
      bit [7:0] low;
      low = 8'((9'd1 << n) - 1);
      pair = (valid[7:4] != 0);
      if (pair && first_iteration + 1 > p - 1)
        mismatch($sformatf("pair row for iterations %0d and %0d beyond the predicted count %0d", first_iteration, first_iteration + 1, p));
      expected_valid = pair ? (low | (low << 4)) : low;
      short_body_row(records[rec].serial, pair, valid);
    end else begin
      for (int l = 0; l < 8; l++)
        expected_valid[l] = (8 * generator_row + l < n);
    end
    if (first_iteration > p - 1)
      mismatch($sformatf("replayed row beyond iteration %0d", p - 1));
    if (valid != expected_valid)
      mismatch($sformatf("replayed row of iteration %0d row %0d: valid %02h, expected %02h", first_iteration, generator_row, valid, expected_valid));

    // slots in order
    for (int s = 0; s < 8; s++) begin
      int half;
      int iteration;
      int index;
      if (!expected_valid[s] || !valid[s])
        continue;
      half = (pair && s >= 4) ? 1 : 0;
      iteration = first_iteration + half;
      index = pair ? (s & 3) : 8 * generator_row + s;
      check_replayed_slot(rec, s, index, iteration, group[128*s +: 128], squashed);
    end

    row_times.push_back(now);
    if (!squashed) begin
      for (int s = 0; s < 8; s++)
        if (valid[s])
          replayed_presented++;
      if (records[rec].first_presented < 0)
        records[rec].first_presented = now;
    end

    // advance
    iterations = pair ? 2 : 1;
    if (n <= 4)
      generator_iteration += iterations;
    else begin
      generator_row++;
      if (8 * generator_row >= n) begin
        generator_row = 0;
        generator_iteration++;
      end
    end
  endfunction

  function void check_replayed_slot(int rec, int s, int index, int iteration, bit [127:0] out, bit squashed);
    bit [91:0] stored;
    bit [91:0] expected;
    bit closing;
    int key;
    int dest_tag;
    int base;
    bit base_known;
    stored = body[rec][index];
    expected = stored;
    closing = stored[77];
    key = records[rec].serial * 4096 + iteration;
    dest_tag = out[100:92];
    expected[91] = 1;
    expected[90] = closing && (iteration == records[rec].p - 1);
    expected[89:88] = 2'(rec);
    expected[87:76] = 12'(iteration);
    if (out[91:0] != expected)
      mismatch($sformatf("replayed slot %0d, body %0d, iteration %0d: micro-op %023h, expected %023h", s, index, iteration, out[91:0], expected));

    // base of the iteration
    base_known = iteration_base.exists(key);
    if (!base_known && (stored[75] || closing)) begin
      base = stored[75] ? pool_tag(pool_base | ((dest_tag - dest_offset[rec][index]) & mask), 0) : dest_tag;
      establish_base(rec, key, base, squashed);
      base_known = 1;
    end

    // destination tag
    if (stored[75]) begin
      if (!in_pool(dest_tag))
        mismatch($sformatf("replayed slot %0d iteration %0d: destination tag %0d outside the pool", s, iteration, dest_tag));
      else if (iteration_base.exists(key)) begin
        if (dest_tag != pool_tag(iteration_base[key], dest_offset[rec][index]))
          mismatch($sformatf("replayed slot %0d iteration %0d of a %0d-micro-op body: destination tag %0d, expected base %0d + %0d",
                             s, iteration, records[rec].n, dest_tag, iteration_base[key], dest_offset[rec][index]));
      end
      if (tag_state[dest_tag & mask] == TAG_HELD)
        mismatch($sformatf("replayed slot %0d iteration %0d: destination tag %0d is still held", s, iteration, dest_tag));
      tag_state[dest_tag & mask] = TAG_HELD;
      tag_changed[dest_tag & mask] = now;
    end else if (closing) begin
      if (iteration_base.exists(key) && dest_tag != iteration_base[key])
        mismatch($sformatf("closing branch of iteration %0d carries %0d, expected its base %0d", iteration, dest_tag, iteration_base[key]));
    end else if (dest_tag != 0)
      mismatch($sformatf("replayed slot %0d iteration %0d: destination tag %0d on a micro-op without a destination", s, iteration, dest_tag));

    // source tags against the renamer's map
    for (int k = 0; k < 3; k++) begin
      bit source_valid;
      int source;
      int seen;
      int want;
      source_valid = stored[54 + 7*k];
      source = stored[48 + 7*k +: 6];
      seen = out[101 + 9*k +: 9];
      want = source_valid ? map[source] : 0;
      if (squashed)
        continue;
      if (seen != want)
        mismatch($sformatf("replayed slot %0d body %0d iteration %0d: source %0d (r%0d) tag %0d, expected %0d",
                           s, index, iteration, k, source, seen, want));
    end

    if (squashed) begin
      if (stored[75] && in_pool(dest_tag))
        release_queue.push_back(dest_tag);
      return;
    end
    rename(stored[75] ? int'(stored[74:69]) : -1, dest_tag, records[rec].serial, iteration, closing, 1);
    if (closing) begin
      records[rec].last_presented = iteration;
      branch_serial.push_back(records[rec].serial);
      branch_session.push_back(rec);
      branch_iteration.push_back(iteration);
      branch_tag.push_back(dest_tag);
      branch_marked.push_back(out[90]);
    end
  endfunction

  // the allocator takes the first range from its pointer whose tags are all free
  function void establish_base(int rec, int key, int base, bit squashed);
    int d;
    int relative;
    int low_time;
    d = records[rec].d;
    relative = base & mask;
    iteration_base[key] = base;
    if (verbose)
      $display("model %0d: iteration %0d of session %0d at base %0d, pointer %0d%s", now, key % 4096, rec, base,
               pool_base | pointer, pointer_known ? "" : " (unknown)");
    if (!in_pool(base)) begin
      mismatch($sformatf("iteration base %0d outside the pool %0d..%0d", base, pool_base, pool_base + mask));
      return;
    end
    // rows presented after a flush or restore was driven are dropped by the core and move no pointer
    if (squashed)
      return;
    low_time = (row_times.size() >= 14) ? row_times[row_times.size() - 14] - 2 : session_start_cycle - 2;
    if (d == 0) begin
      if (pointer_known && relative != pointer)
        mismatch($sformatf("base %0d for a body without destinations, expected the pointer %0d", base, pool_base | pointer));
      pointer = relative;
      pointer_known = 1;
      return;
    end
    for (int i = 0; i < d; i++) begin
      int t;
      t = (relative + i) & mask;
      if (tag_state[t] != TAG_FREE && tag_changed[t] < low_time)
        mismatch($sformatf("range at %0d (%0d tags) overlaps held tag %0d", base, d, pool_base | t));
    end
    if (pointer_known) begin
      int candidate;
      bit found;
      bit skipped_free;
      candidate = pointer;
      found = 0;
      skipped_free = 0;
      for (int attempt = 0; attempt < 4 * 256 + 2 && !found && !skipped_free; attempt++) begin
        bit definitely_free;
        definitely_free = 1;
        if (candidate == relative) begin
          found = 1;
          break;
        end
        for (int i = 0; i < d; i++) begin
          int t;
          t = (candidate + i) & mask;
          if (tag_state[t] != TAG_FREE || tag_changed[t] >= low_time)
            definitely_free = 0;
        end
        if (definitely_free) begin
          mismatch($sformatf("base %0d taken while the range at %0d, reached first from the pointer, was free", base, pool_base | candidate));
          skipped_free = 1;
        end
        candidate = (candidate + d) & mask;
      end
      if (!found && !skipped_free)
        mismatch($sformatf("base %0d not reachable from the pointer %0d in steps of %0d", base, pool_base | pointer, d));
    end
    for (int i = 0; i < d; i++) begin
      int t;
      t = (relative + i) & mask;
      if (tag_state[t] == TAG_FREE) begin
        tag_state[t] = TAG_ALLOCATED;
        tag_changed[t] = now;
      end
    end
    pointer = (relative + d) & mask;
    pointer_known = 1;
  endfunction

  // exit map strobes

  function void exit_strobe(bit restore, int session, int iteration, bit [64*9-1:0] seen_map, bit falling, bit resume_loop,
                            bit resume_redirect, int cycle);
    now = cycle;
    if (restore) begin
      int recovery;
      if (exit_due.size() == 0) begin
        mismatch($sformatf("restored exit map of session %0d iteration %0d with no restore pending", session, iteration));
        return;
      end
      recovery = cycle - exit_drive[0];
      if (recovery > worst_recovery)
        worst_recovery = recovery;
      if (!exit_restore_expected[0] || session != exit_session[0] || iteration != exit_iteration[0])
        mismatch($sformatf("restored exit map of session %0d iteration %0d, expected session %0d iteration %0d",
                           session, iteration, exit_session[0], exit_iteration[0]));
      if (recovery != 5)
        mismatch($sformatf("recovery took %0d cycles, the specification gives 5", recovery));
      compare_map(seen_map, exit_map[0], "restored exit map");
      void'(exit_restore_expected.pop_front());
      void'(exit_due.pop_front());
      void'(exit_session.pop_front());
      void'(exit_iteration.pop_front());
      void'(exit_map.pop_front());
      void'(exit_drive.pop_front());
      for (int i = 0; i < pass_queue.size(); i++)
        if (pass_queue[i].optional)
          pass_queue[i].cutoff = cycle - 1;
      return;
    end
    // A session end registered at E0 of a restore was decided before the resolution was sampled, so
    // it stands and dec_replay has already fallen without a redirect. At E0 of a flush the strobe is
    // masked and dec_replay falls with dec_resume_redirect instead, which replay_fall checks.
    if (state != REPLAY && cycle == stopped_e0 && session == stopped_record && falling) begin
      if (verbose)
        $display("model %0d: session %0d ended at E0 of a flush or restore, iteration %0d", now, session, iteration);
      if (stopped_by_flush) begin
        mismatch($sformatf("session exit map of session %0d iteration %0d strobed at E0 of a flush", session, iteration));
        return;
      end
      records[session].ended = 1;
      if (iteration == 0)
        records[session].live = 0;
      fall_expected = 0;
      return;
    end
    if (state != REPLAY || !generator_active) begin
      mismatch($sformatf("session exit map of session %0d iteration %0d with no session replaying", session, iteration));
      return;
    end
    if (session != generator_record)
      mismatch($sformatf("exit map of session %0d, expected %0d", session, generator_record));
    if (!falling)
      mismatch("session exit map without dec_replay falling in the same cycle");
    if (resume_redirect)
      mismatch("session end with dec_resume_redirect set");
    if (generator_row != 0)
      mismatch($sformatf("session ended inside iteration %0d (row %0d)", generator_iteration, generator_row));
    if (iteration != generator_iteration - 1)
      mismatch($sformatf("exit map names iteration %0d, last presented iteration is %0d", iteration, generator_iteration - 1));
    if (iteration == records[current].p - 1) begin
      if (resume_loop)
        mismatch("normal session end with dec_resume_loop set");
    end else if (!resume_loop)
      mismatch($sformatf("session ended at iteration %0d before %0d without a tag stop", iteration, records[current].p - 1));
    else begin
      tag_stops++;
      if (iteration == 0)
        empty_stops++;
      check_tag_stop();
    end
    compare_map(seen_map, map_image(), "session exit map");
    records[current].ended = 1;
    if (iteration == 0)
      records[current].live = 0;
    generator_active = 0;
    state = IDLE;
    current = -1;
    pointer_known = pointer_known && (iteration == records[generator_record].p - 1);
  endfunction

  function void check_tag_stop();
    int d;
    int candidate;
    d = records[current].d;
    candidate = pointer;
    if (!pointer_known || d == 0)
      return;
    // one range is tried a cycle, so a tag stop only proves the first TAGWAIT ranges held
    for (int attempt = 0; attempt < pool_size && attempt < tag_wait - 1; attempt++) begin
      bit definitely_free;
      definitely_free = 1;
      for (int i = 0; i < d; i++) begin
        int t;
        t = (candidate + i) & mask;
        if (tag_state[t] != TAG_FREE || tag_changed[t] >= now - tag_wait - 12)
          definitely_free = 0;
      end
      if (definitely_free) begin
        mismatch($sformatf("tag stop while the range at %0d was free", pool_base | candidate));
        return;
      end
      candidate = (candidate + d) & mask;
    end
  endfunction

  function void compare_map(bit [64*9-1:0] seen, bit [64*9-1:0] want, string what);
    int shown;
    shown = 0;
    for (int r = 0; r < 64; r++)
      if (seen[9*r +: 9] != want[9*r +: 9]) begin
        if (shown < 4)
          mismatch($sformatf("%s: r%0d is %0d, expected %0d", what, r, seen[9*r +: 9], want[9*r +: 9]));
        shown++;
      end
  endfunction

  // the core's flush, driven in the cycle before edge E0

  function void flush(int cycle, bit kill, int session);
    int e0;
    int keep;
    e0 = cycle + 1;
    now = cycle;
    // A run end from the group taken just before E0 is decided in the cycle that the flush is
    // registered, and the flush wins, as it does for a capture start.
    if (run_end_edge == e0 - 1) begin
      predictor_valid[run_end_index] = saved_valid;
      predictor_tag[run_end_index] = saved_tag;
      predictor_count[run_end_index] = saved_count;
      predictor_confidence[run_end_index] = saved_confidence;
    end
    drop_until = e0 + 1;
    flush_quiet_until = e0 + 2;
    answer_pending = 0;
    run_active = 0;
    last_was_end = 0;
    for (int i = 0; i < pass_queue.size(); i++)
      if (!pass_queue[i].optional) begin
        pass_queue[i].optional = 1;
        pass_queue[i].cutoff = cycle + 3;
      end
    keep = kill ? history_start_of(records[session].serial) : history.size();
    if (verbose)
      $display("model %0d: flush, kill %0b session %0d, state %0d, live %0h", now, kill, session, state, live_mask());

    // A group presented in this cycle reaches the renamer at E0, together with the flush, so the core
    // drops it. Closing branches among them are listed for the bench, which drops their resolutions.
    foreach (history[i])
      if (history[i].cycle >= cycle) begin
        for (int j = i; j < history.size(); j++)
          if (history[j].branch)
            dropped_branches.push_back(history[j].serial * 4096 + history[j].iteration);
        if (i < keep)
          keep = i;
        break;
      end
    for (int i = 0; i < checkpoints; i++)
      if (records[i].first_presented >= cycle)
        records[i].first_presented = -1;

    // a restore driven one to four cycles earlier sends no exit map, since the renamer rebuilds its own
    while (exit_drive.size() > 0 && exit_drive[exit_drive.size() - 1] >= cycle - 4
           && exit_drive[exit_drive.size() - 1] < cycle) begin
      void'(exit_restore_expected.pop_back());
      void'(exit_due.pop_back());
      void'(exit_session.pop_back());
      void'(exit_iteration.pop_back());
      void'(exit_map.pop_back());
      void'(exit_drive.pop_back());
    end

    // A session stopped in replay, or before its end was strobed, with no group received is one that
    // the core can neither name nor retire, so the buffer frees its record at E1.
    if (stop_activity(cycle, cycle + 3, cycle + 4)) begin
      stopped_by_flush = 1;
      if (!received(stopped_record, cycle)) begin
        if (verbose)
          $display("model %0d: record %0d freed by the flush, no group of it received", now, stopped_record);
        records[stopped_record].live = 0;
      end
    end
    if (kill) begin
      int age;
      bit alive;
      age = records[session].age;
      alive = records[session].live;
      for (int i = 0; i < checkpoints; i++)
        if (records[i].live && alive && records[i].age >= age)
          records[i].live = 0;
    end
    squash_after(keep);
  endfunction

  // capture, session start and replay stop; returns 1 when a replaying session was stopped
  function bit stop_activity(int cycle, int cutoff, int fall_by);
    bit was_replaying;
    was_replaying = 0;
    if (state == START)
      start_stopped_e0 = cycle + 1;
    // The start is decided two edges after its group is taken, and a stop at that edge wins and nothing
    // is counted. A one-group body is in START by then, since its only group closed the capture.
    if ((state == CAPTURE || state == START) && capture_edge + 2 >= cycle + 2) begin
      if (verbose)
        $display("model %0d: capture in record %0d never starts", now, current);
      captures--;
      records[current].live = 0;
      request_expected = 0;
    end else if (state == CAPTURE || state == START) begin
      aborts++;
      records[current].live = 0;
      request_expected = 0;
    end
    if (state == REPLAY) begin
      was_replaying = 1;
      stopped_record = current;
      stopped_e0 = cycle + 1;
      stopped_by_flush = 0;
      fall_expected = 3;
      fall_due = fall_by;
      generator_cutoff = cutoff;
      generator_active = 0;
      replayed_exact = 0;
      records[current].ended = 1;
    end
    state = IDLE;
    current = -1;
    for (int i = 0; i < 256; i++)
      if (tag_state[i] == TAG_ALLOCATED) begin
        tag_state[i] = TAG_FREE;
        tag_changed[i] = cycle + 2;
      end
    pointer_known = 0;
    return was_replaying;
  endfunction

  // undo the core's rename state back to a history length; squashed pool tags are released
  function void squash_after(int keep);
    while (history.size() > keep) begin
      history_t entry = history.pop_back();
      if (entry.branch)
        branches_open[entry.serial]--;
      if (entry.reg_index >= 0) begin
        map[entry.reg_index] = entry.old_tag;
        if (in_pool(entry.new_tag))
          release_queue.push_back(entry.new_tag);
      end
    end
  endfunction

  function int history_end_of(int serial, int iteration);
    for (int i = history.size() - 1; i >= 0; i--)
      if (history[i].branch && history[i].serial == serial && history[i].iteration == iteration)
        return i + 1;
    return -1;
  endfunction

  function int history_start_of(int serial);
    for (int i = 0; i < history.size(); i++)
      if (history[i].replayed && history[i].serial == serial)
        return i;
    return history.size();
  endfunction

  // an exit mispredict, driven in the cycle before E0; returns 1 when the buffer must restore
  function bit resolve(int cycle, int session, int iteration, bit exit_taken, int tag);
    int keep;
    int age;
    int index;
    now = cycle;
    if (!records[session].live)
      return 0;
    if (records[session].restored && records[session].restored_iteration <= iteration)
      return 0;
    keep = history_end_of(records[session].serial, iteration);
    if (keep < 0) begin
      mismatch($sformatf("bench resolved session %0d iteration %0d that was never presented", session, iteration));
      return 0;
    end
    restores++;
    age = records[session].age;
    for (int i = 0; i < checkpoints; i++)
      if (i != session && records[i].live && records[i].age > age) begin
        if (state == REPLAY && current == i)
          void'(stop_activity(cycle, cycle + 3, cycle + 5));
        records[i].live = 0;
      end
    if (current == session || state == CAPTURE || state == START)
      void'(stop_activity(cycle, cycle + 3, cycle + 5));
    for (int i = 0; i < pass_queue.size(); i++)
      if (!pass_queue[i].optional) begin
        pass_queue[i].optional = 1;
        pass_queue[i].cutoff = cycle + 4;
      end
    drop_until = cycle + 2;
    flush_quiet_until = cycle + 3;
    answer_pending = 0;
    for (int i = 0; i < 256; i++)
      if (tag_state[i] == TAG_ALLOCATED) begin
        tag_state[i] = TAG_FREE;
        tag_changed[i] = cycle + 2;
      end
    records[session].restored = 1;
    records[session].restored_iteration = iteration;
    squash_after(keep);
    pointer = ((iteration_base[records[session].serial * 4096 + iteration] & mask) + records[session].d) & mask;
    pointer_known = 1;
    if (verbose)
      $display("model %0d: restore session %0d to iteration %0d, tag %0d, base %0d, pointer %0d", now, session, iteration, tag,
               iteration_base[records[session].serial * 4096 + iteration], pool_base | pointer);
    index = records[session].loop_id & 15;
    if (exit_taken)
      predictor_count[index] = iteration + 1;
    predictor_confidence[index] = 0;
    exit_restore_expected.push_back(1);
    exit_due.push_back(cycle + 5);
    exit_session.push_back(session);
    exit_iteration.push_back(iteration);
    exit_map.push_back(map_image());
    exit_drive.push_back(cycle);
    return 1;
  endfunction

  // a retire of the session's last surviving closing branch
  function void retire(int cycle, int session);
    int index;
    index = records[session].loop_id & 15;
    now = cycle;
    if (!records[session].live) begin
      mismatch($sformatf("bench retired session %0d that is not live", session));
      return;
    end
    if (!records[session].restored && predictor_valid[index] && predictor_tag[index] == (records[session].loop_id >> 4)
        && predictor_confidence[index] < 3)
      predictor_confidence[index]++;
    records[session].live = 0;
    if (verbose)
      $display("model %0d: session %0d retires", now, session);
  endfunction

  // A replayed group counts as received by the core once the renamer has sampled it at an edge
  // before E0 of the flush, so one presented in the cycle that the flush is driven, or later, does not.
  function bit received(int r, int cycle);
    return records[r].first_presented >= 0 && records[r].first_presented < cycle;
  endfunction

  // A core knows a session by the loop fields of its replayed micro-ops, so it can name a live record
  // only once it has received a replayed group of it, never during its capture or session start.
  function bit nameable(int r);
    return records[r].live && received(r, now);
  endfunction

  // the oldest session that has no closing branch in the core, which a flush must name
  function int oldest_without_branch();
    int pick = -1;
    for (int i = 0; i < checkpoints; i++) begin
      int serial;
      int count;
      serial = records[i].serial;
      count = (branches_open.exists(serial) ? branches_open[serial] : 0)
            + (branches_committed.exists(serial) ? branches_committed[serial] : 0);
      foreach (history[k])
        if (history[k].branch && history[k].serial == serial && history[k].cycle >= now)
          count--;
      if (nameable(i) && count == 0 && (pick < 0 || records[i].age < records[pick].age))
        pick = i;
    end
    return pick;
  endfunction

  // the core retires the oldest renamed micro-op; returns its freed pool tag or -1
  function int commit_oldest();
    history_t entry = history.pop_front();
    if (entry.branch) begin
      branches_open[entry.serial]--;
      if (!branches_committed.exists(entry.serial))
        branches_committed[entry.serial] = 0;
      branches_committed[entry.serial]++;
    end
    if (entry.reg_index >= 0 && in_pool(entry.old_tag))
      return entry.old_tag;
    return -1;
  endfunction

  // a session whose last surviving closing branch has retired and which the core may now retire
  function int retire_ready();
    for (int i = 0; i < checkpoints; i++) begin
      int serial;
      serial = records[i].serial;
      if (records[i].live && records[i].ended && branches_open.exists(serial) && branches_open[serial] == 0
          && branches_committed.exists(serial) && branches_committed[serial] > 0)
        return i;
    end
    return -1;
  endfunction

  // a tag that the bench returns on ren_release, in the cycle it drives it
  function void released(int tag, int cycle);
    if (in_pool(tag) && tag_state[tag & mask] == TAG_HELD) begin
      tag_state[tag & mask] = TAG_FREE;
      tag_changed[tag & mask] = cycle + 1;
    end
  endfunction

  // checks made every cycle
  function void tick(int cycle);
    now = cycle;
    track_pool(cycle);
    check_answer_late(cycle);
    if (fall_expected == 3 && cycle > fall_due) begin
      mismatch("dec_replay did not fall after a flush or restore of a replaying session");
      fall_expected = 0;
    end
    if (exit_due.size() > 0 && cycle > exit_due[0] + 1) begin
      mismatch($sformatf("no restored exit map for session %0d iteration %0d", exit_session[0], exit_iteration[0]));
      void'(exit_restore_expected.pop_front());
      void'(exit_due.pop_front());
      void'(exit_session.pop_front());
      void'(exit_iteration.pop_front());
      void'(exit_map.pop_front());
      void'(exit_drive.pop_front());
    end
    while (pass_queue.size() > 0 && pass_queue[0].optional && pass_queue[0].cutoff < cycle)
      void'(pass_queue.pop_front());
  endfunction

  function int live_mask();
    int bits;
    bits = 0;
    for (int i = 0; i < 4; i++)
      if (records[i].live)
        bits |= 1 << i;
    return bits;
  endfunction

  function bit quiet();
    return state == IDLE && answer_pending == 0 && exit_due.size() == 0 && fall_expected == 0;
  endfunction

endclass
