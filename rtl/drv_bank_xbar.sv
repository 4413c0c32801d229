// Bank crossbar and window registers of the partition. Every line that the
// lanes read is a fetch stream with its own window: per reference die three
// correlation lines and two resampling lines, and one line of each kind on
// the test die. Streams fetch ahead in word order through the die ports, and
// the two consumers take LANES pixels a cycle from the windows: correlation on
// a fixed schedule after each line start, resampling whenever every window is
// ready and the result FIFO has room.
module drv_bank_xbar
  import drv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // writer
  input  logic                    write_valid,
  input  logic [1:0]              write_bank,
  input  logic [7:0]              write_address,
  input  logic [255:0]            write_data,

  // banks and apron
  output logic [15:0]             bank_enable,
  output logic [15:0]             bank_write,
  output logic [15:0][7:0]        bank_address,
  output logic [3:0][63:0]        bank_write_data,
  input  logic [15:0][63:0]       bank_read_data,
  output logic [2:0]              apron_half,
  output logic [2:0][3:0]         apron_line,
  output logic [2:0]              apron_east,
  input  logic [2:0][15:0]        apron_data,

  // correlation control
  input  logic                    corr_fetch_start,
  input  logic [3:0]              corr_line,
  input  logic                    corr_half,
  input  logic [17:0]             corr_centres,
  input  logic                    corr_consume_start,
  input  logic                    corr_consume_row_end,
  output logic                    corr_fetch_idle,

  // resampling control
  input  logic                    rs_start,
  input  logic [SHIFT_BITS-1:0]   rs_shift,
  input  logic                    rs_first_row,
  input  logic                    rs_last_row,
  input  logic                    rs_half,
  input  logic [1:0]              rs_next_lines,
  input  logic                    rs_allow,
  output logic [1:0]              rs_issue_pixels,
  output logic                    rs_line_done,
  output logic                    rs_row_done,

  // lanes
  output logic [LANES-1:0]        corr_valid,
  output logic [LANES-1:0]        corr_in_set,
  output logic [LANES-1:0][7:0]   corr_test,
  output logic [LANES-1:0][215:0] corr_ref,
  output logic                    corr_row_end,
  output logic [LANES-1:0]        rs_valid,
  output logic [LANES-1:0][7:0]   rs_test,
  output logic [LANES-1:0][95:0]  rs_neighbours,
  output logic [35:0]             rs_fractions
);

  localparam int SET_COLUMNS = SET_LAST_COLUMN - SET_FIRST_COLUMN + 1;
  localparam int CORR_GROUPS = (SET_COLUMNS + LANES - 1) / LANES;
  localparam int RS_GROUPS = (STRIPE_PIXELS + LANES - 1) / LANES;
  localparam int CORR_BYTES = LANES + 2;
  localparam int RS_BYTES = LANES + 1;
  localparam int CORR_DEPTH = LANES + 2;
  localparam int RS_DEPTH = LANES + 3;
  localparam int GROUP_BITS = $clog2(CORR_GROUPS > RS_GROUPS ? CORR_GROUPS : RS_GROUPS);

  // ---------------------------------------------------------------------------
  // per-row parameters: centres, and the shift in whole pixels and fractions

  logic signed [2:0] centre_x [3];
  logic signed [2:0] centre_y [3];
  logic signed [1:0] whole_x [3];
  logic signed [1:0] whole_y [3];
  logic        [5:0] fraction_x [3];
  logic        [5:0] fraction_y [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      centre_x[k] = corr_centres[6*k +: 3];
      centre_y[k] = corr_centres[6*k+3 +: 3];
      whole_x[k] = rs_shift[16*k+6 +: 2];
      fraction_x[k] = rs_shift[16*k +: 6];
      whole_y[k] = rs_shift[16*k+14 +: 2];
      fraction_y[k] = rs_shift[16*k+8 +: 6];
    end
  end

  // ---------------------------------------------------------------------------
  // stream requests, per die in priority order: correlation lines, then
  // resampling lines

  logic [1:0]       test_request;
  logic [1:0]       test_request_half;
  logic [1:0][3:0]  test_request_line;
  logic [1:0][4:0]  test_request_word;
  logic [1:0]       test_request_last;
  logic [1:0]       test_grant;
  logic [1:0]       test_push;
  logic [1:0][63:0] test_push_word;
  logic [1:0]       test_push_last;

  logic [2:0][4:0]       ref_request;
  logic [2:0][4:0]       ref_request_half;
  logic [2:0][4:0][3:0]  ref_request_line;
  logic [2:0][4:0][4:0]  ref_request_word;
  logic [2:0][4:0]       ref_request_apron;
  logic [2:0][4:0]       ref_request_east;
  logic [2:0][4:0]       ref_request_last;
  logic [2:0][4:0]       ref_grant;
  logic [2:0][4:0]       ref_push;
  logic [2:0][4:0][63:0] ref_push_word;
  logic [2:0][4:0]       ref_push_last;

  logic [2:0][2:0]      corr_request;
  logic [2:0][2:0][3:0] corr_request_line;
  logic [2:0][1:0]      rs_request;
  logic [2:0][1:0]      rs_request_half;
  logic [2:0][1:0][3:0] rs_request_line;

  // correlation fetch
  logic [2:0][2:0]      corr_ref_active;
  logic [2:0][2:0][4:0] corr_ref_word;
  logic                 corr_test_active;
  logic [4:0]           corr_test_word;
  logic [2:0][2:0]      corr_ref_room;
  logic                 corr_test_room;
  logic [2:0][2:0]      corr_ref_last;
  logic signed [2:0]    corr_lead [3];
  logic signed [2:0]    corr_lead_next [3];
  logic [2:0]           corr_hold_upper;
  logic [2:0]           corr_hold_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_ref_active <= '0;
      corr_ref_word <= '0;
      corr_test_active <= 1'b0;
      corr_test_word <= '0;
      for (int k = 0; k < 3; k++) begin
        corr_lead[k] <= '0;
      end
      corr_hold_upper <= '0;
      corr_hold_lower <= '0;
    end else if (corr_fetch_start) begin
      corr_ref_active <= '1;
      corr_ref_word <= '0;
      corr_test_active <= 1'b1;
      corr_test_word <= '0;
      for (int k = 0; k < 3; k++) begin
        corr_lead[k] <= '0;
      end
      corr_hold_upper <= '0;
      corr_hold_lower <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 3; j++) begin
          if (ref_grant[k][j]) begin
            corr_ref_word[k][j] <= corr_ref_word[k][j] + 1'b1;
            if (corr_ref_last[k][j]) begin
              corr_ref_active[k][j] <= 1'b0;
            end
          end
        end
        corr_lead[k] <= corr_lead_next[k];
        corr_hold_upper[k] <= corr_lead_next[k] > 3'sd1;
        corr_hold_lower[k] <= corr_lead_next[k] < -3'sd1;
      end
      if (test_grant[0]) begin
        corr_test_word <= corr_test_word + 1'b1;
        if (corr_test_word == 5'd31) begin
          corr_test_active <= 1'b0;
        end
      end
    end
  end

  // lines of the job, set as it starts
  always_ff @(posedge clk) begin
    if (corr_fetch_start) begin
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 3; j++) begin
          corr_request_line[k][j] <= corr_line + 4'(centre_y[k]) + 4'(j - 1);
        end
      end
    end
  end

  assign corr_fetch_idle = corr_ref_active == '0 && !corr_test_active;

  // Lines -1 and +1 of a window share their banks. Neither runs more than a
  // word ahead of the other (corr_lead counts the words that line -1 is
  // ahead), so the line with the lower priority is not starved at a line
  // start. The holds are registered to keep the count off the grant path.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      corr_lead_next[k] = corr_lead[k] + 3'(ref_grant[k][0]) - 3'(ref_grant[k][2]);
    end
  end

  always_comb begin
    test_request[0] = corr_test_active && corr_test_room;
    test_request_half[0] = corr_half;
    test_request_line[0] = corr_line;
    test_request_word[0] = corr_test_word;
    test_request_last[0] = corr_test_word == 5'd31;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        corr_ref_last[k][j] = corr_ref_word[k][j] == 5'd31;
        corr_request[k][j] = corr_ref_active[k][j] && corr_ref_room[k][j];
      end
      if (corr_hold_upper[k]) begin
        corr_request[k][0] = 1'b0;
      end
      if (corr_hold_lower[k]) begin
        corr_request[k][2] = 1'b0;
      end
    end
  end

  // Resampling fetch: output line y of reference k reads lines y + dy and
  // y + dy + 1, words -1 (west apron) or 0 to 31 or 32 (east apron). Each
  // stream counts its swath line v from -2 to 17. Lines -2, -1 are lines 14,
  // 15 of the other half and lines 16, 17 lines 0, 1 of it, so the bank line
  // is v mod 16 in either case, except on the swath's first and last rows,
  // which clamp. Lines 16, 17 wait until the next row has written them.
  logic [2:0][1:0]      rs_ref_active;
  logic [2:0][1:0][3:0] rs_ref_output_line;
  logic [2:0][1:0][5:0] rs_ref_line;
  logic [2:0][1:0][6:0] rs_ref_word;
  logic [2:0][1:0]      rs_ref_apron;
  logic [2:0][1:0]      rs_ref_last;
  logic                 rs_test_active;
  logic [3:0]           rs_test_line;
  logic [4:0]           rs_test_word;
  logic [2:0][1:0]      rs_ref_room;
  logic                 rs_test_room;
  logic [2:0][6:0]      rs_first_word;
  logic [2:0][6:0]      rs_last_word;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rs_first_word[k] = whole_x[k] < 0 ? 7'h7f : 7'd0;
      rs_last_word[k] = whole_x[k] < 0 ? 7'd31 : 7'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_ref_active <= '0;
      rs_ref_output_line <= '0;
      rs_ref_line <= '0;
      rs_ref_word <= '0;
      rs_ref_apron <= '0;
      rs_ref_last <= '0;
      rs_test_active <= 1'b0;
      rs_test_line <= '0;
      rs_test_word <= '0;
    end else if (rs_start) begin
      rs_ref_active <= '1;
      rs_ref_output_line <= '0;
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 2; j++) begin
          rs_ref_line[k][j] <= 6'(whole_y[k]) + 6'(j);
          rs_ref_word[k][j] <= rs_first_word[k];
          rs_ref_apron[k][j] <= whole_x[k] < 0;
          rs_ref_last[k][j] <= 1'b0;
        end
      end
      rs_test_active <= 1'b1;
      rs_test_line <= '0;
      rs_test_word <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 2; j++) begin
          if (ref_grant[k][3+j]) begin
            if (rs_ref_last[k][j]) begin
              rs_ref_word[k][j] <= rs_first_word[k];
              rs_ref_apron[k][j] <= whole_x[k] < 0;
              rs_ref_last[k][j] <= 1'b0;
              rs_ref_line[k][j] <= rs_ref_line[k][j] + 1'b1;
              rs_ref_output_line[k][j] <= rs_ref_output_line[k][j] + 1'b1;
              if (rs_ref_output_line[k][j] == 4'd15) begin
                rs_ref_active[k][j] <= 1'b0;
              end
            end else begin
              rs_ref_word[k][j] <= rs_ref_word[k][j] + 1'b1;
              rs_ref_apron[k][j] <= rs_ref_word[k][j] == 7'd31;
              rs_ref_last[k][j] <= rs_ref_word[k][j] + 1'b1 == rs_last_word[k];
            end
          end
        end
      end
      if (test_grant[1]) begin
        rs_test_word <= rs_test_word + 1'b1;
        if (rs_test_word == 5'd31) begin
          rs_test_line <= rs_test_line + 1'b1;
          if (rs_test_line == 4'd15) begin
            rs_test_active <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    test_request[1] = rs_test_active && rs_test_room;
    test_request_half[1] = rs_half;
    test_request_line[1] = rs_test_line;
    test_request_word[1] = rs_test_word;
    test_request_last[1] = rs_test_word == 5'd31;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 2; j++) begin
        logic in_previous;
        logic in_next;
        logic waiting;
        in_previous = rs_ref_line[k][j][5];
        in_next = !rs_ref_line[k][j][5] && rs_ref_line[k][j][4];
        waiting = in_next && !rs_last_row && !rs_next_lines[rs_ref_line[k][j][0]];
        rs_request[k][j] = rs_ref_active[k][j] && rs_ref_room[k][j] && !waiting;
        rs_request_half[k][j] = rs_half ^ ((in_previous && !rs_first_row) || (in_next && !rs_last_row));
        rs_request_line[k][j] = rs_ref_line[k][j][3:0];
        if (in_previous && rs_first_row) begin
          rs_request_line[k][j] = 4'd0;
        end else if (in_next && rs_last_row) begin
          rs_request_line[k][j] = 4'd15;
        end
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_ref_request
    for (genvar j = 0; j < 3; j++) begin : g_corr
      assign ref_request[k][j] = corr_request[k][j];
      assign ref_request_half[k][j] = corr_half;
      assign ref_request_line[k][j] = corr_request_line[k][j];
      assign ref_request_word[k][j] = corr_ref_word[k][j];
      assign ref_request_apron[k][j] = 1'b0;
      assign ref_request_east[k][j] = 1'b0;
      assign ref_request_last[k][j] = corr_ref_last[k][j];
    end
    for (genvar j = 0; j < 2; j++) begin : g_rs
      assign ref_request[k][3+j] = rs_request[k][j];
      assign ref_request_half[k][3+j] = rs_request_half[k][j];
      assign ref_request_line[k][3+j] = rs_request_line[k][j];
      assign ref_request_word[k][3+j] = rs_ref_word[k][j][4:0];
      assign ref_request_apron[k][3+j] = rs_ref_apron[k][j];
      assign ref_request_east[k][3+j] = !rs_ref_word[k][j][6];
      assign ref_request_last[k][3+j] = rs_ref_last[k][j];
    end
  end

  // ---------------------------------------------------------------------------
  // die ports

  drv_die_port #(.STREAMS(2)) u_test_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .request        (test_request),
    .request_half   (test_request_half),
    .request_line   (test_request_line),
    .request_word   (test_request_word),
    .request_apron  (2'b00),
    .request_east   (2'b00),
    .request_last   (test_request_last),
    .grant          (test_grant),
    .bank_enable    (bank_enable[3:0]),
    .bank_write     (bank_write[3:0]),
    .bank_address   (bank_address[3:0]),
    .bank_read_data (bank_read_data[3:0]),
    .apron_half     (),
    .apron_line     (),
    .apron_east     (),
    .apron_data     (16'd0),
    .push           (test_push),
    .push_word      (test_push_word),
    .push_last      (test_push_last)
  );

  for (genvar k = 0; k < 3; k++) begin : g_ref_port
    drv_die_port #(.STREAMS(5)) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_valid    (write_valid),
      .write_bank     (write_bank),
      .write_address  (write_address),
      .request        (ref_request[k]),
      .request_half   (ref_request_half[k]),
      .request_line   (ref_request_line[k]),
      .request_word   (ref_request_word[k]),
      .request_apron  (ref_request_apron[k]),
      .request_east   (ref_request_east[k]),
      .request_last   (ref_request_last[k]),
      .grant          (ref_grant[k]),
      .bank_enable    (bank_enable[4*(k+1) +: 4]),
      .bank_write     (bank_write[4*(k+1) +: 4]),
      .bank_address   (bank_address[4*(k+1) +: 4]),
      .bank_read_data (bank_read_data[4*(k+1) +: 4]),
      .apron_half     (apron_half[k]),
      .apron_line     (apron_line[k]),
      .apron_east     (apron_east[k]),
      .apron_data     (apron_data[k]),
      .push           (ref_push[k]),
      .push_word      (ref_push_word[k]),
      .push_last      (ref_push_last[k])
    );
  end

  for (genvar die = 0; die < 4; die++) begin : g_write_data
    assign bank_write_data[die] = write_data[64*die +: 64];
  end

  // ---------------------------------------------------------------------------
  // windows

  logic [2:0][2:0]                   corr_ref_ready;
  logic [2:0][2:0][8*CORR_BYTES-1:0] corr_ref_bytes;
  logic                              corr_test_ready;
  logic [8*LANES-1:0]                corr_test_bytes;

  logic [2:0][1:0]                   rs_ref_ready;
  logic [2:0][1:0][8*RS_BYTES-1:0]   rs_ref_bytes;
  logic                              rs_test_ready;
  logic [8*LANES-1:0]                rs_test_bytes;

  logic            corr_active;
  logic            corr_last_group;
  logic            rs_issue;
  logic            rs_last_group;

  // The last group of a line is flagged a cycle ahead, because it steers every
  // window register.
  logic [2:0][2:0] corr_start_offset;
  logic [2:0][2:0] rs_start_offset;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      corr_start_offset[k] = 3'(SET_FIRST_COLUMN - 1) + centre_x[k];
      rs_start_offset[k] = 3'(whole_x[k]);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_ref_window
    for (genvar j = 0; j < 3; j++) begin : g_corr
      drv_window #(.DEPTH(CORR_DEPTH), .BYTES(CORR_BYTES)) u_window (
        .clk       (clk),
        .rst_n     (rst_n),
        .grant     (ref_grant[k][j]),
        .push      (ref_push[k][j]),
        .push_word (ref_push_word[k][j]),
        .push_last (ref_push_last[k][j]),
        .restart      (corr_consume_start),
        .start_offset (corr_start_offset[k]),
        .consume      (corr_active),
        .last_group   (corr_last_group),
        .room         (corr_ref_room[k][j]),
        .ready        (corr_ref_ready[k][j]),
        .bytes        (corr_ref_bytes[k][j])
      );
    end

    for (genvar j = 0; j < 2; j++) begin : g_rs
      drv_window #(.DEPTH(RS_DEPTH), .BYTES(RS_BYTES)) u_window (
        .clk       (clk),
        .rst_n     (rst_n),
        .grant     (ref_grant[k][3+j]),
        .push      (ref_push[k][3+j]),
        .push_word (ref_push_word[k][3+j]),
        .push_last (ref_push_last[k][3+j]),
        .restart      (rs_start),
        .start_offset (rs_start_offset[k]),
        .consume      (rs_issue),
        .last_group   (rs_last_group),
        .room         (rs_ref_room[k][j]),
        .ready        (rs_ref_ready[k][j]),
        .bytes        (rs_ref_bytes[k][j])
      );
    end
  end

  drv_window #(.DEPTH(CORR_DEPTH), .BYTES(LANES)) u_corr_test_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .grant     (test_grant[0]),
    .push      (test_push[0]),
    .push_word (test_push_word[0]),
    .push_last (test_push_last[0]),
    .restart      (corr_consume_start),
    .start_offset (3'(SET_FIRST_COLUMN)),
    .consume      (corr_active),
    .last_group   (corr_last_group),
    .room         (corr_test_room),
    .ready        (corr_test_ready),
    .bytes        (corr_test_bytes)
  );

  drv_window #(.DEPTH(RS_DEPTH), .BYTES(LANES)) u_rs_test_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .grant     (test_grant[1]),
    .push      (test_push[1]),
    .push_word (test_push_word[1]),
    .push_last (test_push_last[1]),
    .restart      (rs_start),
    .start_offset (3'd0),
    .consume      (rs_issue),
    .last_group   (rs_last_group),
    .room         (rs_test_room),
    .ready        (rs_test_ready),
    .bytes        (rs_test_bytes)
  );

  // ---------------------------------------------------------------------------
  // correlation consumer: group n holds local columns 3 + LANES n onward, and
  // the reference window of k starts cx_k - 1 columns beside it

  logic                  corr_row_end_pending;
  logic [GROUP_BITS-1:0] corr_group;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_active <= 1'b0;
      corr_row_end_pending <= 1'b0;
      corr_group <= '0;
      corr_last_group <= 1'b0;
    end else if (corr_consume_start) begin
      corr_active <= 1'b1;
      corr_row_end_pending <= corr_consume_row_end;
      corr_group <= '0;
      corr_last_group <= 1'b0;
    end else if (corr_active) begin
      corr_group <= corr_group + 1'b1;
      corr_last_group <= corr_group == GROUP_BITS'(CORR_GROUPS - 2);
      if (corr_last_group) begin
        corr_active <= 1'b0;
      end
    end
  end

  // lane inputs
  logic [2:0][2:0][8*CORR_BYTES-1:0] corr_ref_held;
  logic [8*LANES-1:0]                corr_test_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= '0;
      corr_row_end <= 1'b0;
    end else begin
      corr_valid <= {LANES{corr_active}};
      corr_row_end <= corr_active && corr_last_group && corr_row_end_pending;
    end
  end

  // The lanes also load the window in the cycle before a line's first group,
  // when it holds no valid pixel: the row's clear comes then, and its products
  // must be made of known bytes.
  always_ff @(posedge clk) begin
    if (corr_active || corr_consume_start) begin
      for (int lane = 0; lane < LANES; lane++) begin
        corr_in_set[lane] <= 32'(corr_group) * LANES + lane < SET_COLUMNS;
      end
      corr_ref_held <= corr_ref_bytes;
      corr_test_held <= corr_test_bytes;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      corr_test[lane] = corr_test_held[8*lane +: 8];
      for (int k = 0; k < 3; k++) begin
        for (int oy = 0; oy < 3; oy++) begin
          for (int ox = 0; ox < 3; ox++) begin
            corr_ref[lane][72*k + 8*(3*oy + ox) +: 8] = corr_ref_held[k][oy][8*(lane + ox) +: 8];
          end
        end
      end
    end
  end

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The lanes start each line a fixed time after its trigger, so every window
  // must be filled by then.
  a_correlation_prefetch: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    corr_active |-> corr_ref_ready == '1 && corr_test_ready);

  // ---------------------------------------------------------------------------
  // resampling consumer: group n holds columns LANES n onward of output line y,
  // and the window of reference k starts dx_k columns beside it

  logic                  rs_active;
  logic [GROUP_BITS-1:0] rs_group;
  logic [3:0]            rs_output_line;
  logic [LANES-1:0]      rs_lanes;

  assign rs_issue = rs_active && rs_allow && rs_ref_ready == '1 && rs_test_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rs_lanes[lane] = 32'(rs_group) * LANES + lane < STRIPE_PIXELS;
    end
    rs_issue_pixels = '0;
    if (rs_issue) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rs_issue_pixels = rs_issue_pixels + 2'(rs_lanes[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_active <= 1'b0;
      rs_group <= '0;
      rs_last_group <= 1'b0;
      rs_output_line <= '0;
    end else if (rs_start) begin
      rs_active <= 1'b1;
      rs_group <= '0;
      rs_last_group <= 1'b0;
      rs_output_line <= '0;
    end else if (rs_issue) begin
      rs_group <= rs_group + 1'b1;
      rs_last_group <= rs_group == GROUP_BITS'(RS_GROUPS - 2);
      if (rs_last_group) begin
        rs_group <= '0;
        rs_output_line <= rs_output_line + 1'b1;
        if (rs_output_line == 4'd15) begin
          rs_active <= 1'b0;
        end
      end
    end
  end

  assign rs_line_done = rs_issue && rs_last_group;
  assign rs_row_done = rs_line_done && rs_output_line == 4'd15;

  // lane inputs
  logic [2:0][1:0][8*RS_BYTES-1:0] rs_ref_held;
  logic [8*LANES-1:0]              rs_test_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= '0;
    end else begin
      rs_valid <= rs_issue ? rs_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rs_issue) begin
      rs_ref_held <= rs_ref_bytes;
      rs_test_held <= rs_test_bytes;
      for (int k = 0; k < 3; k++) begin
        rs_fractions[12*k +: 12] <= {fraction_y[k], fraction_x[k]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rs_test[lane] = rs_test_held[8*lane +: 8];
      for (int k = 0; k < 3; k++) begin
        rs_neighbours[lane][32*k +: 32] = {rs_ref_held[k][1][8*(lane+1) +: 8], rs_ref_held[k][1][8*lane +: 8],
                                           rs_ref_held[k][0][8*(lane+1) +: 8], rs_ref_held[k][0][8*lane +: 8]};
      end
    end
  end

  a_correlation_fetch_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    corr_fetch_start |-> corr_fetch_idle);
  a_correlation_consumer_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    corr_consume_start |-> !corr_active || corr_last_group);
  a_resampler_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rs_start |-> !rs_active && rs_ref_active == '0 && !rs_test_active);

endmodule
