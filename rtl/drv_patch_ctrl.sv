// Schedule of the partition. The writer, the correlator and the resampler
// each keep their own half pointer. Correlation lines start a fixed time
// after the line_go that completes their last reference line, and the fit
// starts when the row's last pixel is in the sums. A fitted row waits for its
// shift; a shift that arrives while the resampler is busy waits in the
// one-deep pending set. Lines of a half are released to the writer one at a
// time as the resampler finishes with them.
module drv_patch_ctrl
  import drv_pkg::*;
#(
  parameter int RESULT_PIXELS = 26
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // partition inputs
  input  logic                        line_go,
  input  logic                        center_valid,
  input  logic [CENTER_DATA_BITS-1:0] center_data,
  input  logic                        shift_valid,
  input  logic [SHIFT_BITS-1:0]       shift_data,

  // writer
  input  logic [1:0]                  write_next_row,
  input  logic [3:0]                  write_next_line,
  input  logic                        write_next_reuses,
  output logic                        line_free,

  // correlation
  output logic                        corr_fetch_start,
  output logic [3:0]                  corr_line,
  output logic                        corr_half,
  output logic [17:0]                 corr_centres,
  output logic                        corr_consume_start,
  output logic                        corr_consume_row_end,
  output logic                        corr_clear,
  input  logic                        corr_fetch_idle,
  input  logic                        corr_row_end,
  output logic                        fit_start,
  input  logic                        fit_done,

  // resampling
  output logic                        rs_start,
  output logic [SHIFT_BITS-1:0]       rs_shift,
  output logic                        rs_first_row,
  output logic                        rs_last_row,
  output logic                        rs_half,
  output logic [1:0]                  rs_next_lines,
  output logic                        rs_allow,
  input  logic [1:0]                  rs_issue_pixels,
  input  logic                        rs_line_done,
  input  logic                        rs_row_done,
  input  logic                        result_taken
);

  localparam int SET_COLUMNS = SET_LAST_COLUMN - SET_FIRST_COLUMN + 1;
  localparam int CORR_GROUPS = (SET_COLUMNS + LANES - 1) / LANES;
  localparam int CORR_START_DELAY = 14;
  localparam int FIRST_TRIGGER_LINE = SET_FIRST_LINE + 3;
  localparam int SPACING_BITS = $clog2(CORR_GROUPS + 1);
  localparam int DELAY_BITS = $clog2(CORR_START_DELAY + 1);
  localparam int CREDIT_BITS = $clog2(RESULT_PIXELS + 1);

  // ---------------------------------------------------------------------------
  // centre queue: the row being correlated and the row being loaded

  logic [1:0]                        centre_count;
  logic [CENTER_DATA_BITS-1:0]       centre_queue [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_count <= '0;
    end else begin
      centre_count <= centre_count + 2'(center_valid) - 2'(fit_done);
    end
  end

  always_ff @(posedge clk) begin
    if (fit_done) begin
      centre_queue[0] <= centre_queue[1];
    end
    if (center_valid) begin
      if (centre_count == 2'd0 || (centre_count == 2'd1 && fit_done)) begin
        centre_queue[0] <= center_data;
      end else begin
        centre_queue[1] <= center_data;
      end
    end
  end

  assign corr_centres = centre_queue[0][17:0];

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_centre_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    center_valid |-> centre_count < 2'd2 || fit_done);
  a_centres_for_fit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fit_done |-> centre_count != 2'd0);

  // ---------------------------------------------------------------------------
  // correlation lines: the line_go of line l + 3 triggers test line l

  logic [3:0]              go_line;
  logic [1:0]              triggers;
  logic                    trigger;
  logic                    start;
  logic [3:0]              next_line;
  logic                    next_half;
  logic [SPACING_BITS-1:0] spacing;

  assign trigger = line_go && go_line >= 4'(FIRST_TRIGGER_LINE);
  assign start = triggers != '0 && corr_fetch_idle && !corr_fetch_start
                 && spacing == SPACING_BITS'(CORR_GROUPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_line <= '0;
      triggers <= '0;
      next_line <= 4'(SET_FIRST_LINE);
      next_half <= 1'b0;
      spacing <= SPACING_BITS'(CORR_GROUPS);
      corr_fetch_start <= 1'b0;
      corr_line <= '0;
      corr_half <= 1'b0;
    end else begin
      if (line_go) begin
        go_line <= go_line + 1'b1;
      end
      triggers <= triggers + 2'(trigger) - 2'(start);
      corr_fetch_start <= start;
      if (start) begin
        corr_line <= next_line;
        corr_half <= next_half;
        spacing <= '0;
        if (next_line == 4'(SET_LAST_LINE)) begin
          next_line <= 4'(SET_FIRST_LINE);
          next_half <= !next_half;
        end else begin
          next_line <= next_line + 1'b1;
        end
      end else if (spacing != SPACING_BITS'(CORR_GROUPS)) begin
        spacing <= spacing + 1'b1;
      end
    end
  end

  a_trigger_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    trigger |-> triggers != 2'd3);

  // Lanes start each line a fixed time after its fetch. Lines start at least
  // CORR_GROUPS cycles apart, so one countdown serves. The clear reaches the
  // lanes in the cycle before the row's first pixel.
  logic [DELAY_BITS-1:0] countdown;
  logic                  countdown_row_start;
  logic                  countdown_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= '0;
      countdown_row_start <= 1'b0;
      countdown_row_end <= 1'b0;
      corr_clear <= 1'b0;
    end else begin
      if (corr_fetch_start) begin
        countdown <= DELAY_BITS'(CORR_START_DELAY);
        countdown_row_start <= corr_line == 4'(SET_FIRST_LINE);
        countdown_row_end <= corr_line == 4'(SET_LAST_LINE);
      end else if (countdown != '0) begin
        countdown <= countdown - 1'b1;
      end
      corr_clear <= corr_consume_start && countdown_row_start;
    end
  end

  assign corr_consume_start = countdown == DELAY_BITS'(1);
  assign corr_consume_row_end = countdown_row_end;

  // fit start once the row's last pixel is in the sums
  logic [LANE_CORR_LATENCY-1:0] sum_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_delay <= '0;
    end else begin
      sum_delay <= {sum_delay[LANE_CORR_LATENCY-2:0], corr_row_end};
    end
  end

  assign fit_start = sum_delay[LANE_CORR_LATENCY-1];

  // ---------------------------------------------------------------------------
  // fitted row, pending set and resampler start

  logic                  fitted;
  logic                  fitted_first;
  logic                  fitted_last;
  logic                  pending;
  logic [SHIFT_BITS-1:0] pending_shift;
  logic                  pending_first;
  logic                  pending_last;
  logic                  rs_busy;
  logic                  take_pending;
  logic                  take_shift;

  assign take_pending = pending && !rs_busy;
  assign take_shift = shift_valid && !pending && !rs_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fitted <= 1'b0;
      pending <= 1'b0;
      rs_busy <= 1'b0;
      rs_start <= 1'b0;
      rs_half <= 1'b1;
    end else begin
      if (fit_done) begin
        fitted <= 1'b1;
      end else if (shift_valid) begin
        fitted <= 1'b0;
      end
      if (shift_valid && !take_shift) begin
        pending <= 1'b1;
      end else if (take_pending) begin
        pending <= 1'b0;
      end
      rs_start <= take_pending || take_shift;
      if (take_pending || take_shift) begin
        rs_busy <= 1'b1;
        rs_half <= !rs_half;
      end else if (rs_row_done) begin
        rs_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_done) begin
      fitted_first <= centre_queue[0][18];
      fitted_last <= centre_queue[0][19];
    end
    if (shift_valid && !take_shift) begin
      pending_shift <= shift_data;
      pending_first <= fitted_first;
      pending_last <= fitted_last;
    end
    if (take_pending) begin
      rs_shift <= pending_shift;
      rs_first_row <= pending_first;
      rs_last_row <= pending_last;
    end else if (take_shift) begin
      rs_shift <= shift_data;
      rs_first_row <= fitted_first;
      rs_last_row <= fitted_last;
    end
  end

  a_shift_after_fit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    shift_valid |-> fitted);
  a_fit_after_shift: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fit_done |-> !fitted);
  a_pending_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    shift_valid |-> !pending || take_pending);

  // ---------------------------------------------------------------------------
  // resampler progress: the row it works on or waits for (mod 4) and the
  // output lines it has finished there

  logic [1:0] rs_row;
  logic [3:0] rs_lines;
  logic [5:0] lines_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_row <= '0;
      rs_lines <= '0;
      lines_ahead <= '0;
    end else begin
      if (rs_line_done) begin
        rs_lines <= rs_lines + 1'b1;
      end
      if (rs_row_done) begin
        rs_row <= rs_row + 1'b1;
      end
      lines_ahead <= lines_ahead + 6'(line_go) - (rs_start ? 6'd16 : 6'd0);
    end
  end

  // lines 16 and 17 of the row being resampled, that is lines 0 and 1 of the
  // next row, are complete in every stripe once their line_go has come
  assign rs_next_lines = {lines_ahead >= 6'd2, lines_ahead >= 6'd1};

  a_row_complete_at_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rs_start |-> lines_ahead >= 6'd16);

  // line release: line L of row r waits for output line min(L + 2, 15) of
  // row r - 2, and lines 14, 15 also for output line L - 14 of row r - 1
  logic [1:0] row_distance;
  logic       older_row_done;
  logic       previous_row_done;

  assign row_distance = write_next_row - rs_row;

  always_comb begin
    older_row_done = row_distance < 2'd2
                     || (row_distance == 2'd2 && write_next_line < 4'd13
                         && rs_lines > write_next_line + 4'd2);
    previous_row_done = write_next_line < 4'd14 || row_distance == 2'd0
                        || (row_distance == 2'd1 && rs_lines > write_next_line - 4'd14);
    line_free = !write_next_reuses || (older_row_done && previous_row_done);
  end

  a_writer_within_two_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    row_distance != 2'd3);

  // ---------------------------------------------------------------------------
  // result FIFO credits: every issued pixel holds a place until it leaves

  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RESULT_PIXELS);
    end else begin
      credits <= credits + (result_taken ? CREDIT_BITS'(2) : '0) - CREDIT_BITS'(rs_issue_pixels);
    end
  end

  assign rs_allow = credits >= CREDIT_BITS'(LANES);

  a_credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credits <= CREDIT_BITS'(RESULT_PIXELS));

endmodule
