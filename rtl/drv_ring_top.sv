// The top's ring segment and the ring's pin registers. ring_sdi, ring_shift
// and ring_update are registered at the pins and drive this segment and the
// four partitions in the same ring_clk cycle; ring_sdo samples stripe 3's
// bit 0. With the scope bit set the update pulse is kept from the partitions.
module drv_ring_top
  import drv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n_clk,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   rst_n_ring,
  input  logic                   ring_sdi,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic                   ring_sdo,
  output logic                   chain_sdi,
  output logic                   chain_shift,
  output logic                   chain_update,
  input  logic                   chain_sdo,
  output logic [7:0]             swath_rows,
  output logic [WEIGHT_BITS-1:0] prior_weight,
  output logic                   table_write,
  output logic                   table_select,
  output logic [7:0]             table_address,
  output logic [SHIFT_BITS-1:0]  table_data,
  output logic                   table_complete,
  input  logic                   active_table,
  input  logic [7:0]             swap_count,
  input  logic [7:0]             dropped_writes
);

  localparam int CONFIG_BITS = 84;
  localparam int STATUS_BITS = 17;

  logic                   sdi_held;
  logic                   shift_held;
  logic                   update_held;
  logic                   scope;
  logic                   take;
  logic [CONFIG_BITS-1:0] config_held;

  // pin registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sdi_held <= 1'b0;
      shift_held <= 1'b0;
      update_held <= 1'b0;
      ring_sdo <= 1'b0;
    end else begin
      sdi_held <= ring_sdi;
      shift_held <= ring_shift;
      update_held <= ring_update;
      ring_sdo <= chain_sdo;
    end
  end

  drv_ring_segment #(
    .CONFIG_BITS (CONFIG_BITS),
    .STATUS_BITS (STATUS_BITS)
  ) u_segment (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n_ring     (rst_n_ring),
    .sdi            (sdi_held),
    .shift          (shift_held),
    .update         (update_held),
    .sdo            (scope),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_rst_n_clk (ring_rst_n_clk),
    .take           (take),
    .config_held    (config_held),
    .status         ({dropped_writes, swap_count, active_table})
  );

  // bit 0 of the segment is both its serial output and the scope bit
  assign chain_sdi = scope;
  assign chain_shift = shift_held;
  assign chain_update = update_held && !scope;

  // the scope bit acts in the ring domain only
  logic unused_scope;

  assign unused_scope = config_held[0];

  // clk domain configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swath_rows <= '0;
      prior_weight <= WEIGHT_BITS'(1);
      table_write <= 1'b0;
      table_complete <= 1'b0;
    end else begin
      if (take) begin
        swath_rows <= config_held[8:1];
        prior_weight <= config_held[24:9];
      end
      table_write <= take && config_held[25];
      table_complete <= take && config_held[83];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      table_select <= config_held[26];
      table_address <= config_held[34:27];
      table_data <= config_held[82:35];
    end
  end

endmodule
