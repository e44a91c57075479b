// Stand-in for rsp_top whose rxd_ready comes from a register that no reset reaches
module rsp_top (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         rxd_valid,
  output logic         rxd_ready,
  input  logic [95:0]  rxd_data,
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [63:0]  post_data,
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [127:0] ack_data,
  output logic         cpl_tvalid,
  input  logic         cpl_tready,
  output logic [63:0]  cpl_tdata,
  output logic         cpl_tlast,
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
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic ready;
  logic post_ready_q;

  always_ff @(posedge core_clk) begin
    if (rxd_valid) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_ready_q <= 1'b0;
    end else begin
      post_ready_q <= 1'b1;
    end
  end

  assign rxd_ready = ready;
  assign post_ready = post_ready_q;
  assign ack_valid = 1'b0;
  assign ack_data = '0;
  assign cpl_tvalid = 1'b0;
  assign cpl_tdata = '0;
  assign cpl_tlast = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

endmodule
