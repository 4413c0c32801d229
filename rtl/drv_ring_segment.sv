// One segment of the configuration ring: a shift register on ring_clk whose
// low CONFIG_BITS are configuration and whose upper bits are status, topped by
// the sticky update_refused flag. An update copies the configuration into a
// held register and moves it into the clk domain with a toggle handshake
// (req, ack); the clk side answers by capturing its status, which the ring
// side then loads into the shift register, unless the ring has shifted since
// the update.
module drv_ring_segment #(
  parameter int CONFIG_BITS = 24,
  parameter int STATUS_BITS = 72
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   rst_n_ring,
  input  logic                   sdi,
  input  logic                   shift,
  input  logic                   update,
  output logic                   sdo,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n_clk,
  output logic                   take,
  output logic [CONFIG_BITS-1:0] config_held,
  input  logic [STATUS_BITS-1:0] status
);

  localparam int WIDTH = CONFIG_BITS + STATUS_BITS + 1;

  logic [WIDTH-1:0]       shift_register;
  logic [WIDTH-1:0]       shift_next;
  logic                   request;
  logic                   pending;
  logic                   resend;
  logic                   update_refused;
  logic                   acknowledge;
  logic                   acknowledge_ring;
  logic                   request_clk;
  logic [STATUS_BITS-1:0] status_held;
  logic                   accept;
  logic                   complete;
  logic                   moved;

  // ring side
  assign accept = update && !shift && !pending;
  assign complete = pending && rst_n_ring && !resend && acknowledge_ring == request;

  // The acknowledge can come many ring cycles late (a clk reset, a stopped
  // clk). Once the host has shifted, the status field holds bits of its next
  // image, so the status is dropped rather than loaded over them.
  always_comb begin
    shift_next = shift ? {sdi, shift_register[WIDTH-1:1]} : shift_register;
    if (complete && !moved && !shift) begin
      shift_next[WIDTH-1:CONFIG_BITS] = {update_refused, status_held};
    end
  end

  // While the clk domain is in reset it follows req without taking it, so an
  // update pending then is sent again once the reset ends. No new toggle goes
  // out during that reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_register <= '0;
      request <= 1'b0;
      pending <= 1'b0;
      resend <= 1'b0;
      update_refused <= 1'b0;
      moved <= 1'b0;
    end else begin
      shift_register <= shift_next;
      request <= request ^ (rst_n_ring && (accept || resend));
      pending <= accept || (pending && !complete);
      resend <= !rst_n_ring && (resend || pending || accept);
      update_refused <= update_refused || (update && !shift && pending);
      moved <= !accept && (moved || shift);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_held <= '0;
    end else if (accept) begin
      config_held <= shift_register[CONFIG_BITS-1:0];
    end
  end

  assign sdo = shift_register[0];

  drv_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // clk side
  drv_sync u_request_sync (
    .clk   (clk),
    .rst_n (ring_rst_n_clk),
    .d     (request),
    .q     (request_clk)
  );

  assign take = rst_n && ring_rst_n_clk && request_clk != acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_rst_n_clk) begin
      acknowledge <= request_clk;
    end else if (take) begin
      acknowledge <= !acknowledge;
    end
  end

  // config_held is stable while pending, and status_held until the next take
  always_ff @(posedge clk) begin
    if (take) begin
      status_held <= status;
    end
  end

endmodule
