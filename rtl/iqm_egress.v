// Egress: grants, pointer chase, bank reads and the crossbar sideband
//
// A registered grant is looked up in the requester's slot table and started at
// once or queued. The read pointer steps through the TLP one cell per cycle,
// taking the first, second and last cells from the descriptor and every other
// cell from the middle entry read at the previous edge, and the sideband
// follows each cell through the slices' capture and output stages.
module iqm_egress #(
    parameter NUM_VC = 1
) (
    input         clk,
    input         core_reset,

    // arbiter grant pins
    input         arb_gnt_valid,
    input   [5:0] arb_gnt_queue,

    // grant lookup in the requester
    output reg       grant_valid,
    output reg [5:0] grant_queue,
    input         grant_stale,
    input   [5:0] grant_slot,

    // slot table
    output        take_valid,
    output  [5:0] take_slot,
    input   [9:0] slot_first,
    input   [9:0] slot_second,
    input   [9:0] slot_last,
    input   [6:0] slot_cells,
    input   [5:0] slot_dest,
    input   [5:0] slot_queue,
    input         slot_malformed,
    input   [8:0] taken_data,

    // chase read port of the link macros
    output        chase_read,
    output  [9:0] chase_cell,
    input   [9:0] chase_next,

    // bank read and free
    output reg       read_valid,
    output reg [9:0] read_pointer,
    output        free_valid,
    output  [9:0] free_cell,

    // slice control
    output reg       capture_enable,
    output reg [1:0] capture_bank,
    output reg       output_enable,
    input   [3:0] single_error,
    input   [3:0] double_error,

    // crossbar sideband
    output reg       xb_valid,
    output reg       xb_sop,
    output reg       xb_eop,
    output reg [5:0] xb_dest,
    output reg       xb_err,
    output reg       xb_nullify,

    // departed TLP
    output reg       release_valid,
    output reg [5:0] release_queue,
    output reg [8:0] release_data,

    output reg       count_corrected,
    output reg       count_uncorrectable
);

    localparam NUM_SLOTS = 12 * NUM_VC + 24;
    localparam LAST_INDEX = NUM_SLOTS - 1;
    localparam [5:0] LAST_SLOT = LAST_INDEX[5:0];

    // grant input register
    always @(posedge clk) begin
        if (core_reset) begin
            grant_valid <= 1'b0;
        end else begin
            grant_valid <= arb_gnt_valid;
        end
    end

    always @(posedge clk) begin
        grant_queue <= arb_gnt_queue;
    end

    // grant FIFO of descriptors
    // It has one entry per descriptor of the requester, so it cannot overflow.
    // Bit 6 of a pointer flips at each wrap to tell a full FIFO from an empty one.
    reg   [5:0] fifo_slot [0:NUM_SLOTS-1];
    reg   [6:0] fifo_write;
    reg   [6:0] fifo_read;
    wire  [6:0] write_step;
    wire  [6:0] read_step;
    wire        fifo_any;
    wire        grant_new;

    assign write_step = (fifo_write[5:0] == LAST_SLOT) ? {~fifo_write[6], 6'd0} : (fifo_write + 7'd1);
    assign read_step = (fifo_read[5:0] == LAST_SLOT) ? {~fifo_read[6], 6'd0} : (fifo_read + 7'd1);
    assign fifo_any = fifo_write != fifo_read;
    assign grant_new = grant_valid & ~grant_stale;

    // current TLP
    reg   [6:0] remaining;
    reg         at_first;
    reg   [9:0] current_second;
    reg   [9:0] current_last;
    reg   [5:0] current_dest;
    reg   [5:0] current_queue;
    reg         current_malformed;
    reg         read_sop;
    reg         read_eop;

    wire        continuing;
    wire        start;
    wire        push;
    wire  [9:0] next_pointer;

    assign continuing = read_valid & (remaining != 7'd0);
    assign start = ~continuing & (fifo_any | grant_new);
    assign take_valid = start;
    assign take_slot = fifo_any ? fifo_slot[fifo_read[5:0]] : grant_slot;
    assign push = grant_new & ~(~continuing & ~fifo_any);

    // pointer chase
    assign next_pointer = ~continuing ? slot_first : at_first ? current_second : (remaining == 7'd1) ? current_last : chase_next;
    assign chase_read = continuing & (remaining >= 7'd3);
    assign chase_cell = next_pointer;

    always @(posedge clk) begin
        if (core_reset) begin
            fifo_write <= 7'd0;
            fifo_read <= 7'd0;
            read_valid <= 1'b0;
            remaining <= 7'd0;
        end else begin
            if (push) begin
                fifo_write <= write_step;
            end
            if (start & fifo_any) begin
                fifo_read <= read_step;
            end
            read_valid <= continuing | start;
            if (start) begin
                remaining <= slot_cells;
            end else if (continuing) begin
                remaining <= remaining - 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            fifo_slot[fifo_write[5:0]] <= grant_slot;
        end
        read_pointer <= next_pointer;
        at_first <= start;
        read_sop <= start;
        read_eop <= start ? (slot_cells == 7'd0) : (remaining == 7'd1);
        if (start) begin
            current_second <= slot_second;
            current_last <= slot_last;
            current_dest <= slot_dest;
            current_queue <= slot_queue;
            current_malformed <= slot_malformed;
        end
    end

    assign free_valid = read_valid;
    assign free_cell = read_pointer;

    // capture stage
    reg         capture_sop;
    reg         capture_eop;
    reg   [5:0] capture_dest;
    reg   [5:0] capture_queue;
    reg         capture_malformed;

    // output stage
    reg         output_sop;
    reg         output_eop;
    reg   [5:0] output_dest;
    reg   [5:0] output_queue;
    reg         output_malformed;

    wire        cell_double;

    assign cell_double = |double_error;

    always @(posedge clk) begin
        if (core_reset) begin
            capture_enable <= 1'b0;
            output_enable <= 1'b0;
            xb_valid <= 1'b0;
            xb_sop <= 1'b0;
            xb_eop <= 1'b0;
            xb_err <= 1'b0;
            xb_nullify <= 1'b0;
            count_corrected <= 1'b0;
            count_uncorrectable <= 1'b0;
        end else begin
            capture_enable <= read_valid;
            output_enable <= capture_enable;
            xb_valid <= output_enable;
            xb_sop <= output_enable & output_sop;
            xb_eop <= output_enable & output_eop;
            xb_err <= output_enable & cell_double;
            xb_nullify <= output_enable & output_eop & (output_malformed | cell_double);
            count_corrected <= output_enable & (|single_error);
            count_uncorrectable <= output_enable & cell_double;
        end
    end

    // Data credits of the TLP, as charged at its admission. They are loaded
    // in the cycle after the start and so line up with the capture stage.
    reg   [8:0] tlp_data;
    reg   [8:0] output_data;
    reg   [5:0] xb_queue;
    reg   [8:0] xb_data_credits;

    always @(posedge clk) begin
        capture_bank <= read_pointer[9:8];
        capture_sop <= read_sop;
        capture_eop <= read_eop;
        capture_dest <= current_dest;
        capture_queue <= current_queue;
        capture_malformed <= current_malformed;
        if (at_first) begin
            tlp_data <= taken_data;
        end
        output_sop <= capture_sop;
        output_eop <= capture_eop;
        output_dest <= capture_dest;
        output_queue <= capture_queue;
        output_malformed <= capture_malformed;
        output_data <= tlp_data;
        if (output_enable) begin
            xb_dest <= output_dest;
            xb_queue <= output_queue;
            xb_data_credits <= output_data;
        end
    end

    // departed TLP
    always @(posedge clk) begin
        if (core_reset) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= xb_valid & xb_eop;
        end
    end

    always @(posedge clk) begin
        release_queue <= xb_queue;
        release_data <= xb_data_credits;
    end

endmodule
