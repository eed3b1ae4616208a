// Regional clock gate

module rxbuf_clock_gate (
    input  clock,
    input  enable,
    input  test_enable,
    output gated_clock
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule
