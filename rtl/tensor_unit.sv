module tensor_unit #(
  parameter int WINDOW = 5,
  localparam int COLUMN_WIDTH = $clog2(WINDOW * 65025 + 1),
  localparam int SUM_WIDTH = $clog2(WINDOW * WINDOW * 65025 + 1)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 grad_valid,
  input  logic [10:0]          grad_x,
  input  logic [9:0]           grad_y,
  input  logic                 grad_last,
  input  logic [WINDOW*9-1:0]  grad_ix,
  input  logic [WINDOW*9-1:0]  grad_iy,
  output logic                 tensor_valid,
  output logic [10:0]          tensor_x,
  output logic [9:0]           tensor_y,
  output logic                 tensor_last,
  output logic [SUM_WIDTH-1:0] a,
  output logic [SUM_WIDTH:0]   b,
  output logic [SUM_WIDTH-1:0] c
);

  localparam int PRODUCT_STAGES = (WINDOW > 5) ? 3 : 2;
  localparam int COLUMN_DONE = PRODUCT_STAGES + 2;
  localparam int LATENCY = PRODUCT_STAGES + 6;
  localparam int PRODUCT_ROWS = 8 * WINDOW;
  localparam int SQUARE_ROWS = 5 * WINDOW;

  logic                    gated_clk;
  logic [LATENCY-1:0]      valid;
  logic [LATENCY-1:0][21:0] tag;

  // clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | grad_valid | (|valid)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid and position tags
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], grad_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag <= {tag[LATENCY-2:0], {grad_last, grad_y, grad_x}};
  end

  assign tensor_valid = valid[LATENCY-1];
  assign {tensor_last, tensor_y, tensor_x} = tag[LATENCY-1];

  // magnitudes
  logic [WINDOW-1:0][7:0] magnitude_x;
  logic [WINDOW-1:0][7:0] magnitude_y;
  logic [WINDOW-1:0][8:0] mixed;

  for (genvar j = 0; j < WINDOW; j++) begin : g_magnitude
    logic [8:0] ix;
    logic [8:0] iy;
    logic [7:0] ix_negated;
    logic [8:0] iy_negated;

    assign ix = grad_ix[9*j +: 9];
    assign iy = grad_iy[9*j +: 9];
    assign ix_negated = -ix[7:0];
    assign iy_negated = -iy;

    always_ff @(posedge gated_clk) begin
      magnitude_x[j] <= ix[8] ? ix_negated : ix[7:0];
      magnitude_y[j] <= iy[8] ? iy_negated[7:0] : iy[7:0];
      mixed[j] <= ix[8] ? iy_negated : iy;
    end
  end

  // a square as five rows: bit i adds m[i] * 2^2i and the cross terms m[i] * m[k] * 2^(i+k+1), k > i,
  // and the rows of bits i and i+5 do not overlap
  function automatic logic [COLUMN_WIDTH-1:0] square_row(input logic [7:0] value, input int i);
    logic [COLUMN_WIDTH-1:0] row;
    row = '0;
    if (i < 8 && value[i]) begin
      row = (COLUMN_WIDTH'(value) >> (i + 1)) << (2 * i + 2);
      row[2*i] = 1'b1;
    end
    return row;
  endfunction

  // products as partial-product rows
  logic [SQUARE_ROWS-1:0][COLUMN_WIDTH-1:0]  rows_a;
  logic [PRODUCT_ROWS-1:0][COLUMN_WIDTH:0]   rows_b;
  logic [SQUARE_ROWS-1:0][COLUMN_WIDTH-1:0]  rows_c;

  for (genvar j = 0; j < WINDOW; j++) begin : g_product
    for (genvar i = 0; i < 5; i++) begin : g_square
      assign rows_a[5*j+i] = square_row(magnitude_x[j], i) | square_row(magnitude_x[j], i + 5);
      assign rows_c[5*j+i] = square_row(magnitude_y[j], i) | square_row(magnitude_y[j], i + 5);
    end

    for (genvar i = 0; i < 8; i++) begin : g_row
      assign rows_b[8*j+i] = magnitude_x[j][i] ? (COLUMN_WIDTH+1)'($signed(mixed[j])) << i : '0;
    end
  end

  logic [1:0][COLUMN_WIDTH-1:0] saved_a;
  logic [1:0][COLUMN_WIDTH:0]   saved_b;
  logic [1:0][COLUMN_WIDTH-1:0] saved_c;

  tensor_carry_save #(.ROWS(SQUARE_ROWS), .WIDTH(COLUMN_WIDTH), .STAGES(PRODUCT_STAGES)) u_product_a (
    .clk  (gated_clk),
    .rows (rows_a),
    .sum  (saved_a)
  );

  tensor_carry_save #(.ROWS(PRODUCT_ROWS), .WIDTH(COLUMN_WIDTH + 1), .STAGES(PRODUCT_STAGES)) u_product_b (
    .clk  (gated_clk),
    .rows (rows_b),
    .sum  (saved_b)
  );

  tensor_carry_save #(.ROWS(SQUARE_ROWS), .WIDTH(COLUMN_WIDTH), .STAGES(PRODUCT_STAGES)) u_product_c (
    .clk  (gated_clk),
    .rows (rows_c),
    .sum  (saved_c)
  );

  // column sums
  logic [COLUMN_WIDTH-1:0] column_a;
  logic [COLUMN_WIDTH:0]   column_b;
  logic [COLUMN_WIDTH-1:0] column_c;

  tensor_split_adder #(.WIDTH(COLUMN_WIDTH), .STAGES(2)) u_column_a (
    .clk      (gated_clk),
    .x        (saved_a[0]),
    .y        (saved_a[1]),
    .carry_in (1'b0),
    .sum      (column_a)
  );

  tensor_split_adder #(.WIDTH(COLUMN_WIDTH + 1), .STAGES(2)) u_column_b (
    .clk      (gated_clk),
    .x        (saved_b[0]),
    .y        (saved_b[1]),
    .carry_in (1'b0),
    .sum      (column_b)
  );

  tensor_split_adder #(.WIDTH(COLUMN_WIDTH), .STAGES(2)) u_column_c (
    .clk      (gated_clk),
    .x        (saved_c[0]),
    .y        (saved_c[1]),
    .carry_in (1'b0),
    .sum      (column_c)
  );

  // previous columns of the window, advanced on valid entries only
  logic [WINDOW-2:0][COLUMN_WIDTH-1:0] history_a;
  logic [WINDOW-2:0][COLUMN_WIDTH:0]   history_b;
  logic [WINDOW-2:0][COLUMN_WIDTH-1:0] history_c;

  always_ff @(posedge gated_clk) begin
    if (valid[COLUMN_DONE]) begin
      history_a <= {history_a[WINDOW-3:0], column_a};
      history_b <= {history_b[WINDOW-3:0], column_b};
      history_c <= {history_c[WINDOW-3:0], column_c};
    end
  end

  // window sums
  logic [WINDOW-1:0][SUM_WIDTH-1:0] columns_a;
  logic [WINDOW-1:0][SUM_WIDTH:0]   columns_b;
  logic [WINDOW-1:0][SUM_WIDTH-1:0] columns_c;

  assign columns_a[0] = SUM_WIDTH'(column_a);
  assign columns_b[0] = (SUM_WIDTH+1)'($signed(column_b));
  assign columns_c[0] = SUM_WIDTH'(column_c);

  for (genvar k = 1; k < WINDOW; k++) begin : g_column
    assign columns_a[k] = SUM_WIDTH'(history_a[k-1]);
    assign columns_b[k] = (SUM_WIDTH+1)'($signed(history_b[k-1]));
    assign columns_c[k] = SUM_WIDTH'(history_c[k-1]);
  end

  logic [1:0][SUM_WIDTH-1:0] window_a;
  logic [1:0][SUM_WIDTH:0]   window_b;
  logic [1:0][SUM_WIDTH-1:0] window_c;

  tensor_carry_save #(.ROWS(WINDOW), .WIDTH(SUM_WIDTH), .STAGES(1)) u_window_a (
    .clk  (gated_clk),
    .rows (columns_a),
    .sum  (window_a)
  );

  tensor_carry_save #(.ROWS(WINDOW), .WIDTH(SUM_WIDTH + 1), .STAGES(1)) u_window_b (
    .clk  (gated_clk),
    .rows (columns_b),
    .sum  (window_b)
  );

  tensor_carry_save #(.ROWS(WINDOW), .WIDTH(SUM_WIDTH), .STAGES(1)) u_window_c (
    .clk  (gated_clk),
    .rows (columns_c),
    .sum  (window_c)
  );

  tensor_split_adder #(.WIDTH(SUM_WIDTH), .STAGES(2)) u_sum_a (
    .clk      (gated_clk),
    .x        (window_a[0]),
    .y        (window_a[1]),
    .carry_in (1'b0),
    .sum      (a)
  );

  tensor_split_adder #(.WIDTH(SUM_WIDTH + 1), .STAGES(2)) u_sum_b (
    .clk      (gated_clk),
    .x        (window_b[0]),
    .y        (window_b[1]),
    .carry_in (1'b0),
    .sum      (b)
  );

  tensor_split_adder #(.WIDTH(SUM_WIDTH), .STAGES(2)) u_sum_c (
    .clk      (gated_clk),
    .x        (window_c[0]),
    .y        (window_c[1]),
    .carry_in (1'b0),
    .sum      (c)
  );

endmodule
