// Posted ordering per port and VC: arrival and grant counts, stamps and the IDO tracker.
// A non-posted or completion TLP is stamped with the posted arrival count, or
// with the posted grant count when RO or IDO lets it pass, and the requester
// holds it while older posted TLPs of its port and VC are waiting.
// The IDO tracker keeps one requester ID per port and VC while every waiting
// posted TLP carries it, and blocks IDO passing once two IDs are mixed.
// Every 32 posted grants we mark the TLPs then waiting unrequested in the other
// queues of the port and VC, and 96 grants later they skip the stamp test.
module iqm_order #(
    parameter NUM_VC = 1
) (
    input                       clk,
    input                       core_reset,

    // posted arrivals from the ingress at E3
    input                       tlp_end,
    input      [5:0]            tlp_end_queue,
    input      [15:0]           tlp_end_id,

    // stamp of the TLP whose first cell is decided in this cycle
    input      [3:0]            stamp_pv,
    input                       stamp_relaxed,
    input                       stamp_id_based,
    input      [15:0]           stamp_id,
    output     [7:0]            stamp,

    // grants that were not stale
    input                       grant_taken,
    input      [5:0]            grant_queue,

    output     [NUM_VC*32-1:0]  posted_granted,
    output     [NUM_VC*32-1:0]  posted_waiting,

    // wrap guard: requests and unrequested TLPs of every queue
    // verilator lint_off UNUSEDSIGNAL
    input      [NUM_VC*12-1:0]  request_select,
    input      [NUM_VC*84-1:0]  queue_unrequested,
    // verilator lint_on UNUSEDSIGNAL
    output     [NUM_VC*12-1:0]  stamp_skip
);

    localparam NUM_PV = 4 * NUM_VC;
    localparam NUM_QUEUES = 12 * NUM_VC;

    // port and VC pair of a queue, and whether it is the posted queue
    function [3:0] queue_pv;
        input [5:0] queue;
        integer i;
        // verilator lint_off UNUSEDSIGNAL
        integer value;
        // verilator lint_on UNUSEDSIGNAL
        begin
            queue_pv = 4'd0;
            for (i = 0; i < NUM_QUEUES; i = i + 1) begin
                value = i / 3;
                if (queue == i[5:0]) begin
                    queue_pv = value[3:0];
                end
            end
        end
    endfunction

    function queue_posted;
        input [5:0] queue;
        integer i;
        begin
            queue_posted = 1'b0;
            for (i = 0; i < NUM_QUEUES; i = i + 3) begin
                if (queue == i[5:0]) begin
                    queue_posted = 1'b1;
                end
            end
        end
    endfunction

    // registered grant
    reg       grant_valid;
    reg [5:0] grant_queue_held;

    always @(posedge clk) begin
        if (core_reset) begin
            grant_valid <= 1'b0;
        end else begin
            grant_valid <= grant_taken;
        end
    end

    always @(posedge clk) begin
        grant_queue_held <= grant_queue;
    end

    wire       arrival = tlp_end & queue_posted(tlp_end_queue);
    wire [3:0] arrival_pv = queue_pv(tlp_end_queue);
    wire       grant = grant_valid & queue_posted(grant_queue_held);
    wire [3:0] grant_pv = queue_pv(grant_queue_held);

    // counters and tracker
    reg  [NUM_PV*8-1:0]  arrived;
    reg  [NUM_PV*8-1:0]  granted;
    reg  [NUM_PV*8-1:0]  waiting;
    reg  [NUM_PV*16-1:0] shared_id;
    reg  [NUM_PV-1:0]    mixed;
    reg  [NUM_PV-1:0]    boundary;
    wire [NUM_PV*8-1:0]  arrived_next;
    wire [NUM_PV*41-1:0] pv_record;

    genvar v;
    generate
        for (v = 0; v < NUM_PV; v = v + 1) begin : g_pv
            wire arrive_here = arrival & (arrival_pv == v);
            wire grant_here = grant & (grant_pv == v);
            wire none_waiting = waiting[8*v +: 8] == 8'd0;

            assign arrived_next[8*v +: 8] = arrived[8*v +: 8] + {7'd0, arrive_here};
            assign pv_record[41*v +: 41] = {arrived_next[8*v +: 8], granted[8*v +: 8], waiting[8*v +: 8],
                                            shared_id[16*v +: 16], mixed[v]};

            always @(posedge clk) begin
                if (core_reset) begin
                    arrived[8*v +: 8] <= 8'd0;
                    granted[8*v +: 8] <= 8'd0;
                    waiting[8*v +: 8] <= 8'd0;
                    mixed[v] <= 1'b0;
                    boundary[v] <= 1'b0;
                end else begin
                    arrived[8*v +: 8] <= arrived_next[8*v +: 8];
                    boundary[v] <= grant_here & (granted[8*v +: 5] == 5'd31);
                    if (grant_here) begin
                        granted[8*v +: 8] <= granted[8*v +: 8] + 8'd1;
                    end
                    if (arrive_here & ~grant_here) begin
                        waiting[8*v +: 8] <= waiting[8*v +: 8] + 8'd1;
                    end else if (grant_here & ~arrive_here) begin
                        waiting[8*v +: 8] <= waiting[8*v +: 8] - 8'd1;
                    end
                    if (arrive_here) begin
                        if (none_waiting) begin
                            mixed[v] <= 1'b0;
                        end else if (tlp_end_id != shared_id[16*v +: 16]) begin
                            mixed[v] <= 1'b1;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (arrive_here & none_waiting) begin
                    shared_id[16*v +: 16] <= tlp_end_id;
                end
            end
        end
    endgenerate

    // Stamp. A posted TLP of the same port and VC that ended in the previous
    // cycle is counted in the next arrival count, and no IDO TLP passes behind it.
    wire        query_behind = arrival & (arrival_pv == stamp_pv);
    wire [7:0]  query_arrived;
    wire [7:0]  query_granted;
    wire [7:0]  query_waiting;
    wire [15:0] query_shared_id;
    wire        query_mixed;

    iqm_select #(.WIDTH(41), .COUNT(NUM_PV)) u_query_select (
        .data     (pv_record),
        .index    ({2'd0, stamp_pv}),
        .selected ({query_arrived, query_granted, query_waiting, query_shared_id, query_mixed})
    );

    wire        query_none_waiting = query_waiting == 8'd0;
    wire        query_id_free = ~query_mixed & (stamp_id != query_shared_id);
    wire        id_pass = stamp_id_based & ~query_behind & (query_none_waiting | query_id_free);
    wire        pass = stamp_relaxed | id_pass;

    assign stamp = pass ? query_granted : query_arrived;
    assign posted_granted = granted;
    assign posted_waiting = waiting;

    // Wrap guard. At each boundary (the grant count crossing a multiple of 32) a
    // queue notes its unrequested TLPs in mark_newest, and the marks move one
    // step on. The oldest mark becomes the skip count at the third boundary. A
    // request takes the oldest TLP, so it lowers every count by one.
    // The request is only a late select, and the boundary pulse is registered.
    genvar q;
    generate
        for (q = 0; q < NUM_QUEUES; q = q + 1) begin : g_queue
            if ((q % 3) == 0) begin : g_posted
                assign stamp_skip[q] = 1'b0;
            end else begin : g_ordered
                wire       request = request_select[q];
                wire       step = boundary[q / 3];
                reg  [6:0] mark_newest;
                reg  [6:0] mark_middle;
                reg  [6:0] mark_oldest;
                reg  [6:0] skip_count;
                reg        skip_flag;

                wire [6:0] skip_oldest = (skip_count > mark_oldest) ? skip_count : mark_oldest;
                wire [6:0] newest_base = step ? queue_unrequested[7*q +: 7] : mark_newest;
                wire [6:0] middle_base = step ? mark_newest : mark_middle;
                wire [6:0] oldest_base = step ? mark_middle : mark_oldest;
                wire [6:0] skip_base = step ? skip_oldest : skip_count;
                wire       skip_more = skip_base > 7'd1;
                wire       skip_one = skip_base == 7'd1;

                always @(posedge clk) begin
                    if (core_reset) begin
                        mark_newest <= 7'd0;
                        mark_middle <= 7'd0;
                        mark_oldest <= 7'd0;
                        skip_count <= 7'd0;
                        skip_flag <= 1'b0;
                    end else begin
                        mark_newest <= (request & (newest_base != 7'd0)) ? newest_base - 7'd1 : newest_base;
                        mark_middle <= (request & (middle_base != 7'd0)) ? middle_base - 7'd1 : middle_base;
                        mark_oldest <= (request & (oldest_base != 7'd0)) ? oldest_base - 7'd1 : oldest_base;
                        skip_count <= (request & (skip_base != 7'd0)) ? skip_base - 7'd1 : skip_base;
                        skip_flag <= skip_more | (skip_one & ~request);
                    end
                end

                assign stamp_skip[q] = skip_flag;
            end
        end
    endgenerate

endmodule
