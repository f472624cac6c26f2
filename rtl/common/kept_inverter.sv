module kept_inverter (
  input  logic a,
  output logic y
);

  (* keep, dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_inv (
    .A (a),
    .Y (y)
  );

endmodule
