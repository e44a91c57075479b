// AHB-Lite slave and the fabric half of the register handshake. Each word
// access raises req with its address, write flag and write data held, and ends
// OKAY on the core's acknowledge. A core reset, caught by a reset synchronizer
// on fab_clk, sets a flag that turns a waiting or new access into ERROR
// instead. After its own reset, or after giving up a request, this half keeps
// req low until ack has stayed low.
module rsp_regs_fabric (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        test_enable,
  input  logic        core_arst_n,
  input  logic        scan_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  // The core can still raise ack for a request up to four fabric cycles after
  // req falls (three core edges to see it fall, two fabric edges to sync ack),
  // so we wait for seven quiet cycles before trusting ack to stay low.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  // An access that meets the core-reset flag waits this many cycles before it
  // ends in ERROR. The flag stays visible for up to five edges after even a
  // short reset pulse, so an access made right after the release still sees
  // it fall and is carried out.
  localparam logic [2:0] DOWN_WAIT_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  settle_count;
  logic [2:0]  down_wait;
  logic        ack_sync;
  logic        core_down_flag;
  logic        core_down;
  logic        down_set_n;
  logic        down_clear;
  logic        transfer;
  logic        access_pending;
  logic        access_sent;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [2:0]  access_size;
  logic        error_second;
  logic        access_error;
  logic        access_done;
  logic        access_start;
  logic        unused;
  logic        address_clk;
  logic        request_clk;
  logic        rdata_clk;

  // The raw core reset reaches only this synchronizer, which sets the flag at
  // once and releases it two fab_clk edges after the reset ends. The flag is
  // cleared only after u_down_sync has shown it, so no core reset pulse is
  // missed.
  rsp_reset_sync u_down_rst_sync (
    .clk       (fab_clk),
    .arst_n    (core_arst_n),
    .scan_mode (scan_mode),
    .rst_n     (down_set_n)
  );

  assign down_clear = core_down && state == SETTLE;

  always_ff @(posedge fab_clk or negedge down_set_n) begin
    if (!down_set_n) begin
      core_down_flag <= 1'b1;
    end else if (down_clear) begin
      core_down_flag <= 1'b0;
    end
  end

  rsp_sync2 u_down_sync (
    .clk (fab_clk),
    .d   (core_down_flag),
    .q   (core_down)
  );

  rsp_sync2 u_ack_sync (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // The enable comes straight from the bus pins, which arrive at 45% of the
  // period, so the gate has most of the cycle.
  rsp_clock_gate u_address_gate (
    .clk(fab_clk),
    .enable(transfer),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_addr <= ahb_haddr[11:2];
    access_write <= ahb_hwrite;
    access_size <= ahb_hsize;
  end

  // The request words change only when a request starts. The core may still
  // take a request that a fabric reset cut, for two of its edges, and a
  // transfer seen during the reset must not change what it reads then.
  rsp_clock_gate u_request_gate (
    .clk(fab_clk),
    .enable(access_start),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= access_addr;
    req_write <= access_write;
  end

  // data phase
  assign access_error = access_pending && (access_size != 3'd2 || (core_down && (access_sent || down_wait == DOWN_WAIT_CYCLES)));
  assign access_done = access_pending && access_sent && state == REQUEST && ack_sync && !core_down;
  assign access_start = access_pending && !access_sent && !access_error && state == IDLE && !core_down;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      access_pending <= 1'b0;
      access_sent <= 1'b0;
      error_second <= 1'b0;
    end else if (transfer) begin
      access_pending <= 1'b1;
      access_sent <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= access_error;
      if (access_error || access_done) begin
        access_pending <= 1'b0;
      end
      if (access_start) begin
        access_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      down_wait <= 3'd0;
    end else if (transfer || !core_down) begin
      down_wait <= 3'd0;
    end else if (access_pending && down_wait != DOWN_WAIT_CYCLES) begin
      down_wait <= down_wait + 3'd1;
    end
  end

  always_ff @(posedge request_clk) begin
    req_wdata <= ahb_hwdata;
  end

  // responses
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ahb_hreadyout <= 1'b1;
    end else if (transfer) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= !access_pending || access_done || error_second;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ahb_hresp <= 1'b0;
    end else if (transfer) begin
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hresp <= access_error || error_second;
    end
  end

  rsp_clock_gate u_rdata_gate (
    .clk(fab_clk),
    .enable(access_done),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= ack_rdata;
  end

  // handshake
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state <= SETTLE;
      req <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (settle_count == SETTLE_CYCLES && !core_down && !ack_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (core_down) begin
            state <= SETTLE;
          end else if (access_start) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_down) begin
            state <= SETTLE;
            req <= 1'b0;
          end else if (ack_sync) begin
            state <= FINISH;
            req <= 1'b0;
          end
        end
        default: begin
          if (core_down) begin
            state <= SETTLE;
          end else if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      settle_count <= 3'd0;
    end else if (state != SETTLE || core_down || ack_sync) begin
      settle_count <= 3'd0;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign unused = ^{ahb_haddr[1:0], ahb_htrans[0]};

endmodule
