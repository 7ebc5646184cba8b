module pixel_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [7:0]  pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic [1:0]  pix_cam,
  input  logic        config_loaded,
  input  logic [63:0] config_copy,
  input  logic        backend_ready,
  output logic        px_valid,
  output logic [7:0]  px_data,
  output logic [10:0] px_x,
  output logic [9:0]  px_y,
  output logic        px_last,
  output logic        frame_start,
  output logic [10:0] frame_width,
  output logic [9:0]  frame_height,
  output logic [15:0] frame_threshold,
  output logic [7:0]  frame_distance,
  output logic [10:0] frame_budget,
  output logic [7:0]  frame_margin,
  output logic [1:0]  frame_camera,
  output logic [15:0] frame_number,
  output logic        set_framing_error
);

  logic        accept;
  logic        start;
  logic        take;
  logic        discard;
  logic        advance;
  logic        at_last;
  logic        early_end;
  logic        in_frame;
  logic        padding;
  logic        in_frame_next;
  logic        padding_next;
  logic [10:0] column;
  logic [9:0]  row;
  logic        at_eol;
  logic        last_row;
  logic [10:0] width_minus_2;
  logic [9:0]  height_minus_2;

  logic        in_valid;
  logic        in_first;
  logic        in_discard;
  logic        in_pad;
  logic        in_at_eol;
  logic        in_at_last;
  logic [10:0] in_x;
  logic [9:0]  in_y;
  logic [7:0]  in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_eof;
  logic [1:0]  in_cam;
  logic        in_pixel;
  logic        in_checked;
  logic        tag_error;
  logic [15:0] camera_count [4];

  // frame sequencing at the pin
  assign accept = pix_valid && pix_ready;
  assign start = accept && !in_frame && pix_sof;
  assign take = accept && in_frame;
  assign discard = accept && !in_frame && !pix_sof;
  assign advance = start || take || padding;
  assign at_last = at_eol && last_row;
  assign early_end = (start || take) && pix_eof && !at_last;

  always_comb begin
    in_frame_next = in_frame;
    padding_next = padding;
    if (start || take) begin
      in_frame_next = !pix_eof && !at_last;
    end
    if (early_end) begin
      padding_next = 1'b1;
    end else if (padding && at_last) begin
      padding_next = 1'b0;
    end
  end

  // between frames the back end holds backend_ready low until its walk and grid clear are over
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      padding <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      padding <= padding_next;
      pix_ready <= in_frame_next || (!padding_next && config_loaded && backend_ready);
    end
  end

  // position of the next pixel
  // for the first two pixels of a frame the compares still see the previous size, which is
  // harmless because every legal size has width - 2 >= 30
  always_ff @(posedge clk) begin
    if (reset) begin
      column <= 11'd0;
      row <= 10'd0;
      at_eol <= 1'b0;
      last_row <= 1'b0;
    end else if (advance) begin
      if (at_eol) begin
        column <= 11'd0;
        row <= at_last ? 10'd0 : row + 10'd1;
        at_eol <= 1'b0;
        last_row <= !at_last && row == height_minus_2;
      end else begin
        column <= column + 11'd1;
        at_eol <= column == width_minus_2;
      end
    end
  end

  // pixel register
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_discard <= 1'b0;
    end else begin
      in_valid <= advance || discard;
      in_first <= start;
      in_discard <= discard;
    end
  end

  always_ff @(posedge clk) begin
    in_pad <= padding;
    in_at_eol <= at_eol;
    in_at_last <= at_last;
    in_x <= column;
    in_y <= row;
    in_data <= pix_data;
    in_sof <= pix_sof;
    in_eol <= pix_eol;
    in_eof <= pix_eof;
    in_cam <= pix_cam;
  end

  // pixel stream
  assign in_pixel = in_valid && !in_discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      px_valid <= 1'b0;
      px_last <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      px_valid <= in_pixel;
      px_last <= in_pixel && in_at_last;
      frame_start <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    px_data <= in_pad ? 8'd0 : in_data;
    px_x <= in_x;
    px_y <= in_y;
  end

  // applied configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_threshold <= 16'd0;
      frame_distance <= 8'd0;
      frame_budget <= 11'd0;
      frame_margin <= 8'd0;
      frame_width <= 11'd0;
      frame_height <= 10'd0;
      frame_camera <= 2'd0;
      frame_number <= 16'd0;
      width_minus_2 <= 11'h7ff;
      height_minus_2 <= 10'h3ff;
    end else if (in_first) begin
      {frame_margin, frame_threshold, frame_distance, frame_budget, frame_width, frame_height} <= config_copy;
      frame_camera <= in_cam;
      frame_number <= camera_count[in_cam];
      width_minus_2 <= config_copy[20:10] - 11'd2;
      height_minus_2 <= config_copy[9:0] - 10'd2;
    end
  end

  // frame counts
  always_ff @(posedge clk) begin
    for (int camera = 0; camera < 4; camera++) begin
      if (reset) begin
        camera_count[camera] <= 16'd0;
      end else if (in_first && in_cam == 2'(camera)) begin
        camera_count[camera] <= camera_count[camera] + 16'd1;
      end
    end
  end

  // tag checks
  assign in_checked = in_pixel && !in_pad;
  assign tag_error = in_sof != in_first
                  || in_eol != in_at_eol
                  || in_eof != in_at_last
                  || (!in_first && in_cam != frame_camera);

  always_ff @(posedge clk) begin
    if (reset) begin
      set_framing_error <= 1'b0;
    end else begin
      set_framing_error <= in_discard || (in_checked && tag_error);
    end
  end

endmodule
