// Issue stage of the tracker bank. The queue head issues when the output FIFOs
// have room for its results, with a descriptor reserving one ACK and one report
// entry and a post reserving none. The head's row goes to the SRAM read ports and
// is compared with the rows of the three ops ahead, which gives the lanes their
// forwarding matches from registers. The row-valid register is set by a post at the
// end of its R cycle and read by each op in its own R cycle, when it holds exactly
// the posts issued ahead of that op.
module rsp_bank_issue #(
  parameter int ACK_DEPTH = 4,
  parameter int REPORT_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // queue head
  input  logic                     head_valid,
  input  logic [rsp_pkg::OP_W-1:0] head_data,
  output logic                     issue,

  // SRAM reads
  output logic [5:0]               read_row,
  output logic                     context_read,
  output logic [3:0]               lane_read,

  // R stage
  output logic                     r_valid,
  output logic [rsp_pkg::OP_W-1:0] r_data,
  output logic [3:0]               r_lane_select,
  output logic                     r_row_valid,
  output logic                     r_same_row_m,
  output logic                     r_same_row_w,
  output logic                     r_same_row_w2,

  // output entries given back
  input  logic                     ack_pop,
  input  logic                     report_pop,
  input  logic                     report_release
);

  import rsp_pkg::*;

  localparam int ACK_COUNT_W = $clog2(ACK_DEPTH + 1);
  localparam int REPORT_COUNT_W = $clog2(REPORT_DEPTH + 1);

  logic                      head_post;
  logic [5:0]                head_row;
  logic [1:0]                head_lane;
  logic                      room;
  logic                      take;
  logic [ACK_COUNT_W-1:0]    ack_free;
  logic [REPORT_COUNT_W-1:0] report_free;
  logic [63:0]               row_valid;
  logic [5:0]                r_row;
  logic [5:0]                m_row;
  logic [5:0]                w_row;
  logic                      r_clk;
  logic                      row_valid_load;
  logic                      row_valid_clk;

  assign head_post = head_data[OP_POST_BIT];
  assign head_row = head_data[OP_ROW_LO +: 6];
  assign head_lane = head_data[OP_PSN_LO + 6 +: 2];

  // issue
  assign room = head_post || (ack_free != '0 && report_free != '0);
  assign issue = head_valid && room;
  assign take = issue && !head_post;

  // free output entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_free <= ACK_COUNT_W'(ACK_DEPTH);
      report_free <= REPORT_COUNT_W'(REPORT_DEPTH);
    end else begin
      ack_free <= ack_free + ACK_COUNT_W'(ack_pop) - ACK_COUNT_W'(take);
      report_free <= report_free + REPORT_COUNT_W'(report_pop) + REPORT_COUNT_W'(report_release)
                     - REPORT_COUNT_W'(take);
    end
  end

  // SRAM reads, descriptors only
  assign read_row = head_row;
  assign context_read = take;

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    assign lane_read[lane] = take && head_lane == 2'(lane);
  end

  // R stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  rsp_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= head_data;
    r_same_row_m <= head_row == r_row;
    r_same_row_w <= head_row == m_row;
    r_same_row_w2 <= head_row == w_row;
    for (int lane = 0; lane < 4; lane++) begin
      r_lane_select[lane] <= !head_post && head_lane == 2'(lane);
    end
  end

  assign r_row = r_data[OP_ROW_LO +: 6];

  // Row-valid register. Its gate opens for a post in R and during reset,
  // which clears it.
  assign row_valid_load = (r_valid && r_data[OP_POST_BIT]) || !rst_n;

  rsp_clock_gate u_row_valid_gate (
    .clk         (clk),
    .enable      (row_valid_load),
    .test_enable (test_enable),
    .gated_clk   (row_valid_clk)
  );

  always_ff @(posedge row_valid_clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= row_valid | (64'd1 << r_row);
    end
  end

  assign r_row_valid = row_valid[r_row];

  // Rows of the ops ahead. A bubble keeps the row before it, which is harmless
  // because a bubble writes nothing.
  always_ff @(posedge clk) begin
    m_row <= r_row;
    w_row <= m_row;
  end

endmodule
