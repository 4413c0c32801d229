// Vote of one lane. It takes the median of the three resampled references and
// clips the test difference to a signed byte. The median is registered first, then
// the difference, so the output is {d, m} two edges after the input.
module drv_median_vote (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [7:0]  test,
  input  logic [23:0] references,
  output logic        out_valid,
  output logic [15:0] out_pixel
);

  // median of three
  logic [7:0] lower;
  logic [7:0] upper;
  logic [7:0] median;

  always_comb begin
    lower = (references[15:8] < references[7:0]) ? references[15:8] : references[7:0];
    upper = (references[15:8] < references[7:0]) ? references[7:0] : references[15:8];
    if (references[23:16] < lower) begin
      median = lower;
    end else if (references[23:16] > upper) begin
      median = upper;
    end else begin
      median = references[23:16];
    end
  end

  logic       median_valid;
  logic [7:0] median_test;
  logic [7:0] median_reference;

  always_ff @(posedge clk) begin
    median_test <= test;
    median_reference <= median;
  end

  // clipped difference
  logic signed [8:0] difference;
  logic [7:0]        clipped;

  always_comb begin
    difference = $signed({1'b0, median_test}) - $signed({1'b0, median_reference});
    if (difference > 9'sd127) begin
      clipped = 8'h7f;
    end else if (difference < -9'sd128) begin
      clipped = 8'h80;
    end else begin
      clipped = difference[7:0];
    end
  end

  always_ff @(posedge clk) begin
    out_pixel <= {clipped, median_reference};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      median_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      median_valid <= valid;
      out_valid <= median_valid;
    end
  end

endmodule
