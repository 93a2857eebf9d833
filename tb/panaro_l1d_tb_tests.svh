// Panaro-L1D testbench runs

  // ------------------------------------------------------------------
  // Shared set-up
  // ------------------------------------------------------------------

  // Map pages whose PPNs fall in different PN sets
  function automatic void map_pages(int count);
    int first;
    first = vpns.size();
    for (int i = first; i < first + count; i++) begin
      map_page(36'h0_0004_0000 + 36'(i), pn_ppn((7 * i) % 64, 64 + i));
    end
  endfunction

  // Draw a VPN over all 36 bits that no page uses yet
  function automatic vpn_t fresh_vpn();
    vpn_t vpn;
    do begin
      vpn = {rnd(), 4'(rnd())};
    end while (vpn == '0 || tlb_table.entries.exists(vpn));
    return vpn;
  endfunction

  function automatic int misses_of(vpn_t vpn);
    return miss_count.exists(vpn) ? miss_count[vpn] : 0;
  endfunction

  function automatic line_addr_t line_va(bit [47:0] va);
    return line_of(tlb_table.lookup(va[47:12]).ppn, int'(va[11:6]));
  endfunction

  function automatic void fast_l2();
    req_ready_pct = 100;
    fill_lat_min = 1;
    fill_lat_max = 3;
    fill_gap_pct = 0;
    wb_ready_pct = 100;
    snp_rsp_ready_pct = 100;
    tmiss_ready_pct = 100;
    refill_lat_min = 1;
    refill_lat_max = 3;
  endfunction

  task automatic do_request(l1d_request request);
    wait_request(request);
    wait_quiet("directed request");
  endtask

  task automatic run_traffic(int count, string what);
    note($sformatf("%s: %0d cycles of random traffic", what, count));
    traffic_on = 1'b1;
    for (int i = 0; i < count; i += 1000) begin
      wait_cycles((count - i < 1000) ? count - i : 1000);
    end
    traffic_on = 1'b0;
    wait_quiet(what);
    summary();
  endtask

  // ------------------------------------------------------------------
  // Sustained workload and figures
  // ------------------------------------------------------------------
  task automatic test_workload();
    l1d_request requests[$];
    l1d_request request;
    longint     first;
    longint     last;
    int         loads;
    int         stores;
    real        load_bytes;
    real        store_rate;

    map_pages(8);
    fast_l2();
    grant_e_pct = 100;
    note("warm-up: 128 lines of 4 pages");
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 32; s++) begin
        request = load(make_va(vpns[p], s, 0, 0));
      end
    end
    wait_quiet("warm-up");

    loads = 2048;
    note($sformatf("phase 1: %0d loads of 16 bytes, one every cycle", loads));
    for (int i = 0; i < loads; i++) begin
      requests.push_back(load(make_va(vpns[i % 4], (i / 4) % 32, (i / 128) % 4, 0), 4, 0, OUT_DONE));
    end
    wait_quiet("phase 1");
    first = requests[0].first_at;
    last = requests[loads-1].presented_at;
    load_bytes = 16.0 * loads / real'(last - first + 1);
    note($sformatf("phase 1: %0d loads in %0d cycles", loads, last - first + 1));
    requests.delete();

    stores = 1024;
    note($sformatf("phase 2: %0d stores, one every two cycles", stores));
    for (int i = 0; i < stores; i++) begin
      requests.push_back(store(make_va(vpns[i % 4], (i / 4) % 32, (i / 128) % 4, 0), rnd_chunk(), 4, 1, OUT_DONE));
    end
    wait_quiet("phase 2");
    first = requests[0].first_at;
    last = requests[stores-1].presented_at;
    store_rate = real'(stores) / real'(last - first + 2);
    note($sformatf("phase 2: %0d stores in %0d cycles", stores, last - first + 2));

    note("phase 3: mixed traffic with misses, snoops and write-backs");
    set_defaults();
    traffic_vpns = vpns;
    set_span = 64;
    hot_pages = 4;
    hot_pct = 80;
    snp_random_on = 1'b1;
    snp_rate = 10;
    run_traffic(8000, "phase 3");
    flush_and_compare(1'b0);
    check_counters(1'b1);

    $display("FIGURE load_bytes_per_cycle %0.2f", load_bytes);
    $display("FIGURE stores_per_cycle %0.3f", store_rate);
    $display("FIGURE load_to_use_cycles %0d", ltu_max);
  endtask

  // ------------------------------------------------------------------
  // Random mixed traffic
  // ------------------------------------------------------------------
  task automatic test_random();
    int cycles;
    cycles = 40000;
    void'($value$plusargs("run_cycles=%d", cycles));
    snp_random_on = 1'b1;
    case (mix)
      "stores": begin
        map_pages(6);
        store_pct = 75;
        gap_pct = 30;
        set_base = 20;
        set_span = 2;
        hot_pages = 3;
        snp_rate = 30;
        sd_random_on = 1'b1;
        sd_rate = 1;
      end
      "snoops": begin
        map_pages(10);
        set_base = 30;
        set_span = 4;
        snp_rate = 120;
        snp_inv_pct = 50;
        agent_write_pct = 70;
        grant_e_pct = 40;
      end
      "pages": begin
        // Forty pages in two PN sets, so PN entries with lines are reused and walked
        for (int i = 0; i < 40; i++) begin
          map_page(36'h0_0006_0000 + 36'(i), pn_ppn((i % 2 == 0) ? 9 : 44, 200 + i));
        end
        set_base = 0;
        set_span = 64;
        hot_pages = 6;
        hot_pct = 85;
        snp_rate = 10;
        sd_random_on = 1'b1;
        sd_rate = 2;
      end
      default: begin
        map_pages(20);
        // Two aliases and two pages with no translation
        map_page(36'h0_0005_0000, tlb_table.lookup(vpns[0]).ppn);
        map_page(36'h0_0005_0001, tlb_table.lookup(vpns[1]).ppn);
        fault_page(36'h0_0005_0002);
        fault_page(36'h0_0005_0003);
        fault_pct = 3;
        set_base = 8;
        set_span = 6;
        snp_rate = 15;
        sd_random_on = 1'b1;
        sd_rate = 1;
      end
    endcase
    traffic_vpns = vpns;
    run_traffic(cycles, $sformatf("random %s", mix));
    flush_and_compare(1'b1);
    check_counters(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Ordering cases: R1, R4, R5 and cases a and b
  // ------------------------------------------------------------------
  task automatic test_order();
    l1d_request request;
    l1d_request first;
    bit [47:0]  x;
    bit [47:0]  y;
    bit [47:0]  w;
    bit [47:0]  c;
    bit [47:0]  a;
    bit [47:0]  b;
    int         kind;
    int         next_page;

    map_pages(24);
    fast_l2();
    grant_e_pct = 100;
    x = make_va(vpns[0], 5, 0, 0);
    y = make_va(vpns[1], 5, 0, 0);
    w = make_va(vpns[0], 9, 0, 0);
    c = make_va(vpns[1], 30, 0, 0);

    // Warm the lines
    request = store(x, rnd_chunk(), 4);
    request = store(x + 16, rnd_chunk(), 4);
    request = load(y);
    request = load(w);
    request = store(c, rnd_chunk(), 4);
    wait_quiet("warm-up");

    note("R1: store then load or store to the same chunk at distances 1 to 4");
    for (int d = 1; d <= 4; d++) begin
      for (kind = 0; kind < 5; kind++) begin
        request = store(x + 48'(16 * (kind % 2)), rnd_chunk(), 3, 3, OUT_DONE);
        case (kind)
          0: request = load(x, 4, d - 1, d == 3 ? OUT_REPLAY : OUT_DONE);
          1: request = issue(1'b0, x + 16 + 4, 2, 1'b1, '0, d - 1, d == 3 ? OUT_REPLAY : OUT_DONE);
          2: request = store(x + 4, rnd_chunk(), 2, d - 1, d == 3 ? OUT_REPLAY : OUT_DONE);
          3: request = store(x + 16, rnd_chunk(), 4, d - 1, d == 3 ? OUT_REPLAY : OUT_DONE);
          default: request = load(w, 4, d - 1, d == 3 ? OUT_REPLAY : OUT_DONE);
        endcase
        request = load(x, 4, 2);
        request = load(x + 16, 4, 0);
        wait_quiet("R1 distance");
      end
    end

    note("R1: store, store to another chunk, then load of the first chunk");
    for (int d = 0; d < 3; d++) begin
      request = store(x, rnd_chunk(), 3, 4, OUT_DONE);
      request = store(x + 16, rnd_chunk(), 3, 1, OUT_DONE);
      request = load(x, 4, d, (d == 0 || d == 2) ? OUT_REPLAY : OUT_DONE);
      wait_quiet("R1 two stores");
      request = store(x, rnd_chunk(), 3, 4, OUT_DONE);
      request = store(x + 2, rnd_chunk(), 1, d, d == 2 ? OUT_REPLAY : OUT_DONE);
      request = load(x, 4, 0);
      wait_quiet("R1 two stores to one chunk");
    end

    note("R1: 300 random sequences on two lines of one set");
    for (int i = 0; i < 300; i++) begin
      for (int k = 0; k < rnd_range(2, 6); k++) begin
        request = issue(chance(50), (chance(50) ? x : y) + 48'(16 * rnd_range(0, 1)) + 48'(rnd_range(0, 15)),
                        rnd_range(0, 4), 1'(rnd()), rnd_chunk(), rnd_range(0, 4), OUT_NONE);
      end
      if (i % 10 == 9) begin
        wait_quiet("R1 random");
      end
    end
    wait_quiet("R1 random");

    note("R4: a directed miss followed by back-to-back requests");
    next_page = 4;
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: first = load(make_va(vpns[0], 40 + i, 0, 0), 4, 3, OUT_MISS);
        1: first = load(make_va(vpns[next_page], 41, 0, 0), 4, 3, OUT_MISS);
        2: first = store(make_va(vpns[1], 40 + i, 1, 0), rnd_chunk(), 3, 3, OUT_MISS);
        default: begin
          grant_e_pct = 0;
          request = load(make_va(vpns[2], 40 + i, 0, 0));
          wait_quiet("R4 shared line");
          grant_e_pct = 100;
          first = store(make_va(vpns[2], 40 + i, 0, 0), rnd_chunk(), 3, 3, OUT_MISS);
        end
      endcase
      if (i % 4 == 1) begin
        next_page++;
      end
      for (int k = 0; k < 16; k++) begin
        request = load((k % 2 == 0) ? x : w, 4, 0);
      end
      wait_quiet("R4");
      if (!first.was_held || first.done_at <= first.miss_at) begin
        fail("directed", $sformatf("R4: %s did not get a miss and a late done", first.describe()));
      end
    end

    note("R5: a miss while a snoop or fill beats are pending");
    for (int off = 0; off < 8; off++) begin
      snp_directed_line = line_va(y);
      snp_directed_inv = 1'b0;
      snp_directed = 1'b1;
      wait_cycles(off);
      first = load(make_va(vpns[3], 50 + off, 0, 0), 4, 0, OUT_NONE);
      request = load(x, 4, 0);
      request = load(y, 4, 0);
      wait_quiet("R5 snoop");
    end
    fill_gap_pct = 100;
    fill_gap_max = 4;
    for (int off = 0; off < 4; off++) begin
      first = load(make_va(vpns[5], 50 + off, 0, 0), 4, 3, OUT_MISS);
      request = load(make_va(vpns[6], 50 + off, 0, 0), 4, off, OUT_NONE);
      request = load(make_va(vpns[5], 50 + off, 3, 0), 4, 0, OUT_NONE);
      wait_quiet("R5 fill beats");
    end
    fill_gap_pct = 0;

    note("case a: close stores to two ways of one set");
    a = make_va(vpns[7], 20, 0, 0);
    b = make_va(vpns[8], 20, 0, 0);
    for (int d = 1; d <= 4; d++) begin
      if (d == 3) begin
        continue;
      end
      request = load(a);
      request = load(b);
      wait_quiet("case a warm-up");
      request = store(a + 48'(16 * (d % 4)), rnd_chunk(), 3, 4, OUT_DONE);
      request = store(b + 48'(16 * (d % 4)), rnd_chunk(), 3, d - 1, OUT_DONE);
      wait_quiet("case a stores");
      expect_snoop(line_va(a), 1'b1, 1'b1, 1'b1, "case a, line A");
      expect_snoop(line_va(b), 1'b1, 1'b1, 1'b1, "case a, line B");
      wait_quiet("case a snoops");
    end

    note("case b: a replayed store is not overtaken by a younger store");
    for (int v = 0; v < 6; v++) begin
      case (v % 3)
        0: begin
          request = store(c, rnd_chunk(), 3, 4, OUT_DONE);
          request = store(x, 128'h1, 3, 2, OUT_REPLAY);
          request = store(x, 128'h2, 3, 1, OUT_REPLAY);
        end
        1: begin
          request = load(make_va(vpns[9 + v], 60, 0, 0), 4, 4, OUT_MISS);
          request = store(x, 128'h1, 3, 0, OUT_REPLAY);
          request = store(x, 128'h2, 3, 1, OUT_REPLAY);
        end
        default: begin
          fill_gap_pct = 100;
          fill_gap_max = 3;
          request = load(make_va(vpns[9 + v], 61, 0, 0), 4, 4, OUT_MISS);
          request = store(x, 128'h1, 3, v, OUT_NONE);
          request = store(x, 128'h2, 3, 1, OUT_NONE);
        end
      endcase
      request = load(x, 3, 0);
      wait_quiet("case b");
      fill_gap_pct = 0;
      if (request.data[63:0] != 64'h2) begin
        fail("directed", $sformatf("case b: final value %h, expected 2", request.data[63:0]));
      end
    end

    flush_and_compare(1'b0);
    check_counters(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Coherence cases: R2, R7 and cases c and e
  // ------------------------------------------------------------------
  task automatic test_coherence();
    l1d_request request;
    l1d_request held;
    l1d_request stores_out[$];
    bit [47:0]  x;
    bit [47:0]  z;
    bit         hit;
    bit         dirty;
    int         answers;
    int         pn_set;

    map_pages(24);
    fast_l2();
    grant_e_pct = 100;
    agent_write_pct = 100;

    note("R2: snoop against a store stream to the same line");
    for (int k = 0; k < 48; k++) begin
      x = make_va(vpns[k % 3], 3 + (k % 4), 0, 0);
      request = store(x, rnd_chunk(), 4);
      wait_quiet("R2 warm-up");
      for (int i = 0; i < 24; i++) begin
        request = store(x + 48'(16 * (i % 4)), rnd_chunk(), 3, 1);
      end
      wait_cycles(2 + k / 2);
      snp_directed_line = line_va(x);
      snp_directed_inv = k % 2 == 0;
      snp_directed = 1'b1;
      wait_quiet("R2 stream");
      request = load(x, 4);
      request = load(x + 48, 4);
      wait_quiet("R2 check");
    end

    note("R2: victim write-backs against a store stream to one set");
    for (int p = 0; p < 16; p++) begin
      request = store(make_va(vpns[p], 40, 0, 0), rnd_chunk(), 4);
    end
    wait_quiet("R2 set full of dirty lines");
    for (int i = 0; i < 96; i++) begin
      if (i % 6 == 5) begin
        request = load(make_va(vpns[16 + (i / 6) % 8], 40, 1, 0), 4, 0);
      end else begin
        request = store(make_va(vpns[(i * 5) % 16], 40, i % 4, 0), rnd_chunk(), 3, 1);
      end
    end
    wait_quiet("R2 victims");

    note("case c: two cores storing to one line, snooped right after each fill");
    x = make_va(vpns[1], 50, 0, 0);
    snoop_after_fill = 1'b1;
    for (int round = 0; round < 20; round++) begin
      answers = snp_answers;
      request = store(x + 48'(16 * (round % 4)), rnd_chunk(), 3, 2, OUT_MISS);
      while (snp_answers == answers) begin
        @(posedge clk);
      end
      if (!request.done || !last_snp_hit || !last_snp_dirty) begin
        fail("directed", $sformatf("case c round %0d: the snoop sent after the fill answered hit=%0d dirty=%0d %s the held store completed, expected the store first and dirty=1",
                                   round, last_snp_hit, last_snp_dirty, request.done ? "after" : "before"));
      end
      wait_quiet("case c");
    end
    snoop_after_fill = 1'b0;

    note("case e: loads under a fill whose beats come with gaps");
    for (int p = 0; p < 16; p++) begin
      if (p % 2 == 0) begin
        request = store(make_va(vpns[p], 60, 0, 0), rnd_chunk(), 4);
      end else begin
        request = load(make_va(vpns[p], 60, 0, 0));
      end
    end
    wait_quiet("case e set full");
    fill_gap_pct = 100;
    for (int g = 1; g <= 8; g++) begin
      fill_gap_max = 1 + (g % 4);
      x = make_va(vpns[16 + (g % 8)], 60, 0, 0);
      request = load(x, 4, 2, OUT_MISS);
      for (int i = 0; i < 16; i++) begin
        request = issue(1'b0, x + 48'(16 * (3 - (i % 3))), 4 - (i % 2), 1'b0, '0, 0, OUT_NONE);
      end
      wait_quiet("case e");
    end
    fill_gap_pct = 0;

    note("stores to the set of a fill beside its buffered beats");
    fill_gap_pct = 100;
    fill_gap_max = 3;
    for (int round = 0; round < 24; round++) begin
      z = make_va(vpns[9], 16 + round % 12, 0, 0);
      if (round < 12) begin
        request = store(z, rnd_chunk(), 4);
        request = store(make_va(vpns[9], 28, 0, 0), rnd_chunk(), 4);
        wait_quiet("resident lines beside the fill");
      end
      beat_check_on = 1'b1;
      beat_check_set = 16 + round % 12;
      beat_taken_at.delete();
      store_write_at.delete();
      held = load(make_va(vpns[10 + round / 12], 16 + round % 12, 0, 0), 4, 2, OUT_MISS);
      for (int i = 0; i < 28; i++) begin
        case (rnd() % 5)
          0, 1: request = store(z + 48'(16 * rnd_range(0, 3)), rnd_chunk(), rnd_range(0, 4), rnd_range(0, 1));
          2: request = load(z + 48'(16 * rnd_range(0, 3)), 4, rnd_range(0, 1));
          3: request = store(make_va(vpns[9], 28, rnd_range(0, 3), 0), rnd_chunk(), 3, 0);
          default: request = load(make_va(vpns[9], 28, 0, 0), 4, 0);
        endcase
      end
      wait_quiet("stores beside fill beats");
      beat_check_on = 1'b0;
    end
    fill_gap_pct = 0;
    note($sformatf("fill beat writes met stores to their set at P1 %0d, P2 %0d and P3 %0d times", beat_meets[0],
                   beat_meets[1], beat_meets[2]));
    if (beat_meets[1] == 0 || beat_meets[2] == 0) begin
      fail("directed", "no store to the set of a fill was at P2 or P3 when a beat was written");
    end

    note("snoop of another line between the first and the last beat of a fill");
    for (int k = 1; k <= 3; k++) begin
      for (int v = 0; v < 2; v++) begin
        x = make_va(vpns[4 + v], 46, 0, 0);
        request = store(x, rnd_chunk(), 4);
        wait_quiet("dirty line beside the fill");
        fill_pause_after = k;
        held = load(make_va(vpns[8 + 2 * k + v], 46, 3 - v, 0), 4, 2, OUT_MISS);
        while (!(fill_busy && fill_chunk >= k)) begin
          @(posedge clk);
        end
        answers = snp_answers;
        snp_directed_line = line_va(x);
        snp_directed_inv = v == 0;
        snp_directed = 1'b1;
        wait_cycles(40);
        fill_pause_after = -1;
        while (snp_answers == answers) begin
          @(posedge clk);
        end
        if (!held.done || snp_rsp_first_at <= held.done_at) begin
          fail("directed", $sformatf("snoop sent after fill beat %0d answered in cycle %0d, before the late done of %s",
                                     k, snp_rsp_first_at, held.describe()));
        end
        wait_quiet("snoop during a fill");
      end
    end

    note("R7: 200 rounds of read, upgrade and snoop-invalidate on one line");
    grant_e_pct = 0;
    agent_write_pct = 30;
    x = make_va(vpns[2], 7, 0, 0);
    z = make_va(vpns[2], 8, 0, 0);
    request = store(z, rnd_chunk(), 4);
    wait_quiet("R7 resident line");
    for (int round = 0; round < 200; round++) begin
      request = load(x + 48'(16 * (round % 4)), 4, 2, OUT_MISS);
      wait_quiet("R7 read");
      request = store(x + 48'(16 * ((round + 1) % 4)), rnd_chunk(), 3, 2, OUT_MISS);
      wait_quiet("R7 upgrade");
      expect_snoop(line_va(x), 1'b1, 1'b1, 1'b1, $sformatf("R7 round %0d", round));
    end
    grant_e_pct = 50;

    // Fill the PN set of the page with other pages, then read the resident line
    pn_set = pn_set_of(tlb_table.lookup(vpns[2]).ppn);
    for (int i = 0; i < 5; i++) begin
      map_page(36'h0_0007_0000 + 36'(i), pn_ppn(pn_set, 400 + i));
      request = load(make_va(vpns[vpns.size() - 1], 8, 0, 0));
      wait_quiet("R7 PN pressure");
    end
    request = load(z, 4);
    request = load(x, 4);
    wait_quiet("R7 check");

    flush_and_compare(1'b1);
    check_counters(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Translation cases: R9, PN eviction, case d and R22
  // ------------------------------------------------------------------
  task automatic test_translation();
    l1d_request request;
    l1d_request held;
    vpn_t       unmapped;
    vpn_t       pn_vpns[$];
    vpn_t       empty_vpns[$];
    line_addr_t pn_lines[$];
    pte_t       pte;
    int         key;
    int         writebacks_before;
    int         misses;
    bit [31:0]  value;
    bit         found;
    longint     accepted;
    vpn_t       race_vpn;
    ppn_t       race_ppn[2];
    vpn_t       other_vpn;
    vpn_t       target_vpn;
    vpn_t       stale_vpn;
    vpn_t       alias_vpn;
    ppn_t       old_ppn;
    ppn_t       new_ppn;
    int         refills;
    int         new_requests;
    int         waited;
    longint     miss_at;
    longint     stale_at;

    map_pages(8);
    fast_l2();
    grant_e_pct = 100;

    note("R9: load and store to an unmapped page");
    unmapped = 36'h0_000b_add0;
    fault_page(unmapped);
    request = load(make_va(unmapped, 3, 1, 0), 4, 2, OUT_MISS);
    do_request(request);
    if (!request.error) begin
      fail("directed", "R9: load to an unmapped page completed without core_rsp_error");
    end
    request = store(make_va(unmapped, 3, 1, 0), 128'h5a5a, 3, 2, OUT_MISS);
    do_request(request);
    if (!request.error) begin
      fail("directed", "R9: store to an unmapped page completed without core_rsp_error");
    end
    request = load(make_va(unmapped, 3, 1, 0), 4, 2, OUT_MISS);
    do_request(request);
    if (!miss_count.exists(unmapped) || miss_count[unmapped] != 3) begin
      fail("directed", "R9: every access to the unmapped page must ask the DTLB port again");
    end
    pte.fault = 1'b0;
    pte.ppn = 40'h00_0000_5123;
    shootdown(unmapped, pte);
    request = load(make_va(unmapped, 3, 1, 0), 4, 2, OUT_MISS);
    do_request(request);
    note("R9: faulting accesses ended with an error and left no trace");

    note("PN eviction: five pages with dirty lines in one PN set");
    key = 22;
    for (int i = 0; i < 5; i++) begin
      pn_vpns.push_back(36'h0_0008_0000 + 36'(i));
      map_page(pn_vpns[i], pn_ppn(key, 300 + i));
      pn_lines.push_back(line_of(pn_ppn(key, 300 + i), 10 + i));
    end
    for (int i = 0; i < 4; i++) begin
      request = store(make_va(pn_vpns[i], 10 + i, 0, 0), rnd_chunk(), 4);
      wait_quiet("PN eviction set-up");
    end
    writebacks_before = n_writebacks;
    request = load(make_va(pn_vpns[4], 14, 0, 0), 4, 2, OUT_MISS);
    do_request(request);
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      found |= last_wb_line == pn_lines[i];
    end
    if (n_writebacks != writebacks_before + 1 || !found) begin
      fail("directed", $sformatf("PN eviction: expected one write-back of a walked line, saw %0d", n_writebacks - writebacks_before));
    end
    reg_expect(REG_PN_EVICTIONS, 1, "PN_EVICTIONS after one eviction of a page with lines");
    for (int i = 0; i < 4; i++) begin
      request = load(make_va(pn_vpns[i], 10 + i, 0, 0));
      wait_quiet("PN eviction check");
    end

    note("PN allocation: a page whose only line was snooped away is reused without a walk");
    for (int i = 0; i < 5; i++) begin
      empty_vpns.push_back(36'h0_0008_0100 + 36'(i));
      map_page(empty_vpns[i], pn_ppn(37, 900 + i));
    end
    for (int i = 0; i < 4; i++) begin
      request = load(make_va(empty_vpns[i], 5, 0, 0));
      wait_quiet("one line for each page");
    end
    expect_snoop(line_va(make_va(empty_vpns[0], 5, 0, 0)), 1'b1, 1'b1, 1'b0, "the only line of a page");
    reg_read(REG_PN_EVICTIONS, value);
    request = load(make_va(empty_vpns[4], 6, 0, 0), 4, 2, OUT_MISS);
    wait_quiet("page allocated over the emptied entry");
    reg_expect(REG_PN_EVICTIONS, value, "PN_EVICTIONS after reusing an entry whose count fell to zero by a snoop");
    for (int i = 1; i < 4; i++) begin
      request = load(make_va(empty_vpns[i], 5, 0, 0), 4, 2, OUT_DONE);
    end
    wait_quiet("lines of the pages kept");

    note("case d: shootdown while the page walk of a refill runs");
    for (int v = 0; v < 3; v++) begin
      // Make every entry of the PN set hold a line
      for (int i = 0; i < 5; i++) begin
        request = load(make_va(pn_vpns[i], 10 + i, 0, 0));
        wait_quiet("case d set-up");
      end
      pn_vpns.push_back(36'h0_0008_0010 + 36'(v));
      map_page(pn_vpns[5 + v], pn_ppn(key, 320 + v));
      refill_lat_min = 1;
      refill_lat_max = 1;
      misses = miss_count.exists(pn_vpns[5 + v]) ? miss_count[pn_vpns[5 + v]] : 0;
      accepted = refill_accepted_at;
      held = load(make_va(pn_vpns[5 + v], 20, 0, 0), 4, 2, OUT_MISS);
      while (refill_accepted_at == accepted) begin
        @(posedge clk);
      end
      wait_cycles(6);
      case (v)
        0: begin
          pte.fault = 1'b0;
          pte.ppn = pn_ppn(33, 340 + v);
          shootdown(pn_vpns[5 + v], pte);
        end
        1: begin
          pte.fault = 1'b1;
          pte.ppn = '0;
          shootdown(pn_vpns[5 + v], pte);
        end
        default: begin
          pte.fault = 1'b0;
          pte.ppn = tlb_table.lookup(pn_vpns[1]).ppn;
          shootdown(pn_vpns[1], pte);
        end
      endcase
      do_request(held);
      if (sd_accepted_at < held.done_at - 3 && v < 2 && miss_count[pn_vpns[5 + v]] != misses + 2) begin
        fail("directed", "case d: shootdown during the walk did not make the cache ask for the translation again");
      end
      note($sformatf("case d variant %0d: shootdown accepted at %0d, access read at %0d, %0d translation requests",
                     v, sd_accepted_at, held.done_at - 3, miss_count[pn_vpns[5 + v]] - misses));
      request = load(make_va(pn_vpns[5 + v], 20, 0, 0));
      request = load(make_va(pn_vpns[1], 11, 0, 0));
      wait_quiet("case d check");
    end

    note("shootdown racing the refill write of its page");
    race_vpn = 36'h0_000a_0000;
    race_ppn[0] = pn_ppn(40, 600);
    race_ppn[1] = pn_ppn(41, 601);
    map_page(race_vpn, race_ppn[0]);
    request = load(make_va(race_vpn, 7, 0, 0));
    wait_quiet("race set-up");
    pte.fault = 1'b0;
    pte.ppn = race_ppn[1];
    shootdown(race_vpn, pte);
    request = load(make_va(race_vpn, 7, 0, 0));
    wait_quiet("race set-up");
    for (int k = 0; k < 16; k++) begin
      pte.ppn = race_ppn[k % 2];
      shootdown(race_vpn, pte);
      accepted = refill_accepted_at;
      held = load(make_va(race_vpn, 7, 0, 0), 4, 2, OUT_MISS);
      while (refill_accepted_at == accepted) begin
        @(posedge clk);
      end
      wait_cycles(k / 2);
      pte.ppn = race_ppn[(k + 1) % 2];
      shootdown(race_vpn, pte);
      do_request(held);
      request = load(make_va(race_vpn, 7, 0, 0), 4, 2);
      wait_quiet("race check");
    end

    note("shootdowns of other pages 0 to 10 cycles after a refill");
    other_vpn = 36'h0_000c_0000;
    map_page(other_vpn, pn_ppn(63, 690));
    request = load(make_va(other_vpn, 30, 0, 0));
    wait_quiet("other page");
    for (int d = 0; d <= 10; d++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          // Refill of a page that the PN cache holds
          target_vpn = vpns[1];
          pte = tlb_table.lookup(target_vpn);
          shootdown(target_vpn, pte);
        end else begin
          // Refill that allocates a PN entry
          target_vpn = 36'h0_000c_0100 + 36'(d);
          map_page(target_vpn, pn_ppn(52 + d, 700 + d));
        end
        misses = misses_of(target_vpn);
        accepted = refill_accepted_at;
        held = load(make_va(target_vpn, 31, 0, 0), 4, 2, OUT_MISS);
        while (refill_accepted_at == accepted) begin
          @(posedge clk);
        end
        wait_cycles(d);
        pte = tlb_table.lookup(other_vpn);
        shootdown(other_vpn, pte);
        do_request(held);
        if (misses_of(target_vpn) != misses + 1) begin
          fail("directed", $sformatf("shootdown of another page %0d cycles after the refill: %0d tlb_miss for one DTLB miss",
                                     sd_accepted_at - refill_accepted_at, misses_of(target_vpn) - misses));
        end
        request = load(make_va(other_vpn, 30, 0, 0), 4, 2);
        wait_quiet("other page again");
      end
    end

    note("R22: shootdown of the page between tlb_miss and its refill");
    for (int v = 0; v < 4; v++) begin
      stale_vpn = 36'h0_000d_0000 + 36'(v);
      alias_vpn = 36'h0_000d_0100 + 36'(v);
      old_ppn = pn_ppn(2 + v, 800 + v);
      new_ppn = pn_ppn(8 + v, 810 + v);
      map_page(alias_vpn, old_ppn);
      if (v == 3) begin
        tlb_table.unmap(stale_vpn);
        model.pages.unmap(stale_vpn);
      end else begin
        map_page(stale_vpn, old_ppn);
      end

      // Make the old page's line resident through an alias, so that a stale
      // translation would hit it and return the old page's data
      request = load(make_va(alias_vpn, 24, 0, 0));
      wait_quiet("R22 set-up");
      misses = misses_of(stale_vpn);
      refills = n_refills;
      new_requests = requests_for(line_of(new_ppn, 24));

      // Hold the walk's answer until the shootdown has been accepted
      refill_hold = 1'b1;
      refill_from_miss = 1'b1;
      held = load(make_va(stale_vpn, 24, 0, 0), 4, 2, OUT_MISS);
      waited = 0;
      while (!(tmiss_busy && tmiss_vpn == stale_vpn)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail("watchdog", "R22: no tlb_miss for the held load");
        end
      end
      miss_at = tmiss_accepted_at;
      wait_cycles(v);
      pte.fault = 1'b0;
      pte.ppn = new_ppn;
      accepted = refill_accepted_at;
      if (v == 2) begin
        // Let the refill and the shootdown cross the ports in one cycle
        refill_hold = 1'b0;
        shootdown(stale_vpn, pte);
      end else begin
        shootdown(stale_vpn, pte);
        wait_cycles(1 + 2 * v);
        refill_hold = 1'b0;
      end
      while (refill_accepted_at == accepted) begin
        @(posedge clk);
      end
      stale_at = refill_accepted_at;
      if (!(miss_at < sd_accepted_at && sd_accepted_at <= stale_at) || (v == 2) != (sd_accepted_at == stale_at)) begin
        fail("directed", $sformatf("R22 variant %0d: order not forced (tlb_miss %0d, shootdown %0d, refill %0d)", v,
                                   miss_at, sd_accepted_at, stale_at));
      end
      do_request(held);
      refill_from_miss = 1'b0;

      // The stale answer is dropped and the miss sent again
      if (held.error) begin
        fail("directed", $sformatf("R22 variant %0d: the stale fault answer ended the load with core_rsp_error", v));
      end
      if (misses_of(stale_vpn) != misses + 2 || n_refills != refills + 2) begin
        fail("directed", $sformatf("R22 variant %0d: %0d tlb_miss and %0d refills for one load, expected 2 and 2", v,
                                   misses_of(stale_vpn) - misses, n_refills - refills));
      end
      if (requests_for(line_of(new_ppn, 24)) != new_requests + 1) begin
        fail("directed", $sformatf("R22 variant %0d: the load did not fetch line %h of the new translation", v,
                                   line_of(new_ppn, 24)));
      end
      note($sformatf("R22 variant %0d: tlb_miss at %0d, shootdown at %0d, stale refill at %0d dropped, load done at %0d",
                     v, miss_at, sd_accepted_at, stale_at, held.done_at));
      request = load(make_va(stale_vpn, 24, 0, 0), 4, 2, OUT_DONE);
      request = load(make_va(alias_vpn, 24, 0, 0), 4, 0, OUT_DONE);
      wait_quiet("R22 check");
    end

    note("random traffic with shootdowns and page walks, on VPNs with random high bits");
    set_defaults();
    for (int i = 0; i < 12; i++) begin
      map_page(fresh_vpn(), pn_ppn((i % 2 == 0) ? 50 : 51, 500 + i));
    end
    traffic_vpns = vpns;
    fault_vpns.push_back(unmapped);
    set_span = 64;
    sd_random_on = 1'b1;
    sd_rate = 8;
    fault_pct = 5;
    snp_random_on = 1'b1;
    snp_rate = 10;
    run_traffic(8000, "translation traffic");
    flush_and_compare(1'b0);
    check_counters(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Core reset alone: R6 and case f
  // ------------------------------------------------------------------
  realtime reg_during_reset_ack;
  bit      reg_during_reset_done;

  task automatic reg_read_during_reset();
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    reg_during_reset_ack = $realtime;
    reg_during_reset_done = 1'b1;
  endtask

  task automatic core_reset(int low_cycles, int serve_after);
    rst_fall_at = cycle + 1;
    rst_rise_at = rst_fall_at + low_cycles;
    pause_from = rst_rise_at + 57;
    pause_to = rst_rise_at + serve_after - 1;
    serve_at = rst_rise_at + serve_after;
    serve_seen = 1'b0;
    while (cycle < rst_fall_at) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_sweep_end();
    while (in_reset || cycle < serve_at + 4) begin
      @(posedge clk);
    end
  endtask

  // Pulse core_rst_n at each cycle from the miss decision to the line request
  task automatic reset_around_miss(int width);
    l1d_request request;
    bit [47:0]  line;
    for (int k = 3; k <= 22; k++) begin
      line = make_va(vpns[20 + k % 4], 48 + k / 4 + 5 * (width - 1), 0, 0);
      request = load(line + 64, 4, 0);
      wait_quiet("DTLB entry for the reset case");
      request = load(line, 4, 0);
      while (!request.presented_once) begin
        @(posedge clk);
      end
      while (cycle < request.first_at + k - 1) begin
        @(posedge clk);
      end
      core_reset(width, 65);
      wait_sweep_end();
      wait_cycles(20);
      request = load(line, 4, 0, OUT_MISS);
      wait_quiet("reset around a miss");
    end
    note($sformatf("core resets of %0d cycles from 3 to 22 cycles after a line miss: line fetched again each time", width));
  endtask

  task automatic test_reset_core();
    l1d_request request;
    bit [47:0]  victims[$];
    bit [47:0]  b;
    bit [47:0]  q;
    bit [47:0]  r;
    int         waited;
    realtime    sweep_time;

    map_pages(24);
    fast_l2();
    grant_e_pct = 100;
    traffic_vpns.delete();
    for (int i = 20; i < 24; i++) begin
      traffic_vpns.push_back(vpns[i]);
    end
    set_base = 0;
    set_span = 8;
    store_pct = 30;

    note("R6: core reset with a snoop, a fill and a write-back in flight");
    for (int p = 0; p < 16; p++) begin
      victims.push_back(make_va(vpns[p], 12, 0, 0));
      request = store(victims[p], rnd_chunk(), 4);
    end
    b = make_va(vpns[0], 40, 0, 0);
    request = store(b, rnd_chunk(), 4);
    wait_quiet("R6 set-up");
    wb_stall_after = 1;
    fill_pause_after = 1;
    request = load(make_va(vpns[16], 12, 0, 0), 4, 0, OUT_MISS);
    waited = 0;
    while (!(wb_active && fill_busy && fill_chunk >= 1) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("R6: write-back started %0d, fill part delivered %0d", wb_active, fill_busy && fill_chunk >= 1));
    snp_directed_line = line_va(b);
    snp_directed_inv = 1'b1;
    snp_directed = 1'b1;
    waited = 0;
    while (!snp_busy && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("R6: snoop accepted %0d", snp_busy));
    traffic_on = 1'b1;
    core_reset(6, 65);
    reg_during_reset_done = 1'b0;
    fork
      reg_read_during_reset();
    join_none
    wait_cycles(2);
    wb_stall_after = -1;
    wait_cycles(1);
    fill_pause_after = -1;
    sweep_time = $realtime + (rst_rise_at + 60 - cycle) * period_ns;
    wait_sweep_end();
    if (!serve_seen) begin
      fail("reset", "no request was presented in the first cycle after the sweep");
    end
    while (!reg_during_reset_done) begin
      @(posedge clk);
    end
    if (reg_during_reset_ack < sweep_time) begin
      fail("reset", "register request acknowledged while the core side was in reset or sweep");
    end
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_quiet("R6 traffic after reset");

    note("R6: every line from before the reset misses and comes from the L2");
    for (int p = 0; p < 16; p++) begin
      request = load(victims[p], 4, 0, OUT_MISS);
      wait_quiet("R6 reload");
    end
    request = load(b, 4, 0, OUT_MISS);
    wait_quiet("R6 reload");

    note("R6: core reset one to four cycles after a snoop of a dirty line is accepted");
    for (int k = 1; k <= 4; k++) begin
      request = store(b, rnd_chunk(), 4);
      wait_quiet("R6 dirty line");
      snp_directed_line = line_va(b);
      snp_directed_inv = k % 2;
      snp_directed = 1'b1;
      while (!snp_busy) begin
        @(posedge clk);
      end
      wait_cycles(k - 1);
      core_reset(3, 65);
      wait_sweep_end();
      wait_quiet("R6 snoop and reset");
    end

    note("core reset of two cycles at each cycle of a line miss");
    reset_around_miss(2);

    note("case f: a fill requested before the reset and sent after the sweep");
    q = make_va(vpns[17], 33, 0, 0);
    r = make_va(vpns[18], 33, 0, 0);
    request = load(r, 4, 0);
    request = load(q + 64, 4, 0);
    wait_quiet("case f page");
    fill_hold = 1'b1;
    request = load(r + 16, 4, 0);
    request = load(q, 4, 0, OUT_MISS);
    waited = 0;
    while (!fill_busy && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!fill_busy) begin
      fail("directed", "case f: no l2_req for the miss");
    end
    reg_expect(REG_STATUS, 32'h2, "STATUS while an access waits for its fill");
    core_reset(4, 65);
    wait_cycles(40);
    request = load(r, 4, 0);
    wait_sweep_end();
    wait_cycles(100);
    note("case f: late fill released");
    fill_hold = 1'b0;
    wait_quiet("case f late fill");
    if (!request.was_held) begin
      fail("directed", "first access after the sweep did not miss");
    end
    request = load(q, 4, 0, OUT_MISS);
    request = load(r + 16, 4, 2);
    wait_quiet("case f reload");

    note("late DTLB refill: requested before the reset and answered after the sweep");
    refill_hold = 1'b1;
    request = load(make_va(vpns[19], 5, 0, 0), 4, 0, OUT_MISS);
    waited = 0;
    while (!tmiss_busy && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    core_reset(4, 65);
    wait_cycles(40);
    request = load(make_va(vpns[18], 6, 0, 0), 4, 0);
    wait_sweep_end();
    wait_cycles(100);
    refill_hold = 1'b0;
    wait_quiet("late refill");
    if (!request.was_held) begin
      fail("directed", "first access after the sweep did not miss");
    end
    request = load(make_va(vpns[19], 5, 0, 0), 4, 0, OUT_MISS);
    wait_quiet("late refill reload");

    note("core reset in plain random traffic with snoops");
    snp_random_on = 1'b1;
    snp_rate = 30;
    for (int i = 0; i < 2; i++) begin
      traffic_on = 1'b1;
      wait_cycles(1200);
      core_reset(3 + i, 65);
      wait_sweep_end();
      wait_cycles(800);
      traffic_on = 1'b0;
      wait_quiet("reset in traffic");
    end
    snp_random_on = 1'b0;
    flush_and_compare(1'b0);
    reg_expect(REG_LOAD_HITS, n_load_hits, "LOAD_HITS");
    reg_expect(REG_LOAD_MISSES, n_load_misses, "LOAD_MISSES");
    reg_expect(REG_STORE_HITS, n_store_hits, "STORE_HITS");
    reg_expect(REG_STORE_MISSES, n_store_misses, "STORE_MISSES");
    reg_expect(REG_STATUS, 0, "STATUS when idle");

    note("core reset of one cycle at each cycle of a line miss");
    reset_around_miss(1);

    note("first request after the sweep, a load and then a store, to the set of a snoop held through the sweep");
    for (int k = 0; k < 2; k++) begin
      q = make_va(vpns[20 + k], 2, 0, 0);
      r = make_va(vpns[22 + k], 2, 0, 0);
      core_reset(3, 65);
      wait_cycles(20);
      snp_directed_line = line_va(r);
      snp_directed_inv = 1'b1;
      snp_directed = 1'b1;
      wait_cycles(20);
      if (k == 0) begin
        request = load(q, 4, 0);
      end else begin
        request = store(q, rnd_chunk(), 3, 0);
      end
      wait_sweep_end();
      if (snp_accepted_at != serve_at || serve_request != request) begin
        fail("directed", $sformatf("snoop beside the first request: snoop accepted in cycle %0d, first request %s",
                                   snp_accepted_at, serve_request == null ? "none" : serve_request.describe()));
      end
      if (serve_outcome == OUT_DONE) begin
        fail("directed", "first request after the sweep hit, but the reset cleared the DTLB");
      end
      note($sformatf("%s presented in the first cycle after the sweep, beside the snoop accepted then: %s",
                     request.describe(), serve_outcome.name()));
      wait_quiet("snoop beside the first request");
    end
  endtask

  // ------------------------------------------------------------------
  // Register-port reset alone
  // ------------------------------------------------------------------
  task automatic test_reset_reg();
    bit [31:0] value;
    int        delays[$];
    int        waited;

    map_pages(8);
    traffic_vpns = vpns;
    set_span = 16;
    snp_random_on = 1'b1;
    snp_rate = 10;
    traffic_on = 1'b1;
    wait_cycles(500);
    delays = '{0, 1, 2, 3, 4, 6, 9, 14};
    foreach (delays[k]) begin
      note($sformatf("reg_rst_n asserted %0d reg_clk cycles into a read", delays[k]));
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = REG_LOAD_HITS;
      repeat (delays[k]) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (3) @(negedge reg_clk);
      reg_rst_n = 1'b1;

      // Present a request in the first cycle after the reset
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = 4'd14;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > 4000) begin
          fail("reg", "no reg_ack for the first request after reg_rst_n");
        end
      end while (!reg_ack);
      if (reg_rdata != 32'h0) begin
        fail("reg", $sformatf("first read after reg_rst_n returned %h, expected 0 from register 14", reg_rdata));
      end
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > 4000) begin
          fail("reg", "reg_ack stays 1 after reg_req fell");
        end
      end while (reg_ack);
      reg_read(REG_STATUS, value);
      wait_cycles(rnd_range(50, 300));
    end
    traffic_on = 1'b0;
    wait_quiet("reg reset traffic");
    reg_write_word(REG_LOAD_HITS, 32'hffff_ffff);
    n_load_hits = 0;
    reg_expect(REG_LOAD_HITS, 0, "LOAD_HITS after a write");
    reg_write_word(4'd12, 32'h1234_5678);
    reg_expect(4'd12, 0, "unused register after a write");
    check_counters(1'b1);
    flush_and_compare(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Register-port flush
  // ------------------------------------------------------------------
  task automatic test_flush();
    l1d_request request;
    bit [47:0]  lines[$];
    bit [31:0]  value;
    bit         hit;
    bit         dirty;
    int         polls;
    int         hit_count;

    map_pages(8);
    traffic_vpns = vpns;
    set_span = 64;
    store_pct = 70;
    run_traffic(3000, "stores before flush");
    for (int i = 0; i < 16; i++) begin
      lines.push_back(make_va(vpns[i % 8], 2 * i, 0, 0));
      request = store(lines[i], rnd_chunk(), 4);
    end
    wait_quiet("dirty lines");
    flush_and_compare(1'b1);

    note("after the flush every line misses and snoops find nothing");
    for (int i = 0; i < 16; i++) begin
      request = load(lines[i], 4, 2, OUT_MISS);
      wait_quiet("reload after flush");
      expect_snoop(line_va(lines[i]), i % 2, 1'b1, 1'b0, "line reloaded after the flush");
    end
    reg_write_word(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_CTRL, value);
      polls++;
      if (polls > 200) begin
        fail("flush", "CTRL bit 0 still 1 after 200 reads");
      end
    end while (value[0]);
    for (int i = 0; i < 4; i++) begin
      expect_snoop(line_va(lines[i]), 1'b0, 1'b0, 1'b0, "line after a second flush");
    end

    note("replacement: invalid ways first, never the way just used");
    map_pages(32);
    for (int p = 0; p < 16; p++) begin
      request = load(make_va(vpns[8 + p], 33, 0, 0));
      wait_quiet("fill one set");
    end
    expect_snoop(line_va(make_va(vpns[23], 33, 0, 0)), 1'b1, 1'b1, 1'b0, "invalidate the last line filled");
    request = load(make_va(vpns[24], 33, 0, 0), 4, 2, OUT_MISS);
    wait_quiet("fill the invalid way");
    for (int p = 0; p < 15; p++) begin
      request = load(make_va(vpns[8 + p], 33, 1, 0));
      wait_quiet("reload one set");
      if (requests_for(line_va(make_va(vpns[8 + p], 33, 0, 0))) != 1) begin
        fail("replacement", $sformatf("a miss evicted line %h although its set had an invalid way",
                                      line_va(make_va(vpns[8 + p], 33, 0, 0))));
      end
    end
    for (int p = 0; p < 15; p++) begin
      request = load(make_va(vpns[8 + p], 33, 2, 0));
      wait_quiet("use one way");
      hit_count = requests_for(line_va(make_va(vpns[8 + p], 33, 0, 0)));
      request = load(make_va(vpns[25 + p], 33, 0, 0));
      wait_quiet("replace one way");
      request = load(make_va(vpns[8 + p], 33, 3, 0));
      wait_quiet("reload the way just used");
      if (requests_for(line_va(make_va(vpns[8 + p], 33, 0, 0))) != hit_count) begin
        fail("replacement", $sformatf("a miss evicted line %h, which was used just before it",
                                      line_va(make_va(vpns[8 + p], 33, 0, 0))));
      end
    end

    note("flush with traffic running, and a flush started during a flush");
    wb_hold = 1'b1;
    traffic_on = 1'b1;
    reg_write_word(REG_CTRL, 32'h1);
    reg_write_word(REG_CTRL, 32'h1);
    wait_cycles(200);
    wb_hold = 1'b0;
    polls = 0;
    do begin
      reg_read(REG_CTRL, value);
      polls++;
      if (polls > 400) begin
        fail("flush", "CTRL bit 0 still 1 after 400 reads");
      end
    end while (value[0]);
    wait_cycles(500);
    traffic_on = 1'b0;
    wait_quiet("flush with traffic");
    flush_and_compare(1'b0);
    check_counters(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Replacement: DTLB order and the pseudo-LRU victim in every set
  // ------------------------------------------------------------------
  int         page_set[vpn_t];
  vpn_t       line_page[line_addr_t];

  // Load one line of a page and check whether it needed a tlb_miss
  task automatic dtlb_touch(l1d_dtlb_order order, vpn_t vpn, string what);
    l1d_request request;
    bit         expect_miss;
    int         misses_before;
    expect_miss = !order.holds(vpn);
    misses_before = misses_of(vpn);
    request = load(make_va(vpn, page_set[vpn], 0, 0), 4, 2);
    do_request(request);
    if (misses_of(vpn) - misses_before != int'(expect_miss)) begin
      fail("dtlb order", $sformatf("%s: VPN %h gave %0d tlb_miss, expected %0d", what, vpn, misses_of(vpn) - misses_before,
                                   expect_miss));
    end
    if (expect_miss) begin
      void'(order.refill(vpn));
    end
  endtask

  // Load every page that the DTLB model holds, and expect no tlb_miss
  task automatic dtlb_probe(l1d_dtlb_order order, string what);
    l1d_request request;
    int         misses_before[32];
    for (int e = 0; e < 32; e++) begin
      misses_before[e] = misses_of(order.vpn[e]);
      request = load(make_va(order.vpn[e], page_set[order.vpn[e]], 0, 0));
    end
    wait_quiet(what);
    for (int e = 0; e < 32; e++) begin
      if (misses_of(order.vpn[e]) != misses_before[e]) begin
        fail("dtlb order", $sformatf("%s: VPN %h of DTLB entry %0d gave a tlb_miss, expected a hit (pointer at %0d)",
                                     what, order.vpn[e], e, order.pointer));
      end
    end
  endtask

  // Touch the line that the model holds in one way
  function automatic void touch_way(int set, int way);
    vpn_t       vpn;
    l1d_request request;
    vpn = line_page[ways.line[set][way]];
    if (chance(50)) begin
      request = load(make_va(vpn, set, rnd_range(0, 3), 0));
    end else begin
      request = store(make_va(vpn, set, rnd_range(0, 3), 0), rnd_chunk(), 3);
    end
  endfunction

  function automatic l1d_request store_line(vpn_t vpn, int set);
    line_page[line_of(tlb_table.lookup(vpn).ppn, set)] = vpn;
    return store(make_va(vpn, set, rnd_range(0, 3), 0), rnd_chunk(), 3);
  endfunction

  task automatic test_replacement();
    l1d_dtlb_order order;
    l1d_request    request;
    vpn_t          vpn;
    vpn_t          first[32];
    ppn_t          first_ppn[32];
    vpn_t          pages[$];
    pte_t          pte;
    int            shuffle[16];
    int            pick;
    int            keep;
    int            index;
    int            steer_way;

    fast_l2();
    grant_e_pct = 100;
    order = new();

    note("DTLB: fill the 32 entries with pages of random VPNs");
    for (int i = 0; i < 32; i++) begin
      vpn = fresh_vpn();
      map_page(vpn, pn_ppn((7 * i) % 64, 800 + i));
      page_set[vpn] = i;
      dtlb_touch(order, vpn, "fill");
    end
    dtlb_probe(order, "full DTLB");

    note("DTLB: replace by the round-robin pointer, 34 new pages");
    for (int k = 0; k < 34; k++) begin
      index = 32 + k;
      vpn = fresh_vpn();
      map_page(vpn, pn_ppn((7 * index) % 64, 800 + index));
      page_set[vpn] = index % 64;
      dtlb_touch(order, vpn, $sformatf("new page %0d", k));
      dtlb_probe(order, $sformatf("after new page %0d", k));
    end

    note("DTLB: remap every entry by a shootdown, then the same with complemented VPNs");
    for (int e = 0; e < 32; e++) begin
      first[e] = order.vpn[e];
      first_ppn[e] = tlb_table.lookup(first[e]).ppn;
    end
    for (int e = 0; e < 32; e++) begin
      pte.fault = 1'b0;
      pte.ppn = pn_ppn((7 * (66 + e)) % 64, 866 + e);
      shootdown(first[e], pte);
      order.shootdown(first[e]);
      dtlb_touch(order, first[e], $sformatf("remapped entry %0d", e));
    end
    for (int e = 0; e < 32; e++) begin
      pte.fault = 1'b0;
      pte.ppn = tlb_table.lookup(first[e]).ppn;
      shootdown(first[e], pte);
      order.shootdown(first[e]);
    end
    for (int e = 0; e < 32; e++) begin
      vpn = ~first[e];
      map_page(vpn, tlb_table.lookup(first[e]).ppn);
      page_set[vpn] = page_set[first[e]];
      dtlb_touch(order, vpn, $sformatf("complement of entry %0d", e));
    end
    for (int e = 0; e < 32; e++) begin
      pte.fault = 1'b0;
      pte.ppn = first_ppn[e];
      shootdown(~first[e], pte);
      order.shootdown(~first[e]);
      dtlb_touch(order, ~first[e], $sformatf("remapped complement of entry %0d", e));
    end
    dtlb_probe(order, "after the remaps");

    note("core reset to clear the DTLB, the tags and the pseudo-LRU trees");
    core_reset(4, 65);
    wait_sweep_end();
    wait_cycles(8);

    note("pseudo-LRU: fill every set with dirty lines, then steer the victim to each way");
    for (int i = 0; i < 32; i++) begin
      pages.push_back(fresh_vpn());
      map_page(pages[i], pn_ppn((5 * i + 1) % 64, 1000 + i));
    end
    ways_on = 1'b1;
    for (int set = 0; set < 64; set++) begin
      for (int p = 0; p < 16; p++) begin
        request = store_line(pages[p], set);
      end
      wait_request(request);
      for (int w = 0; w < 16; w++) begin
        shuffle[w] = w;
      end
      for (int w = 15; w > 0; w--) begin
        pick = rnd_range(0, w);
        keep = shuffle[w];
        shuffle[w] = shuffle[pick];
        shuffle[pick] = keep;
      end
      for (int r = 0; r < 16; r++) begin
        // Steer from the leaf up, so that each touch fixes one node on the path
        steer_way = shuffle[r];
        touch_way(set, rnd_range(0, 15));
        touch_way(set, rnd_range(0, 15));
        touch_way(set, steer_way ^ 1);
        touch_way(set, steer_way ^ 2 ^ rnd_range(0, 1));
        touch_way(set, steer_way ^ 4 ^ rnd_range(0, 3));
        touch_way(set, steer_way ^ 8 ^ rnd_range(0, 7));
        request = store_line(pages[16 + r], set);
        wait_request(request);
        if (ways.find(line_va(request.va)) != steer_way) begin
          fail("bench", $sformatf("set %0d: the model placed line %h in way %0d, but the touches steer to way %0d",
                                  set, line_va(request.va), ways.find(line_va(request.va)), steer_way));
        end
      end
      wait_quiet("pseudo-LRU set");
      if (victims_due.size() != 0) begin
        fail("replacement", $sformatf("set %0d: no write-back of victim line %h", set, victims_due[0]));
      end
      if (set % 16 == 15) begin
        note($sformatf("pseudo-LRU: sets 0 to %0d checked, %0d write-backs", set, n_writebacks));
      end
    end
    ways_on = 1'b0;

    flush_and_compare(1'b0);
    check_counters(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Port events for the reset pulse and walk cases
  // ------------------------------------------------------------------
  longint     burst_taken_at = -1;
  longint     line_request_at = -1;
  line_addr_t line_request_line = '0;
  bit         request_valid_before = 1'b0;
  bit         miss_valid_before = 1'b0;

  // Stamp transfers with the edge that takes them
  always @(posedge clk) begin
    if (engine_on && !finished) begin
      if (l2_wb_valid && l2_wb_ready && l2_wb_chunk == 2'd0) begin
        burst_taken_at = cycle;
      end
      if (l2_req_valid && l2_req_ready) begin
        line_request_at = cycle;
        line_request_line = l2_req_addr;
      end

      // Check that no l2_req or tlb_miss rises once the core reset has acted
      //
      // A request rising at the edge that samples core_rst_n at 0 was already
      // raised when the reset came. From the next edge on, the reset has
      // discarded the access that it would serve.
      if (rst_fall_at >= 0 && cycle >= rst_fall_at + 2 && cycle <= rst_rise_at + 61) begin
        if (l2_req_valid && !request_valid_before) begin
          fail("reset", $sformatf("l2_req raised at edge %0d, after core_rst_n was sampled 0 at edge %0d", cycle - 1,
                                  rst_fall_at));
        end
        if (tlb_miss_valid && !miss_valid_before) begin
          fail("reset", $sformatf("tlb_miss for VPN %h raised at edge %0d, after core_rst_n was sampled 0 at edge %0d",
                                  tlb_miss_vpn, cycle - 1, rst_fall_at));
        end
      end
    end
    request_valid_before = l2_req_valid;
    miss_valid_before = tlb_miss_valid;
  end

  // ------------------------------------------------------------------
  // One-cycle core resets at write-back reads and DTLB misses
  // ------------------------------------------------------------------
  localparam int PULSE_SNOOP = 0;
  localparam int PULSE_VICTIM = 1;
  localparam int PULSE_FLUSH = 2;
  localparam int PULSE_WALK = 3;

  int   page_index;
  vpn_t check_pages[$];
  vpn_t victim_pages[$];
  vpn_t walk_pages[$];
  vpn_t snoop_page;
  vpn_t flush_pages[2];

  function automatic vpn_t new_page(int pn_set);
    vpn_t vpn;
    vpn = fresh_vpn();
    map_page(vpn, pn_ppn(pn_set, page_index));
    page_index++;
    return vpn;
  endfunction

  // Drive core_rst_n low for one cycle, so that it is sampled 0 at edge fall_at only
  task automatic pulse_at(longint fall_at);
    if (fall_at <= cycle) begin
      fail("bench", $sformatf("reset pulse at edge %0d asked for in cycle %0d", fall_at, cycle));
    end
    rst_fall_at = fall_at;
    rst_rise_at = fall_at + 1;
    pause_from = rst_rise_at + 57;
    pause_to = rst_rise_at + 64;
    serve_at = rst_rise_at + 65;
    serve_seen = 1'b0;
    while (cycle < rst_fall_at) begin
      @(posedge clk);
    end
  endtask

  task automatic done_within(l1d_request request, int limit, string what);
    int waited;
    waited = 0;
    while (!request.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("reset pulse", $sformatf("%s: %s not done within %0d cycles", what, request.describe(), limit));
      end
    end
  endtask

  task automatic snoop_within(line_addr_t line, bit inv, int limit, string what);
    int answers;
    int waited;
    while (snp_directed || snp_valid_d || snp_busy) begin
      @(posedge clk);
    end
    answers = snp_answers;
    snp_directed_line = line;
    snp_directed_inv = inv;
    snp_directed = 1'b1;
    waited = 0;
    while (snp_answers == answers) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("reset pulse", $sformatf("%s: snoop of dirty line %h not answered within %0d cycles, so write-backs hang",
                                      what, line, limit));
      end
    end
    if (!last_snp_hit || !last_snp_dirty) begin
      fail("reset pulse", $sformatf("%s: snoop of dirty line %h answered hit=%0d dirty=%0d, expected hit=1 dirty=1", what,
                                    line, last_snp_hit, last_snp_dirty));
    end
  endtask

  // Dirty a line and snoop it, which needs the write-back buffer
  task automatic check_snoop_writeback(string what);
    l1d_request request;
    bit [47:0]  va;
    va = make_va(check_pages[0], 44, rnd_range(0, 3), 0);
    request = store(va, rnd_chunk(), 3);
    done_within(request, 600, $sformatf("%s, store before the snoop", what));
    snoop_within(line_va(va), 1'b1, 400, what);
    wait_quiet(what);
  endtask

  // Check write-backs of every kind: snoop, victim and flush
  task automatic check_writebacks(string what);
    l1d_request request;
    bit [31:0]  value;
    int         writebacks;
    int         polls;
    bit         known;

    check_snoop_writeback(what);

    // Fill one set with dirty lines, then one more store to it
    for (int p = 0; p < 16; p++) begin
      request = store(make_va(check_pages[1 + p], 46, p % 4, 0), rnd_chunk(), 3);
    end
    done_within(request, 16 * 200, $sformatf("%s, stores that fill set 46", what));
    wait_quiet(what);
    writebacks = n_writebacks;
    request = store(make_va(check_pages[17], 46, 1, 0), rnd_chunk(), 3, 2, OUT_MISS);
    done_within(request, 600, $sformatf("%s, store that replaces a dirty line", what));
    wait_quiet(what);
    known = 1'b0;
    for (int p = 0; p < 16; p++) begin
      known |= last_wb_line == line_va(make_va(check_pages[1 + p], 46, 0, 0));
    end
    if (n_writebacks != writebacks + 1 || !known) begin
      fail("reset pulse", $sformatf("%s: %0d write-backs for the store that replaced a dirty line of set 46, expected one of that set",
                                    what, n_writebacks - writebacks));
    end

    // Flush the 16 dirty lines of set 46 and two more
    request = store(make_va(check_pages[18], 47, 2, 0), rnd_chunk(), 3);
    request = store(make_va(check_pages[19], 48, 3, 0), rnd_chunk(), 3);
    done_within(request, 600, $sformatf("%s, stores before the flush", what));
    wait_quiet(what);
    writebacks = n_writebacks;
    reg_write_word(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_CTRL, value);
      polls++;
      if (polls > 60) begin
        fail("reset pulse", $sformatf("%s: CTRL bit 0 still 1 after 60 reads, the flush does not end", what));
      end
    end while (value[0]);
    wait_quiet(what);
    if (n_writebacks != writebacks + 18) begin
      fail("reset pulse", $sformatf("%s: the flush wrote back %0d lines, expected the 18 dirty ones", what,
                                    n_writebacks - writebacks));
    end
    compare_image(what);
    note($sformatf("%s: snoop, victim and flush write-backs work", what));
  endtask

  // Set up a case and start its write-back; return the edge that it counts from
  //
  // The snoop case counts from the snoop's transfer, the victim case from the
  // store's first presentation and the walk case from the refill's transfer.
  // The flush case holds off the L2 while the flush writes back its first
  // line, so that the engine waits for the buffer at the second, and counts
  // from the first cycle in which the L2 takes beats again.
  task automatic pulse_setup(int kind, int round, output longint start);
    l1d_request request;
    longint     accepted;
    int         waited;
    case (kind)
      PULSE_SNOOP: begin
        request = store(make_va(snoop_page, 12, round % 4, 0), rnd_chunk(), 3);
        wait_quiet("dirty line for the snoop");
        snp_directed_line = line_va(make_va(snoop_page, 12, 0, 0));
        snp_directed_inv = round % 2;
        snp_directed = 1'b1;
        while (!snp_busy) begin
          @(posedge clk);
        end
        start = snp_accepted_at;
      end
      PULSE_VICTIM: begin
        for (int p = 0; p < 16; p++) begin
          request = store(make_va(victim_pages[p], 20, p % 4, 0), rnd_chunk(), 3);
        end
        request = load(make_va(victim_pages[16], 21, 0, 0));
        wait_quiet("dirty set for the victim");
        request = store(make_va(victim_pages[16], 20, round % 4, 0), rnd_chunk(), 3);
        while (!request.presented_once) begin
          @(posedge clk);
        end
        start = request.first_at;
      end
      PULSE_FLUSH: begin
        request = store(make_va(flush_pages[0], 0, round % 4, 0), rnd_chunk(), 3);
        request = store(make_va(flush_pages[1], 1, round % 4, 0), rnd_chunk(), 3);
        wait_quiet("dirty lines for the flush");
        wb_hold = 1'b1;
        reg_write_word(REG_CTRL, 32'h1);
        waited = 0;
        while (!l2_wb_valid) begin
          @(posedge clk);
          waited++;
          if (waited > 2000) begin
            fail("reset pulse", "flush offers no write-back");
          end
        end
        wait_cycles(40);
        wb_hold = 1'b0;
        start = cycle + 1;
      end
      default: begin
        // Every page of the PN set holds a dirty line, so the walk finds one
        // whichever entry it takes
        for (int p = 0; p < 4; p++) begin
          request = store(make_va(walk_pages[p], 2, p, 0), rnd_chunk(), 3);
          wait_quiet("dirty lines for the walk");
        end
        accepted = refill_accepted_at;
        request = load(make_va(walk_pages[4], 6, 0, 0));
        while (refill_accepted_at == accepted) begin
          @(posedge clk);
        end
        start = refill_accepted_at;
      end
    endcase
  endtask

  // Sweep a one-cycle reset over the edges before the case's burst
  task automatic pulse_case(int kind, string name);
    longint start;
    longint fall_at;
    int     delay;
    int     waited;

    core_reset(3, 65);
    wait_sweep_end();
    wait_quiet(name);

    // Find when the burst is taken without a reset
    pulse_setup(kind, 0, start);
    waited = 0;
    while (burst_taken_at <= start) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail("reset pulse", $sformatf("%s: no write-back burst within 3000 cycles", name));
      end
    end
    delay = int'(burst_taken_at - start);
    wait_quiet(name);
    note($sformatf("%s: burst taken %0d cycles after the case starts", name, delay));
    core_reset(3, 65);
    wait_sweep_end();
    wait_quiet(name);

    for (int p = (delay > 10) ? delay - 10 : 1; p <= delay - 4; p++) begin
      pulse_setup(kind, p, start);
      fall_at = start + p;
      pulse_at(fall_at);
      wait_sweep_end();
      check_snoop_writeback($sformatf("%s, reset pulse %0d cycles before the burst", name, delay - p));
    end
    check_writebacks($sformatf("%s, after the last reset pulse", name));
  endtask

  // A DTLB miss decided around a one-cycle reset
  //
  // The refill is held through the sweep, so that a tlb_miss sent for the
  // discarded access is still unanswered when the next access misses.
  task automatic pulse_dtlb();
    l1d_request request;
    vpn_t       lost_page;
    vpn_t       next_page;
    longint     start;
    int         misses;
    int         requests;

    lost_page = new_page(41);
    next_page = new_page(42);
    for (int k = 1; k <= 6; k++) begin
      refill_hold = 1'b1;
      request = load(make_va(lost_page, 9, 0, 0));
      while (!request.presented_once) begin
        @(posedge clk);
      end
      start = request.first_at;
      pulse_at(start + k);
      wait_sweep_end();
      misses = misses_of(next_page);
      requests = requests_for(line_va(make_va(next_page, 10, 0, 0)));
      request = load(make_va(next_page, 10, 1, 0), 4, 0, OUT_MISS);
      wait_cycles(30);
      refill_hold = 1'b0;
      done_within(request, 600, $sformatf("DTLB miss %0d cycles after the presentation, load after the reset", k));
      wait_quiet("DTLB miss at a reset");
      if (misses_of(next_page) != misses + 1
          || requests_for(line_va(make_va(next_page, 10, 0, 0))) != requests + 1) begin
        fail("reset pulse", $sformatf("reset %0d cycles after a DTLB miss: the next load sent %0d tlb_miss and %0d l2_req for its own page, expected 1 and 1",
                                      k, misses_of(next_page) - misses,
                                      requests_for(line_va(make_va(next_page, 10, 0, 0))) - requests));
      end
    end
    note("resets 1 to 6 cycles after a load that misses the DTLB: no tlb_miss after the reset acted, and the next load sent its own");
  endtask

  task automatic test_reset_pulse();
    string only;

    stop_background();
    wait_quiet("before the reset pulse cases");
    set_defaults();
    fast_l2();
    grant_e_pct = 100;
    only = "";
    void'($value$plusargs("pulse=%s", only));

    // Pages in PN sets of their own, except the five of the walk
    page_index = 2000;
    for (int i = 0; i < 20; i++) begin
      check_pages.push_back(new_page(i));
    end
    for (int i = 0; i < 17; i++) begin
      victim_pages.push_back(new_page(20 + i));
    end
    snoop_page = new_page(37);
    for (int i = 0; i < 5; i++) begin
      walk_pages.push_back(new_page(38));
    end
    flush_pages[0] = new_page(39);
    flush_pages[1] = new_page(40);

    if (only == "" || only == "snoop") begin
      note("one-cycle core reset at the write-back read of a snoop");
      pulse_case(PULSE_SNOOP, "snoop");
    end
    if (only == "" || only == "victim") begin
      note("one-cycle core reset at the write-back read of a victim");
      pulse_case(PULSE_VICTIM, "victim");
    end
    if (only == "" || only == "flush") begin
      note("one-cycle core reset as a flush's write-back read waits for the buffer");
      pulse_case(PULSE_FLUSH, "flush");
    end
    if (only == "" || only == "walk") begin
      note("one-cycle core reset at the write-back read of a page walk");
      pulse_case(PULSE_WALK, "walk");
    end
    if (only == "" || only == "dtlb") begin
      note("one-cycle core reset as a DTLB miss is decided");
      pulse_dtlb();
    end
    flush_and_compare(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Page walk length
  // ------------------------------------------------------------------
  int walk_sets[$];
  int walk_count;

  // Time a DTLB refill from its transfer to the held access's l2_req
  //
  // With lines = 0 the refill takes an invalid PN entry. Otherwise the four
  // entries of the PN set hold pages with resident lines, and the page in the
  // entry that the round-robin pointer names holds the lines to walk.
  task automatic walk_time(int pn_set, int lines, bit dirty, output int cycles);
    l1d_request request;
    vpn_t       pages[5];
    vpn_t       walked;
    longint     accepted;
    line_addr_t line;
    int         writebacks;
    int         slot;

    for (int p = 0; p < 5; p++) begin
      pages[p] = new_page(pn_set);
    end
    walk_sets.delete();
    for (int s = 0; s < 64 && lines > 0; s += 64 / lines) begin
      walk_sets.push_back(s);
    end

    // Allocate the entries in order, the walked page in the pointer's entry
    slot = walk_count % 4;
    walked = pages[slot];
    for (int p = 0; p < 4 && lines > 0; p++) begin
      if (p == slot && dirty) begin
        request = store(make_va(pages[p], walk_sets[0], 0, 0), rnd_chunk(), 3);
      end else begin
        request = load(make_va(pages[p], (p == slot) ? walk_sets[0] : 5 + p, 0, 0));
      end
      wait_quiet("page-number entries to walk");
    end
    for (int i = 1; i < walk_sets.size(); i++) begin
      if (dirty) begin
        request = store(make_va(walked, walk_sets[i], i % 4, 0), rnd_chunk(), 3);
      end else begin
        request = load(make_va(walked, walk_sets[i], i % 4, 0));
      end
    end
    wait_quiet("lines of the page to walk");

    writebacks = n_writebacks;
    accepted = refill_accepted_at;
    line = line_va(make_va(pages[4], 4, 0, 0));
    request = load(make_va(pages[4], 4, 0, 0), 4, 0, OUT_MISS);
    done_within(request, 3000, $sformatf("walk of %0d lines", lines));
    wait_quiet("walk");
    if (refill_accepted_at == accepted || line_request_line != line) begin
      fail("walk", $sformatf("the held load of line %h saw no refill or no l2_req of its own", line));
    end
    cycles = int'(line_request_at - refill_accepted_at);
    if (lines == 0) begin
      return;
    end

    // Check that the walk took the pointer's entry and every line of its page
    walk_count++;
    if (dirty && (n_writebacks != writebacks + lines || last_wb_line[45:6] != tlb_table.lookup(walked).ppn)) begin
      fail("walk", $sformatf("walk of a page with %0d dirty lines wrote back %0d lines, the last %h", lines,
                             n_writebacks - writebacks, last_wb_line));
    end
    expect_snoop(line_va(make_va(walked, walk_sets[0], 0, 0)), 1'b0, 1'b0, 1'b0, "line of the walked page");
    expect_snoop(line_va(make_va(pages[(slot + 1) % 4], 5 + (slot + 1) % 4, 0, 0)), 1'b0, 1'b1, 1'b0,
                 "line of a page in another entry of the walked PN set");
  endtask

  task automatic test_walk();
    int counts[3];
    int base;
    int cycles;
    int limit;

    stop_background();
    wait_quiet("before the walk cases");
    set_defaults();
    fast_l2();
    grant_e_pct = 100;
    refill_lat_min = 1;
    refill_lat_max = 1;
    page_index = 2100;
    core_reset(3, 65);
    wait_sweep_end();
    wait_quiet("walk");
    walk_count = 0;

    walk_time(9, 0, 1'b0, base);
    note($sformatf("refill to l2_req without a walk: %0d cycles", base));
    counts = '{1, 8, 64};
    foreach (counts[i]) begin
      for (int dirty = 0; dirty < 2; dirty++) begin
        walk_time(10 + walk_count, counts[i], 1'(dirty), cycles);
        cycles = cycles - base;
        $display("walk lines=%0d state=%s cycles=%0d", counts[i], dirty ? "M" : "E", cycles);
        // Hold each walk to the specified length. With a line in M in every
        // set, each line waits for the burst before it, which has a figure of its own.
        if (dirty && counts[i] == 64) begin
          limit = 700;
        end else if (dirty) begin
          limit = 64 + 5 * counts[i];
        end else begin
          limit = 64 + 3 * counts[i];
        end
        if (cycles > limit) begin
          fail("walk", $sformatf("walk of a page with %0d lines in %s took %0d cycles, at most %0d allowed", counts[i],
                                 dirty ? "M" : "E", cycles, limit));
        end
      end
    end
    reg_expect(REG_PN_EVICTIONS, 6, "PN_EVICTIONS after six walks");
    flush_and_compare(1'b0);
    check_counters(1'b1);
  endtask

  `include "panaro_l1d_tb_latency.svh"

  // ------------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------------
  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "order": test_order();
      "coherence": test_coherence();
      "translation": test_translation();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "flush": test_flush();
      "replacement": test_replacement();
      "latency": test_latency();
      "reset_pulse": test_reset_pulse();
      "walk": test_walk();
      default: fail("setup", $sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the tests of a list such as reset_reg,latency one after the other
  task automatic run_test();
    string names[$];
    int    start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[k]) begin
      test_name = names[k];
      run_one(test_name);
    end
  endtask
