module hanoi_revision (
  output logic [3:0] revision
);

  // Each bit is its own kit tie cell, so that a metal-only change can move a
  // bit to the spare tie cell of the other value placed beside it.
  sg13g2_tielo u_bit0 (
    .L_LO(revision[0])
  );

  sg13g2_tiehi u_bit1 (
    .L_HI(revision[1])
  );

  sg13g2_tiehi u_bit2 (
    .L_HI(revision[2])
  );

  sg13g2_tiehi u_bit3 (
    .L_HI(revision[3])
  );

endmodule
