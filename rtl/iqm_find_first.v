// Lowest set bit of a 256-bit vector, as a binary tree of eight levels
module iqm_find_first (
    input  [255:0] bits,
    output         found,
    output   [7:0] index
);

    reg  [255:0] level_any;
    reg  [255:0] next_any;
    reg [2047:0] level_index;
    reg [2047:0] next_index;
    integer      level;
    integer      node;

    // each level pairs two nodes, the lower one wins
    always @* begin
        level_any = bits;
        level_index = {2048{1'b0}};
        for (level = 0; level < 8; level = level + 1) begin
            next_any = {256{1'b0}};
            next_index = {2048{1'b0}};
            for (node = 0; node < (128 >> level); node = node + 1) begin
                next_any[node] = level_any[2 * node] | level_any[2 * node + 1];
                if (level_any[2 * node]) begin
                    next_index[8 * node +: 8] = level_index[16 * node +: 8];
                end else begin
                    next_index[8 * node +: 8] = level_index[16 * node + 8 +: 8] | (8'd1 << level);
                end
            end
            level_any = next_any;
            level_index = next_index;
        end
    end

    assign found = level_any[0];
    assign index = level_index[7:0];

endmodule
