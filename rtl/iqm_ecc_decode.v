// Syndrome decode and single-bit correction of the (72,64) Hsiao code
//
// The syndrome is the stored check bits against those that iqm_ecc_encode
// computes from the data as read (data_check), which the slice does before
// its capture register. The column function repeats the matrix of the
// encoder. A syndrome equal to a data column flips that bit, one of weight 1
// is a check-bit error, and any other nonzero syndrome is uncorrectable and
// leaves the data as read.
module iqm_ecc_decode (
    input  [63:0] data,
    input   [7:0] check,
    input   [7:0] data_check,
    output [63:0] corrected_data,
    output        corrected,
    output        uncorrectable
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

    // Syndromes of a single-bit error: the 64 data columns and the 8 check bits
    function [255:0] single_syndromes;
        input integer data_bits;
        integer bit_index;
        begin
            single_syndromes = 256'd0;
            for (bit_index = 0; bit_index < data_bits; bit_index = bit_index + 1) begin
                single_syndromes[column(bit_index)] = 1'b1;
            end
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                single_syndromes[8'd1 << bit_index] = 1'b1;
            end
        end
    endfunction

    localparam [255:0] CORRECTABLE = single_syndromes(64);

    wire [7:0] syndrome;
    wire [63:0] flip;

    assign syndrome = check ^ data_check;

    // Correction
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : bit_flip
            localparam [7:0] COLUMN = column(bit_index);
            assign flip[bit_index] = (syndrome == COLUMN);
        end
    endgenerate

    assign corrected_data = data ^ flip;

    // The flags come straight from the syndrome, which keeps them off the
    // correction logic, because they leave the slice in the same cycle.
    assign corrected = CORRECTABLE[syndrome];
    assign uncorrectable = (syndrome != 8'd0) & ~CORRECTABLE[syndrome];

endmodule
