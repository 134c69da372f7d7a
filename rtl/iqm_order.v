// Posted ordering per port and VC: arrival and grant counts, stamps and the IDO tracker.
// A non-posted or completion TLP is stamped with the posted arrival count, or
// with the posted grant count when RO or IDO lets it pass, and the requester
// holds it while older posted TLPs of its port and VC are waiting.
// The IDO tracker keeps one requester ID per port and VC while every waiting
// posted TLP carries it, and blocks IDO passing once two IDs are mixed.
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
    output     [NUM_VC*32-1:0]  posted_waiting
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
                end else begin
                    arrived[8*v +: 8] <= arrived_next[8*v +: 8];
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

endmodule
