`timescale 1ns/1ps

module reset_overlap_tb #(
  parameter int WINDOW = 3
);

  localparam int FRAME_WIDTH = 1280;
  localparam int FRAME_HEIGHT = 800;
  localparam int FRAME_PIXELS = FRAME_WIDTH * FRAME_HEIGHT;
  localparam int PRELUDE_PIXELS = 128 * 64;
  localparam int MAX_WORDS = 4096;
  localparam logic [1:0] CAMERA = 2'd1;

  localparam logic [2:0] NODE = 3'd1;
  localparam int REG_COMMIT = 9;
  localparam int REG_STATUS = 10;
  localparam int REG_MARGIN = 11;

  // pix_ready rises about 260 core cycles after a core reset
  localparam int READY_LIMIT = 1000;
  localparam int QUIET_LIMIT = 100000;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [7:0]  pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [31:0] trk_data = '0;
  logic        trk_last = 1'b0;
  logic        feat_valid;
  logic [47:0] feat_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_first = 1'b0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic [7:0]  scan_out;

  gftt #(
    .WINDOW (WINDOW)
  ) dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_eof        (pix_eof),
    .pix_cam        (CAMERA),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .trk_last       (trk_last),
    .trk_cam        (CAMERA),
    .feat_valid     (feat_valid),
    .feat_ready     (1'b1),
    .feat_data      (feat_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // run options
  string scenario = "powerup";
  string data_dir = ".";
  int    offset = 0;
  int    ring_phase_ps = 1370;

  // clocks
  initial begin
    forever begin
      #0.588;
      clk_core = !clk_core;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    #(real'(ring_phase_ps) / 1000.0);
    forever begin
      #2.5;
      clk_ring = !clk_ring;
    end
  end

  int core_cycle = 0;
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%s, WINDOW %0d, core cycle %0d)", message, scenario, WINDOW, core_cycle);
    $finish;
  endtask

  // data from the generator
  logic [63:0] frame_words [FRAME_PIXELS / 8];
  logic [63:0] prelude_words [PRELUDE_PIXELS / 8];
  logic [31:0] tracked_words [16];
  logic [63:0] sets [2];
  logic [47:0] frame_expected [MAX_WORDS];
  logic [47:0] prelude_expected [MAX_WORDS];

  function automatic string describe(input logic [47:0] value);
    return $sformatf("frame %0d last %0d camera %0d code %h y %0d x %0d",
                     value[47:32], value[31], value[30:29], value[28:21], value[20:11], value[10:0]);
  endfunction

  task automatic load(input string name, output string path);
    int file;
    path = {data_dir, "/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
    end
    $fclose(file);
  endtask

  task automatic load_data();
    string path;
    load("frame.hex", path);
    $readmemh(path, frame_words);
    load("prelude.hex", path);
    $readmemh(path, prelude_words);
    load("tracked.hex", path);
    $readmemh(path, tracked_words);
    load("sets.hex", path);
    $readmemh(path, sets);
    load($sformatf("expected_w%0d.hex", WINDOW), path);
    $readmemh(path, frame_expected);
    load($sformatf("prelude_w%0d.hex", WINDOW), path);
    $readmemh(path, prelude_expected);
    if (tracked_words[0] == 0 || tracked_words[0] > 15 || frame_expected[0] == 0 || frame_expected[0] >= MAX_WORDS
        || prelude_expected[0] == 0 || prelude_expected[0] >= MAX_WORDS) begin
      fail($sformatf("malformed data in %s", data_dir));
    end
  endtask

  // flops start at random, so the outputs are judged only once the first core reset has acted
  bit          armed = 1'b0;

  // frame under way
  bit          use_prelude = 1'b0;
  int          frame_size = 0;
  int          frame_width = 0;
  int          expected_count = 0;
  bit          start = 1'b0;
  bit          sending = 1'b0;
  bit          frame_started = 1'b0;
  bit          frame_ended = 1'b0;
  int          pixels_taken = 0;
  int          tracked_count = 0;
  int          tracked_taken = 0;
  int          words_taken = 0;
  bit          words_done = 1'b0;
  int          last_transfer = 0;

  function automatic logic [7:0] pixel(input int index);
    logic [63:0] packed_pixels;
    packed_pixels = use_prelude ? prelude_words[index / 8] : frame_words[index / 8];
    return packed_pixels[8 * (index % 8) +: 8];
  endfunction

  function automatic logic [47:0] expected_word(input int index);
    return use_prelude ? prelude_expected[index + 1] : frame_expected[index + 1];
  endfunction

  task automatic offer_pixel(input int index);
    pix_valid <= 1'b1;
    pix_data <= pixel(index);
    pix_sof <= index == 0;
    pix_eol <= index % frame_width == frame_width - 1;
    pix_eof <= index == frame_size - 1;
  endtask

  task automatic offer_tracked(input int index);
    trk_valid <= 1'b1;
    trk_data <= use_prelude ? 32'hFFFF_0000 : tracked_words[index + 1];
    trk_last <= index == tracked_count - 1;
  endtask

  // pixel source
  // pix_valid stays high through the frame, so every edge from the pix_sof transfer to the pix_eof transfer must take a pixel
  always @(posedge clk_core) begin
    if (start) begin
      start = 1'b0;
      sending = 1'b1;
      offer_pixel(0);
      offer_tracked(0);
    end else if (sending) begin
      if (pix_valid && pix_ready) begin
        last_transfer = core_cycle;
        frame_started = 1'b1;
        pixels_taken++;
        if (pixels_taken == frame_size) begin
          sending = 1'b0;
          frame_ended = 1'b1;
          pix_valid <= 1'b0;
          pix_sof <= 1'b0;
          pix_eof <= 1'b0;
        end else begin
          offer_pixel(pixels_taken);
        end
      end else if (frame_started) begin
        fail($sformatf("pix_ready fell inside the frame after %0d of %0d pixels", pixels_taken, frame_size));
      end
    end else if (armed && frame_ended && !words_done && pix_ready) begin
      fail($sformatf("pix_ready is high during the frame barrier, after %0d of %0d words", words_taken, expected_count));
    end
  end

  // tracked source, offered from before the frame starts
  always @(posedge clk_core) begin
    if (armed && trk_ready && !frame_started) begin
      fail("trk_ready is high before the frame's pix_sof transfer");
    end
    if (trk_valid && trk_ready) begin
      last_transfer = core_cycle;
      tracked_taken++;
      if (tracked_taken == tracked_count) begin
        trk_valid <= 1'b0;
        trk_last <= 1'b0;
      end else begin
        offer_tracked(tracked_taken);
      end
    end
  end

  // feature sink, always ready
  always @(posedge clk_core) begin
    if (armed && feat_valid) begin
      last_transfer = core_cycle;
      if (!frame_ended) begin
        fail($sformatf("feature word %h (%s) came before the frame's last pixel", feat_data, describe(feat_data)));
      end else if (words_taken >= expected_count) begin
        fail($sformatf("feature word %h (%s) after the frame's %0d words", feat_data, describe(feat_data), expected_count));
      end else if (feat_data !== expected_word(words_taken)) begin
        fail($sformatf("word %0d of %0d: got %h (%s), expected %h (%s)", words_taken, expected_count, feat_data,
                       describe(feat_data), expected_word(words_taken), describe(expected_word(words_taken))));
      end
      words_taken++;
      words_done = words_taken == expected_count;
    end
    if (frame_started && core_cycle - last_transfer > QUIET_LIMIT) begin
      fail($sformatf("no pixel, tracked or feature transfer for %0d core cycles (%0d of %0d pixels, %0d of %0d words)",
                     QUIET_LIMIT, pixels_taken, frame_size, words_taken, expected_count));
    end
  end

  task automatic run_frame(input bit prelude);
    int waited;
    use_prelude = prelude;
    frame_width = prelude ? int'(sets[0][20:10]) : FRAME_WIDTH;
    frame_size = prelude ? PRELUDE_PIXELS : FRAME_PIXELS;
    expected_count = int'(prelude ? prelude_expected[0] : frame_expected[0]);
    tracked_count = prelude ? 1 : int'(tracked_words[0]);
    frame_started = 1'b0;
    frame_ended = 1'b0;
    pixels_taken = 0;
    tracked_taken = 0;
    words_taken = 0;
    words_done = 1'b0;

    @(negedge clk_core);
    start = 1'b1;
    waited = 0;
    while (!frame_started) begin
      @(negedge clk_core);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("pix_ready did not rise within %0d core cycles", READY_LIMIT));
      end
    end
    wait (words_done);

    // no word after the last, and the barrier ends once the grid is clear
    waited = 0;
    while (pix_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("pix_ready did not rise within %0d core cycles of the frame's last word", READY_LIMIT));
      end
    end
    repeat (300) @(negedge clk_core);
    $display("%s frame: %0d pixels, %0d words as expected", prelude ? "prelude" : "main", frame_size, expected_count);
  endtask

  // ring
  logic [8:0] ring_received [$];
  logic [7:0] last_command = '0;
  bit         watch_commit = 1'b0;
  bit         commit_forwarded = 1'b0;

  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      ring_received.push_back({ring_out_first, ring_out_data});
    end
  end

  // the node performs a write at the edge that moves its data byte to the output, so the byte shows first at the next negedge
  always @(negedge clk_ring) begin
    if (ring_out_valid && ring_out_first) begin
      last_command = ring_out_data;
    end else if (ring_out_valid && watch_commit && last_command == {1'b1, NODE, 4'(REG_COMMIT)}) begin
      commit_forwarded = 1'b1;
      watch_commit = 1'b0;
    end
  end

  task automatic ring_byte(input logic [7:0] data, input logic first);
    int waited;
    ring_in_valid = 1'b1;
    ring_in_data = data;
    ring_in_first = first;
    waited = 0;
    while (ring_in_ready !== 1'b1) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 100) begin
        fail("ring_in_ready stays low");
      end
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_access(input logic write, input int register, input logic [7:0] data, output logic [7:0] value);
    logic [7:0] command;
    int waited;
    command = {write, NODE, 4'(register)};
    @(negedge clk_ring);
    ring_received.delete();
    ring_byte(command, 1'b1);
    ring_byte(data, 1'b0);
    waited = 0;
    while (ring_received.size() < 2) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 100) begin
        fail($sformatf("the packet %h %h is not forwarded", command, data));
      end
    end
    if (ring_received[0] !== {1'b1, command} || ring_received[1][8] !== 1'b0
        || (write && ring_received[1][7:0] !== data)) begin
      fail($sformatf("packet %h %h forwarded as %h %h", command, data, ring_received[0], ring_received[1]));
    end
    value = ring_received[1][7:0];
  endtask

  task automatic ring_write(input int register, input logic [7:0] data);
    logic [7:0] value;
    ring_access(1'b1, register, data, value);
  endtask

  task automatic ring_read(input int register, output logic [7:0] value);
    ring_access(1'b0, register, 8'h00, value);
  endtask

  task automatic write_set(input logic [63:0] set);
    ring_write(0, set[47:40]);
    ring_write(1, set[55:48]);
    ring_write(2, set[39:32]);
    ring_write(3, set[28:21]);
    ring_write(4, {5'd0, set[31:29]});
    ring_write(5, set[17:10]);
    ring_write(6, {5'd0, set[20:18]});
    ring_write(7, set[7:0]);
    ring_write(8, {6'd0, set[9:8]});
    ring_write(REG_MARGIN, set[63:56]);
  endtask

  // a test waits for pending = 0 and 8 ring cycles before it sends a frame
  task automatic configure(input logic [63:0] set);
    logic [7:0] value;
    write_set(set);
    ring_write(REG_COMMIT, 8'h00);
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(REG_COMMIT, value);
      if (value == 8'h00) begin
        repeat (8) @(negedge clk_ring);
        return;
      end
    end
    fail("pending never falls after a commit");
  endtask

  task automatic check_reset_registers();
    logic [7:0] reset_value [12] = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h01, 8'h00, 8'h05, 8'h20, 8'h03, 8'h00, 8'h00, 8'h00};
    logic [7:0] value;
    for (int register = 0; register < 12; register++) begin
      if (register != REG_COMMIT) begin
        ring_read(register, value);
        if (value !== reset_value[register]) begin
          fail($sformatf("register %0d reads %h after both resets, reset value %h", register, value, reset_value[register]));
        end
      end
    end
  endtask

  // resets: each pin stays low for exactly four rising edges of its own clock
  task automatic release_core();
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    armed = 1'b1;
  endtask

  task automatic release_ring();
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  task automatic both_resets();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      release_core();
      release_ring();
    join
  endtask

  // main
  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("data=%s", data_dir));
    void'($value$plusargs("offset=%d", offset));
    load_data();

    case (scenario)

      // both pins low from power-up, the core's released before the ring's reset acts
      "powerup": begin
        fork
          release_core();
          release_ring();
        join
      end

      // the set Y committed, and both resets 0 to 2 ring cycles after the node performs the COMMIT write
      "overlap": begin
        logic [7:0] value;
        repeat (8) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        armed = 1'b1;
        repeat (4) @(negedge clk_ring);
        configure(sets[0]);
        run_frame(1'b1);
        write_set(sets[1]);
        watch_commit = 1'b1;
        commit_forwarded = 1'b0;
        fork
          ring_access(1'b1, REG_COMMIT, 8'h00, value);
          begin
            wait (commit_forwarded);
            repeat (offset) @(negedge clk_ring);
            both_resets();
          end
        join
        $display("both resets %0d ring cycles after the COMMIT write", offset);
      end

      default: fail($sformatf("unknown scenario %s", scenario));
    endcase

    run_frame(1'b0);
    check_reset_registers();
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #4ms;
    fail("watchdog: no verdict within 4 ms");
  end

endmodule
