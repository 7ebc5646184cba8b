module accept_disc (
  input  logic         clk,
  input  logic         reset,
  input  logic         frame_begin,
  input  logic [5:0]   radius_next,
  input  logic [8:0]   column_last,
  input  logic [7:0]   row_last,
  input  logic [2:0]   words_per_row,
  output logic         table_ready,

  input  logic [8:0]   source_column,
  input  logic [7:0]   source_row,
  input  logic         start,
  output logic         busy,

  output logic         grid_enable,
  output logic         grid_write,
  output logic [7:0]   grid_address,
  output logic [255:0] grid_write_data,
  input  logic [255:0] grid_read_data
);

  logic [5:0]         radius;
  logic               table_active;
  logic [5:0]         table_row;
  logic [5:0]         table_half;
  logic signed [13:0] table_excess;
  logic [5:0]         half_width [64];

  logic [8:0]         bound_column;
  logic [7:0]         bound_row;
  logic [5:0]         bound_group_first;
  logic [5:0]         bound_group_last;
  logic [2:0]         bound_word_first;
  logic [2:0]         bound_word_last;

  logic [8:0]         center_column;
  logic [7:0]         center_row;
  logic               generating;
  logic [5:0]         group;
  logic [5:0]         group_last;
  logic [2:0]         word;
  logic [2:0]         word_first;
  logic [2:0]         word_last;
  logic               advance;

  logic               rows_valid;
  logic [2:0]         rows_word;
  logic [7:0]         rows_address;
  logic [3:0]         rows_inside;
  logic [5:0]         rows_offset [4];
  logic               spans_valid;
  logic [2:0]         spans_word;
  logic [7:0]         spans_address;
  logic [3:0]         spans_inside;
  logic [8:0]         spans_low [4];
  logic [8:0]         spans_high [4];
  logic               job_writing;
  logic [255:0]       job_mask;

  // half-width table, h(j) = floor(sqrt(R*R - j*j)), tracking h*h + j*j - R*R
  always_ff @(posedge clk) begin
    if (reset) begin
      table_active <= 1'b0;
    end else if (frame_begin) begin
      table_active <= 1'b1;
    end else if (table_active && table_excess <= 0 && table_row == radius) begin
      table_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      radius <= radius_next;
      table_row <= '0;
      table_half <= radius_next;
      table_excess <= '0;
    end else if (table_active) begin
      if (table_excess > 0) begin
        table_excess <= table_excess - 14'(2 * table_half) + 14'sd1;
        table_half <= table_half - 6'd1;
      end else begin
        half_width[table_row] <= table_half;
        table_excess <= table_excess + 14'(2 * table_row) + 14'sd1;
        table_row <= table_row + 6'd1;
      end
    end
  end

  assign table_ready = !table_active;

  // clipped bounds around the source square, ready the cycle after it is presented
  always_ff @(posedge clk) begin
    logic [8:0] row_high;
    logic [9:0] column_high;
    row_high = 9'(source_row) + 9'(radius);
    column_high = 10'(source_column) + 10'(radius);
    bound_column <= source_column;
    bound_row <= source_row;
    bound_group_first <= source_row >= 8'(radius) ? 6'((source_row - 8'(radius)) >> 2) : 6'd0;
    bound_group_last <= row_high > 9'(row_last) ? row_last[7:2] : row_high[7:2];
    bound_word_first <= source_column >= 9'(radius) ? 3'((source_column - 9'(radius)) >> 6) : 3'd0;
    bound_word_last <= column_high > 10'(column_last) ? column_last[8:6] : column_high[8:6];
  end

  // word sequence, group outer and word inner
  assign advance = !spans_valid || job_writing;

  always_ff @(posedge clk) begin
    if (reset) begin
      generating <= 1'b0;
    end else if (!busy) begin
      generating <= start;
    end else if (advance && word == word_last && group == group_last) begin
      generating <= 1'b0;
    end
  end

  // the idle sequencer loads the bounds every cycle, which keeps start off the counter enables
  always_ff @(posedge clk) begin
    if (!busy) begin
      center_column <= bound_column;
      center_row <= bound_row;
      group <= bound_group_first;
      group_last <= bound_group_last;
      word <= bound_word_first;
      word_first <= bound_word_first;
      word_last <= bound_word_last;
    end else if (generating && advance) begin
      if (word == word_last) begin
        word <= word_first;
        group <= group + 6'd1;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // four rows, one per memory
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_valid <= 1'b0;
    end else if (advance) begin
      rows_valid <= generating;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rows_word <= word;
      rows_address <= 8'(group) * 8'(words_per_row) + 8'(word);
      for (int memory = 0; memory < 4; memory++) begin
        logic [7:0] row;
        logic [8:0] offset;
        row = {group, 2'(memory)};
        offset = row >= center_row ? 9'(row - center_row) : 9'(center_row - row);
        rows_inside[memory] <= offset <= 9'(radius) && row <= row_last;
        rows_offset[memory] <= offset[5:0];
      end
    end
  end

  // column span of each row
  always_ff @(posedge clk) begin
    if (reset) begin
      spans_valid <= 1'b0;
    end else if (advance) begin
      spans_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      spans_word <= rows_word;
      spans_address <= rows_address;
      spans_inside <= rows_inside;
      for (int memory = 0; memory < 4; memory++) begin
        logic [5:0] half;
        logic [9:0] high_sum;
        half = half_width[rows_offset[memory]];
        high_sum = 10'(center_column) + 10'(half);
        spans_low[memory] <= center_column >= 9'(half) ? center_column - 9'(half) : 9'd0;
        spans_high[memory] <= high_sum > 10'(column_last) ? column_last : high_sum[8:0];
      end
    end
  end

  // word masks, formed from the span registers while the read is in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      job_writing <= 1'b0;
    end else begin
      job_writing <= spans_valid && !job_writing;
    end
  end

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      logic       hit;
      logic [5:0] low_bit;
      logic [5:0] high_bit;
      hit = spans_inside[memory] && spans_low[memory][8:6] <= spans_word && spans_high[memory][8:6] >= spans_word;
      low_bit = spans_low[memory][8:6] == spans_word ? spans_low[memory][5:0] : 6'd0;
      high_bit = spans_high[memory][8:6] == spans_word ? spans_high[memory][5:0] : 6'd63;
      job_mask[64 * memory +: 64] = hit ? (~64'd0 << low_bit) & (~64'd0 >> (6'd63 - high_bit)) : 64'd0;
    end
  end

  assign busy = generating || rows_valid || spans_valid;

  // read-modify-write with the write data taken straight from the read port
  assign grid_enable = spans_valid;
  assign grid_write = job_writing;
  assign grid_address = spans_address;
  assign grid_write_data = grid_read_data | job_mask;

endmodule
