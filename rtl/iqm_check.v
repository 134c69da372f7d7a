// Check-bit banks of the four data banks, 16 bits for each slice
module iqm_check (
    input         clk,
    input   [3:0] bank_ce,
    input   [3:0] bank_we,
    input  [31:0] bank_addr,
    input   [1:0] capture_bank,
    input  [63:0] check_write,
    output reg [63:0] check_read
);

    wire [63:0] bank0_check;
    wire [63:0] bank1_check;
    wire [63:0] bank2_check;
    wire [63:0] bank3_check;

    iqm_ram_check u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (check_write),
        .rdata (bank0_check)
    );

    iqm_ram_check u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (check_write),
        .rdata (bank1_check)
    );

    iqm_ram_check u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (check_write),
        .rdata (bank2_check)
    );

    iqm_ram_check u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (check_write),
        .rdata (bank3_check)
    );

    // Bank mux, the slices capture it at the same edge as the data
    always @* begin
        case (capture_bank)
            2'd0: check_read = bank0_check;
            2'd1: check_read = bank1_check;
            2'd2: check_read = bank2_check;
            default: check_read = bank3_check;
        endcase
    end

endmodule
