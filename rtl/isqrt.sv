module isqrt #(
  parameter int WIDTH = 44,
  parameter int SPLIT_ABOVE = 22
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   radicand,
  output logic [WIDTH/2-1:0] root
);

  // a width of 4n+2 starts with one radix-2 stage on the top two bits
  localparam int ODD = (WIDTH % 4 == 2) ? 1 : 0;
  localparam int STAGES = (WIDTH + 2) / 4;

  // radix 4: each stage tries root digits 1, 2 and 3 at once and keeps the largest that fits
  for (genvar j = 1; j <= STAGES; j++) begin : g_stage
    localparam int ROOT_OUT = 2 * j - ODD;
    localparam int REMAINDER_OUT = 2 * j + 1 - ODD;
    localparam int REST_OUT = WIDTH - 4 * j + 2 * ODD;
    localparam int REST_IN = REST_OUT + 4;
    localparam int DIFF = REMAINDER_OUT + 3;
    localparam bit SPLIT = (j > 1 || ODD == 0) && DIFF > SPLIT_ABOVE;
    localparam int LOW = DIFF / 2;
    localparam int HIGH = DIFF - LOW;

    logic [ROOT_OUT-1:0] root_bits;

    if (j == 1 && ODD == 1) begin : g_half
      logic [1:0] top;
      logic       digit;

      assign top = radicand[WIDTH-1:WIDTH-2];
      assign digit = |top;

      always_ff @(posedge clk) begin
        root_bits <= digit;
      end
    end else begin : g_full
      localparam int ROOT_IN = (j > 1) ? ROOT_OUT - 2 : 1;
      localparam int REMAINDER_IN = (j > 1) ? REMAINDER_OUT - 2 : 1;

      logic [REMAINDER_IN-1:0] remainder_in;
      logic [ROOT_IN-1:0]      root_in;
      logic [3:0]              pair;
      logic [DIFF-2:0]         trial;
      logic signed [DIFF-1:0]  difference_one;
      logic signed [DIFF-1:0]  difference_two;
      logic signed [DIFF-1:0]  difference_three;
      logic [1:0]              digit;

      if (j == 1) begin : g_first
        assign remainder_in = '0;
        assign root_in = '0;
        assign pair = radicand[WIDTH-1:WIDTH-4];
      end else begin : g_next
        assign remainder_in = g_stage[j-1].g_more.remainder;
        assign root_in = g_stage[j-1].root_bits;
        assign pair = g_stage[j-1].g_more.rest[REST_IN-1:REST_IN-4];
      end

      // trial values 8q+1, 16q+4 and 24q+9 = (8q+1) + (16q+8); the third difference takes one
      // carry-save level, and its free carry bit and the carry in add the ones of the complements
      assign trial = {remainder_in, pair};

      if (SPLIT) begin : g_split
        // wide stages: low halves of the three differences, a register, then the high halves

        logic [LOW-1:0]     low_trial;
        logic [LOW-1:0]     low_not_one;
        logic [LOW-1:0]     low_not_two;
        logic [LOW-1:0]     low_not_more;
        logic [LOW-2:0]     low_majority;
        logic [LOW:0]       low_one;
        logic [LOW:0]       low_two;
        logic [LOW:0]       low_three;
        logic [LOW:0]       low_one_q;
        logic [LOW:0]       low_two_q;
        logic [LOW:0]       low_three_q;
        logic [LOW-1:0]     low_sum;
        logic [DIFF-2:LOW-1] trial_q;
        logic [ROOT_IN-1:0] root_q;
        logic [HIGH:0]      high_trial;
        logic [HIGH:0]      high_not_one;
        logic [HIGH:0]      high_not_more;
        logic [HIGH-1:0]    high_not_two;
        logic [HIGH-1:0]    high_majority;
        logic [HIGH-1:0]    high_one;
        logic [HIGH-1:0]    high_two;
        logic [HIGH-1:0]    high_three;

        assign low_trial = trial[LOW-1:0];
        assign low_not_one = ~LOW'({root_in, 3'b001});
        assign low_not_two = ~LOW'({root_in, 4'b0100});
        assign low_not_more = ~LOW'({root_in, 4'b1000});
        assign low_majority = (low_trial[LOW-2:0] & low_not_one[LOW-2:0]) | (low_trial[LOW-2:0] & low_not_more[LOW-2:0]) | (low_not_one[LOW-2:0] & low_not_more[LOW-2:0]);
        assign low_one = (LOW+1)'(low_trial) + (LOW+1)'(low_not_one) + (LOW+1)'(1);
        assign low_two = (LOW+1)'(low_trial) + (LOW+1)'(low_not_two) + (LOW+1)'(1);
        assign low_sum = low_trial ^ low_not_one ^ low_not_more;
        assign low_three = (LOW+1)'(low_sum) + (LOW+1)'({low_majority, 1'b1}) + (LOW+1)'(1);

        always_ff @(posedge clk) begin
          low_one_q <= low_one;
          low_two_q <= low_two;
          low_three_q <= low_three;
          trial_q <= trial[DIFF-2:LOW-1];
          root_q <= root_in;
        end

        if (j < STAGES) begin : g_rest_half
          logic [LOW-2:0]      trial_low_q;
          logic [REST_OUT-1:0] rest_half;

          always_ff @(posedge clk) begin
            trial_low_q <= trial[LOW-2:0];
            rest_half <= g_stage[j-1].g_more.rest[REST_OUT-1:0];
          end
        end

        // bit LOW-1 only feeds the carry-save carry into bit LOW
        assign high_trial = {1'b0, trial_q[DIFF-2:LOW-1]};
        assign high_not_one = ~(HIGH+1)'(DIFF'({root_q, 3'b001}) >> (LOW - 1));
        assign high_not_more = ~(HIGH+1)'(DIFF'({root_q, 4'b1000}) >> (LOW - 1));
        assign high_not_two = ~HIGH'(DIFF'({root_q, 4'b0100}) >> LOW);
        assign high_majority = (high_trial[HIGH-1:0] & high_not_one[HIGH-1:0]) | (high_trial[HIGH-1:0] & high_not_more[HIGH-1:0]) | (high_not_one[HIGH-1:0] & high_not_more[HIGH-1:0]);
        assign high_one = high_trial[HIGH:1] + high_not_one[HIGH:1] + HIGH'(low_one_q[LOW]);
        assign high_two = high_trial[HIGH:1] + high_not_two + HIGH'(low_two_q[LOW]);
        assign high_three = (high_trial[HIGH:1] ^ high_not_one[HIGH:1] ^ high_not_more[HIGH:1]) + high_majority + HIGH'(low_three_q[LOW]);

        assign difference_one = {high_one, low_one_q[LOW-1:0]};
        assign difference_two = {high_two, low_two_q[LOW-1:0]};
        assign difference_three = {high_three, low_three_q[LOW-1:0]};
      end else begin : g_direct
        logic [DIFF-1:0] wide_trial;
        logic [DIFF-1:0] take_one;
        logic [DIFF-1:0] take_two;
        logic [DIFF-1:0] not_one;
        logic [DIFF-1:0] not_more;
        logic [DIFF-2:0] majority;

        assign wide_trial = DIFF'(trial);
        assign take_one = DIFF'({root_in, 3'b001});
        assign take_two = DIFF'({root_in, 4'b0100});
        assign not_one = ~take_one;
        assign not_more = ~DIFF'({root_in, 4'b1000});
        assign majority = (wide_trial[DIFF-2:0] & not_one[DIFF-2:0]) | (wide_trial[DIFF-2:0] & not_more[DIFF-2:0]) | (not_one[DIFF-2:0] & not_more[DIFF-2:0]);

        assign difference_one = wide_trial - take_one;
        assign difference_two = wide_trial - take_two;
        assign difference_three = (wide_trial ^ not_one ^ not_more) + {majority, 1'b1} + DIFF'(1);
      end

      assign digit = (difference_three >= 0) ? 2'd3 : (difference_two >= 0) ? 2'd2 : (difference_one >= 0) ? 2'd1 : 2'd0;

      if (j == 1) begin : g_root_first
        always_ff @(posedge clk) begin
          root_bits <= digit;
        end
      end else if (SPLIT) begin : g_root_split
        always_ff @(posedge clk) begin
          root_bits <= {g_split.root_q, digit};
        end
      end else begin : g_root_next
        always_ff @(posedge clk) begin
          root_bits <= {root_in, digit};
        end
      end

      if (j < STAGES) begin : g_keep
        logic [REMAINDER_OUT-1:0] base;
        logic [REMAINDER_OUT-1:0] kept;

        if (SPLIT) begin : g_base_split
          assign base = {g_split.trial_q[REMAINDER_OUT-1:LOW-1], g_split.g_rest_half.trial_low_q};
        end else begin : g_base_direct
          assign base = trial[REMAINDER_OUT-1:0];
        end

        assign kept = (digit == 2'd3) ? difference_three[REMAINDER_OUT-1:0] : (digit == 2'd2) ? difference_two[REMAINDER_OUT-1:0] : (digit == 2'd1) ? difference_one[REMAINDER_OUT-1:0] : base;
      end
    end

    if (j < STAGES) begin : g_more
      logic [REMAINDER_OUT-1:0] remainder;
      logic [REST_OUT-1:0]      rest;

      if (j == 1 && ODD == 1) begin : g_from_half
        always_ff @(posedge clk) begin
          remainder <= g_half.top - 2'(g_half.digit);
        end
      end else begin : g_from_full
        always_ff @(posedge clk) begin
          remainder <= g_full.g_keep.kept;
        end
      end

      if (j == 1) begin : g_rest_first
        always_ff @(posedge clk) begin
          rest <= radicand[REST_OUT-1:0];
        end
      end else if (SPLIT) begin : g_rest_split
        always_ff @(posedge clk) begin
          rest <= g_full.g_split.g_rest_half.rest_half;
        end
      end else begin : g_rest_next
        always_ff @(posedge clk) begin
          rest <= g_stage[j-1].g_more.rest[REST_OUT-1:0];
        end
      end
    end
  end

  assign root = g_stage[STAGES].root_bits;

endmodule
