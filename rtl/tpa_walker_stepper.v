module tpa_walker_stepper (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [95:0] job_now,
    input  wire [95:0] job_next,
    input  wire        load,
    input  wire        advance,

    output reg         active,
    output wire        outer,
    output wire        read_outer,
    output wire        read_inner,
    output wire        closing,
    output reg         reread,
    output reg         inner_back,
    output reg         inner_odd,
    output wire        last
);

    // descriptor of the job being walked
    wire       now_quad = job_now[1];
    wire [6:0] now_outer_edge [0:3];
    wire [6:0] now_inner_edge [0:3];
    wire       now_line = job_now[95:94] == 2'd1;

    assign now_outer_edge[0] = job_now[34:28];
    assign now_outer_edge[1] = job_now[41:35];
    assign now_outer_edge[2] = job_now[48:42];
    assign now_outer_edge[3] = job_now[55:49];
    assign now_inner_edge[0] = job_now[72:66];
    assign now_inner_edge[1] = job_now[79:73];
    assign now_inner_edge[2] = job_now[86:80];
    assign now_inner_edge[3] = job_now[93:87];

    // descriptor of the job to load
    wire       next_interior = job_next[0];
    wire       next_quad = job_next[1];
    wire [6:0] next_a = job_next[34:28];
    wire [6:0] next_b = next_quad ? job_next[48:42] : 7'd0;
    wire [6:0] next_inner = next_interior ? next_b : job_next[72:66];
    wire [1:0] next_inner_kind = job_next[95:94];

    // walk state
    reg  [7:0] balance;
    reg  [6:0] outer_segments;
    reg  [6:0] inner_segments;
    reg  [6:0] outer_left;
    reg  [6:0] inner_left;
    reg  [1:0] edge_index;
    reg        last_edge;
    reg        outer_odd;
    reg        stitch;
    reg        inner_loop;

    // step decision
    wire outer_one = outer_left == 7'd1;
    wire outer_none = outer_left == 7'd0;
    wire inner_one = inner_left == 7'd1;
    wire inner_none = inner_left == 7'd0;
    wire edge_end = (outer_one & inner_none) | (outer_none & inner_one);
    wire close_outer = stitch & last_edge & outer_one;
    wire close_inner = inner_loop & last_edge & inner_one;

    assign outer = ~balance[7];
    assign read_outer = outer_odd & ~close_outer;
    assign read_inner = (inner_back ? ~inner_odd : inner_odd) & ~close_inner;
    assign closing = outer ? close_outer : close_inner;
    assign last = edge_end & last_edge;

    // next edge of the job being walked
    wire [1:0] edge_after = edge_index + 2'd1;
    wire [6:0] outer_after = now_outer_edge[edge_after];
    wire [6:0] inner_after = now_inner_edge[edge_after];
    wire       line_back = now_line & edge_after == 2'd2;

    // eight bits are enough for the balance because it stays within -128 to
    // 127 for segment counts up to 64, and the wrap of the sums is harmless
    wire [7:0] balance_outer = balance - {inner_segments, 1'b0};
    wire [7:0] balance_inner = balance + {outer_segments, 1'b0};

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (load) begin
            active <= 1'b1;
        end else if (advance && last) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            balance <= {1'b0, next_a} - {1'b0, next_inner};
            outer_segments <= next_a;
            inner_segments <= next_inner;
            outer_left <= next_a;
            inner_left <= next_inner;
            edge_index <= 2'd0;
            last_edge <= next_interior;
            outer_odd <= 1'b0;
            inner_odd <= next_interior & ~(next_a[0] ^ next_b[0]);
            inner_back <= next_interior;
            reread <= 1'b0;
            stitch <= ~next_interior;
            inner_loop <= ~next_interior & next_inner_kind == 2'd0;
        end else if (advance && edge_end) begin
            balance <= {1'b0, outer_after} - {1'b0, inner_after};
            outer_segments <= outer_after;
            inner_segments <= inner_after;
            outer_left <= outer_after;
            inner_left <= inner_after;
            edge_index <= edge_after;
            last_edge <= edge_after == {1'b1, now_quad};
            outer_odd <= outer_odd ^ outer;
            inner_odd <= inner_odd ^ ~outer;
            inner_back <= line_back;
            reread <= line_back;
        end else if (advance) begin
            if (outer) begin
                balance <= balance_outer;
                outer_left <= outer_left - 7'd1;
            end else begin
                balance <= balance_inner;
                inner_left <= inner_left - 7'd1;
            end
            outer_odd <= outer_odd ^ outer;
            inner_odd <= inner_odd ^ ~outer;
            reread <= 1'b0;
        end
    end

endmodule
