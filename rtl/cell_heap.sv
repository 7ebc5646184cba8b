module cell_heap #(
  parameter int WINDOW = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        sup_valid,
  input  logic [10:0] sup_x,
  input  logic [9:0]  sup_y,
  input  logic        sup_candidate,
  input  logic [15:0] sup_score,
  input  logic [7:0]  sup_code,
  input  logic        sup_last,
  input  logic [10:0] frame_width,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [10:0] cand_x,
  output logic [9:0]  cand_y,
  output logic [7:0]  cand_code,
  output logic        flush_done
);

  localparam int BORDER = WINDOW / 2 + 2;

  typedef struct packed {
    logic [15:0] score;
    logic [7:0]  code;
    logic [5:0]  y;
    logic [5:0]  x;
  } entry_t;

  // entries are kept in raster order, and order[pair(i, j)] (i < j) is set when entry i scores below entry j
  typedef struct packed {
    logic [14:0]     order;
    logic [2:0]      count;
    entry_t [5:0]    entries;
  } heap_t;

  typedef struct packed {
    logic [7:0]  code;
    logic [5:0]  y;
    logic [5:0]  x;
  } flush_entry_t;

  function automatic int pair(input int first, input int second);
    int index;
    index = second - first - 1;
    for (int row = 0; row < first; row++) begin
      index = index + 5 - row;
    end
    return index;
  endfunction

  // last cell column of a row
  logic [4:0]  last_cell;

  always_ff @(posedge clk) begin
    last_cell <= 5'((frame_width - 11'(BORDER + 1)) >> 6);
  end

  // heap registers
  heap_t       heap_set [2];
  heap_t       read_data;
  logic [21:0] unused_read;

  // visit tracking
  // a visit is a run of entries in one cell of one band. Its heap sits in set `active`,
  // and the other set is prepared for the visit that follows.
  logic        open;
  logic        active;
  logic [3:0]  current_band;
  logic [4:0]  current_cell;
  logic [3:0]  entry_band;
  logic [4:0]  entry_cell;
  logic        same_visit;
  logic        visit_start;
  logic        target;
  logic        first_row;
  logic        prepare_fetch;
  logic [4:0]  prepare_cell;

  assign entry_band = sup_y[9:6];
  assign entry_cell = sup_x[10:6];
  assign same_visit = open && entry_band == current_band && entry_cell == current_cell;
  assign visit_start = sup_valid && !same_visit;
  assign target = same_visit ? active : ~active;
  assign first_row = sup_y[5:0] == 6'd0 || sup_y == 10'(BORDER);

  // next visit: start empty on a band's first row, else fetch
  always_comb begin
    if (last_cell == 5'd0) begin
      prepare_fetch = 1'b0;
      prepare_cell = 5'd0;
    end else if (entry_cell != last_cell) begin
      prepare_fetch = !first_row;
      prepare_cell = entry_cell + 5'd1;
    end else begin
      prepare_fetch = sup_y[5:0] != 6'd63;
      prepare_cell = 5'd0;
    end
  end

  // heap update, stage a
  entry_t [5:0] target_entries;
  logic [14:0] target_order;
  logic [2:0]  target_count;
  logic [5:0]  better;
  logic [5:0]  victim;

  assign target_entries = heap_set[target].entries;
  assign target_order = heap_set[target].order;
  assign target_count = heap_set[target].count;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      better[index] = sup_score > target_entries[index].score;
      victim[index] = 1'b1;
      for (int other = 0; other < 6; other++) begin
        if (other > index) begin
          victim[index] = victim[index] && target_order[pair(index, other)];
        end
        if (other < index) begin
          victim[index] = victim[index] && !target_order[pair(other, index)];
        end
      end
    end
  end

  logic        update_valid;
  logic        update_set;
  entry_t      update_entry;
  logic [5:0]  update_better;
  logic [5:0]  update_victim;
  logic        update_full;
  logic [5:0]  update_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= sup_valid && sup_candidate;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= target;
    update_entry.score <= sup_score;
    update_entry.code <= sup_code;
    update_entry.y <= sup_y[5:0];
    update_entry.x <= sup_x[5:0];
    update_better <= better;
    update_victim <= victim;
    update_full <= target_count == 3'd6;
    for (int index = 0; index < 6; index++) begin
      update_slot[index] <= target_count == 3'(index);
    end
  end

  // heap update, stage b
  // fullness and the free slot come registered from stage a, so the set select only
  // steers data here
  heap_t       update_heap;
  heap_t       updated_heap;
  logic        update_accept;
  logic [5:0]  shift;

  assign update_heap = heap_set[update_set];
  assign update_accept = !update_full || |(update_victim & update_better);

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      shift[index] = 1'b0;
      for (int other = 0; other <= index; other++) begin
        shift[index] = shift[index] || update_victim[other];
      end
    end
  end

  always_comb begin
    updated_heap = update_heap;
    if (update_full) begin
      for (int index = 0; index < 5; index++) begin
        updated_heap.entries[index] = shift[index] ? update_heap.entries[index + 1] : update_heap.entries[index];
      end
      updated_heap.entries[5] = update_entry;
      for (int first = 0; first < 5; first++) begin
        for (int second = first + 1; second < 5; second++) begin
          if (shift[first]) begin
            updated_heap.order[pair(first, second)] = update_heap.order[pair(first + 1, second + 1)];
          end else if (shift[second]) begin
            updated_heap.order[pair(first, second)] = update_heap.order[pair(first, second + 1)];
          end
        end
        updated_heap.order[pair(first, 5)] = shift[first] ? update_better[first + 1] : update_better[first];
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (update_slot[index]) begin
          updated_heap.entries[index] = update_entry;
        end
      end
      for (int first = 0; first < 5; first++) begin
        for (int second = first + 1; second < 6; second++) begin
          if (update_slot[second]) begin
            updated_heap.order[pair(first, second)] = update_better[first];
          end
        end
      end
      updated_heap.count = update_heap.count + 3'd1;
    end
  end

  // frame end
  logic        end_pending;
  logic        end_ready;
  logic        build_read_busy;

  // ram port requests
  logic        writeback_pending;
  logic        writeback_set;
  logic [5:0]  writeback_address;
  logic        prepare_pending;
  logic        prepare_set;
  logic        prepare_read;
  logic [5:0]  prepare_address;
  logic        flush_request;
  logic [5:0]  flush_address;
  logic        grant_writeback;
  logic        grant_prepare;
  logic        clear_prepared;
  logic        grant_flush;

  assign grant_writeback = writeback_pending;
  assign grant_prepare = !writeback_pending && prepare_pending && prepare_read;
  assign clear_prepared = !writeback_pending && prepare_pending && !prepare_read;
  assign grant_flush = !writeback_pending && !prepare_pending && flush_request;

  assign end_ready = end_pending && !update_valid && !writeback_pending && !prepare_pending && !build_read_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      active <= 1'b0;
      end_pending <= 1'b0;
      writeback_pending <= 1'b0;
      prepare_pending <= 1'b0;
    end else begin
      if (visit_start) begin
        open <= 1'b1;
        active <= ~active;
        writeback_pending <= open;
        prepare_pending <= 1'b1;
      end else if (end_ready) begin
        open <= 1'b0;
        writeback_pending <= 1'b1;
        prepare_pending <= 1'b1;
      end else begin
        if (grant_writeback) begin
          writeback_pending <= 1'b0;
        end
        if (grant_prepare || clear_prepared) begin
          prepare_pending <= 1'b0;
        end
      end
      if (sup_valid && sup_last) begin
        end_pending <= 1'b1;
      end else if (end_ready) begin
        end_pending <= 1'b0;
      end
    end
  end

  // writeback and prepare requests
  // at the frame end the last visit is written back and both sets are emptied
  always_ff @(posedge clk) begin
    if (visit_start) begin
      current_band <= entry_band;
      current_cell <= entry_cell;
      writeback_set <= active;
      writeback_address <= {current_band[0], current_cell};
      prepare_set <= active;
      prepare_read <= prepare_fetch;
      prepare_address <= {entry_band[0], prepare_cell};
    end else if (end_ready) begin
      writeback_set <= active;
      writeback_address <= {current_band[0], current_cell};
      prepare_set <= active;
      prepare_read <= 1'b0;
    end
  end

  // ram command register
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic        memory_set;
  logic        read_issued;
  logic        read_build_issued;
  logic        read_set_issued;
  logic        read_returned;
  logic        read_build_returned;
  logic        read_set_returned;
  logic [4:0]  read_cell_issued;
  logic [4:0]  read_cell_returned;

  assign build_read_busy = (read_issued && read_build_issued) || (read_returned && read_build_returned);

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      memory_enable <= grant_writeback || grant_prepare || grant_flush;
      read_issued <= grant_prepare || grant_flush;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    memory_write <= grant_writeback;
    memory_set <= writeback_set;
    read_build_issued <= grant_prepare;
    read_set_issued <= prepare_set;
    read_build_returned <= read_build_issued;
    read_set_returned <= read_set_issued;
    read_cell_issued <= flush_address[4:0];
    read_cell_returned <= read_cell_issued;
    if (grant_writeback) begin
      memory_address <= writeback_address;
    end else if (grant_prepare) begin
      memory_address <= prepare_address;
    end else begin
      memory_address <= flush_address;
    end
  end

  sram_64x256 u_heap_ram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({22'd0, heap_set[memory_set]}),
    .read_data  ({unused_read, read_data})
  );

  // heap sets
  logic        load_heap;
  logic [1:0]  clear_heap;

  assign load_heap = read_returned && read_build_returned;

  always_comb begin
    clear_heap = 2'b00;
    if (clear_prepared) begin
      clear_heap[prepare_set] = 1'b1;
    end
    if (end_ready) begin
      clear_heap[~active] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (reset) begin
        heap_set[set].count <= 3'd0;
      end else if (load_heap && read_set_returned == 1'(set)) begin
        heap_set[set] <= read_data;
      end else if (clear_heap[set]) begin
        heap_set[set].count <= 3'd0;
      end else if (update_valid && update_accept && update_set == 1'(set)) begin
        heap_set[set] <= updated_heap;
      end
    end
  end

  // band flush queue
  logic        band_done;
  logic        queued;
  logic [3:0]  queued_band;
  logic        queued_last;
  logic        queue_take;

  assign band_done = visit_start && open && entry_band != current_band;

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 1'b0;
    end else if (band_done || end_ready) begin
      queued <= 1'b1;
    end else if (queue_take) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (band_done || end_ready) begin
      queued_band <= current_band;
      queued_last <= end_ready;
    end
  end

  // band flush
  // every cell of the band is read once to find the row of its first entry (its head).
  // Rows are then taken in order from the set of head rows, and each cell whose head is
  // on that row is read again to send its entries of that row and move its head on.
  localparam int CELLS = 20;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_INIT,
    FLUSH_DRAIN,
    FLUSH_ROW,
    FLUSH_WAIT,
    FLUSH_SEND,
    FLUSH_FINISH
  } flush_state_t;

  flush_state_t flush_state;
  logic [3:0]   flush_band;
  logic         flush_last;
  logic         flush_initial;
  logic [5:0]   flush_row;
  logic [4:0]   flush_cell;
  logic [4:0]   init_cell;
  logic [5:0]   head_y [CELLS];
  logic [CELLS-1:0] head_valid;
  logic [63:0]  head_rows;
  logic [5:0]   lowest_row;
  logic [CELLS-1:0] row_match;
  logic [4:0]   match_cell;
  logic         flush_read_busy;

  // scan of a returned word
  logic         scan_valid;
  logic [4:0]   scan_cell;
  flush_entry_t flush_entries [6];
  logic [2:0]   flush_count;
  logic [5:0]   row_equal;
  logic [5:0]   row_later;
  logic [5:0]   later_row;

  // sending
  logic [5:0]   send_mask;
  logic [5:0]   send_pick;
  logic [5:0]   send_remaining;
  flush_entry_t send_entry;
  logic         output_free;
  logic         send;
  logic         send_read;
  logic         spare_valid;
  logic [4:0]   spare_cell;
  flush_entry_t spare_entry;

  assign queue_take = flush_state == FLUSH_IDLE && queued && !spare_valid;
  assign output_free = !cand_valid || cand_ready;
  assign send = flush_state == FLUSH_SEND && send_mask != 6'd0 && (output_free || !spare_valid);
  assign send_remaining = send_mask & ~(send ? send_pick : 6'd0);
  assign send_read = flush_state == FLUSH_SEND && send_remaining == 6'd0 && row_match != '0;
  assign flush_request = flush_state == FLUSH_INIT || send_read;
  assign flush_address = {flush_band[0], flush_state == FLUSH_INIT ? init_cell : match_cell};
  assign flush_read_busy = (read_issued && !read_build_issued) || (read_returned && !read_build_returned) || scan_valid;

  always_comb begin
    lowest_row = 6'd0;
    for (int row = 63; row >= 0; row--) begin
      if (head_rows[row]) begin
        lowest_row = 6'(row);
      end
    end
  end

  always_comb begin
    match_cell = 5'd0;
    for (int column = CELLS - 1; column >= 0; column--) begin
      row_match[column] = head_valid[column] && head_y[column] == flush_row;
      if (row_match[column]) begin
        match_cell = 5'(column);
      end
    end
  end

  always_comb begin
    later_row = 6'd0;
    for (int index = 5; index >= 0; index--) begin
      row_equal[index] = 3'(index) < flush_count && flush_entries[index].y == flush_row;
      row_later[index] = 3'(index) < flush_count && (flush_initial || flush_entries[index].y > flush_row);
      if (row_later[index]) begin
        later_row = flush_entries[index].y;
      end
    end
  end

  always_comb begin
    send_pick = 6'd0;
    send_entry = flush_entries[5];
    for (int index = 5; index >= 0; index--) begin
      if (send_mask[index]) begin
        send_pick = 6'd0;
        send_pick[index] = 1'b1;
        send_entry = flush_entries[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (queue_take) begin
            flush_state <= FLUSH_INIT;
          end
        end
        FLUSH_INIT: begin
          if (grant_flush && init_cell == last_cell) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (!flush_read_busy) begin
            flush_state <= FLUSH_ROW;
          end
        end
        FLUSH_ROW: begin
          if (head_rows != 64'd0) begin
            flush_state <= FLUSH_SEND;
          end else if (flush_last) begin
            flush_state <= FLUSH_FINISH;
          end else begin
            flush_state <= FLUSH_IDLE;
          end
        end
        FLUSH_WAIT: begin
          if (scan_valid) begin
            flush_state <= FLUSH_SEND;
          end
        end
        FLUSH_SEND: begin
          if (send_read && grant_flush) begin
            flush_state <= FLUSH_WAIT;
          end else if (send_remaining == 6'd0 && row_match == '0) begin
            flush_state <= FLUSH_ROW;
          end
        end
        default: begin
          if (output_free && !spare_valid) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      flush_band <= queued_band;
      flush_last <= queued_last;
      flush_initial <= 1'b1;
      init_cell <= 5'd0;
    end
    if (flush_state == FLUSH_INIT && grant_flush) begin
      init_cell <= init_cell + 5'd1;
    end
    if (flush_state == FLUSH_ROW) begin
      flush_initial <= 1'b0;
      flush_row <= lowest_row;
    end
    if (send_read && grant_flush) begin
      flush_cell <= match_cell;
    end
  end

  // head table
  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_IDLE) begin
      head_valid <= '0;
      head_rows <= 64'd0;
    end else begin
      if (flush_state == FLUSH_ROW) begin
        head_rows[lowest_row] <= 1'b0;
      end
      if (scan_valid) begin
        head_valid[scan_cell] <= row_later != 6'd0;
        head_y[scan_cell] <= later_row;
        if (row_later != 6'd0) begin
          head_rows[later_row] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= read_returned && !read_build_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned && !read_build_returned) begin
      for (int index = 0; index < 6; index++) begin
        flush_entries[index].code <= read_data.entries[index].code;
        flush_entries[index].y <= read_data.entries[index].y;
        flush_entries[index].x <= read_data.entries[index].x;
      end
      flush_count <= read_data.count;
      scan_cell <= read_cell_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      send_mask <= flush_initial ? 6'd0 : row_equal;
    end else if (flush_state == FLUSH_SEND) begin
      send_mask <= send_remaining;
    end
  end

  // candidate output with one spare register
  // the spare lets a cell's entries leave the scan registers while the list builder
  // is still busy, so the next cell can be read without waiting for it
  logic [4:0]   next_cell;
  flush_entry_t next_entry;

  always_comb begin
    if (spare_valid) begin
      next_cell = spare_cell;
      next_entry = spare_entry;
    end else begin
      next_cell = flush_cell;
      next_entry = send_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      cand_valid <= spare_valid || send;
      spare_valid <= spare_valid && send;
    end else if (send) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      cand_x <= {next_cell, next_entry.x};
      cand_y <= {flush_band, next_entry.y};
      cand_code <= next_entry.code;
    end
    if (send && (spare_valid || !output_free)) begin
      spare_cell <= flush_cell;
      spare_entry <= send_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_state == FLUSH_FINISH && output_free && !spare_valid;
    end
  end

endmodule
