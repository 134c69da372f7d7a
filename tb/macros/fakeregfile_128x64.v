// Simulation model of fakeregfile_128x64 with the ports of its LEF
//
// One read port on rclk and one masked write port on wclk. A write changes
// only the bits whose wmask_in bit is high. When one edge of a shared clock
// reads and writes the same word, the read returns the old word. The output
// holds while ren_in is low.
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
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

endmodule
