module score_unit #(
  parameter int WINDOW = 5,
  localparam int SUM_WIDTH = $clog2(WINDOW * WINDOW * 65025 + 1)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 tensor_valid,
  input  logic [10:0]          tensor_x,
  input  logic [9:0]           tensor_y,
  input  logic                 tensor_last,
  input  logic [SUM_WIDTH-1:0] a,
  input  logic [SUM_WIDTH:0]   b,
  input  logic [SUM_WIDTH-1:0] c,
  output logic                 score_valid,
  output logic [10:0]          score_x,
  output logic [9:0]           score_y,
  output logic                 score_last,
  output logic [15:0]          score
);

  // stages of isqrt: one a root digit pair, and two where the difference is wider than the split width
  function automatic int root_latency(input int width, input int split);
    int odd;
    int stages;
    odd = (width % 4 == 2) ? 1 : 0;
    stages = (width + 2) / 4;
    for (int j = 1; j <= (width + 2) / 4; j++) begin
      if ((j > 1 || odd == 0) && 2 * j + 4 - odd > split) begin
        stages = stages + 1;
      end
    end
    return stages;
  endfunction

  localparam int HALF = WINDOW / 2;
  localparam int FIRST = 2 * HALF + 2;
  localparam int SHIFT = (WINDOW == 3) ? 4 : (WINDOW == 5) ? 5 : 6;
  localparam int RADICAND = 2 * SUM_WIDTH + 2;
  localparam int ROOT = SUM_WIDTH + 1;
  localparam int ROOT_SPLIT = 20;
  localparam int ROOT_STAGES = root_latency(RADICAND, ROOT_SPLIT);
  localparam int SQUARE_ROWS = (SUM_WIDTH + 2) / 2;
  localparam int RADICAND_ROWS = 2 * SQUARE_ROWS + 3;
  localparam int LAMBDA = SUM_WIDTH + 1;
  localparam int TOTAL_DELAY = ROOT_STAGES + 6;
  localparam int LATENCY = ROOT_STAGES + 11;

  logic                      gated_clk;
  logic [LATENCY-1:0]        valid;
  logic [LATENCY-1:0][21:0]  tag;

  // clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | tensor_valid | (|valid)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid and position tags
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], tensor_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag <= {tag[LATENCY-2:0], {tensor_last, tensor_y, tensor_x}};
  end

  assign score_valid = valid[LATENCY-1];
  assign {score_last, score_y, score_x} = tag[LATENCY-1];

  // a - c and a + c
  logic [SUM_WIDTH:0] difference;
  logic [SUM_WIDTH:0] total;

  tensor_split_adder #(.WIDTH(SUM_WIDTH + 1), .STAGES(2)) u_difference (
    .clk      (gated_clk),
    .x        ({1'b0, a}),
    .y        (~{1'b0, c}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  tensor_split_adder #(.WIDTH(SUM_WIDTH + 1), .STAGES(2)) u_total (
    .clk      (gated_clk),
    .x        ({1'b0, a}),
    .y        ({1'b0, c}),
    .carry_in (1'b0),
    .sum      (total)
  );

  logic [1:0][SUM_WIDTH:0] b_delay;

  always_ff @(posedge gated_clk) begin
    b_delay <= {b_delay[0], b};
  end

  // radicand (a-c)^2 + 4b^2 as partial-product rows
  function automatic logic [RADICAND-1:0] square_row(input logic [SUM_WIDTH-1:0] value, input int i);
    logic [RADICAND-1:0] row;
    row = '0;
    if (i < SUM_WIDTH && value[i]) begin
      row = (RADICAND'(value) >> (i + 1)) << (2 * i + 2);
      row[2*i] = 1'b1;
    end
    return row;
  endfunction

  // a negative operand enters as its ones' complement m, and (m+1)^2 = m^2 + 2m + 1
  logic                 difference_sign;
  logic                 b_sign;
  logic [SUM_WIDTH-1:0] difference_magnitude;
  logic [SUM_WIDTH-1:0] b_magnitude;

  assign difference_sign = difference[SUM_WIDTH];
  assign b_sign = b_delay[1][SUM_WIDTH];
  assign difference_magnitude = difference[SUM_WIDTH-1:0] ^ {SUM_WIDTH{difference_sign}};
  assign b_magnitude = b_delay[1][SUM_WIDTH-1:0] ^ {SUM_WIDTH{b_sign}};

  logic [RADICAND_ROWS-1:0][RADICAND-1:0] radicand_rows;

  for (genvar r = 0; r < SQUARE_ROWS; r++) begin : g_square
    assign radicand_rows[r] = square_row(difference_magnitude, r) | square_row(difference_magnitude, r + SQUARE_ROWS);
    assign radicand_rows[SQUARE_ROWS+r] = (square_row(b_magnitude, r) | square_row(b_magnitude, r + SQUARE_ROWS)) << 2;
  end

  assign radicand_rows[2*SQUARE_ROWS] = difference_sign ? RADICAND'(difference_magnitude) << 1 : '0;
  assign radicand_rows[2*SQUARE_ROWS+1] = b_sign ? RADICAND'(b_magnitude) << 3 : '0;
  assign radicand_rows[2*SQUARE_ROWS+2] = RADICAND'({b_sign, 1'b0, difference_sign});

  logic [1:0][RADICAND-1:0] radicand_saved;
  logic [RADICAND-1:0]      radicand;

  tensor_carry_save #(.ROWS(RADICAND_ROWS), .WIDTH(RADICAND), .STAGES(3)) u_radicand_tree (
    .clk  (gated_clk),
    .rows (radicand_rows),
    .sum  (radicand_saved)
  );

  tensor_split_adder #(.WIDTH(RADICAND), .STAGES(3)) u_radicand (
    .clk      (gated_clk),
    .x        (radicand_saved[0]),
    .y        (radicand_saved[1]),
    .carry_in (1'b0),
    .sum      (radicand)
  );

  // square root
  logic [ROOT-1:0] root;

  isqrt #(.WIDTH(RADICAND), .SPLIT_ABOVE(ROOT_SPLIT)) u_isqrt (
    .clk      (gated_clk),
    .radicand (radicand),
    .root     (root)
  );

  // lambda = (a + c - r) >> 1, then the score scale
  logic [TOTAL_DELAY-1:0][SUM_WIDTH:0] total_delay;

  always_ff @(posedge gated_clk) begin
    total_delay <= {total_delay[TOTAL_DELAY-2:0], total};
  end

  logic [15:0] scaled;

  tensor_split_adder #(.WIDTH(LAMBDA), .STAGES(2), .DROP(SHIFT + 1)) u_lambda (
    .clk      (gated_clk),
    .x        (total_delay[TOTAL_DELAY-1]),
    .y        (~root),
    .carry_in (1'b1),
    .sum      (scaled)
  );

  // border mask
  logic        scored;

  assign scored = (tag[LATENCY-2][10:0] >= 11'(FIRST)) && (tag[LATENCY-2][20:11] >= 10'(FIRST));

  always_ff @(posedge gated_clk) begin
    score <= scored ? scaled : '0;
  end

endmodule
