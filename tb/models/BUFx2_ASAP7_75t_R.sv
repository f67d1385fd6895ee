// Behavioural model of the kit's buffer, for simulations outside the sign-off.
module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
