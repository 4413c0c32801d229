// Double-buffered position table, one SRAM per table. Rows read their prior
// from the active table while the ring writes the inactive one; a row-0 read
// first swaps the tables if the inactive one is marked complete. Writes and
// marks in the cycle of a swap are judged against the tables after the swap,
// so a read and a write never meet on one SRAM. Until the first swap after
// reset no table has been filled under the current reset, and reads return a
// zero prior without touching the SRAM.
module drv_site_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic        write_table,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        mark_valid,
  input  logic        mark_table,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        read_first,
  output logic        read_valid,
  output logic [47:0] read_data,
  output logic        active_table,
  output logic [7:0]  swap_count,
  output logic [7:0]  dropped_writes
);

  logic [1:0]  complete;
  logic        loaded;
  logic        swap;
  logic        active_next;
  logic        loaded_next;
  logic        write_accept;
  logic        mark_accept;
  logic [1:0]  drops;
  logic [8:0]  dropped_sum;
  logic        read_pending;
  logic        read_table;
  logic        read_used;
  logic [1:0]  enable;
  logic [1:0]  write;
  logic [7:0]  address [2];
  logic [63:0] table_out [2];

  assign swap = read_request && read_first && complete[!active_table];
  assign active_next = active_table ^ swap;
  assign loaded_next = loaded || swap;
  assign write_accept = write_valid && write_table != active_next;
  assign mark_accept = mark_valid && mark_table != active_next;
  assign drops = {1'b0, write_valid && !write_accept} + {1'b0, mark_valid && !mark_accept};
  assign dropped_sum = {1'b0, dropped_writes} + {7'd0, drops};

  // table state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      complete <= '0;
      loaded <= 1'b0;
      swap_count <= '0;
      dropped_writes <= '0;
    end else begin
      active_table <= active_next;
      loaded <= loaded_next;
      if (swap) begin
        complete[active_table] <= 1'b0;
        swap_count <= swap_count + 1'b1;
      end
      if (mark_accept) begin
        complete[mark_table] <= 1'b1;
      end
      dropped_writes <= dropped_sum[8] ? 8'd255 : dropped_sum[7:0];
    end
  end

  // SRAM ports
  for (genvar t = 0; t < 2; t++) begin : g_table
    assign write[t] = write_accept && write_table == 1'(t);
    assign enable[t] = write[t] || (read_request && loaded_next && active_next == 1'(t));
    assign address[t] = write[t] ? write_address : read_address;

    drv_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable[t]),
      .write      (write[t]),
      .address    (address[t]),
      .write_data ({16'd0, write_data}),
      .read_data  (table_out[t])
    );
  end

  // read data, registered the cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_table <= active_next;
      read_used <= loaded_next;
    end
    if (read_pending) begin
      read_data <= read_used ? table_out[read_table][47:0] : 48'd0;
    end
  end

endmodule
