// Stream join and split: routing, aprons, line_go, wr_ready sampling, centre
// requests, swath length, ready after reset and input rate
`timescale 1ps/1ps
module tb_stripe_split;
  import drv_pkg::*;

  localparam int DIES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [DIES-1:0]        pix_valid = '0;
  logic [DIES-1:0]        pix_ready;
  logic [DIES-1:0][63:0]  pix_data = '0;
  logic                   quad_valid;
  logic                   quad_ready;
  logic [255:0]           quad_data;
  logic [7:0]             swath_rows = '0;
  logic                   center_request;
  logic [7:0]             center_row;
  logic                   center_first;
  logic                   center_last;
  logic                   center_done = 1'b0;
  logic [STRIPES-1:0]             wr_ready = '1;
  logic [STRIPES-1:0]             wr_valid;
  logic [STRIPES-1:0][255:0]      wr_data;
  logic [STRIPES-1:0]             wr_apron_valid;
  logic [STRIPES-1:0]             wr_apron_east;
  logic [STRIPES-1:0][47:0]       wr_apron_data;
  logic [STRIPES-1:0]             line_go;
  bit   break_check;
  int   errors = 0;
  int   checks = 0;
  longint cycle = 0;

  always #370 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  drv_stream_join u_join (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_valid (pix_valid[0]),
    .test_ready (pix_ready[0]),
    .test_data  (pix_data[0]),
    .ref0_valid (pix_valid[1]),
    .ref0_ready (pix_ready[1]),
    .ref0_data  (pix_data[1]),
    .ref1_valid (pix_valid[2]),
    .ref1_ready (pix_ready[2]),
    .ref1_data  (pix_data[2]),
    .ref2_valid (pix_valid[3]),
    .ref2_ready (pix_ready[3]),
    .ref2_data  (pix_data[3]),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad_data  (quad_data)
  );

  drv_stripe_split u_split (.*);

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("tb_stripe_split: %s", message);
    end
  endtask

  function automatic logic [63:0] beat_data(int die, int index);
    logic [31:0] a;
    logic [31:0] b;
    a = 32'(index) * 32'd2654435761 + 32'(die) * 32'd40503;
    b = (32'(index) ^ (32'(die) << 28)) * 32'd2246822519 + 32'd374761393;
    return {a, b};
  endfunction

  function automatic logic [255:0] quad(int index);
    return {beat_data(3, index), beat_data(2, index), beat_data(1, index), beat_data(0, index)};
  endfunction

  // stream sources: valid rises at random and holds until the transfer
  int  total_beats;
  int  sent [DIES];
  int  valid_percent;
  bit  transferred [DIES];

  bit  in_reset;

  always @(posedge clk) begin
    in_reset <= !rst_n;
    for (int d = 0; d < DIES; d++) begin
      transferred[d] = rst_n && pix_valid[d] && pix_ready[d];
    end
  end

  always @(negedge clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (in_reset) begin
        check(pix_ready[d] == 1'b0, "ready low in reset");
      end
      if (transferred[d]) begin
        sent[d]++;
        pix_valid[d] = 1'b0;
        transferred[d] = 1'b0;
      end
      if (rst_n && !pix_valid[d] && sent[d] < total_beats && $urandom_range(1, 100) <= valid_percent) begin
        pix_valid[d] = 1'b1;
        pix_data[d] = beat_data(d, sent[d]);
      end
    end
  end

  // partitions: wr_ready history, words, aprons and line_go
  bit  ready_history [STRIPES][$];
  int  words [STRIPES];
  int  west_aprons [STRIPES];
  int  east_aprons [STRIPES];
  int  lines_seen;
  int  rows_done;
  int  ready_percent;
  longint accepted_cycles [$];

  function automatic int beat_index(int stripe, int word_count);
    return (word_count / 32) * 128 + stripe * 32 + word_count % 32;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < STRIPES; s++) begin
        ready_history[s].push_front(wr_ready[s]);
        if (ready_history[s].size() > 4) void'(ready_history[s].pop_back());
      end

      for (int s = 0; s < STRIPES; s++) begin
        if (wr_valid[s]) begin
          int index;
          logic [255:0] want;
          index = beat_index(s, words[s]);
          want = quad(index);
          if (break_check && index == 1000) want[0] = !want[0];
          check(wr_data[s] === want, $sformatf("stripe %0d word %0d: data", s, words[s]));
          // line start: wr_ready as it was at the edge before the split took the word
          if (s == 0 && words[s] % (16 * 32) == 0) begin
            check(words[s] / (16 * 32) < rows_done, "row started before its centres were sent");
          end
          if (s == 0 && words[s] % 32 == 0) begin
            check(ready_history[0][1] == 1'b1, $sformatf("stripe 0 line %0d started without wr_ready", words[0] / 32));
          end
          if (s < STRIPES - 1 && words[s] % 32 == 31) begin
            check(ready_history[s + 1][1] == 1'b1, $sformatf("stripe %0d line %0d started without wr_ready", s + 1, words[s] / 32));
            check(wr_apron_valid[s + 1] && !wr_apron_east[s + 1], $sformatf("west apron of stripe %0d with word 31", s + 1));
          end
          if (s > 0 && words[s] % 32 == 0) begin
            check(wr_apron_valid[s - 1] && wr_apron_east[s - 1], $sformatf("east apron of stripe %0d with word 0", s - 1));
          end
          if (s == STRIPES - 1 && words[s] % 32 == 31) begin
            check(line_go == '1, "line_go with stripe 3's word 31");
          end
          words[s]++;
          accepted_cycles.push_back(cycle);
        end

        if (wr_apron_valid[s]) begin
          int index;
          logic [255:0] source;
          if (wr_apron_east[s]) begin
            check(s < STRIPES - 1, "east apron to stripe 3");
            index = (east_aprons[s]) * 128 + (s + 1) * 32;
            source = quad(index);
            check(wr_apron_data[s] === {source[207:192], source[143:128], source[79:64]},
                  $sformatf("east apron of stripe %0d line %0d", s, east_aprons[s]));
            east_aprons[s]++;
          end else begin
            check(s > 0, "west apron to stripe 0");
            index = (west_aprons[s]) * 128 + (s - 1) * 32 + 31;
            source = quad(index);
            check(wr_apron_data[s] === {source[255:240], source[191:176], source[127:112]},
                  $sformatf("west apron of stripe %0d line %0d", s, west_aprons[s]));
            west_aprons[s]++;
          end
        end
      end

      if (line_go != '0) begin
        check(line_go == '1, "line_go to all four partitions together");
        lines_seen++;
      end
      if (|line_go) begin
        check(wr_valid[STRIPES - 1] && words[STRIPES - 1] % 32 == 0, "line_go only with stripe 3's word 31");
      end

      // a partition's line is not sampled again once started: drop wr_ready at random
      if ($urandom_range(0, 15) == 0) begin
        for (int s = 0; s < STRIPES; s++) begin
          wr_ready[s] = $urandom_range(1, 100) <= ready_percent;
        end
      end
    end
  end

  // solver stand-in: centres done after a random delay
  int  rows_requested;
  int  expected_row;
  int  expected_rows_latched;
  int  swath_rows_at_request [$];
  int  centre_delay_max;

  bit serving;

  always @(negedge clk) begin
    if (!rst_n) begin
      serving = 1'b0;
    end else if (center_request && !serving) begin
      serving = 1'b1;
      fork
        begin
          int delay;
          delay = $urandom_range(0, centre_delay_max);
          repeat (delay) @(negedge clk);
          center_done = 1'b1;
          rows_done++;
          @(negedge clk);
          center_done = 1'b0;
          serving = 1'b0;
        end
      join_none
    end
  end

  // centre requests: row order, flags, and no row's beat before its centres
  bit request_before;

  always @(negedge clk) begin
    if (!rst_n) begin
      request_before = 1'b0;
    end else begin
      if (center_request && !request_before) begin
        check(int'(center_row) == expected_row, $sformatf("centre request for row %0d, expected %0d", center_row, expected_row));
        check(center_first == (expected_row == 0), "first_row flag");
        if (expected_row == 0) begin
          expected_rows_latched = int'(swath_rows);
        end
        check(center_last == (expected_row == expected_rows_latched), $sformatf("last_row flag of row %0d", expected_row));
        check(words[0] == rows_requested * 16 * 32, "centres requested before the row's first beat");
        rows_requested++;
        expected_row = expected_row == expected_rows_latched ? 0 : expected_row + 1;
      end
      request_before = center_request;
    end
  end

  task automatic reset_pulse();
    rst_n = 1'b0;
    for (int d = 0; d < DIES; d++) begin
      sent[d] = 0;
      pix_valid[d] = 1'b0;
    end
    for (int s = 0; s < STRIPES; s++) begin
      words[s] = 0;
      west_aprons[s] = 0;
      east_aprons[s] = 0;
      ready_history[s].delete();
    end
    lines_seen = 0;
    rows_requested = 0;
    rows_done = 0;
    expected_row = 0;
    expected_rows_latched = 0;
    accepted_cycles.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_done(input int beats);
    int guard;
    guard = 0;
    while (words[STRIPES - 1] < beats / 4 && guard < 2_000_000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 2_000_000, "traffic stalled");
  endtask

  initial begin
    int rate_beats;
    longint first_cycle;
    break_check = $test$plusargs("break");

    // random traffic: swaths of 3, 1 and 2 rows, swath_rows changed mid-swath
    valid_percent = 0;
    ready_percent = 70;
    centre_delay_max = 6;
    total_beats = 6 * 2048;
    swath_rows = 8'd2;
    reset_pulse();
    for (int c = 0; c < 8; c++) begin
      check(pix_ready == '0, $sformatf("ready high %0d cycles after reset", c));
      @(negedge clk);
    end
    @(negedge clk);
    check(pix_ready == '1, "ready low 9 cycles after reset");
    valid_percent = 60;
    wait (rows_requested == 1);
    swath_rows = 8'd0;
    wait (rows_requested == 4);
    swath_rows = 8'd1;
    wait_done(total_beats);
    repeat (10) @(negedge clk);
    check(lines_seen == 6 * 16, $sformatf("%0d line_go pulses", lines_seen));
    check(rows_requested == 6, $sformatf("%0d rows requested", rows_requested));
    for (int s = 0; s < STRIPES; s++) begin
      check(words[s] == total_beats / 4, $sformatf("stripe %0d got %0d words", s, words[s]));
      check(west_aprons[s] == (s == 0 ? 0 : 6 * 16), $sformatf("stripe %0d west aprons", s));
      check(east_aprons[s] == (s == STRIPES - 1 ? 0 : 6 * 16), $sformatf("stripe %0d east aprons", s));
    end
    $display("tb_stripe_split: random traffic done at cycle %0d", cycle);

    // full rate: every input valid, every partition ready, quick centres
    valid_percent = 100;
    ready_percent = 100;
    wr_ready = '1;
    centre_delay_max = 0;
    total_beats = 4 * 2048;
    swath_rows = 8'd3;
    reset_pulse();
    wait_done(total_beats);
    rate_beats = 0;
    first_cycle = accepted_cycles[2048];
    for (int i = 2048; i < accepted_cycles.size(); i++) begin
      rate_beats++;
    end
    $display("tb_stripe_split: %0d quad words in %0d cycles after row 0 (LANES = %0d)",
             rate_beats, accepted_cycles[accepted_cycles.size() - 1] - first_cycle + 1, LANES);
    if (LANES == 1) begin
      check(accepted_cycles[accepted_cycles.size() - 1] - first_cycle + 1 >= 2 * rate_beats - 1, "LANES = 1 takes at most one word in two cycles");
      check(accepted_cycles[accepted_cycles.size() - 1] - first_cycle + 1 <= 2 * rate_beats + 32, "LANES = 1 input rate");
    end else begin
      check(accepted_cycles[accepted_cycles.size() - 1] - first_cycle + 1 <= rate_beats + 16, "full input rate");
    end

    $display("tb_stripe_split: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS tb_stripe_split");
    end
    $finish;
  end

  initial begin
    #(500_000_000);
    $error("tb_stripe_split: watchdog");
    $finish;
  end

endmodule
