// Low-Vt tie cells for the testbench's own runs; the kit has Verilog models of the regular-Vt ones only.
module TIEHIx1_ASAP7_75t_L (H);
    output H;

    assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (L);
    output L;

    assign L = 1'b0;
endmodule
