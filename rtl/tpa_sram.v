module tpa_sram (
    input  wire         clk,

    input  wire         read_enable,
    input  wire [6:0]   read_row,
    output wire [127:0] read_data,

    input  wire         write_enable,
    input  wire [6:0]   write_row,
    input  wire [127:0] write_data
);

    wire read_clk;
    wire write_clk;

    // clock gates
    tpa_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .gated_clk (read_clk)
    );

    tpa_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .gated_clk (write_clk)
    );

    // both gated clocks rise on the same edge of clk, and the macro reads the
    // addressed word before the write lands, so a read of the row being written
    // returns the old record
    fakeregfile_128x64 u_sram_a (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_row),
        .rdata_out (read_data[63:0]),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_row),
        .wdata_in  (write_data[63:0]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_sram_b (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_row),
        .rdata_out (read_data[127:64]),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_row),
        .wdata_in  (write_data[127:64]),
        .wmask_in  ({64{1'b1}})
    );

endmodule
