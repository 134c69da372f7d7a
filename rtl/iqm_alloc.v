// Free-cell allocator and bank port driver
//
// Free cells are a 1024-bit bitmap in flops, and each bank keeps one free cell
// ready in a prefetch register. In the cycle before a write edge we take a
// prefetched cell from a bank that the egress does not read at that edge,
// rotating the preference to spread cells over the banks. The bank refills its
// prefetch at the same edge by a find-first over its bitmap, so every bank
// sustains one write per cycle, and cells return to the bitmap as they are read.
module iqm_alloc (
    input         clk,
    input         core_reset,

    // write request from the ingress, stage E3
    input         cell_write,

    // read of the egress at the coming edge
    input         read_valid,
    input   [9:0] read_pointer,

    // cell released by the egress
    input         free_valid,
    input   [9:0] free_cell,

    // bank port of the data and check macros
    output  [3:0] bank_ce,
    output  [3:0] bank_we,
    output [31:0] bank_addr,

    // cell taken by this write
    output  [9:0] write_cell,

    output reg [10:0] free_cells
);

    reg [255:0] bitmap [0:3];
    reg   [3:0] prefetch_valid;
    reg   [7:0] prefetch_index [0:3];
    reg   [1:0] preference;

    wire  [3:0] bank_found;
    wire  [7:0] bank_first [0:3];

    // bank choice
    wire  [3:0] read_bank;
    wire  [3:0] candidate;
    reg   [3:0] rotated;
    reg   [3:0] rotated_pick;
    reg   [3:0] pick;
    reg   [1:0] pick_bank;
    integer     slot;

    assign read_bank = {4{read_valid}} & (4'b0001 << read_pointer[9:8]);
    assign candidate = prefetch_valid & ~read_bank;
    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            rotated[slot] = candidate[(slot + {30'd0, preference}) % 4];
        end
    end

    always @* begin
        rotated_pick = 4'b0000;
        if (rotated[0]) begin
            rotated_pick = 4'b0001;
        end else if (rotated[1]) begin
            rotated_pick = 4'b0010;
        end else if (rotated[2]) begin
            rotated_pick = 4'b0100;
        end else if (rotated[3]) begin
            rotated_pick = 4'b1000;
        end
    end

    always @* begin
        pick = 4'b0000;
        pick_bank = 2'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            pick[(slot + {30'd0, preference}) % 4] = rotated_pick[slot];
            if (rotated_pick[slot]) begin
                pick_bank = slot[1:0] + preference;
            end
        end
    end

    // A write always finds a bank, because the credits keep enough cells free.
    wire        write_valid;

    assign write_valid = cell_write & (|candidate);
    assign write_cell = {pick_bank, prefetch_index[pick_bank]};

    // bank pins
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire writing;
            wire reading;
            wire take;
            wire load;
            wire [255:0] taken_bit;
            wire [255:0] freed_bit;

            assign writing = cell_write & pick[bank];
            assign reading = read_bank[bank];
            assign bank_we[bank] = writing;
            assign bank_ce[bank] = writing | reading;
            assign bank_addr[8 * bank +: 8] = writing ? prefetch_index[bank] : read_pointer[7:0];

            // prefetch refill
            iqm_find_first u_find_first (
                .bits  (bitmap[bank]),
                .found (bank_found[bank]),
                .index (bank_first[bank])
            );

            assign take = writing;
            assign load = (~prefetch_valid[bank] | take) & bank_found[bank];
            assign taken_bit = {255'd0, load} << bank_first[bank];
            assign freed_bit = {255'd0, free_valid & (free_cell[9:8] == bank)} << free_cell[7:0];

            always @(posedge clk) begin
                if (core_reset) begin
                    bitmap[bank] <= {{255{1'b1}}, 1'b0};
                    prefetch_valid[bank] <= 1'b1;
                    prefetch_index[bank] <= 8'd0;
                end else begin
                    bitmap[bank] <= (bitmap[bank] & ~taken_bit) | freed_bit;
                    if (load) begin
                        prefetch_index[bank] <= bank_first[bank];
                    end
                    if (~prefetch_valid[bank] | take) begin
                        prefetch_valid[bank] <= bank_found[bank];
                    end
                end
            end
        end
    endgenerate

    // rotation and free count
    always @(posedge clk) begin
        if (core_reset) begin
            preference <= 2'd0;
            free_cells <= 11'd1024;
        end else begin
            if (write_valid) begin
                preference <= pick_bank + 2'd1;
            end
            free_cells <= free_cells - {10'd0, write_valid} + {10'd0, free_valid};
        end
    end

endmodule
