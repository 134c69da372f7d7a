// Register port accesses across a core reset, timed against clk_reg
`timescale 1ns/1ps

module iqm_regport_tb;

    // Sweep, times in ps
    // The reset pin falls at a fraction of a nanosecond that never meets a
    // clk_core edge, so the reset synchronizer has no race in simulation.
    localparam integer CORE_PERIOD = 1000;
    parameter integer PHASES = 53;
    localparam integer PHASE_STEP = 19;
    parameter integer STARTS = 58;
    localparam integer START_FIRST = -12150;
    localparam integer START_STEP = 900;
    localparam integer LENGTH_FIRST = 4;
    parameter integer LENGTH_LAST = 20;
    parameter integer LONG_LENGTHS = 2;
    localparam integer LONG_FIRST = 32;

    localparam integer HANDSHAKE_LIMIT = 100;
    parameter integer PRINT_LIMIT = 8;
    localparam [11:0] ADDRESS = 12'h003;
    localparam [31:0] RESET_VALUE = 32'h0000_0040;

    // Clocks
    // clk_reg rises PHASE ps after a clk_core edge. A new phase stretches one
    // low time of clk_reg, which the handshake does not notice.
    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    integer phase = 0;
    integer reg_phase = 0;
    integer shift;

    always #0.5 clk_core = ~clk_core;

    initial begin
        #0.5;
        forever begin
            clk_reg = 1'b1;
            #5.0 clk_reg = 1'b0;
            shift = (phase - reg_phase + CORE_PERIOD) % CORE_PERIOD;
            reg_phase = phase;
            #(5.0 + shift / 1000.0);
        end
    end

    function longint now();
        now = longint'($realtime * 1000.0);
    endfunction

    // Resets, synchronized as in iqm
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;
    wire core_reset;
    wire reg_reset;

    iqm_reset_sync u_core_reset_sync (
        .clk     (clk_core),
        .reset_n (rst_core_n),
        .reset   (core_reset)
    );

    iqm_reset_sync u_reg_reset_sync (
        .clk     (clk_reg),
        .reset_n (rst_reg_n),
        .reset   (reg_reset)
    );

    // Design
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        access_valid;
    wire        access_write;
    wire [11:0] access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    iqm_regport dut (
        .clk_reg      (clk_reg),
        .reg_reset    (reg_reset),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk_core     (clk_core),
        .core_reset   (core_reset),
        .rst_reg_n    (rst_reg_n),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    // Core register
    reg [31:0] register_value;
    integer    writes_performed = 0;

    always @(posedge clk_core) begin
        if (core_reset) begin
            register_value <= RESET_VALUE;
        end else if (access_valid & access_write & (access_addr == ADDRESS)) begin
            register_value <= access_wdata;
            writes_performed = writes_performed + 1;
        end
    end

    assign access_rdata = (access_addr == ADDRESS) ? register_value : 32'd0;

    // Case and results
    integer cases = 0;
    integer accesses = 0;
    integer captures = 0;
    integer reads_held = 0;
    integer reads_reset = 0;
    integer held_writes = 0;
    integer rewrites = 0;
    integer checks_b = 0;
    integer checks_c = 0;
    integer checks_d = 0;
    integer fails_a = 0;
    integer fails_b = 0;
    integer fails_c = 0;
    integer fails_d = 0;
    integer start;
    integer length;
    reg     read_case;

    function string case_text();
        case_text = $sformatf("phase %0d ps, reset in the %0s, pin %0.2f ns after core_acknowledge, %0d cycles",
                              phase, read_case ? "read" : "write", start / 1000.0, length);
    endfunction

    // Last edges
    longint reset_start = 0;
    longint reset_end = 0;
    longint ack_time = 0;
    integer ack_rises = 0;

    always @(posedge core_reset) begin
        reset_start = now();
    end

    always @(negedge core_reset) begin
        reset_end = now();
    end

    always @(posedge reg_ack) begin
        ack_rises = ack_rises + 1;
        ack_time = now();
    end

    function string reset_text();
        if (reset_end > reset_start) begin
            reset_text = $sformatf("core_reset from %0.3f to %0.3f ns", reset_start / 1000.0, reset_end / 1000.0);
        end else begin
            reset_text = $sformatf("core_reset from %0.3f ns", reset_start / 1000.0);
        end
    endfunction

    // Register port master
    // It drives 4 ns after a clk_reg edge, the port's input delay, and sees
    // reg_ack at the following edge.
    event      access_edge;
    longint    edge_time;
    longint    request_time;
    integer    request_acks;
    longint    request_core_ack;
    longint    request_ack;
    integer    waited;
    reg        request_open = 1'b0;
    reg [31:0] request_value;
    reg [31:0] read_value;
    reg        hung = 1'b0;

    always @(posedge dut.core_acknowledge) begin
        if (request_open && request_core_ack < 0) begin
            request_core_ack = now();
        end
    end

    task close_access;
        begin
            if (request_open) begin
                checks_c = checks_c + 1;
                if (hung || ack_rises - request_acks != 1) begin
                    fails_c = fails_c + 1;
                    if (fails_c <= PRINT_LIMIT) begin
                        $display("FAIL c: %s: %0s requested at %0.3f ns, reg_ack rose %0d times%s",
                                 case_text(), reg_we ? "write" : "read", request_time / 1000.0,
                                 ack_rises - request_acks, hung ? ", handshake not done in 100 clk_reg cycles" : "");
                    end
                end
                request_open = 1'b0;
            end
        end
    endtask

    task access;
        input        write;
        input [31:0] data;
        begin
            close_access;
            @(posedge clk_reg);
            -> access_edge;
            edge_time = now();

            #4.0;
            accesses = accesses + 1;
            reg_we = write;
            reg_addr = ADDRESS;
            reg_wdata = data;
            reg_req = 1'b1;
            request_time = now();
            request_acks = ack_rises;
            request_core_ack = -1;
            request_value = register_value;
            request_open = 1'b1;

            waited = 0;
            @(posedge clk_reg);
            while (!reg_ack && waited < HANDSHAKE_LIMIT) begin
                waited = waited + 1;
                @(posedge clk_reg);
            end
            read_value = reg_rdata;
            request_ack = ack_time;

            #4.0 reg_req = 1'b0;
            while (reg_ack && waited < HANDSHAKE_LIMIT) begin
                waited = waited + 1;
                @(posedge clk_reg);
            end
            hung = waited >= HANDSHAKE_LIMIT;
        end
    endtask

    // Clear a hung handshake with the register port reset
    task recover;
        begin
            if (hung) begin
                reg_req = 1'b0;
                rst_reg_n = 1'b0;
                repeat (4) @(posedge clk_reg);
                #4.0 rst_reg_n = 1'b1;
                repeat (4) @(posedge clk_reg);
            end
        end
    endtask

    // Read data crossing
    // read_data must not change in the core cycle before a clk_reg edge that
    // loads reg_rdata, nor at that edge. A change in the same time step as
    // the edge is caught by whichever of the two blocks runs second.
    longint    data_change = -1000000;
    longint    capture_time = -1;
    reg        capture_failed = 1'b0;
    reg [31:0] data_value;
    reg [31:0] data_before;

    task capture_fail;
        begin
            if (!capture_failed) begin
                fails_a = fails_a + 1;
                capture_failed = 1'b1;
                if (fails_a <= PRINT_LIMIT) begin
                    $display("FAIL a: %s: read_data changed from 0x%08h to 0x%08h at %0.3f ns, %0.3f ns before the clk_reg edge at %0.3f ns that loads reg_rdata (core_acknowledge rose at %0.3f ns, %s)",
                             case_text(), data_before, data_value, data_change / 1000.0,
                             (capture_time - data_change) / 1000.0, capture_time / 1000.0,
                             request_core_ack / 1000.0, reset_text());
                end
            end
        end
    endtask

    always @(dut.read_data) begin
        data_change = now();
        data_before = data_value;
        data_value = dut.read_data;
        if (data_change == capture_time) begin
            capture_fail;
        end
    end

    always @(posedge clk_reg) begin
        if (dut.complete && !dut.access_write) begin
            captures = captures + 1;
            capture_time = now();
            capture_failed = 1'b0;
            if (capture_time - data_change <= CORE_PERIOD) begin
                capture_fail;
            end
        end
    end

    // Core reset
    // The pin falls START ps from the core_acknowledge that the access has
    // without a reset, measured once per phase.
    longint acknowledge_delay;

    task core_reset_pulse;
        begin
            @(access_edge);
            #((acknowledge_delay + start) / 1000.0);
            rst_core_n = 1'b0;
            #(length * CORE_PERIOD / 1000.0);
            rst_core_n = 1'b1;
            repeat (4) @(posedge clk_core);
        end
    endtask

    // Read result
    task check_read;
        input [31:0] expected;
        reg          overlap;
        begin
            checks_b = checks_b + 1;
            overlap = reset_start < request_ack && reset_end > request_time;
            if (read_value === expected) begin
                reads_held = reads_held + 1;
            end else if (overlap && read_value === RESET_VALUE) begin
                reads_reset = reads_reset + 1;
            end else begin
                fails_b = fails_b + 1;
                if (fails_b <= PRINT_LIMIT) begin
                    $display("FAIL b: %s: read returned 0x%08h, expected 0x%08h%s (core_acknowledge at %0.3f ns, reg_ack at %0.3f ns, %s)",
                             case_text(), read_value, expected,
                             overlap ? $sformatf(" or the reset value 0x%08h", RESET_VALUE) : "",
                             request_core_ack / 1000.0, request_ack / 1000.0, reset_text());
                end
            end
        end
    endtask

    // Write result
    // A write that was not yet acknowledged when the core reset began must
    // be in the register after the reset. Once reg_ack has risen, the reset
    // may clear it.
    task check_write;
        input [31:0] written;
        input integer performed;
        begin
            checks_d = checks_d + 1;
            if (reset_start < request_ack) begin
                held_writes = held_writes + 1;
            end
            if (performed > 1) begin
                rewrites = rewrites + 1;
            end
            if (register_value !== written && (reset_start < request_ack || register_value !== RESET_VALUE)) begin
                fails_d = fails_d + 1;
                if (fails_d <= PRINT_LIMIT) begin
                    $display("FAIL d: %s: register holds 0x%08h after the reset, written 0x%08h (core_acknowledge at %0.3f ns, reg_ack at %0.3f ns, %s, writes performed %0d)",
                             case_text(), register_value, written, request_core_ack / 1000.0,
                             request_ack / 1000.0, reset_text(), performed);
                end
            end
        end
    endtask

    // One case
    // A write of a new value and a read, with the core reset in the
    // handshake of one of them.
    reg [31:0] value;
    integer    writes_before;

    task run_case;
        begin
            cases = cases + 1;
            value = {~cases[15:0], cases[15:0]};

            if (read_case) begin
                access(1'b1, value);
                recover;
                fork
                    core_reset_pulse;
                    access(1'b0, 32'd0);
                join
                if (!hung) begin
                    check_read(value);
                end
                recover;
            end else begin
                writes_before = writes_performed;
                fork
                    core_reset_pulse;
                    access(1'b1, value);
                join
                if (!hung) begin
                    check_write(value, writes_performed - writes_before);
                end
                recover;
                access(1'b0, 32'd0);
                if (!hung) begin
                    check_read(request_value);
                end
                recover;
            end
        end
    endtask

    // Sequence
    // Phases are shared out among parallel runs by +shard and +shards.
    integer shard;
    integer shards;
    integer phase_index;
    integer start_index;
    integer length_index;
    integer kind;

    initial begin
        if (!$value$plusargs("shard=%d", shard)) begin
            shard = 0;
        end
        if (!$value$plusargs("shards=%d", shards)) begin
            shards = 1;
        end

        repeat (8) @(posedge clk_reg);
        #4.0;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (4) @(posedge clk_reg);

        for (phase_index = shard; phase_index < PHASES; phase_index = phase_index + shards) begin
            phase = phase_index * PHASE_STEP;
            repeat (2) @(posedge clk_reg);

            access(1'b0, 32'd0);
            acknowledge_delay = request_core_ack - edge_time;
            recover;

            for (kind = 0; kind < 2; kind = kind + 1) begin
                read_case = kind == 0;
                for (start_index = 0; start_index < STARTS; start_index = start_index + 1) begin
                    start = START_FIRST + start_index * START_STEP;
                    for (length_index = 0; length_index <= LENGTH_LAST - LENGTH_FIRST + LONG_LENGTHS; length_index = length_index + 1) begin
                        if (length_index <= LENGTH_LAST - LENGTH_FIRST) begin
                            length = LENGTH_FIRST + length_index;
                        end else begin
                            length = LONG_FIRST << (length_index - (LENGTH_LAST - LENGTH_FIRST) - 1);
                        end
                        run_case;
                    end
                end
            end
        end
        close_access;

        $display("regport_sweep: shard %0d of %0d, %0d cases (phases %0d ps apart, %0d reset starts %0.1f ns apart, lengths %0d to %0d cycles and %0d long), %0d accesses",
                 shard, shards, cases, PHASE_STEP, STARTS, START_STEP / 1000.0,
                 LENGTH_FIRST, LENGTH_LAST, LONG_LENGTHS, accesses);
        $display("regport_sweep: reads %0d (%0d of the value at the request, %0d of the reset value), writes %0d (%0d unacknowledged at the reset, %0d performed more than once)",
                 checks_b, reads_held, reads_reset, checks_d, held_writes, rewrites);
        $display("regport_sweep: failures a %0d of %0d captures, b %0d of %0d reads, c %0d of %0d handshakes, d %0d of %0d writes",
                 fails_a, captures, fails_b, checks_b, fails_c, checks_c, fails_d, checks_d);
        if (fails_a + fails_b + fails_c + fails_d == 0) begin
            $display("REGPORT SWEEP PASS");
        end else begin
            $display("REGPORT SWEEP FAIL a=%0d b=%0d c=%0d d=%0d", fails_a, fails_b, fails_c, fails_d);
        end
        $finish(0);
    end

endmodule
