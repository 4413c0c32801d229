// Lane unit test against the correlation sums and the resample-and-vote formulas
module tb_lane;
  import drv_pkg::*;

  localparam int TERMS = 27;
  localparam int CYCLES = 12000;
  localparam int FULL_ROW_START = 4000;
  localparam int FULL_ROW_END = FULL_ROW_START + SET_PIXELS;
  localparam int REFERENCE_SUM_BASE = TERMS * PRODUCT_SUM_BITS;
  localparam int TEST_SUM_BASE = REFERENCE_SUM_BASE + TERMS * PIXEL_SUM_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                     corr_clear;
  logic                     corr_valid;
  logic                     corr_in_set;
  logic [7:0]               corr_test;
  logic [215:0]             corr_ref;
  logic [LANE_SUM_BITS-1:0] corr_sums;
  logic                     rs_valid;
  logic [7:0]               rs_test;
  logic [95:0]              rs_neighbours;
  logic [35:0]              rs_fractions;
  logic                     rs_out_valid;
  logic [15:0]              rs_out_pixel;

  drv_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .corr_clear    (corr_clear),
    .corr_valid    (corr_valid),
    .corr_in_set   (corr_in_set),
    .corr_test     (corr_test),
    .corr_ref      (corr_ref),
    .corr_sums     (corr_sums),
    .rs_valid      (rs_valid),
    .rs_test       (rs_test),
    .rs_neighbours (rs_neighbours),
    .rs_fractions  (rs_fractions),
    .rs_out_valid  (rs_out_valid),
    .rs_out_pixel  (rs_out_pixel)
  );

  // stimulus history
  logic         clear_history [CYCLES];
  logic         add_history [CYCLES];
  logic [7:0]   test_history [CYCLES];
  logic [215:0] window_history [CYCLES];
  logic         rs_valid_history [CYCLES];
  logic [15:0]  rs_expected_history [CYCLES];

  // correlation model
  longint product_model [TERMS];
  longint reference_model [TERMS];
  longint test_model;

  int errors = 0;
  int checked_sums = 0;
  int checked_pixels = 0;

  // zero, the largest value, or any value
  function automatic int pick(int largest, int choices);
    int choice;
    choice = $urandom_range(0, choices - 1);
    if (choice == 0) begin
      return 0;
    end else if (choice == 1) begin
      return largest;
    end else begin
      return $urandom_range(0, largest);
    end
  endfunction

  // resampling, truncation TR, median and clipped difference
  function automatic logic [15:0] expected_vote(logic [7:0] test, logic [95:0] neighbours,
                                                logic [35:0] fractions);
    int value [3];
    int fx;
    int fy;
    int top;
    int bottom;
    int median;
    int difference;
    for (int k = 0; k < 3; k++) begin
      fx = int'(fractions[12*k +: 6]);
      fy = int'(fractions[12*k + 6 +: 6]);
      top = int'(neighbours[32*k +: 8]) * (64 - fx) + int'(neighbours[32*k + 8 +: 8]) * fx;
      bottom = int'(neighbours[32*k + 16 +: 8]) * (64 - fx) + int'(neighbours[32*k + 24 +: 8]) * fx;
      value[k] = (top * (64 - fy) + bottom * fy + 2048) >> 12;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 2; k++) begin
        if (value[k] > value[k+1]) begin
          median = value[k];
          value[k] = value[k+1];
          value[k+1] = median;
        end
      end
    end
    median = value[1];
    difference = int'(test) - median;
    if (difference > 127) begin
      difference = 127;
    end
    if (difference < -128) begin
      difference = -128;
    end
    return {8'(difference), 8'(median)};
  endfunction

  task automatic apply_to_model(int index);
    if (clear_history[index]) begin
      test_model = 0;
      for (int n = 0; n < TERMS; n++) begin
        product_model[n] = 0;
        reference_model[n] = 0;
      end
    end
    if (add_history[index]) begin
      test_model += longint'(test_history[index]);
      for (int n = 0; n < TERMS; n++) begin
        product_model[n] += longint'(test_history[index]) * longint'(window_history[index][8*n +: 8]);
        reference_model[n] += longint'(window_history[index][8*n +: 8]);
      end
    end
  endtask

  task automatic compare_sums(int cycle);
    logic [LANE_SUM_BITS-1:0] expected;
    expected[TEST_SUM_BASE +: PIXEL_SUM_BITS] = PIXEL_SUM_BITS'(test_model);
    for (int n = 0; n < TERMS; n++) begin
      expected[PRODUCT_SUM_BITS*n +: PRODUCT_SUM_BITS] = PRODUCT_SUM_BITS'(product_model[n]);
      expected[REFERENCE_SUM_BASE + PIXEL_SUM_BITS*n +: PIXEL_SUM_BITS] = PIXEL_SUM_BITS'(reference_model[n]);
    end
    if (test_model >= (64'd1 << PIXEL_SUM_BITS)) begin
      $error("cycle %0d: test model overflows its field", cycle);
      errors++;
    end
    if (corr_sums !== expected) begin
      errors++;
      $error("cycle %0d: corr_sums differ; T %0d expected %0d, A0 %0d expected %0d, B0 %0d expected %0d",
             cycle, corr_sums[TEST_SUM_BASE +: PIXEL_SUM_BITS], test_model,
             corr_sums[0 +: PRODUCT_SUM_BITS], product_model[0],
             corr_sums[REFERENCE_SUM_BASE +: PIXEL_SUM_BITS], reference_model[0]);
    end
    checked_sums++;
  endtask

  task automatic compare_pixels(int cycle);
    logic expected_valid;
    expected_valid = (cycle >= LANE_RS_LATENCY) ? rs_valid_history[cycle - LANE_RS_LATENCY] : 1'b0;
    if (rs_out_valid !== expected_valid) begin
      errors++;
      $error("cycle %0d: rs_out_valid %b, expected %b", cycle, rs_out_valid, expected_valid);
    end else if (expected_valid) begin
      if (rs_out_pixel !== rs_expected_history[cycle - LANE_RS_LATENCY]) begin
        errors++;
        $error("cycle %0d: rs_out_pixel %h, expected %h", cycle, rs_out_pixel,
               rs_expected_history[cycle - LANE_RS_LATENCY]);
      end
      checked_pixels++;
    end
  endtask

  // Random rows with clears, then one full sum set of 255 pixels for the
  // widest sums, then random rows again.
  int added_since_clear = 0;

  task automatic make_stimulus(int cycle);
    logic valid;
    logic in_set;
    logic clear;
    if (cycle >= FULL_ROW_START && cycle < FULL_ROW_END) begin
      clear = (cycle == FULL_ROW_START);
      valid = 1'b1;
      in_set = 1'b1;
      test_history[cycle] = 8'd255;
      window_history[cycle] = '1;
    end else begin
      clear = ($urandom_range(0, 299) == 0) || added_since_clear >= SET_PIXELS;
      valid = $urandom_range(0, 99) < 85;
      in_set = $urandom_range(0, 99) < 80;
      test_history[cycle] = 8'(pick(255, 8));
      for (int n = 0; n < TERMS; n++) begin
        window_history[cycle][8*n +: 8] = 8'(pick(255, 8));
      end
    end
    if (clear) begin
      added_since_clear = 0;
    end
    if (valid && in_set) begin
      added_since_clear++;
    end
    clear_history[cycle] = clear;
    add_history[cycle] = valid && in_set;
    corr_clear = clear;
    corr_valid = valid;
    corr_in_set = in_set;
    corr_test = test_history[cycle];
    corr_ref = window_history[cycle];

    rs_valid_history[cycle] = $urandom_range(0, 99) < 80;
    rs_valid = rs_valid_history[cycle];
    rs_test = 8'(pick(255, 8));
    for (int n = 0; n < 12; n++) begin
      rs_neighbours[8*n +: 8] = 8'(pick(255, 8));
    end
    for (int k = 0; k < 3; k++) begin
      rs_fractions[12*k +: 6] = 6'(pick(63, 4));
      rs_fractions[12*k + 6 +: 6] = 6'(pick(63, 4));
    end
    rs_expected_history[cycle] = expected_vote(rs_test, rs_neighbours, rs_fractions);
  endtask

  initial begin
    logic [LANE_SUM_BITS-1:0] full_row_sums;
    test_model = 0;
    for (int n = 0; n < TERMS; n++) begin
      product_model[n] = 0;
      reference_model[n] = 0;
    end
    corr_clear = 1'b0;
    corr_valid = 1'b0;
    corr_in_set = 1'b0;
    corr_test = '0;
    corr_ref = '0;
    rs_valid = 1'b0;
    rs_test = '0;
    rs_neighbours = '0;
    rs_fractions = '0;

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle >= LANE_CORR_LATENCY) begin
        apply_to_model(cycle - LANE_CORR_LATENCY);
      end
      compare_sums(cycle);
      compare_pixels(cycle);
      if (cycle == FULL_ROW_END - 1 + LANE_CORR_LATENCY) begin
        full_row_sums = corr_sums;
      end
      if (errors > 10) begin
        $fatal(1, "too many errors");
      end
      make_stimulus(cycle);
      @(negedge clk);
    end

    // widest sums, from one full set of 255 pixels
    if (full_row_sums[0 +: PRODUCT_SUM_BITS] != PRODUCT_SUM_BITS'(162562500)
        || full_row_sums[REFERENCE_SUM_BASE +: PIXEL_SUM_BITS] != PIXEL_SUM_BITS'(637500)
        || full_row_sums[TEST_SUM_BASE +: PIXEL_SUM_BITS] != PIXEL_SUM_BITS'(637500)) begin
      errors++;
      $error("full row of 255: A %0d B %0d T %0d", full_row_sums[0 +: PRODUCT_SUM_BITS],
             full_row_sums[REFERENCE_SUM_BASE +: PIXEL_SUM_BITS],
             full_row_sums[TEST_SUM_BASE +: PIXEL_SUM_BITS]);
    end

    $display("checked %0d sum states and %0d output pixels", checked_sums, checked_pixels);
    if (errors != 0 || checked_pixels < CYCLES / 2) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
