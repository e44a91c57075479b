// One record SRAM of the ring with its write holding register. A release read
// always gets the SRAM, and a report is written at once when the SRAM is free
// or else waits in the holding register for the next cycle without a read.
// The flag set request is registered at the edge that writes the record.
module rsp_cseq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,
  input  logic        head_here,
  input  logic [59:0] head_record,
  output logic        head_accept,
  output logic        set_valid,
  output logic [7:0]  set_row
);

  import rsp_pkg::*;

  logic        hold_valid;
  logic [59:0] hold_record;
  logic [7:0]  hold_row;
  logic [7:0]  head_row;
  logic        write_from_hold;
  logic        write_direct;
  logic        load_hold;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [59:0] write_record;
  logic [7:0]  write_row;
  logic        hold_clk;
  logic        set_clk;

  assign hold_row = hold_record[REC_CSN_LO+2 +: 8];
  assign head_row = head_record[REC_CSN_LO+2 +: 8];

  // arbitration
  assign write_from_hold = hold_valid && !read_enable;
  assign write_direct = head_here && !hold_valid && !read_enable;
  assign head_accept = head_here && !(hold_valid && read_enable);
  assign load_hold = head_here && (read_enable ? !hold_valid : hold_valid);

  // holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= load_hold || (hold_valid && read_enable);
    end
  end

  rsp_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load_hold),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_record <= head_record;
  end

  // SRAM port
  assign write_record = hold_valid ? hold_record : head_record;
  assign write_row = hold_valid ? hold_row : head_row;
  assign ram_write = write_from_hold || write_direct;
  assign ram_enable = read_enable || hold_valid || head_here;
  assign ram_addr = read_enable ? read_row : write_row;

  rsp_ram256x64 u_ram (
    .clk          (clk),
    .test_enable  (test_enable),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .write_data   ({4'b0000, write_record}),
    .read_data    (read_data)
  );

  // flag set request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= ram_write;
    end
  end

  rsp_clock_gate u_set_gate (
    .clk(clk),
    .enable(ram_write),
    .test_enable(test_enable),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_row <= write_row;
  end

endmodule
