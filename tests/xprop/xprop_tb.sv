`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int MINIMUM_RESET_CYCLES = 4;
  localparam int CORE_RUN_CYCLES = 3000;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        pix_ready;
  logic        trk_ready;
  logic        feat_valid;
  logic [47:0] feat_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic [7:0]  scan_out;

  always #0.588 clk_core = !clk_core;
  always #2.5 clk_ring = !clk_ring;

  // idle inputs, sinks always ready
  gftt dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .pix_valid      (1'b0),
    .pix_ready      (pix_ready),
    .pix_data       (8'd0),
    .pix_sof        (1'b0),
    .pix_eol        (1'b0),
    .pix_eof        (1'b0),
    .pix_cam        (2'd0),
    .trk_valid      (1'b0),
    .trk_ready      (trk_ready),
    .trk_data       (32'd0),
    .trk_last       (1'b0),
    .trk_cam        (2'd0),
    .feat_valid     (feat_valid),
    .feat_ready     (1'b1),
    .feat_data      (feat_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (8'd0),
    .ring_in_first  (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  logic [13:0] control;
  assign control = {pix_ready, trk_ready, feat_valid, ring_in_ready, ring_out_valid, ring_out_first, scan_out};

  string names [14] = '{"pix_ready", "trk_ready", "feat_valid", "ring_in_ready", "ring_out_valid", "ring_out_first",
                        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                        "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  // outputs of each domain, scan_out in both
  localparam logic [13:0] CORE_OUTPUTS = 14'b11100011111111;
  localparam logic [13:0] RING_OUTPUTS = 14'b00011111111111;

  logic checking_core = 1'b0;
  logic checking_ring = 1'b0;
  int unknown_values = 0;
  int samples = 0;
  int pix_ready_cycles = 0;

  // sampled mid-cycle in each domain once its pin has been released
  task automatic sample(string domain, logic [13:0] outputs);
    samples++;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (outputs[13 - bit_index] && control[13 - bit_index] !== 1'b0 && control[13 - bit_index] !== 1'b1) begin
        unknown_values++;
        if (unknown_values <= 20) begin
          $display("xprop: %s is %b at %t (%s clock)", names[bit_index], control[13 - bit_index], $realtime, domain);
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking_core) begin
      sample("core", CORE_OUTPUTS);
      if (pix_ready === 1'b1) begin
        pix_ready_cycles++;
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking_ring) begin
      sample("ring", RING_OUTPUTS);
    end
  end

  task automatic release_core();
    rst_core_n = 1'b1;
    checking_core = 1'b1;
    $display("xprop: rst_core_n released at %t", $realtime);
  endtask

  task automatic release_ring();
    rst_ring_n = 1'b1;
    checking_ring = 1'b1;
    $display("xprop: rst_ring_n released at %t", $realtime);
  endtask

  // both pins are low from power-up
  // together: both released at once after eight cycles of each clock
  // minimum: each released after four edges of its own clock, so the core leaves reset before the ring's reset has acted
  // Icarus compares string variables wrongly in a case, so the name is held in a vector
  logic [8 * 16 - 1:0] startup = "together";

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("startup=%s", startup));
    case (startup)
      "together": begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.1;
        release_core();
        release_ring();
      end
      "minimum": begin
        fork
          begin
            repeat (MINIMUM_RESET_CYCLES) @(posedge clk_core);
            #0.1;
            release_core();
          end
          begin
            repeat (MINIMUM_RESET_CYCLES) @(posedge clk_ring);
            #0.1;
            release_ring();
          end
        join
      end
      default: begin
        $display("xprop: FAIL: unknown start-up %0s", startup);
        $fatal(1);
      end
    endcase

    // a loaded copy lets pix_ready rise about 260 core cycles after the core's reset
    repeat (CORE_RUN_CYCLES) @(posedge clk_core);
    $display("xprop: start-up %0s, %0d samples, %0d unknown control output values, pix_ready high in %0d core cycles",
             startup, samples, unknown_values, pix_ready_cycles);
    if (unknown_values != 0) begin
      $display("xprop: FAIL: unknown control outputs after the %0s start-up", startup);
      $fatal(1);
    end
    if (pix_ready !== 1'b1 || ring_in_ready !== 1'b1) begin
      $display("xprop: FAIL: pix_ready is %b and ring_in_ready %b at the end of the %0s start-up",
               pix_ready, ring_in_ready, startup);
      $fatal(1);
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
