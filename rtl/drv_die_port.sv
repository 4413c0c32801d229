// Access port of one die's four banks and its apron read. Each bank serves
// the writer if it writes there, else the first stream in index order that
// asks for it; the apron read goes to the first stream that asks for an apron
// word. Grants travel down a three-stage tag pipeline that meets the bank read
// registers, so each word lands in the window of the stream that asked for it.
module drv_die_port #(
  parameter int STREAMS = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      write_valid,
  input  logic [1:0]                write_bank,
  input  logic [7:0]                write_address,
  input  logic [STREAMS-1:0]        request,
  input  logic [STREAMS-1:0]        request_half,
  input  logic [STREAMS-1:0][3:0]   request_line,
  input  logic [STREAMS-1:0][4:0]   request_word,
  input  logic [STREAMS-1:0]        request_apron,
  input  logic [STREAMS-1:0]        request_east,
  input  logic [STREAMS-1:0]        request_last,
  output logic [STREAMS-1:0]        grant,
  output logic [3:0]                bank_enable,
  output logic [3:0]                bank_write,
  output logic [3:0][7:0]           bank_address,
  input  logic [3:0][63:0]          bank_read_data,
  output logic                      apron_half,
  output logic [3:0]                apron_line,
  output logic                      apron_east,
  input  logic [15:0]               apron_data,
  output logic [STREAMS-1:0]        push,
  output logic [STREAMS-1:0][63:0]  push_word,
  output logic [STREAMS-1:0]        push_last
);

  localparam int STREAM_BITS = STREAMS > 1 ? $clog2(STREAMS) : 1;
  localparam int STAGES = 3;

  logic [3:0]                   tag_valid;
  logic [3:0][STREAM_BITS-1:0]  tag_stream;
  logic [3:0]                   tag_last;
  logic                         apron_valid;
  logic [STREAM_BITS-1:0]       apron_stream;
  logic                         apron_last;
  logic                         apron_take_half;
  logic [3:0]                   apron_take_line;
  logic                         apron_take_east;

  // arbitration
  always_comb begin
    grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = write_valid && write_bank == 2'(bank);
      bank_write[bank] = bank_enable[bank];
      bank_address[bank] = write_address;
      tag_valid[bank] = 1'b0;
      tag_stream[bank] = '0;
      tag_last[bank] = 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (!bank_enable[bank] && request[stream] && !request_apron[stream]
            && {request_line[stream][0], request_word[stream][0]} == 2'(bank)) begin
          bank_enable[bank] = 1'b1;
          bank_address[bank] = {request_half[stream], request_line[stream][3:1], request_word[stream][4:1]};
          grant[stream] = 1'b1;
          tag_valid[bank] = 1'b1;
          tag_stream[bank] = STREAM_BITS'(stream);
          tag_last[bank] = request_last[stream];
        end
      end
    end

    apron_valid = 1'b0;
    apron_stream = '0;
    apron_last = 1'b0;
    apron_take_half = 1'b0;
    apron_take_line = '0;
    apron_take_east = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!apron_valid && request[stream] && request_apron[stream]) begin
        apron_valid = 1'b1;
        apron_stream = STREAM_BITS'(stream);
        apron_last = request_last[stream];
        apron_take_half = request_half[stream];
        apron_take_line = request_line[stream];
        apron_take_east = request_east[stream];
        grant[stream] = 1'b1;
      end
    end
  end

  // tag pipeline, one stage per cycle of the bank read
  logic [STAGES-1:0][3:0]                  bank_tag_valid;
  logic [STAGES-1:0][3:0][STREAM_BITS-1:0] bank_tag_stream;
  logic [STAGES-1:0][3:0]                  bank_tag_last;
  logic [STAGES-1:0]                       apron_tag_valid;
  logic [STAGES-1:0][STREAM_BITS-1:0]      apron_tag_stream;
  logic [STAGES-1:0]                       apron_tag_last;
  logic [1:0]                              apron_select_half;
  logic [1:0][3:0]                         apron_select_line;
  logic [1:0]                              apron_select_east;
  logic [15:0]                             apron_read;
  logic                                    apron_read_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_tag_valid <= '0;
      apron_tag_valid <= '0;
    end else begin
      bank_tag_valid <= {bank_tag_valid[STAGES-2:0], tag_valid};
      apron_tag_valid <= {apron_tag_valid[STAGES-2:0], apron_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank_tag_stream <= {bank_tag_stream[STAGES-2:0], tag_stream};
    bank_tag_last <= {bank_tag_last[STAGES-2:0], tag_last};
    apron_tag_stream <= {apron_tag_stream[STAGES-2:0], apron_stream};
    apron_tag_last <= {apron_tag_last[STAGES-2:0], apron_last};
    apron_select_half <= {apron_select_half[0], apron_take_half};
    apron_select_line <= {apron_select_line[0], apron_take_line};
    apron_select_east <= {apron_select_east[0], apron_take_east};
  end

  // apron read, timed like a bank read
  assign apron_half = apron_select_half[1];
  assign apron_line = apron_select_line[1];
  assign apron_east = apron_select_east[1];

  always_ff @(posedge clk) begin
    if (apron_tag_valid[1]) begin
      apron_read <= apron_data;
      apron_read_east <= apron_select_east[1];
    end
  end

  // delivery into the windows
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      push[stream] = 1'b0;
      push_word[stream] = '0;
      push_last[stream] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_tag_valid[STAGES-1][bank] && bank_tag_stream[STAGES-1][bank] == STREAM_BITS'(stream)) begin
          push[stream] = 1'b1;
          push_word[stream] = bank_read_data[bank];
          push_last[stream] = bank_tag_last[STAGES-1][bank];
        end
      end
      if (apron_tag_valid[STAGES-1] && apron_tag_stream[STAGES-1] == STREAM_BITS'(stream)) begin
        push[stream] = 1'b1;
        push_last[stream] = apron_tag_last[STAGES-1];
        // west pixels are columns -2, -1 (bytes 6, 7); east ones 256, 257 (bytes 0, 1)
        if (apron_read_east) begin
          push_word[stream] = {48'd0, apron_read};
        end else begin
          push_word[stream] = {apron_read, 48'd0};
        end
      end
    end
  end

endmodule
