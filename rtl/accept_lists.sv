module accept_lists #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        frame_start,
  input  logic [2:0]  words_per_row,

  input  logic        cand_enable,
  input  logic        cand_valid,
  output logic        cand_ready,
  output logic        cand_ready_change,
  input  logic [10:0] cand_x,
  input  logic [9:0]  cand_y,
  input  logic [7:0]  cand_code,
  output logic        append_idle,
  output logic        append_busy,

  input  logic        walk_start,
  input  logic        walk_stop,
  output logic        fetch_done,
  output logic        probe_valid,
  output logic [10:0] probe_x,
  output logic [9:0]  probe_y,
  output logic [7:0]  probe_code,
  output logic [7:0]  probe_address,
  input  logic        probe_pop,

  output logic        list_enable,
  output logic        list_write,
  output logic [10:0] list_address,
  output logic [31:0] list_write_data,
  input  logic [31:0] list_read_data,
  output logic        ends_enable,
  output logic        ends_write,
  output logic [7:0]  ends_address,
  output logic [31:0] ends_write_data,
  input  logic [21:0] ends_read_data
);

  typedef enum logic [2:0] {
    APPEND_IDLE,
    APPEND_FIRST,
    APPEND_TAIL,
    APPEND_READ,
    APPEND_HOLD,
    APPEND_LINK
  } append_state_t;

  append_state_t append_state;
  append_state_t append_next;

  logic [255:0] nonempty;
  logic         cand_take;
  logic [10:0]  entry_x;
  logic [9:0]   entry_y;
  logic [7:0]   entry_code;
  logic [10:0]  entry_address;
  logic [10:0]  next_address;
  logic [10:0]  link_tail;
  logic [10:0]  link_head;
  logic [20:0]  link_word;
  logic         entry_nonempty;

  // priority encoder over the non-empty flags
  logic [7:0]   top_code;
  logic         top_any;
  logic [7:0]   top_code_comb;
  logic         top_any_comb;
  logic [255:0] level_any [9];
  logic [7:0]   level_code [9][256];

  // fetch
  logic         take;
  logic         ends_pending;
  logic         list_pending;
  logic [7:0]   pending_code;
  logic [10:0]  pending_head;
  logic [10:0]  pending_tail;
  logic         current_valid;
  logic         current_waiting;
  logic [10:0]  current_address;
  logic [10:0]  current_tail;
  logic [7:0]   current_code;
  logic         issue;
  logic         issue_last;
  logic         data_valid;
  logic [7:0]   data_code;
  logic         word_valid;
  logic [10:0]  word_x;
  logic [9:0]   word_y;
  logic [7:0]   word_code;
  logic [7:0]   word_row_base;
  logic         walking;
  logic [2:0]   fill;
  logic [2:0]   fill_after_pop;
  logic [36:0]  queue [DEPTH];
  logic [36:0]  queue_entry;

  // append
  assign cand_take = cand_valid && cand_ready;
  assign entry_nonempty = nonempty[entry_code];
  assign append_idle = append_state == APPEND_IDLE && !cand_take;
  assign append_busy = append_state != APPEND_IDLE;

  always_comb begin
    append_next = append_state;
    case (append_state)
      APPEND_IDLE: begin
        if (cand_take) begin
          append_next = APPEND_FIRST;
        end
      end
      APPEND_FIRST: begin
        if (entry_nonempty) begin
          append_next = APPEND_TAIL;
        end else begin
          append_next = APPEND_IDLE;
        end
      end
      APPEND_TAIL: begin
        append_next = APPEND_READ;
      end
      APPEND_READ: begin
        append_next = APPEND_HOLD;
      end
      APPEND_HOLD: begin
        append_next = APPEND_LINK;
      end
      APPEND_LINK: begin
        if (cand_take) begin
          append_next = APPEND_FIRST;
        end else begin
          append_next = APPEND_IDLE;
        end
      end
      default: begin
        append_next = APPEND_IDLE;
      end
    endcase
  end

  assign cand_ready_change = cand_ready != (cand_enable && (append_next == APPEND_IDLE || append_next == APPEND_LINK));

  always_ff @(posedge clk) begin
    if (reset) begin
      append_state <= APPEND_IDLE;
      cand_ready <= 1'b0;
      next_address <= '0;
    end else begin
      append_state <= append_next;
      cand_ready <= cand_enable && (append_next == APPEND_IDLE || append_next == APPEND_LINK);
      if (frame_start) begin
        next_address <= '0;
      end else if (cand_take) begin
        next_address <= next_address + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_take) begin
      entry_x <= cand_x;
      entry_y <= cand_y;
      entry_code <= cand_code;
      entry_address <= next_address;
    end
    if (append_state == APPEND_TAIL) begin
      link_tail <= ends_read_data[21:11];
      link_head <= ends_read_data[10:0];
    end
    if (append_state == APPEND_HOLD) begin
      link_word <= list_read_data[20:0];
    end
  end

  // non-empty flags
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      nonempty <= '0;
    end else begin
      if (append_state == APPEND_FIRST) begin
        nonempty[entry_code] <= 1'b1;
      end
      if (take) begin
        nonempty[top_code] <= 1'b0;
      end
    end
  end

  // balanced tree of eight mux levels
  always_comb begin
    level_any[0] = nonempty;
    for (int node = 0; node < 256; node++) begin
      level_code[0][node] = '0;
    end
    for (int level = 1; level <= 8; level++) begin
      level_any[level] = '0;
      for (int node = 0; node < 256; node++) begin
        level_code[level][node] = '0;
        if (node < (256 >> level)) begin
          level_any[level][node] = level_any[level - 1][2 * node] || level_any[level - 1][2 * node + 1];
          if (level_any[level - 1][2 * node + 1]) begin
            level_code[level][node] = level_code[level - 1][2 * node + 1] | 8'(1 << (level - 1));
          end else begin
            level_code[level][node] = level_code[level - 1][2 * node];
          end
        end
      end
    end
    top_any_comb = level_any[8][0];
    top_code_comb = level_code[8][0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      top_any <= 1'b0;
      top_code <= '0;
    end else begin
      top_any <= top_any_comb;
      top_code <= top_code_comb;
    end
  end

  // walk fetch
  assign take = walking && top_any && !ends_pending && !list_pending;
  assign issue = walking && current_valid && !current_waiting
              && (32'(fill) + 32'(data_valid) + 32'(word_valid)) < DEPTH;
  assign issue_last = current_address == current_tail;

  always_ff @(posedge clk) begin
    if (reset || walk_stop || frame_start) begin
      walking <= 1'b0;
      ends_pending <= 1'b0;
      list_pending <= 1'b0;
      current_valid <= 1'b0;
      current_waiting <= 1'b0;
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (walk_start) begin
        walking <= 1'b1;
      end
      ends_pending <= take;
      if (ends_pending) begin
        list_pending <= 1'b1;
      end else if (list_pending && (!current_valid || (issue && issue_last))) begin
        list_pending <= 1'b0;
      end
      if (list_pending && (!current_valid || (issue && issue_last))) begin
        current_valid <= 1'b1;
      end else if (issue && issue_last) begin
        current_valid <= 1'b0;
      end
      if (issue && !issue_last) begin
        current_waiting <= 1'b1;
      end else if (data_valid) begin
        current_waiting <= 1'b0;
      end
      data_valid <= issue;
      word_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_code <= top_code;
    end
    if (ends_pending) begin
      pending_head <= ends_read_data[10:0];
      pending_tail <= ends_read_data[21:11];
    end
    if (list_pending && (!current_valid || (issue && issue_last))) begin
      current_address <= pending_head;
      current_tail <= pending_tail;
      current_code <= pending_code;
    end else if (data_valid && current_waiting) begin
      current_address <= list_read_data[31:21];
    end
    if (issue) begin
      data_code <= current_code;
    end
    if (data_valid) begin
      word_x <= list_read_data[10:0];
      word_y <= list_read_data[20:11];
      word_code <= data_code;
    end
  end

  // grid word of the candidate
  assign word_row_base = 8'(word_y[9:4]) * 8'(words_per_row);
  assign queue_entry = {word_row_base + 8'(word_x[10:8]), word_code, word_y, word_x};

  assign fill_after_pop = fill - 3'(probe_pop);

  always_ff @(posedge clk) begin
    if (reset || walk_stop || frame_start) begin
      fill <= '0;
    end else begin
      fill <= fill_after_pop + 3'(word_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (word_valid && 32'(fill_after_pop) == slot) begin
        queue[slot] <= queue_entry;
      end else if (probe_pop && slot < DEPTH - 1) begin
        queue[slot] <= queue[(slot + 1) % DEPTH];
      end
    end
  end

  assign probe_valid = fill != 0;
  assign probe_x = queue[0][10:0];
  assign probe_y = queue[0][20:11];
  assign probe_code = queue[0][28:21];
  assign probe_address = queue[0][36:29];

  assign fetch_done = walking && !top_any && !ends_pending && !list_pending
                   && !current_valid && !data_valid && !word_valid && fill == 0;

  // memory ports
  always_comb begin
    list_enable = 1'b0;
    list_write = 1'b0;
    list_address = entry_address;
    list_write_data = {11'd0, entry_y, entry_x};
    ends_enable = 1'b0;
    ends_write = 1'b0;
    ends_address = entry_code;
    ends_write_data = {10'd0, entry_address, entry_address};
    if (walking) begin
      list_enable = issue;
      list_address = current_address;
      ends_enable = take;
      ends_address = top_code;
    end else begin
      case (append_state)
        APPEND_FIRST: begin
          list_enable = 1'b1;
          list_write = 1'b1;
          ends_enable = 1'b1;
          ends_write = !entry_nonempty;
        end
        APPEND_READ: begin
          list_enable = 1'b1;
          list_address = link_tail;
        end
        APPEND_LINK: begin
          list_enable = 1'b1;
          list_write = 1'b1;
          list_address = link_tail;
          list_write_data = {entry_address, link_word};
          ends_enable = 1'b1;
          ends_write = 1'b1;
          ends_write_data = {10'd0, entry_address, link_head};
        end
        default: begin
        end
      endcase
    end
  end

endmodule
