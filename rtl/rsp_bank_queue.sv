// Input register and op queue of the tracker bank. The input register captures
// every op without a ready, because the top sends only against credits. While the
// queue is empty the input register is the head and an op issues in the cycle after
// capture, otherwise the op joins the queue. The queue shifts on every issue and
// keeps its head in entry 0, one mux away from the SRAM address pins.
module rsp_bank_queue #(
  parameter int DEPTH = rsp_pkg::BANK_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     port_rst_n,
  input  logic                     op_valid,
  input  logic [rsp_pkg::OP_W-1:0] op_data,
  input  logic                     issue,
  output logic                     head_valid,
  output logic [rsp_pkg::OP_W-1:0] head_data,
  output logic                     op_credit
);

  import rsp_pkg::*;

  logic             in_valid;
  logic [OP_W-1:0]  in_data;
  logic [DEPTH-1:0][OP_W-1:0] entries;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] newest;
  logic [DEPTH-1:0] first_free;
  logic [OP_W-1:0]  above [DEPTH];
  logic             empty;
  logic             push;
  logic             pop;
  logic             in_clk;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_clk;
  logic             filled_load;
  logic             filled_clk;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid;
    end
  end

  // The input data register loads only with a valid op. Its enable comes
  // straight from the op_valid pin, so the gate must sit beside the pin.
  rsp_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= op_data;
  end

  // head, with the empty queue bypassed
  assign empty = !filled[0];
  assign head_valid = in_valid || !empty;
  assign head_data = empty ? in_data : entries[0];

  assign push = in_valid && !(empty && issue);
  assign pop = issue && !empty;

  // Entries fill from 0 up. On a pop every entry takes the one above it, and a
  // push lands in the first free entry after that shift.
  assign newest = filled & ~(filled >> 1);
  assign first_free = ~filled & {filled[DEPTH-2:0], 1'b1};

  always_comb begin
    for (int entry = 0; entry < DEPTH - 1; entry++) begin
      above[entry] = entries[entry + 1];
    end
    above[DEPTH-1] = in_data;
  end

  // An entry is clocked only when it holds an op after the edge and that op
  // moves or arrives. A shift leaves the entries above the newest alone,
  // because their contents are not used while they are empty.
  always_comb begin
    if (pop && push) begin
      load = filled;
    end else if (pop) begin
      load = filled >> 1;
    end else if (push) begin
      load = first_free;
    end else begin
      load = '0;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    rsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [OP_W-1:0] op;

    // A pop alone never clocks the newest entry, so on a pop the newest
    // entry takes the push and every other entry the one above it.
    always_ff @(posedge entry_clk[entry]) begin
      if (pop && !newest[entry]) begin
        op <= above[entry];
      end else begin
        op <= in_data;
      end
    end

    assign entries[entry] = op;
  end

  // Fill marks. The gate opens for a change and during reset, which clears
  // them.
  assign filled_load = push != pop || !rst_n;

  rsp_clock_gate u_filled_gate (
    .clk         (clk),
    .enable      (filled_load),
    .test_enable (test_enable),
    .gated_clk   (filled_clk)
  );

  always_ff @(posedge filled_clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (push) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  // credit back to the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit <= 1'b0;
    end else begin
      op_credit <= issue;
    end
  end

  // The top holds one credit per entry, so a full queue never sees a push.
  // The check also waits for the partition's reset pin, because the
  // registered reset holds no value yet at the first edge after power-up.
  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    !(push && !pop && filled[DEPTH-1]));

endmodule
