// Core half of the register block: event counters, register read-out and the
// answering side of the request and acknowledge handshake. A request seen
// high is captured, carried out and acknowledged, and the acknowledge is held
// until the request falls. After a core reset a request that is still up is
// never carried out, because its access has already been answered with ERROR.
module rsp_regs_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  input  logic [7:0]  event_pulse,
  input  logic [8:0]  open_slots,
  input  logic [10:0] outstanding_csns
);

  import rsp_pkg::*;

  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    EXECUTE,
    ACKNOWLEDGE
  } state_t;

  state_t           state;
  logic             req_sync;
  logic [9:0]       access_addr;
  logic             access_write;
  logic [7:0]       access_mask;
  logic             execute;
  logic [7:0]       clear_mask;
  logic [7:0][31:0] count;
  logic [31:0]      read_value;
  logic [31:0]      status;
  logic             unused;
  logic             capture;
  logic             access_clk;
  logic             rdata_clk;
  logic [7:0]       count_clk;
  logic             count_rst_n;
  logic             count_reset;

  rsp_sync2 u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  // handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= WAIT_IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (req_sync) begin
            state <= ACKNOWLEDGE;
            ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request words, held by the fabric side while req is up
  assign capture = state == IDLE && req_sync;

  rsp_clock_gate u_access_gate (
    .clk(core_clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= req_addr;
    access_write <= req_write;
    access_mask <= req_wdata[7:0];
  end

  assign execute = state == EXECUTE && req_sync;

  // read-out
  assign status = {5'd0, outstanding_csns, 7'd0, open_slots};

  always_comb begin
    read_value = 32'd0;
    case ({access_addr, 2'b00})
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = status;
      REG_COUNT_DESC: read_value = count[0];
      REG_COUNT_ACK: read_value = count[1];
      REG_COUNT_DUP: read_value = count[2];
      REG_COUNT_STALE: read_value = count[3];
      REG_COUNT_OOR: read_value = count[4];
      REG_COUNT_POST: read_value = count[5];
      REG_COUNT_REJECT: read_value = count[6];
      REG_COUNT_CPL: read_value = count[7];
      default: read_value = 32'd0;
    endcase
  end

  rsp_clock_gate u_rdata_gate (
    .clk(core_clk),
    .enable(execute),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= access_write ? 32'd0 : read_value;
  end

  // counters
  // The units that send the event pulses reset on their own register of the
  // core reset, one edge after it, and until then still register the events
  // of the transfers that they take. The counters therefore clear while
  // either the core reset or a register of it is low, so that an event
  // taken up to the edge at which a core reset takes effect is never counted
  // after it, also when the reset is low for a single edge.
  always_ff @(posedge core_clk) begin
    count_rst_n <= core_rst_n;
  end

  assign count_reset = !core_rst_n || !count_rst_n;

  assign clear_mask = (execute && access_write && {access_addr, 2'b00} == REG_CLEAR) ? access_mask : 8'd0;

  // A counter is clocked only for its event, its clear or the reset. An
  // event in the cycle of its clear is counted after the clear.
  for (genvar i = 0; i < 8; i++) begin : g_count
    rsp_clock_gate u_count_gate (
      .clk(core_clk),
      .enable(event_pulse[i] || clear_mask[i] || count_reset),
      .test_enable(test_enable),
      .gated_clk(count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (count_reset) begin
        count[i] <= '0;
      end else if (clear_mask[i]) begin
        count[i] <= 32'(event_pulse[i]);
      end else begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  assign unused = ^req_wdata[31:8];

endmodule
