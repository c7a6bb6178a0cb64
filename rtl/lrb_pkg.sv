// Wendover-LRB shared sizes and formats
package lrb_pkg;

  // checkpoint images per map copy, the design's sizing parameter (1 to 4)
  localparam int CHECKPOINTS = 3;

  localparam int LANES = 8;
  localparam int UOP_BITS = 92;
  localparam int REN_BITS = 128;
  localparam int TAG_BITS = 9;
  localparam int ARCH_REGS = 64;
  localparam int ROWS = 32;
  localparam int WORD_BITS = 46;
  localparam int ITERATION_BITS = 12;
  localparam int SESSION_BITS = 2;
  localparam int OFFSET_BITS = 8;

  // decoded micro-op fields
  localparam int SRC0_LSB = 48;
  localparam int SRC1_LSB = 55;
  localparam int SRC2_LSB = 62;
  localparam int DEST_LSB = 69;
  localparam int LOOP_LSB = 76;
  localparam int LOOP_START_BIT = 76;
  localparam int LOOP_END_BIT = 77;
  localparam int LOOP_ID_LSB = 78;
  localparam int EXIT_MARK_BIT = 90;
  localparam int REPLAYED_BIT = 91;

  // renamed micro-op tag fields
  localparam int DEST_TAG_LSB = 92;
  localparam int SRC0_TAG_LSB = 101;
  localparam int SRC1_TAG_LSB = 110;
  localparam int SRC2_TAG_LSB = 119;

  // dependence entry fields
  localparam int DEP_SRC0_LSB = 0;
  localparam int DEP_SRC1_LSB = 9;
  localparam int DEP_SRC2_LSB = 18;
  localparam int DEP_DEST_LSB = 27;

  // macro selects on dep_select and cmd_copy_select
  localparam logic [1:0] SELECT_UOP_LOW = 2'd0;
  localparam logic [1:0] SELECT_UOP_HIGH = 2'd1;
  localparam logic [1:0] SELECT_DEPENDENCE = 2'd2;

  // tag at an offset from a base, wrapping inside the pool
  function automatic logic [TAG_BITS-1:0] pool_tag(
    input logic [TAG_BITS-1:0] base,
    input logic [OFFSET_BITS-1:0] offset,
    input logic [OFFSET_BITS-1:0] mask
  );
    logic [OFFSET_BITS-1:0] sum;
    sum = base[OFFSET_BITS-1:0] + offset;
    pool_tag = {base[TAG_BITS-1], (base[OFFSET_BITS-1:0] & ~mask) | (sum & mask)};
  endfunction

endpackage
