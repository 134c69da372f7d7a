// Self-checking top-level testbench of iqm
`timescale 1ns/1ps

module iqm_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h002;
  localparam logic [11:0] ADDR_POOL_HDR = 12'h003;
  localparam logic [11:0] ADDR_POOL_DATA = 12'h004;
  localparam logic [11:0] ADDR_INJECT = 12'h005;
  localparam logic [11:0] ADDR_FREE_CELLS = 12'h006;
  localparam logic [11:0] ADDR_TC_MAP = 12'h010;
  localparam logic [11:0] ADDR_RES = 12'h040;
  localparam logic [11:0] ADDR_COUNTERS = 12'h080;

  localparam int CNT_CORRECTED = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_FC_ERROR = 2;
  localparam int CNT_MALFORMED = 3;
  localparam int CNT_DROP = 4;
  localparam int CNT_STALE = 5;

  // Drives from the test sequence land this long after a clock edge
  localparam real SKEW_NS = 0.1;

  localparam int COMMIT_LIMIT = 3040;
  // Cycles from the rise of reg_ack for a disable to the cut of the port's open TLP
  localparam int CUT_LIMIT = 436;
  // Cycles the bench allows from a TLP's last cell on the crossbar to its
  // cells being freed, on top of the UpdateFC bound of 12 x NUM_VC + 8
  localparam int FREE_CYCLES = 16;
  localparam int DEFAULT_RES_HDR = 4;
  localparam int DEFAULT_RES_DATA = 32;
  // A posted reservation above this counts as this many header credits
  localparam int POSTED_HDR_MAX = 96;

  localparam int FATE_STORE = 0;
  localparam int FATE_DROP = 1;
  localparam int FATE_FC_ERROR = 2;

  // TLP kinds
  localparam int KIND_MWR = 0;
  localparam int KIND_MRD = 1;
  localparam int KIND_MRDLK = 2;
  localparam int KIND_MSG = 3;
  localparam int KIND_MSGD = 4;
  localparam int KIND_CPL = 5;
  localparam int KIND_CPLD = 6;
  localparam int KIND_CFGRD = 7;
  localparam int KIND_CFGWR = 8;
  localparam int KIND_IORD = 9;
  localparam int KIND_IOWR = 10;
  localparam int KIND_ATOMIC = 11;
  localparam int KIND_DMWR = 12;

  // One TLP as the link partner sends it and as the crossbar must see it
  class Tlp;
    int serial;
    int port;
    int tc;
    int vc;
    int cls;
    int queue;
    int kind;
    bit ro;
    bit ido;
    logic [15:0] rid;
    logic [5:0] dest;
    int hdr_credits;
    int data_credits;
    int cells;
    int prefixes;
    logic [511:0] data[$];
    int send_cells;
    bit send_eop;
    bit stray;
    bit check_credits;
    int pause_after;
    int fate;
    bit malformed;
    int out_cells;
    logic [511:0] flip[$];
    bit err[$];
    bit nullify;
    // Its last cells meet its port's disable, so the block may store or drop them
    bit flex_cut;
    real sample_ns[$];
    int epoch;
    longint sop_cycle;
    longint eop_cycle;
    longint req_cycle;
    longint gnt_cycle;
    longint out_cycle;
    longint arb_ready;
    bit idle_at_grant;
    Tlp grant_anchor;
    int grant_offset;
    Tlp stamp_from;
    int arrival_grants;
    longint free_since;
    longint not_before;
  endclass

  // Run settings
  string test_name = "mixed";
  string run_tests[$];
  string failed_tests[$];
  int seed = 1;
  real period_ns = 1.0;
  real reg_period_ns = 10.013;
  real watchdog_ns = 2000000.0;
  real test_start_ns = 0.0;
  longint test_start_cycle = 0;
  int max_errors = 1;
  bit verbose = 0;

  longint unsigned rng_state;
  longint cycle = 0;
  int errors = 0;
  int serial_count = 0;

  // Clocks, resets and the design's ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic in_valid = 1'b0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic [1:0] in_port = 2'd0;
  logic [5:0] in_dest = 6'd0;
  logic [511:0] in_data = '0;

  wire fc_valid;
  wire [1:0] fc_port;
  wire [1:0] fc_vc;
  wire [1:0] fc_type;
  wire [7:0] fc_hdr;
  wire [11:0] fc_data;

  wire xb_valid;
  wire xb_sop;
  wire xb_eop;
  wire [5:0] xb_dest;
  wire xb_err;
  wire xb_nullify;
  wire [511:0] xb_data;

  wire arb_req_valid;
  wire [5:0] arb_req_queue;
  wire [5:0] arb_req_dest;
  wire [6:0] arb_req_cells;
  logic [2:0] arb_req_credit = 3'd0;
  logic arb_gnt_valid = 1'b0;
  logic [5:0] arb_gnt_queue = 6'd0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  iqm dut (.*);

  // Bench state
  int num_vc = 0;
  int num_queues = 0;
  bit bench_started = 0;
  bit core_in_reset = 1;
  bit reg_in_reset = 1;
  longint core_reset_count = 0;
  longint reset_check_cycle = -1;

  // Mirror of the core registers
  int res_hdr_reg[64];
  int res_data_reg[64];
  int res_hdr[64];
  int res_data[64];
  logic [3:0] port_enable_reg = 4'hF;
  bit fc_allowed[4];
  // Set from the start of a write that disables the port, which may take
  // effect at any cycle before reg_ack rises
  bit fc_disabling[4];
  logic [15:0] tc_map[4];
  int pool_hdr = 64;
  int pool_data = 512;
  longint exp_count[6];

  // Link partner, per queue
  bit fc_seen[64];
  longint fc_limit_h[64];
  longint fc_limit_d[64];
  longint consumed_h[64];
  longint consumed_d[64];
  longint base_h[64];
  longint base_d[64];
  longint sent_h[64];
  longint sent_d[64];
  longint left_h[64];
  longint left_d[64];
  int epoch[64];
  int queue_weight[64];
  logic [41:0] raw_updates[$];
  int fc_delay_limit = 48;
  int first_update_order[$];
  longint fc_update_count[64];
  longint first_update_cycle[64];

  // Allocated credits that a queue must have advertised by a given cycle
  longint due_cycle[$];
  int due_queue[$];
  int due_epoch[$];
  longint due_h[$];
  longint due_d[$];

  // Link partner, per port
  Tlp pend[64][$];
  Tlp direct[4][$];
  Tlp cur[4];
  int cur_index[4];
  Tlp open_cut[4];
  bit port_paused[4];
  bit ingress_on = 0;
  int edge_plan = 0;
  int ingress_idle_pct = 0;
  int port_idle_pct[4];
  int ingress_first = -1;
  // Ports of the next cells, one a cycle, for a directed interleaving
  int cell_plan[$];

  // Open TLP cut by its port's disable. Until the cut no UpdateFC is sent,
  // so the update deadlines wait for it.
  Tlp cut_tlp;
  longint cut_ack = -1;
  longint ack_rise_cycle = 0;
  bit cut_bound_on = 0;
  int cut_request_limit = 0;
  bit fc_frozen = 0;
  longint fc_resume = -1000;
  bit freeze_arm = 0;
  bit freeze_watch = 0;
  longint freeze_end = 0;
  bit free_before_ack = 0;
  bit slot_watched = 0;
  int slot_request_limit = 0;
  longint ingress_idle_cycles = 0;

  // Register port times
  real req_rise_ns = 0.0;
  real ack_rise_ns = 0.0;
  real reg_edge_ns = 0.0;

  // Paced cells: a port sends at most one cell every cell_gap cycles
  int cell_gap[4];
  longint next_cell[4];

  // Dropped one-cell TLPs from the other ports while a cut waits, one of
  // them alone at drop_first and the rest from drop_from to drop_until
  longint drop_first = -1;
  longint drop_from = -1;
  longint drop_until = -1;
  int drop_count = 0;
  bit cell_dropped = 0;
  int cell_fate = 0;
  int slot_fate = -1;

  // Injection expected on the next stored cell
  int inject_mode = 0;
  int inject_word = 0;
  int inject_bit = 0;

  // Scoreboard
  Tlp stored_q[64][$];
  Tlp requested_q[64][$];
  Tlp granted_fifo[$];
  // Arrays of queues are sized to powers of two: Verilator 5.046 loses a
  // push_back into an element of an array of queues of any other size.
  Tlp posted_list[16][$];
  Tlp xb_cur;
  int xb_index = 0;
  longint xb_last_end = -100;
  longint tlps_out = 0;
  longint cells_out = 0;
  longint cells_in = 0;
  int posted_stored[16];
  int max_posted_waiting = 0;
  int ro_passes = 0;
  int ido_passes = 0;
  int worst_latency = 0;
  int latency_samples = 0;
  int max_tlp_cells = 0;
  int seen_single[4];
  int seen_multi[4];
  int max_outstanding[3];
  Tlp stale_candidate[$];
  longint port_tlps_out[4];

  // Descriptors in use by cycle
  int descriptor_limit = 36;
  int held_ring[16];
  longint held_valid_from = 0;
  int max_held = 0;

  // Posted grants by port and VC, and the largest posted credits seen
  int posted_grants[16];
  int max_posted_credits = 0;

  // Arbiter model
  int outstanding[3];
  bit withhold[3];
  bit withhold_port[4];
  bit withhold_queue[64];
  int grant_quota[64];
  bit arb_on = 1;
  int grant_pct = 100;
  int grant_delay_max = 0;
  int credit_mode = 0;
  int credit_delay_max = 0;
  int backlog_limit = 8;
  longint credit_due[4][$];
  int stale_grants[$];
  int extra_credit_cycles = 0;
  int stale_every_cycle = 0;

  // Output hold checks
  bit fc_hold_armed = 0;
  logic [19:0] fc_last;
  logic [5:0] fc_last_id;
  bit xb_hold_armed = 0;
  logic [5:0] xb_last_dest;
  logic [511:0] xb_last_data;
  bit req_hold_armed = 0;
  logic [18:0] req_last;

  // Throughput window
  bit window_on = 0;
  longint window_in = 0;
  longint window_out = 0;
  longint window_cycles = 0;
  longint window_start_ns = 0;
  longint window_end_ns = 0;

  // Traffic generator
  bit gen_on = 0;
  int gen_budget = 0;
  bit gen_queue[64];
  int gen_depth = 2;
  int prof_max_dc = 256;
  int prof_small_pct = 50;
  int prof_medium_pct = 30;
  int prof_4dw_pct = 40;
  int prof_td_pct = 20;
  int prof_prefix_pct = 10;
  int prof_ro_pct = 20;
  int prof_ido_pct = 20;
  int prof_rid_count = 4;
  int prof_posted_rid_count = 4;
  int prof_rid_base = 0;
  int prof_cells = 0;
  int prof_ecrc2 = 0;
  int prof_dense = 0;
  int prof_single = 0;

  // Register port
  bit reg_busy = 0;
  bit reg_abort = 0;
  bit reg_read_window = 0;
  bit rdata_valid = 0;
  logic [31:0] rdata_last;
  bit reg_ack_seen = 0;

  // Random numbers, seeded for each test from its name
  function automatic void seed_random(string name);
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int i = 0; i < name.len(); i++) rng_state = (rng_state ^ 64'(name[i])) * 64'h100000001B3;
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [511:0] rand_cell();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = rand32();
    return value;
  endfunction

  // Failure report
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors >= max_errors) begin
      if (message.substr(0, test_name.len()) == {test_name, ":"}) $display("BENCH FAIL %s", message);
      else $display("BENCH FAIL %s: %s", test_name, message);
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic string describe(Tlp t);
    return $sformatf("TLP %0d (port %0d VC %0d class %0d queue %0d kind %0d, %0d cells)",
                     t.serial, t.port, t.vc, t.cls, t.queue, t.kind, t.out_cells);
  endfunction

  function automatic int qnum(int port, int vc, int cls);
    return (port * num_vc + vc) * 3 + cls;
  endfunction

  function automatic int queue_port(int q);
    return q / (3 * num_vc);
  endfunction

  function automatic int queue_vc(int q);
    return (q / 3) % num_vc;
  endfunction

  // TLP construction
  function automatic void set_byte(Tlp t, int index, logic [7:0] value);
    logic [511:0] cell_value;
    cell_value = t.data[index / 64];
    cell_value[8 * (index % 64) +: 8] = value;
    t.data[index / 64] = cell_value;
  endfunction

  function automatic Tlp build_tlp(int port, int tc, int kind, int len_dw, bit four_dw, bit td,
                                   int prefixes, bit ro, bit ido, logic [15:0] rid, logic [5:0] dest);
    Tlp t = new();
    logic [2:0] fmt;
    logic [4:0] kind_type;
    logic [9:0] length_field;
    int total;
    int at;
    case (kind)
      KIND_MWR: begin fmt = four_dw ? 3'b011 : 3'b010; kind_type = 5'b00000; end
      KIND_MRD: begin fmt = four_dw ? 3'b001 : 3'b000; kind_type = 5'b00000; end
      KIND_MRDLK: begin fmt = four_dw ? 3'b001 : 3'b000; kind_type = 5'b00001; end
      KIND_MSG: begin fmt = 3'b001; kind_type = {2'b10, 3'(urange(0, 5))}; end
      KIND_MSGD: begin fmt = 3'b011; kind_type = {2'b10, 3'(urange(0, 5))}; end
      KIND_CPL: begin fmt = 3'b000; kind_type = chance(20) ? 5'b01011 : 5'b01010; end
      KIND_CPLD: begin fmt = 3'b010; kind_type = chance(20) ? 5'b01011 : 5'b01010; end
      KIND_CFGRD: begin fmt = 3'b000; kind_type = {4'b0010, 1'(rand32())}; end
      KIND_CFGWR: begin fmt = 3'b010; kind_type = {4'b0010, 1'(rand32())}; end
      KIND_IORD: begin fmt = 3'b000; kind_type = 5'b00010; end
      KIND_IOWR: begin fmt = 3'b010; kind_type = 5'b00010; end
      KIND_DMWR: begin fmt = four_dw ? 3'b011 : 3'b010; kind_type = 5'b11011; end
      default: begin fmt = four_dw ? 3'b011 : 3'b010; kind_type = {3'b011, 2'(urange(0, 2))}; end
    endcase
    serial_count++;
    t.serial = serial_count;
    t.port = port;
    t.tc = tc;
    t.vc = tc_map[port][2 * tc +: 2];
    t.kind = kind;
    if (kind_type == 5'b01010 || kind_type == 5'b01011) t.cls = 2;
    else if ((kind_type == 5'b00000 && fmt[1]) || kind_type[4:3] == 2'b10) t.cls = 0;
    else t.cls = 1;
    t.queue = (t.vc < num_vc) ? qnum(port, t.vc, t.cls) : -1;
    t.ro = ro;
    t.ido = ido;
    t.rid = rid;
    t.dest = dest;
    t.prefixes = prefixes;
    t.hdr_credits = 1;
    t.data_credits = fmt[1] ? (len_dw + 3) / 4 : 0;
    length_field = 10'(len_dw);
    total = 4 * prefixes + (fmt[0] ? 16 : 12) + (fmt[1] ? 4 * len_dw : 0) + (td ? 4 : 0);
    t.cells = (total + 63) / 64;
    for (int c = 0; c < t.cells; c++) t.data.push_back(rand_cell());
    for (int i = 0; i < prefixes; i++) set_byte(t, 4 * i, 8'h80 | 8'(rand32() & 32'h1F));
    at = 4 * prefixes;
    set_byte(t, at, {fmt, kind_type});
    set_byte(t, at + 1, {1'b0, 3'(tc), 1'b0, ido, 2'b00});
    set_byte(t, at + 2, {td, 1'b0, ro, 1'(rand32()), 2'b00, length_field[9:8]});
    set_byte(t, at + 3, length_field[7:0]);
    set_byte(t, at + 4, rid[15:8]);
    set_byte(t, at + 5, rid[7:0]);
    t.send_cells = t.cells;
    t.send_eop = 1;
    t.stray = 0;
    t.check_credits = 1;
    t.pause_after = -1;
    t.fate = FATE_STORE;
    t.malformed = 0;
    set_out_cells(t, t.cells);
    t.nullify = 0;
    t.flex_cut = 0;
    t.epoch = 0;
    t.sop_cycle = 0;
    t.eop_cycle = 0;
    t.req_cycle = 0;
    t.gnt_cycle = 0;
    t.out_cycle = 0;
    t.arb_ready = 0;
    t.idle_at_grant = 0;
    t.grant_anchor = null;
    t.grant_offset = 0;
    t.stamp_from = null;
    t.arrival_grants = 0;
    t.free_since = 0;
    t.not_before = 0;
    return t;
  endfunction

  function automatic void set_out_cells(Tlp t, int cells);
    t.out_cells = cells;
    t.flip.delete();
    t.err.delete();
    for (int c = 0; c < cells; c++) begin
      t.flip.push_back('0);
      t.err.push_back(1'b0);
    end
  endfunction

  // Malformed variants of a TLP
  function automatic void make_short(Tlp t, int cells);
    t.send_cells = cells;
    t.malformed = 1;
    t.nullify = 1;
    set_out_cells(t, cells);
  endfunction

  function automatic void make_long(Tlp t, int extra);
    for (int c = 0; c < extra; c++) t.data.push_back(rand_cell());
    t.send_cells = t.cells + extra;
    t.malformed = 1;
    t.nullify = 1;
  endfunction

  function automatic void make_cut(Tlp t, int cells);
    t.send_cells = cells;
    t.send_eop = 0;
    t.malformed = 1;
    t.nullify = 1;
    set_out_cells(t, cells);
  endfunction

  function automatic Tlp make_stray(int port);
    Tlp t = build_tlp(port, 0, KIND_MRD, 1, 0, 0, 0, 0, 0, 16'h0, 6'd0);
    t.stray = 1;
    t.check_credits = 0;
    t.fate = FATE_DROP;
    return t;
  endfunction

  // Random traffic
  function automatic int pick_tc(int port, int vc);
    int found[$];
    for (int t = 0; t < 8; t++) if (int'(tc_map[port][2 * t +: 2]) == vc) found.push_back(t);
    if (found.size() == 0) return -1;
    return found[urange(0, found.size() - 1)];
  endfunction

  function automatic int pick_kind(int cls, int max_dc);
    int r = urange(0, 99);
    if (cls == 0) begin
      if (max_dc == 0) return KIND_MSG;
      return (r < 80) ? KIND_MWR : (r < 90) ? KIND_MSG : KIND_MSGD;
    end
    if (cls == 2) begin
      if (max_dc == 0) return KIND_CPL;
      return (r < 75) ? KIND_CPLD : KIND_CPL;
    end
    if (max_dc == 0 || r < 45) return KIND_MRD;
    if (r < 50) return KIND_MRDLK;
    if (r < 60) return KIND_CFGRD;
    if (r < 70) return KIND_CFGWR;
    if (r < 75) return KIND_IORD;
    if (r < 80) return KIND_IOWR;
    if (r < 90) return KIND_DMWR;
    return KIND_ATOMIC;
  endfunction

  function automatic int pick_len(int kind, int max_dc);
    int len;
    int r = urange(0, 99);
    int cap = 4 * max_dc;
    if (cap > 1024) cap = 1024;
    case (kind)
      KIND_CFGWR, KIND_IOWR, KIND_CFGRD, KIND_IORD: return 1;
      KIND_ATOMIC: begin
        len = 1 << urange(0, 3);
        while (len > cap) len = len / 2;
        return len;
      end
      KIND_MSG: return urange(0, 3);
      KIND_MSGD: return urange(1, (cap < 32) ? cap : 32);
      KIND_MRD, KIND_MRDLK: return urange(1, 1024);
      KIND_CPL: return urange(0, 1023);
      default: begin
        if (r < prof_small_pct) len = urange(1, 16);
        else if (r < prof_small_pct + prof_medium_pct) len = urange(17, 128);
        else len = chance(10) ? 1024 : urange(129, 1024);
        if (len > cap) len = chance(10) ? cap : urange(1, cap);
        return len;
      end
    endcase
  endfunction

  function automatic Tlp random_tlp(int q);
    int port = queue_port(q);
    int vc = queue_vc(q);
    int cls = q % 3;
    int tc = pick_tc(port, vc);
    int max_dc = (res_data[q] < prof_max_dc) ? res_data[q] : prof_max_dc;
    int kind;
    int len;
    int prefixes;
    bit four_dw;
    bit td;
    logic [15:0] rid;
    if (tc < 0) return null;
    rid = (cls == 0) ? 16'h0100 + 16'(urange(0, prof_posted_rid_count - 1))
                     : 16'h0100 + 16'(prof_rid_base) + 16'(urange(0, prof_rid_count - 1));
    if (prof_cells > 0) begin
      len = urange((64 * (prof_cells - 1) - 12) / 4 + 1, (64 * prof_cells - 12) / 4);
      if (len < 1) len = 1;
      return build_tlp(port, tc, KIND_MWR, len, 0, 0, 0, chance(prof_ro_pct), chance(prof_ido_pct), rid, 6'(rand32()));
    end
    if (prof_dense > 0) begin
      // four prefixes, a 4-DW header and ECRC around the payload fill every
      // cell: 64 cells for 250 data credits, or 2 cells for 2
      if (res_data[q] >= 250) return build_tlp(port, tc, KIND_MWR, 1000, 1, 1, 4, 0, 0, rid, 6'(rand32()));
      return build_tlp(port, tc, KIND_MWR, 8, 1, 1, 4, 0, 0, rid, 6'(rand32()));
    end
    if (prof_single > 0) begin
      // one-cell TLPs, without payload when the queue has no data credits to spare
      len = (max_dc < 4) ? 4 * max_dc : 13;
      case (cls)
        0: return (len == 0) ? build_tlp(port, tc, KIND_MSG, 0, 1, 0, 0, 0, 0, rid, 6'(rand32()))
                             : build_tlp(port, tc, KIND_MWR, urange(1, len), 0, 0, 0, 0, 0, rid, 6'(rand32()));
        1: return build_tlp(port, tc, KIND_MRD, urange(1, 1024), 0, 0, 0, 0, 0, rid, 6'(rand32()));
        default: return (len == 0 || chance(50)) ? build_tlp(port, tc, KIND_CPL, urange(0, 1023), 0, 0, 0, 0, 0, rid, 6'(rand32()))
                                                 : build_tlp(port, tc, KIND_CPLD, urange(1, len), 0, 0, 0, 0, 0, rid, 6'(rand32()));
      endcase
    end
    if (prof_ecrc2 > 0) begin
      // two-cell TLPs with ECRC, the worst cells for their credits
      case (cls)
        0: return chance(50) ? build_tlp(port, tc, KIND_MWR, 12, 1, 1, 0, 0, 0, rid, 6'(rand32()))
                             : build_tlp(port, tc, KIND_MWR, 8, 1, 1, 4, 0, 0, rid, 6'(rand32()));
        1: return chance(50) ? build_tlp(port, tc, KIND_ATOMIC, 8, 1, 1, 4, 0, 0, rid, 6'(rand32()))
                             : build_tlp(port, tc, KIND_MRD, urange(1, 1024), 1, 1, 4, 0, 0, rid, 6'(rand32()));
        default: return chance(50) ? build_tlp(port, tc, KIND_CPLD, 13, 0, 1, 0, 0, 0, rid, 6'(rand32()))
                                   : build_tlp(port, tc, KIND_CPLD, 9, 0, 1, 4, 0, 0, rid, 6'(rand32()));
      endcase
    end
    kind = pick_kind(cls, max_dc);
    len = pick_len(kind, max_dc);
    four_dw = chance(prof_4dw_pct);
    td = chance(prof_td_pct);
    prefixes = chance(prof_prefix_pct) ? urange(1, 4) : 0;
    return build_tlp(port, tc, kind, len, four_dw, td, prefixes, chance(prof_ro_pct), chance(prof_ido_pct), rid, 6'(rand32()));
  endfunction

  task automatic generator();
    Tlp t;
    if (!gen_on || core_in_reset) return;
    for (int q = 0; q < num_queues; q++) begin
      if (!gen_queue[q] || !fc_seen[q]) continue;
      while (pend[q].size() < gen_depth && gen_budget > 0) begin
        t = random_tlp(q);
        if (t == null) break;
        pend[q].push_back(t);
        gen_budget--;
      end
    end
  endtask

  // Link partner
  function automatic bit credit_ok(Tlp t);
    int q = t.queue;
    if (!t.check_credits) return 1;
    if (q < 0) return 0;
    if (!fc_seen[q]) return 0;
    return (fc_limit_h[q] - consumed_h[q] >= t.hdr_credits) && (fc_limit_d[q] - consumed_d[q] >= t.data_credits);
  endfunction

  function automatic int pick_queue(int p);
    int total = 0;
    int found[$];
    int r;
    int q;
    for (int vc = 0; vc < num_vc; vc++) begin
      for (int cls = 0; cls < 3; cls++) begin
        q = qnum(p, vc, cls);
        if (pend[q].size() > 0 && credit_ok(pend[q][0])) begin
          found.push_back(q);
          total += queue_weight[q];
        end
      end
    end
    if (found.size() == 0) return -1;
    r = urange(0, total - 1);
    foreach (found[i]) begin
      if (r < queue_weight[found[i]]) return found[i];
      r -= queue_weight[found[i]];
    end
    return found[0];
  endfunction

  function automatic bit port_ready(int p);
    if (port_paused[p]) return 0;
    if (cur[p] != null) return 1;
    if (direct[p].size() > 0) return direct[p][0].not_before <= cycle && credit_ok(direct[p][0]);
    return pick_queue(p) >= 0;
  endfunction

  // Posted TLPs granted long ago can no longer hold anything
  function automatic void prune_posted(int pv);
    while (posted_list[pv].size() > 0 && posted_list[pv][0].gnt_cycle != 0 && posted_list[pv][0].gnt_cycle + 64 < cycle)
      void'(posted_list[pv].pop_front());
  endfunction

  function automatic void finalize(Tlp t, longint when);
    int pv;
    int waiting;
    t.eop_cycle = when;
    case (t.fate)
      FATE_STORE: begin
        if (t.malformed) exp_count[CNT_MALFORMED]++;
        t.arrival_grants = posted_grants[t.port * num_vc + t.vc];
        stored_q[t.queue].push_back(t);
        if (t.cls != 0) begin
          pv = t.port * num_vc + t.vc;
          prune_posted(pv);
          waiting = 0;
          foreach (posted_list[pv][i]) if (posted_list[pv][i].gnt_cycle == 0) waiting++;
          if (waiting > max_posted_waiting) max_posted_waiting = waiting;
          if (verbose) $display("TRACE %0d arrival of %s behind %0d waiting posted of %0d listed", cycle, describe(t), waiting, posted_list[pv].size());
        end
        if (t.cls == 0) begin
          pv = t.port * num_vc + t.vc;
          prune_posted(pv);
          posted_list[pv].push_back(t);
          posted_stored[pv]++;
        end
      end
      FATE_DROP: exp_count[CNT_DROP]++;
      default: exp_count[CNT_FC_ERROR]++;
    endcase
  endfunction

  task automatic drive_idle();
    logic [31:0] junk = rand32();
    in_valid <= 1'b0;
    in_sop <= junk[0];
    in_eop <= junk[1];
    in_port <= junk[3:2];
    in_dest <= junk[9:4];
    in_data <= {16{rand32()}};
  endtask

  task automatic start_tlp(int p);
    Tlp t;
    int q;
    if (direct[p].size() > 0) begin
      t = direct[p].pop_front();
    end else begin
      q = pick_queue(p);
      t = pend[q].pop_front();
    end
    q = t.queue;
    if (t.fate == FATE_STORE) begin
      consumed_h[q] += t.hdr_credits;
      consumed_d[q] += t.data_credits;
      sent_h[q] += t.hdr_credits;
      sent_d[q] += t.data_credits;
      t.epoch = epoch[q];
    end
    cur[p] = t;
    cur_index[p] = 0;
    if (verbose) $display("TRACE %0d send %s fate %0d dest %0d", cycle, describe(t), t.fate, t.dest);
  endtask

  task automatic apply_injection(Tlp t, int index);
    logic [511:0] mask = '0;
    mask[64 * inject_word + inject_bit] = 1'b1;
    if (inject_mode == 2) begin
      mask[64 * inject_word + (inject_bit + 1) % 64] = 1'b1;
      t.flip[index] = mask;
      t.err[index] = 1'b1;
      if (index == t.out_cells - 1) t.nullify = 1'b1;
`ifdef IQM_STICKY_ERROR
      // revision B: the flag stays on to the last cell, which is nullified
      for (int c = index; c < t.out_cells; c++) t.err[c] = 1'b1;
      t.nullify = 1'b1;
`endif
      exp_count[CNT_UNCORRECTABLE]++;
    end else begin
      exp_count[CNT_CORRECTED]++;
    end
    inject_mode = 0;
  endtask

  task automatic send_cell(int p);
    Tlp t;
    int index;
    bit sop;
    bit eop;
    if (cur[p] == null) start_tlp(p);
    t = cur[p];
    index = cur_index[p];
    sop = (index == 0) && !t.stray;
    eop = (index == t.send_cells - 1) && t.send_eop;
    in_valid <= 1'b1;
    in_sop <= sop;
    in_eop <= eop;
    in_port <= 2'(p);
    in_dest <= sop ? t.dest : 6'(rand32());
    in_data <= t.data[index];
    t.sample_ns.push_back($realtime + period_ns);
    if (inject_mode != 0 && t.fate == FATE_STORE && index < t.out_cells) apply_injection(t, index);
    if (sop) begin
      if (open_cut[p] != null) begin
        finalize(open_cut[p], cycle + 1);
        open_cut[p] = null;
      end
      t.sop_cycle = cycle + 1;
    end
    cell_dropped = t.fate != FATE_STORE;
    cell_fate = t.fate;
    cells_in++;
    if (window_on) window_in++;
    cur_index[p] = index + 1;
    if (cur_index[p] == t.send_cells) begin
      cur[p] = null;
      if (!t.flex_cut) begin
        if (t.send_eop || t.stray) finalize(t, cycle + 1);
        else open_cut[p] = t;
      end
    end else if (t.pause_after == cur_index[p]) begin
      port_paused[p] = 1;
    end
  endtask

  // A port other than the cut one that has no TLP open
  function automatic int dropping_port();
    int found[$];
    for (int p = 0; p < 4; p++)
      if ((cut_tlp == null || p != cut_tlp.port) && cur[p] == null && !port_paused[p] && port_enable_reg[p]) found.push_back(p);
    if (found.size() == 0) return -1;
    return found[urange(0, found.size() - 1)];
  endfunction

  // One-cell TLPs that the block drops, in turn: data beyond the posted
  // queue's credits, five prefixes, a TC mapped to VC 3, and a stray cell
  // with in_eop. The first needs a posted queue without data credits, the
  // third a TC map with TC 7 on VC 3.
  function automatic Tlp dropped_tlp(int port);
    Tlp t;
    case (drop_count % 4)
      0: begin
        t = build_tlp(port, pick_tc(port, 0), KIND_MWR, urange(1, 8), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
        t.fate = FATE_FC_ERROR;
      end
      1: begin
        t = build_tlp(port, 0, KIND_CPL, 4, 0, 0, 5, 0, 0, 16'h0100, 6'(rand32()));
        t.fate = FATE_DROP;
      end
      2: begin
        t = build_tlp(port, 7, KIND_MWR, urange(1, 8), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
        t.fate = FATE_DROP;
      end
      default: t = make_stray(port);
    endcase
    t.check_credits = 0;
    drop_count++;
    return t;
  endfunction

  task automatic drive_ingress();
    int ready[$];
    int p;
    if (edge_plan != 0) begin
      // stray cell in the last reset cycle (ignored) and in the first cycle after it (counted)
      in_valid <= 1'b1;
      in_sop <= 1'b0;
      in_eop <= 1'b1;
      in_port <= 2'(edge_plan);
      in_data <= rand_cell();
      if (edge_plan == 2) exp_count[CNT_DROP]++;
      return;
    end
    if (cell_plan.size() > 0 && !core_in_reset && ingress_on) begin
      p = cell_plan.pop_front();
      if (port_ready(p)) send_cell(p);
      else fail($sformatf("bench error: port %0d has no cell ready for the cell plan", p));
      return;
    end
    if (core_in_reset || !ingress_on || num_vc == 0 ||
        (chance(ingress_idle_pct) && !(ingress_first >= 0 && port_ready(ingress_first)))) begin
      drive_ingress_idle();
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (cur[i] == null && chance(port_idle_pct[i])) continue;
      if (cycle < next_cell[i]) continue;
      if (port_ready(i)) ready.push_back(i);
    end
    if (cycle == drop_first || (cycle >= drop_from && cycle < drop_until && (ready.size() == 0 || chance(12)))) begin
      p = dropping_port();
      if (p < 0 && cycle == drop_first) fail("bench error: no port to send the first dropped TLP");
      if (p >= 0) begin
        direct[p].push_front(dropped_tlp(p));
        ready.delete();
        ready.push_back(p);
      end
    end
    if (ready.size() == 0) begin
      drive_ingress_idle();
      return;
    end
    p = ready[urange(0, ready.size() - 1)];
    foreach (ready[i]) if (ready[i] == ingress_first) p = ingress_first;
    send_cell(p);
    if (cell_gap[p] > 0) next_cell[p] = cycle + cell_gap[p];

    // cells of a dropped TLP and stray cells end no stored TLP
    if (cut_tlp != null && (p == cut_tlp.port || cur[p] != null || open_cut[p] != null || cell_dropped))
      note_free_slot(cell_dropped ? cell_fate : -1);
  endtask

  task automatic drive_ingress_idle();
    drive_idle();
    if (bench_started && !core_in_reset) ingress_idle_cycles++;
    if (cut_tlp != null) note_free_slot(-1);
  endtask

  // A cycle whose cell ends no stored TLP, in which the cut can be made
  task automatic note_free_slot(int fate);
    if (freeze_arm) free_before_ack = 1;
    if (!freeze_watch) return;
    freeze_watch = 0;
    freeze_end = cycle;
    slot_fate = fate;
    if (verbose) $display("TRACE %0d first cycle in which the cut can be made", cycle + 1);
  endtask

  // UpdateFC monitor
  task automatic process_update(int p, int vc, int ty, int h, int d);
    int q;
    int dh;
    int dd;
    bit ok_h;
    bit ok_d;
    if (vc >= num_vc || ty > 2) begin
      fail($sformatf("UpdateFC names port %0d VC %0d type %0d, which the block does not have", p, vc, ty));
      return;
    end
    if (!fc_allowed[p]) fail($sformatf("UpdateFC from port %0d, which is disabled", p));
    q = qnum(p, vc, ty);
    fc_update_count[q]++;
    if (!fc_seen[q]) begin
      // flow control starts again at every enable, and the partner's counters
      // were cleared with the block's
      if (h != (res_hdr[q] & 8'hFF) || d != (res_data[q] & 12'hFFF))
        fail($sformatf("first UpdateFC of queue %0d after its port's enable carries %0d/%0d credits, expected exactly its reservation %0d/%0d",
                       q, h, d, res_hdr[q], res_data[q]));
      first_update_order.push_back(q);
      first_update_cycle[q] = cycle;
      fc_limit_h[q] = consumed_h[q] + res_hdr[q];
      fc_limit_d[q] = consumed_d[q] + res_data[q];
      base_h[q] = consumed_h[q];
      base_d[q] = consumed_d[q];
      sent_h[q] = 0;
      sent_d[q] = 0;
      left_h[q] = 0;
      left_d[q] = 0;
      epoch[q]++;
      fc_seen[q] = 1;
    end else begin
      dh = (h - int'(fc_limit_h[q])) & 8'hFF;
      dd = (d - int'(fc_limit_d[q])) & 12'hFFF;
      if (dh >= 128 || dd >= 2048)
        fail($sformatf("UpdateFC of queue %0d moved from %0d/%0d to %0d/%0d, which is backwards",
                       q, fc_limit_h[q] & 8'hFF, fc_limit_d[q] & 12'hFFF, h, d));
      fc_limit_h[q] += dh;
      fc_limit_d[q] += dd;
    end
    if (fc_limit_h[q] > base_h[q] + res_hdr[q] + sent_h[q] || fc_limit_d[q] > base_d[q] + res_data[q] + sent_d[q])
      fail($sformatf("queue %0d advertises %0d/%0d credits, more than its reservation %0d/%0d and its %0d/%0d credits received",
                     q, fc_limit_h[q] - base_h[q], fc_limit_d[q] - base_d[q], res_hdr[q], res_data[q], sent_h[q], sent_d[q]));
    if (fc_limit_h[q] - consumed_h[q] + sent_h[q] - left_h[q] > 127)
      fail($sformatf("queue %0d holds and advertises more than 127 header credits (%0d)",
                     q, fc_limit_h[q] - consumed_h[q] + sent_h[q] - left_h[q]));
    if (ty == 0 && fc_limit_h[q] - consumed_h[q] + sent_h[q] - left_h[q] > max_posted_credits)
      max_posted_credits = int'(fc_limit_h[q] - consumed_h[q] + sent_h[q] - left_h[q]);
    if (ty == 0 && fc_limit_h[q] - consumed_h[q] + sent_h[q] - left_h[q] > 96)
      fail($sformatf("posted queue %0d holds and advertises more than 96 header credits (%0d)",
                     q, fc_limit_h[q] - consumed_h[q] + sent_h[q] - left_h[q]));
    if (fc_limit_d[q] - consumed_d[q] + sent_d[q] - left_d[q] > 2047)
      fail($sformatf("queue %0d holds and advertises more than 2047 data credits (%0d)",
                     q, fc_limit_d[q] - consumed_d[q] + sent_d[q] - left_d[q]));
  endtask

  task automatic monitor_updates();
    if ($isunknown(fc_valid)) begin
      fail("fc_valid is unknown");
      return;
    end
    if (fc_valid) begin
      if (verbose) $display("TRACE %0d fc port %0d vc %0d type %0d hdr %0d data %0d", cycle, fc_port, fc_vc, fc_type, fc_hdr, fc_data);
      if (freeze_watch)
        fail($sformatf("UpdateFC of port %0d VC %0d type %0d %0d cycles after reg_ack rose for the disable of port %0d, whose TLP is still open",
                       fc_port, fc_vc, fc_type, cycle - cut_ack, cut_tlp.port));
      if (num_vc == 0) raw_updates.push_back({fc_port, fc_vc, fc_type, fc_hdr, fc_data, 16'd0});
      else process_update(fc_port, fc_vc, fc_type, fc_hdr, fc_data);
      fc_last = {fc_hdr, fc_data};
      fc_last_id = {fc_port, fc_vc, fc_type};
      fc_hold_armed = 1;
    end else if (fc_hold_armed) begin
      if ({fc_hdr, fc_data} !== fc_last || {fc_port, fc_vc, fc_type} !== fc_last_id)
        fail("UpdateFC outputs changed while fc_valid was low");
    end
    check_updates_due();
  endtask

  task automatic check_updates_due();
    int q;
    if (fc_frozen || cycle < fc_resume + fc_delay_limit) return;
    while (due_cycle.size() > 0 && due_cycle[0] <= cycle) begin
      q = due_queue[0];
      if (due_epoch[0] == epoch[q] && fc_seen[q] && fc_allowed[queue_port(q)] && !fc_disabling[queue_port(q)] &&
          (fc_limit_h[q] < due_h[0] || fc_limit_d[q] < due_d[0]))
        fail($sformatf("queue %0d has advertised %0d/%0d credits %0d cycles after a TLP left, expected at least %0d/%0d",
                       q, fc_limit_h[q] - base_h[q], fc_limit_d[q] - base_d[q], fc_delay_limit,
                       due_h[0] - base_h[q], due_d[0] - base_d[q]));
      void'(due_cycle.pop_front());
      void'(due_queue.pop_front());
      void'(due_epoch.pop_front());
      void'(due_h.pop_front());
      void'(due_d.pop_front());
    end
  endtask

  // Ordering rule, checked at each non-posted or completion request
  task automatic check_order(Tlp t);
    int pv = t.port * num_vc + t.vc;
    bit blocked = 0;
    bit same_id = 0;
    Tlp older;
    Tlp first_block;
    prune_posted(pv);
    foreach (posted_list[pv][i]) begin
      older = posted_list[pv][i];
      if (older.eop_cycle >= t.eop_cycle) break;
      if (older.gnt_cycle == 0 || older.gnt_cycle >= cycle) begin
        if (!blocked) first_block = older;
        blocked = 1;
      end
      if ((older.gnt_cycle == 0 || older.gnt_cycle > t.eop_cycle + 16) && older.rid == t.rid) same_id = 1;
    end
    if (!blocked) return;
    if (t.cls == 2 && t.ro) begin
      ro_passes++;
      return;
    end
    if (t.ido && !same_id) begin
      ido_passes++;
      return;
    end
    fail($sformatf("ordering: %s was requested before the older posted %s, which was %s",
                   describe(t), describe(first_block),
                   (first_block.gnt_cycle == 0) ? "not granted" : $sformatf("granted at cycle %0d", first_block.gnt_cycle)));
  endtask

  // A one-cell TLP whose data credits fill its stamp field takes its stamp when
  // the TLP ahead of it is requested. It covers every posted TLP of its port
  // and VC whose in_eop came 5 or more cycles before that request.
  task automatic check_late_stamp(Tlp t, bit leaving);
    int pv = t.port * num_vc + t.vc;
    Tlp ahead = t.stamp_from;
    Tlp older;
    bit waiting;
    if (ahead.req_cycle == 0) begin
      fail($sformatf("ordering: %s was %s before %s ahead of it was requested", describe(t), leaving ? "sent" : "requested", describe(ahead)));
      return;
    end
    prune_posted(pv);
    foreach (posted_list[pv][i]) begin
      older = posted_list[pv][i];
      if (older.eop_cycle + 5 > ahead.req_cycle) break;
      waiting = leaving ? (older.out_cycle == 0) : (older.gnt_cycle == 0 || older.gnt_cycle >= cycle);
      if (waiting) begin
        fail($sformatf("ordering: %s was %s before the posted %s, whose in_eop came %0d cycles before the request of %s ahead of it",
                       describe(t), leaving ? "sent" : "requested", describe(older), ahead.req_cycle - older.eop_cycle, describe(ahead)));
        return;
      end
    end
  endtask

  // The cells that the block kept of a TLP whose port was disabled near its
  // end are known at its request. It is nullified unless its in_eop was kept.
  function automatic void settle_cut(Tlp t, int cells);
    if (cells < 1 || cells > t.sample_ns.size()) begin
      fail($sformatf("request of %s names %0d cells, and %0d of its cells had been sent", describe(t), cells, t.sample_ns.size()));
      return;
    end
    set_out_cells(t, cells);
    t.nullify = !(cells == t.send_cells && t.send_eop);
    t.malformed = t.nullify;
  endfunction

  // Request monitor
  task automatic monitor_requests();
    Tlp t;
    int q;
    int cls;
    if ($isunknown(arb_req_valid)) begin
      fail("arb_req_valid is unknown");
      return;
    end
    if (arb_req_valid) begin
      if (verbose) $display("TRACE %0d request queue %0d dest %0d cells %0d", cycle, arb_req_queue, arb_req_dest, arb_req_cells);
      q = arb_req_queue;
      cls = q % 3;
      if (q >= num_queues) begin
        fail($sformatf("request for queue %0d, which does not exist", q));
        return;
      end
      // A queue with nothing requested and ungranted uses its own slot.
      // Grants seen in this cycle have already left requested_q.
      if (requested_q[q].size() > 0) begin
        if (outstanding[cls] >= 8)
          fail($sformatf("request of queue %0d beyond its own slot with all 8 shared request credits of class %0d in use", q, cls));
        outstanding[cls]++;
        if (outstanding[cls] > max_outstanding[cls]) max_outstanding[cls] = outstanding[cls];
        if (credit_mode == 1) credit_due[cls].push_back(cycle + urange(0, credit_delay_max));
      end
      if (stored_q[q].size() == 0) begin
        fail($sformatf("request for queue %0d, which holds no unrequested TLP", q));
        return;
      end
      t = stored_q[q].pop_front();
      if (t.eop_cycle >= cycle) fail($sformatf("%s was requested before its last cell arrived", describe(t)));
      if (t.flex_cut) settle_cut(t, int'(arb_req_cells));
      if (arb_req_dest !== t.dest || arb_req_cells !== 7'(t.out_cells))
        fail($sformatf("request of %s names destination %0d and %0d cells, expected %0d and %0d",
                       describe(t), arb_req_dest, arb_req_cells, t.dest, t.out_cells));
      if (cls != 0) check_order(t);
      if (t.stamp_from != null) check_late_stamp(t, 0);
      t.req_cycle = cycle;
      if (t == cut_tlp) check_cut_request(t);
      t.arb_ready = cycle + urange(0, grant_delay_max);
      requested_q[q].push_back(t);
      req_last = {arb_req_queue, arb_req_dest, arb_req_cells};
      req_hold_armed = 1;
    end else if (req_hold_armed) begin
      if ({arb_req_queue, arb_req_dest, arb_req_cells} !== req_last) fail("request outputs changed while arb_req_valid was low");
    end
    for (int c = 0; c < 3; c++) if (arb_req_credit[c] && outstanding[c] > 0) outstanding[c]--;
  endtask

  // The cut must come within CUT_LIMIT cycles of the rise of reg_ack, and the
  // bench sees it when the cut TLP is requested. The write takes effect before
  // reg_ack rises, so a cut TLP requested earlier is within the bound, but only
  // once a cycle has let the cut be made. A cut that waited past reg_ack must be
  // made in the first such cycle.
  task automatic check_cut_request(Tlp t);
    longint latency;
    if (cut_ack < 0) begin
      $display("INFO %s: the TLP cut from port %0d was requested before reg_ack rose for the disable", test_name, t.port);
      if (cut_bound_on && !free_before_ack)
        fail($sformatf("%s: %s was requested before reg_ack rose, with no cycle that lets the cut be made since the disable write began",
                       test_name, describe(t)));
      cut_bound_on = 0;
      return;
    end
    latency = cycle - cut_ack;
    $display("INFO %s: the TLP cut from port %0d was requested %0d cycles after reg_ack rose for the disable",
             test_name, t.port, latency);
    if (cut_bound_on && latency > cut_request_limit)
      fail($sformatf("%s: %s, cut by the disable of its port, was requested %0d cycles after reg_ack rose, more than %0d",
                     test_name, describe(t), latency, cut_request_limit));
    if (slot_watched && freeze_watch)
      fail($sformatf("%s: %s, cut by the disable of its port, was requested while every cell since reg_ack rose ended a stored TLP",
                     test_name, describe(t)));
    else if (slot_watched && cycle - freeze_end > slot_request_limit)
      fail($sformatf("%s: %s, cut by the disable of its port, was requested %0d cycles after the first cell that lets the cut be made, more than %0d",
                     test_name, describe(t), cycle - freeze_end, slot_request_limit));
    else if (slot_watched)
      $display("INFO %s: the cut TLP was requested %0d cycles after the first cell that lets the cut be made", test_name, cycle - freeze_end);
    cut_bound_on = 0;
  endtask

  task automatic watch_cut();
    if (cut_tlp == null || cut_ack < 0) return;
    if (fc_frozen && (cut_tlp.req_cycle != 0 || cycle >= cut_ack + CUT_LIMIT)) begin
      fc_frozen = 0;
      fc_resume = cycle;
    end
    if (cut_bound_on && cut_tlp.req_cycle == 0 && cycle > cut_ack + cut_request_limit) begin
      fail($sformatf("%s: %s, cut by the disable of its port, was not requested within %0d cycles of the rise of reg_ack",
                     test_name, describe(cut_tlp), cut_request_limit));
      cut_bound_on = 0;
    end
  endtask

  // Rise of reg_ack, in core cycles
  always @(posedge reg_ack) begin
    ack_rise_cycle = cycle;
    ack_rise_ns = $realtime;
    // The hold of UpdateFC is on by now unless the cut has been made
    if (freeze_arm) begin
      freeze_arm = 0;
      freeze_watch = !free_before_ack && cut_tlp.req_cycle == 0;
      slot_watched = freeze_watch;
      cut_ack = cycle;
    end
  end

  // Last rising edge of clk_reg
  always @(posedge clk_reg) reg_edge_ns = $realtime;

  // Ordering on the crossbar: a non-posted or completion TLP that may not pass
  // leaves after every posted TLP of its port and VC that ended before it
  task automatic check_leave_order(Tlp t);
    int pv = t.port * num_vc + t.vc;
    Tlp older;
    if (t.cls == 0 || (t.cls == 2 && t.ro) || t.ido) return;
    foreach (posted_list[pv][i]) begin
      older = posted_list[pv][i];
      if (older.eop_cycle >= t.eop_cycle) break;
      if (older.out_cycle == 0) begin
        fail($sformatf("ordering: %s left before the older posted %s", describe(t), describe(older)));
        return;
      end
    end
  endtask

  // Requested TLPs that have not started hold a descriptor each. One that
  // starts within 6 cycles may already have been taken by the egress, so it
  // is taken out of the count of those cycles.
  function automatic int held_now();
    int count = granted_fifo.size();
    for (int q = 0; q < num_queues; q++) count += requested_q[q].size();
    return count;
  endfunction

  task automatic release_descriptor(Tlp t);
    for (int k = 1; k <= 6; k++)
      if (cycle - k >= t.req_cycle && cycle - k >= held_valid_from) held_ring[(cycle - k) % 16]--;
  endtask

  task automatic monitor_descriptors();
    int held;
    held_ring[cycle % 16] = held_now();
    if (cycle - 6 < held_valid_from) return;
    held = held_ring[(cycle - 6) % 16];
    if (held > max_held) max_held = held;
    if (held > descriptor_limit)
      fail($sformatf("%0d requested TLPs had not started on the crossbar in cycle %0d, more than the %0d descriptors",
                     held, cycle - 6, descriptor_limit));
  endtask

  // A non-posted or completion TLP at the head of its queue, with its own
  // slot free, must be requested once 128 posted TLPs of its port and VC
  // have been granted after its arrival. The bench allows 64 cycles.
  task automatic check_hold_bound();
    Tlp t;
    int pv;
    for (int q = 0; q < num_queues; q++) begin
      if (q % 3 == 0 || stored_q[q].size() == 0) continue;
      t = stored_q[q][0];
      pv = t.port * num_vc + t.vc;
      if (requested_q[q].size() == 0 && held_now() < descriptor_limit - 1 && cycle > t.eop_cycle + 16 &&
          posted_grants[pv] - t.arrival_grants >= 130) begin
        if (t.free_since == 0) t.free_since = cycle;
        if (cycle - t.free_since > 64)
          fail($sformatf("%s is still held %0d cycles after %0d posted TLPs of its port and VC were granted after its arrival",
                         describe(t), cycle - t.free_since, posted_grants[pv] - t.arrival_grants));
      end else begin
        t.free_since = 0;
      end
    end
  endtask

  // Crossbar monitor
  function automatic int backlog();
    int cells = 0;
    foreach (granted_fifo[i]) cells += granted_fifo[i].out_cells;
    if (xb_cur != null) cells += xb_cur.out_cells - xb_index;
    return cells;
  endfunction

  task automatic monitor_crossbar();
    logic [511:0] expected;
    bit last;
    int latency;
    int q;
    longint bound;
    if ($isunknown(xb_valid)) begin
      fail("xb_valid is unknown");
      return;
    end
    if (!xb_valid) begin
      if (xb_cur != null) fail($sformatf("idle cycle inside %s after %0d cells", describe(xb_cur), xb_index));
      if (xb_sop !== 1'b0 || xb_eop !== 1'b0 || xb_err !== 1'b0 || xb_nullify !== 1'b0)
        fail("xb_sop, xb_eop, xb_err or xb_nullify is not low while xb_valid is low");
      if (xb_hold_armed && (xb_dest !== xb_last_dest || xb_data !== xb_last_data))
        fail("xb_dest or xb_data changed while xb_valid was low");
      return;
    end
    cells_out++;
    if (window_on) window_out++;
    if (xb_cur == null) begin
      if (xb_sop !== 1'b1) begin
        fail("crossbar cell without xb_sop and no TLP in progress");
        return;
      end
      if (granted_fifo.size() == 0) begin
        fail("TLP on the crossbar without a grant");
        return;
      end
      xb_cur = granted_fifo.pop_front();
      xb_index = 0;
      xb_cur.out_cycle = cycle;
      release_descriptor(xb_cur);
      check_leave_order(xb_cur);
      if (xb_cur.stamp_from != null) check_late_stamp(xb_cur, 1);
      latency = int'(cycle - xb_cur.gnt_cycle);
      if (latency < 1) fail($sformatf("%s left before its grant", describe(xb_cur)));
      if (xb_cur.idle_at_grant) begin
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > 6) fail($sformatf("%s left %0d cycles after its grant with the egress idle", describe(xb_cur), latency));
      end else begin
        bound = xb_cur.gnt_cycle + 6;
        if (xb_last_end + 1 > bound) bound = xb_last_end + 1;
        if (cycle > bound)
          fail($sformatf("%s started at cycle %0d, granted at %0d, previous TLP ended at %0d: the egress idled while a grant waited",
                         describe(xb_cur), cycle, xb_cur.gnt_cycle, xb_last_end));
      end
    end else if (xb_sop !== 1'b0) begin
      fail($sformatf("xb_sop inside %s at cell %0d", describe(xb_cur), xb_index));
    end
    expected = xb_cur.data[xb_index] ^ xb_cur.flip[xb_index];
    if (xb_data !== expected) begin
      for (int w = 0; w < 8; w++) begin
        if (xb_data[64 * w +: 64] !== expected[64 * w +: 64]) begin
          fail($sformatf("%s cell %0d word %0d is %016h, expected %016h", describe(xb_cur), xb_index, w,
                         xb_data[64 * w +: 64], expected[64 * w +: 64]));
          break;
        end
      end
    end
    if (xb_dest !== xb_cur.dest) fail($sformatf("%s cell %0d has xb_dest %0d, expected %0d", describe(xb_cur), xb_index, xb_dest, xb_cur.dest));
    last = (xb_index == xb_cur.out_cells - 1);
    if (xb_eop !== last) fail($sformatf("%s cell %0d has xb_eop %0b, expected %0b", describe(xb_cur), xb_index, xb_eop, last));
    if (xb_err !== xb_cur.err[xb_index]) fail($sformatf("%s cell %0d has xb_err %0b, expected %0b", describe(xb_cur), xb_index, xb_err, xb_cur.err[xb_index]));
    if (xb_nullify !== (last && xb_cur.nullify))
      fail($sformatf("%s cell %0d has xb_nullify %0b, expected %0b", describe(xb_cur), xb_index, xb_nullify, last && xb_cur.nullify));
    xb_last_dest = xb_dest;
    xb_last_data = xb_data;
    xb_hold_armed = 1;
    xb_index++;
    if (last) begin
      q = xb_cur.queue;
      if (xb_cur.epoch == epoch[q]) begin
        left_h[q] += xb_cur.hdr_credits;
        left_d[q] += xb_cur.data_credits;
        // whatever was not borrowed is advertised again, so the counters
        // reach at least the reservation plus every credit that left
        due_cycle.push_back(cycle + fc_delay_limit);
        due_queue.push_back(q);
        due_epoch.push_back(epoch[q]);
        due_h.push_back(base_h[q] + res_hdr[q] + left_h[q]);
        due_d.push_back(base_d[q] + res_data[q] + left_d[q]);
      end
      xb_last_end = cycle;
      tlps_out++;
      port_tlps_out[xb_cur.port]++;
      if (xb_cur.out_cells > max_tlp_cells) max_tlp_cells = xb_cur.out_cells;
      if (xb_cur.out_cells == 1) seen_single[xb_cur.cls]++;
      else seen_multi[xb_cur.cls]++;
      xb_cur = null;
    end
  endtask

  // Arbiter model
  task automatic drive_arbiter();
    logic [2:0] credit = 3'd0;
    int found[$];
    int anchored = -1;
    bit grant_open;
    int q;
    Tlp t;
    Tlp head;
    if (edge_plan != 0) begin
      arb_gnt_valid <= 1'b1;
      arb_gnt_queue <= 6'(num_queues - 1);
      arb_req_credit <= 3'd0;
      if (edge_plan == 2) exp_count[CNT_STALE]++;
      return;
    end
    arb_gnt_valid <= 1'b0;
    arb_gnt_queue <= 6'(rand32());
    if (core_in_reset || num_vc == 0) begin
      arb_req_credit <= 3'd0;
      return;
    end
    if (stale_every_cycle > 0) begin
      arb_gnt_valid <= 1'b1;
      arb_gnt_queue <= 6'(num_queues - 1);
      exp_count[CNT_STALE]++;
      stale_every_cycle--;
    end else if (stale_grants.size() > 0) begin
      arb_gnt_valid <= 1'b1;
      arb_gnt_queue <= 6'(stale_grants.pop_front());
      exp_count[CNT_STALE]++;
    end else if (arb_on) begin
      grant_open = chance(grant_pct) && backlog() <= backlog_limit;
      for (int i = 0; i < num_queues; i++) begin
        if (requested_q[i].size() == 0) continue;
        head = requested_q[i][0];
        if (withhold[i % 3] || withhold_port[head.port] || withhold_queue[i] || grant_quota[i] == 0 || head.arb_ready > cycle) continue;
        // A grant placed against the last cell of another TLP lands in
        // cycle + 1 and goes ahead of the backlog limit.
        if (head.grant_anchor != null) begin
          if (head.grant_anchor.sop_cycle == 0 ||
              cycle + 1 < head.grant_anchor.sop_cycle + head.grant_anchor.send_cells - 1 + head.grant_offset) continue;
          anchored = i;
        end else if (!grant_open) begin
          continue;
        end
        found.push_back(i);
      end
      if (found.size() > 0) begin
        q = (anchored >= 0) ? anchored : found[urange(0, found.size() - 1)];
        // the request behind the granted one moves into the own slot, so
        // its shared slot goes back
        if (credit_mode == 0 && requested_q[q].size() > 1) credit_due[q % 3].push_back(cycle + urange(0, credit_delay_max));
        if (grant_quota[q] > 0) grant_quota[q]--;
        t = requested_q[q].pop_front();
        t.gnt_cycle = cycle + 1;
        t.idle_at_grant = (granted_fifo.size() == 0) && (xb_cur == null);
        if (t.cls == 0) posted_grants[t.port * num_vc + t.vc]++;
        granted_fifo.push_back(t);
        arb_gnt_valid <= 1'b1;
        arb_gnt_queue <= 6'(q);
        if (verbose) $display("TRACE %0d grant queue %0d, %s", cycle, q, describe(t));
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (credit_due[c].size() > 0 && credit_due[c][0] <= cycle) begin
        credit[c] = 1'b1;
        void'(credit_due[c].pop_front());
      end
    end
    if (extra_credit_cycles > 0) begin
      credit = 3'b111;
      extra_credit_cycles--;
    end
    arb_req_credit <= credit;
  endtask

  // Outputs in the first cycle after a core reset
  task automatic check_after_reset();
    if (cycle != reset_check_cycle) return;
    if (fc_valid !== 1'b0 || xb_valid !== 1'b0 || xb_sop !== 1'b0 || xb_eop !== 1'b0 || xb_err !== 1'b0 ||
        xb_nullify !== 1'b0 || arb_req_valid !== 1'b0)
      fail("a valid or crossbar sideband output is not low in the first cycle after the core reset");
  endtask

  always @(posedge clk_core) begin
    if (bench_started && !core_in_reset) begin
      check_after_reset();
      monitor_requests();
      watch_cut();
      monitor_crossbar();
      monitor_descriptors();
      check_hold_bound();
      monitor_updates();
    end
    if (bench_started) begin
      drive_arbiter();
      drive_ingress();
      generator();
      if (edge_plan != 0) edge_plan = (edge_plan == 2) ? 0 : 2;
    end
    if (window_on) window_cycles++;
    cycle <= cycle + 1;
  end

  // Register port read-data hold check
  always @(posedge clk_reg) begin
    if (!reg_in_reset && rdata_valid) begin
      if (reg_read_window) rdata_last = reg_rdata;
      else if (reg_rdata !== rdata_last) fail("reg_rdata changed with no read completing");
    end
    if (!reg_in_reset && bench_started && $isunknown(reg_ack)) fail("reg_ack is unknown");
  end

  function automatic void clear_cut();
    drop_first = -1;
    drop_from = -1;
    drop_until = -1;
    drop_count = 0;
    slot_fate = -1;
    cut_tlp = null;
    cut_ack = -1;
    cut_bound_on = 0;
    fc_frozen = 0;
    fc_resume = -1000;
    freeze_arm = 0;
    freeze_watch = 0;
    free_before_ack = 0;
    slot_watched = 0;
  endfunction

  function automatic void clear_due();
    due_cycle.delete();
    due_queue.delete();
    due_epoch.delete();
    due_h.delete();
    due_d.delete();
  endfunction

  // Every piece of bench state is cleared before each test, also when a
  // simulator fills uninitialised variables at random. The worst grant
  // latency is kept over the whole run.
  function automatic void clear_state();
    clear_due();
    raw_updates.delete();
    first_update_order.delete();
    stale_candidate.delete();
    stale_grants.delete();
    granted_fifo.delete();
    for (int q = 0; q < 64; q++) begin
      pend[q].delete();
      stored_q[q].delete();
      requested_q[q].delete();
      fc_seen[q] = 0;
      fc_limit_h[q] = 0;
      fc_limit_d[q] = 0;
      consumed_h[q] = 0;
      consumed_d[q] = 0;
      base_h[q] = 0;
      base_d[q] = 0;
      sent_h[q] = 0;
      sent_d[q] = 0;
      left_h[q] = 0;
      left_d[q] = 0;
      epoch[q] = 0;
      fc_update_count[q] = 0;
      first_update_cycle[q] = 0;
      queue_weight[q] = 10;
      gen_queue[q] = 0;
      withhold_queue[q] = 0;
      grant_quota[q] = -1;
    end
    cell_plan.delete();
    for (int p = 0; p < 4; p++) begin
      direct[p].delete();
      credit_due[p].delete();
      cur[p] = null;
      cur_index[p] = 0;
      open_cut[p] = null;
      port_paused[p] = 0;
      port_idle_pct[p] = 0;
      cell_gap[p] = 0;
      next_cell[p] = 0;
      withhold_port[p] = 0;
      seen_single[p] = 0;
      seen_multi[p] = 0;
      port_tlps_out[p] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      outstanding[c] = 0;
      max_outstanding[c] = 0;
      withhold[c] = 0;
    end
    for (int i = 0; i < 6; i++) exp_count[i] = 0;
    for (int i = 0; i < 16; i++) begin
      posted_list[i].delete();
      posted_stored[i] = 0;
      posted_grants[i] = 0;
      held_ring[i] = 0;
    end

    clear_cut();

    // scoreboard and monitors
    xb_cur = null;
    xb_index = 0;
    xb_last_end = -100;
    xb_hold_armed = 0;
    fc_hold_armed = 0;
    req_hold_armed = 0;
    tlps_out = 0;
    cells_out = 0;
    cells_in = 0;
    serial_count = 0;
    max_posted_waiting = 0;
    max_posted_credits = 0;
    max_tlp_cells = 0;
    max_held = 0;
    ro_passes = 0;
    ido_passes = 0;

    // partner, arbiter and register port
    ingress_on = 0;
    ingress_idle_pct = 0;
    ingress_first = -1;
    edge_plan = 0;
    inject_mode = 0;
    gen_on = 0;
    gen_budget = 0;
    extra_credit_cycles = 0;
    stale_every_cycle = 0;
    reg_ack_seen = 0;

    // throughput window
    window_on = 0;
    window_in = 0;
    window_out = 0;
    window_cycles = 0;
    window_start_ns = 0;
    window_end_ns = 0;
  endfunction

  // The test sequence is a class so that its tasks are compiled once rather
  // than expanded at every call.
  class TestSequence;

    // Register port master
    task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit completed, input bit at_edge = 0);
      int waited = 0;
      longint resets_at_start;
      bit waited_busy = 0;
      completed = 0;
      rdata = 'x;
      while (reg_busy || reg_in_reset) begin
        @(posedge clk_reg);
        waited_busy = 1;
      end
      reg_busy = 1;
      if (!at_edge && !waited_busy) @(posedge clk_reg);
      #(SKEW_NS);
      resets_at_start = core_reset_count;
      if (!write) reg_read_window = 1;
      reg_req = 1'b1;
      req_rise_ns = $realtime;
      reg_we = write;
      reg_addr = addr;
      reg_wdata = wdata;
      forever begin
        @(posedge clk_reg);
        #(SKEW_NS);
        if (reg_abort) begin
          reg_read_window = 0;
          reg_busy = 0;
          return;
        end
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited == 12 && !core_in_reset && core_reset_count == resets_at_start)
          fail($sformatf("reg_ack did not rise within 12 clk_reg cycles of reg_req (address 0x%03h)", addr));
        if (waited > 1000) begin
          fail($sformatf("reg_ack never rose (address 0x%03h)", addr));
          reg_busy = 0;
          return;
        end
      end
      rdata = reg_rdata;
      if (!write) begin
        rdata_last = reg_rdata;
        rdata_valid = 1;
        reg_read_window = 0;
      end
      reg_ack_seen = 1;
      reg_req = 1'b0;
      reg_we = 1'(rand32());
      reg_addr = 12'(rand32());
      reg_wdata = rand32();
      waited = 0;
      forever begin
        @(posedge clk_reg);
        #(SKEW_NS);
        if (reg_abort) break;
        if (reg_ack === 1'b0) break;
        waited++;
        if (waited == 12 && !core_in_reset && core_reset_count == resets_at_start && !reg_in_reset)
          fail($sformatf("reg_ack did not fall within 12 clk_reg cycles of reg_req falling (address 0x%03h)", addr));
        if (waited > 1000) begin
          fail($sformatf("reg_ack never fell (address 0x%03h)", addr));
          break;
        end
      end
      completed = 1;
      reg_busy = 0;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
      logic [31:0] unused;
      bit completed;
      reg_access(1, addr, value, unused, completed);
      if (addr == ADDR_POOL_HDR) pool_hdr = value[9:0];
      if (addr == ADDR_POOL_DATA) pool_data = value[11:0];
      if (addr >= ADDR_TC_MAP && addr < ADDR_TC_MAP + 4) tc_map[addr - ADDR_TC_MAP] = value[15:0];
      if (addr >= ADDR_RES && addr < ADDR_RES + 64) begin
        res_hdr_reg[addr - ADDR_RES] = value[6:0];
        res_data_reg[addr - ADDR_RES] = value[26:16];
      end
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
      bit completed;
      reg_access(0, addr, 32'h0, value, completed);
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
      logic [31:0] seen;
      reg_read(addr, seen);
      if ((seen & mask) !== (value & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, seen, value, mask));
    endtask

    // Counters against the bench's expectation, then cleared
    task automatic check_counters(input string where);
      longint expected;
      for (int i = 0; i < 6; i++) begin
        expected = (exp_count[i] > 65535) ? 65535 : exp_count[i];
        expect_reg(ADDR_COUNTERS + 12'(i), 32'hFFFFFFFF, 32'(expected), $sformatf("%s, counter %0d", where, i));
        if (exp_count[i] != 0) begin
          reg_write(ADDR_COUNTERS + 12'(i), rand32());
          exp_count[i] = 0;
        end
      end
    endtask

    // Waiting
    task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk_core);
    endtask

    function automatic bit all_quiet();
      for (int p = 0; p < 4; p++) if (cur[p] != null || direct[p].size() > 0 || open_cut[p] != null) return 0;
      for (int q = 0; q < num_queues; q++) begin
        if (pend[q].size() > 0 || stored_q[q].size() > 0 || requested_q[q].size() > 0) return 0;
      end
      return granted_fifo.size() == 0 && xb_cur == null;
    endfunction

    function automatic string state_summary();
      string text = "";
      for (int q = 0; q < num_queues; q++) begin
        if (pend[q].size() > 0 || stored_q[q].size() > 0 || requested_q[q].size() > 0)
          text = {text, $sformatf(" q%0d:pend %0d stored %0d requested %0d credits %0d/%0d;", q, pend[q].size(),
                                  stored_q[q].size(), requested_q[q].size(), fc_limit_h[q] - consumed_h[q], fc_limit_d[q] - consumed_d[q])};
      end
      for (int p = 0; p < 4; p++)
        if (cur[p] != null || direct[p].size() > 0)
          text = {text, $sformatf(" port %0d busy (%s, %0d direct%s);", p, (cur[p] != null) ? describe(cur[p]) : "no TLP open", direct[p].size(),
                                  (direct[p].size() > 0) ? {" first ", describe(direct[p][0])} : "")};
      return {text, $sformatf(" granted %0d, outstanding %0d/%0d/%0d", granted_fifo.size(), outstanding[0], outstanding[1], outstanding[2])};
    endfunction

    task automatic wait_quiet(input string where, input int timeout = 300000);
      longint start = cycle;
      while (!all_quiet()) begin
        @(posedge clk_core);
        if (cycle - start > timeout) begin
          fail($sformatf("%s: traffic did not drain:%s", where, state_summary()));
          return;
        end
      end
    endtask

    // Credits after quiescence: every accepted TLP's credits are allocated again
    task automatic check_credit_balance(input string where);
      for (int q = 0; q < num_queues; q++) begin
        if (!fc_seen[q] || !fc_allowed[queue_port(q)]) continue;
        if (fc_limit_h[q] != base_h[q] + res_hdr[q] + sent_h[q] || fc_limit_d[q] != base_d[q] + res_data[q] + sent_d[q])
          fail($sformatf("%s: queue %0d has allocated %0d/%0d credits, expected its reservation %0d/%0d plus %0d/%0d received",
                         where, q, fc_limit_h[q] - base_h[q], fc_limit_d[q] - base_d[q], res_hdr[q], res_data[q], sent_h[q], sent_d[q]));
      end
    endtask

    task automatic drain(input string where);
      gen_budget = 0;
      wait_quiet(where);
      wait_cycles(fc_delay_limit);
      check_credit_balance(where);
      expect_reg(ADDR_FREE_CELLS, 32'h7FF, 32'd1024, {where, ", free cells when idle"});
    endtask

    task automatic wait_ports_ready(input logic [3:0] ports, input string where);
      longint start = cycle;
      bit ready = 0;
      while (!ready) begin
        ready = 1;
        for (int q = 0; q < num_queues; q++) if (ports[queue_port(q)] && !fc_seen[q]) ready = 0;
        if (!ready) @(posedge clk_core);
        if (cycle - start > 2000) begin
          fail($sformatf("%s: not every queue of ports 0x%0h sent its first UpdateFC", where, ports));
          return;
        end
      end
    endtask

    // Port enables, as the partner sees them. The partner's counters start
    // again at the enable, as after a link down.
    task automatic set_port_enable(input logic [3:0] value);
      for (int p = 0; p < 4; p++) begin
        if (value[p] && !port_enable_reg[p]) begin
          for (int q = 0; q < num_queues; q++) begin
            if (queue_port(q) != p) continue;
            fc_seen[q] = 0;
            consumed_h[q] = 0;
            consumed_d[q] = 0;
            res_hdr[q] = (q % 3 == 0 && res_hdr_reg[q] > POSTED_HDR_MAX) ? POSTED_HDR_MAX : res_hdr_reg[q];
            res_data[q] = res_data_reg[q];
          end
          fc_allowed[p] = 1;
        end
      end
      for (int p = 0; p < 4; p++) if (!value[p] && port_enable_reg[p]) fc_disabling[p] = 1;
      reg_write(ADDR_PORT_ENABLE, {28'h0, value});
      for (int p = 0; p < 4; p++) begin
        if (!value[p]) fc_allowed[p] = 0;
        fc_disabling[p] = 0;
      end
      port_enable_reg = value;
      if (cut_tlp != null && cut_ack < 0) cut_ack = ack_rise_cycle;
    endtask

    // A disable ends the port's open TLP with the cells it has
    task automatic disable_open_port(input int port);
      Tlp t = cur[port];
      t.malformed = 1;
      t.nullify = 1;
      set_out_cells(t, cur_index[port]);
      cur[port] = null;
      port_paused[port] = 0;
      finalize(t, cycle);
      cut_tlp = t;
      cut_ack = -1;
      fc_frozen = 1;
      set_port_enable(port_enable_reg & ~(4'b0001 << port));
    endtask

    task automatic wait_idle_status(input logic [3:0] ports, input string where);
      logic [31:0] status;
      for (int i = 0; i < 50; i++) begin
        reg_read(ADDR_PORT_STATUS, status);
        if ((status[11:8] & ports) == ports) return;
      end
      fail($sformatf("%s: ports 0x%0h never became idle (PORT_STATUS 0x%08h)", where, ports, status));
    endtask

    // Reservations are read at a port's enable, so every port is cycled
    task automatic reconfigure(input int hdr[64], input int data[64], input int new_pool_hdr, input int new_pool_data);
      int committed = 0;
      for (int q = 0; q < num_queues; q++) committed += 7 * hdr[q] + data[q];
      if (committed > COMMIT_LIMIT) fail($sformatf("bench error: reservations commit %0d quarter cells", committed));
      drain("before reconfiguration");
      set_port_enable(4'h0);
      wait_idle_status(4'hF, "reconfiguration");
      for (int q = 0; q < num_queues; q++) reg_write(ADDR_RES + 12'(q), {5'h0, 11'(data[q]), 9'h0, 7'(hdr[q])});
      reg_write(ADDR_POOL_HDR, new_pool_hdr);
      reg_write(ADDR_POOL_DATA, new_pool_data);
      set_port_enable(4'hF);
      wait_ports_ready(4'hF, "reconfiguration");
    endtask

    // Reservation plans
    task automatic plan_generous(output int hdr[64], output int data[64]);
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 2;
        data[q] = 8;
      end
      for (int p = 0; p < 4; p++) begin
        hdr[qnum(p, 0, 0)] = 8;
        data[qnum(p, 0, 0)] = 260;
        hdr[qnum(p, 0, 1)] = 6;
        data[qnum(p, 0, 1)] = 8;
        hdr[qnum(p, 0, 2)] = 6;
        data[qnum(p, 0, 2)] = 128;
      end
    endtask

    task automatic plan_single(input int target, input int target_hdr, input int target_data, output int hdr[64], output int data[64]);
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 1;
        data[q] = 4;
      end
      hdr[target] = target_hdr;
      data[target] = target_data;
    endtask

    task automatic set_tc_maps_spread();
      logic [15:0] value;
      for (int p = 0; p < 4; p++) begin
        value = 0;
        for (int t = 0; t < 8; t++) value[2 * t +: 2] = 2'(t % num_vc);
        reg_write(ADDR_TC_MAP + 12'(p), value);
      end
    endtask

    task automatic set_tc_maps_random();
      logic [15:0] value;
      for (int p = 0; p < 4; p++) begin
        value = 0;
        for (int t = 0; t < 8; t++) value[2 * t +: 2] = (t < num_vc) ? 2'(t) : 2'(urange(0, num_vc - 1));
        reg_write(ADDR_TC_MAP + 12'(p), value);
      end
    endtask

    task automatic gen_all(input bit on);
      for (int q = 0; q < 64; q++) gen_queue[q] = on && (q < num_queues);
    endtask

    task automatic profile_default();
      prof_max_dc = 256;
      prof_small_pct = 50;
      prof_medium_pct = 30;
      prof_4dw_pct = 40;
      prof_td_pct = 20;
      prof_prefix_pct = 10;
      prof_ro_pct = 20;
      prof_ido_pct = 20;
      prof_rid_count = 4;
      prof_posted_rid_count = 4;
      prof_rid_base = 0;
      prof_cells = 0;
      prof_ecrc2 = 0;
      prof_dense = 0;
      prof_single = 0;
      gen_depth = 2;
      for (int q = 0; q < 64; q++) queue_weight[q] = 10;
      for (int p = 0; p < 4; p++) port_idle_pct[p] = 0;
    endtask

    task automatic arbiter_default();
      arb_on = 1;
      grant_pct = 100;
      grant_delay_max = 0;
      credit_mode = 0;
      credit_delay_max = 0;
      backlog_limit = 8;
      for (int c = 0; c < 3; c++) withhold[c] = 0;
      for (int p = 0; p < 4; p++) withhold_port[p] = 0;
      for (int q = 0; q < 64; q++) begin
        withhold_queue[q] = 0;
        grant_quota[q] = -1;
      end
    endtask

    // Random traffic for a number of TLPs
    task automatic run_traffic(input int tlps, input string where);
      longint start = cycle;
      gen_budget = tlps;
      gen_on = 1;
      while (gen_budget > 0) begin
        @(posedge clk_core);
        if (cycle - start > 50 * tlps + 20000) begin
          fail($sformatf("%s: the generator stalled:%s", where, state_summary()));
          return;
        end
      end
    endtask

    // Queue one directed TLP on its port
    task automatic send_direct(input Tlp t);
      direct[t.port].push_back(t);
    endtask

    // Resets
    task automatic models_core_reset();
      for (int q = 0; q < 64; q++) begin
        if (requested_q[q].size() > 0) stale_candidate.push_back(requested_q[q][0]);
        fc_seen[q] = 0;
        fc_limit_h[q] = 0;
        fc_limit_d[q] = 0;
        consumed_h[q] = 0;
        consumed_d[q] = 0;
        base_h[q] = 0;
        base_d[q] = 0;
        sent_h[q] = 0;
        sent_d[q] = 0;
        left_h[q] = 0;
        left_d[q] = 0;
        epoch[q]++;
        pend[q].delete();
        stored_q[q].delete();
        requested_q[q].delete();
        res_hdr_reg[q] = (q < num_queues) ? DEFAULT_RES_HDR : 0;
        res_data_reg[q] = (q < num_queues) ? DEFAULT_RES_DATA : 0;
        res_hdr[q] = res_hdr_reg[q];
        res_data[q] = res_data_reg[q];
      end
      cell_plan.delete();
      for (int p = 0; p < 4; p++) begin
        direct[p].delete();
        cur[p] = null;
        open_cut[p] = null;
        port_paused[p] = 0;
        fc_allowed[p] = 1;
        tc_map[p] = 16'h0;
      end
      for (int i = 0; i < 16; i++) begin
        posted_list[i].delete();
        posted_grants[i] = 0;
      end
      granted_fifo.delete();
      xb_cur = null;
      xb_hold_armed = 0;
      fc_hold_armed = 0;
      req_hold_armed = 0;
      for (int c = 0; c < 3; c++) begin
        outstanding[c] = 0;
        credit_due[c].delete();
      end
      stale_grants.delete();
      clear_due();
      clear_cut();
      port_enable_reg = 4'hF;
      pool_hdr = 64;
      pool_data = 512;
      inject_mode = 0;
      for (int i = 0; i < 6; i++) exp_count[i] = 0;
    endtask

    // A core reset of the given length, asserted now. With edges set, the last
    // cycle in reset and the first cycle after it carry a stray cell and a
    // grant for an idle queue: the first pair must be ignored, the second counted.
    task automatic pulse_core_reset(input int cycles, input bit edges);
      rst_core_n = 1'b0;
      core_in_reset = 1;
      core_reset_count++;
      models_core_reset();
      #(cycles * period_ns);
      rst_core_n = 1'b1;
      if (edges) edge_plan = 1;
      @(posedge clk_core);
      @(posedge clk_core);
      #(SKEW_NS);
      reset_check_cycle = cycle;
      held_valid_from = cycle;
      core_in_reset = 0;
      if (edges) wait_cycles(2);
    endtask

    task automatic pulse_reg_reset(input int cycles);
      rst_reg_n = 1'b0;
      reg_in_reset = 1;
      reg_abort = 1;
      reg_req = 1'b0;
      rdata_valid = 0;
      reg_read_window = 0;
      #(cycles * reg_period_ns);
      rst_reg_n = 1'b1;
      @(posedge clk_reg);
      @(posedge clk_reg);
      if (reg_ack !== 1'b0) fail("reg_ack is not low at the end of the register port reset");
      reg_in_reset = 0;
      reg_abort = 0;
    endtask

    // Place an asynchronous event away from either clock edge
    task automatic mid_core_cycle();
      @(posedge clk_core);
      #(period_ns * (0.2 + 0.6 * real'(urange(0, 99)) / 100.0));
    endtask

    function automatic void register_defaults();
      for (int q = 0; q < 64; q++) begin
        res_hdr_reg[q] = DEFAULT_RES_HDR;
        res_data_reg[q] = DEFAULT_RES_DATA;
        res_hdr[q] = DEFAULT_RES_HDR;
        res_data[q] = DEFAULT_RES_DATA;
      end
      for (int p = 0; p < 4; p++) begin
        fc_allowed[p] = 1;
        tc_map[p] = 16'h0;
      end
    endfunction

    // Start of every test. The first test of a run starts from power-up.
    // Later ones start from both resets at their minimum lengths, with the
    // bench cleared as the pins fall and NUM_VC read again.
    task automatic power_on(input bit first);
      logic [31:0] id;
      logic [41:0] raw;
      if (first) begin
        clear_state();
        register_defaults();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (6) @(posedge clk_reg);
        #(0.37 * period_ns);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        fork
          begin
            @(posedge clk_core);
            @(posedge clk_core);
            #(SKEW_NS);
            core_in_reset = 0;
            bench_started = 1;
          end
          begin
            @(posedge clk_reg);
            @(posedge clk_reg);
            reg_in_reset = 0;
          end
        join
      end else begin
        gen_on = 0;
        ingress_on = 0;
        while (reg_busy) @(posedge clk_reg);
        mid_core_cycle();
        num_vc = 0;
        num_queues = 0;
        clear_state();
        fork
          pulse_core_reset(4, 0);
          pulse_reg_reset(4);
        join
        register_defaults();
      end
      reg_read(ADDR_ID, id);
      if (id[31:2] !== 30'h12545340 || id[1:0] == 2'd0)
        fail($sformatf("ID reads 0x%08h, expected 0x49514D00 plus NUM_VC of 1 to 3", id));
      num_vc = (id[1:0] == 2'd0 || $isunknown(id[1:0])) ? 2 : int'(id[1:0]);
      num_queues = 12 * num_vc;
      descriptor_limit = 12 * num_vc + 24;
      fc_delay_limit = 12 * num_vc + 8 + FREE_CYCLES;
      for (int q = num_queues; q < 64; q++) begin
        res_hdr_reg[q] = 0;
        res_data_reg[q] = 0;
        res_hdr[q] = 0;
        res_data[q] = 0;
      end
      $display("INFO NUM_VC %0d, %0d queues", num_vc, num_queues);
      while (raw_updates.size() > 0) begin
        raw = raw_updates.pop_front();
        process_update(raw[41:40], raw[39:38], raw[37:36], raw[35:28], raw[27:16]);
      end
      wait_ports_ready(4'hF, "start");
      profile_default();
      arbiter_default();
      ingress_on = 1;
    endtask

    // Throughput over a window
    task automatic measure(input int warmup, input int length, output real gbps, output real in_rate, output real out_rate);
      wait_cycles(warmup);
      window_in = 0;
      window_out = 0;
      window_cycles = 0;
      window_start_ns = longint'($realtime);
      window_on = 1;
      wait_cycles(length);
      window_on = 0;
      window_end_ns = longint'($realtime);
      in_rate = real'(window_in) / real'(window_cycles);
      out_rate = real'(window_out) / real'(window_cycles);
      gbps = 512.0 * ((in_rate < out_rate) ? in_rate : out_rate);
    endtask

    // Grant latency with the egress idle
    task automatic latency_probes(input int count, input int q, input int max_len);
      Tlp t;
      for (int i = 0; i < count; i++) begin
        t = build_tlp(queue_port(q), pick_tc(queue_port(q), queue_vc(q)), KIND_MWR, urange(1, max_len), chance(50), 0, 0, 0, 0,
                      16'h0100, 6'(rand32()));
        if (t.queue != q) fail("bench error: probe queue");
        send_direct(t);
        wait_quiet("latency probe", 5000);
        wait_cycles(urange(2, 12));
      end
    endtask

    // Tests

    task automatic test_workload();
      int hdr[64];
      int data[64];
      real gbps;
      real in_rate;
      real out_rate;
      set_tc_maps_spread();
      plan_generous(hdr, data);
      reconfigure(hdr, data, 1023, 4095);
      arbiter_default();
      profile_default();
      prof_small_pct = 40;
      prof_medium_pct = 40;
      gen_all(1);
      gen_depth = 3;
      ingress_idle_pct = 0;
      gen_budget = 1000000;
      gen_on = 1;
      measure(2000, 12000, gbps, in_rate, out_rate);
      gen_on = 0;
      $display("INFO workload: %0.4f cells in and %0.4f cells out per cycle", in_rate, out_rate);
      drain("workload");
      latency_probes(12, qnum(0, 0, 0), 64);
      latency_probes(4, qnum(3, 0, 0), 1024);
      check_counters("workload");
      $display("FIGURE throughput_gbps %0.1f", gbps);
      $display("FIGURE window_start_ns %0d", window_start_ns);
      $display("FIGURE window_end_ns %0d", window_end_ns);
    endtask

    task automatic test_mixed();
      int hdr[64];
      int data[64];
      set_tc_maps_random();
      plan_generous(hdr, data);
      reconfigure(hdr, data, urange(16, 1023), urange(128, 4095));
      arbiter_default();
      grant_pct = urange(40, 100);
      grant_delay_max = urange(0, 24);
      credit_mode = (seed % 2 == 0) ? 1 : 0;
      credit_delay_max = urange(0, 12);
      backlog_limit = urange(4, 16);
      ingress_idle_pct = urange(0, 30);
      profile_default();
      gen_all(1);
      fork
        run_traffic(4000, "mixed");
        begin
          logic [31:0] free;
          while (gen_budget > 0) begin
            reg_read(ADDR_FREE_CELLS, free);
            if (free < 264 || free > 1024) fail($sformatf("FREE_CELLS reads %0d during traffic, outside 264 to 1024", free));
            wait_cycles(urange(200, 1500));
            if (chance(50)) begin
              withhold[urange(0, 2)] = 1;
              wait_cycles(urange(100, 600));
              for (int c = 0; c < 3; c++) withhold[c] = 0;
            end
          end
        end
      join
      drain("mixed");
      check_counters("mixed");
      $display("INFO mixed: TLPs of 1 cell by class %0d/%0d/%0d, of more cells %0d/%0d/%0d, largest %0d cells",
               seen_single[0], seen_single[1], seen_single[2], seen_multi[0], seen_multi[1], seen_multi[2], max_tlp_cells);
      for (int c = 0; c < 3; c++)
        if (seen_single[c] == 0 || seen_multi[c] == 0) fail($sformatf("mixed: class %0d lacked single-cell or multi-cell TLPs", c));
      if (max_tlp_cells != 65) fail("mixed: no 65-cell TLP was sent");
    endtask

    task automatic test_order();
      int pv0;
      longint start;
      int hdr[64];
      int data[64];
      set_tc_maps_random();
      reg_write(ADDR_TC_MAP, 16'h0);

      // small reservations elsewhere leave the committed space to port 0 VC 0
      for (int q = 0; q < 64; q++) begin
        hdr[q] = (q < 3) ? DEFAULT_RES_HDR : 2;
        data[q] = (q < 3) ? DEFAULT_RES_DATA : 8;
      end
      reconfigure(hdr, data, 1023, 4095);
      profile_default();
      prof_max_dc = 2;
      prof_small_pct = 100;
      prof_prefix_pct = 5;
      // first every read and completion may pass, with IDs apart from the posted one
      prof_ro_pct = 100;
      prof_ido_pct = 100;
      prof_posted_rid_count = 1;
      prof_rid_base = 1;
      prof_rid_count = 2;
      // posted traffic on port 0 alone, so that its withheld requests starve no other queue
      gen_all(0);
      for (int q = 0; q < num_queues; q++) gen_queue[q] = (queue_port(q) == 0) || (q % 3 != 0);
      queue_weight[qnum(0, 0, 0)] = 60;
      queue_weight[qnum(0, 0, 1)] = 20;
      queue_weight[qnum(0, 0, 2)] = 20;
      for (int p = 1; p < 4; p++) port_idle_pct[p] = 70;
      gen_depth = 3;
      ingress_idle_pct = 0;
      arbiter_default();
      grant_delay_max = 4;
      gen_budget = 1000000;
      gen_on = 1;
      for (int round = 0; round < 6; round++) begin
        if (round == 3) begin
          prof_ro_pct = 50;
          prof_ido_pct = 50;
          prof_posted_rid_count = 2;
          prof_rid_base = 0;
          prof_rid_count = 3;
        end
        withhold_queue[qnum(0, 0, 0)] = 1;
        wait_cycles(1500);
        withhold_queue[qnum(0, 0, 0)] = 0;
        start = cycle;
        while (stored_q[qnum(0, 0, 0)].size() + requested_q[qnum(0, 0, 0)].size() > 0 && cycle - start < 1500) @(posedge clk_core);
      end
      gen_on = 0;
      drain("order");
      check_counters("order");
      pv0 = 0;
      $display("INFO order: %0d posted TLPs stored on port 0 VC 0, up to %0d posted TLPs waiting at the arrival of a read or completion, %0d RO and %0d IDO passes",
               posted_stored[pv0], max_posted_waiting, ro_passes, ido_passes);
      if (posted_stored[pv0] <= 256) fail("order: fewer than 257 posted TLPs stored on port 0 VC 0");
      if (max_posted_waiting < 90) fail("order: no read or completion arrived behind 90 waiting posted TLPs");
      if (ro_passes == 0) fail("order: no completion with RO passed a waiting posted TLP");
      if (ido_passes == 0) fail("order: no IDO TLP passed a waiting posted TLP of another requester");
    endtask

    task automatic test_credits();
      int hdr[64];
      int data[64];
      logic [31:0] free;
      longint stored_cells;
      longint committed;
      longint before_h[64];
      longint before_d[64];
      longint last_in;
      Tlp t;
      int qa;
      int qb;
      set_tc_maps_spread();

      // largest pool, grants held, two-cell TLPs with ECRC until the credits run out
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      profile_default();
      prof_ecrc2 = 1;
      gen_all(1);
      for (int c = 0; c < 3; c++) withhold[c] = 1;
      gen_budget = 1000000;
      gen_on = 1;
      last_in = -1;
      while (cells_in != last_in) begin
        last_in = cells_in;
        wait_cycles(400);
      end
      reg_read(ADDR_FREE_CELLS, free);
      stored_cells = 0;
      for (int q = 0; q < num_queues; q++) begin
        foreach (stored_q[q][i]) stored_cells += stored_q[q][i].out_cells;
        foreach (requested_q[q][i]) stored_cells += requested_q[q][i].out_cells;
      end
      $display("INFO credits: %0d cells stored with the pool at its largest, FREE_CELLS %0d", stored_cells, free);
      if (stored_cells > 760) fail($sformatf("credits: %0d cells stored, more than the 760 that the committed space allows", stored_cells));
      if (stored_cells < 400) fail($sformatf("credits: only %0d cells stored with the largest pool", stored_cells));
      if (free != 1024 - stored_cells) fail($sformatf("credits: FREE_CELLS reads %0d with %0d cells stored", free, stored_cells));

      // reserved plus borrowed credits, which the allocated counters give while nothing leaves
      committed = 0;
      for (int q = 0; q < num_queues; q++)
        committed += 7 * (fc_limit_h[q] - base_h[q] - left_h[q]) + (fc_limit_d[q] - base_d[q] - left_d[q]);
      $display("INFO credits: committed space %0d quarter cells", committed);
      if (committed > COMMIT_LIMIT || committed < COMMIT_LIMIT - 11)
        fail($sformatf("credits: committed space is %0d quarter cells when borrowing stops, expected 3029 to 3040", committed));

      // a pool smaller than what is borrowed
      reg_write(ADDR_POOL_HDR, 0);
      reg_write(ADDR_POOL_DATA, 0);
      gen_on = 0;
      for (int c = 0; c < 3; c++) withhold[c] = 0;
      for (int q = 0; q < num_queues; q++) pend[q].delete();
      drain("credits, pool below borrowed");
      check_counters("credits, fill");

      // no borrowing with an empty pool
      for (int c = 0; c < 3; c++) withhold[c] = 1;
      wait_cycles(fc_delay_limit);
      for (int q = 0; q < num_queues; q++) begin
        before_h[q] = fc_limit_h[q];
        before_d[q] = fc_limit_d[q];
      end
      profile_default();
      prof_max_dc = 32;
      gen_budget = 1000000;
      gen_on = 1;
      wait_cycles(1500);
      gen_on = 0;
      for (int q = 0; q < num_queues; q++) begin
        if (fc_limit_h[q] != before_h[q] || fc_limit_d[q] != before_d[q])
          fail($sformatf("credits: queue %0d advertised credits with an empty pool and nothing leaving", q));
        pend[q].delete();
      end
      for (int c = 0; c < 3; c++) withhold[c] = 0;
      drain("credits, empty pool");

      // flow-control errors: one over the header credits, one over the data credits
      qa = qnum(1, 0, 0);
      qb = qnum(2, 0, 2);
      withhold[0] = 1;
      for (int i = 0; i < res_hdr[qa]; i++) send_direct(build_tlp(1, pick_tc(1, 0), KIND_MWR, 4, 0, 0, 0, 0, 0, 16'h0100, 6'd3));
      wait_cycles(200);
      if (fc_limit_h[qa] != consumed_h[qa]) fail("credits: header credits of the test queue not used up");
      t = build_tlp(1, pick_tc(1, 0), KIND_MWR, 4, 0, 0, 0, 0, 0, 16'h0100, 6'd3);
      t.check_credits = 0;
      t.fate = FATE_FC_ERROR;
      send_direct(t);
      t = build_tlp(2, pick_tc(2, 0), KIND_CPLD, 4 * res_data[qb] + 4, 0, 0, 0, 0, 0, 16'h0100, 6'd4);
      t.check_credits = 0;
      t.fate = FATE_FC_ERROR;
      send_direct(t);
      wait_cycles(200);
      withhold[0] = 0;
      drain("credits, flow-control errors");
      check_counters("credits, flow-control errors");

      // ordinary traffic again with the pool restored
      reg_write(ADDR_POOL_HDR, 200);
      reg_write(ADDR_POOL_DATA, 1600);
      profile_default();
      prof_max_dc = 32;
      gen_all(1);
      run_traffic(600, "credits, restored");
      drain("credits, restored");
      check_counters("credits, restored");

      // densest fill: small reservations leave the committed space to borrowing,
      // and two queues take 64-cell TLPs, so the buffer holds far more cells
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 1;
        data[q] = 2;
      end
      for (int p = 0; p < 2; p++) begin
        hdr[qnum(p, 0, 0)] = 8;
        data[qnum(p, 0, 0)] = 250;
      end
      reconfigure(hdr, data, 1023, 4095);
      profile_default();
      prof_dense = 1;
      gen_all(0);
      for (int q = 0; q < num_queues; q++) gen_queue[q] = (q % 3 == 0);
      for (int c = 0; c < 3; c++) withhold[c] = 1;
      gen_budget = 1000000;
      gen_on = 1;
      last_in = -1;
      while (cells_in != last_in) begin
        last_in = cells_in;
        wait_cycles(400);
      end
      reg_read(ADDR_FREE_CELLS, free);
      stored_cells = 0;
      committed = 0;
      for (int q = 0; q < num_queues; q++) begin
        foreach (stored_q[q][i]) stored_cells += stored_q[q][i].out_cells;
        foreach (requested_q[q][i]) stored_cells += requested_q[q][i].out_cells;
        committed += 7 * (fc_limit_h[q] - base_h[q] - left_h[q]) + (fc_limit_d[q] - base_d[q] - left_d[q]);
      end
      $display("INFO credits: densest fill stores %0d cells, committed space %0d quarter cells, FREE_CELLS %0d", stored_cells, committed, free);
      if (stored_cells > 760) fail($sformatf("credits: %0d cells stored, more than the 760 that the committed space allows", stored_cells));
      if (stored_cells < 600) fail($sformatf("credits: only %0d cells stored in the densest fill", stored_cells));
      if (free != 1024 - stored_cells) fail($sformatf("credits: FREE_CELLS reads %0d with %0d cells stored", free, stored_cells));
      if (committed > COMMIT_LIMIT || committed < COMMIT_LIMIT - 11)
        fail($sformatf("credits: committed space is %0d quarter cells when the densest fill stops, expected 3029 to 3040", committed));
      gen_on = 0;
      for (int q = 0; q < num_queues; q++) pend[q].delete();
      for (int c = 0; c < 3; c++) withhold[c] = 0;
      drain("credits, densest fill");
      check_counters("credits, densest fill");
    endtask

    // Requests of a class that the arbiter holds: one in the own slot of every
    // queue that has any, the rest on shared credits
    function automatic int class_requests(int cls, output int queues);
      int count = 0;
      queues = 0;
      for (int q = cls; q < num_queues; q += 3) begin
        count += requested_q[q].size();
        if (requested_q[q].size() > 0) queues++;
      end
      return count;
    endfunction

    task automatic test_reqcredit();
      longint start;
      bit flowing;
      int queues;
      int count;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      profile_default();
      prof_max_dc = 16;
      gen_all(1);

      // credits returned beyond 8 are ignored; each class on its own port so no ordering holds it
      extra_credit_cycles = 20;
      wait_cycles(40);
      gen_all(0);
      for (int q = 0; q < num_queues; q++) gen_queue[q] = queue_port(q) == q % 3;
      for (int c = 0; c < 3; c++) withhold[c] = 1;
      gen_budget = 40 * num_queues;
      gen_on = 1;
      start = cycle;
      while (!(outstanding[0] == 8 && outstanding[1] == 8 && outstanding[2] == 8) && cycle - start < 20000) @(posedge clk_core);
      wait_cycles(300);
      for (int c = 0; c < 3; c++) begin
        count = class_requests(c, queues);
        if (outstanding[c] != 8 || count != 8 + queues)
          fail($sformatf("reqcredit: %0d requests of class %0d from %0d queues outstanding with grants held, %0d of them on shared credits, expected %0d and 8",
                         count, c, queues, outstanding[c], 8 + queues));
      end
      for (int c = 0; c < 3; c++) withhold[c] = 0;
      drain("reqcredit, held grants");
      gen_all(1);

      // non-posted grants held, posted and completions must flow
      withhold[1] = 1;
      gen_budget = 1000000;
      gen_on = 1;
      wait_cycles(6000);
      gen_on = 0;
      for (int q = 0; q < num_queues; q++) if (q % 3 != 1) pend[q].delete();
      start = cycle;
      while (cycle - start < 20000) begin
        flowing = 0;
        for (int q = 0; q < num_queues; q++) begin
          if (q % 3 == 1) continue;
          if (pend[q].size() > 0 || stored_q[q].size() > 0 || requested_q[q].size() > 0) flowing = 1;
        end
        for (int p = 0; p < 4; p++) if (cur[p] != null && cur[p].cls != 1) flowing = 1;
        if (!flowing) break;
        @(posedge clk_core);
      end
      if (cycle - start >= 20000) fail($sformatf("reqcredit: posted or completion TLPs stuck while non-posted grants are held:%s", state_summary()));
      if (outstanding[1] != 8) fail($sformatf("reqcredit: %0d non-posted requests outstanding while held, expected 8", outstanding[1]));
      withhold[1] = 0;
      drain("reqcredit, held non-posted grants");
      check_counters("reqcredit");
    endtask

    task automatic inject_case(input int port, input int cells, input int at_cell, input bit double, input int word, input int bit_index);
      Tlp t;
      logic [31:0] value;
      int len = (cells == 1) ? 4 : 16 * cells - 4;
      t = build_tlp(port, pick_tc(port, 0), KIND_MWR, len, 1, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
      if (t.cells != cells) fail("bench error: injection TLP size");
      if (at_cell > 0) t.pause_after = at_cell;
      for (int p = 0; p < 4; p++) if (p != port) port_paused[p] = 1;
      while (cur[0] != null || cur[1] != null || cur[2] != null || cur[3] != null) @(posedge clk_core);
      if (at_cell > 0) begin
        send_direct(t);
        while (!port_paused[port]) @(posedge clk_core);
      end
      wait_cycles(20);
      reg_write(ADDR_INJECT, {21'h0, 6'(bit_index), 3'(word), double, 1'b1});
      expect_reg(ADDR_INJECT, 32'h1, 32'h1, "INJECT armed");
      inject_mode = double ? 2 : 1;
      inject_word = word;
      inject_bit = bit_index;
      if (at_cell > 0) port_paused[port] = 0;
      else send_direct(t);
      wait_quiet("injection", 5000);
      expect_reg(ADDR_INJECT, 32'h1, 32'h0, "INJECT after the injection");
      for (int p = 0; p < 4; p++) port_paused[p] = 0;
    endtask

    task automatic test_errors();
      Tlp t;
      Tlp b;
      int kind;
      int choice;
      logic [15:0] map;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      arbiter_default();
      profile_default();
      prof_max_dc = 32;

      // buffer errors
      inject_case(0, 1, 0, 0, urange(0, 7), urange(0, 63));
      inject_case(0, 1, 0, 1, urange(0, 7), urange(0, 62));
      inject_case(1, 5, 0, 1, urange(0, 7), urange(0, 62));
      inject_case(2, 5, 2, 1, urange(0, 7), urange(0, 62));
      inject_case(3, 5, 4, 1, urange(0, 7), urange(0, 62));
      inject_case(0, 3, 2, 0, urange(0, 7), urange(0, 63));
      inject_case(1, 2, 1, 1, 7, 63);
      inject_case(2, 4, 0, 0, 0, 0);
      drain("errors, injection");
      check_counters("errors, injection");

      // malformed TLPs on port 0 while the other ports carry traffic
      map = tc_map[0];
      map[15:14] = 2'd3;
      reg_write(ADDR_TC_MAP, map);
      gen_all(0);
      for (int q = 0; q < num_queues; q++) gen_queue[q] = queue_port(q) != 0;
      gen_budget = 1000000;
      gen_on = 1;
      for (int i = 0; i < 40; i++) begin
        choice = urange(0, 8);
        kind = (urange(0, 2) == 0) ? KIND_ATOMIC : (chance(50) ? KIND_MWR : KIND_CPLD);
        t = build_tlp(0, urange(0, 6) % num_vc, kind, 4 * urange(8, 31), chance(50), chance(30), urange(0, 2), 0, 0,
                      16'h0100, 6'(rand32()));
        case (choice)
          0: make_short(t, urange(1, t.cells - 1));
          1: make_long(t, urange(1, 3));
          2: begin
            make_cut(t, urange(1, t.cells - 1));
            send_direct(t);
            t = build_tlp(0, 0, KIND_MRD, urange(1, 64), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
            t.fate = FATE_DROP;
          end
          3: t = make_stray(0);
          4: begin
            t = build_tlp(0, 0, KIND_CPL, 4, 0, 0, 5, 0, 0, 16'h0100, 6'(rand32()));
            t.fate = FATE_DROP;
          end
          5: begin
            t = build_tlp(0, 7, KIND_MWR, urange(1, 32), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
            t.check_credits = 0;
            t.fate = FATE_DROP;
          end
          6: begin
            t = build_tlp(0, 0, KIND_MWR, urange(1, 12), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
            make_long(t, urange(1, 3));
          end
          7: begin
            // a second in_sop while the cut-off TLP's successor is being dropped
            make_cut(t, urange(1, t.cells - 1));
            send_direct(t);
            b = build_tlp(0, 0, KIND_MWR, 4 * urange(8, 31), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
            make_cut(b, urange(1, b.cells - 1));
            b.fate = FATE_DROP;
            send_direct(b);
            t = build_tlp(0, 0, KIND_MRD, urange(1, 64), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
            t.fate = FATE_DROP;
          end
          default: ;
        endcase
        send_direct(t);
        wait_cycles(urange(0, 40));
      end
      send_direct(build_tlp(0, 0, KIND_MRD, 1, 0, 0, 0, 0, 0, 16'h0100, 6'd1));
      gen_on = 0;
      drain("errors, malformed");
      check_counters("errors, malformed");

      // a disabled port drops what it receives
      reg_write(ADDR_TC_MAP, tc_map[0] & 16'h3FFF);
      set_port_enable(4'h7);
      wait_idle_status(4'h8, "errors, disabled port");
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h00807, "errors, port 3 disabled and idle");
      for (int i = 0; i < 3; i++) begin
        t = build_tlp(3, 0, KIND_MWR, urange(1, 16), 0, 0, 0, 0, 0, 16'h0100, 6'd5);
        t.check_credits = 0;
        t.fate = FATE_DROP;
        send_direct(t);
      end
      wait_quiet("errors, disabled port", 2000);
      wait_cycles(20);
      set_port_enable(4'hF);
      wait_ports_ready(4'h8, "errors, port 3 enabled again");
      profile_default();
      prof_max_dc = 32;
      gen_all(1);
      run_traffic(300, "errors, after enable");
      drain("errors, after enable");
      check_counters("errors, disabled port");

      // Round robin goes on from the last queue sent, also across idle cycles.
      // The last update comes from the highest queue, so the queues of port 0,
      // all marked at its enable, must follow in ascending order.
      set_port_enable(4'hE);
      wait_idle_status(4'h1, "errors, round robin");
      send_direct(build_tlp(3, pick_tc(3, num_vc - 1), KIND_CPLD, 4, 0, 0, 0, 0, 0, 16'h0100, 6'd6));
      drain("errors, round robin");
      wait_cycles(40);
      first_update_order.delete();
      set_port_enable(4'hF);
      wait_ports_ready(4'h1, "errors, round robin");
      foreach (first_update_order[i])
        if (first_update_order[i] != i) begin
          fail($sformatf("errors: after the last update of queue %0d, port 0's queues were first sent in the order %p, not ascending",
                         num_queues - 1, first_update_order));
          break;
        end
      check_counters("errors, round robin");
    endtask

    // One TLP with a double flip in a header word of its first cell. The pool
    // is empty, so the release is the only change to the queue's counters and
    // the next UpdateFC must carry exactly the credits charged at admission.
    // The port is then disabled and enabled again, which starts its flow
    // control from zero whatever the release returned.
    task automatic header_case(input Tlp t, input int word, input int bit_index, input string what);
      int q = t.queue;
      longint before_h = fc_limit_h[q];
      longint before_d = fc_limit_d[q];
      longint updates_before = fc_update_count[q];
      for (int p = 0; p < 4; p++) if (p != t.port) port_paused[p] = 1;
      while (cur[0] != null || cur[1] != null || cur[2] != null || cur[3] != null) @(posedge clk_core);
      wait_cycles(20);
      reg_write(ADDR_INJECT, {21'h0, 6'(bit_index), 3'(word), 1'b1, 1'b1});
      expect_reg(ADDR_INJECT, 32'h1, 32'h1, "header_error, INJECT armed");
      inject_mode = 2;
      inject_word = word;
      inject_bit = bit_index;
      send_direct(t);
      wait_quiet("header_error", 5000);
      wait_cycles(fc_delay_limit);
      expect_reg(ADDR_INJECT, 32'h1, 32'h0, "header_error, INJECT after the injection");

      if (fc_update_count[q] == updates_before)
        fail($sformatf("header_error: no UpdateFC of queue %0d within %0d cycles after %s left with bits %0d and %0d of word %0d of its first cell flipped (%s)",
                       q, fc_delay_limit, describe(t), bit_index, (bit_index + 1) % 64, word, what));
      else if (fc_limit_h[q] - before_h != t.hdr_credits || fc_limit_d[q] - before_d != t.data_credits)
        fail($sformatf("header_error: %s returned %0d/%0d credits to queue %0d with bits %0d and %0d of word %0d of its first cell flipped (%s), charged %0d/%0d",
                       describe(t), fc_limit_h[q] - before_h, fc_limit_d[q] - before_d, q, bit_index, (bit_index + 1) % 64,
                       word, what, t.hdr_credits, t.data_credits));
      if (verbose) $display("TRACE %0d header_error %s word %0d bit %0d (%s): returned %0d/%0d", cycle, describe(t), word, bit_index, what,
                            fc_limit_h[q] - before_h, fc_limit_d[q] - before_d);

      set_port_enable(port_enable_reg & ~(4'b0001 << t.port));
      wait_idle_status(4'b0001 << t.port, "header_error");
      set_port_enable(4'hF);
      wait_ports_ready(4'b0001 << t.port, "header_error");
      for (int p = 0; p < 4; p++) port_paused[p] = 0;
    endtask

    // Every word of the first 32 bytes, which hold the prefixes and the header,
    // on a one-cell TLP and on a 65-cell write. Prefixes move the header's first
    // DW into the word under test, and the flips hit Fmt, Length or a prefix
    // type. Word 3 holds only address bits, so its cases check that a flip the
    // credits do not depend on returns them unchanged.
    function automatic string header_field(int plan);
      case (plan)
        0, 2, 4, 7: return "Fmt";
        3: return "prefix type";
        9: return "address";
        default: return "Length";
      endcase
    endfunction

    task automatic test_header_error();
      int hdr[64];
      int data[64];
      // word, prefixes, 4-DW header, bit, one-cell kind, one-cell length in DW
      int plans[10][6] = '{'{0, 0, 0, 5, KIND_MRD, 1024}, '{0, 0, 0, 30, KIND_MWR, 4}, '{0, 1, 1, 37, KIND_CPLD, 8},
                           '{0, 2, 0, 6, KIND_MWR, 2}, '{1, 2, 0, 5, KIND_MRD, 1024}, '{1, 2, 1, 24, KIND_CPLD, 3},
                           '{1, 3, 0, 56, KIND_MWR, 4}, '{2, 4, 0, 5, KIND_MRD, 512}, '{2, 4, 1, 16, KIND_MWR, 4},
                           '{3, 4, 1, 5, KIND_MWR, 4}};
      Tlp t;
      int port;
      set_tc_maps_spread();
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 2;
        data[q] = 8;
      end
      for (int p = 0; p < 4; p++) begin
        hdr[qnum(p, 0, 0)] = 4;
        data[qnum(p, 0, 0)] = 256;
        hdr[qnum(p, 0, 1)] = 4;
        hdr[qnum(p, 0, 2)] = 4;
        data[qnum(p, 0, 2)] = 32;
      end
      reconfigure(hdr, data, 0, 0);
      arbiter_default();
      profile_default();
      foreach (plans[i]) begin
        port = i % 4;
        t = build_tlp(port, pick_tc(port, 0), plans[i][4], plans[i][5], plans[i][2], 0, plans[i][1], 0, 0, 16'h0100, 6'(rand32()));
        if (t.cells != 1) fail("bench error: header_error one-cell TLP");
        header_case(t, plans[i][0], plans[i][3], header_field(i));
        t = build_tlp(port, pick_tc(port, 0), KIND_MWR, 1024, plans[i][2], 0, plans[i][1], 0, 0, 16'h0100, 6'(rand32()));
        if (t.cells != 65) fail("bench error: header_error long TLP");
        header_case(t, plans[i][0], plans[i][3], header_field(i));
      end

      // a 65-cell write that ends after its first cell keeps the credits of its header
      for (int port = 0; port < 2; port++) begin
        t = build_tlp(port, pick_tc(port, 0), KIND_MWR, 1024, port, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
        make_short(t, 1);
        header_case(t, 0, (port == 0) ? 5 : 16, (port == 0) ? "Fmt" : "Length");
      end
      drain("header_error");
      check_counters("header_error");
    endtask

    task automatic test_stream();
      int hdr[64];
      int data[64];
      int q0;
      int sizes[3] = '{1, 2, 5};
      real gbps;
      real in_rate;
      real out_rate;
      q0 = qnum(0, 0, 0);
      plan_single(q0, (num_vc == 3) ? 56 : 64, 512, hdr, data);
      reconfigure(hdr, data, 1023, 4095);
      arbiter_default();
      ingress_idle_pct = 0;
      foreach (sizes[i]) begin
        profile_default();
        prof_cells = sizes[i];
        gen_all(0);
        gen_queue[q0] = 1;
        gen_depth = 4;
        gen_budget = 1000000;
        gen_on = 1;
        measure(600, 4000, gbps, in_rate, out_rate);
        gen_on = 0;
        $display("INFO stream of %0d-cell TLPs: %0.4f cells in and %0.4f cells out per cycle", sizes[i], in_rate, out_rate);
        $display("FIGURE stream_%0dcell_gbps %0.1f", sizes[i], gbps);
        if (gbps < 504.0) fail($sformatf("stream of %0d-cell TLPs on one queue reached %0.1f Gb/s", sizes[i], gbps));
        drain("stream");
      end
      latency_probes(10, q0, 16);
      latency_probes(6, q0, 1024);
      check_counters("stream");
    endtask

    task automatic core_reset_mid_traffic(input int round);
      logic [31:0] value;
      Tlp old;
      longint start;
      set_tc_maps_random();
      reg_write(ADDR_POOL_HDR, 300);
      reg_write(ADDR_RES + 1, 32'h00100008);
      profile_default();
      prof_max_dc = 32;
      gen_all(1);
      arbiter_default();
      grant_delay_max = urange(0, 30);
      gen_budget = 1000000;
      gen_on = 1;
      wait_cycles(urange(500, 2500));
      start = cycle;
      while (round == 0 && xb_cur == null && cycle - start < 5000) @(posedge clk_core);
      stale_candidate.delete();
      #(period_ns * (0.2 + 0.6 * real'(urange(0, 99)) / 100.0));
      gen_on = 0;
      pulse_core_reset(4, 1);
      wait_ports_ready(4'hF, "core reset");
      if (stale_candidate.size() > 0) begin
        old = stale_candidate[0];
        stale_grants.push_back(old.queue);
        wait_cycles(4);
      end
      expect_reg(ADDR_PORT_ENABLE, 32'hF, 32'hF, "PORT_ENABLE after the core reset");
      expect_reg(ADDR_POOL_HDR, 32'h3FF, 32'd64, "POOL_HDR after the core reset");
      expect_reg(ADDR_TC_MAP, 32'hFFFF, 32'h0, "TC_MAP after the core reset");
      expect_reg(ADDR_RES + 1, 32'h07FF007F, 32'h00200004, "RES after the core reset");
      expect_reg(ADDR_FREE_CELLS, 32'h7FF, 32'd1024, "FREE_CELLS after the core reset");
      check_counters("core reset");
      profile_default();
      prof_max_dc = 32;
      gen_all(1);
      arbiter_default();
      run_traffic(300, "after core reset");
      drain("after core reset");
    endtask

    // Sweep a reset over every clk_reg cycle of one write handshake
    task automatic reset_sweep(input bit core, input bit register, input int points);
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] prior;
      logic [31:0] rdata;
      logic [31:0] mask;
      logic [11:0] addr;
      bit completed;
      bit acked;
      bit done_before;
      bit inject;
      inject = register && !core;
      addr = inject ? ADDR_INJECT : ADDR_POOL_HDR;
      mask = inject ? 32'h7FE : 32'h3FF;
      reg_read(addr, prior);
      for (int k = 0; k < points; k++) begin
        expected = inject ? {21'h0, 10'(rand32()), 1'b0} : 32'(urange(100, 1000));
        if (chance(50) && !inject) begin
          gen_all(1);
          profile_default();
          prof_max_dc = 16;
          gen_budget = urange(5, 40);
          gen_on = 1;
        end
        reg_ack_seen = 0;
        acked = 0;
        done_before = 0;
        fork
          reg_access(1, addr, expected, rdata, completed);
          begin
            @(posedge clk_reg);
            repeat (k) @(posedge clk_reg);
            #(reg_period_ns * (0.1 + 0.8 * real'(urange(0, 99)) / 100.0));
            acked = reg_ack_seen || reg_ack === 1'b1;
            done_before = !reg_busy;
            if (core) gen_on = 0;
            fork
              if (core) pulse_core_reset(4, 0);
              if (register) pulse_reg_reset(4);
            join
          end
        join
        if (register) begin
          // first access in the cycle after the register port reset ends
          reg_access(0, addr, 32'h0, value, completed, 1);
          if (!completed) fail($sformatf("reset sweep point %0d: the first access after the register port reset did not complete", k));
        end else begin
          if (!completed) fail($sformatf("reset sweep point %0d: the write held over the core reset did not complete", k));
          reg_read(addr, value);
        end
        if (!core) begin
          if (done_before ? ((value & mask) !== (expected & mask))
                          : ((value & mask) !== (expected & mask) && (value & mask) !== (prior & mask)))
            fail($sformatf("register port reset at cycle %0d of a write handshake: INJECT reads 0x%03h, expected 0x%03h%s",
                           k, value & mask, expected & mask, done_before ? "" : $sformatf(" or 0x%03h", prior & mask)));
        end else if (done_before) begin
          if ((value & mask) !== 32'd64)
            fail($sformatf("reset after a completed write (point %0d): POOL_HDR reads %0d, expected its reset value 64", k, value & mask));
        end else if (!register && !acked) begin
          if ((value & mask) !== (expected & mask))
            fail($sformatf("core reset at cycle %0d of a write handshake: POOL_HDR reads %0d, expected the held write %0d", k, value & mask, expected));
        end else begin
          if ((value & mask) !== (expected & mask) && (value & mask) !== 32'd64)
            fail($sformatf("reset at cycle %0d of a write handshake: POOL_HDR reads %0d, expected %0d or 64", k, value & mask, expected));
        end
        prior = inject ? {21'h0, 10'(k + 1), 1'b0} : 32'(200 + k);
        reg_write(addr, prior);
        expect_reg(addr, mask, prior, "after a reset sweep point");
        if (core) wait_ports_ready(4'hF, "reset sweep");
      end
    endtask

    task automatic test_core_reset();
      for (int round = 0; round < 3; round++) core_reset_mid_traffic(round);
      reset_sweep(1, 0, 24);
      reg_write(ADDR_POOL_HDR, 64);
      profile_default();
      gen_all(1);
      arbiter_default();
      run_traffic(200, "core reset, end");
      drain("core reset, end");
      check_counters("core reset, end");
    endtask

    task automatic test_reg_reset();
      logic [31:0] value;
      bit completed;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 555);
      for (int i = 0; i < 3; i++) send_direct(make_stray(3));
      wait_quiet("register reset, strays", 1000);
      profile_default();
      prof_max_dc = 32;
      gen_all(1);
      arbiter_default();
      grant_delay_max = 8;
      fork
        begin
          gen_budget = 1000000;
          gen_on = 1;
          wait_cycles(20000);
        end
        begin
          reset_sweep(0, 1, 24);
          // register port reset with no access in flight, then an access at once
          for (int i = 0; i < 4; i++) begin
            @(posedge clk_reg);
            #(reg_period_ns * 0.3);
            pulse_reg_reset(4);
            reg_access(0, ADDR_POOL_HDR, 0, value, completed, 1);
            if (value[9:0] !== 10'd555) fail($sformatf("POOL_HDR reads %0d after a register port reset, expected 555", value[9:0]));
          end
        end
      join
      gen_on = 0;
      drain("register reset");
      check_counters("register reset");
    endtask

    task automatic test_both_reset();
      for (int round = 0; round < 2; round++) begin
        set_tc_maps_random();
        profile_default();
        prof_max_dc = 32;
        gen_all(1);
        arbiter_default();
        gen_budget = 1000000;
        gen_on = 1;
        wait_cycles(urange(800, 2000));
        mid_core_cycle();
        gen_on = 0;
        fork
          pulse_core_reset(4, 1);
          pulse_reg_reset(4);
        join
        expect_reg(ADDR_ID, 32'hFFFFFFFC, 32'h49514D00, "ID after both resets");
        wait_ports_ready(4'hF, "both resets");
        check_counters("both resets");
        run_traffic(200, "after both resets");
        drain("after both resets");
      end
      reset_sweep(1, 1, 24);
      profile_default();
      gen_all(1);
      run_traffic(200, "both resets, end");
      drain("both resets, end");
      check_counters("both resets, end");
    endtask

    task automatic test_registers();
      logic [31:0] value;
      logic [11:0] unlisted[12] = '{12'h007, 12'h00F, 12'h014, 12'h020, 12'h03F, 12'h07F, 12'h086, 12'h0FF, 12'h100, 12'h400, 12'h800, 12'hFFF};
      int q1;
      int q2;
      int big;
      int others3;
      int others2;
      int base1;
      int others;
      int low;
      int high;
      Tlp t;

      // reset values
      expect_reg(ADDR_ID, 32'hFFFFFFFF, 32'h49514D00 + num_vc, "ID");
      expect_reg(ADDR_PORT_ENABLE, 32'hF, 32'hF, "PORT_ENABLE reset value");
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0000F, "PORT_STATUS reset value");
      expect_reg(ADDR_POOL_HDR, 32'h3FF, 32'd64, "POOL_HDR reset value");
      expect_reg(ADDR_POOL_DATA, 32'hFFF, 32'd512, "POOL_DATA reset value");
      expect_reg(ADDR_INJECT, 32'h7FF, 32'h0, "INJECT reset value");
      expect_reg(ADDR_FREE_CELLS, 32'h7FF, 32'd1024, "FREE_CELLS reset value");
      for (int p = 0; p < 4; p++) expect_reg(ADDR_TC_MAP + 12'(p), 32'hFFFF, 32'h0, "TC_MAP reset value");
      for (int q = 0; q < 64; q++)
        expect_reg(ADDR_RES + 12'(q), 32'h07FF007F, (q < num_queues) ? 32'h00200004 : 32'h0, "RES reset value");
      for (int i = 0; i < 6; i++) expect_reg(ADDR_COUNTERS + 12'(i), 32'hFFFFFFFF, 32'h0, "counter reset value");
      foreach (unlisted[i]) expect_reg(unlisted[i], 32'hFFFFFFFF, 32'h0, "unlisted address");

      // read and write
      foreach (unlisted[i]) reg_write(unlisted[i], 32'hFFFFFFFF);
      foreach (unlisted[i]) expect_reg(unlisted[i], 32'hFFFFFFFF, 32'h0, "unlisted address after a write");
      reg_write(ADDR_ID, 32'h0);
      expect_reg(ADDR_ID, 32'hFFFFFFFF, 32'h49514D00 + num_vc, "ID after a write");
      reg_write(ADDR_FREE_CELLS, 32'h0);
      expect_reg(ADDR_FREE_CELLS, 32'h7FF, 32'd1024, "FREE_CELLS after a write");
      reg_write(ADDR_PORT_STATUS, 32'h0);
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0000F, "PORT_STATUS after a write");
      foreach (unlisted[i]) begin
        value = rand32();
        case (i % 4)
          0: begin reg_write(ADDR_POOL_HDR, value); expect_reg(ADDR_POOL_HDR, 32'h3FF, value, "POOL_HDR"); end
          1: begin reg_write(ADDR_POOL_DATA, value); expect_reg(ADDR_POOL_DATA, 32'hFFF, value, "POOL_DATA"); end
          2: begin
            value[0] = 1'b0;
            reg_write(ADDR_INJECT, value);
            expect_reg(ADDR_INJECT, 32'h7FF, value, "INJECT");
          end
          default: begin
            reg_write(ADDR_TC_MAP + 12'(i % 4), value);
            expect_reg(ADDR_TC_MAP + 12'(i % 4), 32'hFFFF, value, "TC_MAP");
          end
        endcase
      end
      for (int i = 0; i < 8; i++) begin
        q1 = urange(0, 63);
        value = rand32();
        reg_write(ADDR_RES + 12'(q1), value);
        expect_reg(ADDR_RES + 12'(q1), 32'h07FF007F, (q1 < num_queues) ? value : 32'h0, "RES");
      end
      for (int q = 0; q < 64; q++) reg_write(ADDR_RES + 12'(q), (q < num_queues) ? 32'h00200004 : 32'h0);
      for (int p = 0; p < 4; p++) reg_write(ADDR_TC_MAP + 12'(p), 32'h0);
      reg_write(ADDR_INJECT, 32'h0);
      reg_write(ADDR_POOL_HDR, 64);
      reg_write(ADDR_POOL_DATA, 512);

      // counters count, clear on their own write, and saturate
      for (int i = 0; i < 5; i++) stale_grants.push_back(i * 3);
      for (int i = 0; i < 3; i++) send_direct(make_stray(i));
      t = build_tlp(1, 0, KIND_MWR, 64, 0, 0, 0, 0, 0, 16'h0100, 6'd9);
      make_short(t, 2);
      send_direct(t);
      wait_quiet("registers, counters", 3000);
      inject_case(2, 1, 0, 0, 3, 17);
      inject_case(2, 1, 0, 1, 5, 40);
      wait_cycles(40);
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 6; j++) expect_reg(ADDR_COUNTERS + 12'(j), 32'hFFFFFFFF, 32'(exp_count[j]), "counter before a clear");
        reg_write(ADDR_COUNTERS + 12'(i), rand32());
        exp_count[i] = 0;
      end
      for (int j = 0; j < 6; j++) expect_reg(ADDR_COUNTERS + 12'(j), 32'hFFFFFFFF, 32'h0, "counter after its clear");
      stale_every_cycle = 65600;
      while (stale_every_cycle > 0) @(posedge clk_core);
      wait_cycles(20);
      check_counters("registers, saturation");

      // a port disabled while it holds TLPs
      withhold_port[1] = 1;
      for (int i = 0; i < 3; i++) send_direct(build_tlp(1, 0, KIND_MWR, 8, 0, 0, 0, 0, 0, 16'h0100, 6'd7));
      wait_cycles(200);
      set_port_enable(4'hD);
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0000D, "PORT_STATUS of a disabled port that holds TLPs");
      t = build_tlp(1, 0, KIND_MWR, 8, 0, 0, 0, 0, 0, 16'h0100, 6'd7);
      t.check_credits = 0;
      t.fate = FATE_DROP;
      send_direct(t);
      wait_cycles(100);
      withhold_port[1] = 0;
      wait_quiet("registers, disabled port", 3000);
      wait_cycles(40);
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0020D, "PORT_STATUS of a disabled port after its TLPs left");

      // a reservation written while disabled takes effect at the enable
      q1 = qnum(1, 0, 0);
      reg_write(ADDR_RES + 12'(q1), {5'h0, 11'd100, 9'h0, 7'd10});
      reg_write(ADDR_POOL_HDR, 0);
      reg_write(ADDR_POOL_DATA, 0);
      set_port_enable(4'hF);
      wait_ports_ready(4'h2, "registers, enable with a new reservation");
      withhold_port[1] = 1;
      for (int i = 0; i < 10; i++) send_direct(build_tlp(1, 0, KIND_MWR, 40, 0, 0, 0, 0, 0, 16'h0100, 6'd8));
      wait_cycles(400);
      if (direct[1].size() != 0) fail("registers: the new reservation of 10 header credits was not advertised");
      withhold_port[1] = 0;
      drain("registers, new reservation");
      check_counters("registers, new reservation");

      // A posted reservation of 127 header credits counts as 96. Its data
      // reservation is chosen so that the enable fits only when 96 is counted,
      // and with the pool empty the partner gets exactly 96 to use.
      others = (num_queues - 1) * (7 * DEFAULT_RES_HDR + DEFAULT_RES_DATA);
      low = COMMIT_LIMIT - others - 7 * 127 + 1;
      high = COMMIT_LIMIT - others - 7 * POSTED_HDR_MAX;
      big = (low + high) / 2;
      set_port_enable(4'hD);
      wait_idle_status(4'h2, "registers, posted reservation");
      reg_write(ADDR_RES + 12'(q1), {5'h0, 11'(big), 9'h0, 7'd127});
      set_port_enable(4'hF);
      wait_ports_ready(4'h2, "registers, enable with a posted reservation of 127");
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0000F, "PORT_STATUS after the enable with a posted reservation of 127");
      if (fc_limit_h[q1] - base_h[q1] != res_hdr[q1] || fc_limit_d[q1] - base_d[q1] != big)
        fail($sformatf("registers: posted queue %0d with RES 127/%0d advertises %0d/%0d credits, expected %0d/%0d",
                       q1, big, fc_limit_h[q1] - base_h[q1], fc_limit_d[q1] - base_d[q1], res_hdr[q1], big));

      withhold_port[1] = 1;
      for (int i = 0; i <= POSTED_HDR_MAX; i++) send_direct(build_tlp(1, 0, KIND_MWR, 4, 0, 0, 0, 0, 0, 16'h0100, 6'd8));
      wait_cycles(400);
      if (direct[1].size() != 1 || consumed_h[q1] - base_h[q1] != res_hdr[q1])
        fail($sformatf("registers: the partner sent %0d posted TLPs on a reservation of 127 header credits, expected %0d",
                       consumed_h[q1] - base_h[q1], res_hdr[q1]));
      withhold_port[1] = 0;
      drain("registers, posted reservation");
      check_counters("registers, posted reservation");

      // An enable waits for committed space. The large reservation goes on a
      // non-posted queue, because a posted one counts at most 96 header credits.
      q2 = qnum(1, 0, 1);
      others3 = 3 * 3 * num_vc * 60;
      others2 = 2 * 3 * num_vc * 60;
      base1 = 7 * 127 + (3 * num_vc - 1) * 60;
      low = COMMIT_LIMIT - others3 - base1 + 1;
      high = COMMIT_LIMIT - others2 - base1;
      if (low < 0) low = 0;
      if (high > 2047) high = 2047;
      big = (low + high) / 2;
      set_port_enable(4'hD);
      wait_idle_status(4'h2, "registers, space");
      reg_write(ADDR_RES + 12'(q1), 32'h00200004);
      reg_write(ADDR_RES + 12'(q2), {5'h0, 11'(big), 9'h0, 7'd127});
      set_port_enable(4'hF);
      wait_cycles(200);
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h1020D, "PORT_STATUS while an enable waits for space");
      for (int q = 0; q < num_queues; q++) if (queue_port(q) == 1 && fc_seen[q]) fail("registers: a waiting port sent UpdateFC");
      set_port_enable(4'h7);
      wait_ports_ready(4'h2, "registers, enable after space was released");
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h00807, "PORT_STATUS after the waiting enable");
      set_port_enable(4'hF);
      wait_cycles(200);
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h10807, "PORT_STATUS while port 3 waits for space");
      set_port_enable(4'hD);
      wait_ports_ready(4'h8, "registers, port 3 enable");
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0020D, "PORT_STATUS after port 3 enabled");
      reg_write(ADDR_RES + 12'(q2), 32'h00200004);
      set_port_enable(4'hF);
      wait_ports_ready(4'h2, "registers, restore");
      reg_write(ADDR_POOL_HDR, 64);
      reg_write(ADDR_POOL_DATA, 512);
      profile_default();
      prof_max_dc = 32;
      gen_all(1);
      run_traffic(300, "registers, end");
      drain("registers, end");
      check_counters("registers, end");
    endtask

    // A TLP of one class with the given number of cells: a posted write, a
    // deferrable write or a completion with data, 3-DW header, no prefix
    function automatic Tlp class_tlp(int port, int vc, int cls, int cells, logic [5:0] dest);
      int kind = (cls == 0) ? KIND_MWR : (cls == 1) ? KIND_DMWR : KIND_CPLD;
      int len = (cells == 1) ? urange(1, 13) : urange(16 * cells - 18, 16 * cells - 3);
      Tlp t = build_tlp(port, pick_tc(port, vc), kind, len, 0, 0, 0, 0, 0, 16'h0100, dest);
      if (t.cells != cells || t.queue != qnum(port, vc, cls)) fail("bench error: class TLP");
      return t;
    endfunction

    function automatic bit queue_idle(int q);
      if (pend[q].size() > 0 || stored_q[q].size() > 0 || requested_q[q].size() > 0) return 0;
      if (xb_cur != null && xb_cur.queue == q) return 0;
      foreach (granted_fifo[i]) if (granted_fifo[i].queue == q) return 0;
      return 1;
    endfunction

    task automatic wait_port_sent(input int port, input string where);
      longint start = cycle;
      while (direct[port].size() > 0 || cur[port] != null) begin
        @(posedge clk_core);
        if (cycle - start > 20000) begin
          fail($sformatf("%s: port %0d could not send its TLPs:%s", where, port, state_summary()));
          return;
        end
      end
    endtask

    task automatic wait_until_requested(input Tlp t, input int timeout, input string where);
      longint start = cycle;
      while (t.req_cycle == 0) begin
        @(posedge clk_core);
        if (cycle - start > timeout) begin
          fail($sformatf("%s: %s was not requested within %0d cycles:%s", where, describe(t), timeout, state_summary()));
          return;
        end
      end
    endtask

    task automatic wait_requests(input int q, input int count, input string where);
      longint start = cycle;
      while (requested_q[q].size() < count) begin
        @(posedge clk_core);
        if (cycle - start > 5000) begin
          fail($sformatf("%s: queue %0d has %0d requests outstanding, expected %0d:%s", where, q, requested_q[q].size(), count, state_summary()));
          return;
        end
      end
    endtask

    // A one-cell TLP A of queue X is requested, then B ends in X, and A is
    // granted within a few cycles of B's last cell, so A's cell is freed and
    // can be given to another queue before the block has stepped on to B.
    task automatic test_linked_free();
      Tlp a;
      Tlp b;
      int port;
      int q;
      int idle[$];
      int held = -1;
      int low = 100;
      int high = -100;
      longint start;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      profile_default();
      prof_max_dc = 8;
      prof_small_pct = 100;
      arbiter_default();
      ingress_idle_pct = 20;
      gen_budget = 1000000;
      gen_on = 1;
      for (int i = 0; i < 600; i++) begin
        port = i % 4;

        // a completion queue held for a while moves the cells in use
        if (i % 100 == 0) begin
          if (held >= 0) withhold_queue[held] = 0;
          held = qnum(urange(0, 3), urange(0, num_vc - 1), 2);
          withhold_queue[held] = (i < 500);
        end

        // the other ports keep every class busy
        for (int k = 0; k < num_queues; k++) begin
          gen_queue[k] = queue_port(k) != port;
          if (queue_port(k) == port) pend[k].delete();
        end
        start = cycle;
        q = -1;
        while (q < 0) begin
          idle.delete();
          for (int k = 0; k < num_queues; k++) if (queue_port(k) == port && k != held && queue_idle(k)) idle.push_back(k);
          if (cur[port] == null && idle.size() > 0) begin
            q = idle[urange(0, idle.size() - 1)];
          end else begin
            @(posedge clk_core);
            if (cycle - start > 20000) begin
              fail($sformatf("linked_free: no queue of port %0d emptied:%s", port, state_summary()));
              return;
            end
          end
        end

        a = class_tlp(port, queue_vc(q), q % 3, 1, 6'(rand32()));
        b = class_tlp(port, queue_vc(q), q % 3, urange(1, 3), 6'(rand32()));
        a.grant_anchor = b;
        a.grant_offset = urange(2 - b.cells, 10);
        send_direct(a);
        wait_until_requested(a, 5000, "linked_free");
        wait_cycles(urange(0, 3));

        // B's cells go back to back, so its last cell is known from its first
        ingress_first = port;
        send_direct(b);
        wait_port_sent(port, "linked_free");
        ingress_first = -1;
        start = cycle;
        while (b.out_cycle == 0) begin
          @(posedge clk_core);
          if (cycle - start > 5000) begin
            fail($sformatf("linked_free: %s did not leave after %s:%s", describe(b), describe(a), state_summary()));
            return;
          end
        end
        if (a.gnt_cycle - b.eop_cycle != a.grant_offset)
          fail($sformatf("bench error: linked_free grant %0d cycles from the last cell, planned %0d", a.gnt_cycle - b.eop_cycle, a.grant_offset));
        if (a.grant_offset < low) low = a.grant_offset;
        if (a.grant_offset > high) high = a.grant_offset;
      end
      gen_on = 0;
      drain("linked_free");
      check_counters("linked_free");
      $display("INFO linked_free: 600 pairs, A granted from %0d to %0d cycles after the last cell of B", low, high);
    endtask

    // Every shared credit of a class is held by requests of one queue whose
    // grants the arbiter withholds. Another port's queue must still request
    // in its own slot, and only grants that free a shared slot return credits.
    task automatic test_cascade();
      int qa;
      int qb;
      Tlp t;
      longint start;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      arbiter_default();
      gen_all(0);
      for (int c = 0; c < 3; c++) begin
        qa = qnum(0, 0, c);
        qb = qnum(1, 0, c);

        // the destination of queue A is blocked
        withhold_queue[qa] = 1;
        for (int i = 0; i < 12; i++) send_direct(class_tlp(0, 0, c, 1, 6'd10));
        wait_requests(qa, 9, "cascade, blocked queue");
        wait_cycles(200);
        if (requested_q[qa].size() != 9 || outstanding[c] != 8)
          fail($sformatf("cascade: blocked queue %0d has %0d requests outstanding, %0d on shared credits, expected 9 and 8",
                         qa, requested_q[qa].size(), outstanding[c]));

        // another port's TLP goes in its own slot, is granted and leaves
        t = class_tlp(1, 0, c, 2, 6'd20);
        send_direct(t);
        start = cycle;
        while (t.out_cycle == 0) begin
          @(posedge clk_core);
          if (cycle - start > 1000) begin
            fail($sformatf("cascade: %s was not requested and sent while queue %0d held every shared credit:%s",
                           describe(t), qa, state_summary()));
            return;
          end
        end
        wait_cycles(50);
        if (outstanding[c] != 8) fail($sformatf("cascade: %0d shared credits of class %0d in use after a grant from an own slot, expected 8", outstanding[c], c));

        // two more: the first takes the own slot, the second finds no shared credit
        withhold_queue[qb] = 1;
        for (int i = 0; i < 2; i++) send_direct(class_tlp(1, 0, c, 1, 6'd21));
        wait_requests(qb, 1, "cascade, second queue");
        wait_cycles(300);
        if (requested_q[qb].size() != 1 || stored_q[qb].size() != 1)
          fail($sformatf("cascade: queue %0d has %0d requested and %0d unrequested TLPs, expected 1 and 1", qb, requested_q[qb].size(), stored_q[qb].size()));

        // one grant of queue A moves its next request into the own slot and returns one credit
        grant_quota[qa] = 1;
        withhold_queue[qa] = 0;
        start = cycle;
        while (grant_quota[qa] != 0 && cycle - start < 100) @(posedge clk_core);
        withhold_queue[qa] = 1;
        grant_quota[qa] = -1;
        wait_cycles(300);
        if (outstanding[c] != 8 || requested_q[qa].size() + requested_q[qb].size() != 10)
          fail($sformatf("cascade: after one grant of queue %0d, queues %0d and %0d have %0d and %0d requests outstanding, %0d on shared credits, expected 10 in all and 8",
                         qa, qa, qb, requested_q[qa].size(), requested_q[qb].size(), outstanding[c]));

        withhold_queue[qa] = 0;
        withhold_queue[qb] = 0;
        drain("cascade");
      end
      check_counters("cascade");
    endtask

    // Prefixes in front of every kind of header, with cell counts on both
    // sides of a cell boundary, and five prefixes, which drop the TLP
    task automatic test_prefix();
      int kinds[6] = '{KIND_MWR, KIND_MSGD, KIND_DMWR, KIND_MRD, KIND_CPLD, KIND_CPL};
      int cells;
      int fixed;
      int len;
      int port = 0;
      int sent = 0;
      bit payload;
      bit four_dw;
      int hdr[64];
      int data[64];
      Tlp t;
      set_tc_maps_spread();

      // 64-cell and 65-cell TLPs need 256 data credits advertised, which
      // only port 0 VC 0 gets
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 2;
        data[q] = (2218 / (num_queues - 3) - 14 < 64) ? 2218 / (num_queues - 3) - 14 : 64;
      end
      for (int cls = 0; cls < 3; cls++) data[qnum(0, 0, cls)] = 260;
      reconfigure(hdr, data, 1023, 4095);
      arbiter_default();
      gen_all(0);
      for (int prefixes = 1; prefixes <= 4; prefixes++) begin
        foreach (kinds[k]) begin
          payload = kinds[k] inside {KIND_MWR, KIND_MSGD, KIND_DMWR, KIND_CPLD};
          for (int header = 0; header < 2; header++) begin
            four_dw = header;
            // messages have 4-DW headers and completions 3-DW ones
            if (kinds[k] == KIND_MSGD && !four_dw) continue;
            if ((kinds[k] == KIND_CPLD || kinds[k] == KIND_CPL) && four_dw) continue;
            for (int td = 0; td < 2; td++) begin
              fixed = 4 * prefixes + (four_dw ? 16 : 12) + (td ? 4 : 0);
              for (int side = 0; side < (payload ? 6 : 1); side++) begin
                // an exact number of cells, then one DW more
                cells = (side < 2) ? 1 : (side < 4) ? urange(2, 12) : 64;
                len = payload ? (64 * cells - fixed) / 4 + side % 2 : urange(1, 1024);
                t = build_tlp((side < 4) ? port : 0, (side < 4) ? urange(0, 7) : 0, kinds[k], len, four_dw, td, prefixes, 0, 0,
                              16'h0100 + 16'(sent), 6'(rand32()));
                if (payload && t.cells != cells + side % 2) fail("bench error: prefix TLP size");
                send_direct(t);
                sent++;
                port = (port + 1) % 4;
              end
            end
          end
        end
      end
      foreach (kinds[k]) begin
        t = build_tlp(port, urange(0, 7), kinds[k], urange(1, 64), kinds[k] == KIND_MSGD || chance(50), chance(50), 5, 0, 0,
                      16'h0100, 6'(rand32()));
        t.fate = FATE_DROP;
        send_direct(t);
        port = (port + 1) % 4;
      end
      drain("prefix");
      check_counters("prefix");
      $display("INFO prefix: %0d TLPs with 1 to 4 prefixes, %0d with 5", sent, $size(kinds));
    endtask

    // Three 65-cell TLPs are granted ahead of a flood of one-cell TLPs that
    // the arbiter grants as fast as they are requested
    task automatic test_grant_backlog();
      int ql;
      Tlp longs[3];
      longint start;
      longint out_before;
      int hdr[64];
      int data[64];
      set_tc_maps_spread();

      // a 65-cell TLP needs 256 data credits advertised
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 4;
        data[q] = 16;
      end
      for (int p = 0; p < 3; p++) data[qnum(p, 0, 0)] = 260;
      reconfigure(hdr, data, 1023, 4095);
      profile_default();
      prof_max_dc = 1;
      ingress_idle_pct = 0;
      for (int round = 0; round < 3; round++) begin
        arbiter_default();
        backlog_limit = 1000000;
        ql = qnum(round, 0, 0);
        gen_all(0);
        for (int q = 0; q < num_queues; q++) begin
          gen_queue[q] = queue_port(q) != round;
          withhold_queue[q] = 1;
        end
        foreach (longs[i]) begin
          longs[i] = build_tlp(round, pick_tc(round, 0), KIND_MWR, 1024, 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
          if (longs[i].cells != 65) fail("bench error: long TLP size");
          send_direct(longs[i]);
        end
        wait_requests(ql, 3, "grant_backlog");
        gen_budget = 1000000;
        gen_on = 1;
        wait_cycles(200);

        // the long TLPs first, then every grant as soon as its request
        withhold_queue[ql] = 0;
        start = cycle;
        while (longs[2].gnt_cycle == 0 && cycle - start < 100) @(posedge clk_core);
        for (int q = 0; q < num_queues; q++) withhold_queue[q] = 0;
        out_before = tlps_out;
        start = cycle;
        while (tlps_out - out_before < 800) begin
          @(posedge clk_core);
          if (cycle - start > 20000) begin
            fail($sformatf("grant_backlog: only %0d TLPs left after the long ones:%s", tlps_out - out_before, state_summary()));
            return;
          end
        end
        gen_on = 0;
        for (int q = 0; q < num_queues; q++) pend[q].delete();
        drain("grant_backlog");
      end
      check_counters("grant_backlog");
      $display("INFO grant_backlog: at most %0d requested TLPs had not started, %0d descriptors", max_held, descriptor_limit);
      if (max_held < descriptor_limit)
        fail($sformatf("grant_backlog: at most %0d requested TLPs waited to start, so the %0d descriptors were never all in use", max_held, descriptor_limit));
    endtask

    // Port 1 goes down in the middle of a TLP and comes back, while the other
    // three ports carry traffic
    task automatic test_retrain();
      Tlp t;
      Tlp x;
      int cut_at[3] = '{1, 3, 6};
      int kinds[3] = '{KIND_MWR, KIND_CPLD, KIND_DMWR};
      longint others_before[4];
      longint start;
      int q;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      profile_default();
      prof_max_dc = 32;
      arbiter_default();
      gen_all(1);
      gen_budget = 1000000;
      gen_on = 1;
      foreach (cut_at[r]) begin
        wait_cycles(urange(300, 800));

        // an 8-cell TLP stops after a few cells, and its in_eop never comes
        t = build_tlp(1, pick_tc(1, 0), kinds[r], urange(110, 120), 0, 0, 0, 0, 0, 16'h0100, 6'd12);
        if (t.cells != 8) fail("bench error: cut TLP size");
        t.pause_after = cut_at[r];
        for (int k = 0; k < num_queues; k++) if (queue_port(k) == 1) gen_queue[k] = 0;
        send_direct(t);
        start = cycle;
        while (!port_paused[1] && cycle - start < 5000) @(posedge clk_core);
        if (!port_paused[1]) fail($sformatf("retrain: %s was not sent", describe(t)));
        for (int k = 0; k < num_queues; k++) if (queue_port(k) == 1) pend[k].delete();

        // disabled: the open TLP ends with its cells, malformed
        for (int p = 0; p < 4; p++) others_before[p] = port_tlps_out[p];
        disable_open_port(1);

        // later cells of the port are dropped
        for (int i = 0; i < 3; i++) begin
          x = build_tlp(1, 0, KIND_MWR, urange(1, 40), 0, 0, 0, 0, 0, 16'h0100, 6'd13);
          x.check_credits = 0;
          x.fate = FATE_DROP;
          send_direct(x);
        end
        send_direct(make_stray(1));
        wait_port_sent(1, "retrain, disabled port");
        wait_idle_status(4'h2, "retrain");
        wait_cycles(300);
        for (int p = 0; p < 4; p++)
          if (p != 1 && port_tlps_out[p] == others_before[p]) fail($sformatf("retrain: port %0d sent nothing while port 1 was down", p));

        // enabled again: the first updates carry the reservations, and the
        // partner uses all of them at once with its counters restarted
        set_port_enable(4'hF);
        wait_ports_ready(4'h2, "retrain, enable");
        withhold_port[1] = 1;
        for (int vc = 0; vc < num_vc; vc++) begin
          for (int cls = 0; cls < 3; cls++) begin
            q = qnum(1, vc, cls);
            for (int i = 0; i < res_hdr[q]; i++) begin
              x = build_tlp(1, pick_tc(1, vc), (cls == 0) ? KIND_MWR : (cls == 1) ? KIND_DMWR : KIND_CPLD,
                            4 * (res_data[q] / res_hdr[q]), 0, 0, 0, 0, 0, 16'h0100, 6'd14);
              send_direct(x);
            end
          end
        end
        wait_port_sent(1, "retrain, advertised credits");
        wait_cycles(100);
        expect_reg(ADDR_COUNTERS + CNT_FC_ERROR, 32'hFFFFFFFF, 32'h0, "retrain, flow-control errors after the enable");
        withhold_port[1] = 0;
        for (int k = 0; k < num_queues; k++) if (queue_port(k) == 1) gen_queue[k] = 1;
      end
      gen_on = 0;
      drain("retrain");
      check_counters("retrain");
    endtask

    // A port is disabled in the middle of a TLP while the other three send
    // one-cell TLPs back to back, so no cycle would let the cut be made. The
    // block must withhold UpdateFC until the partner runs out of credits, cut
    // the TLP within the bound, and let the stream go on. In the third round
    // the stored stream holds the cut past reg_ack until a one-cell TLP beyond
    // its data credits arrives alone, which must give way to the cut, and
    // then TLPs that the block drops are mixed in for DROP_CYCLES. In the
    // fourth they are mixed in from before the disable, so the cut can come
    // before reg_ack.
    task automatic test_cut_bound();
      localparam int DROP_CYCLES = 1000;
      int hdr[64];
      int data[64];
      int victims[4] = '{1, 3, 2, 0};
      int cut_at[4] = '{3, 1, 2, 2};
      logic [15:0] map;
      int victim;
      Tlp t;
      longint start;
      longint idle_before;
      longint in_before;
      longint others_before[4];
      set_tc_maps_spread();
      foreach (victims[round]) begin
        victim = victims[round];
        // Reservations of 44 header credits without data leave the partner
        // about 400 credits to spend when the updates stop, near the bound.
        for (int q = 0; q < 64; q++) begin
          hdr[q] = (queue_port(q) == victim) ? 1 : 44 / num_vc;
          data[q] = (q == qnum(victim, 0, 0)) ? DEFAULT_RES_DATA : 0;
        end
        reconfigure(hdr, data, 1023, 4095);

        // TC 7 of the other ports on VC 3, which no NUM_VC has
        if (round >= 2) begin
          for (int p = 0; p < 4; p++) begin
            if (p == victim) continue;
            map = tc_map[p];
            map[15:14] = 2'd3;
            reg_write(ADDR_TC_MAP + 12'(p), map);
          end
        end

        arbiter_default();
        profile_default();
        prof_single = 1;
        prof_max_dc = 0;
        gen_depth = 4;
        gen_all(0);
        for (int q = 0; q < num_queues; q++) gen_queue[q] = queue_port(q) != victim;
        ingress_idle_pct = 0;
        gen_budget = 1000000;
        gen_on = 1;

        // the stream runs without a gap before the disable
        wait_cycles(300);
        idle_before = ingress_idle_cycles;
        wait_cycles(300);
        if (ingress_idle_cycles != idle_before)
          fail($sformatf("cut_bound: bench error, the three ports left %0d cycles without a cell", ingress_idle_cycles - idle_before));

        // an 8-cell TLP stops after a few cells
        t = build_tlp(victim, pick_tc(victim, 0), KIND_MWR, urange(110, 120), 0, 0, 0, 0, 0, 16'h0100, 6'd12);
        if (t.cells != 8) fail("bench error: cut TLP size");
        t.pause_after = cut_at[round];
        send_direct(t);
        start = cycle;
        while (!port_paused[victim] && cycle - start < 5000) @(posedge clk_core);
        if (!port_paused[victim]) fail($sformatf("cut_bound: %s was not sent", describe(t)));

        // Disabled while the others stream on. The cut is made at most
        // CUT_LIMIT cycles after the write, which comes before reg_ack. The
        // cut TLP is then eligible within 6 cycles, as a TLP is 8 cycles after
        // its in_eop and 2 after its end at E3, and the round robin serves
        // every other queue at most once ahead of it.
        cut_request_limit = CUT_LIMIT + 6 + 12 * num_vc - 1;
        // A cell on in_* ends at E3 two cycles later, one cycle after it
        // reaches E2, and the cut made then is requested like a TLP
        slot_request_limit = 1 + 2 + 6 + 12 * num_vc - 1;
        cut_bound_on = 1;
        freeze_arm = 1;
        idle_before = ingress_idle_cycles;
        // reg_ack is seen only once the write has finished, so the window
        // stays open until then and is cut to DROP_CYCLES after it
        if (round == 3) begin
          drop_from = cycle;
          drop_until = cycle + 100000;
        end
        disable_open_port(victim);
        if (round == 3) drop_until = cut_ack + DROP_CYCLES;

        // The lone TLP comes well before the partner runs out of credits, and
        // nothing else lets the cut be made for 40 cycles after it, so a cut
        // that does not take that cycle misses the limit.
        if (round == 2) begin
          if (freeze_watch) begin
            drop_first = cut_ack + urange(100, 250);
            drop_from = drop_first + 40;
            drop_until = drop_from + DROP_CYCLES;
          end else begin
            fail("cut_bound: bench error, a cycle let the cut be made before reg_ack rose in the third round");
          end
        end

        while (cycle < cut_ack + 3000) @(posedge clk_core);
        if (round >= 2) $display("INFO cut_bound: %0d dropped TLPs and stray cells sent", drop_count);
        if (round == 2 && (slot_fate != FATE_FC_ERROR || freeze_end != drop_first))
          fail($sformatf("cut_bound: bench error, the first cell that lets the cut be made came at cycle %0d with fate %0d, not the credit overrun at %0d",
                         freeze_end, slot_fate, drop_first));
        if (free_before_ack) $display("INFO cut_bound: port %0d disabled, a cycle let the cut be made before reg_ack rose", victim);
        else if (freeze_watch) $display("INFO cut_bound: port %0d disabled, no cycle that lets the cut be made in the 3000 cycles after reg_ack", victim);
        else $display("INFO cut_bound: port %0d disabled, first cycle that lets the cut be made %0d cycles after reg_ack, %0d cycles without a cell in the 3000",
                      victim, freeze_end + 1 - cut_ack, ingress_idle_cycles - idle_before);

        // the stream goes on after the cut
        for (int p = 0; p < 4; p++) others_before[p] = port_tlps_out[p];
        in_before = cells_in;
        idle_before = ingress_idle_cycles;
        wait_cycles(2000);
        $display("INFO cut_bound: %0d cells in and %0d cycles without a cell in the next 2000 cycles",
                 cells_in - in_before, ingress_idle_cycles - idle_before);
        for (int p = 0; p < 4; p++)
          if (p != victim && port_tlps_out[p] - others_before[p] < 200)
            fail($sformatf("cut_bound: port %0d sent only %0d TLPs in the 2000 cycles from 3000 cycles after reg_ack",
                           p, port_tlps_out[p] - others_before[p]));
        gen_on = 0;
        for (int q = 0; q < num_queues; q++) pend[q].delete();
        drain("cut_bound");
        clear_cut();
        if (round >= 2) set_tc_maps_spread();

        wait_idle_status(4'b0001 << victim, "cut_bound");
        set_port_enable(4'hF);
        wait_ports_ready(4'b0001 << victim, "cut_bound, enable");
        check_counters("cut_bound");
      end
    endtask

    // Dropped cells of a port: a whole TLP, or without in_sop the rest of a
    // TLP that was cut, whose cells count one each
    function automatic Tlp drop_run(int port, int cells, bit with_sop);
      Tlp t = build_tlp(port, 0, KIND_MWR, 16 * cells - 8, 0, 0, 0, 0, 0, 16'h0100, 6'd30);
      if (t.cells != cells) fail("bench error: dropped TLP size");
      t.check_credits = 0;
      t.fate = FATE_DROP;
      t.stray = !with_sop;
      if (!with_sop) exp_count[CNT_DROP] += cells - 1;
      return t;
    endfunction

    // The port is disabled with a TLP open while the other ports keep the end
    // slot busy with stored one-cell TLPs, and its bit is set again while the
    // cut waits. The cut comes with the first gap in the stream, or with the
    // port's own next cell.
    task automatic reenable_round(input int port, input bit own_cell);
      int hdr[64];
      int data[64];
      int others = 0;
      int rest;
      int kind;
      logic [3:0] others_on = 4'hF & ~(4'b0001 << port);
      string where = $sformatf("reenable_cut, port %0d", port);
      Tlp t;
      longint start;
      longint idle_before;
      longint cut_end;

      // the others on 44 header credits without data, the port on one, no pool
      for (int q = 0; q < 64; q++) begin
        hdr[q] = (queue_port(q) == port) ? 1 : 44 / num_vc;
        data[q] = (q == qnum(port, 0, 0)) ? DEFAULT_RES_DATA : 0;
        if (q < num_queues && queue_port(q) != port) others += 7 * hdr[q];
      end
      reconfigure(hdr, data, 0, 0);

      // The reservation for the next enable fills the committed space exactly,
      // so that it fits only once the port's old credits have been drained.
      rest = COMMIT_LIMIT - others;
      for (int q = 0; q < num_queues; q++) begin
        if (queue_port(q) != port || q == qnum(port, 0, 2)) continue;
        reg_write(ADDR_RES + 12'(q), {5'h0, 11'd4, 9'h0, 7'd2});
        rest -= 7 * 2 + 4;
      end
      reg_write(ADDR_RES + 12'(qnum(port, 0, 2)), {5'h0, 11'(rest - 7 * 2), 9'h0, 7'd2});

      arbiter_default();
      profile_default();
      prof_single = 1;
      prof_max_dc = 0;
      gen_depth = 4;
      gen_all(0);
      for (int q = 0; q < num_queues; q++) gen_queue[q] = queue_port(q) != port;
      ingress_idle_pct = 0;
      gen_budget = 1000000;
      gen_on = 1;
      wait_cycles(300);
      idle_before = ingress_idle_cycles;
      wait_cycles(100);
      if (ingress_idle_cycles != idle_before)
        fail($sformatf("%s: bench error, the other ports left %0d cycles without a cell", where, ingress_idle_cycles - idle_before));

      // an 8-cell posted write stops after three cells
      t = build_tlp(port, pick_tc(port, 0), KIND_MWR, urange(110, 120), 0, 0, 0, 0, 0, 16'h0100, 6'd20);
      if (t.cells != 8) fail("bench error: cut TLP size");
      t.pause_after = 3;
      withhold_port[port] = 1;
      send_direct(t);
      start = cycle;
      while (!port_paused[port] && cycle - start < 5000) @(posedge clk_core);
      if (!port_paused[port]) fail($sformatf("%s: %s was not sent", where, describe(t)));

      // disabled, and enabled again while the cut waits
      cut_request_limit = CUT_LIMIT + 6 + 12 * num_vc - 1;
      slot_request_limit = 1 + 2 + 6 + 12 * num_vc - 1;
      cut_bound_on = 1;
      freeze_arm = 1;
      disable_open_port(port);
      set_port_enable(4'hF);
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, {28'h0, others_on}, {where, ", PORT_STATUS while the cut waits"});
      if (!freeze_watch) fail($sformatf("%s: bench error, a cycle let the cut be made before the enable was written again", where));
      $display("INFO %s: enable written again and PORT_STATUS read while the cut waited, %0d cycles after reg_ack of the disable",
               where, cycle - cut_ack);

      if (own_cell) begin
        // the port's next cell ends the cut TLP, and the ones after it are stray
        ingress_first = port;
        send_direct(drop_run(port, 5, 0));
        wait_until_requested(t, 200, where);
        ingress_first = -1;
        gen_on = 0;
        for (int q = 0; q < num_queues; q++) pend[q].delete();
      end else begin
        // the first gap in the stream lets the cut be made
        gen_on = 0;
        for (int q = 0; q < num_queues; q++) pend[q].delete();
        wait_until_requested(t, 200, where);
        send_direct(drop_run(port, 5, 0));
      end

      // cells that come before the enable takes effect are dropped
      send_direct(drop_run(port, 2, 1));
      send_direct(make_stray(port));
      wait_port_sent(port, where);
      wait_cycles(100);
      for (int q = 0; q < num_queues; q++)
        if (queue_port(q) == port && fc_seen[q]) fail($sformatf("%s: queue %0d sent UpdateFC while the cut TLP was stored", where, q));
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, {28'h0, others_on}, {where, ", PORT_STATUS while the cut TLP waits for its grant"});
      expect_reg(ADDR_PORT_ENABLE, 32'hF, 32'hF, {where, ", PORT_ENABLE while the enable waits"});

      // drained, loaded and enabled once the cut TLP has left
      withhold_port[port] = 0;
      wait_ports_ready(4'b0001 << port, {where, ", enable"});
      cut_end = (t.out_cycle == 0) ? cycle : t.out_cycle + t.out_cells - 1;
      for (int q = 0; q < num_queues; q++)
        if (queue_port(q) == port && first_update_cycle[q] <= cut_end)
          fail($sformatf("%s: the first UpdateFC of queue %0d came in cycle %0d, before the cut %s had left",
                         where, q, first_update_cycle[q], describe(t)));
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0000F, {where, ", PORT_STATUS after the enable"});

      // the partner spends exactly the new reservation
      withhold_port[port] = 1;
      for (int q = 0; q < num_queues; q++) begin
        if (queue_port(q) != port) continue;
        kind = (q % 3 == 0) ? KIND_MWR : (q % 3 == 1) ? KIND_DMWR : KIND_CPLD;
        for (int i = 0; i < res_hdr[q]; i++)
          send_direct(build_tlp(port, pick_tc(port, queue_vc(q)), kind, 4 * (res_data[q] / res_hdr[q]), 0, 0, 0, 0, 0, 16'h0100, 6'd21));
      end
      start = cycle;
      while (direct[port].size() > 0 && cycle - start < 1000) @(posedge clk_core);
      if (direct[port].size() > 0)
        fail($sformatf("%s: the partner could not send %0d TLPs within the reservation of the enable", where, direct[port].size()));
      wait_cycles(100);
      expect_reg(ADDR_COUNTERS + CNT_FC_ERROR, 32'hFFFFFFFF, 32'h0, {where, ", flow-control errors after the enable"});
      withhold_port[port] = 0;
      drain(where);
      clear_cut();
      check_counters(where);
    endtask

    // A TLP that the port drops when its link goes down is dropped no further
    // once the port's enable takes effect: the first TLP after the enable is
    // stored. The TLP is dropped for its five prefixes before the disable, or
    // as a TLP of the disabled port.
    task automatic reenable_dropping(input int port, input bit while_disabled);
      int hdr[64];
      int data[64];
      logic [3:0] others_on = 4'hF & ~(4'b0001 << port);
      string where;
      Tlp t;
      longint start;

      if (while_disabled) where = $sformatf("reenable_cut, disabled port's TLP on port %0d", port);
      else where = $sformatf("reenable_cut, dropped TLP on port %0d", port);
      for (int q = 0; q < 64; q++) begin
        hdr[q] = DEFAULT_RES_HDR;
        data[q] = DEFAULT_RES_DATA;
      end
      reconfigure(hdr, data, 64, 512);
      arbiter_default();
      profile_default();
      prof_max_dc = 32;
      gen_all(0);
      for (int q = 0; q < num_queues; q++) gen_queue[q] = queue_port(q) != port;
      ingress_idle_pct = 30;
      gen_budget = 1000000;
      gen_on = 1;

      if (while_disabled) begin
        // the port is disabled and idle, and its partner starts a three-cell
        // posted write; the link goes down after two cells
        set_port_enable(others_on);
        wait_cycles(50);
        t = class_tlp(port, 0, 0, 3, 6'd26);
      end else begin
        // two stored TLPs wait for their grants, so the port is not idle
        withhold_port[port] = 1;
        send_direct(class_tlp(port, 0, 0, 1, 6'd24));
        send_direct(class_tlp(port, 0, 2, 2, 6'd25));
        // five prefixes, and the link goes down after two of the four cells
        t = build_tlp(port, 0, KIND_MWR, 50, 0, 0, 5, 0, 0, 16'h0100, 6'd26);
        if (t.cells != 4) fail("bench error: dropped TLP size");
      end
      t.check_credits = 0;
      t.fate = FATE_DROP;
      t.pause_after = 2;
      send_direct(t);
      start = cycle;
      while (!port_paused[port] && cycle - start < 5000) @(posedge clk_core);
      if (!port_paused[port]) fail($sformatf("%s: %s was not sent", where, describe(t)));
      cur[port] = null;
      port_paused[port] = 0;
      exp_count[CNT_DROP]++;

      if (!while_disabled) begin
        set_port_enable(others_on);
        wait_cycles(50);
      end
      set_port_enable(4'hF);
      if (!while_disabled)
        expect_reg(ADDR_PORT_STATUS, 32'h10F0F, {28'h0, others_on}, {where, ", PORT_STATUS while its TLPs wait for their grants"});
      withhold_port[port] = 0;
      wait_ports_ready(4'b0001 << port, {where, ", enable"});
      expect_reg(ADDR_PORT_STATUS, 32'h10F0F, 32'h0000F, {where, ", PORT_STATUS after the enable"});

      // the first TLP after the enable, a two-cell posted write, and the next are stored
      send_direct(class_tlp(port, 0, 0, 2, 6'd27));
      send_direct(class_tlp(port, 0, 1, 1, 6'd28));
      wait_port_sent(port, where);
      gen_on = 0;
      drain(where);
      check_counters(where);
    endtask

    task automatic test_reenable_cut();
      set_tc_maps_spread();
      reenable_round(1, 0);
      reenable_round(2, 1);
      reenable_round(0, 1);
      reenable_round(3, 0);
      reenable_dropping(2, 0);
      reenable_dropping(0, 0);
      reenable_dropping(1, 1);
    endtask

    // The write that disables a port takes effect at a clk_core edge four to
    // two clk_reg periods before reg_ack rises. The open TLP keeps the cells
    // sampled before that window and loses those after it, and inside it
    // either is legal.
    task automatic test_disable_window();
      int gaps[10] = '{2, 3, 5, 7, 1, 2, 3, 4, 2, 3};
      // Where the in_eop should fall, in clk_reg periods before reg_ack. A
      // round without one ends its TLP by a link down 40 cycles after reg_ack.
      real eop_at[10] = '{-1.0, -1.0, -1.0, -1.0, 3.0, 2.3, 3.7, 3.0, 4.6, 1.4};
      int hdr[64];
      int data[64];
      int port;
      int sent_before;
      int sent;
      int early;
      int late;
      real duration;
      real reg_ack_at;
      real eop_sample;
      real eop_ahead;
      string where;
      Tlp t;
      longint start;
      int window_cells = 0;
      int window_kept = 0;
      int eop_window = 0;

      for (int q = 0; q < 64; q++) begin
        hdr[q] = 2;
        data[q] = 8;
      end
      for (int p = 0; p < 4; p++) begin
        hdr[qnum(p, 0, 0)] = 4;
        data[qnum(p, 0, 0)] = 300;
      end
      set_tc_maps_spread();
      reconfigure(hdr, data, 64, 512);
      arbiter_default();
      profile_default();
      prof_max_dc = 8;

      foreach (gaps[round]) begin
        port = round % 4;
        where = $sformatf("disable_window, round %0d", round);
        gen_all(0);
        for (int q = 0; q < num_queues; q++) gen_queue[q] = queue_port(q) != port;
        ingress_idle_pct = 20;
        gen_budget = 1000000;
        gen_on = 1;

        // a write to an unlisted address gives the time from reg_req to reg_ack
        reg_write(12'h007, rand32());
        duration = ack_rise_ns - req_rise_ns;

        // a 65-cell posted write, paced after its first two cells
        t = build_tlp(port, pick_tc(port, 0), KIND_MWR, 1024, 0, 0, 0, 0, 0, 16'h0100, 6'(40 + round));
        if (t.cells != 65) fail("bench error: paced TLP size");
        t.pause_after = 2;
        send_direct(t);
        start = cycle;
        while (!port_paused[port] && cycle - start < 5000) @(posedge clk_core);
        if (!port_paused[port]) fail($sformatf("%s: %s was not sent", where, describe(t)));
        cell_gap[port] = gaps[round];
        ingress_first = port;
        port_paused[port] = 0;

        // reg_req rises just after the next clk_reg edge, and the edge that
        // brings reg_ack nearest to the aim is taken
        if (eop_at[round] < 0.0) begin
          wait_cycles(4 * gaps[round]);
        end else begin
          forever begin
            @(posedge clk_core);
            reg_ack_at = reg_edge_ns + reg_period_ns + SKEW_NS + duration;
            eop_sample = t.sample_ns[t.sample_ns.size() - 1] + real'((t.send_cells - t.sample_ns.size()) * gaps[round]) * period_ns;
            if (reg_ack_at - eop_sample >= (eop_at[round] - 0.5) * reg_period_ns) break;
          end
        end

        // the port is disabled while its cells go on
        sent_before = t.sample_ns.size();
        if (cur[port] == t) begin
          t.flex_cut = 1;
          set_out_cells(t, sent_before);
          finalize(t, cycle);
          cut_tlp = t;
          cut_ack = -1;
          fc_frozen = 1;
        end
        set_port_enable(4'hF & ~(4'b0001 << port));

        // the link goes down 40 cycles after reg_ack, and in odd rounds a new TLP follows
        while (cycle < ack_rise_cycle + 40 && cur[port] != null) @(posedge clk_core);
        cur[port] = null;
        cell_gap[port] = 0;
        ingress_first = -1;
        if (round % 2 == 1) send_direct(drop_run(port, 2, 1));
        wait_port_sent(port, where);
        wait_until_requested(t, 3000, where);

        // cells by their sample time against the rise of reg_ack
        sent = t.sample_ns.size();
        early = 0;
        while (early < sent && ack_rise_ns - t.sample_ns[early] > 4.0 * reg_period_ns) early++;
        late = early;
        while (late < sent && ack_rise_ns - t.sample_ns[late] >= 2.0 * reg_period_ns) late++;
        if (t.out_cells < early || t.out_cells > late)
          fail($sformatf("%s: %s kept %0d of the %0d cells sent; the first %0d were sampled more than four clk_reg periods before reg_ack rose, and from cell %0d on less than two",
                         where, describe(t), t.out_cells, sent, early, late + 1));
        eop_ahead = (ack_rise_ns - t.sample_ns[sent - 1]) / reg_period_ns;
        $display("INFO %s: write of %0.1f ns from reg_req to reg_ack", where, duration);
        $display("INFO %s: port %0d, a cell every %0d cycles, %0d cells before the write, %0d early, %0d in the window, %0d late, %0d kept%s",
                 where, port, gaps[round], sent_before, early, late - early, sent - late, t.out_cells,
                 (sent == t.send_cells) ? $sformatf(", in_eop %0.2f clk_reg periods before reg_ack", eop_ahead) : ", no in_eop");
        if (eop_at[round] < 0.0 && late == sent)
          fail($sformatf("%s: bench error, no cell came later than two clk_reg periods before reg_ack", where));
        if (eop_at[round] >= 0.0 && sent != t.send_cells)
          fail($sformatf("%s: bench error, the in_eop was not sent", where));
        window_cells += late - early;
        if (t.out_cells > early) window_kept += t.out_cells - early;
        if (sent == t.send_cells && late == sent && early < sent) eop_window++;
        exp_count[CNT_DROP] += sent - t.out_cells;
        if (t.nullify) exp_count[CNT_MALFORMED]++;

        gen_on = 0;
        for (int q = 0; q < num_queues; q++) pend[q].delete();
        drain(where);
        clear_cut();
        wait_idle_status(4'b0001 << port, where);
        set_port_enable(4'hF);
        wait_ports_ready(4'b0001 << port, {where, ", enable"});
        check_counters(where);
      end
      $display("INFO disable_window: %0d cells in the window, %0d of them kept, %0d rounds with the in_eop in the window",
               window_cells, window_kept, eop_window);
      if (window_cells == 0 || eop_window == 0)
        fail("disable_window: bench error, no cell or no in_eop was sampled inside the window");
    endtask

    // TLPs A, B and C end on a posted queue that alone holds TLPs, with their
    // in_eop in cycles 0, 1 and 1 + k, B and C of one cell. B waits for the
    // entry that links C, and the specification gives each request cycle.
    task automatic test_request_timing();
      Tlp tlps[3];
      longint expected[3];
      longint start;
      set_tc_maps_spread();
      arbiter_default();
      for (int k = 1; k <= 4; k++) begin
        for (int port = 0; port < 4; port++) begin
          for (int cells = 1; cells <= 3; cells++) begin
            wait_cycles(urange(20, 40));
            start = cycle + 4;
            tlps[0] = class_tlp(port, 0, 0, cells, 6'(rand32()));
            tlps[1] = class_tlp(port, 0, 0, 1, 6'(rand32()));
            tlps[2] = class_tlp(port, 0, 0, 1, 6'(rand32()));
            tlps[0].not_before = start;
            tlps[1].not_before = start + cells;
            tlps[2].not_before = start + cells + k;
            foreach (tlps[i]) send_direct(tlps[i]);
            wait_quiet("request_timing", 2000);
            if (tlps[1].eop_cycle != tlps[0].eop_cycle + 1 || tlps[2].eop_cycle != tlps[1].eop_cycle + k)
              fail("bench error: request_timing TLPs not sent in their cycles");
            expected[0] = tlps[0].eop_cycle + 8;
            expected[1] = tlps[0].eop_cycle + 8 + k;
            expected[2] = tlps[0].eop_cycle + 9 + k;
            foreach (tlps[i])
              if (tlps[i].req_cycle != expected[i])
                fail($sformatf("request_timing: with in_eop in cycles 0, 1 and %0d, %s was requested in cycle %0d, expected %0d",
                               1 + k, describe(tlps[i]), tlps[i].req_cycle - tlps[0].eop_cycle, expected[i] - tlps[0].eop_cycle));
          end
        end
      end
      drain("request_timing");
      check_counters("request_timing");
    endtask

    // A TLP of the given class and size for stale_edge. A one-cell
    // non-posted TLP is a memory read.
    function automatic Tlp edge_tlp(int port, int vc, int cls, int cells);
      if (cls == 1 && cells == 1)
        return build_tlp(port, pick_tc(port, vc), KIND_MRD, urange(1, 1024), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
      return class_tlp(port, vc, cls, cells, 6'(rand32()));
    endfunction

    function automatic string edge_name(int offset);
      if (offset == 0) return "in the cycle of its request";
      if (offset == -1) return "one cycle before its request";
      return $sformatf("%0d cycles before its request", -offset);
    endfunction

    // One TLP on an idle block, with a stale grant of its queue placed offset
    // cycles from its request, which comes latency cycles after its in_eop.
    // With hold set the proper grant waits until STALE_GRANT_COUNT has been
    // read, otherwise it comes in the cycle after the request.
    task automatic stale_edge_case(input Tlp t, input int latency, input int offset, input bit hold);
      int q = t.queue;
      longint grant_cycle;
      longint cells_before = cells_out;
      longint start = cycle;
      string where = $sformatf("stale_edge, %s, stale grant %s", describe(t), edge_name(offset));

      withhold_queue[q] = hold;
      send_direct(t);
      while (t.eop_cycle == 0) begin
        @(posedge clk_core);
        #(SKEW_NS);
        if (cycle - start > 1000) begin
          fail($sformatf("%s: the TLP was not sent:%s", where, state_summary()));
          return;
        end
      end

      // The model drives a grant queued while cycle reads c in cycle c + 1.
      // Queuing it after SKEW_NS keeps clear of the arbiter model at the edge.
      grant_cycle = t.eop_cycle + latency + offset;
      while (cycle < grant_cycle - 1) begin
        @(posedge clk_core);
        #(SKEW_NS);
      end
      if (cycle != grant_cycle - 1 || t.req_cycle != 0)
        fail($sformatf("bench error: %s, the stale grant for cycle %0d could not be placed in cycle %0d", where, grant_cycle, cycle));
      stale_grants.push_back(q);

      // After SKEW_NS the outputs hold what the monitors sample at the next
      // edge, so a cell sent on the stale grant is seen here first.
      while (cycle < t.eop_cycle + latency + 12) begin
        @(posedge clk_core);
        #(SKEW_NS);
        if (stale_grants.size() != 0) fail($sformatf("bench error: %s, the stale grant was not driven", where));
        if (hold && xb_valid === 1'b1) begin
          fail($sformatf("%s: a cell went on the crossbar in cycle %0d with no grant, after the stale grant in cycle %0d and the request in cycle %0d",
                         where, cycle, grant_cycle, t.req_cycle));
          return;
        end
      end
      if (t.req_cycle != t.eop_cycle + latency)
        fail($sformatf("bench error: %s, requested %0d cycles after its in_eop, %0d when measured", where, t.req_cycle - t.eop_cycle, latency));

      // counted while the TLP still waits for its grant
      if (hold) begin
        expect_reg(ADDR_COUNTERS + CNT_STALE, 32'hFFFFFFFF, 32'(exp_count[CNT_STALE]), where);
        withhold_queue[q] = 0;
      end

      // sent once, on the proper grant
      wait_quiet(where, 1000);
      wait_cycles(fc_delay_limit);
      if (cells_out - cells_before != t.out_cells)
        fail($sformatf("%s: %0d cells went on the crossbar, expected %0d", where, cells_out - cells_before, t.out_cells));
      if (!hold) begin
        if (t.gnt_cycle != t.req_cycle + 1) fail($sformatf("bench error: %s, granted %0d cycles after its request", where, t.gnt_cycle - t.req_cycle));
        if (t.out_cycle != t.gnt_cycle + 5)
          fail($sformatf("%s: the TLP left %0d cycles after its grant in cycle %0d, expected 5", where, t.out_cycle - t.gnt_cycle, t.gnt_cycle));
        expect_reg(ADDR_COUNTERS + CNT_STALE, 32'hFFFFFFFF, 32'(exp_count[CNT_STALE]), where);
      end
    endtask

    // On an idle block a grant for a queue is placed two cycles before, one
    // cycle before and in the cycle of that queue's request, which the bench
    // measures first on an identical TLP. Every such grant is stale, and the
    // TLP must wait for a proper grant, in the cycle after its request or
    // later. Every queue, with TLPs of 2, 5, 8 and 1 cells in turn.
    task automatic test_stale_edge();
      int sizes[4] = '{2, 5, 8, 1};
      int offsets[4] = '{-2, -1, 0, 0};
      int port;
      int vc;
      int cls;
      int cells;
      int latency;
      int low = 1000;
      int high = -1;
      Tlp t;
      set_tc_maps_spread();
      arbiter_default();
      for (int q = 0; q < num_queues; q++) begin
        port = queue_port(q);
        vc = queue_vc(q);
        cls = q % 3;
        cells = sizes[q % 4];

        // request latency of the same TLP, granted at once
        t = edge_tlp(port, vc, cls, cells);
        send_direct(t);
        wait_until_requested(t, 1000, "stale_edge, measure");
        latency = int'(t.req_cycle - t.eop_cycle);
        if (latency < low) low = latency;
        if (latency > high) high = latency;
        wait_quiet("stale_edge, measure", 1000);
        wait_cycles(fc_delay_limit);

        // stale grants around the request, the last one followed at once by the proper grant
        foreach (offsets[k]) stale_edge_case(edge_tlp(port, vc, cls, cells), latency, offsets[k], k < 3);

        // one request in the own slot and two on shared credits, each granted once
        withhold_queue[q] = 1;
        for (int k = 0; k < 3; k++) send_direct(edge_tlp(port, vc, cls, 1));
        wait_requests(q, 3, "stale_edge");
        withhold_queue[q] = 0;
        wait_quiet("stale_edge", 1000);
        check_counters($sformatf("stale_edge, queue %0d", q));
      end

      // random traffic on every queue afterwards
      profile_default();
      prof_max_dc = 32;
      gen_all(1);
      run_traffic(400, "stale_edge, traffic");
      drain("stale_edge, traffic");
      check_counters("stale_edge, traffic");
      $display("INFO stale_edge: %0d queues, requests %0d to %0d cycles after in_eop, %0d stale grants at or before the request",
               num_queues, low, high, 4 * num_queues);
    endtask

    // Ports end TLPs of four to eight cells in four consecutive cycles, each
    // behind an unrequested TLP of its queue, and a one-cell TLP ends on the
    // last of these ports in the next cycle. The link write queue then holds
    // 9 entries, and each TLP must wait for its own entries to be written.
    task automatic test_link_queue();
      int hdr[64];
      int data[64];
      int order[4];
      int cells[4];
      int left[4];
      int slots[$];
      int cls;
      int filler;
      int swap;
      int index;
      int total;
      int slack_ahead = 1000;
      int slack_own = 1000;
      Tlp unrequested[4];
      Tlp ends[5];
      Tlp ahead[5];
      longint eligible[5];
      longint bound;
      longint first_end;
      set_tc_maps_spread();
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 8;
        data[q] = 40;
      end
      reconfigure(hdr, data, 1023, 4095);
      arbiter_default();
      gen_all(0);
      for (int round = 0; round < 12; round++) begin
        cls = round % 3;
        for (int i = 0; i < 4; i++) order[i] = i;
        for (int i = 3; i > 0; i--) begin
          index = urange(0, i);
          swap = order[i];
          order[i] = order[index];
          order[index] = swap;
        end

        // own slots of the four queues and the 8 shared slots of the class in use
        withhold[cls] = 1;
        filler = urange(0, 3);
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < ((p == filler) ? 9 : 1); i++) send_direct(class_tlp(p, 0, cls, 1, 6'(rand32())));
        for (int p = 0; p < 4; p++) wait_requests(qnum(p, 0, cls), (p == filler) ? 9 : 1, "link_queue");

        // one unrequested TLP in every queue
        for (int p = 0; p < 4; p++) begin
          unrequested[p] = class_tlp(p, 0, cls, 1, 6'(rand32()));
          send_direct(unrequested[p]);
        end
        for (int p = 0; p < 4; p++) wait_port_sent(p, "link_queue");
        wait_cycles(fc_delay_limit);

        // The last cells go in four consecutive cycles and the one-cell TLP
        // after them. Earlier cells are placed backwards, round robin.
        total = 1;
        for (int i = 0; i < 4; i++) begin
          cells[i] = urange(4, 8);
          left[i] = cells[i] - 1;
          total += cells[i];
          ends[i] = class_tlp(order[i], 0, cls, cells[i], 6'(rand32()));
          ahead[i] = unrequested[order[i]];
        end
        ends[4] = class_tlp(order[3], 0, cls, 1, 6'(rand32()));
        ahead[4] = ends[3];
        slots.delete();
        for (int i = 4; i >= 0; i--) slots.push_front((i == 4) ? order[3] : order[i]);
        index = 3;
        while (slots.size() < total) begin
          while (left[index] == 0) index = (index + 3) % 4;
          slots.push_front(order[index]);
          left[index]--;
          index = (index + 3) % 4;
        end
        for (int i = 0; i < 5; i++) begin
          if (!credit_ok(ends[i])) fail("bench error: link_queue TLP without credits");
          send_direct(ends[i]);
        end
        cell_plan = slots;
        for (int p = 0; p < 4; p++) wait_port_sent(p, "link_queue");
        first_end = ends[0].eop_cycle;
        for (int i = 0; i < 5; i++)
          if (ends[i].eop_cycle != first_end + i) fail("bench error: link_queue last cells not in consecutive cycles");

        // Each queue still holds its unrequested TLP, so the grants go only
        // once every end has seen it.
        while (cycle < first_end + 5) @(posedge clk_core);
        for (int i = 0; i < 4; i++)
          if (unrequested[i].req_cycle != 0) fail($sformatf("bench error: %s was requested before the ends behind it", describe(unrequested[i])));
        withhold[cls] = 0;
        wait_quiet("link_queue", 5000);

        // The i-th end has k = 2 + 2i entries ahead of its linking entry, and
        // the one-cell TLP k = 8, so each is eligible from e + 5 + k. The TLP
        // ahead of it is requested from its last-cell entry, read no earlier
        // than that cycle.
        for (int i = 0; i < 5; i++) begin
          eligible[i] = ends[i].eop_cycle + 5 + ((i < 4) ? 2 + 2 * i : 8);
          bound = eligible[i] + 1;
          if (ends[i].req_cycle < bound)
            fail($sformatf("link_queue: %s was requested in cycle e + %0d after its in_eop in cycle e, before its eligibility in cycle e + %0d",
                           describe(ends[i]), ends[i].req_cycle - ends[i].eop_cycle, eligible[i] - ends[i].eop_cycle));
          if (ends[i].req_cycle - bound < slack_own) slack_own = int'(ends[i].req_cycle - bound);
          bound = eligible[i] + 2;
          if (ahead[i].req_cycle < bound)
            fail($sformatf("link_queue: %s was requested in cycle e + %0d, before the TLP behind it, with in_eop in cycle e, was eligible in cycle e + %0d",
                           describe(ahead[i]), ahead[i].req_cycle - ends[i].eop_cycle, eligible[i] - ends[i].eop_cycle));
          if (ahead[i].req_cycle - bound < slack_ahead) slack_ahead = int'(ahead[i].req_cycle - bound);
        end
        if (verbose)
          $display("TRACE %0d link_queue round %0d class %0d: ports %0d %0d %0d %0d, cells %0d %0d %0d %0d", cycle, round, cls,
                   order[0], order[1], order[2], order[3], cells[0], cells[1], cells[2], cells[3]);
        drain("link_queue");
      end
      check_counters("link_queue");
      $display("INFO link_queue: 12 rounds, requests from %0d cycles after the earliest cycle for the TLPs themselves and %0d for the TLPs ahead of them",
               slack_own, slack_ahead);
    endtask

    // A TLP waits behind its own queue while the posted counts of its port
    // and VC move on by more than 200, then is let go with younger posted
    // TLPs waiting, and a TLP that may not pass waits behind it. A round
    // takes one port, with a read held at its arrival in the non-posted queue
    // and a completion with RO in the completion queue, at the cursor or
    // behind it, and every port has two rounds.
    task automatic test_stamp_wrap();
      int qp;
      int qw[4];
      int pv;
      int port;
      int tc;
      int ahead_read[8] = '{10, 11, 9, 10, 9, 10, 11, 10};
      int ahead_completion[8] = '{9, 10, 11, 10, 10, 9, 10, 11};
      Tlp held[4];
      Tlp later[4];
      Tlp ahead[4][$];
      Tlp t;
      longint start;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      profile_default();
      prof_max_dc = 1;
      arbiter_default();
      gen_all(0);
      foreach (ahead_read[r]) begin
        port = r % 4;
        tc = pick_tc(port, 0);
        qp = qnum(port, 0, 0);
        pv = port * num_vc;

        // TLPs ahead fill each queue's own slot and every shared credit of
        // its class. With 9 ahead the held TLP is the cursor.
        for (int c = 1; c < 3; c++) begin
          qw[c] = qnum(port, 0, c);
          withhold_queue[qw[c]] = 1;
          ahead[c].delete();
          for (int i = 0; i < ((c == 1) ? ahead_read[r] : ahead_completion[r]); i++) begin
            t = class_tlp(port, 0, c, 1, 6'd30);
            ahead[c].push_back(t);
            send_direct(t);
          end
        end
        for (int c = 1; c < 3; c++) wait_requests(qw[c], 9, "stamp_wrap");

        // the held TLPs arrive behind ten waiting posted TLPs
        withhold_queue[qp] = 1;
        for (int i = 0; i < 10; i++) send_direct(class_tlp(port, 0, 0, 1, 6'd31));
        held[1] = build_tlp(port, tc, KIND_MRD, urange(1, 64), 0, 0, 0, 0, 0, 16'h0100, 6'd32);
        held[2] = build_tlp(port, tc, KIND_CPL, urange(1, 64), 0, 0, 0, 1, 0, 16'h0100, 6'd32);
        send_direct(held[1]);
        send_direct(held[2]);
        wait_port_sent(port, "stamp_wrap");

        // more than 200 posted grants pass them
        withhold_queue[qp] = 0;
        gen_queue[qp] = 1;
        gen_budget = 1000000;
        gen_on = 1;
        start = cycle;
        while (posted_grants[pv] - held[1].arrival_grants < 210 && cycle - start < 20000) @(posedge clk_core);
        gen_on = 0;
        gen_queue[qp] = 0;
        pend[qp].delete();
        wait_port_sent(port, "stamp_wrap");
        if (posted_grants[pv] - held[1].arrival_grants < 210) fail("stamp_wrap: the posted TLPs were not granted");
        for (int c = 1; c < 3; c++)
          if (held[c].req_cycle != 0) fail($sformatf("stamp_wrap: %s was requested while its queue held every request slot", describe(held[c])));

        // Sixty younger posted TLPs wait, and a read and a completion that
        // may not pass join the queues behind the held TLPs.
        withhold_queue[qp] = 1;
        for (int i = 0; i < 60; i++) send_direct(class_tlp(port, 0, 0, 1, 6'd33));
        later[1] = build_tlp(port, tc, KIND_MRD, urange(1, 64), 0, 0, 0, 0, 0, 16'h0100, 6'd34);
        later[2] = build_tlp(port, tc, KIND_CPL, urange(1, 64), 0, 0, 0, 0, 0, 16'h0100, 6'd34);
        send_direct(later[1]);
        send_direct(later[2]);
        wait_port_sent(port, "stamp_wrap");
        wait_cycles(30);

        // the queues go, and each held TLP is requested soon after the grant ahead of it
        for (int c = 1; c < 3; c++) withhold_queue[qw[c]] = 0;
        for (int c = 1; c < 3; c++) begin
          t = ahead[c][ahead[c].size() - 1];
          start = cycle;
          while (t.gnt_cycle == 0 && cycle - start < 1000) @(posedge clk_core);
          while (held[c].req_cycle == 0 && cycle < t.gnt_cycle + 24) @(posedge clk_core);
          if (held[c].req_cycle == 0 || held[c].req_cycle > t.gnt_cycle + 24)
            fail($sformatf("stamp_wrap: %s is held %0d posted grants after its arrival with 60 younger posted TLPs waiting",
                           describe(held[c]), posted_grants[pv] - held[c].arrival_grants));
          else
            $display("INFO stamp_wrap: %s requested %0d cycles after the grant ahead of it, %0d posted grants after its arrival",
                     describe(held[c]), held[c].req_cycle - t.gnt_cycle, posted_grants[pv] - held[c].arrival_grants);
        end

        // the TLPs behind must wait for the sixty
        wait_cycles(100);
        for (int c = 1; c < 3; c++)
          if (later[c].req_cycle != 0) fail($sformatf("stamp_wrap: %s was requested while older posted TLPs waited", describe(later[c])));
        withhold_queue[qp] = 0;
        drain("stamp_wrap");
      end

      // the posted queue of port 0 fills to its limit with its grants held
      qp = qnum(0, 0, 0);
      withhold_queue[qp] = 1;
      gen_queue[qp] = 1;
      gen_budget = 1000000;
      gen_on = 1;
      wait_cycles(1500);
      gen_on = 0;
      gen_queue[qp] = 0;
      pend[qp].delete();
      wait_port_sent(0, "stamp_wrap, posted limit");
      $display("INFO stamp_wrap: %0d/%0d/%0d/%0d posted grants on VC 0 of ports 0 to 3, posted header credits held and advertised at most %0d",
               posted_grants[0], posted_grants[num_vc], posted_grants[2 * num_vc], posted_grants[3 * num_vc], max_posted_credits);
      if (max_posted_credits < 96) fail($sformatf("stamp_wrap: the posted queue reached only %0d of its 96 header credits", max_posted_credits));
      withhold_queue[qp] = 0;
      drain("stamp_wrap, posted limit");
      for (int p = 0; p < 4; p++)
        if (posted_grants[p * num_vc] < 420) fail($sformatf("stamp_wrap: only %0d posted grants on port %0d VC 0", posted_grants[p * num_vc], p));
      check_counters("stamp_wrap");
    endtask

    // Reads and completions that may not pass arrive behind 96 waiting posted
    // TLPs of their port and VC, one posted grant before a multiple of 32, and
    // the posted TLPs are then granted one at a time. The stamp test must hold
    // them until the 96th grant. The first 32-grant mark after their arrival
    // comes with the next grant, so a skip that came one boundary early would
    // let them go while 31 older posted TLPs wait.
    task automatic test_stamp_mark();
      int qp;
      int pv;
      int tc;
      int count;
      Tlp held[4];
      Tlp last;
      longint start;
      set_tc_maps_spread();
      reg_write(ADDR_POOL_HDR, 1023);
      reg_write(ADDR_POOL_DATA, 4095);
      profile_default();
      arbiter_default();
      gen_all(0);
      for (int port = 0; port < 4; port++) begin
        tc = pick_tc(port, 0);
        qp = qnum(port, 0, 0);
        pv = port * num_vc;

        // posted grants up to one short of a multiple of 32
        count = 31 - posted_grants[pv] % 32;
        for (int i = 0; i < count; i++) send_direct(class_tlp(port, 0, 0, 1, 6'd40));
        start = cycle;
        while (posted_grants[pv] % 32 != 31 && cycle - start < 5000) @(posedge clk_core);

        // 96 posted TLPs wait, the most that a posted queue holds
        withhold_queue[qp] = 1;
        for (int i = 0; i < 96; i++) begin
          last = class_tlp(port, 0, 0, 1, 6'd41);
          send_direct(last);
        end
        held[1] = build_tlp(port, tc, KIND_MRD, urange(1, 1024), chance(50), 0, 0, 0, 0, 16'h0100, 6'd42);
        held[2] = build_tlp(port, tc, KIND_CPL, urange(0, 1023), 0, 0, 0, 0, 0, 16'h0100, 6'd42);
        send_direct(held[1]);
        send_direct(held[2]);
        wait_port_sent(port, "stamp_mark");
        wait_cycles(50);
        if (posted_grants[pv] % 32 != 31) fail($sformatf("stamp_mark: %0d posted grants on port %0d at the arrival, planned 31 modulo 32", posted_grants[pv], port));

        // one grant every 24 cycles
        grant_quota[qp] = 0;
        withhold_queue[qp] = 0;
        for (int i = 0; i < 96; i++) begin
          grant_quota[qp] = 1;
          start = cycle;
          while (grant_quota[qp] != 0 && cycle - start < 1000) @(posedge clk_core);
          wait_cycles(24);
        end
        if (last.gnt_cycle == 0) fail($sformatf("stamp_mark: the 96 posted TLPs of port %0d were not granted", port));
        grant_quota[qp] = -1;

        // released by the last grant, allowing 64 cycles as for the hold bound
        start = cycle;
        while ((held[1].req_cycle == 0 || held[2].req_cycle == 0) && cycle - start < 64) @(posedge clk_core);
        for (int c = 1; c < 3; c++) begin
          if (held[c].req_cycle == 0 || held[c].req_cycle > last.gnt_cycle + 64)
            fail($sformatf("stamp_mark: %s was not requested within 64 cycles of the grant of the last older posted TLP", describe(held[c])));
        end
        drain("stamp_mark");
      end
      check_counters("stamp_mark");
    endtask

    // A malformed one-cell completion X of 16 to 256 data credits ends behind
    // an unrequested completion W of its queue, and posted TLPs of its port and
    // VC end after it while the arbiter holds them. X takes its stamp when W is
    // requested, so it waits for exactly the posted TLPs whose in_eop came 5 or
    // more cycles before that request. With no older posted TLP, W is not held
    // and X ends one cycle after it, as in the specification's worked case.
    task automatic test_late_stamp();
      int hdr[64];
      int data[64];
      int older_counts[8] = '{0, 1, 0, 2, 0, 3, 1, 2};
      int credit_plan[8] = '{64, 16, 256, -1, -1, -1, 256, -1};
      int port;
      int tc;
      int qp;
      int qc;
      int credits;
      int covered;
      int covered_rounds = 0;
      int uncovered_rounds = 0;
      longint start;
      longint release_from;
      longint before_h;
      longint before_d;
      Tlp older[$];
      Tlp after[$];
      Tlp ahead;
      Tlp late;
      Tlp t;
      set_tc_maps_spread();
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 2;
        data[q] = 8;
      end
      for (int p = 0; p < 4; p++) begin
        hdr[qnum(p, 0, 0)] = 16;
        data[qnum(p, 0, 0)] = 64;
        hdr[qnum(p, 0, 2)] = 4;
        data[qnum(p, 0, 2)] = 264;
      end
      // no pool, so the release of a TLP is the only change to its queue's counters
      reconfigure(hdr, data, 0, 0);
      arbiter_default();
      gen_all(0);
      foreach (older_counts[r]) begin
        port = r % 4;
        tc = pick_tc(port, 0);
        qp = qnum(port, 0, 0);
        qc = qnum(port, 0, 2);
        before_h = fc_limit_h[qc];
        before_d = fc_limit_d[qc];
        credits = (credit_plan[r] > 0) ? credit_plan[r] : urange(17, 255);

        // older posted TLPs, W, X and the posted TLPs after X, with the posted grants held
        grant_quota[qp] = 0;
        start = cycle + 4;
        older.delete();
        after.delete();
        for (int i = 0; i < older_counts[r]; i++) begin
          t = class_tlp(port, 0, 0, 1, 6'(rand32()));
          t.not_before = start + i;
          older.push_back(t);
          send_direct(t);
        end
        ahead = class_tlp(port, 0, 2, 1, 6'(rand32()));
        ahead.not_before = start + older_counts[r];
        send_direct(ahead);
        late = build_tlp(port, tc, KIND_CPLD, urange(4 * credits - 3, 4 * credits), 0, 0, 0, chance(50), chance(50), 16'h0200, 6'(rand32()));
        if (late.data_credits != credits || late.cells < 2 || late.queue != qc) fail("bench error: late_stamp TLP");
        make_short(late, 1);
        late.stamp_from = ahead;
        late.not_before = ahead.not_before + ((older_counts[r] == 0) ? 1 : urange(1, 8));
        send_direct(late);
        for (int i = 0; i < 6; i++) begin
          t = class_tlp(port, 0, 0, 1, 6'(rand32()));
          t.not_before = (i == 0) ? late.not_before + 1 : after[i - 1].not_before + ((i == 1) ? 1 : urange(1, 4));
          after.push_back(t);
          send_direct(t);
        end

        // the older posted TLPs are granted while the later ones arrive
        while (late.eop_cycle == 0 && cycle < start + 100) @(posedge clk_core);
        if (older_counts[r] > 0) begin
          wait_cycles(urange(2, 12));
          grant_quota[qp] = older_counts[r];
        end
        wait_port_sent(port, "late_stamp");
        wait_until_requested(ahead, 2000, "late_stamp");
        if (ahead.req_cycle <= late.eop_cycle + 3)
          fail($sformatf("bench error: %s was requested %0d cycles after the in_eop of %s", describe(ahead),
                         ahead.req_cycle - late.eop_cycle, describe(late)));
        wait_cycles(60);

        // The covered posted TLPs are granted, and X must then be requested
        // while the later ones are still held.
        covered = 0;
        foreach (after[i]) if (after[i].eop_cycle + 5 <= ahead.req_cycle) covered++;
        if (covered > 0) covered_rounds++;
        if (covered < after.size()) uncovered_rounds++;
        release_from = ahead.req_cycle;
        if (covered > 0) begin
          if (late.req_cycle != 0) fail("bench error: late_stamp X requested with covered posted TLPs held");
          grant_quota[qp] = covered;
          start = cycle;
          while (after[covered - 1].gnt_cycle == 0 && cycle - start < 1000) @(posedge clk_core);
          release_from = after[covered - 1].gnt_cycle;
        end
        while (late.req_cycle == 0 && cycle < release_from + 24) @(posedge clk_core);
        if (late.req_cycle == 0 || late.req_cycle > release_from + 24)
          fail($sformatf("late_stamp: %s waited more than 24 cycles after %s, with %0d posted TLPs held that ended less than 5 cycles before the request of %s",
                         describe(late), (covered > 0) ? "the grant of the last posted TLP that its stamp covers" : "its stamp was taken",
                         after.size() - covered, describe(ahead)));
        $display("INFO late_stamp: X of %0d data credits ended %0d cycles after W, W requested %0d cycles after X's in_eop, stamp covers %0d of %0d later posted TLPs, X requested %0d cycles after %s",
                 credits, late.eop_cycle - ahead.eop_cycle, ahead.req_cycle - late.eop_cycle, covered, after.size(),
                 late.req_cycle - release_from, (covered > 0) ? "the last covered grant" : "W");

        // X leaves nullified and returns the credits it was charged
        grant_quota[qp] = -1;
        wait_quiet("late_stamp", 5000);
        wait_cycles(fc_delay_limit);
        if (fc_limit_h[qc] - before_h != ahead.hdr_credits + late.hdr_credits ||
            fc_limit_d[qc] - before_d != ahead.data_credits + late.data_credits)
          fail($sformatf("late_stamp: %s and %s returned %0d/%0d credits to queue %0d, charged %0d/%0d",
                         describe(ahead), describe(late), fc_limit_h[qc] - before_h, fc_limit_d[qc] - before_d, qc,
                         ahead.hdr_credits + late.hdr_credits, ahead.data_credits + late.data_credits));
      end
      if (covered_rounds == 0 || uncovered_rounds == 0)
        fail($sformatf("bench error: late_stamp rounds with covered later posted TLPs %0d, with uncovered ones %0d", covered_rounds, uncovered_rounds));
      drain("late_stamp");
      check_counters("late_stamp");
    endtask

    // Cells go to the banks in turn while the egress reads nothing, so one-cell
    // TLPs sent in groups of four from the reset on put every fourth cell in
    // the same bank. The first of each group is a read or completion that the
    // arbiter holds, and the three posted writes behind it leave before the
    // next round, until 240 cells of that bank are in use.
    task automatic test_bank_fill();
      int hdr[64];
      int data[64];
      int qp;
      int kept = 0;
      Tlp t;
      longint start;
      set_tc_maps_spread();
      for (int q = 0; q < 64; q++) begin
        hdr[q] = 2;
        data[q] = 8;
      end
      reconfigure(hdr, data, 1023, 4095);
      arbiter_default();
      gen_all(0);
      qp = qnum(0, 0, 0);
      withhold_queue[qnum(0, 0, 1)] = 1;
      withhold_queue[qnum(0, 0, 2)] = 1;
      for (int round = 0; round < 10; round++) begin
        withhold_queue[qp] = 1;
        for (int i = 0; i < 24; i++) begin
          if (i % 2 == 0) t = build_tlp(0, pick_tc(0, 0), KIND_MRD, urange(1, 1024), chance(50), 0, 0, 0, 0, 16'h0100, 6'(rand32()));
          else t = build_tlp(0, pick_tc(0, 0), KIND_CPL, urange(0, 1023), 0, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
          send_direct(t);
          kept++;
          for (int k = 0; k < 3; k++) send_direct(class_tlp(0, 0, 0, 1, 6'(rand32())));
        end
        wait_port_sent(0, "bank_fill");
        wait_cycles(20);

        // the posted writes leave, and their cells are free before the next round
        withhold_queue[qp] = 0;
        start = cycle;
        while (!queue_idle(qp) && cycle - start < 5000) @(posedge clk_core);
        if (!queue_idle(qp)) fail($sformatf("bank_fill: the posted writes of round %0d did not leave:%s", round, state_summary()));
        wait_cycles(FREE_CYCLES + 8);
      end
      expect_reg(ADDR_FREE_CELLS, 32'h7FF, 32'(1024 - kept), "bank_fill, free cells with the reads and completions stored");
      withhold_queue[qnum(0, 0, 1)] = 0;
      withhold_queue[qnum(0, 0, 2)] = 0;
      drain("bank_fill");
      check_counters("bank_fill");
      $display("INFO bank_fill: %0d one-cell reads and completions stored at once, one in every four cells written", kept);
    endtask

  endclass

  TestSequence tests;

  function automatic bit known_test(string name);
    if (name inside {"reenable_cut", "disable_window", "stale_edge"}) return 1;
    return name inside {"workload", "mixed", "order", "credits", "reqcredit", "errors", "stream", "core_reset",
                        "reg_reset", "both_reset", "registers", "linked_free", "cascade", "prefix", "grant_backlog",
                        "retrain", "stamp_wrap", "stamp_mark", "bank_fill", "cut_bound", "request_timing",
                        "link_queue", "late_stamp", "header_error"};
  endfunction

  // Main sequence. +test takes one test or several separated by commas,
  // which run one after the other in the same simulation.
  initial begin
    real reg_phase;
    string run_name;
    string failed_list;
    int start;
    int errors_before;
    if (!$value$plusargs("test=%s", run_name)) run_name = "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    start = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        run_tests.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = run_name;
    foreach (run_tests[i]) if (!known_test(run_tests[i])) fail($sformatf("unknown test %s", run_tests[i]));
    test_name = run_tests[0];
    seed_random(test_name);
    reg_phase = 1.0 + 7.0 * real'(urange(0, 99)) / 100.0;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(reg_phase);
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
      end
      forever begin
        #(watchdog_ns / 100.0);
        if ($realtime - test_start_ns > watchdog_ns) fail($sformatf("watchdog: test %s still running at %0t", test_name, $time));
      end
    join_none
    tests = new();
    foreach (run_tests[i]) begin
      test_name = run_tests[i];
      if (i > 0) seed_random(test_name);
      test_start_ns = $realtime;
      test_start_cycle = cycle;
      errors_before = errors;
      tests.power_on(i == 0);
      case (test_name)
        "workload": tests.test_workload();
        "mixed": tests.test_mixed();
        "order": tests.test_order();
        "credits": tests.test_credits();
        "reqcredit": tests.test_reqcredit();
        "errors": tests.test_errors();
        "stream": tests.test_stream();
        "core_reset": tests.test_core_reset();
        "reg_reset": tests.test_reg_reset();
        "both_reset": tests.test_both_reset();
        "registers": tests.test_registers();
        "linked_free": tests.test_linked_free();
        "cascade": tests.test_cascade();
        "prefix": tests.test_prefix();
        "grant_backlog": tests.test_grant_backlog();
        "retrain": tests.test_retrain();
        "stamp_wrap": tests.test_stamp_wrap();
        "stamp_mark": tests.test_stamp_mark();
        "bank_fill": tests.test_bank_fill();
        "cut_bound": tests.test_cut_bound();
        "reenable_cut": tests.test_reenable_cut();
        "disable_window": tests.test_disable_window();
        "request_timing": tests.test_request_timing();
        "stale_edge": tests.test_stale_edge();
        "link_queue": tests.test_link_queue();
        "late_stamp": tests.test_late_stamp();
        "header_error": tests.test_header_error();
      endcase
      $display("INFO %s: %0d TLPs and %0d cells out, %0d cells in, %0d cycles, shared request credits in use at most %0d/%0d/%0d",
               test_name, tlps_out, cells_out, cells_in, cycle - test_start_cycle, max_outstanding[0], max_outstanding[1], max_outstanding[2]);
      if (errors > errors_before) failed_tests.push_back(test_name);
    end
    if (latency_samples > 0) $display("FIGURE grant_latency_cycles %0d", worst_latency);
    if (errors > 0) begin
      failed_list = "";
      foreach (failed_tests[i]) failed_list = {failed_list, (i > 0) ? "," : "", failed_tests[i]};
      $display("BENCH FAIL %0d errors in %s", errors, failed_list);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
