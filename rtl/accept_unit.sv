module accept_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic [1:0]  frame_camera,
  input  logic [15:0] frame_number,
  input  logic [7:0]  frame_distance,
  input  logic [10:0] frame_budget,
  input  logic [10:0] frame_width,
  input  logic [9:0]  frame_height,
  output logic        backend_ready,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [10:0] cand_x,
  input  logic [9:0]  cand_y,
  input  logic [7:0]  cand_code,
  input  logic        flush_done,

  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [31:0] trk_data,
  input  logic        trk_last,
  input  logic [1:0]  trk_cam,

  output logic        feat_valid,
  input  logic        feat_ready,
  output logic [47:0] feat_data,

  output logic        set_camera_mismatch
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FRAME,
    PHASE_WALK,
    PHASE_SETTLE,
    PHASE_CLEAR
  } phase_t;

  logic         gated_clk;
  logic         clock_enable;

  phase_t       phase;
  phase_t       phase_next;
  logic         frame_begin;
  logic [1:0]   distance_unused;
  logic [8:0]   column_last;
  logic [7:0]   row_last;
  logic [2:0]   words_per_row;
  logic         flush_seen;
  logic         walk_start;
  logic         walk_done;

  // tracked set
  logic         trk_take;
  logic         trk_word_valid;
  logic         trk_word_aged;
  logic [15:0]  trk_word_x;
  logic [15:0]  trk_word_y;
  logic         trk_word_last;
  logic [1:0]   trk_word_cam;
  logic         in_set;
  logic [1:0]   set_camera;
  logic         set_complete;
  logic         word_first;
  logic         word_match;
  logic         word_inside;
  logic         trk_consume;
  logic         trk_mark;
  logic         trk_word_kept;
  logic         trk_open;
  logic         trk_word_valid_next;
  logic         trk_ready_next;

  // walk
  logic         fetch_done;
  logic         probe_valid;
  logic [10:0]  probe_x;
  logic [9:0]   probe_y;
  logic [7:0]   probe_code;
  logic [7:0]   probe_address;
  logic         probing;
  logic         issue;
  logic         occupied;
  logic         accept;
  logic [10:0]  remaining;
  logic         output_space;
  logic         output_complete;
  logic         output_active;

  // disc
  logic         table_ready;
  logic         disc_busy;
  logic         disc_start;
  logic [8:0]   source_column;
  logic [7:0]   source_row;
  logic         disc_grid_enable;
  logic         disc_grid_write;
  logic [7:0]   disc_grid_address;
  logic [255:0] disc_grid_write_data;

  // lists
  logic         cand_ready_change;
  logic         append_idle;
  logic         append_busy;
  logic         list_enable;
  logic         list_write;
  logic [10:0]  list_address;
  logic [31:0]  list_write_data;
  logic [31:0]  list_read_data;
  logic [6:0]   list_read_unused;
  logic         ends_enable;
  logic         ends_write;
  logic [7:0]   ends_address;
  logic [31:0]  ends_write_data;
  logic [21:0]  ends_read_data;
  logic [9:0]   ends_read_unused;

  // grid
  logic         clear_done;
  logic         clear_write;
  logic [7:0]   clear_address;
  logic [5:0]   clear_group;
  logic [5:0]   clear_group_last;
  logic [2:0]   clear_word;
  logic [2:0]   clear_word_last;
  logic [3:0]   grid_enable;
  logic         grid_write;
  logic [7:0]   grid_address;
  logic [255:0] grid_write_data;
  logic [255:0] grid_read_data;

  // clock gate, kept free of the tracked port pins
  assign clock_enable = reset || frame_start || frame_begin || phase_next != phase
                     || phase == PHASE_WALK || phase == PHASE_SETTLE || phase == PHASE_CLEAR
                     || !table_ready || disc_busy
                     || cand_valid || append_busy || cand_ready_change || flush_done
                     || trk_ready || trk_word_valid || (trk_open && !trk_word_kept) || set_camera_mismatch
                     || output_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // frame parameters
  assign distance_unused = frame_distance[1:0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_start;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_begin) begin
      column_last <= 9'((frame_width - 11'd1) >> 2);
      row_last <= 8'((frame_height - 10'd1) >> 2);
      words_per_row <= 3'((frame_width - 11'd1) >> 8) + 3'd1;
    end
  end

  // frame sequence
  assign walk_start = phase == PHASE_FRAME && flush_seen && set_complete && append_idle
                   && table_ready && !disc_busy && !trk_word_valid;
  assign walk_done = phase == PHASE_WALK && !probing && (remaining == 0 || fetch_done);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (frame_start) begin
          phase_next = PHASE_FRAME;
        end
      end
      PHASE_FRAME: begin
        if (walk_start) begin
          phase_next = PHASE_WALK;
        end
      end
      PHASE_WALK: begin
        if (walk_done && disc_busy) begin
          phase_next = PHASE_SETTLE;
        end else if (walk_done) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_SETTLE: begin
        if (!disc_busy) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_CLEAR: begin
        if (clear_done && output_complete) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase <= PHASE_CLEAR;
      backend_ready <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      phase <= phase_next;
      backend_ready <= phase_next == PHASE_IDLE;
      if (frame_start) begin
        flush_seen <= 1'b0;
      end else if (flush_done) begin
        flush_seen <= 1'b1;
      end
    end
  end

  // grid clear, every word after reset and the frame's rows after its walk
  assign clear_write = phase == PHASE_CLEAR && !clear_done;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clear_done <= 1'b0;
      clear_address <= '0;
      clear_group <= '0;
      clear_group_last <= 6'd63;
      clear_word <= '0;
      clear_word_last <= 3'd3;
    end else if (phase != PHASE_CLEAR && phase_next == PHASE_CLEAR) begin
      clear_done <= 1'b0;
      clear_address <= '0;
      clear_group <= '0;
      clear_group_last <= row_last[7:2];
      clear_word <= '0;
      clear_word_last <= words_per_row - 3'd1;
    end else if (clear_write) begin
      clear_address <= clear_address + 8'd1;
      if (clear_word == clear_word_last) begin
        clear_word <= '0;
        clear_group <= clear_group + 6'd1;
        if (clear_group == clear_group_last) begin
          clear_done <= 1'b1;
        end
      end else begin
        clear_word <= clear_word + 3'd1;
      end
    end
  end

  // tracked port
  assign trk_take = trk_valid && trk_ready;
  assign word_first = !in_set;
  assign word_match = (word_first ? trk_word_cam : set_camera) == frame_camera;
  assign word_inside = trk_word_x < 16'(frame_width) && trk_word_y < 16'(frame_height);
  assign trk_consume = phase == PHASE_FRAME && trk_word_valid && trk_word_aged && table_ready && !disc_busy;
  assign trk_mark = trk_consume && word_match && word_inside;
  assign trk_word_kept = trk_word_valid && !trk_consume;
  assign trk_word_valid_next = trk_take || trk_word_kept;
  assign trk_open = phase == PHASE_FRAME && !frame_begin && !set_complete && !(trk_consume && trk_word_last && word_match)
                 && !disc_busy && !trk_mark;
  assign trk_ready_next = trk_open && !trk_word_valid_next;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      trk_ready <= 1'b0;
      trk_word_valid <= 1'b0;
      trk_word_aged <= 1'b0;
      in_set <= 1'b0;
      set_complete <= 1'b0;
      set_camera_mismatch <= 1'b0;
    end else begin
      trk_ready <= trk_ready_next;
      trk_word_valid <= trk_word_valid_next;
      trk_word_aged <= trk_word_valid && !trk_consume;
      set_camera_mismatch <= trk_consume && word_first && !word_match;
      if (trk_consume) begin
        in_set <= !trk_word_last;
      end
      if (frame_start) begin
        set_complete <= 1'b0;
      end else if (trk_consume && trk_word_last && word_match) begin
        set_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trk_take) begin
      trk_word_x <= trk_data[15:0];
      trk_word_y <= trk_data[31:16];
      trk_word_last <= trk_last;
      trk_word_cam <= trk_cam;
    end
    if (trk_consume && word_first) begin
      set_camera <= trk_word_cam;
    end
  end

  // walk, two cycles a candidate
  assign issue = phase == PHASE_WALK && probe_valid && !probing && !disc_busy && output_space && remaining != 0;

  // grid read data, bit select and decision stay in one cycle
  assign occupied = grid_read_data[{probe_y[3:2], probe_x[7:2]}];
  assign accept = probing && !occupied;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      probing <= 1'b0;
    end else begin
      probing <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_begin) begin
      remaining <= frame_budget;
    end else if (accept) begin
      remaining <= remaining - 11'd1;
    end
  end

  // the last feature of the budget marks no disc, because the walk ends there
  assign disc_start = (accept && remaining != 11'd1) || trk_mark;
  assign source_column = phase == PHASE_WALK ? probe_x[10:2] : trk_word_x[10:2];
  assign source_row = phase == PHASE_WALK ? probe_y[9:2] : trk_word_y[9:2];

  accept_disc u_disc (
    .clk             (gated_clk),
    .reset           (reset),
    .frame_begin     (frame_begin),
    .radius_next     (frame_distance[7:2]),
    .column_last     (column_last),
    .row_last        (row_last),
    .words_per_row   (words_per_row),
    .table_ready     (table_ready),
    .source_column   (source_column),
    .source_row      (source_row),
    .start           (disc_start),
    .busy            (disc_busy),
    .grid_enable     (disc_grid_enable),
    .grid_write      (disc_grid_write),
    .grid_address    (disc_grid_address),
    .grid_write_data (disc_grid_write_data),
    .grid_read_data  (grid_read_data)
  );

  accept_lists u_lists (
    .clk               (gated_clk),
    .reset             (reset),
    .frame_start       (frame_start),
    .words_per_row     (words_per_row),
    .cand_enable       (phase == PHASE_FRAME && !flush_seen),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_ready_change (cand_ready_change),
    .cand_x            (cand_x),
    .cand_y            (cand_y),
    .cand_code         (cand_code),
    .append_idle       (append_idle),
    .append_busy       (append_busy),
    .walk_start        (walk_start),
    .walk_stop         (walk_done),
    .fetch_done        (fetch_done),
    .probe_valid       (probe_valid),
    .probe_x           (probe_x),
    .probe_y           (probe_y),
    .probe_code        (probe_code),
    .probe_address     (probe_address),
    .probe_pop         (probing),
    .list_enable       (list_enable),
    .list_write        (list_write),
    .list_address      (list_address),
    .list_write_data   (list_write_data),
    .list_read_data    (list_read_data),
    .ends_enable       (ends_enable),
    .ends_write        (ends_write),
    .ends_address      (ends_address),
    .ends_write_data   (ends_write_data),
    .ends_read_data    (ends_read_data)
  );

  accept_output u_output (
    .clk          (gated_clk),
    .reset        (reset),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_camera (frame_camera),
    .offer        (probing),
    .push         (accept),
    .push_code    (probe_code),
    .push_y       (probe_y),
    .push_x       (probe_x),
    .close        (walk_done),
    .space        (output_space),
    .complete     (output_complete),
    .active       (output_active),
    .feat_valid   (feat_valid),
    .feat_ready   (feat_ready),
    .feat_data    (feat_data)
  );

  // memories
  sram_2048x39 u_list_ram (
    .clk        (clk),
    .enable     (list_enable),
    .write      (list_write),
    .address    (list_address),
    .write_data ({7'd0, list_write_data}),
    .read_data  ({list_read_unused, list_read_data})
  );

  sram_256x32 u_ends_ram (
    .clk        (clk),
    .enable     (ends_enable),
    .write      (ends_write),
    .address    (ends_address),
    .write_data (ends_write_data),
    .read_data  ({ends_read_unused, ends_read_data})
  );

  assign grid_write = clear_write || disc_grid_write;
  assign grid_address = clear_write ? clear_address : disc_grid_enable ? disc_grid_address : probe_address;
  assign grid_write_data = clear_write ? 256'd0 : disc_grid_write_data;

  for (genvar memory = 0; memory < 4; memory++) begin : g_grid_ram
    assign grid_enable[memory] = clear_write || disc_grid_enable || (issue && probe_y[3:2] == 2'(memory));

    sram_256x64 u_ram (
      .clk        (clk),
      .enable     (grid_enable[memory]),
      .write      (grid_write),
      .address    (grid_address),
      .write_data (grid_write_data[64 * memory +: 64]),
      .read_data  (grid_read_data[64 * memory +: 64])
    );
  end

endmodule
