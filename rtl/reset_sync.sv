module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic stage_1;
  logic stage_2;

  // the pin is held low for at least four cycles, so a plain two-stage sampler suffices
  always_ff @(posedge clk) begin
    stage_1 <= reset_n_pin;
    stage_2 <= stage_1;
  end

  assign reset = !stage_2;

endmodule
