// Output packer: slot order, credit loop with registered ready on both sides,
// detector backpressure, det_valid in reset and full rate
`timescale 1ps/1ps
module tb_out_pack;
  import drv_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [STRIPES-1:0]       res_valid = '0;
  logic [STRIPES-1:0][31:0] res_data = '0;
  logic [STRIPES-1:0]       res_ready;
  logic                     det_valid;
  logic                     det_ready = 1'b0;
  logic [127:0]             det_data;
  bit   break_check;
  int   errors = 0;
  int   checks = 0;
  longint cycle = 0;

  always #370 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  drv_out_pack u_pack (.*);

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("tb_out_pack: %s", message);
    end
  endtask

  function automatic logic [31:0] pair(int stripe, int index);
    return {8'(stripe), 24'(index)} ^ {32'(index) * 32'd2654435761};
  endfunction

  // partitions: input register on res_ready, then a registered res_valid
  logic [STRIPES-1:0] ready_copy;
  int  produced [STRIPES];
  int  produce_percent [STRIPES];
  int  pairs_per_stripe;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= '0;
      res_valid <= '0;
      for (int s = 0; s < STRIPES; s++) produced[s] = 0;
    end else begin
      ready_copy <= res_ready;
      for (int s = 0; s < STRIPES; s++) begin
        if (ready_copy[s] && produced[s] < pairs_per_stripe && $urandom_range(1, 100) <= produce_percent[s]) begin
          res_valid[s] <= 1'b1;
          res_data[s] <= pair(s, produced[s]);
          produced[s] = produced[s] + 1;
        end else begin
          res_valid[s] <= 1'b0;
        end
      end
    end
  end

  // detector: ready is chosen at the falling edge for the next rising edge
  int  beats;
  int  ready_percent;
  bit  held_valid;
  logic [127:0] held_data;
  longint first_beat_cycle;
  longint last_beat_cycle;

  always @(negedge clk) begin
    if (!rst_n) begin
      beats = 0;
      held_valid = 1'b0;
    end else begin
      if (held_valid) begin
        check(det_valid && det_data === held_data, "det_valid and det_data held until taken");
      end
      det_ready = $urandom_range(1, 100) <= ready_percent;
      if (det_valid && det_ready) begin
        logic [127:0] want;
        for (int s = 0; s < STRIPES; s++) begin
          want[32*s +: 32] = pair(s, beats);
        end
        if (break_check && beats == 77) want[5] = !want[5];
        check(det_data === want, $sformatf("beat %0d: %h, expected %h", beats, det_data, want));
        if (beats == 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beats++;
      end
      held_valid = det_valid && !det_ready;
      held_data = det_data;
    end
  end

  bit in_reset;

  always @(posedge clk) in_reset <= !rst_n;

  always @(negedge clk) begin
    if (in_reset) check(det_valid == 1'b0 && res_ready == '0, "det_valid and res_ready low in reset");
  end

  task automatic run(input int pairs, input int detector_percent, input int produce_low, input int produce_high);
    int guard;
    rst_n = 1'b0;
    pairs_per_stripe = pairs;
    ready_percent = detector_percent;
    for (int s = 0; s < STRIPES; s++) begin
      produce_percent[s] = $urandom_range(produce_low, produce_high);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    guard = 0;
    while (beats < pairs && guard < 1_000_000) begin
      @(negedge clk);
      guard++;
      // one stripe pauses now and then, so the others fill their FIFOs
      if (guard % 500 == 0) begin
        int s;
        s = $urandom_range(0, STRIPES - 1);
        produce_percent[s] = produce_percent[s] == 0 ? produce_high : 0;
      end
      if (guard % 500 == 250) begin
        for (int s = 0; s < STRIPES; s++) begin
          if (produce_percent[s] == 0) produce_percent[s] = produce_high;
        end
      end
    end
    check(guard < 1_000_000, "packer stalled");
    repeat (20) @(negedge clk);
    check(!det_valid && beats == pairs, $sformatf("%0d beats, expected %0d", beats, pairs));
  endtask

  initial begin
    break_check = $test$plusargs("break");

    run(20000, 70, 30, 100);
    run(20000, 30, 80, 100);
    $display("tb_out_pack: random traffic done at cycle %0d", cycle);

    // full rate
    rst_n = 1'b0;
    pairs_per_stripe = 8192;
    ready_percent = 100;
    for (int s = 0; s < STRIPES; s++) produce_percent[s] = 100;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (beats < 8192) @(negedge clk);
    $display("tb_out_pack: %0d beats in %0d cycles at full rate", beats, last_beat_cycle - first_beat_cycle + 1);
    check(last_beat_cycle - first_beat_cycle + 1 <= 8192 + 8, "full rate");

    $display("tb_out_pack: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS tb_out_pack");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("tb_out_pack: watchdog");
    $finish;
  end

endmodule
