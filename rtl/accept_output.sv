module accept_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        frame_start,
  input  logic [15:0] frame_number,
  input  logic [1:0]  frame_camera,

  input  logic        offer,
  input  logic        push,
  input  logic [7:0]  push_code,
  input  logic [9:0]  push_y,
  input  logic [10:0] push_x,
  input  logic        close,
  output logic        space,
  output logic        complete,
  output logic        active,

  output logic        feat_valid,
  input  logic        feat_ready,
  output logic [47:0] feat_data
);

  logic        held_valid;
  logic [28:0] slot [2];
  logic        held_slot;
  logic        closing;
  logic        pending_last;
  logic        pin_free;
  logic        load_held;
  logic        load_last;

  // one feature is held back until it is known whether it is the last
  assign pin_free = !feat_valid || feat_ready;
  assign load_held = push && held_valid;
  assign load_last = closing && pin_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      feat_valid <= 1'b0;
      held_valid <= 1'b0;
      held_slot <= 1'b0;
      closing <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      if (load_held || load_last) begin
        feat_valid <= 1'b1;
      end else if (feat_ready) begin
        feat_valid <= 1'b0;
      end

      if (push) begin
        held_slot <= !held_slot;
      end
      if (push) begin
        held_valid <= 1'b1;
      end else if (load_last) begin
        held_valid <= 1'b0;
      end

      if (close) begin
        closing <= 1'b1;
      end else if (load_last) begin
        closing <= 1'b0;
      end

      if (frame_start) begin
        pending_last <= 1'b1;
      end else if (feat_valid && feat_ready && feat_data[31]) begin
        pending_last <= 1'b0;
      end
    end
  end

  // each offered candidate goes to the free slot and an accept only flips the pointer, which keeps the decision fanout small
  always_ff @(posedge clk) begin
    if (offer) begin
      slot[!held_slot] <= {push_code, push_y, push_x};
    end
    if (load_last) begin
      feat_data <= {frame_number, 1'b1, frame_camera, held_valid ? slot[held_slot] : 29'd0};
    end else if (!feat_valid) begin
      feat_data <= {frame_number, 1'b0, frame_camera, slot[held_slot]};
    end
  end

  assign space = !held_valid || !feat_valid;
  assign complete = !pending_last;
  assign active = feat_valid || closing;

endmodule
