// Cell chains per ingress port and the queue table
//
// We follow the first, second and last two cells of each port's open TLP, and
// queue a middle cell's link entry once the cell after next arrives, so the
// second-to-last cell never gets one. At the end of a TLP we queue its
// first-cell entry and, when its queue still holds an unrequested TLP, the
// entry that links it behind that tail; otherwise it goes straight to the
// requester's cursor. The table counts unrequested and eligible TLPs per queue.
module iqm_queue #(
    parameter NUM_VC = 1
) (
    input         clk,
    input         core_reset,
    input         scan_en,

    // cell and TLP end from the ingress, stage E3
    input         cell_write,
    input   [1:0] cell_port,
    input         cell_first,
    input   [9:0] write_cell,
    input         tlp_end,
    input   [1:0] tlp_end_port,
    input   [5:0] tlp_end_queue,
    input   [5:0] tlp_end_dest,
    input   [7:0] tlp_end_stamp,
    input   [8:0] tlp_end_data,
    input         tlp_end_malformed,

    // link entries
    output        push_middle_valid,
    output  [9:0] push_middle_cell,
    output [31:0] push_middle_entry,
    output        push_first_valid,
    output  [9:0] push_first_cell,
    output [31:0] push_first_entry,
    output        push_link_valid,
    output  [9:0] push_link_cell,
    output [31:0] push_link_entry,
    output        push_end,
    output  [5:0] push_end_queue,
    input         eligible_valid,
    input   [5:0] eligible_queue,

    // TLP that becomes the cursor of an empty queue
    output        direct_valid,
    output  [5:0] direct_queue,
    output  [9:0] direct_first,
    output  [9:0] direct_second,
    output  [9:0] direct_last,
    output  [6:0] direct_cells,
    output  [5:0] direct_dest,
    output  [7:0] direct_stamp,
    output  [8:0] direct_data,
    output        direct_malformed,

    // requests and departures
    input  [12*NUM_VC-1:0] request_select,
    input         release_valid,
    input   [5:0] release_queue,

    // queue state for the requester
    output [12*NUM_VC-1:0] queue_stored,
    output [12*NUM_VC-1:0] queue_single,
    output [12*NUM_VC-1:0] queue_pair,
    output [12*NUM_VC-1:0] queue_eligible,
    output [12*NUM_VC-1:0] queue_eligible2,
    output [12*NUM_VC-1:0] queue_eligible3,
    output [12*NUM_VC*7-1:0] queue_unrequested,

    output  [3:0] port_busy
);

    localparam NUM_QUEUES = 12 * NUM_VC;
    localparam PORT_QUEUES = 3 * NUM_VC;

    // open TLP per ingress port
    reg   [3:0] open;
    reg   [6:0] cells      [0:3];
    reg   [9:0] first      [0:3];
    reg   [9:0] second     [0:3];
    reg   [9:0] last       [0:3];
    reg   [9:0] before_last [0:3];

    wire  [6:0] write_count;
    wire  [9:0] write_last;
    wire  [9:0] write_before_last;

    assign write_count = cells[cell_port];
    assign write_last = last[cell_port];
    assign write_before_last = before_last[cell_port];

    // middle entry of the cell before the previous one
    assign push_middle_valid = cell_write & ~cell_first & (write_count >= 7'd3);
    assign push_middle_cell = write_before_last;
    assign push_middle_entry = {22'd0, write_last};

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire hit;

            assign hit = cell_write & (cell_port == port);

            always @(posedge clk) begin
                if (hit) begin
                    if (cell_first) begin
                        first[port] <= write_cell;
                        cells[port] <= 7'd1;
                    end else begin
                        cells[port] <= cells[port] + 7'd1;
                    end
                    if (~cell_first & (cells[port] == 7'd1)) begin
                        second[port] <= write_cell;
                    end
                    before_last[port] <= last[port];
                    last[port] <= write_cell;
                end
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    open[port] <= 1'b0;
                end else if (tlp_end & (tlp_end_port == port)) begin
                    open[port] <= 1'b0;
                end else if (hit & cell_first) begin
                    open[port] <= 1'b1;
                end
            end
        end
    endgenerate

    // the ending TLP
    // A write of the ending port in the same cycle is always that TLP's last cell.
    wire        end_write;
    wire  [6:0] end_cells;
    wire  [9:0] end_first;
    wire  [9:0] end_second;
    wire  [9:0] end_last;
    wire        end_multiple;

    assign end_write = cell_write & (cell_port == tlp_end_port);
    assign end_cells = end_write ? (cell_first ? 7'd0 : cells[tlp_end_port]) : cells[tlp_end_port] - 7'd1;
    assign end_first = (end_write & cell_first) ? write_cell : first[tlp_end_port];
    assign end_multiple = end_cells != 7'd0;
    assign end_second = ~end_multiple ? end_first : (end_write & (end_cells == 7'd1)) ? write_cell : second[tlp_end_port];
    assign end_last = end_write ? write_cell : last[tlp_end_port];

    // queue table
    // A queue holds at most 127 TLPs, one for each header credit it may advertise.
    reg   [7:0] unrequested [0:NUM_QUEUES-1];
    reg   [7:0] eligible    [0:NUM_QUEUES-1];
    wire [NUM_QUEUES*10-1:0] tail_last;

    wire        end_linked;
    wire  [9:0] end_tail;

    reg         end_linked_any;
    reg   [9:0] end_tail_any;
    integer     item;

    always @* begin
        end_linked_any = 1'b0;
        end_tail_any = 10'd0;
        for (item = 0; item < NUM_QUEUES; item = item + 1) begin
            end_linked_any = end_linked_any | ((tlp_end_queue == item[5:0]) & queue_stored[item]);
            end_tail_any = end_tail_any | ({10{tlp_end_queue == item[5:0]}} & tail_last[10 * item +: 10]);
        end
    end

    assign end_linked = end_linked_any;
    assign end_tail = end_tail_any;

    // Size field and stamp of the linking entry. A one-cell TLP has no
    // first-cell entry, so its data credits go into the size field, or for 16
    // and more (only a malformed TLP has them) into the stamp field as well.
    wire        end_large;
    wire  [6:0] link_size;
    wire  [7:0] link_stamp;

    assign end_large = tlp_end_data[8:4] != 5'd0;
    assign link_size = end_multiple ? end_cells : end_large ? {6'b111000, tlp_end_data[8]} : {3'b110, tlp_end_data[3:0]};
    assign link_stamp = (~end_multiple & end_large) ? tlp_end_data[7:0] : tlp_end_stamp;

    assign push_first_valid = tlp_end & end_multiple;
    assign push_first_cell = end_first;
    assign push_first_entry = {3'd0, tlp_end_data, end_last, end_second};
    assign push_link_valid = tlp_end & end_linked;
    assign push_link_cell = end_tail;
    assign push_link_entry = {tlp_end_malformed, link_stamp, tlp_end_dest, link_size, end_first};
    assign push_end = tlp_end & (end_multiple | end_linked);
    assign push_end_queue = tlp_end_queue;

    assign direct_valid = tlp_end & ~end_linked;
    assign direct_queue = tlp_end_queue;
    assign direct_first = end_first;
    assign direct_second = end_second;
    assign direct_last = end_last;
    assign direct_cells = end_cells;
    assign direct_dest = tlp_end_dest;
    assign direct_stamp = tlp_end_stamp;
    assign direct_data = tlp_end_data;
    assign direct_malformed = tlp_end_malformed;

    genvar queue;
    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : g_queue
            wire enqueue;
            wire dequeue;
            wire now_eligible;
            wire tail_clock;
            reg  [9:0] row_tail;

            assign enqueue = tlp_end & (tlp_end_queue == queue);
            assign dequeue = request_select[queue];
            assign now_eligible = (eligible_valid & (eligible_queue == queue)) | (enqueue & ~push_end);

            // The flags are registered, and their next value only selects among
            // compares of the present counts, to keep the requester's pick short.
            wire unrequested_up;
            wire unrequested_down;
            wire eligible_up;
            wire eligible_down;
            reg  stored_flag;
            reg  single_flag;
            reg  pair_flag;
            reg  eligible_flag;
            reg  eligible2_flag;
            reg  eligible3_flag;

            assign unrequested_up = enqueue & ~dequeue;
            assign unrequested_down = dequeue & ~enqueue;
            assign eligible_up = now_eligible & ~dequeue;
            assign eligible_down = dequeue & ~now_eligible;

            always @(posedge clk) begin
                if (core_reset) begin
                    unrequested[queue] <= 8'd0;
                    eligible[queue] <= 8'd0;
                    stored_flag <= 1'b0;
                    single_flag <= 1'b0;
                    pair_flag <= 1'b0;
                    eligible_flag <= 1'b0;
                    eligible2_flag <= 1'b0;
                    eligible3_flag <= 1'b0;
                end else begin
                    unrequested[queue] <= unrequested[queue] + {7'd0, enqueue} - {7'd0, dequeue};
                    eligible[queue] <= eligible[queue] + {7'd0, now_eligible} - {7'd0, dequeue};
                    stored_flag <= unrequested_up | (unrequested_down ? (unrequested[queue] >= 8'd2) : stored_flag);
                    single_flag <= unrequested_up ? (unrequested[queue] == 8'd0) : unrequested_down ? (unrequested[queue] == 8'd2) : single_flag;
                    pair_flag <= unrequested_up ? (unrequested[queue] == 8'd1) : unrequested_down ? (unrequested[queue] == 8'd3) : pair_flag;
                    eligible_flag <= eligible_up | (eligible_down ? (eligible[queue] >= 8'd2) : eligible_flag);
                    eligible2_flag <= eligible_up ? (eligible[queue] >= 8'd1) : eligible_down ? (eligible[queue] >= 8'd3) : eligible2_flag;
                    eligible3_flag <= eligible_up ? (eligible[queue] >= 8'd2) : eligible_down ? (eligible[queue] >= 8'd4) : eligible3_flag;
                end
            end

            iqm_clock_gate u_tail_gate (
                .clk         (clk),
                .enable      (enqueue),
                .test_enable (scan_en),
                .gated_clock (tail_clock)
            );

            always @(posedge tail_clock) begin
                row_tail <= end_last;
            end

            assign tail_last[10 * queue +: 10] = row_tail;

            assign queue_stored[queue] = stored_flag;
            assign queue_single[queue] = single_flag;
            assign queue_pair[queue] = pair_flag;
            assign queue_eligible[queue] = eligible_flag;
            assign queue_eligible2[queue] = eligible2_flag;
            assign queue_eligible3[queue] = eligible3_flag;
            assign queue_unrequested[7 * queue +: 7] = unrequested[queue][6:0];
        end
    endgenerate

    // TLPs held per ingress port until they leave
    reg  [10:0] held_tlps [0:3];
    wire  [1:0] release_port;

    assign release_port = (release_queue >= 3 * PORT_QUEUES) ? 2'd3 : (release_queue >= 2 * PORT_QUEUES) ? 2'd2 : (release_queue >= PORT_QUEUES) ? 2'd1 : 2'd0;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_busy
            wire arrive;
            wire leave;

            assign arrive = tlp_end & (tlp_end_port == port);
            assign leave = release_valid & (release_port == port);

            always @(posedge clk) begin
                if (core_reset) begin
                    held_tlps[port] <= 11'd0;
                end else begin
                    held_tlps[port] <= held_tlps[port] + {10'd0, arrive} - {10'd0, leave};
                end
            end

            assign port_busy[port] = open[port] | (held_tlps[port] != 11'd0);
        end
    endgenerate

endmodule
