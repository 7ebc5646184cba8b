module config_cdc_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_ring_n,
  input  logic        ring_request,
  input  logic [63:0] ring_transfer_set,
  input  logic [1:0]  ring_clear_request,
  input  logic        set_framing_error,
  input  logic        set_camera_mismatch,
  output logic        need,
  output logic        acknowledge,
  output logic [1:0]  clear_acknowledge,
  output logic        framing_error,
  output logic        camera_mismatch,
  output logic        config_loaded,
  output logic [63:0] config_copy
);

  localparam logic [63:0] CONFIG_RESET = {8'd0, 16'd256, 8'd8, 11'd256, 11'd1280, 10'd800};

  logic       request;
  logic [1:0] clear_request;
  logic       ring_reset;
  logic       request_live;
  logic [1:0] clear_live;
  logic       load;
  logic [1:0] clear_edge;

  synchronizer #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (clk),
    .async_in ({ring_request, ring_clear_request}),
    .sync_out ({request, clear_request})
  );

  // the ring's reset pin, sampled on this clock
  // The ring's own reset acts only at its third clk_ring edge, so for up to three clk_ring cycles after its pin falls
  // the ring can still hold a request or a clear that its reset is about to cut, or one left over from power-up. The
  // core takes no handshake from the ring while this sampler sees the pin low: it sees the pin low within three
  // clk_core cycles, and with the pin held for four clk_ring cycles the ring's reset has cleared both lines before the
  // sampler sees the pin high again.
  reset_sync u_ring_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_ring_n),
    .reset       (ring_reset)
  );

  assign request_live = request && !ring_reset;
  assign clear_live = clear_request & {2{!ring_reset}};

  // configuration transfer
  assign load = request_live && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      need <= 1'b1;
      acknowledge <= 1'b0;
      config_copy <= CONFIG_RESET;
    end else begin
      acknowledge <= request_live;
      if (load) begin
        need <= 1'b0;
        config_copy <= ring_transfer_set;
      end
    end
  end

  assign config_loaded = !need;

  // sticky status flags
  assign clear_edge = clear_live & ~clear_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_acknowledge <= 2'b00;
      framing_error <= 1'b0;
      camera_mismatch <= 1'b0;
    end else begin
      clear_acknowledge <= clear_live;
      framing_error <= set_framing_error || (framing_error && !clear_edge[0]);
      camera_mismatch <= set_camera_mismatch || (camera_mismatch && !clear_edge[1]);
    end
  end

endmodule
