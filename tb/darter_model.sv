package darter_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [56:0] count_t;

  real         period_ns = 1.0;
  int          errors;
  int unsigned random_state = 32'h2545_f491;

  // edge n of clk lies at (n + 0.5) periods
  function automatic int now();
    return int'($floor($realtime / period_ns - 0.5 + 1.0e-3));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0d] %s", now(), message);
  endfunction

  function automatic void seed_random(int seed);
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    repeat (8)
      void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // one possible history of a counter, kept while the slot of a scrape is open
  typedef struct packed {
    count_t bytes;
    count_t packets;
    bit     clear_pending;
    int     clear_first;
    int     clear_last;
    bit     taken;
    count_t snap_bytes;
    count_t snap_packets;
    bit     snap_cleared;
  } hypothesis_t;

  typedef struct packed {
    count_t bytes;
    count_t packets;
    bit     cleared;
    bit     bad;
  } snapshot_t;

  function automatic bit [31:0] window_word(snapshot_t s, int word);
    case (word)
      0: return s.bad ? 32'd0 : s.bytes[31:0];
      1: return s.bad ? 32'd0 : {7'd0, s.bytes[56:32]};
      2: return s.bad ? 32'd0 : s.packets[31:0];
      default: return s.bad ? 32'h4000_0000 : {s.cleared, 6'd0, s.packets[56:32]};
    endcase
  endfunction

  // the cleared flag of an uncorrectable snapshot word is not defined
  function automatic bit word_matches(snapshot_t s, int word, bit [31:0] data);
    bit [31:0] mask = (word == 3 && s.bad) ? 32'h7fff_ffff : 32'hffff_ffff;
    return ((window_word(s, word) ^ data) & mask) == 0;
  endfunction

  function automatic string show(snapshot_t s);
    if (s.bad)
      return "uncorrectable";
    return $sformatf("bytes %0d packets %0d%s", s.bytes, s.packets, s.cleared ? " cleared" : "");
  endfunction

  class counter_model;

    bit          rule_a1;
    int          limit = 2048;
    int          free_slots [8][$];
    snapshot_t   old_snaps [1024][$];
    hypothesis_t hyp [1024][$];
    bit          scrape_open [1024];
    bit          scrape_clear [1024];
    int          scrape_from [1024];
    int          scrape_serial [1024];
    int          last_update [1024];
    bit          snap_bad [1024];
    bit          snap_bad_old [1024];
    int          drop_before [1024];
    bit          may_drop [1024];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      hypothesis_t zero = '0;
      for (int c = 0; c < 1024; c++) begin
        hyp[c].delete();
        hyp[c].push_back(zero);
        scrape_open[c] = 0;
        last_update[c] = -1000;
        snap_bad[c] = 0;
        snap_bad_old[c] = 0;
        drop_before[c] = -1;
        may_drop[c] = 0;
      end
    endfunction

    // slot is the P1 cycle of the pool, known two edges ahead
    function void advance(int slot, bit [7:0] taken_slots);
      for (int pool = 0; pool < 8; pool++)
        if (!taken_slots[pool])
          free_slots[pool].push_back(slot);
    endfunction

    // index of the first free slot at or after cycle, or the list size
    function int seek(int pool, int cycle);
      int low = 0;
      int high = free_slots[pool].size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (free_slots[pool][middle] < cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function bit free_span(int pool, int low, int high, output int first, output int last);
      int i = seek(pool, low);
      int j = seek(pool, high + 1) - 1;
      first = 0;
      last = 0;
      if (high < low || i >= free_slots[pool].size() || j < i)
        return 0;
      first = free_slots[pool][i];
      last = free_slots[pool][j];
      return 1;
    endfunction

    function longint unsigned digest(hypothesis_t h);
      longint unsigned d = 64'(h.bytes) * 64'h9e37_79b9_7f4a_7c15;
      d ^= 64'(h.packets) * 64'hc2b2_ae3d_27d4_eb4f;
      d ^= 64'(h.snap_bytes) * 64'h1656_67b1_9e37_79f9;
      d ^= 64'(h.snap_packets) ^ 64'(h.clear_first) << 20 ^ 64'(h.clear_last) << 40;
      d ^= {60'd0, h.clear_pending, h.taken, h.snap_cleared, 1'b0};
      return d;
    endfunction

    function void store(int c, ref hypothesis_t list [$]);
      hypothesis_t unique_list [$];
      int first_index [longint unsigned];
      foreach (list[i]) begin
        longint unsigned key = digest(list[i]);
        bit seen = 0;
        if (first_index.exists(key)) begin
          foreach (unique_list[j])
            if (unique_list[j] == list[i]) begin
              seen = 1;
              break;
            end
        end else begin
          first_index[key] = unique_list.size();
        end
        if (!seen)
          unique_list.push_back(list[i]);
      end
      if (unique_list.size() > limit) begin
        fail($sformatf("model: counter %0d has %0d open histories", c, unique_list.size()));
        while (unique_list.size() > limit)
          void'(unique_list.pop_back());
      end
      hyp[c] = unique_list;
    endfunction

    // the scrape of c takes a free slot between first and last
    function hypothesis_t take(hypothesis_t h, int c, int first, int last);
      hypothesis_t t = h;
      t.taken = 1;
      t.snap_bytes = h.bytes;
      t.snap_packets = h.packets;
      t.snap_cleared = scrape_clear[c];
      if (scrape_clear[c]) begin
        t.bytes = 0;
        t.packets = 0;
        t.clear_pending = 1;
        t.clear_first = first;
        t.clear_last = last;
      end
      return t;
    endfunction

    // the first update of the entry within four slots of its clear is dropped in A0,
    // whatever maintenance operations lie between them
    function void apply(hypothesis_t h, int length, int slot, ref hypothesis_t out [$]);
      hypothesis_t added = h;
      hypothesis_t dropped = h;
      added.bytes = h.bytes + count_t'(length);
      added.packets = h.packets + 1;
      added.clear_pending = 0;
      dropped.clear_pending = 0;
      if (!h.clear_pending || rule_a1 || slot - h.clear_last > 4)
        out.push_back(added);
      else if (slot - h.clear_first <= 4)
        out.push_back(dropped);
      else begin
        out.push_back(added);
        out.push_back(dropped);
      end
    endfunction

    function void update(int c, int length, int slot);
      int pool = c >> 7;
      int first, last;
      bit gap = 0;
      hypothesis_t next [$];
      if (slot < drop_before[c])
        return;
      if (may_drop[c]) begin
        foreach (hyp[c][i]) begin
          next.push_back(hyp[c][i]);
          apply(hyp[c][i], length, slot, next);
        end
        last_update[c] = slot;
        store(c, next);
        return;
      end
      if (!scrape_open[c] && hyp[c].size() == 1 && !hyp[c][0].clear_pending) begin
        hyp[c][0].bytes += count_t'(length);
        hyp[c][0].packets += 1;
        last_update[c] = slot;
        return;
      end
      if (scrape_open[c])
        gap = free_span(pool, (last_update[c] + 1 > scrape_from[c]) ? last_update[c] + 1 : scrape_from[c],
                        slot - 1, first, last);
      foreach (hyp[c][i]) begin
        if (scrape_open[c] && !hyp[c][i].taken && gap)
          apply(take(hyp[c][i], c, first, last), length, slot, next);
        apply(hyp[c][i], length, slot, next);
      end
      last_update[c] = slot;
      store(c, next);
    endfunction

    function void scrape_request(int c, bit clear, int from);
      if (scrape_open[c])
        fail($sformatf("model: second scrape of counter %0d while one is open", c));
      scrape_open[c] = 0;
      scrape_clear[c] = clear;
      scrape_from[c] = from;
      scrape_serial[c]++;
      snap_bad_old[c] = snap_bad[c];
      candidates(c, old_snaps[c]);
      begin
        hypothesis_t next [$];
        foreach (hyp[c][i]) begin
          hypothesis_t h = hyp[c][i];
          h.taken = 0;
          h.snap_bytes = 0;
          h.snap_packets = 0;
          h.snap_cleared = 0;
          next.push_back(h);
        end
        store(c, next);
      end
      scrape_open[c] = 1;
    endfunction

    function void scrape_done(int c, int limit_cycle);
      int pool = c >> 7;
      int first, last;
      bit gap;
      hypothesis_t next [$];
      if (!scrape_open[c])
        return;
      gap = free_span(pool, (last_update[c] + 1 > scrape_from[c]) ? last_update[c] + 1 : scrape_from[c],
                      limit_cycle, first, last);
      foreach (hyp[c][i]) begin
        if (hyp[c][i].taken)
          next.push_back(hyp[c][i]);
        else if (gap)
          next.push_back(take(hyp[c][i], c, first, last));
      end
      if (next.size() == 0) begin
        fail($sformatf("counter %0d: its scrape found no free slot between cycles %0d and %0d",
                       c, scrape_from[c], limit_cycle));
        foreach (hyp[c][i])
          next.push_back(take(hyp[c][i], c, limit_cycle, limit_cycle));
      end
      scrape_open[c] = 0;
      snap_bad[c] = 0;
      store(c, next);
    endfunction

    function void scrape_cancel(int c);
      hypothesis_t next [$];
      if (!scrape_open[c])
        return;
      foreach (hyp[c][i])
        if (!hyp[c][i].taken) begin
          hypothesis_t h = hyp[c][i];
          h.snap_bytes = old_snaps[c][0].bytes;
          h.snap_packets = old_snaps[c][0].packets;
          h.snap_cleared = old_snaps[c][0].cleared;
          next.push_back(h);
        end
      scrape_open[c] = 0;
      snap_bad[c] = snap_bad_old[c];
      store(c, next);
    endfunction

    function bit listed(ref snapshot_t list [$], input snapshot_t s);
      foreach (list[i])
        if (list[i] == s)
          return 1;
      return 0;
    endfunction

    function void candidates(int c, ref snapshot_t list [$]);
      snapshot_t bad = '0;
      bad.bad = 1;
      list.delete();
      if (scrape_open[c])
        foreach (old_snaps[c][i])
          list.push_back(old_snaps[c][i]);
      foreach (hyp[c][i]) begin
        snapshot_t s = {hyp[c][i].snap_bytes, hyp[c][i].snap_packets, hyp[c][i].snap_cleared, 1'b0};
        if (scrape_open[c] && !hyp[c][i].taken)
          continue;
        if (!scrape_open[c] && snap_bad[c])
          s = bad;
        if (!listed(list, s))
          list.push_back(s);
      end
    endfunction

    // keep the histories whose snapshot gave the words read from the window
    function void resolve(int c, bit [31:0] words [4], bit [3:0] mask);
      hypothesis_t next [$];
      if (scrape_open[c])
        return;
      foreach (hyp[c][i]) begin
        snapshot_t s = {hyp[c][i].snap_bytes, hyp[c][i].snap_packets, hyp[c][i].snap_cleared, 1'b0};
        bit ok = 1;
        if (snap_bad[c]) begin
          s = '0;
          s.bad = 1;
        end
        for (int w = 0; w < 4; w++)
          if (mask[w] && !word_matches(s, w, words[w]))
            ok = 0;
        if (ok)
          next.push_back(hyp[c][i]);
      end
      if (next.size() == 0)
        fail($sformatf("model: counter %0d lost every history on a window read", c));
      else
        store(c, next);
    endfunction

    // an uncorrectable word loses what was counted since the last scrape
    function void inject_ue(int c);
      hypothesis_t next [$];
      foreach (hyp[c][i]) begin
        hypothesis_t h = hyp[c][i];
        if (snap_bad[c] || h.snap_cleared) begin
          h.bytes = 0;
          h.packets = 0;
        end else begin
          h.bytes = h.snap_bytes;
          h.packets = h.snap_packets;
        end
        h.clear_pending = 0;
        next.push_back(h);
      end
      store(c, next);
    endfunction

    function bit known(int c, output count_t bytes, output count_t packets);
      bytes = hyp[c][0].bytes;
      packets = hyp[c][0].packets;
      foreach (hyp[c][i])
        if (hyp[c][i].bytes != bytes || hyp[c][i].packets != packets)
          return 0;
      return 1;
    endfunction

    function string describe(int c);
      string text = "";
      foreach (hyp[c][i]) begin
        if (i == 6) begin
          text = {text, $sformatf(" and %0d more", hyp[c].size() - 6)};
          break;
        end
        text = {text, $sformatf(" [count %0d/%0d snapshot %0d/%0d%s%s]", hyp[c][i].bytes, hyp[c][i].packets,
                                hyp[c][i].snap_bytes, hyp[c][i].snap_packets,
                                hyp[c][i].snap_cleared ? " cleared" : "", hyp[c][i].taken ? " taken" : "")};
      end
      if (snap_bad[c])
        text = {text, " snapshot uncorrectable"};
      return text;
    endfunction

  endclass

  typedef struct {
    int kind;
    int counter;
    int at_least;
    int at_most;
    int seen;
    bit droppable;
    int group;
    int due;
  } record_t;

  class log_model;

    record_t records [$];
    int      top_group;

    function void clear_all();
      records.delete();
      top_group = -1;
    endfunction

    function new();
      clear_all();
    endfunction

    function void expect_record(int kind, int counter, int at_least = 1, int at_most = 1,
                                bit droppable = 0, int group = -1, int due = 0);
      record_t r;
      r.kind = kind;
      r.counter = counter;
      r.at_least = at_least;
      r.at_most = at_most;
      r.seen = 0;
      r.droppable = droppable;
      r.group = group;
      r.due = due;
      records.push_back(r);
    endfunction

    // a popped record must be expected and must not pass an older one
    function void pop(int kind, int counter);
      int best = -1;
      foreach (records[i])
        if (records[i].kind == kind && records[i].counter == counter && records[i].seen < records[i].at_most)
          if (best < 0 || records[i].group < records[best].group)
            best = i;
      if (best < 0) begin
        fail($sformatf("log: unexpected record kind %0d counter %0d", kind, counter));
        return;
      end
      records[best].seen++;
      if (records[best].group >= 0) begin
        if (records[best].group < top_group)
          fail($sformatf("log: record kind %0d counter %0d came after a younger record", kind, counter));
        foreach (records[i])
          if (records[i].group >= 0 && records[i].group < records[best].group && !records[i].droppable
              && records[i].seen < records[i].at_least) begin
            fail($sformatf("log: record kind %0d counter %0d came before kind %0d counter %0d",
                           kind, counter, records[i].kind, records[i].counter));
            break;
          end
        if (records[best].group > top_group)
          top_group = records[best].group;
      end
    endfunction

    function int owed(bit droppable_too = 0);
      int n = 0;
      foreach (records[i])
        if (records[i].seen < records[i].at_least && (droppable_too || !records[i].droppable))
          n += records[i].at_least - records[i].seen;
      return n;
    endfunction

    function int owed_droppable();
      int n = 0;
      foreach (records[i])
        if (records[i].droppable && records[i].seen < records[i].at_least)
          n += records[i].at_least - records[i].seen;
      return n;
    endfunction

    function int at_most_left();
      int n = 0;
      foreach (records[i])
        n += (records[i].at_most > 1000 ? 1000 : records[i].at_most) - records[i].seen;
      return n;
    endfunction

    function void check_due(int since);
      foreach (records[i])
        if (records[i].due > 0 && records[i].due < since && records[i].seen < records[i].at_least
            && !records[i].droppable)
          fail($sformatf("log: record kind %0d counter %0d missing, due by cycle %0d",
                         records[i].kind, records[i].counter, records[i].due));
    endfunction

    function void check_complete();
      foreach (records[i])
        if (records[i].seen < records[i].at_least && !records[i].droppable)
          fail($sformatf("log: record kind %0d counter %0d never appeared", records[i].kind, records[i].counter));
    endfunction

    // settle the records that a full log may have dropped once the overflow count is known
    function void forgive_droppable();
      foreach (records[i])
        if (records[i].droppable && records[i].seen < records[i].at_least)
          records[i].at_least = records[i].seen;
    endfunction

    function bit pending(int counter);
      foreach (records[i])
        if (records[i].counter == counter && records[i].seen < records[i].at_least)
          return 1;
      return 0;
    endfunction

  endclass

endpackage
