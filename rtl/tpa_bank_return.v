module tpa_bank_return (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   turn,

    input  wire [3:0]   return_valid,
    input  wire [3:0]   return_bypass,
    input  wire [11:0]  return_tag,
    input  wire [511:0] return_data,
    input  wire [127:0] read_data,

    output reg          rt_valid,
    output reg  [1:0]   rt_walker,
    output reg  [2:0]   rt_tag,
    output reg  [127:0] rt_data
);

    wire         selected_bypass = return_bypass[turn];
    wire [127:0] selected_data = return_data[128*turn +: 128];

    always @(posedge clk) begin
        if (!rst_n) begin
            rt_valid <= 1'b0;
        end else begin
            rt_valid <= return_valid[turn];
        end
    end

    // the sram output enters at the last mux to keep its path short
    always @(posedge clk) begin
        rt_walker <= turn;
        rt_tag <= return_tag[3*turn +: 3];
        rt_data <= selected_bypass ? read_data : selected_data;
    end

endmodule
