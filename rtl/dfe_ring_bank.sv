// Ring macros with one write port per lane and one read port per link reader. Word w of
// lane L is kept in macro 2L + w[0] at row w[8:1]. A write takes its macro and refuses
// any read of it in that cycle, and a contested read goes to the lower reader. The read
// data of each reader passes a one-hot select, one AND-OR level per macro pair and then
// an OR tree, into that reader's read register. Each lane's write pointer is published
// from the edge at which its write lands in the macro.
module dfe_ring_bank (
  input  logic                 clk,
  input  logic                 reset_n,

  // writes, one port per lane
  input  logic [7:0]           wr_valid,
  input  logic [7:0]           wr_lap,
  input  logic [7:0][8:0]      wr_word,
  input  logic [7:0][63:0]     wr_data,
  output logic [7:0][9:0]      wr_pointer,

  // reads, one port per reader
  input  logic [2:0]           rd_valid,
  input  logic [2:0][2:0]      rd_lane,
  input  logic [2:0][8:0]      rd_word,
  output logic [2:0]           rd_grant,
  output logic [2:0][63:0]     rd_data
);

  // write pipeline, one stage more for lanes 0 and 1 next to the keep-out
  logic [7:0]       write_valid;
  logic [7:0]       write_lap;
  logic [7:0][8:0]  write_word;
  logic [7:0][63:0] write_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_write_stage
    if (lane < 2) begin : g_far
      logic        valid_q;
      logic        lap_q;
      logic [8:0]  word_q;
      logic [63:0] data_q;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= wr_valid[lane];
        end
      end

      always_ff @(posedge clk) begin
        lap_q <= wr_lap[lane];
        word_q <= wr_word[lane];
        data_q <= wr_data[lane];
      end

      assign write_valid[lane] = valid_q;
      assign write_lap[lane] = lap_q;
      assign write_word[lane] = word_q;
      assign write_data[lane] = data_q;
    end else begin : g_near
      assign write_valid[lane] = wr_valid[lane];
      assign write_lap[lane] = wr_lap[lane];
      assign write_word[lane] = wr_word[lane];
      assign write_data[lane] = wr_data[lane];
    end
  end

  // published write pointer
  logic [7:0][9:0] pointer_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (write_valid[lane]) begin
          pointer_q[lane] <= {write_lap[lane], write_word[lane]} + 10'd1;
        end
      end
    end
  end

  assign wr_pointer = pointer_q;

  // macro being written this cycle
  logic [15:0] macro_write;

  always_comb begin
    for (int macro = 0; macro < 16; macro++) begin
      macro_write[macro] = write_valid[macro / 2] && (write_word[macro / 2][0] == macro[0]);
    end
  end

  // read grants
  logic [2:0][3:0]  read_macro;
  logic [2:0][15:0] read_request;
  logic [2:0][15:0] read_take;
  logic [15:0]      macro_read;
  logic [15:0][7:0] read_row;

  always_comb begin
    for (int reader = 0; reader < 3; reader++) begin
      read_macro[reader] = {rd_lane[reader], rd_word[reader][0]};
      for (int macro = 0; macro < 16; macro++) begin
        read_request[reader][macro] = rd_valid[reader] && (read_macro[reader] == 4'(macro));
      end
    end
    for (int macro = 0; macro < 16; macro++) begin
      read_take[0][macro] = read_request[0][macro] && !macro_write[macro];
      read_take[1][macro] = read_request[1][macro] && !macro_write[macro] && !read_request[0][macro];
      read_take[2][macro] = read_request[2][macro] && !macro_write[macro] && !read_request[0][macro]
                            && !read_request[1][macro];
      macro_read[macro] = read_take[0][macro] || read_take[1][macro] || read_take[2][macro];
      read_row[macro] = read_take[0][macro] ? rd_word[0][8:1] : (read_take[1][macro] ? rd_word[1][8:1] : rd_word[2][8:1]);
    end
    for (int reader = 0; reader < 3; reader++) begin
      rd_grant[reader] = |read_take[reader];
    end
  end

  // macros
  logic [15:0]       bank_enable;
  logic [15:0][7:0]  bank_address;
  logic [15:0][63:0] bank_write_data;
  logic [15:0][63:0] macro_data;

  always_comb begin
    for (int macro = 0; macro < 16; macro++) begin
      bank_enable[macro] = macro_write[macro] || macro_read[macro];
      bank_address[macro] = macro_write[macro] ? write_word[macro / 2][8:1] : read_row[macro];
      bank_write_data[macro] = write_data[macro / 2];
    end
  end

  dfe_sram u_bank [15:0] (
    .clk(clk),
    .chip_enable(bank_enable),
    .write_enable(macro_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(macro_data)
  );

  // read select into the read registers
  logic [2:0][15:0]     select_q;
  logic [2:0][7:0][63:0] pair_data;
  logic [2:0][63:0]     read_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= '0;
    end else begin
      select_q <= read_take;
    end
  end

  always_comb begin
    for (int reader = 0; reader < 3; reader++) begin
      for (int pair = 0; pair < 8; pair++) begin
        pair_data[reader][pair] = ({64{select_q[reader][2 * pair]}} & macro_data[2 * pair])
                                  | ({64{select_q[reader][2 * pair + 1]}} & macro_data[2 * pair + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 3; reader++) begin
      read_data_q[reader] <= pair_data[reader][0] | pair_data[reader][1] | pair_data[reader][2] | pair_data[reader][3]
                             | pair_data[reader][4] | pair_data[reader][5] | pair_data[reader][6] | pair_data[reader][7];
    end
  end

  assign rd_data = read_data_q;

endmodule
