module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
