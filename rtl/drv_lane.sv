// One pixel lane of the partition. It holds the correlation sums for the peak
// fit and the resample-and-vote path for the output, both without stalls. The
// test pixel is delayed alongside the resampler so that it meets the resampled
// references at the vote.
module drv_lane
  import drv_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     corr_clear,
  input  logic                     corr_valid,
  input  logic                     corr_in_set,
  input  logic [7:0]               corr_test,
  input  logic [215:0]             corr_ref,
  output logic [LANE_SUM_BITS-1:0] corr_sums,
  input  logic                     rs_valid,
  input  logic [7:0]               rs_test,
  input  logic [95:0]              rs_neighbours,
  input  logic [35:0]              rs_fractions,
  output logic                     rs_out_valid,
  output logic [15:0]              rs_out_pixel
);

  localparam int RESAMPLER_LATENCY = 3;

  drv_correlator u_correlator (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (corr_clear),
    .valid     (corr_valid),
    .in_set    (corr_in_set),
    .test      (corr_test),
    .window    (corr_ref),
    .sums      (corr_sums)
  );

  logic        resampled_valid;
  logic [23:0] resampled;

  drv_resampler u_resampler (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (rs_valid),
    .neighbours (rs_neighbours),
    .fractions  (rs_fractions),
    .out_valid  (resampled_valid),
    .pixels     (resampled)
  );

  // test pixel delay
  logic [7:0] test_delay [RESAMPLER_LATENCY];

  always_ff @(posedge clk) begin
    test_delay[0] <= rs_test;
    for (int stage = 1; stage < RESAMPLER_LATENCY; stage++) begin
      test_delay[stage] <= test_delay[stage-1];
    end
  end

  drv_median_vote u_median_vote (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (resampled_valid),
    .test       (test_delay[RESAMPLER_LATENCY-1]),
    .references (resampled),
    .out_valid  (rs_out_valid),
    .out_pixel  (rs_out_pixel)
  );

endmodule
