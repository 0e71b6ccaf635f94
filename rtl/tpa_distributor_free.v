module tpa_distributor_free (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  write_ptr,
    input  wire [63:0] fr_ptr,
    input  wire [7:0]  fr_live,

    output reg  [7:0]  oldest_ptr
);

    // a ring stays in flight for six cycles after its allocation, because its first write takes four to show in fr_live_q (five if a bank registers fr_live once more), and one cycle is kept spare
    localparam INFLIGHT_CYCLES = 6;

    integer bank;
    integer stage;

    // bank pointers
    reg [63:0] fr_ptr_q;
    reg [7:0]  fr_live_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fr_live_q <= 8'd0;
        end else begin
            fr_live_q <= fr_live;
        end
    end

    always @(posedge clk) begin
        fr_ptr_q <= fr_ptr;
    end

    // in-flight history
    reg [7:0] history [1:INFLIGHT_CYCLES];

    always @(posedge clk) begin
        if (!rst_n) begin
            for (stage = 1; stage <= INFLIGHT_CYCLES; stage = stage + 1) begin
                history[stage] <= 8'd0;
            end
        end else begin
            history[1] <= write_ptr;
            for (stage = 2; stage <= INFLIGHT_CYCLES; stage = stage + 1) begin
                history[stage] <= history[stage - 1];
            end
        end
    end

    // distances from the write pointer
    reg [7:0] distance [0:7];
    reg [7:0] inflight_distance;
    reg [7:0] reference1;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                distance[bank] <= 8'd0;
            end
            inflight_distance <= 8'd0;
            reference1 <= 8'd0;
        end else begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                distance[bank] <= fr_live_q[bank] ? write_ptr - fr_ptr_q[8*bank +: 8] : 8'd0;
            end
            inflight_distance <= write_ptr - history[INFLIGHT_CYCLES];
            reference1 <= write_ptr;
        end
    end

    // largest bank distance
    wire [7:0] max01 = distance[0] > distance[1] ? distance[0] : distance[1];
    wire [7:0] max23 = distance[2] > distance[3] ? distance[2] : distance[3];
    wire [7:0] max45 = distance[4] > distance[5] ? distance[4] : distance[5];
    wire [7:0] max67 = distance[6] > distance[7] ? distance[6] : distance[7];
    wire [7:0] max03 = max01 > max23 ? max01 : max23;
    wire [7:0] max47 = max45 > max67 ? max45 : max67;

    reg [7:0] bank_distance;
    reg [7:0] inflight_distance2;
    reg [7:0] reference2;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_distance <= 8'd0;
            inflight_distance2 <= 8'd0;
            reference2 <= 8'd0;
        end else begin
            bank_distance <= max03 > max47 ? max03 : max47;
            inflight_distance2 <= inflight_distance;
            reference2 <= reference1;
        end
    end

    // oldest pointer still in use
    wire [7:0] used = bank_distance > inflight_distance2 ? bank_distance : inflight_distance2;

    always @(posedge clk) begin
        if (!rst_n) begin
            oldest_ptr <= 8'd0;
        end else begin
            oldest_ptr <= reference2 - used;
        end
    end

endmodule
