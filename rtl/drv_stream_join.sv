// Joins the test and three reference streams beat by beat. Each stream lands
// in its own two-entry buffer next to the pins, and a quad word leaves when
// all four buffers hold a beat and the split takes it. The ready outputs stay
// low for STARTUP_CYCLES cycles after reset.
module drv_stream_join (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_valid,
  output logic          test_ready,
  input  logic [63:0]   test_data,
  input  logic          ref0_valid,
  output logic          ref0_ready,
  input  logic [63:0]   ref0_data,
  input  logic          ref1_valid,
  output logic          ref1_ready,
  input  logic [63:0]   ref1_data,
  input  logic          ref2_valid,
  output logic          ref2_ready,
  input  logic [63:0]   ref2_data,
  output logic          quad_valid,
  input  logic          quad_ready,
  output logic [255:0]  quad_data
);

  localparam int STARTUP_CYCLES = 8;

  logic [3:0] startup_count;
  logic       started;
  logic [3:0] head_valid;

  // startup delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 1'b1;
    end
  end

  assign started = startup_count == 4'(STARTUP_CYCLES);

  assign quad_valid = &head_valid;

  drv_skid_buffer #(.WIDTH(64)) u_test (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (started),
    .in_valid  (test_valid),
    .in_ready  (test_ready),
    .in_data   (test_data),
    .out_valid (head_valid[0]),
    .out_ready (quad_ready && quad_valid),
    .out_data  (quad_data[63:0])
  );

  drv_skid_buffer #(.WIDTH(64)) u_ref0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (started),
    .in_valid  (ref0_valid),
    .in_ready  (ref0_ready),
    .in_data   (ref0_data),
    .out_valid (head_valid[1]),
    .out_ready (quad_ready && quad_valid),
    .out_data  (quad_data[127:64])
  );

  drv_skid_buffer #(.WIDTH(64)) u_ref1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (started),
    .in_valid  (ref1_valid),
    .in_ready  (ref1_ready),
    .in_data   (ref1_data),
    .out_valid (head_valid[2]),
    .out_ready (quad_ready && quad_valid),
    .out_data  (quad_data[191:128])
  );

  drv_skid_buffer #(.WIDTH(64)) u_ref2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (started),
    .in_valid  (ref2_valid),
    .in_ready  (ref2_ready),
    .in_data   (ref2_data),
    .out_valid (head_valid[3]),
    .out_ready (quad_ready && quad_valid),
    .out_data  (quad_data[255:192])
  );

endmodule
