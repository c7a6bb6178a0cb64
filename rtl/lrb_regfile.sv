// Control registers on the core clock, the target of the fabric handshake.
// A request seen through the synchronizer has its held fields copied into
// core registers, and the access is made in the next cycle together with the
// rising acknowledge. The acknowledge falls once the request has fallen.
// No request is taken until the synchronized request has been seen low
// after reset (core_ready), so a request left high from before never is.
module lrb_regfile
  import lrb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        core_ready,

  output logic        enable,
  output logic [1:0]  threshold,
  output logic        pair_off,
  output logic [8:0]  pool_base,
  output logic [3:0]  pool_size_log2,
  output logic [7:0]  tag_wait,
  output logic        pool_reset,
  input  logic [7:0]  status,
  input  logic        count_capture,
  input  logic        count_abort,
  input  logic        count_session,
  input  logic        count_restore,
  input  logic [3:0]  count_replayed
);

  // word offsets
  localparam logic [5:0] CTRL_WORD = 6'h00;
  localparam logic [5:0] POOL_WORD = 6'h01;
  localparam logic [5:0] TAGWAIT_WORD = 6'h02;
  localparam logic [5:0] STATUS_WORD = 6'h03;
  localparam logic [5:0] CAPTURES_WORD = 6'h04;
  localparam logic [5:0] ABORTS_WORD = 6'h05;
  localparam logic [5:0] SESSIONS_WORD = 6'h06;
  localparam logic [5:0] REPLAYED_WORD = 6'h07;
  localparam logic [5:0] RESTORES_WORD = 6'h08;

  logic request_sync;
  logic take;
  logic pending;
  logic held_write;
  logic [5:0] held_address;
  logic [31:0] held_wdata;
  logic write_access;
  logic read_access;
  logic [31:0] read_word;
  logic [31:0] captures;
  logic [31:0] aborts;
  logic [31:0] sessions;
  logic [31:0] replayed;
  logic [31:0] restores;
  logic [3:0] written_size;
  logic [7:0] written_mask;
  logic pool_write_allowed;

  // The synchronizer leaves reset reading 1, so core_ready waits for a real
  // low from the fabric side.
  lrb_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // handshake
  assign take = request_sync & core_ready & ~acknowledge & ~pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_ready <= core_ready | ~request_sync;
      pending <= take;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held request fields
  always_ff @(posedge clk) begin
    if (take) begin
      held_write <= request_write;
      held_address <= request_address;
      held_wdata <= request_wdata;
    end
  end

  assign write_access = pending & held_write;
  assign read_access = pending & ~held_write;

  // read data
  always_comb begin
    case (held_address)
      CTRL_WORD: read_word = {28'd0, pair_off, threshold, enable};
      POOL_WORD: read_word = {12'd0, pool_size_log2, 7'd0, pool_base};
      TAGWAIT_WORD: read_word = {24'd0, tag_wait};
      STATUS_WORD: read_word = {24'd0, status};
      CAPTURES_WORD: read_word = captures;
      ABORTS_WORD: read_word = aborts;
      SESSIONS_WORD: read_word = sessions;
      REPLAYED_WORD: read_word = replayed;
      RESTORES_WORD: read_word = restores;
      default: read_word = 32'd0;
    endcase
  end

  // Not reset: the fabric side may still be taking a word read just before
  // a core reset, while its synchronized acknowledge is high.
  always_ff @(posedge clk) begin
    if (read_access) begin
      response_rdata <= read_word;
    end
  end

  // CTRL and TAGWAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      threshold <= 2'd2;
      pair_off <= 1'b0;
      tag_wait <= 8'h10;
    end else begin
      if (write_access && held_address == CTRL_WORD) begin
        enable <= held_wdata[0];
        threshold <= held_wdata[2:1];
        pair_off <= held_wdata[3];
      end
      if (write_access && held_address == TAGWAIT_WORD) begin
        tag_wait <= (held_wdata[7:0] == 8'd0) ? 8'd1 : held_wdata[7:0];
      end
    end
  end

  // POOL
  assign written_size = held_wdata[19:16];
  assign written_mask = ~(8'hff << written_size);
  // A pool move while tags are still held would hand them out twice, so POOL
  // also waits for every pool tag to be back (STATUS bit 3).
  assign pool_write_allowed = ~enable & (status[7:4] == 4'd0) & status[3] & (written_size >= 4'd4) & (written_size <= 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_base <= 9'h100;
      pool_size_log2 <= 4'd8;
      pool_reset <= 1'b0;
    end else begin
      pool_reset <= 1'b0;
      if (write_access && held_address == POOL_WORD && pool_write_allowed) begin
        pool_base <= held_wdata[8:0] & ~{1'b0, written_mask};
        pool_size_log2 <= written_size;
        pool_reset <= 1'b1;
      end
    end
  end

  // Counters. A write in the cycle of an update wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captures <= 32'd0;
    end else if (write_access && held_address == CAPTURES_WORD) begin
      captures <= held_wdata;
    end else if (count_capture) begin
      captures <= captures + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborts <= 32'd0;
    end else if (write_access && held_address == ABORTS_WORD) begin
      aborts <= held_wdata;
    end else if (count_abort) begin
      aborts <= aborts + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sessions <= 32'd0;
    end else if (write_access && held_address == SESSIONS_WORD) begin
      sessions <= held_wdata;
    end else if (count_session) begin
      sessions <= sessions + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replayed <= 32'd0;
    end else if (write_access && held_address == REPLAYED_WORD) begin
      replayed <= held_wdata;
    end else if (count_replayed != 4'd0) begin
      replayed <= replayed + {28'd0, count_replayed};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restores <= 32'd0;
    end else if (write_access && held_address == RESTORES_WORD) begin
      restores <= held_wdata;
    end else if (count_restore) begin
      restores <= restores + 32'd1;
    end
  end

endmodule
