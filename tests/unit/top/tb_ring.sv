// Configuration ring: top segment and four stripe segments, host shifts and
// updates, read-back, refusal, scope, and resets in every cycle of a transfer
`timescale 1ps/1ps
module tb_ring;
  import drv_pkg::*;

  localparam int RING_BITS = RING_TOP_BITS + STRIPES * RING_STRIPE_BITS;
  localparam int CLK_HALF = 370;
  localparam int RING_HALF = 2500;
  localparam int RESET_PS = 50000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdo;
  int   ring_phase;
  bit   break_check;
  int   errors = 0;
  bit   clk_running = 1'b1;

  // clk stays low while clk_running is clear
  always #CLK_HALF clk = clk_running && !clk;

  initial begin
    if (!$value$plusargs("ring_phase=%d", ring_phase)) begin
      ring_phase = 1234;
    end
    break_check = $test$plusargs("break");
    $display("tb_ring: ring clock phase %0d ps", ring_phase);
    #(ring_phase);
    forever #RING_HALF ring_clk = !ring_clk;
  end

  // top segment with its reset synchronizers
  logic rst_n_clk;
  logic rst_n_ring;
  logic ring_rst_n_clk;
  logic ring_rst_n_ring;

  drv_reset_sync u_reset_clk (.clk(clk), .raw_rst_n(rst_n), .rst_n(rst_n_clk));
  drv_reset_sync u_reset_ring (.clk(ring_clk), .raw_rst_n(rst_n), .rst_n(rst_n_ring));
  drv_reset_sync u_ring_reset_clk (.clk(clk), .raw_rst_n(ring_rst_n), .rst_n(ring_rst_n_clk));
  drv_reset_sync u_ring_reset_ring (.clk(ring_clk), .raw_rst_n(ring_rst_n), .rst_n(ring_rst_n_ring));

  logic             chain_shift;
  logic             chain_update;
  logic [STRIPES:0] chain;
  logic [7:0]       swath_rows;
  logic [15:0]      prior_weight;
  logic             table_write;
  logic             table_select;
  logic [7:0]       table_address;
  logic [47:0]      table_data;
  logic             table_complete;
  logic             active_table = 1'b0;
  logic [7:0]       swap_count = '0;
  logic [7:0]       dropped_writes = '0;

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

  // stripe segments, each with its own synchronizers as in the partition
  logic [STRIPES-1:0][23:0] floor_level;
  logic [STRIPES-1:0][71:0] heights;
  logic [STRIPES-1:0]       stripe_take;
  logic [STRIPES-1:0]       stripe_pending;
  logic [STRIPES-1:0]       stripe_accept;
  logic [STRIPES-1:0]       stripe_rst_n_ring;
  logic [STRIPES-1:0]       stripe_ring_rst_n_ring;

  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    logic stripe_rst_n_clk;
    logic stripe_ring_rst_n_clk;

    drv_reset_sync u_reset_clk (.clk(clk), .raw_rst_n(rst_n), .rst_n(stripe_rst_n_clk));
    drv_reset_sync u_reset_ring (.clk(ring_clk), .raw_rst_n(rst_n), .rst_n(stripe_rst_n_ring[s]));
    drv_reset_sync u_ring_reset_clk (.clk(clk), .raw_rst_n(ring_rst_n), .rst_n(stripe_ring_rst_n_clk));
    drv_reset_sync u_ring_reset_ring (.clk(ring_clk), .raw_rst_n(ring_rst_n), .rst_n(stripe_ring_rst_n_ring[s]));

    drv_ring_stripe u_segment (
      .clk            (clk),
      .rst_n          (stripe_rst_n_clk),
      .ring_rst_n_clk (stripe_ring_rst_n_clk),
      .ring_clk       (ring_clk),
      .ring_rst_n     (stripe_ring_rst_n_ring[s]),
      .rst_n_ring     (stripe_rst_n_ring[s]),
      .ring_sdi       (chain[s]),
      .ring_shift     (chain_shift),
      .ring_update    (chain_update),
      .ring_sdo       (chain[s+1]),
      .floor_level    (floor_level[s]),
      .heights        (heights[s])
    );

    assign stripe_take[s] = u_segment.take;
    assign stripe_pending[s] = u_segment.u_segment.pending;
    assign stripe_accept[s] = u_segment.u_segment.accept;
  end

  // takes per segment: 0 is the top, 1 + s stripe s
  int  takes [STRIPES + 1];
  int  table_writes;
  int  table_marks;
  logic [47:0] last_table_data;
  logic        last_table_select;
  logic [7:0]  last_table_address;

  initial begin
    for (int i = 0; i <= STRIPES; i++) begin
      takes[i] = 0;
    end
    table_writes = 0;
    table_marks = 0;
  end

  always @(posedge clk) begin
    if (u_ring.take) begin
      takes[0] <= takes[0] + 1;
    end
    for (int s = 0; s < STRIPES; s++) begin
      if (stripe_take[s]) begin
        takes[1 + s] <= takes[1 + s] + 1;
      end
    end
    if (table_write === 1'b1 && rst_n_clk === 1'b1) begin
      table_writes <= table_writes + 1;
      last_table_data <= table_data;
      last_table_select <= table_select;
      last_table_address <= table_address;
    end
    if (table_complete === 1'b1 && rst_n_clk === 1'b1) begin
      table_marks <= table_marks + 1;
    end
  end

  // field packing
  function automatic logic [RING_TOP_BITS-1:0] top_config(
    logic scope, logic [7:0] rows, logic [15:0] weight, logic write, logic select,
    logic [7:0] address, logic [47:0] data, logic mark);
    logic [RING_TOP_BITS-1:0] bits;
    bits = '0;
    bits[0] = scope;
    bits[8:1] = rows;
    bits[24:9] = weight;
    bits[25] = write;
    bits[26] = select;
    bits[34:27] = address;
    bits[82:35] = data;
    bits[83] = mark;
    return bits;
  endfunction

  function automatic logic [RING_BITS-1:0] ring_image(
    logic [RING_TOP_BITS-1:0] top, logic [STRIPES-1:0][23:0] floors);
    logic [RING_BITS-1:0] image;
    image = '0;
    image[RING_BITS-1 -: RING_TOP_BITS] = top;
    for (int s = 0; s < STRIPES; s++) begin
      image[(STRIPES - 1 - s) * RING_STRIPE_BITS +: 24] = floors[s];
    end
    return image;
  endfunction

  function automatic logic [RING_TOP_BITS-1:0] top_segment(logic [RING_BITS-1:0] image);
    return image[RING_BITS-1 -: RING_TOP_BITS];
  endfunction

  function automatic logic [RING_STRIPE_BITS-1:0] stripe_segment(logic [RING_BITS-1:0] image, int s);
    return image[(STRIPES - 1 - s) * RING_STRIPE_BITS +: RING_STRIPE_BITS];
  endfunction

  int checks = 0;
  int resent_cases = 0;
  int acknowledged_cases = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("tb_ring: %s", message);
    end
  endtask

  // host
  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic shift_ring(input logic [RING_BITS-1:0] bits_in, output logic [RING_BITS-1:0] bits_out);
    for (int i = 0; i < RING_BITS + 2; i++) begin
      @(negedge ring_clk);
      if (i >= 2) begin
        bits_out[i - 2] = ring_sdo;
      end
      ring_shift = i < RING_BITS;
      ring_sdi = i < RING_BITS ? bits_in[i] : 1'b0;
    end
  endtask

  task automatic update_pulse();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  logic [RING_BITS-1:0]        image;
  logic [RING_BITS-1:0]        readback;
  logic [RING_TOP_BITS-1:0]    top_bits;
  logic [STRIPES-1:0][23:0]    floors;
  int                          takes_before [STRIPES + 1];

  task automatic snapshot_takes();
    for (int i = 0; i <= STRIPES; i++) begin
      takes_before[i] = takes[i];
    end
  endtask

  task automatic check_config(input logic [7:0] rows, input logic [15:0] weight,
                              input logic [STRIPES-1:0][23:0] expected_floors, input string when);
    check(swath_rows == rows, $sformatf("%s: swath_rows %0d, expected %0d", when, swath_rows, rows));
    check(prior_weight == weight, $sformatf("%s: prior_weight %0d, expected %0d", when, prior_weight, weight));
    for (int s = 0; s < STRIPES; s++) begin
      check(floor_level[s] == expected_floors[s],
            $sformatf("%s: floor of stripe %0d is %h, expected %h", when, s, floor_level[s], expected_floors[s]));
    end
  endtask

  // normal operation: configuration, table write pulse, read-back
  task automatic test_update();
    logic [7:0]  rows;
    logic [15:0] weight;
    logic [47:0] data;
    rows = 8'($urandom);
    weight = 16'($urandom);
    data = {16'($urandom), 32'($urandom)};
    for (int s = 0; s < STRIPES; s++) begin
      floors[s] = 24'($urandom);
    end
    top_bits = top_config(1'b0, rows, weight, 1'b1, 1'b1, 8'h5a, data, 1'b1);
    shift_ring(ring_image(top_bits, floors), readback);
    snapshot_takes();
    update_pulse();
    ring_cycles(10);
    check_config(rows, break_check ? weight + 16'd1 : weight, floors, "update");
    for (int i = 0; i <= STRIPES; i++) begin
      check(takes[i] == takes_before[i] + 1, $sformatf("segment %0d took %0d transfers", i, takes[i] - takes_before[i]));
    end
    check(table_writes == 1 && table_marks == 1, $sformatf("table writes %0d, marks %0d", table_writes, table_marks));
    check(last_table_data == data && last_table_select && last_table_address == 8'h5a, "table write fields");

    // read-back
    active_table = 1'b1;
    swap_count = 8'($urandom);
    dropped_writes = 8'($urandom);
    for (int s = 0; s < STRIPES; s++) begin
      heights[s] = {8'($urandom), 32'($urandom), 32'($urandom)};
    end
    update_pulse();
    ring_cycles(8);
    active_table = 1'b0;
    shift_ring(ring_image(top_bits, floors), readback);
    check(top_segment(readback)[83:0] == top_bits[83:0], "top configuration read back");
    check(top_segment(readback)[101:84] == {1'b0, dropped_writes, swap_count, 1'b1},
          $sformatf("top status read back %h", top_segment(readback)[101:84]));
    for (int s = 0; s < STRIPES; s++) begin
      check(stripe_segment(readback, s) == {1'b0, heights[s], floors[s]},
            $sformatf("stripe %0d read back %h", s, stripe_segment(readback, s)));
    end
  endtask

  // scope: the top alone takes the update
  task automatic test_scope();
    logic [STRIPES-1:0][23:0] other_floors;
    for (int s = 0; s < STRIPES; s++) begin
      other_floors[s] = ~floors[s];
    end
    top_bits = top_config(1'b1, 8'd7, 16'd300, 1'b0, 1'b0, 8'd0, 48'd0, 1'b0);
    shift_ring(ring_image(top_bits, other_floors), readback);
    snapshot_takes();
    update_pulse();
    ring_cycles(10);
    check(takes[0] == takes_before[0] + 1, "scope: top takes the update");
    for (int s = 0; s < STRIPES; s++) begin
      check(takes[1 + s] == takes_before[1 + s], $sformatf("scope: stripe %0d took the update", s));
    end
    check_config(8'd7, 16'd300, floors, "scope");
  endtask

  // refusal: a second update while the first is pending
  task automatic test_refusal();
    top_bits = top_config(1'b0, 8'd3, 16'd9, 1'b0, 1'b0, 8'd0, 48'd0, 1'b0);
    shift_ring(ring_image(top_bits, floors), readback);
    snapshot_takes();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_cycles(10);
    for (int i = 0; i <= STRIPES; i++) begin
      check(takes[i] == takes_before[i] + 1, $sformatf("refusal: segment %0d took %0d transfers", i, takes[i] - takes_before[i]));
    end
    check_config(8'd3, 16'd9, floors, "refusal");
    shift_ring(ring_image(top_bits, floors), readback);
    check(readback[RING_BITS-1] == 1'b1, "refusal: top update_refused");
    for (int s = 0; s < STRIPES; s++) begin
      check(stripe_segment(readback, s)[96] == 1'b1, $sformatf("refusal: stripe %0d update_refused", s));
    end
    // sticky until a ring reset
    update_pulse();
    ring_cycles(10);
    shift_ring(ring_image(top_bits, floors), readback);
    check(readback[RING_BITS-1] == 1'b1, "refusal: update_refused is sticky");
  endtask

  // The update reaches the pin two ring cycles after a reference edge and a
  // reset is asserted `offset` ps after that edge; kind 0 is rst_n alone, 1
  // ring_rst_n alone, 2 both. A segment counts as pending at the reset when it
  // held or accepted an update in a ring cycle in which it saw rst_n low.
  bit  pending_at_reset [STRIPES + 1];
  bit  watching;

  always @(posedge ring_clk) begin
    if (watching) begin
      if (!rst_n_ring && (u_ring.u_segment.pending || u_ring.u_segment.accept)) begin
        pending_at_reset[0] <= 1'b1;
      end
      for (int s = 0; s < STRIPES; s++) begin
        if (!stripe_rst_n_ring[s] && (stripe_pending[s] || stripe_accept[s])) begin
          pending_at_reset[1 + s] <= 1'b1;
        end
      end
    end
  end

  task automatic reset_case(input int kind, input int offset, input logic [7:0] rows,
                            input logic [15:0] weight, input logic [STRIPES-1:0][23:0] case_floors);
    int takes_at_start [STRIPES + 1];
    int takes_at_reset [STRIPES + 1];
    int takes_after [STRIPES + 1];
    logic [7:0]  rows_before;
    logic [15:0] weight_before;
    logic [STRIPES-1:0][23:0] floors_before;

    swap_count = 8'($urandom);
    rows_before = swath_rows;
    weight_before = prior_weight;
    floors_before = floor_level;
    for (int i = 0; i <= STRIPES; i++) begin
      takes_at_start[i] = takes[i];
      pending_at_reset[i] = 1'b0;
    end
    watching = 1'b1;
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
      end
    join_none
    #(offset);
    if (kind != 1) rst_n = 1'b0;
    if (kind != 0) ring_rst_n = 1'b0;
    // the clk side sees the reset two clk edges later
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    for (int i = 0; i <= STRIPES; i++) begin
      takes_at_reset[i] = takes[i];
    end
    #(RESET_PS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(30);
    watching = 1'b0;

    for (int i = 0; i <= STRIPES; i++) begin
      takes_after[i] = takes[i] - takes_at_reset[i];
      if (kind == 0 && i == 0) begin
        if (pending_at_reset[i]) resent_cases++;
        else acknowledged_cases++;
      end
      if (kind == 0 && pending_at_reset[i]) begin
        check(takes_after[i] == 1, $sformatf("rst_n at %0d ps: segment %0d was pending and was sent %0d times after the reset", offset, i, takes_after[i]));
        if (i == 0) begin
          check(u_ring.u_segment.shift_register[92:85] == swap_count,
                $sformatf("rst_n at %0d ps: status of the resent update not loaded", offset));
        end
      end else if (kind == 0) begin
        check(takes_after[i] == 0, $sformatf("rst_n at %0d ps: segment %0d repeated an acknowledged update", offset, i));
        check(takes_at_reset[i] - takes_at_start[i] == 1, $sformatf("rst_n at %0d ps: segment %0d lost the update", offset, i));
      end else begin
        check(takes_after[i] == 0, $sformatf("reset kind %0d at %0d ps: segment %0d fired %0d transfers", kind, offset, i, takes_after[i]));
        check(takes_at_reset[i] - takes_at_start[i] <= 1, $sformatf("reset kind %0d at %0d ps: segment %0d took twice", kind, offset, i));
      end
    end

    // clk domain configuration: kept by a ring reset, defaults after rst_n
    if (kind == 1) begin
      check(swath_rows == (takes_at_reset[0] != takes_at_start[0] ? rows : rows_before)
            && prior_weight == (takes_at_reset[0] != takes_at_start[0] ? weight : weight_before),
            $sformatf("ring reset at %0d ps: top configuration changed", offset));
      for (int s = 0; s < STRIPES; s++) begin
        check(floor_level[s] == (takes_at_reset[1 + s] != takes_at_start[1 + s] ? case_floors[s] : floors_before[s]),
              $sformatf("ring reset at %0d ps: floor of stripe %0d changed", offset, s));
      end
    end else begin
      check(swath_rows == (takes_after[0] != 0 ? rows : 8'd0)
            && prior_weight == (takes_after[0] != 0 ? weight : 16'd1),
            $sformatf("reset kind %0d at %0d ps: top configuration %0d %0d", kind, offset, swath_rows, prior_weight));
      for (int s = 0; s < STRIPES; s++) begin
        check(floor_level[s] == (takes_after[1 + s] != 0 ? case_floors[s] : 24'd0),
              $sformatf("reset kind %0d at %0d ps: floor of stripe %0d", kind, offset, s));
      end
    end

    // ring domain after a ring reset
    if (kind != 0) begin
      check(u_ring.u_segment.shift_register == '0 && !u_ring.u_segment.pending,
            $sformatf("reset kind %0d at %0d ps: top ring side not cleared", kind, offset));
    end
  endtask

  // update in the first ring cycle after the ring side leaves reset
  task automatic first_cycle_update(input logic [7:0] rows);
    top_bits = top_config(1'b0, rows, 16'd77, 1'b0, 1'b0, 8'd0, 48'd0, 1'b0);
    shift_ring(ring_image(top_bits, floors), readback);
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    #(RESET_PS);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    snapshot_takes();
    wait (ring_rst_n_ring === 1'b1 && rst_n_ring === 1'b1);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_cycles(10);
    check(takes[0] == takes_before[0] + 1, "first cycle: top takes the update");
    check(swath_rows == 8'd0, "first cycle: ring reset clears the shift register");
  endtask

  // An update pulse, idle ring cycles, and then count bits shifted in, the
  // first of them in the cycle after the last idle one
  task automatic update_then_shift(input int idle, input logic [RING_BITS-1:0] bits_in, input int count);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    for (int i = 0; i < idle; i++) begin
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_update = 1'b0;
      ring_shift = 1'b1;
      ring_sdi = bits_in[i];
    end
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
  endtask

  function automatic logic [RING_BITS-1:0] random_image();
    logic [RING_BITS-1:0] bits;
    for (int i = 0; i < RING_BITS; i++) begin
      bits[i] = 1'($urandom);
    end
    return bits;
  endfunction

  // The host shifts the next image 0 to 3 ring cycles after an update, while
  // the update's acknowledge may still be on its way: every bit must come
  // back where the host shifted it. A scoped image is the top segment's 102
  // bits alone.
  task automatic test_next_image(input int idle, input bit scoped);
    logic [RING_BITS-1:0] next_image;
    logic [RING_BITS-1:0] unused;
    int                   count;
    for (int s = 0; s < STRIPES; s++) begin
      floors[s] = 24'($urandom);
    end
    top_bits = top_config(scoped, 8'($urandom), 16'($urandom), 1'b0, 1'b0, 8'd0, 48'd0, 1'b0);
    if (scoped) begin
      update_then_shift(0, RING_BITS'(top_bits), RING_TOP_BITS);
      ring_cycles(12);
    end else begin
      shift_ring(ring_image(top_bits, floors), unused);
    end
    next_image = random_image();
    count = scoped ? RING_TOP_BITS : RING_BITS;
    update_then_shift(idle, next_image, count);
    ring_cycles(12);
    shift_ring('0, readback);
    if (scoped) begin
      check(top_segment(readback) == next_image[RING_TOP_BITS-1:0],
            $sformatf("scoped image %0d idle cycles after an update: %0d bits changed", idle,
                      $countones(top_segment(readback) ^ next_image[RING_TOP_BITS-1:0])));
    end else begin
      check(readback == next_image,
            $sformatf("full image %0d idle cycles after an update: %0d bits changed", idle,
                      $countones(readback ^ next_image)));
    end
  endtask

  // rst_n of 55 ns just after an update, while the host shifts the next image
  task automatic test_next_image_reset();
    logic [RING_BITS-1:0] next_image;
    logic [RING_BITS-1:0] unused;
    top_bits = top_config(1'b0, 8'($urandom), 16'($urandom), 1'b0, 1'b0, 8'd0, 48'd0, 1'b0);
    shift_ring(ring_image(top_bits, floors), unused);
    update_pulse();
    next_image = random_image();
    fork
      begin
        rst_n = 1'b0;
        #(RESET_PS + 5000);
        rst_n = 1'b1;
      end
      begin
        ring_cycles(8);
        shift_ring(next_image, unused);
      end
    join
    ring_cycles(12);
    shift_ring('0, readback);
    check(readback == next_image,
          $sformatf("full image shifted during a rst_n after an update: %0d bits changed",
                    $countones(readback ^ next_image)));
  endtask

  // clk stopped before an update and started again while the host shifts the
  // next image, so that the acknowledge lands in the middle of the shift
  task automatic test_next_image_clock_stop();
    logic [RING_BITS-1:0] next_image;
    logic [RING_BITS-1:0] unused;
    logic [7:0]           rows;
    logic [15:0]          weight;
    rows = 8'($urandom);
    weight = 16'($urandom);
    for (int s = 0; s < STRIPES; s++) begin
      floors[s] = 24'($urandom);
    end
    top_bits = top_config(1'b0, rows, weight, 1'b0, 1'b0, 8'd0, 48'd0, 1'b0);
    shift_ring(ring_image(top_bits, floors), unused);
    snapshot_takes();
    @(negedge clk);
    clk_running = 1'b0;
    update_pulse();
    next_image = random_image();
    fork
      begin
        ring_cycles(200);
        clk_running = 1'b1;
      end
      begin
        ring_cycles(4);
        shift_ring(next_image, unused);
      end
    join
    ring_cycles(12);
    for (int i = 0; i <= STRIPES; i++) begin
      check(takes[i] == takes_before[i] + 1,
            $sformatf("clk stopped: segment %0d took %0d updates, expected 1", i, takes[i] - takes_before[i]));
    end
    check_config(rows, weight, floors, "clk stopped across an update");
    shift_ring('0, readback);
    check(readback == next_image,
          $sformatf("full image shifted while clk was stopped after an update: %0d bits changed",
                    $countones(readback ^ next_image)));
  endtask

  initial begin
    logic [STRIPES-1:0][23:0] case_floors;

    watching = 1'b0;
    heights = '0;
    #(RESET_PS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);

    test_update();
    $display("tb_ring: update and read-back done at %0t", $time);
    test_scope();
    test_refusal();
    $display("tb_ring: scope and refusal done at %0t", $time);

    // reset sweep over every clk cycle of a transfer, for each kind
    for (int s = 0; s < STRIPES; s++) begin
      case_floors[s] = 24'h100 * 24'(s + 1) + 24'h11;
    end
    top_bits = top_config(1'b0, 8'd42, 16'd500, 1'b0, 1'b0, 8'd0, 48'd0, 1'b0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 11 * 2 * RING_HALF; offset += 2 * CLK_HALF) begin
        if (u_ring.u_segment.shift_register[83:0] != top_bits[83:0]) begin
          shift_ring(ring_image(top_bits, case_floors), readback);
        end
        reset_case(kind, offset, 8'd42, 16'd500, case_floors);
      end
      $display("tb_ring: reset kind %0d done at %0t", kind, $time);
    end

    first_cycle_update(8'd5);

    for (int idle = 0; idle < 4; idle++) begin
      test_next_image(idle, 1'b0);
      test_next_image(idle, 1'b1);
    end
    test_next_image_reset();
    test_next_image_clock_stop();
    $display("tb_ring: next images after updates done at %0t", $time);

    if (errors == 0) begin
      $display("tb_ring: %0d checks, rst_n cases with the update resent %0d, already acknowledged %0d",
               checks, resent_cases, acknowledged_cases);
      $display("PASS tb_ring");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $error("tb_ring: watchdog");
    $finish;
  end

endmodule
