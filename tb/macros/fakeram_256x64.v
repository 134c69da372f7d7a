// Simulation model of fakeram_256x64 with the ports of its LEF
//
// A write replaces the word, where the kit's model ORs it in. An enabled edge
// also reads, so a write edge returns the old word on rd_out. The output holds
// while ce_in is low.
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [63:0] wd_in,
    input       [7:0] addr_in,
    input             we_in,
    input             ce_in,
    input             clk
);

    reg [63:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
