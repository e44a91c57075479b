// One bitmap lane of the tracker bank, with its 64x64 SRAM and the forwarding
// datapath that is placed beside the macro's pins. In R the read word is replaced
// by the newest in-flight write to the same row, the packet's bit is set, and the
// word is registered in M, from where it is written back. The forwarding selects
// come from registers and only the last mux waits on read data. An op that writes
// nothing to this lane is never forwarded from.
module rsp_bank_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // S stage
  input  logic        read_enable,
  input  logic [5:0]  read_row,

  // R stage
  input  logic        r_valid,
  input  logic        r_post,
  input  logic        r_select,
  input  logic        r_qualified,
  input  logic [5:0]  r_row,
  input  logic [5:0]  r_bit,
  input  logic        r_same_row_m,
  input  logic        r_same_row_w,

  // M stage
  output logic [63:0] m_word,
  output logic        m_hit
);

  logic [63:0] read_data;
  logic [63:0] mask;
  logic [63:0] stored;
  logic        forward_m;
  logic        forward_w;
  logic        m_write;
  logic        m_post;
  logic [5:0]  m_row;
  logic [63:0] m_write_data;
  logic        w_write;
  logic [63:0] w_word;
  logic        m_load;
  logic        m_clk;
  logic        w_clk;

  rsp_rf64x64 u_ram (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (read_enable),
    .read_addr    (read_row),
    .read_data    (read_data),
    .write_enable (m_write),
    .write_addr   (m_row),
    .write_data   (m_write_data)
  );

  // newest in-flight write of the row
  assign forward_m = r_same_row_m && m_write;
  assign forward_w = r_same_row_w && w_write;

  // The op in W wrote this row at the edge that sampled our read, and the SRAM
  // returns no defined data then, so its word must come from w_word.
  always_comb begin
    if (forward_m) begin
      stored = m_write_data;
    end else if (forward_w) begin
      stored = w_word;
    end else begin
      stored = read_data;
    end
  end

  // set the packet's bit
  assign mask = r_select ? (64'd1 << r_bit) : '0;

  // M word, loaded only for an op of this lane. Other lanes' descriptors
  // leave it alone, because no write, forwarding or ACK reads it for them.
  assign m_load = r_valid && (r_post || r_select);

  rsp_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (m_load),
    .test_enable (test_enable),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_word <= stored | mask;
    m_hit <= |(stored & mask);
    m_row <= r_row;
    m_post <= r_post;
  end

  // M stage write, a zero word for a post
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_write <= 1'b0;
    end else begin
      m_write <= r_valid && (r_post || (r_select && r_qualified));
    end
  end

  assign m_write_data = m_post ? '0 : m_word;

  // word written at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
    end else begin
      w_write <= m_write;
    end
  end

  rsp_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (m_write),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_word <= m_write_data;
  end

endmodule
