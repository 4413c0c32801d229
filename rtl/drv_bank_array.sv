// Patch banks of one partition: four SRAMs per die, with the requests and the
// read data registered next to each macro. A request presented in cycle A
// reaches the macro in A + 1 and its read data is in the read register in A + 3.
module drv_bank_array (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [15:0]         bank_enable,
  input  logic [15:0]         bank_write,
  input  logic [15:0][7:0]    bank_address,
  input  logic [3:0][63:0]    write_data,
  output logic [15:0][63:0]   read_data
);

  for (genvar die = 0; die < 4; die++) begin : g_die
    logic [63:0] write_data_held;
    logic        die_writes;

    assign die_writes = |(bank_enable[4*die +: 4] & bank_write[4*die +: 4]);

    always_ff @(posedge clk) begin
      if (die_writes) begin
        write_data_held <= write_data[die];
      end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int INDEX = 4 * die + bank;

      logic        enable_held;
      logic        write_held;
      logic [7:0]  address_held;
      logic        read_done;
      logic [63:0] macro_data;

      // request registers
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          enable_held <= 1'b0;
          write_held <= 1'b0;
          read_done <= 1'b0;
        end else begin
          enable_held <= bank_enable[INDEX];
          write_held <= bank_write[INDEX];
          read_done <= enable_held && !write_held;
        end
      end

      always_ff @(posedge clk) begin
        if (bank_enable[INDEX]) begin
          address_held <= bank_address[INDEX];
        end
      end

      drv_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable_held),
        .write      (write_held),
        .address    (address_held),
        .write_data (write_data_held),
        .read_data  (macro_data)
      );

      // read register at the macro
      always_ff @(posedge clk) begin
        if (read_done) begin
          read_data[INDEX] <= macro_data;
        end
      end
    end
  end

endmodule
