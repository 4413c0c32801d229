// Apron of one partition: the two pixels of each reference die next to the
// stripe on either side, for every line of both halves. Each (half, line,
// side) group of 48 flip-flops has its own clock gate and loads only when
// written. Three read ports, one per reference die, serve the resampler.
module drv_apron (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write,
  input  logic            write_half,
  input  logic [3:0]      write_line,
  input  logic            write_east,
  input  logic [47:0]     write_data,
  input  logic [2:0]      read_half,
  input  logic [2:0][3:0] read_line,
  input  logic [2:0]      read_east,
  output logic [2:0][15:0] read_data
);

  localparam int GROUPS = 64;

  logic [GROUPS-1:0][47:0] groups;
  logic [5:0]              write_group;

  assign write_group = {write_half, write_line, write_east};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        gated_clk;
    logic [47:0] stored;

    drv_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_group == 6'(group)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    assign groups[group] = stored;
  end

  // read ports
  for (genvar die = 0; die < 3; die++) begin : g_read
    assign read_data[die] = groups[{read_half[die], read_line[die], read_east[die]}][16*die +: 16];
  end

endmodule
