// Writer of the loading half. It counts words, lines and rows of its own
// stripe and turns each quad word into one bank write on all four dies, and
// each apron word into an apron write. A stripe at the swath edge gets no
// apron on that side, so the writer fills that side with the edge pixel
// itself: the east side at word 31 of every line (a real east apron, which
// always comes later, overwrites it) and the west side at word 0 when no west
// apron came for the line.
module drv_bank_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         apron_valid,
  input  logic         apron_east,
  input  logic [47:0]  apron_data,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic         apron_write,
  output logic         apron_write_half,
  output logic [3:0]   apron_write_line,
  output logic         apron_write_east,
  output logic [47:0]  apron_write_data,
  output logic [1:0]   next_row,
  output logic [3:0]   next_line,
  output logic         next_reuses
);

  logic [1:0] row;
  logic [3:0] line;
  logic [4:0] word;
  logic       west_seen;
  logic       last_half;
  logic [3:0] last_line;
  logic       line_start;
  logic       line_end;
  logic       halves_reused;
  logic       west_fill;
  logic       east_fill;

  assign line_start = word_valid && word == 5'd0;
  assign line_end = word_valid && word == 5'd31;
  assign west_fill = line_start && !west_seen;
  assign east_fill = line_end;

  // position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      line <= '0;
      word <= '0;
      west_seen <= 1'b0;
      last_half <= 1'b0;
      last_line <= '0;
      halves_reused <= 1'b0;
    end else begin
      if (word_valid) begin
        word <= word + 1'b1;
      end
      if (line_end) begin
        line <= line + 1'b1;
        last_half <= row[0];
        last_line <= line;
      end
      if (line_end && line == 4'd15) begin
        row <= row + 1'b1;
        if (row == 2'd1) begin
          halves_reused <= 1'b1;
        end
      end
      if (apron_valid && !apron_east) begin
        west_seen <= 1'b1;
      end else if (line_start) begin
        west_seen <= 1'b0;
      end
    end
  end

  // the next line not yet started; rows 0 and 1 after reset find both halves free
  always_comb begin
    next_row = row;
    next_line = line;
    if (word != 5'd0) begin
      next_line = line + 1'b1;
      if (line == 4'd15) begin
        next_row = row + 1'b1;
      end
    end
    next_reuses = halves_reused || next_row == 2'd2;
  end

  // bank write
  assign write_valid = word_valid;
  assign write_bank = {line[0], word[0]};
  assign write_address = {row[0], line[3:1], word[4:1]};

  // Apron write, registered: its data fans out to all 3,072 apron flip-flops.
  // A later write to the same group stays later, so a real east apron still
  // replaces the edge pixel.
  logic        apron_take;
  logic        apron_take_half;
  logic [3:0]  apron_take_line;
  logic        apron_take_east;
  logic [47:0] apron_take_data;

  always_comb begin
    apron_take = apron_valid || west_fill || east_fill;
    apron_take_half = row[0];
    apron_take_line = line;
    apron_take_east = 1'b0;
    apron_take_data = apron_data;
    if (apron_valid && apron_east) begin
      apron_take_half = last_half;
      apron_take_line = last_line;
      apron_take_east = 1'b1;
    end else if (west_fill) begin
      for (int die = 0; die < 3; die++) begin
        apron_take_data[16*die +: 16] = {2{word_data[64*(die+1) +: 8]}};
      end
    end else if (east_fill) begin
      apron_take_east = 1'b1;
      for (int die = 0; die < 3; die++) begin
        apron_take_data[16*die +: 16] = {2{word_data[64*(die+1)+56 +: 8]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apron_write <= 1'b0;
    end else begin
      apron_write <= apron_take;
    end
  end

  always_ff @(posedge clk) begin
    if (apron_take) begin
      apron_write_half <= apron_take_half;
      apron_write_line <= apron_take_line;
      apron_write_east <= apron_take_east;
      apron_write_data <= apron_take_data;
    end
  end

  // The state is random until the first reset, so checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A partition gets a word or an apron word in a cycle, never both, and
  // apron words fall between the lines of its own stripe.
  a_word_or_apron: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(word_valid && apron_valid));
  a_apron_between_lines: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    apron_valid |-> word == 5'd0);

endmodule
