// AHB-Lite slave on the fabric clock. Each well-formed transfer goes to the
// register file on the core clock by a four-phase request and acknowledge
// handshake, with ahb_hreadyout low until the acknowledge comes back. Address,
// direction and write data stay in hclk registers while the request is high.
// A malformed transfer, or one that meets a core domain in reset, gets the
// two-cycle ERROR response instead.
module lrb_ahb_slave
  import lrb_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        bus_rst_n,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    HANDSHAKE,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  slave_state_t state;
  logic acknowledge_sync;
  logic core_ready_sync;
  logic transfer;
  logic malformed;
  logic open_phase;
  logic accept;
  logic launch;
  logic finish;

  // The acknowledge synchronizer leaves reset reading 1. A request is
  // launched only after the acknowledge has been seen low, so a handshake
  // left over from before hresetn settles first, and core_ready is checked
  // again then.
  lrb_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // The ready synchronizer is left out of the fabric reset, so the core's
  // flag keeps its own timing through hresetn. A reset value of 1 would show
  // a flag that a core domain in reset has not raised. The flag settles here
  // within hresetn's minimum of 3 cycles.
  lrb_sync u_ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // address phase
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign malformed = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign open_phase = (state == IDLE) | (state == ERROR_SECOND);
  assign accept = open_phase & transfer & ~malformed & core_ready_sync;

  // handshake steps
  assign launch = (state == SETTLE) & core_ready_sync & ~acknowledge_sync;
  assign finish = (state == HANDSHAKE) & core_ready_sync & acknowledge_sync;

  // transfer state and bus response
  // The bus side leaves reset with hresetn itself, which AHB-Lite releases
  // after an hclk edge, so that a transfer in the two cycles before the
  // synchronized reset lets go is held with wait states, not answered OKAY
  // and lost. No request is launched until the acknowledge synchronizer,
  // which the synchronized reset holds at 1, has been seen low.
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE,
        ERROR_SECOND: begin
          if (accept) begin
            state <= SETTLE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (transfer) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        SETTLE: begin
          if (!core_ready_sync) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state <= HANDSHAKE;
            request <= 1'b1;
          end
        end

        // A core reset wins over an acknowledge seen in the same cycle.
        HANDSHAKE: begin
          if (!core_ready_sync) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            request <= 1'b0;
          end else if (finish) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            request <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

  // held transfer fields
  always_ff @(posedge hclk) begin
    if (accept) begin
      request_address <= ahb_haddr[7:2];
      request_write <= ahb_hwrite;
    end
  end

  // The write data is on the bus for the whole data phase, which the slave
  // stretches, so it is taken as the request rises.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (finish & ~request_write) begin
      ahb_hrdata <= response_rdata;
    end
  end

endmodule
