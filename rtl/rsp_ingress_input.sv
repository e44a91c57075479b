// Input port stage with a pin register and a two-entry buffer.
// The pin register samples valid and data every cycle with no logic in front
// of it, and a beat counts only if ready was high at that edge. Beats the
// consumer cannot take move into the buffer. Ready is a register, and it stays
// high only while the buffer can hold every beat still in flight.
module rsp_ingress_input #(
  parameter int WIDTH = 8,
  parameter bit FLAGS = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  port_rst_n,
  input  logic                  pin_valid,
  output logic                  pin_ready,
  input  logic [WIDTH-1:0]      pin_data,
  input  logic                  ready_allow,
  output logic                  beat,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  head_take,
  output logic [2:0]            held_valid,
  output logic [2:0][WIDTH-1:0] held_data,
  input  logic [2:0]            flag_next,
  output logic [2:1]            held_flag
);

  logic             pin_valid_q;
  logic [WIDTH-1:0] pin_data_q;
  logic             ready_seen;
  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_next;
  logic             first_load;
  logic             first_clk;
  logic             second_clk;

  // pin register
  always_ff @(posedge clk) begin
    pin_valid_q <= pin_valid;
    pin_data_q <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= pin_ready;
    end
  end

  assign beat = pin_valid_q && ready_seen;

  // head is the oldest beat
  assign head_valid = first_valid || beat;
  assign head_data = first_valid ? first_data : pin_data_q;

  // buffer entries
  assign count = {1'b0, first_valid} + {1'b0, second_valid};
  assign count_next = count + {1'b0, beat} - {1'b0, head_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= count_next != 2'd0;
      second_valid <= count_next == 2'd2;
    end
  end

  // An empty first entry takes every beat, also one that leaves at once,
  // because its word is not read until first_valid is set.
  assign first_load = first_valid ? head_take : beat;

  rsp_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= second_valid ? second_data : pin_data_q;
  end

  // Loaded on every beat, because it is read only once second_valid is set.
  rsp_clock_gate u_second_gate (
    .clk(clk),
    .enable(beat),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= pin_data_q;
  end

  // Ready counts the beat that may already sit at the pin, so the buffer never
  // takes more than two.
  assign ready_next = ready_allow && ((count_next == 2'd0) || ((count_next == 2'd1) && !pin_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= ready_next;
    end
  end

  // stored beats for ordering checks
  assign held_valid = {second_valid, first_valid, beat};
  assign held_data = {second_data, first_data, pin_data_q};

  // A flag per buffered beat, which moves with its beat and which the owner
  // keeps current: flag_next gives each place's flag for the next cycle
  // (pin, first, second), as if its beat stayed there.
  if (FLAGS) begin : g_flags
    logic first_flag;
    logic second_flag;

    always_ff @(posedge clk) begin
      if (second_valid && head_take) begin
        first_flag <= flag_next[2];
      end else if (beat && (first_valid == head_take)) begin
        first_flag <= flag_next[0];
      end else begin
        first_flag <= flag_next[1];
      end
    end

    always_ff @(posedge clk) begin
      if (beat) begin
        second_flag <= flag_next[0];
      end else begin
        second_flag <= flag_next[2];
      end
    end

    assign held_flag = {second_flag, first_flag};
  end else begin : g_no_flags
    assign held_flag = '0;
  end

  // buffer limits
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(second_valid && beat && !head_take));
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(head_take && !head_valid));

endmodule
