// Core-domain registers and event counters of the register map
//
// An access arrives as a one-cycle access_valid from iqm_regport, with address
// and data held stable. Reads are combinational from the selected register.
// The reservation and TC map registers are clock gated per register.
module iqm_csr #(
    parameter NUM_VC = 1
) (
    input                       clk,
    input                       scan_en,
    input                       core_reset,
    input                       access_valid,
    input                       access_write,
    input                [11:0] access_addr,
    input                [31:0] access_wdata,
    output reg           [31:0] access_rdata,
    output reg            [3:0] port_enable_bits,
    output               [63:0] tc_map,
    output  [12*NUM_VC*7-1:0]   reserve_hdr,
    output  [12*NUM_VC*12-1:0]  reserve_data,
    output reg            [9:0] pool_hdr,
    output reg           [11:0] pool_data,
    output reg                  inject_arm,
    output reg                  inject_double,
    output reg            [2:0] inject_word,
    output reg            [5:0] inject_bit,
    input                       inject_done,
    input                 [3:0] port_enabled,
    input                 [3:0] port_idle,
    input                       enable_waiting,
    input                [10:0] free_cells,
    input                       count_corrected,
    input                       count_uncorrectable,
    input                       count_fc_error,
    input                       count_malformed,
    input                       count_drop,
    input                       count_stale_grant
);

    localparam NUM_QUEUES = 12 * NUM_VC;
    localparam [5:0] QUEUE_COUNT = NUM_QUEUES[5:0];
    localparam [31:0] ID_VALUE = 32'h49514D00 + NUM_VC;

    // Address decode
    wire write;
    wire port_enable_select;
    wire pool_hdr_select;
    wire pool_data_select;
    wire inject_select;
    wire tc_map_select;
    wire reserve_select;
    wire counter_select;

    assign write = access_valid & access_write;
    assign port_enable_select = (access_addr == 12'h001);
    assign pool_hdr_select = (access_addr == 12'h003);
    assign pool_data_select = (access_addr == 12'h004);
    assign inject_select = (access_addr == 12'h005);
    assign tc_map_select = (access_addr[11:2] == 10'h004);
    assign reserve_select = (access_addr[11:6] == 6'h01) & (access_addr[5:0] < QUEUE_COUNT);
    assign counter_select = (access_addr[11:3] == 9'h010) & (access_addr[2:0] < 3'd6);

    // Port enable and pool
    always @(posedge clk) begin
        if (core_reset) begin
            port_enable_bits <= 4'hF;
            pool_hdr <= 10'd64;
            pool_data <= 12'd512;
        end else if (write) begin
            if (port_enable_select) begin
                port_enable_bits <= access_wdata[3:0];
            end
            if (pool_hdr_select) begin
                pool_hdr <= access_wdata[9:0];
            end
            if (pool_data_select) begin
                pool_data <= access_wdata[11:0];
            end
        end
    end

    // Error injection, the arm bit clears once the flip is applied
    always @(posedge clk) begin
        if (core_reset) begin
            inject_arm <= 1'b0;
            inject_double <= 1'b0;
            inject_word <= 3'd0;
            inject_bit <= 6'd0;
        end else if (write & inject_select) begin
            inject_arm <= access_wdata[0];
            inject_double <= access_wdata[1];
            inject_word <= access_wdata[4:2];
            inject_bit <= access_wdata[10:5];
        end else if (inject_done) begin
            inject_arm <= 1'b0;
        end
    end

    // TC maps
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : port_map
            wire gated_clock;
            reg [15:0] map;

            iqm_clock_gate u_gate (
                .clk         (clk),
                .enable      (core_reset | (write & tc_map_select & (access_addr[1:0] == port))),
                .test_enable (scan_en),
                .gated_clock (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (core_reset) begin
                    map <= 16'd0;
                end else begin
                    map <= access_wdata[15:0];
                end
            end

            assign tc_map[16 * port +: 16] = map;
        end
    endgenerate

    // Queue reservations
    genvar queue;
    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : queue_reserve
            wire gated_clock;
            reg  [6:0] header;
            reg [10:0] data;

            iqm_clock_gate u_gate (
                .clk         (clk),
                .enable      (core_reset | (write & reserve_select & (access_addr[5:0] == queue))),
                .test_enable (scan_en),
                .gated_clock (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (core_reset) begin
                    header <= 7'd4;
                    data <= 11'd32;
                end else begin
                    header <= access_wdata[6:0];
                    data <= access_wdata[26:16];
                end
            end

            assign reserve_hdr[7 * queue +: 7] = header;
            assign reserve_data[12 * queue +: 12] = {1'b0, data};
        end
    endgenerate

    // Event counters, 16-bit saturating, cleared by a write
    wire [5:0] events;
    wire [95:0] counters;

    assign events = {count_stale_grant, count_drop, count_malformed, count_fc_error, count_uncorrectable, count_corrected};

    genvar counter;
    generate
        for (counter = 0; counter < 6; counter = counter + 1) begin : event_counter
            reg [15:0] count;

            // An event in the cycle of the clearing write counts as the first.
            always @(posedge clk) begin
                if (core_reset) begin
                    count <= 16'd0;
                end else if (write & counter_select & (access_addr[2:0] == counter)) begin
                    count <= {15'd0, events[counter]};
                end else if (events[counter] & ~(&count)) begin
                    count <= count + 16'd1;
                end
            end

            assign counters[16 * counter +: 16] = count;
        end
    endgenerate

    // Read mux
    reg [31:0] reserve_read;
    reg [15:0] counter_read;
    integer queue_index;
    integer counter_index;

    always @* begin
        reserve_read = 32'd0;
        for (queue_index = 0; queue_index < NUM_QUEUES; queue_index = queue_index + 1) begin
            if (access_addr[5:0] == queue_index[5:0]) begin
                reserve_read = {5'd0, reserve_data[12 * queue_index +: 11], 9'd0, reserve_hdr[7 * queue_index +: 7]};
            end
        end
    end

    always @* begin
        counter_read = 16'd0;
        for (counter_index = 0; counter_index < 6; counter_index = counter_index + 1) begin
            if (access_addr[2:0] == counter_index[2:0]) begin
                counter_read = counters[16 * counter_index +: 16];
            end
        end
    end

    always @* begin
        case (access_addr)
            12'h000: access_rdata = ID_VALUE;
            12'h001: access_rdata = {28'd0, port_enable_bits};
            12'h002: access_rdata = {15'd0, enable_waiting, 4'd0, port_idle, 4'd0, port_enabled};
            12'h003: access_rdata = {22'd0, pool_hdr};
            12'h004: access_rdata = {20'd0, pool_data};
            12'h005: access_rdata = {21'd0, inject_bit, inject_word, inject_double, inject_arm};
            12'h006: access_rdata = {21'd0, free_cells};
            default: access_rdata = 32'd0;
        endcase
        if (tc_map_select) begin
            access_rdata = {16'd0, tc_map[16 * access_addr[1:0] +: 16]};
        end
        if (reserve_select) begin
            access_rdata = reserve_read;
        end
        if (counter_select) begin
            access_rdata = {16'd0, counter_read};
        end
    end

endmodule
