// Ingress control: sideband register, header decode and one TLP context per port.
// The sideband is registered with the cell at E1, the header of a first cell is
// decoded from the slices' rank 1 registers and registered at E2, and at E3 we
// register the write command, the end of a TLP and the credit take. A TLP is
// accepted or dropped whole at its first cell, and its later cells are counted
// against the header so that a malformed TLP never holds more cells than its credits.
// A TLP left open by a port disable is cut in the next free end slot. While it
// waits, the credit unit sends no UpdateFC, which bounds the wait.
module iqm_ingress #(
    parameter NUM_VC = 1
) (
    input             clk,
    input             core_reset,

    // ingress pins
    input             in_valid,
    input             in_sop,
    input             in_eop,
    input      [1:0]  in_port,
    input      [5:0]  in_dest,

    // rank 1 of slices 0 and 1
    input      [127:0] header0,
    input      [127:0] header1,

    // configuration
    input      [63:0] tc_map,
    input             inject_arm,
    input             arm_double,
    input      [2:0]  arm_word,
    input      [5:0]  arm_bit,
    output reg        inject_done,

    // slice pipeline enables and injection
    output            stage2_enable,
    output            stage3_enable,
    output reg        inject_valid,
    output reg        inject_double,
    output reg [2:0]  inject_word,
    output reg [5:0]  inject_bit,

    // credit check, answered within the cycle
    output     [5:0]  check_queue,
    output     [8:0]  check_data,
    input             check_ok,
    input      [3:0]  port_enabled,
    output reg        accept_valid,
    output reg [5:0]  accept_queue,
    output reg [8:0]  accept_data,
    output     [3:0]  port_active,
    output reg        cut_waiting,

    // ordering stamp, answered within the cycle
    output     [3:0]  stamp_pv,
    output            stamp_relaxed,
    output            stamp_id_based,
    output     [15:0] stamp_id,
    input      [7:0]  stamp,

    // write command and end of TLP
    output reg        cell_write,
    output reg [1:0]  cell_port,
    output reg        cell_first,
    output reg        tlp_end,
    output reg [1:0]  tlp_end_port,
    output reg [5:0]  tlp_end_queue,
    output reg [5:0]  tlp_end_dest,
    output reg [7:0]  tlp_end_stamp,
    output reg [8:0]  tlp_end_data,
    output reg        tlp_end_malformed,
    output reg [15:0] tlp_end_id,

    // counter pulses
    output reg        count_fc_error,
    output reg        count_malformed,
    output reg        count_drop
);

    // stage 1: sideband
    reg        valid1;
    reg        sop1;
    reg        eop1;
    reg [1:0]  port1;
    reg [5:0]  dest1;

    always @(posedge clk) begin
        if (core_reset) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= in_valid;
        end
    end

    always @(posedge clk) begin
        sop1 <= in_sop;
        eop1 <= in_eop;
        port1 <= in_port;
        dest1 <= in_dest;
    end

    // header decode on rank 1
    wire [1:0]  decode_class;
    wire [6:0]  decode_cells;
    wire [8:0]  decode_data;
    wire        decode_prefix_error;
    wire [2:0]  decode_tc;
    wire        decode_relaxed;
    wire        decode_id_based;
    wire [15:0] decode_id;

    iqm_header_decode u_decode (
        .header       ({header1, header0}),
        .tlp_class    (decode_class),
        .cells        (decode_cells),
        .data_credits (decode_data),
        .prefix_error (decode_prefix_error),
        .tc           (decode_tc),
        .relaxed      (decode_relaxed),
        .id_based     (decode_id_based),
        .tlp_id       (decode_id)
    );

    // VC from the port's TC map, then the queue number
    wire [15:0] port_tc_map = tc_map[16*port1 +: 16];
    wire [1:0]  decode_vc = port_tc_map[2*decode_tc +: 2];
    wire        decode_vc_bad = {1'b0, decode_vc} >= NUM_VC[2:0];
    wire [3:0]  decode_pv = port1 * NUM_VC[3:0] + {2'd0, decode_vc};
    wire [5:0]  decode_queue = {2'd0, decode_pv} * 6'd3 + {4'd0, decode_class};

    // stage 2: decoded header
    reg        valid2;
    reg        sop2;
    reg        eop2;
    reg [1:0]  port2;
    reg [5:0]  dest2;
    reg [6:0]  cells2;
    reg [8:0]  data2;
    reg        bad2;
    reg [5:0]  queue2;
    reg [3:0]  pv2;
    reg        relaxed2;
    reg        id_based2;
    reg [15:0] id2;

    always @(posedge clk) begin
        if (core_reset) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    always @(posedge clk) begin
        sop2 <= sop1;
        eop2 <= eop1;
        port2 <= port1;
        dest2 <= dest1;
        cells2 <= decode_cells;
        data2 <= decode_data;
        bad2 <= decode_prefix_error | decode_vc_bad;
        queue2 <= decode_queue;
        pv2 <= decode_pv;
        relaxed2 <= decode_relaxed & (decode_class == 2'd2);
        id_based2 <= decode_id_based & (decode_class != 2'd0);
        id2 <= decode_id;
    end

    assign stage2_enable = valid1;
    assign stage3_enable = valid2;
    assign check_queue = queue2;
    assign check_data = data2;

    // per-port TLP context
    // A TLP being dropped ends when its port's enable takes effect, so its
    // later cells are stray cells from then on.
    reg [3:0]  enabled_last;
    wire [3:0] enable_rise = port_enabled & ~enabled_last;
    reg [3:0]  context_open;
    reg [3:0]  context_discard;
    reg [3:0]  context_malformed;
    reg [27:0] context_remaining;
    reg [23:0] context_queue;
    reg [23:0] context_dest;
    reg [31:0] context_stamp;
    reg [35:0] context_data;
    reg [63:0] context_id;

    wire       open_now = context_open[port2];
    wire       enabled_now = port_enabled[port2];
    wire       discard_now = context_discard[port2] & ~enable_rise[port2];
    wire       malformed_now = context_malformed[port2];
    wire [6:0] remaining_now = context_remaining[7*port2 +: 7];
    wire       remaining_zero = remaining_now == 7'd0;
    wire       remaining_one = remaining_now == 7'd1;

    // cell decision
    wire start = valid2 & sop2;
    wire more = valid2 & ~sop2;
    wire start_cut = start & open_now;
    wire start_new = start & ~open_now & ~discard_now;
    wire start_discard = start & ~open_now & discard_now;
    wire start_bad = start_new & (~port_enabled[port2] | bad2);
    wire start_fc_error = start_new & port_enabled[port2] & ~bad2 & ~check_ok;
    wire accept = start_new & port_enabled[port2] & ~bad2 & check_ok;
    wire more_write = more & open_now & enabled_now & ~remaining_zero;
    wire more_extra = more & open_now & enabled_now & remaining_zero;
    wire more_stray = more & ~open_now & ~discard_now;
    wire more_cut = more & open_now & ~enabled_now;
    wire write_now = accept | more_write;
    wire end_single = accept & eop2;

    // TLPs cut off by a disable
    // A disabled port's open TLP ends at its own next cell, which is dropped, or
    // else in a cycle whose E2 cell ends no stored TLP, since one end fits per cycle.
    // A first cell on that port ends it through start_cut.
    wire [3:0] cut_pending = context_open & ~port_enabled;
    wire [1:0] cut_port = cut_pending[0] ? 2'd0 :
                          cut_pending[1] ? 2'd1 :
                          cut_pending[2] ? 2'd2 :
                          2'd3;

    // Only a cell that ends a stored TLP takes the slot, so a dropped TLP or a
    // stray cell with in_eop cannot hold up the cut. Ends of an open context are
    // known from registers. A one-cell TLP ends only on check_ok, which is kept
    // to the last mux of the end fields and off the cut port select.
    wire       slot_held = valid2 & open_now & (sop2 | eop2 | ~enabled_now);
    wire       cut_ready = ~slot_held & (|cut_pending);
    wire       cut_idle = cut_ready & ~end_single;
    wire [1:0] context_port = cut_ready ? cut_port : port2;

    // UpdateFC is held from the cycle after a cut falls due, so the other ports
    // can only spend credits they have already seen and a free slot must come.
    // Registered to keep the cut logic out of the UpdateFC pick (up to 36 wide).
    always @(posedge clk) begin
        if (core_reset) begin
            cut_waiting <= 1'b0;
        end else begin
            cut_waiting <= |cut_pending;
        end
    end

    // end of TLP
    wire end_more = more & open_now & enabled_now & eop2;
    wire end_now = end_single | end_more | start_cut | more_cut | cut_idle;
    wire end_malformed = end_single ? (cells2 != 7'd1) :
                         end_more ? (malformed_now | ~remaining_one) :
                         1'b1;

    // Stamp of a TLP, taken at its first cell. One port's TLPs never interleave,
    // so no posted TLP of the same port and VC can end between our first and
    // last cell, and the count is the same as at the end.
    assign stamp_pv = pv2;
    assign stamp_relaxed = relaxed2;
    assign stamp_id_based = id_based2;
    assign stamp_id = id2;

    // the ending TLP's own fields
    wire [5:0]  end_queue = end_single ? queue2 : context_queue[6*context_port +: 6];
    wire [5:0]  end_dest = end_single ? dest2 : context_dest[6*context_port +: 6];
    wire [7:0]  end_stamp = end_single ? stamp : context_stamp[8*context_port +: 8];
    wire [8:0]  end_data = end_single ? data2 : context_data[9*context_port +: 9];
    wire [15:0] end_id = end_single ? id2 : context_id[16*context_port +: 16];

    // context update
    always @(posedge clk) begin
        if (core_reset) begin
            context_open <= 4'd0;
            context_discard <= 4'd0;
            context_malformed <= 4'd0;
            enabled_last <= 4'hf;
        end else begin
            enabled_last <= port_enabled;
            context_discard <= context_discard & ~enable_rise;
            if (valid2) begin
                if (start) begin
                    context_open[port2] <= accept & ~eop2;
                    context_discard[port2] <= ~accept & ~eop2;
                    context_malformed[port2] <= 1'b0;
                end else if (open_now) begin
                    if (more_extra) begin
                        context_malformed[port2] <= 1'b1;
                    end
                    if (eop2 | ~enabled_now) begin
                        context_open[port2] <= 1'b0;
                    end
                end else if (eop2) begin
                    context_discard[port2] <= 1'b0;
                end
            end
            if (cut_idle) begin
                context_open[cut_port] <= 1'b0;
            end
        end
    end

    // Loaded on every first cell, accepted or not, to keep the credit answer off
    // these enables. The fields are only read while the TLP is open.
    integer slot;
    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (port2 == slot) begin
                if (start_new) begin
                    context_remaining[7*slot +: 7] <= cells2 - 7'd1;
                    context_queue[6*slot +: 6] <= queue2;
                    context_dest[6*slot +: 6] <= dest2;
                    context_stamp[8*slot +: 8] <= stamp;
                    context_data[9*slot +: 9] <= data2;
                    context_id[16*slot +: 16] <= id2;
                end else if (more_write) begin
                    context_remaining[7*slot +: 7] <= remaining_now - 7'd1;
                end
            end
        end
    end

    // stage 3: write command, end of TLP, credit take
    always @(posedge clk) begin
        if (core_reset) begin
            cell_write <= 1'b0;
            tlp_end <= 1'b0;
            accept_valid <= 1'b0;
            count_fc_error <= 1'b0;
            count_malformed <= 1'b0;
            count_drop <= 1'b0;
        end else begin
            cell_write <= write_now;
            tlp_end <= end_now;
            accept_valid <= accept;
            count_fc_error <= start_fc_error;
            count_malformed <= end_now & end_malformed;
            count_drop <= start_bad | start_cut | start_discard | more_stray | more_cut;
        end
    end

    always @(posedge clk) begin
        cell_port <= port2;
        cell_first <= accept;
        tlp_end_port <= end_single ? port2 : context_port;
        tlp_end_queue <= end_queue;
        tlp_end_dest <= end_dest;
        tlp_end_stamp <= end_stamp;
        tlp_end_data <= end_data;
        tlp_end_malformed <= end_malformed;
        tlp_end_id <= end_id;
        accept_queue <= queue2;
        accept_data <= data2;
    end

    // ports with a TLP open or a cell in the pipeline
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_active
            assign port_active[p] = context_open[p] |
                                    (valid1 & (port1 == p)) |
                                    (valid2 & (port2 == p)) |
                                    (cell_write & (cell_port == p)) |
                                    (tlp_end & (tlp_end_port == p));
        end
    endgenerate

    // Error injection. We raise inject_valid for every cell at stage 2 while armed
    // and only count it as applied when that cell is written, so a dropped cell
    // passes the injection on to the next written one.
    reg  inject_used;
    wire inject_hit = inject_valid & write_now;

    always @(posedge clk) begin
        if (core_reset) begin
            inject_valid <= 1'b0;
            inject_used <= 1'b0;
            inject_done <= 1'b0;
        end else begin
            inject_valid <= inject_arm & ~inject_used & ~inject_hit;
            inject_used <= inject_arm & (inject_used | inject_hit);
            inject_done <= inject_hit;
        end
    end

    always @(posedge clk) begin
        inject_double <= arm_double;
        inject_word <= arm_word;
        inject_bit <= arm_bit;
    end

endmodule
