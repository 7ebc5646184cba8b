module config_cdc_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic        commit,
  input  logic [63:0] committed_set,
  input  logic [1:0]  clear_start,
  output logic        pending,
  output logic        framing_error,
  output logic        camera_mismatch,
  output logic        request,
  output logic [63:0] transfer_set,
  output logic [1:0]  clear_request,
  input  logic        core_need,
  input  logic        core_acknowledge,
  input  logic [1:0]  core_clear_acknowledge,
  input  logic        core_framing_error,
  input  logic        core_camera_mismatch
);

  logic       need;
  logic       acknowledge;
  logic [1:0] clear_acknowledge;
  logic       take;
  logic [1:0] clear_pending;
  logic [1:0] clear_wanted;
  logic [1:0] clear_begin;

  synchronizer #(
    .WIDTH (6)
  ) u_core_sync (
    .clk      (clk),
    .async_in ({core_need, core_acknowledge, core_clear_acknowledge, core_framing_error, core_camera_mismatch}),
    .sync_out ({need, acknowledge, clear_acknowledge, framing_error, camera_mismatch})
  );

  // configuration transfer
  assign take = !request && !acknowledge && (pending || need);

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= commit || (pending && !take);
      if (take) begin
        request <= 1'b1;
      end else if (acknowledge) begin
        request <= 1'b0;
      end
    end
  end

  // the core samples this copy without synchronizers while its request is high, so it never changes then
  always_ff @(posedge clk) begin
    if (take) begin
      transfer_set <= committed_set;
    end
  end

  // status clears
  assign clear_wanted = clear_start | clear_pending;
  assign clear_begin = clear_wanted & ~clear_request & ~clear_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 2'b00;
      clear_pending <= 2'b00;
    end else begin
      clear_request <= clear_begin | (clear_request & ~clear_acknowledge);
      clear_pending <= clear_wanted & ~clear_begin;
    end
  end

endmodule
