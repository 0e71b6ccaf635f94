module tpa_distributor_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   walker_enable,
    input  wire [3:0]   next_enable,
    input  wire         push_first,
    input  wire         push_second,
    input  wire [95:0]  first_data,
    input  wire [95:0]  second_data,
    output wire         first_room,
    output wire         second_room,

    output wire [3:0]   job_valid,
    input  wire [3:0]   job_ready,
    output wire [383:0] job_data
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

    // the next two walkers are registered, so that the room check and the job register enables
    // start from flops; the candidates for each possible push are formed ahead of the push
    reg  [1:0] first_walker;
    reg  [1:0] second_walker;

    wire [1:0] first_after_none = next_enabled(last_walker, next_enable);
    wire [1:0] first_after_first = next_enabled(first_walker, next_enable);
    wire [1:0] first_after_second = next_enabled(second_walker, next_enable);
    wire [1:0] first_next = push_second ? first_after_second : push_first ? first_after_first : first_after_none;
    wire [1:0] second_after_none = next_enabled(first_after_none, next_enable);
    wire [1:0] second_after_first = next_enabled(first_after_first, next_enable);
    wire [1:0] second_after_second = next_enabled(first_after_second, next_enable);
    wire [1:0] second_next = push_second ? second_after_second : push_first ? second_after_first : second_after_none;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_walker <= 2'd3;
            first_walker <= 2'd0;
            second_walker <= 2'd1;
        end else begin
            if (push_second) begin
                last_walker <= second_walker;
            end else if (push_first) begin
                last_walker <= first_walker;
            end
            first_walker <= first_next;
            second_walker <= second_next;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (first_walker == next_enabled(last_walker, walker_enable)) else $error("registered first walker %0d, round robin gives %0d", first_walker, next_enabled(last_walker, walker_enable));
            assert (second_walker == next_enabled(first_walker, walker_enable)) else $error("registered second walker %0d, round robin gives %0d", second_walker, next_enabled(first_walker, walker_enable));
        end
    end

    // one job register per walker
    // a job waits here while its walker's queue is full, so that no job waits behind another
    // walker's. With one walker enabled both jobs of a beat share the register, and the interior
    // job, whose fields all lie in the stitch job, is rebuilt from it once that has been taken.
    reg [3:0]   slot_valid;
    reg [3:0]   slot_more;
    reg [383:0] slot_data;

    // room ignores this cycle's pop to keep job_ready off the beat decode path
    assign first_room = !slot_valid[first_walker];
    assign second_room = !slot_valid[second_walker];

    wire       same_walker = second_walker == first_walker;
    wire [3:0] take_first = {3'd0, push_first} << first_walker;
    wire [3:0] take_second = {3'd0, push_second && !same_walker} << second_walker;
    wire [3:0] take_more = {3'd0, push_second && same_walker} << second_walker;
    wire [3:0] pop = slot_valid & job_ready;

    integer walker;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 4'd0;
            slot_more <= 4'd0;
        end else begin
            for (walker = 0; walker < 4; walker = walker + 1) begin
                if (take_first[walker] || take_second[walker]) begin
                    slot_valid[walker] <= 1'b1;
                    slot_more[walker] <= take_more[walker];
                end else if (pop[walker]) begin
                    slot_valid[walker] <= slot_more[walker];
                    slot_more[walker] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (walker = 0; walker < 4; walker = walker + 1) begin
            if (take_first[walker]) begin
                slot_data[walker * 96 +: 96] <= first_data;
            end else if (take_second[walker]) begin
                slot_data[walker * 96 +: 96] <= second_data;
            end else if (pop[walker] && slot_more[walker]) begin
                slot_data[walker * 96 +: 96] <= {40'd0, slot_data[walker * 96 + 56 +: 38], slot_data[walker * 96 + 1 +: 17], 1'b1};
            end
        end
    end

    assign job_valid = slot_valid;
    assign job_data = slot_data;

endmodule
