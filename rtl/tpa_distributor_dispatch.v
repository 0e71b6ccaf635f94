module tpa_distributor_dispatch (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  walker_enable,
    input  wire        push_first,
    input  wire        push_second,
    input  wire [95:0] first_data,
    input  wire [95:0] second_data,
    output wire [1:0]  room,

    output wire [3:0]  job_valid,
    input  wire [3:0]  job_ready,
    output wire [95:0] job_data
);

    // round robin over enabled walkers
    reg [1:0] last_walker;

    function [1:0] next_enabled;
        input [1:0] previous;
        input [3:0] enable;
        reg   [1:0] step1;
        reg   [1:0] step2;
        reg   [1:0] step3;
        begin
            step1 = previous + 2'd1;
            step2 = previous + 2'd2;
            step3 = previous + 2'd3;
            if (enable[step1]) begin
                next_enabled = step1;
            end else if (enable[step2]) begin
                next_enabled = step2;
            end else if (enable[step3]) begin
                next_enabled = step3;
            end else begin
                next_enabled = previous;
            end
        end
    endfunction

    wire [1:0] first_walker = next_enabled(last_walker, walker_enable);
    wire [1:0] second_walker = next_enabled(first_walker, walker_enable);
    wire [3:0] first_select = {3'd0, push_first} << first_walker;
    wire [3:0] second_select = {3'd0, push_second} << second_walker;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_walker <= 2'd3;
        end else if (push_second) begin
            last_walker <= second_walker;
        end else if (push_first) begin
            last_walker <= first_walker;
        end
    end

    // two-entry job queue
    reg [3:0]  head_select;
    reg [95:0] head_data;
    reg [3:0]  tail_select;
    reg [95:0] tail_data;

    wire head_valid = |head_select;
    wire tail_valid = |tail_select;
    wire pop = |(head_select & job_ready);

    // room ignores this cycle's pop to keep job_ready off the beat decode path
    assign room = 2'd2 - {1'b0, head_valid} - {1'b0, tail_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            head_select <= 4'd0;
            tail_select <= 4'd0;
        end else if (!head_valid) begin
            head_select <= first_select;
            tail_select <= second_select;
        end else if (pop) begin
            head_select <= tail_valid ? tail_select : first_select;
            tail_select <= 4'd0;
        end else if (!tail_valid) begin
            tail_select <= first_select;
        end
    end

    always @(posedge clk) begin
        if (!head_valid) begin
            head_data <= first_data;
            tail_data <= second_data;
        end else if (pop) begin
            head_data <= tail_valid ? tail_data : first_data;
        end else if (!tail_valid) begin
            tail_data <= first_data;
        end
    end

    assign job_valid = head_select;
    assign job_data = head_data;

endmodule
