module tpa_crossbar (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [3:0]    walker_rq_valid,
    input  wire [11:0]   walker_rq_bank,
    input  wire [27:0]   walker_rq_row,
    input  wire [11:0]   walker_rq_tag,

    output wire [31:0]   bank_rq_valid,
    output wire [223:0]  bank_rq_row,
    output wire [95:0]   bank_rq_tag,
    output wire [15:0]   bank_rt_turn,

    input  wire [7:0]    bank_rt_valid,
    input  wire [15:0]   bank_rt_walker,
    input  wire [23:0]   bank_rt_tag,
    input  wire [1023:0] bank_rt_data,

    output wire [7:0]    walker_ret_valid,
    output wire [23:0]   walker_ret_bank,
    output wire [23:0]   walker_ret_tag,
    output wire [1023:0] walker_ret_data
);

    // turn counter
    reg [1:0] turn;

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else begin
            turn <= turn + 2'd1;
        end
    end

    // request fan-out
    genvar bank;
    genvar walker;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam [2:0] BANK_ID = bank;
            localparam integer TURN_AHEAD = (bank + 2) % 4;

            for (walker = 0; walker < 4; walker = walker + 1) begin : g_lane
                assign bank_rq_valid[4*bank + walker] = walker_rq_valid[walker] && walker_rq_bank[3*walker +: 3] == BANK_ID;
                assign bank_rq_row[28*bank + 7*walker +: 7] = walker_rq_row[7*walker +: 7];
                assign bank_rq_tag[12*bank + 3*walker +: 3] = walker_rq_tag[3*walker +: 3];
            end

            // the bank registers rt_turn and loads its return register a cycle later, so the turn is sent two cycles ahead
            assign bank_rt_turn[2*bank +: 2] = turn + TURN_AHEAD[1:0];
        end
    endgenerate

    // return lanes
    genvar lane;
    generate
        for (walker = 0; walker < 4; walker = walker + 1) begin : g_return
            localparam [1:0] WALKER_ID = walker;

            wire [1:0] source = WALKER_ID - turn;

            assign walker_ret_bank[6*walker +: 6] = {1'b1, source, 1'b0, source};

            for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
                // each lane keeps its own one-hot copy of the turn to keep the select fan-out small
                reg  [3:0]   select;
                wire [3:0]   valid = bank_rt_valid[4*lane +: 4];
                wire [11:0]  tag = bank_rt_tag[12*lane +: 12];
                wire [511:0] data = bank_rt_data[512*lane +: 512];

                always @(posedge clk) begin
                    if (!rst_n) begin
                        select <= 4'b0001 << WALKER_ID;
                    end else begin
                        select <= {select[0], select[3:1]};
                    end
                end

                assign walker_ret_valid[2*walker + lane] = |(select & valid);
                assign walker_ret_tag[6*walker + 3*lane +: 3] = ({3{select[0]}} & tag[2:0]) | ({3{select[1]}} & tag[5:3]) | ({3{select[2]}} & tag[8:6]) | ({3{select[3]}} & tag[11:9]);
                assign walker_ret_data[256*walker + 128*lane +: 128] = ({128{select[0]}} & data[127:0]) | ({128{select[1]}} & data[255:128]) | ({128{select[2]}} & data[383:256]) | ({128{select[3]}} & data[511:384]);
            end
        end
    endgenerate

    // return schedule checks
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_check
            localparam integer BANK_TURN = bank % 4;

            always @(posedge clk) begin
                if (rst_n && bank_rt_valid[bank]) begin
                    assert (bank_rt_walker[2*bank +: 2] == turn + BANK_TURN[1:0]) else $error("bank %0d returned to walker %0d out of turn", bank, bank_rt_walker[2*bank +: 2]);
                end
            end
        end

        for (walker = 0; walker < 4; walker = walker + 1) begin : g_walker_check
            localparam [1:0] WALKER_ID = walker;

            wire [7:0] arrivals;

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_arrival
                assign arrivals[bank] = bank_rt_valid[bank] && bank_rt_walker[2*bank +: 2] == WALKER_ID;
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert ($countones(arrivals) <= 2) else $error("walker %0d received %0d returns in one cycle", walker, $countones(arrivals));
                end
            end
        end
    endgenerate

endmodule
