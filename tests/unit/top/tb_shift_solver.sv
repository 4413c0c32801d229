// Shift solver: centres, prior queue, weighted solve against a reference,
// all-zero weights, saturation, skewed peak arrival and latency
`timescale 1ps/1ps
module tb_shift_solver;
  import drv_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] prior_weight = 16'd1;
  logic        center_request = 1'b0;
  logic [7:0]  center_row = '0;
  logic        center_first = 1'b0;
  logic        center_last = 1'b0;
  logic        center_done;
  logic        table_read;
  logic [7:0]  table_address;
  logic        table_first;
  logic        table_read_valid;
  logic [47:0] table_read_data;
  logic [STRIPES-1:0]                       peak_valid = '0;
  logic [STRIPES-1:0][PEAK_BITS-1:0]        peak_data = '0;
  logic [STRIPES-1:0]                       solve_center_valid;
  logic [STRIPES-1:0][CENTER_DATA_BITS-1:0] solve_center_data;
  logic [STRIPES-1:0]                       solve_shift_valid;
  logic [STRIPES-1:0][SHIFT_BITS-1:0]       solve_shift_data;
  logic        shift_valid;
  logic [47:0] shift_data;
  bit          break_check;
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;

  always #370 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  int push_with_start = 0;

  always @(posedge clk) begin
    if (table_read_valid && u_solver.pop) push_with_start++;
  end

  drv_shift_solver u_solver (.*);

  // position table stand-in: data two cycles after the read, as the SRAM table
  logic [47:0] priors [256];
  logic        read_stage;
  logic [7:0]  read_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      read_stage <= table_read;
      table_read_valid <= read_stage;
      if (table_read) read_row <= table_address;
      if (read_stage) table_read_data <= priors[read_row];
    end
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("tb_shift_solver: %s", message);
    end
  endtask

  // reference
  function automatic int solve_axis(int prior, int measures [STRIPES], int weights [STRIPES], int weight_zero);
    longint numerator;
    longint denominator;
    longint magnitude;
    int value;
    if (weight_zero == 0) weight_zero = 1;
    numerator = longint'(weight_zero) * prior;
    denominator = weight_zero;
    for (int s = 0; s < STRIPES; s++) begin
      numerator += longint'(weights[s]) * measures[s];
      denominator += weights[s];
    end
    magnitude = (numerator < 0 ? -numerator : numerator) / denominator;
    value = int'(numerator < 0 ? -magnitude : magnitude);
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value;
  endfunction

  function automatic int field(logic [47:0] beat, int j);
    return int'($signed(beat[8*j +: 8]));
  endfunction

  typedef struct {
    logic [47:0]                 prior;
    logic [STRIPES-1:0][149:0]   peaks;
    logic [15:0]                 weight_zero;
  } row_t;

  logic [47:0] expected_shifts [$];
  longint      peak_cycle [$];
  int          latency = -1;

  function automatic logic [47:0] expected_shift(row_t row);
    logic [47:0] beat;
    for (int j = 0; j < 6; j++) begin
      int measures [STRIPES];
      int weights [STRIPES];
      int k;
      k = j / 2;
      for (int s = 0; s < STRIPES; s++) begin
        logic [49:0] peak;
        peak = row.peaks[s][50*k +: 50];
        measures[s] = j % 2 == 1 ? int'($signed(peak[33:25])) : int'($signed(peak[8:0]));
        weights[s] = j % 2 == 1 ? int'(peak[49:34]) : int'(peak[24:9]);
      end
      beat[8*j +: 8] = 8'(solve_axis(field(row.prior, j), measures, weights, int'(row.weight_zero)));
    end
    return beat;
  endfunction

  // outputs
  always @(negedge clk) begin
    if (rst_n && shift_valid) begin
      logic [47:0] want;
      want = expected_shifts.pop_front();
      if (break_check) want[47] = !want[47];
      check(shift_data === want, $sformatf("shift %h, expected %h", shift_data, want));
      check(solve_shift_valid == 4'hf, "solve_shift_valid to every partition with shift_valid");
      for (int s = 0; s < STRIPES; s++) begin
        check(solve_shift_data[s] === shift_data, $sformatf("solve_shift_data of stripe %0d", s));
      end
      latency = int'(cycle - peak_cycle.pop_front());
    end else if (rst_n) begin
      check(solve_shift_valid == '0, "solve_shift_valid without shift_valid");
    end
  end

  task automatic send_centres(input int row, input bit first, input bit last);
    logic [17:0] centres;
    for (int j = 0; j < 6; j++) begin
      centres[3*j +: 3] = 3'((field(priors[row], j) + 32) >>> 6);
    end
    @(negedge clk);
    center_request = 1'b1;
    center_row = 8'(row);
    center_first = first;
    center_last = last;
    while (!center_done) @(negedge clk);
    center_request = 1'b0;
    @(negedge clk);
    check(solve_center_valid == 4'hf, "solve_center_valid after the centres' read");
    for (int s = 0; s < STRIPES; s++) begin
      check(solve_center_data[s] == {last, first, centres},
            $sformatf("centres of row %0d to stripe %0d: %h, expected %h", row, s, solve_center_data[s], {last, first, centres}));
    end
  endtask

  // peaks of one row, stripe s arriving skew[s] cycles after the first
  task automatic send_peaks(input row_t row, input int skew [STRIPES]);
    int last_skew;
    last_skew = 0;
    for (int s = 0; s < STRIPES; s++) begin
      if (skew[s] > last_skew) last_skew = skew[s];
    end
    expected_shifts.push_back(expected_shift(row));
    for (int t = 0; t <= last_skew; t++) begin
      @(negedge clk);
      for (int s = 0; s < STRIPES; s++) begin
        peak_valid[s] = skew[s] == t;
        peak_data[s] = skew[s] == t ? row.peaks[s] : 150'(0);
      end
      if (t == last_skew) peak_cycle.push_back(cycle);
    end
    @(negedge clk);
    peak_valid = '0;
  endtask

  function automatic logic [49:0] random_peak(int mode);
    logic [15:0] wx, wy;
    logic [8:0]  mx, my;
    case (mode)
      0: begin wx = '0; wy = '0; end
      1: begin wx = 16'hffff; wy = 16'hffff; end
      default: begin
        wx = $urandom_range(0, 3) == 0 ? 16'd0 : 16'($urandom);
        wy = $urandom_range(0, 3) == 0 ? 16'd0 : 16'($urandom);
      end
    endcase
    mx = 9'($urandom_range(0, 448)) - 9'd224;
    my = 9'($urandom_range(0, 448)) - 9'd224;
    return {wy, my, wx, mx};
  endfunction

  function automatic row_t random_row(int row_index, int mode);
    row_t row;
    row.prior = priors[row_index];
    row.weight_zero = prior_weight;
    for (int s = 0; s < STRIPES; s++) begin
      for (int k = 0; k < 3; k++) begin
        row.peaks[s][50*k +: 50] = random_peak(mode);
      end
    end
    return row;
  endfunction

  // peaks of one row, all stripes in the same cycle
  task automatic aligned_peaks(input int row_index);
    int skew [STRIPES];
    for (int s = 0; s < STRIPES; s++) skew[s] = 0;
    send_peaks(random_row(row_index, 2), skew);
  endtask

  // one batch: centres of `count` rows, then their peaks in order
  task automatic batch(input int first_row, input int count, input int mode, input bit skewed);
    row_t rows [4];
    int skew [STRIPES];
    for (int i = 0; i < count; i++) begin
      send_centres(first_row + i, first_row + i == 0, i == count - 1);
    end
    for (int i = 0; i < count; i++) begin
      rows[i] = random_row(first_row + i, mode);
      for (int s = 0; s < STRIPES; s++) begin
        skew[s] = skewed ? $urandom_range(0, 3) : 0;
      end
      send_peaks(rows[i], skew);
      repeat ($urandom_range(18, 40)) @(negedge clk);
    end
  endtask

  // directed rows: saturation and exact boundaries
  task automatic directed(input logic [47:0] prior, input logic [15:0] weight, input logic [8:0] measure);
    row_t row;
    int skew [STRIPES];
    priors[250] = prior;
    send_centres(250, 1'b0, 1'b0);
    row.prior = prior;
    row.weight_zero = prior_weight;
    for (int s = 0; s < STRIPES; s++) begin
      skew[s] = 0;
      for (int k = 0; k < 3; k++) begin
        row.peaks[s][50*k +: 50] = {weight, measure, weight, measure};
      end
    end
    send_peaks(row, skew);
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int count;
    logic [47:0] beat;
    break_check = $test$plusargs("break");
    for (int i = 0; i < 256; i++) begin
      priors[i] = {16'($urandom), 32'($urandom)};
    end
    priors[0] = {8'h80, 8'h7f, 8'h1f, 8'h20, 8'he0, 8'hdf};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // every weight zero returns the prior, whatever W0
    for (int i = 0; i < 8; i++) begin
      prior_weight = i % 3 == 0 ? 16'd0 : (i % 3 == 1 ? 16'd1 : 16'hffff);
      batch(i, 1, 0, 1'b0);
    end
    $display("tb_shift_solver: zero-weight rows done, latency %0d cycles from peak_valid to shift_valid", latency);
    check(latency == 16, $sformatf("latency %0d", latency));

    // saturation and boundaries
    prior_weight = 16'd1;
    directed({6{8'd127}}, 16'hffff, 9'd224);
    directed({6{8'h80}}, 16'hffff, 9'h120);
    prior_weight = 16'd0;
    directed({6{8'd127}}, 16'd1, 9'd127);
    directed({6{8'h80}}, 16'd1, 9'h180);
    directed({6{8'h80}}, 16'd1, 9'h17f);
    beat = expected_shift('{prior: {6{8'd127}}, peaks: {4{{3{{16'hffff, 9'd224, 16'hffff, 9'd224}}}}}, weight_zero: 16'd1});
    check(beat == {6{8'h7f}}, "reference saturates high");
    beat = expected_shift('{prior: {6{8'h80}}, peaks: {4{{3{{16'hffff, 9'h120, 16'hffff, 9'h120}}}}}, weight_zero: 16'd1});
    check(beat == {6{8'h80}}, "reference saturates low");

    // random rows, full and skewed, with up to four rows queued
    for (int n = 0; n < 400; n++) begin
      prior_weight = $urandom_range(0, 4) == 0 ? 16'd0 : 16'($urandom);
      count = $urandom_range(1, 4);
      batch($urandom_range(1, 250), count, $urandom_range(0, 6), n % 2 == 1);
    end

    // the next row's centres go out while the previous row's solve starts
    prior_weight = 16'd3;
    send_centres(100, 1'b0, 1'b0);
    for (int n = 0; n < 200; n++) begin
      fork
        begin
          repeat ($urandom_range(0, 3)) @(negedge clk);
          aligned_peaks((100 + n) % 256);
        end
        begin
          repeat ($urandom_range(0, 5)) @(negedge clk);
          send_centres((101 + n) % 256, 1'b0, 1'b0);
        end
      join
      repeat ($urandom_range(16, 20)) @(negedge clk);
    end
    aligned_peaks(44);
    repeat (20) @(negedge clk);

    // rst_n in the middle of a solve
    send_centres(7, 1'b0, 1'b0);
    aligned_peaks(7);
    void'(expected_shifts.pop_back());
    void'(peak_cycle.pop_back());
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    batch(20, 2, 2, 1'b0);

    repeat (30) @(negedge clk);
    check(expected_shifts.size() == 0, $sformatf("%0d shifts missing", expected_shifts.size()));
    check(push_with_start > 10, "queue push and pop never met");
    $display("tb_shift_solver: %0d checks, %0d cycles with a queue push and pop", checks, push_with_start);
    if (errors == 0) begin
      $display("PASS tb_shift_solver");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("tb_shift_solver: watchdog");
    $finish;
  end

endmodule
