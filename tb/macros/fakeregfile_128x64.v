// Simulation model of fakeregfile_128x64 with the ports of its LEF
//
// One read port on rclk and one masked write port on wclk. A write changes
// only the bits whose wmask_in bit is high. When one edge of a shared clock
// reads and writes the same word, the read returns the old word. The output
// holds while ren_in is low.
`ifdef SYSTEMVERILOG
// Link macros read at the last rising edge, over every instance
int link_macro_reads = 0;
`endif

module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [63:0] wdata_in,
    input       [6:0] raddr_in,
    input       [6:0] waddr_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             ren_in,
    input             wclk,
    input             rclk
);

    reg [63:0] memory [0:127];

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
`ifdef SYSTEMVERILOG
        link_macro_reads = link_macro_reads + int'(ren_in);
`endif
    end

`ifdef SYSTEMVERILOG
    // The walker reads every link macro that the chase leaves free, and the
    // chase only the one of its cell. The count is shared by the instances,
    // which SystemVerilog allows and the Verilog-2005 reset simulation does not.
    always @(negedge rclk) begin
        if (link_macro_reads > 1 && link_macro_reads < 4) begin
            $error("%0d link macros were read at one edge, where only none, one or all four may be", link_macro_reads);
        end
        link_macro_reads = 0;
    end
`endif

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

endmodule
