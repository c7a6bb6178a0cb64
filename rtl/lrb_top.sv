// Wendover-LRB top level: reset synchronizers, east-edge registers, control
// registers, the control unit and the eight replay lanes
module lrb_top
  import lrb_pkg::*;
(
  // core clock, reset and test
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  // Chains 40 to 44 are stitched by the flow, so their inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [44:0]                   scan_out,

  // north, decoders
  input  logic [LANES-1:0]              dec_valid,
  input  logic [LANES*UOP_BITS-1:0]     dec_uop,
  output logic                          dec_ready,
  output logic                          dec_continue,
  output logic                          dec_replay,
  output logic                          dec_resume_loop,
  output logic                          dec_resume_redirect,

  // south, renamer
  output logic [LANES-1:0]              ren_valid,
  output logic [LANES*REN_BITS-1:0]     ren_uop,
  input  logic                          ren_credit,
  output logic                          ren_exit_valid,
  output logic                          ren_exit_restore,
  output logic [SESSION_BITS-1:0]       ren_exit_session,
  output logic [ITERATION_BITS-1:0]     ren_exit_iteration,
  output logic [ARCH_REGS*TAG_BITS-1:0] ren_exit_map,
  output logic                          ren_map_request,
  input  logic                          ren_map_valid,
  input  logic [2:0]                    ren_map_beat,
  input  logic [8*TAG_BITS-1:0]         ren_map_data,
  input  logic [LANES-1:0]              ren_release_valid,
  input  logic [LANES*TAG_BITS-1:0]     ren_release_tag,

  // east, branch unit
  input  logic                          bru_valid,
  input  logic [SESSION_BITS-1:0]       bru_session,
  input  logic [ITERATION_BITS-1:0]     bru_iteration,
  input  logic                          bru_exit,
  input  logic [TAG_BITS-1:0]           bru_tag,
  input  logic                          bru_flush_valid,
  input  logic [SESSION_BITS-1:0]       bru_flush_session,
  input  logic                          bru_flush_kill,
  input  logic                          bru_retire_valid,
  input  logic [SESSION_BITS-1:0]       bru_retire_session,

  // west, fabric
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          ahb_hsel,
  // Only the low address byte is decoded, and burst and protection are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp
);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  // branch unit at E0
  logic                      e0_valid;
  logic [SESSION_BITS-1:0]   e0_session;
  logic [ITERATION_BITS-1:0] e0_iteration;
  logic                      e0_exit;
  logic [TAG_BITS-1:0]       e0_tag;
  logic                      e0_flush_valid;
  logic [SESSION_BITS-1:0]   e0_flush_session;
  logic                      e0_flush_kill;
  logic                      e0_retire_valid;
  logic [SESSION_BITS-1:0]   e0_retire_session;

  // register handshake
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        core_ready;

  // control registers
  logic                  enable;
  logic [1:0]            threshold;
  logic                  pair_off;
  logic [TAG_BITS-1:0]   pool_base;
  logic [3:0]            pool_size_log2;
  logic [7:0]            tag_wait;
  logic                  pool_reset;
  logic [7:0]            status;
  logic                  count_capture;
  logic                  count_abort;
  logic                  count_session;
  logic                  count_restore;
  logic [3:0]            count_replayed;

  // lane broadcast
  logic                      cmd_pass;
  logic                      cmd_capture;
  logic                      cmd_replay;
  logic [4:0]                cmd_row;
  logic [LANES-1:0]          cmd_lanes;
  logic                      cmd_pair;
  logic                      cmd_last;
  logic [TAG_BITS-1:0]       cmd_base;
  logic [TAG_BITS-1:0]       cmd_base_next;
  logic [ITERATION_BITS-1:0] cmd_iteration;
  logic [SESSION_BITS-1:0]   cmd_session;
  logic [1:0]                cmd_exit_mark;
  logic                      cmd_pop;
  logic                      cmd_flush;
  logic                      cmd_load;
  logic [3:0]                cmd_load_beat;
  logic [8*TAG_BITS-1:0]     cmd_load_data;
  logic [SESSION_BITS-1:0]   cmd_checkpoint;
  logic                      cmd_restore;
  logic                      cmd_exit;
  logic                      cmd_copy;
  logic [1:0]                cmd_copy_select;
  logic [OFFSET_BITS-1:0]    cmd_pool_mask;

  // per-lane capture and dependence buses
  logic [LANES*WORD_BITS-1:0] cap_data;
  logic [LANES-1:0] slot_valid;
  logic [LANES-1:0]           dep_write;
  logic [LANES*2-1:0]         dep_select;
  logic [LANES*5-1:0]         dep_row;
  logic [LANES*WORD_BITS-1:0] dep_data;

  // reset synchronizers
  lrb_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  lrb_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // east channel
  lrb_east_edge u_east_edge (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .e0_valid(e0_valid),
    .e0_session(e0_session),
    .e0_iteration(e0_iteration),
    .e0_exit(e0_exit),
    .e0_tag(e0_tag),
    .e0_flush_valid(e0_flush_valid),
    .e0_flush_session(e0_flush_session),
    .e0_flush_kill(e0_flush_kill),
    .e0_retire_valid(e0_retire_valid),
    .e0_retire_session(e0_retire_session)
  );

  // control registers
  lrb_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .rst_n(fabric_rst_n),
    .bus_rst_n(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[7:0]),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .core_ready(core_ready)
  );

  lrb_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .core_ready(core_ready),
    .enable(enable),
    .threshold(threshold),
    .pair_off(pair_off),
    .pool_base(pool_base),
    .pool_size_log2(pool_size_log2),
    .tag_wait(tag_wait),
    .pool_reset(pool_reset),
    .status(status),
    .count_capture(count_capture),
    .count_abort(count_abort),
    .count_session(count_session),
    .count_restore(count_restore),
    .count_replayed(count_replayed)
  );

  // capture, sequencer, allocator, predictor and recovery
  lrb_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dec_valid(slot_valid),
    .dec_ready(dec_ready),
    .dec_continue(dec_continue),
    .dec_replay(dec_replay),
    .dec_resume_loop(dec_resume_loop),
    .dec_resume_redirect(dec_resume_redirect),
    .cap_data(cap_data),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .dep_write(dep_write),
    .dep_select(dep_select),
    .dep_row(dep_row),
    .dep_data(dep_data),
    .ren_credit(ren_credit),
    .ren_map_valid(ren_map_valid),
    .ren_map_beat(ren_map_beat),
    .ren_map_data(ren_map_data),
    .ren_release_valid(ren_release_valid),
    .ren_release_tag(ren_release_tag),
    .ren_exit_valid(ren_exit_valid),
    .ren_exit_restore(ren_exit_restore),
    .ren_exit_session(ren_exit_session),
    .ren_exit_iteration(ren_exit_iteration),
    .ren_map_request(ren_map_request),
    .bru_valid(e0_valid),
    .bru_session(e0_session),
    .bru_iteration(e0_iteration),
    .bru_exit(e0_exit),
    .bru_tag(e0_tag),
    .bru_flush_valid(e0_flush_valid),
    .bru_flush_session(e0_flush_session),
    .bru_flush_kill(e0_flush_kill),
    .bru_retire_valid(e0_retire_valid),
    .bru_retire_session(e0_retire_session),
    .enable(enable),
    .threshold(threshold),
    .pair_off(pair_off),
    .pool_base(pool_base),
    .pool_size_log2(pool_size_log2),
    .tag_wait(tag_wait),
    .pool_reset(pool_reset),
    .status(status),
    .count_capture(count_capture),
    .count_abort(count_abort),
    .count_session(count_session),
    .count_restore(count_restore),
    .count_replayed(count_replayed)
  );

  // The flow stitches the top's own chains, four on clk and one on hclk.
  assign scan_out[44:40] = 5'd0;

  // replay lanes
  lrb_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd0),
    .dec_valid(dec_valid[0]),
    .dec_uop(dec_uop[UOP_BITS*0 +: UOP_BITS]),
    .ren_valid(ren_valid[0]),
    .ren_uop(ren_uop[REN_BITS*0 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*0 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*0 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[0]),
    .dep_write(dep_write[0]),
    .dep_select(dep_select[2*0 +: 2]),
    .dep_row(dep_row[5*0 +: 5]),
    .dep_data(dep_data[WORD_BITS*0 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*0 +: 5]),
    .scan_out(scan_out[5*0 +: 5])
  );

  lrb_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd1),
    .dec_valid(dec_valid[1]),
    .dec_uop(dec_uop[UOP_BITS*1 +: UOP_BITS]),
    .ren_valid(ren_valid[1]),
    .ren_uop(ren_uop[REN_BITS*1 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*1 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*1 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[1]),
    .dep_write(dep_write[1]),
    .dep_select(dep_select[2*1 +: 2]),
    .dep_row(dep_row[5*1 +: 5]),
    .dep_data(dep_data[WORD_BITS*1 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*1 +: 5]),
    .scan_out(scan_out[5*1 +: 5])
  );

  lrb_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd2),
    .dec_valid(dec_valid[2]),
    .dec_uop(dec_uop[UOP_BITS*2 +: UOP_BITS]),
    .ren_valid(ren_valid[2]),
    .ren_uop(ren_uop[REN_BITS*2 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*2 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*2 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[2]),
    .dep_write(dep_write[2]),
    .dep_select(dep_select[2*2 +: 2]),
    .dep_row(dep_row[5*2 +: 5]),
    .dep_data(dep_data[WORD_BITS*2 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*2 +: 5]),
    .scan_out(scan_out[5*2 +: 5])
  );

  lrb_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd3),
    .dec_valid(dec_valid[3]),
    .dec_uop(dec_uop[UOP_BITS*3 +: UOP_BITS]),
    .ren_valid(ren_valid[3]),
    .ren_uop(ren_uop[REN_BITS*3 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*3 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*3 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[3]),
    .dep_write(dep_write[3]),
    .dep_select(dep_select[2*3 +: 2]),
    .dep_row(dep_row[5*3 +: 5]),
    .dep_data(dep_data[WORD_BITS*3 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*3 +: 5]),
    .scan_out(scan_out[5*3 +: 5])
  );

  lrb_lane u_lane4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd4),
    .dec_valid(dec_valid[4]),
    .dec_uop(dec_uop[UOP_BITS*4 +: UOP_BITS]),
    .ren_valid(ren_valid[4]),
    .ren_uop(ren_uop[REN_BITS*4 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*4 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*4 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[4]),
    .dep_write(dep_write[4]),
    .dep_select(dep_select[2*4 +: 2]),
    .dep_row(dep_row[5*4 +: 5]),
    .dep_data(dep_data[WORD_BITS*4 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*4 +: 5]),
    .scan_out(scan_out[5*4 +: 5])
  );

  lrb_lane u_lane5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd5),
    .dec_valid(dec_valid[5]),
    .dec_uop(dec_uop[UOP_BITS*5 +: UOP_BITS]),
    .ren_valid(ren_valid[5]),
    .ren_uop(ren_uop[REN_BITS*5 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*5 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*5 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[5]),
    .dep_write(dep_write[5]),
    .dep_select(dep_select[2*5 +: 2]),
    .dep_row(dep_row[5*5 +: 5]),
    .dep_data(dep_data[WORD_BITS*5 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*5 +: 5]),
    .scan_out(scan_out[5*5 +: 5])
  );

  lrb_lane u_lane6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd6),
    .dec_valid(dec_valid[6]),
    .dec_uop(dec_uop[UOP_BITS*6 +: UOP_BITS]),
    .ren_valid(ren_valid[6]),
    .ren_uop(ren_uop[REN_BITS*6 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*6 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*6 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[6]),
    .dep_write(dep_write[6]),
    .dep_select(dep_select[2*6 +: 2]),
    .dep_row(dep_row[5*6 +: 5]),
    .dep_data(dep_data[WORD_BITS*6 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*6 +: 5]),
    .scan_out(scan_out[5*6 +: 5])
  );

  lrb_lane u_lane7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_index(3'd7),
    .dec_valid(dec_valid[7]),
    .dec_uop(dec_uop[UOP_BITS*7 +: UOP_BITS]),
    .ren_valid(ren_valid[7]),
    .ren_uop(ren_uop[REN_BITS*7 +: REN_BITS]),
    .ren_exit_map(ren_exit_map[8*TAG_BITS*7 +: 8*TAG_BITS]),
    .cap_data(cap_data[WORD_BITS*7 +: WORD_BITS]),
    .cap_slot_valid(slot_valid[7]),
    .dep_write(dep_write[7]),
    .dep_select(dep_select[2*7 +: 2]),
    .dep_row(dep_row[5*7 +: 5]),
    .dep_data(dep_data[WORD_BITS*7 +: WORD_BITS]),
    .cmd_pass(cmd_pass),
    .cmd_capture(cmd_capture),
    .cmd_replay(cmd_replay),
    .cmd_row(cmd_row),
    .cmd_lanes(cmd_lanes),
    .cmd_pair(cmd_pair),
    .cmd_last(cmd_last),
    .cmd_base(cmd_base),
    .cmd_base_next(cmd_base_next),
    .cmd_iteration(cmd_iteration),
    .cmd_session(cmd_session),
    .cmd_exit_mark(cmd_exit_mark),
    .cmd_pop(cmd_pop),
    .cmd_flush(cmd_flush),
    .cmd_load(cmd_load),
    .cmd_load_beat(cmd_load_beat),
    .cmd_load_data(cmd_load_data),
    .cmd_checkpoint(cmd_checkpoint),
    .cmd_restore(cmd_restore),
    .cmd_exit(cmd_exit),
    .cmd_copy(cmd_copy),
    .cmd_copy_select(cmd_copy_select),
    .cmd_pool_mask(cmd_pool_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*7 +: 5]),
    .scan_out(scan_out[5*7 +: 5])
  );

endmodule
