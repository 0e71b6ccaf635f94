module tpa_walker_skid (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire [207:0] in_data,
    output wire [1:0]   fill,

    output wire         out_valid,
    input  wire         out_ready,
    output reg  [207:0] out_data
);

    reg [207:0] spare0;
    reg [207:0] spare1;
    reg [1:0]   held;
    reg         valid;

    // the synchronized reset asserts with the pin, so the port drops at once, not at the next edge
    assign out_valid = valid & rst_n;

    wire take = ~valid | out_ready;
    wire none_held = held == 2'd0;
    wire two_held = held == 2'd2;
    wire kept = in_valid & (~take | ~none_held);

    assign fill = {1'b0, valid} + held;

    // spare0 is the older entry
    // spare1 is written on every arriving triangle and spare0 whenever it is
    // free, because out_ready arrives late and should only steer the output
    // register and the shift from spare1 into spare0
    always @(posedge clk) begin
        if (take) begin
            out_data <= none_held ? in_data : spare0;
        end
        if (take && two_held) begin
            spare0 <= spare1;
        end else if (none_held || (take && !two_held)) begin
            spare0 <= in_data;
        end
        if (in_valid) begin
            spare1 <= in_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            held <= 2'd0;
        end else begin
            if (take) begin
                valid <= ~none_held | in_valid;
            end
            held <= held - {1'b0, take & ~none_held} + {1'b0, kept};
        end
    end

endmodule
