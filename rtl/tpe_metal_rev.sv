// ----------------------------------------------------------------------------
// tpe_metal_rev.sv
// Metal-programmable revision field
// ----------------------------------------------------------------------------

module tpe_metal_rev #(
  parameter logic [3:0] REVISION = 4'd1
) (
  output logic [3:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side, so that a later
  // revision moves its net from one to the other in metal alone. Both cells
  // and the net are kept, because synthesis would drop the open cell and
  // fold the constant into the read multiplexer.
  for (genvar index = 0; index < 4; index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
