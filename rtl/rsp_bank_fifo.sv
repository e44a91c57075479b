// Output FIFO of the tracker bank. The first entry is the output register that
// drives the port, and the others form a ring behind it. A push goes straight to
// the output register when nothing waits in the ring, so an empty FIFO adds no
// cycle. Entries are reserved at issue, so a push always finds room.
module rsp_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             port_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int RING = DEPTH - 1;
  localparam int COUNT_W = $clog2(RING + 1);

  logic [RING-1:0][WIDTH-1:0] entries;
  logic [RING-1:0]    read_place;
  logic [RING-1:0]    write_place;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   ring_head;
  logic               ring_empty;
  logic               direct;
  logic               store;
  logic               refill;
  logic               out_load;
  logic               out_clk;
  logic [RING-1:0]    entry_clk;

  function automatic logic [RING-1:0] next_place(input logic [RING-1:0] place);
    return {place[RING-2:0], place[RING-1]};
  endfunction

  assign pop = out_valid && out_ready;
  assign ring_empty = count == '0;
  assign direct = push && ring_empty && (!out_valid || pop);
  assign store = push && !direct;
  assign refill = pop && !ring_empty;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (direct || refill) begin
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  // output data, whose gate takes out_ready from the pin through pop
  assign out_load = direct || refill;

  rsp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= direct ? push_data : ring_head;
  end

  // ring, with one-hot places
  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    rsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_place[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign entries[entry] = data;
  end

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING; entry++) begin
      ring_head = ring_head | (entries[entry] & {WIDTH{read_place[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_place <= RING'(1);
      write_place <= RING'(1);
      count <= '0;
    end else begin
      if (store) begin
        write_place <= next_place(write_place);
      end
      if (refill) begin
        read_place <= next_place(read_place);
      end
      count <= count + COUNT_W'(store) - COUNT_W'(refill);
    end
  end

  // The check also waits for the partition's reset pin, because the
  // registered reset holds no value yet at the first edge after power-up.
  a_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    !(store && !refill && count == COUNT_W'(RING)));

endmodule
