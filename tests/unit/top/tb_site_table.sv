// Position tables: writes, marks, swap at row 0, dropped writes, reads
`timescale 1ps/1ps
module tb_site_table;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic        write_table = 1'b0;
  logic [7:0]  write_address = '0;
  logic [47:0] write_data = '0;
  logic        mark_valid = 1'b0;
  logic        mark_table = 1'b0;
  logic        read_request = 1'b0;
  logic [7:0]  read_address = '0;
  logic        read_first = 1'b0;
  logic        read_valid;
  logic [47:0] read_data;
  logic        active_table;
  logic [7:0]  swap_count;
  logic [7:0]  dropped_writes;
  bit          break_check;
  int          errors = 0;
  int          checks = 0;

  always #370 clk = !clk;

  drv_site_table u_table (.*);

  // reference
  logic [47:0] entries [2][256];
  bit          complete [2];
  bit          active;
  bit          loaded;
  int          swaps;
  int          drops;
  logic [47:0] expected [$];
  int          swaps_seen;
  int          drops_seen;

  task automatic reference_reset();
    complete[0] = 1'b0;
    complete[1] = 1'b0;
    active = 1'b0;
    loaded = 1'b0;
    swaps = 0;
    drops = 0;
    expected.delete();
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reference_reset();
    end else begin
      bit swap;
      swap = read_request && read_first && complete[!active];
      if (swap) begin
        complete[active] = 1'b0;
        active = !active;
        loaded = 1'b1;
        swaps++;
        swaps_seen++;
      end
      if (read_request) begin
        expected.push_back(loaded ? entries[active][read_address] : 48'd0);
      end
      if (write_valid) begin
        if (write_table == active) begin
          drops++;
          drops_seen++;
        end else begin
          entries[write_table][write_address] = write_data;
        end
      end
      if (mark_valid) begin
        if (mark_table == active) begin
          drops++;
          drops_seen++;
        end else begin
          complete[mark_table] = 1'b1;
        end
      end
    end
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("tb_site_table: %s", message);
    end
  endtask

  // outputs against the reference
  always @(negedge clk) begin
    if (rst_n) begin
      check(active_table == active, "active table");
      check(swap_count == 8'(swaps), $sformatf("swap count %0d, expected %0d", swap_count, swaps));
      check(dropped_writes == 8'(drops > 255 ? 255 : drops), $sformatf("dropped writes %0d, expected %0d", dropped_writes, drops));
      if (read_valid) begin
        logic [47:0] want;
        want = expected.pop_front();
        if (break_check) want[0] = !want[0];
        check(read_data === want, $sformatf("read %h, expected %h", read_data, want));
      end
    end
  end

  task automatic idle();
    write_valid = 1'b0;
    mark_valid = 1'b0;
    read_request = 1'b0;
    read_first = 1'b0;
  endtask

  task automatic fill(input bit table_index);
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      idle();
      write_valid = 1'b1;
      write_table = table_index;
      write_address = 8'(address);
      write_data = {16'($urandom), 32'($urandom)};
    end
    @(negedge clk);
    idle();
    mark_valid = 1'b1;
    mark_table = table_index;
    @(negedge clk);
    idle();
  endtask

  task automatic read_row(input int row);
    @(negedge clk);
    idle();
    read_request = 1'b1;
    read_address = 8'(row);
    read_first = row == 0;
    @(negedge clk);
    idle();
    @(negedge clk);
  endtask

  initial begin
    break_check = $test$plusargs("break");
    swaps_seen = 0;
    drops_seen = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // zero priors before the first swap, and a row-0 read without a complete table
    read_row(0);
    read_row(5);
    check(active_table == 1'b0 && swap_count == 8'd0, "no swap without a complete table");

    // fill table 1, swap on row 0, fill table 0
    fill(1'b1);
    read_row(3);
    read_row(0);
    check(active_table == 1'b1, "swap to table 1");
    for (int row = 1; row < 8; row++) begin
      read_row(row);
    end
    fill(1'b0);

    // random traffic, with row-0 reads racing writes and marks
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      idle();
      write_valid = $urandom_range(0, 3) == 0;
      write_table = 1'($urandom);
      write_address = 8'($urandom);
      write_data = {16'($urandom), 32'($urandom)};
      mark_valid = $urandom_range(0, 40) == 0;
      mark_table = 1'($urandom);
      read_request = $urandom_range(0, 2) == 0;
      read_address = $urandom_range(0, 7) == 0 ? 8'd0 : 8'($urandom);
      read_first = read_address == 8'd0;
    end
    @(negedge clk);
    idle();
    repeat (3) @(negedge clk);

    // saturating drop count
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      idle();
      write_valid = 1'b1;
      write_table = active_table;
      write_address = 8'($urandom);
    end
    @(negedge clk);
    idle();
    @(negedge clk);
    check(dropped_writes == 8'd255, "dropped writes saturate at 255");

    // clk reset: counts and flags clear, tables kept but unused until a swap
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check(active_table == 1'b0 && swap_count == 8'd0 && dropped_writes == 8'd0, "state after reset");
    read_row(0);
    read_row(9);
    fill(1'b1);
    read_row(0);
    read_row(9);
    read_row(200);

    repeat (4) @(negedge clk);
    check(expected.size() == 0, "every read answered");
    check(swaps_seen > 20 && drops_seen > 300, $sformatf("traffic too thin: %0d swaps, %0d drops", swaps_seen, drops_seen));
    $display("tb_site_table: %0d checks, %0d swaps, %0d drops", checks, swaps_seen, drops_seen);
    if (errors == 0) begin
      $display("PASS tb_site_table");
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $error("tb_site_table: watchdog");
    $finish;
  end

endmodule
