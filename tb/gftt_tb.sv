module gftt_tb;

  localparam int SCRIPT_WORDS = 32768;
  localparam int MAX_RECORDS = 64;
  localparam int GRID_CLEAR_CYCLES = 250;

  localparam int FLAG_CONFIGURE = 1;
  localparam int FLAG_DRAIN = 2;
  localparam int FLAG_RESET_BEFORE = 4;
  localparam int FLAG_CONTINUE_CUT = 8;
  localparam int FLAG_RESET_OUTPUT = 16;
  localparam int FLAG_HOLD = 32;

  localparam int ERROR_EARLY_EOF = 1;
  localparam int ERROR_LATE_EOF = 2;
  localparam int ERROR_NO_SOF = 3;
  localparam int ERROR_EOL = 4;
  localparam int ERROR_CAMERA = 5;
  localparam int ERROR_SOF = 6;

  localparam int OFFER_THIS_FRAME = 1;
  localparam int OFFER_PREVIOUS_FRAME = 2;

  localparam logic [2:0] NODE = 3'd1;
  localparam int REG_COMMIT = 9;
  localparam int REG_STATUS = 10;

  // clocks and resets
  real core_period = 1.176;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // ports
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [7:0]  pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic [1:0]  pix_cam = '0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [31:0] trk_data = '0;
  logic        trk_last = 1'b0;
  logic [1:0]  trk_cam = '0;
  logic        feat_valid;
  logic        feat_ready = 1'b0;
  logic [47:0] feat_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_first = 1'b0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  gftt dut (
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
    .pix_cam        (pix_cam),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .trk_last       (trk_last),
    .trk_cam        (trk_cam),
    .feat_valid     (feat_valid),
    .feat_ready     (feat_ready),
    .feat_data      (feat_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name = "workload";
  bit    random_gaps = 1'b0;
  bit    random_sink = 1'b0;
  bit    check_status = 1'b0;
  bit    measure = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // the ring clock starts at an unrelated phase
  initial begin
    #1.37;
    forever begin
      #2.5;
      clk_ring = ~clk_ring;
    end
  end

  // failure
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, time %0t)", message, test_name, $time);
    end
    $finish;
  endtask

  // script
  logic [63:0] script [SCRIPT_WORDS];
  int record_count = 0;
  int record_base [MAX_RECORDS];
  int record_sets [MAX_RECORDS];
  int record_expected [MAX_RECORDS];

  function automatic logic [63:0] field(input int record, input int index);
    return script[record_base[record] + index];
  endfunction

  function automatic int frame_width(input int record);
    return int'(field(record, 1));
  endfunction

  function automatic int frame_height(input int record);
    return int'(field(record, 2));
  endfunction

  function automatic int flags(input int record);
    return int'(field(record, 9));
  endfunction

  function automatic logic [55:0] applied(input int record);
    return field(record, 10)[55:0];
  endfunction

  function automatic int expected_count(input int record);
    return int'(field(record, 13));
  endfunction

  task automatic load_script();
    string path;
    int at;
    path = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = '0;
    end
    $readmemh(path, script);
    record_count = int'(script[0]);
    if (record_count < 1 || record_count > MAX_RECORDS) begin
      fail($sformatf("cannot read %s", path));
    end
    at = 1;
    for (int k = 0; k < record_count; k++) begin
      if (script[at][63:56] != 8'hF5 || int'(script[at][31:0]) != k) begin
        fail($sformatf("%s: record %0d is malformed", path, k));
      end
      record_base[k] = at;
      at += 16 + int'(script[at + 5]);
      record_sets[k] = at;
      for (int s = 0; s < int'(script[record_base[k] + 11]); s++) begin
        at += 1 + int'(script[at][15:0]);
      end
      record_expected[k] = at;
      at += int'(script[record_base[k] + 13]);
    end
  endtask

  // image formula, shared with the case generator
  function automatic logic [31:0] hash32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] seed);
    logic [31:0] value;
    value = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77) ^ (seed * 32'hC2B2AE3D);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic logic [7:0] pixel(input int record, input int x, input int y);
    logic [63:0] image;
    logic [31:0] seed;
    logic [31:0] word;
    logic [63:0] rect;
    int value;
    int left;
    int top;
    int lx;
    int ly;
    image = field(record, 4);
    seed = image[31:0];
    value = int'(image[55:48]);

    if (image[39:32] != 0) begin
      word = hash32(32'(x >> 5), 32'(y >> 5), seed);
      left = int'(word[3:0]);
      top = int'(word[7:4]);
      lx = x & 31;
      ly = y & 31;
      if (word[24:23] != 0 && lx >= left && lx < left + 6 + int'(word[11:8])
          && ly >= top && ly < top + 6 + int'(word[15:12])) begin
        value += int'(word[22:16]);
      end
      value += ((x >> 3) + (y >> 2)) & 31;
    end

    if (image[47:40] != 0) begin
      value += int'(hash32(32'(x), 32'(y), seed ^ 32'h5A5A5A5A) & {24'd0, image[47:40]});
    end

    for (int r = 0; r < int'(field(record, 5)); r++) begin
      rect = field(record, 16 + r);
      if (x >= int'(rect[10:0]) && y >= int'(rect[20:11]) && x < int'(rect[31:21]) && y < int'(rect[41:32])) begin
        value += int'($signed(rect[50:42]));
        if (rect[58:51] != 0) begin
          value += int'(hash32(32'(x), 32'(y), seed ^ 32'h3C3C3C3C) & {24'd0, rect[58:51]});
        end
      end
    end

    if (value < 0) begin
      value = 0;
    end
    if (value > 255) begin
      value = 255;
    end
    return 8'(value);
  endfunction

  // reset models: each pin passes two flops before it acts, as the specification's reset_sync does
  logic core_sync_1 = 1'b1;
  logic core_sync_2 = 1'b1;
  logic core_reset_before = 1'b0;
  logic ring_sync_1 = 1'b1;
  logic ring_sync_2 = 1'b1;
  logic ring_reset_before = 1'b0;
  bit   core_armed = 1'b0;
  bit   ring_armed = 1'b0;
  int   core_pin_low = 0;
  int   ring_pin_low = 0;
  int   core_cycle = 0;
  int   cycles_out_of_reset = 0;

  // progress shared by the threads
  int  sending_record = -1;
  int  sent_pixels = 0;
  int  words_received [MAX_RECORDS];
  bit  record_done [MAX_RECORDS];
  int  feat_hold_record = -1;
  int  core_resets = 0;
  int  hold_released = 0;
  int  held_sent = 0;
  int  last_activity = 0;

  // expected features
  logic [47:0] expected_word [$];
  int          expected_record [$];

  // frame model at the pixel port
  typedef enum logic [1:0] {OUTSIDE, INSIDE, BARRIER} frame_state_t;
  frame_state_t frame_state = OUTSIDE;
  int          frame_record = -1;
  int          frame_pixels = 0;
  int          frame_size = 0;
  logic [1:0]  frame_camera = '0;
  bit          set_open = 1'b0;
  bit          set_first = 1'b1;
  logic [1:0]  set_camera = '0;
  int          frames_started = 0;

  // throughput
  int  first_pixel_cycle = -1;
  int  last_word_cycle = -1;
  longint pixel_transfers = 0;
  longint tracked_transfers = 0;
  longint ring_in_transfers = 0;

  function automatic string describe(input logic [47:0] value);
    return $sformatf("frame %0d last %0d camera %0d code %0d y %0d x %0d",
                     value[47:32], value[31], value[30:29], value[28:21], value[20:11], value[10:0]);
  endfunction

  // offers not yet taken
  bit          feat_waiting = 1'b0;
  logic [47:0] feat_offered = '0;
  bit          ring_waiting = 1'b0;
  logic [8:0]  ring_offered = '0;

  // core port monitor
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_sync_1 <= rst_core_n;
    core_sync_2 <= core_sync_1;
    core_reset_before <= !core_sync_2;
    if (!core_sync_2) begin
      cycles_out_of_reset = 0;
    end else begin
      cycles_out_of_reset++;
    end

    if (rst_core_n === 1'b1) begin
      if (core_pin_low > 0 && core_pin_low < 4) begin
        fail($sformatf("rst_core_n was low for only %0d cycles", core_pin_low));
      end
      core_pin_low = 0;
    end else begin
      core_pin_low++;
    end

    // flops start at random, so outputs count only once the first reset has acted
    if (core_reset_before) begin
      core_armed = 1'b1;
    end

    if (core_armed) begin
      if ($isunknown(pix_ready) || $isunknown(trk_ready) || $isunknown(feat_valid)) begin
        fail("pix_ready, trk_ready or feat_valid is unknown");
      end
      if (feat_valid === 1'b1 && $isunknown(feat_data)) begin
        fail("feat_data is unknown while feat_valid is high");
      end
      if (feat_waiting && !core_reset_before && (feat_valid !== 1'b1 || feat_data !== feat_offered)) begin
        fail($sformatf("feature word %h was withdrawn or changed before its transfer", feat_offered));
      end
      feat_waiting = feat_valid === 1'b1 && feat_ready !== 1'b1;
      feat_offered = feat_data;

      // outputs during and just after a core reset
      if (core_reset_before) begin
        if (pix_ready !== 1'b0 || trk_ready !== 1'b0 || feat_valid !== 1'b0) begin
          fail("pix_ready, trk_ready or feat_valid is high while the core is in reset");
        end
      end else begin

        // sequencing rules, also in the two cycles before a new reset acts
        if (frame_state == BARRIER && pix_ready === 1'b1) begin
          fail($sformatf("pix_ready is high during the frame barrier of record %0d", frame_record));
        end
        if (trk_ready === 1'b1 && !set_open) begin
          fail("trk_ready is high outside the window from a frame's first pixel to its tracked set's trk_last");
        end
      end
      if (core_sync_2 && cycles_out_of_reset <= GRID_CLEAR_CYCLES && pix_ready === 1'b1) begin
        fail($sformatf("pix_ready rose %0d cycles after a core reset, before the grid can be clear", cycles_out_of_reset));
      end
    end

    // a transfer at the edge where the reset acts is lost
    if (core_armed && core_sync_2) begin

      // pixel transfers
      if (pix_valid && pix_ready === 1'b1) begin
        last_activity = core_cycle;
        if (first_pixel_cycle < 0) begin
          first_pixel_cycle = core_cycle;
        end
        pixel_transfers++;
        case (frame_state)
          OUTSIDE: begin
            if (pix_sof) begin
              frame_state = INSIDE;
              frame_record = sending_record;
              frame_pixels = 1;
              frame_size = int'(applied(sending_record)[20:10]) * int'(applied(sending_record)[9:0]);
              frame_camera = pix_cam;
              set_open = 1'b1;
              frames_started++;
              if (pix_eof || frame_size == 1) begin
                frame_state = BARRIER;
              end
            end
          end
          INSIDE: begin
            frame_pixels++;
            if (pix_eof || frame_pixels == frame_size) begin
              frame_state = BARRIER;
            end
          end
          default: begin
            fail("pixel taken during the frame barrier");
          end
        endcase
      end

      // tracked transfers
      if (trk_valid && trk_ready === 1'b1) begin
        last_activity = core_cycle;
        tracked_transfers++;
        if (set_first) begin
          set_camera = trk_cam;
        end
        set_first = trk_last;
        if (trk_last && set_camera == frame_camera) begin
          set_open = 1'b0;
        end
      end
    end

    // feature transfers
    if (core_armed && feat_valid === 1'b1 && feat_ready) begin
      last_activity = core_cycle;
      if (expected_word.size() == 0) begin
        fail($sformatf("unexpected feature word %h (%s)", feat_data, describe(feat_data)));
      end else begin
        int record;
        record = expected_record[0];
        if (frame_state != BARRIER || set_open) begin
          fail($sformatf("record %0d: a feature word came before the frame's last pixel and tracked set", record));
        end
        if (feat_data !== expected_word[0]) begin
          fail($sformatf("record %0d word %0d: got %h (%s), expected %h (%s)", record, words_received[record],
                         feat_data, describe(feat_data), expected_word[0], describe(expected_word[0])));
        end
        void'(expected_word.pop_front());
        void'(expected_record.pop_front());
        words_received[record]++;
        if (words_received[record] == expected_count(record)) begin
          record_done[record] = 1'b1;
          last_word_cycle = core_cycle;
          if (record == frame_record && frame_state == BARRIER && !(flags(record) & FLAG_RESET_OUTPUT)) begin
            frame_state = OUTSIDE;
          end
        end
      end
    end

    if (!core_sync_2) begin
      frame_state = OUTSIDE;
      set_open = 1'b0;
      set_first = 1'b1;
    end

    // feature sink
    if (feat_hold_record >= 0 && words_received[feat_hold_record] >= expected_count(feat_hold_record)) begin
      feat_ready <= 1'b0;
    end else if (random_sink) begin
      feat_ready <= ($urandom % 3) != 0;
    end else begin
      feat_ready <= 1'b1;
    end

    if (core_cycle - last_activity > 400000) begin
      fail($sformatf("no transfer for 400000 cycles (sending record %0d, %0d pixels; %0d words outstanding)",
                     sending_record, sent_pixels, expected_word.size()));
    end
  end

  // ring model
  logic [7:0] ring_register [16];
  bit         ring_expect_first [$];
  logic [7:0] ring_expect_data [$];
  bit         ring_expect_capture [$];
  logic [7:0] ring_captured = '0;
  bit         ring_busy = 1'b0;

  function automatic logic [7:0] register_mask(input int register);
    case (register)
      0, 1, 2, 3, 5, 7: return 8'hFF;
      4, 6: return 8'h07;
      8: return 8'h03;
      default: return 8'h00;
    endcase
  endfunction

  task automatic ring_model_reset();
    logic [7:0] reset_value [9];
    reset_value = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h01, 8'h00, 8'h05, 8'h20, 8'h03};
    for (int r = 0; r < 16; r++) begin
      ring_register[r] = r < 9 ? reset_value[r] : 8'h00;
    end
  endtask

  always @(posedge clk_ring) begin
    ring_sync_1 <= rst_ring_n;
    ring_sync_2 <= ring_sync_1;
    ring_reset_before <= !ring_sync_2;
    if (rst_ring_n === 1'b1) begin
      if (ring_pin_low > 0 && ring_pin_low < 4) begin
        fail($sformatf("rst_ring_n was low for only %0d cycles", ring_pin_low));
      end
      ring_pin_low = 0;
    end else begin
      ring_pin_low++;
    end

    if (ring_reset_before) begin
      ring_armed = 1'b1;
    end

    if (ring_armed) begin
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)) begin
        fail("ring_in_ready or ring_out_valid is unknown");
      end
      if (ring_reset_before && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
        fail("ring_in_ready or ring_out_valid is high while the ring is in reset");
      end
      if (ring_waiting && !ring_reset_before && (ring_out_valid !== 1'b1 || {ring_out_first, ring_out_data} !== ring_offered)) begin
        fail($sformatf("ring byte %h first %0d was withdrawn or changed before its transfer", ring_offered[7:0], ring_offered[8]));
      end
      ring_waiting = ring_out_valid === 1'b1 && ring_out_ready !== 1'b1;
      ring_offered = {ring_out_first, ring_out_data};

      if (ring_in_valid && ring_in_ready === 1'b1) begin
        ring_in_transfers++;
      end

      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        if ($isunknown({ring_out_first, ring_out_data})) begin
          fail("ring_out_data or ring_out_first is unknown while ring_out_valid is high");
        end
        if (ring_expect_data.size() == 0) begin
          fail($sformatf("unexpected ring byte %h first %0d", ring_out_data, ring_out_first));
        end else if (ring_out_first !== ring_expect_first[0]
                     || (!ring_expect_capture[0] && ring_out_data !== ring_expect_data[0])) begin
          fail($sformatf("ring byte %h first %0d, expected %h first %0d", ring_out_data, ring_out_first,
                         ring_expect_data[0], ring_expect_first[0]));
        end else begin
          if (ring_expect_capture[0]) begin
            ring_captured = ring_out_data;
          end
          void'(ring_expect_first.pop_front());
          void'(ring_expect_data.pop_front());
          void'(ring_expect_capture.pop_front());
        end
      end
    end
    ring_out_ready <= random_gaps ? ($urandom % 4) != 0 : 1'b1;
  end

  // ring master
  task automatic ring_lock();
    @(negedge clk_ring);
    while (ring_busy) begin
      @(negedge clk_ring);
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  task automatic ring_byte(input logic [7:0] data, input logic first);
    longint count_before;
    count_before = ring_in_transfers;
    ring_in_valid <= 1'b1;
    ring_in_data <= data;
    ring_in_first <= first;
    while (ring_in_ready !== 1'b1) begin
      @(negedge clk_ring);
    end
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    if (ring_in_transfers != count_before + 1) begin
      fail("ring byte handshake out of step");
    end
  endtask

  task automatic ring_post(input logic write, input logic [2:0] node, input int register, input logic [7:0] data);
    logic [7:0] command;
    command = {write, node, 4'(register)};
    ring_expect_first.push_back(1'b1);
    ring_expect_data.push_back(command);
    ring_expect_capture.push_back(1'b0);
    ring_expect_first.push_back(1'b0);
    if (!write && node == NODE) begin
      ring_expect_data.push_back(register == REG_COMMIT || register == REG_STATUS ? 8'h00 : ring_register[register]);
      ring_expect_capture.push_back(register == REG_COMMIT || register == REG_STATUS);
    end else begin
      ring_expect_data.push_back(data);
      ring_expect_capture.push_back(1'b0);
    end
    if (write && node == NODE) begin
      if (register < 9) begin
        ring_register[register] = data & register_mask(register);
      end
    end
    ring_byte(command, 1'b1);
    ring_byte(data, 1'b0);
  endtask

  task automatic ring_settle();
    int waited;
    waited = 0;
    while (ring_expect_data.size() != 0) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 2000) begin
        fail("ring bytes are not forwarded");
      end
    end
  endtask

  task automatic ring_write(input int register, input logic [7:0] data);
    ring_lock();
    ring_post(1'b1, NODE, register, data);
    ring_settle();
    ring_unlock();
  endtask

  task automatic ring_read(input int register, output logic [7:0] data);
    ring_lock();
    ring_post(1'b0, NODE, register, 8'h00);
    ring_settle();
    data = (register == REG_COMMIT || register == REG_STATUS) ? ring_captured : ring_register[register];
    ring_unlock();
  endtask

  task automatic ring_check(input int register, input logic [7:0] expected, input string what);
    logic [7:0] value;
    ring_read(register, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", what, register, value, expected));
    end
  endtask

  task automatic write_registers(input logic [55:0] settings);
    ring_write(0, settings[47:40]);
    ring_write(1, settings[55:48]);
    ring_write(2, settings[39:32]);
    ring_write(3, settings[28:21]);
    ring_write(4, {5'd0, settings[31:29]});
    ring_write(5, settings[17:10]);
    ring_write(6, {5'd0, settings[20:18]});
    ring_write(7, settings[7:0]);
    ring_write(8, {6'd0, settings[9:8]});
  endtask

  // the committed set reaches the core a few ring cycles after pending falls
  task automatic wait_transfer();
    logic [7:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(REG_COMMIT, value);
      if (value == 8'h00) begin
        repeat (8) @(negedge clk_ring);
        return;
      end
      if (value != 8'h01) begin
        fail($sformatf("COMMIT reads %h", value));
      end
    end
    fail("the committed set never reaches the core");
  endtask

  task automatic configure(input logic [55:0] settings);
    write_registers(settings);
    ring_write(REG_COMMIT, 8'h00);
    wait_transfer();
  endtask

  task automatic poll_status(input logic [7:0] mask, input logic [7:0] expected, input string what);
    logic [7:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      ring_read(REG_STATUS, value);
      if ((value & mask) == expected) begin
        return;
      end
      repeat (4) @(negedge clk_ring);
    end
    fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  // resets
  task automatic core_reset_pulse();
    rst_core_n <= 1'b0;
    repeat (8) @(negedge clk_core);
    core_resets++;
    rst_core_n <= 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge clk_ring);
    rst_ring_n <= 1'b0;
    repeat (6) @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    ring_model_reset();
    ring_expect_first.delete();
    ring_expect_data.delete();
    ring_expect_capture.delete();
  endtask

  // pixel source
  task automatic send_pixel(input logic [7:0] data, input logic sof, input logic eol, input logic eof, input logic [1:0] camera);
    longint count_before;
    if (random_gaps && ($urandom % 4) == 0) begin
      pix_valid <= 1'b0;
      repeat (1 + $urandom % 3) @(negedge clk_core);
    end
    count_before = pixel_transfers;
    pix_valid <= 1'b1;
    pix_data <= data;
    pix_sof <= sof;
    pix_eol <= eol;
    pix_eof <= eof;
    pix_cam <= camera;
    while (pix_ready !== 1'b1) begin
      wait (pix_ready === 1'b1);
      @(negedge clk_core);
    end
    @(negedge clk_core);
    if (pixel_transfers != count_before + 1) begin
      fail("pixel handshake out of step");
    end
  endtask

  task automatic send_frame(input int record);
    int width;
    int kind;
    int parameter_pixel;
    int cut;
    int last;
    logic [1:0] camera;
    width = frame_width(record);
    kind = int'(field(record, 6));
    parameter_pixel = int'(field(record, 7));
    cut = int'(field(record, 8));
    camera = field(record, 3)[1:0];
    last = width * frame_height(record) - 1;
    if (kind == ERROR_EARLY_EOF) begin
      last = parameter_pixel;
    end else if (kind == ERROR_LATE_EOF) begin
      last += parameter_pixel;
    end
    sending_record = record;
    sent_pixels = 0;
    for (int i = 0; i <= last; i++) begin
      int x;
      int y;
      logic sof;
      logic eol;
      logic [1:0] tag_camera;
      x = i % width;
      y = i / width;
      if (cut != 0 && i == cut) begin
        pix_valid <= 1'b0;
        core_reset_pulse();
        if (!(flags(record) & FLAG_CONTINUE_CUT)) begin
          break;
        end
      end
      sof = (i == 0 && kind != ERROR_NO_SOF) || (kind == ERROR_SOF && i == parameter_pixel);
      eol = (x == width - 1) ^ (kind == ERROR_EOL && i == parameter_pixel);
      tag_camera = camera ^ ((kind == ERROR_CAMERA && i >= parameter_pixel) ? 2'd1 : 2'd0);
      send_pixel(pixel(record, x, y), sof, eol, i == last, tag_camera);
      sent_pixels = i + 1;
    end
    pix_valid <= 1'b0;
    pix_sof <= 1'b0;
    pix_eof <= 1'b0;
  endtask

  task automatic wait_record(input int record);
    if (expected_count(record) == 0) begin
      return;
    end
    wait (record_done[record]);
    @(negedge clk_core);
  endtask

  task automatic wait_all();
    for (int k = 0; k < record_count; k++) begin
      if (!(flags(k) & FLAG_RESET_OUTPUT)) begin
        wait_record(k);
      end
    end
  endtask

  // tracked source
  task automatic send_sets(input int record);
    longint count_before;
    int at;
    int offer;
    int pixel_count;
    at = record_sets[record];
    offer = int'(field(record, 12)[63:62]);
    pixel_count = int'(field(record, 12)[31:0]);
    if (offer == OFFER_THIS_FRAME) begin
      while (sending_record < record || (sending_record == record && sent_pixels < pixel_count)) begin
        @(negedge clk_core);
      end
    end else if (offer == OFFER_PREVIOUS_FRAME) begin
      while (sending_record < record - 1 || (sending_record == record - 1 && sent_pixels < pixel_count)) begin
        @(negedge clk_core);
      end
    end
    for (int s = 0; s < int'(field(record, 11)); s++) begin
      int count;
      logic [1:0] camera;
      count = int'(script[at][15:0]);
      camera = script[at][17:16];
      for (int w = 1; w <= count; w++) begin
        if (random_gaps && ($urandom % 3) == 0) begin
          trk_valid <= 1'b0;
          repeat (1 + $urandom % 4) @(negedge clk_core);
        end
        count_before = tracked_transfers;
        trk_valid <= 1'b1;
        trk_data <= script[at + w][31:0];
        trk_last <= w == count;
        trk_cam <= camera;
        while (trk_ready !== 1'b1) begin
          wait (trk_ready === 1'b1);
          @(negedge clk_core);
        end
        @(negedge clk_core);
        if (tracked_transfers != count_before + 1) begin
          fail("tracked handshake out of step");
        end
      end
      trk_valid <= 1'b0;
      at += 1 + count;
    end
  endtask

  task automatic tracked_thread();
    for (int k = 0; k < record_count; k++) begin
      send_sets(k);
    end
  endtask

  // frame runner
  task automatic before_frame(input int record);
    if (flags(record) & FLAG_RESET_BEFORE) begin
      wait_all_before(record);
      @(negedge clk_core);
      core_reset_pulse();
    end
    if (flags(record) & FLAG_HOLD) begin
      while (hold_released == 0) begin
        @(negedge clk_core);
      end
      hold_released--;
    end
    if (flags(record) & FLAG_CONFIGURE) begin
      configure(applied(record));
      @(negedge clk_core);
    end
    if (flags(record) & FLAG_RESET_OUTPUT) begin
      feat_hold_record = record;
    end
  endtask

  task automatic wait_all_before(input int record);
    for (int k = 0; k < record; k++) begin
      if (!(flags(k) & FLAG_RESET_OUTPUT)) begin
        wait_record(k);
      end
    end
  endtask

  task automatic after_frame(input int record);
    logic [7:0] status;
    if (flags(record) & FLAG_HOLD) begin
      held_sent++;
    end
    if (flags(record) & FLAG_RESET_OUTPUT) begin
      while (words_received[record] < expected_count(record)) begin
        @(negedge clk_core);
      end
      repeat (40) @(negedge clk_core);
      core_reset_pulse();
      feat_hold_record = -1;
    end
    if (flags(record) & FLAG_DRAIN) begin
      wait_record(record);
    end
    if (check_status) begin
      status = field(record, 14)[7:0];
      repeat (8) @(negedge clk_ring);
      poll_status(8'h03, status, $sformatf("record %0d flags", record));
      ring_read(REG_STATUS, status);
      if ((status & 8'h03) != field(record, 14)[7:0]) begin
        fail($sformatf("record %0d: STATUS reads %h, expected %h", record, status, field(record, 14)[7:0]));
      end
      ring_write(REG_STATUS, 8'h03);
      poll_status(8'h03, 8'h00, $sformatf("record %0d flags after the clear", record));
      @(negedge clk_core);
    end
  endtask

  task automatic run_frames();
    for (int k = 0; k < record_count; k++) begin
      before_frame(k);
      send_frame(k);
      after_frame(k);
    end
  endtask

  task automatic finish_frames();
    wait_all();
    repeat (300) @(negedge clk_core);
    if (expected_word.size() != 0) begin
      fail($sformatf("%0d feature words never came", expected_word.size()));
    end
  endtask

  // ring reset scenario
  task automatic ring_scenario();
    logic [7:0] value;
    while (frames_started < 1) begin
      @(negedge clk_core);
    end

    // byte registers and other nodes
    ring_lock();
    ring_post(1'b1, NODE, 12, 8'h5A);
    ring_post(1'b1, NODE, 4, 8'hFF);
    ring_post(1'b1, NODE, 6, 8'hFD);
    ring_post(1'b1, NODE, 8, 8'hFE);
    ring_post(1'b1, 3'd2, 0, 8'h77);
    ring_post(1'b0, 3'd3, 2, 8'h99);
    ring_settle();
    ring_unlock();
    for (int r = 0; r < 16; r++) begin
      if (r != REG_COMMIT && r != REG_STATUS) begin
        ring_check(r, ring_register[r], "read-back");
      end
    end

    // reset in mid-packet, then at once a write and its read-back
    for (int cut = 0; cut < 2; cut++) begin
      ring_lock();
      ring_expect_first.push_back(1'b1);
      ring_expect_data.push_back({cut == 0 ? 1'b1 : 1'b0, NODE, 4'd0});
      ring_expect_capture.push_back(1'b0);
      ring_byte({cut == 0 ? 1'b1 : 1'b0, NODE, 4'd0}, 1'b1);
      ring_reset_pulse();
      ring_byte(8'hC3, 1'b0);
      ring_post(1'b1, NODE, 2, 8'h5A + 8'(cut));
      ring_post(1'b0, NODE, 2, 8'h00);
      ring_settle();
      ring_unlock();
      for (int r = 0; r < 16; r++) begin
        if (r != REG_COMMIT && r != REG_STATUS) begin
          ring_check(r, ring_register[r], "after a ring reset");
        end
      end
    end

    // a ring reset after one clear leaves a new framing error set
    poll_status(8'h03, 8'h00, "before the stray pixels");
    hold_released++;
    while (held_sent < 1) begin
      @(negedge clk_ring);
    end
    poll_status(8'h01, 8'h01, "after the first stray pixels");
    ring_write(REG_STATUS, 8'h01);
    poll_status(8'h01, 8'h00, "after one clear");
    hold_released++;
    while (held_sent < 2) begin
      @(negedge clk_ring);
    end
    poll_status(8'h01, 8'h01, "after the second stray pixels");
    ring_lock();
    ring_reset_pulse();
    ring_unlock();
    repeat (20) @(negedge clk_ring);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("a ring reset cleared the framing error (STATUS %h)", value));
    end
    ring_write(REG_STATUS, 8'h01);
    poll_status(8'h01, 8'h00, "after the second clear");
  endtask

  // configuration scenario
  task automatic commit_near_core_release(input logic [55:0] settings, input bit before_release);
    write_registers(settings);
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (8) @(negedge clk_core);
    if (before_release) begin
      ring_write(REG_COMMIT, 8'h00);
      @(negedge clk_core);
      core_resets++;
      rst_core_n <= 1'b1;
    end else begin
      core_resets++;
      rst_core_n <= 1'b1;
      ring_write(REG_COMMIT, 8'h00);
    end
    wait_transfer();
  endtask

  task automatic refuse(input int register, input logic [7:0] data, input string what);
    logic [7:0] saved;
    saved = ring_register[register];
    ring_write(register, data);
    ring_write(REG_COMMIT, 8'h00);
    repeat (4) @(negedge clk_ring);
    ring_check(REG_STATUS, 8'h04, what);
    ring_check(REG_COMMIT, 8'h00, what);
    ring_write(REG_STATUS, 8'h04);
    ring_check(REG_STATUS, 8'h00, what);
    ring_write(register, saved);
  endtask

  task automatic config_scenario();
    logic [55:0] settings;
    for (int k = 0; k < record_count; k++) begin
      settings = applied(k);
      case (k)
        1, 3: begin
          @(negedge clk_core);
          core_reset_pulse();
        end
        4: begin
          configure(settings);
          ring_lock();
          ring_reset_pulse();
          ring_unlock();
          repeat (8) @(negedge clk_ring);
        end
        5: commit_near_core_release(settings, 1'b1);
        6: commit_near_core_release(settings, 1'b0);
        7: begin
          @(negedge clk_core);
          rst_core_n <= 1'b0;
          write_registers({settings[55:21], 11'd128, 10'd64});
          ring_write(REG_COMMIT, 8'h00);
          repeat (8) @(negedge clk_ring);
          // the core's need is high in reset, so the ring's request already holds the older set
          ring_check(REG_COMMIT, 8'h01, "first commit with the core in reset");
          write_registers(settings);
          ring_write(REG_COMMIT, 8'h00);
          repeat (8) @(negedge clk_ring);
          ring_check(REG_COMMIT, 8'h01, "second commit with the core in reset");
          @(negedge clk_core);
          core_resets++;
          rst_core_n <= 1'b1;
          wait_transfer();
        end
        8: begin
          write_registers({settings[55:29], 8'd1, settings[20:0]});
          ring_lock();
          ring_post(1'b1, NODE, REG_COMMIT, 8'h00);
          ring_post(1'b1, NODE, 3, settings[28:21]);
          ring_post(1'b1, NODE, REG_COMMIT, 8'h00);
          ring_settle();
          ring_unlock();
          wait_transfer();
        end
        9: begin
          refuse(5, 8'd31, "width 31");
          write_registers({settings[55:21], 11'd1281, settings[9:0]});
          ring_write(REG_COMMIT, 8'h00);
          ring_check(REG_STATUS, 8'h04, "width 1281");
          ring_write(REG_STATUS, 8'h04);
          write_registers({settings[55:10], 10'd15});
          ring_write(REG_COMMIT, 8'h00);
          ring_check(REG_STATUS, 8'h04, "height 15");
          ring_write(REG_STATUS, 8'h04);
          write_registers({settings[55:10], 10'd801});
          ring_write(REG_COMMIT, 8'h00);
          ring_check(REG_STATUS, 8'h04, "height 801");
          ring_write(REG_STATUS, 8'h04);
          ring_check(REG_STATUS, 8'h00, "after the clears");
          ring_check(REG_COMMIT, 8'h00, "after refused commits");
        end
        12: begin
          configure(settings);
          @(negedge clk_core);
          rst_core_n <= 1'b0;
          write_registers({settings[55:29], 8'd1, settings[20:0]});
          ring_write(REG_COMMIT, 8'h00);
          repeat (8) @(negedge clk_ring);
          ring_check(REG_COMMIT, 8'h01, "commit behind the open transfer");
          @(negedge clk_core);
          core_resets++;
          rst_core_n <= 1'b1;
          // the core loads the frozen copy within two ring cycles, and the ring reset then
          // drops the newer commit before its own transfer can start
          ring_reset_pulse();
          repeat (8) @(negedge clk_ring);
          ring_check(REG_COMMIT, 8'h00, "after the ring reset");
        end
        default: configure(settings);
      endcase

      // a handshake starts only at a falling core edge; after a reset it already stands there
      if (k != 1 && k != 3) begin
        @(negedge clk_core);
      end
      send_frame(k);
      wait_record(k);
    end
  endtask

  // main
  initial begin
    for (int k = 0; k < MAX_RECORDS; k++) begin
      words_received[k] = 0;
      record_done[k] = 1'b0;
    end
    ring_model_reset();
    void'($value$plusargs("test=%s", test_name));
    random_gaps = test_name == "backpressure";
    random_sink = test_name == "backpressure";
    check_status = test_name == "errors";
    measure = test_name == "workload" || test_name == "big_frames";
    load_script();
    for (int k = 0; k < record_count; k++) begin
      for (int w = 0; w < expected_count(k); w++) begin
        expected_word.push_back(script[record_expected[k] + w][47:0]);
        expected_record.push_back(k);
      end
    end

    // both pins stand low from time 0 for at least four cycles of each clock
    repeat (6) @(negedge clk_ring);
    @(negedge clk_core);
    rst_ring_n <= 1'b1;
    rst_core_n <= 1'b1;
    repeat (4) @(negedge clk_core);

    case (test_name)
      "ring_reset": begin
        fork
          tracked_thread();
          run_frames();
          ring_scenario();
        join
      end
      "config": begin
        fork
          tracked_thread();
          config_scenario();
        join
      end
      "workload", "big_frames", "core_reset", "backpressure", "errors", "heap_edges", "contrast", "tracked": begin
        fork
          tracked_thread();
          run_frames();
        join
      end
      default: fail("unknown test");
    endcase
    finish_frames();

    if (measure) begin
      real percent;
      int cycles;
      cycles = last_word_cycle - first_pixel_cycle + 1;
      percent = 100.0 * real'(pixel_transfers) / real'(cycles);
      $display("FIGURE cycles %0d", cycles);
      if (test_name == "workload") begin
        $display("FIGURE pixel_cycles_pct %0.3f", percent);
      end else begin
        $display("pixel cycles %0.3f %% of %0d", percent, cycles);
      end
      if (percent < 95.0) begin
        fail($sformatf("pixel cycles %0.3f %% are below 95 %%", percent));
      end
    end
    $display("%0d records, %0d core resets, %0d core cycles", record_count, core_resets, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    fail("watchdog: the run did not finish in 20 ms");
  end

endmodule
