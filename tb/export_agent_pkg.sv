// ---------------------------------------------------------------------------
// export_agent_pkg.sv : shader engine, assembly and distributor agents
// ---------------------------------------------------------------------------
package export_agent_pkg;

  import export_pkg::*;
  import export_ref_pkg::*;

  // export orders of the shader engine
  typedef enum int {
    ORDER_INTERLEAVED,
    ORDER_KIND_BY_KIND,
    ORDER_SHUFFLED
  } export_order_t;

  typedef struct {
    int slot;
    int kind;
    int seq;
  } export_item_t;

  typedef struct {
    int slot;
    int kind;
    bit early;
  } read_target_t;

  // ==========================================================================
  // Shader engine
  // ==========================================================================

  class shader_engine_agent;

    int            engine;
    random_source  random;
    bit            rev_b0;

    // requests
    request_t      to_send [$];
    bit            req_valid;
    request_t      req_current;
    int            req_percent = 100;

    // exports
    export_order_t order = ORDER_INTERLEAVED;
    bit            export_grants = 1'b1;
    int            valid_percent = 100;
    int            repeat_percent = 0;
    export_item_t  port_items [2][$];
    int            items_left [256];
    bit            finished   [256];
    bit            ready_prev [2];
    bit            exp_valid  [2];
    int            exp_slot   [2];
    int            exp_kind   [2];
    bit [127:0]    exp_data   [2];
    int            exports_sent = 0;

    function new(int engine_index, random_source source, bit rev_b0_mode);
      engine = engine_index;
      random = source;
      rev_b0 = rev_b0_mode;
      reset();
    endfunction

    function void reset();
      to_send.delete();
      req_valid = 1'b0;
      for (int p = 0; p < 2; p++) begin
        port_items[p].delete();
        ready_prev[p] = 1'b0;
        exp_valid[p]  = 1'b0;
      end
      for (int s = 0; s < 256; s++) begin
        items_left[s] = 0;
        finished[s]   = 1'b0;
      end
    endfunction

    function void add_request(int seq, int vtx_count, int prim_count);
      request_t request;
      request.seq        = SEQ_W'(seq);
      request.vtx_count  = COUNT_W'(vtx_count);
      request.prim_count = COUNT_W'(prim_count);
      to_send.push_back(request);
    endfunction

    // a free export outside any grant
    function void add_export(int port, int slot, int kind);
      export_item_t item;
      item.slot = slot;
      item.kind = kind;
      item.seq  = -1;
      port_items[port].push_back(item);
    endfunction

    function int items_waiting();
      return port_items[0].size() + port_items[1].size();
    endfunction

    function bit idle();
      return to_send.size() == 0 && !req_valid && items_waiting() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Grant to export items
    // ------------------------------------------------------------------------

    function void push_item(int slot, int kind, int seq);
      export_item_t item;
      item.slot = slot;
      item.kind = kind;
      item.seq  = seq;
      port_items[slot % 2].push_back(item);
      items_left[seq]++;
    endfunction

    function void take_grant(int seq, int first, int count);
      int slots [2][$];
      int slot;

      finished[seq]   = 1'b0;
      items_left[seq] = 0;
      if (!export_grants || count == 0) begin
        finished[seq] = 1'b1;
        return;
      end

      // port 0 takes even slots and port 1 odd ones
      for (int i = 0; i < count; i++) begin
        slot = (first + i) % SLOTS;
        slots[slot % 2].push_back(slot);
      end

      for (int p = 0; p < 2; p++) begin
        case (order)
          ORDER_KIND_BY_KIND: begin
            for (int chunk = 0; chunk < slots[p].size(); chunk += 64)
              for (int kind = 0; kind < 3; kind++)
                for (int i = chunk; i < chunk + 64 && i < slots[p].size(); i++)
                  push_item(slots[p][i], kind, seq);
          end
          ORDER_SHUFFLED: begin
            for (int i = 0; i < slots[p].size(); i++) begin
              int kinds [3] = '{0, 1, 2};
              for (int j = 2; j > 0; j--) begin
                int pick = random.below(j + 1);
                int keep = kinds[j];
                kinds[j]    = kinds[pick];
                kinds[pick] = keep;
              end
              for (int k = 0; k < 3; k++) begin
                push_item(slots[p][i], kinds[k], seq);
                if (random.chance(repeat_percent))
                  push_item(slots[p][i], kinds[k], seq);
              end
            end
          end
          default: begin
            for (int i = 0; i < slots[p].size(); i++)
              for (int kind = 0; kind < 3; kind++)
                push_item(slots[p][i], kind, seq);
          end
        endcase
      end
    endfunction

    // ------------------------------------------------------------------------
    // Drive, at the falling edge before the cycle
    // ------------------------------------------------------------------------

    function void drive(bit ready_now [2]);
      export_item_t item;
      bit           allowed;

      if (!req_valid && to_send.size() > 0 && random.chance(req_percent)) begin
        req_current = to_send.pop_front();
        req_valid   = 1'b1;
      end

      for (int p = 0; p < 2; p++) begin
        // A0 engines look at ready in the cycle, B0 engines one cycle late
        allowed      = rev_b0 ? ready_prev[p] : ready_now[p];
        exp_valid[p] = 1'b0;
        if (allowed && port_items[p].size() > 0 && random.chance(valid_percent)) begin
          item         = port_items[p].pop_front();
          exp_valid[p] = 1'b1;
          exp_slot[p]  = item.slot;
          exp_kind[p]  = item.kind;
          exp_data[p]  = random.word128();
          exports_sent++;
          if (item.seq >= 0) begin
            items_left[item.seq]--;
            if (items_left[item.seq] == 0)
              finished[item.seq] = 1'b1;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sample, at the rising edge
    // ------------------------------------------------------------------------

    function void sample(bit ready [2], bit req_taken);
      for (int p = 0; p < 2; p++)
        ready_prev[p] = ready[p];
      if (req_taken)
        req_valid = 1'b0;
    endfunction

  endclass

  // ==========================================================================
  // Primitive assembly, one per slice
  // ==========================================================================

  class primitive_assembly_agent;

    int            engine;
    random_source  random;

    // 0 random reads, 1 every cycle with the banks taken in turn,
    // 2 every cycle on lock_bank alone, 3 one slot and kind in every
    // fixed_interval cycles unless paused
    int            mode         = 0;
    int            lock_bank    = 0;
    read_target_t  fixed;
    bit            paused       = 1'b0;
    int            fixed_interval = 1;
    int            read_percent = 0;
    int            verify_percent = 80;
    bit            verify_all = 1'b0;
    bit            draining   = 1'b0;

    // slot ownership as the pins show it, for the read order check
    export_ref_model model;
    int            grant_edge  [SLOTS];
    int            export_edge [3][SLOTS];
    int            early_reads = 0;

    read_target_t  verify [2][$];
    read_target_t  recent [6][$];
    read_target_t  direct [2][$];

    bit            pos_valid;
    int            pos_slot;
    bit            pos_early;
    bit            attr_valid;
    int            attr_slot;
    int            attr_sel;
    bit            attr_early;
    bit            pos_judge  = 1'b0;
    bit            attr_judge = 1'b0;

    function new(int engine_index, random_source source);
      engine = engine_index;
      random = source;
      reset();
    endfunction

    function void reset();
      pos_valid  = 1'b0;
      attr_valid = 1'b0;
      pos_judge  = 1'b0;
      attr_judge = 1'b0;
      for (int p = 0; p < 2; p++) begin
        verify[p].delete();
        direct[p].delete();
      end
      for (int b = 0; b < 6; b++)
        recent[b].delete();
      for (int s = 0; s < SLOTS; s++) begin
        grant_edge[s] = -1;
        for (int k = 0; k < 3; k++)
          export_edge[k][s] = -1;
      end
    endfunction

    function int bank_of(int slot, int kind);
      return (kind == 0) ? slot % 2 : 2 + 2 * (kind - 1) + slot % 2;
    endfunction

    function void note_export(int slot, int kind, int edge_number);
      read_target_t target;
      int           bank;
      if (kind == 3)
        return;
      export_edge[kind][slot] = edge_number;
      target.slot = slot;
      target.kind = kind;
      bank        = bank_of(slot, kind);
      recent[bank].push_back(target);
      if (recent[bank].size() > 24)
        void'(recent[bank].pop_front());
      if (verify_all)
        verify[(kind == 0) ? 0 : 1].push_back(target);
    endfunction

    // early marks a read that the run makes before the export on purpose
    function void add_read(int slot, int kind, bit early = 1'b0);
      read_target_t target;
      target.slot  = slot;
      target.kind  = kind;
      target.early = early;
      direct[(kind == 0) ? 0 : 1].push_back(target);
    endfunction

    function bit idle();
      return !pos_valid && !attr_valid && direct[0].size() == 0 && direct[1].size() == 0 &&
             verify[0].size() == 0 && verify[1].size() == 0;
    endfunction

    // a read of one bank: the export on the pins, the newest one, or an older one
    function read_target_t pick_in_bank(int bank, int current_slot [2], int current_kind [2], bit current_valid [2]);
      read_target_t target;
      for (int p = 0; p < 2; p++)
        if (current_valid[p] && current_kind[p] != 3 && bank_of(current_slot[p], current_kind[p]) == bank &&
            random.chance(30)) begin
          target.slot = current_slot[p];
          target.kind = current_kind[p];
          return target;
        end
      if (recent[bank].size() > 0) begin
        if (random.chance(60))
          target = recent[bank][recent[bank].size() - 1];
        else
          target = recent[bank][random.below(recent[bank].size())];
        if (read_allowed(target.slot, target.kind))
          return target;
      end

      // any slot of the bank that no grant holds unexported, else no read
      target.kind = (bank < 2) ? 0 : 1 + (bank - 2) / 2;
      for (int i = 0; i < 8; i++) begin
        target.slot = 2 * random.below(SLOTS / 2) + bank % 2;
        if (read_allowed(target.slot, target.kind))
          return target;
      end
      target.slot = -1;
      return target;
    endfunction

    function read_target_t pick_random(int port, int current_slot [2], int current_kind [2], bit current_valid [2]);
      read_target_t target;
      int           bank;
      // an export whose slot was granted again since is not read
      if (verify[port].size() > 0 && (draining || random.chance(verify_percent))) begin
        target = verify[port].pop_front();
        if (read_allowed(target.slot, target.kind))
          return target;
      end
      bank = (port == 0) ? random.below(2) : 2 + random.below(4);
      return pick_in_bank(bank, current_slot, current_kind, current_valid);
    endfunction

    function void drive(int cycle, int current_slot [2], int current_kind [2], bit current_valid [2]);
      read_target_t target;

      if (!pos_valid) begin
        if (direct[0].size() > 0) begin
          target    = direct[0].pop_front();
          pos_valid = 1'b1;
        end else if (mode == 1) begin
          target    = pick_in_bank(cycle % 2, current_slot, current_kind, current_valid);
          pos_valid = 1'b1;
        end else if (mode == 2) begin
          if (lock_bank < 2) begin
            target    = pick_in_bank(lock_bank, current_slot, current_kind, current_valid);
            pos_valid = 1'b1;
          end
        end else if (mode == 3) begin
          if (fixed.kind == 0 && !paused && cycle % fixed_interval == 0) begin
            target    = fixed;
            pos_valid = 1'b1;
          end
        end else if (random.chance(read_percent) || verify[0].size() > (draining ? 0 : 8)) begin
          target    = pick_random(0, current_slot, current_kind, current_valid);
          pos_valid = 1'b1;
        end
        if (pos_valid && target.slot < 0)
          pos_valid = 1'b0;
        if (pos_valid) begin
          pos_slot  = target.slot;
          pos_early = target.early;
        end
      end

      if (!attr_valid) begin
        if (direct[1].size() > 0) begin
          target     = direct[1].pop_front();
          attr_valid = 1'b1;
        end else if (mode == 1) begin
          target     = pick_in_bank(2 + cycle % 4, current_slot, current_kind, current_valid);
          attr_valid = 1'b1;
        end else if (mode == 2) begin
          if (lock_bank >= 2) begin
            target     = pick_in_bank(lock_bank, current_slot, current_kind, current_valid);
            attr_valid = 1'b1;
          end
        end else if (mode == 3) begin
          if (fixed.kind != 0 && !paused && cycle % fixed_interval == 0) begin
            target     = fixed;
            attr_valid = 1'b1;
          end
        end else if (random.chance(read_percent) || verify[1].size() > (draining ? 0 : 8)) begin
          target     = pick_random(1, current_slot, current_kind, current_valid);
          attr_valid = 1'b1;
        end
        if (attr_valid && target.slot < 0)
          attr_valid = 1'b0;
        if (attr_valid) begin
          attr_slot  = target.slot;
          attr_sel   = target.kind - 1;
          attr_early = target.early;
        end
      end
    endfunction

    function void sample(bit pos_taken, bit attr_taken);
      pos_judge  = pos_taken;
      attr_judge = attr_taken;
      if (pos_taken)
        pos_valid = 1'b0;
      if (attr_taken)
        attr_valid = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Read order against grants and exports
    // ------------------------------------------------------------------------

    // A grant record gives order and space, not leave to read. A slot granted
    // since reset may be read from the cycle its export for that grant is
    // taken on.
    function void note_grant(int first, int count, int edge_number);
      for (int i = 0; i < count; i++)
        grant_edge[(first + i) % SLOTS] = edge_number;
    endfunction

    function bit read_allowed(int slot, int kind);
      return grant_edge[slot] < 0 || export_edge[kind][slot] >= grant_edge[slot];
    endfunction

    function void judge_read(int slot, int kind, bit early, int edge_number);
      if (early) begin
        if (!read_allowed(slot, kind))
          early_reads++;
        return;
      end
      read_after_export : assert (read_allowed(slot, kind))
        else model.fail($sformatf("engine %0d read of slot %0d kind %0d at edge %0d comes before its export %s",
                                  engine, slot, kind, edge_number,
                                  $sformatf("(granted at edge %0d, last export at edge %0d)", grant_edge[slot],
                                            export_edge[kind][slot])));
    endfunction

    // after the exports and grants of the same edge are noted
    function void judge_reads(int edge_number);
      if (pos_judge)
        judge_read(pos_slot, 0, pos_early, edge_number);
      if (attr_judge)
        judge_read(attr_slot, 1 + attr_sel, attr_early, edge_number);
      pos_judge  = 1'b0;
      attr_judge = 1'b0;
    endfunction

  endclass

  // ==========================================================================
  // Primitive distributor
  // ==========================================================================

  class primitive_distributor_agent;

    random_source       random;
    shader_engine_agent engines [ENGINES];

    int                 gol_ready_percent = 100;
    int                 release_percent   = 100;
    int                 release_delay     = 8;
    bit                 auto_release      = 1'b1;

    bit                 gol_ready;
    grant_record_t      popped  [$];
    int                 waited;
    bit                 rel_valid;
    int                 rel_engine;
    int                 rel_count;
    int                 direct_engine [$];
    int                 direct_count  [$];

    function new(random_source source);
      random = source;
      reset();
    endfunction

    function void reset();
      gol_ready = 1'b0;
      rel_valid = 1'b0;
      waited    = 0;
      popped.delete();
      direct_engine.delete();
      direct_count.delete();
    endfunction

    function void add_release(int engine, int count);
      direct_engine.push_back(engine);
      direct_count.push_back(count);
    endfunction

    function bit idle();
      return !rel_valid && popped.size() == 0 && direct_engine.size() == 0;
    endfunction

    function void drive();
      grant_record_t record;

      gol_ready = random.chance(gol_ready_percent);

      if (rel_valid)
        return;
      if (direct_engine.size() > 0) begin
        rel_engine = direct_engine.pop_front();
        rel_count  = direct_count.pop_front();
        rel_valid  = 1'b1;
        return;
      end

      // release each record in list order once its engine has exported it
      if (!auto_release || popped.size() == 0)
        return;
      record = popped[0];
      if (!engines[record.engine].finished[record.seq]) begin
        waited = 0;
        return;
      end
      waited++;
      if (waited > release_delay && random.chance(release_percent)) begin
        void'(popped.pop_front());
        engines[record.engine].finished[record.seq] = 1'b0;
        rel_engine = record.engine;
        rel_count  = record.count;
        rel_valid  = 1'b1;
        waited     = 0;
      end
    endfunction

    function void sample(bit gol_taken, grant_record_t record, bit rel_taken);
      if (gol_taken)
        popped.push_back(record);
      if (rel_taken)
        rel_valid = 1'b0;
    endfunction

  endclass

endpackage
