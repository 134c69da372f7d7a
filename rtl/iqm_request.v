// Requester: queue cursors, link walker, request issue and requested TLPs
//
// Each queue has a cursor on its oldest unrequested TLP, and a walker serves
// one queue per cycle, round robin, reading the cursor's first-cell entry (for
// the second and last cells) or its last-cell entry (for the TLP behind it),
// after which the request stage issues the request. A TLP is requested only
// once the entry behind it has been read, or while it is the last of its
// queue, so no entry is read after its cell could have been freed. A queue
// with nothing requested and ungranted uses its own slot in the arbiter, a
// further request takes a credit of its class, and every requested TLP holds
// a descriptor until the egress starts it.
module iqm_request #(
    parameter NUM_VC = 1
) (
    input         clk,
    input         core_reset,
    input         scan_en,

    // TLP that becomes the cursor of an empty queue
    input         direct_valid,
    input   [5:0] direct_queue,
    input   [9:0] direct_first,
    input   [9:0] direct_second,
    input   [9:0] direct_last,
    input   [6:0] direct_cells,
    input   [5:0] direct_dest,
    input   [7:0] direct_stamp,
    input   [8:0] direct_data,
    input         direct_malformed,
    input         tlp_end,
    input   [5:0] tlp_end_queue,

    // queue table
    input  [12*NUM_VC-1:0] queue_stored,
    input  [12*NUM_VC-1:0] queue_single,
    input  [12*NUM_VC-1:0] queue_pair,
    input  [12*NUM_VC-1:0] queue_eligible,
    input  [12*NUM_VC-1:0] queue_eligible2,
    input  [12*NUM_VC-1:0] queue_eligible3,

    // walker read port of the link macros
    output        walker_read,
    output  [9:0] walker_cell,
    input         walker_lost,
    input  [31:0] walker_entry,

    // ordering state per port and VC
    input  [32*NUM_VC-1:0] posted_granted,
    input  [32*NUM_VC-1:0] posted_waiting,
    // bits of posted queues are unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  [12*NUM_VC-1:0] stamp_skip,
    /* verilator lint_on UNUSEDSIGNAL */

    // arbiter requests
    output reg       arb_req_valid,
    output reg [5:0] arb_req_queue,
    output reg [5:0] arb_req_dest,
    output reg [6:0] arb_req_cells,
    input      [2:0] arb_req_credit,
    output [12*NUM_VC-1:0] request_select,

    // grant from the egress input register
    input         grant_valid,
    input   [5:0] grant_queue,
    output        grant_stale,
    output  [5:0] grant_slot,
    output reg       grant_taken,
    output reg [5:0] grant_taken_queue,
    output reg       count_stale_grant,

    // slot taken by the egress
    input         take_valid,
    input   [5:0] take_slot,
    output  [9:0] slot_first,
    output  [9:0] slot_second,
    output  [9:0] slot_last,
    output  [6:0] slot_cells,
    output  [5:0] slot_dest,
    output  [5:0] slot_queue,
    output        slot_malformed,
    output  [8:0] taken_data
);

    localparam NUM_QUEUES = 12 * NUM_VC;
    localparam NUM_SLOTS = 12 * NUM_VC + 24;

    localparam KIND_CHECK = 2'd0;
    localparam KIND_FIRST = 2'd1;
    localparam KIND_NEXT = 2'd2;

    integer item;

    // class and port/VC of every queue
    reg [NUM_QUEUES-1:0] class_mask [0:2];
    reg [NUM_QUEUES*8-1:0] queue_granted;
    reg [NUM_QUEUES*8-1:0] queue_waiting;

    always @* begin
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            class_mask[0][item] = (item % 3) == 0;
            class_mask[1][item] = (item % 3) == 1;
            class_mask[2][item] = (item % 3) == 2;
            queue_granted[8 * item +: 8] = posted_granted[8 * (item / 3) +: 8];
            queue_waiting[8 * item +: 8] = posted_waiting[8 * (item / 3) +: 8];
        end
    end

    // cursors
    wire [NUM_QUEUES*10-1:0] cursor_first;
    wire [NUM_QUEUES*10-1:0] cursor_second;
    wire [NUM_QUEUES*10-1:0] cursor_last;
    wire [NUM_QUEUES*7-1:0] cursor_cells;
    wire [NUM_QUEUES*6-1:0] cursor_dest;
    wire [NUM_QUEUES*8-1:0] cursor_stamp;
    wire [NUM_QUEUES*9-1:0] cursor_data;
    wire [NUM_QUEUES-1:0] cursor_malformed;
    wire [NUM_QUEUES-1:0] cursor_complete;
    wire [NUM_QUEUES-1:0] unheld;
    wire [NUM_QUEUES-1:0] queue_held;

    // request stage
    reg         served_valid;
    reg   [5:0] served_queue;
    reg  [NUM_QUEUES-1:0] served_onehot;
    reg   [1:0] served_class;
    reg         served_release;
    reg   [1:0] served_kind;
    reg         served_ok;
    reg   [9:0] copy_first;
    reg   [9:0] copy_second;
    reg   [9:0] copy_last;
    reg   [6:0] copy_cells;
    reg   [5:0] copy_dest;
    reg   [7:0] copy_stamp;
    reg   [8:0] copy_data;
    reg         copy_malformed;
    reg         copy_complete;

    // credits, descriptors and own slots
    // The flags are registered beside their counts to keep the walker's pick short.
    reg   [3:0] credit [0:2];
    reg   [2:0] credit_ok;
    reg  [NUM_SLOTS-1:0] slot_free;
    reg   [5:0] free_index;
    reg         slot_ok;
    reg  [NUM_QUEUES-1:0] requested_any;
    reg  [NUM_QUEUES-1:0] grantable_any;
    reg  [NUM_QUEUES-1:0] fired_last;

    genvar class_index;

    // served queue state
    wire [NUM_QUEUES-1:0] served_select;
    wire        served_stored_single;
    wire        served_stored_pair;
    wire        served_eligible2;
    wire        served_eligible3;
    wire        served_requested_any;
    reg   [7:0] served_granted;
    reg   [7:0] served_waiting;

    assign served_select = served_onehot & {NUM_QUEUES{served_valid}};
    assign served_stored_single = |(served_select & queue_single);
    assign served_stored_pair = |(served_select & queue_pair);
    assign served_eligible2 = |(served_select & queue_eligible2);
    assign served_eligible3 = |(served_select & queue_eligible3);
    assign served_requested_any = |(served_select & requested_any);

    always @* begin
        served_granted = 8'd0;
        served_waiting = 8'd0;
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            served_granted = served_granted | ({8{served_select[item]}} & queue_granted[8 * item +: 8]);
            served_waiting = served_waiting | ({8{served_select[item]}} & queue_waiting[8 * item +: 8]);
        end
    end

    // request issue
    wire        gate_ok;
    wire        fire;

    // A cursor that is the last of its queue may not be requested while a TLP joins behind it.
    assign gate_ok = (served_kind == KIND_NEXT) ? served_ok : (served_kind == KIND_CHECK) ? (served_stored_single & ~(tlp_end & (tlp_end_queue == served_queue))) : 1'b0;
    assign fire = served_valid & copy_complete & (~served_requested_any | credit_ok[served_class]) & slot_ok & served_release & gate_ok;

    assign request_select = served_select & {NUM_QUEUES{fire}};

    // cursor load from the walker's entry
    wire        walker_first_result;
    wire        entry_single;
    wire        entry_large;
    wire  [7:0] arrival_count;
    wire  [9:0] load_first;
    wire  [9:0] load_second;
    wire  [9:0] load_last;
    wire  [6:0] load_cells;
    wire  [5:0] load_dest;
    wire  [7:0] load_stamp;
    wire  [8:0] load_data;
    wire        load_malformed;
    wire        load_complete;

    // A one-cell TLP has size field 11xxxxx. Above 15 data credits its entry
    // holds them in place of the stamp, so the TLP takes the present posted
    // arrival count instead, which can only hold it longer.
    assign walker_first_result = served_kind == KIND_FIRST;
    assign entry_single = walker_entry[16] & walker_entry[15];
    assign entry_large = entry_single & walker_entry[14];
    assign arrival_count = served_granted + served_waiting;
    assign load_first = walker_first_result ? copy_first : walker_entry[9:0];
    assign load_second = walker_entry[9:0];
    assign load_last = walker_first_result ? walker_entry[19:10] : walker_entry[9:0];
    assign load_cells = walker_first_result ? copy_cells : entry_single ? 7'd0 : walker_entry[16:10];
    assign load_dest = walker_first_result ? copy_dest : walker_entry[22:17];
    assign load_stamp = walker_first_result ? copy_stamp : entry_large ? arrival_count : walker_entry[30:23];
    assign load_data = walker_first_result ? walker_entry[28:20] : entry_large ? {walker_entry[10], walker_entry[30:23]} : {5'd0, walker_entry[13:10]};
    assign load_malformed = walker_first_result ? copy_malformed : walker_entry[31];
    assign load_complete = walker_first_result | entry_single;

    wire        walker_load;

    assign walker_load = served_valid & served_ok & (walker_first_result | ((served_kind == KIND_NEXT) & fire));

    genvar queue;
    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : g_cursor
            wire direct_hit;
            wire walker_hit;
            wire load;
            wire cursor_clock;
            reg  [9:0] row_first;
            reg  [9:0] row_second;
            reg  [9:0] row_last;
            reg  [6:0] row_cells;
            reg  [5:0] row_dest;
            reg  [7:0] row_stamp;
            reg  [8:0] row_data;
            reg        row_malformed;
            reg        row_complete;

            assign direct_hit = direct_valid & (direct_queue == queue);
            assign walker_hit = walker_load & (served_queue == queue);
            assign load = direct_hit | walker_hit;

            iqm_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clock (cursor_clock)
            );

            always @(posedge cursor_clock) begin
                if (direct_hit) begin
                    row_first <= direct_first;
                    row_second <= direct_second;
                    row_last <= direct_last;
                    row_cells <= direct_cells;
                    row_dest <= direct_dest;
                    row_stamp <= direct_stamp;
                    row_data <= direct_data;
                    row_malformed <= direct_malformed;
                    row_complete <= 1'b1;
                end else begin
                    row_first <= load_first;
                    row_second <= load_second;
                    row_last <= load_last;
                    row_cells <= load_cells;
                    row_dest <= load_dest;
                    row_stamp <= load_stamp;
                    row_data <= load_data;
                    row_malformed <= load_malformed;
                    row_complete <= load_complete;
                end
            end

            assign cursor_first[10 * queue +: 10] = row_first;
            assign cursor_second[10 * queue +: 10] = row_second;
            assign cursor_last[10 * queue +: 10] = row_last;
            assign cursor_cells[7 * queue +: 7] = row_cells;
            assign cursor_dest[6 * queue +: 6] = row_dest;
            assign cursor_stamp[8 * queue +: 8] = row_stamp;
            assign cursor_data[9 * queue +: 9] = row_data;
            assign cursor_malformed[queue] = row_malformed;
            assign cursor_complete[queue] = row_complete;

            // sticky release of the hold rule
            if ((queue % 3) == 0) begin : g_posted
                assign unheld[queue] = 1'b1;
                assign queue_held[queue] = 1'b0;
            end else begin : g_ordered
                reg        released;
                wire [7:0] distance;
                wire       held;

                assign distance = cursor_stamp[8 * queue +: 8] - queue_granted[8 * queue +: 8];
                assign held = (distance != 8'd0) & (distance <= queue_waiting[8 * queue +: 8]) & ~stamp_skip[queue];

                always @(posedge clk) begin
                    if (core_reset) begin
                        released <= 1'b0;
                    end else if (direct_hit | (fire & served_select[queue])) begin
                        released <= 1'b0;
                    end else if (queue_stored[queue] & ~held) begin
                        released <= 1'b1;
                    end
                end

                assign unheld[queue] = released;
                assign queue_held[queue] = held;
            end
        end
    endgenerate

    // walker candidates
    reg  [NUM_QUEUES-1:0] candidate;
    reg  [NUM_QUEUES-1:0] candidate_high;
    reg  [NUM_QUEUES-1:0] pointer_mask;

    always @* begin
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            candidate[item] = queue_stored[item] & ~served_select[item] & (
                (~cursor_complete[item] & queue_eligible[item]) |
                (cursor_complete[item] & queue_eligible[item] & (queue_eligible2[item] | queue_single[item]) &
                 (~requested_any[item] | credit_ok[item % 3]) & slot_ok & unheld[item]));
            candidate_high[item] = candidate[item] & pointer_mask[item];
        end
    end

    // round robin pick
    // The lowest set bit is found with a prefix OR of logarithmic depth, once
    // above the pointer and once over all queues.
    reg  [NUM_QUEUES-1:0] below_high;
    reg  [NUM_QUEUES-1:0] below_all;
    reg  [NUM_QUEUES-1:0] above_pick;
    reg  [NUM_QUEUES-1:0] pick;
    reg   [5:0] pick_queue;
    wire        pick_any;
    integer     step;

    always @* begin
        below_high = candidate_high << 1;
        below_all = candidate << 1;
        for (step = 1; step < NUM_QUEUES; step = step * 2) begin
            below_high = below_high | (below_high << step);
            below_all = below_all | (below_all << step);
        end
        pick = (|candidate_high) ? (candidate_high & ~below_high) : (candidate & ~below_all);
        above_pick = (|candidate_high) ? below_high : below_all;
        pick_queue = 6'd0;
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            pick_queue = pick_queue | ({6{pick[item]}} & item[5:0]);
        end
    end

    assign pick_any = |candidate;

    // picked cursor
    reg   [1:0] pick_kind;
    reg   [9:0] pick_cell;
    reg   [9:0] pick_first;
    reg   [9:0] pick_second;
    reg   [9:0] pick_last;
    reg   [6:0] pick_cells;
    reg   [5:0] pick_dest;
    reg   [7:0] pick_stamp;
    reg   [8:0] pick_data;
    reg         pick_malformed;
    reg         pick_complete;

    always @* begin
        pick_kind = 2'd0;
        pick_cell = 10'd0;
        pick_first = 10'd0;
        pick_second = 10'd0;
        pick_last = 10'd0;
        pick_cells = 7'd0;
        pick_dest = 6'd0;
        pick_stamp = 8'd0;
        pick_data = 9'd0;
        pick_malformed = 1'b0;
        pick_complete = 1'b0;
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            pick_kind = pick_kind | ({2{pick[item]}} & (~cursor_complete[item] ? KIND_FIRST : queue_eligible2[item] ? KIND_NEXT : KIND_CHECK));
            pick_cell = pick_cell | ({10{pick[item]}} & (cursor_complete[item] ? cursor_last[10 * item +: 10] : cursor_first[10 * item +: 10]));
            pick_first = pick_first | ({10{pick[item]}} & cursor_first[10 * item +: 10]);
            pick_second = pick_second | ({10{pick[item]}} & cursor_second[10 * item +: 10]);
            pick_last = pick_last | ({10{pick[item]}} & cursor_last[10 * item +: 10]);
            pick_cells = pick_cells | ({7{pick[item]}} & cursor_cells[7 * item +: 7]);
            pick_dest = pick_dest | ({6{pick[item]}} & cursor_dest[6 * item +: 6]);
            pick_stamp = pick_stamp | ({8{pick[item]}} & cursor_stamp[8 * item +: 8]);
            pick_data = pick_data | ({9{pick[item]}} & cursor_data[9 * item +: 9]);
            pick_malformed = pick_malformed | (pick[item] & cursor_malformed[item]);
            pick_complete = pick_complete | (pick[item] & cursor_complete[item]);
        end
    end

    // chained read from the entry just read
    // When no other queue waits, the next read address comes straight from the
    // entry that just arrived, so one queue of one-cell TLPs requests every cycle.
    reg         chain_ready;
    reg   [1:0] chain_kind;
    reg   [9:0] chain_cell;
    wire        chain_valid;
    wire        use_chain;

    always @* begin
        chain_ready = 1'b0;
        chain_kind = KIND_CHECK;
        chain_cell = walker_entry[9:0];
        if (served_valid & served_ok & (served_kind == KIND_FIRST)) begin
            chain_cell = walker_entry[19:10];
            if (served_eligible2) begin
                chain_ready = 1'b1;
                chain_kind = KIND_NEXT;
            end else if (served_stored_single) begin
                chain_ready = 1'b1;
            end
        end else if (served_valid & served_ok & (served_kind == KIND_NEXT)) begin
            if (~entry_single) begin
                chain_ready = 1'b1;
                chain_kind = KIND_FIRST;
            end else if (served_eligible3) begin
                chain_ready = 1'b1;
                chain_kind = KIND_NEXT;
            end else if (served_stored_pair) begin
                chain_ready = 1'b1;
            end
        end
    end

    // hold rule for the next request stage
    // Posted grants only advance, so a hold tested a cycle early can only release late.
    wire  [1:0] pick_class;
    wire        pick_release;
    wire  [7:0] chain_distance;
    wire        chain_release;

    assign pick_class = {|(pick & class_mask[2]), |(pick & class_mask[1])};
    assign pick_release = |(pick & (unheld | ~queue_held));
    assign chain_distance = load_stamp - served_granted;
    assign chain_release = (served_class == 2'd0) | (chain_distance == 8'd0) | (chain_distance > served_waiting);

    // A chain after a last-cell entry holds only if the request stage fires, because the cursor moves on only then.
    assign chain_valid = chain_ready & ((served_kind != KIND_NEXT) | fire);
    assign use_chain = ~pick_any & chain_ready;

    // Read enables come from registered state alone, so the pick and the entry
    // just read only reach the address pins. A read that turns out not to be
    // needed, such as for a queue served only to be requested, is ignored.
    wire        chain_read;

    assign chain_read = served_valid & served_ok & (((served_kind == KIND_FIRST) & served_eligible2) | (served_kind == KIND_NEXT));
    assign walker_read = pick_any | chain_read;
    assign walker_cell = pick_any ? pick_cell : chain_cell;

    always @(posedge clk) begin
        if (core_reset) begin
            served_valid <= 1'b0;
            pointer_mask <= {NUM_QUEUES{1'b1}};
        end else begin
            served_valid <= use_chain ? chain_valid : pick_any;
            if (pick_any) begin
                pointer_mask <= (above_pick == {NUM_QUEUES{1'b0}}) ? {NUM_QUEUES{1'b1}} : above_pick;
            end
        end
    end

    always @(posedge clk) begin
        if (use_chain) begin
            served_release <= chain_release;
            served_kind <= chain_kind;
            served_ok <= (chain_kind == KIND_CHECK) | ~walker_lost;
            copy_first <= load_first;
            copy_second <= load_second;
            copy_last <= load_last;
            copy_cells <= load_cells;
            copy_dest <= load_dest;
            copy_stamp <= load_stamp;
            copy_data <= load_data;
            copy_malformed <= load_malformed;
            copy_complete <= load_complete;
        end else begin
            served_queue <= pick_queue;
            served_onehot <= pick;
            served_class <= pick_class;
            served_release <= pick_release;
            served_kind <= pick_kind;
            served_ok <= (pick_kind == KIND_CHECK) | ~walker_lost;
            copy_first <= pick_first;
            copy_second <= pick_second;
            copy_last <= pick_last;
            copy_cells <= pick_cells;
            copy_dest <= pick_dest;
            copy_stamp <= pick_stamp;
            copy_data <= pick_data;
            copy_malformed <= pick_malformed;
            copy_complete <= pick_complete;
        end
    end

    // request output
    always @(posedge clk) begin
        if (core_reset) begin
            arb_req_valid <= 1'b0;
        end else begin
            arb_req_valid <= fire;
        end
    end

    always @(posedge clk) begin
        if (fire) begin
            arb_req_queue <= served_queue;
            arb_req_dest <= copy_dest;
            arb_req_cells <= copy_cells + 7'd1;
        end
    end

    // requested TLPs per queue
    reg   [5:0] requested [0:NUM_QUEUES-1];
    reg   [5:0] head      [0:NUM_QUEUES-1];
    reg   [5:0] tail      [0:NUM_QUEUES-1];
    reg   [5:0] next      [0:NUM_SLOTS-1];

    wire [NUM_QUEUES-1:0] grant_select;
    reg   [5:0] grant_head;
    wire        grant_hit;

    assign grant_select = {{(NUM_QUEUES-1){1'b0}}, grant_valid} << grant_queue;

    always @* begin
        grant_head = 6'd0;
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            grant_head = grant_head | ({6{grant_select[item]}} & head[item]);
        end
    end

    // A grant in the egress input register was on the pins a cycle earlier,
    // and only requests on arb_req_valid before that cycle count for it: those
    // of the last two fires are left out.
    assign grant_stale = grant_valid & ~(|(grant_select & grantable_any));
    assign grant_hit = grant_valid & ~grant_stale;
    assign grant_slot = grant_head;

    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : g_list
            wire append;
            wire remove;

            assign append = fire & (served_queue == queue);
            assign remove = grant_hit & grant_select[queue];

            always @(posedge clk) begin
                if (core_reset) begin
                    requested[queue] <= 6'd0;
                    requested_any[queue] <= 1'b0;
                    grantable_any[queue] <= 1'b0;
                    fired_last[queue] <= 1'b0;
                end else begin
                    requested[queue] <= requested[queue] + {5'd0, append} - {5'd0, remove};
                    requested_any[queue] <= append | (requested[queue] > {5'd0, remove});
                    grantable_any[queue] <= requested[queue] > ({5'd0, remove} + {5'd0, fired_last[queue]});
                    fired_last[queue] <= append;
                end
            end

            always @(posedge clk) begin
                if (append & ((requested[queue] == 6'd0) | ((requested[queue] == 6'd1) & remove))) begin
                    head[queue] <= free_index;
                end else if (remove) begin
                    head[queue] <= next[head[queue]];
                end
                if (append) begin
                    tail[queue] <= free_index;
                end
            end
        end
    endgenerate

    reg   [5:0] served_requested;
    reg   [5:0] served_tail;

    always @* begin
        served_requested = 6'd0;
        served_tail = 6'd0;
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            served_requested = served_requested | ({6{served_select[item]}} & requested[item]);
            served_tail = served_tail | ({6{served_select[item]}} & tail[item]);
        end
    end

    always @(posedge clk) begin
        if (fire & served_requested_any) begin
            next[served_tail] <= free_index;
        end
    end

    // own slot check of requests that took a credit
    // The request stage decides a cycle ahead of the pins and sees grants two
    // cycles late, so it takes a credit whenever its queue still counts a
    // request. If the grants up to the request's own cycle on the pins took
    // every older request, the arbiter has put it in the queue's own slot, and
    // the credit is given back.
    wire        spend_any;
    wire        hit_now;
    wire        hit_first;
    wire        hit_second;
    reg         recheck_valid_first;
    reg   [5:0] recheck_queue_first;
    reg   [1:0] recheck_class_first;
    reg   [5:0] recheck_older_first;
    reg         recheck_valid_second;
    reg   [5:0] recheck_queue_second;
    reg   [1:0] recheck_class_second;
    reg   [5:0] recheck_older_second;
    wire        refund;

    assign spend_any = fire & served_requested_any;
    assign hit_now = grant_hit & (grant_queue == served_queue);
    assign hit_first = grant_hit & (grant_queue == recheck_queue_first) & (recheck_older_first != 6'd0);
    assign hit_second = grant_hit & (grant_queue == recheck_queue_second);
    assign refund = recheck_valid_second & ((recheck_older_second == 6'd0) | ((recheck_older_second == 6'd1) & hit_second));

    always @(posedge clk) begin
        if (core_reset) begin
            recheck_valid_first <= 1'b0;
            recheck_valid_second <= 1'b0;
        end else begin
            recheck_valid_first <= spend_any;
            recheck_valid_second <= recheck_valid_first;
        end
    end

    always @(posedge clk) begin
        recheck_queue_first <= served_queue;
        recheck_class_first <= served_class;
        recheck_older_first <= served_requested - {5'd0, hit_now};
        recheck_queue_second <= recheck_queue_first;
        recheck_class_second <= recheck_class_first;
        recheck_older_second <= recheck_older_first - {5'd0, hit_first};
    end

    // request credits per class
    generate
        for (class_index = 0; class_index < 3; class_index = class_index + 1) begin : g_credit
            wire       spend;
            wire       give_back;
            wire [4:0] sum;

            assign spend = spend_any & (served_class == class_index);
            assign give_back = refund & (recheck_class_second == class_index);
            assign sum = {1'b0, credit[class_index]} - {4'd0, spend} + {4'd0, arb_req_credit[class_index]} + {4'd0, give_back};

            always @(posedge clk) begin
                if (core_reset) begin
                    credit[class_index] <= 4'd8;
                    credit_ok[class_index] <= 1'b1;
                end else begin
                    credit[class_index] <= (sum > 5'd8) ? 4'd8 : sum[3:0];
                    credit_ok[class_index] <= arb_req_credit[class_index] | give_back | (spend ? (credit[class_index] >= 4'd2) : (credit[class_index] != 4'd0));
                end
            end
        end
    endgenerate

    // slot table
    wire [NUM_SLOTS*10-1:0] table_first;
    wire [NUM_SLOTS*10-1:0] table_second;
    wire [NUM_SLOTS*10-1:0] table_last;
    wire [NUM_SLOTS*7-1:0] table_cells;
    wire [NUM_SLOTS*6-1:0] table_dest;
    wire [NUM_SLOTS*6-1:0] table_queue;
    wire [NUM_SLOTS-1:0] table_malformed;
    wire [NUM_SLOTS*9-1:0] table_data;

    genvar slot;
    generate
        for (slot = 0; slot < NUM_SLOTS; slot = slot + 1) begin : g_slot
            wire write;
            wire slot_clock;
            reg  [9:0] row_first;
            reg  [9:0] row_second;
            reg  [9:0] row_last;
            reg  [6:0] row_cells;
            reg  [5:0] row_dest;
            reg  [5:0] row_queue;
            reg        row_malformed;
            reg  [8:0] row_data;

            assign write = fire & (free_index == slot);

            iqm_clock_gate u_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (scan_en),
                .gated_clock (slot_clock)
            );

            always @(posedge slot_clock) begin
                row_first <= copy_first;
                row_second <= copy_second;
                row_last <= copy_last;
                row_cells <= copy_cells;
                row_dest <= copy_dest;
                row_queue <= served_queue;
                row_malformed <= copy_malformed;
                row_data <= copy_data;
            end

            assign table_first[10 * slot +: 10] = row_first;
            assign table_second[10 * slot +: 10] = row_second;
            assign table_last[10 * slot +: 10] = row_last;
            assign table_cells[7 * slot +: 7] = row_cells;
            assign table_dest[6 * slot +: 6] = row_dest;
            assign table_queue[6 * slot +: 6] = row_queue;
            assign table_malformed[slot] = row_malformed;
            assign table_data[9 * slot +: 9] = row_data;
        end
    endgenerate

    // free descriptors
    // The next descriptor is found a cycle ahead, both for a cycle that fires
    // and for one that does not, so the fire only selects. A descriptor the
    // egress returns is offered from the cycle after.
    wire [NUM_SLOTS-1:0] taken;
    wire [NUM_SLOTS-1:0] returned;
    wire [NUM_SLOTS-1:0] free_after;
    reg   [5:0] lowest_free;
    reg   [5:0] lowest_after;

    assign taken = {{(NUM_SLOTS-1){1'b0}}, fire} << free_index;
    assign returned = {{(NUM_SLOTS-1){1'b0}}, take_valid} << take_slot;
    assign free_after = slot_free & ~({{(NUM_SLOTS-1){1'b0}}, 1'b1} << free_index);

    always @* begin
        lowest_free = 6'd0;
        lowest_after = 6'd0;
        for (item = NUM_SLOTS - 1; item >= 0; item = item - 1) begin
            if (slot_free[item]) begin
                lowest_free = item[5:0];
            end
            if (free_after[item]) begin
                lowest_after = item[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            slot_free <= {NUM_SLOTS{1'b1}};
            free_index <= 6'd0;
            slot_ok <= 1'b1;
        end else begin
            slot_free <= (slot_free & ~taken) | returned;
            free_index <= fire ? lowest_after : lowest_free;
            slot_ok <= fire ? (|free_after) : (|slot_free);
        end
    end

    assign slot_first = table_first[10 * take_slot +: 10];
    assign slot_second = table_second[10 * take_slot +: 10];
    assign slot_last = table_last[10 * take_slot +: 10];
    assign slot_cells = table_cells[7 * take_slot +: 7];
    assign slot_dest = table_dest[6 * take_slot +: 6];
    assign slot_queue = table_queue[6 * take_slot +: 6];
    assign slot_malformed = table_malformed[take_slot];

    // Data credits of the TLP started in the previous cycle. We read them a
    // cycle late to keep them off the path from take_slot into the egress. The
    // slot is offered again from that cycle, so it is written two edges after
    // the take at the earliest and still holds the TLP's descriptor here.
    reg   [5:0] taken_slot;

    always @(posedge clk) begin
        taken_slot <= take_slot;
    end

    assign taken_data = table_data[9 * taken_slot +: 9];

    // grant events
    always @(posedge clk) begin
        if (core_reset) begin
            grant_taken <= 1'b0;
            count_stale_grant <= 1'b0;
        end else begin
            grant_taken <= grant_hit;
            count_stale_grant <= grant_stale;
        end
    end

    always @(posedge clk) begin
        grant_taken_queue <= grant_queue;
    end

endmodule
