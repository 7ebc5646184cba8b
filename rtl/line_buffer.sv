module line_buffer #(
  parameter int WINDOW = 5
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                px_valid,
  input  logic [7:0]          px_data,
  input  logic [10:0]         px_x,
  input  logic [9:0]          px_y,
  input  logic                px_last,
  input  logic [10:0]         frame_width,
  output logic                grad_valid,
  output logic [10:0]         grad_x,
  output logic [9:0]          grad_y,
  output logic                grad_last,
  output logic [WINDOW*9-1:0] grad_ix,
  output logic [WINDOW*9-1:0] grad_iy
);

  // the three RAMs hold the pixel stream in arrival order as one ring of 768 words (12,288
  // positions). stored row k (row y-1-k) is read (k+1)*W positions behind the write position,
  // so each row needs one word every 16 pixels whatever the width
  localparam int HALF = WINDOW / 2;
  localparam int ROWS = WINDOW + 1;
  localparam int ROW_INDEX = $clog2(ROWS);
  localparam int RING = 12288;
  localparam logic [9:0] LAST_WORD = 10'd767;

  // input register
  logic        in_valid;
  logic [7:0]  in_data;
  logic [10:0] in_x;
  logic [9:0]  in_y;
  logic        in_last;
  logic        frame_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= px_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= px_data;
    in_x <= px_x;
    in_y <= px_y;
    in_last <= px_last;
  end

  assign frame_start = in_valid && in_x == '0 && in_y == '0;

  // write side
  logic [3:0]   write_byte;
  logic [9:0]   write_word;
  logic [119:0] assemble;
  logic [127:0] write_data;
  logic         write_want;
  logic [9:0]   write_address;
  logic [2:0]   write_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_byte <= '0;
      write_word <= '0;
      write_want <= 1'b0;
    end else begin
      if (|write_grant) begin
        write_want <= 1'b0;
      end
      if (in_valid) begin
        if (frame_start) begin
          write_byte <= 4'd1;
          write_word <= '0;
        end else begin
          write_byte <= write_byte + 4'd1;
          if (write_byte == 4'd15) begin
            write_want <= 1'b1;
            write_word <= (write_word == LAST_WORD) ? '0 : write_word + 10'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      assemble <= {in_data, assemble[119:8]};
      if (!frame_start && write_byte == 4'd15) begin
        write_data <= {in_data, assemble};
        write_address <= write_word;
      end
    end
  end

  // stored rows
  logic [ROWS-1:0]        want;
  logic [ROWS-1:0]        epoch;
  logic [ROWS-1:0][9:0]   next_word;
  logic [ROWS-1:0][7:0]   stored;
  logic [2:0][ROWS-1:0]   read_grant;
  logic [2:0]             return_valid;
  logic [2:0][ROW_INDEX-1:0] return_row;
  logic [2:0]             return_epoch;
  logic [2:0][127:0]      read_data;
  logic [ROWS-1:0][13:0]  offset;

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic [3:0]   position;
    logic [127:0] current;
    logic [127:0] ahead;
    logic [13:0]  start;
    logic [2:0]   arrived;
    logic         granted;

    // position after the frame's first pixel, RING - (k+1)*W + 1, and the word after it.
    // the words already held are stale then, which only affects rows before the scored region
    always_ff @(posedge clk) begin
      offset[k] <= 14'(k + 1) * 14'(frame_width);
    end

    assign start = 14'(RING + 17) - offset[k];

    for (genvar r = 0; r < 3; r++) begin : g_arrive
      assign arrived[r] = return_valid[r] && return_row[r] == ROW_INDEX'(k) && return_epoch[r] == epoch[k];
    end

    assign granted = read_grant[0][k] | read_grant[1][k] | read_grant[2][k];

    always_ff @(posedge clk) begin
      if (reset) begin
        position <= '0;
        next_word[k] <= '0;
        want[k] <= 1'b0;
        epoch[k] <= 1'b0;
      end else begin
        if (granted) begin
          want[k] <= 1'b0;
        end
        if (in_valid) begin
          if (frame_start) begin
            position <= start[3:0];
            next_word[k] <= start[13:4];
            want[k] <= 1'b1;
            epoch[k] <= !epoch[k];
          end else begin
            position <= position + 4'd1;
            if (position == 4'd15) begin
              next_word[k] <= (next_word[k] == LAST_WORD) ? '0 : next_word[k] + 10'd1;
              want[k] <= 1'b1;
              epoch[k] <= !epoch[k];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid && !frame_start && position == 4'd15) begin
        current <= ahead;
      end
      if (arrived[0]) begin
        ahead <= read_data[0];
      end else if (arrived[1]) begin
        ahead <= read_data[1];
      end else if (arrived[2]) begin
        ahead <= read_data[2];
      end
    end

    assign stored[k] = current[8*position +: 8];
  end

  // RAM access: the write first, then the lowest stored row.
  // at W = 32 row 0 asks for a word in the cycle it is completed, and the write priority keeps
  // the write ahead of that read. a fetch that arrives after its row moved on carries an old
  // epoch and is dropped
  logic [2:0]        ram_enable;
  logic [2:0]        ram_write;
  logic [2:0][7:0]   ram_address;
  logic [2:0]        ram_read;
  logic [2:0][ROW_INDEX-1:0] ram_row;
  logic [2:0]        ram_epoch;

  for (genvar r = 0; r < 3; r++) begin : g_line_ram
    logic [ROWS-1:0]      asking;
    logic [7:0]           address [ROWS];
    logic [ROW_INDEX-1:0] chosen;
    logic [7:0]           chosen_address;
    logic                 chosen_epoch;
    logic                 write_hit;

    assign write_hit = write_want && write_address[9:8] == 2'(r);

    for (genvar k = 0; k < ROWS; k++) begin : g_ask
      assign asking[k] = want[k] && next_word[k][9:8] == 2'(r);
      assign address[k] = next_word[k][7:0];
    end

    always_comb begin
      chosen = '0;
      chosen_address = '0;
      chosen_epoch = 1'b0;
      for (int k = ROWS - 1; k >= 0; k--) begin
        if (asking[k]) begin
          chosen = ROW_INDEX'(k);
          chosen_address = address[k];
          chosen_epoch = epoch[k];
        end
      end
    end

    assign write_grant[r] = write_hit;

    for (genvar k = 0; k < ROWS; k++) begin : g_grant
      assign read_grant[r][k] = !write_hit && asking[k] && chosen == ROW_INDEX'(k);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ram_enable[r] <= 1'b0;
        ram_write[r] <= 1'b0;
        ram_read[r] <= 1'b0;
        return_valid[r] <= 1'b0;
      end else begin
        ram_enable[r] <= write_hit || (|asking);
        ram_write[r] <= write_hit;
        ram_read[r] <= !write_hit && (|asking);
        return_valid[r] <= ram_read[r];
      end
    end

    always_ff @(posedge clk) begin
      ram_address[r] <= write_hit ? write_address[7:0] : chosen_address;
      ram_row[r] <= chosen;
      ram_epoch[r] <= chosen_epoch;
      return_row[r] <= ram_row[r];
      return_epoch[r] <= ram_epoch[r];
    end

    sram_256x128 u_ram (
      .clk        (clk),
      .enable     (ram_enable[r]),
      .write      (ram_write[r]),
      .address    (ram_address[r]),
      .write_data (write_data),
      .read_data  (read_data[r])
    );
  end

  // columns x, x-1 and x-2 of the stored rows and of the incoming row
  logic [ROWS-1:0][7:0] column_0;
  logic [ROWS-1:0][7:0] column_1;
  logic [ROWS-2:0][7:0] column_2;
  logic [7:0]           pixel_0;
  logic [7:0]           pixel_1;
  logic                 mid_valid;
  logic [10:0]          mid_x;
  logic [9:0]           mid_y;
  logic                 mid_last;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      column_0 <= stored;
      column_1 <= column_0;
      column_2 <= column_1[ROWS-2:0];
      pixel_0 <= in_data;
      pixel_1 <= pixel_0;
    end
    mid_x <= in_x;
    mid_y <= in_y;
    mid_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mid_valid <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      grad_valid <= mid_valid;
    end
  end

  // gradients at column x-1; window row j is row y-1-2h+j, stored row 2h-j
  for (genvar j = 0; j < WINDOW; j++) begin : g_gradient
    logic [7:0] above;

    if (j == 2 * HALF) begin : g_newest
      assign above = pixel_1;
    end else begin : g_stored
      assign above = column_1[2*HALF-1-j];
    end

    always_ff @(posedge clk) begin
      grad_ix[9*j +: 9] <= {1'b0, column_0[2*HALF-j]} - {1'b0, column_2[2*HALF-j]};
      grad_iy[9*j +: 9] <= {1'b0, above} - {1'b0, column_1[2*HALF+1-j]};
    end
  end

  always_ff @(posedge clk) begin
    grad_x <= mid_x;
    grad_y <= mid_y;
    grad_last <= mid_last;
  end

endmodule
