module tensor_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter int STAGES = 1
) (
  input  logic                        clk,
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  output logic [1:0][WIDTH-1:0]       sum
);

  function automatic int levels(input int count);
    int n;
    n = 0;
    while (count > 2) begin
      count = count - count / 3;
      n = n + 1;
    end
    return n;
  endfunction

  localparam int LEVELS = levels(ROWS);
  localparam int PER_STAGE = (LEVELS + STAGES - 1) / STAGES;

  tensor_carry_save_level #(
    .ROWS      (ROWS),
    .WIDTH     (WIDTH),
    .STAGES    (STAGES),
    .PER_STAGE (PER_STAGE > 0 ? PER_STAGE : 1),
    .DEPTH     (0)
  ) u_level (
    .clk  (clk),
    .rows (rows),
    .sum  (sum)
  );

endmodule
