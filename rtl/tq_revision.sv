// ==============================================================
// tq_revision.sv
// Metal-programmable revision field of the ID register
// ==============================================================
// Each bit is driven by a tie cell of its value, and a tie cell of the
// other value stands beside it with its output open. A metal-only
// change flips a bit by moving the bit's wire from one cell's output to
// the other's. Both cells and the bit's wire are kept through
// synthesis and layout, so that the read-back logic reads the wire and
// not a constant (Wigton-TQ interface specification, section 4.2).

module tq_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    (* keep *) wire value_net;
    (* keep *) wire other_net;

    if (VALUE[i]) begin : g_high
      (* keep *) sg13g2_tiehi u_value (.L_HI (value_net));
      (* keep *) sg13g2_tielo u_other (.L_LO (other_net));
    end else begin : g_low
      (* keep *) sg13g2_tielo u_value (.L_LO (value_net));
      (* keep *) sg13g2_tiehi u_other (.L_HI (other_net));
    end

    assign revision[i] = value_net;
  end

endmodule
