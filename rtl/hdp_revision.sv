// Revision field from tie cells, one pair a bit, so that a metal-only change can set any bit.
module hdp_revision #(
    parameter int          WIDTH = 4,
    parameter logic [3:0]  VALUE = 4'd0
) (
    output logic [WIDTH-1:0] revision
);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        logic high;
        logic low;

        // Both cells stay in every revision: the bit's reader is moved from one to the other in metal
        (* dont_touch *) TIEHIx1_ASAP7_75t_L u_high (
            .H (high)
        );

        (* dont_touch *) TIELOx1_ASAP7_75t_L u_low (
            .L (low)
        );

        assign revision[index] = VALUE[index] ? high : low;
    end

endmodule
