module tpa_bank_rows (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write_valid,
    input  wire [7:0]  write_row,
    input  wire [1:0]  write_count,

    input  wire        release_valid,
    input  wire [6:0]  release_row,

    input  wire [27:0] request_row,
    output wire [3:0]  request_live,

    output reg  [7:0]  free_ptr,
    output reg         free_live
);

    reg [127:0] live;
    reg [1:0]   count [0:127];
    reg [7:0]   write_ptr;

    // live lookups
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lookup
            assign request_live[lane] = live[request_row[7*lane +: 7]];
        end
    endgenerate

    // row decode
    wire [127:0] write_hit = {127'd0, write_valid} << write_row[6:0];
    wire [127:0] release_hit = {127'd0, release_valid} << release_row;

    // live bits and reference counts
    integer row;
    always @(posedge clk) begin
        for (row = 0; row < 128; row = row + 1) begin
            if (!rst_n) begin
                live[row] <= 1'b0;
                count[row] <= 2'd0;
            end else if (write_hit[row]) begin
                live[row] <= 1'b1;
                count[row] <= write_count;
            end else if (release_hit[row]) begin
                live[row] <= count[row] != 2'd1;
                count[row] <= count[row] - 2'd1;
            end
        end
    end

    // free and write pointers
    // a write into a bank with no live row reloads the free pointer with the written row, because
    // a pointer left from an earlier lap would lie more than 128 rows behind the allocator
    wire       free_advance = free_ptr != write_ptr && !live[free_ptr[6:0]];
    wire [7:0] free_ptr_walked = free_advance ? free_ptr + 8'd1 : free_ptr;
    wire       free_empty = free_ptr_walked == write_ptr;
    wire [7:0] free_ptr_next = write_valid && free_empty ? write_row : free_ptr_walked;
    wire [7:0] write_ptr_next = write_valid ? write_row + 8'd1 : write_ptr;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_ptr <= 8'd0;
            write_ptr <= 8'd0;
            free_live <= 1'b0;
        end else begin
            free_ptr <= free_ptr_next;
            write_ptr <= write_ptr_next;
            free_live <= free_ptr_next != write_ptr_next;
        end
    end

    // protocol checks
    wire [1:0] write_row_count = count[write_row[6:0]];
    wire       write_row_released = release_valid && release_row == write_row[6:0];
    wire [1:0] write_row_remaining = write_row_released ? write_row_count - 2'd1 : write_row_count;

    always @(posedge clk) begin
        if (rst_n && write_valid) begin
            assert (write_row_remaining == 2'd0) else $error("write to row %0d with a nonzero count", write_row[6:0]);
        end
        if (rst_n && release_valid) begin
            assert (count[release_row] != 2'd0) else $error("count underflow on row %0d", release_row);
            assert (live[release_row]) else $error("grant of row %0d that is not live", release_row);
        end
    end

endmodule
