module tpa_walker_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        job_valid,
    output reg         job_ready,
    input  wire [95:0] job_data,

    input  wire        retire,
    output reg  [95:0] entry0,
    output reg  [95:0] entry1,
    output reg  [1:0]  tail,
    output reg  [1:0]  head
);

    wire       push = job_valid & job_ready;
    wire [1:0] tail_next = tail + {1'b0, push};
    wire [1:0] head_next = head + {1'b0, retire};

    always @(posedge clk) begin
        if (push && !tail[0]) begin
            entry0 <= job_data;
        end
        if (push && tail[0]) begin
            entry1 <= job_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 2'd0;
            head <= 2'd0;
            job_ready <= 1'b0;
        end else begin
            tail <= tail_next;
            head <= head_next;
            job_ready <= tail_next - head_next != 2'd2;
        end
    end

endmodule
