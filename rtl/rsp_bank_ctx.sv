// Context lane of the tracker bank, with the 64x64 SRAM of context words and its
// forwarding datapath. In R the read word is replaced by the newest in-flight
// context write to the same row, which comes from the op in M (its next word, still
// being built), in W (being written) or one edge later (written at our read edge).
// The write qualifier is derived here from the forwarded word and gates both the
// writes and the forwarding of every lane, and the context is written from W.
module rsp_bank_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // S stage
  input  logic        read_enable,
  input  logic [5:0]  read_row,

  // R stage
  input  logic        r_valid,
  input  logic        r_post,
  input  logic [5:0]  r_row,
  input  logic [15:0] r_generation,
  input  logic        r_row_valid,
  input  logic        r_same_row_m,
  input  logic        r_same_row_w,
  input  logic        r_same_row_w2,
  output logic        r_qualified,

  // M stage
  input  logic [63:0] m_next,
  output logic [63:0] m_context,
  output logic        m_qualified,
  output logic        m_stale,
  output logic        m_done
);

  import rsp_pkg::*;

  logic [63:0] read_data;
  logic [63:0] stored;
  logic        forward_m;
  logic        forward_w;
  logic        forward_w2;
  logic [1:0]  state;
  logic        known;
  logic        open;
  logic        done;
  logic        r_in_range;
  logic        m_write;
  logic [5:0]  m_row;
  logic        w_write;
  logic [5:0]  w_row;
  logic [63:0] w_context;
  logic        w2_write;
  logic [63:0] w2_context;
  logic        m_clk;
  logic        w_clk;
  logic        w2_clk;

  rsp_rf64x64 u_ram (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (read_enable),
    .read_addr    (read_row),
    .read_data    (read_data),
    .write_enable (w_write),
    .write_addr   (w_row),
    .write_data   (w_context)
  );

  // newest in-flight write of the row
  assign forward_m = r_same_row_m && m_write;
  assign forward_w = r_same_row_w && w_write;
  assign forward_w2 = r_same_row_w2 && w2_write;

  always_comb begin
    if (forward_m) begin
      stored = m_next;
    end else if (forward_w) begin
      stored = w_context;
    end else if (forward_w2) begin
      stored = w2_context;
    end else begin
      stored = read_data;
    end
  end

  // slot state seen by the op
  assign state = stored[CTX_STATE_LO +: 2];
  assign known = r_row_valid && stored[CTX_GEN_LO +: 16] == r_generation;
  assign open = known && state == STATE_OPEN;
  assign done = known && state == STATE_DONE;

  // PSN within the expected count, which always holds in this revision. The
  // out-of-range rule of the next transport revision replaces this term.
  assign r_in_range = 1'b1;

  // write qualifier of the bitmap lanes
  assign r_qualified = open && r_in_range;

  // M registers, loaded by every op
  rsp_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (test_enable),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_context <= stored;
    m_qualified <= r_qualified;
    m_stale <= !(open || done);
    m_done <= done;
    m_row <= r_row;
  end

  // Every op on an open slot writes its context, in range or not, so that an
  // out-of-range descriptor can still mark the message errored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_write <= 1'b0;
    end else begin
      m_write <= r_valid && (r_post || open);
    end
  end

  // W stage write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w2_write <= 1'b0;
    end else begin
      w_write <= m_write;
      w2_write <= w_write;
    end
  end

  // Write and last-write words, loaded only by an op that writes, since
  // nothing reads them while their valid is low
  rsp_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (m_write),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_row <= m_row;
    w_context <= m_next;
  end

  rsp_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w_write),
    .test_enable (test_enable),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_context <= w_context;
  end

endmodule
