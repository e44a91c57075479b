// Completion port: released records from the sequencer, one a beat on cpl_*.
// Every beat the port takes gives one CSN back to the ingress.
module rsp_cpl_out
  import rsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             rel_valid,
  output logic             rel_ready,
  input  logic [REC_W-1:0] rel_data,
  output logic             cpl_tvalid,
  input  logic             cpl_tready,
  output logic [REC_W-1:0] cpl_tdata,
  output logic             cpl_tlast,
  output logic             csn_return,
  output logic             event_completion
);

  // Local copy of the core reset. It also gates cpl_tvalid, so the port
  // shows no completion from the edge after which this unit is in reset.
  logic local_rst_n;
  logic out_valid;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The record's four top bits are zero by its field layout, so only the
  // fields pass the buffers and the port drives the top bits low.
  localparam int FIELD_W = REC_W - 4;

  logic               held_valid;
  logic               held_ready;
  logic [FIELD_W-1:0] held_data;
  logic               unused;

  // receiver side of the sequencer port
  rsp_skid #(
    .WIDTH(FIELD_W)
  ) u_rel_skid (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_enable(test_enable),
    .in_valid(rel_valid),
    .in_ready(rel_ready),
    .in_data(rel_data[FIELD_W-1:0]),
    .out_valid(held_valid),
    .out_ready(held_ready),
    .out_data(held_data)
  );

  // port registers
  rsp_skid #(
    .WIDTH(FIELD_W)
  ) u_out_skid (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_enable(test_enable),
    .in_valid(held_valid),
    .in_ready(held_ready),
    .in_data(held_data),
    .out_valid(out_valid),
    .out_ready(cpl_tready),
    .out_data(cpl_tdata[FIELD_W-1:0])
  );

  assign cpl_tvalid = out_valid && local_rst_n;
  assign cpl_tdata[REC_W-1:FIELD_W] = '0;
  assign unused = ^rel_data[REC_W-1:FIELD_W];

  // every record is a packet of one beat
  assign cpl_tlast = 1'b1;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      csn_return <= 1'b0;
    end else begin
      csn_return <= cpl_tvalid && cpl_tready;
    end
  end

  assign event_completion = csn_return;

endmodule
