module tensor_carry_save_level #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter int STAGES = 1,
  parameter int PER_STAGE = 4,
  parameter int DEPTH = 0
) (
  input  logic                        clk,
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  output logic [1:0][WIDTH-1:0]       sum
);

  if (ROWS <= 2) begin : g_done
    // spare stages pad the latency to exactly STAGES
    logic [STAGES-1:0][1:0][WIDTH-1:0] delay;

    always_ff @(posedge clk) begin
      delay[0] <= rows;
      for (int i = 1; i < STAGES; i++) begin
        delay[i] <= delay[i-1];
      end
    end

    assign sum = delay[STAGES-1];
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT = ROWS - GROUPS;
    localparam bit CUT = (DEPTH + 1 == PER_STAGE) || (NEXT <= 2);

    logic [NEXT-1:0][WIDTH-1:0] reduced;
    logic [NEXT-1:0][WIDTH-1:0] passed;

    // 3:2 compressors
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = rows[3*g];
      assign second = rows[3*g+1];
      assign third = rows[3*g+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign reduced[2*g] = first ^ second ^ third;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_rest
      assign reduced[r-GROUPS] = rows[r];
    end

    if (CUT) begin : g_register
      always_ff @(posedge clk) begin
        passed <= reduced;
      end
    end else begin : g_chain
      assign passed = reduced;
    end

    if (NEXT <= 2 && STAGES == 1) begin : g_end
      assign sum = passed;
    end else begin : g_more
      tensor_carry_save_level #(
        .ROWS      (NEXT),
        .WIDTH     (WIDTH),
        .STAGES    (CUT ? STAGES - 1 : STAGES),
        .PER_STAGE (PER_STAGE),
        .DEPTH     (CUT ? 0 : DEPTH + 1)
      ) u_next (
        .clk  (clk),
        .rows (passed),
        .sum  (sum)
      );
    end
  end

endmodule
