// Peak fit unit test against the fit formulas of the specification
module tb_peak_fit;
  import drv_pkg::*;

  localparam int REFERENCES = 3;
  localparam int OFFSETS = 9;
  localparam int FIT_LATENCY = 13;
  localparam int REFERENCE_SUM_BASE = REFERENCES * OFFSETS * PRODUCT_SUM_BITS;
  localparam int TEST_SUM_BASE = REFERENCE_SUM_BASE + REFERENCES * OFFSETS * PIXEL_SUM_BITS;
  localparam longint MAX_PRODUCT_SUM = 64'd162562500;
  localparam longint MAX_PIXEL_SUM = 64'd637500;
  localparam int IMAGE_CASES = 40;
  localparam int CHOSEN_SCALES = 5;
  localparam int RANDOM_CASES = 300;
  localparam int TIE_CASES = 150;

  // image geometry
  localparam int COLUMNS = 256;
  localparam int LINES = 16;
  localparam int MARGIN = 8;
  localparam int BASE_COLUMNS = COLUMNS + 2 * MARGIN;
  localparam int BASE_LINES = LINES + 2 * MARGIN;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                           start;
  logic [LANES*LANE_SUM_BITS-1:0] lane_sums;
  logic [17:0]                    centers;
  logic                           done;
  logic [PEAK_BITS-1:0]           peaks;
  logic [71:0]                    heights;

  drv_peak_fit u_peak_fit (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .lane_sums (lane_sums),
    .centers   (centers),
    .done      (done),
    .peaks     (peaks),
    .heights   (heights)
  );

  // case inputs
  longint lane_product [LANES][REFERENCES][OFFSETS];
  longint lane_reference [LANES][REFERENCES][OFFSETS];
  longint lane_test [LANES];
  int     center_x [REFERENCES];
  int     center_y [REFERENCES];

  // expected results
  int     expected_mx [REFERENCES];
  int     expected_my [REFERENCES];
  int     expected_wx [REFERENCES];
  int     expected_wy [REFERENCES];
  longint expected_height [REFERENCES];
  int     expected_peak [REFERENCES];

  // coverage of the fit's branches
  int errors = 0;
  int cases = 0;
  int accepted_axes = 0;
  int rejected_axes = 0;
  int flat_axes = 0;
  int full_quotients = 0;
  int saturated_weights = 0;
  int negative_peaks = 0;
  int edge_peaks = 0;
  int tied_peaks = 0;

  // synthetic images
  real base [BASE_COLUMNS][BASE_LINES];
  int  test_image [COLUMNS][LINES];
  int  reference_image [REFERENCES][COLUMNS][LINES];

  function automatic int floor_real(real value);
    int result;
    result = $rtoi(value);
    if (real'(result) > value) begin
      result--;
    end
    return result;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1000000.0;
  endfunction

  function automatic int clip_pixel(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  // bilinear sample of the base image, clamped to its grid
  function automatic real sample(real x, real y);
    real column;
    real line;
    int  left;
    int  upper;
    real fraction_x;
    real fraction_y;
    column = x + MARGIN;
    line = y + MARGIN;
    if (column < 0.0) column = 0.0;
    if (column > BASE_COLUMNS - 2) column = BASE_COLUMNS - 2;
    if (line < 0.0) line = 0.0;
    if (line > BASE_LINES - 2) line = BASE_LINES - 2;
    left = floor_real(column);
    upper = floor_real(line);
    fraction_x = column - left;
    fraction_y = line - upper;
    return (base[left][upper] * (1.0 - fraction_x) + base[left+1][upper] * fraction_x) * (1.0 - fraction_y)
         + (base[left][upper+1] * (1.0 - fraction_x) + base[left+1][upper+1] * fraction_x) * fraction_y;
  endfunction

  // Smooth random base (two box blurs of noise), or a flat one.
  task automatic make_base(bit flat, int level);
    real blurred [BASE_COLUMNS][BASE_LINES];
    real total;
    for (int x = 0; x < BASE_COLUMNS; x++) begin
      for (int y = 0; y < BASE_LINES; y++) begin
        base[x][y] = flat ? real'(level) : real'($urandom_range(0, 255));
      end
    end
    repeat (2) begin
      for (int x = 0; x < BASE_COLUMNS; x++) begin
        for (int y = 0; y < BASE_LINES; y++) begin
          total = 0.0;
          for (int d = -2; d <= 2; d++) begin
            total += base[(x + d < 0) ? 0 : (x + d >= BASE_COLUMNS) ? BASE_COLUMNS - 1 : x + d][y];
          end
          blurred[x][y] = total / 5.0;
        end
      end
      for (int x = 0; x < BASE_COLUMNS; x++) begin
        for (int y = 0; y < BASE_LINES; y++) begin
          total = 0.0;
          for (int d = -2; d <= 2; d++) begin
            total += blurred[x][(y + d < 0) ? 0 : (y + d >= BASE_LINES) ? BASE_LINES - 1 : y + d];
          end
          base[x][y] = total / 5.0;
        end
      end
    end
    if (!flat) begin
      for (int x = 0; x < BASE_COLUMNS; x++) begin
        for (int y = 0; y < BASE_LINES; y++) begin
          base[x][y] = 128.0 + 5.0 * (base[x][y] - 127.5);
        end
      end
    end
  endtask

  // Images of one patch. Reference k matches the test pixel (x, y) at
  // (x + shift_x[k], y + shift_y[k]). The sums follow the sum set and lanes.
  task automatic make_image_case(bit flat, int level, bit inverted, int noise);
    real shift_x [REFERENCES];
    real shift_y [REFERENCES];
    int  lane;
    int  value;
    make_base(flat, level);
    for (int k = 0; k < REFERENCES; k++) begin
      center_x[k] = $urandom_range(0, 4) - 2;
      center_y[k] = $urandom_range(0, 4) - 2;
      shift_x[k] = center_x[k] + random_real(-1.4, 1.4);
      shift_y[k] = center_y[k] + random_real(-1.4, 1.4);
    end
    for (int x = 0; x < COLUMNS; x++) begin
      for (int y = 0; y < LINES; y++) begin
        value = floor_real(sample(x, y) + 0.5) + $urandom_range(0, 2 * noise) - noise;
        test_image[x][y] = clip_pixel(inverted ? 255 - value : value);
        for (int k = 0; k < REFERENCES; k++) begin
          value = floor_real(sample(x - shift_x[k], y - shift_y[k]) + 0.5)
                + $urandom_range(0, 2 * noise) - noise;
          reference_image[k][x][y] = clip_pixel(value);
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane_test[i] = 0;
      for (int k = 0; k < REFERENCES; k++) begin
        for (int j = 0; j < OFFSETS; j++) begin
          lane_product[i][k][j] = 0;
          lane_reference[i][k][j] = 0;
        end
      end
    end
    for (int line = SET_FIRST_LINE; line <= SET_LAST_LINE; line++) begin
      for (int column = SET_FIRST_COLUMN; column <= SET_LAST_COLUMN; column++) begin
        lane = column % LANES;
        lane_test[lane] += longint'(test_image[column][line]);
        for (int k = 0; k < REFERENCES; k++) begin
          for (int j = 0; j < OFFSETS; j++) begin
            value = reference_image[k][column + center_x[k] + j % 3 - 1][line + center_y[k] + j / 3 - 1];
            lane_product[lane][k][j] += longint'(test_image[column][line]) * value;
            lane_reference[lane][k][j] += longint'(value);
          end
        end
      end
    end
  endtask

  // Partition sums split over the lanes at random.
  task automatic set_totals(longint product [REFERENCES][OFFSETS], longint reference [REFERENCES][OFFSETS],
                            longint test);
    longint rest;
    longint part;
    for (int k = 0; k < REFERENCES; k++) begin
      for (int j = 0; j < OFFSETS; j++) begin
        rest = product[k][j];
        for (int i = 0; i < LANES; i++) begin
          part = (i == LANES - 1) ? rest : longint'($urandom_range(0, 1000)) * rest / 1000;
          lane_product[i][k][j] = part;
          rest -= part;
        end
        rest = reference[k][j];
        for (int i = 0; i < LANES; i++) begin
          part = (i == LANES - 1) ? rest : longint'($urandom_range(0, 1000)) * rest / 1000;
          lane_reference[i][k][j] = part;
          rest -= part;
        end
      end
    end
    rest = test;
    for (int i = 0; i < LANES; i++) begin
      part = (i == LANES - 1) ? rest : longint'($urandom_range(0, 1000)) * rest / 1000;
      lane_test[i] = part;
      rest -= part;
    end
    for (int k = 0; k < REFERENCES; k++) begin
      center_x[k] = $urandom_range(0, 4) - 2;
      center_y[k] = $urandom_range(0, 4) - 2;
    end
  endtask

  // one axis, step 4 of the fit
  task automatic fit_axis(longint low, longint middle, longint high, int center, int peak_offset,
                          output int measure, output int weight);
    longint curvature;
    longint slope;
    longint quotient;
    curvature = 2 * middle - low - high;
    if (middle >= low && middle >= high && curvature > 0) begin
      slope = high - low;
      quotient = (32 * (slope < 0 ? -slope : slope)) / curvature;
      if (slope < 0) begin
        quotient = -quotient;
      end
      if (quotient == 32 || quotient == -32) begin
        full_quotients++;
      end
      measure = 64 * center + int'(quotient);
      weight = (curvature >> 6) > 65535 ? 65535 : int'(curvature >> 6);
      if ((curvature >> 6) > 65535) begin
        saturated_weights++;
      end
      accepted_axes++;
    end else begin
      measure = 64 * (center + peak_offset);
      weight = 0;
      rejected_axes++;
      if (curvature == 0) begin
        flat_axes++;
      end
    end
  endtask

  task automatic compute_expected();
    longint product;
    longint reference;
    longint test;
    longint covariance;
    longint scaled [OFFSETS];
    int     best;
    test = 0;
    for (int i = 0; i < LANES; i++) begin
      test += lane_test[i];
    end
    for (int k = 0; k < REFERENCES; k++) begin
      for (int j = 0; j < OFFSETS; j++) begin
        product = 0;
        reference = 0;
        for (int i = 0; i < LANES; i++) begin
          product += lane_product[i][k][j];
          reference += lane_reference[i][k][j];
        end
        if (product > MAX_PRODUCT_SUM || reference > MAX_PIXEL_SUM || test > MAX_PIXEL_SUM) begin
          $fatal(1, "case %0d: sums beyond the sum set's range", cases);
        end
        covariance = 2500 * product - test * reference;
        if (covariance >= (64'sd1 <<< 39) || covariance < -(64'sd1 <<< 39)) begin
          $fatal(1, "case %0d: covariance beyond 40 bits", cases);
        end
        scaled[j] = covariance >>> 12;
      end
      best = 0;
      for (int j = 1; j < OFFSETS; j++) begin
        if (scaled[j] > scaled[best]) begin
          best = j;
        end
      end
      for (int j = best + 1; j < OFFSETS; j++) begin
        if (scaled[j] == scaled[best]) begin
          tied_peaks++;
          break;
        end
      end
      if (best != 4) begin
        edge_peaks++;
      end
      expected_peak[k] = best;
      fit_axis(scaled[3], scaled[4], scaled[5], center_x[k], best % 3 - 1, expected_mx[k], expected_wx[k]);
      fit_axis(scaled[1], scaled[4], scaled[7], center_y[k], best / 3 - 1, expected_my[k], expected_wy[k]);
      if (scaled[best] < 0) begin
        negative_peaks++;
        expected_height[k] = 0;
      end else begin
        expected_height[k] = scaled[best] >> 3;
      end
    end
  endtask

  task automatic drive_inputs();
    int n;
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < REFERENCES; k++) begin
        for (int j = 0; j < OFFSETS; j++) begin
          n = OFFSETS * k + j;
          if (lane_product[i][k][j] >= (64'd1 << PRODUCT_SUM_BITS)
              || lane_reference[i][k][j] >= (64'd1 << PIXEL_SUM_BITS)) begin
            $fatal(1, "case %0d: lane sum beyond its field", cases);
          end
          lane_sums[i*LANE_SUM_BITS + PRODUCT_SUM_BITS*n +: PRODUCT_SUM_BITS] =
            PRODUCT_SUM_BITS'(lane_product[i][k][j]);
          lane_sums[i*LANE_SUM_BITS + REFERENCE_SUM_BASE + PIXEL_SUM_BITS*n +: PIXEL_SUM_BITS] =
            PIXEL_SUM_BITS'(lane_reference[i][k][j]);
        end
      end
      lane_sums[i*LANE_SUM_BITS + TEST_SUM_BASE +: PIXEL_SUM_BITS] = PIXEL_SUM_BITS'(lane_test[i]);
    end
    for (int k = 0; k < REFERENCES; k++) begin
      centers[6*k +: 3] = 3'(center_x[k]);
      centers[6*k + 3 +: 3] = 3'(center_y[k]);
    end
  endtask

  task automatic compare_outputs(string name);
    int mx;
    int my;
    int wx;
    int wy;
    longint height;
    for (int k = 0; k < REFERENCES; k++) begin
      mx = int'($signed(peaks[50*k +: 9]));
      wx = int'(peaks[50*k + 9 +: 16]);
      my = int'($signed(peaks[50*k + 25 +: 9]));
      wy = int'(peaks[50*k + 34 +: 16]);
      height = longint'(heights[24*k +: 24]);
      if ($isunknown(peaks) || $isunknown(heights) || mx != expected_mx[k] || my != expected_my[k]
          || wx != expected_wx[k] || wy != expected_wy[k] || height != expected_height[k]) begin
        errors++;
        $error("case %0d (%s) reference %0d: mx %0d my %0d wx %0d wy %0d h %0d, expected %0d %0d %0d %0d %0d (peak %0d)",
               cases, name, k, mx, my, wx, wy, height, expected_mx[k], expected_my[k],
               expected_wx[k], expected_wy[k], expected_height[k], expected_peak[k]);
      end
    end
  endtask

  // One fit. It checks the latency, the results and that they are held while
  // the lane sums change.
  task automatic run_case(string name);
    int latency;
    logic [PEAK_BITS-1:0] held_peaks;
    logic [71:0] held_heights;
    compute_expected();
    drive_inputs();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    latency = 1;
    while (done !== 1'b1) begin
      if (done !== 1'b0 || latency > 40) begin
        $fatal(1, "case %0d: done is %b after %0d cycles", cases, done, latency);
      end
      @(negedge clk);
      latency++;
    end
    if (latency != FIT_LATENCY) begin
      errors++;
      $error("case %0d: done after %0d cycles, expected %0d", cases, latency, FIT_LATENCY);
    end
    compare_outputs(name);
    held_peaks = peaks;
    held_heights = heights;
    for (int i = 0; i < LANES * LANE_SUM_BITS; i += 32) begin
      lane_sums[i +: 32] = $urandom();
    end
    repeat ($urandom_range(1, 3)) begin
      @(negedge clk);
      if (done !== 1'b0 || peaks !== held_peaks || heights !== held_heights) begin
        errors++;
        $error("case %0d: done %b or the results changed after done", cases, done);
      end
    end
    cases++;
    if (errors > 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Chosen covariance shapes. With T = 0 the covariance is 2500 A, so equal
  // A give equal Cs. With A = 0 it is -T B, all negative.
  task automatic run_chosen_case(int shape [OFFSETS], longint scale, bit negative, string name);
    longint product [REFERENCES][OFFSETS];
    longint reference [REFERENCES][OFFSETS];
    longint test;
    test = negative ? 64'd600000 : 64'd0;
    for (int k = 0; k < REFERENCES; k++) begin
      for (int j = 0; j < OFFSETS; j++) begin
        if (negative) begin
          product[k][j] = 0;
          reference[k][j] = longint'(shape[(j + k) % OFFSETS]) * scale;
        end else begin
          product[k][j] = longint'(shape[(j + 3 * k) % OFFSETS]) * scale;
          reference[k][j] = longint'($urandom_range(0, 70000));
        end
      end
    end
    set_totals(product, reference, test);
    run_case(name);
  endtask

  typedef int shape_t [OFFSETS];

  initial begin
    shape_t shapes [12];
    longint scales [CHOSEN_SCALES];
    longint product [REFERENCES][OFFSETS];
    longint reference [REFERENCES][OFFSETS];
    longint values [3];
    longint test;

    start = 1'b0;
    lane_sums = '0;
    centers = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (done !== 1'b0 || peaks !== '0 || heights !== '0) begin
      errors++;
      $error("outputs not cleared by reset");
    end

    // flat images, D = 0 and both axes rejected
    make_image_case(1'b1, 100, 1'b0, 0);
    run_case("flat");
    make_image_case(1'b1, 255, 1'b0, 0);
    run_case("flat 255");
    make_image_case(1'b1, 0, 1'b0, 0);
    run_case("flat 0");

    for (int n = 0; n < IMAGE_CASES; n++) begin
      make_image_case(1'b0, 0, n % 5 == 4, n % 3);
      run_case((n % 5 == 4) ? "inverted image" : "image");
    end

    // covariance shapes with ties, q = -32 and +32, window edges and flat rows
    shapes[0] = '{5, 5, 5, 5, 5, 5, 5, 5, 5};
    shapes[1] = '{1, 1, 9, 1, 1, 1, 9, 1, 1};
    shapes[2] = '{1, 1, 1, 1, 1, 9, 9, 1, 1};
    shapes[3] = '{9, 1, 1, 1, 9, 1, 1, 1, 1};
    shapes[4] = '{0, 0, 0, 8, 8, 2, 0, 0, 0};
    shapes[5] = '{0, 0, 0, 2, 8, 8, 0, 0, 0};
    shapes[6] = '{0, 8, 0, 0, 8, 0, 0, 2, 0};
    shapes[7] = '{0, 2, 0, 0, 8, 0, 0, 8, 0};
    shapes[8] = '{3, 4, 3, 6, 7, 6, 3, 4, 3};
    shapes[9] = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
    shapes[10] = '{9, 8, 7, 6, 5, 4, 3, 2, 1};
    shapes[11] = '{2, 7, 2, 7, 7, 7, 2, 7, 2};
    scales = '{64'd1, 64'd3, 64'd1000, 64'd1000000, 64'd18000000};
    foreach (shapes[s]) begin
      for (int c = 0; c < CHOSEN_SCALES; c++) begin
        run_chosen_case(shapes[s], scales[c], 1'b0, "shape");
        if (scales[c] <= 64'd1000) begin
          run_chosen_case(shapes[s], scales[c] * 70, 1'b1, "negative shape");
        end
      end
    end

    // random sums over the whole range, and near the top of it
    for (int n = 0; n < RANDOM_CASES; n++) begin
      for (int k = 0; k < REFERENCES; k++) begin
        for (int j = 0; j < OFFSETS; j++) begin
          if (n % 4 == 3) begin
            product[k][j] = MAX_PRODUCT_SUM - longint'($urandom_range(0, 3000000));
            reference[k][j] = MAX_PIXEL_SUM - longint'($urandom_range(0, 20000));
          end else begin
            product[k][j] = longint'($urandom_range(0, 162562500));
            reference[k][j] = longint'($urandom_range(0, 637500));
          end
        end
      end
      test = (n % 4 == 3) ? MAX_PIXEL_SUM : longint'($urandom_range(0, 637500));
      set_totals(product, reference, test);
      run_case("random");
    end

    // few distinct sums, so that many covariances tie
    for (int n = 0; n < TIE_CASES; n++) begin
      for (int v = 0; v < 3; v++) begin
        values[v] = longint'($urandom_range(0, 162562));
      end
      test = longint'($urandom_range(0, 637500));
      for (int k = 0; k < REFERENCES; k++) begin
        for (int j = 0; j < OFFSETS; j++) begin
          product[k][j] = values[$urandom_range(0, 2)] * 1000;
          reference[k][j] = 64'd300000;
        end
      end
      set_totals(product, reference, test);
      run_case("ties");
    end

    $display("%0d cases: %0d axes accepted (%0d with q = +-32, %0d weights saturated), %0d rejected (%0d with D = 0)",
             cases, accepted_axes, full_quotients, saturated_weights, rejected_axes, flat_axes);
    $display("peaks: %0d off centre, %0d tied, %0d negative", edge_peaks, tied_peaks, negative_peaks);
    if (errors != 0 || accepted_axes == 0 || rejected_axes == 0 || flat_axes == 0 || full_quotients == 0
        || saturated_weights == 0 || edge_peaks == 0 || tied_peaks == 0 || negative_peaks == 0) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
