// ---------------------------------------------------------------------------
// export_ref_pkg.sv : transaction-level reference model of the export unit
// ---------------------------------------------------------------------------
package export_ref_pkg;

  import export_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [ENGINE_W-1:0] engine;
    logic [SEQ_W-1:0]    seq;
    logic [SLOT_W-1:0]   base;
    logic [COUNT_W-1:0]  count;
    logic [COUNT_W-1:0]  prim_count;
  } grant_record_t;

  typedef struct packed {
    logic [SEQ_W-1:0]   seq;
    logic [COUNT_W-1:0] vtx_count;
    logic [COUNT_W-1:0] prim_count;
  } request_t;

  typedef struct {
    int          due;
    int          taken;
    int          slot;
    int          kind;
    bit          defined;
    bit          either;
    bit [127:0]  value;
    bit [127:0]  other;
  } read_entry_t;

  // error flags as in the ERROR register
  localparam int ERR_COUNT_OVER   = 0;
  localparam int ERR_RELEASE_OVER = 1;
  localparam int ERR_BAD_KIND     = 2;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // xorshift64*, one sequence for each seed. Where one expression draws more
  // than once, the order of the draws is the simulator's, so simulators differ.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class export_ref_model;

    bit  rev_b0;
    int  errors   = 0;
    int  reported = 0;
    int  report_limit = 20;

    // grant sequencer
    int  next_seq;
    int  credit [ENGINES];
    int  base   [ENGINES];
    request_t waiting [ENGINES][$];

    // Grants in decision order. The engines' grant ports and the grant-order
    // list are both checked against this one list.
    grant_record_t decided [$];
    int  grant_seen;
    int  gol_popped;
    int  grants_since_reset;
    int  grants_to [ENGINES];
    bit [ENGINES-1:0] forbidden = '0;
    bit  grant_disabled = 1'b0;

    // slot ownership, oldest first
    // a release that reaches the credit with this edge's grant, else -1
    int  meeting     [ENGINES];

    bit  owned       [ENGINES][SLOTS];
    int  owned_tail  [ENGINES];
    int  owned_count [ENGINES];

    // slot storage per engine, kind and slot
    bit [127:0] store   [ENGINES][3][SLOTS];
    bit         defined [ENGINES][3][SLOTS];
    int         writer  [ENGINES][3][SLOTS];
    bit [127:0] by_port [ENGINES][3][SLOTS][2];
    bit         written [ENGINES][3][SLOTS][2];

    // reads in flight per engine, position port 0 and parameter port 1
    read_entry_t reads [ENGINES][2][$];
    int  reads_checked = 0;
    int  data_checked  = 0;
    int  min_latency   = 1 << 30;
    int  max_latency   = 0;

    // errors the fabric side must show
    bit [2:0] error_expected;

    function new(bit rev_b0_mode);
      rev_b0 = rev_b0_mode;
      reset_core();
      error_expected = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      if (reported < report_limit) begin
        reported++;
        $display("BENCH FAIL %t %s", $realtime, text);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void reset_core();
      next_seq           = 0;
      grant_seen         = 0;
      gol_popped         = 0;
      grants_since_reset = 0;
      decided.delete();
      for (int e = 0; e < ENGINES; e++) begin
        credit[e]      = SLOTS;
        meeting[e]     = -1;
        base[e]        = 0;
        owned_tail[e]  = 0;
        owned_count[e] = 0;
        grants_to[e]   = 0;
        waiting[e].delete();
        for (int s = 0; s < SLOTS; s++) begin
          owned[e][s] = 1'b0;
          for (int k = 0; k < 3; k++) begin
            defined[e][k][s]    = 1'b0;
            writer[e][k][s]     = 0;
            written[e][k][s][0] = 1'b0;
            written[e][k][s][1] = 1'b0;
          end
        end
      end
    endfunction

    // reads taken before the slice reset whose data falls after it are lost
    function void drop_reads_from(int edge_number);
      for (int e = 0; e < ENGINES; e++)
        for (int p = 0; p < 2; p++)
          while (reads[e][p].size() > 0 && reads[e][p][$].due >= edge_number)
            void'(reads[e][p].pop_back());
    endfunction

    // ------------------------------------------------------------------------
    // Requests, grants and the grant-order list
    // ------------------------------------------------------------------------

    function void take_request(int engine, request_t request);
      waiting[engine].push_back(request);
    endfunction

    function int clamp(int count);
      return (count > MAX_COUNT) ? MAX_COUNT : count;
    endfunction

    function int pending_requests();
      int total = 0;
      for (int e = 0; e < ENGINES; e++)
        total += waiting[e].size();
      return total;
    endfunction

    function int gol_count();
      return decided.size() - gol_popped;
    endfunction

    // next grant in order, with room, list space and control checked
    function void decide();
      grant_record_t record;
      int            engine = -1;
      int            count;
      int            slot;

      for (int e = 0; e < ENGINES; e++)
        if (engine < 0 && waiting[e].size() > 0 && waiting[e][0].seq == SEQ_W'(next_seq))
          engine = e;
      if (engine < 0) begin
        fail($sformatf("grant seen but no waiting request carries sequence %0d", next_seq));
        record = '0;
        decided.push_back(record);
        return;
      end

      count = clamp(int'(waiting[engine][0].vtx_count));
      if (rev_b0 ? (credit[engine] < count) : (credit[engine] < MAX_COUNT))
        fail($sformatf("grant of sequence %0d to engine %0d without room: credit %0d, count %0d",
                       next_seq, engine, credit[engine], count));
      if (gol_count() >= GOL_DEPTH)
        fail($sformatf("grant of sequence %0d while the grant-order list holds %0d records",
                       next_seq, gol_count()));
      if (grant_disabled)
        fail($sformatf("grant of sequence %0d while CTRL.GRANT_EN is 0", next_seq));
      if (forbidden[engine])
        fail($sformatf("grant of sequence %0d to engine %0d while it is held", next_seq, engine));
      if (int'(waiting[engine][0].vtx_count) > MAX_COUNT)
        error_expected[ERR_COUNT_OVER] = 1'b1;

      // room was checked before a release that meets the grant
      if (meeting[engine] >= 0) begin
        take_release(engine, meeting[engine]);
        meeting[engine] = -1;
      end

      // No slot may belong to two outstanding grants. A new grant also
      // ends the freedom of order between the ports for its slots.
      for (int i = 0; i < count; i++) begin
        slot = (base[engine] + i) % SLOTS;
        if (owned[engine][slot])
          fail($sformatf("engine %0d slot %0d granted twice (sequence %0d)", engine, slot, next_seq));
        owned[engine][slot] = 1'b1;
        for (int k = 0; k < 3; k++) begin
          written[engine][k][slot][0] = 1'b0;
          written[engine][k][slot][1] = 1'b0;
        end
      end
      owned_count[engine] += count;

      record.engine     = ENGINE_W'(engine);
      record.seq        = SEQ_W'(next_seq);
      record.base       = SLOT_W'(base[engine]);
      record.count      = COUNT_W'(count);
      record.prim_count = waiting[engine][0].prim_count;
      decided.push_back(record);

      base[engine]   = (base[engine] + count) % SLOTS;
      credit[engine] = credit[engine] - count;
      next_seq       = (next_seq + 1) % 256;
      grants_since_reset++;
      grants_to[engine]++;
      void'(waiting[engine].pop_front());
    endfunction

    function grant_record_t observe_grant(int engine, int seq, int first, int count);
      grant_record_t record;
      if (grant_seen == decided.size())
        decide();
      record = decided[grant_seen];
      grant_seen++;
      if (int'(record.engine) != engine || int'(record.seq) != seq ||
          int'(record.base) != first || int'(record.count) != count)
        fail($sformatf("grant on engine %0d: seq %0d base %0d count %0d, expected engine %0d seq %0d base %0d count %0d",
                       engine, seq, first, count, record.engine, record.seq, record.base, record.count));
      return record;
    endfunction

    function grant_record_t observe_gol(grant_record_t seen);
      grant_record_t record;
      if (gol_popped == decided.size())
        decide();
      record = decided[gol_popped];
      gol_popped++;
      if (seen !== record)
        fail($sformatf("grant-order record: engine %0d seq %0d base %0d count %0d prims %0d, expected %0d %0d %0d %0d %0d",
                       seen.engine, seen.seq, seen.base, seen.count, seen.prim_count,
                       record.engine, record.seq, record.base, record.count, record.prim_count));
      return record;
    endfunction

    // ------------------------------------------------------------------------
    // Releases
    // ------------------------------------------------------------------------

    // releases that met no grant
    function void settle_releases();
      for (int e = 0; e < ENGINES; e++)
        if (meeting[e] >= 0) begin
          take_release(e, meeting[e]);
          meeting[e] = -1;
        end
    endfunction

    function void take_release(int engine, int count);
      int freed;
      if (credit[engine] + count > SLOTS) begin
        credit[engine] = SLOTS;
        error_expected[ERR_RELEASE_OVER] = 1'b1;
      end else begin
        credit[engine] += count;
      end

      // the oldest slots are the ones released
      freed = (count > owned_count[engine]) ? owned_count[engine] : count;
      for (int i = 0; i < freed; i++) begin
        owned[engine][owned_tail[engine]] = 1'b0;
        owned_tail[engine] = (owned_tail[engine] + 1) % SLOTS;
      end
      owned_count[engine] -= freed;
      if (owned_count[engine] == 0)
        owned_tail[engine] = base[engine];
    endfunction

    // ------------------------------------------------------------------------
    // Exports and reads
    // ------------------------------------------------------------------------

    // The two ports may land exports to one slot and kind in either order,
    // so a read may return the newest export of either port, provided both
    // ports wrote the slot since its last grant.
    function void take_export(int engine, int slot, int kind, int port, bit [127:0] data);
      if (kind == 3) begin
        error_expected[ERR_BAD_KIND] = 1'b1;
        return;
      end
      store[engine][kind][slot]         = data;
      writer[engine][kind][slot]        = port;
      defined[engine][kind][slot]       = 1'b1;
      by_port[engine][kind][slot][port] = data;
      written[engine][kind][slot][port] = 1'b1;
    endfunction

    function void take_read(int engine, int port, int slot, int kind, int edge_number);
      read_entry_t entry;
      entry.due     = edge_number + READ_LATENCY;
      entry.taken   = edge_number;
      entry.slot    = slot;
      entry.kind    = kind;
      entry.defined = defined[engine][kind][slot];
      entry.value   = store[engine][kind][slot];
      entry.either  = written[engine][kind][slot][0] && written[engine][kind][slot][1];
      entry.other   = by_port[engine][kind][slot][1 - writer[engine][kind][slot]];
      reads[engine][port].push_back(entry);
    endfunction

    function void check_read_data(int engine, int port, int edge_number, bit valid, logic [127:0] data);
      read_entry_t entry;
      string       name = (port == 0) ? "position" : "parameter";
      bit          due  = reads[engine][port].size() > 0 && reads[engine][port][0].due == edge_number;

      // the latency figure is taken from rdata_valid against the oldest read
      if (valid === 1'b1 && reads[engine][port].size() > 0) begin
        if (edge_number - reads[engine][port][0].taken > max_latency)
          max_latency = edge_number - reads[engine][port][0].taken;
        if (edge_number - reads[engine][port][0].taken < min_latency)
          min_latency = edge_number - reads[engine][port][0].taken;
      end

      if (reads[engine][port].size() > 0 && reads[engine][port][0].due < edge_number) begin
        fail($sformatf("engine %0d %s read of slot %0d lost", engine, name, reads[engine][port][0].slot));
        void'(reads[engine][port].pop_front());
        return;
      end
      if (!due) begin
        if (valid !== 1'b0)
          fail($sformatf("engine %0d %s rdata_valid is %b with no read due", engine, name, valid));
        return;
      end

      entry = reads[engine][port].pop_front();
      reads_checked++;
      if (valid !== 1'b1) begin
        fail($sformatf("engine %0d %s read of slot %0d kind %0d taken at edge %0d: no rdata_valid at edge %0d",
                       engine, name, entry.slot, entry.kind, entry.taken, edge_number));
        return;
      end
      if (!entry.defined)
        return;
      data_checked++;
      if (data !== entry.value && !(entry.either && data === entry.other))
        fail($sformatf("engine %0d %s read of slot %0d kind %0d taken at edge %0d: data %h, expected %h",
                       engine, name, entry.slot, entry.kind, entry.taken, data, entry.value));
    endfunction

    function int reads_in_flight();
      int total = 0;
      for (int e = 0; e < ENGINES; e++)
        for (int p = 0; p < 2; p++)
          total += reads[e][p].size();
      return total;
    endfunction

  endclass

endpackage
