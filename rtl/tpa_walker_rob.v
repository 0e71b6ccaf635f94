module tpa_walker_rob (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   ret_valid,
    input  wire [5:0]   ret_tag,
    input  wire [255:0] ret_data,

    input  wire         reserve,
    output wire [2:0]   alloc_tag,
    output wire         room,

    input  wire [1:0]   consume,
    output wire [2:0]   head,
    output wire         head_valid,
    output wire         next_valid,

    input  wire [3:0]   read_even,
    input  wire [3:0]   read_odd,
    output reg  [127:0] even_data,
    output reg  [127:0] odd_data
);

    reg [127:0] rows [0:7];
    reg [7:0]   filled;
    reg [3:0]   alloc_pointer;
    reg [3:0]   head_pointer;
    reg [3:0]   fill;

    wire [2:0] lane0_tag = ret_tag[2:0];
    wire [2:0] lane1_tag = ret_tag[5:3];
    wire [2:0] head_after = head_pointer[2:0] + 3'd1;

    assign alloc_tag = alloc_pointer[2:0];
    assign room = ~fill[3];
    assign head = head_pointer[2:0];
    assign head_valid = filled[head_pointer[2:0]];
    assign next_valid = filled[head_after];

    // one row of each parity, one-hot selected
    integer slot;
    always @(*) begin
        even_data = 128'd0;
        odd_data = 128'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            even_data = even_data | {128{read_even[slot]}} & rows[2 * slot];
            odd_data = odd_data | {128{read_odd[slot]}} & rows[2 * slot + 1];
        end
    end

    // row writes from the return lanes
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_row
            wire hit0 = ret_valid[0] & lane0_tag == index;
            wire hit1 = ret_valid[1] & lane1_tag == index;
            wire taken = (consume != 2'd0 && head_pointer[2:0] == index) || (consume == 2'd2 && head_after == index);

            always @(posedge clk) begin
                if (hit1) begin
                    rows[index] <= ret_data[255:128];
                end else if (hit0) begin
                    rows[index] <= ret_data[127:0];
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    filled[index] <= 1'b0;
                end else if (hit0 || hit1) begin
                    filled[index] <= 1'b1;
                end else if (taken) begin
                    filled[index] <= 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_pointer <= 4'd0;
            head_pointer <= 4'd0;
            fill <= 4'd0;
        end else begin
            alloc_pointer <= alloc_pointer + {3'd0, reserve};
            head_pointer <= head_pointer + {2'd0, consume};
            fill <= fill + {3'd0, reserve} - {2'd0, consume};
        end
    end

    // checks
    wire [2:0] lane0_offset = lane0_tag - head_pointer[2:0];
    wire [2:0] lane1_offset = lane1_tag - head_pointer[2:0];

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(reserve && !room)) else $error("reorder buffer overflow: reservation with all rows taken");
            assert (!(ret_valid[0] && filled[lane0_tag])) else $error("reorder buffer overflow: lane 0 return to a filled row");
            assert (!(ret_valid[1] && filled[lane1_tag])) else $error("reorder buffer overflow: lane 1 return to a filled row");
            assert (!(ret_valid[0] && {1'b0, lane0_offset} >= fill)) else $error("lane 0 return to a row not reserved");
            assert (!(ret_valid[1] && {1'b0, lane1_offset} >= fill)) else $error("lane 1 return to a row not reserved");
            assert (!(ret_valid == 2'b11 && lane0_tag == lane1_tag)) else $error("both return lanes on one row");
        end
    end

endmodule
