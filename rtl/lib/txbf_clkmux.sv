// clock mux
// out is b while select is 1, else a. The mux is built from two kit cells
// under fixed instance names, so that the divided clocks can be created on
// u_mux/Y by name in the sign-off and hand-off constraints: as plain logic,
// synthesis gave the gate its own name in each netlist, and the hand-off
// constraints fitted only the netlist they came with. Resizing keeps the
// names, and the clock tree is built after u_mux.
module txbf_clkmux (
  input  logic a,
  input  logic b,
  input  logic select,
  output logic out
);

  logic select_n;

  INVx2_ASAP7_75t_L u_select (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (a),
    .A2 (select_n),
    .B1 (b),
    .B2 (select),
    .Y  (out)
  );

endmodule
