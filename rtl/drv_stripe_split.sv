// Routes each joined quad word to the partition that owns its columns and
// copies the stripe edge words into the neighbours' aprons. It counts beats,
// lines and patch rows, asks the solver for a row's centres before the row's
// first beat, and pulses line_go when stripe 3 has taken the last word of a
// line. Every output toward a partition comes from a register.
module drv_stripe_split
  import drv_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [7:0]                     swath_rows,
  input  logic                           quad_valid,
  output logic                           quad_ready,
  input  logic [255:0]                   quad_data,
  output logic                           center_request,
  output logic [7:0]                     center_row,
  output logic                           center_first,
  output logic                           center_last,
  input  logic                           center_done,
  input  logic [STRIPES-1:0]             wr_ready,
  output logic [STRIPES-1:0]             wr_valid,
  output logic [STRIPES-1:0][255:0]      wr_data,
  output logic [STRIPES-1:0]             wr_apron_valid,
  output logic [STRIPES-1:0]             wr_apron_east,
  output logic [STRIPES-1:0][47:0]       wr_apron_data,
  output logic [STRIPES-1:0]             line_go
);

  logic [STRIPES-1:0] ready_held;
  logic [6:0]         beat;
  logic [3:0]         line;
  logic [7:0]         row;
  logic [7:0]         rows_latched;
  logic               centres_ready;
  logic               gap;
  logic [1:0]         stripe;
  logic [4:0]         word;
  logic               partitions_ready;
  logic               accept;
  logic               row_end;
  logic               issue;
  logic [47:0]        west_apron;
  logic [47:0]        east_apron;

  // partition ready registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= '0;
    end else begin
      ready_held <= wr_ready;
    end
  end

  assign stripe = beat[6:5];
  assign word = beat[4:0];

  // A line of stripe S > 0 starts with its west apron, so its wr_ready is
  // sampled once, before stripe S - 1 sends word 31, and never again for the
  // words of that line.
  always_comb begin
    partitions_ready = 1'b1;
    if (word == 5'd0 && stripe == 2'd0) begin
      partitions_ready = ready_held[0];
    end else if (word == 5'd31 && stripe != 2'd3) begin
      partitions_ready = ready_held[stripe + 2'd1];
    end
  end

  assign quad_ready = centres_ready && !gap && partitions_ready;
  assign accept = quad_valid && quad_ready;
  assign row_end = beat == 7'd127 && line == 4'd15;

  // beat, line and row counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      line <= '0;
      row <= '0;
    end else if (accept) begin
      beat <= beat + 1'b1;
      if (beat == 7'd127) begin
        line <= line + 1'b1;
      end
      if (row_end) begin
        row <= row == rows_latched ? 8'd0 : row + 1'b1;
      end
    end
  end

  // LANES = 1 takes a quad word every second cycle
  if (LANES == 1) begin : g_half_rate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap <= 1'b0;
      end else begin
        gap <= accept;
      end
    end
  end else begin : g_full_rate
    assign gap = 1'b0;
  end

  // centre request before a row's first beat
  assign issue = !centres_ready && !center_request && (row != 8'd0 || quad_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_request <= 1'b0;
      centres_ready <= 1'b0;
      rows_latched <= '0;
    end else begin
      if (issue) begin
        center_request <= 1'b1;
      end else if (center_done) begin
        center_request <= 1'b0;
      end
      if (issue && row == 8'd0) begin
        rows_latched <= swath_rows;
      end
      if (center_done) begin
        centres_ready <= 1'b1;
      end else if (accept && row_end) begin
        centres_ready <= 1'b0;
      end
    end
  end

  assign center_row = row;
  assign center_first = row == 8'd0;
  assign center_last = row == rows_latched;

  // apron words: columns 254, 255 go west to east, columns 0, 1 east to west
  assign west_apron = {quad_data[255:240], quad_data[191:176], quad_data[127:112]};
  assign east_apron = {quad_data[207:192], quad_data[143:128], quad_data[79:64]};

  // partition column registers
  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    logic west_copy;
    logic east_copy;

    assign west_copy = s > 0 && word == 5'd31 && 32'(stripe) == s - 1;
    assign east_copy = s < STRIPES - 1 && word == 5'd0 && 32'(stripe) == s + 1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[s] <= 1'b0;
        wr_apron_valid[s] <= 1'b0;
        line_go[s] <= 1'b0;
      end else begin
        wr_valid[s] <= accept && 32'(stripe) == s;
        wr_apron_valid[s] <= accept && (west_copy || east_copy);
        line_go[s] <= accept && beat == 7'd127;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && 32'(stripe) == s) begin
        wr_data[s] <= quad_data;
      end
      if (accept && (west_copy || east_copy)) begin
        wr_apron_east[s] <= east_copy;
        wr_apron_data[s] <= east_copy ? east_apron : west_apron;
      end
    end
  end

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) center_done |-> center_request)
    else $error("drv_stripe_split: centres sent without a request");

endmodule
