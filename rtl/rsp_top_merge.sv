// Four-bank merge: a skid buffer per bank, a round-robin choice and an output
// skid buffer. Each beat gets its bank number back between the row field and
// the bits below it, so the row becomes the slot (slot = {row, bank}). The
// choice is made only while the output buffer has room, and the bank after
// the last winner has the first claim.
module rsp_top_merge #(
  parameter int IN_W = 16,
  parameter int ROW_LO = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 port_rst_n,
  input  logic [3:0]           in_valid,
  output logic [3:0]           in_ready,
  input  logic [3:0][IN_W-1:0] in_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [IN_W+1:0]      out_data,
  output logic                 pass_valid,
  output logic [7:0]           pass_slot
);

  // bank skid buffers
  logic [3:0]           bank_valid;
  logic [3:0]           bank_ready;
  logic [3:0][IN_W-1:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rsp_skid #(
      .WIDTH(IN_W)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_valid(in_valid[b]),
      .in_ready(in_ready[b]),
      .in_data(in_data[b]),
      .out_valid(bank_valid[b]),
      .out_ready(bank_ready[b]),
      .out_data(bank_data[b])
    );
  end

  // round robin
  logic [1:0]      last;
  logic [3:0]      grant;
  logic            room;
  logic [IN_W+1:0] pass_data;

  always_comb begin
    logic [1:0] first;
    grant = '0;
    for (int k = 3; k >= 0; k--) begin
      first = last + 2'(k + 1);
      if (bank_valid[first]) begin
        grant = '0;
        grant[first] = room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (grant[b]) begin
          last <= 2'(b);
        end
      end
    end
  end

  assign bank_ready = grant;

  // merged beat with its slot restored
  always_comb begin
    pass_data = '0;
    for (int b = 0; b < 4; b++) begin
      pass_data = pass_data
                | ({bank_data[b][IN_W-1:ROW_LO], 2'(b), bank_data[b][ROW_LO-1:0]} & {(IN_W + 2){grant[b]}});
    end
  end

  assign pass_valid = |grant;
  assign pass_slot = pass_data[ROW_LO +: 8];

  // output skid buffer
  rsp_skid #(
    .WIDTH(IN_W + 2)
  ) u_out_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(pass_valid),
    .in_ready(room),
    .in_data(pass_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) $onehot0(grant));

endmodule
