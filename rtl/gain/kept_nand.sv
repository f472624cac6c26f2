module kept_nand (
  input  logic a,
  input  logic b,
  output logic y
);

  (* keep, dont_touch = "true" *)
  NAND2x1_ASAP7_75t_R u_nand (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
