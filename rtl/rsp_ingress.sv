// Ingress: steers descriptors and message posts into one op stream per bank.
// A descriptor goes straight to its bank's op register when the bank has a
// credit. A post is checked against the open-slot vector and its count and
// takes a CSN. It goes straight to its bank's op register in the cycle of its
// check when the bank has a credit, holds no earlier post and receives no
// descriptor of another slot; otherwise it waits in its bank's post register
// for a cycle in which no descriptor goes to that bank, or for its sixteenth
// cycle of waiting. A post whose check finds the check stage empty is checked
// as it reaches the head of the post input, so a descriptor of its slot in the
// same cycle waits one cycle, the post's own op cycle.
module rsp_ingress
  import rsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  rxd_valid,
  output logic                  rxd_ready,
  input  logic [57:0]           rxd_data,

  input  logic                  post_valid,
  output logic                  post_ready,
  input  logic [48:0]           post_data,

  output logic [3:0]            op_valid,
  output logic [3:0][OP_W-1:0]  op_data,
  input  logic [3:0]            op_credit,

  input  logic                  slot_clear_valid,
  input  logic [7:0]            slot_clear_slot,
  input  logic                  csn_return,

  output logic [8:0]            open_slots,
  output logic [10:0]           outstanding_csns,
  output logic                  event_descriptor,
  output logic                  event_post_accept,
  output logic                  event_post_reject
);

  localparam int AGE_LIMIT = 16;
  localparam int CREDIT_W = $clog2(BANK_DEPTH + 1);

  function automatic logic count_ok(logic [8:0] count);
    return (count != 9'd0) && (!count[8] || (count[7:0] == 8'd0));
  endfunction

  // Local copy of the core reset. It also gates the two ready outputs, so
  // they show ready only at edges at which the ingress takes beats normally.
  logic local_rst_n;
  logic rxd_pin_ready;
  logic post_pin_ready;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // descriptor input
  logic                 desc_beat;
  logic                 desc_valid;
  logic [57:0]          desc_head;
  logic                 desc_take;

  // verilator lint_off PINCONNECTEMPTY
  rsp_ingress_input #(
    .WIDTH(58)
  ) u_rxd_input (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_enable(test_enable),
    .port_rst_n(rst_n),
    .pin_valid(rxd_valid),
    .pin_ready(rxd_pin_ready),
    .pin_data(rxd_data),
    .ready_allow(1'b1),
    .beat(desc_beat),
    .head_valid(desc_valid),
    .head_data(desc_head),
    .head_take(desc_take),
    .held_valid(),
    .held_data(),
    .flag_next(3'b000),
    .held_flag()
  );
  // verilator lint_on PINCONNECTEMPTY

  // post input
  logic                 post_beat;
  logic                 post_head_valid;
  logic [48:0]          post_head;
  logic                 post_take;
  logic                 post_allow;
  logic [2:0]           post_held_valid;
  logic [2:0][48:0]     post_held_data;
  logic [2:0]           post_open_next;
  logic [2:1]           post_open;

  rsp_ingress_input #(
    .WIDTH(49),
    .FLAGS(1'b1)
  ) u_post_input (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_enable(test_enable),
    .port_rst_n(rst_n),
    .pin_valid(post_valid),
    .pin_ready(post_pin_ready),
    .pin_data(post_data),
    .ready_allow(post_allow),
    .beat(post_beat),
    .head_valid(post_head_valid),
    .head_data(post_head),
    .head_take(post_take),
    .held_valid(post_held_valid),
    .held_data(post_held_data),
    .flag_next(post_open_next),
    .held_flag(post_open)
  );

  assign rxd_ready = rxd_pin_ready && local_rst_n;
  assign post_ready = post_pin_ready && local_rst_n;

  // registered inputs from the east side and from the banks
  logic       clear_valid;
  logic [7:0] clear_slot;
  logic       csn_returned;
  logic [3:0] credit_returned;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      clear_valid <= 1'b0;
      csn_returned <= 1'b0;
      credit_returned <= '0;
    end else begin
      clear_valid <= slot_clear_valid;
      csn_returned <= csn_return;
      credit_returned <= op_credit;
    end
  end

  logic clear_clk;

  rsp_clock_gate u_clear_gate (
    .clk(clk),
    .enable(slot_clear_valid),
    .test_enable(test_enable),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_slot <= slot_clear_slot;
  end

  // descriptor fields
  logic [7:0]      desc_slot;
  logic [1:0]      desc_bank;
  logic [OP_W-1:0] desc_op;

  assign desc_slot = desc_head[RXD_SLOT_LO +: 8];
  assign desc_bank = desc_slot[1:0];

  always_comb begin
    desc_op = '0;
    desc_op[OP_ROW_LO +: 6] = desc_slot[7:2];
    desc_op[OP_GEN_LO +: 16] = desc_head[RXD_GEN_LO +: 16];
    desc_op[OP_PSN_LO +: 8] = desc_head[RXD_PSN_LO +: 8];
    desc_op[OP_ECN_LO +: 2] = desc_head[RXD_ECN_LO +: 2];
    desc_op[OP_TAG_LO +: 24] = desc_head[RXD_TAG_LO +: 24];
  end

  // post check stage
  logic        check_valid;
  logic [7:0]  check_slot;
  logic [15:0] check_gen;
  logic [8:0]  check_count;
  logic [15:0] check_ctag;
  logic        check_open;
  logic        check_count_ok;
  logic        check_accept;
  logic [1:0]  check_bank;
  logic        check_move;
  logic        check_load;
  logic        check_clk;
  logic        post_set;
  logic        head_accept;
  logic [1:0]  head_bank;
  logic        head_sent;
  logic        post_accepted;

  logic [7:0]  head_slot;
  logic [8:0]  head_count;
  logic        head_open;
  logic        head_count_ok;

  logic [NUM_SLOTS-1:0] open_vector;
  logic                 set_valid;
  logic [7:0]           set_slot;

  assign head_slot = post_head[POST_SLOT_LO +: 8];
  assign head_count = post_head[POST_COUNT_LO +: 9];

  // The open bit is read one edge before the decision. An accepted post
  // reaches the vector one edge late, so the lookup forwards both that set and
  // the one of this cycle, and drops a clear of the same edge. Only the pin's
  // post is looked up. A buffered post has its slot's bit in a register.
  logic pin_open;

  assign pin_open = open_vector[post_held_data[0][POST_SLOT_LO +: 8]];

  assign head_open = ((post_held_valid[1] ? post_open[1] : pin_open) && !(clear_valid && (clear_slot == head_slot)))
                   || (set_valid && (set_slot == head_slot))
                   || (post_set && (check_slot == head_slot));
  assign head_count_ok = count_ok(head_count);

  assign check_accept = !check_open && check_count_ok;
  assign check_bank = check_slot[1:0];
  assign check_load = !check_valid || check_move;
  assign post_take = post_head_valid && check_load;
  assign post_set = check_move && check_accept;

  // With the check stage empty, the head post is checked where it stands and
  // goes straight to its bank when it can (head_go), without entering the
  // stage. Otherwise it enters the stage, which its words load either way.
  assign head_accept = post_head_valid && !check_valid && !head_open && head_count_ok;
  assign head_bank = head_slot[1:0];
  assign post_accepted = post_set || head_sent;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      check_valid <= 1'b0;
    end else if (check_load) begin
      check_valid <= post_head_valid && !head_sent;
    end
  end

  // The check words load only with a new post. Their value while
  // check_valid is low is never used.
  rsp_clock_gate u_check_gate (
    .clk(clk),
    .enable(post_take),
    .test_enable(test_enable),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_slot <= head_slot;
    check_gen <= post_head[POST_GEN_LO +: 16];
    check_count <= head_count;
    check_ctag <= post_head[POST_CTAG_LO +: 16];
    check_open <= head_open;
    check_count_ok <= head_count_ok;
  end

  // CSN allocation
  logic [9:0]  next_csn;
  logic [10:0] reserved;
  logic [10:0] reserved_next;
  logic        reserved_low;
  logic        reserved_at_limit;
  logic        reserved_near_limit;
  logic        reserved_full;
  logic        csn_clk;

  rsp_clock_gate u_csn_gate (
    .clk(clk),
    .enable(post_accepted || !local_rst_n),
    .test_enable(test_enable),
    .gated_clk(csn_clk)
  );

  always_ff @(posedge csn_clk) begin
    if (!local_rst_n) begin
      next_csn <= '0;
    end else begin
      next_csn <= next_csn + 10'd1;
    end
  end

  // accepted posts, one edge late
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= post_accepted;
    end
  end

  // The set slot shares the CSN gate. It also loads during reset, which is
  // harmless because it is read only with set_valid. A post checked at the
  // head is accepted only while the check stage is empty.
  always_ff @(posedge csn_clk) begin
    set_slot <= check_valid ? check_slot : head_slot;
  end

  logic outstanding_clk;

  rsp_clock_gate u_outstanding_gate (
    .clk(clk),
    .enable((set_valid != csn_returned) || !local_rst_n),
    .test_enable(test_enable),
    .gated_clk(outstanding_clk)
  );

  always_ff @(posedge outstanding_clk) begin
    if (!local_rst_n) begin
      outstanding_csns <= '0;
    end else begin
      outstanding_csns <= set_valid ? outstanding_csns + 11'd1 : outstanding_csns - 11'd1;
    end
  end

  // Every post holds a ring credit from its handshake until it is rejected or
  // its completion is delivered, so a checked post never waits for a CSN. A
  // rejected post gives its credit back one edge late, from the event
  // register, which keeps the check decision out of this sum.
  logic post_rejected;

  assign post_rejected = check_move && !check_accept;
  assign reserved_next = reserved + {10'd0, post_beat} - {10'd0, csn_returned} - {10'd0, event_post_reject};

  // Ready allows for a beat that may sit at the pin, and it leaves out the
  // credit that a rejected post gives back this cycle. The bound is taken from
  // compares of the register, so no adder lies on the ready path.
  assign reserved_low = reserved < 11'(RING_ENTRIES - 2);
  assign reserved_near_limit = reserved == 11'(RING_ENTRIES - 2);
  assign reserved_at_limit = reserved == 11'(RING_ENTRIES - 1);
  assign reserved_full = reserved == 11'(RING_ENTRIES);

  always_comb begin
    case ({post_beat, csn_returned})
      2'b10: post_allow = reserved_low || (reserved_near_limit && !post_pin_ready);
      2'b01: post_allow = !reserved_full || !post_pin_ready;
      default: post_allow = reserved_low || reserved_near_limit || (reserved_at_limit && !post_pin_ready);
    endcase
  end

  // ring credit count, clocked only when a term of its sum is set
  logic reserved_clk;

  rsp_clock_gate u_reserved_gate (
    .clk(clk),
    .enable(post_beat || csn_returned || event_post_reject || !local_rst_n),
    .test_enable(test_enable),
    .gated_clk(reserved_clk)
  );

  always_ff @(posedge reserved_clk) begin
    if (!local_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // open slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (!local_rst_n) begin
        open_vector[s] <= 1'b0;
      end else if (set_valid && (set_slot == 8'(s))) begin
        open_vector[s] <= 1'b1;
      end else if (clear_valid && (clear_slot == 8'(s))) begin
        open_vector[s] <= 1'b0;
      end
    end
  end

  logic open_count_clk;

  rsp_clock_gate u_open_count_gate (
    .clk(clk),
    .enable((set_valid != clear_valid) || !local_rst_n),
    .test_enable(test_enable),
    .gated_clk(open_count_clk)
  );

  always_ff @(posedge open_count_clk) begin
    if (!local_rst_n) begin
      open_slots <= '0;
    end else begin
      open_slots <= set_valid ? open_slots + 9'd1 : open_slots - 9'd1;
    end
  end

  // post as a bank op, from the check stage and from the head
  logic [OP_W-1:0] post_op;
  logic [OP_W-1:0] head_op;
  logic [OP_W-1:0] direct_op;

  always_comb begin
    post_op = '0;
    post_op[OP_POST_BIT] = 1'b1;
    post_op[OP_ROW_LO +: 6] = check_slot[7:2];
    post_op[OP_GEN_LO +: 16] = check_gen;
    post_op[OP_COUNT_LO +: 9] = check_count;
    post_op[OP_CTAG_LO +: 16] = check_ctag;
    post_op[OP_CSN_LO +: 10] = next_csn;
  end

  always_comb begin
    head_op = '0;
    head_op[OP_POST_BIT] = 1'b1;
    head_op[OP_ROW_LO +: 6] = head_slot[7:2];
    head_op[OP_GEN_LO +: 16] = post_head[POST_GEN_LO +: 16];
    head_op[OP_COUNT_LO +: 9] = head_count;
    head_op[OP_CTAG_LO +: 16] = post_head[POST_CTAG_LO +: 16];
    head_op[OP_CSN_LO +: 10] = next_csn;
  end

  // A post that goes straight to its bank comes from the check stage when it
  // holds one, else from the head.
  assign direct_op = check_valid ? post_op : head_op;

  // bank credits
  logic [3:0][CREDIT_W-1:0] credit;
  logic [3:0]               credit_ok;
  logic [3:0]               send;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    assign credit_ok[b] = credit[b] != '0;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        credit[b] <= CREDIT_W'(BANK_DEPTH);
      end else if (send[b] != credit_returned[b]) begin
        credit[b] <= send[b] ? credit[b] - 1'b1 : credit[b] + 1'b1;
      end
    end
  end

  // parked posts, one per bank
  logic [3:0]           park_valid;
  logic [3:0][OP_W-1:0] park_op;
  logic [3:0][3:0]      park_age;
  logic [3:0]           park_old;
  logic [3:0]           park_room;
  logic [3:0]           park_load;
  logic [3:0]           park_clk;
  logic [3:0]           park_go;
  logic [3:0]           desc_wants;
  logic [3:0]           desc_to;
  logic [3:0]           check_go;
  logic [3:0]           head_go;
  logic                 check_match;
  logic                 desc_block;

  // An accepted post goes straight to its bank's op register when the bank
  // holds no parked post, has a credit and receives no descriptor. A
  // descriptor of the bank counts as received unless the post holds it back:
  // for the check stage's post this is its own slot compare, which keeps the
  // long descriptor decision off the post register's enable, and for the
  // head's post the descriptor's block. Otherwise a post moves into its
  // bank's register, but only when that register is empty or sure to leave.
  // Checking for any descriptor of the bank, blocked or not, keeps the long
  // descriptor decision off this path too.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_park
    assign desc_wants[b] = desc_valid && (desc_bank == 2'(b));
    assign check_go[b] = check_valid && check_accept && (check_bank == 2'(b)) && !park_valid[b] && credit_ok[b]
                      && (!desc_wants[b] || check_match);
    assign head_go[b] = head_accept && (head_bank == 2'(b)) && !park_valid[b] && credit_ok[b]
                     && (!desc_wants[b] || desc_block);
    assign park_room[b] = !park_valid[b] || (credit_ok[b] && !desc_wants[b]);
    assign park_load[b] = check_valid && check_accept && (check_bank == 2'(b)) && park_room[b] && !check_go[b];
    assign park_go[b] = park_valid[b] && credit_ok[b] && !desc_to[b];

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        park_valid[b] <= 1'b0;
      end else begin
        park_valid[b] <= park_load[b] || (park_valid[b] && !park_go[b]);
      end
    end

    // This is post_set for this bank, written out so that the enable does
    // not go through the bank select of park_room.
    rsp_clock_gate u_park_gate (
      .clk(clk),
      .enable(park_load[b]),
      .test_enable(test_enable),
      .gated_clk(park_clk[b])
    );

    logic [OP_W-1:0] parked_op;

    always_ff @(posedge park_clk[b]) begin
      parked_op <= post_op;
    end

    assign park_op[b] = parked_op;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        park_age[b] <= '0;
        park_old[b] <= 1'b0;
      end else if (park_load[b]) begin
        park_age[b] <= '0;
        park_old[b] <= 1'b0;
      end else if (park_valid[b] && !park_go[b]) begin
        park_age[b] <= park_age[b] + 4'd1;
        park_old[b] <= park_old[b] || (park_age[b] == 4'(AGE_LIMIT - 1));
      end
    end

    assert property (@(posedge clk) disable iff (!local_rst_n || !rst_n) !(park_load[b] && park_valid[b] && !park_go[b]));
  end

  assign check_move = check_valid && (!check_accept || park_room[check_bank]);
  assign head_sent = |head_go;

  // A descriptor waits while a post of its slot that can be accepted is still
  // in the ingress, so a descriptor taken in the same cycle as its post or
  // later always follows it. Posts that the check will reject block nothing,
  // so a stream of them to an open slot cannot stall the descriptors. The
  // open bits of the input entries lag a clear by two edges.
  logic [3:0] park_match;
  logic [2:0] input_match;
  logic [2:0] input_live;

  // The open bits come from registers, because a lookup of the open-slot
  // vector in front of the descriptor decision was the top's longest path.
  // Each register follows the vector's own update for its post's slot. The
  // post at the pin has a bit only if the previous post had the same slot,
  // as in a stream of posts to one slot, and otherwise counts as acceptable.
  logic [7:0] last_post_slot;
  logic       last_post_open;
  logic       last_post_closing;
  logic       pin_open_known;
  logic [2:0] input_open;
  logic [2:0] input_closing;

  assign input_open = {post_open, pin_open};

  for (genvar i = 0; i < 3; i++) begin : g_open_next
    assign post_open_next[i] = (set_valid && (set_slot == post_held_data[i][POST_SLOT_LO +: 8]))
                            || (input_open[i] && !input_closing[i]);
  end

  assign last_post_closing = clear_valid && (clear_slot == last_post_slot);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      last_post_open <= 1'b0;
    end else if (post_beat) begin
      last_post_open <= post_open_next[0];
    end else begin
      last_post_open <= (set_valid && (set_slot == last_post_slot)) || (last_post_open && !last_post_closing);
    end
  end

  logic last_post_clk;

  rsp_clock_gate u_last_post_gate (
    .clk(clk),
    .enable(post_beat),
    .test_enable(test_enable),
    .gated_clk(last_post_clk)
  );

  always_ff @(posedge last_post_clk) begin
    last_post_slot <= post_held_data[0][POST_SLOT_LO +: 8];
  end

  assign pin_open_known = last_post_slot == post_held_data[0][POST_SLOT_LO +: 8];

  // A clear of this edge already counts in the check's lookup, so it must
  // count here too, or a post of a slot that is just closing looks dead and
  // its descriptor overtakes it.
  for (genvar i = 0; i < 3; i++) begin : g_closing
    assign input_closing[i] = clear_valid && (clear_slot == post_held_data[i][POST_SLOT_LO +: 8]);
  end

  assign input_live[0] = count_ok(post_held_data[0][POST_COUNT_LO +: 9])
                      && (!pin_open_known || !last_post_open || input_closing[0]);
  assign input_live[1] = count_ok(post_held_data[1][POST_COUNT_LO +: 9]) && (!post_open[1] || input_closing[1]);
  assign input_live[2] = count_ok(post_held_data[2][POST_COUNT_LO +: 9]) && (!post_open[2] || input_closing[2]);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_match
    assign park_match[b] = park_valid[b] && (desc_bank == 2'(b))
                        && (park_old[b] || (park_op[b][OP_ROW_LO +: 6] == desc_slot[7:2]));
  end

  for (genvar i = 0; i < 3; i++) begin : g_input_match
    assign input_match[i] = post_held_valid[i] && input_live[i]
                         && (post_held_data[i][POST_SLOT_LO +: 8] == desc_slot);
  end

  assign check_match = check_valid && check_accept && (check_slot == desc_slot);
  assign desc_block = (|park_match) || (|input_match) || check_match;

  assign desc_take = desc_valid && credit_ok[desc_bank] && !desc_block;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_desc_to
    assign desc_to[b] = desc_take && (desc_bank == 2'(b));
  end

  // op registers
  logic [3:0] op_clk;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_op
    assign send[b] = desc_to[b] || park_go[b] || check_go[b] || head_go[b];

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        op_valid[b] <= 1'b0;
      end else begin
        op_valid[b] <= send[b];
      end
    end

    rsp_clock_gate u_op_gate (
      .clk(clk),
      .enable(send[b]),
      .test_enable(test_enable),
      .gated_clk(op_clk[b])
    );

    logic [OP_W-1:0] op_word;

    always_ff @(posedge op_clk[b]) begin
      op_word <= desc_to[b] ? desc_op : (park_valid[b] ? park_op[b] : direct_op);
    end

    assign op_data[b] = op_word;
  end

  // events
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      event_descriptor <= 1'b0;
      event_post_accept <= 1'b0;
      event_post_reject <= 1'b0;
    end else begin
      event_descriptor <= desc_beat;
      event_post_accept <= post_accepted;
      event_post_reject <= post_rejected;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!local_rst_n || !rst_n) reserved <= 11'(RING_ENTRIES));
  assert property (@(posedge clk) disable iff (!local_rst_n || !rst_n) outstanding_csns <= 11'(RING_ENTRIES));

endmodule
