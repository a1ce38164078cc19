// Bogra-VRS testbench neighbour models and scoreboard

package vrs_tb_pkg;

  import vrs_model::*;

  localparam int DEPTH_W = LANES * 24;
  localparam logic [1:0] RATE_1X1_CODE = 2'd0;

  // depth-cache fill rules
  localparam int STORE_RANDOM = 0;
  localparam int STORE_NEAR = 1;
  localparam int STORE_PASSING = 2;

  // export plan entry
  typedef struct {
    beat_t beat;
    int not_before;
    int return_delay;
    int return_not_before;
    bit return_tag_override;
    logic [5:0] return_tag;
    int accept_cycle;
  } export_item_t;

  // mask write plan entry
  typedef struct {
    logic [5:0] slot;
    logic [15:0] mask;
    int not_before;
  } mask_item_t;

  // return delay codes
  localparam int RETURN_WITH_EXPORT = -1;
  localparam int RETURN_EARLY = -2;

  // one joined quad awaiting its outputs
  class vrs_quad;
    int tile;
    int serial;
    int accept_cycle;
    beat_t beat;
    logic [15:0] coverage;
    depth_bus_t stored;
    vrs_result candidates[$];
    bit depth_write_seen;
    bit released;
    int words_left;
    bit first_word_seen;
    logic [3:0] folds;
    bit in_window;
    logic [15:0] written_mask;
    int full_words;

    function new(int tile, int serial, int accept_cycle, beat_t beat, logic [15:0] coverage, depth_bus_t stored);
      this.tile = tile;
      this.serial = serial;
      this.accept_cycle = accept_cycle;
      this.beat = beat;
      this.coverage = coverage;
      this.stored = stored;
      depth_write_seen = 0;
      released = 0;
      words_left = 0;
      first_word_seen = 0;
      folds = 4'hF;
      in_window = 0;
      written_mask = 16'h0000;
      full_words = 0;
    endfunction

    function void add_candidate(config_t cfg);
      foreach (candidates[index])
        if (candidates[index].cfg.depth_write == cfg.depth_write &&
            candidates[index].cfg.depth_func == cfg.depth_func &&
            candidates[index].cfg.hash_select == cfg.hash_select) return;
      candidates.push_back(expand(beat, coverage, stored, cfg, tile));
    endfunction

    function bit words_agree();
      foreach (candidates[index])
        if (!candidates[index].same_words(candidates[0])) return 0;
      return 1;
    endfunction

    // keep candidates matching the depth write
    function int filter_depth_write(depth_bus_t depth, logic [15:0] mask, logic [5:0] tag);
      vrs_result kept[$];
      foreach (candidates[index])
        if (candidates[index].dpw_depth === depth && candidates[index].dpw_mask === mask &&
            candidates[index].dpw_tag === tag)
          kept.push_back(candidates[index]);
      if (kept.size() > 0) candidates = kept;
      return kept.size();
    endfunction
  endclass

  // one expected word at one bank
  class vrs_expected_word;
    vrs_quad quad;
    word_t word;

    function new(vrs_quad quad, word_t word);
      this.quad = quad;
      this.word = word;
    endfunction
  endclass

  // neighbour models and scoreboard
  class vrs_board;

    // port values
    logic [TILES-1:0] exp_valid;
    logic [TILES-1:0] exp_ready;
    logic [TILES*BEAT_W-1:0] exp_data;
    logic [TILES-1:0] msk_valid;
    logic [TILES-1:0] msk_ready;
    logic [TILES*6-1:0] msk_slot;
    logic [TILES*16-1:0] msk_mask;
    logic [TILES-1:0] dpr_valid;
    logic [TILES-1:0] dpr_ready;
    logic [TILES*DEPTH_W-1:0] dpr_depth;
    logic [TILES*6-1:0] dpr_tag;
    logic [TILES-1:0] dpw_valid;
    logic [TILES-1:0] dpw_ready;
    logic [TILES*DEPTH_W-1:0] dpw_depth;
    logic [TILES*16-1:0] dpw_mask;
    logic [TILES*6-1:0] dpw_tag;
    logic [BANKS-1:0] bank_valid;
    logic [BANKS-1:0] bank_ready;
    logic [BANKS*WORD_W-1:0] bank_data;

    // outputs at the previous edge
    bit history_valid;
    logic [TILES-1:0] last_dpw_stall;
    logic [TILES*DEPTH_W-1:0] last_dpw_depth;
    logic [TILES*16-1:0] last_dpw_mask;
    logic [TILES*6-1:0] last_dpw_tag;
    logic [BANKS-1:0] last_bank_stall;
    logic [BANKS*WORD_W-1:0] last_bank_data;

    // run control
    string test_name;
    string case_name;
    int seed;
    int cycle;
    int cycle_limit;
    bit monitor_on;
    bit drivers_on;
    bit failed;
    bit strict_timing;
    bit mask_ready_required;
    longint unsigned random_state;

    // neighbour queues
    export_item_t plan [TILES][$];
    int export_next [TILES];
    int export_accepted [TILES];
    bit export_holding [TILES];
    int return_next [TILES];
    int returns_accepted [TILES];
    bit return_holding [TILES];
    mask_item_t mask_plan [TILES][$];
    bit mask_holding [TILES];

    // scoreboard
    logic [15:0] pending_coverage [TILES][$];
    depth_bus_t pending_depth [TILES][$];
    logic [5:0] pending_tag [TILES][$];
    int paired [TILES];
    vrs_coverage coverage [TILES];
    vrs_quad quads [TILES][$];
    int depth_write_index [TILES];
    int release_index [TILES];
    vrs_expected_word expected_words [TILES][BANKS][$];
    logic [2:0] error_expected [TILES];
    int bank_count [BANKS];
    int exports_total;
    int exports_dropped;
    int depth_writes_total;
    int words_total;
    int mask_writes_total;
    int last_serial [logic [25:0]];
    int owner_tile [logic [25:0]];
    bit masks_used [logic [15:0]];

    // depth cache
    logic [95:0] depth_store [logic [25:0]];
    int lock_owner [logic [25:0]];
    int store_policy;

    // configuration
    vrs_registers registers;
    config_t core_candidates [$];

    // traffic knobs
    int export_gap_percent;
    int mask_gap_percent;
    int return_gap_percent;
    int bank_ready_percent [BANKS];
    int dpw_ready_percent [TILES];

    // measurements
    int window_start;
    int window_end;
    int window_words;
    int word_latency [$];
    int depth_write_latency [$];
    bit log_arrivals;
    int arrival_source [BANKS][$];

    // last arrival of each fine quad, kept while keep_arrivals is set
    bit keep_arrivals;
    int arrival_cycle [logic [25:0]];
    word_t delivered_word [logic [25:0]];

    // every word taken for one fine quad, while watch_on is set
    bit watch_on;
    logic [25:0] watch_addr;
    word_t watched_words [$];
    int watched_banks [$];
    int watched_cycles [$];

    // window counts of the full-load runs
    int window_exports [TILES];
    int window_exports_2x2 [TILES];
    int window_exports_full [TILES];
    int window_tile_words [TILES];
    bit window_colors [TILES][logic [127:0]];
    bit window_depths [TILES][depth_bus_t];
    int window_grants [BANKS];

    // injected bank stall, bench fault only
    int fault_bank;
    int fault_bank_cycle;

    // random numbers
    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % $unsigned(high - low + 1));
    endfunction

    function bit chance(int percent);
      if (percent <= 0) return 0;
      if (percent >= 100) return 1;
      return random_range(0, 99) < percent;
    endfunction

    // failure report
    function void fail(string reason);
      if (failed) return;
      if (case_name != "") reason = {case_name, ": ", reason};
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
      failed = 1;
      $finish;
    endfunction

    function void progress(string text);
      if (case_name != "") $display("[%0d] %s: %s: %s", cycle, test_name, case_name, text);
      else $display("[%0d] %s: %s", cycle, test_name, text);
    endfunction


    // depth-cache store and locks
    function int lock_id(int tile, int index);
      return tile * 1000000 + index;
    endfunction

    function bit lane_in_footprint(logic [1:0] rate, int lane);
      return (lane % 4) < 2 * coarse_width(rate) && (lane / 4) < 2 * coarse_height(rate);
    endfunction

    function int quad_of_lane(int lane);
      return 2 * ((lane / 4) / 2) + (lane % 4) / 2;
    endfunction

    function int pixel_of_lane(int lane);
      return 2 * ((lane / 4) % 2) + (lane % 4) % 2;
    endfunction

    function logic [23:0] clamp_depth(longint value);
      if (value < 0) return 24'h000000;
      if (value > 64'sh0FF_FFFF) return 24'hFF_FFFF;
      return value[23:0];
    endfunction

    function logic [95:0] store_entry(logic [25:0] addr, beat_t beat, int quad);
      logic [95:0] entry;
      if (depth_store.exists(addr)) return depth_store[addr];
      for (int pixel = 0; pixel < 4; pixel++) begin
        longint z;
        z = longint'(lane_depth(beat, lane_of(quad, pixel)));
        case (store_policy)
          STORE_NEAR: begin
            if (chance(15)) entry[24*pixel +: 24] = random_word();
            else entry[24*pixel +: 24] = clamp_depth(z + longint'(random_range(-1, 1)));
          end
          STORE_PASSING: entry[24*pixel +: 24] = 24'hF80001 + (random_word() % 24'h07FFFF);
          default: entry[24*pixel +: 24] = random_word();
        endcase
      end
      depth_store[addr] = entry;
      return entry;
    endfunction

    function void preset_store(beat_t beat, logic [23:0] value);
      for (int quad = 0; quad < 4; quad++)
        if (quad_in_footprint(beat_rate(beat), quad))
          depth_store[fine_quad_addr(beat_addr(beat), beat_rate(beat), quad)] = {4{value}};
    endfunction

    function depth_bus_t cache_read(beat_t beat);
      depth_bus_t depth;
      logic [1:0] rate;
      rate = beat_rate(beat);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_in_footprint(rate, lane)) begin
          logic [95:0] entry;
          entry = store_entry(fine_quad_addr(beat_addr(beat), rate, quad_of_lane(lane)), beat, quad_of_lane(lane));
          depth[24*lane +: 24] = entry[24*pixel_of_lane(lane) +: 24];
        end else begin
          depth[24*lane +: 24] = random_word();
        end
      end
      return depth;
    endfunction

    function bit footprint_locked(beat_t beat);
      for (int quad = 0; quad < 4; quad++)
        if (quad_in_footprint(beat_rate(beat), quad))
          if (lock_owner.exists(fine_quad_addr(beat_addr(beat), beat_rate(beat), quad))) return 1;
      return 0;
    endfunction

    function void lock_footprint(beat_t beat, int id);
      for (int quad = 0; quad < 4; quad++)
        if (quad_in_footprint(beat_rate(beat), quad))
          lock_owner[fine_quad_addr(beat_addr(beat), beat_rate(beat), quad)] = id;
    endfunction

    function void unlock_footprint(beat_t beat, int id);
      for (int quad = 0; quad < 4; quad++) begin
        logic [25:0] addr;
        addr = fine_quad_addr(beat_addr(beat), beat_rate(beat), quad);
        if (quad_in_footprint(beat_rate(beat), quad) && lock_owner.exists(addr) && lock_owner[addr] == id)
          lock_owner.delete(addr);
      end
    endfunction

    function void store_depth_write(beat_t beat, depth_bus_t depth, logic [15:0] mask);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [25:0] addr;
        logic [95:0] entry;
        if (!mask[lane]) continue;
        addr = fine_quad_addr(beat_addr(beat), beat_rate(beat), quad_of_lane(lane));
        entry = store_entry(addr, beat, quad_of_lane(lane));
        entry[24*pixel_of_lane(lane) +: 24] = depth[24*lane +: 24];
        depth_store[addr] = entry;
      end
    endfunction

    // drivers
    function void drive_mask(int tile);
      if (mask_holding[tile]) return;
      msk_valid[tile] = 1'b0;
      if (mask_plan[tile].size() == 0) return;
      if (cycle + 1 < mask_plan[tile][0].not_before || chance(mask_gap_percent)) return;
      msk_slot[6*tile +: 6] = mask_plan[tile][0].slot;
      msk_mask[16*tile +: 16] = mask_plan[tile][0].mask;
      msk_valid[tile] = 1'b1;
      mask_holding[tile] = 1'b1;
    endfunction

    function void drive_export(int tile);
      int index;
      if (export_holding[tile]) return;
      exp_valid[tile] = 1'b0;
      index = export_next[tile];
      if (index >= plan[tile].size()) return;
      if (cycle + 1 < plan[tile][index].not_before || chance(export_gap_percent)) return;
      exp_data[BEAT_W*tile +: BEAT_W] = plan[tile][index].beat;
      exp_valid[tile] = 1'b1;
      export_holding[tile] = 1'b1;
      export_next[tile] = index + 1;
    endfunction

    function void drive_return(int tile);
      export_item_t item;
      int index;
      bit due;
      if (return_holding[tile]) return;
      dpr_valid[tile] = 1'b0;
      index = return_next[tile];
      if (index >= plan[tile].size()) return;
      item = plan[tile][index];
      case (item.return_delay)
        RETURN_WITH_EXPORT: due = index < export_next[tile];
        RETURN_EARLY: due = cycle + 1 >= item.return_not_before;
        default: due = index < export_accepted[tile] && cycle + 1 >= item.accept_cycle + item.return_delay;
      endcase
      if (!due || chance(return_gap_percent) || footprint_locked(item.beat)) return;
      dpr_depth[DEPTH_W*tile +: DEPTH_W] = cache_read(item.beat);
      dpr_tag[6*tile +: 6] = item.return_tag_override ? item.return_tag : beat_tag(item.beat);
      lock_footprint(item.beat, lock_id(tile, index));
      dpr_valid[tile] = 1'b1;
      return_holding[tile] = 1'b1;
      return_next[tile] = index + 1;
    endfunction

    function void drive_all();
      for (int tile = 0; tile < TILES; tile++) begin
        drive_mask(tile);
        drive_export(tile);
        drive_return(tile);
        dpw_ready[tile] = chance(dpw_ready_percent[tile]);
      end
      for (int bank = 0; bank < BANKS; bank++) bank_ready[bank] = chance(bank_ready_percent[bank]);
      if (cycle + 1 == fault_bank_cycle) bank_ready[fault_bank] = 1'b0;
    endfunction


    // scoreboard release of a quad's words to its banks
    function bit release_next(int tile);
      vrs_quad quad;
      vrs_result result;
      vrs_expected_word expected;
      quad = quads[tile][release_index[tile]];
      if (!quad.words_agree()) return 0;
      result = quad.candidates[0];
      foreach (result.words[index]) begin
        expected = new(quad, result.words[index]);
        expected_words[tile][result.banks[index]].push_back(expected);
      end
      quad.words_left = result.words.size();
      quad.released = 1;
      release_index[tile]++;
      return 1;
    endfunction

    // describe a wrong word by the words delivered before
    function string wrong_word_text(word_t word);
      logic [25:0] addr;
      addr = word[WORD_ADDR_LSB +: 26];

      // Keep the lookup under its own if. A simulator that reads both sides of an && would add the key first.
      if (delivered_word.exists(addr)) begin
        if (delivered_word[addr] === word) return $sformatf("a repeat of the word already delivered for fine quad %h", addr);
      end
      return "a word unlike every word delivered before";
    endfunction

    function string word_text(word_t word);
      return $sformatf("mask %h addr %h tag %0d last %0d source %0d color %h", word[WORD_MASK_LSB +: 4],
                       word[WORD_ADDR_LSB +: 26], word[WORD_TAG_LSB +: 6], word[WORD_LAST_BIT],
                       word[WORD_SOURCE_LSB +: 3], word[127:0]);
    endfunction

    // monitor stages
    function void monitor_masks();
      for (int tile = 0; tile < TILES; tile++) begin
        mask_item_t item;
        if (!(msk_valid[tile] && msk_ready[tile])) continue;
        item = mask_plan[tile].pop_front();
        mask_holding[tile] = 1'b0;
        mask_writes_total++;
        if (strict_timing && cycle != item.not_before)
          fail($sformatf("tile %0d mask write planned for cycle %0d was accepted in cycle %0d", tile, item.not_before, cycle));
        if (coverage[tile].write(item.slot, item.mask)) error_expected[tile][ERROR_SLOT_RANGE] = 1'b1;
      end
    endfunction

    function void monitor_exports();
      for (int tile = 0; tile < TILES; tile++) begin
        int index;
        beat_t beat;
        if (!(exp_valid[tile] && exp_ready[tile])) continue;
        index = export_accepted[tile];
        beat = plan[tile][index].beat;
        plan[tile][index].accept_cycle = cycle;
        export_accepted[tile] = index + 1;
        export_holding[tile] = 1'b0;
        exports_total++;
        if (strict_timing && cycle != plan[tile][index].not_before)
          fail($sformatf("tile %0d export %0d planned for cycle %0d was accepted in cycle %0d", tile, index,
                         plan[tile][index].not_before, cycle));
        if (beat_tag(beat) >= SLOTS) error_expected[tile][ERROR_TAG_RANGE] = 1'b1;
        if (in_window(cycle)) begin
          window_exports[tile]++;
          if (beat_rate(beat) == 2'd3) window_exports_2x2[tile]++;
        end
        pending_coverage[tile].push_back(coverage[tile].read(beat_tag(beat)));
        for (int quad = 0; quad < 4; quad++) begin
          logic [25:0] addr;
          if (!quad_in_footprint(beat_rate(beat), quad)) continue;
          addr = fine_quad_addr(beat_addr(beat), beat_rate(beat), quad);
          if (owner_tile.exists(addr) && owner_tile[addr] != tile)
            fail($sformatf("bench export source sent fine quad %h to tiles %0d and %0d", addr, owner_tile[addr], tile));
          owner_tile[addr] = tile;
        end
      end
    endfunction

    function void monitor_returns();
      for (int tile = 0; tile < TILES; tile++) begin
        if (!(dpr_valid[tile] && dpr_ready[tile])) continue;
        if (strict_timing) begin
          export_item_t item;
          item = plan[tile][returns_accepted[tile]];
          if ((item.return_delay == RETURN_EARLY && cycle != item.return_not_before) ||
              (item.return_delay > 0 && cycle != item.accept_cycle + item.return_delay))
            fail($sformatf("tile %0d depth return %0d was accepted in cycle %0d, later than planned", tile,
                           returns_accepted[tile], cycle));
        end
        pending_depth[tile].push_back(dpr_depth[DEPTH_W*tile +: DEPTH_W]);
        pending_tag[tile].push_back(dpr_tag[6*tile +: 6]);
        returns_accepted[tile]++;
        return_holding[tile] = 1'b0;
      end
    endfunction

    function void pair_quads();
      for (int tile = 0; tile < TILES; tile++) begin
        while (pending_coverage[tile].size() > 0 && pending_depth[tile].size() > 0) begin
          vrs_quad quad;
          logic [5:0] tag;
          int index;
          index = paired[tile];
          quad = new(tile, index, plan[tile][index].accept_cycle, plan[tile][index].beat,
                     pending_coverage[tile].pop_front(), pending_depth[tile].pop_front());
          tag = pending_tag[tile].pop_front();
          quad.in_window = in_window(quad.accept_cycle);
          if (tag != beat_tag(quad.beat)) error_expected[tile][ERROR_TAG_MISMATCH] = 1'b1;
          foreach (core_candidates[candidate]) quad.add_candidate(core_candidates[candidate]);
          quads[tile].push_back(quad);
          paired[tile] = index + 1;
        end
      end
    endfunction

    function void monitor_depth_writes();
      for (int tile = 0; tile < TILES; tile++) begin
        vrs_quad quad;
        depth_bus_t depth;
        logic [15:0] mask;
        logic [5:0] tag;
        if (!(dpw_valid[tile] && dpw_ready[tile])) continue;
        depth = dpw_depth[DEPTH_W*tile +: DEPTH_W];
        mask = dpw_mask[16*tile +: 16];
        tag = dpw_tag[6*tile +: 6];
        if (depth_write_index[tile] >= quads[tile].size()) begin
          fail($sformatf("tile %0d depth write (mask %h tag %0d) with no joined export outstanding", tile, mask, tag));
          return;
        end
        quad = quads[tile][depth_write_index[tile]];
        if (quad.filter_depth_write(depth, mask, tag) == 0) begin
          fail($sformatf("tile %0d export %0d depth write mismatch: expected mask %h tag %0d depth %h, got mask %h tag %0d depth %h",
                         tile, quad.serial, quad.candidates[0].dpw_mask, quad.candidates[0].dpw_tag,
                         quad.candidates[0].dpw_depth, mask, tag, depth));
          return;
        end
        quad.depth_write_seen = 1;
        if (quad.in_window) begin
          quad.written_mask = mask;
          window_depths[tile][depth] = 1'b1;
        end
        depth_write_index[tile]++;
        depth_writes_total++;
        depth_write_latency.push_back(cycle - quad.accept_cycle);
        store_depth_write(quad.beat, depth, mask);
        unlock_footprint(quad.beat, lock_id(tile, quad.serial));
        while (release_index[tile] < depth_write_index[tile])
          if (!release_next(tile)) break;
      end
    endfunction

    function void monitor_banks();
      for (int bank = 0; bank < BANKS; bank++) begin
        word_t word;
        int source;
        vrs_expected_word expected;
        logic [25:0] addr;
        if (!(bank_valid[bank] && bank_ready[bank])) continue;
        word = bank_data[WORD_W*bank +: WORD_W];
        source = int'(word[WORD_SOURCE_LSB +: 3]);
        addr = word[WORD_ADDR_LSB +: 26];
        bank_count[bank]++;
        words_total++;
        if (in_window(cycle)) begin
          window_words++;
          window_grants[bank]++;
        end
        if (log_arrivals) arrival_source[bank].push_back(source);
        if (keep_arrivals) arrival_cycle[addr] = cycle;
        if (watch_on && addr === watch_addr) begin
          watched_words.push_back(word);
          watched_banks.push_back(bank);
          watched_cycles.push_back(cycle);
        end
        while (expected_words[source][bank].size() == 0 && release_index[source] < quads[source].size()) begin
          if (!release_next(source)) begin
            fail($sformatf("bank %0d word from tile %0d arrived before its quad's configuration was settled", bank, source));
            return;
          end
        end
        if (expected_words[source][bank].size() == 0) begin
          if (keep_arrivals)
            fail($sformatf("bank %0d got a word from tile %0d with none outstanding, %s: %s", bank, source,
                           wrong_word_text(word), word_text(word)));
          else
            fail($sformatf("bank %0d unexpected word: %s", bank, word_text(word)));
          return;
        end
        expected = expected_words[source][bank].pop_front();
        if (keep_arrivals && expected.word !== word) begin
          fail($sformatf("bank %0d tile %0d export %0d word lost, %s arrived in its place: expected %s, got %s", bank, source,
                         expected.quad.serial, wrong_word_text(word), word_text(expected.word), word_text(word)));
          return;
        end
        for (int fold = 0; fold < 4; fold++)
          if (bank_of(addr, 2'(fold)) != 3'(bank)) expected.quad.folds[fold] = 1'b0;
        if (expected.quad.folds == 4'h0)
          fail($sformatf("tile %0d export %0d: its words went to banks that no single fold gives", source,
                         expected.quad.serial));
        if (expected.word !== word) begin
          fail($sformatf("bank %0d tile %0d export %0d word mismatch: expected %s, got %s", bank, source,
                         expected.quad.serial, word_text(expected.word), word_text(word)));
          return;
        end
        if (last_serial.exists(addr) && last_serial[addr] >= expected.quad.serial)
          fail($sformatf("fine quad %h: word of export %0d reached bank %0d after export %0d", addr,
                         expected.quad.serial, bank, last_serial[addr]));
        last_serial[addr] = expected.quad.serial;
        if (keep_arrivals) delivered_word[addr] = word;
        if (expected.quad.in_window) begin
          window_tile_words[source]++;
          window_colors[source][word[127:0]] = 1'b1;
          if (word[WORD_MASK_LSB +: 4] == 4'hF) expected.quad.full_words++;
        end
        expected.quad.words_left--;
        if (!expected.quad.first_word_seen) word_latency.push_back(cycle - expected.quad.accept_cycle);
        expected.quad.first_word_seen = 1;
      end
    endfunction

    function void retire_quads();
      for (int tile = 0; tile < TILES; tile++) begin
        while (quads[tile].size() > 0 && quads[tile][0].depth_write_seen && quads[tile][0].released &&
               quads[tile][0].words_left == 0) begin
          if (quads[tile][0].in_window && quads[tile][0].written_mask == 16'hFFFF && quads[tile][0].full_words == 4)
            window_exports_full[tile]++;
          void'(quads[tile].pop_front());
          depth_write_index[tile]--;
          release_index[tile]--;
        end
      end
    endfunction


    // bench state
    function void clear_traffic();
      history_valid = 1'b0;
      mask_ready_required = 1'b0;
      exports_dropped = exports_total - depth_writes_total;
      for (int tile = 0; tile < TILES; tile++) begin
        export_next[tile] = plan[tile].size();
        export_accepted[tile] = plan[tile].size();
        return_next[tile] = plan[tile].size();
        returns_accepted[tile] = plan[tile].size();
        paired[tile] = plan[tile].size();
        export_holding[tile] = 1'b0;
        return_holding[tile] = 1'b0;
        mask_holding[tile] = 1'b0;
        mask_plan[tile].delete();
        pending_coverage[tile].delete();
        pending_depth[tile].delete();
        pending_tag[tile].delete();
        quads[tile].delete();
        depth_write_index[tile] = 0;
        release_index[tile] = 0;
        for (int bank = 0; bank < BANKS; bank++) expected_words[tile][bank].delete();
      end
      lock_owner.delete();
      last_serial.delete();
    endfunction

    function void clear_core_model();
      for (int tile = 0; tile < TILES; tile++) begin
        coverage[tile].clear();
        error_expected[tile] = 3'b000;
      end
      for (int bank = 0; bank < BANKS; bank++) bank_count[bank] = 0;
      core_candidates.delete();
      core_candidates.push_back(registers.cfg);
    endfunction

    function void set_traffic(int gap_percent, int ready_percent);
      export_gap_percent = gap_percent;
      mask_gap_percent = gap_percent;
      return_gap_percent = gap_percent;
      for (int bank = 0; bank < BANKS; bank++) bank_ready_percent[bank] = ready_percent;
      for (int tile = 0; tile < TILES; tile++) dpw_ready_percent[tile] = ready_percent;
    endfunction

    function bit traffic_done();
      for (int tile = 0; tile < TILES; tile++) begin
        if (export_next[tile] < plan[tile].size() || export_holding[tile]) return 0;
        if (return_next[tile] < plan[tile].size() || return_holding[tile]) return 0;
        if (mask_plan[tile].size() > 0 || mask_holding[tile]) return 0;
        if (pending_coverage[tile].size() > 0 || pending_depth[tile].size() > 0) return 0;
        if (quads[tile].size() > 0) return 0;
      end
      return 1;
    endfunction

    // stimulus building
    function logic [25:0] tile_address(int tile, int x, int y_low);
      logic [25:0] addr;
      addr[12:0] = x[12:0];
      addr[22:13] = y_low[9:0];
      addr[25:23] = tile[2:0];
      return addr;
    endfunction

    // depth styles: 0 mid-range, 1 anything, 2 near zero falling, 3 near full rising
    function beat_t test_beat(logic [1:0] rate, logic [5:0] tag, logic [25:0] addr, int kill_percent,
                                        int depth_style);
      logic [127:0] color;
      logic [23:0] z0;
      logic [23:0] dzdx;
      logic [23:0] dzdy;
      logic [3:0] helper;
      logic [3:0] discard;
      color = {random_word(), random_word(), random_word(), random_word()};
      case (depth_style)
        0: begin
          z0 = 24'h100000 + random_word() % 24'hD00000;
          dzdx = 24'(random_range(-24'h3FFFF, 24'h3FFFF));
          dzdy = 24'(random_range(-24'h3FFFF, 24'h3FFFF));
        end
        2: begin
          z0 = random_word() % 24'h000400;
          dzdx = 24'(random_range(-24'h800, 24'h100));
          dzdy = 24'(random_range(-24'h800, 24'h100));
        end
        3: begin
          z0 = 24'hFFFC00 + random_word() % 24'h000400;
          dzdx = 24'(random_range(-24'h100, 24'h800));
          dzdy = 24'(random_range(-24'h100, 24'h800));
        end
        default: begin
          z0 = random_word();
          dzdx = random_word();
          dzdy = random_word();
        end
      endcase
      for (int pixel = 0; pixel < 4; pixel++) begin
        helper[pixel] = chance(kill_percent);
        discard[pixel] = chance(kill_percent);
      end
      return make_beat(color, z0, dzdx, dzdy, rate, helper, discard, tag, addr);
    endfunction

    function void plan_export(int tile, beat_t beat, int not_before, int return_delay,
                                        int return_not_before = 0);
      export_item_t item;
      item.beat = beat;
      item.not_before = not_before;
      item.return_delay = return_delay;
      item.return_not_before = return_not_before;
      item.return_tag_override = 1'b0;
      item.return_tag = 6'd0;
      item.accept_cycle = -1;
      plan[tile].push_back(item);
    endfunction

    function void plan_mask(int tile, logic [5:0] slot, logic [15:0] mask, int not_before);
      mask_item_t item;
      item.slot = slot;
      item.mask = mask;
      item.not_before = not_before;
      mask_plan[tile].push_back(item);
    endfunction


    // a config write may reach unresolved quads, so they get the new value as a second candidate
    function void open_config_window(config_t cfg);
      core_candidates.push_back(cfg);
      for (int tile = 0; tile < TILES; tile++)
        foreach (quads[tile][index])
          if (!quads[tile][index].depth_write_seen && !quads[tile][index].released)
            quads[tile][index].add_candidate(cfg);
    endfunction


    function logic [31:0] error_word();
      logic [31:0] word;
      word = '0;
      for (int tile = 0; tile < TILES; tile++) word[3*tile +: 3] = error_expected[tile];
      return word;
    endfunction


    // measured window
    function bit in_window(int when);
      return when >= window_start && when < window_end;
    endfunction

    function void open_window(int first, int length);
      window_start = first;
      window_end = first + length;
      window_words = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        window_exports[tile] = 0;
        window_exports_2x2[tile] = 0;
        window_exports_full[tile] = 0;
        window_tile_words[tile] = 0;
        window_colors[tile].delete();
        window_depths[tile].delete();
      end
      for (int bank = 0; bank < BANKS; bank++) window_grants[bank] = 0;
    endfunction

    function logic [25:0] full_load_address(int tile, int index);
      logic [25:0] addr;
      logic [2:0] difference;
      forever begin
        addr = tile_address(tile, 8 * index, 2 * random_range(0, 511));
        difference = 3'(tile) ^ bank_of(addr, 2'd2);
        if (!difference[0]) break;
      end
      addr[2:0] = difference;
      return addr;
    endfunction

    // fine quad of one tile that the fold in force sends to the given bank
    function logic [25:0] bank_address(int tile, int bank, int index, int row);
      logic [25:0] addr;
      addr = tile_address(tile, 8 * index, row);
      addr[2:0] = 3'(bank) ^ bank_of(addr, registers.cfg.hash_select);
      return addr;
    endfunction

    // nonzero masks, none repeated until forgotten
    function logic [15:0] fresh_mask();
      logic [15:0] mask;
      do mask = 16'(random_word()); while (mask == 16'h0000 || masks_used.exists(mask));
      masks_used[mask] = 1'b1;
      return mask;
    endfunction

    function void forget_masks();
      masks_used.delete();
    endfunction

    // data on an idle mask port, which the tile must ignore
    function void park_mask_lines(int tile, logic [5:0] slot, logic [15:0] mask);
      msk_slot[6*tile +: 6] = slot;
      msk_mask[16*tile +: 16] = mask;
    endfunction


    // a stalled output must hold its valid and data
    function void check_hold();
      if (history_valid) begin
        for (int tile = 0; tile < TILES; tile++)
          if (last_dpw_stall[tile] && (!dpw_valid[tile] || dpw_depth[DEPTH_W*tile +: DEPTH_W] !== last_dpw_depth[DEPTH_W*tile +: DEPTH_W] ||
                                       dpw_mask[16*tile +: 16] !== last_dpw_mask[16*tile +: 16] ||
                                       dpw_tag[6*tile +: 6] !== last_dpw_tag[6*tile +: 6]))
            fail($sformatf("tile %0d dropped or changed a depth write that was waiting for dpw_ready", tile));
        for (int bank = 0; bank < BANKS; bank++)
          if (last_bank_stall[bank] && (!bank_valid[bank] || bank_data[WORD_W*bank +: WORD_W] !== last_bank_data[WORD_W*bank +: WORD_W]))
            fail($sformatf("bank %0d dropped or changed a word that was waiting for bank_ready", bank));
      end
      history_valid = 1'b1;
      last_dpw_stall = dpw_valid & ~dpw_ready;
      last_dpw_depth = dpw_depth;
      last_dpw_mask = dpw_mask;
      last_dpw_tag = dpw_tag;
      last_bank_stall = bank_valid & ~bank_ready;
      last_bank_data = bank_data;
    endfunction

    function void on_posedge();
      cycle = cycle + 1;
      if (cycle > cycle_limit) fail($sformatf("watchdog: %s passed its limit of %0d cycles", test_name, cycle_limit));
      if (!monitor_on) return;
      if (mask_ready_required && msk_ready !== '1)
        fail($sformatf("msk_ready %h with enable set and the configuration loaded", msk_ready));
      check_hold();
      monitor_masks();
      monitor_exports();
      monitor_returns();
      pair_quads();
      monitor_depth_writes();
      monitor_banks();
      retire_quads();
    endfunction

    function void initialize(string test_name, int seed);
      this.test_name = test_name;
      this.seed = seed;
      case_name = "";
      cycle = 0;
      cycle_limit = 100000;
      failed = 1'b0;
      monitor_on = 1'b0;
      drivers_on = 1'b0;
      strict_timing = 1'b0;
      exp_valid = '0;
      exp_data = '0;
      msk_valid = '0;
      msk_slot = '0;
      msk_mask = '0;
      dpr_valid = '0;
      dpr_depth = '0;
      dpr_tag = '0;
      dpw_ready = '1;
      bank_ready = '1;
      store_policy = STORE_PASSING;
      exports_total = 0;
      exports_dropped = 0;
      depth_writes_total = 0;
      words_total = 0;
      mask_writes_total = 0;
      open_window(0, 0);
      fault_bank = 0;
      fault_bank_cycle = -1;
      log_arrivals = 1'b0;
      keep_arrivals = 1'b0;
      arrival_cycle.delete();
      delivered_word.delete();
      watch_on = 1'b0;
      watch_addr = '0;
      watched_words.delete();
      watched_banks.delete();
      watched_cycles.delete();
      word_latency.delete();
      depth_write_latency.delete();
      depth_store.delete();
      owner_tile.delete();
      registers = new();
      for (int tile = 0; tile < TILES; tile++) begin
        coverage[tile] = new();
        plan[tile].delete();
        error_expected[tile] = 3'b000;
      end
      for (int bank = 0; bank < BANKS; bank++) arrival_source[bank].delete();
      clear_traffic();
      clear_core_model();
      set_traffic(0, 100);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
      for (int index = 0; index < test_name.len(); index++)
        random_state = (random_state ^ longint'(test_name[index])) * 64'd1099511628211;
      if (random_state == 0) random_state = 1;
    endfunction

  endclass

endpackage
