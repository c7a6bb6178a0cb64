// Core-domain control of the top level. A phase register walks each loop
// through capture, the short-body copy, session start, replay and its exit,
// and every command to the lanes is assembled here into one registered
// broadcast. Flushes and restores from the branch unit cut across every phase
// and are applied at the edge after they are sampled (E1).
module lrb_control
  import lrb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [LANES-1:0]              dec_valid,
  output logic                          dec_ready,
  output logic                          dec_continue,
  output logic                          dec_replay,
  output logic                          dec_resume_loop,
  output logic                          dec_resume_redirect,

  input  logic [LANES*WORD_BITS-1:0]    cap_data,

  output logic                          cmd_pass,
  output logic                          cmd_capture,
  output logic                          cmd_replay,
  output logic [4:0]                    cmd_row,
  output logic [LANES-1:0]              cmd_lanes,
  output logic                          cmd_pair,
  output logic                          cmd_last,
  output logic [TAG_BITS-1:0]           cmd_base,
  output logic [TAG_BITS-1:0]           cmd_base_next,
  output logic [ITERATION_BITS-1:0]     cmd_iteration,
  output logic [SESSION_BITS-1:0]       cmd_session,
  output logic [1:0]                    cmd_exit_mark,
  output logic                          cmd_pop,
  output logic                          cmd_flush,
  output logic                          cmd_load,
  output logic [3:0]                    cmd_load_beat,
  output logic [8*TAG_BITS-1:0]         cmd_load_data,
  output logic [SESSION_BITS-1:0]       cmd_checkpoint,
  output logic                          cmd_restore,
  output logic                          cmd_exit,
  output logic                          cmd_copy,
  output logic [1:0]                    cmd_copy_select,
  output logic [OFFSET_BITS-1:0]        cmd_pool_mask,

  output logic [LANES-1:0]              dep_write,
  output logic [LANES*2-1:0]            dep_select,
  output logic [LANES*5-1:0]            dep_row,
  output logic [LANES*WORD_BITS-1:0]    dep_data,

  input  logic                          ren_credit,
  input  logic                          ren_map_valid,
  input  logic [2:0]                    ren_map_beat,
  input  logic [8*TAG_BITS-1:0]         ren_map_data,
  input  logic [LANES-1:0]              ren_release_valid,
  input  logic [LANES*TAG_BITS-1:0]     ren_release_tag,
  output logic                          ren_exit_valid,
  output logic                          ren_exit_restore,
  output logic [SESSION_BITS-1:0]       ren_exit_session,
  output logic [ITERATION_BITS-1:0]     ren_exit_iteration,
  output logic                          ren_map_request,

  input  logic                          bru_valid,
  input  logic [SESSION_BITS-1:0]       bru_session,
  input  logic [ITERATION_BITS-1:0]     bru_iteration,
  input  logic                          bru_exit,
  // base(k) takes bit 8 from the pool base
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_BITS-1:0]           bru_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          bru_flush_valid,
  input  logic [SESSION_BITS-1:0]       bru_flush_session,
  input  logic                          bru_flush_kill,
  input  logic                          bru_retire_valid,
  input  logic [SESSION_BITS-1:0]       bru_retire_session,

  input  logic                          enable,
  input  logic [1:0]                    threshold,
  input  logic                          pair_off,
  input  logic [TAG_BITS-1:0]           pool_base,
  input  logic [3:0]                    pool_size_log2,
  input  logic [7:0]                    tag_wait,
  input  logic                          pool_reset,

  output logic [7:0]                    status,
  output logic                          count_capture,
  output logic                          count_abort,
  output logic                          count_session,
  output logic                          count_restore,
  output logic [3:0]                    count_replayed
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    FINISH,
    START,
    REPLAY,
    ENDING
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // lane 0 fields on cap_data
  localparam int CAP_VALID = 44;
  localparam int CAP_START = LOOP_START_BIT - 48;

  // unit outputs
  logic                      stage_valid;
  logic [4:0]                stage_row;
  logic                      stage_captured;
  logic                      stage_start;
  logic [7:0]                stage_start_loop;
  logic                      stage_end;
  logic [7:0]                stage_end_loop;
  logic                      stage_broken;
  logic                      overfull;
  logic [8:0]                body_length;
  logic [OFFSET_BITS-1:0]    dests;
  logic                      branch_writes;
  logic [OFFSET_BITS-1:0]    branch_offset;
  logic [8*TAG_BITS-1:0]     table_data;
  logic [4:0]                count_row;
  logic [3:0]                row_dests;

  logic                      lookup_hit;
  logic [11:0]               lookup_count;
  logic [1:0]                lookup_confidence;

  logic                      any_free;
  logic [SESSION_BITS-1:0]   free_index;
  logic                      restore;
  logic [TAG_BITS-1:0]       restore_base;
  logic [OFFSET_BITS-1:0]    restore_count;
  logic [7:0]                restore_loop;
  logic                      retire_train;
  logic [7:0]                retire_loop;
  logic [CHECKPOINTS-1:0]    live;

  logic                      request_first;
  logic                      request_second;
  logic                      grant_first;
  logic                      grant_second;
  logic [TAG_BITS-1:0]       base_first;
  logic [TAG_BITS-1:0]       base_second;

  logic                      issue;
  logic [4:0]                issue_row;
  logic [LANES-1:0]          issue_lanes;
  logic                      issue_pair;
  logic                      issue_last;
  logic [TAG_BITS-1:0]       issue_base;
  logic [TAG_BITS-1:0]       issue_base_next;
  logic [ITERATION_BITS-1:0] issue_iteration;
  logic [1:0]                issue_exit_mark;
  logic [3:0]                issue_replayed;
  logic                      replay_done;
  logic                      tag_stop;
  logic [ITERATION_BITS-1:0] last_iteration;
  logic                      pop;
  logic                      room;
  logic                      drained;
  logic                      present_valid;
  logic [OFFSET_BITS-1:0]    present_start;
  logic [OFFSET_BITS-1:0]    present_stop;

  // flush or restore at this edge (E1)
  logic stop;
  logic stop_1;

  assign stop = bru_flush_valid || restore;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stop_1 <= 1'b0;
    else
      stop_1 <= stop;
  end

  // group taken
  logic taken;
  logic pass_issue;

  assign taken = dec_ready && |dec_valid;
  assign pass_issue = taken && !stop;

  // capture start and continuation, decided on the C2 group
  logic [SESSION_BITS-1:0]   session;
  logic [ITERATION_BITS-1:0] trips;
  logic decide;
  logic start_ok;
  logic accept_start;
  logic deny_start;
  logic continue_capture;
  logic join_capture;
  logic broken;

  assign decide = stage_valid && stage_captured && stage_row == 5'd0 && stage_start && phase == IDLE;
  assign start_ok = enable && any_free && lookup_hit && lookup_confidence >= threshold
                    && lookup_count >= 12'd2 && !stop;
  assign accept_start = decide && start_ok;
  assign deny_start = decide && !start_ok;
  assign continue_capture = stage_valid && stage_captured && stage_row != 5'd0 && phase == CAPTURE && !stop;
  assign join_capture = accept_start || continue_capture;
  assign broken = join_capture && stage_broken;

  // row of the group taken now
  // Outside a capture every taken group is written into row 0. The group after
  // one whose lane 0 word on cap_data shows a loop start goes to row 1, decided
  // from that bit alone because the full start check is only ready a cycle later.
  logic       chain;
  logic [5:0] next_row;
  logic       spare;
  logic       candidate;
  logic       chain_end;
  logic       chain_on;
  logic [5:0] row_now;
  logic       overflow;

  assign spare = phase == IDLE && enable && any_free;
  assign candidate = spare && !chain && cmd_pass && cmd_capture && cmd_row == 5'd0
                     && cap_data[CAP_VALID] && cap_data[CAP_START] && !stop;
  assign chain_end = deny_start || broken || stop || (join_capture && stage_end);
  assign chain_on = (chain && !chain_end) || candidate;
  assign row_now = candidate ? 6'd1 : next_row;
  assign overflow = phase == CAPTURE && chain && !chain_end && pass_issue && next_row == 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n || overflow || !chain_on) begin
      chain <= 1'b0;
      next_row <= '0;
    end else begin
      chain <= 1'b1;
      next_row <= pass_issue ? row_now + 6'd1 : row_now;
    end
  end

  // replayed groups that the core has received
  // A row popped at edge P is sampled by the renamer at P+3. The core can name
  // a session only from a group sampled before the cycle in which it asserts
  // a flush, so a pop counts from the fourth edge after it. A session that
  // stops with no such group is freed here, since no retire or kill can name it.
  // That includes a flush sampled at the edge of the session's end strobe,
  // which then no longer reaches the renamer.
  logic [4:0] popped;
  logic       unnamed_release;
  logic       replay_ended;

  always_ff @(posedge clk) begin
    if (!rst_n || phase == START)
      popped <= '0;
    else
      popped <= {popped[3:0], popped[0] || pop};
  end

  assign unnamed_release = stop && (phase == REPLAY || phase == ENDING || replay_ended) && !popped[4];

  // aborts and answers
  logic       abort;
  logic       finish_abort;
  logic       take_record;
  logic       release_record;
  logic [2:0] late_answer;
  logic       ending_release;

  assign abort = broken || overflow || finish_abort || (stop && (phase == CAPTURE || phase == FINISH || phase == START));
  assign take_record = accept_start && !broken;

  // An aborted capture answers the loop end group once its entries are written.
  always_ff @(posedge clk) begin
    if (!rst_n || stop)
      late_answer <= '0;
    else
      late_answer <= {late_answer[1:0], (broken && stage_end) || finish_abort};
  end

  // short-body copy and session start steps
  logic [2:0] finish_step;
  logic       short_body;
  logic [3:0] start_beat;
  logic       requested;
  logic [2:0] map_beats;
  logic       map_beat;
  logic       map_done;
  logic [1:0] ending_step;
  logic       ending_loop;
  logic       ending_ready;
  logic       finish_done;

  assign short_body = body_length <= 9'd4;

  // 2D against the pool is checked on the registered D, in the first cycle after the loop end group
  assign finish_abort = phase == FINISH && finish_step == 3'd0 && overfull;
  assign finish_done = finish_step == (short_body ? 3'd4 : 3'd1);
  assign map_beat = phase == START && requested && ren_map_valid;
  assign map_done = map_beat && map_beats == 3'd7;
  assign ending_ready = phase == ENDING && ending_step != 2'd0 && drained;
  assign ending_release = ending_ready && ending_loop && last_iteration == '0;
  assign release_record = (abort && phase != IDLE) || ending_release || unnamed_release;

  // phase
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:
        if (take_record)
          phase_next = stage_end ? FINISH : CAPTURE;
      CAPTURE:
        if (abort)
          phase_next = IDLE;
        else if (continue_capture && stage_end)
          phase_next = FINISH;
      FINISH:
        if (finish_abort)
          phase_next = IDLE;
        else if (finish_done)
          phase_next = START;
      START:
        if (map_done)
          phase_next = REPLAY;
      REPLAY:
        if (replay_done || tag_stop)
          phase_next = ENDING;
      ENDING:
        if (ending_ready)
          phase_next = IDLE;
      default:
        phase_next = IDLE;
    endcase
    if (stop)
      phase_next = IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= IDLE;
    else
      phase <= phase_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      session <= '0;
    else if (take_record)
      session <= free_index;
    if (take_record)
      trips <= lookup_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase != FINISH)
      finish_step <= '0;
    else
      finish_step <= finish_step + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase != START) begin
      start_beat <= '0;
      requested <= 1'b0;
      map_beats <= '0;
    end else begin
      if (start_beat != 4'd8)
        start_beat <= start_beat + 4'd1;
      if (start_beat == 4'd8 && drained && !requested)
        requested <= 1'b1;
      if (map_beat)
        map_beats <= map_beats + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase != ENDING)
      ending_step <= '0;
    else if (ending_step != 2'd3)
      ending_step <= ending_step + 2'd1;
    if (phase == REPLAY)
      ending_loop <= tag_stop;
  end

  // restore pipeline, E1 to E4
  // A flush cancels a restore still on its way to the renamer, since the
  // renamer rebuilds its own map after a flush.
  logic [3:1]              restoring;
  logic [SESSION_BITS-1:0] restore_session [3:1];
  logic [ITERATION_BITS-1:0] restore_iteration [3:1];
  logic [OFFSET_BITS-1:0]  rollback_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restoring <= '0;
    end else begin
      restoring[1] <= restore;
      restoring[2] <= restoring[1] && !bru_flush_valid;
      restoring[3] <= restoring[2] && !bru_flush_valid;
    end
    restore_session[1] <= bru_session;
    restore_iteration[1] <= bru_iteration;
    restore_session[2] <= restore_session[1];
    restore_iteration[2] <= restore_iteration[1];
    restore_session[3] <= restore_session[2];
    restore_iteration[3] <= restore_iteration[2];
    rollback_count <= restore_count;
  end

  // decoder handshake
  logic ready_armed;
  logic replay_rise;
  logic replay_flush;
  logic replay_restore;
  logic replay_end;

  assign replay_rise = map_done && !stop;
  assign replay_flush = dec_replay && bru_flush_valid;
  assign replay_restore = dec_replay && restoring[3] && !bru_flush_valid;
  assign replay_end = ending_ready && !stop;

  // A flush sampled at the edge that registers an exit strobe reaches this
  // unit only through the east-edge register, a cycle too late to stop it.
  // The strobe is therefore masked at the port in that cycle, the exit fields
  // keep showing the last map sent, and a session end turns into a redirect.
  logic strobe_late_flush;
  logic end_late_flush;
  logic resume_loop;
  logic resume_redirect;

  assign end_late_flush = replay_ended && bru_flush_valid;
  assign dec_resume_loop = resume_loop && !end_late_flush;
  assign dec_resume_redirect = resume_redirect || end_late_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_armed <= 1'b0;
      dec_ready <= 1'b0;
      dec_continue <= 1'b0;
      dec_replay <= 1'b0;
      replay_ended <= 1'b0;
      resume_loop <= 1'b0;
      resume_redirect <= 1'b0;
    end else begin
      ready_armed <= 1'b1;
      dec_ready <= ready_armed && !stop && !stop_1 && room
                   && (phase_next == IDLE || phase_next == CAPTURE)
                   && !(dec_replay && !replay_flush && !replay_restore && !replay_end);
      dec_continue <= !stop && ((stage_valid && stage_end && !join_capture) || late_answer[2]);
      replay_ended <= replay_end;
      if (replay_rise) begin
        dec_replay <= 1'b1;
        resume_loop <= 1'b0;
        resume_redirect <= 1'b0;
      end else if (replay_flush || replay_restore || end_late_flush) begin
        dec_replay <= 1'b0;
        resume_loop <= 1'b0;
        resume_redirect <= 1'b1;
      end else if (replay_end) begin
        dec_replay <= 1'b0;
        resume_loop <= ending_loop;
        resume_redirect <= 1'b0;
      end
    end
  end

  // exit maps to the renamer
  logic                      exit_strobe;
  logic                      exit_restore;
  logic [SESSION_BITS-1:0]   exit_session;
  logic [ITERATION_BITS-1:0] exit_iteration;
  logic                      sent_restore;
  logic [SESSION_BITS-1:0]   sent_session;
  logic [ITERATION_BITS-1:0] sent_iteration;

  assign strobe_late_flush = exit_strobe && bru_flush_valid;
  assign ren_exit_valid = exit_strobe && !strobe_late_flush;
  assign ren_exit_restore = ren_exit_valid ? exit_restore : sent_restore;
  assign ren_exit_session = ren_exit_valid ? exit_session : sent_session;
  assign ren_exit_iteration = ren_exit_valid ? exit_iteration : sent_iteration;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_strobe <= 1'b0;
      ren_map_request <= 1'b0;
      exit_restore <= 1'b0;
      exit_session <= '0;
      exit_iteration <= '0;
      sent_restore <= 1'b0;
      sent_session <= '0;
      sent_iteration <= '0;
    end else begin
      exit_strobe <= (restoring[3] && !bru_flush_valid) || replay_end;
      ren_map_request <= phase == START && start_beat == 4'd8 && drained && !requested && !stop;
      if (restoring[3] && !bru_flush_valid) begin
        exit_restore <= 1'b1;
        exit_session <= restore_session[3];
        exit_iteration <= restore_iteration[3];
      end else if (replay_end) begin
        exit_restore <= 1'b0;
        exit_session <= session;
        exit_iteration <= last_iteration;
      end
      if (ren_exit_valid) begin
        sent_restore <= exit_restore;
        sent_session <= exit_session;
        sent_iteration <= exit_iteration;
      end
    end
  end

  // command register: strobes
  logic copy_now;
  logic offset_beat;

  assign copy_now = phase == FINISH && short_body && finish_step >= 3'd1 && finish_step <= 3'd3;
  assign offset_beat = phase == START && start_beat != 4'd8 && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pass <= 1'b0;
      cmd_capture <= 1'b0;
      cmd_replay <= 1'b0;
      cmd_pop <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_load <= 1'b0;
      cmd_restore <= 1'b0;
      cmd_exit <= 1'b0;
      cmd_copy <= 1'b0;
      cmd_pool_mask <= 8'hff;
    end else begin
      cmd_pass <= pass_issue;
      cmd_capture <= pass_issue && (chain_on ? row_now != 6'd32 : spare);
      cmd_replay <= issue && !stop;
      cmd_pop <= pop;
      cmd_flush <= stop;
      cmd_load <= offset_beat || (map_beat && !stop);
      cmd_restore <= restore;
      cmd_exit <= (restoring[1] && !bru_flush_valid) || (phase == REPLAY && (replay_done || tag_stop) && !stop);
      cmd_copy <= copy_now && !stop;
      cmd_pool_mask <= 8'((9'd1 << pool_size_log2) - 9'd1);
    end
  end

  // command register: fields
  always_ff @(posedge clk) begin
    if (issue)
      cmd_row <= issue_row;
    else if (copy_now)
      cmd_row <= '0;
    else
      cmd_row <= chain_on ? row_now[4:0] : 5'd0;
    cmd_lanes <= issue_lanes;
    cmd_pair <= issue_pair;
    cmd_last <= issue_last;
    cmd_base <= restore ? restore_base : issue_base;
    cmd_base_next <= issue_base_next;
    cmd_iteration <= issue_iteration;
    cmd_session <= session;
    cmd_exit_mark <= issue_exit_mark;
    // The renamer may drive anything on the map bus between beats, so the
    // broadcast takes it only on a beat and every lane's copy holds still.
    if (offset_beat || map_beat) begin
      cmd_load_beat <= offset_beat ? {1'b1, start_beat[2:0]} : {1'b0, ren_map_beat};
      cmd_load_data <= offset_beat ? table_data : ren_map_data;
    end
    cmd_checkpoint <= restore ? bru_session : session;
    cmd_copy_select <= 2'(finish_step - 3'd1);
  end

  // copy words reach cap_data two cycles after the lane registers cmd_copy:
  // the macro reads in the first and the lane's cap_data register takes the
  // word at its end
  logic       copy_read;
  logic [1:0] copy_read_select;
  logic       copy_valid;
  logic [1:0] copy_select;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      copy_read <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      copy_read <= cmd_copy;
      copy_valid <= copy_read;
    end
    copy_read_select <= cmd_copy_select;
    copy_select <= copy_read_select;
  end

  // status and counters
  logic pool_idle;

  logic [2:0] activity;
  logic [CHECKPOINTS-1:0] live_q;

  assign status = {4'(live_q), pool_idle, activity};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity <= '0;
      live_q <= '0;
      count_capture <= 1'b0;
      count_abort <= 1'b0;
      count_session <= 1'b0;
      count_restore <= 1'b0;
      count_replayed <= '0;
    end else begin
      activity[0] <= phase == CAPTURE || phase == FINISH;
      activity[1] <= phase == START;
      activity[2] <= phase == REPLAY || phase == ENDING;
      live_q <= live;
      count_capture <= accept_start;
      count_abort <= abort;
      count_session <= replay_rise;
      count_restore <= restore;
      count_replayed <= (issue && !stop) ? issue_replayed : 4'd0;
    end
  end

  // units
  lrb_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cap_data(cap_data),
    .group_valid(cmd_pass && !stop),
    .group_row(cmd_row),
    .group_captured(cmd_capture),
    .copy_valid(copy_valid),
    .copy_select(copy_select),
    .drop(stop),
    .stage_valid(stage_valid),
    .stage_row(stage_row),
    .stage_captured(stage_captured),
    .stage_start(stage_start),
    .stage_start_loop(stage_start_loop),
    .stage_end(stage_end),
    .stage_end_loop(stage_end_loop),
    .stage_broken(stage_broken),
    .overfull(overfull),
    .stage_join(join_capture),
    .pool_mask(cmd_pool_mask),
    .body_length(body_length),
    .dests(dests),
    .branch_writes(branch_writes),
    .branch_offset(branch_offset),
    .table_beat(start_beat[2:0]),
    .table_data(table_data),
    .count_row(count_row),
    .row_dests(row_dests),
    .dep_write(dep_write),
    .dep_select(dep_select),
    .dep_row(dep_row),
    .dep_data(dep_data)
  );

  lrb_predictor u_predictor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_loop(stage_start_loop),
    .lookup_hit(lookup_hit),
    .lookup_count(lookup_count),
    .lookup_confidence(lookup_confidence),
    .group_valid(stage_valid && !stop),
    .group_start(stage_start),
    .group_start_loop(stage_start_loop),
    .group_end(stage_end),
    .group_end_loop(stage_end_loop),
    .run_stop(stop || replay_rise),
    .restore_valid(restore),
    .restore_exit(bru_exit),
    .restore_loop(restore_loop),
    .restore_iteration(bru_iteration),
    .retire_valid(retire_train),
    .retire_loop(retire_loop)
  );

  lrb_sessions u_sessions (
    .clk(clk),
    .rst_n(rst_n),
    .pool_base(pool_base),
    .pool_mask(cmd_pool_mask),
    .any_free(any_free),
    .free_index(free_index),
    .take(take_record),
    .take_loop(stage_start_loop),
    .describe(phase == FINISH && finish_step == 3'd0),
    .describe_index(session),
    .describe_count(dests),
    .describe_writes(branch_writes),
    .describe_offset(branch_offset),
    .release_valid(release_record),
    .release_index(session),
    .bru_valid(bru_valid),
    .bru_session(bru_session),
    .bru_iteration(bru_iteration),
    .bru_tag(bru_tag[OFFSET_BITS-1:0]),
    .bru_flush_valid(bru_flush_valid),
    .bru_flush_session(bru_flush_session),
    .bru_flush_kill(bru_flush_kill),
    .bru_retire_valid(bru_retire_valid),
    .bru_retire_session(bru_retire_session),
    .restore(restore),
    .restore_base(restore_base),
    .restore_count(restore_count),
    .restore_loop(restore_loop),
    .retire_train(retire_train),
    .retire_loop(retire_loop),
    .live(live)
  );

  lrb_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pool_base(pool_base),
    .pool_mask(cmd_pool_mask),
    .pool_reset(pool_reset),
    .prepare(phase == START && start_beat == 4'd0),
    .count(dests),
    .rollback(restoring[1]),
    .rollback_base(cmd_base[OFFSET_BITS-1:0]),
    .rollback_count(rollback_count),
    .request_first(request_first),
    .request_second(request_second),
    .grant_first(grant_first),
    .grant_second(grant_second),
    .base_first(base_first),
    .base_second(base_second),
    .present_valid(present_valid),
    .present_start(present_start),
    .present_stop(present_stop),
    .free_pending(stop),
    .release_valid(ren_release_valid),
    .release_tag(ren_release_tag),
    .all_free(pool_idle)
  );

  lrb_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stop(stop),
    .stop_late(stop_1),
    .pass_sent(cmd_pass),
    .load(replay_rise),
    .length(body_length),
    .pair_off(pair_off),
    .short_count(dests[2:0]),
    .trips(trips),
    .run(phase == REPLAY),
    .tag_wait(tag_wait),
    .pool_mask(cmd_pool_mask),
    .count_row(count_row),
    .row_dests(row_dests),
    .request_first(request_first),
    .request_second(request_second),
    .grant_first(grant_first),
    .grant_second(grant_second),
    .base_first(base_first),
    .base_second(base_second),
    .issue(issue),
    .row(issue_row),
    .lanes(issue_lanes),
    .pair(issue_pair),
    .last(issue_last),
    .base(issue_base),
    .base_next(issue_base_next),
    .iteration(issue_iteration),
    .exit_mark(issue_exit_mark),
    .replayed(issue_replayed),
    .done(replay_done),
    .tag_stop(tag_stop),
    .last_iteration(last_iteration),
    .ren_credit(ren_credit),
    .pop(pop),
    .room(room),
    .drained(drained),
    .pop_sent(cmd_pop),
    .present_valid(present_valid),
    .present_start(present_start),
    .present_stop(present_stop)
  );

  // decoder answers and resume bits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dec_resume_loop && dec_resume_redirect));
      assert (!(cmd_replay && cmd_pass));
      assert (!(cmd_replay && !dec_replay));
      assert (!(cmd_flush && (cmd_pass || cmd_replay || cmd_pop)));
    end
  end

endmodule
