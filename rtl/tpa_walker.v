module tpa_walker #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire [95:0]  job_data,

    output wire         rq_valid,
    output wire [2:0]   rq_bank,
    output wire [6:0]   rq_row,
    output wire [2:0]   rq_tag,

    input  wire [1:0]   ret_valid,
    input  wire [5:0]   ret_bank,
    input  wire [5:0]   ret_tag,
    input  wire [255:0] ret_data,

    output wire         tri_valid,
    input  wire         tri_ready,
    output wire [207:0] tri_data
);

    wire [95:0]  entry0;
    wire [95:0]  entry1;
    wire [1:0]   tail;
    wire [1:0]   head;
    wire         retire;

    wire         rob_room;
    wire [2:0]   rob_tag;
    wire         rob_reserve;
    wire [1:0]   rob_consume;
    wire [2:0]   rob_head;
    wire         rob_head_valid;
    wire         rob_next_valid;
    wire [3:0]   rob_read_even;
    wire [3:0]   rob_read_odd;
    wire [127:0] rob_even_data;
    wire [127:0] rob_odd_data;

    wire         step_valid;
    wire [207:0] step_data;
    wire [1:0]   out_fill;

    tpa_walker_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .job_valid (job_valid),
        .job_ready (job_ready),
        .job_data  (job_data),
        .retire    (retire),
        .entry0    (entry0),
        .entry1    (entry1),
        .tail      (tail),
        .head      (head)
    );

    tpa_walker_fetch #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_fetch (
        .clk         (clk),
        .rst_n       (rst_n),
        .entry0      (entry0),
        .entry1      (entry1),
        .tail        (tail),
        .rob_room    (rob_room),
        .rob_tag     (rob_tag),
        .rob_reserve (rob_reserve),
        .ret_valid   (ret_valid),
        .ret_bank    (ret_bank),
        .rq_valid    (rq_valid),
        .rq_bank     (rq_bank),
        .rq_row      (rq_row),
        .rq_tag      (rq_tag)
    );

    tpa_walker_rob u_rob (
        .clk        (clk),
        .rst_n      (rst_n),
        .ret_valid  (ret_valid),
        .ret_tag    (ret_tag),
        .ret_data   (ret_data),
        .reserve    (rob_reserve),
        .alloc_tag  (rob_tag),
        .room       (rob_room),
        .consume    (rob_consume),
        .head       (rob_head),
        .head_valid (rob_head_valid),
        .next_valid (rob_next_valid),
        .read_even  (rob_read_even),
        .read_odd   (rob_read_odd),
        .even_data  (rob_even_data),
        .odd_data   (rob_odd_data)
    );

    tpa_walker_step u_step (
        .clk            (clk),
        .rst_n          (rst_n),
        .entry0         (entry0),
        .entry1         (entry1),
        .tail           (tail),
        .head           (head),
        .retire         (retire),
        .rob_head       (rob_head),
        .rob_head_valid (rob_head_valid),
        .rob_next_valid (rob_next_valid),
        .rob_consume    (rob_consume),
        .rob_read_even  (rob_read_even),
        .rob_read_odd   (rob_read_odd),
        .rob_even_data  (rob_even_data),
        .rob_odd_data   (rob_odd_data),
        .out_fill       (out_fill),
        .out_valid      (step_valid),
        .out_data       (step_data)
    );

    tpa_walker_skid u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (step_valid),
        .in_data   (step_data),
        .fill      (out_fill),
        .out_valid (tri_valid),
        .out_ready (tri_ready),
        .out_data  (tri_data)
    );

endmodule
