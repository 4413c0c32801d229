// Two-entry buffer whose input ready and output valid and data are all
// registers. The head entry drives the output directly and the second entry
// catches the beat that arrives while the output stalls. in_ready is computed
// from the occupancy after the current edge, so full rate needs no third entry.
module drv_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_next;
  logic             spare_next;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // occupancy after this edge
  always_comb begin
    head_next = out_valid;
    spare_next = spare_valid;
    if (pop) begin
      head_next = spare_valid || push;
      spare_next = 1'b0;
    end else if (push) begin
      head_next = 1'b1;
      spare_next = out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_next;
      spare_valid <= spare_next;
      in_ready <= enable && !spare_next;
    end
  end

  // The data registers load whenever they may, whatever in_valid says, so
  // that a pin's valid never drives the wide enables.
  always_ff @(posedge clk) begin
    if (pop || !out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (out_valid && !pop && !spare_valid) begin
      spare_data <= in_data;
    end
  end

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && spare_valid))
    else $error("drv_skid_buffer: push into a full buffer");

endmodule
