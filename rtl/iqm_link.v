// Link entry storage: four 1R1W link macros, their write queue and read ports
//
// Each cell has one 32-bit entry in the macro of its own bank, two entries to a
// masked 64-bit word. Up to three entries arrive per cycle and retire in order,
// one per cycle, from a 16-entry queue, and the entry that carries a TLP end
// marker makes that TLP eligible when it retires. On each read port the egress
// chase has priority, and the requester's walker is told when it lost.
module iqm_link (
    input         clk,
    input         core_reset,
    input         scan_en,

    // entries to write, in this order within a cycle
    input         push_middle_valid,
    input   [9:0] push_middle_cell,
    input  [31:0] push_middle_entry,
    input         push_first_valid,
    input   [9:0] push_first_cell,
    input  [31:0] push_first_entry,
    input         push_link_valid,
    input   [9:0] push_link_cell,
    input  [31:0] push_link_entry,
    input         push_end,
    input   [5:0] push_end_queue,

    // TLP whose entries have all been written
    output        eligible_valid,
    output  [5:0] eligible_queue,

    // reads at the coming edge, entries in the next cycle
    input         chase_read,
    input   [9:0] chase_cell,
    input         walker_read,
    input   [9:0] walker_cell,
    output        walker_lost,
    output  [9:0] chase_next,
    output [31:0] walker_entry
);

    // Over any stretch of cycles the entries number at most the cells written
    // plus two for each TLP open at its start, so about eleven wait at most.
    localparam DEPTH = 16;

    // write queue
    reg   [3:0] head;
    reg   [3:0] tail;
    reg   [4:0] count;
    wire [DEPTH*10-1:0] slot_cell;
    wire [DEPTH*32-1:0] slot_entry;
    wire [DEPTH-1:0] slot_end;
    wire [DEPTH*6-1:0] slot_queue;

    // pushes packed in order
    wire        first_end;
    wire        link_end;
    reg   [1:0] push_count;
    reg         pack_valid [0:2];
    reg   [9:0] pack_cell  [0:2];
    reg  [31:0] pack_entry [0:2];
    reg         pack_end   [0:2];

    assign first_end = push_end & ~push_link_valid;
    assign link_end = push_end & push_link_valid;

    always @* begin
        push_count = {1'b0, push_middle_valid} + {1'b0, push_first_valid} + {1'b0, push_link_valid};

        pack_valid[0] = push_middle_valid | push_first_valid | push_link_valid;
        pack_cell[0] = push_link_cell;
        pack_entry[0] = push_link_entry;
        pack_end[0] = link_end;
        if (push_middle_valid) begin
            pack_cell[0] = push_middle_cell;
            pack_entry[0] = push_middle_entry;
            pack_end[0] = 1'b0;
        end else if (push_first_valid) begin
            pack_cell[0] = push_first_cell;
            pack_entry[0] = push_first_entry;
            pack_end[0] = first_end;
        end

        pack_valid[1] = push_count >= 2'd2;
        pack_cell[1] = push_link_cell;
        pack_entry[1] = push_link_entry;
        pack_end[1] = link_end;
        if (push_middle_valid & push_first_valid) begin
            pack_cell[1] = push_first_cell;
            pack_entry[1] = push_first_entry;
            pack_end[1] = first_end;
        end

        pack_valid[2] = push_count == 2'd3;
        pack_cell[2] = push_link_cell;
        pack_entry[2] = push_link_entry;
        pack_end[2] = link_end;
    end

    // queue slots, each behind its own clock gate
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_slot
            wire [3:0] offset;
            wire       write_0;
            wire       write_1;
            wire       write_2;
            wire       write_any;
            wire       slot_clock;
            reg  [9:0] row_cell;
            reg [31:0] row_entry;
            reg        row_end;
            reg  [5:0] row_queue;

            assign offset = index[3:0] - tail;
            assign write_0 = pack_valid[0] & (offset == 4'd0);
            assign write_1 = pack_valid[1] & (offset == 4'd1);
            assign write_2 = pack_valid[2] & (offset == 4'd2);
            assign write_any = write_0 | write_1 | write_2;

            iqm_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_any),
                .test_enable (scan_en),
                .gated_clock (slot_clock)
            );

            always @(posedge slot_clock) begin
                if (write_2) begin
                    row_cell <= pack_cell[2];
                    row_entry <= pack_entry[2];
                    row_end <= pack_end[2];
                end else if (write_1) begin
                    row_cell <= pack_cell[1];
                    row_entry <= pack_entry[1];
                    row_end <= pack_end[1];
                end else begin
                    row_cell <= pack_cell[0];
                    row_entry <= pack_entry[0];
                    row_end <= pack_end[0];
                end
                row_queue <= push_end_queue;
            end

            assign slot_cell[10 * index +: 10] = row_cell;
            assign slot_entry[32 * index +: 32] = row_entry;
            assign slot_end[index] = row_end;
            assign slot_queue[6 * index +: 6] = row_queue;
        end
    endgenerate

    // retire one entry per cycle
    wire        retire;
    wire  [9:0] retire_cell;
    wire [31:0] retire_entry;
    wire [63:0] write_mask;

    assign retire = count != 5'd0;
    assign retire_cell = slot_cell[10 * head +: 10];
    assign retire_entry = slot_entry[32 * head +: 32];
    assign write_mask = retire_cell[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign eligible_valid = retire & slot_end[head];
    assign eligible_queue = slot_queue[6 * head +: 6];

    always @(posedge clk) begin
        if (core_reset) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
        end else begin
            tail <= tail + {2'd0, push_count};
            if (retire) begin
                head <= head + 4'd1;
            end
            count <= count + {3'd0, push_count} - {4'd0, retire};
        end
    end

    // read port choice per bank
    wire  [3:0] chase_hit;
    wire  [3:0] walker_hit;
    wire [63:0] read_data [0:3];
    reg   [1:0] chase_bank;
    reg         chase_half;
    reg   [1:0] walker_bank;
    reg         walker_half;

    assign chase_hit = {4{chase_read}} & (4'b0001 << chase_cell[9:8]);
    // The walker reads every bank that the chase leaves free, so its enables
    // wait for neither its address nor its bank. Each read result is used only
    // in the cycle after the read, so the extra reads disturb nothing.
    assign walker_hit = {4{walker_read}} & ~chase_hit;
    assign walker_lost = walker_read & chase_read & (walker_cell[9:8] == chase_cell[9:8]);

    wire  [3:0] read_enable;
    wire  [6:0] read_addr [0:3];
    wire  [3:0] write_enable;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_port
            assign read_enable[bank] = chase_hit[bank] | walker_hit[bank];
            assign read_addr[bank] = chase_hit[bank] ? chase_cell[7:1] : walker_cell[7:1];
            assign write_enable[bank] = retire & (retire_cell[9:8] == bank);
        end
    endgenerate

    // The macros are named one by one so that placement scripts find them as u_bank<b>.u_ram.
    iqm_ram_link u_bank0 (
        .clk          (clk),
        .read_enable  (read_enable[0]),
        .read_addr    (read_addr[0]),
        .read_data    (read_data[0]),
        .write_enable (write_enable[0]),
        .write_addr   (retire_cell[7:1]),
        .write_data   ({retire_entry, retire_entry}),
        .write_mask   (write_mask)
    );

    iqm_ram_link u_bank1 (
        .clk          (clk),
        .read_enable  (read_enable[1]),
        .read_addr    (read_addr[1]),
        .read_data    (read_data[1]),
        .write_enable (write_enable[1]),
        .write_addr   (retire_cell[7:1]),
        .write_data   ({retire_entry, retire_entry}),
        .write_mask   (write_mask)
    );

    iqm_ram_link u_bank2 (
        .clk          (clk),
        .read_enable  (read_enable[2]),
        .read_addr    (read_addr[2]),
        .read_data    (read_data[2]),
        .write_enable (write_enable[2]),
        .write_addr   (retire_cell[7:1]),
        .write_data   ({retire_entry, retire_entry}),
        .write_mask   (write_mask)
    );

    iqm_ram_link u_bank3 (
        .clk          (clk),
        .read_enable  (read_enable[3]),
        .read_addr    (read_addr[3]),
        .read_data    (read_data[3]),
        .write_enable (write_enable[3]),
        .write_addr   (retire_cell[7:1]),
        .write_data   ({retire_entry, retire_entry}),
        .write_mask   (write_mask)
    );

    // entry select after the read
    always @(posedge clk) begin
        chase_bank <= chase_cell[9:8];
        chase_half <= chase_cell[0];
        walker_bank <= walker_cell[9:8];
        walker_half <= walker_cell[0];
    end

    assign chase_next = chase_half ? read_data[chase_bank][41:32] : read_data[chase_bank][9:0];
    assign walker_entry = walker_half ? read_data[walker_bank][63:32] : read_data[walker_bank][31:0];

endmodule
