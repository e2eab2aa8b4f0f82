// Random numbers, slot tables and traffic patterns for the xsw testbench
package xsw_tb_pkg;

  import xsw_model_pkg::*;

  typedef logic [63:0] table_t[SLOTS];
  typedef bit pattern_t[SLOTS];

  // xorshift64*, so that every simulator draws the same traffic for a seed
  class xsw_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'(next64() % longint'(limit));
    endfunction

    function logic [263:0] beat();
      logic [319:0] value;
      for (int k = 0; k < 5; k++)
        value[64 * k +: 64] = next64();
      return value[263:0];
    endfunction

    function void shuffle(ref int items[6]);
      for (int k = 5; k > 0; k--) begin
        int j;
        int t;
        j = below(k + 1);
        t = items[k];
        items[k] = items[j];
        items[j] = t;
      end
    endfunction
  endclass

  function automatic table_t empty_table();
    table_t entries;
    for (int s = 0; s < SLOTS; s++)
      entries[s] = '0;
    return entries;
  endfunction

  // Slots of a rate spread evenly over the frame, rate of 112 at most 40
  function automatic pattern_t spread(int rate, int offset);
    pattern_t flags;
    for (int s = 0; s < SLOTS; s++) begin
      int p;
      p = (s + offset) % SLOTS;
      flags[s] = ((p + 1) * rate) / SLOTS > (p * rate) / SLOTS;
    end
    return flags;
  endfunction

  // 40 slots with gaps of three and every fifth gap two, so slots 0, 3, 6 are
  // granted and slots 1, 2 are not
  function automatic pattern_t gapped_forty();
    pattern_t flags;
    int slot;
    for (int s = 0; s < SLOTS; s++)
      flags[s] = 1'b0;
    slot = 0;
    for (int k = 0; k < 40; k++) begin
      flags[slot] = 1'b1;
      slot += (k % 5 == 4) ? 2 : 3;
    end
    return flags;
  endfunction

  function automatic int pattern_count(pattern_t flags);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      count += flags[s];
    return count;
  endfunction

  // Full load: ingress i sends 50G to first[i] in slots 0 to 55 and 50G to
  // second[i] in slots 56 to 111. Each 56-slot half of a spread of 40 holds
  // exactly 20 grants, so every egress also gets 40.
  function automatic table_t workload_table(int first[6], int second[6]);
    table_t entries;
    entries = empty_table();
    for (int i = 0; i < PORTS; i++) begin
      pattern_t flags;
      flags = spread(40, i);
      for (int s = 0; s < SLOTS; s++)
        if (flags[s])
          entries[s] = make_grant(entries[s], s < SLOTS / 2 ? first[i] : second[i], i);
    end
    return entries;
  endfunction

  // Every ingress toward every egress: ingress i holds 36 spread slots and sends to egress
  // i + b in the b-th sixth of the frame, so no egress is granted twice in a slot
  function automatic table_t mesh_table();
    table_t entries;
    entries = empty_table();
    for (int i = 0; i < PORTS; i++) begin
      pattern_t flags;
      flags = spread(36, 5 * i);
      for (int s = 0; s < SLOTS; s++)
        if (flags[s])
          entries[s] = make_grant(entries[s], (i + s / 19) % PORTS, i);
    end
    return entries;
  endfunction

  // Ingress i granted on the slots of flags, toward the egresses in turn
  function automatic table_t add_client(table_t entries, pattern_t flags, int ingress, int egresses[$]);
    int turn;
    turn = 0;
    for (int s = 0; s < SLOTS; s++)
      if (flags[s]) begin
        entries[s] = make_grant(entries[s], egresses[turn % egresses.size()], ingress);
        turn++;
      end
    return entries;
  endfunction

  // Shortest path to the worst backlog (three beats staged) found by the backlog
  // search, laid into five 20-slot blocks of one frame. A read of slot s reserves the
  // buffer at the same edge as a transfer in phase s + 4, hence the shift.
  localparam string WORST_TRANSFERS = "1010101010";
  localparam string WORST_READS = "0011011011";

  function automatic bit worst_block(string flags, int phase);
    return phase < 100 && phase % 20 < 10 && flags[phase % 20 % 10] == "1";
  endfunction

  function automatic table_t stress_table();
    pattern_t flags;
    for (int s = 0; s < SLOTS; s++)
      flags[s] = worst_block(WORST_READS, s);
    return add_client(empty_table(), flags, 0, '{0, 1, 2, 3, 4, 5});
  endfunction

  function automatic pattern_t stress_arrivals();
    pattern_t flags;
    for (int s = 0; s < SLOTS; s++)
      flags[s] = worst_block(WORST_TRANSFERS, (s - 4 + SLOTS) % SLOTS);
    return flags;
  endfunction

endpackage
