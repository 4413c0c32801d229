// Result FIFO between the lanes and the partition's output register. It takes
// up to LANES pixels a cycle, in lane order, and gives pairs of consecutive
// pixels. The resampler holds a place for every pixel it issues, so the FIFO
// never fills.
module drv_result_fifo
  import drv_pkg::*;
#(
  parameter int PIXELS = 26
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][15:0] in_pixel,
  output logic                   pair_valid,
  output logic [31:0]            pair_data,
  input  logic                   take
);

  localparam int COUNT_BITS = $clog2(PIXELS + 1);

  // The oldest pixel is always entry 0, so the output pair needs no read
  // multiplexer.
  logic [15:0]           entries [PIXELS];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] fill;
  logic [1:0]            arrivals;

  always_comb begin
    arrivals = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrivals = arrivals + 2'(in_valid[lane]);
    end
  end

  assign fill = count - (take ? COUNT_BITS'(2) : '0);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PIXELS; entry++) begin
      if (take && entry + 2 < PIXELS) begin
        entries[entry] <= entries[entry+2];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_valid[lane] && 32'(fill) + lane == entry) begin
          entries[entry] <= in_pixel[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= fill + COUNT_BITS'(arrivals);
    end
  end

  assign pair_valid = count >= COUNT_BITS'(2);
  assign pair_data = {entries[1], entries[0]};

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // valid lanes form a prefix, so the pixels stay in order
  a_lanes_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (in_valid & (in_valid + 1'b1)) == '0);
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    32'(count) + 32'(arrivals) <= PIXELS + (take ? 2 : 0));
  a_take_when_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    take |-> pair_valid);

endmodule
