module tpa_bank_grant (
    input  wire [1:0]  turn,

    input  wire [3:0]  eligible_any,
    input  wire [27:0] eligible_row,
    input  wire [3:0]  request_open,
    input  wire [3:0]  request_first,
    input  wire [27:0] request_row,
    input  wire [3:0]  request_live,

    output wire [3:0]  grant,
    output wire        grant_valid,
    output wire [6:0]  grant_row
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

    // granted walker
    wire [3:0] candidate = eligible_any | (request_open & request_live);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_grant
            assign grant[lane] = candidate[lane] && !(|(candidate & ahead[lane]));
        end
    endgenerate

    assign grant_valid = |candidate;

    // the live lookups arrive late, so the row is resolved for all sixteen
    // outcomes of the lookups ahead of time and the lookups select it last
    reg [6:0] outcome_row [0:15];
    reg [3:0] outcome_candidate;
    reg [3:0] outcome_grant;
    reg [6:0] lane_row;
    integer   outcome;
    integer   position;

    always @* begin
        for (outcome = 0; outcome < 16; outcome = outcome + 1) begin
            outcome_candidate = eligible_any | (request_open & outcome[3:0]);
            outcome_row[outcome] = 7'd0;
            for (position = 0; position < 4; position = position + 1) begin
                outcome_grant[position] = outcome_candidate[position] && !(|(outcome_candidate & ahead[position]));
                lane_row = (request_first[position] && outcome[position]) ? request_row[7*position +: 7] : eligible_row[7*position +: 7];
                outcome_row[outcome] = outcome_row[outcome] | ({7{outcome_grant[position]}} & lane_row);
            end
        end
    end

    assign grant_row = outcome_row[request_live];

endmodule
