module \$_DFF_PN0_ (input D, input C, input R, output Q);

  wire scan_low;

  // Shift inputs are held low until the chains are stitched after placement
  sg13g2_tielo _TECHMAP_REPLACE_.scan_tie (.L_LO(scan_low));

  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (C),
    .D       (D),
    .RESET_B (R),
    .SCD     (scan_low),
    .SCE     (scan_low),
    .Q       (Q)
  );

endmodule

module \$_DFF_P_ (input D, input C, output Q);

  wire scan_low;
  wire reset_high;

  sg13g2_tielo _TECHMAP_REPLACE_.scan_tie (.L_LO(scan_low));
  sg13g2_tiehi _TECHMAP_REPLACE_.reset_tie (.L_HI(reset_high));

  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (C),
    .D       (D),
    .RESET_B (reset_high),
    .SCD     (scan_low),
    .SCE     (scan_low),
    .Q       (Q)
  );

endmodule
