// Four-state reset check of iqm
`timescale 1ns/1ps

module iqm_reset_tb;

    // Each reset pin is held low for the minimum number of cycles of its own
    // clock, and the reset ends at the second edge that samples the pin high
    // (Bowfell-IQM interface, Resets).
    localparam RESET_CYCLES = 4;
    localparam END_EDGES = 2;
    localparam WINDOW_CYCLES = 300;
    localparam real CORE_PERIOD = 1.0;
    localparam real REG_PERIOD = 10.013;
    localparam real SKEW = 0.1;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_reg_n = 1'b1;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #(0.37);
        forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
    end

    // Design, with every input idle
    wire          fc_valid;
    wire    [1:0] fc_port;
    wire    [1:0] fc_vc;
    wire    [1:0] fc_type;
    wire    [7:0] fc_hdr;
    wire   [11:0] fc_data;
    wire          xb_valid;
    wire          xb_sop;
    wire          xb_eop;
    wire    [5:0] xb_dest;
    wire          xb_err;
    wire          xb_nullify;
    wire  [511:0] xb_data;
    wire          arb_req_valid;
    wire    [5:0] arb_req_queue;
    wire    [5:0] arb_req_dest;
    wire    [6:0] arb_req_cells;
    wire          reg_ack;
    wire   [31:0] reg_rdata;
    wire   [15:0] scan_out;

    iqm dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .in_valid       (1'b0),
        .in_sop         (1'b0),
        .in_eop         (1'b0),
        .in_port        (2'd0),
        .in_dest        (6'd0),
        .in_data        (512'd0),
        .fc_valid       (fc_valid),
        .fc_port        (fc_port),
        .fc_vc          (fc_vc),
        .fc_type        (fc_type),
        .fc_hdr         (fc_hdr),
        .fc_data        (fc_data),
        .xb_valid       (xb_valid),
        .xb_sop         (xb_sop),
        .xb_eop         (xb_eop),
        .xb_dest        (xb_dest),
        .xb_err         (xb_err),
        .xb_nullify     (xb_nullify),
        .xb_data        (xb_data),
        .arb_req_valid  (arb_req_valid),
        .arb_req_queue  (arb_req_queue),
        .arb_req_dest   (arb_req_dest),
        .arb_req_cells  (arb_req_cells),
        .arb_req_credit (3'd0),
        .arb_gnt_valid  (1'b0),
        .arb_gnt_queue  (6'd0),
        .clk_reg        (clk_reg),
        .rst_reg_n      (rst_reg_n),
        .reg_req        (1'b0),
        .reg_we         (1'b0),
        .reg_addr       (12'd0),
        .reg_wdata      (32'd0),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // Control outputs
    // These are defined after a reset of their domain (Bowfell-IQM interface,
    // Ports). The other outputs are left out: xb_data carries cells, fc_port,
    // fc_vc, fc_type, fc_hdr, fc_data, xb_dest and the arb_req_ fields are
    // undefined until their first valid cycle, reg_rdata is undefined until
    // the first read, and scan_out is not used in functional mode.
    wire [6:0] core_controls = {fc_valid, xb_valid, xb_sop, xb_eop, xb_err, xb_nullify, arb_req_valid};
    wire [0:0] reg_controls = {reg_ack};

    // Monitors
    // A domain is checked on every falling edge of its clock from the end of
    // its reset on, except while its own reset is in progress. The register
    // block is checked only after a core reset that began once the register
    // port reset had been asserted, because before that the register port may
    // hold a request from its unknown start state, which the core performs
    // after its reset.
    reg core_check = 1'b0;
    reg reg_check = 1'b0;
    reg csr_check = 1'b0;
    reg reg_reset_seen = 1'b0;
    reg [8*24-1:0] phase = "";
    integer core_samples = 0;
    integer reg_samples = 0;
    integer csr_samples = 0;
    integer unknowns = 0;
    integer csr_unknowns = 0;
    integer reports = 0;
    reg [8*160-1:0] csr_unknown_names;

    // Totals at the start of the phase
    integer phase_core_samples;
    integer phase_reg_samples;
    integer phase_csr_samples;
    integer phase_unknowns;
    integer phase_csr_unknowns;

    task check_csr;
        input [8*20-1:0] name;
        input [1023:0] value;
        begin
            if (^value === 1'bx) begin
                $sformat(csr_unknown_names, "%0s %0s", csr_unknown_names, name);
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (core_check) begin
            core_samples = core_samples + 1;
            if (^core_controls === 1'bx) begin
                unknowns = unknowns + 1;
                if (reports < 3) begin
                    $display("reset_sim: core outputs unknown after %0s reset at %0.3f ns: fc_valid %b xb_valid %b xb_sop %b xb_eop %b xb_err %b xb_nullify %b arb_req_valid %b",
                             phase, $realtime, fc_valid, xb_valid, xb_sop, xb_eop, xb_err, xb_nullify, arb_req_valid);
                end
                reports = reports + 1;
            end
        end
        if (csr_check) begin
            csr_samples = csr_samples + 1;
            csr_unknown_names = "";
            check_csr("port_enable_bits", dut.u_csr.port_enable_bits);
            check_csr("tc_map", dut.u_csr.tc_map);
            check_csr("reserve_hdr", dut.u_csr.reserve_hdr);
            check_csr("reserve_data", dut.u_csr.reserve_data);
            check_csr("pool_hdr", dut.u_csr.pool_hdr);
            check_csr("pool_data", dut.u_csr.pool_data);
            check_csr("inject_arm", dut.u_csr.inject_arm);
            check_csr("inject_double", dut.u_csr.inject_double);
            check_csr("inject_word", dut.u_csr.inject_word);
            check_csr("inject_bit", dut.u_csr.inject_bit);
            if (csr_unknown_names != "") begin
                csr_unknowns = csr_unknowns + 1;
                if (reports < 3) begin
                    $display("reset_sim: register block outputs unknown after %0s reset at %0.3f ns:%0s", phase, $realtime, csr_unknown_names);
                end
                reports = reports + 1;
            end
        end
    end

    always @(negedge clk_reg) begin
        if (reg_check) begin
            reg_samples = reg_samples + 1;
            if (^reg_controls === 1'bx) begin
                unknowns = unknowns + 1;
                if (reports < 3) begin
                    $display("reset_sim: reg_ack unknown after %0s reset at %0.3f ns", phase, $realtime);
                end
                reports = reports + 1;
            end
        end
    end

    // Resets
    // The pin falls where the caller is, 0.1 ns after a clock edge.
    task hold_core_reset;
        reg csr_after;
        begin
            core_check = 1'b0;
            csr_check = 1'b0;
            csr_after = reg_reset_seen;
            rst_core_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk_core);
            #(SKEW);
            rst_core_n = 1'b1;
            repeat (END_EDGES) @(posedge clk_core);
            core_check = 1'b1;
            csr_check = csr_after;
        end
    endtask

    task hold_reg_reset;
        begin
            reg_check = 1'b0;
            rst_reg_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk_reg);
            #(SKEW);
            rst_reg_n = 1'b1;
            repeat (END_EDGES) @(posedge clk_reg);
            reg_check = 1'b1;
        end
    endtask

    // Both pins fall at the same time and each rises after its own minimum,
    // so the core reset ends long before the register port reset.
    task apply_reset;
        input [8*8-1:0] which;
        begin
            if (which == "core") begin
                @(posedge clk_core);
            end else begin
                @(posedge clk_reg);
            end
            #(SKEW);
            phase = which;
            phase_core_samples = core_samples;
            phase_reg_samples = reg_samples;
            phase_csr_samples = csr_samples;
            phase_unknowns = unknowns;
            phase_csr_unknowns = csr_unknowns;
            reports = 0;
            if (which != "core") begin
                reg_reset_seen = 1'b1;
            end

            if (which == "core") begin
                hold_core_reset;
            end else if (which == "reg") begin
                hold_reg_reset;
            end else begin
                fork
                    hold_core_reset;
                    hold_reg_reset;
                join
            end
            repeat (WINDOW_CYCLES) @(posedge clk_core);
            $display("reset_sim: %0s reset: %0d unknown in %0d core and %0d reg samples, register block unknown in %0d of %0d samples",
                     which, unknowns - phase_unknowns, core_samples - phase_core_samples, reg_samples - phase_reg_samples,
                     csr_unknowns - phase_csr_unknowns, csr_samples - phase_csr_samples);
        end
    endtask

    // Sequence
    // Every register starts unknown. +first selects the first reset, and the
    // other domain is then reset alone before each reset is repeated.
    reg [8*8-1:0] first;

    initial begin
        if (!$value$plusargs("first=%s", first)) begin
            first = "both";
        end

        if (first == "both") begin
            apply_reset("both");
        end else if (first == "core") begin
            apply_reset("core");
            apply_reset("reg");
        end else if (first == "reg") begin
            apply_reset("reg");
        end else begin
            $display("reset_sim: FAIL unknown +first=%0s", first);
            $finish;
        end
        apply_reset("core");
        apply_reset("reg");
        apply_reset("both");

        if (core_samples == 0 || reg_samples == 0 || csr_samples == 0) begin
            $display("reset_sim: FAIL first=%0s, too few samples (core %0d, reg %0d, register block %0d)",
                     first, core_samples, reg_samples, csr_samples);
        end else begin
            $display("reset_sim: %0s first=%0s, unknown control output samples %0d of %0d, unknown register block samples %0d of %0d",
                     (unknowns || csr_unknowns) ? "FAIL" : "PASS", first, unknowns, core_samples + reg_samples, csr_unknowns, csr_samples);
        end
        $finish;
    end

endmodule
