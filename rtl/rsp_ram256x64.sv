// Single-port 256x64 record store
module rsp_ram256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // The macro does nothing on an edge without its chip enable, so we stop its
  // clock then. Its clock pins cost most of the partition's power.
  rsp_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram_256x64 u_mem (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
