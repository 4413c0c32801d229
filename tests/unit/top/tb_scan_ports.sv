// Scan ports of the whole top in the RTL. "Die registration voter:
// interface", section "Top ports", ties every chain's output low in the RTL,
// since the chains are stitched in the layout. The bench runs the functional
// mode at the design's periods, then the shift mode (both clocks at 10 ns,
// scan_en high), then the functional mode again after a reset, with every
// input of the top random after every clk edge, and samples all scan_out bits at
// both edges of both clocks. It also requires a pixel ready to rise, so that
// the samples come from a top that left reset.
`timescale 1ps/1ps
module tb_scan_ports;
  import drv_pkg::*;

  localparam int FUNC_CYCLES = 400;
  localparam int SHIFT_CYCLES = 200;
  localparam int CLK_HALF_FUNC = 370;
  localparam int RING_HALF_FUNC = 2500;
  localparam int HALF_SHIFT = 5000;
  localparam int PRINT_LIMIT = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic                  pix_test_valid = 1'b0;
  logic                  pix_test_ready;
  logic [63:0]           pix_test_data = '0;
  logic                  pix_ref0_valid = 1'b0;
  logic                  pix_ref0_ready;
  logic [63:0]           pix_ref0_data = '0;
  logic                  pix_ref1_valid = 1'b0;
  logic                  pix_ref1_ready;
  logic [63:0]           pix_ref1_data = '0;
  logic                  pix_ref2_valid = 1'b0;
  logic                  pix_ref2_ready;
  logic [63:0]           pix_ref2_data = '0;
  logic                  det_valid;
  logic                  det_ready = 1'b0;
  logic [127:0]          det_data;
  logic                  shift_valid;
  logic [SHIFT_BITS-1:0] shift_data;
  logic                  ring_sdi = 1'b0;
  logic                  ring_shift = 1'b0;
  logic                  ring_update = 1'b0;
  logic                  ring_sdo;
  logic                  scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  int clk_half = CLK_HALF_FUNC;
  int ring_half = RING_HALF_FUNC;
  int errors = 0;
  int bad_samples = 0;
  int checks = 0;
  int high_seen [TOP_CHAINS];
  int ready_cycles = 0;
  bit running = 1'b1;
  string mode = "functional";

  drv_top dut (.*);

  always begin
    #(clk_half) clk = !clk;
  end

  always begin
    #(ring_half) ring_clk = !ring_clk;
  end

  // every chain output must read 0 (not 1, X or Z) wherever it is sampled
  task automatic sample(input string where);
    checks++;
    if (scan_out !== '0) begin
      errors++;
      bad_samples++;
      for (int chain = 0; chain < TOP_CHAINS; chain++) begin
        if (scan_out[chain] !== 1'b0) begin
          high_seen[chain]++;
        end
      end
      if (errors <= PRINT_LIMIT) begin
        $error("tb_scan_ports: %s mode, %s at %0t ps: scan_out %b, expected all 0", mode, where, $time,
               scan_out);
      end
    end
  endtask

  always @(posedge clk) if (running) sample("clk rising edge");
  // the top left reset and took part: some pixel ready rose in functional mode
  always @(posedge clk) if (running && !scan_en && (pix_test_ready || pix_ref0_ready || pix_ref1_ready || pix_ref2_ready) === 1'b1) ready_cycles++;
  always @(negedge clk) if (running) sample("clk falling edge");
  always @(posedge ring_clk) if (running) sample("ring_clk rising edge");
  always @(negedge ring_clk) if (running) sample("ring_clk falling edge");

  // new random values on every input a quarter period after each clk edge
  task automatic randomize_inputs();
    {pix_test_valid, pix_ref0_valid, pix_ref1_valid, pix_ref2_valid} = 4'($urandom);
    pix_test_data = {$urandom, $urandom};
    pix_ref0_data = {$urandom, $urandom};
    pix_ref1_data = {$urandom, $urandom};
    pix_ref2_data = {$urandom, $urandom};
    det_ready = 1'($urandom);
    ring_sdi = 1'($urandom);
    ring_shift = 1'($urandom);
    ring_update = 1'($urandom_range(0, 15) == 0);
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      scan_in[chain] = 1'($urandom);
    end
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(clk_half / 2);
      randomize_inputs();
      @(negedge clk);
      #(clk_half / 2);
      randomize_inputs();
    end
  endtask

  initial begin
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      high_seen[chain] = 0;
    end

    // functional mode: reset held while inputs toggle, then released
    run_cycles(20);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    run_cycles(FUNC_CYCLES);

    // shift mode: both clocks at 10 ns with scan_en high
    @(negedge clk);
    mode = "shift";
    scan_en = 1'b1;
    clk_half = HALF_SHIFT;
    ring_half = HALF_SHIFT;
    run_cycles(SHIFT_CYCLES);

    // back to functional mode with a reset, as after a scan test
    @(negedge clk);
    mode = "functional after shift";
    scan_en = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_half = CLK_HALF_FUNC;
    ring_half = RING_HALF_FUNC;
    run_cycles(20);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    run_cycles(FUNC_CYCLES / 2);
    running = 1'b0;

    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      if (high_seen[chain] > 0) begin
        $display("tb_scan_ports: chain %0d read other than 0 at %0d samples", chain, high_seen[chain]);
      end
    end
    if (checks == 0) begin
      $error("tb_scan_ports: no sample taken");
      errors++;
    end
    if (ready_cycles == 0) begin
      $error("tb_scan_ports: no pixel ready rose in functional mode, so the top never left reset");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_scan_ports: %0d samples of all %0d scan outputs, all 0; a pixel ready high at %0d clk edges",
               checks, TOP_CHAINS, ready_cycles);
    end else begin
      $display("FAIL tb_scan_ports: %0d errors, %0d of %0d samples with a scan output other than 0", errors,
               bad_samples, checks);
    end
    $finish;
  end

endmodule
