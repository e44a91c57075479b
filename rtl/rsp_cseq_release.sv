// Release pointer and its window of flags. The window holds the four flags of
// the pointer's row and of the row after it, kept current from the set
// requests. A record is read when its flag is in the window and the output
// buffer has room for it, and the next row but one is fetched from the flag
// array as the pointer enters a new row.
module rsp_cseq_release (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [3:0]      set_valid,
  input  logic [3:0][7:0] set_row,
  input  logic            fetch_result_valid,
  input  logic [3:0]      fetch_result_flags,
  output logic            fetch_valid,
  output logic [7:0]      fetch_row,
  output logic [3:0]      read_enable,
  output logic [7:0]      read_row,
  input  logic            buffer_pop
);

  logic [1:0] column;
  logic [7:0] row;
  logic [7:0] next_row;
  logic [3:0] row_flags;
  logic [3:0] next_flags;
  logic       next_valid;
  logic [2:0] pending;
  logic [3:0] row_snoop;
  logic [3:0] next_snoop;
  logic       last_column;
  logic       release_now;
  logic       row_step;
  logic       column_load;
  logic       column_clk;
  logic       row_load;
  logic       row_clk;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      row_snoop[s] = set_valid[s] && set_row[s] == row;
      next_snoop[s] = set_valid[s] && set_row[s] == next_row;
    end
  end

  // release decision
  assign last_column = column == 2'd3;
  assign release_now = row_flags[column] && !pending[2] && (next_valid || !last_column);

  assign row_step = release_now && last_column;

  // pointer
  // Both gates also open in reset, which the pointer's synchronous reset needs.
  assign column_load = release_now || !rst_n;
  assign row_load = row_step || !rst_n;

  rsp_clock_gate u_column_gate (
    .clk(clk),
    .enable(column_load),
    .test_enable(test_enable),
    .gated_clk(column_clk)
  );

  rsp_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      column <= 2'd0;
    end else begin
      column <= column + 2'd1;
    end
  end

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row <= 8'd0;
      next_row <= 8'd1;
    end else begin
      row <= next_row;
      next_row <= next_row + 8'd1;
    end
  end

  // window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_flags <= 4'd0;
    end else if (row_step) begin
      row_flags <= next_flags | next_snoop;
    end else begin
      row_flags <= (row_flags | row_snoop) & ~(4'(release_now) << column);
    end
  end

  // Every flag is clear after reset, so the next row needs no fetch then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_flags <= 4'd0;
      next_valid <= 1'b1;
    end else if (row_step) begin
      next_valid <= 1'b0;
    end else if (fetch_result_valid) begin
      next_flags <= fetch_result_flags;
      next_valid <= 1'b1;
    end else begin
      next_flags <= next_flags | next_snoop;
    end
  end

  // fetch of the row after next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= row_step;
    end
  end

  always_ff @(posedge row_clk) begin
    fetch_row <= next_row + 8'd1;
  end

  // SRAM read, which also clears the flag in the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
    end else begin
      read_enable <= 4'(release_now) << column;
    end
  end

  always_ff @(posedge column_clk) begin
    read_row <= row;
  end

  // records read but not yet taken from the output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + 3'(release_now) - 3'(buffer_pop);
    end
  end

endmodule
