// Folded halfband engine for the 160, 80, 40 and 20 MHz channels
//
// Each decimate-by-2 stage keeps its own history of inputs, and every second input of a
// stage raises a request. One shared pipeline serves the requests, lowest stage
// first: pre-add, constant products, sum with rounding, saturation. A result feeds the next
// stage's history, or leaves the engine when it comes from the last stage in use.
module dfe_hb_engine (
  input  logic                                clk,
  input  logic                                clear,
  input  logic                                test_enable,
  input  logic [2:0]                          stages,
  input  logic                                in_valid,
  input  logic signed [dfe_pkg::OUT_BITS-1:0] in_sample [2],
  output logic                                out_valid,
  output logic signed [dfe_pkg::OUT_BITS-1:0] out_sample [2]
);

  import dfe_pkg::*;
  import dfe_tables_pkg::*;

  localparam int TAPS = ENGINE_TAPS;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PAIRS = (TAPS + 1) / 4;
  localparam int PAIR_BITS = OUT_BITS + 1;
  localparam int FULL_BITS = PAIR_BITS + HB_COEF_BITS;

  // Registers are sized to the values they can hold, and a product drops the low zero
  // bits of its coefficient, so that no register bit is constant or a copy of the sign.
  function automatic int signed_bits(longint magnitude);
    return $clog2(magnitude + 1) + 1;
  endfunction

  function automatic int trailing_zeros(longint value);
    int count;
    count = 0;
    while (value % 2 == 0 && count < HB_COEF_BITS) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint coef_total();
    longint total;
    total = 0;
    for (int j = 0; j < TAPS; j++) begin
      total += magnitude(longint'(ENGINE_COEF[j]));
    end
    return total;
  endfunction

  localparam int SUM_BITS = signed_bits((longint'(1) << (OUT_BITS - 1)) * coef_total() + (longint'(1) << (ENGINE_SHIFT - 1)));
  localparam int STAGE_BITS = 2;

  localparam int ODD_ENTRIES = PAIRS * 2;
  localparam int EVEN_ENTRIES = (CENTRE + 1) / 2;
  localparam int COUNT_BITS = $clog2(ODD_ENTRIES);

  logic [ENGINE_STAGES-1:0]   stage_in_valid;
  logic signed [OUT_BITS-1:0] stage_in_sample [ENGINE_STAGES][2];
  logic [ENGINE_STAGES-1:0]   parity_q;
  logic [ENGINE_STAGES-1:0]   pending_q;
  logic [ENGINE_STAGES-1:0]   grant;
  logic [COUNT_BITS-1:0]      count_q [ENGINE_STAGES];

  logic                       result_valid_q;
  logic [STAGE_BITS-1:0]      result_stage_q;
  logic signed [OUT_BITS-1:0] result_q [2];

  // stage inputs
  always_comb begin
    for (int s = 0; s < ENGINE_STAGES; s++) begin
      if (s == 0) begin
        stage_in_valid[s] = in_valid;
        stage_in_sample[s] = in_sample;
      end else begin
        stage_in_valid[s] = result_valid_q && result_stage_q == STAGE_BITS'(s - 1) && 3'(s) < stages;
        stage_in_sample[s] = result_q;
      end
    end
  end

  // Output m of a stage needs odd inputs x[2m+1] back to x[2m-17] for the side taps and
  // the even input x[2m-8] for the centre, so each stage keeps two lines, each shifted
  // only by its own inputs through a clock gate. Lines are not cleared at a start:
  // entries from before the start are masked when they are read.
  logic signed [OUT_BITS-1:0] odd_line [ENGINE_STAGES][ODD_ENTRIES][2];
  logic signed [OUT_BITS-1:0] even_line [ENGINE_STAGES][EVEN_ENTRIES][2];

  for (genvar s = 0; s < ENGINE_STAGES; s++) begin : g_stage
    logic odd_clk;
    logic even_clk;

    dfe_clock_gate u_odd_gate (
      .clk_in(clk),
      .enable(stage_in_valid[s] && parity_q[s]),
      .test_enable(test_enable),
      .clk_out(odd_clk)
    );

    dfe_clock_gate u_even_gate (
      .clk_in(clk),
      .enable(stage_in_valid[s] && !parity_q[s]),
      .test_enable(test_enable),
      .clk_out(even_clk)
    );

    logic signed [OUT_BITS-1:0] odd_q [ODD_ENTRIES][2];
    logic signed [OUT_BITS-1:0] even_q [EVEN_ENTRIES][2];

    always_ff @(posedge odd_clk) begin
      odd_q[0] <= stage_in_sample[s];
      for (int i = 1; i < ODD_ENTRIES; i++) begin
        odd_q[i] <= odd_q[i-1];
      end
    end

    always_ff @(posedge even_clk) begin
      even_q[0] <= stage_in_sample[s];
      for (int i = 1; i < EVEN_ENTRIES; i++) begin
        even_q[i] <= even_q[i-1];
      end
    end

    assign odd_line[s] = odd_q;
    assign even_line[s] = even_q;
  end

  // requests, one on every odd input
  always_comb begin
    grant = '0;
    for (int s = ENGINE_STAGES - 1; s >= 0; s--) begin
      if (pending_q[s]) begin
        grant = '0;
        grant[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      parity_q <= '0;
      pending_q <= '0;
    end else begin
      parity_q <= parity_q ^ stage_in_valid;
      pending_q <= (pending_q & ~grant) | (stage_in_valid & parity_q);
    end
  end

  // A stage must be served before its next input shifts its lines. The state
  // before the first clear is arbitrary, so the check starts after it.
`ifndef SYNTHESIS
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checking_q <= 1'b1;
    end else if (checking_q) begin
      assert ((pending_q & ~grant & stage_in_valid & parity_q) == '0);
    end
  end
`endif

  // outputs since the start, saturating once no entry is masked
  always_ff @(posedge clk) begin
    for (int s = 0; s < ENGINE_STAGES; s++) begin
      if (clear) begin
        count_q[s] <= '0;
      end else if (grant[s] && count_q[s] != COUNT_BITS'(ODD_ENTRIES - 1)) begin
        count_q[s] <= count_q[s] + 1'b1;
      end
    end
  end

  // pre-add of the granted stage
  logic                        pair_valid_q;
  logic [STAGE_BITS-1:0]       pair_stage_q;
  logic signed [PAIR_BITS-1:0] pair_q [2][PAIRS];
  logic signed [OUT_BITS-1:0]  centre_q [2];
  logic [STAGE_BITS-1:0]       grant_stage;
  logic [COUNT_BITS-1:0]       grant_count;
  logic signed [OUT_BITS-1:0]  window [ODD_ENTRIES][2];
  logic signed [OUT_BITS-1:0]  window_centre [2];

  always_comb begin
    grant_stage = '0;
    for (int s = 0; s < ENGINE_STAGES; s++) begin
      if (grant[s]) begin
        grant_stage = STAGE_BITS'(s);
      end
    end
    grant_count = count_q[grant_stage];
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < ODD_ENTRIES; i++) begin
        window[i][c] = (COUNT_BITS'(i) <= grant_count) ? odd_line[grant_stage][i][c] : '0;
      end
      window_centre[c] = (grant_count >= COUNT_BITS'(EVEN_ENTRIES - 1)) ? even_line[grant_stage][EVEN_ENTRIES-1][c] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_q[c][p] <= PAIR_BITS'(window[PAIRS-1-p][c]) + PAIR_BITS'(window[PAIRS+p][c]);
      end
      centre_q[c] <= window_centre[c];
    end
    pair_stage_q <= grant_stage;
  end

  // constant products
  logic                       product_valid_q;
  logic [STAGE_BITS-1:0]      product_stage_q;
  logic signed [OUT_BITS-1:0] product_centre_q [2];
  logic signed [SUM_BITS-1:0] product_aligned [2][PAIRS];

  for (genvar c = 0; c < 2; c++) begin : g_part
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      localparam int INDEX = CENTRE - 2 * p - 1;
      localparam int ZEROS = trailing_zeros(longint'(ENGINE_COEF[INDEX]));
      localparam int WIDTH = signed_bits((longint'(1) << OUT_BITS) * magnitude(longint'(ENGINE_COEF[INDEX]))) - ZEROS;

      logic signed [WIDTH-1:0] product_q;

      always_ff @(posedge clk) begin
        product_q <= WIDTH'((FULL_BITS'(pair_q[c][p]) * FULL_BITS'(ENGINE_COEF[INDEX])) >>> ZEROS);
      end

      assign product_aligned[c][p] = SUM_BITS'(product_q) <<< ZEROS;
    end
  end

  always_ff @(posedge clk) begin
    product_centre_q <= centre_q;
    product_stage_q <= pair_stage_q;
  end

  // sum with half an output step
  logic                       sum_valid_q;
  logic [STAGE_BITS-1:0]      sum_stage_q;
  logic signed [SUM_BITS-1:0] sum_q [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [SUM_BITS-1:0] total;
      total = (SUM_BITS'(product_centre_q[c]) * SUM_BITS'(ENGINE_COEF[CENTRE])) + SUM_BITS'(1 <<< (ENGINE_SHIFT - 1));
      for (int p = 0; p < PAIRS; p++) begin
        total = total + product_aligned[c][p];
      end
      sum_q[c] <= total;
    end
    sum_stage_q <= product_stage_q;
  end

  // shift and saturate
  localparam int SHIFTED_BITS = SUM_BITS - ENGINE_SHIFT;
  localparam logic signed [SHIFTED_BITS-1:0] HIGH = SHIFTED_BITS'((1 <<< (OUT_BITS - 1)) - 1);
  localparam logic signed [SHIFTED_BITS-1:0] LOW = -SHIFTED_BITS'(1 <<< (OUT_BITS - 1));

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [SHIFTED_BITS-1:0] shifted;
      shifted = sum_q[c][SUM_BITS-1:ENGINE_SHIFT];
      if (shifted > HIGH) begin
        result_q[c] <= HIGH[OUT_BITS-1:0];
      end else if (shifted < LOW) begin
        result_q[c] <= LOW[OUT_BITS-1:0];
      end else begin
        result_q[c] <= shifted[OUT_BITS-1:0];
      end
    end
    result_stage_q <= sum_stage_q;
  end

  // valid
  always_ff @(posedge clk) begin
    if (clear) begin
      pair_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= |grant;
      product_valid_q <= pair_valid_q;
      sum_valid_q <= product_valid_q;
      result_valid_q <= sum_valid_q;
    end
  end

  assign out_valid = result_valid_q && 3'(result_stage_q) == stages - 1'b1;
  assign out_sample = result_q;

endmodule
