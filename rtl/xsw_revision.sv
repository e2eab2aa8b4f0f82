// Metal revision field of ID (bits 3:0), one tie cell of the kit per bit. Each bit is the
// output of its own cell instance, so synthesis cannot fold the value into the read logic,
// and the layout places a tie cell of the other value beside each one: a metal-only release
// moves a bit's wire from one to the other and raises the field by one. Release 1.5 is metal
// revision 0, every bit from a low tie.
module xsw_revision (
  output logic [3:0] metal_revision
);

  TIELOx1_ASAP7_75t_L u_metal_0 (.L(metal_revision[0]));
  TIELOx1_ASAP7_75t_L u_metal_1 (.L(metal_revision[1]));
  TIELOx1_ASAP7_75t_L u_metal_2 (.L(metal_revision[2]));
  TIELOx1_ASAP7_75t_L u_metal_3 (.L(metal_revision[3]));

endmodule
