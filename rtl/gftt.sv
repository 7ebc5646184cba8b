module gftt #(
  parameter int WINDOW = 3
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [7:0]  pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic [1:0]  pix_cam,
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [31:0] trk_data,
  input  logic        trk_last,
  input  logic [1:0]  trk_cam,
  output logic        feat_valid,
  input  logic        feat_ready,
  output logic [47:0] feat_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_first,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_first,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan_in reaches the flops only when the chains are stitched after placement
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int SUM_WIDTH = $clog2(WINDOW * WINDOW * 65025 + 1);

  logic        reset_core;
  logic        reset_ring;

  logic        config_loaded;
  logic [63:0] config_copy;
  logic        backend_ready;
  logic        set_framing_error;
  logic        set_camera_mismatch;

  logic        px_valid;
  logic [7:0]  px_data;
  logic [10:0] px_x;
  logic [9:0]  px_y;
  logic        px_last;
  logic        frame_start;
  logic [10:0] frame_width;
  logic [9:0]  frame_height;
  logic [15:0] frame_threshold;
  logic [7:0]  frame_distance;
  logic [10:0] frame_budget;
  logic [7:0]  frame_margin;
  logic [1:0]  frame_camera;
  logic [15:0] frame_number;

  logic                    grad_valid;
  logic [10:0]             grad_x;
  logic [9:0]              grad_y;
  logic                    grad_last;
  logic [WINDOW*9-1:0]     grad_ix;
  logic [WINDOW*9-1:0]     grad_iy;

  logic                    tensor_valid;
  logic [10:0]             tensor_x;
  logic [9:0]              tensor_y;
  logic                    tensor_last;
  logic [SUM_WIDTH-1:0]    tensor_a;
  logic [SUM_WIDTH:0]      tensor_b;
  logic [SUM_WIDTH-1:0]    tensor_c;

  logic        score_valid;
  logic [10:0] score_x;
  logic [9:0]  score_y;
  logic        score_last;
  logic [15:0] score;

  logic        sup_valid;
  logic [10:0] sup_x;
  logic [9:0]  sup_y;
  logic        sup_candidate;
  logic [15:0] sup_score;
  logic [7:0]  sup_code;
  logic        sup_last;

  logic        cand_valid;
  logic        cand_ready;
  logic [10:0] cand_x;
  logic [9:0]  cand_y;
  logic [7:0]  cand_code;
  logic        flush_done;

  logic        reg_write;
  logic [3:0]  reg_number;
  logic [7:0]  reg_write_data;
  logic [7:0]  reg_read_data;
  logic        commit;
  logic [63:0] committed_set;
  logic [1:0]  clear_start;
  logic        pending;
  logic        framing_error;
  logic        camera_mismatch;

  // resets
  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n_pin (rst_core_n),
    .reset       (reset_core)
  );

  reset_sync u_ring_reset (
    .clk         (clk_ring),
    .reset_n_pin (rst_ring_n),
    .reset       (reset_ring)
  );

  // pixel path
  pixel_input u_pixel_input (
    .clk               (clk_core),
    .reset             (reset_core),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_sof           (pix_sof),
    .pix_eol           (pix_eol),
    .pix_eof           (pix_eof),
    .pix_cam           (pix_cam),
    .config_loaded     (config_loaded),
    .config_copy       (config_copy),
    .backend_ready     (backend_ready),
    .px_valid          (px_valid),
    .px_data           (px_data),
    .px_x              (px_x),
    .px_y              (px_y),
    .px_last           (px_last),
    .frame_start       (frame_start),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .frame_threshold   (frame_threshold),
    .frame_distance    (frame_distance),
    .frame_budget      (frame_budget),
    .frame_margin      (frame_margin),
    .frame_camera      (frame_camera),
    .frame_number      (frame_number),
    .set_framing_error (set_framing_error)
  );

  line_buffer #(
    .WINDOW (WINDOW)
  ) u_line_buffer (
    .clk         (clk_core),
    .reset       (reset_core),
    .frame_width (frame_width),
    .px_valid    (px_valid),
    .px_data     (px_data),
    .px_x        (px_x),
    .px_y        (px_y),
    .px_last     (px_last),
    .grad_valid  (grad_valid),
    .grad_x      (grad_x),
    .grad_y      (grad_y),
    .grad_last   (grad_last),
    .grad_ix     (grad_ix),
    .grad_iy     (grad_iy)
  );

  tensor_unit #(
    .WINDOW (WINDOW)
  ) u_tensor (
    .clk          (clk_core),
    .reset        (reset_core),
    .scan_en      (scan_en),
    .grad_valid   (grad_valid),
    .grad_x       (grad_x),
    .grad_y       (grad_y),
    .grad_last    (grad_last),
    .grad_ix      (grad_ix),
    .grad_iy      (grad_iy),
    .tensor_valid (tensor_valid),
    .tensor_x     (tensor_x),
    .tensor_y     (tensor_y),
    .tensor_last  (tensor_last),
    .a            (tensor_a),
    .b            (tensor_b),
    .c            (tensor_c)
  );

  score_unit #(
    .WINDOW (WINDOW)
  ) u_score (
    .clk          (clk_core),
    .reset        (reset_core),
    .scan_en      (scan_en),
    .tensor_valid (tensor_valid),
    .tensor_x     (tensor_x),
    .tensor_y     (tensor_y),
    .tensor_last  (tensor_last),
    .a            (tensor_a),
    .b            (tensor_b),
    .c            (tensor_c),
    .score_valid  (score_valid),
    .score_x      (score_x),
    .score_y      (score_y),
    .score_last   (score_last),
    .score        (score)
  );

  suppress_unit #(
    .WINDOW (WINDOW)
  ) u_suppress (
    .clk             (clk_core),
    .reset           (reset_core),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .frame_margin    (frame_margin),
    .frame_threshold (frame_threshold),
    .score_valid     (score_valid),
    .score_x         (score_x),
    .score_y         (score_y),
    .score_last      (score_last),
    .score           (score),
    .sup_valid       (sup_valid),
    .sup_x           (sup_x),
    .sup_y           (sup_y),
    .sup_candidate   (sup_candidate),
    .sup_score       (sup_score),
    .sup_code        (sup_code),
    .sup_last        (sup_last)
  );

  cell_heap #(
    .WINDOW (WINDOW)
  ) u_heap (
    .clk           (clk_core),
    .reset         (reset_core),
    .frame_width   (frame_width),
    .sup_valid     (sup_valid),
    .sup_x         (sup_x),
    .sup_y         (sup_y),
    .sup_candidate (sup_candidate),
    .sup_score     (sup_score),
    .sup_code      (sup_code),
    .sup_last      (sup_last),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_x        (cand_x),
    .cand_y        (cand_y),
    .cand_code     (cand_code),
    .flush_done    (flush_done)
  );

  accept_unit u_accept (
    .clk                 (clk_core),
    .reset               (reset_core),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .frame_camera        (frame_camera),
    .frame_number        (frame_number),
    .frame_distance      (frame_distance),
    .frame_budget        (frame_budget),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .backend_ready       (backend_ready),
    .cand_valid          (cand_valid),
    .cand_ready          (cand_ready),
    .cand_x              (cand_x),
    .cand_y              (cand_y),
    .cand_code           (cand_code),
    .flush_done          (flush_done),
    .trk_valid           (trk_valid),
    .trk_ready           (trk_ready),
    .trk_data            (trk_data),
    .trk_last            (trk_last),
    .trk_cam             (trk_cam),
    .feat_valid          (feat_valid),
    .feat_ready          (feat_ready),
    .feat_data           (feat_data),
    .set_camera_mismatch (set_camera_mismatch)
  );

  // configuration ring
  ring_node #(
    .NODE (3'd1)
  ) u_ring_node (
    .clk            (clk_ring),
    .reset          (reset_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .reg_write      (reg_write),
    .reg_number     (reg_number),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  config_regs u_config_regs (
    .clk             (clk_ring),
    .reset           (reset_ring),
    .reg_write       (reg_write),
    .reg_number      (reg_number),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .pending         (pending),
    .framing_error   (framing_error),
    .camera_mismatch (camera_mismatch),
    .commit          (commit),
    .committed_set   (committed_set),
    .clear_start     (clear_start)
  );

  config_cdc u_config_cdc (
    .clk_ring            (clk_ring),
    .reset_ring          (reset_ring),
    .clk_core            (clk_core),
    .reset_core          (reset_core),
    .rst_ring_n          (rst_ring_n),
    .commit              (commit),
    .committed_set       (committed_set),
    .clear_start         (clear_start),
    .pending             (pending),
    .framing_error       (framing_error),
    .camera_mismatch     (camera_mismatch),
    .set_framing_error   (set_framing_error),
    .set_camera_mismatch (set_camera_mismatch),
    .config_loaded       (config_loaded),
    .config_copy         (config_copy)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
