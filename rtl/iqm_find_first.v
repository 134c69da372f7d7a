// Lowest set bit of a 256-bit vector, as a binary tree of eight levels
module iqm_find_first (
    input  [255:0] bits,
    output         found,
    output   [7:0] index
);

    // Level l has 128 >> l nodes, each with its found bit and an index of l + 1 bits.
    genvar level;
    genvar node;
    generate
        for (level = 0; level < 8; level = level + 1) begin : g_level
            wire [(128 >> level)-1:0] any;
            wire [(128 >> level)*(level+1)-1:0] position;

            for (node = 0; node < (128 >> level); node = node + 1) begin : g_node
                if (level == 0) begin : g_leaf
                    assign any[node] = bits[2 * node] | bits[2 * node + 1];
                    assign position[node] = ~bits[2 * node];
                end else begin : g_pair
                    wire low_any;
                    wire high_any;
                    wire [level-1:0] low_position;
                    wire [level-1:0] high_position;

                    assign low_any = g_level[level-1].any[2 * node];
                    assign high_any = g_level[level-1].any[2 * node + 1];
                    assign low_position = g_level[level-1].position[2 * node * level +: level];
                    assign high_position = g_level[level-1].position[(2 * node + 1) * level +: level];
                    assign any[node] = low_any | high_any;
                    assign position[node * (level + 1) +: level + 1] = low_any ? {1'b0, low_position} : {1'b1, high_position};
                end
            end
        end
    endgenerate

    assign found = g_level[7].any[0];
    assign index = g_level[7].position;

endmodule
