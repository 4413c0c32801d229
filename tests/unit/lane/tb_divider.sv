// Divider unit test against floor(32 n / d) over the range of the fit
module tb_divider;

  localparam int WIDTH = 29;
  localparam int QUOTIENT_BITS = 6;
  localparam int LATENCY = QUOTIENT_BITS - 1;
  localparam int DIVISIONS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                     start;
  logic [WIDTH-1:0]         numerator;
  logic [WIDTH-1:0]         divisor;
  logic [QUOTIENT_BITS-1:0] quotient;

  drv_divider #(
    .WIDTH         (WIDTH),
    .QUOTIENT_BITS (QUOTIENT_BITS)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .numerator (numerator),
    .divisor   (divisor),
    .quotient  (quotient)
  );

  int errors = 0;
  int full = 0;
  int zero = 0;

  // divisor of random length, numerator below twice the divisor with its corners
  task automatic pick(output longint dividend, output longint divide_by);
    int length;
    length = $urandom_range(1, WIDTH);
    divide_by = longint'($urandom()) & ((64'd1 << length) - 1);
    if (divide_by == 0) begin
      divide_by = 1;
    end
    if ($urandom_range(0, 3) == 0) begin
      divide_by = (64'd1 << WIDTH) - 1 - longint'($urandom_range(0, 3));
    end
    case ($urandom_range(0, 7))
      0: dividend = 0;
      1: dividend = divide_by;
      2: dividend = divide_by - 1;
      3: dividend = 2 * divide_by - 1;
      default: dividend = longint'($urandom()) % (2 * divide_by);
    endcase
    if (dividend >= (64'd1 << WIDTH)) begin
      dividend = (64'd1 << WIDTH) - 1;
    end
  endtask

  initial begin
    longint dividend;
    longint divide_by;
    longint expected;
    start = 1'b0;
    numerator = '0;
    divisor = '1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < DIVISIONS; n++) begin
      pick(dividend, divide_by);
      expected = (dividend * 32) / divide_by;
      numerator = WIDTH'(dividend);
      divisor = WIDTH'(divide_by);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      numerator = WIDTH'($urandom());
      divisor = WIDTH'($urandom());
      repeat (LATENCY) @(negedge clk);
      // complete LATENCY edges after the start edge, then held
      for (int hold = 0; hold <= n % 3; hold++) begin
        if (quotient !== QUOTIENT_BITS'(expected)) begin
          errors++;
          $error("%0d * 32 / %0d: quotient %0d, expected %0d", dividend, divide_by, quotient, expected);
        end
        if (hold < n % 3) begin
          @(negedge clk);
        end
      end
      if (expected == 32) begin
        full++;
      end
      if (expected == 0) begin
        zero++;
      end
      if (errors > 10) begin
        $fatal(1, "too many errors");
      end
    end
    $display("%0d divisions, %0d with quotient 32, %0d with quotient 0", DIVISIONS, full, zero);
    if (errors != 0 || full == 0 || zero == 0) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
