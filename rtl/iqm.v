// Bowfell-IQM, shared-buffer ingress queue manager of one x16 station
module iqm #(
    parameter NUM_VC = 1
) (
    // core clock and reset
    input          clk_core,
    input          rst_core_n,

    // ingress
    input          in_valid,
    input          in_sop,
    input          in_eop,
    input    [1:0] in_port,
    input    [5:0] in_dest,
    input  [511:0] in_data,

    // UpdateFC
    output         fc_valid,
    output   [1:0] fc_port,
    output   [1:0] fc_vc,
    output   [1:0] fc_type,
    output   [7:0] fc_hdr,
    output  [11:0] fc_data,

    // crossbar
    output         xb_valid,
    output         xb_sop,
    output         xb_eop,
    output   [5:0] xb_dest,
    output         xb_err,
    output         xb_nullify,
    output [511:0] xb_data,

    // arbiter link
    output         arb_req_valid,
    output   [5:0] arb_req_queue,
    output   [5:0] arb_req_dest,
    output   [6:0] arb_req_cells,
    input    [2:0] arb_req_credit,
    input          arb_gnt_valid,
    input    [5:0] arb_gnt_queue,

    // register port
    input          clk_reg,
    input          rst_reg_n,
    input          reg_req,
    input          reg_we,
    input   [11:0] reg_addr,
    input   [31:0] reg_wdata,
    output         reg_ack,
    output  [31:0] reg_rdata,

    // scan, stitched after placement
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input   [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output  [15:0] scan_out
);

    localparam NUM_QUEUES = 12 * NUM_VC;
    localparam NUM_PV = 4 * NUM_VC;

    assign scan_out = 16'd0;

    // resets
    wire        core_reset;
    wire        reg_reset;

    iqm_reset_sync u_core_reset_sync (
        .clk     (clk_core),
        .reset_n (rst_core_n),
        .reset   (core_reset)
    );

    iqm_reset_sync u_reg_reset_sync (
        .clk     (clk_reg),
        .reset_n (rst_reg_n),
        .reset   (reg_reset)
    );

    // register port and registers
    wire        access_valid;
    wire        access_write;
    wire [11:0] access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;
    wire  [3:0] port_enable_bits;
    wire [63:0] tc_map;
    wire [NUM_QUEUES*7-1:0] reserve_hdr;
    wire [NUM_QUEUES*12-1:0] reserve_data;
    wire  [9:0] pool_hdr;
    wire [11:0] pool_data;
    wire        inject_arm;
    wire        arm_double;
    wire  [2:0] arm_word;
    wire  [5:0] arm_bit;
    wire        inject_done;
    wire  [3:0] port_enabled;
    wire  [3:0] port_idle;
    wire        enable_waiting;
    wire [10:0] free_cells;
    wire        count_corrected;
    wire        count_uncorrectable;
    wire        count_fc_error;
    wire        count_malformed;
    wire        count_drop;
    wire        count_stale_grant;

    iqm_regport u_regport (
        .clk_reg      (clk_reg),
        .reg_reset    (reg_reset),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk_core     (clk_core),
        .core_reset   (core_reset),
        .rst_reg_n    (rst_reg_n),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    iqm_csr #(
        .NUM_VC (NUM_VC)
    ) u_csr (
        .clk                 (clk_core),
        .scan_en             (scan_en),
        .core_reset          (core_reset),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_addr         (access_addr),
        .access_wdata        (access_wdata),
        .access_rdata        (access_rdata),
        .port_enable_bits    (port_enable_bits),
        .tc_map              (tc_map),
        .reserve_hdr         (reserve_hdr),
        .reserve_data        (reserve_data),
        .pool_hdr            (pool_hdr),
        .pool_data           (pool_data),
        .inject_arm          (inject_arm),
        .inject_double       (arm_double),
        .inject_word         (arm_word),
        .inject_bit          (arm_bit),
        .inject_done         (inject_done),
        .port_enabled        (port_enabled),
        .port_idle           (port_idle),
        .enable_waiting      (enable_waiting),
        .free_cells          (free_cells),
        .count_corrected     (count_corrected),
        .count_uncorrectable (count_uncorrectable),
        .count_fc_error      (count_fc_error),
        .count_malformed     (count_malformed),
        .count_drop          (count_drop),
        .count_stale_grant   (count_stale_grant)
    );

    // ingress
    wire [127:0] header_data [0:3];
    wire        stage2_enable;
    wire        stage3_enable;
    wire        inject_valid;
    wire        inject_double;
    wire  [2:0] inject_word;
    wire  [5:0] inject_bit;
    wire  [5:0] check_queue;
    wire  [8:0] check_data;
    wire        check_ok;
    wire        accept_valid;
    wire  [5:0] accept_queue;
    wire  [8:0] accept_data;
    wire  [3:0] port_active;
    wire        cut_waiting;
    wire  [3:0] stamp_pv;
    wire        stamp_relaxed;
    wire        stamp_id_based;
    wire [15:0] stamp_id;
    wire  [7:0] stamp;
    wire        cell_write;
    wire  [1:0] cell_port;
    wire        cell_first;
    wire        tlp_end;
    wire  [1:0] tlp_end_port;
    wire  [5:0] tlp_end_queue;
    wire  [5:0] tlp_end_dest;
    wire  [7:0] tlp_end_stamp;
    wire  [8:0] tlp_end_data;
    wire        tlp_end_malformed;
    wire [15:0] tlp_end_id;

    iqm_ingress #(
        .NUM_VC (NUM_VC)
    ) u_ingress (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .in_valid          (in_valid),
        .in_sop            (in_sop),
        .in_eop            (in_eop),
        .in_port           (in_port),
        .in_dest           (in_dest),
        .header0           (header_data[0]),
        .header1           (header_data[1]),
        .tc_map            (tc_map),
        .inject_arm        (inject_arm),
        .arm_double        (arm_double),
        .arm_word          (arm_word),
        .arm_bit           (arm_bit),
        .inject_done       (inject_done),
        .stage2_enable     (stage2_enable),
        .stage3_enable     (stage3_enable),
        .inject_valid      (inject_valid),
        .inject_double     (inject_double),
        .inject_word       (inject_word),
        .inject_bit        (inject_bit),
        .check_queue       (check_queue),
        .check_data        (check_data),
        .check_ok          (check_ok),
        .port_enabled      (port_enabled),
        .accept_valid      (accept_valid),
        .accept_queue      (accept_queue),
        .accept_data       (accept_data),
        .port_active       (port_active),
        .cut_waiting       (cut_waiting),
        .stamp_pv          (stamp_pv),
        .stamp_relaxed     (stamp_relaxed),
        .stamp_id_based    (stamp_id_based),
        .stamp_id          (stamp_id),
        .stamp             (stamp),
        .cell_write        (cell_write),
        .cell_port         (cell_port),
        .cell_first        (cell_first),
        .tlp_end           (tlp_end),
        .tlp_end_port      (tlp_end_port),
        .tlp_end_queue     (tlp_end_queue),
        .tlp_end_dest      (tlp_end_dest),
        .tlp_end_stamp     (tlp_end_stamp),
        .tlp_end_data      (tlp_end_data),
        .tlp_end_malformed (tlp_end_malformed),
        .tlp_end_id        (tlp_end_id),
        .count_fc_error    (count_fc_error),
        .count_malformed   (count_malformed),
        .count_drop        (count_drop)
    );

    // credits and ordering
    wire  [3:0] port_busy;
    wire        release_valid;
    wire  [5:0] release_queue;
    wire  [8:0] release_data;
    wire        grant_taken;
    wire  [5:0] grant_taken_queue;
    wire [NUM_PV*8-1:0] posted_granted;
    wire [NUM_PV*8-1:0] posted_waiting;
    wire [NUM_QUEUES-1:0] request_select;
    wire [NUM_QUEUES*7-1:0] queue_unrequested;
    wire [NUM_QUEUES-1:0] stamp_skip;

    iqm_credit #(
        .NUM_VC (NUM_VC)
    ) u_credit (
        .clk              (clk_core),
        .core_reset       (core_reset),
        .port_enable_bits (port_enable_bits),
        .reserve_hdr      (reserve_hdr),
        .reserve_data     (reserve_data),
        .pool_hdr         (pool_hdr),
        .pool_data        (pool_data),
        .port_enabled     (port_enabled),
        .port_idle        (port_idle),
        .enable_waiting   (enable_waiting),
        .check_queue      (check_queue),
        .check_data       (check_data),
        .check_ok         (check_ok),
        .accept_valid     (accept_valid),
        .accept_queue     (accept_queue),
        .accept_data      (accept_data),
        .port_active      (port_active),
        .cut_waiting      (cut_waiting),
        .port_busy        (port_busy),
        .release_valid    (release_valid),
        .release_queue    (release_queue),
        .release_data     (release_data),
        .fc_valid         (fc_valid),
        .fc_port          (fc_port),
        .fc_vc            (fc_vc),
        .fc_type          (fc_type),
        .fc_hdr           (fc_hdr),
        .fc_data          (fc_data)
    );

    iqm_order #(
        .NUM_VC (NUM_VC)
    ) u_order (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .tlp_end           (tlp_end),
        .tlp_end_queue     (tlp_end_queue),
        .tlp_end_id        (tlp_end_id),
        .stamp_pv          (stamp_pv),
        .stamp_relaxed     (stamp_relaxed),
        .stamp_id_based    (stamp_id_based),
        .stamp_id          (stamp_id),
        .stamp             (stamp),
        .grant_taken       (grant_taken),
        .grant_queue       (grant_taken_queue),
        .posted_granted    (posted_granted),
        .posted_waiting    (posted_waiting),
        .request_select    (request_select),
        .queue_unrequested (queue_unrequested),
        .stamp_skip        (stamp_skip)
    );

    // data and check banks
    wire  [3:0] bank_ce;
    wire  [3:0] bank_we;
    wire [31:0] bank_addr;
    wire        capture_enable;
    wire  [1:0] capture_bank;
    wire        output_enable;
    wire [63:0] check_write;
    wire [63:0] check_read;
    wire  [3:0] single_error;
    wire  [3:0] double_error;

    iqm_slice #(
        .SLICE (0)
    ) u_slice0 (
        .clk            (clk_core),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_data_slice  (in_data[127:0]),
        .stage2_enable  (stage2_enable),
        .stage3_enable  (stage3_enable),
        .inject_valid   (inject_valid),
        .inject_double  (inject_double),
        .inject_word    (inject_word),
        .inject_bit     (inject_bit),
        .bank_ce        (bank_ce),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .capture_enable (capture_enable),
        .capture_bank   (capture_bank),
        .check_read     (check_read[15:0]),
        .output_enable  (output_enable),
        .header_data    (header_data[0]),
        .check_write    (check_write[15:0]),
        .xb_data_slice  (xb_data[127:0]),
        .single_error   (single_error[0]),
        .double_error   (double_error[0])
    );

    iqm_slice #(
        .SLICE (1)
    ) u_slice1 (
        .clk            (clk_core),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_data_slice  (in_data[255:128]),
        .stage2_enable  (stage2_enable),
        .stage3_enable  (stage3_enable),
        .inject_valid   (inject_valid),
        .inject_double  (inject_double),
        .inject_word    (inject_word),
        .inject_bit     (inject_bit),
        .bank_ce        (bank_ce),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .capture_enable (capture_enable),
        .capture_bank   (capture_bank),
        .check_read     (check_read[31:16]),
        .output_enable  (output_enable),
        .header_data    (header_data[1]),
        .check_write    (check_write[31:16]),
        .xb_data_slice  (xb_data[255:128]),
        .single_error   (single_error[1]),
        .double_error   (double_error[1])
    );

    iqm_slice #(
        .SLICE (2)
    ) u_slice2 (
        .clk            (clk_core),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_data_slice  (in_data[383:256]),
        .stage2_enable  (stage2_enable),
        .stage3_enable  (stage3_enable),
        .inject_valid   (inject_valid),
        .inject_double  (inject_double),
        .inject_word    (inject_word),
        .inject_bit     (inject_bit),
        .bank_ce        (bank_ce),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .capture_enable (capture_enable),
        .capture_bank   (capture_bank),
        .check_read     (check_read[47:32]),
        .output_enable  (output_enable),
        .header_data    (header_data[2]),
        .check_write    (check_write[47:32]),
        .xb_data_slice  (xb_data[383:256]),
        .single_error   (single_error[2]),
        .double_error   (double_error[2])
    );

    iqm_slice #(
        .SLICE (3)
    ) u_slice3 (
        .clk            (clk_core),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_data_slice  (in_data[511:384]),
        .stage2_enable  (stage2_enable),
        .stage3_enable  (stage3_enable),
        .inject_valid   (inject_valid),
        .inject_double  (inject_double),
        .inject_word    (inject_word),
        .inject_bit     (inject_bit),
        .bank_ce        (bank_ce),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .capture_enable (capture_enable),
        .capture_bank   (capture_bank),
        .check_read     (check_read[63:48]),
        .output_enable  (output_enable),
        .header_data    (header_data[3]),
        .check_write    (check_write[63:48]),
        .xb_data_slice  (xb_data[511:384]),
        .single_error   (single_error[3]),
        .double_error   (double_error[3])
    );

    iqm_check u_check (
        .clk          (clk_core),
        .bank_ce      (bank_ce),
        .bank_we      (bank_we),
        .bank_addr    (bank_addr),
        .capture_bank (capture_bank),
        .check_write  (check_write),
        .check_read   (check_read)
    );

    // storage control
    wire  [9:0] write_cell;
    wire        read_valid;
    wire  [9:0] read_pointer;
    wire        free_valid;
    wire  [9:0] free_cell;

    iqm_alloc u_alloc (
        .clk          (clk_core),
        .core_reset   (core_reset),
        .cell_write   (cell_write),
        .read_valid   (read_valid),
        .read_pointer (read_pointer),
        .free_valid   (free_valid),
        .free_cell    (free_cell),
        .bank_ce      (bank_ce),
        .bank_we      (bank_we),
        .bank_addr    (bank_addr),
        .write_cell   (write_cell),
        .free_cells   (free_cells)
    );

    wire        push_middle_valid;
    wire  [9:0] push_middle_cell;
    wire [31:0] push_middle_entry;
    wire        push_first_valid;
    wire  [9:0] push_first_cell;
    wire [31:0] push_first_entry;
    wire        push_link_valid;
    wire  [9:0] push_link_cell;
    wire [31:0] push_link_entry;
    wire        push_end;
    wire  [5:0] push_end_queue;
    wire        eligible_valid;
    wire  [5:0] eligible_queue;
    wire        direct_valid;
    wire  [5:0] direct_queue;
    wire  [9:0] direct_first;
    wire  [9:0] direct_second;
    wire  [9:0] direct_last;
    wire  [6:0] direct_cells;
    wire  [5:0] direct_dest;
    wire  [7:0] direct_stamp;
    wire  [8:0] direct_data;
    wire        direct_malformed;
    wire [NUM_QUEUES-1:0] queue_stored;
    wire [NUM_QUEUES-1:0] queue_single;
    wire [NUM_QUEUES-1:0] queue_pair;
    wire [NUM_QUEUES-1:0] queue_eligible;
    wire [NUM_QUEUES-1:0] queue_eligible2;
    wire [NUM_QUEUES-1:0] queue_eligible3;

    iqm_queue #(
        .NUM_VC (NUM_VC)
    ) u_queue (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .cell_write        (cell_write),
        .cell_port         (cell_port),
        .cell_first        (cell_first),
        .write_cell        (write_cell),
        .tlp_end           (tlp_end),
        .tlp_end_port      (tlp_end_port),
        .tlp_end_queue     (tlp_end_queue),
        .tlp_end_dest      (tlp_end_dest),
        .tlp_end_stamp     (tlp_end_stamp),
        .tlp_end_data      (tlp_end_data),
        .tlp_end_malformed (tlp_end_malformed),
        .push_middle_valid (push_middle_valid),
        .push_middle_cell  (push_middle_cell),
        .push_middle_entry (push_middle_entry),
        .push_first_valid  (push_first_valid),
        .push_first_cell   (push_first_cell),
        .push_first_entry  (push_first_entry),
        .push_link_valid   (push_link_valid),
        .push_link_cell    (push_link_cell),
        .push_link_entry   (push_link_entry),
        .push_end          (push_end),
        .push_end_queue    (push_end_queue),
        .eligible_valid    (eligible_valid),
        .eligible_queue    (eligible_queue),
        .direct_valid      (direct_valid),
        .direct_queue      (direct_queue),
        .direct_first      (direct_first),
        .direct_second     (direct_second),
        .direct_last       (direct_last),
        .direct_cells      (direct_cells),
        .direct_dest       (direct_dest),
        .direct_stamp      (direct_stamp),
        .direct_data       (direct_data),
        .direct_malformed  (direct_malformed),
        .request_select    (request_select),
        .release_valid     (release_valid),
        .release_queue     (release_queue),
        .queue_stored      (queue_stored),
        .queue_single      (queue_single),
        .queue_pair        (queue_pair),
        .queue_eligible    (queue_eligible),
        .queue_eligible2   (queue_eligible2),
        .queue_eligible3   (queue_eligible3),
        .queue_unrequested (queue_unrequested),
        .port_busy         (port_busy)
    );

    wire        chase_read;
    wire  [9:0] chase_cell;
    wire  [9:0] chase_next;
    wire        walker_read;
    wire  [9:0] walker_cell;
    wire        walker_lost;
    wire [31:0] walker_entry;

    iqm_link u_link (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .push_middle_valid (push_middle_valid),
        .push_middle_cell  (push_middle_cell),
        .push_middle_entry (push_middle_entry),
        .push_first_valid  (push_first_valid),
        .push_first_cell   (push_first_cell),
        .push_first_entry  (push_first_entry),
        .push_link_valid   (push_link_valid),
        .push_link_cell    (push_link_cell),
        .push_link_entry   (push_link_entry),
        .push_end          (push_end),
        .push_end_queue    (push_end_queue),
        .eligible_valid    (eligible_valid),
        .eligible_queue    (eligible_queue),
        .chase_read        (chase_read),
        .chase_cell        (chase_cell),
        .walker_read       (walker_read),
        .walker_cell       (walker_cell),
        .walker_lost       (walker_lost),
        .chase_next        (chase_next),
        .walker_entry      (walker_entry)
    );

    wire        grant_valid;
    wire  [5:0] grant_queue;
    wire        grant_stale;
    wire  [5:0] grant_slot;
    wire        take_valid;
    wire  [5:0] take_slot;
    wire  [9:0] slot_first;
    wire  [9:0] slot_second;
    wire  [9:0] slot_last;
    wire  [6:0] slot_cells;
    wire  [5:0] slot_dest;
    wire  [5:0] slot_queue;
    wire        slot_malformed;
    wire  [8:0] taken_data;

    iqm_request #(
        .NUM_VC (NUM_VC)
    ) u_request (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .direct_valid      (direct_valid),
        .direct_queue      (direct_queue),
        .direct_first      (direct_first),
        .direct_second     (direct_second),
        .direct_last       (direct_last),
        .direct_cells      (direct_cells),
        .direct_dest       (direct_dest),
        .direct_stamp      (direct_stamp),
        .direct_data       (direct_data),
        .direct_malformed  (direct_malformed),
        .tlp_end           (tlp_end),
        .tlp_end_queue     (tlp_end_queue),
        .queue_stored      (queue_stored),
        .queue_single      (queue_single),
        .queue_pair        (queue_pair),
        .queue_eligible    (queue_eligible),
        .queue_eligible2   (queue_eligible2),
        .queue_eligible3   (queue_eligible3),
        .walker_read       (walker_read),
        .walker_cell       (walker_cell),
        .walker_lost       (walker_lost),
        .walker_entry      (walker_entry),
        .posted_granted    (posted_granted),
        .posted_waiting    (posted_waiting),
        .stamp_skip        (stamp_skip),
        .arb_req_valid     (arb_req_valid),
        .arb_req_queue     (arb_req_queue),
        .arb_req_dest      (arb_req_dest),
        .arb_req_cells     (arb_req_cells),
        .arb_req_credit    (arb_req_credit),
        .request_select    (request_select),
        .grant_valid       (grant_valid),
        .grant_queue       (grant_queue),
        .grant_stale       (grant_stale),
        .grant_slot        (grant_slot),
        .grant_taken       (grant_taken),
        .grant_taken_queue (grant_taken_queue),
        .count_stale_grant (count_stale_grant),
        .take_valid        (take_valid),
        .take_slot         (take_slot),
        .slot_first        (slot_first),
        .slot_second       (slot_second),
        .slot_last         (slot_last),
        .slot_cells        (slot_cells),
        .slot_dest         (slot_dest),
        .slot_queue        (slot_queue),
        .slot_malformed    (slot_malformed),
        .taken_data        (taken_data)
    );

    iqm_egress #(
        .NUM_VC (NUM_VC)
    ) u_egress (
        .clk                 (clk_core),
        .core_reset          (core_reset),
        .arb_gnt_valid       (arb_gnt_valid),
        .arb_gnt_queue       (arb_gnt_queue),
        .grant_valid         (grant_valid),
        .grant_queue         (grant_queue),
        .grant_stale         (grant_stale),
        .grant_slot          (grant_slot),
        .take_valid          (take_valid),
        .take_slot           (take_slot),
        .slot_first          (slot_first),
        .slot_second         (slot_second),
        .slot_last           (slot_last),
        .slot_cells          (slot_cells),
        .slot_dest           (slot_dest),
        .slot_queue          (slot_queue),
        .slot_malformed      (slot_malformed),
        .taken_data          (taken_data),
        .chase_read          (chase_read),
        .chase_cell          (chase_cell),
        .chase_next          (chase_next),
        .read_valid          (read_valid),
        .read_pointer        (read_pointer),
        .free_valid          (free_valid),
        .free_cell           (free_cell),
        .capture_enable      (capture_enable),
        .capture_bank        (capture_bank),
        .output_enable       (output_enable),
        .single_error        (single_error),
        .double_error        (double_error),
        .xb_valid            (xb_valid),
        .xb_sop              (xb_sop),
        .xb_eop              (xb_eop),
        .xb_dest             (xb_dest),
        .xb_err              (xb_err),
        .xb_nullify          (xb_nullify),
        .release_valid       (release_valid),
        .release_queue       (release_queue),
        .release_data        (release_data),
        .count_corrected     (count_corrected),
        .count_uncorrectable (count_uncorrectable)
    );

endmodule
