// Top level of the die registration voter: the column logic between the pins
// and the four stripe partitions. The join and split feed the partitions, the
// solver and position table close each row's shift loop, the packer merges the
// results, and the ring's top segment heads the configuration chain.
module drv_top
  import drv_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic                  pix_test_valid,
  output logic                  pix_test_ready,
  input  logic [63:0]           pix_test_data,
  input  logic                  pix_ref0_valid,
  output logic                  pix_ref0_ready,
  input  logic [63:0]           pix_ref0_data,
  input  logic                  pix_ref1_valid,
  output logic                  pix_ref1_ready,
  input  logic [63:0]           pix_ref1_data,
  input  logic                  pix_ref2_valid,
  output logic                  pix_ref2_ready,
  input  logic [63:0]           pix_ref2_data,
  output logic                  det_valid,
  input  logic                  det_ready,
  output logic [127:0]          det_data,
  output logic                  shift_valid,
  output logic [SHIFT_BITS-1:0] shift_data,
  input  logic                  ring_sdi,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  output logic                  ring_sdo,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets into both domains
  logic rst_n_clk;
  logic rst_n_ring;
  logic ring_rst_n_clk;
  logic ring_rst_n_ring;

  drv_reset_sync u_reset_clk (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (rst_n_clk)
  );

  drv_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .raw_rst_n (rst_n),
    .rst_n     (rst_n_ring)
  );

  drv_reset_sync u_ring_reset_clk (
    .clk       (clk),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_rst_n_clk)
  );

  drv_reset_sync u_ring_reset_ring (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_rst_n_ring)
  );

  // configuration ring, top segment
  logic                  chain_shift;
  logic                  chain_update;
  logic [STRIPES:0]      chain;
  logic [7:0]            swath_rows;
  logic [WEIGHT_BITS-1:0] prior_weight;
  logic                  table_write;
  logic                  table_select;
  logic [7:0]            table_address;
  logic [SHIFT_BITS-1:0] table_data;
  logic                  table_complete;
  logic                  active_table;
  logic [7:0]            swap_count;
  logic [7:0]            dropped_writes;

  drv_ring_top u_ring (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .ring_rst_n_clk (ring_rst_n_clk),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_ring),
    .rst_n_ring     (rst_n_ring),
    .ring_sdi       (ring_sdi),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_sdo       (ring_sdo),
    .chain_sdi      (chain[0]),
    .chain_shift    (chain_shift),
    .chain_update   (chain_update),
    .chain_sdo      (chain[STRIPES]),
    .swath_rows     (swath_rows),
    .prior_weight   (prior_weight),
    .table_write    (table_write),
    .table_select   (table_select),
    .table_address  (table_address),
    .table_data     (table_data),
    .table_complete (table_complete),
    .active_table   (active_table),
    .swap_count     (swap_count),
    .dropped_writes (dropped_writes)
  );

  // input streams
  logic         quad_valid;
  logic         quad_ready;
  logic [255:0] quad_data;

  drv_stream_join u_join (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .test_valid (pix_test_valid),
    .test_ready (pix_test_ready),
    .test_data  (pix_test_data),
    .ref0_valid (pix_ref0_valid),
    .ref0_ready (pix_ref0_ready),
    .ref0_data  (pix_ref0_data),
    .ref1_valid (pix_ref1_valid),
    .ref1_ready (pix_ref1_ready),
    .ref1_data  (pix_ref1_data),
    .ref2_valid (pix_ref2_valid),
    .ref2_ready (pix_ref2_ready),
    .ref2_data  (pix_ref2_data),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad_data  (quad_data)
  );

  // split
  logic                      center_request;
  logic [7:0]                center_row;
  logic                      center_first;
  logic                      center_last;
  logic                      center_done;
  logic [STRIPES-1:0]        wr_ready;
  logic [STRIPES-1:0]        wr_valid;
  logic [STRIPES-1:0][255:0] wr_data;
  logic [STRIPES-1:0]        wr_apron_valid;
  logic [STRIPES-1:0]        wr_apron_east;
  logic [STRIPES-1:0][47:0]  wr_apron_data;
  logic [STRIPES-1:0]        line_go;

  drv_stripe_split u_split (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .swath_rows     (swath_rows),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .center_request (center_request),
    .center_row     (center_row),
    .center_first   (center_first),
    .center_last    (center_last),
    .center_done    (center_done),
    .wr_ready       (wr_ready),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_apron_valid (wr_apron_valid),
    .wr_apron_east  (wr_apron_east),
    .wr_apron_data  (wr_apron_data),
    .line_go        (line_go)
  );

  // position table
  logic                  table_read;
  logic [7:0]            table_read_address;
  logic                  table_first;
  logic                  table_read_valid;
  logic [SHIFT_BITS-1:0] table_read_data;

  drv_site_table u_table (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .write_valid    (table_write),
    .write_table    (table_select),
    .write_address  (table_address),
    .write_data     (table_data),
    .mark_valid     (table_complete),
    .mark_table     (table_select),
    .read_request   (table_read),
    .read_address   (table_read_address),
    .read_first     (table_first),
    .read_valid     (table_read_valid),
    .read_data      (table_read_data),
    .active_table   (active_table),
    .swap_count     (swap_count),
    .dropped_writes (dropped_writes)
  );

  // shift solver
  logic [STRIPES-1:0]                       peak_valid;
  logic [STRIPES-1:0][PEAK_BITS-1:0]        peak_data;
  logic [STRIPES-1:0]                       solve_center_valid;
  logic [STRIPES-1:0][CENTER_DATA_BITS-1:0] solve_center_data;
  logic [STRIPES-1:0]                       solve_shift_valid;
  logic [STRIPES-1:0][SHIFT_BITS-1:0]       solve_shift_data;

  drv_shift_solver u_solver (
    .clk                (clk),
    .rst_n              (rst_n_clk),
    .prior_weight       (prior_weight),
    .center_request     (center_request),
    .center_row         (center_row),
    .center_first       (center_first),
    .center_last        (center_last),
    .center_done        (center_done),
    .table_read         (table_read),
    .table_address      (table_read_address),
    .table_first        (table_first),
    .table_read_valid   (table_read_valid),
    .table_read_data    (table_read_data),
    .peak_valid         (peak_valid),
    .peak_data          (peak_data),
    .solve_center_valid (solve_center_valid),
    .solve_center_data  (solve_center_data),
    .solve_shift_valid  (solve_shift_valid),
    .solve_shift_data   (solve_shift_data),
    .shift_valid        (shift_valid),
    .shift_data         (shift_data)
  );

  // output packer
  logic [STRIPES-1:0]       res_valid;
  logic [STRIPES-1:0]       res_ready;
  logic [STRIPES-1:0][31:0] res_data;

  drv_out_pack u_pack (
    .clk       (clk),
    .rst_n     (rst_n_clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data)
  );

  // The top's own chains are stitched in the layout.
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[1:0];
  assign scan_out[1:0] = '0;

  // partitions

  drv_stripe u_stripe0 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2 +: STRIPE_CHAINS]),
    .scan_out           (scan_out[2 +: STRIPE_CHAINS]),
    .wr_valid           (wr_valid[0]),
    .wr_ready           (wr_ready[0]),
    .wr_data            (wr_data[0]),
    .wr_apron_valid     (wr_apron_valid[0]),
    .wr_apron_east      (wr_apron_east[0]),
    .wr_apron_data      (wr_apron_data[0]),
    .line_go            (line_go[0]),
    .solve_center_valid (solve_center_valid[0]),
    .solve_center_data  (solve_center_data[0]),
    .solve_shift_valid  (solve_shift_valid[0]),
    .solve_shift_data   (solve_shift_data[0]),
    .peak_valid         (peak_valid[0]),
    .peak_data          (peak_data[0]),
    .res_valid          (res_valid[0]),
    .res_ready          (res_ready[0]),
    .res_data           (res_data[0]),
    .ring_sdi           (chain[0]),
    .ring_shift         (chain_shift),
    .ring_update        (chain_update),
    .ring_sdo           (chain[1])
  );

  drv_stripe u_stripe1 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2 + STRIPE_CHAINS +: STRIPE_CHAINS]),
    .scan_out           (scan_out[2 + STRIPE_CHAINS +: STRIPE_CHAINS]),
    .wr_valid           (wr_valid[1]),
    .wr_ready           (wr_ready[1]),
    .wr_data            (wr_data[1]),
    .wr_apron_valid     (wr_apron_valid[1]),
    .wr_apron_east      (wr_apron_east[1]),
    .wr_apron_data      (wr_apron_data[1]),
    .line_go            (line_go[1]),
    .solve_center_valid (solve_center_valid[1]),
    .solve_center_data  (solve_center_data[1]),
    .solve_shift_valid  (solve_shift_valid[1]),
    .solve_shift_data   (solve_shift_data[1]),
    .peak_valid         (peak_valid[1]),
    .peak_data          (peak_data[1]),
    .res_valid          (res_valid[1]),
    .res_ready          (res_ready[1]),
    .res_data           (res_data[1]),
    .ring_sdi           (chain[1]),
    .ring_shift         (chain_shift),
    .ring_update        (chain_update),
    .ring_sdo           (chain[2])
  );

  drv_stripe u_stripe2 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2 + 2 * STRIPE_CHAINS +: STRIPE_CHAINS]),
    .scan_out           (scan_out[2 + 2 * STRIPE_CHAINS +: STRIPE_CHAINS]),
    .wr_valid           (wr_valid[2]),
    .wr_ready           (wr_ready[2]),
    .wr_data            (wr_data[2]),
    .wr_apron_valid     (wr_apron_valid[2]),
    .wr_apron_east      (wr_apron_east[2]),
    .wr_apron_data      (wr_apron_data[2]),
    .line_go            (line_go[2]),
    .solve_center_valid (solve_center_valid[2]),
    .solve_center_data  (solve_center_data[2]),
    .solve_shift_valid  (solve_shift_valid[2]),
    .solve_shift_data   (solve_shift_data[2]),
    .peak_valid         (peak_valid[2]),
    .peak_data          (peak_data[2]),
    .res_valid          (res_valid[2]),
    .res_ready          (res_ready[2]),
    .res_data           (res_data[2]),
    .ring_sdi           (chain[2]),
    .ring_shift         (chain_shift),
    .ring_update        (chain_update),
    .ring_sdo           (chain[3])
  );

  drv_stripe u_stripe3 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2 + 3 * STRIPE_CHAINS +: STRIPE_CHAINS]),
    .scan_out           (scan_out[2 + 3 * STRIPE_CHAINS +: STRIPE_CHAINS]),
    .wr_valid           (wr_valid[3]),
    .wr_ready           (wr_ready[3]),
    .wr_data            (wr_data[3]),
    .wr_apron_valid     (wr_apron_valid[3]),
    .wr_apron_east      (wr_apron_east[3]),
    .wr_apron_data      (wr_apron_data[3]),
    .line_go            (line_go[3]),
    .solve_center_valid (solve_center_valid[3]),
    .solve_center_data  (solve_center_data[3]),
    .solve_shift_valid  (solve_shift_valid[3]),
    .solve_shift_data   (solve_shift_data[3]),
    .peak_valid         (peak_valid[3]),
    .peak_data          (peak_data[3]),
    .res_valid          (res_valid[3]),
    .res_ready          (res_ready[3]),
    .res_data           (res_data[3]),
    .ring_sdi           (chain[3]),
    .ring_shift         (chain_shift),
    .ring_update        (chain_update),
    .ring_sdo           (chain[4])
  );

endmodule
