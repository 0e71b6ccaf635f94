`timescale 1ns/1ps
module four_state_tb;
    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          tess_valid = 1'b0;
    reg  [167:0] tess_data = 168'd0;
    reg  [3:0]   tri_ready = 4'b1111;
    wire         tess_ready;
    wire [3:0]   tri_valid;
    wire [207:0] tri_data [0:3];
    wire [15:0]  scan_out;

    reg  [167:0] beats [0:8191];
    integer      beat_count;
    integer      next_beat;
    integer      cycle;
    integer      unknown;
    integer      accepted;
    integer      triangles;
    reg          apply_reset;

    jadraque_tpa dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .tess_valid (tess_valid),
        .tess_ready (tess_ready),
        .tess_data  (tess_data),
        .tri0_valid (tri_valid[0]),
        .tri0_ready (tri_ready[0]),
        .tri0_data  (tri_data[0]),
        .tri1_valid (tri_valid[1]),
        .tri1_ready (tri_ready[1]),
        .tri1_data  (tri_data[1]),
        .tri2_valid (tri_valid[2]),
        .tri2_ready (tri_ready[2]),
        .tri2_data  (tri_data[2]),
        .tri3_valid (tri_valid[3]),
        .tri3_ready (tri_ready[3]),
        .tri3_data  (tri_data[3]),
        .scan_en    (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    always #0.5 clk = ~clk;

    // control outputs sampled just before each rising edge
    always @(negedge clk) begin
        if (cycle >= 0) begin
            if (^{tess_ready, tri_valid, scan_out} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("cycle %0d: unknown control output tess_ready=%b tri_valid=%b scan_out=%h", cycle, tess_ready, tri_valid, scan_out);
            end
        end
    end

    initial begin
        apply_reset = !$test$plusargs("no_reset");
        $readmemh("tests/cases/small.beats.hex", beats);
        beat_count = 1200;
        next_beat = 0;
        unknown = 0;
        accepted = 0;
        triangles = 0;
        cycle = -1;

        // reset, or none for the bad case
        rst_n = apply_reset ? 1'b0 : 1'b1;
        repeat (5) @(posedge clk);
        #0.2 rst_n = 1'b1;

        // the first beat is offered in the first cycle after reset
        cycle = 0;
        while (cycle < 3000) begin
            tess_valid = next_beat < beat_count;
            tess_data = beats[next_beat];
            tri_ready = $random;
            @(posedge clk);
            if (tess_valid && tess_ready === 1'b1) begin
                next_beat = next_beat + 1;
                accepted = accepted + 1;
            end
            triangles = triangles + (tri_valid[0] & tri_ready[0]) + (tri_valid[1] & tri_ready[1])
                      + (tri_valid[2] & tri_ready[2]) + (tri_valid[3] & tri_ready[3]);
            #0.1;
            cycle = cycle + 1;
        end

        $display("%0d beats accepted, %0d triangles, %0d cycles with an unknown control output", accepted, triangles, unknown);
        if (unknown == 0 && accepted > 0 && triangles > 0)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL");
        $finish;
    end
endmodule
