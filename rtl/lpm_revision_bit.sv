// Revision field bit wrapper: a tie-high and a tie-low cell side by side. The
// bit's net is joined to the tie that gives VALUE and the other tie drives an
// open net of its own. A metal revision turns the bit by swapping the two
// nets between the two tie pins, on M2 and below; the names stay.
module lpm_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  (* keep *)
  logic bit_net;
  (* keep *)
  logic open_net;

  if (VALUE) begin : g_tie
    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (bit_net)
    );
    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (open_net)
    );
  end else begin : g_tie
    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (open_net)
    );
    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (bit_net)
    );
  end

  assign value = bit_net;

endmodule
