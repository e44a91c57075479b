// Tracker bank partition, which keeps the received bitmaps and context words of
// 64 messages and answers every descriptor with an ACK. Ops pass the input register
// and the queue, issue (S), read the SRAMs (R), are checked and write the bitmap
// (M), and write the context and push their ACK and report (W), one op per cycle
// with no stall after issue. Each lane forwards in-flight writes of the same row,
// which lets every packet of one message hit the same row back to back.
module rsp_bank #(
  parameter int DEPTH = rsp_pkg::BANK_DEPTH
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,
  input  logic                       op_valid,
  input  logic [rsp_pkg::OP_W-1:0]   op_data,
  output logic                       op_credit,
  output logic                       ack_valid,
  input  logic                       ack_ready,
  output logic [rsp_pkg::BACK_W-1:0] ack_data,
  output logic                       cpr_valid,
  input  logic                       cpr_ready,
  output logic [rsp_pkg::BCPR_W-1:0] cpr_data
);

  import rsp_pkg::*;

  // An output entry is held from issue to the edge that pops it, three edges later
  // at the earliest, which takes four entries for one issue per cycle. A report
  // entry of a descriptor that does not complete comes back one edge sooner.
  localparam int ACK_DEPTH = 4;
  localparam int REPORT_DEPTH = 4;

  logic               rst_n;
  logic               head_valid;
  logic [OP_W-1:0]    head_data;
  logic               issue;
  logic [5:0]         read_row;
  logic               context_read;
  logic [3:0]         lane_read;
  logic               r_valid;
  logic [OP_W-1:0]    r_data;
  logic [3:0]         r_lane_select;
  logic               r_row_valid;
  logic               r_same_row_m;
  logic               r_same_row_w;
  logic               r_same_row_w2;
  logic               r_qualified;
  logic               r_post;
  logic [5:0]         r_row;
  logic [5:0]         r_bit;
  logic [3:0][63:0]   m_word;
  logic [3:0]         m_hit;
  logic [63:0]        m_context;
  logic               m_qualified;
  logic               m_stale;
  logic               m_done;
  logic [63:0]        m_next;
  logic               ack_push;
  logic [BACK_W-1:0]  ack_push_data;
  logic               report_push;
  logic [BCPR_W-1:0]  report_push_data;
  logic               report_release;
  logic               ack_pop;
  logic               report_pop;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // reset, registered at the partition input
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input register and queue
  rsp_bank_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .port_rst_n  (core_rst_n),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .issue       (issue),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .op_credit   (op_credit)
  );

  // S stage
  rsp_bank_issue #(
    .ACK_DEPTH    (ACK_DEPTH),
    .REPORT_DEPTH (REPORT_DEPTH)
  ) u_issue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .issue          (issue),
    .read_row       (read_row),
    .context_read   (context_read),
    .lane_read      (lane_read),
    .r_valid        (r_valid),
    .r_data         (r_data),
    .r_lane_select  (r_lane_select),
    .r_row_valid    (r_row_valid),
    .r_same_row_m   (r_same_row_m),
    .r_same_row_w   (r_same_row_w),
    .r_same_row_w2  (r_same_row_w2),
    .ack_pop        (ack_pop),
    .report_pop     (report_pop),
    .report_release (report_release)
  );

  assign r_post = r_data[OP_POST_BIT];
  assign r_row = r_data[OP_ROW_LO +: 6];
  assign r_bit = r_data[OP_PSN_LO +: 6];

  // context lane
  rsp_bank_ctx u_ctx (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (context_read),
    .read_row      (read_row),
    .r_valid       (r_valid),
    .r_post        (r_post),
    .r_row         (r_row),
    .r_generation  (r_data[OP_GEN_LO +: 16]),
    .r_row_valid   (r_row_valid),
    .r_same_row_m  (r_same_row_m),
    .r_same_row_w  (r_same_row_w),
    .r_same_row_w2 (r_same_row_w2),
    .r_qualified   (r_qualified),
    .m_next        (m_next),
    .m_context     (m_context),
    .m_qualified   (m_qualified),
    .m_stale       (m_stale),
    .m_done        (m_done)
  );

  // bitmap lanes
  rsp_bank_lane u_lane0 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (lane_read[0]),
    .read_row     (read_row),
    .r_valid      (r_valid),
    .r_post       (r_post),
    .r_select     (r_lane_select[0]),
    .r_qualified  (r_qualified),
    .r_row        (r_row),
    .r_bit        (r_bit),
    .r_same_row_m (r_same_row_m),
    .r_same_row_w (r_same_row_w),
    .m_word       (m_word[0]),
    .m_hit        (m_hit[0])
  );

  rsp_bank_lane u_lane1 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (lane_read[1]),
    .read_row     (read_row),
    .r_valid      (r_valid),
    .r_post       (r_post),
    .r_select     (r_lane_select[1]),
    .r_qualified  (r_qualified),
    .r_row        (r_row),
    .r_bit        (r_bit),
    .r_same_row_m (r_same_row_m),
    .r_same_row_w (r_same_row_w),
    .m_word       (m_word[1]),
    .m_hit        (m_hit[1])
  );

  rsp_bank_lane u_lane2 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (lane_read[2]),
    .read_row     (read_row),
    .r_valid      (r_valid),
    .r_post       (r_post),
    .r_select     (r_lane_select[2]),
    .r_qualified  (r_qualified),
    .r_row        (r_row),
    .r_bit        (r_bit),
    .r_same_row_m (r_same_row_m),
    .r_same_row_w (r_same_row_w),
    .m_word       (m_word[2]),
    .m_hit        (m_hit[2])
  );

  rsp_bank_lane u_lane3 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (lane_read[3]),
    .read_row     (read_row),
    .r_valid      (r_valid),
    .r_post       (r_post),
    .r_select     (r_lane_select[3]),
    .r_qualified  (r_qualified),
    .r_row        (r_row),
    .r_bit        (r_bit),
    .r_same_row_m (r_same_row_m),
    .r_same_row_w (r_same_row_w),
    .m_word       (m_word[3]),
    .m_hit        (m_hit[3])
  );

  // M stage
  rsp_bank_check u_check (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .r_valid        (r_valid),
    .r_data         (r_data),
    .lane_word      (m_word),
    .lane_hit       (m_hit),
    .m_context      (m_context),
    .m_qualified    (m_qualified),
    .m_stale        (m_stale),
    .m_done         (m_done),
    .m_next         (m_next),
    .ack_push       (ack_push),
    .ack_data       (ack_push_data),
    .report_push    (report_push),
    .report_data    (report_push_data),
    .report_release (report_release)
  );

  // W stage: output FIFOs
  rsp_bank_fifo #(
    .WIDTH (BACK_W),
    .DEPTH (ACK_DEPTH)
  ) u_ack_fifo (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .port_rst_n  (core_rst_n),
    .push        (ack_push),
    .push_data   (ack_push_data),
    .pop         (ack_pop),
    .out_valid   (ack_valid),
    .out_ready   (ack_ready),
    .out_data    (ack_data)
  );

  rsp_bank_fifo #(
    .WIDTH (BCPR_W),
    .DEPTH (REPORT_DEPTH)
  ) u_report_fifo (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .port_rst_n  (core_rst_n),
    .push        (report_push),
    .push_data   (report_push_data),
    .pop         (report_pop),
    .out_valid   (cpr_valid),
    .out_ready   (cpr_ready),
    .out_data    (cpr_data)
  );

endmodule
