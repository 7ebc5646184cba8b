// bad input for flow/check_cells.py: NAND3xp33 is off the approved list, so the check must fail
module bad_cells (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire clk,
  input  wire scan_en,
  output wire y
);

  wire n1;

  NAND3xp33_ASAP7_75t_R u_nand3 (
    .A (a),
    .B (b),
    .C (c),
    .Y (n1)
  );

  SDFHx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (n1),
    .SE  (scan_en),
    .SI  (1'b0),
    .QN  (y)
  );

endmodule
