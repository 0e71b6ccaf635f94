module jadraque_tpa (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         tess_valid,
    output wire         tess_ready,
    input  wire [167:0] tess_data,
    output wire         tri0_valid,
    input  wire         tri0_ready,
    output wire [207:0] tri0_data,
    output wire         tri1_valid,
    input  wire         tri1_ready,
    output wire [207:0] tri1_data,
    output wire         tri2_valid,
    input  wire         tri2_ready,
    output wire [207:0] tri2_data,
    output wire         tri3_valid,
    input  wire         tri3_ready,
    output wire [207:0] tri3_data,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // reset
    wire rst_n_sync;
    reg  bank_rst_n;

    tpa_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_sync)
    );

    always @(posedge clk) begin
        bank_rst_n <= rst_n_sync;
    end

    // distributor
    wire [7:0]    wr_valid;
    wire [63:0]   wr_row;
    wire [15:0]   wr_count;
    wire [1023:0] wr_data;
    wire [63:0]   fr_ptr;
    wire [7:0]    fr_live;
    wire [3:0]    job_valid;
    wire [3:0]    job_ready;
    wire [383:0]  job_data;

    tpa_distributor u_distributor (
        .clk        (clk),
        .rst_n      (rst_n_sync),
        .tess_valid (tess_valid),
        .tess_ready (tess_ready),
        .tess_data  (tess_data),
        .wr_valid   (wr_valid),
        .wr_row     (wr_row),
        .wr_count   (wr_count),
        .wr_data    (wr_data),
        .fr_ptr     (fr_ptr),
        .fr_live    (fr_live),
        .job_valid  (job_valid),
        .job_ready  (job_ready),
        .job_data   (job_data)
    );

    // crossbar
    wire [3:0]    walker_rq_valid;
    wire [11:0]   walker_rq_bank;
    wire [27:0]   walker_rq_row;
    wire [11:0]   walker_rq_tag;
    wire [31:0]   bank_rq_valid;
    wire [223:0]  bank_rq_row;
    wire [95:0]   bank_rq_tag;
    wire [15:0]   bank_rt_turn;
    wire [7:0]    bank_rt_valid;
    wire [15:0]   bank_rt_walker;
    wire [23:0]   bank_rt_tag;
    wire [1023:0] bank_rt_data;
    wire [7:0]    walker_ret_valid;
    wire [23:0]   walker_ret_bank;
    wire [23:0]   walker_ret_tag;
    wire [1023:0] walker_ret_data;

    tpa_crossbar u_crossbar (
        .clk              (clk),
        .rst_n            (rst_n_sync),
        .walker_rq_valid  (walker_rq_valid),
        .walker_rq_bank   (walker_rq_bank),
        .walker_rq_row    (walker_rq_row),
        .walker_rq_tag    (walker_rq_tag),
        .bank_rq_valid    (bank_rq_valid),
        .bank_rq_row      (bank_rq_row),
        .bank_rq_tag      (bank_rq_tag),
        .bank_rt_turn     (bank_rt_turn),
        .bank_rt_valid    (bank_rt_valid),
        .bank_rt_walker   (bank_rt_walker),
        .bank_rt_tag      (bank_rt_tag),
        .bank_rt_data     (bank_rt_data),
        .walker_ret_valid (walker_ret_valid),
        .walker_ret_bank  (walker_ret_bank),
        .walker_ret_tag   (walker_ret_tag),
        .walker_ret_data  (walker_ret_data)
    );

    // walkers
    tpa_walker u_walker0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .job_valid (job_valid[0]),
        .job_ready (job_ready[0]),
        .job_data  (job_data[95:0]),
        .rq_valid  (walker_rq_valid[0]),
        .rq_bank   (walker_rq_bank[2:0]),
        .rq_row    (walker_rq_row[6:0]),
        .rq_tag    (walker_rq_tag[2:0]),
        .ret_valid (walker_ret_valid[1:0]),
        .ret_bank  (walker_ret_bank[5:0]),
        .ret_tag   (walker_ret_tag[5:0]),
        .ret_data  (walker_ret_data[255:0]),
        .tri_valid (tri0_valid),
        .tri_ready (tri0_ready),
        .tri_data  (tri0_data)
    );

    tpa_walker u_walker1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .job_valid (job_valid[1]),
        .job_ready (job_ready[1]),
        .job_data  (job_data[191:96]),
        .rq_valid  (walker_rq_valid[1]),
        .rq_bank   (walker_rq_bank[5:3]),
        .rq_row    (walker_rq_row[13:7]),
        .rq_tag    (walker_rq_tag[5:3]),
        .ret_valid (walker_ret_valid[3:2]),
        .ret_bank  (walker_ret_bank[11:6]),
        .ret_tag   (walker_ret_tag[11:6]),
        .ret_data  (walker_ret_data[511:256]),
        .tri_valid (tri1_valid),
        .tri_ready (tri1_ready),
        .tri_data  (tri1_data)
    );

    tpa_walker u_walker2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .job_valid (job_valid[2]),
        .job_ready (job_ready[2]),
        .job_data  (job_data[287:192]),
        .rq_valid  (walker_rq_valid[2]),
        .rq_bank   (walker_rq_bank[8:6]),
        .rq_row    (walker_rq_row[20:14]),
        .rq_tag    (walker_rq_tag[8:6]),
        .ret_valid (walker_ret_valid[5:4]),
        .ret_bank  (walker_ret_bank[17:12]),
        .ret_tag   (walker_ret_tag[17:12]),
        .ret_data  (walker_ret_data[767:512]),
        .tri_valid (tri2_valid),
        .tri_ready (tri2_ready),
        .tri_data  (tri2_data)
    );

    tpa_walker u_walker3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .job_valid (job_valid[3]),
        .job_ready (job_ready[3]),
        .job_data  (job_data[383:288]),
        .rq_valid  (walker_rq_valid[3]),
        .rq_bank   (walker_rq_bank[11:9]),
        .rq_row    (walker_rq_row[27:21]),
        .rq_tag    (walker_rq_tag[11:9]),
        .ret_valid (walker_ret_valid[7:6]),
        .ret_bank  (walker_ret_bank[23:18]),
        .ret_tag   (walker_ret_tag[23:18]),
        .ret_data  (walker_ret_data[1023:768]),
        .tri_valid (tri3_valid),
        .tri_ready (tri3_ready),
        .tri_data  (tri3_data)
    );

    // banks, with block scan chains c and c + 8 passing through bank c twice
    wire [31:0] bank_scan_out;

    tpa_bank u_bank0 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[2], scan_in[8], bank_scan_out[0], scan_in[0]}),
        .scan_out  (bank_scan_out[3:0]),
        .wr_valid  (wr_valid[0]),
        .wr_row    (wr_row[7:0]),
        .wr_count  (wr_count[1:0]),
        .wr_data   (wr_data[127:0]),
        .fr_ptr    (fr_ptr[7:0]),
        .fr_live   (fr_live[0]),
        .rq_valid  (bank_rq_valid[3:0]),
        .rq_row    (bank_rq_row[27:0]),
        .rq_tag    (bank_rq_tag[11:0]),
        .rt_turn   (bank_rt_turn[1:0]),
        .rt_valid  (bank_rt_valid[0]),
        .rt_walker (bank_rt_walker[1:0]),
        .rt_tag    (bank_rt_tag[2:0]),
        .rt_data   (bank_rt_data[127:0])
    );

    tpa_bank u_bank1 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[6], scan_in[9], bank_scan_out[4], scan_in[1]}),
        .scan_out  (bank_scan_out[7:4]),
        .wr_valid  (wr_valid[1]),
        .wr_row    (wr_row[15:8]),
        .wr_count  (wr_count[3:2]),
        .wr_data   (wr_data[255:128]),
        .fr_ptr    (fr_ptr[15:8]),
        .fr_live   (fr_live[1]),
        .rq_valid  (bank_rq_valid[7:4]),
        .rq_row    (bank_rq_row[55:28]),
        .rq_tag    (bank_rq_tag[23:12]),
        .rt_turn   (bank_rt_turn[3:2]),
        .rt_valid  (bank_rt_valid[1]),
        .rt_walker (bank_rt_walker[3:2]),
        .rt_tag    (bank_rt_tag[5:3]),
        .rt_data   (bank_rt_data[255:128])
    );

    tpa_bank u_bank2 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[10], scan_in[10], bank_scan_out[8], scan_in[2]}),
        .scan_out  (bank_scan_out[11:8]),
        .wr_valid  (wr_valid[2]),
        .wr_row    (wr_row[23:16]),
        .wr_count  (wr_count[5:4]),
        .wr_data   (wr_data[383:256]),
        .fr_ptr    (fr_ptr[23:16]),
        .fr_live   (fr_live[2]),
        .rq_valid  (bank_rq_valid[11:8]),
        .rq_row    (bank_rq_row[83:56]),
        .rq_tag    (bank_rq_tag[35:24]),
        .rt_turn   (bank_rt_turn[5:4]),
        .rt_valid  (bank_rt_valid[2]),
        .rt_walker (bank_rt_walker[5:4]),
        .rt_tag    (bank_rt_tag[8:6]),
        .rt_data   (bank_rt_data[383:256])
    );

    tpa_bank u_bank3 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[14], scan_in[11], bank_scan_out[12], scan_in[3]}),
        .scan_out  (bank_scan_out[15:12]),
        .wr_valid  (wr_valid[3]),
        .wr_row    (wr_row[31:24]),
        .wr_count  (wr_count[7:6]),
        .wr_data   (wr_data[511:384]),
        .fr_ptr    (fr_ptr[31:24]),
        .fr_live   (fr_live[3]),
        .rq_valid  (bank_rq_valid[15:12]),
        .rq_row    (bank_rq_row[111:84]),
        .rq_tag    (bank_rq_tag[47:36]),
        .rt_turn   (bank_rt_turn[7:6]),
        .rt_valid  (bank_rt_valid[3]),
        .rt_walker (bank_rt_walker[7:6]),
        .rt_tag    (bank_rt_tag[11:9]),
        .rt_data   (bank_rt_data[511:384])
    );

    tpa_bank u_bank4 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[18], scan_in[12], bank_scan_out[16], scan_in[4]}),
        .scan_out  (bank_scan_out[19:16]),
        .wr_valid  (wr_valid[4]),
        .wr_row    (wr_row[39:32]),
        .wr_count  (wr_count[9:8]),
        .wr_data   (wr_data[639:512]),
        .fr_ptr    (fr_ptr[39:32]),
        .fr_live   (fr_live[4]),
        .rq_valid  (bank_rq_valid[19:16]),
        .rq_row    (bank_rq_row[139:112]),
        .rq_tag    (bank_rq_tag[59:48]),
        .rt_turn   (bank_rt_turn[9:8]),
        .rt_valid  (bank_rt_valid[4]),
        .rt_walker (bank_rt_walker[9:8]),
        .rt_tag    (bank_rt_tag[14:12]),
        .rt_data   (bank_rt_data[639:512])
    );

    tpa_bank u_bank5 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[22], scan_in[13], bank_scan_out[20], scan_in[5]}),
        .scan_out  (bank_scan_out[23:20]),
        .wr_valid  (wr_valid[5]),
        .wr_row    (wr_row[47:40]),
        .wr_count  (wr_count[11:10]),
        .wr_data   (wr_data[767:640]),
        .fr_ptr    (fr_ptr[47:40]),
        .fr_live   (fr_live[5]),
        .rq_valid  (bank_rq_valid[23:20]),
        .rq_row    (bank_rq_row[167:140]),
        .rq_tag    (bank_rq_tag[71:60]),
        .rt_turn   (bank_rt_turn[11:10]),
        .rt_valid  (bank_rt_valid[5]),
        .rt_walker (bank_rt_walker[11:10]),
        .rt_tag    (bank_rt_tag[17:15]),
        .rt_data   (bank_rt_data[767:640])
    );

    tpa_bank u_bank6 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[26], scan_in[14], bank_scan_out[24], scan_in[6]}),
        .scan_out  (bank_scan_out[27:24]),
        .wr_valid  (wr_valid[6]),
        .wr_row    (wr_row[55:48]),
        .wr_count  (wr_count[13:12]),
        .wr_data   (wr_data[895:768]),
        .fr_ptr    (fr_ptr[55:48]),
        .fr_live   (fr_live[6]),
        .rq_valid  (bank_rq_valid[27:24]),
        .rq_row    (bank_rq_row[195:168]),
        .rq_tag    (bank_rq_tag[83:72]),
        .rt_turn   (bank_rt_turn[13:12]),
        .rt_valid  (bank_rt_valid[6]),
        .rt_walker (bank_rt_walker[13:12]),
        .rt_tag    (bank_rt_tag[20:18]),
        .rt_data   (bank_rt_data[895:768])
    );

    tpa_bank u_bank7 (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .scan_in   ({bank_scan_out[30], scan_in[15], bank_scan_out[28], scan_in[7]}),
        .scan_out  (bank_scan_out[31:28]),
        .wr_valid  (wr_valid[7]),
        .wr_row    (wr_row[63:56]),
        .wr_count  (wr_count[15:14]),
        .wr_data   (wr_data[1023:896]),
        .fr_ptr    (fr_ptr[63:56]),
        .fr_live   (fr_live[7]),
        .rq_valid  (bank_rq_valid[31:28]),
        .rq_row    (bank_rq_row[223:196]),
        .rq_tag    (bank_rq_tag[95:84]),
        .rt_turn   (bank_rt_turn[15:14]),
        .rt_valid  (bank_rt_valid[7]),
        .rt_walker (bank_rt_walker[15:14]),
        .rt_tag    (bank_rt_tag[23:21]),
        .rt_data   (bank_rt_data[1023:896])
    );

    assign scan_out = {bank_scan_out[31], bank_scan_out[27], bank_scan_out[23], bank_scan_out[19], bank_scan_out[15], bank_scan_out[11], bank_scan_out[7], bank_scan_out[3],
                       bank_scan_out[29], bank_scan_out[25], bank_scan_out[21], bank_scan_out[17], bank_scan_out[13], bank_scan_out[9], bank_scan_out[5], bank_scan_out[1]};

endmodule
