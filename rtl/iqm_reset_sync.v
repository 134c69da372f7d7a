// Reset synchronizer: samples the asynchronous active-low pin twice
//
// The flops have no reset of their own, so the clock must run while the pin is
// low. The output is an active-high synchronous reset that ends at the second
// edge that samples the pin high.
module iqm_reset_sync (
    input  clk,
    input  reset_n,
    output reset
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= reset_n;
        stage2 <= stage1;
    end

    assign reset = ~stage2;

endmodule
