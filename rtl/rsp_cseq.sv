// Completion sequencer. Merged reports arrive in any CSN order and are written
// as records into four SRAMs (CSN[1:0] picks the SRAM, CSN[9:2] the row), each
// setting the CSN's filled flag once the record is in. The release pointer
// walks the ring in CSN order, reads each record as soon as its flag is set,
// clears the flag and sends the record on rel_* at up to one per cycle.
module rsp_cseq (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        cpr_valid,
  output logic        cpr_ready,
  input  logic [59:0] cpr_data,
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [63:0] rel_data
);

  import rsp_pkg::*;

  logic             rst_n;
  logic             head_valid;
  logic             head_ready;
  logic [59:0]      head_data;
  logic [59:0]      head_record;
  logic [1:0]       head_sram;
  logic [3:0]       head_here;
  logic [3:0]       head_accept;
  logic [3:0]       set_valid;
  logic [3:0][7:0]  set_row;
  logic [3:0]       read_enable;
  logic [7:0]       read_row;
  logic [3:0][63:0] read_data;
  logic             fetch_valid;
  logic [7:0]       fetch_row;
  logic             fetch_result_valid;
  logic [3:0]       fetch_result_flags;
  logic             data_valid;
  logic [1:0]       data_sram;
  logic [1:0]       read_sram;
  logic [59:0]      data_record;
  logic             buffer_pop;
  logic [59:0]      rel_record;
  logic             unused;

  // reset, registered once at the input
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // report input
  rsp_skid #(
    .WIDTH (CPR_W)
  ) u_input (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_enable(scan_en),
    .in_valid  (cpr_valid),
    .in_ready  (cpr_ready),
    .in_data   (cpr_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  // report to record
  assign head_record[REC_CTAG_LO +: 16] = head_data[CPR_CTAG_LO +: 16];
  assign head_record[REC_SLOT_LO +: 8] = head_data[CPR_SLOT_LO +: 8];
  assign head_record[REC_GEN_LO +: 16] = head_data[CPR_GEN_LO +: 16];
  assign head_record[REC_COUNT_LO +: 9] = head_data[CPR_COUNT_LO +: 9];
  assign head_record[REC_CSN_LO +: 10] = head_data[CPR_CSN_LO +: 10];
  assign head_record[REC_ERR_BIT] = head_data[CPR_ERR_BIT];

  assign head_sram = head_data[CPR_CSN_LO +: 2];
  assign head_here = 4'(head_valid) << head_sram;
  assign head_ready = |head_accept;

  // record SRAMs
  rsp_cseq_lane u_lane0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .read_enable (read_enable[0]),
    .read_row    (read_row),
    .read_data   (read_data[0]),
    .head_here   (head_here[0]),
    .head_record (head_record),
    .head_accept (head_accept[0]),
    .set_valid   (set_valid[0]),
    .set_row     (set_row[0])
  );

  rsp_cseq_lane u_lane1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .read_enable (read_enable[1]),
    .read_row    (read_row),
    .read_data   (read_data[1]),
    .head_here   (head_here[1]),
    .head_record (head_record),
    .head_accept (head_accept[1]),
    .set_valid   (set_valid[1]),
    .set_row     (set_row[1])
  );

  rsp_cseq_lane u_lane2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .read_enable (read_enable[2]),
    .read_row    (read_row),
    .read_data   (read_data[2]),
    .head_here   (head_here[2]),
    .head_record (head_record),
    .head_accept (head_accept[2]),
    .set_valid   (set_valid[2]),
    .set_row     (set_row[2])
  );

  rsp_cseq_lane u_lane3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .read_enable (read_enable[3]),
    .read_row    (read_row),
    .read_data   (read_data[3]),
    .head_here   (head_here[3]),
    .head_record (head_record),
    .head_accept (head_accept[3]),
    .set_valid   (set_valid[3]),
    .set_row     (set_row[3])
  );

  // filled flags
  rsp_cseq_flags u_flags (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .set_valid    (set_valid),
    .set_row      (set_row),
    .clear_valid  (read_enable),
    .clear_row    (read_row),
    .fetch_valid  (fetch_valid),
    .fetch_row    (fetch_row),
    .result_valid (fetch_result_valid),
    .result_flags (fetch_result_flags)
  );

  // release pointer
  rsp_cseq_release u_release (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .set_valid          (set_valid),
    .set_row            (set_row),
    .fetch_result_valid (fetch_result_valid),
    .fetch_result_flags (fetch_result_flags),
    .fetch_valid        (fetch_valid),
    .fetch_row          (fetch_row),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .buffer_pop         (buffer_pop)
  );

  // read data, one cycle after the read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= |read_enable;
    end
  end

  always_comb begin
    read_sram = 2'd0;
    for (int s = 1; s < 4; s++) begin
      if (read_enable[s]) begin
        read_sram = 2'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    data_sram <= read_sram;
  end

  assign data_record = read_data[data_sram][59:0];

  // release output
  rsp_cseq_outbuf u_output (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (data_valid),
    .push_record (data_record),
    .out_valid   (rel_valid),
    .out_ready   (rel_ready),
    .out_record  (rel_record)
  );

  assign buffer_pop = rel_valid && rel_ready;
  assign rel_data = {4'b0000, rel_record};

  // scan chains are stitched in layout
  assign scan_out = 4'b0000;
  assign unused = ^{scan_mode, scan_in, read_data[0][63:60], read_data[1][63:60],
                    read_data[2][63:60], read_data[3][63:60]};

endmodule
