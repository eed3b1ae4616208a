// Clock root test mux

module rxbuf_clock_mux (
    input  functional_clock,
    input  scan_clock,
    input  select,
    output clock_out
);

    wire select_n;

    INVx2_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    // The kit has no MUX2 cell. The select is static in use, so the AND-OR form
    // cannot glitch.
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (scan_clock),
        .A2 (select),
        .B1 (functional_clock),
        .B2 (select_n),
        .Y  (clock_out)
    );

endmodule
