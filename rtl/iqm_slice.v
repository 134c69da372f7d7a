// One 128-bit slice of the cell datapath: 64-bit words 2*SLICE and 2*SLICE+1
//
// On ingress, rank 1 takes the pins, rank 2 adds the check bits of both words,
// and rank 3 applies any error injection and drives the write data of the four
// data banks. On egress, the capture register takes the read bank, its stored
// check bits and the check bits recomputed from it, and the output register
// takes the corrected words. We keep the ingress ranks at the south end of the
// channel and the output register at the north end, so nothing here runs
// across the slice.
module iqm_slice #(
    parameter SLICE = 0
) (
    input          clk,
    input          scan_en,
    input          in_valid,
    input  [127:0] in_data_slice,
    input          stage2_enable,
    input          stage3_enable,
    input          inject_valid,
    input          inject_double,
    input    [2:0] inject_word,
    input    [5:0] inject_bit,
    input    [3:0] bank_ce,
    input    [3:0] bank_we,
    input   [31:0] bank_addr,
    input          capture_enable,
    input    [1:0] capture_bank,
    input   [15:0] check_read,
    input          output_enable,
    output [127:0] header_data,
    output  [15:0] check_write,
    output [127:0] xb_data_slice,
    output         single_error,
    output         double_error
);

    localparam [1:0] SLICE_INDEX = SLICE[1:0];

    // Clock gates
    wire rank1_clock;
    wire rank2_clock;
    wire rank3_clock;
    wire capture_clock;
    wire output_clock;

    iqm_clock_gate u_rank1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clock (rank1_clock)
    );

    iqm_clock_gate u_rank2_gate (
        .clk         (clk),
        .enable      (stage2_enable),
        .test_enable (scan_en),
        .gated_clock (rank2_clock)
    );

    iqm_clock_gate u_rank3_gate (
        .clk         (clk),
        .enable      (stage3_enable),
        .test_enable (scan_en),
        .gated_clock (rank3_clock)
    );

    iqm_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    iqm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    // Rank 1
    reg [127:0] rank1_data;

    always @(posedge rank1_clock) begin
        rank1_data <= in_data_slice;
    end

    assign header_data = rank1_data;

    // Rank 2
    wire [15:0] rank1_check;
    reg [127:0] rank2_data;
    reg  [15:0] rank2_check;

    iqm_ecc_encode u_write_encode_low (
        .data  (rank1_data[63:0]),
        .check (rank1_check[7:0])
    );

    iqm_ecc_encode u_write_encode_high (
        .data  (rank1_data[127:64]),
        .check (rank1_check[15:8])
    );

    always @(posedge rank2_clock) begin
        rank2_data <= rank1_data;
        rank2_check <= rank1_check;
    end

    // Rank 3 with error injection
    wire        inject_here;
    wire [63:0] first_flip;
    wire [63:0] second_flip;
    wire [63:0] word_flip;
    wire [127:0] flip;
    reg [127:0] rank3_data;
    reg  [15:0] rank3_check;

    assign inject_here = inject_valid & (inject_word[2:1] == SLICE_INDEX);
    assign first_flip = 64'd1 << inject_bit;
    assign second_flip = {first_flip[62:0], first_flip[63]} & {64{inject_double}};
    assign word_flip = (first_flip | second_flip) & {64{inject_here}};
    assign flip = inject_word[0] ? {word_flip, 64'd0} : {64'd0, word_flip};

    always @(posedge rank3_clock) begin
        rank3_data <= rank2_data ^ flip;
        rank3_check <= rank2_check;
    end

    assign check_write = rank3_check;

    // Data banks
    wire [127:0] bank0_data;
    wire [127:0] bank1_data;
    wire [127:0] bank2_data;
    wire [127:0] bank3_data;

    iqm_ram_data u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (rank3_data),
        .rdata (bank0_data)
    );

    iqm_ram_data u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (rank3_data),
        .rdata (bank1_data)
    );

    iqm_ram_data u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (rank3_data),
        .rdata (bank2_data)
    );

    iqm_ram_data u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (rank3_data),
        .rdata (bank3_data)
    );

    // Read capture
    reg [127:0] bank_read;
    wire [15:0] read_check;
    reg [127:0] capture_data;
    reg  [15:0] capture_check;
    reg  [15:0] capture_data_check;

    always @* begin
        case (capture_bank)
            2'd0: bank_read = bank0_data;
            2'd1: bank_read = bank1_data;
            2'd2: bank_read = bank2_data;
            default: bank_read = bank3_data;
        endcase
    end

    // We recompute the check bits ahead of the capture register, where the
    // macro read leaves time, because the error flags leave the slice in the
    // cycle after it.
    iqm_ecc_encode u_read_encode_low (
        .data  (bank_read[63:0]),
        .check (read_check[7:0])
    );

    iqm_ecc_encode u_read_encode_high (
        .data  (bank_read[127:64]),
        .check (read_check[15:8])
    );

    always @(posedge capture_clock) begin
        capture_data <= bank_read;
        capture_check <= check_read;
        capture_data_check <= read_check;
    end

    // Decode and correction
    wire [127:0] corrected_data;
    wire   [1:0] corrected;
    wire   [1:0] uncorrectable;

    iqm_ecc_decode u_decode_low (
        .data           (capture_data[63:0]),
        .check          (capture_check[7:0]),
        .data_check     (capture_data_check[7:0]),
        .corrected_data (corrected_data[63:0]),
        .corrected      (corrected[0]),
        .uncorrectable  (uncorrectable[0])
    );

    iqm_ecc_decode u_decode_high (
        .data           (capture_data[127:64]),
        .check          (capture_check[15:8]),
        .data_check     (capture_data_check[15:8]),
        .corrected_data (corrected_data[127:64]),
        .corrected      (corrected[1]),
        .uncorrectable  (uncorrectable[1])
    );

    assign single_error = |corrected;
    assign double_error = |uncorrectable;

    // Crossbar output register
    reg [127:0] output_data;

    always @(posedge output_clock) begin
        output_data <= corrected_data;
    end

    assign xb_data_slice = output_data;

endmodule
