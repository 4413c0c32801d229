// Window registers of one fetch stream: a short queue of bank words in line
// order, filled ahead of the lanes. Each group takes a run of bytes that
// starts at the window's own offset in the first word and may spill into the
// second. The offset then moves on by LANES, and a word is dropped once the
// run has left it; after a line's last group the rest of the line is dropped
// and the offset returns to the line's start. Room counts words still in
// flight from the banks, so a granted read always finds a free entry.
module drv_window
  import drv_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int BYTES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               grant,
  input  logic               push,
  input  logic [63:0]        push_word,
  input  logic               push_last,
  input  logic               restart,
  input  logic [2:0]         start_offset,
  input  logic               consume,
  input  logic               last_group,
  output logic               room,
  output logic               ready,
  output logic [8*BYTES-1:0] bytes
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [7:0]            place;
  logic [1:0]            pop;
  logic [63:0]           words [DEPTH];
  logic [DEPTH-1:0]      lasts;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] fill;
  logic [63:0]           shifted_words [DEPTH];
  logic [DEPTH-1:0]      shifted_lasts;
  logic [127:0]          span;

  // consumer: the byte where the run starts, one-hot so that it steers the
  // byte selection without a decoder
  always_comb begin
    pop = '0;
    if (consume) begin
      if (last_group) begin
        pop = lasts[0] ? 2'd1 : 2'd2;
      end else if (place[7 -: LANES] != '0) begin
        pop = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place <= 8'd1;
    end else if (restart || (consume && last_group)) begin
      place <= 8'd1 << start_offset;
    end else if (consume) begin
      place <= {place[7-LANES:0], place[7 -: LANES]};
    end
  end

  // queue after this cycle's pop
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      shifted_words[entry] = words[entry];
      shifted_lasts[entry] = lasts[entry];
      if (pop == 2'd1 && entry + 1 < DEPTH) begin
        shifted_words[entry] = words[entry+1];
        shifted_lasts[entry] = lasts[entry+1];
      end else if (pop == 2'd2 && entry + 2 < DEPTH) begin
        shifted_words[entry] = words[entry+2];
        shifted_lasts[entry] = lasts[entry+2];
      end
    end
  end

  assign fill = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && COUNT_BITS'(entry) == fill) begin
        words[entry] <= push_word;
      end else begin
        words[entry] <= shifted_words[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lasts <= '0;
      count <= '0;
      occupancy <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && COUNT_BITS'(entry) == fill) begin
          lasts[entry] <= push_last;
        end else begin
          lasts[entry] <= shifted_lasts[entry];
        end
      end
      count <= fill + COUNT_BITS'(push);
      occupancy <= occupancy + COUNT_BITS'(grant) - COUNT_BITS'(pop);
    end
  end

  assign room = occupancy < COUNT_BITS'(DEPTH);
  assign ready = count != '0 && (lasts[0] || count > COUNT_BITS'(1));

  // byte run from the first two words
  assign span = {words[1], words[0]};

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      bytes[8*index +: 8] = '0;
      for (int start = 0; start < 8; start++) begin
        bytes[8*index +: 8] = bytes[8*index +: 8] | ({8{place[start]}} & span[8*(start + index) +: 8]);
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

  a_pop_within_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    COUNT_BITS'(pop) <= count);
  a_push_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push |-> fill < COUNT_BITS'(DEPTH));
  a_grant_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    grant |-> room);

endmodule
