module tpa_bank_grant (
    input  wire [1:0]  turn,
    input  wire [3:0]  candidate,
    input  wire [27:0] candidate_row,
    output wire [3:0]  grant,
    output wire        grant_valid,
    output reg  [6:0]  grant_row
);

    // walker turn + 1 comes first
    wire [1:0] first = turn + 2'd1;
    reg  [3:0] rotated;
    reg  [3:0] rotated_grant;
    reg  [3:0] grant_order;
    reg  [1:0] source;
    reg  [1:0] target;
    integer    offset;
    integer    order;

    always @* begin
        for (offset = 0; offset < 4; offset = offset + 1) begin
            source = first + offset[1:0];
            rotated[offset] = candidate[source];
        end
    end

    always @* begin
        rotated_grant[0] = rotated[0];
        rotated_grant[1] = rotated[1] & ~rotated[0];
        rotated_grant[2] = rotated[2] & ~|rotated[1:0];
        rotated_grant[3] = rotated[3] & ~|rotated[2:0];
    end

    always @* begin
        for (order = 0; order < 4; order = order + 1) begin
            target = first + order[1:0];
            grant_order[target] = rotated_grant[order];
        end
    end

    assign grant = grant_order;
    assign grant_valid = |candidate;

    integer walker;
    always @* begin
        grant_row = 7'd0;
        for (walker = 0; walker < 4; walker = walker + 1) begin
            grant_row = grant_row | ({7{grant[walker]}} & candidate_row[7*walker +: 7]);
        end
    end

endmodule
