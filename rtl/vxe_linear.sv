// The linear unit turns a point's eight features into sixteen outputs with
// LINEAR_COLUMNS multiplier trees. The point stays in the feature register for
// LINEAR_CYCLES cycles, and in cycle p slot s works on output s + p * C. Each
// output takes four stages (products, pair sums, half sums with the bias, total)
// and is then activated and written into the output register, which holds the
// finished point for segmax. The pipeline clock stops while that point waits.

module vxe_linear
  import vxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ft_valid,
  output logic         ft_ready,
  input  logic [63:0]  ft_features,
  input  logic         ft_voxel_last,
  input  logic [11:0]  ft_key,
  input  logic [9:0]   ft_count,
  input  logic         ft_tile_last,
  input  logic         ft_frame_end,
  input  logic [4:0]   ft_frame,
  input  logic         ft_empty,

  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [5:0]   cfg_raddr,
  output logic [31:0]  cfg_rdata,

  output logic         lo_valid,
  input  logic         lo_ready,
  output logic [255:0] lo_outputs,
  output logic         lo_voxel_last,
  output logic [11:0]  lo_key,
  output logic [9:0]   lo_count,
  output logic         lo_tile_last,
  output logic         lo_frame_end,
  output logic [4:0]   lo_frame,
  output logic         lo_empty,
  output logic         busy
);

  localparam int COLUMNS = LINEAR_COLUMNS;
  localparam int CYCLES = LINEAR_CYCLES;
  localparam int PHASE_BITS = $clog2(CYCLES);
  localparam int PHASES = 1 << PHASE_BITS;
  localparam int TAG_BITS = 31;
  localparam logic [5:0] OUTPUT_SHIFT_WORD = 6'(LANE_OUTPUT_SHIFT);

  function automatic logic [15:0] activate(input logic [18:0] sum, input logic [3:0] shift);
    logic [17:0] positive;
    logic [17:0] shifted;
    positive = sum[18] ? 18'd0 : sum[17:0];
    shifted = positive >> shift;
    return shifted[17:16] != 2'd0 ? 16'hFFFF : shifted[15:0];
  endfunction

  // configuration registers, one clock gate per word
  logic [31:0] weight_word [32];
  logic [31:0] bias_word [8];
  logic [3:0]  output_shift;
  logic [31:0] read_word;

  for (genvar w = 0; w < 32; w++) begin : g_weight
    logic        word_clk;
    logic [31:0] word;

    vxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_we && cfg_addr == 6'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= cfg_wdata;
    end

    assign weight_word[w] = word;
  end

  for (genvar m = 0; m < 8; m++) begin : g_bias
    logic        word_clk;
    logic [31:0] word;

    vxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_we && cfg_addr == 6'(32 + m)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= cfg_wdata;
    end

    assign bias_word[m] = word;
  end

  logic shift_clk;

  vxe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (cfg_we && cfg_addr == OUTPUT_SHIFT_WORD),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    output_shift <= cfg_wdata[3:0];
  end

  // read-back, written as AND-OR because it maps far smaller than an index
  always_comb begin
    read_word = '0;
    for (int w = 0; w < 32; w++)
      read_word = read_word | (weight_word[w] & {32{cfg_raddr == 6'(w)}});
    for (int m = 0; m < 8; m++)
      read_word = read_word | (bias_word[m] & {32{cfg_raddr == 6'(32 + m)}});
    read_word[3:0] = read_word[3:0] | (output_shift & {4{cfg_raddr == OUTPUT_SHIFT_WORD}});
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_word;
  end

  // pipeline clock, left running in reset so that the valid flags clear
  logic hold;
  logic pipe_clk;

  assign hold = lo_valid && !lo_ready;

  vxe_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // feature register
  logic                  point_valid;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] next_phase;
  logic                  last_phase;
  logic                  take;
  logic [63:0]           features;
  logic [TAG_BITS-1:0]   point_tag;
  logic [TAG_BITS-1:0]   flight_tag;

  assign last_phase = phase == PHASE_BITS'(CYCLES - 1);
  assign ft_ready = !hold && (!point_valid || last_phase);
  assign take = ft_valid && ft_ready;
  assign next_phase = (!point_valid || last_phase) ? '0 : phase + 1'b1;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n)
      point_valid <= 1'b0;
    else
      point_valid <= take || (point_valid && !last_phase);
  end

  always_ff @(posedge pipe_clk) begin
    phase <= next_phase;
    if (take) begin
      features <= ft_features;
      point_tag <= {ft_voxel_last, ft_key, ft_count, ft_tile_last, ft_frame_end, ft_frame, ft_empty};
    end
    // The tags move on as the last cycle leaves the feature register and are
    // used four cycles later, when the next point can overwrite them at the
    // earliest at that same edge.
    if (point_valid && last_phase)
      flight_tag <= point_tag;
  end

  // weight select, loaded with the feature register for the coming cycle
  logic [63:0] row_weights [16];
  logic [15:0] row_bias [16];
  logic [63:0] slot_weights [COLUMNS];
  logic [15:0] slot_bias [COLUMNS];

  for (genvar j = 0; j < 16; j++) begin : g_row
    assign row_weights[j] = {weight_word[2*j+1], weight_word[2*j]};
    assign row_bias[j] = bias_word[j/2][16*(j%2) +: 16];
  end

  for (genvar s = 0; s < COLUMNS; s++) begin : g_select
    logic [63:0] phase_weights [PHASES];
    logic [15:0] phase_bias [PHASES];

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      if (s + COLUMNS * p < 16) begin : g_used
        assign phase_weights[p] = row_weights[s + COLUMNS * p];
        assign phase_bias[p] = row_bias[s + COLUMNS * p];
      end else begin : g_idle
        assign phase_weights[p] = '0;
        assign phase_bias[p] = '0;
      end
    end

    logic [63:0] chosen_weights;
    logic [15:0] chosen_bias;

    always_comb begin
      chosen_weights = '0;
      chosen_bias = '0;
      for (int p = 0; p < PHASES; p++) begin
        chosen_weights = chosen_weights | (phase_weights[p] & {64{next_phase == PHASE_BITS'(p)}});
        chosen_bias = chosen_bias | (phase_bias[p] & {16{next_phase == PHASE_BITS'(p)}});
      end
    end

    always_ff @(posedge pipe_clk) begin
      slot_weights[s] <= chosen_weights;
      slot_bias[s] <= chosen_bias;
    end
  end

  // products, pair sums and totals
  logic                  product_valid;
  logic                  pair_valid;
  logic                  half_valid;
  logic                  total_valid;
  logic [PHASE_BITS-1:0] product_phase;
  logic [PHASE_BITS-1:0] pair_phase;
  logic [PHASE_BITS-1:0] half_phase;
  logic [PHASE_BITS-1:0] total_phase;
  logic [18:0]           total [COLUMNS];

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      product_valid <= point_valid;
      pair_valid <= product_valid;
      half_valid <= pair_valid;
      total_valid <= half_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_phase <= phase;
    pair_phase <= product_phase;
    half_phase <= pair_phase;
    total_phase <= half_phase;
  end

  // Each product is split at the feature's nibbles, so a stage holds an 8x4
  // multiply and the two halves meet in the pair sum.
  for (genvar s = 0; s < COLUMNS; s++) begin : g_slot
    logic signed [11:0] high [8];
    logic signed [11:0] low [8];
    logic signed [15:0] product_bias;
    logic signed [16:0] pair [4];
    logic signed [15:0] pair_bias;
    logic signed [17:0] half [2];
    logic signed [16:0] product [8];

    always_ff @(posedge pipe_clk) begin
      for (int i = 0; i < 8; i++) begin
        high[i] <= $signed(slot_weights[s][8*i +: 8]) * $signed(features[8*i+4 +: 4]);
        low[i] <= $signed(slot_weights[s][8*i +: 8]) * $signed({1'b0, features[8*i +: 4]});
      end
      product_bias <= slot_bias[s];
    end

    always_comb begin
      for (int i = 0; i < 8; i++)
        product[i] = (17'(high[i]) <<< 4) + 17'(low[i]);
    end

    always_ff @(posedge pipe_clk) begin
      for (int k = 0; k < 4; k++)
        pair[k] <= product[2*k] + product[2*k+1];
      pair_bias <= product_bias;
    end

    always_ff @(posedge pipe_clk) begin
      half[0] <= 18'(pair[0]) + 18'(pair[1]) + 18'(pair_bias);
      half[1] <= 18'(pair[2]) + 18'(pair[3]);
    end

    always_ff @(posedge pipe_clk) begin
      total[s] <= 19'(half[0]) + 19'(half[1]);
    end
  end

  // output register
  always_ff @(posedge pipe_clk) begin
    if (!rst_n)
      lo_valid <= 1'b0;
    else
      lo_valid <= total_valid && total_phase == PHASE_BITS'(CYCLES - 1);
  end

  for (genvar j = 0; j < 16; j++) begin : g_output
    always_ff @(posedge pipe_clk) begin
      if (total_valid && total_phase == PHASE_BITS'(j / COLUMNS))
        lo_outputs[16*j +: 16] <= activate(total[j % COLUMNS], output_shift);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (total_valid && total_phase == PHASE_BITS'(CYCLES - 1))
      {lo_voxel_last, lo_key, lo_count, lo_tile_last, lo_frame_end, lo_frame, lo_empty} <= flight_tag;
  end

  assign busy = point_valid || product_valid || pair_valid || half_valid || total_valid || lo_valid;

endmodule
