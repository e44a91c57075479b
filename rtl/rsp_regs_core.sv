// Core half of the register block: event counters, register read-out and the
// answering side of the request and acknowledge handshake. A request seen
// high is captured, carried out and acknowledged, and the acknowledge is held
// until the request falls. After a core reset a request that is still up is
// never carried out, because its access has already been answered with ERROR.
module rsp_regs_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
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
  always_ff @(posedge core_clk) begin
    if (state == IDLE && req_sync) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_mask <= req_wdata[7:0];
    end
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

  always_ff @(posedge core_clk) begin
    if (execute) begin
      ack_rdata <= access_write ? 32'd0 : read_value;
    end
  end

  // counters
  assign clear_mask = (execute && access_write && {access_addr, 2'b00} == REG_CLEAR) ? access_mask : 8'd0;

  // An event in the cycle of its clear is counted after the clear.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (clear_mask[i]) begin
          count[i] <= 32'(event_pulse[i]);
        end else begin
          count[i] <= count[i] + 32'(event_pulse[i]);
        end
      end
    end
  end

  assign unused = ^req_wdata[31:8];

endmodule
