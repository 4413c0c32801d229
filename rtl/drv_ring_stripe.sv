// Ring segment of a partition: the reserved floor field and the three peak
// heights for read-back.
module drv_ring_stripe
  import drv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n_clk,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n_ring,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_sdo,
  output logic [23:0] floor_level,
  input  logic [71:0] heights
);

  logic        take;
  logic [23:0] config_held;

  drv_ring_segment #(
    .CONFIG_BITS (24),
    .STATUS_BITS (3 * HEIGHT_BITS)
  ) u_segment (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n_ring     (rst_n_ring),
    .sdi            (ring_sdi),
    .shift          (ring_shift),
    .update         (ring_update),
    .sdo            (ring_sdo),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_rst_n_clk (ring_rst_n_clk),
    .take           (take),
    .config_held    (config_held),
    .status         (heights)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_level <= '0;
    end else if (take) begin
      floor_level <= config_held;
    end
  end

endmodule
