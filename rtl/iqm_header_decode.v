// TLP header fields from the first 32 bytes of a TLP, behind up to four prefixes
module iqm_header_decode (
    input      [255:0] header,
    output reg [1:0]   tlp_class,
    output reg [6:0]   cells,
    output reg [8:0]   data_credits,
    output reg         prefix_error,
    output reg [2:0]   tc,
    output reg         relaxed,
    output reg         id_based,
    output reg [15:0]  tlp_id
);

    reg [4:0]  is_prefix;
    reg [2:0]  prefixes;
    // verilator lint_off UNUSEDSIGNAL
    reg [31:0] word0;
    reg [2:0]  format;
    // verilator lint_on UNUSEDSIGNAL
    reg [15:0] word1;
    reg [4:0]  tlp_type;
    reg        digest;
    reg [9:0]  length;
    reg [10:0] length_dw;
    reg [10:0] payload_dw;
    reg [10:0] total_dw;
    integer    i;

    always @* begin
        // leading prefixes
        for (i = 0; i < 5; i = i + 1) begin
            is_prefix[i] = header[32*i+7 -: 3] == 3'b100;
        end
        prefix_error = &is_prefix;
        if (!is_prefix[0]) begin
            prefixes = 3'd0;
        end else if (!is_prefix[1]) begin
            prefixes = 3'd1;
        end else if (!is_prefix[2]) begin
            prefixes = 3'd2;
        end else if (!is_prefix[3]) begin
            prefixes = 3'd3;
        end else begin
            prefixes = 3'd4;
        end

        // header DW0 and the first half of DW1
        case (prefixes)
            3'd0: word0 = header[31:0];
            3'd1: word0 = header[63:32];
            3'd2: word0 = header[95:64];
            3'd3: word0 = header[127:96];
            default: word0 = header[159:128];
        endcase
        case (prefixes)
            3'd0: word1 = header[47:32];
            3'd1: word1 = header[79:64];
            3'd2: word1 = header[111:96];
            3'd3: word1 = header[143:128];
            default: word1 = header[175:160];
        endcase

        // DW0 fields
        format = word0[7:5];
        tlp_type = word0[4:0];
        tc = word0[14:12];
        id_based = word0[10];
        digest = word0[23];
        relaxed = word0[21];
        length = {word0[17:16], word0[31:24]};
        tlp_id = {word1[7:0], word1[15:8]};

        // class
        if (tlp_type[4:1] == 4'b0101) begin
            tlp_class = 2'd2;
        end else if ((tlp_type == 5'b00000 && format[1]) || tlp_type[4:3] == 2'b10) begin
            tlp_class = 2'd0;
        end else begin
            tlp_class = 2'd1;
        end

        // size in DWs, Length 0 meaning 1024
        length_dw = (length == 10'd0) ? 11'd1024 : {1'b0, length};
        payload_dw = format[1] ? length_dw : 11'd0;
        total_dw = {8'd0, prefixes} + 11'd3 + {10'd0, format[0]} + payload_dw + {10'd0, digest};
        cells = total_dw[10:4] + {6'd0, |total_dw[3:0]};
        data_credits = payload_dw[10:2] + {8'd0, |payload_dw[1:0]};
    end

endmodule
