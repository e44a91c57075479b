// Register block: AHB-Lite slave in fab_clk, registers and counters in core_clk
module rsp_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_arst_n,
  input  logic        test_enable,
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
  input  logic [7:0]  event_pulse,
  input  logic [8:0]  open_slots,
  input  logic [10:0] outstanding_csns
);

  logic        req;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  rsp_regs_fabric u_fabric (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .test_enable   (test_enable),
    .core_arst_n   (core_arst_n),
    .scan_mode     (scan_mode),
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
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  rsp_regs_core u_core (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_enable      (test_enable),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .event_pulse      (event_pulse),
    .open_slots       (open_slots),
    .outstanding_csns (outstanding_csns)
  );

endmodule
