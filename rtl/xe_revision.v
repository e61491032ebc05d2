module xe_revision #(
    parameter [7:0] VALUE = 8'h01
) (
    output wire [7:0] revision
);

    // Each bit has a tie-high and a tie-low cell, and only one of them is
    // connected. A metal-only change can then set the bit either way.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            (* keep *)
            sg13g2_tiehi u_high (
                .L_HI (high)
            );

            (* keep *)
            sg13g2_tielo u_low (
                .L_LO (low)
            );

            assign revision[bit_index] = VALUE[bit_index] ? high : low;
        end
    endgenerate

endmodule
