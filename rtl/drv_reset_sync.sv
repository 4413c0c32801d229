// Synchronous release and synchronous assertion: ASAP7 scan flops have no
// asynchronous reset, so the raw pin only ever reaches these two stages.
module drv_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    rst_n <= first_stage;
  end

endmodule
