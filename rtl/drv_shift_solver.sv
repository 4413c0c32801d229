// Sends each patch row's search centres and solves the row's shift once all
// four partitions have sent their peaks. A row's prior is read from the
// position table when its centres go out and waits in a four-entry queue
// until the row is solved. The weighted sums take one reference a cycle on
// shared multipliers, whose operands are registered first, and each of the
// six axes then has its own restoring divider. The divider's first step only
// decides whether the quotient saturates, and the next seven retire one
// quotient bit a cycle.
module drv_shift_solver
  import drv_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [WEIGHT_BITS-1:0]                    prior_weight,
  input  logic                                      center_request,
  input  logic [7:0]                                center_row,
  input  logic                                      center_first,
  input  logic                                      center_last,
  output logic                                      center_done,
  output logic                                      table_read,
  output logic [7:0]                                table_address,
  output logic                                      table_first,
  input  logic                                      table_read_valid,
  input  logic [SHIFT_BITS-1:0]                     table_read_data,
  input  logic [STRIPES-1:0]                        peak_valid,
  input  logic [STRIPES-1:0][PEAK_BITS-1:0]         peak_data,
  output logic [STRIPES-1:0]                        solve_center_valid,
  output logic [STRIPES-1:0][CENTER_DATA_BITS-1:0]  solve_center_data,
  output logic [STRIPES-1:0]                        solve_shift_valid,
  output logic [STRIPES-1:0][SHIFT_BITS-1:0]        solve_shift_data,
  output logic                                      shift_valid,
  output logic [SHIFT_BITS-1:0]                     shift_data
);

  localparam int AXES = 6;
  localparam int QUEUE_DEPTH = 4;
  localparam int REFERENCES = 3;
  localparam int QUOTIENT_BITS = 8;
  localparam int LOW_BITS = 5;
  localparam int LOW_PRODUCT_BITS = WEIGHT_BITS + 1 + LOW_BITS;
  localparam int HIGH_PRODUCT_BITS = WEIGHT_BITS + 1 + MEASURE_BITS - LOW_BITS;
  localparam int LOW_SUM_BITS = LOW_PRODUCT_BITS + 3;
  localparam int HIGH_SUM_BITS = HIGH_PRODUCT_BITS + 3;
  localparam int NUMERATOR_BITS = 28;
  localparam int DENOMINATOR_BITS = 19;
  localparam int PARTIAL_BITS = NUMERATOR_BITS - QUOTIENT_BITS;
  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);
  localparam int ARRIVAL_SLACK = 4;

  // centre requests
  logic                  center_busy;
  logic [2:0]            queue_count;
  logic [SHIFT_BITS-1:0] queue [QUEUE_DEPTH];
  logic [15:0]           prior;
  logic [17:0]           centres;

  assign table_read = center_request && !center_busy && queue_count != 3'(QUEUE_DEPTH);
  assign table_address = center_row;
  assign table_first = center_first;
  assign center_done = table_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_busy <= 1'b0;
    end else if (table_read) begin
      center_busy <= 1'b1;
    end else if (table_read_valid) begin
      center_busy <= 1'b0;
    end
  end

  // centre = (prior + 32) >>> 6, rounded to the nearest pixel
  for (genvar j = 0; j < AXES; j++) begin : g_centre
    logic signed [8:0] rounded;

    assign rounded = $signed({table_read_data[8*j+7], table_read_data[8*j +: 8]}) + 9'sd32;
    assign centres[3*j +: 3] = 3'(rounded >>> 6);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_center_valid <= '0;
    end else begin
      solve_center_valid <= {STRIPES{table_read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_valid) begin
      solve_center_data <= {STRIPES{center_last, center_first, centres}};
    end
  end

  // Prior queue with its head in entry 0, so the solve reads a register. The
  // head moves down one reference each time a reference is issued, and is
  // popped once the last one has taken its prior.
  logic start;
  logic pop;
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(table_read_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (table_read_valid && 3'(i) == queue_count - 3'(pop)) begin
        queue[i] <= table_read_data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end else if (advance && i == 0) begin
        queue[i] <= queue[i] >> 16;
      end
    end
  end

  assign prior = queue[0][15:0];

  // peak input registers
  logic [STRIPES-1:0]                peak_arrived;
  logic [STRIPES-1:0][PEAK_BITS-1:0] peak_held;
  logic [STRIPES-1:0]                peak_got;
  logic [STRIPES-1:0]                arrived;
  logic [2:0]                        wait_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_arrived <= '0;
    end else begin
      peak_arrived <= peak_valid;
    end
  end

  // The held peaks also move down one reference at each issue, so the
  // multipliers always read bits [49:0].
  for (genvar s = 0; s < STRIPES; s++) begin : g_peak
    always_ff @(posedge clk) begin
      if (peak_valid[s]) begin
        peak_held[s] <= peak_data[s];
      end else if (advance) begin
        peak_held[s] <= peak_held[s] >> 50;
      end
    end
  end

  // row start once every stripe has arrived
  assign arrived = peak_got | peak_arrived;
  assign start = &arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_got <= '0;
      wait_cycles <= '0;
    end else begin
      peak_got <= start ? '0 : arrived;
      wait_cycles <= (|arrived && !start) ? wait_cycles + 1'b1 : 3'd0;
    end
  end

  // weighted sums, reference 0 issued in the start cycle, then 1 and 2
  logic [WEIGHT_BITS:0] weight_zero;
  logic [WEIGHT_BITS:0] weight_issue;
  logic [1:0]           issued;
  logic                 issuing;
  logic [1:0]           issue_reference;
  logic                 operands_valid;
  logic [1:0]           operands_reference;
  logic                 products_valid;
  logic [1:0]           products_reference;
  logic                 sums_valid;
  logic [1:0]           sums_reference;
  logic                 finish;

  assign weight_zero = prior_weight == '0 ? 17'd1 : {1'b0, prior_weight};
  assign issuing = start || issued != '0;
  assign issue_reference = start ? 2'd0 : (issued[0] ? 2'd1 : 2'd2);
  assign pop = issued[1];
  assign advance = start || issued[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      operands_valid <= 1'b0;
      products_valid <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      issued <= {issued[0], start};
      operands_valid <= issuing;
      products_valid <= operands_valid;
      sums_valid <= products_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!issuing) begin
      weight_issue <= weight_zero;
    end
    if (issuing) begin
      operands_reference <= issue_reference;
    end
    if (operands_valid) begin
      products_reference <= operands_reference;
    end
    if (products_valid) begin
      sums_reference <= products_reference;
    end
  end

  logic [2*DENOMINATOR_BITS-1:0] denominators;
  logic [2*NUMERATOR_BITS-1:0]   magnitudes;
  logic [1:0]                    negatives;

  for (genvar axis = 0; axis < 2; axis++) begin : g_sum
    localparam int MEASURE_OFFSET = axis == 1 ? 25 : 0;
    localparam int WEIGHT_OFFSET = axis == 1 ? 34 : 9;

    logic [WEIGHT_BITS-1:0]              weight [STRIPES];
    logic [MEASURE_BITS-1:0]             measure [STRIPES];
    logic [7:0]                          prior_field;
    logic [WEIGHT_BITS-1:0]              operand_weight [STRIPES];
    logic [MEASURE_BITS-1:0]             operand_measure [STRIPES];
    logic [7:0]                          operand_prior;
    logic [WEIGHT_BITS:0]                operand_weight_zero;
    logic [DENOMINATOR_BITS-1:0]         weight_sum;
    logic [DENOMINATOR_BITS-1:0]         weight_sum_held;
    logic [LOW_PRODUCT_BITS-1:0]         low_product [STRIPES + 1];
    logic signed [HIGH_PRODUCT_BITS-1:0] high_product [STRIPES + 1];
    logic [LOW_SUM_BITS-1:0]             low_total;
    logic signed [HIGH_SUM_BITS-1:0]     high_total;
    logic [LOW_SUM_BITS-1:0]             low_sum;
    logic signed [HIGH_SUM_BITS-1:0]     high_sum;
    logic [NUMERATOR_BITS-1:0]           low_term;
    logic [NUMERATOR_BITS-1:0]           high_term;
    logic signed [NUMERATOR_BITS-1:0]    numerator;
    logic [NUMERATOR_BITS-1:0]           negated;

    // fields of the issued reference
    always_comb begin
      for (int s = 0; s < STRIPES; s++) begin
        weight[s] = peak_held[s][WEIGHT_OFFSET +: WEIGHT_BITS];
        measure[s] = peak_held[s][MEASURE_OFFSET +: MEASURE_BITS];
      end
      prior_field = prior[8 * axis +: 8];
    end

    // operand registers, so that the multipliers start from registers of
    // their own rather than from the shifting queue and held peaks
    always_ff @(posedge clk) begin
      if (issuing) begin
        operand_weight <= weight;
        operand_measure <= measure;
        operand_prior <= prior_field;
        operand_weight_zero <= weight_issue;
      end
    end

    always_comb begin
      weight_sum = DENOMINATOR_BITS'(operand_weight_zero);
      for (int s = 0; s < STRIPES; s++) begin
        weight_sum = weight_sum + DENOMINATOR_BITS'(operand_weight[s]);
      end
    end

    // Each product is kept as two short ones, w m[4:0] and w m[8:5], so the
    // multipliers fit the cycle; entry STRIPES holds W0 times the prior.
    always_ff @(posedge clk) begin
      if (operands_valid) begin
        for (int s = 0; s < STRIPES; s++) begin
          low_product[s] <= operand_weight[s] * operand_measure[s][LOW_BITS-1:0];
          high_product[s] <= $signed({1'b0, operand_weight[s]})
                             * $signed(operand_measure[s][MEASURE_BITS-1:LOW_BITS]);
        end
        low_product[STRIPES] <= operand_weight_zero * operand_prior[LOW_BITS-1:0];
        high_product[STRIPES] <= $signed(operand_weight_zero) * $signed(operand_prior[7:LOW_BITS]);
        weight_sum_held <= weight_sum;
      end
    end

    // the low and high halves are summed apart
    always_comb begin
      low_total = '0;
      high_total = '0;
      for (int s = 0; s <= STRIPES; s++) begin
        low_total = low_total + LOW_SUM_BITS'(low_product[s]);
        high_total = high_total + HIGH_SUM_BITS'(high_product[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (products_valid) begin
        low_sum <= low_total;
        high_sum <= high_total;
        denominators[DENOMINATOR_BITS*axis +: DENOMINATOR_BITS] <= weight_sum_held;
      end
    end

    // The halves are joined in the dividers' load cycle. The numerator and
    // its negation, ~a + ~b + 2, are added side by side so that no negation
    // follows the sum. Arithmetic is modulo 2^28, which is exact because the
    // numerator fits in 27 bits signed.
    always_comb begin
      low_term = NUMERATOR_BITS'(low_sum);
      high_term = NUMERATOR_BITS'(high_sum) << LOW_BITS;
      numerator = $signed(low_term + high_term);
      negated = ~low_term + ~high_term + NUMERATOR_BITS'(2);
      magnitudes[NUMERATOR_BITS*axis +: NUMERATOR_BITS] = numerator[NUMERATOR_BITS-1] ? negated : numerator;
      negatives[axis] = numerator[NUMERATOR_BITS-1];
    end
  end

  // Divide |numerator| by the denominator, for each reference and axis. The
  // first step compares |numerator| >> 7 with the denominator, which is the
  // test for a quotient of 128 or more, so any numerator saturates correctly.
  logic [AXES*8-1:0]                solved;
  logic [REFERENCES*COUNT_BITS-1:0] divide_count;

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar j = 0; j < AXES; j++) begin : g_divide
    localparam int REFERENCE = j / 2;
    localparam int AXIS = j % 2;

    logic [DENOMINATOR_BITS-1:0]      denominator;
    logic [NUMERATOR_BITS-1:0]        magnitude;
    logic                             load;
    logic                             negative;
    logic [DENOMINATOR_BITS-1:0]      divisor;
    logic [PARTIAL_BITS-1:0]          partial;
    logic [QUOTIENT_BITS-1:0]         dividend_low;
    logic [QUOTIENT_BITS-1:0]         quotient;
    logic [PARTIAL_BITS:0]            trial;
    logic [PARTIAL_BITS+1:0]          difference;
    logic                             fits;
    logic                             saturated;
    logic [7:0]                       quotient_low;

    assign denominator = denominators[DENOMINATOR_BITS*AXIS +: DENOMINATOR_BITS];
    assign magnitude = magnitudes[NUMERATOR_BITS*AXIS +: NUMERATOR_BITS];
    assign load = sums_valid && sums_reference == 2'(REFERENCE);

    // one restoring step a cycle; after an unsaturated first step the
    // remainder stays below the divisor
    always_comb begin
      trial = {partial, dividend_low[QUOTIENT_BITS-1]};
      difference = {1'b0, trial} - (PARTIAL_BITS+2)'(divisor);
      fits = !difference[PARTIAL_BITS+1];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        negative <= negatives[AXIS];
        divisor <= denominator;
        partial <= PARTIAL_BITS'(magnitude >> QUOTIENT_BITS);
        dividend_low <= magnitude[QUOTIENT_BITS-1:0];
      end else if (divide_count[COUNT_BITS*REFERENCE +: COUNT_BITS] != '0) begin
        partial <= fits ? difference[PARTIAL_BITS-1:0] : trial[PARTIAL_BITS-1:0];
        dividend_low <= dividend_low << 1;
        quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
      end
    end

    // sign and saturation
    assign saturated = quotient[QUOTIENT_BITS-1];
    assign quotient_low = {1'b0, quotient[QUOTIENT_BITS-2:0]};

    always_comb begin
      if (saturated) begin
        solved[8*j +: 8] = negative ? 8'h80 : 8'h7f;
      end else if (negative) begin
        solved[8*j +: 8] = -quotient_low;
      end else begin
        solved[8*j +: 8] = quotient_low;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) load |-> denominator != '0)
      else $error("drv_shift_solver: zero denominator");
  end

  for (genvar k = 0; k < REFERENCES; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        divide_count[COUNT_BITS*k +: COUNT_BITS] <= '0;
      end else if (sums_valid && sums_reference == 2'(k)) begin
        divide_count[COUNT_BITS*k +: COUNT_BITS] <= COUNT_BITS'(QUOTIENT_BITS);
      end else if (divide_count[COUNT_BITS*k +: COUNT_BITS] != '0) begin
        divide_count[COUNT_BITS*k +: COUNT_BITS] <= divide_count[COUNT_BITS*k +: COUNT_BITS] - 1'b1;
      end
    end
  end

  // reference 2 is the last to finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= divide_count[COUNT_BITS*(REFERENCES-1) +: COUNT_BITS] == COUNT_BITS'(1);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      solve_shift_valid <= '0;
    end else begin
      shift_valid <= finish;
      solve_shift_valid <= {STRIPES{finish}};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      shift_data <= solved;
      solve_shift_data <= {STRIPES{solved}};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start |-> queue_count != '0)
    else $error("drv_shift_solver: peaks of a row without a prior");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) table_read_valid |-> queue_count != 3'(QUEUE_DEPTH))
    else $error("drv_shift_solver: prior queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   start |-> !(issued != '0 || operands_valid || products_valid || sums_valid
                               || divide_count != '0 || finish))
    else $error("drv_shift_solver: peaks of a row while the previous one is solved");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(advance && peak_valid != '0))
    else $error("drv_shift_solver: peaks of the next row while this one is issued");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (peak_got & peak_arrived) == '0)
    else $error("drv_shift_solver: second peak from one stripe before the row started");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) wait_cycles <= 3'(ARRIVAL_SLACK))
    else $error("drv_shift_solver: stripes' peaks of one row arrived far apart");

endmodule
