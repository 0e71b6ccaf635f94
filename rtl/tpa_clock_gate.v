module tpa_clock_gate (
    input  wire clk,
    input  wire enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gated_clk)
    );

endmodule
