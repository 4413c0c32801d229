// Sends each patch row's search centres and solves the row's shift once all
// four partitions have sent their peaks. A row's prior is read from the
// position table when its centres go out and waits in a four-entry queue
// until the row is solved. The weighted sums take one reference a cycle on
// shared multipliers, and each of the six axes then has its own restoring
// divider that retires two quotient bits a cycle.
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
  localparam int QUOTIENT_BITS = 10;
  localparam int DIVIDE_STEPS = QUOTIENT_BITS / 2;
  localparam int LOW_BITS = 5;
  localparam int LOW_PRODUCT_BITS = WEIGHT_BITS + 1 + LOW_BITS;
  localparam int HIGH_PRODUCT_BITS = WEIGHT_BITS + 1 + MEASURE_BITS - LOW_BITS;
  localparam int NUMERATOR_BITS = 28;
  localparam int DENOMINATOR_BITS = 19;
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

  // weighted sums, reference 0 in the start cycle, then 1 and 2
  logic [WEIGHT_BITS:0] weight_zero;
  logic [WEIGHT_BITS:0] weight_issue;
  logic [1:0]           issued;
  logic                 issuing;
  logic [1:0]           issue_reference;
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
      products_valid <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      issued <= {issued[0], start};
      products_valid <= issuing;
      sums_valid <= products_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!issuing) begin
      weight_issue <= weight_zero;
    end
    if (issuing) begin
      products_reference <= issue_reference;
    end
    if (products_valid) begin
      sums_reference <= products_reference;
    end
  end

  logic [2*DENOMINATOR_BITS-1:0] denominators;
  logic [2*NUMERATOR_BITS-1:0]   numerators;

  for (genvar axis = 0; axis < 2; axis++) begin : g_sum
    localparam int MEASURE_OFFSET = axis == 1 ? 25 : 0;
    localparam int WEIGHT_OFFSET = axis == 1 ? 34 : 9;

    logic [WEIGHT_BITS-1:0]              weight [STRIPES];
    logic [MEASURE_BITS-1:0]             measure [STRIPES];
    logic [7:0]                          prior_field;
    logic [DENOMINATOR_BITS-1:0]         weight_sum;
    logic [DENOMINATOR_BITS-1:0]         weight_sum_held;
    logic [LOW_PRODUCT_BITS-1:0]         low_product [STRIPES + 1];
    logic signed [HIGH_PRODUCT_BITS-1:0] high_product [STRIPES + 1];
    logic signed [NUMERATOR_BITS-1:0]    numerator_sum;

    // fields of the issued reference
    always_comb begin
      for (int s = 0; s < STRIPES; s++) begin
        weight[s] = peak_held[s][WEIGHT_OFFSET +: WEIGHT_BITS];
        measure[s] = peak_held[s][MEASURE_OFFSET +: MEASURE_BITS];
      end
      prior_field = prior[8 * axis +: 8];
    end

    always_comb begin
      weight_sum = DENOMINATOR_BITS'(weight_issue);
      for (int s = 0; s < STRIPES; s++) begin
        weight_sum = weight_sum + DENOMINATOR_BITS'(weight[s]);
      end
    end

    // Each product is kept as two short ones, w m[4:0] and w m[8:5], so the
    // multipliers fit the cycle; entry STRIPES holds W0 times the prior.
    always_ff @(posedge clk) begin
      if (issuing) begin
        for (int s = 0; s < STRIPES; s++) begin
          low_product[s] <= weight[s] * measure[s][LOW_BITS-1:0];
          high_product[s] <= $signed({1'b0, weight[s]}) * $signed(measure[s][MEASURE_BITS-1:LOW_BITS]);
        end
        low_product[STRIPES] <= weight_issue * prior_field[LOW_BITS-1:0];
        high_product[STRIPES] <= $signed(weight_issue) * $signed(prior_field[7:LOW_BITS]);
        weight_sum_held <= weight_sum;
      end
    end

    always_comb begin
      numerator_sum = '0;
      for (int s = 0; s <= STRIPES; s++) begin
        numerator_sum = numerator_sum + NUMERATOR_BITS'(low_product[s])
                        + (NUMERATOR_BITS'(high_product[s]) <<< LOW_BITS);
      end
    end

    always_ff @(posedge clk) begin
      if (products_valid) begin
        numerators[NUMERATOR_BITS*axis +: NUMERATOR_BITS] <= numerator_sum;
        denominators[DENOMINATOR_BITS*axis +: DENOMINATOR_BITS] <= weight_sum_held;
      end
    end
  end

  // divide |numerator| by the denominator, for each reference and axis
  logic [AXES*8-1:0]       solved;
  logic [REFERENCES*3-1:0] divide_count;

  for (genvar j = 0; j < AXES; j++) begin : g_divide
    localparam int REFERENCE = j / 2;
    localparam int AXIS = j % 2;

    logic signed [NUMERATOR_BITS-1:0] numerator;
    logic [DENOMINATOR_BITS-1:0]      denominator;
    logic [NUMERATOR_BITS-1:0]        magnitude;
    logic                             load;
    logic                             negative;
    logic [DENOMINATOR_BITS-1:0]      divisor;
    logic [DENOMINATOR_BITS-1:0]      remainder;
    logic [QUOTIENT_BITS-1:0]         dividend_low;
    logic [QUOTIENT_BITS-1:0]         quotient;
    logic [DENOMINATOR_BITS:0]        first_trial;
    logic [DENOMINATOR_BITS-1:0]      first_remainder;
    logic [DENOMINATOR_BITS:0]        second_trial;
    logic [DENOMINATOR_BITS-1:0]      second_remainder;
    logic [1:0]                       quotient_bits;
    logic signed [QUOTIENT_BITS:0]    signed_quotient;

    assign numerator = numerators[NUMERATOR_BITS*AXIS +: NUMERATOR_BITS];
    assign denominator = denominators[DENOMINATOR_BITS*AXIS +: DENOMINATOR_BITS];
    assign magnitude = numerator[NUMERATOR_BITS-1] ? NUMERATOR_BITS'(-numerator) : numerator;
    assign load = sums_valid && sums_reference == 2'(REFERENCE);

    // two restoring steps a cycle; the remainder stays below the divisor
    always_comb begin
      first_trial = {remainder, dividend_low[QUOTIENT_BITS-1]};
      quotient_bits[1] = first_trial >= {1'b0, divisor};
      first_remainder = DENOMINATOR_BITS'(quotient_bits[1] ? first_trial - {1'b0, divisor} : first_trial);
      second_trial = {first_remainder, dividend_low[QUOTIENT_BITS-2]};
      quotient_bits[0] = second_trial >= {1'b0, divisor};
      second_remainder = DENOMINATOR_BITS'(quotient_bits[0] ? second_trial - {1'b0, divisor} : second_trial);
    end

    always_ff @(posedge clk) begin
      if (load) begin
        negative <= numerator[NUMERATOR_BITS-1];
        divisor <= denominator;
        remainder <= DENOMINATOR_BITS'(magnitude >> QUOTIENT_BITS);
        dividend_low <= magnitude[QUOTIENT_BITS-1:0];
      end else if (divide_count[3*REFERENCE +: 3] != '0) begin
        remainder <= second_remainder;
        dividend_low <= dividend_low << 2;
        quotient <= {quotient[QUOTIENT_BITS-3:0], quotient_bits};
      end
    end

    // sign and saturation
    assign signed_quotient = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});

    always_comb begin
      if (signed_quotient > 11'sd127) begin
        solved[8*j +: 8] = 8'h7f;
      end else if (signed_quotient < -11'sd128) begin
        solved[8*j +: 8] = 8'h80;
      end else begin
        solved[8*j +: 8] = signed_quotient[7:0];
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> denominator != '0)
      else $error("drv_shift_solver: zero denominator");
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     load |-> (magnitude >> QUOTIENT_BITS) < NUMERATOR_BITS'(denominator))
      else $error("drv_shift_solver: quotient out of range");
  end

  for (genvar k = 0; k < REFERENCES; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        divide_count[3*k +: 3] <= '0;
      end else if (sums_valid && sums_reference == 2'(k)) begin
        divide_count[3*k +: 3] <= 3'(DIVIDE_STEPS);
      end else if (divide_count[3*k +: 3] != '0) begin
        divide_count[3*k +: 3] <= divide_count[3*k +: 3] - 1'b1;
      end
    end
  end

  // reference 2 is the last to finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= divide_count[8:6] == 3'd1;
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> queue_count != '0)
    else $error("drv_shift_solver: peaks of a row without a prior");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) table_read_valid |-> queue_count != 3'(QUEUE_DEPTH))
    else $error("drv_shift_solver: prior queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   start |-> !(issued != '0 || products_valid || sums_valid || divide_count != '0 || finish))
    else $error("drv_shift_solver: peaks of a row while the previous one is solved");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(advance && peak_valid != '0))
    else $error("drv_shift_solver: peaks of the next row while this one is issued");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (peak_got & peak_arrived) == '0)
    else $error("drv_shift_solver: second peak from one stripe before the row started");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wait_cycles <= 3'(ARRIVAL_SLACK))
    else $error("drv_shift_solver: stripes' peaks of one row arrived far apart");

endmodule
