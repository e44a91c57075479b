// Filled flags of the ring, one per CSN, held as 256 rows of four (one bit per
// SRAM). Each SRAM sets at most one flag and the release clears at most one
// per cycle. A row is fetched for the release window in two stages, 16 rows
// of each block first and then the block, and every set request seen while
// the fetch is in flight is merged into its result.
module rsp_cseq_flags (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [3:0]      set_valid,
  input  logic [3:0][7:0] set_row,
  input  logic [3:0]      clear_valid,
  input  logic [7:0]      clear_row,
  input  logic            fetch_valid,
  input  logic [7:0]      fetch_row,
  output logic            result_valid,
  output logic [3:0]      result_flags
);

  logic [15:0]       block_load;
  logic [255:0]      clear_select;
  logic              clear_any;
  logic [15:0][3:0]  block_flags;
  logic [15:0][3:0]  stage_flags;
  logic              stage_valid;
  logic [7:0]        stage_row;
  logic [3:0]        stage_snoop;
  logic [3:0]        fetch_snoop;
  logic [3:0]        result_snoop;
  logic              stage_clk;

  // flag array
  // A block of 16 rows is clocked only in reset and when a set or the clear
  // falls in it. Each flag still keeps its own set and clear terms.
  assign clear_any = |clear_valid;

  always_comb begin
    for (int block = 0; block < 16; block++) begin
      block_load[block] = !rst_n || (clear_any && clear_row[7:4] == 4'(block));
      for (int s = 0; s < 4; s++) begin
        block_load[block] = block_load[block] || (set_valid[s] && set_row[s][7:4] == 4'(block));
      end
    end
  end

  always_comb begin
    clear_select = '0;
    clear_select[clear_row] = 1'b1;
  end

  for (genvar block = 0; block < 16; block++) begin : g_block
    logic [15:0][3:0] flags;
    logic             flags_clk;

    rsp_clock_gate u_gate (
      .clk(clk),
      .enable(block_load[block]),
      .test_enable(test_enable),
      .gated_clk(flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        for (int offset = 0; offset < 16; offset++) begin
          for (int s = 0; s < 4; s++) begin
            flags[offset][s] <= (set_valid[s] && set_row[s] == {4'(block), 4'(offset)})
                                || (flags[offset][s] && !(clear_valid[s] && clear_select[{4'(block), 4'(offset)}]));
          end
        end
      end
    end

    // fetch stage 1: this block's row
    assign block_flags[block] = flags[fetch_row[3:0]];
  end

  // set requests that the fetch would miss
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fetch_snoop[s] = set_valid[s] && set_row[s] == fetch_row;
      result_snoop[s] = set_valid[s] && set_row[s] == stage_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fetch_valid;
    end
  end

  rsp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(fetch_valid),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_flags <= block_flags;
    stage_row <= fetch_row;
    stage_snoop <= fetch_snoop;
  end

  // fetch stage 2: the block
  assign result_valid = stage_valid;
  assign result_flags = stage_flags[stage_row[7:4]] | stage_snoop | result_snoop;

endmodule
