// Revision field: one tie cell for each bit, so that a metal-only change can set any bit to either value.
// Layout places the other tie cell beside each bit as a spare (doc/plan.rst, spare cells). The cells are
// under dont_touch, so synthesis keeps each one and folds no constant into the logic that reads it.

module revision #(
  parameter logic [7:0] VALUE = 8'h11
) (
  output logic [7:0] value
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (VALUE[b]) begin : g_one
      (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie (.H(value[b]));
    end else begin : g_zero
      (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie (.L(value[b]));
    end
  end

endmodule
