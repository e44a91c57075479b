// Report merge: the four banks' completion reports into one stream to the
// sequencer. Each report that wins the merge frees its slot in the ingress.
module rsp_cpr_merge
  import rsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [3:0]             bank_cpr_valid,
  output logic [3:0]             bank_cpr_ready,
  input  logic [3:0][BCPR_W-1:0] bank_cpr_data,
  output logic                   cpr_valid,
  input  logic                   cpr_ready,
  output logic [CPR_W-1:0]       cpr_data,
  output logic                   slot_clear_valid,
  output logic [7:0]             slot_clear_slot
);

  // local copy of the core reset
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic       pass_valid;
  logic [7:0] pass_slot;

  rsp_top_merge #(
    .IN_W(BCPR_W),
    .ROW_LO(BCPR_ROW_LO)
  ) u_merge (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_enable(test_enable),
    .port_rst_n(rst_n),
    .in_valid(bank_cpr_valid),
    .in_ready(bank_cpr_ready),
    .in_data(bank_cpr_data),
    .out_valid(cpr_valid),
    .out_ready(cpr_ready),
    .out_data(cpr_data),
    .pass_valid(pass_valid),
    .pass_slot(pass_slot)
  );

  // slot clear
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slot_clear_valid <= 1'b0;
    end else begin
      slot_clear_valid <= pass_valid;
    end
  end

  logic clear_clk;

  rsp_clock_gate u_clear_gate (
    .clk(clk),
    .enable(pass_valid),
    .test_enable(test_enable),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    slot_clear_slot <= pass_slot;
  end

endmodule
