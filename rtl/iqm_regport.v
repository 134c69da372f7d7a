// Register port: four-phase handshake in clk_reg, access in clk_core
//
// The reg side takes a request only when it is idle and the synchronized core
// acknowledge is low, and then holds address, data and direction in registers
// with no reset, so neither reset can change them while the core samples them.
// The core side performs the access once for each high level of the
// synchronized request and acknowledges until the request falls. The core
// reset leaves the handshake as it is and holds accesses back while it lasts,
// so an acknowledged read keeps its data until the request falls, and a write
// whose request is high during the reset is performed again after it. While
// rst_reg_n is low the core side ignores the request, whose flop may not be
// reset yet, and clears the handshake.
module iqm_regport (
    input             clk_reg,
    input             reg_reset,
    input             reg_req,
    input             reg_we,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    input             clk_core,
    input             core_reset,
    input             rst_reg_n,
    output reg        access_valid,
    output reg        access_write,
    output reg [11:0] access_addr,
    output reg [31:0] access_wdata,
    input      [31:0] access_rdata
);

    // Synchronizers
    reg  request;
    reg  core_acknowledge;
    wire request_synced;
    wire acknowledge_synced;

    iqm_sync2 u_request_sync (
        .clk      (clk_core),
        .data_in  (request),
        .data_out (request_synced)
    );

    iqm_sync2 u_acknowledge_sync (
        .clk      (clk_reg),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_synced)
    );

    // Register port reset seen in the core domain
    // At power-up the core reset can end 30 core cycles before the request flop
    // is reset in clk_reg, so a random request would be performed as a write.
    wire register_reset;

    iqm_reset_sync u_register_reset_sync (
        .clk     (clk_core),
        .reset_n (rst_reg_n),
        .reset   (register_reset)
    );

    // Reg side handshake
    wire accept;
    wire complete;

    assign accept = ~reg_reset & reg_req & ~request & ~reg_ack & ~acknowledge_synced;
    assign complete = ~reg_reset & request & acknowledge_synced & ~reg_ack;

    always @(posedge clk_reg) begin
        if (reg_reset) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (accept) begin
                request <= 1'b1;
            end else if (reg_ack & ~reg_req) begin
                request <= 1'b0;
            end
            if (complete) begin
                reg_ack <= 1'b1;
            end else if (~request & ~acknowledge_synced) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // Held request, no reset
    always @(posedge clk_reg) begin
        if (accept) begin
            access_write <= reg_we;
            access_addr <= reg_addr;
            access_wdata <= reg_wdata;
        end
    end

    // Read data, loaded only while the core acknowledge is low, so it is
    // stable while the acknowledge that enables its capture is high
    reg [31:0] read_data;

    always @(posedge clk_reg) begin
        if (complete & ~access_write) begin
            reg_rdata <= read_data;
        end
    end

    // Core side
    // A write whose request is high during a core reset is performed again
    // after it, as the reset returned the registers to their reset values.
    // The acknowledge stays high until then, also if the request falls, so
    // no new request can change the held address and data.
    reg rewrite;

    always @(posedge clk_core) begin
        access_valid <= ~register_reset & ~core_reset & ~access_valid & ((request_synced & ~core_acknowledge) | rewrite);
        core_acknowledge <= ~register_reset & (request_synced | rewrite) & (core_acknowledge | access_valid);
        rewrite <= ~register_reset & (core_reset ? (rewrite | (request_synced & access_write)) : (rewrite & ~access_valid));
    end

    always @(posedge clk_core) begin
        if (access_valid & ~core_acknowledge) begin
            read_data <= access_rdata;
        end
    end

endmodule
