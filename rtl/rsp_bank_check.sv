// M stage of the tracker bank. From the registered lane words and context it
// decides whether a descriptor is stale, a duplicate, counted, or completes its
// message, and builds the context word the op leaves behind, which goes to the
// context write and to the forwarding of the next op. It also builds the ACK and
// the completion report for the output FIFOs, and gives back the report entry of
// a descriptor that does not complete.
module rsp_bank_check (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // R stage
  input  logic                       r_valid,
  input  logic [rsp_pkg::OP_W-1:0]   r_data,

  // M stage, from the lanes
  input  logic [3:0][63:0]           lane_word,
  input  logic [3:0]                 lane_hit,
  input  logic [63:0]                m_context,
  input  logic                       m_qualified,
  input  logic                       m_stale,
  input  logic                       m_done,
  output logic [63:0]                m_next,

  // results
  output logic                       ack_push,
  output logic [rsp_pkg::BACK_W-1:0] ack_data,
  output logic                       report_push,
  output logic [rsp_pkg::BCPR_W-1:0] report_data,
  output logic                       report_release
);

  import rsp_pkg::*;

  logic            m_valid;
  logic [OP_W-1:0] m_data;
  logic            post;
  logic            descriptor;
  logic [5:0]      row;
  logic [15:0]     generation;
  logic [7:0]      psn;
  logic [1:0]      lane;
  logic [63:0]     word;
  logic            hit;
  logic [63:0]     mask;
  logic [63:0]     window;
  logic            out_of_range;
  logic            duplicate;
  logic            count_enable;
  logic [8:0]      received;
  logic [8:0]      received_next;
  logic            completes;
  logic            m_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  rsp_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (test_enable),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_data <= r_data;
  end

  // op fields
  assign post = m_data[OP_POST_BIT];
  assign descriptor = m_valid && !post;
  assign row = m_data[OP_ROW_LO +: 6];
  assign generation = m_data[OP_GEN_LO +: 16];
  assign psn = m_data[OP_PSN_LO +: 8];
  assign lane = psn[7:6];

  // the op's lane
  assign word = lane_word[lane];
  assign hit = lane_hit[lane];
  assign mask = 64'd1 << psn[5:0];

  // Out-of-range descriptors do not exist in this revision. The next transport
  // revision sets this term, which then stops the count and marks the message
  // errored.
  assign out_of_range = 1'b0;

  // outcome
  assign duplicate = m_done || (m_qualified && hit);
  assign count_enable = m_qualified && !hit && !out_of_range;
  assign received = m_context[CTX_RECEIVED_LO +: 9];
  assign received_next = received + 9'd1;
  assign completes = descriptor && count_enable && received_next == m_context[CTX_EXPECTED_LO +: 9];

  // context left behind
  always_comb begin
    m_next = m_context;
    if (post) begin
      m_next[CTX_EXPECTED_LO +: 9] = m_data[OP_COUNT_LO +: 9];
      m_next[CTX_RECEIVED_LO +: 9] = '0;
      m_next[CTX_GEN_LO +: 16] = generation;
      m_next[CTX_CSN_LO +: 10] = m_data[OP_CSN_LO +: 10];
      m_next[CTX_STATE_LO +: 2] = STATE_OPEN;
      m_next[CTX_ERR_BIT] = 1'b0;
      m_next[CTX_CTAG_LO +: 16] = m_data[OP_CTAG_LO +: 16];
      m_next[CTX_SPARE_BIT] = 1'b0;
    end else begin
      if (count_enable) begin
        m_next[CTX_RECEIVED_LO +: 9] = received_next;
      end
      if (completes) begin
        m_next[CTX_STATE_LO +: 2] = STATE_DONE;
      end
      m_next[CTX_ERR_BIT] = m_context[CTX_ERR_BIT] || out_of_range;
    end
  end

  // The window keeps the op's bit only where the op wrote it, so a duplicate
  // on a done slot returns the stored word.
  always_comb begin
    if (m_stale) begin
      window = '0;
    end else if (m_qualified || hit) begin
      window = word;
    end else begin
      window = word & ~mask;
    end
  end

  // ACK
  assign ack_push = descriptor;

  always_comb begin
    ack_data = '0;
    ack_data[BACK_SACK_LO +: 64] = window;
    ack_data[BACK_ROW_LO +: 6] = row;
    ack_data[BACK_GEN_LO +: 16] = generation;
    ack_data[BACK_PSN_LO +: 8] = psn;
    ack_data[BACK_TAG_LO +: 24] = m_data[OP_TAG_LO +: 24];
    ack_data[BACK_ECN_LO +: 2] = m_data[OP_ECN_LO +: 2];
    ack_data[BACK_FLAGS_LO + FLAG_DUPLICATE] = duplicate;
    ack_data[BACK_FLAGS_LO + FLAG_COMPLETES] = completes;
    ack_data[BACK_FLAGS_LO + FLAG_STALE] = m_stale;
    ack_data[BACK_FLAGS_LO + FLAG_OUT_OF_RANGE] = out_of_range;
  end

  // completion report
  assign report_push = completes;
  assign report_release = descriptor && !completes;

  always_comb begin
    report_data = '0;
    report_data[BCPR_CSN_LO +: 10] = m_context[CTX_CSN_LO +: 10];
    report_data[BCPR_ROW_LO +: 6] = row;
    report_data[BCPR_GEN_LO +: 16] = generation;
    report_data[BCPR_COUNT_LO +: 9] = received_next;
    report_data[BCPR_ERR_BIT] = m_next[CTX_ERR_BIT];
    report_data[BCPR_CTAG_LO +: 16] = m_context[CTX_CTAG_LO +: 16];
  end

endmodule
