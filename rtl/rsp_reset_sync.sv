// Reset synchronizer. The first flop clears at once, so a reset pulse of any
// length is caught, and the reset releases after two clock edges.
// SYNC_ASSERT = 1: only the first flop clears at once and the output flop
// takes the cleared first flop at the next edge, so the output falls at a
// clock edge too and every load of it sees a timed path. The output flop is
// then the first to sample the asynchronous fall, and its loads the second.
// SYNC_ASSERT = 0: both flops clear at once, so the output falls at once.
module rsp_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic test_off;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        stage1 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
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
