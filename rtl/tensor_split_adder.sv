module tensor_split_adder #(
  parameter int WIDTH = 32,
  parameter int STAGES = 2,
  parameter int DROP = 0
) (
  input  logic                clk,
  input  logic [WIDTH-1:0]    x,
  input  logic [WIDTH-1:0]    y,
  input  logic                carry_in,
  output logic [WIDTH-1:DROP] sum
);

  // dropped low bits form a first stage of their own that passes only its carry
  localparam int SPLIT = (DROP > 0) ? 1 : 0;
  localparam int CHUNK = (WIDTH - DROP + STAGES - SPLIT - 1) / (STAGES - SPLIT);

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int LO = (s < SPLIT) ? 0 : DROP + (s - SPLIT) * CHUNK;
    localparam int HI = (s == STAGES - 1) ? WIDTH - 1 : (s < SPLIT) ? DROP - 1 : LO + CHUNK - 1;
    localparam int LAST = (s == STAGES - 1) ? 1 : 0;
    localparam int PART = HI - LO + 2 - LAST;

    logic [WIDTH-1:LO] x_at;
    logic [WIDTH-1:LO] y_at;
    logic              carry_at;

    if (s == 0) begin : g_first
      assign x_at = x;
      assign y_at = y;
      assign carry_at = carry_in;
    end else begin : g_later
      assign x_at = g_stage[s-1].g_pass.x_rest;
      assign y_at = g_stage[s-1].g_pass.y_rest;
      assign carry_at = g_stage[s-1].g_pass.carry;
    end

    if (s < SPLIT) begin : g_carry_only
      logic carry_out;

      assign carry_out = (PART'(x_at[HI:LO]) + PART'(y_at[HI:LO]) + PART'(carry_at)) >= PART'(1 << (HI - LO + 1));
    end else begin : g_keep
      logic [PART-1:0] part;
      logic [HI:DROP]  total;

      assign part = PART'(x_at[HI:LO]) + PART'(y_at[HI:LO]) + PART'(carry_at);

      always_ff @(posedge clk) begin
        total[HI:LO] <= part[HI-LO:0];
      end

      if (LO > DROP) begin : g_low
        always_ff @(posedge clk) begin
          total[LO-1:DROP] <= g_stage[s-1].g_keep.total;
        end
      end
    end

    if (LAST == 0) begin : g_pass
      logic                carry;
      logic [WIDTH-1:HI+1] x_rest;
      logic [WIDTH-1:HI+1] y_rest;

      if (s < SPLIT) begin : g_from_carry
        always_ff @(posedge clk) begin
          carry <= g_carry_only.carry_out;
        end
      end else begin : g_from_part
        always_ff @(posedge clk) begin
          carry <= g_keep.part[PART-1];
        end
      end

      always_ff @(posedge clk) begin
        x_rest <= x_at[WIDTH-1:HI+1];
        y_rest <= y_at[WIDTH-1:HI+1];
      end
    end
  end

  assign sum = g_stage[STAGES-1].g_keep.total;

endmodule
