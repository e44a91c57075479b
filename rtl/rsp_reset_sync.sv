// Reset synchronizer: asserts at once, releases after two clock edges
module rsp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic test_off;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign test_off = !scan_mode;

  // In test the reset comes straight from its pin. The bypass is a kit cell
  // so that synthesis cannot fold it into a consensus form, in which the raw
  // reset would still reach the logic with scan_mode held at 0.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(arst_n),
    .B1(test_off),
    .B2(stage2),
    .Y(rst_n)
  );

endmodule
