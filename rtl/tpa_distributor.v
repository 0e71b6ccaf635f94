module tpa_distributor (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          tess_valid,
    output wire          tess_ready,
    input  wire [167:0]  tess_data,

    output wire [7:0]    wr_valid,
    output wire [63:0]   wr_row,
    output wire [15:0]   wr_count,
    output wire [1023:0] wr_data,

    input  wire [63:0]   fr_ptr,
    input  wire [7:0]    fr_live,

    output wire [3:0]    job_valid,
    input  wire [3:0]    job_ready,
    output wire [383:0]  job_data
);

    wire         beat_valid;
    wire [167:0] beat_data;
    wire         beat_take;
    wire [7:0]   oldest_ptr;
    wire [7:0]   write_ptr;
    wire         write_valid;
    wire [2:0]   write_bank;
    wire [7:0]   write_row;
    wire [1:0]   write_count;
    wire [127:0] write_data;
    wire         first_room;
    wire         second_room;
    wire         push_first;
    wire         push_second;
    wire [95:0]  first_data;
    wire [95:0]  second_data;
    wire [3:0]   walker_enable;
    wire [3:0]   next_enable;

    tpa_distributor_input u_input (
        .clk        (clk),
        .rst_n      (rst_n),
        .tess_valid (tess_valid),
        .tess_ready (tess_ready),
        .tess_data  (tess_data),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_take  (beat_take)
    );

    tpa_distributor_decode u_decode (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_take     (beat_take),
        .oldest_ptr    (oldest_ptr),
        .write_ptr     (write_ptr),
        .write_valid   (write_valid),
        .write_bank    (write_bank),
        .write_row     (write_row),
        .write_count   (write_count),
        .write_data    (write_data),
        .first_room    (first_room),
        .second_room   (second_room),
        .push_first    (push_first),
        .push_second   (push_second),
        .first_data    (first_data),
        .second_data   (second_data),
        .walker_enable (walker_enable),
        .next_enable   (next_enable)
    );

    tpa_distributor_free u_free (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_ptr  (write_ptr),
        .fr_ptr     (fr_ptr),
        .fr_live    (fr_live),
        .oldest_ptr (oldest_ptr)
    );

    tpa_distributor_write u_write (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (write_valid),
        .write_bank  (write_bank),
        .write_row   (write_row),
        .write_count (write_count),
        .write_data  (write_data),
        .wr_valid    (wr_valid),
        .wr_row      (wr_row),
        .wr_count    (wr_count),
        .wr_data     (wr_data)
    );

    tpa_distributor_dispatch u_dispatch (
        .clk           (clk),
        .rst_n         (rst_n),
        .walker_enable (walker_enable),
        .next_enable   (next_enable),
        .push_first    (push_first),
        .push_second   (push_second),
        .first_data    (first_data),
        .second_data   (second_data),
        .first_room    (first_room),
        .second_room   (second_room),
        .job_valid     (job_valid),
        .job_ready     (job_ready),
        .job_data      (job_data)
    );

endmodule
