// Four-state start of the responder: no control output may be unknown once reset has acted
`timescale 1ns/1ps
module xcheck_tb;

  import rsp_pkg::*;

  localparam int IDLE_CYCLES = 300;
  localparam int SLOTS = 4;
  localparam int PACKETS = 2;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         fab_rst_n = 1'bx;
  logic         rxd_valid = 1'b0;
  logic [95:0]  rxd_data = 'x;
  logic         post_valid = 1'b0;
  logic [63:0]  post_data = 'x;
  logic         ack_ready = 1'b0;
  logic         cpl_tready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  wire          ahb_hready;
  wire          rxd_ready;
  wire          post_ready;
  wire          ack_valid;
  wire  [127:0] ack_data;
  wire          cpl_tvalid;
  wire  [63:0]  cpl_tdata;
  wire          cpl_tlast;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [23:0]  scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  rsp_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .rxd_valid     (rxd_valid),
    .rxd_ready     (rxd_ready),
    .rxd_data      (rxd_data),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_data     (post_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .cpl_tvalid    (cpl_tvalid),
    .cpl_tready    (cpl_tready),
    .cpl_tdata     (cpl_tdata),
    .cpl_tlast     (cpl_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // The clocks are unrelated, so the fabric clock starts a fraction of a
  // core cycle late.
  always #0.417 core_clk = ~core_clk;
  initial begin
    #0.211;
    forever #0.833 fab_clk = ~fab_clk;
  end

  // checks, sampled mid-cycle where every output is settled
  bit core_checking = 1'b0;
  bit fab_checking = 1'b0;
  int core_samples = 0;
  int fab_samples = 0;
  int unknowns = 0;
  int acks = 0;
  int completions = 0;

  function automatic void unknown(string name);
    unknowns++;
    if (unknowns <= 8) begin
      $display("unknown %s at %0.3f ns", name, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(rxd_ready)) unknown("rxd_ready");
      if ($isunknown(post_ready)) unknown("post_ready");
      if ($isunknown(ack_valid)) unknown("ack_valid");
      if ($isunknown(cpl_tvalid)) unknown("cpl_tvalid");
      if ($isunknown(cpl_tlast)) unknown("cpl_tlast");
      if (ack_valid === 1'b1 && $isunknown(ack_data)) unknown("ack_data while ack_valid");
      if (cpl_tvalid === 1'b1 && $isunknown(cpl_tdata)) unknown("cpl_tdata while cpl_tvalid");
      acks += (ack_valid === 1'b1 && ack_ready === 1'b1);
      completions += (cpl_tvalid === 1'b1 && cpl_tready === 1'b1);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checking) begin
      fab_samples++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp");
    end
  end

  function automatic void finish(bit stopped);
    $display("xcheck: %0d core samples, %0d fabric samples, %0d ACKs, %0d completions, %0d unknown",
             core_samples, fab_samples, acks, completions, unknowns);
    if (stopped) begin
      $display("xcheck: stopped by the watchdog");
      $display("XCHECK FAIL");
    end else if (acks != SLOTS * PACKETS + 3 || completions != SLOTS) begin
      $display("xcheck: expected %0d ACKs and %0d completions", SLOTS * PACKETS + 3, SLOTS);
      $display("XCHECK FAIL");
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endfunction

  // Bench inputs change 50 ps after a falling edge, after the checks above
  // have sampled.
  task automatic core_step();
    @(negedge core_clk);
    #0.05;
  endtask

  task automatic fab_step();
    @(negedge fab_clk);
    #0.05;
  endtask

  task automatic send_post(logic [7:0] slot, logic [15:0] generation, logic [8:0] count);
    logic ready;
    post_data = 'x;
    post_data[POST_SLOT_LO +: 8] = slot;
    post_data[POST_GEN_LO +: 16] = generation;
    post_data[POST_COUNT_LO +: 9] = count;
    post_data[POST_CTAG_LO +: 16] = {8'h5a, slot};
    post_valid = 1'b1;
    do begin
      ready = post_ready;
      core_step();
    end while (ready !== 1'b1);
    post_valid = 1'b0;
    post_data = 'x;
  endtask

  task automatic send_descriptor(logic [7:0] slot, logic [15:0] generation, logic [7:0] psn);
    logic ready;
    rxd_data = 'x;
    rxd_data[RXD_SLOT_LO +: 8] = slot;
    rxd_data[RXD_GEN_LO +: 16] = generation;
    rxd_data[RXD_PSN_LO +: 8] = psn;
    rxd_data[RXD_ECN_LO +: 2] = psn[1:0];
    rxd_data[RXD_TAG_LO +: 24] = {16'hbeef, slot};
    rxd_valid = 1'b1;
    do begin
      ready = rxd_ready;
      core_step();
    end while (ready !== 1'b1);
    rxd_valid = 1'b0;
    rxd_data = 'x;
  endtask

  // one AHB-Lite access: address phase, then wait states until HREADYOUT
  task automatic bus_access(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
    logic ready;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    do begin
      ready = ahb_hreadyout;
      fab_step();
    end while (ready !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_haddr = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    do begin
      ready = ahb_hreadyout;
      fab_step();
    end while (ready !== 1'b1);
    ahb_hwdata = 'x;
  endtask

  // ACK and completion sinks that stall now and then
  always @(negedge core_clk) begin
    #0.05;
    ack_ready = ($urandom % 4) != 0;
    cpl_tready = ($urandom % 3) != 0;
  end

  initial begin
    logic [7:0] slot;

    // both resets asserted, from unknown, then released: the core reset at
    // any time, the bus reset just after a fabric edge
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (2) @(posedge fab_clk);
    fab_checking = 1'b1;
    repeat (16) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #0.05;
    fab_rst_n = 1'b1;

    repeat (IDLE_CYCLES) core_step();

    // a little traffic: a message of two packets in each bank, then a
    // duplicate, a stale descriptor, and one for a slot never posted, whose
    // SRAM rows still hold unknown data
    for (int k = 0; k < SLOTS; k++) begin
      slot = 8'(4 * k + 5);
      send_post(slot, 16'h1200 + 16'(k), 9'(PACKETS));
    end
    repeat (20) core_step();
    for (int psn = 0; psn < PACKETS; psn++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot = 8'(4 * k + 5);
        send_descriptor(slot, 16'h1200 + 16'(k), 8'(psn));
      end
    end
    send_descriptor(8'd5, 16'h1200, 8'd0);
    send_descriptor(8'd9, 16'h7777, 8'd3);
    send_descriptor(8'h30, 16'h0042, 8'd7);

    // registers: ID, STATUS, a CLEAR, an unmapped word and a wrong size
    bus_access(1'b0, REG_ID, 3'd2, 32'd0);
    bus_access(1'b0, REG_STATUS, 3'd2, 32'd0);
    bus_access(1'b1, REG_CLEAR, 3'd2, 32'h0000_00ff);
    bus_access(1'b0, 12'h3f0, 3'd2, 32'd0);
    bus_access(1'b0, REG_ID, 3'd1, 32'd0);

    repeat (200) core_step();
    finish(1'b0);
  end

  // watchdog
  initial begin
    #20000;
    finish(1'b1);
  end

endmodule
