// Unit testbench of drv_stripe. The bench plays the split, the shift solver
// and the packer around one partition and checks what the lanes receive and
// what leaves against its own model of the specification.
`timescale 1ns/1ps

module tb_stripe;
  import drv_pkg::*;

  localparam int MAX_ROWS = 16;
  localparam int COLUMNS = STRIPE_PIXELS;
  localparam int SET_COLUMNS = SET_LAST_COLUMN - SET_FIRST_COLUMN + 1;
  localparam int CORR_GROUPS = (SET_COLUMNS + LANES - 1) / LANES;
  localparam int RS_GROUPS = (COLUMNS + LANES - 1) / LANES;
  localparam int PACKER_DEPTH = 16;
  localparam int PACKER_CREDIT = 8;

  // ---------------------------------------------------------------------------
  // settings: stripe position (which aprons exist), rows per swath, % idle
  // input cycles, % packer stalls, packer holds at every second row change,
  // input pauses before each row, solver latency, and the wait case: a row
  // whose resampler start meets a read conflict on the test die

  int unsigned seed = 1;
  int stripe = 1;
  int rows = 6;
  int swath = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  int hold_cycles = 0;
  int pause_cycles = 0;
  int solve_latency = 19;
  int wait_row = -1;
  int wait_hold = 0;
  int wait_pause = 0;
  real period_ns = 0.7407;

  // ---------------------------------------------------------------------------
  // clock and reset

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    forever begin
      #2.5;
      ring_clk = !ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // device

  logic                        wr_valid = 1'b0;
  logic                        wr_ready;
  logic [255:0]                wr_data = '0;
  logic                        wr_apron_valid = 1'b0;
  logic                        wr_apron_east = 1'b0;
  logic [47:0]                 wr_apron_data = '0;
  logic                        line_go = 1'b0;
  logic                        solve_center_valid = 1'b0;
  logic [CENTER_DATA_BITS-1:0] solve_center_data = '0;
  logic                        solve_shift_valid = 1'b0;
  logic [SHIFT_BITS-1:0]       solve_shift_data = '0;
  logic                        peak_valid;
  logic [PEAK_BITS-1:0]        peak_data;
  logic                        res_valid;
  logic                        res_ready = 1'b0;
  logic [31:0]                 res_data;
  logic                        ring_sdo;
  logic [STRIPE_CHAINS-1:0]    scan_out;

  drv_stripe dut (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_data            (wr_data),
    .wr_apron_valid     (wr_apron_valid),
    .wr_apron_east      (wr_apron_east),
    .wr_apron_data      (wr_apron_data),
    .line_go            (line_go),
    .solve_center_valid (solve_center_valid),
    .solve_center_data  (solve_center_data),
    .solve_shift_valid  (solve_shift_valid),
    .solve_shift_data   (solve_shift_data),
    .peak_valid         (peak_valid),
    .peak_data          (peak_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .ring_sdi           (1'b0),
    .ring_shift         (1'b0),
    .ring_update        (1'b0),
    .ring_sdo           (ring_sdo)
  );

  // ---------------------------------------------------------------------------
  // patch data: die 0 is the test die, dies 1 to 3 references 0 to 2. Columns
  // -2, -1, 256 and 257 belong to the neighbouring stripes.

  byte unsigned pixels [MAX_ROWS][4][16][COLUMNS + 4];
  logic signed [2:0] centre_x [MAX_ROWS][3];
  logic signed [2:0] centre_y [MAX_ROWS][3];
  logic signed [7:0] shift_x [MAX_ROWS][3];
  logic signed [7:0] shift_y [MAX_ROWS][3];
  bit first_row [MAX_ROWS];
  bit last_row [MAX_ROWS];

  int errors = 0;

  function automatic int pixel(int row, int die, int line, int column);
    return int'(pixels[row][die][line][column + 2]);
  endfunction

  function automatic int edge_value();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 0;
    end else if (choice == 1) begin
      return 255;
    end
    return $urandom_range(0, 255);
  endfunction

  task automatic make_rows();
    for (int row = 0; row < rows; row++) begin
      for (int die = 0; die < 4; die++) begin
        for (int line = 0; line < 16; line++) begin
          for (int column = -2; column < COLUMNS + 2; column++) begin
            pixels[row][die][line][column + 2] = byte'(edge_value());
          end
        end
      end
      for (int k = 0; k < 3; k++) begin
        int choice;
        centre_x[row][k] = 3'($signed($urandom_range(0, 4)) - 2);
        centre_y[row][k] = 3'($signed($urandom_range(0, 4)) - 2);
        choice = $urandom_range(0, 5);
        shift_x[row][k] = choice == 0 ? -8'sd128 : choice == 1 ? 8'sd127 : 8'($urandom_range(0, 255));
        choice = $urandom_range(0, 5);
        shift_y[row][k] = choice == 0 ? -8'sd128 : choice == 1 ? 8'sd127 : 8'($urandom_range(0, 255));
      end
      // Wait case: row wait_row reads no apron word first, and the centres
      // of the next row keep its reference correlation reads off the cycles
      // of the test die's.
      if (row == wait_row) begin
        for (int k = 0; k < 3; k++) begin
          shift_x[row][k][7] = 1'b0;
        end
      end
      if (row == wait_row + 1) begin
        for (int k = 0; k < 3; k++) begin
          centre_x[row][k] = -3'sd1;
        end
      end
      if (swath > 0) begin
        first_row[row] = row % swath == 0;
        last_row[row] = row % swath == swath - 1 || row == rows - 1;
      end else begin
        first_row[row] = row == 0;
        last_row[row] = row == rows - 1;
      end
    end
  endtask

  // Reference pixel as the resampler must read it: columns clamp only at the
  // swath edge, lines only on the swath's first and last rows.
  function automatic int reference_pixel(int row, int die, int line, int column);
    int source_row;
    int source_line;
    if (column < 0 && stripe == 0) begin
      column = 0;
    end
    if (column > COLUMNS - 1 && stripe == STRIPES - 1) begin
      column = COLUMNS - 1;
    end
    source_row = row;
    source_line = line;
    if (line < 0) begin
      if (first_row[row]) begin
        source_line = 0;
      end else begin
        source_row = row - 1;
        source_line = line + 16;
      end
    end else if (line > 15) begin
      if (last_row[row]) begin
        source_line = 15;
      end else begin
        source_row = row + 1;
        source_line = line - 16;
      end
    end
    return pixel(source_row, die, source_line, column);
  endfunction

  function automatic logic [31:0] neighbourhood(int row, int k, int x, int y);
    int ix;
    int iy;
    ix = x + (int'(shift_x[row][k]) >>> 6);
    iy = y + (int'(shift_y[row][k]) >>> 6);
    return {8'(reference_pixel(row, k + 1, iy + 1, ix + 1)), 8'(reference_pixel(row, k + 1, iy + 1, ix)),
            8'(reference_pixel(row, k + 1, iy, ix + 1)), 8'(reference_pixel(row, k + 1, iy, ix))};
  endfunction

  function automatic logic [15:0] output_pixel(int row, int x, int y);
    int values [3];
    int median;
    int difference;
    for (int k = 0; k < 3; k++) begin
      logic [31:0] corners;
      int fx;
      int fy;
      int top;
      int bottom;
      corners = neighbourhood(row, k, x, y);
      fx = int'(shift_x[row][k]) & 63;
      fy = int'(shift_y[row][k]) & 63;
      top = int'(corners[7:0]) * (64 - fx) + int'(corners[15:8]) * fx;
      bottom = int'(corners[23:16]) * (64 - fx) + int'(corners[31:24]) * fx;
      values[k] = (top * (64 - fy) + bottom * fy + 2048) >> 12;
    end
    median = values[0] + values[1] + values[2]
             - (values[0] < values[1] ? (values[0] < values[2] ? values[0] : values[2]) : (values[1] < values[2] ? values[1] : values[2]))
             - (values[0] > values[1] ? (values[0] > values[2] ? values[0] : values[2]) : (values[1] > values[2] ? values[1] : values[2]));
    difference = pixel(row, 0, y, x) - median;
    if (difference > 127) begin
      difference = 127;
    end else if (difference < -128) begin
      difference = -128;
    end
    return {8'(difference), 8'(median)};
  endfunction

  function automatic logic [CENTER_DATA_BITS-1:0] centre_word(int row);
    logic [CENTER_DATA_BITS-1:0] word;
    word[19] = last_row[row];
    word[18] = first_row[row];
    for (int k = 0; k < 3; k++) begin
      word[6*k +: 3] = centre_x[row][k];
      word[6*k+3 +: 3] = centre_y[row][k];
    end
    return word;
  endfunction

  function automatic logic [SHIFT_BITS-1:0] shift_word(int row);
    logic [SHIFT_BITS-1:0] word;
    for (int k = 0; k < 3; k++) begin
      word[16*k +: 8] = shift_x[row][k];
      word[16*k+8 +: 8] = shift_y[row][k];
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // resampler progress as the lanes see it, for the line release check

  int rs_row = 0;
  int rs_line = 0;
  int rs_group = 0;

  function automatic bit released(int row, int line);
    int needed;
    bit older_ok;
    bit previous_ok;
    if (row < 2) begin
      return 1'b1;
    end
    needed = line + 2 > 15 ? 15 : line + 2;
    older_ok = rs_row > row - 2 || (rs_row == row - 2 && rs_line > needed);
    previous_ok = line < 14 || rs_row > row - 1 || (rs_row == row - 1 && rs_line > line - 14);
    return older_ok && previous_ok;
  endfunction

  // ---------------------------------------------------------------------------
  // split: beats of whole swath lines in raster order, with this partition at
  // position `stripe`

  int  feed_row = 0;
  int  feed_line = 0;
  int  feed_beat = 0;
  bit  feed_done = 1'b0;
  bit  centres_sent = 1'b0;
  logic ready_held = 1'b0;
  int  running = 0;
  int  paused = 0;
  bit  half_rate_gap = 1'b0;
  int  wait_paused = 0;

  function automatic logic [255:0] quad_word(int row, int line, int word);
    logic [255:0] quad;
    for (int die = 0; die < 4; die++) begin
      for (int index = 0; index < 8; index++) begin
        quad[64*die + 8*index +: 8] = 8'(pixel(row, die, line, 8 * word + index));
      end
    end
    return quad;
  endfunction

  function automatic logic [47:0] apron_word(int row, int line, int first_column);
    logic [47:0] apron;
    for (int k = 0; k < 3; k++) begin
      apron[16*k +: 8] = 8'(pixel(row, k + 1, line, first_column));
      apron[16*k+8 +: 8] = 8'(pixel(row, k + 1, line, first_column + 1));
    end
    return apron;
  endfunction

  always @(posedge clk) begin
    wr_valid <= 1'b0;
    wr_apron_valid <= 1'b0;
    line_go <= 1'b0;
    solve_center_valid <= 1'b0;
    ready_held <= wr_ready;
    // the top sends nothing until its own reset has ended
    running <= rst_n ? running + 1 : 0;
    if (running > 10 && !feed_done) begin
      int beat_stripe;
      int word;
      bit needs_ready;
      beat_stripe = feed_beat / 32;
      word = feed_beat % 32;
      needs_ready = (stripe > 0 && feed_beat == 32 * stripe - 1) || (stripe == 0 && feed_beat == 0);
      if (feed_row > 0 && feed_line == 0 && feed_beat == 0 && !centres_sent && paused < pause_cycles) begin
        paused++;
      end else if (feed_row == wait_row + 1 && feed_line == 12 && feed_beat == 0 && wait_paused < wait_pause) begin
        wait_paused++;
      end else if (feed_line == 0 && feed_beat == 0 && !centres_sent) begin
        paused = 0;
        solve_center_valid <= 1'b1;
        solve_center_data <= centre_word(feed_row);
        centres_sent = 1'b1;
      end else if ($urandom_range(0, 99) < gap_percent) begin
      end else if (LANES == 1 && half_rate_gap) begin
        // with one lane the split takes a quad word every second cycle
        half_rate_gap = 1'b0;
      end else if (needs_ready && !ready_held) begin
      end else begin
        if (needs_ready && !released(feed_row, feed_line)) begin
          $error("line %0d of row %0d started before its release", feed_line, feed_row);
          errors++;
        end
        half_rate_gap = 1'b1;
        if (beat_stripe == stripe) begin
          wr_valid <= 1'b1;
          wr_data <= quad_word(feed_row, feed_line, word);
        end
        if (stripe > 0 && beat_stripe == stripe - 1 && word == 31) begin
          wr_apron_valid <= 1'b1;
          wr_apron_east <= 1'b0;
          wr_apron_data <= apron_word(feed_row, feed_line, -2);
        end
        if (stripe < STRIPES - 1 && beat_stripe == stripe + 1 && word == 0) begin
          wr_apron_valid <= 1'b1;
          wr_apron_east <= 1'b1;
          wr_apron_data <= apron_word(feed_row, feed_line, COLUMNS);
        end
        if (feed_beat == 127) begin
          line_go <= 1'b1;
        end
        feed_beat++;
        if (feed_beat == 128) begin
          feed_beat = 0;
          feed_line++;
          if (feed_line == 16) begin
            feed_line = 0;
            feed_row++;
            centres_sent = 1'b0;
            if (feed_row == rows) begin
              feed_done = 1'b1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // solver: a row's shift returns a fixed time after its peaks

  int solved_rows = 0;
  longint peak_cycle [MAX_ROWS];

  always @(posedge clk) begin
    solve_shift_valid <= 1'b0;
    if (rst_n && peak_valid) begin
      peak_cycle[solved_rows] = cycle;
      solved_rows++;
    end
    for (int row = 0; row < solved_rows; row++) begin
      if (cycle == peak_cycle[row] + solve_latency - 1) begin
        solve_shift_valid <= 1'b1;
        solve_shift_data <= shift_word(row);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // packer: a FIFO at the pins whose ready register drops while it has room
  // for fewer than eight pairs

  int  packer_count = 0;
  logic packer_arrived = 1'b0;
  // Set by nonblocking assignments only: the packer reads it at the same
  // edge, and a blocking one started the hold at different cycles in the two
  // simulators.
  longint hold_until = 0;
  int  out_row = 0;
  int  out_line = 0;
  int  out_pair = 0;
  int  pairs_out = 0;
  longint rate_start = 0;
  longint rate_end = 0;
  int  rate_pairs = 0;

  always @(posedge clk) begin
    bit take;
    take = packer_count > 0 && $urandom_range(0, 99) >= stall_percent && cycle >= hold_until;
    packer_arrived <= res_valid;
    packer_count = packer_count + (packer_arrived ? 1 : 0) - (take ? 1 : 0);
    if (packer_count > PACKER_DEPTH) begin
      $error("packer overflow");
      errors++;
    end
    res_ready <= rst_n && packer_count <= PACKER_DEPTH - PACKER_CREDIT;
  end

  // output pairs in row, line and column order
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      logic [31:0] expected;
      if (out_row >= rows) begin
        $error("output beyond the last row");
        errors++;
      end else begin
        expected = {output_pixel(out_row, 2 * out_pair + 1, out_line), output_pixel(out_row, 2 * out_pair, out_line)};
        if (res_data !== expected) begin
          if (errors < 20) begin
            $error("output row %0d line %0d pair %0d: %h, expected %h", out_row, out_line, out_pair, res_data, expected);
          end
          errors++;
        end
      end
      if (out_row == 1 && out_line == 0 && out_pair == 0) begin
        rate_start = cycle;
      end
      if (out_row >= 1) begin
        rate_pairs++;
        rate_end = cycle;
      end
      // Wait case: the hold delays the resampler of wait_row into the load
      // of the next row, so that it starts on a correlation read of bank 0
      // with the writer on bank 0 in the next cycle. wait_hold and wait_pause
      // set those cycles; they were found with a trace.
      if (out_row == wait_row - 1 && out_line == 2 && out_pair == 0) begin
        hold_until <= cycle + wait_hold;
      end
      pairs_out++;
      out_pair++;
      if (out_pair == COLUMNS / 2) begin
        out_pair = 0;
        out_line++;
        if (out_line == 16) begin
          out_line = 0;
          out_row++;
          if (hold_cycles > 0 && out_row % 2 == 1) begin
            hold_until <= cycle + hold_cycles;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // correlation pixels at the lanes

  int corr_row = 0;
  int corr_line = SET_FIRST_LINE;
  int corr_group = 0;
  int clears = 0;
  longint first_corr_cycle = -1;
  longint trigger_go_cycle = -1;
  int line_go_count = 0;

  // line_go of line 6 triggers the first correlation line
  always @(posedge clk) begin
    if (rst_n && line_go) begin
      line_go_count++;
      if (line_go_count == SET_FIRST_LINE + 4) begin
        trigger_go_cycle = cycle;
      end
    end
    if (rst_n && dut.corr_clear) begin
      clears++;
    end
    if (rst_n && dut.corr_valid != '0) begin
      if (dut.corr_valid != '1) begin
        $error("correlation lanes out of step");
        errors++;
      end
      if (corr_line == SET_FIRST_LINE && corr_group == 0 && clears != corr_row + 1) begin
        $error("row %0d: %0d correlation clears before its first pixel", corr_row, clears);
        errors++;
      end
      if (corr_row == 0 && corr_line == SET_FIRST_LINE && corr_group == 0) begin
        first_corr_cycle = cycle;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        bit in_set;
        column = SET_FIRST_COLUMN + LANES * corr_group + lane;
        in_set = column <= SET_LAST_COLUMN;
        if (dut.corr_in_set[lane] !== in_set) begin
          $error("row %0d line %0d column %0d: in_set %b", corr_row, corr_line, column, dut.corr_in_set[lane]);
          errors++;
        end
        if (in_set) begin
          if (dut.corr_test[lane] !== 8'(pixel(corr_row, 0, corr_line, column))) begin
            if (errors < 20) begin
              $error("row %0d line %0d column %0d: test %h", corr_row, corr_line, column, dut.corr_test[lane]);
            end
            errors++;
          end
          for (int k = 0; k < 3; k++) begin
            for (int oy = -1; oy <= 1; oy++) begin
              for (int ox = -1; ox <= 1; ox++) begin
                int expected;
                expected = pixel(corr_row, k + 1, corr_line + centre_y[corr_row][k] + oy,
                                 column + centre_x[corr_row][k] + ox);
                if (dut.corr_ref[lane][72*k + 8*(3*(oy+1) + ox+1) +: 8] !== 8'(expected)) begin
                  if (errors < 20) begin
                    $error("row %0d line %0d column %0d reference %0d offset (%0d, %0d): %h, expected %h",
                           corr_row, corr_line, column, k, ox, oy,
                           dut.corr_ref[lane][72*k + 8*(3*(oy+1) + ox+1) +: 8], expected);
                  end
                  errors++;
                end
              end
            end
          end
        end
      end
      corr_group++;
      if (corr_group == CORR_GROUPS) begin
        corr_group = 0;
        corr_line++;
        if (corr_line > SET_LAST_LINE) begin
          corr_line = SET_FIRST_LINE;
          corr_row++;
        end
      end
    end
  end

  // correlation sums at every fit start
  int fits = 0;

  always @(posedge clk) begin
    if (rst_n && dut.fit_start) begin
      longint a_sum [27];
      longint b_sum [27];
      longint t_sum;
      longint got;
      for (int n = 0; n < 27; n++) begin
        a_sum[n] = 0;
        b_sum[n] = 0;
      end
      t_sum = 0;
      for (int line = SET_FIRST_LINE; line <= SET_LAST_LINE; line++) begin
        for (int column = SET_FIRST_COLUMN; column <= SET_LAST_COLUMN; column++) begin
          int test;
          test = pixel(fits, 0, line, column);
          t_sum += test;
          for (int k = 0; k < 3; k++) begin
            for (int j = 0; j < 9; j++) begin
              int reference;
              reference = pixel(fits, k + 1, line + centre_y[fits][k] + j / 3 - 1,
                                column + centre_x[fits][k] + j % 3 - 1);
              a_sum[9*k + j] += test * reference;
              b_sum[9*k + j] += reference;
            end
          end
        end
      end
      for (int n = 0; n < 27; n++) begin
        got = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          got += longint'(dut.lane_sums[lane*LANE_SUM_BITS + 30*n +: 30]);
        end
        if (got != a_sum[n]) begin
          $error("row %0d: product sum %0d is %0d, expected %0d", fits, n, got, a_sum[n]);
          errors++;
        end
        got = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          got += longint'(dut.lane_sums[lane*LANE_SUM_BITS + 810 + 20*n +: 20]);
        end
        if (got != b_sum[n]) begin
          $error("row %0d: reference sum %0d is %0d, expected %0d", fits, n, got, b_sum[n]);
          errors++;
        end
      end
      got = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        got += longint'(dut.lane_sums[lane*LANE_SUM_BITS + 1350 +: 20]);
      end
      if (got != t_sum) begin
        $error("row %0d: test sum is %0d, expected %0d", fits, got, t_sum);
        errors++;
      end
      fits++;
    end
  end

  // ---------------------------------------------------------------------------
  // resampling pixels at the lanes

  longint shift_in_cycle = -1;
  longint first_rs_cycle = -1;
  int pending_uses = 0;
  int round_trip_max = 0;
  longint fit_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && dut.fit_start) begin
      fit_cycle = cycle;
    end
    if (rst_n && dut.shift_valid) begin
      if (int'(cycle - fit_cycle) > round_trip_max) begin
        round_trip_max = int'(cycle - fit_cycle);
      end
      if (shift_in_cycle < 0) begin
        shift_in_cycle = cycle;
      end
      if (dut.u_control.rs_busy) begin
        pending_uses++;
      end
    end
    if (rst_n && dut.rs_valid != '0) begin
      if (first_rs_cycle < 0) begin
        first_rs_cycle = cycle;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int x;
        x = LANES * rs_group + lane;
        if (dut.rs_valid[lane] !== (x < COLUMNS)) begin
          $error("resampling lane %0d valid %b at column %0d", lane, dut.rs_valid[lane], x);
          errors++;
        end
        if (x < COLUMNS) begin
          logic [31:0] expected;
          if (dut.rs_test[lane] !== 8'(pixel(rs_row, 0, rs_line, x))) begin
            if (errors < 20) begin
              $error("row %0d line %0d column %0d: resampling test %h", rs_row, rs_line, x, dut.rs_test[lane]);
            end
            errors++;
          end
          for (int k = 0; k < 3; k++) begin
            expected = neighbourhood(rs_row, k, x, rs_line);
            if (dut.rs_neighbours[lane][32*k +: 32] !== expected) begin
              if (errors < 20) begin
                $error("row %0d line %0d column %0d reference %0d: neighbours %h, expected %h",
                       rs_row, rs_line, x, k, dut.rs_neighbours[lane][32*k +: 32], expected);
              end
              errors++;
            end
            if (dut.rs_fractions[12*k +: 12] !== {6'(shift_y[rs_row][k]), 6'(shift_x[rs_row][k])}) begin
              $error("row %0d reference %0d: fractions %h", rs_row, k, dut.rs_fractions[12*k +: 12]);
              errors++;
            end
          end
        end
      end
      rs_group++;
      if (rs_group == RS_GROUPS) begin
        rs_group = 0;
        rs_line++;
        if (rs_line == 16) begin
          rs_line = 0;
          rs_row++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // cycles in which every reference window of the resampler is ready and its
  // test window is empty, where the resampler must wait

  int test_window_waits = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_xbar.rs_active && dut.u_xbar.rs_allow && dut.u_xbar.rs_ref_ready == '1
        && dut.u_xbar.u_rs_test_window.count == 0) begin
      test_window_waits++;
    end
  end

  // ---------------------------------------------------------------------------
  // run

  initial begin
    longint limit;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stripe=%d", stripe));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("swath=%d", swath));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("solve=%d", solve_latency));
    void'($value$plusargs("pause=%d", pause_cycles));
    void'($value$plusargs("wait_row=%d", wait_row));
    void'($value$plusargs("wait_hold=%d", wait_hold));
    void'($value$plusargs("wait_pause=%d", wait_pause));
    if (rows > MAX_ROWS) begin
      rows = MAX_ROWS;
    end
    void'($urandom(seed));
    make_rows();
    $display("tb_stripe: seed %0d stripe %0d rows %0d swath %0d gap %0d%% stall %0d%% hold %0d pause %0d",
             seed, stripe, rows, swath, gap_percent, stall_percent, hold_cycles, pause_cycles);

    repeat (70) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    limit = 64'(rows) * 2600 * (LANES == 1 ? 2 : 1) * (100 + 2 * gap_percent + 2 * stall_percent) / 100
            + 64'(rows) * (hold_cycles / 2 + pause_cycles) + wait_hold + 6000;
    while (pairs_out < rows * 16 * COLUMNS / 2 && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (pairs_out != rows * 16 * COLUMNS / 2) begin
      $error("only %0d of %0d pairs left the partition by cycle %0d", pairs_out, rows * 16 * COLUMNS / 2, cycle);
      errors++;
    end
    if (fits != rows || corr_row != rows || rs_row != rows) begin
      $error("rows fitted %0d, correlated %0d, resampled %0d of %0d", fits, corr_row, rs_row, rows);
      errors++;
    end
    if (hold_cycles > 0 && pending_uses == 0) begin
      $error("the pending set was never used");
      errors++;
    end
    if (wait_row >= 0 && test_window_waits == 0) begin
      $error("the wait case never left the test window empty with the references ready");
      errors++;
    end

    $display("FIGURE correlation_start_cycles %0d", first_corr_cycle - trigger_go_cycle);
    $display("FIGURE resampler_start_cycles %0d", first_rs_cycle - shift_in_cycle);
    $display("FIGURE round_trip_cycles %0d", round_trip_max);
    $display("FIGURE pending_uses %0d", pending_uses);
    $display("FIGURE test_window_waits %0d", test_window_waits);
    if (rate_end > rate_start) begin
      $display("FIGURE rate_permille %0d", 1000 * longint'(rate_pairs) / (rate_end - rate_start + 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
