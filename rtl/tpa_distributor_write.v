module tpa_distributor_write (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          write_valid,
    input  wire [2:0]    write_bank,
    input  wire [7:0]    write_row,
    input  wire [1:0]    write_count,
    input  wire [127:0]  write_data,

    output wire [7:0]    wr_valid,
    output wire [63:0]   wr_row,
    output wire [15:0]   wr_count,
    output wire [1023:0] wr_data
);

    // decoded write
    reg         decode_valid;
    reg [2:0]   decode_bank;
    reg [7:0]   decode_row;
    reg [1:0]   decode_count;
    reg [127:0] decode_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= write_valid;
        end
    end

    always @(posedge clk) begin
        if (write_valid) begin
            decode_bank <= write_bank;
            decode_row <= write_row;
            decode_count <= write_count;
            decode_data <= write_data;
        end
    end

    // station shared by all banks
    reg [7:0]   station_valid;
    reg [7:0]   station_row;
    reg [1:0]   station_count;
    reg [127:0] station_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            station_valid <= 8'd0;
        end else begin
            station_valid <= decode_valid ? 8'd1 << decode_bank : 8'd0;
        end
    end

    always @(posedge clk) begin
        if (decode_valid) begin
            station_row <= decode_row;
            station_count <= decode_count;
            station_data <= decode_data;
        end
    end

    assign wr_valid = station_valid;
    assign wr_row = {8{station_row}};
    assign wr_count = {8{station_count}};
    assign wr_data = {8{station_data}};

endmodule
