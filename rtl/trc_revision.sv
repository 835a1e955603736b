// Metal revision from kept tie cell pairs, one pair per bit.
module trc_revision #(
  parameter logic [3:0] Value = 4'h1
) (
  output logic [3:0] revision
);

  // Both cells are kept, because the unwired one has no load and synthesis would remove it. A new revision then
  // moves one wire in metal from one tie output to the other.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (.L_HI (high));
    (* keep *) sg13g2_tielo u_low  (.L_LO (low));

    if (Value[bit_index]) begin : g_high
      assign revision[bit_index] = high;
    end else begin : g_low
      assign revision[bit_index] = low;
    end
  end

endmodule
