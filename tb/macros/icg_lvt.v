// Low-Vt clock gate for the testbench's own runs, built on the kit's regular-Vt cell model.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx1_ASAP7_75t_R u_cell (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );
endmodule
