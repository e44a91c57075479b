// Filled flags of the ring, one per CSN, held as 256 rows of four (one bit per
// SRAM). Each SRAM sets at most one flag and the release clears at most one
// per cycle. A row is fetched for the release window in two stages, 16 rows
// of each block first and then the block, and every set request seen while
// the fetch is in flight is merged into its result.
module rsp_cseq_flags (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      set_valid,
  input  logic [3:0][7:0] set_row,
  input  logic [3:0]      clear_valid,
  input  logic [7:0]      clear_row,
  input  logic            fetch_valid,
  input  logic [7:0]      fetch_row,
  output logic            result_valid,
  output logic [3:0]      result_flags
);

  logic [255:0][3:0] flags;
  logic [255:0]      clear_select;
  logic [15:0][3:0]  block_flags;
  logic [15:0][3:0]  stage_flags;
  logic              stage_valid;
  logic [7:0]        stage_row;
  logic [3:0]        stage_snoop;
  logic [3:0]        fetch_snoop;
  logic [3:0]        result_snoop;

  // flag array
  always_comb begin
    clear_select = '0;
    clear_select[clear_row] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      for (int row = 0; row < 256; row++) begin
        for (int s = 0; s < 4; s++) begin
          flags[row][s] <= (set_valid[s] && set_row[s] == 8'(row))
                           || (flags[row][s] && !(clear_valid[s] && clear_select[row]));
        end
      end
    end
  end

  // set requests that the fetch would miss
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fetch_snoop[s] = set_valid[s] && set_row[s] == fetch_row;
      result_snoop[s] = set_valid[s] && set_row[s] == stage_row;
    end
  end

  // fetch stage 1: one row of each block of 16
  always_comb begin
    for (int block = 0; block < 16; block++) begin
      block_flags[block] = flags[{4'(block), fetch_row[3:0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      stage_flags <= block_flags;
      stage_row <= fetch_row;
      stage_snoop <= fetch_snoop;
    end
  end

  // fetch stage 2: the block
  assign result_valid = stage_valid;
  assign result_flags = stage_flags[stage_row[7:4]] | stage_snoop | result_snoop;

endmodule
