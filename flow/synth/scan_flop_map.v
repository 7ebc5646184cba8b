// every flop becomes the positive-edge scan flop, the only flop on the approved list;
// SE is hooked to scan_en after mapping (synth.tcl), SI stays low until the chains are stitched
module $_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire q_n;

  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .SE  (1'b0),
    .SI  (1'b0),
    .QN  (q_n)
  );

  // abc absorbs this inverter into the logic it feeds
  $_NOT_ q_inverter (
    .A (q_n),
    .Y (Q)
  );

endmodule
