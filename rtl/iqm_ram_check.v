// One 256x64 check-bit bank
module iqm_ram_check (
    input         clk,
    input         ce,
    input         we,
    input   [7:0] addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
