// One 256x128 data bank of a slice
module iqm_ram_data (
    input          clk,
    input          ce,
    input          we,
    input    [7:0] addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
