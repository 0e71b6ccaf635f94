module tpa_walker_fetch #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [95:0] entry0,
    input  wire [95:0] entry1,
    input  wire [1:0]  tail,

    input  wire        rob_room,
    input  wire [2:0]  rob_tag,
    output wire        rob_reserve,

    input  wire [1:0]  ret_valid,
    input  wire [5:0]  ret_bank,

    output reg         rq_valid,
    output reg  [2:0]  rq_bank,
    output reg  [6:0]  rq_row,
    output reg  [2:0]  rq_tag
);

    localparam [3:0] CREDITS = QUEUE_DEPTH;

    reg  [1:0] job_pointer;
    reg        start_pending;
    reg        reread_done;
    reg  [2:0] outer_bank;
    reg  [6:0] outer_row;
    reg  [2:0] inner_bank;
    reg  [6:0] inner_row;
    reg  [3:0] credit [0:7];

    wire       active;
    wire       outer;
    wire       read_outer;
    wire       read_inner;
    wire       reread;
    wire       inner_back;
    wire       last;

    // jobs of the queue
    wire [95:0] job_now = job_pointer[0] ? entry1 : entry0;
    wire [95:0] job_other = job_pointer[0] ? entry0 : entry1;
    wire [95:0] job_next = active ? job_other : job_now;
    wire        waiting = active ? job_pointer + 2'd1 != tail : job_pointer != tail;

    // first pairs of the next job
    wire       next_interior = job_next[0];
    wire       next_quad = job_next[1];
    wire [6:0] next_outer_base = job_next[24:18];
    wire [2:0] next_outer_rotation = job_next[27:25];
    wire [6:0] next_inner_base = job_next[62:56];
    wire [2:0] next_inner_rotation = job_next[65:63];
    wire [6:0] next_b = next_quad ? job_next[48:42] : 7'd0;
    wire [7:0] last_position = {1'b0, job_next[34:28]} + {1'b0, next_b} + 8'd1;
    wire [6:0] last_pair = last_position[7:1];
    wire [7:0] interior_offset = {1'b0, last_pair} + {5'd0, next_outer_rotation};
    wire [2:0] start_inner_bank = next_interior ? interior_offset[2:0] : next_inner_rotation;
    wire [6:0] start_inner_row = next_interior ? next_outer_base + {2'd0, interior_offset[7:3]} : next_inner_base;

    // pairs entered by a step
    wire [2:0] outer_ahead_bank = outer_bank + 3'd1;
    wire [6:0] outer_ahead_row = outer_row + {6'd0, outer_bank == 3'd7};
    wire [2:0] inner_ahead_bank = inner_back ? inner_bank - 3'd1 : inner_bank + 3'd1;
    wire [6:0] inner_ahead_row = inner_back ? inner_row - {6'd0, inner_bank == 3'd0} : inner_row + {6'd0, inner_bank == 3'd7};
    wire [2:0] step_bank = outer ? outer_ahead_bank : inner_ahead_bank;
    wire [6:0] step_row = outer ? outer_ahead_row : inner_ahead_row;

    // credit and reorder-buffer checks
    wire [7:0] credit_left;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_left
            assign credit_left[bank] = credit[bank] != 4'd0;
        end
    endgenerate

    wire pending_ok = credit_left[inner_bank] & rob_room;
    wire outer_ok = credit_left[outer_ahead_bank];
    wire inner_ok = credit_left[inner_ahead_bank];
    wire step_ok = (outer ? outer_ok : inner_ok) & rob_room;
    wire start_ok = credit_left[next_outer_rotation] & rob_room;

    // issue
    wire pending = start_pending | (reread & ~reread_done);
    wire step_read = outer ? read_outer : read_inner;
    wire issue_pending = active & pending & pending_ok;
    wire issue_step = active & ~pending & step_read & step_ok;
    wire advance = active & (pending ? issue_pending & ~step_read : ~step_read | step_ok);
    wire finishing = advance & last;
    wire issue_start = waiting & (~active | finishing) & ~issue_pending & ~issue_step & start_ok;
    wire issue = issue_start | issue_pending | issue_step;

    assign rob_reserve = issue;

    tpa_walker_stepper u_stepper (
        .clk        (clk),
        .rst_n      (rst_n),
        .job_now    (job_now),
        .job_next   (job_next),
        .load       (issue_start),
        .advance    (advance),
        .active     (active),
        .outer      (outer),
        .read_outer (read_outer),
        .read_inner (read_inner),
        .closing    (),
        .reread     (reread),
        .inner_back (inner_back),
        .inner_odd  (),
        .last       (last)
    );

    // job and read progress
    always @(posedge clk) begin
        if (!rst_n) begin
            job_pointer <= 2'd0;
            start_pending <= 1'b0;
            reread_done <= 1'b0;
        end else begin
            job_pointer <= job_pointer + {1'b0, finishing};
            start_pending <= issue_start | (start_pending & ~issue_pending);
            reread_done <= ~advance & (reread_done | (issue_pending & ~start_pending));
        end
    end

    // read cursors
    always @(posedge clk) begin
        if (issue_start) begin
            outer_bank <= next_outer_rotation;
            outer_row <= next_outer_base;
            inner_bank <= start_inner_bank;
            inner_row <= start_inner_row;
        end else if (issue_step && outer) begin
            outer_bank <= outer_ahead_bank;
            outer_row <= outer_ahead_row;
        end else if (issue_step) begin
            inner_bank <= inner_ahead_bank;
            inner_row <= inner_ahead_row;
        end
    end

    // request register
    always @(posedge clk) begin
        if (!rst_n) begin
            rq_valid <= 1'b0;
        end else begin
            rq_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue_start) begin
            rq_bank <= next_outer_rotation;
            rq_row <= next_outer_base;
        end else if (issue_pending) begin
            rq_bank <= inner_bank;
            rq_row <= inner_row;
        end else begin
            rq_bank <= step_bank;
            rq_row <= step_row;
        end
        rq_tag <= rob_tag;
    end

    // credits per bank
    // the bank decodes come from registers ahead of the issue decision, which
    // then only picks the count with or without the taken credit
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_credit
            wire       back0 = ret_valid[0] && ret_bank[2:0] == bank;
            wire       back1 = ret_valid[1] && ret_bank[5:3] == bank;
            wire [3:0] returned = credit[bank] + {3'd0, back0} + {3'd0, back1};
            wire       taken = issue_start && next_outer_rotation == bank
                            || issue_pending && inner_bank == bank
                            || issue_step && outer && outer_ahead_bank == bank
                            || issue_step && !outer && inner_ahead_bank == bank;

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit[bank] <= CREDITS;
                end else if (taken) begin
                    credit[bank] <= returned - 4'd1;
                end else begin
                    credit[bank] <= returned;
                end
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (credit[bank] <= CREDITS) else $error("credit counter of bank %0d out of range", bank);
                end
            end
        end
    endgenerate

endmodule
