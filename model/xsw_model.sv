// Reference model of xsw at its pins, stepped once per clk edge by the testbench
package xsw_model_pkg;

  localparam int PORTS = 6;
  localparam int SLOTS = 112;
  localparam int TABLE_ENTRIES = 128;
  localparam int FIFO_DEPTH = 4;
  localparam int MON_LIMIT = 36;
  localparam longint STAMP_MODULUS = 131072;
  localparam longint COUNT_LIMIT = 65535;
  localparam longint MAX_LIMIT = 131071;
  // Longest March C- run, and the shortest we take for granted (ten passes over 256 words)
  localparam longint BIST_CYCLES = 2580;
  localparam longint BIST_SURE_RUNNING = 1500;
  // The bridge learns of a core reset release within two pclk edges (about 22 clk edges)
  localparam longint RELEASE_SLACK = 40;

  // Control blocks: header bit 0 goes first on the line and is 1
  localparam logic [65:0] IDLE_BLOCK = {64'h0000_0000_0000_001E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {64'h3C78_F1E3_C78F_1E1E, 2'b01};
  localparam logic [263:0] IDLE_BEAT = {4{IDLE_BLOCK}};
  localparam logic [263:0] ERROR_BEAT = {4{ERROR_BLOCK}};
  localparam logic [31:0] ID_VALUE = 32'h5853_5720;  // base revision 2, metal revision 0

  // Register addresses
  localparam int A_ID = 'h000;
  localparam int A_PORT_EN = 'h004;
  localparam int A_TABLE_CTRL = 'h008;
  localparam int A_TABLE_STATUS = 'h00C;
  localparam int A_CYCLE = 'h010;
  localparam int A_PERR_INJECT = 'h014;
  localparam int A_DROP_STATUS = 'h018;
  localparam int A_PERR_STATUS = 'h01C;
  localparam int A_BIST_CTRL = 'h020;
  localparam int A_BIST_STATUS = 'h024;
  localparam int A_QUEUE_EN = 'h040;
  localparam int A_DROP_CNT = 'h060;
  localparam int A_PERR_CNT = 'h080;
  localparam int A_QUEUE_REGION = 'h100;
  localparam int A_QUEUE_LEVEL = 'h200;
  localparam int A_MON = 'h300;
  localparam int A_TABLE = 'h800;

  function automatic int queue_region_address(int port, int egress);
    return A_QUEUE_REGION + 4 * (6 * port + egress);
  endfunction

  function automatic int queue_level_address(int port, int egress);
    return A_QUEUE_LEVEL + 4 * (6 * port + egress);
  endfunction

  function automatic logic [31:0] mon_cfg(bit enable, int ingress, int egress);
    return {23'b0, enable, 2'b0, 3'(egress), 3'(ingress)};
  endfunction

  function automatic int mon_address(int monitor, int field);
    return A_MON + 16 * monitor + 4 * field;
  endfunction

  typedef enum int {
    R_NONE, R_ID, R_PORT_EN, R_TABLE_CTRL, R_TABLE_STATUS, R_CYCLE, R_PERR_INJECT,
    R_DROP_STATUS, R_PERR_STATUS, R_BIST_CTRL, R_BIST_STATUS, R_QUEUE_EN, R_DROP_CNT,
    R_PERR_CNT, R_QUEUE_REGION, R_QUEUE_LEVEL, R_MON_CFG, R_MON_BOUND, R_MON_MAX,
    R_MON_COUNT, R_TABLE_LO, R_TABLE_HI
  } reg_kind_e;

  typedef struct {
    reg_kind_e kind;
    int index;
    int port;
    int egress;
  } reg_t;

  function automatic reg_t decode(int address, int nmon);
    reg_t r;
    int a;
    a = address & 'hFFC;
    r.kind = R_NONE;
    r.index = 0;
    r.port = 0;
    r.egress = 0;
    case (a)
      A_ID: r.kind = R_ID;
      A_PORT_EN: r.kind = R_PORT_EN;
      A_TABLE_CTRL: r.kind = R_TABLE_CTRL;
      A_TABLE_STATUS: r.kind = R_TABLE_STATUS;
      A_CYCLE: r.kind = R_CYCLE;
      A_PERR_INJECT: r.kind = R_PERR_INJECT;
      A_DROP_STATUS: r.kind = R_DROP_STATUS;
      A_PERR_STATUS: r.kind = R_PERR_STATUS;
      A_BIST_CTRL: r.kind = R_BIST_CTRL;
      A_BIST_STATUS: r.kind = R_BIST_STATUS;
      default: ;
    endcase
    if (a >= A_QUEUE_EN && a < A_QUEUE_EN + 24) begin
      r.kind = R_QUEUE_EN;
      r.index = (a - A_QUEUE_EN) / 4;
    end else if (a >= A_DROP_CNT && a < A_DROP_CNT + 24) begin
      r.kind = R_DROP_CNT;
      r.index = (a - A_DROP_CNT) / 4;
    end else if (a >= A_PERR_CNT && a < A_PERR_CNT + 24) begin
      r.kind = R_PERR_CNT;
      r.index = (a - A_PERR_CNT) / 4;
    end else if (a >= A_QUEUE_REGION && a < A_QUEUE_REGION + 144) begin
      r.kind = R_QUEUE_REGION;
      r.index = (a - A_QUEUE_REGION) / 4;
    end else if (a >= A_QUEUE_LEVEL && a < A_QUEUE_LEVEL + 144) begin
      r.kind = R_QUEUE_LEVEL;
      r.index = (a - A_QUEUE_LEVEL) / 4;
    end else if (a >= A_MON && a < A_MON + 16 * nmon) begin
      r.index = (a - A_MON) / 16;
      case (((a - A_MON) / 4) % 4)
        0: r.kind = R_MON_CFG;
        1: r.kind = R_MON_BOUND;
        2: r.kind = R_MON_MAX;
        default: r.kind = R_MON_COUNT;
      endcase
    end else if (a >= A_TABLE && a < A_TABLE + 8 * TABLE_ENTRIES) begin
      r.index = (a - A_TABLE) / 8;
      r.kind = ((a >> 2) & 1) != 0 ? R_TABLE_HI : R_TABLE_LO;
    end
    r.port = r.index / 6;
    r.egress = r.index % 6;
    return r;
  endfunction

  // Slot-table entries
  function automatic bit grant_valid(logic [63:0] entry, int egress);
    return entry[4 * egress + 3] && entry[4 * egress +: 3] < 6;
  endfunction

  function automatic int grant_ingress(logic [63:0] entry, int egress);
    return int'(entry[4 * egress +: 3]);
  endfunction

  function automatic bit [5:0] granted_ingresses(logic [63:0] entry);
    bit [5:0] set;
    set = '0;
    for (int e = 0; e < PORTS; e++)
      if (grant_valid(entry, e))
        set[grant_ingress(entry, e)] = 1'b1;
    return set;
  endfunction

  function automatic logic [63:0] make_grant(logic [63:0] entry, int egress, int ingress);
    entry[4 * egress +: 4] = {1'b1, 3'(ingress)};
    return entry;
  endfunction

  // Traffic rules of the slot table. A sequence of per-ingress grant flags is
  // judged over every window that lies in it; the caller makes it cyclic or
  // joins two tables at their seam.
  function automatic int window_violations(bit flags[$], int length, int limit,
                                           string what, ref string messages[$]);
    int found;
    found = 0;
    for (int start = 0; start + length <= flags.size(); start++) begin
      int count;
      count = 0;
      for (int k = 0; k < length; k++)
        count += flags[start + k];
      if (count > limit) begin
        found++;
        if (found == 1)
          messages.push_back($sformatf("%s: %0d grants in %0d slots from position %0d",
                                       what, count, length, start));
      end
    end
    return found;
  endfunction

  function automatic int table_violations(logic [63:0] entries[SLOTS], ref string messages[$]);
    int found;
    found = 0;
    for (int i = 0; i < PORTS; i++) begin
      bit flags[$];
      int total;
      total = 0;
      for (int s = 0; s < SLOTS; s++) begin
        flags.push_back(granted_ingresses(entries[s])[i]);
        total += granted_ingresses(entries[s])[i];
      end
      for (int s = 0; s < 13; s++)
        flags.push_back(flags[s]);
      found += window_violations(flags, 3, 2, $sformatf("ingress %0d, cyclic", i), messages);
      found += window_violations(flags, 14, 9, $sformatf("ingress %0d, cyclic", i), messages);
      if (total > 40) begin
        found++;
        messages.push_back($sformatf("ingress %0d: %0d grants in one table", i, total));
      end
    end
    return found;
  endfunction

  function automatic int seam_violations(logic [63:0] old_entries[SLOTS],
                                         logic [63:0] new_entries[SLOTS],
                                         ref string messages[$]);
    int found;
    found = 0;
    for (int i = 0; i < PORTS; i++) begin
      bit flags[$];
      for (int s = SLOTS - 13; s < SLOTS; s++)
        flags.push_back(granted_ingresses(old_entries[s])[i]);
      for (int s = 0; s < 13; s++)
        flags.push_back(granted_ingresses(new_entries[s])[i]);
      found += window_violations(flags, 3, 2, $sformatf("ingress %0d, seam", i), messages);
      found += window_violations(flags, 14, 9, $sformatf("ingress %0d, seam", i), messages);
    end
    return found;
  endfunction

  typedef struct {
    logic [263:0] data;
    longint t;
    longint w;
    int seq;
    int egress;
    bit perr;
    bit discard;
    // Mark still open: it depends on the execution edge of a PERR_INJECT write
    bit open_mark;
    longint stored_at;
    longint stored_after;
    bit old_mark;
    bit new_mark;
    bit gone;
  } beat_t;

  typedef struct {
    bit err;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] dc;
  } expect_t;

  localparam int K_NONE = 0;
  localparam int K_IDLE = 1;
  localparam int K_BEAT = 2;
  localparam int K_EITHER = 3;

  typedef struct {
    longint t0;
    int slot;
    bit read;
    bit maybe_unread;
    bit sof;
    bit sof_maybe;
    bit [5:0] grant;
    int ingress[6];
    int kind[6];
  } slot_rec_t;

  localparam int POOL = 8192;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  class xsw_model;

    int nmon = 12;
    bit checks_on = 1'b0;
    bit expect_illegal_table = 1'b0;
    bit illegal_table_seen = 1'b0;
    string errors[$];
    string notes[$];

    // Time and reset
    longint now = 0;
    longint r_edge = -1;
    bit rst_low = 1'b1;
    bit sync1 = 1'b0;
    bit sync2 = 1'b0;
    bit reset_edge = 1'b1;

    // Registers
    bit [5:0] port_en;
    bit queue_en[6][6];
    int region_base[6][6];
    int region_size[6][6];
    bit [5:0] perr_inject;
    bit [5:0] sideband_inject;
    bit [21:0] drop_must;
    bit [21:0] drop_may;
    bit [5:0] perr_must;
    bit [5:0] perr_may;
    // Counters are kept as the lowest and highest value the pins allow
    longint drop_lo[6];
    longint drop_hi[6];
    longint perr_lo[6];
    longint perr_hi[6];
    logic [63:0] bank[2][TABLE_ENTRIES];
    bit bank_known[2][TABLE_ENTRIES];
    logic [31:0] table_stage;
    bit active;
    bit table_valid;
    bit swap_pending;

    // Monitors
    int mon_ingress[MON_LIMIT];
    int mon_egress[MON_LIMIT];
    bit mon_en[MON_LIMIT];
    longint mon_bound[MON_LIMIT];
    longint max_lo[MON_LIMIT];
    longint max_hi[MON_LIMIT];
    longint count_lo[MON_LIMIT];
    longint count_hi[MON_LIMIT];

    // Memory BIST
    int bist_state;
    longint bist_open;
    longint bist_close;
    bit [13:0] bist_fail_expected;
    bit [13:0] bist_flags;
    bit bist_done;

    // Data path
    // Queues are rings of beat numbers into a pool. Queue methods on array
    // elements are avoided because Verilator 5.046 loses pushes to them.
    beat_t pool[POOL];
    int stored_ring[6][6][256];
    int stored_head[6][6];
    int stored_count[6][6];
    int emptied_ring[6][6][256];
    int emptied_head[6][6];
    int emptied_count[6][6];
    int level[6][6];
    int either_pending[6][6];
    int fifo_ring[6][8];
    int fifo_head[6];
    int fifo_count[6];
    beat_t inreg[6];
    bit inreg_valid[6];
    slot_rec_t pipe[8];
    beat_t pipe_beat[8][6];
    int seq = 0;
    bit [13:0] ingress_history[6];
    bit allow_illegal_ingress = 1'b0;
    longint fifo_peak[6];

    // Outputs predicted for the current edge
    bit out_reset;
    slot_rec_t out_rec;
    bit out_rec_valid;
    logic [263:0] last_data[6];
    bit last_known[6];

    // Counts for the bench
    longint beats_out[6];
    longint clients_out[6];
    longint errors_out[6];
    longint drops_total[6];
    longint writes_total[6];
    longint discards_total[6];

    // PERR_INJECT written while beats are stored. The pins do not show the edge that
    // executes the write, so we keep every edge of its access that the beats seen so far
    // allow (NEVER stands for a write not executed yet, or refused) and settle the marks
    // of the beats stored meanwhile as they leave.
    bit inject_open;
    bit inject_active;
    longint inject_edges[$];
    int inject_beats[$];
    bit [5:0] inject_payload_value;
    bit [5:0] inject_sideband_value;
    longint last_store[6];

    // Open APB access
    bit win_active;
    bit win_write;
    int win_addr;
    logic [31:0] win_data;
    reg_t win_reg;
    bit win_can_ok;
    bit win_can_err;
    bit win_reset_seen;
    // apb_pready has risen, so the answer is taken, and a core reset after it changes nothing
    bit win_answered;
    bit win_reset_late;
    bit win_shadow;
    logic [31:0] win_stage;
    longint win_open;
    expect_t win_expect[$];
    bit port_window;
    bit [5:0] port_en_alt;
    bit queue_either[6][6];
    bit arrival_guard[6][6];
    bit swap_guard;
    bit bist_window;
    bit drop_clearing[6];
    bit perr_clearing[6];
    bit [21:0] drop_clear_mask;
    bit [5:0] perr_clear_mask;
    bit mon_window[MON_LIMIT];
    int mon_alt_ingress[MON_LIMIT];
    int mon_alt_egress[MON_LIMIT];
    bit mon_alt_en[MON_LIMIT];
    longint mon_alt_bound[MON_LIMIT];
    bit mon_clear_max[MON_LIMIT];
    bit mon_clear_count[MON_LIMIT];

    function new();
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < TABLE_ENTRIES; s++) begin
          bank[b][s] = '0;
          bank_known[b][s] = 1'b0;
        end
      bist_fail_expected = '0;
      reset_state();
    endfunction

    function void error(string message);
      errors.push_back($sformatf("edge %0d: %s", now, message));
    endfunction

    function void reset_state();
      port_en = '0;
      perr_inject = '0;
      sideband_inject = '0;
      inject_open = 1'b0;
      inject_active = 1'b0;
      inject_edges.delete();
      inject_beats.delete();
      drop_must = '0;
      drop_may = '0;
      perr_must = '0;
      perr_may = '0;
      table_stage = '0;
      active = 1'b0;
      table_valid = 1'b0;
      swap_pending = 1'b0;
      bist_state = 0;
      bist_flags = '0;
      bist_done = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        for (int d = 0; d < PORTS; d++) begin
          queue_en[p][d] = 1'b0;
          region_base[p][d] = 0;
          region_size[p][d] = 0;
          stored_head[p][d] = 0;
          stored_count[p][d] = 0;
          emptied_count[p][d] = 0;
          level[p][d] = 0;
          either_pending[p][d] = 0;
        end
        fifo_count[p] = 0;
        inreg_valid[p] = 1'b0;
        last_store[p] = -1;
        drop_lo[p] = 0;
        drop_hi[p] = 0;
        perr_lo[p] = 0;
        perr_hi[p] = 0;
        last_known[p] = 1'b0;
        ingress_history[p] = '0;
      end
      for (int m = 0; m < MON_LIMIT; m++) begin
        mon_ingress[m] = 0;
        mon_egress[m] = 0;
        mon_en[m] = 1'b0;
        mon_bound[m] = 0;
        max_lo[m] = 0;
        max_hi[m] = 0;
        count_lo[m] = 0;
        count_hi[m] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        pipe[k].t0 = -100;
        pipe[k].read = 1'b0;
      end
      clear_window_flags();
    endfunction

    function void clear_window_flags();
      port_window = 1'b0;
      port_en_alt = '0;
      swap_guard = 1'b0;
      bist_window = 1'b0;
      drop_clear_mask = '0;
      perr_clear_mask = '0;
      for (int p = 0; p < PORTS; p++) begin
        drop_clearing[p] = 1'b0;
        perr_clearing[p] = 1'b0;
        for (int d = 0; d < PORTS; d++) begin
          queue_either[p][d] = 1'b0;
          arrival_guard[p][d] = 1'b0;
        end
      end
      for (int m = 0; m < MON_LIMIT; m++) begin
        mon_window[m] = 1'b0;
        mon_clear_max[m] = 1'b0;
        mon_clear_count[m] = 1'b0;
      end
    endfunction

    // Reset pin, called when the bench moves rst_n
    function void reset_pin(bit level_now);
      rst_low = !level_now;
      if (!level_now) begin
        sync1 = 1'b0;
        sync2 = 1'b0;
        reset_in_window();
      end
    endfunction

    function void reset_in_window();
      if (!win_active)
        return;
      if (win_answered) begin
        win_reset_late = 1'b1;
      end else begin
        win_reset_seen = 1'b1;
        evaluate_window();
      end
    endfunction

    // Called by the bench when apb_pready rises
    function void apb_answered();
      if (!win_active || win_answered)
        return;
      win_answered = 1'b1;
      win_stage = table_stage;
    endfunction

    function int slot_in_cycle(longint n);
      return int'(((n - r_edge) % SLOTS + SLOTS) % SLOTS);
    endfunction

    function bit [5:0] ready_expected();
      return sync2 ? port_en : 6'b0;
    endfunction

    function bit bist_running();
      return bist_state == 1;
    endfunction

    function bit bist_maybe_running();
      return bist_state == 1 && now >= bist_open + BIST_SURE_RUNNING;
    endfunction

    function bit read_pipeline_busy();
      for (int k = 0; k < 8; k++)
        if (pipe[k].read && pipe[k].t0 > now - 5)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit staging_busy();
      for (int p = 0; p < PORTS; p++)
        if (fifo_count[p] > 0 || inreg_valid[p])
          return 1'b1;
      return 1'b0;
    endfunction

    function void count_drop(int p);
      if (drop_hi[p] < COUNT_LIMIT)
        drop_hi[p]++;
      if (!drop_clearing[p] && drop_lo[p] < COUNT_LIMIT)
        drop_lo[p]++;
    endfunction

    // Rings
    function void stored_push(int p, int d, int id);
      if (stored_count[p][d] == 256)
        error($sformatf("queue (%0d,%0d) holds more than 256 beats", p, d));
      stored_ring[p][d][(stored_head[p][d] + stored_count[p][d]) % 256] = id;
      stored_count[p][d]++;
    endfunction

    function int stored_pop(int p, int d);
      int id;
      id = stored_ring[p][d][stored_head[p][d]];
      stored_head[p][d] = (stored_head[p][d] + 1) % 256;
      stored_count[p][d]--;
      return id;
    endfunction

    function int fifo_at(int p, int k);
      return fifo_ring[p][(fifo_head[p] + k) % 8];
    endfunction

    function void empty_queue(int p, int d);
      emptied_ring[p][d] = stored_ring[p][d];
      emptied_head[p][d] = stored_head[p][d];
      emptied_count[p][d] = stored_count[p][d];
      stored_count[p][d] = 0;
      for (int k = 0; k < fifo_count[p]; k++)
        if (pool[fifo_at(p, k)].egress == d)
          pool[fifo_at(p, k)].discard = 1'b1;
      if (inreg_valid[p] && inreg[p].egress == d)
        inreg[p].discard = 1'b1;
      level[p][d] = 0;
    endfunction

    // Jitter monitors judge a client beat as it reaches the pins
    function void judge(int i, int e, longint residence);
      for (int m = 0; m < nmon; m++) begin
        bit match_now;
        bit match_alt;
        bit exceed_now;
        bit exceed_alt;
        match_now = mon_en[m] && mon_ingress[m] == i && mon_egress[m] == e;
        match_alt = match_now;
        exceed_now = match_now && residence > mon_bound[m];
        exceed_alt = exceed_now;
        if (mon_window[m]) begin
          match_alt = mon_alt_en[m] && mon_alt_ingress[m] == i && mon_alt_egress[m] == e;
          exceed_alt = match_alt && residence > mon_alt_bound[m];
        end
        if (match_now || match_alt) begin
          if (residence > max_hi[m])
            max_hi[m] = residence > MAX_LIMIT ? MAX_LIMIT : residence;
          if (match_now && match_alt && !mon_clear_max[m] && residence > max_lo[m])
            max_lo[m] = residence > MAX_LIMIT ? MAX_LIMIT : residence;
        end
        if ((exceed_now || exceed_alt) && count_hi[m] < COUNT_LIMIT)
          count_hi[m]++;
        if (exceed_now && exceed_alt && !mon_clear_count[m] && count_lo[m] < COUNT_LIMIT)
          count_lo[m]++;
      end
    endfunction

    function void leave(int i, int e, beat_t b, longint t5);
      pool[b.seq].gone = 1'b1;
      if (b.perr) begin
        if (perr_hi[i] < COUNT_LIMIT)
          perr_hi[i]++;
        if (!perr_clearing[i] && perr_lo[i] < COUNT_LIMIT)
          perr_lo[i]++;
        if (perr_clear_mask[i])
          perr_may[i] = 1'b1;
        else
          perr_must[i] = 1'b1;
        errors_out[e]++;
      end else begin
        judge(i, e, (t5 - b.t) % STAMP_MODULUS);
        clients_out[e]++;
      end
    endfunction

    function void set_drop_status(int bit_index, bit certain);
      if (certain && !drop_clear_mask[bit_index])
        drop_must[bit_index] = 1'b1;
      else
        drop_may[bit_index] = 1'b1;
    endfunction

    function void table_read(longint n);
      slot_rec_t rec;
      logic [63:0] entry;
      bit any_grant;
      bit any_port_now;
      bit any_port_alt;
      rec.t0 = n;
      rec.slot = slot_in_cycle(n - 1);
      rec.read = 1'b0;
      rec.maybe_unread = 1'b0;
      rec.sof = table_valid && rec.slot == 0;
      rec.sof_maybe = rec.sof && bist_window;
      rec.grant = '0;
      for (int e = 0; e < PORTS; e++) begin
        rec.ingress[e] = 0;
        rec.kind[e] = K_NONE;
      end
      if (table_valid) begin
        entry = bank[active][rec.slot];
        any_grant = 1'b0;
        for (int e = 0; e < PORTS; e++)
          if (grant_valid(entry, e)) begin
            rec.grant[e] = 1'b1;
            rec.ingress[e] = grant_ingress(entry, e);
            any_grant = 1'b1;
          end
        any_port_now = port_en != 0;
        any_port_alt = port_window ? port_en_alt != 0 : any_port_now;
        rec.read = any_grant && (any_port_now || any_port_alt);
        rec.maybe_unread = rec.read && !(any_port_now && any_port_alt);
        if (!bank_known[active][rec.slot] && any_grant)
          error($sformatf("bench: slot %0d of bank %0d read before it was written", rec.slot, active));
      end
      if (!rec.read)
        rec.grant = '0;
      pipe[n & 7] = rec;
    endfunction

    function void decide_reads(longint n, ref bit [5:0] reserved);
      int k;
      k = int'((n - 3) & 7);
      if (pipe[k].t0 != n - 3 || !pipe[k].read)
        return;
      for (int e = 0; e < PORTS; e++) begin
        int i;
        bit lowest;
        if (!pipe[k].grant[e])
          continue;
        i = pipe[k].ingress[e];
        reserved[i] = 1'b1;
        lowest = 1'b1;
        for (int f = 0; f < e; f++)
          if (pipe[k].grant[f] && pipe[k].ingress[f] == i)
            lowest = 1'b0;
        if (!lowest) begin
          pipe[k].kind[e] = K_IDLE;
        end else if (queue_either[i][e] || (port_window && port_en_alt[i] != port_en[i])) begin
          pipe[k].kind[e] = K_EITHER;
          either_pending[i][e]++;
        end else if (queue_en[i][e] && port_en[i] && stored_count[i][e] > 0) begin
          pipe[k].kind[e] = K_BEAT;
          pipe_beat[k][e] = pool[stored_pop(i, e)];
          level[i][e]--;
        end else begin
          pipe[k].kind[e] = K_IDLE;
        end
      end
    endfunction

    // Parity injection
    // Mark of a beat if the write executed at edge_x. A beat stored at that very edge
    // still takes the old bits, because the write wins over its self-clear.
    function bit mark_at(beat_t b, longint edge_x);
      if (edge_x >= b.stored_at)
        return b.old_mark;
      if (edge_x >= b.stored_after)
        return b.new_mark;
      return 1'b0;
    endfunction

    // Bit 0 set when the beat can be stored unmarked, bit 1 when marked
    function bit [1:0] marks_allowed(beat_t b);
      bit [1:0] allowed;
      allowed = '0;
      foreach (inject_edges[k])
        if (mark_at(b, inject_edges[k]))
          allowed[1] = 1'b1;
        else
          allowed[0] = 1'b1;
      return allowed;
    endfunction

    // PERR_INJECT in the current cycle if the write executed at edge_x
    function bit [13:0] inject_state(longint edge_x);
      bit [5:0] payload;
      bit [5:0] sideband;
      for (int p = 0; p < PORTS; p++) begin
        if (edge_x > now) begin
          payload[p] = perr_inject[p];
          sideband[p] = sideband_inject[p];
        end else begin
          payload[p] = inject_payload_value[p] && last_store[p] <= edge_x;
          sideband[p] = inject_sideband_value[p] && last_store[p] <= edge_x;
        end
      end
      return {sideband, 2'b00, payload};
    endfunction

    // A stored beat takes the bits of its buffer, which then clear. The bits themselves
    // follow the order without the write, so that NEVER keeps its meaning.
    function void mark_stored(int p, int id, longint n);
      pool[id].perr = perr_inject[p] || sideband_inject[p];
      pool[id].open_mark = 1'b0;
      if (inject_active) begin
        bit [1:0] allowed;
        pool[id].stored_at = n;
        pool[id].stored_after = last_store[p];
        pool[id].old_mark = pool[id].perr;
        pool[id].new_mark = inject_payload_value[p] || inject_sideband_value[p];
        allowed = marks_allowed(pool[id]);
        if (allowed == 2'b11) begin
          pool[id].open_mark = 1'b1;
          inject_beats.push_back(id);
        end else begin
          pool[id].perr = allowed[1];
        end
      end
      perr_inject[p] = 1'b0;
      sideband_inject[p] = 1'b0;
      last_store[p] = n;
    endfunction

    function void inject_observe(beat_t b, int port, bit marked);
      longint kept[$];
      foreach (inject_edges[k])
        if (mark_at(b, inject_edges[k]) == marked)
          kept.push_back(inject_edges[k]);
      if (kept.size() == 0) begin
        error($sformatf("beat %0d of buffer %0d left %s, which no execution edge of the PERR_INJECT write explains",
                        b.seq, port, marked ? "as error blocks" : "unmarked"));
        kept.push_back(NEVER);
      end
      inject_edges = kept;
    endfunction

    // The line against a beat, settling a mark that was still open
    function bit beat_seen(ref beat_t b, input int port, input logic [263:0] data);
      bit marked;
      if (b.open_mark && !pool[b.seq].open_mark) begin
        b.open_mark = 1'b0;
        b.perr = pool[b.seq].perr;
      end
      if (!b.open_mark)
        return data === beat_on_line(b);
      if (data === ERROR_BEAT)
        marked = 1'b1;
      else if (data === b.data)
        marked = 1'b0;
      else
        return 1'b0;
      inject_observe(b, port, marked);
      b.perr = marked;
      b.open_mark = 1'b0;
      pool[b.seq].perr = marked;
      pool[b.seq].open_mark = 1'b0;
      return 1'b1;
    endfunction

    // Back to one known state once every world agrees on the bits and on every beat left
    function void inject_settle();
      int still_open[$];
      bit [13:0] state;
      if (!inject_active || inject_open)
        return;
      foreach (inject_beats[k]) begin
        int id;
        bit [1:0] allowed;
        id = inject_beats[k];
        if (pool[id].gone || !pool[id].open_mark)
          continue;
        allowed = marks_allowed(pool[id]);
        if (allowed == 2'b11) begin
          still_open.push_back(id);
        end else begin
          pool[id].perr = allowed[1];
          pool[id].open_mark = 1'b0;
        end
      end
      inject_beats = still_open;
      if (still_open.size() > 0)
        return;
      state = inject_state(inject_edges[0]);
      foreach (inject_edges[k])
        if (inject_state(inject_edges[k]) != state)
          return;
      perr_inject = state[5:0];
      sideband_inject = state[13:8];
      inject_active = 1'b0;
      inject_edges.delete();
    endfunction

    function bit inject_settled();
      return !inject_active;
    endfunction

    function void inject_close(bit executed);
      longint kept[$];
      inject_open = 1'b0;
      foreach (inject_edges[k])
        if ((inject_edges[k] != NEVER) == executed)
          kept.push_back(inject_edges[k]);
      if (kept.size() == 0) begin
        if (executed)
          kept.push_back(now);
        else
          error("a beat showed the PERR_INJECT write, which was refused");
        kept.push_back(NEVER);
      end
      inject_edges = kept;
    endfunction

    function void write_buffers(longint n, bit [5:0] reserved);
      for (int p = 0; p < PORTS; p++) begin
        int id;
        if (fifo_count[p] == 0 || reserved[p] || pool[fifo_at(p, 0)].t + 2 > n)
          continue;
        id = fifo_at(p, 0);
        fifo_head[p] = (fifo_head[p] + 1) % 8;
        fifo_count[p]--;
        pool[id].w = n;
        writes_total[p]++;
        if (pool[id].discard) begin
          discards_total[p]++;
          continue;
        end
        mark_stored(p, id, n);
        stored_push(p, pool[id].egress, id);
      end
    endfunction

    function void take_beat(longint n, int p, int dest, logic [263:0] data);
      bit region_full;
      bit fifo_full;
      // Ingress rule: one beat in two cycles, five in fourteen
      if (!allow_illegal_ingress) begin
        if (ingress_history[p][0])
          error($sformatf("bench: ingress %0d breaks the rule of one beat in two cycles", p));
        if ($countones(ingress_history[p][12:0]) >= 5)
          error($sformatf("bench: ingress %0d breaks the rule of five beats in fourteen cycles", p));
      end
      if (dest < 6 && arrival_guard[p][dest])
        error($sformatf("bench: beat for queue (%0d,%0d) while its enable is being written", p, dest));
      if (dest >= 6 || !queue_en[p][dest]) begin
        set_drop_status(16 + p, 1'b1);
        count_drop(p);
        drops_total[p]++;
        return;
      end
      region_full = level[p][dest] >= region_size[p][dest];
      fifo_full = fifo_count[p] >= FIFO_DEPTH;
      if (region_full || fifo_full) begin
        if (region_full)
          set_drop_status(8 + p, !fifo_full);
        if (fifo_full)
          set_drop_status(p, !region_full);
        count_drop(p);
        drops_total[p]++;
        return;
      end
      level[p][dest]++;
      inreg[p].data = data;
      inreg[p].t = n;
      inreg[p].w = -1;
      inreg[p].seq = seq;
      inreg[p].egress = dest;
      inreg[p].perr = 1'b0;
      inreg[p].discard = 1'b0;
      inreg[p].open_mark = 1'b0;
      inreg[p].gone = 1'b0;
      inreg_valid[p] = 1'b1;
      seq = (seq + 1) % POOL;
    endfunction

    function void do_swap(longint n);
      logic [63:0] old_entries[SLOTS];
      logic [63:0] new_entries[SLOTS];
      int found;
      string messages[$];
      for (int s = 0; s < SLOTS; s++) begin
        old_entries[s] = bank[active][s];
        new_entries[s] = bank[!active][s];
      end
      found = table_violations(new_entries, messages);
      if (table_valid)
        found += seam_violations(old_entries, new_entries, messages);
      if (found > 0) begin
        illegal_table_seen = 1'b1;
        if (!expect_illegal_table)
          foreach (messages[k])
            error($sformatf("bench: illegal table swapped in (%s)", messages[k]));
        else
          foreach (messages[k])
            notes.push_back($sformatf("illegal table as intended: %s", messages[k]));
      end
      active = !active;
      table_valid = 1'b1;
      swap_pending = 1'b0;
    endfunction

    // One rising edge of clk. The inputs are those sampled at the edge.
    function void step(longint n, bit [5:0] valid, bit [2:0] dest[6], logic [263:0] data[6],
                       bit [5:0] ready_seen);
      bit sync2_before;
      bit [5:0] reserved;
      bit [5:0] ready_alt;
      int k5;
      now = n;
      sync2_before = sync2;
      if (rst_low) begin
        sync1 = 1'b0;
        sync2 = 1'b0;
      end else begin
        sync2 = sync1;
        sync1 = 1'b1;
      end
      out_rec_valid = 1'b0;
      if (!sync2_before) begin
        if (checks_on && ready_seen != 0)
          error($sformatf("ingress ready %b while the core is in reset", ready_seen));
        reset_state();
        out_reset = 1'b1;
        if (sync2)
          r_edge = n;
        if (rst_low)
          reset_in_window();
        evaluate_window();
        return;
      end
      out_reset = 1'b0;

      // Ready and transfers
      ready_alt = port_window ? port_en_alt : port_en;
      for (int p = 0; p < PORTS; p++)
        if (checks_on && ready_seen[p] != port_en[p] && ready_seen[p] != ready_alt[p])
          error($sformatf("ing%0d_ready is %b, expected %b", p, ready_seen[p], port_en[p]));

      // Egress of the slot read five edges ago
      k5 = int'((n - 5) & 7);
      if (pipe[k5].t0 == n - 5) begin
        out_rec = pipe[k5];
        out_rec_valid = 1'b1;
      end

      reserved = '0;
      decide_reads(n, reserved);
      write_buffers(n, reserved);
      if (inject_open && inject_edges.size() > 0 && inject_edges[$] == NEVER)
        inject_edges.insert(inject_edges.size() - 1, n);
      for (int p = 0; p < PORTS; p++) begin
        if (inreg_valid[p]) begin
          pool[inreg[p].seq] = inreg[p];
          fifo_ring[p][(fifo_head[p] + fifo_count[p]) % 8] = inreg[p].seq;
          fifo_count[p]++;
          inreg_valid[p] = 1'b0;
        end
        if (fifo_count[p] > fifo_peak[p])
          fifo_peak[p] = fifo_count[p];
      end
      for (int p = 0; p < PORTS; p++) begin
        bit transfer;
        transfer = valid[p] && ready_seen[p];
        if (transfer)
          take_beat(n, p, int'(dest[p]), data[p]);
        ingress_history[p] = {ingress_history[p][12:0], transfer};
      end

      table_read(n);
      if (slot_in_cycle(n - 1) == SLOTS - 1) begin
        if (win_active && swap_guard)
          error("bench: swap request written across a frame boundary");
        if (swap_pending)
          do_swap(n);
      end

      // Memory BIST finishes at the latest BIST_CYCLES after its start
      if (bist_state == 1 && n > bist_close + BIST_CYCLES)
        finish_bist();
      inject_settle();
      evaluate_window();
    endfunction

    function void finish_bist();
      bist_state = 2;
      bist_flags = bist_fail_expected;
      bist_done = 1'b1;
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < TABLE_ENTRIES; s++) begin
          bank[b][s] = '0;
          bank_known[b][s] = 1'b1;
        end
    endfunction

    function logic [263:0] beat_on_line(beat_t b);
      return b.perr ? ERROR_BEAT : b.data;
    endfunction

    // Compare the pins after the edge with the prediction
    function void compare(bit [5:0] valid, logic [263:0] data[6], bit sof);
      bit unread;
      if (!checks_on)
        return;
      if (out_reset || !out_rec_valid) begin
        for (int e = 0; e < PORTS; e++) begin
          if (valid[e])
            error($sformatf("egr%0d_valid high, expected low%s", e, out_reset ? " after reset" : ""));
          hold_check(e, valid[e], data[e]);
        end
        if (sof)
          error("egr_sof high, expected low");
        return;
      end
      unread = out_rec.maybe_unread && valid == 0;
      if (out_rec.sof != sof && !out_rec.sof_maybe)
        error($sformatf("egr_sof is %b, expected %b (slot %0d)", sof, out_rec.sof, out_rec.slot));
      for (int e = 0; e < PORTS; e++) begin
        int i;
        int k;
        k = int'(out_rec.t0 & 7);
        i = out_rec.ingress[e];
        if (out_rec.kind[e] != K_NONE && valid[e])
          beats_out[e]++;
        case (out_rec.kind[e])
          K_NONE: begin
            if (valid[e])
              error($sformatf("egr%0d_valid high in slot %0d, which has no grant", e, out_rec.slot));
            hold_check(e, valid[e], data[e]);
          end
          K_IDLE: begin
            if (unread)
              hold_check(e, valid[e], data[e]);
            else if (!valid[e] || data[e] !== IDLE_BEAT)
              error($sformatf("egr%0d in slot %0d: expected idles from ingress %0d, got valid %b data %h",
                              e, out_rec.slot, i, valid[e], data[e]));
          end
          K_BEAT: begin
            beat_t b;
            b = pipe_beat[k][e];
            if (!valid[e] || !beat_seen(b, i, data[e]))
              error($sformatf("egr%0d in slot %0d: expected beat %0d of queue (%0d,%0d) taken at edge %0d%s, got valid %b, data %h instead of %h",
                              e, out_rec.slot, b.seq, i, e, b.t,
                              b.open_mark ? " or its error blocks" : b.perr ? " as error blocks" : "",
                              valid[e], data[e], beat_on_line(b)));
            leave(i, e, b, now);
          end
          default: begin
            beat_t candidate;
            bit have;
            either_pending[i][e]--;
            have = 1'b0;
            if (stored_count[i][e] > 0) begin
              candidate = pool[stored_ring[i][e][stored_head[i][e]]];
              have = candidate.w < out_rec.t0 + 3;
            end else if (emptied_count[i][e] > 0) begin
              candidate = pool[emptied_ring[i][e][emptied_head[i][e]]];
              have = candidate.w < out_rec.t0 + 3;
            end
            if (have && valid[e] && beat_seen(candidate, i, data[e])) begin
              if (stored_count[i][e] > 0) begin
                void'(stored_pop(i, e));
                level[i][e]--;
              end else begin
                emptied_head[i][e] = (emptied_head[i][e] + 1) % 256;
                emptied_count[i][e]--;
              end
              leave(i, e, candidate, now);
            end else if (unread) begin
              hold_check(e, valid[e], data[e]);
            end else if (!valid[e] || data[e] !== IDLE_BEAT) begin
              error($sformatf("egr%0d in slot %0d: expected idles or the head of queue (%0d,%0d), got valid %b data %h",
                              e, out_rec.slot, i, e, valid[e], data[e]));
            end
          end
        endcase
        if (valid[e]) begin
          last_data[e] = data[e];
          last_known[e] = 1'b1;
        end
      end
    endfunction

    function void hold_check(int e, bit valid, logic [263:0] data);
      if (!valid && last_known[e] && data !== last_data[e])
        error($sformatf("egr%0d_data changed while egr%0d_valid is low", e, e));
    endfunction

    // Register values as seen in the current cycle
    function expect_t read_expect(reg_t r);
      expect_t x;
      x.err = 1'b0;
      x.lo = '0;
      x.hi = '0;
      x.dc = '0;
      case (r.kind)
        R_ID: x.lo = ID_VALUE;
        R_PORT_EN: x.lo = 32'(port_en);
        R_TABLE_CTRL: x.lo = '0;
        R_TABLE_STATUS: x.lo = {29'b0, active, table_valid, swap_pending};
        R_CYCLE: x.lo = 32'((now - r_edge) % STAMP_MODULUS);
        R_PERR_INJECT: x.lo = {18'b0, sideband_inject, 2'b00, perr_inject};
        R_DROP_STATUS: begin
          x.lo = {10'b0, drop_must[21:16], 2'b0, drop_must[13:8], 2'b0, drop_must[5:0]};
          x.dc = {10'b0, drop_may[21:16], 2'b0, drop_may[13:8], 2'b0, drop_may[5:0]} & ~x.lo;
        end
        R_PERR_STATUS: begin
          x.lo = 32'(perr_must);
          x.dc = 32'(perr_may & ~perr_must);
        end
        R_BIST_CTRL: begin
          x.lo = 32'(bist_running());
          if (bist_maybe_running())
            x.dc = 32'h1;
        end
        R_BIST_STATUS: begin
          if (bist_state == 2) begin
            x.lo = {14'b0, bist_flags != 0, 1'b1, 2'b0, bist_flags};
          end else if (bist_state == 1) begin
            x.lo = '0;
            x.dc = {14'b0, bist_fail_expected != 0, bist_maybe_running(), 2'b0, bist_fail_expected};
          end else begin
            x.lo = {14'b0, bist_flags != 0, bist_done, 2'b0, bist_flags};
          end
        end
        R_QUEUE_EN: for (int d = 0; d < PORTS; d++) x.lo[d] = queue_en[r.index][d];
        R_DROP_CNT: begin
          x.lo = 32'(drop_lo[r.index]);
          x.hi = 32'(drop_hi[r.index]);
        end
        R_PERR_CNT: begin
          x.lo = 32'(perr_lo[r.index]);
          x.hi = 32'(perr_hi[r.index]);
        end
        R_QUEUE_REGION: x.lo = {15'b0, 9'(region_size[r.port][r.egress]), 8'(region_base[r.port][r.egress])};
        R_QUEUE_LEVEL: begin
          x.hi = 32'(level[r.port][r.egress]);
          x.lo = 32'(level[r.port][r.egress] - either_pending[r.port][r.egress]);
        end
        R_MON_CFG: x.lo = {23'b0, mon_en[r.index], 2'b0, 3'(mon_egress[r.index]), 3'(mon_ingress[r.index])};
        R_MON_BOUND: x.lo = 32'(mon_bound[r.index]);
        R_MON_MAX: begin
          x.lo = 32'(max_lo[r.index]);
          x.hi = 32'(max_hi[r.index]);
        end
        R_MON_COUNT: begin
          x.lo = 32'(count_lo[r.index]);
          x.hi = 32'(count_hi[r.index]);
        end
        R_TABLE_LO, R_TABLE_HI: begin
          logic [63:0] entry;
          entry = bank[!active][r.index];
          x.lo = r.kind == R_TABLE_LO ? entry[31:0] : entry[63:32];
          if (!bank_known[!active][r.index])
            x.dc = '1;
        end
        default: x.err = 1'b1;
      endcase
      if (x.hi < x.lo)
        x.hi = x.lo;
      return x;
    endfunction

    function bit write_rejected(reg_t r, logic [31:0] data, output bit maybe);
      maybe = 1'b0;
      case (r.kind)
        R_NONE, R_ID, R_TABLE_STATUS, R_CYCLE, R_BIST_STATUS, R_QUEUE_LEVEL: return 1'b1;
        R_PORT_EN, R_QUEUE_EN, R_TABLE_CTRL: begin
          maybe = bist_maybe_running();
          return bist_running();
        end
        R_QUEUE_REGION: begin
          maybe = bist_maybe_running();
          return bist_running() || queue_en[r.port][r.egress];
        end
        R_TABLE_LO, R_TABLE_HI: begin
          maybe = bist_maybe_running() && !swap_pending;
          return bist_running() || swap_pending;
        end
        R_BIST_CTRL: begin
          if (!data[0])
            return 1'b0;
          return port_en != 0 || bist_running() || read_pipeline_busy() || staging_busy();
        end
        default: return 1'b0;
      endcase
    endfunction

    function void evaluate_window();
      if (!win_active || win_answered)
        return;
      // A core reset before the answer leaves only the error, whatever was read before it
      if (win_reset_seen) begin
        win_can_err = 1'b1;
        win_can_ok = 1'b0;
        win_expect.delete();
        if (!win_write)
          win_expect.push_back('{1'b1, '0, '0, '0});
        return;
      end
      // Released but not yet out of reset: the request may or may not be refused
      if (!sync2) begin
        win_can_err = 1'b1;
        if (!win_write)
          win_expect.push_back('{1'b1, '0, '0, '0});
        return;
      end
      if (now - r_edge < RELEASE_SLACK)
        win_can_err = 1'b1;
      if (win_write) begin
        bit maybe;
        if (write_rejected(win_reg, win_data, maybe))
          win_can_err = 1'b1;
        else
          win_can_ok = 1'b1;
        if (maybe) begin
          win_can_err = 1'b1;
          win_can_ok = 1'b1;
        end
      end else begin
        expect_t x;
        x = read_expect(win_reg);
        if (win_reg.kind == R_PERR_INJECT && inject_active) begin
          foreach (inject_edges[k]) begin
            x.lo = 32'(inject_state(inject_edges[k]));
            x.hi = x.lo;
            add_expect(x);
          end
        end else if (win_expect.size() == 0 || win_expect[$] != x) begin
          win_expect.push_back(x);
        end
        if (now - r_edge < RELEASE_SLACK && !x.err)
          win_expect.push_back('{1'b1, '0, '0, '0});
      end
    endfunction

    function void add_expect(expect_t x);
      foreach (win_expect[k])
        if (win_expect[k] == x)
          return;
      win_expect.push_back(x);
    endfunction

    // APB access opens at its setup phase
    function void apb_open(bit write, int address, logic [31:0] data);
      bit maybe;
      reg_t r;
      win_active = 1'b1;
      win_write = write;
      win_addr = address;
      win_data = data;
      r = decode(address, nmon);
      win_reg = r;
      win_can_ok = 1'b0;
      win_can_err = 1'b0;
      win_reset_seen = rst_low;
      win_answered = 1'b0;
      win_reset_late = 1'b0;
      win_shadow = !active;
      win_open = now;
      win_expect.delete();
      evaluate_window();
      if (!write || write_rejected(r, data, maybe) || !sync2)
        return;
      case (r.kind)
        R_PORT_EN: begin
          port_window = 1'b1;
          port_en_alt = data[5:0];
        end
        R_QUEUE_EN:
          for (int d = 0; d < PORTS; d++)
            if (queue_en[r.index][d] != data[d]) begin
              arrival_guard[r.index][d] = 1'b1;
              queue_either[r.index][d] = queue_en[r.index][d];
            end
        R_DROP_CNT: begin
          drop_clearing[r.index] = 1'b1;
          drop_lo[r.index] = 0;
          drop_hi[r.index] = 0;
        end
        R_PERR_CNT: begin
          perr_clearing[r.index] = 1'b1;
          perr_lo[r.index] = 0;
          perr_hi[r.index] = 0;
        end
        R_DROP_STATUS: begin
          drop_clear_mask = {data[21:16], 2'b0, data[13:8], 2'b0, data[5:0]};
          drop_must &= ~drop_clear_mask;
          drop_may &= ~drop_clear_mask;
        end
        R_PERR_STATUS: begin
          perr_clear_mask = data[5:0];
          perr_must &= ~perr_clear_mask;
          perr_may &= ~perr_clear_mask;
        end
        R_MON_CFG, R_MON_BOUND, R_MON_MAX, R_MON_COUNT: begin
          int m;
          m = r.index;
          mon_window[m] = 1'b1;
          mon_alt_ingress[m] = mon_ingress[m];
          mon_alt_egress[m] = mon_egress[m];
          mon_alt_en[m] = mon_en[m];
          mon_alt_bound[m] = mon_bound[m];
          if (r.kind == R_MON_CFG) begin
            mon_alt_ingress[m] = int'(data[2:0]);
            mon_alt_egress[m] = int'(data[5:3]);
            mon_alt_en[m] = data[8];
          end
          if (r.kind == R_MON_BOUND)
            mon_alt_bound[m] = longint'(data[16:0]);
          if (r.kind == R_MON_CFG || r.kind == R_MON_MAX) begin
            mon_clear_max[m] = 1'b1;
            max_lo[m] = 0;
            max_hi[m] = 0;
          end
          if (r.kind == R_MON_CFG || r.kind == R_MON_COUNT) begin
            mon_clear_count[m] = 1'b1;
            count_lo[m] = 0;
            count_hi[m] = 0;
          end
        end
        R_TABLE_CTRL: swap_guard = data[0];
        R_PERR_INJECT: begin
          if (inject_active)
            error("bench: PERR_INJECT written before the outcome of the previous write was settled");
          inject_active = 1'b1;
          inject_open = 1'b1;
          inject_edges.delete();
          inject_edges.push_back(NEVER);
          inject_beats.delete();
          inject_payload_value = data[5:0];
          inject_sideband_value = data[13:8];
        end
        R_BIST_CTRL: bist_window = data[0];
        default: ;
      endcase
    endfunction

    function void apply_write(reg_t r, logic [31:0] data);
      case (r.kind)
        R_PORT_EN: port_en = data[5:0];
        R_TABLE_CTRL: if (data[0]) swap_pending = 1'b1;
        R_PERR_INJECT:
          if (!inject_active) begin
            perr_inject = data[5:0];
            sideband_inject = data[13:8];
          end
        R_BIST_CTRL: if (data[0]) start_bist();
        R_QUEUE_EN:
          for (int d = 0; d < PORTS; d++) begin
            if (queue_en[r.index][d] && !data[d])
              empty_queue(r.index, d);
            if (!queue_en[r.index][d] && data[d]) begin
              for (int k = 0; k < emptied_count[r.index][d]; k++)
                pool[emptied_ring[r.index][d][(emptied_head[r.index][d] + k) % 256]].gone = 1'b1;
              emptied_count[r.index][d] = 0;
            end
            queue_en[r.index][d] = data[d];
          end
        R_QUEUE_REGION: begin
          region_base[r.port][r.egress] = int'(data[7:0]);
          region_size[r.port][r.egress] = int'(data[16:8]);
          empty_queue(r.port, r.egress);
        end
        R_MON_CFG: begin
          mon_ingress[r.index] = int'(data[2:0]);
          mon_egress[r.index] = int'(data[5:3]);
          mon_en[r.index] = data[8];
        end
        R_MON_BOUND: mon_bound[r.index] = longint'(data[16:0]);
        R_TABLE_LO: table_stage = data;
        R_TABLE_HI: begin
          bank[!active][r.index] = {data, table_stage};
          bank_known[!active][r.index] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    function void start_bist();
      for (int p = 0; p < PORTS; p++)
        for (int d = 0; d < PORTS; d++)
          empty_queue(p, d);
      table_valid = 1'b0;
      swap_pending = 1'b0;
      bist_state = 1;
      bist_open = win_open;
      bist_close = now;
      bist_flags = '0;
      bist_done = 1'b0;
    endfunction

    // APB access ends with pready. Returns 0 when the outcome is not one the model allows.
    function bit apb_close(bit err, logic [31:0] rdata);
      bit ok;
      bit was_reset;
      ok = 1'b1;
      evaluate_window();
      was_reset = win_reset_seen;
      if (win_write) begin
        if (err && !win_can_err) begin
          error($sformatf("APB write of %h to %h answered with pslverr", win_data, win_addr));
          ok = 1'b0;
        end
        if (!err && !win_can_ok) begin
          error($sformatf("APB write of %h to %h not answered with pslverr", win_data, win_addr));
          ok = 1'b0;
        end
        if (was_reset && !err) begin
          error($sformatf("APB write to %h across a core reset not answered with pslverr", win_addr));
          ok = 1'b0;
        end
      end else begin
        bit matched;
        matched = 1'b0;
        foreach (win_expect[k]) begin
          expect_t x;
          logic [31:0] v;
          x = win_expect[k];
          v = rdata & ~x.dc;
          if (x.err) begin
            if (err && rdata == 0)
              matched = 1'b1;
          end else if (!err && v >= (x.lo & ~x.dc) && v <= (x.hi & ~x.dc)) begin
            matched = 1'b1;
          end
        end
        if (!matched) begin
          string seen;
          seen = "";
          foreach (win_expect[k])
            if (k < 4)
              seen = {seen, win_expect[k].err ? " error" : $sformatf(" %h..%h/%h", win_expect[k].lo,
                                                                    win_expect[k].hi, win_expect[k].dc)};
          error($sformatf("APB read of %h returned %h%s, expected%s", win_addr, rdata,
                          err ? " with pslverr" : "", seen));
          ok = 1'b0;
        end
        if (!err && win_reg.kind == R_BIST_STATUS && rdata[16] && bist_state == 1)
          finish_bist();
      end
      if (inject_open)
        inject_close(win_write && !err && !was_reset);
      clear_window_flags();
      win_active = 1'b0;
      if (win_write && !err && !was_reset && !win_reset_late)
        apply_write(win_reg, win_data);
      // The macro keeps a table entry through the core reset. A TABLE_HI write cut by it may
      // have stored its entry or not, and one answered before it has.
      if (win_write && win_reg.kind == R_TABLE_HI) begin
        if (was_reset)
          bank_known[win_shadow][win_reg.index] = 1'b0;
        else if (win_reset_late && !err) begin
          bank[win_shadow][win_reg.index] = {win_data, win_stage};
          bank_known[win_shadow][win_reg.index] = 1'b1;
        end
      end
      inject_settle();
      return ok;
    endfunction

    // A write whose response was dropped by presetn: the bench reads it back and tells
    function void apb_abandon();
      inject_open = 1'b0;
      clear_window_flags();
      win_active = 1'b0;
    endfunction

    function void force_write(int address, logic [31:0] data);
      apply_write(decode(address, nmon), data);
    endfunction

  endclass

endpackage
