module tpa_bank_queue #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         request_valid,
    input  wire [6:0]   request_row,
    input  wire [2:0]   request_tag,
    input  wire         request_live,

    input  wire         write_valid,
    input  wire [6:0]   write_row,

    output wire         eligible_any,
    output reg  [6:0]   eligible_row,
    output wire         request_open,
    output wire         request_first,
    input  wire         granted,

    input  wire         turn,
    input  wire [127:0] read_data,
    output wire         return_valid,
    output wire         return_bypass,
    output reg  [2:0]   return_tag,
    output reg  [127:0] return_data
);

    function [QUEUE_DEPTH-1:0] lowest_set;
        input [QUEUE_DEPTH-1:0] bits;
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                lowest_set[i] = bits[i] & ~seen;
                seen = seen | bits[i];
            end
        end
    endfunction

    reg [QUEUE_DEPTH-1:0] occupied;
    reg [QUEUE_DEPTH-1:0] issued;
    reg [QUEUE_DEPTH-1:0] ready;
    reg [QUEUE_DEPTH-1:0] loaded;
    reg [6:0]             entry_row [0:QUEUE_DEPTH-1];
    reg [2:0]             entry_tag [0:QUEUE_DEPTH-1];
    reg [127:0]           entry_data [0:QUEUE_DEPTH-1];

    // slot states
    wire [QUEUE_DEPTH-1:0] queued = occupied & ~issued;
    wire [QUEUE_DEPTH-1:0] in_flight = occupied & issued & ~loaded;
    wire [QUEUE_DEPTH-1:0] waiting = occupied & loaded;

    // lowest free slot
    wire [QUEUE_DEPTH-1:0] below_free;
    assign below_free[0] = 1'b1;

    genvar position;
    generate
        for (position = 1; position < QUEUE_DEPTH; position = position + 1) begin : g_below
            assign below_free[position] = below_free[position-1] & occupied[position-1];
        end
    endgenerate

    wire [QUEUE_DEPTH-1:0] first_free = ~occupied & below_free;

    // ready is taken from the live bit on insertion and set by a later write to
    // the row. It is never cleared, because a row is freed only after every read
    // counted in it, and the assertions on the row state catch a count too small.
    wire [QUEUE_DEPTH-1:0] write_hit;

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_match
            assign write_hit[slot] = write_valid && entry_row[slot] == write_row;
        end
    endgenerate

    // grant candidates
    wire [QUEUE_DEPTH-1:0] eligible = queued & ready;
    wire [QUEUE_DEPTH-1:0] eligible_first = lowest_set(eligible);

    assign eligible_any = |eligible;

    integer eligible_index;
    always @* begin
        eligible_row = 7'd0;
        for (eligible_index = 0; eligible_index < QUEUE_DEPTH; eligible_index = eligible_index + 1) begin
            eligible_row = eligible_row | ({7{eligible_first[eligible_index]}} & entry_row[eligible_index]);
        end
    end

    // the request takes the lowest free slot, so it goes first when no eligible
    // entry sits below that slot
    assign request_open = request_valid && !(&occupied);
    assign request_first = request_open && !(|(eligible & below_free));

    wire                   request_pick = request_first && request_live;
    wire [QUEUE_DEPTH-1:0] pick = request_pick ? first_free : eligible_first;

    // return selection
    wire                   waiting_any = |waiting;
    wire                   in_flight_any = |in_flight;
    wire [QUEUE_DEPTH-1:0] waiting_first = lowest_set(waiting);
    wire [QUEUE_DEPTH-1:0] return_pick = waiting_any ? waiting_first : in_flight;

    assign return_valid = waiting_any | in_flight_any;
    assign return_bypass = !waiting_any && in_flight_any;

    integer return_index;
    always @* begin
        return_tag = 3'd0;
        return_data = 128'd0;
        for (return_index = 0; return_index < QUEUE_DEPTH; return_index = return_index + 1) begin
            return_tag = return_tag | ({3{return_pick[return_index]}} & entry_tag[return_index]);
            return_data = return_data | ({128{waiting_first[return_index]}} & entry_data[return_index]);
        end
    end

    // slot updates
    wire                   insert_ready = request_live || (write_valid && write_row == request_row);
    wire [QUEUE_DEPTH-1:0] insert = request_valid ? first_free : {QUEUE_DEPTH{1'b0}};
    wire [QUEUE_DEPTH-1:0] grant_slot = granted ? pick : {QUEUE_DEPTH{1'b0}};
    wire [QUEUE_DEPTH-1:0] release_slot = turn ? return_pick : {QUEUE_DEPTH{1'b0}};
    wire [QUEUE_DEPTH-1:0] store = (turn && !waiting_any) ? {QUEUE_DEPTH{1'b0}} : in_flight;

    integer occupied_index;
    always @(posedge clk) begin
        for (occupied_index = 0; occupied_index < QUEUE_DEPTH; occupied_index = occupied_index + 1) begin
            if (!rst_n) begin
                occupied[occupied_index] <= 1'b0;
            end else if (insert[occupied_index]) begin
                occupied[occupied_index] <= 1'b1;
            end else if (release_slot[occupied_index]) begin
                occupied[occupied_index] <= 1'b0;
            end
        end
    end

    integer state_index;
    always @(posedge clk) begin
        for (state_index = 0; state_index < QUEUE_DEPTH; state_index = state_index + 1) begin
            if (insert[state_index]) begin
                issued[state_index] <= grant_slot[state_index];
                ready[state_index] <= insert_ready;
                loaded[state_index] <= 1'b0;
                entry_row[state_index] <= request_row;
                entry_tag[state_index] <= request_tag;
            end else begin
                issued[state_index] <= issued[state_index] | grant_slot[state_index];
                ready[state_index] <= ready[state_index] | write_hit[state_index];
                loaded[state_index] <= loaded[state_index] | store[state_index];
            end
        end
    end

    integer data_index;
    always @(posedge clk) begin
        for (data_index = 0; data_index < QUEUE_DEPTH; data_index = data_index + 1) begin
            if (store[data_index]) begin
                entry_data[data_index] <= read_data;
            end
        end
    end

    // protocol check
    always @(posedge clk) begin
        if (rst_n && request_valid) begin
            assert (!(&occupied)) else $error("request into a full queue");
        end
    end

endmodule
