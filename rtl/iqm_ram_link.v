// One 128x64 link bank, read and masked write ports on the same clock
//
// A write_mask bit of 1 writes that bit. Reading a word at the edge that
// writes it returns the old word.
module iqm_ram_link (
    input         clk,
    input         read_enable,
    input   [6:0] read_addr,
    output [63:0] read_data,
    input         write_enable,
    input   [6:0] write_addr,
    input  [63:0] write_data,
    input  [63:0] write_mask
);

    fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
