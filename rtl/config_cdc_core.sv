module config_cdc_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_request,
  input  logic [55:0] ring_transfer_set,
  input  logic [1:0]  ring_clear_request,
  input  logic        set_framing_error,
  input  logic        set_camera_mismatch,
  output logic        need,
  output logic        acknowledge,
  output logic [1:0]  clear_acknowledge,
  output logic        framing_error,
  output logic        camera_mismatch,
  output logic        config_loaded,
  output logic [55:0] config_copy
);

  localparam logic [55:0] CONFIG_RESET = {16'd256, 8'd8, 11'd256, 11'd1280, 10'd800};

  logic       request;
  logic [1:0] clear_request;
  logic       load;
  logic [1:0] clear_edge;

  synchronizer #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (clk),
    .async_in ({ring_request, ring_clear_request}),
    .sync_out ({request, clear_request})
  );

  // configuration transfer
  assign load = request && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      need <= 1'b1;
      acknowledge <= 1'b0;
      config_copy <= CONFIG_RESET;
    end else begin
      acknowledge <= request;
      if (load) begin
        need <= 1'b0;
        config_copy <= ring_transfer_set;
      end
    end
  end

  assign config_loaded = !need;

  // sticky status flags
  assign clear_edge = clear_request & ~clear_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_acknowledge <= 2'b00;
      framing_error <= 1'b0;
      camera_mismatch <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request;
      framing_error <= set_framing_error || (framing_error && !clear_edge[0]);
      camera_mismatch <= set_camera_mismatch || (camera_mismatch && !clear_edge[1]);
    end
  end

endmodule
