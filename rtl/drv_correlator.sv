// Correlation sums of one lane. Each test pixel of the sum set is multiplied by
// the 27 reference pixels of its search windows, and the products, the
// reference pixels and the test pixel are accumulated. The inputs are
// registered, then the products, then the sums, so a pixel reaches the sums
// three edges after it is presented.
module drv_correlator
  import drv_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     valid,
  input  logic                     in_set,
  input  logic [7:0]               test,
  input  logic [215:0]             window,
  output logic [LANE_SUM_BITS-1:0] sums
);

  localparam int TERMS = 27;
  localparam int REFERENCE_SUM_BASE = TERMS * PRODUCT_SUM_BITS;
  localparam int TEST_SUM_BASE = REFERENCE_SUM_BASE + TERMS * PIXEL_SUM_BITS;

  // The clear travels with the pixels, so that pixels presented before it are
  // still summed into the old row and pixels presented with or after it start
  // the new one.
  logic input_clear;
  logic input_add;
  logic product_clear;
  logic product_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_clear <= 1'b0;
      input_add <= 1'b0;
      product_clear <= 1'b0;
      product_add <= 1'b0;
    end else begin
      input_clear <= clear;
      input_add <= valid && in_set;
      product_clear <= input_clear;
      product_add <= input_add;
    end
  end

  // Input registers. A pixel outside the set enters as a zero test pixel, so
  // that its products are zero without a gate in the multiplier path. Every
  // multiplier reads its own copy of the test pixel, because one register
  // for all 27 gave the partition's longest path through its fan-out.
  // Synthesis keeps registers apart, so the copies stay.
  logic [7:0] input_test [TERMS];
  logic [7:0] input_reference [TERMS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < TERMS; n++) begin
      input_test[n] <= (valid && in_set) ? test : 8'd0;
      input_reference[n] <= window[8*n +: 8];
    end
  end

  // products
  logic [7:0]  product_test;
  logic [7:0]  product_reference [TERMS];
  logic [15:0] product [TERMS];

  always_ff @(posedge clk) begin
    product_test <= input_test[0];
    for (int n = 0; n < TERMS; n++) begin
      product_reference[n] <= input_add ? input_reference[n] : 8'd0;
      product[n] <= input_test[n] * input_reference[n];
    end
  end

  // accumulators
  logic [PRODUCT_SUM_BITS-1:0] product_sum [TERMS];
  logic [PIXEL_SUM_BITS-1:0]   reference_sum [TERMS];
  logic [PIXEL_SUM_BITS-1:0]   test_sum;

  // The clear selects after the adder, so that its fan-out does not lengthen
  // the carry path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_sum <= '0;
      for (int n = 0; n < TERMS; n++) begin
        product_sum[n] <= '0;
        reference_sum[n] <= '0;
      end
    end else if (product_clear) begin
      test_sum <= PIXEL_SUM_BITS'(product_test);
      for (int n = 0; n < TERMS; n++) begin
        product_sum[n] <= PRODUCT_SUM_BITS'(product[n]);
        reference_sum[n] <= PIXEL_SUM_BITS'(product_reference[n]);
      end
    end else if (product_add) begin
      test_sum <= test_sum + PIXEL_SUM_BITS'(product_test);
      for (int n = 0; n < TERMS; n++) begin
        product_sum[n] <= product_sum[n] + PRODUCT_SUM_BITS'(product[n]);
        reference_sum[n] <= reference_sum[n] + PIXEL_SUM_BITS'(product_reference[n]);
      end
    end
  end

  always_comb begin
    sums[TEST_SUM_BASE +: PIXEL_SUM_BITS] = test_sum;
    for (int n = 0; n < TERMS; n++) begin
      sums[PRODUCT_SUM_BITS*n +: PRODUCT_SUM_BITS] = product_sum[n];
      sums[REFERENCE_SUM_BASE + PIXEL_SUM_BITS*n +: PIXEL_SUM_BITS] = reference_sum[n];
    end
  end

endmodule
