// Peak fit of one partition. The three references pass in turn through the
// lane sum, the two-stage covariance multipliers and the fit stage, which
// finds the integer peak and registers the operands of the two axis divisions
// of that reference. The dividers start from those registers and retire one
// bit a cycle, and the outputs are formed once the last reference's quotients
// are complete, thirteen cycles after start.
module drv_peak_fit
  import drv_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  input  logic [LANES*LANE_SUM_BITS-1:0] lane_sums,
  input  logic [17:0]                    centers,
  output logic                           done,
  output logic [PEAK_BITS-1:0]           peaks,
  output logic [71:0]                    heights
);

  localparam int REFERENCES = 3;
  localparam int OFFSETS = 9;
  localparam int CENTER_OFFSET = 4;
  localparam int REFERENCE_PEAK_BITS = PEAK_BITS / REFERENCES;
  localparam int REFERENCE_SUM_BASE = REFERENCES * OFFSETS * PRODUCT_SUM_BITS;
  localparam int TEST_SUM_BASE = REFERENCE_SUM_BASE + REFERENCES * OFFSETS * PIXEL_SUM_BITS;
  localparam int COVARIANCE_BITS = 40;
  localparam int SCALED_BITS = 28;
  localparam int SLICE_BITS = 5;
  localparam int SLICES = PIXEL_SUM_BITS / SLICE_BITS;
  localparam int CURVATURE_BITS = 30;
  localparam int DIVISOR_BITS = 29;
  localparam int QUOTIENT_BITS = 6;
  localparam int FIT_CYCLE = 3;
  localparam int DIVIDE_CYCLE = FIT_CYCLE + 1;
  localparam int OUTPUT_CYCLE = DIVIDE_CYCLE + REFERENCES - 1 + QUOTIENT_BITS;

  // Schedule. timeline[c] is high c cycles after start. Reference k is summed
  // in cycle k, multiplied in k + 1 and k + 2, fitted in k + 3, and its peak
  // is finished and its divisions start in k + 4.
  logic [OUTPUT_CYCLE:1] timeline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeline <= '0;
    end else begin
      timeline <= {timeline[OUTPUT_CYCLE-1:1], start};
    end
  end

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start |-> timeline == '0)
    else $error("drv_peak_fit: start while busy");

  // lane sums
  logic [1:0] sum_select;

  always_comb begin
    if (timeline[1]) begin
      sum_select = 2'd1;
    end else if (timeline[2]) begin
      sum_select = 2'd2;
    end else begin
      sum_select = 2'd0;
    end
  end

  logic [PRODUCT_SUM_BITS-1:0] product_total [OFFSETS];
  logic [PIXEL_SUM_BITS-1:0]   reference_total [OFFSETS];
  logic [PIXEL_SUM_BITS-1:0]   test_total;

  always_comb begin
    test_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      test_total += lane_sums[lane*LANE_SUM_BITS + TEST_SUM_BASE +: PIXEL_SUM_BITS];
    end
    for (int j = 0; j < OFFSETS; j++) begin
      product_total[j] = '0;
      reference_total[j] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        product_total[j] += lane_sums[lane*LANE_SUM_BITS
                                      + PRODUCT_SUM_BITS*(OFFSETS*sum_select + j)
                                      +: PRODUCT_SUM_BITS];
        reference_total[j] += lane_sums[lane*LANE_SUM_BITS + REFERENCE_SUM_BASE
                                        + PIXEL_SUM_BITS*(OFFSETS*sum_select + j)
                                        +: PIXEL_SUM_BITS];
      end
    end
  end

  logic [PRODUCT_SUM_BITS-1:0] product_sum [OFFSETS];
  logic [PIXEL_SUM_BITS-1:0]   reference_sum [OFFSETS];
  logic [PIXEL_SUM_BITS-1:0]   test_sum;

  always_ff @(posedge clk) begin
    product_sum <= product_total;
    reference_sum <= reference_total;
    test_sum <= test_total;
  end

  // Covariance, first multiplier stage. T B is split into partial products
  // over slices of B, which the second stage adds. Arithmetic is modulo 2^40,
  // which is exact because C fits in 40 bits signed.
  logic [COVARIANCE_BITS-1:0]                scaled_product [OFFSETS];
  logic [PIXEL_SUM_BITS+SLICE_BITS-1:0]      partial_product [OFFSETS][SLICES];

  always_ff @(posedge clk) begin
    for (int j = 0; j < OFFSETS; j++) begin
      scaled_product[j] <= COVARIANCE_BITS'(product_sum[j]) * COVARIANCE_BITS'(SET_PIXELS);
      for (int slice = 0; slice < SLICES; slice++) begin
        partial_product[j][slice] <= test_sum * reference_sum[j][SLICE_BITS*slice +: SLICE_BITS];
      end
    end
  end

  // covariance, second multiplier stage and TC
  logic [COVARIANCE_BITS-1:0]    covariance [OFFSETS];
  logic signed [SCALED_BITS-1:0] scaled [OFFSETS];

  always_comb begin
    for (int j = 0; j < OFFSETS; j++) begin
      covariance[j] = scaled_product[j];
      for (int slice = 0; slice < SLICES; slice++) begin
        covariance[j] -= COVARIANCE_BITS'(partial_product[j][slice]) << (SLICE_BITS*slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < OFFSETS; j++) begin
      scaled[j] <= covariance[j][COVARIANCE_BITS-1:COVARIANCE_BITS-SCALED_BITS];
    end
  end

  logic [1:0] fit_reference;

  always_comb begin
    if (timeline[FIT_CYCLE+1]) begin
      fit_reference = 2'd1;
    end else if (timeline[FIT_CYCLE+2]) begin
      fit_reference = 2'd2;
    end else begin
      fit_reference = 2'd0;
    end
  end

  logic fit_load;

  assign fit_load = timeline[FIT_CYCLE] || timeline[FIT_CYCLE+1] || timeline[FIT_CYCLE+2];

  // Axis fit, x from the centre row and y from the centre column. Index 0 is
  // the x axis, 1 the y axis.
  logic signed [SCALED_BITS-1:0]    side_low [2];
  logic signed [SCALED_BITS-1:0]    side_high [2];
  logic signed [CURVATURE_BITS-1:0] curvature [2];
  logic signed [SCALED_BITS:0]      slope [2];
  logic signed [SCALED_BITS:0]      reversed_slope [2];
  logic [DIVISOR_BITS-1:0]          slope_magnitude [2];
  logic                             accept [2];
  logic [WEIGHT_BITS-1:0]           weight [2];

  always_comb begin
    side_low[0] = scaled[CENTER_OFFSET-1];
    side_high[0] = scaled[CENTER_OFFSET+1];
    side_low[1] = scaled[CENTER_OFFSET-3];
    side_high[1] = scaled[CENTER_OFFSET+3];
    for (int axis = 0; axis < 2; axis++) begin
      curvature[axis] = (CURVATURE_BITS'(scaled[CENTER_OFFSET]) <<< 1)
                      - CURVATURE_BITS'(side_low[axis])
                      - CURVATURE_BITS'(side_high[axis]);
      // Both differences are formed at once, so the magnitude needs no
      // negation behind the subtraction.
      slope[axis] = (SCALED_BITS+1)'(side_high[axis]) - (SCALED_BITS+1)'(side_low[axis]);
      reversed_slope[axis] = (SCALED_BITS+1)'(side_low[axis]) - (SCALED_BITS+1)'(side_high[axis]);
      slope_magnitude[axis] = slope[axis][SCALED_BITS]
                            ? DIVISOR_BITS'(reversed_slope[axis])
                            : DIVISOR_BITS'(slope[axis]);
      accept[axis] = scaled[CENTER_OFFSET] >= side_low[axis]
                  && scaled[CENTER_OFFSET] >= side_high[axis]
                  && !curvature[axis][CURVATURE_BITS-1]
                  && curvature[axis] != '0;
      if (curvature[axis][CURVATURE_BITS-2:WEIGHT_BITS+6] != '0) begin
        weight[axis] = '1;
      end else begin
        weight[axis] = curvature[axis][WEIGHT_BITS+5:6];
      end
    end
  end

  logic                       axis_accepted [REFERENCES][2];
  logic                       axis_negative [REFERENCES][2];
  logic [WEIGHT_BITS-1:0]     axis_weight [REFERENCES][2];
  logic [QUOTIENT_BITS-1:0]   axis_quotient [REFERENCES][2];
  logic [DIVISOR_BITS-1:0]    divide_numerator [2];
  logic [DIVISOR_BITS-1:0]    divide_divisor [2];
  logic [REFERENCES-1:0][1:0] divide_start;

  always_ff @(posedge clk) begin
    if (fit_load) begin
      for (int axis = 0; axis < 2; axis++) begin
        axis_accepted[fit_reference][axis] <= accept[axis];
        axis_negative[fit_reference][axis] <= slope[axis][SCALED_BITS];
        axis_weight[fit_reference][axis] <= weight[axis];
        divide_numerator[axis] <= slope_magnitude[axis];
        divide_divisor[axis] <= curvature[axis][DIVISOR_BITS-1:0];
      end
    end
  end

  // Divisions, reference k from cycle DIVIDE_CYCLE + k. The start comes
  // straight from a register because it steers every bit of the first step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_start <= '0;
    end else begin
      for (int k = 0; k < REFERENCES; k++) begin
        for (int axis = 0; axis < 2; axis++) begin
          divide_start[k][axis] <= timeline[FIT_CYCLE+k] && accept[axis];
        end
      end
    end
  end

  for (genvar k = 0; k < REFERENCES; k++) begin : g_reference
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      drv_divider #(
        .WIDTH         (DIVISOR_BITS),
        .QUOTIENT_BITS (QUOTIENT_BITS)
      ) u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (divide_start[k][axis]),
        .numerator (divide_numerator[axis]),
        .divisor   (divide_divisor[axis]),
        .quotient  (axis_quotient[k][axis])
      );
    end
  end

  // Integer peak, first half, which keeps the first largest of each row of
  // three. Ties go to the lower index, so a later offset wins only when it is
  // strictly larger.
  logic signed [SCALED_BITS-1:0] row_value [3];
  logic [1:0]                    row_column [3];

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      row_value[row] = scaled[3*row];
      row_column[row] = 2'd0;
      for (int column = 1; column < 3; column++) begin
        if (scaled[3*row + column] > row_value[row]) begin
          row_value[row] = scaled[3*row + column];
          row_column[row] = 2'(column);
        end
      end
    end
  end

  logic signed [SCALED_BITS-1:0] row_best [3];
  logic [1:0]                    row_best_column [3];
  logic [1:0]                    peak_reference;

  always_ff @(posedge clk) begin
    row_best <= row_value;
    row_best_column <= row_column;
    peak_reference <= fit_reference;
  end

  // integer peak, second half, and TH
  logic signed [SCALED_BITS-1:0] peak_value;
  logic [1:0]                    peak_row;

  always_comb begin
    peak_value = row_best[0];
    peak_row = 2'd0;
    for (int row = 1; row < 3; row++) begin
      if (row_best[row] > peak_value) begin
        peak_value = row_best[row];
        peak_row = 2'(row);
      end
    end
  end

  logic                   peak_load;
  logic [1:0]             peak_position [REFERENCES][2];
  logic [HEIGHT_BITS-1:0] peak_height [REFERENCES];

  assign peak_load = timeline[FIT_CYCLE+1] || timeline[FIT_CYCLE+2] || timeline[FIT_CYCLE+3];

  always_ff @(posedge clk) begin
    if (peak_load) begin
      peak_position[peak_reference][0] <= row_best_column[peak_row];
      peak_position[peak_reference][1] <= peak_row;
      if (peak_value[SCALED_BITS-1]) begin
        peak_height[peak_reference] <= '0;
      end else begin
        peak_height[peak_reference] <= peak_value[HEIGHT_BITS+2:3];
      end
    end
  end

  // Measurements. An accepted axis gives 64 c + q, a rejected one 64 (c + o*),
  // where o* is the peak's offset along that axis.
  logic signed [MEASURE_BITS-1:0] center [REFERENCES][2];
  logic signed [MEASURE_BITS-1:0] offset [REFERENCES][2];
  logic signed [MEASURE_BITS-1:0] fraction [REFERENCES][2];
  logic signed [MEASURE_BITS-1:0] measure [REFERENCES][2];
  logic [WEIGHT_BITS-1:0]         measure_weight [REFERENCES][2];

  always_comb begin
    for (int k = 0; k < REFERENCES; k++) begin
      for (int axis = 0; axis < 2; axis++) begin
        center[k][axis] = MEASURE_BITS'($signed(centers[6*k + 3*axis +: CENTER_BITS]));
        offset[k][axis] = $signed(MEASURE_BITS'(peak_position[k][axis])) - 9'sd1;
        if (axis_negative[k][axis]) begin
          fraction[k][axis] = -$signed(MEASURE_BITS'(axis_quotient[k][axis]));
        end else begin
          fraction[k][axis] = $signed(MEASURE_BITS'(axis_quotient[k][axis]));
        end
        if (axis_accepted[k][axis]) begin
          measure[k][axis] = (center[k][axis] <<< 6) + fraction[k][axis];
          measure_weight[k][axis] = axis_weight[k][axis];
        end else begin
          measure[k][axis] = (center[k][axis] + offset[k][axis]) <<< 6;
          measure_weight[k][axis] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      peaks <= '0;
      heights <= '0;
    end else begin
      done <= timeline[OUTPUT_CYCLE];
      if (timeline[OUTPUT_CYCLE]) begin
        for (int k = 0; k < REFERENCES; k++) begin
          peaks[REFERENCE_PEAK_BITS*k +: REFERENCE_PEAK_BITS] <=
            {measure_weight[k][1], measure[k][1], measure_weight[k][0], measure[k][0]};
          heights[HEIGHT_BITS*k +: HEIGHT_BITS] <= peak_height[k];
        end
      end
    end
  end

endmodule
