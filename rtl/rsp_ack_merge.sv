// ACK merge: the four banks' ACKs onto the ack port, and the ACK counters'
// events for every beat the port takes.
module rsp_ack_merge
  import rsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [3:0]            bank_ack_valid,
  output logic [3:0]            bank_ack_ready,
  input  logic [3:0][BACK_W-1:0] bank_ack_data,
  output logic                  ack_valid,
  input  logic                  ack_ready,
  output logic [ACK_W-1:0]      ack_data,
  output logic                  event_ack,
  output logic                  event_duplicate,
  output logic                  event_stale,
  output logic                  event_out_of_range
);

  // Local copy of the core reset. It also gates ack_valid, so the port
  // shows no ACK from the edge after which the merge is in reset.
  logic local_rst_n;
  logic merged_valid;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic [BACK_W+1:0] merged_data;

  // verilator lint_off PINCONNECTEMPTY
  rsp_top_merge #(
    .IN_W(BACK_W),
    .ROW_LO(BACK_ROW_LO)
  ) u_merge (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_enable(test_enable),
    .port_rst_n(rst_n),
    .in_valid(bank_ack_valid),
    .in_ready(bank_ack_ready),
    .in_data(bank_ack_data),
    .out_valid(merged_valid),
    .out_ready(ack_ready),
    .out_data(merged_data),
    .pass_valid(),
    .pass_slot()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign ack_valid = merged_valid && local_rst_n;
  assign ack_data = {2'b00, merged_data};

  // counter events
  logic       fire;
  logic [3:0] flags;

  assign fire = ack_valid && ack_ready;
  assign flags = ack_data[ACK_FLAGS_LO +: 4];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      event_ack <= 1'b0;
      event_duplicate <= 1'b0;
      event_stale <= 1'b0;
      event_out_of_range <= 1'b0;
    end else begin
      event_ack <= fire;
      event_duplicate <= fire && flags[FLAG_DUPLICATE];
      event_stale <= fire && flags[FLAG_STALE];
      event_out_of_range <= fire && flags[FLAG_OUT_OF_RANGE];
    end
  end

endmodule
