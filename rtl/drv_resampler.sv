// Bilinear interpolation of the three references of one lane. The inputs are
// registered, the horizontal pass forms top and bottom, and the vertical pass
// forms the 8-bit result rounded half up (truncation TR). Each pass uses
// a (64 - f) + b f = 64 a + (b - a) f, one signed multiply instead of two.
module drv_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [95:0] neighbours,
  input  logic [35:0] fractions,
  output logic        out_valid,
  output logic [23:0] pixels
);

  localparam int REFERENCES = 3;

  // input registers
  logic       input_valid;
  logic [7:0] upper_left [REFERENCES];
  logic [7:0] upper_right [REFERENCES];
  logic [7:0] lower_left [REFERENCES];
  logic [7:0] lower_right [REFERENCES];
  logic [5:0] fraction_x [REFERENCES];
  logic [5:0] fraction_y [REFERENCES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < REFERENCES; k++) begin
      upper_left[k] <= neighbours[32*k +: 8];
      upper_right[k] <= neighbours[32*k + 8 +: 8];
      lower_left[k] <= neighbours[32*k + 16 +: 8];
      lower_right[k] <= neighbours[32*k + 24 +: 8];
      fraction_x[k] <= fractions[12*k +: 6];
      fraction_y[k] <= fractions[12*k + 6 +: 6];
    end
  end

  // horizontal pass
  logic signed [8:0]  upper_step [REFERENCES];
  logic signed [8:0]  lower_step [REFERENCES];
  logic signed [15:0] upper_slope [REFERENCES];
  logic signed [15:0] lower_slope [REFERENCES];

  always_comb begin
    for (int k = 0; k < REFERENCES; k++) begin
      upper_step[k] = $signed({1'b0, upper_right[k]}) - $signed({1'b0, upper_left[k]});
      lower_step[k] = $signed({1'b0, lower_right[k]}) - $signed({1'b0, lower_left[k]});
      upper_slope[k] = upper_step[k] * $signed({1'b0, fraction_x[k]});
      lower_slope[k] = lower_step[k] * $signed({1'b0, fraction_x[k]});
    end
  end

  logic        top_valid;
  logic [13:0] top [REFERENCES];
  logic [13:0] bottom [REFERENCES];
  logic [5:0]  top_fraction_y [REFERENCES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < REFERENCES; k++) begin
      top[k] <= 14'($signed({2'b00, upper_left[k], 6'b000000}) + upper_slope[k]);
      bottom[k] <= 14'($signed({2'b00, lower_left[k], 6'b000000}) + lower_slope[k]);
      top_fraction_y[k] <= fraction_y[k];
    end
  end

  // vertical pass and rounding
  logic signed [14:0] vertical_step [REFERENCES];
  logic signed [21:0] vertical_slope [REFERENCES];
  logic signed [22:0] blended [REFERENCES];

  always_comb begin
    for (int k = 0; k < REFERENCES; k++) begin
      vertical_step[k] = $signed({1'b0, bottom[k]}) - $signed({1'b0, top[k]});
      vertical_slope[k] = vertical_step[k] * $signed({1'b0, top_fraction_y[k]});
      blended[k] = $signed({3'b000, top[k], 6'b000000}) + 23'(vertical_slope[k]) + 23'sd2048;
    end
  end

  logic [7:0] result [REFERENCES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < REFERENCES; k++) begin
      result[k] <= 8'(blended[k] >>> 12);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      top_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      input_valid <= valid;
      top_valid <= input_valid;
      out_valid <= top_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < REFERENCES; k++) begin
      pixels[8*k +: 8] = result[k];
    end
  end

endmodule
