module line_buffer_reset_env #(
  parameter int WINDOW = 3
) (
  input  logic                clk,
  input  logic                reset_request,
  input  logic                px_valid,
  input  logic [7:0]          px_data,
  input  logic [10:0]         px_x,
  input  logic [9:0]          px_y,
  input  logic                px_last,
  input  logic [10:0]         frame_width,
  output logic                grad_valid,
  output logic [10:0]         grad_x,
  output logic [9:0]          grad_y,
  output logic                grad_last,
  output logic [WINDOW*9-1:0] grad_ix,
  output logic [WINDOW*9-1:0] grad_iy
);

  logic reset_request_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_request_q <= reset_request;
  end

  // every high run of reset lasts two cycles or more, as a pin held low for four cycles gives through
  // the two-stage sampler; SHORT_RESET also allows runs of one cycle, below the pin's minimum
`ifdef SHORT_RESET
  assign reset = reset_request;
`else
  assign reset = reset_request | reset_request_q;
`endif

  line_buffer #(
    .WINDOW (WINDOW)
  ) u_line_buffer (.*);

endmodule
