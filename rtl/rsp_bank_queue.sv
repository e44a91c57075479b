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
  logic [OP_W-1:0]  entries [DEPTH];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] newest;
  logic [DEPTH-1:0] first_free;
  logic [OP_W-1:0]  above [DEPTH];
  logic             empty;
  logic             push;
  logic             pop;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pop && push && newest[entry]) begin
        entries[entry] <= in_data;
      end else if (pop) begin
        entries[entry] <= above[entry];
      end else if (push && first_free[entry]) begin
        entries[entry] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (push && !pop) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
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
