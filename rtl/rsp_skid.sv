// Two-entry skid buffer: ready comes from a register, and a beat sent while
// ready was still high lands in the second entry.
module rsp_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_fire;
  logic             out_load;
  logic             out_clk;
  logic             spare_load;
  logic             spare_clk;

  assign in_fire = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  // The data registers load only for a new beat, so an idle buffer is not
  // clocked. Their value while the entry is empty is never used. They also
  // load during reset, so that they leave it with a known value.
  assign out_load = ((out_fire || !out_valid) && (spare_valid || in_fire)) || !rst_n;
  assign spare_load = in_fire || !rst_n;

  // main entry drives the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_fire || !out_valid) begin
      out_valid <= spare_valid || in_fire;
    end
  end

  rsp_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  // spare entry catches a beat when the output stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= out_valid && !out_ready;
    end else begin
      spare_valid <= in_fire && out_valid && !out_ready;
    end
  end

  rsp_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign in_ready = !spare_valid;

endmodule
