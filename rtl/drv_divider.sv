// Radix-4 restoring divider for the sub-pixel quotient of the peak fit. It
// returns floor(numerator 2^(QUOTIENT_BITS-1) / divisor) for numerator below
// twice the divisor. Each cycle compares the doubled remainder with one, two
// and three divisors at once and retires two quotient bits, so the quotient is
// complete QUOTIENT_BITS / 2 edges after the start edge and is held until the
// next start.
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

  localparam int CYCLES = QUOTIENT_BITS / 2;
  localparam int COUNT_BITS = $clog2(CYCLES + 1);

  // The remainder stays below twice the divisor.
  logic [WIDTH:0]        remainder;
  logic [WIDTH+1:0]      divisor_once;
  logic [WIDTH+1:0]      divisor_twice;
  logic [WIDTH+1:0]      divisor_thrice;
  logic [COUNT_BITS-1:0] count;

  // digit selection
  logic [WIDTH+1:0] doubled;
  logic [WIDTH-1:0] less_once;
  logic [WIDTH-1:0] less_twice;
  logic [WIDTH-1:0] less_thrice;
  logic [1:0]       digit;
  logic [WIDTH-1:0] rest;

  always_comb begin
    doubled = {remainder, 1'b0};
    less_once = WIDTH'(doubled - divisor_once);
    less_twice = WIDTH'(doubled - divisor_twice);
    less_thrice = WIDTH'(doubled - divisor_thrice);
    if (doubled >= divisor_thrice) begin
      digit = 2'd3;
      rest = less_thrice;
    end else if (doubled >= divisor_twice) begin
      digit = 2'd2;
      rest = less_twice;
    end else if (doubled >= divisor_once) begin
      digit = 2'd1;
      rest = less_once;
    end else begin
      digit = 2'd0;
      rest = doubled[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_BITS'(CYCLES);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      divisor_once <= {2'b00, divisor};
      divisor_twice <= {1'b0, divisor, 1'b0};
      divisor_thrice <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end else if (count != '0) begin
      remainder <= {rest, 1'b0};
      quotient <= {quotient[QUOTIENT_BITS-3:0], digit};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) start |-> divisor != '0)
    else $error("drv_divider: division by zero");
  assert property (@(posedge clk) disable iff (!rst_n) start |-> {1'b0, numerator} < {divisor, 1'b0})
    else $error("drv_divider: quotient out of range");

endmodule
