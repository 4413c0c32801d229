// Partition of the voter: one 256-pixel stripe. It loads each patch row into
// one half of its banks, correlates it line by line in lock step with the
// other partitions, fits the correlation peaks, and resamples and votes the
// row once the top returns its shift, while the next row loads into the other
// half. Every port except the ring is registered next to its pin.
module drv_stripe
  import drv_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic [STRIPE_CHAINS-1:0]    scan_in,
  output logic [STRIPE_CHAINS-1:0]    scan_out,
  input  logic                        wr_valid,
  output logic                        wr_ready,
  input  logic [255:0]                wr_data,
  input  logic                        wr_apron_valid,
  input  logic                        wr_apron_east,
  input  logic [47:0]                 wr_apron_data,
  input  logic                        line_go,
  input  logic                        solve_center_valid,
  input  logic [CENTER_DATA_BITS-1:0] solve_center_data,
  input  logic                        solve_shift_valid,
  input  logic [SHIFT_BITS-1:0]       solve_shift_data,
  output logic                        peak_valid,
  output logic [PEAK_BITS-1:0]        peak_data,
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [31:0]                 res_data,
  input  logic                        ring_sdi,
  input  logic                        ring_shift,
  input  logic                        ring_update,
  output logic                        ring_sdo
);

  localparam int RESULT_PIXELS = 2 * ((LANES * (8 + LANE_RS_LATENCY) + 1) / 2);
  localparam int ROUND_TRIP_LIMIT = 40;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // resets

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

  // ---------------------------------------------------------------------------
  // input registers

  logic                        word_valid;
  logic [255:0]                word_data;
  logic                        apron_valid;
  logic                        apron_east;
  logic [47:0]                 apron_data;
  logic                        line_done;
  logic                        center_valid;
  logic [CENTER_DATA_BITS-1:0] center_data;
  logic                        shift_valid;
  logic [SHIFT_BITS-1:0]       shift_data;
  logic                        result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      word_valid <= 1'b0;
      apron_valid <= 1'b0;
      line_done <= 1'b0;
      center_valid <= 1'b0;
      shift_valid <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      word_valid <= wr_valid;
      apron_valid <= wr_apron_valid;
      line_done <= line_go;
      center_valid <= solve_center_valid;
      shift_valid <= solve_shift_valid;
      result_ready <= res_ready;
    end
  end

  // Data registers load every cycle: an enable from an input port would fan
  // out to hundreds of flops inside the 340 ps that the input budget leaves.
  // Every consumer uses the data in the cycle of its valid bit.
  always_ff @(posedge clk) begin
    word_data <= wr_data;
    apron_east <= wr_apron_east;
    apron_data <= wr_apron_data;
    center_data <= solve_center_data;
    shift_data <= solve_shift_data;
  end

  // ---------------------------------------------------------------------------
  // writer, banks and apron

  logic        write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic        apron_write;
  logic        apron_write_half;
  logic [3:0]  apron_write_line;
  logic        apron_write_east;
  logic [47:0] apron_write_data;
  logic [1:0]  write_next_row;
  logic [3:0]  write_next_line;
  logic        write_next_reuses;
  logic        line_free;

  drv_bank_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n_clk),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .apron_valid       (apron_valid),
    .apron_east        (apron_east),
    .apron_data        (apron_data),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .apron_write       (apron_write),
    .apron_write_half  (apron_write_half),
    .apron_write_line  (apron_write_line),
    .apron_write_east  (apron_write_east),
    .apron_write_data  (apron_write_data),
    .next_row          (write_next_row),
    .next_line         (write_next_line),
    .next_reuses       (write_next_reuses)
  );

  logic [15:0]           bank_enable;
  logic [15:0]           bank_write;
  logic [15:0][7:0]      bank_address;
  logic [3:0][63:0]      bank_write_data;
  logic [15:0][63:0]     bank_read_data;
  logic [2:0]            apron_read_half;
  logic [2:0][3:0]       apron_read_line;
  logic [2:0]            apron_read_east;
  logic [2:0][15:0]      apron_read_data;

  drv_bank_array u_banks (
    .clk          (clk),
    .rst_n        (rst_n_clk),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  drv_apron u_apron (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (apron_write),
    .write_half (apron_write_half),
    .write_line (apron_write_line),
    .write_east (apron_write_east),
    .write_data (apron_write_data),
    .read_half  (apron_read_half),
    .read_line  (apron_read_line),
    .read_east  (apron_read_east),
    .read_data  (apron_read_data)
  );

  // ---------------------------------------------------------------------------
  // schedule and crossbar

  logic                    corr_fetch_start;
  logic [3:0]              corr_line;
  logic                    corr_half;
  logic [17:0]             corr_centres;
  logic                    corr_consume_start;
  logic                    corr_consume_row_end;
  logic                    corr_fetch_idle;
  logic                    corr_row_end;
  logic                    corr_clear;
  logic                    fit_start;
  logic                    fit_done;
  logic                    rs_start;
  logic [SHIFT_BITS-1:0]   rs_shift;
  logic                    rs_first_row;
  logic                    rs_last_row;
  logic                    rs_half;
  logic [1:0]              rs_next_lines;
  logic                    rs_allow;
  logic [1:0]              rs_issue_pixels;
  logic                    rs_line_done;
  logic                    rs_row_done;
  logic                    result_taken;

  drv_patch_ctrl #(.RESULT_PIXELS(RESULT_PIXELS)) u_control (
    .clk                  (clk),
    .rst_n                (rst_n_clk),
    .line_go              (line_done),
    .center_valid         (center_valid),
    .center_data          (center_data),
    .shift_valid          (shift_valid),
    .shift_data           (shift_data),
    .write_next_row       (write_next_row),
    .write_next_line      (write_next_line),
    .write_next_reuses    (write_next_reuses),
    .line_free            (line_free),
    .corr_fetch_start     (corr_fetch_start),
    .corr_line            (corr_line),
    .corr_half            (corr_half),
    .corr_centres         (corr_centres),
    .corr_consume_start   (corr_consume_start),
    .corr_consume_row_end (corr_consume_row_end),
    .corr_clear           (corr_clear),
    .corr_fetch_idle      (corr_fetch_idle),
    .corr_row_end         (corr_row_end),
    .fit_start            (fit_start),
    .fit_done             (fit_done),
    .rs_start             (rs_start),
    .rs_shift             (rs_shift),
    .rs_first_row         (rs_first_row),
    .rs_last_row          (rs_last_row),
    .rs_half              (rs_half),
    .rs_next_lines        (rs_next_lines),
    .rs_allow             (rs_allow),
    .rs_issue_pixels      (rs_issue_pixels),
    .rs_line_done         (rs_line_done),
    .rs_row_done          (rs_row_done),
    .result_taken         (result_taken)
  );

  logic [LANES-1:0]        corr_valid;
  logic [LANES-1:0]        corr_in_set;
  logic [LANES-1:0][7:0]   corr_test;
  logic [LANES-1:0][215:0] corr_ref;
  logic [LANES-1:0]        rs_valid;
  logic [LANES-1:0][7:0]   rs_test;
  logic [LANES-1:0][95:0]  rs_neighbours;
  logic [35:0]             rs_fractions;

  drv_bank_xbar u_xbar (
    .clk                  (clk),
    .rst_n                (rst_n_clk),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_data           (word_data),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .bank_read_data       (bank_read_data),
    .apron_half           (apron_read_half),
    .apron_line           (apron_read_line),
    .apron_east           (apron_read_east),
    .apron_data           (apron_read_data),
    .corr_fetch_start     (corr_fetch_start),
    .corr_line            (corr_line),
    .corr_half            (corr_half),
    .corr_centres         (corr_centres),
    .corr_consume_start   (corr_consume_start),
    .corr_consume_row_end (corr_consume_row_end),
    .corr_fetch_idle      (corr_fetch_idle),
    .rs_start             (rs_start),
    .rs_shift             (rs_shift),
    .rs_first_row         (rs_first_row),
    .rs_last_row          (rs_last_row),
    .rs_half              (rs_half),
    .rs_next_lines        (rs_next_lines),
    .rs_allow             (rs_allow),
    .rs_issue_pixels      (rs_issue_pixels),
    .rs_line_done         (rs_line_done),
    .rs_row_done          (rs_row_done),
    .corr_valid           (corr_valid),
    .corr_in_set          (corr_in_set),
    .corr_test            (corr_test),
    .corr_ref             (corr_ref),
    .corr_row_end         (corr_row_end),
    .rs_valid             (rs_valid),
    .rs_test              (rs_test),
    .rs_neighbours        (rs_neighbours),
    .rs_fractions         (rs_fractions)
  );

  // ---------------------------------------------------------------------------
  // lanes

  logic [LANES*LANE_SUM_BITS-1:0] lane_sums;
  logic [LANES-1:0]               result_valid;
  logic [LANES-1:0][15:0]         result_pixel;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    drv_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n_clk),
      .corr_clear    (corr_clear),
      .corr_valid    (corr_valid[lane]),
      .corr_in_set   (corr_in_set[lane]),
      .corr_test     (corr_test[lane]),
      .corr_ref      (corr_ref[lane]),
      .corr_sums     (lane_sums[lane*LANE_SUM_BITS +: LANE_SUM_BITS]),
      .rs_valid      (rs_valid[lane]),
      .rs_test       (rs_test[lane]),
      .rs_neighbours (rs_neighbours[lane]),
      .rs_fractions  (rs_fractions),
      .rs_out_valid  (result_valid[lane]),
      .rs_out_pixel  (result_pixel[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // peak fit

  logic [PEAK_BITS-1:0] peaks;
  logic [71:0]          heights;

  drv_peak_fit u_peak_fit (
    .clk       (clk),
    .rst_n     (rst_n_clk),
    .start     (fit_start),
    .lane_sums (lane_sums),
    .centers   (corr_centres),
    .done      (fit_done),
    .peaks     (peaks),
    .heights   (heights)
  );

  // ---------------------------------------------------------------------------
  // result FIFO

  logic        pair_valid;
  logic [31:0] pair_data;

  assign result_taken = pair_valid && result_ready;

  drv_result_fifo #(.PIXELS(RESULT_PIXELS)) u_results (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .in_valid   (result_valid),
    .in_pixel   (result_pixel),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .take       (result_taken)
  );

  // ---------------------------------------------------------------------------
  // output registers

  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      wr_ready <= 1'b0;
      peak_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      wr_ready <= line_free;
      peak_valid <= fit_done;
      res_valid <= result_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_done) begin
      peak_data <= peaks;
    end
    if (result_taken) begin
      res_data <= pair_data;
    end
  end

  // ---------------------------------------------------------------------------
  // ring segment

  drv_ring_stripe u_ring (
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
    .floor_level    (),
    .heights        (heights)
  );

  // ---------------------------------------------------------------------------
  // Shift round trip: from the row's last accumulator update, which the fit
  // start follows, to the cycle in which its shift is in the input register.

  logic       round_trip_open;
  logic [5:0] round_trip_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      round_trip_open <= 1'b0;
      round_trip_cycles <= '0;
    end else if (fit_start) begin
      round_trip_open <= 1'b1;
      round_trip_cycles <= 6'd1;
    end else if (round_trip_open) begin
      if (shift_valid) begin
        round_trip_open <= 1'b0;
      end else if (round_trip_cycles != '1) begin
        round_trip_cycles <= round_trip_cycles + 1'b1;
      end
    end
  end

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      reset_seen <= 1'b1;
    end
  end

  a_shift_round_trip: assert property (@(posedge clk) disable iff (rst_n_clk !== 1'b1 || !reset_seen)
    round_trip_open |-> round_trip_cycles <= 6'(ROUND_TRIP_LIMIT));

endmodule
