// Packs one pair of output pixels from each partition into a detector beat.
// Every partition's pairs land in a FIFO next to the pins, whose res_ready
// register drops while it has room for fewer than RES_CREDIT more pairs; this
// covers the registers on both sides of the boundary. A beat is formed only
// when all four FIFOs hold a pair and leaves through a two-entry skid buffer.
module drv_out_pack
  import drv_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [STRIPES-1:0]             res_valid,
  input  logic [STRIPES-1:0][31:0]       res_data,
  output logic [STRIPES-1:0]             res_ready,
  output logic                           det_valid,
  input  logic                           det_ready,
  output logic [127:0]                   det_data
);

  localparam int DEPTH = 16;
  localparam int RES_CREDIT = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [STRIPES-1:0]        filled;
  logic [STRIPES-1:0][31:0]  heads;
  logic                      beat_ready;
  logic                      take;

  assign take = (&filled) && beat_ready;

  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    logic                    arrived;
    logic [31:0]             arrived_data;
    logic [31:0]             entries [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [POINTER_BITS:0]   count_next;

    // pin registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= 1'b0;
      end else begin
        arrived <= res_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (res_valid[s]) begin
        arrived_data <= res_data[s];
      end
    end

    // FIFO
    assign count_next = count + (POINTER_BITS + 1)'(arrived) - (POINTER_BITS + 1)'(take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        res_ready[s] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(arrived);
        read_pointer <= read_pointer + POINTER_BITS'(take);
        count <= count_next;
        res_ready[s] <= count_next <= (POINTER_BITS + 1)'(DEPTH - RES_CREDIT);
      end
    end

    always_ff @(posedge clk) begin
      if (arrived) begin
        entries[write_pointer] <= arrived_data;
      end
    end

    assign filled[s] = count != '0;
    assign heads[s] = entries[read_pointer];

    // The state is random until the first reset, so checks wait for one.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(arrived && !take && count == (POINTER_BITS + 1)'(DEPTH)))
      else $error("drv_out_pack: result FIFO overflow");
  end

  drv_skid_buffer #(.WIDTH(128)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (&filled),
    .in_ready  (beat_ready),
    .in_data   (heads),
    .out_valid (det_valid),
    .out_ready (det_ready),
    .out_data  (det_data)
  );

endmodule
