module tpa_bank_grant (
    input  wire [1:0]  turn,
    input  wire [3:0]  candidate,
    input  wire [27:0] candidate_row,
    output wire [3:0]  grant,
    output wire        grant_valid,
    output reg  [6:0]  grant_row
);

    // walkers ahead of each walker in the order turn + 1, turn + 2, turn + 3, turn
    reg [3:0] ahead [0:3];
    reg [1:0] distance;
    integer   walker;
    integer   other;

    always @* begin
        for (walker = 0; walker < 4; walker = walker + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                distance = other[1:0] - turn - 2'd1;
                ahead[walker][other] = distance < walker[1:0] - turn - 2'd1;
            end
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_grant
            assign grant[lane] = candidate[lane] && !(|(candidate & ahead[lane]));
        end
    endgenerate

    assign grant_valid = |candidate;

    integer row_lane;
    always @* begin
        grant_row = 7'd0;
        for (row_lane = 0; row_lane < 4; row_lane = row_lane + 1) begin
            grant_row = grant_row | ({7{grant[row_lane]}} & candidate_row[7*row_lane +: 7]);
        end
    end

endmodule
