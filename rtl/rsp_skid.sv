// Two-entry skid buffer: ready comes from a register, and a beat sent while
// ready was still high lands in the second entry.
module rsp_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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

  assign in_fire = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  // main entry drives the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_fire || !out_valid) begin
      out_valid <= spare_valid || in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_fire || !out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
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

  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = !spare_valid;

endmodule
