// Release output buffer: the output register and three entries behind it.
// The release reads a record only while fewer than four are held or in flight.
module rsp_cseq_outbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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
  logic             out_load;
  logic             out_clk;
  logic [2:0]       store_load;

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

  // The gate's enable follows rel_ready, a port input, and sees its clock one
  // tree stage early. The data select does not wait for rel_ready.
  assign out_load = take_store || bypass;

  rsp_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_record <= store_empty ? push_record : store_out;
  end

  // entries behind it
  // The tail entry is always free when a record arrives, so we write it even
  // when the record goes straight to the output register. This keeps rel_ready
  // out of the entries' enables.
  for (genvar entry = 0; entry < 3; entry++) begin : g_store
    logic [59:0] record;
    logic        record_clk;

    assign store_load[entry] = push && store_tail == 2'(entry);

    rsp_clock_gate u_gate (
      .clk(clk),
      .enable(store_load[entry]),
      .test_enable(test_enable),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= push_record;
    end

    assign store[entry] = record;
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
