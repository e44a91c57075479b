// Shift of a random pattern through every scan chain of one level's netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int EXTRA = 128;
  localparam real HALF_PERIOD = 2.5;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes SI,
  // so what they carry never reaches a chain.
`ifdef TOP
  rsp_top dut (
    .core_clk   (clock),
    .fab_clk    (clock),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `DUT dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(HALF_PERIOD) clock = ~clock;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int known_at [CHAINS];
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  initial begin
    int longest;
    int edges;
    int failed;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $display("SCAN SHIFT FAIL: no length or polarity for chain %0d", chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h1234_5677 + 32'(chain) * 32'h9e37_79b9;
      known_at[chain] = -1;
      sent[chain].push_back(next_bit(chain));
      scan_in[chain] = sent[chain][0];
    end

    // Each falling edge sees the chains after the rising edges so far, then
    // the next bit goes in. After E edges scan_out holds the bit sent E -
    // length edges before, inverted once per QN and inverter on the way.
    edges = 0;
    while (edges < longest + EXTRA) begin
      @(posedge clock);
      edges++;
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known_at[chain] < 0 && !$isunknown(scan_out[chain])) begin
          known_at[chain] = edges;
        end
        if (edges >= length[chain]) begin
          expected = sent[chain][edges - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][edges];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, first known after %s",
               chain, length[chain], invert[chain] ? "inverted" : "same polarity", checked[chain], wrong[chain],
               known_at[chain] < 0 ? "no edge" : $sformatf("%0d edges", known_at[chain]));
      if (wrong[chain] != 0 || known_at[chain] != length[chain]) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
