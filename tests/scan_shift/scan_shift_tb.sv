`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_CYCLES = 16384;

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              pix_ready;
  logic              trk_ready;
  logic              feat_valid;
  logic [47:0]       feat_data;
  logic              ring_in_ready;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;
  logic              ring_out_first;

  // one 10 ns shift clock on both clock pins
  always #5 clk = !clk;

  gftt dut (
    .clk_core       (clk),
    .clk_ring       (clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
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
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int in_port [CHAINS];
  int out_port [CHAINS];
  int length [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    string chain_file;
    int file;
    int cycles;
    int longest;
    int failures;

    // chain list as "scan_in_index scan_out_index flops"
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: FAIL: no +chains=FILE");
      $fatal(1);
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL: cannot read %s", chain_file);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", in_port[chain], out_port[chain], length[chain]) != 3) begin
        $display("scan_shift: FAIL: chain %0d missing from %s", chain, chain_file);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] + PATTERN_BITS > MAX_CYCLES) begin
        $display("scan_shift: FAIL: chain %0d has %0d flops", chain, length[chain]);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $fclose(file);
    cycles = longest + PATTERN_BITS;

    // shift
    // every hop is a QN output, so a chain of odd length returns the pattern inverted
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = lfsr[chain][0];
        scan_in[in_port[chain]] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          logic expected;
          logic observed;
          expected = history[chain][cycle - length[chain] + 1] ^ length[chain][0];
          observed = scan_out[out_port[chain]];
          compared[chain]++;
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d scan_out[%0d] is %b, expected %b, shift cycle %0d",
                       chain, out_port[chain], observed, expected, cycle);
            end
          end
        end
      end
    end

    // summary
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d scan_in[%0d] -> scan_out[%0d], %0d flops, %0d bits compared, %0d mismatches",
               chain, in_port[chain], out_port[chain], length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
