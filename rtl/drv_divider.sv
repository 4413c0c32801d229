// Restoring divider for the sub-pixel quotient of the peak fit. It returns
// floor(numerator 2^(QUOTIENT_BITS-1) / divisor) for numerator below twice the
// divisor, one quotient bit a cycle. The start edge already takes the first
// step from the operands, which must come straight from registers, so the
// quotient is complete QUOTIENT_BITS edges after start, counting the start
// edge, and is held until the next start.
module drv_divider #(
  parameter int WIDTH = 29,
  parameter int QUOTIENT_BITS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [WIDTH-1:0]         numerator,
  input  logic [WIDTH-1:0]         divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS);

  // The remainder stays below the divisor after each step.
  logic [WIDTH-1:0]      remainder;
  logic [WIDTH-1:0]      divisor_held;
  logic [COUNT_BITS-1:0] count;

  // one step; the first compares the numerator itself, which is below twice the divisor
  logic [WIDTH:0]   trial;
  logic [WIDTH-1:0] step_divisor;
  logic [WIDTH:0]   difference;
  logic             fits;

  always_comb begin
    if (start) begin
      trial = {1'b0, numerator};
      step_divisor = divisor;
    end else begin
      trial = {remainder, 1'b0};
      step_divisor = divisor_held;
    end
    difference = trial - {1'b0, step_divisor};
    fits = !difference[WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_BITS'(QUOTIENT_BITS - 1);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start || count != '0) begin
      remainder <= fits ? difference[WIDTH-1:0] : trial[WIDTH-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
    end
    if (start) begin
      divisor_held <= divisor;
    end
  end

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start |-> divisor != '0)
    else $error("drv_divider: division by zero");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start |-> {1'b0, numerator} < {divisor, 1'b0})
    else $error("drv_divider: quotient out of range");

endmodule
