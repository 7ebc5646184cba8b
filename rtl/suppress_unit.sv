module suppress_unit #(
  parameter int WINDOW = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        score_valid,
  input  logic [10:0] score_x,
  input  logic [9:0]  score_y,
  input  logic        score_last,
  input  logic [15:0] score,
  input  logic [10:0] frame_width,
  input  logic [9:0]  frame_height,
  input  logic [7:0]  frame_margin,
  input  logic [15:0] frame_threshold,
  output logic        sup_valid,
  output logic [10:0] sup_x,
  output logic [9:0]  sup_y,
  output logic        sup_candidate,
  output logic [15:0] sup_score,
  output logic [7:0]  sup_code,
  output logic        sup_last
);

  localparam int HALF = WINDOW / 2;
  localparam int BORDER = HALF + 2;

  // input register
  logic        in_valid;
  logic [10:0] in_x;
  logic [9:0]  in_y;
  logic        in_last;
  logic [15:0] in_score;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      in_x <= score_x;
      in_y <= score_y;
      in_last <= score_last;
      in_score <= score;
    end
  end

  // row end
  logic [10:0] width_less_one;
  logic [10:0] row_end_x;

  assign width_less_one = frame_width - 11'd1;

  always_ff @(posedge clk) begin
    row_end_x <= width_less_one;
  end

  // margin bounds on window coordinates, which lead positions by BORDER
  logic [8:0]         margin_low;
  logic signed [11:0] margin_x_end;
  logic signed [10:0] margin_y_end;

  always_ff @(posedge clk) begin
    margin_low <= 9'(frame_margin) + 9'(BORDER);
    margin_x_end <= 12'(frame_width) + 12'(BORDER) - 12'(frame_margin);
    margin_y_end <= 11'(frame_height) + 11'(BORDER) - 11'(frame_margin);
  end

  // score line schedule
  // each word holds four scores of one row, and the two stored rows sit in slots
  // chosen by row parity. The rows above a word are read while the previous word
  // streams in (phases 0 and 1), and the word itself is written at phase 3 or at the
  // row end. Word 0 is never read because no decision uses its columns.
  logic [1:0]  phase;
  logic [8:0]  word;
  logic [8:0]  next_word;
  logic        more_words;
  logic        row_end;
  logic        command_read;
  logic        command_write;
  logic        command_target;
  logic        command_slot;
  logic [8:0]  command_word;
  logic [1:0]  command_ram;
  logic [7:0]  command_address;
  logic [2:0][15:0] row_words;

  assign phase = in_x[1:0];
  assign word = in_x[10:2];
  assign next_word = word + 9'd1;
  assign more_words = word != row_end_x[10:2];
  assign row_end = in_x == row_end_x;

  always_comb begin
    command_read = 1'b0;
    command_write = 1'b0;
    command_target = 1'b0;
    command_slot = in_y[0];
    command_word = next_word;
    if (phase == 2'd0) begin
      command_read = more_words;
      command_slot = ~in_y[0];
    end
    if (phase == 2'd1) begin
      command_read = more_words;
      command_target = 1'b1;
    end
    if (phase == 2'd3 || row_end) begin
      command_write = 1'b1;
      command_word = word;
    end
  end

  // slot placement: words 0..255 of slot s in ram s, words 256..319 of both slots in ram 2
  always_comb begin
    if (command_word[8]) begin
      command_ram = 2'd2;
      command_address = {1'b0, command_slot, command_word[5:0]};
    end else begin
      command_ram = {1'b0, command_slot};
      command_address = command_word[7:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (in_valid && phase == 2'(slot)) begin
        row_words[slot] <= in_score;
      end
    end
  end

  // ram command register
  logic [2:0]  memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;
  logic        read_issued;
  logic        read_target_issued;
  logic [1:0]  read_ram_issued;
  logic        read_returned;
  logic        read_target_returned;
  logic [1:0]  read_ram_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 3'b000;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      for (int ram = 0; ram < 3; ram++) begin
        memory_enable[ram] <= in_valid && (command_read || command_write) && command_ram == 2'(ram);
      end
      read_issued <= in_valid && command_read;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    memory_write <= command_write;
    memory_address <= command_address;
    read_target_issued <= command_target;
    read_ram_issued <= command_ram;
    read_target_returned <= read_target_issued;
    read_ram_returned <= read_ram_issued;
    for (int slot = 0; slot < 3; slot++) begin
      memory_data[slot*16 +: 16] <= 2'(slot) == phase ? in_score : row_words[slot];
    end
    memory_data[63:48] <= in_score;
  end

  logic [63:0] read_data [3];

  for (genvar index = 0; index < 3; index++) begin : g_score_ram
    sram_256x64 u_ram (
      .clk        (clk),
      .enable     (memory_enable[index]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_data),
      .read_data  (read_data[index])
    );
  end

  // rows above, next word and current word
  logic [3:0][15:0] next_row1;
  logic [3:0][15:0] next_row2;
  logic [3:1][15:0] current_row1;
  logic [3:1][15:0] current_row2;

  always_ff @(posedge clk) begin
    if (read_returned && !read_target_returned) begin
      next_row1 <= read_data[read_ram_returned];
    end
    if (read_returned && read_target_returned) begin
      next_row2 <= read_data[read_ram_returned];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && phase == 2'd0) begin
      current_row1 <= next_row1[3:1];
      current_row2 <= next_row2[3:1];
    end
  end

  // column of three rows
  logic [2:0][15:0] column;

  always_comb begin
    column[0] = in_score;
    case (phase)
      2'd0: begin
        column[1] = next_row1[0];
        column[2] = next_row2[0];
      end
      2'd1: begin
        column[1] = current_row1[1];
        column[2] = current_row2[1];
      end
      2'd2: begin
        column[1] = current_row1[2];
        column[2] = current_row2[2];
      end
      default: begin
        column[1] = current_row1[3];
        column[2] = current_row2[3];
      end
    endcase
  end

  // 3x3 window
  logic [2:0][15:0] column_left;
  logic [2:0][15:0] column_middle;
  logic [2:0][15:0] column_right;
  logic        window_valid;
  logic [10:0] window_x;
  logic [9:0]  window_y;
  logic        window_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      column_left <= column_middle;
      column_middle <= column_right;
      column_right <= column;
      window_x <= in_x;
      window_y <= in_y;
      window_last <= in_last;
    end
  end

  // compares
  logic [15:0] centre;
  logic [8:0]  greater;
  logic [3:0]  lead;
  logic        decided;
  logic        in_margin;

  assign centre = column_middle[1];
  assign decided = window_valid && window_x >= 11'(2 * BORDER) && window_y >= 10'(2 * BORDER);
  assign in_margin = 11'(margin_low) <= window_x && $signed({1'b0, window_x}) < margin_x_end
               && 10'(margin_low) <= window_y && $signed({1'b0, window_y}) < margin_y_end;

  always_comb begin
    greater[0] = centre > column_left[0];
    greater[1] = centre > column_left[1];
    greater[2] = centre > column_left[2];
    greater[3] = centre > column_middle[0];
    greater[4] = centre > column_middle[2];
    greater[5] = centre > column_right[0];
    greater[6] = centre > column_right[1];
    greater[7] = centre > column_right[2];
    greater[8] = centre > frame_threshold;
  end

  always_comb begin
    lead = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (centre[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
  end

  logic        decision_valid;
  logic [10:0] decision_x;
  logic [9:0]  decision_y;
  logic        decision_last;
  logic [8:0]  decision_greater;
  logic [15:0] decision_score;
  logic [3:0]  decision_lead;
  logic        decision_in_margin;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= decided;
    end
  end

  always_ff @(posedge clk) begin
    decision_x <= window_x - 11'(BORDER);
    decision_y <= window_y - 10'(BORDER);
    decision_last <= window_last;
    decision_greater <= greater;
    decision_score <= centre;
    decision_lead <= lead;
    decision_in_margin <= in_margin;
  end

  // code and output register
  logic [19:0] score_extended;
  logic [3:0]  mantissa;

  assign score_extended = {decision_score, 4'd0};
  assign mantissa = score_extended[{1'b0, decision_lead} +: 4];

  always_ff @(posedge clk) begin
    if (reset) begin
      sup_valid <= 1'b0;
    end else begin
      sup_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    sup_x <= decision_x;
    sup_y <= decision_y;
    sup_candidate <= &decision_greater && decision_in_margin;
    sup_score <= decision_score;
    sup_code <= {decision_lead, mantissa};
    sup_last <= decision_last;
  end

endmodule
