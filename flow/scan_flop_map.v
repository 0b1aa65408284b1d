// Every flop becomes a scan flop; its scan pins stay open until the chains are stitched
module \$_DFF_PN0_ (input C, input D, input R, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK(C),
    .D(D),
    .RESET_B(R),
    .SCD(),
    .SCE(),
    .Q(Q)
  );
endmodule
