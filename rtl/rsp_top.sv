// Scallop-RSP receive responder: ingress, four tracker banks, the completion
// sequencer, the ACK and report merges, the completion port and the registers.
// The core reset synchronizer's output changes only at core_clk edges. Each
// unit behind a core port registers it once more and gates its ready or
// valid output with that register, so the output falls at the edge after
// which the unit is in reset and rises only once the unit has left it.
module rsp_top
  import rsp_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  // receive descriptors
  input  logic         rxd_valid,
  output logic         rxd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]  rxd_data,
  // verilator lint_on UNUSEDSIGNAL

  // message posts
  input  logic         post_valid,
  output logic         post_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  post_data,
  // verilator lint_on UNUSEDSIGNAL

  // ACKs
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [127:0] ack_data,

  // completions
  output logic         cpl_tvalid,
  input  logic         cpl_tready,
  output logic [63:0]  cpl_tdata,
  output logic         cpl_tlast,

  // registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  // core reset
  logic rst_n;

  rsp_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_rst_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(rst_n)
  );

  // ingress
  logic [3:0]           op_valid;
  logic [3:0][OP_W-1:0] op_data;
  logic [3:0]           op_credit;
  logic                 slot_clear_valid;
  logic [7:0]           slot_clear_slot;
  logic                 csn_return;
  logic [8:0]           open_slots;
  logic [10:0]          outstanding_csns;
  logic [7:0]           event_pulse;

  rsp_ingress u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .rxd_valid(rxd_valid),
    .rxd_ready(rxd_ready),
    .rxd_data(rxd_data[57:0]),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data[48:0]),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_credit(op_credit),
    .slot_clear_valid(slot_clear_valid),
    .slot_clear_slot(slot_clear_slot),
    .csn_return(csn_return),
    .open_slots(open_slots),
    .outstanding_csns(outstanding_csns),
    .event_descriptor(event_pulse[0]),
    .event_post_accept(event_pulse[5]),
    .event_post_reject(event_pulse[6])
  );

  // tracker banks
  logic [3:0]             bank_ack_valid;
  logic [3:0]             bank_ack_ready;
  logic [3:0][BACK_W-1:0] bank_ack_data;
  logic [3:0]             bank_cpr_valid;
  logic [3:0]             bank_cpr_ready;
  logic [3:0][BCPR_W-1:0] bank_cpr_data;

  rsp_bank u_bank0 (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .op_valid(op_valid[0]),
    .op_data(op_data[0]),
    .op_credit(op_credit[0]),
    .ack_valid(bank_ack_valid[0]),
    .ack_ready(bank_ack_ready[0]),
    .ack_data(bank_ack_data[0]),
    .cpr_valid(bank_cpr_valid[0]),
    .cpr_ready(bank_cpr_ready[0]),
    .cpr_data(bank_cpr_data[0])
  );

  rsp_bank u_bank1 (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .op_valid(op_valid[1]),
    .op_data(op_data[1]),
    .op_credit(op_credit[1]),
    .ack_valid(bank_ack_valid[1]),
    .ack_ready(bank_ack_ready[1]),
    .ack_data(bank_ack_data[1]),
    .cpr_valid(bank_cpr_valid[1]),
    .cpr_ready(bank_cpr_ready[1]),
    .cpr_data(bank_cpr_data[1])
  );

  rsp_bank u_bank2 (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .op_valid(op_valid[2]),
    .op_data(op_data[2]),
    .op_credit(op_credit[2]),
    .ack_valid(bank_ack_valid[2]),
    .ack_ready(bank_ack_ready[2]),
    .ack_data(bank_ack_data[2]),
    .cpr_valid(bank_cpr_valid[2]),
    .cpr_ready(bank_cpr_ready[2]),
    .cpr_data(bank_cpr_data[2])
  );

  rsp_bank u_bank3 (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .op_valid(op_valid[3]),
    .op_data(op_data[3]),
    .op_credit(op_credit[3]),
    .ack_valid(bank_ack_valid[3]),
    .ack_ready(bank_ack_ready[3]),
    .ack_data(bank_ack_data[3]),
    .cpr_valid(bank_cpr_valid[3]),
    .cpr_ready(bank_cpr_ready[3]),
    .cpr_data(bank_cpr_data[3])
  );

  // ACK merge
  rsp_ack_merge u_ack_merge (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .bank_ack_valid(bank_ack_valid),
    .bank_ack_ready(bank_ack_ready),
    .bank_ack_data(bank_ack_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .event_ack(event_pulse[1]),
    .event_duplicate(event_pulse[2]),
    .event_stale(event_pulse[3]),
    .event_out_of_range(event_pulse[4])
  );

  // report merge
  logic             cpr_valid;
  logic             cpr_ready;
  logic [CPR_W-1:0] cpr_data;

  rsp_cpr_merge u_cpr_merge (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .bank_cpr_valid(bank_cpr_valid),
    .bank_cpr_ready(bank_cpr_ready),
    .bank_cpr_data(bank_cpr_data),
    .cpr_valid(cpr_valid),
    .cpr_ready(cpr_ready),
    .cpr_data(cpr_data),
    .slot_clear_valid(slot_clear_valid),
    .slot_clear_slot(slot_clear_slot)
  );

  // completion sequencer
  logic             rel_valid;
  logic             rel_ready;
  logic [REC_W-1:0] rel_data;

  rsp_cseq u_cseq (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .cpr_valid(cpr_valid),
    .cpr_ready(cpr_ready),
    .cpr_data(cpr_data),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data)
  );

  // completion port
  rsp_cpl_out u_cpl_out (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .cpl_tvalid(cpl_tvalid),
    .cpl_tready(cpl_tready),
    .cpl_tdata(cpl_tdata),
    .cpl_tlast(cpl_tlast),
    .csn_return(csn_return),
    .event_completion(event_pulse[7])
  );

  // registers
  rsp_regs u_regs (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .core_arst_n(core_rst_n),
    .test_enable(scan_en),
    .scan_mode(scan_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .event_pulse(event_pulse),
    .open_slots(open_slots),
    .outstanding_csns(outstanding_csns)
  );

  // The top's own chains are stitched in layout.
  assign scan_out[23:20] = '0;

endmodule
