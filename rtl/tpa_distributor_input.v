module tpa_distributor_input (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         tess_valid,
    output wire         tess_ready,
    input  wire [167:0] tess_data,

    output reg          beat_valid,
    output reg  [167:0] beat_data,
    input  wire         beat_take
);

    reg         ready;
    reg         skid_valid;
    reg [167:0] skid_data;

    // the synchronized reset asserts with the pin, so the port drops at once, not at the next edge
    assign tess_ready = ready & rst_n;

    wire accept = tess_valid & tess_ready;
    wire head_free = ~beat_valid | beat_take;

    // ready falls one cycle after the head stalls, and the skid register holds the beat taken in that cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            beat_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready <= head_free;
            if (head_free) begin
                beat_valid <= skid_valid | accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (head_free) begin
            beat_data <= skid_valid ? skid_data : tess_data;
        end
        if (accept && !head_free) begin
            skid_data <= tess_data;
        end
    end

endmodule
