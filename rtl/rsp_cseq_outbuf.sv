// Release output buffer: the output register and three entries behind it.
// The release reads a record only while fewer than four are held or in flight.
module rsp_cseq_outbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [59:0] push_record,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [59:0] out_record
);

  logic [2:0][59:0] store;
  logic [1:0]       store_head;
  logic [1:0]       store_tail;
  logic [1:0]       store_count;
  logic             out_free;
  logic             store_empty;
  logic             take_store;
  logic             bypass;
  logic             store_push;
  logic [59:0]      store_out;

  assign out_free = !out_valid || out_ready;
  assign store_empty = store_count == 2'd0;
  assign take_store = out_free && !store_empty;
  assign bypass = out_free && store_empty && push;
  assign store_push = push && !bypass;

  always_comb begin
    case (store_head)
      2'd0: store_out = store[0];
      2'd1: store_out = store[1];
      default: store_out = store[2];
    endcase
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= !store_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (take_store) begin
      out_record <= store_out;
    end else if (bypass) begin
      out_record <= push_record;
    end
  end

  // entries behind it
  // The tail entry is always free when a record arrives, so we write it even
  // when the record goes straight to the output register.
  always_ff @(posedge clk) begin
    if (push) begin
      store[store_tail] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_head <= 2'd0;
      store_tail <= 2'd0;
      store_count <= 2'd0;
    end else begin
      if (take_store) begin
        store_head <= store_head == 2'd2 ? 2'd0 : store_head + 2'd1;
      end
      if (store_push) begin
        store_tail <= store_tail == 2'd2 ? 2'd0 : store_tail + 2'd1;
      end
      store_count <= store_count + 2'(store_push) - 2'(take_store);
    end
  end

endmodule
