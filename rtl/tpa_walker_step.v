module tpa_walker_step (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [95:0]  entry0,
    input  wire [95:0]  entry1,
    input  wire [1:0]   tail,
    input  wire [1:0]   head,
    output wire         retire,

    input  wire [2:0]   rob_head,
    input  wire         rob_head_valid,
    input  wire         rob_next_valid,
    output wire [1:0]   rob_consume,
    output reg  [3:0]   rob_read_even,
    output reg  [3:0]   rob_read_odd,
    input  wire [127:0] rob_even_data,
    input  wire [127:0] rob_odd_data,

    input  wire [1:0]   out_fill,
    output wire         out_valid,
    output wire [207:0] out_data
);

    wire active;
    wire outer;
    wire read_outer;
    wire read_inner;
    wire closing;
    wire reread;
    wire inner_back;
    wire inner_odd;
    wire last;

    reg  loaded;

    // one-hot row half, even A in bit 0 up to odd B in bit 3
    function [3:0] pick;
        input odd;
        input half;
        begin
            pick = {odd & half, odd & ~half, ~odd & half, ~odd & ~half};
        end
    endfunction

    function [63:0] merge;
        input [3:0]   choice;
        input [127:0] even_row;
        input [127:0] odd_row;
        begin
            merge = {64{choice[0]}} & even_row[63:0]
                  | {64{choice[1]}} & even_row[127:64]
                  | {64{choice[2]}} & odd_row[63:0]
                  | {64{choice[3]}} & odd_row[127:64];
        end
    endfunction

    // stage 2 step record
    reg         s2_tri;
    reg         s2_begin;
    reg  [3:0]  s2_outer_from;
    reg         s2_outer_keep;
    reg  [3:0]  s2_inner_from;
    reg         s2_inner_keep;
    reg  [3:0]  s2_enter_from;
    reg  [3:0]  s2_enter_kept;
    reg         s2_outer_step;
    reg         s2_inner_step;
    reg  [3:0]  s2_outer_partner_from;
    reg         s2_outer_partner_keep;
    reg  [3:0]  s2_inner_partner_from;
    reg         s2_inner_partner_keep;
    reg  [3:0]  s2_inner_first_from;
    reg  [15:0] s2_tag;

    // row windows and reuse store
    reg  [63:0] outer_point;
    reg  [63:0] outer_partner;
    reg  [63:0] outer_reuse;
    reg  [63:0] inner_point;
    reg  [63:0] inner_partner;
    reg  [63:0] inner_reuse;

    // jobs of the queue
    wire [95:0] job_now = head[0] ? entry1 : entry0;
    wire [95:0] job_other = head[0] ? entry0 : entry1;
    wire [95:0] job_next = active ? job_other : job_now;
    wire        waiting = active ? head + 2'd1 != tail : head != tail;

    // step decision
    wire start = ~loaded;
    wire step_read = outer ? read_outer : read_inner;
    wire split = start & step_read;
    wire need_head = start | reread | step_read;
    wire need_next = start | (reread & step_read);
    wire data_ok = (~need_head | rob_head_valid) & (~need_next | rob_next_valid);
    wire room = split | ({1'b0, out_fill} + {2'd0, s2_tri} < 3'd3);
    wire fire = active & data_ok & room;
    wire advance = fire & ~split;
    wire finishing = advance & last;
    wire load = waiting & (~active | finishing);

    assign retire = finishing;
    assign rob_consume = ~fire ? 2'd0 : start ? 2'd2 : {1'b0, reread} + {1'b0, step_read};

    tpa_walker_stepper u_stepper (
        .clk        (clk),
        .rst_n      (rst_n),
        .job_now    (job_now),
        .job_next   (job_next),
        .load       (load),
        .advance    (advance),
        .active     (active),
        .outer      (outer),
        .read_outer (read_outer),
        .read_inner (read_inner),
        .closing    (closing),
        .reread     (reread),
        .inner_back (inner_back),
        .inner_odd  (inner_odd),
        .last       (last)
    );

    // sources of the points used by the step
    // the reorder buffer is read by row parity because the two rows that one
    // step can consume are adjacent, one even and one odd
    wire       head_odd = rob_head[0];
    wire       begin_job = fire & start;
    wire       fill_inner = fire & (start | reread);
    wire       inner_row_odd = start ? ~head_odd : head_odd;
    wire       fresh_odd = reread ? ~head_odd : head_odd;
    wire       fresh_half = ~outer & inner_back;
    wire       outer_step = advance & outer;
    wire       inner_step = advance & ~outer;
    wire [3:0] outer_start = pick(head_odd, 1'b0);
    wire [3:0] outer_start_partner = pick(head_odd, 1'b1);
    wire [3:0] inner_start = pick(inner_row_odd, inner_odd);
    wire [3:0] inner_start_partner = pick(inner_row_odd, ~inner_odd);
    wire [3:0] fresh_point = pick(fresh_odd, fresh_half);
    wire [3:0] fresh_partner = pick(fresh_odd, ~fresh_half);
    wire [1:0] even_slot = rob_head[2:1] + {1'b0, head_odd};
    wire [1:0] odd_slot = rob_head[2:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            s2_tri <= 1'b0;
            s2_begin <= 1'b0;
            s2_outer_keep <= 1'b1;
            s2_inner_keep <= 1'b1;
            s2_outer_step <= 1'b0;
            s2_inner_step <= 1'b0;
            s2_outer_partner_keep <= 1'b1;
            s2_inner_partner_keep <= 1'b1;
        end else begin
            loaded <= ~finishing & (loaded | fire);
            s2_tri <= advance;
            s2_begin <= begin_job;
            s2_outer_keep <= ~begin_job;
            s2_inner_keep <= ~fill_inner;
            s2_outer_step <= outer_step;
            s2_inner_step <= inner_step;
            s2_outer_partner_keep <= ~begin_job & ~(outer_step & step_read);
            s2_inner_partner_keep <= ~fill_inner & ~(inner_step & step_read);
        end
    end

    always @(posedge clk) begin
        s2_outer_from <= begin_job ? outer_start : 4'd0;
        s2_inner_from <= fill_inner ? inner_start : 4'd0;
        s2_outer_partner_from <= begin_job ? outer_start_partner : outer_step && step_read ? fresh_partner : 4'd0;
        s2_inner_partner_from <= inner_step && step_read ? fresh_partner : fill_inner ? inner_start_partner : 4'd0;
        s2_inner_first_from <= pick(~head_odd, 1'b0);
        s2_tag <= job_now[17:2];
        rob_read_even <= 4'd1 << even_slot;
        rob_read_odd <= 4'd1 << odd_slot;
    end

    // the entered point comes from a new pair, the reuse store or the window
    always @(posedge clk) begin
        if (step_read) begin
            s2_enter_from <= fresh_point;
            s2_enter_kept <= 4'd0;
        end else if (outer) begin
            s2_enter_from <= start ? outer_start_partner : 4'd0;
            s2_enter_kept <= {2'b00, closing, ~closing & ~start};
        end else begin
            s2_enter_from <= start | reread ? inner_start_partner : 4'd0;
            s2_enter_kept <= {closing, ~closing & ~start & ~reread, 2'b00};
        end
    end

    // triangle assembly
    wire [63:0] outer_now = merge(s2_outer_from, rob_even_data, rob_odd_data)
                          | {64{s2_outer_keep}} & outer_point;
    wire [63:0] inner_now = merge(s2_inner_from, rob_even_data, rob_odd_data)
                          | {64{s2_inner_keep}} & inner_point;
    wire [63:0] entered = merge(s2_enter_from, rob_even_data, rob_odd_data)
                        | {64{s2_enter_kept[0]}} & outer_partner
                        | {64{s2_enter_kept[1]}} & outer_reuse
                        | {64{s2_enter_kept[2]}} & inner_partner
                        | {64{s2_enter_kept[3]}} & inner_reuse;

    assign out_valid = s2_tri;
    assign out_data = {s2_tag, inner_now, entered, outer_now};

    // window update
    always @(posedge clk) begin
        outer_point <= s2_outer_step ? entered : outer_now;
        inner_point <= s2_inner_step ? entered : inner_now;
        outer_partner <= merge(s2_outer_partner_from, rob_even_data, rob_odd_data)
                       | {64{s2_outer_partner_keep}} & outer_partner;
        inner_partner <= merge(s2_inner_partner_from, rob_even_data, rob_odd_data)
                       | {64{s2_inner_partner_keep}} & inner_partner;
        if (s2_begin) begin
            outer_reuse <= outer_now;
            inner_reuse <= merge(s2_inner_first_from, rob_even_data, rob_odd_data);
        end
    end

endmodule
