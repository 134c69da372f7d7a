// Flow-control credits: reservations, shared pool, borrow and repay, port enable and UpdateFC.
// Each queue keeps its advertised-and-unused (available), consumed (received) and
// borrowed credits and its room under the header limit (96 posted, 127 otherwise)
// and the 2047 data limit. An accepted TLP is taken from available and, if the
// pool, the queue limits and the committed space allow, borrowed and advertised
// again, while a release repays the pool first. Port enable and drain run one
// queue per cycle in a small sequencer, and the drain zeroes the queue's counters.
module iqm_credit #(
    parameter NUM_VC = 1
) (
    input                       clk,
    input                       core_reset,

    // configuration
    input      [3:0]            port_enable_bits,
    input      [NUM_VC*84-1:0]  reserve_hdr,
    input      [NUM_VC*144-1:0] reserve_data,
    input      [9:0]            pool_hdr,
    input      [11:0]           pool_data,
    output     [3:0]            port_enabled,
    output reg [3:0]            port_idle,
    output                      enable_waiting,

    // ingress
    input      [5:0]            check_queue,
    input      [8:0]            check_data,
    output                      check_ok,
    input                       accept_valid,
    input      [5:0]            accept_queue,
    input      [8:0]            accept_data,
    input      [3:0]            port_active,
    input                       cut_waiting,

    // storage
    input      [3:0]            port_busy,
    input                       release_valid,
    input      [5:0]            release_queue,
    input      [8:0]            release_data,

    // UpdateFC
    output reg                  fc_valid,
    output reg [1:0]            fc_port,
    output reg [1:0]            fc_vc,
    output reg [1:0]            fc_type,
    output reg [7:0]            fc_hdr,
    output reg [11:0]           fc_data
);

    localparam NUM_QUEUES = 12 * NUM_VC;
    localparam PORT_QUEUES = 3 * NUM_VC;
    localparam LAST_QUEUE = NUM_QUEUES - 1;
    localparam COMMIT_LIMIT = 3040;
    localparam QUEUE_HDR_LIMIT = 127;
    localparam POSTED_HDR_LIMIT = 96;
    localparam QUEUE_DATA_LIMIT = 2047;

    // RES reset value, loaded into every queue at core reset because ports come up enabled
    localparam RESET_HDR = 4;
    localparam RESET_DATA = 32;
    localparam RESET_ROOM = COMMIT_LIMIT - NUM_QUEUES * (7 * RESET_HDR + RESET_DATA);

    // queue record: room 7+13, borrowed 7+11, available 7+12, received 8+12
    localparam RECORD = 77;
    localparam [6:0]  RESET_ROOM_HDR = QUEUE_HDR_LIMIT - RESET_HDR;
    localparam [6:0]  RESET_POSTED_ROOM_HDR = POSTED_HDR_LIMIT - RESET_HDR;
    localparam [12:0] RESET_ROOM_DATA = QUEUE_DATA_LIMIT - RESET_DATA;
    localparam [6:0]  RESET_AVAIL_HDR = RESET_HDR;
    localparam [11:0] RESET_AVAIL_DATA = RESET_DATA;
    localparam [RECORD-1:0] RESET_RECORD = {
        RESET_ROOM_HDR, RESET_ROOM_DATA, 7'd0, 11'd0, RESET_AVAIL_HDR, RESET_AVAIL_DATA, 8'd0, 12'd0
    };
    localparam [RECORD-1:0] RESET_POSTED_RECORD = {
        RESET_POSTED_ROOM_HDR, RESET_ROOM_DATA, 7'd0, 11'd0, RESET_AVAIL_HDR, RESET_AVAIL_DATA, 8'd0, 12'd0
    };

    localparam STATE_IDLE = 3'd0;
    localparam STATE_LOAD = 3'd1;
    localparam STATE_WAIT = 3'd2;
    localparam STATE_CHECK = 3'd3;
    localparam STATE_DRAIN = 3'd4;

    // port, VC and type of a queue number
    function [1:0] queue_port;
        input [5:0] queue;
        integer i;
        // verilator lint_off UNUSEDSIGNAL
        integer value;
        // verilator lint_on UNUSEDSIGNAL
        begin
            queue_port = 2'd0;
            for (i = 0; i < NUM_QUEUES; i = i + 1) begin
                value = i / PORT_QUEUES;
                if (queue == i[5:0]) begin
                    queue_port = value[1:0];
                end
            end
        end
    endfunction

    function [1:0] queue_vc;
        input [5:0] queue;
        integer i;
        // verilator lint_off UNUSEDSIGNAL
        integer value;
        // verilator lint_on UNUSEDSIGNAL
        begin
            queue_vc = 2'd0;
            for (i = 0; i < NUM_QUEUES; i = i + 1) begin
                value = (i / 3) % NUM_VC;
                if (queue == i[5:0]) begin
                    queue_vc = value[1:0];
                end
            end
        end
    endfunction

    function [1:0] queue_type;
        input [5:0] queue;
        integer i;
        // verilator lint_off UNUSEDSIGNAL
        integer value;
        // verilator lint_on UNUSEDSIGNAL
        begin
            queue_type = 2'd0;
            for (i = 0; i < NUM_QUEUES; i = i + 1) begin
                value = i % 3;
                if (queue == i[5:0]) begin
                    queue_type = value[1:0];
                end
            end
        end
    endfunction

    // per-queue state
    reg  [NUM_QUEUES*RECORD-1:0] queue_state;
    reg  [NUM_QUEUES-1:0]        marked;
    wire [NUM_QUEUES*39-1:0]     advertised_record;
    wire [NUM_QUEUES*38-1:0]     holding_record;
    wire [NUM_QUEUES*19-1:0]     reserve_record;
    wire [NUM_QUEUES-1:0]        credit_fits;

    // station state
    reg [9:0]  pool_used_hdr;
    reg [11:0] pool_used_data;
    reg [11:0] commit_room;
    reg [3:0]  port_on;
    reg [3:0]  port_counted;
    reg [3:0]  space_wait;

    // configuration and storage inputs, registered
    reg [3:0]  enable_bits;
    reg [9:0]  pool_limit_hdr;
    reg [11:0] pool_limit_data;
    reg [3:0]  busy;
    reg [3:0]  active_delay1;
    reg [3:0]  active_delay2;

    always @(posedge clk) begin
        enable_bits <= port_enable_bits;
        pool_limit_hdr <= pool_hdr;
        pool_limit_data <= pool_data;
        busy <= port_busy;
        active_delay1 <= port_active;
        active_delay2 <= active_delay1;
    end

    // Writes of this cycle. Each is a whole queue record, and the copy registers
    // below take them too, so a copy always equals the queue it was loaded from.
    wire               fill_write;
    wire [5:0]         fill_write_queue;
    wire [RECORD-1:0]  fill_record;
    wire               accept_write;
    wire [RECORD-1:0]  accept_record;
    wire               repay_write;
    wire [5:0]         repay_write_queue;
    wire [RECORD-1:0]  repay_record;

    // credit check for the ingress
    // The arrival being applied in this cycle counts as not borrowing, which can
    // only make the check stricter than the counters after the update.
    reg  [6:0]  copy_avail_hdr;
    reg  [11:0] copy_avail_data;
    wire [9:0]  check_need_both = {1'b0, check_data} + {1'b0, accept_data};
    wire        check_same = accept_valid & (accept_queue == check_queue);
    wire        check_ok_both = (copy_avail_hdr > 7'd1) & (copy_avail_data >= {2'd0, check_need_both});
    wire        check_ok_alone;

    iqm_select #(.WIDTH(1), .COUNT(NUM_QUEUES)) u_check_select (
        .data     (credit_fits),
        .index    (check_queue),
        .selected (check_ok_alone)
    );

    assign check_ok = check_same ? check_ok_both : check_ok_alone;

    // arrival copy, loaded from the queue under check
    wire [RECORD-1:0] check_record;
    reg  [6:0]        copy_room_hdr;
    reg  [12:0]       copy_room_data;
    reg  [6:0]        copy_borrowed_hdr;
    reg  [10:0]       copy_borrowed_data;
    reg  [7:0]        copy_received_hdr;
    reg  [11:0]       copy_received_data;

    iqm_select #(.WIDTH(RECORD), .COUNT(NUM_QUEUES)) u_check_record (
        .data     (queue_state),
        .index    (check_queue),
        .selected (check_record)
    );

    always @(posedge clk) begin
        if (fill_write && fill_write_queue == check_queue) begin
            {copy_room_hdr, copy_room_data, copy_borrowed_hdr, copy_borrowed_data,
             copy_avail_hdr, copy_avail_data, copy_received_hdr, copy_received_data} <= fill_record;
        end else if (accept_write && accept_queue == check_queue) begin
            {copy_room_hdr, copy_room_data, copy_borrowed_hdr, copy_borrowed_data,
             copy_avail_hdr, copy_avail_data, copy_received_hdr, copy_received_data} <= accept_record;
        end else if (repay_write && repay_write_queue == check_queue) begin
            {copy_room_hdr, copy_room_data, copy_borrowed_hdr, copy_borrowed_data,
             copy_avail_hdr, copy_avail_data, copy_received_hdr, copy_received_data} <= repay_record;
        end else begin
            {copy_room_hdr, copy_room_data, copy_borrowed_hdr, copy_borrowed_data,
             copy_avail_hdr, copy_avail_data, copy_received_hdr, copy_received_data} <= check_record;
        end
    end

    // release input
    reg       release_in_valid;
    reg [5:0] release_in_queue;
    reg [8:0] release_in_data;

    always @(posedge clk) begin
        if (core_reset) begin
            release_in_valid <= 1'b0;
        end else begin
            release_in_valid <= release_valid;
        end
    end

    always @(posedge clk) begin
        release_in_queue <= release_queue;
        release_in_data <= release_data;
    end

    // repay decision, applied to the queue in the next cycle
    reg        repay_valid;
    reg [5:0]  repay_queue;
    reg        repay_hdr;
    reg [8:0]  repay_data;
    reg        advertise_hdr;
    reg [8:0]  advertise_data;

    wire [RECORD-1:0] release_record;

    iqm_select #(.WIDTH(RECORD), .COUNT(NUM_QUEUES)) u_release_record (
        .data     (queue_state),
        .index    (release_in_queue),
        .selected (release_record)
    );

    // The repay decided in the previous cycle is not yet in the borrowed count,
    // so we take it off here. A borrow in this cycle is not seen and is repaid
    // by a later release or at the port's drain.
    wire [1:0]  release_port = queue_port(release_in_queue);
    wire [6:0]  release_borrowed_hdr = release_record[56:50];
    wire [10:0] release_borrowed_data = release_record[49:39];
    wire        release_after = repay_valid & (repay_queue == release_in_queue);
    wire        release_prior_hdr = release_after & repay_hdr;
    wire [8:0]  release_prior_data = release_after ? repay_data : 9'd0;
    wire        release_repay_hdr = release_prior_hdr ? (release_borrowed_hdr > 7'd1) : (release_borrowed_hdr != 7'd0);
    wire [11:0] release_need = {3'd0, release_in_data} + {3'd0, release_prior_data};
    wire        release_covered = release_need <= {1'b0, release_borrowed_data};
    wire [8:0]  release_left = release_borrowed_data[8:0] - release_prior_data;
    wire [8:0]  release_excess = release_need[8:0] - release_borrowed_data[8:0];
    wire        release_on = port_on[release_port];

    always @(posedge clk) begin
        if (core_reset) begin
            repay_valid <= 1'b0;
        end else begin
            repay_valid <= release_in_valid;
        end
    end

    always @(posedge clk) begin
        repay_queue <= release_in_queue;
        repay_hdr <= release_repay_hdr;
        repay_data <= release_covered ? release_in_data : release_left;
        advertise_hdr <= release_on & ~release_repay_hdr;
        advertise_data <= (release_on & ~release_covered) ? release_excess : 9'd0;
    end

    // release copy, loaded from the released queue
    reg [6:0]  repay_room_hdr;
    reg [12:0] repay_room_data;
    reg [6:0]  repay_borrowed_hdr;
    reg [10:0] repay_borrowed_data;
    reg [6:0]  repay_avail_hdr;
    reg [11:0] repay_avail_data;
    reg [7:0]  repay_received_hdr;
    reg [11:0] repay_received_data;

    always @(posedge clk) begin
        if (fill_write && fill_write_queue == release_in_queue) begin
            {repay_room_hdr, repay_room_data, repay_borrowed_hdr, repay_borrowed_data,
             repay_avail_hdr, repay_avail_data, repay_received_hdr, repay_received_data} <= fill_record;
        end else if (accept_write && accept_queue == release_in_queue) begin
            {repay_room_hdr, repay_room_data, repay_borrowed_hdr, repay_borrowed_data,
             repay_avail_hdr, repay_avail_data, repay_received_hdr, repay_received_data} <= accept_record;
        end else if (repay_write && repay_write_queue == release_in_queue) begin
            {repay_room_hdr, repay_room_data, repay_borrowed_hdr, repay_borrowed_data,
             repay_avail_hdr, repay_avail_data, repay_received_hdr, repay_received_data} <= repay_record;
        end else begin
            {repay_room_hdr, repay_room_data, repay_borrowed_hdr, repay_borrowed_data,
             repay_avail_hdr, repay_avail_data, repay_received_hdr, repay_received_data} <= release_record;
        end
    end

    // sequencer
    reg [2:0]  state;
    reg [1:0]  sequence_port;
    reg [3:0]  sequence_step;
    reg [5:0]  sequence_queue;
    reg [15:0] enable_sum;

    // A port is quiet with no cell in the ingress pipeline for three cycles, no
    // stored TLP and no release in flight. It is registered to keep the ingress
    // off the enable decision.
    wire [3:0] release_pending;
    reg  [3:0] port_quiet;
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            assign release_pending[p] = (release_in_valid & (release_port == p)) |
                                        (repay_valid & (queue_port(repay_queue) == p));
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            port_quiet <= 4'd0;
        end else begin
            port_quiet <= ~port_active & ~active_delay1 & ~active_delay2 & ~busy & ~release_pending;
        end
    end

    wire       drain_work = port_counted[sequence_port] & ~port_on[sequence_port] & port_quiet[sequence_port];
    wire       enable_work = enable_bits[sequence_port] & ~port_counted[sequence_port] & port_quiet[sequence_port];
    wire       steps_done = sequence_step == PORT_QUEUES[3:0];
    wire       enable_go = (state == STATE_CHECK) & enable_bits[sequence_port] &
                           port_quiet[sequence_port] & (enable_sum <= {4'd0, commit_room});
    wire [5:0] port_first_queue = {4'd0, sequence_port} * PORT_QUEUES[5:0];

    always @(posedge clk) begin
        if (core_reset) begin
            state <= STATE_IDLE;
            sequence_port <= 2'd0;
            sequence_step <= 4'd0;
            sequence_queue <= 6'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    sequence_step <= 4'd0;
                    sequence_queue <= port_first_queue;
                    if (drain_work) begin
                        state <= STATE_DRAIN;
                    end else if (enable_work) begin
                        state <= STATE_LOAD;
                    end else begin
                        sequence_port <= sequence_port + 2'd1;
                    end
                end
                STATE_LOAD: begin
                    sequence_step <= sequence_step + 4'd1;
                    sequence_queue <= sequence_queue + 6'd1;
                    if (steps_done) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    state <= STATE_CHECK;
                end
                STATE_CHECK: begin
                    state <= STATE_IDLE;
                    sequence_port <= sequence_port + 2'd1;
                end
                default: begin
                    sequence_step <= sequence_step + 4'd1;
                    sequence_queue <= sequence_queue + 6'd1;
                    if (steps_done) begin
                        state <= STATE_IDLE;
                        sequence_port <= sequence_port + 2'd1;
                    end
                end
            endcase
        end
    end

    // port state
    always @(posedge clk) begin
        if (core_reset) begin
            port_on <= 4'hf;
            port_counted <= 4'hf;
            space_wait <= 4'd0;
        end else begin
            port_on <= port_on & enable_bits;
            space_wait <= space_wait & enable_bits;
            if (enable_go) begin
                port_on[sequence_port] <= 1'b1;
                port_counted[sequence_port] <= 1'b1;
                space_wait[sequence_port] <= 1'b0;
            end else if (state == STATE_CHECK) begin
                space_wait[sequence_port] <= enable_bits[sequence_port];
            end
            if (state == STATE_DRAIN && steps_done) begin
                port_counted[sequence_port] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            port_idle <= 4'd0;
        end else begin
            port_idle <= ~port_on & port_quiet;
        end
    end

    assign port_enabled = port_on;
    assign enable_waiting = |space_wait;

    // sequencer reads: the reservation at enable, the queue's holdings at drain
    wire [6:0]        load_hdr;
    wire [11:0]       load_data;
    wire [37:0]       sequence_record;

    iqm_select #(.WIDTH(19), .COUNT(NUM_QUEUES)) u_load_select (
        .data     (reserve_record),
        .index    (sequence_queue),
        .selected ({load_hdr, load_data})
    );

    iqm_select #(.WIDTH(38), .COUNT(NUM_QUEUES)) u_sequence_record (
        .data     (holding_record),
        .index    (sequence_queue),
        .selected (sequence_record)
    );

    wire        reading = (state == STATE_LOAD || state == STATE_DRAIN) && !steps_done;

    // sequencer read register
    reg        read_valid;
    reg        read_load;
    reg [5:0]  read_queue;
    reg [6:0]  read_hdr;
    reg [11:0] read_data;
    reg        read_posted;
    reg [37:0] read_record;

    always @(posedge clk) begin
        if (core_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= reading;
        end
    end

    always @(posedge clk) begin
        read_load <= state == STATE_LOAD;
        read_queue <= sequence_queue;
        read_posted <= queue_type(sequence_queue) == 2'd0;
        read_hdr <= load_hdr;
        read_data <= load_data;
        read_record <= sequence_record;
    end

    wire [6:0]  drain_room_hdr = read_record[37:31];
    wire [12:0] drain_room_data = read_record[30:18];
    wire [6:0]  drain_borrowed_hdr = read_record[17:11];
    wire [10:0] drain_borrowed_data = read_record[10:0];
    wire [6:0]  read_hdr_limit = read_posted ? POSTED_HDR_LIMIT[6:0] : QUEUE_HDR_LIMIT[6:0];
    wire [9:0]  load_hdr_times7 = {read_hdr, 3'd0} - {3'd0, read_hdr};
    wire [9:0]  drain_held_hdr = 10'd7 * {3'd0, read_hdr_limit - drain_room_hdr};
    wire [12:0] drain_held_data = 13'd2047 - drain_room_data;

    // sequencer fill, written two cycles after the read
    reg        fill_valid;
    reg        fill_load;
    reg [5:0]  fill_queue;
    reg [6:0]  fill_avail_hdr;
    reg [11:0] fill_avail_data;
    reg [6:0]  fill_room_hdr;
    reg [12:0] fill_room_data;
    reg [6:0]  fill_pool_hdr;
    reg [10:0] fill_pool_data;
    reg [12:0] fill_commit;

    always @(posedge clk) begin
        if (core_reset) begin
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= read_valid;
        end
    end

    // A drain zeroes the queue's counters, as the link partner does when its link
    // goes down, so the first update after the next enable is the reservation.
    always @(posedge clk) begin
        fill_load <= read_load;
        fill_queue <= read_queue;
        fill_pool_hdr <= drain_borrowed_hdr;
        fill_pool_data <= drain_borrowed_data;
        if (read_load) begin
            fill_avail_hdr <= read_hdr;
            fill_avail_data <= read_data;
            fill_room_hdr <= read_hdr_limit - read_hdr;
            fill_room_data <= 13'd2047 - {1'b0, read_data};
            fill_commit <= {3'd0, load_hdr_times7} + {1'b0, read_data};
        end else begin
            fill_avail_hdr <= 7'd0;
            fill_avail_data <= 12'd0;
            fill_room_hdr <= 7'd0;
            fill_room_data <= 13'd0;
            fill_commit <= {3'd0, drain_held_hdr} + drain_held_data;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            enable_sum <= 16'd0;
        end else if (fill_valid & fill_load) begin
            enable_sum <= enable_sum + {3'd0, fill_commit};
        end
    end

    assign fill_write = fill_valid;
    assign fill_write_queue = fill_queue;
    assign fill_record = {fill_room_hdr, fill_room_data, 7'd0, 11'd0,
                          fill_avail_hdr, fill_avail_data, 8'd0, 12'd0};

    // Room returned to the station by repays and drains. It is applied one cycle
    // late, which only delays borrowing and never lets it overrun.
    reg [7:0]  give_pool_hdr;
    reg [11:0] give_pool_data;
    reg [11:0] give_commit;

    wire [8:0] repay_commit = {5'd0, repay_hdr, repay_hdr, repay_hdr} + repay_data;

    always @(posedge clk) begin
        if (core_reset) begin
            give_pool_hdr <= 8'd0;
            give_pool_data <= 12'd0;
            give_commit <= 12'd0;
        end else begin
            give_pool_hdr <= {7'd0, repay_valid & repay_hdr} +
                             ((fill_valid & ~fill_load) ? {1'b0, fill_pool_hdr} : 8'd0);
            give_pool_data <= (repay_valid ? {3'd0, repay_data} : 12'd0) +
                              ((fill_valid & ~fill_load) ? {1'b0, fill_pool_data} : 12'd0);
            give_commit <= (repay_valid ? {3'd0, repay_commit} : 12'd0) +
                           ((fill_valid & ~fill_load) ? fill_commit[11:0] : 12'd0);
        end
    end

    // arrival: borrow decision from the copy
    // The rooms come from registers alone, so the arriving credits meet only a compare.
    wire [1:0]  accept_port = queue_port(accept_queue);
    wire [9:0]  accept_commit = {1'b0, accept_data} + 10'd7;
    wire [12:0] pool_room_data = {1'b0, pool_limit_data} - {1'b0, pool_used_data};
    wire [12:0] commit_room_data = {1'b0, commit_room} - 13'd7;

    wire borrow = accept_valid & port_on[accept_port] & ~enable_go &
                  (pool_used_hdr < pool_limit_hdr) &
                  ($signed(pool_room_data) >= $signed({4'd0, accept_data})) &
                  (copy_room_hdr != 7'd0) &
                  ($signed(copy_room_data) >= $signed({4'd0, accept_data})) &
                  ($signed(commit_room_data) >= $signed({4'd0, accept_data}));

    // A repay of the same queue lands in the same cycle, so its amounts are
    // folded into the arrival's update.
    wire        accept_with_repay = accept_valid & repay_valid & (repay_queue == accept_queue);
    wire        fold_hdr = accept_with_repay & repay_hdr;
    wire [8:0]  fold_data = accept_with_repay ? repay_data : 9'd0;
    wire        fold_advertise_hdr = accept_with_repay & advertise_hdr;
    wire [8:0]  fold_advertise_data = accept_with_repay ? advertise_data : 9'd0;

    wire [6:0]  keep_room_hdr = copy_room_hdr + {6'd0, fold_hdr};
    wire [6:0]  take_room_hdr = copy_room_hdr + {6'd0, fold_hdr} - 7'd1;
    wire [12:0] keep_room_data = copy_room_data + {4'd0, fold_data};
    wire [12:0] take_room_data = copy_room_data + {4'd0, fold_data} - {4'd0, accept_data};
    wire [6:0]  keep_borrowed_hdr = copy_borrowed_hdr - {6'd0, fold_hdr};
    wire [6:0]  take_borrowed_hdr = copy_borrowed_hdr - {6'd0, fold_hdr} + 7'd1;
    wire [10:0] keep_borrowed_data = copy_borrowed_data - {2'd0, fold_data};
    wire [10:0] take_borrowed_data = copy_borrowed_data - {2'd0, fold_data} + {2'd0, accept_data};
    wire [6:0]  keep_avail_hdr = copy_avail_hdr + {6'd0, fold_advertise_hdr};
    wire [6:0]  spend_avail_hdr = copy_avail_hdr + {6'd0, fold_advertise_hdr} - 7'd1;
    wire [11:0] keep_avail_data = copy_avail_data + {3'd0, fold_advertise_data};
    wire [11:0] spend_avail_data = copy_avail_data + {3'd0, fold_advertise_data} - {3'd0, accept_data};
    wire [7:0]  next_received_hdr = copy_received_hdr + 8'd1;
    wire [11:0] next_received_data = copy_received_data + {3'd0, accept_data};

    assign accept_write = accept_valid;
    assign accept_record = borrow ?
        {take_room_hdr, take_room_data, take_borrowed_hdr, take_borrowed_data,
         keep_avail_hdr, keep_avail_data, next_received_hdr, next_received_data} :
        {keep_room_hdr, keep_room_data, keep_borrowed_hdr, keep_borrowed_data,
         spend_avail_hdr, spend_avail_data, next_received_hdr, next_received_data};

    // release: repay and advertise, unless folded into an arrival
    wire repay_advertises = advertise_hdr | (advertise_data != 9'd0);

    assign repay_write = repay_valid & ~accept_with_repay;
    assign repay_write_queue = repay_queue;
    assign repay_record = {
        repay_room_hdr + {6'd0, repay_hdr},
        repay_room_data + {4'd0, repay_data},
        repay_borrowed_hdr - {6'd0, repay_hdr},
        repay_borrowed_data - {2'd0, repay_data},
        repay_avail_hdr + {6'd0, advertise_hdr},
        repay_avail_data + {3'd0, advertise_data},
        repay_received_hdr,
        repay_received_data
    };

    // station counters
    wire [9:0]  pool_hdr_base = pool_used_hdr - {2'd0, give_pool_hdr};
    wire [11:0] pool_data_base = pool_used_data - give_pool_data;
    wire [11:0] commit_base = commit_room + give_commit;
    wire [11:0] commit_borrow = commit_room + give_commit - {2'd0, accept_commit};
    wire [11:0] commit_enable = commit_room + give_commit - enable_sum[11:0];

    always @(posedge clk) begin
        if (core_reset) begin
            pool_used_hdr <= 10'd0;
            pool_used_data <= 12'd0;
            commit_room <= RESET_ROOM[11:0];
        end else begin
            pool_used_hdr <= borrow ? pool_hdr_base + 10'd1 : pool_hdr_base;
            pool_used_data <= borrow ? pool_data_base + {3'd0, accept_data} : pool_data_base;
            if (enable_go) begin
                commit_room <= commit_enable;
            end else if (borrow) begin
                commit_room <= commit_borrow;
            end else begin
                commit_room <= commit_base;
            end
        end
    end

    // UpdateFC pick, round robin over the marked queues of enabled ports
    // Yosys crashes when it extracts these two as state machines, so we keep them as plain registers
    (* fsm_encoding = "none" *) reg [5:0] pick_last;
    (* fsm_encoding = "none" *) reg [5:0] pick_queue;
    reg  [NUM_QUEUES-1:0] eligible;
    reg  [5:0]            pick_index;
    reg                   pick_valid;
    reg  [NUM_QUEUES-1:0] pick_clear;
    integer               i;

    // Nothing is picked while the ingress waits to cut a disabled port's TLP.
    // The marks stay set and go out in the usual order after the cut.
    always @* begin
        for (i = 0; i < NUM_QUEUES; i = i + 1) begin
            eligible[i] = marked[i] & port_on[queue_port(i[5:0])] & ~cut_waiting;
        end
        pick_index = 6'd0;
        for (i = NUM_QUEUES - 1; i >= 0; i = i - 1) begin
            if (eligible[i]) begin
                pick_index = i[5:0];
            end
        end
        for (i = NUM_QUEUES - 1; i >= 0; i = i - 1) begin
            if (eligible[i] && i[5:0] > pick_last) begin
                pick_index = i[5:0];
            end
        end
        for (i = 0; i < NUM_QUEUES; i = i + 1) begin
            pick_clear[i] = (|eligible) && (pick_index == i[5:0]);
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            pick_valid <= 1'b0;
            pick_last <= LAST_QUEUE[5:0];
        end else begin
            pick_valid <= |eligible;
            if (|eligible) begin
                pick_last <= pick_index;
            end
        end
    end

    always @(posedge clk) begin
        pick_queue <= pick_index;
    end

    // UpdateFC output, read one cycle after the pick so that it carries every
    // change made up to the clearing of the mark
    wire [1:0]  pick_port = queue_port(pick_queue);
    wire [7:0]  pick_received_hdr;
    wire [11:0] pick_received_data;
    wire [6:0]  pick_avail_hdr;
    wire [11:0] pick_avail_data;

    iqm_select #(.WIDTH(39), .COUNT(NUM_QUEUES)) u_pick_select (
        .data     (advertised_record),
        .index    (pick_queue),
        .selected ({pick_avail_hdr, pick_avail_data, pick_received_hdr, pick_received_data})
    );

    always @(posedge clk) begin
        if (core_reset) begin
            fc_valid <= 1'b0;
        end else begin
            fc_valid <= pick_valid & port_on[pick_port];
        end
    end

    always @(posedge clk) begin
        if (pick_valid & port_on[pick_port]) begin
            fc_port <= pick_port;
            fc_vc <= queue_vc(pick_queue);
            fc_type <= queue_type(pick_queue);
            fc_hdr <= pick_received_hdr + {1'b0, pick_avail_hdr};
            fc_data <= pick_received_data + pick_avail_data;
        end
    end

    // per-queue update: sequencer fill, else arrival, else release
    genvar q;
    generate
        for (q = 0; q < NUM_QUEUES; q = q + 1) begin : g_queue
            wire fill_here = fill_write & (fill_write_queue == q);
            wire accept_here = accept_write & (accept_queue == q);
            wire repay_here = repay_write & (repay_write_queue == q);

            assign advertised_record[39*q +: 39] = queue_state[RECORD*q +: 39];
            assign holding_record[38*q +: 38] = queue_state[RECORD*q+39 +: 38];

            // A posted reservation above the posted limit counts as the limit
            wire [RECORD-1:0] reset_record;
            wire [6:0]        reserve_hdr_used;

            if ((q % 3) == 0) begin : g_posted
                wire above = reserve_hdr[7*q +: 7] > POSTED_HDR_LIMIT[6:0];

                assign reserve_hdr_used = above ? POSTED_HDR_LIMIT[6:0] : reserve_hdr[7*q +: 7];
                assign reset_record = RESET_POSTED_RECORD;
            end else begin : g_other
                assign reserve_hdr_used = reserve_hdr[7*q +: 7];
                assign reset_record = RESET_RECORD;
            end

            assign reserve_record[19*q +: 19] = {reserve_hdr_used, reserve_data[12*q +: 12]};
            assign credit_fits[q] = (queue_state[RECORD*q+32 +: 7] != 7'd0) &
                                    (queue_state[RECORD*q+20 +: 12] >= {3'd0, check_data});

            always @(posedge clk) begin
                if (core_reset) begin
                    queue_state[RECORD*q +: RECORD] <= reset_record;
                end else if (fill_here) begin
                    queue_state[RECORD*q +: RECORD] <= fill_record;
                end else if (accept_here) begin
                    queue_state[RECORD*q +: RECORD] <= accept_record;
                end else if (repay_here) begin
                    queue_state[RECORD*q +: RECORD] <= repay_record;
                end
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    marked[q] <= 1'b1;
                end else begin
                    marked[q] <= (marked[q] & ~pick_clear[q]) |
                                 (fill_here & fill_load) |
                                 (accept_here & borrow) |
                                 (repay_valid & (repay_queue == q) & repay_advertises);
                end
            end
        end
    endgenerate

endmodule
