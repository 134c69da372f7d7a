// Check bits of the (72,64) Hsiao SEC-DED code
//
// Every data column has odd weight: the 56 columns of weight 3 in order,
// then eight of weight 5 (five adjacent rows, rotated). Each check bit is then
// the parity of exactly 26 data bits. iqm_ecc_decode uses the same matrix.
module iqm_ecc_encode (
    input  [63:0] data,
    output  [7:0] check
);

    function [7:0] column;
        input integer bit_index;
        integer first;
        integer second;
        integer third;
        integer count;
        begin
            column = 8'd0;
            count = 0;
            for (first = 0; first < 6; first = first + 1) begin
                for (second = first + 1; second < 7; second = second + 1) begin
                    for (third = second + 1; third < 8; third = third + 1) begin
                        if (count == bit_index) begin
                            column = (8'd1 << first) | (8'd1 << second) | (8'd1 << third);
                        end
                        count = count + 1;
                    end
                end
            end
            if (bit_index >= 56) begin
                column = (8'b00011111 << (bit_index - 56)) | (8'b00011111 >> (64 - bit_index));
            end
        end
    endfunction

    function [63:0] row_mask;
        input integer row;
        integer bit_index;
        reg [7:0] bits;
        begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                bits = column(bit_index);
                row_mask[bit_index] = |(bits & (8'd1 << row));
            end
        end
    endfunction

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : check_bit
            localparam [63:0] MASK = row_mask(row);
            assign check[row] = ^(data & MASK);
        end
    endgenerate

endmodule
