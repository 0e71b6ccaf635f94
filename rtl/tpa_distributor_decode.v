module tpa_distributor_decode (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         beat_valid,
    input  wire [167:0] beat_data,
    output wire         beat_take,

    input  wire [7:0]   oldest_ptr,
    output reg  [7:0]   write_ptr,

    output wire         write_valid,
    output wire [2:0]   write_bank,
    output wire [7:0]   write_row,
    output wire [1:0]   write_count,
    output wire [127:0] write_data,

    input  wire         first_room,
    input  wire         second_room,
    output wire         push_first,
    output wire         push_second,
    output wire [95:0]  first_data,
    output wire [95:0]  second_data,
    output reg  [3:0]   walker_enable,
    output wire [3:0]   next_enable
);

    localparam RING_NORMAL = 2'd0;
    localparam RING_LINE = 2'd1;
    localparam RING_POINT = 2'd2;

    // beat kind
    wire [1:0] kind = beat_data[167:166];
    wire       pair_beat = beat_valid & (kind == 2'b00);
    wire       header_beat = beat_valid & (kind == 2'b01);
    wire       config_beat = beat_valid & (kind == 2'b10);

    // configuration
    wire [3:0] config_enable = beat_data[3:0];
    wire [6:0] config_threshold = beat_data[10:4];
    wire [6:0] clamped_threshold = config_threshold > 7'd94 ? 7'd94 : config_threshold;

    // limits are kept as 127 less the threshold, and a ring limit also less its span minus one, so a ring is admitted while the used rows do not exceed its limit
    reg [3:0] pending_enable;
    reg [6:0] pending_limit;
    reg [6:0] limit_base;

    assign next_enable = header_beat ? pending_enable : walker_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_enable <= 4'b1111;
            pending_limit <= 7'd127;
            walker_enable <= 4'b1111;
            limit_base <= 7'd127;
        end else begin
            if (config_beat && config_enable != 4'd0) begin
                pending_enable <= config_enable;
                pending_limit <= 7'd127 - clamped_threshold;
            end
            if (header_beat) begin
                walker_enable <= pending_enable;
                limit_base <= pending_limit;
            end
        end
    end

    // header fields
    wire [6:0]  head_edge0 = beat_data[6:0];
    wire [6:0]  head_edge1 = beat_data[13:7];
    wire [6:0]  head_edge2 = beat_data[20:14];
    wire        head_quad = beat_data[42];
    wire [6:0]  head_edge3 = head_quad ? beat_data[27:21] : 7'd0;
    wire [6:0]  head_u = beat_data[34:28];
    wire [6:0]  head_v = beat_data[41:35];
    wire [15:0] head_tag = beat_data[58:43];
    wire [5:0]  head_last_ring = head_quad ? head_v[6:1] : head_u[6:1];

    // ring 0 from the header
    wire [8:0] ring0_points_less1 = {2'd0, head_edge0} + {2'd0, head_edge1} + {2'd0, head_edge2} + {2'd0, head_edge3} - 9'd1;
    wire [6:0] ring0_last_pair = ring0_points_less1[7:1];
    wire [4:0] ring0_span_less1 = {1'b0, ring0_points_less1[7:4]};
    wire [6:0] ring0_limit = pending_limit - {2'd0, ring0_span_less1};

    // ring 1 from the header, where the end slot is the last pair plus the ring number mod 8 and its eighth is the span minus one
    wire [6:0] head_u_less2 = head_u - 7'd2;
    wire [6:0] head_v_less2 = head_v - 7'd2;
    wire [7:0] triple_u = {head_u, 1'b0} + {1'b0, head_u};
    wire [7:0] triangle_end_slot = triple_u - 8'd5;
    wire [7:0] triangle_last = triple_u - 8'd7;
    wire [7:0] quad_sum = {1'b0, head_u} + {1'b0, head_v};
    wire [7:0] quad_end_slot = quad_sum - 8'd4;
    wire [7:0] quad_last = quad_sum - 8'd5;
    wire [5:0] line_half = head_u[6:1];

    reg [1:0] ring1_kind;
    reg [7:0] ring1_end_slot;
    reg [6:0] ring1_last_pair;

    always @(*) begin
        if (head_quad ? head_v == 7'd2 && head_u == 7'd2 : head_u == 7'd2) begin
            ring1_kind = RING_POINT;
            ring1_end_slot = 8'd1;
            ring1_last_pair = 7'd0;
        end else if (head_quad && head_v == 7'd2) begin
            ring1_kind = RING_LINE;
            ring1_end_slot = {2'd0, line_half};
            ring1_last_pair = {1'b0, line_half - 6'd1};
        end else if (head_quad) begin
            ring1_kind = RING_NORMAL;
            ring1_end_slot = quad_end_slot;
            ring1_last_pair = quad_last[6:0];
        end else begin
            ring1_kind = RING_NORMAL;
            ring1_end_slot = {1'b0, triangle_end_slot[7:1]};
            ring1_last_pair = triangle_last[7:1];
        end
    end

    wire [27:0] ring1_edge = {head_quad ? head_v_less2 : 7'd0, head_u_less2, head_quad ? head_v_less2 : head_u_less2, head_u_less2};
    wire [6:0]  ring1_limit = pending_limit - {2'd0, ring1_end_slot[7:3]};

    // patch and ring state
    reg        in_patch;
    reg        quad;
    reg [15:0] tag;
    reg [5:0]  last_ring;
    reg [5:0]  ring;
    reg [6:0]  pair;

    // used rows, registered to shorten the admission path
    reg [7:0] used;

    always @(posedge clk) begin
        if (!rst_n) begin
            used <= 8'd0;
        end else begin
            used <= write_ptr - oldest_ptr;
        end
    end

    // current ring
    reg [27:0] current_edge;
    reg [1:0]  current_kind;
    reg [6:0]  current_last_pair;
    reg [4:0]  current_span_less1;
    reg [6:0]  current_limit;
    reg [6:0]  current_base;

    // next ring
    reg [27:0] next_edge;
    reg [1:0]  next_kind;
    reg [6:0]  next_last_pair;
    reg [7:0]  next_end_slot;
    reg [6:0]  next_limit;

    // previous ring
    reg [27:0] previous_edge;
    reg [6:0]  previous_base;

    // ring after next, stepped from the next ring
    wire [6:0] next_edge0 = next_edge[6:0];
    wire [6:0] next_edge1 = next_edge[13:7];
    wire [2:0] next_first_bank = ring[2:0] + 3'd1;
    wire [2:0] after_first_bank = ring[2:0] + 3'd2;
    wire       next_first_bank_wraps = next_first_bank == 3'd7;
    wire [5:0] next_half = next_edge0[6:1];
    wire [7:0] normal_end_slot = next_end_slot - {4'd0, next_first_bank_wraps, 1'b0, 1'b1, quad};
    wire [6:0] normal_last = next_last_pair - {4'd0, quad, ~quad, ~quad};
    wire [7:0] line_end_slot = next_first_bank_wraps ? {2'd0, next_half - 6'd1} : {2'd0, next_half} + {5'd0, next_first_bank};

    reg [1:0] after_kind;
    reg [7:0] after_end_slot;
    reg [6:0] after_last_pair;

    always @(*) begin
        if (quad ? next_edge1 == 7'd2 && next_edge0 == 7'd2 : next_edge0 == 7'd2) begin
            after_kind = RING_POINT;
            after_end_slot = {5'd0, after_first_bank};
            after_last_pair = 7'd0;
        end else if (quad && next_edge1 == 7'd2) begin
            after_kind = RING_LINE;
            after_end_slot = line_end_slot;
            after_last_pair = {1'b0, next_half - 6'd1};
        end else begin
            after_kind = RING_NORMAL;
            after_end_slot = normal_end_slot;
            after_last_pair = normal_last;
        end
    end

    wire [27:0] after_edge = {quad ? next_edge[27:21] - 7'd2 : 7'd0, next_edge[20:14] - 7'd2, next_edge1 - 7'd2, next_edge0 - 7'd2};
    wire [6:0]  after_limit = limit_base - {2'd0, after_end_slot[7:3]};

    // the used count misses an allocation made at the last edge, so no ring is admitted in the cycle after one
    reg        allocated;

    // pair beat
    wire       first = pair == 7'd0;
    wire       last = pair == current_last_pair;
    wire       final_ring = ring == last_ring;
    wire       stitch = ring != 6'd0;
    wire       interior = final_ring && current_kind == RING_NORMAL;
    wire [1:0] job_count = {1'b0, stitch} + {1'b0, interior};
    wire       admit = !allocated && used <= {1'b0, current_limit};
    wire       jobs_fit = job_count == 2'd0 || (first_room && (job_count == 2'd1 || second_room));
    wire       pair_ready = (!first || admit) && (!last || jobs_fit);
    wire       pair_take = pair_beat && in_patch && pair_ready;

    assign beat_take = beat_valid && (!pair_beat || !in_patch || pair_ready);

    // row write
    reg  [2:0] following_bank;
    reg  [7:0] following_row;

    wire [2:0] bank = first ? ring[2:0] : following_bank;
    wire [7:0] row = first ? write_ptr : following_row;
    wire       reread = final_ring && quad && current_kind == RING_NORMAL && !current_edge[0] && pair == {1'b0, current_edge[6:1]};
    wire [1:0] base_count = (!stitch || current_kind == RING_POINT) ? 2'd1 : 2'd2;

    assign write_valid = pair_take;
    assign write_bank = bank;
    assign write_row = row;
    assign write_count = base_count + {1'b0, reread};
    assign write_data = beat_data[127:0];

    always @(posedge clk) begin
        if (pair_take) begin
            following_bank <= bank + 3'd1;
            following_row <= row + {7'd0, bank == 3'd7};
        end
    end

    // jobs
    wire [6:0]  current_base_now = first ? write_ptr[6:0] : current_base;
    wire [95:0] stitch_job = {current_kind, current_edge, ring[2:0], current_base_now, previous_edge, ring[2:0] - 3'd1, previous_base, tag, quad, 1'b0};
    wire [95:0] interior_job = {2'd0, 28'd0, 3'd0, 7'd0, current_edge, ring[2:0], current_base_now, tag, quad, 1'b1};

    assign push_first = pair_take && last && (stitch || interior);
    assign push_second = pair_take && last && stitch && interior;
    assign first_data = stitch ? stitch_job : interior_job;
    assign second_data = interior_job;

    always @(posedge clk) begin
        if (!rst_n) begin
            allocated <= 1'b0;
        end else begin
            allocated <= pair_take && first;
        end
    end

    // write pointer and patch state
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 8'd0;
            in_patch <= 1'b0;
            ring <= 6'd0;
            pair <= 7'd0;
        end else if (header_beat) begin
            in_patch <= 1'b1;
            ring <= 6'd0;
            pair <= 7'd0;
        end else if (pair_take) begin
            if (first) begin
                write_ptr <= write_ptr + {3'd0, current_span_less1} + 8'd1;
            end
            if (!last) begin
                pair <= pair + 7'd1;
            end else if (final_ring) begin
                in_patch <= 1'b0;
            end else begin
                ring <= ring + 6'd1;
                pair <= 7'd0;
            end
        end
    end

    // ring geometry
    always @(posedge clk) begin
        if (header_beat) begin
            quad <= head_quad;
            tag <= head_tag;
            last_ring <= head_last_ring;
            current_edge <= {head_edge3, head_edge2, head_edge1, head_edge0};
            current_kind <= RING_NORMAL;
            current_last_pair <= ring0_last_pair;
            current_span_less1 <= ring0_span_less1;
            current_limit <= ring0_limit;
            next_edge <= ring1_edge;
            next_kind <= ring1_kind;
            next_last_pair <= ring1_last_pair;
            next_end_slot <= ring1_end_slot;
            next_limit <= ring1_limit;
        end else if (pair_take) begin
            if (first) begin
                current_base <= write_ptr[6:0];
            end
            if (last && !final_ring) begin
                previous_edge <= current_edge;
                previous_base <= current_base_now;
                current_edge <= next_edge;
                current_kind <= next_kind;
                current_last_pair <= next_last_pair;
                current_span_less1 <= next_end_slot[7:3];
                current_limit <= next_limit;
                next_edge <= after_edge;
                next_kind <= after_kind;
                next_last_pair <= after_last_pair;
                next_end_slot <= after_end_slot;
                next_limit <= after_limit;
            end
        end
    end

    // stream and free-space checks
    wire [5:0] beat_ring = beat_data[134:129];
    wire [6:0] beat_pair = beat_data[141:135];
    wire [8:0] threshold = 9'd127 - {2'd0, limit_base};
    wire [8:0] used_after = {1'b0, used} + {4'd0, current_span_less1} + 9'd1 + threshold;

    always @(posedge clk) begin
        if (rst_n) begin
            if (pair_beat) begin
                assert (in_patch) else $error("point pair outside a patch");
                assert (!in_patch || (beat_ring == ring && beat_pair == pair)) else $error("beat for ring %0d pair %0d, expected ring %0d pair %0d", beat_ring, beat_pair, ring, pair);
            end
            if (pair_take && first) begin
                assert (used_after <= 9'd128) else $error("free space below the threshold after allocating %0d rows", current_span_less1 + 5'd1);
            end
        end
    end

endmodule
