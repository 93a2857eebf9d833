// Panaro-L1D testbench, port latencies

  // ------------------------------------------------------------------
  // Port events
  // ------------------------------------------------------------------
  int     latency_phase_cycles;
  int     latency_beat_index;
  longint latency_last_beat_at;
  int     latency_writeback_beats;
  longint latency_writeback_beat_at;
  longint latency_snoop_answer_at;
  longint latency_shootdown_raised_at;
  longint latency_shootdown_taken_at;
  bit     latency_shootdown_valid_before;

  // Stamp transfers with the cycle in which the bench drove them
  always @(posedge clk) begin
    if (engine_on) begin
      if (l2_req_valid && l2_req_ready) begin
        latency_beat_index = 0;
      end
      if (l2_fill_valid && l2_fill_ready) begin
        latency_beat_index++;
        if (latency_beat_index == 4) begin
          latency_last_beat_at = cycle;
        end
      end
      if (l2_wb_valid && l2_wb_ready) begin
        latency_writeback_beats++;
        latency_writeback_beat_at = cycle;
      end
      if (l2_snp_rsp_valid && l2_snp_rsp_ready) begin
        latency_snoop_answer_at = cycle;
      end
      if (tlb_sd_valid && !latency_shootdown_valid_before) begin
        latency_shootdown_raised_at = cycle;
      end
      if (tlb_sd_valid && tlb_sd_ready) begin
        latency_shootdown_taken_at = cycle;
      end
      latency_shootdown_valid_before = tlb_sd_valid && !tlb_sd_ready;
    end
  end

  // Send every fill of the latency run in chunk order
  //
  // The base revision takes fills only in chunk order, so the run drives the
  // chunk and data of each beat again in chunk order, shortly after the L2
  // responder has driven them, and both revisions see the same L2. The
  // responder may already have counted the beat by then, so the chunk comes
  // from the beats seen at the port.
  bit latency_in_order;

  always @(negedge clk) begin
    #(0.1);
    if (latency_in_order && l2_fill_valid && !fill_poison) begin
      l2_fill_chunk = 2'(latency_beat_index);
      l2_fill_data = fill_data[128*(latency_beat_index % 4) +: 128];
    end
  end

  // ------------------------------------------------------------------
  // Measurement steps
  // ------------------------------------------------------------------

  // Find the cycles after which clk and reg_clk stand in the same phase again
  //
  // Every case starts on such a cycle, so that a register access crosses the
  // clock domains at the same phase in every run and both revisions give
  // exactly the same counts.
  task automatic latency_find_phase();
    realtime first;
    longint  period_ps;
    longint  register_period_ps;
    longint  divisor;
    longint  other;
    longint  rest;

    // Measure both periods in whole picoseconds
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    period_ps = longint'(($realtime - first) * 1000.0);
    @(posedge reg_clk);
    first = $realtime;
    @(posedge reg_clk);
    register_period_ps = longint'(($realtime - first) * 1000.0);

    // Divide the register period by the greatest common divisor
    divisor = period_ps;
    other = register_period_ps;
    while (other != 0) begin
      rest = divisor % other;
      divisor = other;
      other = rest;
    end
    latency_phase_cycles = int'(register_period_ps / divisor);
    note($sformatf("clk period %0d ps, reg_clk period %0d ps, clocks in phase every %0d cycles", period_ps,
                   register_period_ps, latency_phase_cycles));
  endtask

  // Start a case from a quiet cache on the first cycle of the clock phase
  task automatic latency_start(string what);
    wait_quiet(what);
    while (cycle % latency_phase_cycles != 0) begin
      @(posedge clk);
    end

    // Restart the watchdog, which counts from the last done
    last_done_at = cycle;
  endtask

  function automatic void latency_report(string outcome, longint cycles);
    $display("LATENCY %s %0d", outcome, cycles);
  endfunction

  // Print the latency of a request, from its first presentation to its done
  task automatic latency_request(string outcome, l1d_request request);
    wait_request(request);
    if (request.first_at < 0) begin
      fail("latency", $sformatf("%s: %s was never presented", outcome, request.describe()));
    end
    latency_report(outcome, request.done_at - request.first_at);
  endtask

  // Access a register and count reg_clk cycles from reg_req to reg_ack
  task automatic latency_register(bit write, bit [3:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                                  output int cycles);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 4000) begin
        fail("reg", $sformatf("no reg_ack for register %0d after 4000 reg_clk cycles", address));
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fail("reg", "reg_ack stays 1 after reg_req fell");
      end
    end while (reg_ack);
    reg_write = 1'(rnd());
    reg_addr = 4'(rnd());
    reg_wdata = rnd();
  endtask

  // Present an access to a line while its fill waits after the first beat
  //
  // The held load takes the given chunk of a missing line. The L2 sends the
  // first beat and then waits. Twelve cycles after that beat the follower, a
  // load or store to chunk 0 of the same line, is presented, and twenty
  // cycles after that the L2 sends the other three beats.
  task automatic latency_fill_follower(string outcome, bit [47:0] line, int held_chunk, bit follower_store);
    l1d_request held;
    l1d_request follower;
    latency_start(outcome);
    fill_pause_after = 1;
    held = load(line + 48'(16 * held_chunk), 4, 0, OUT_MISS);
    while (!(fill_busy && fill_chunk >= 1)) begin
      @(posedge clk);
    end
    wait_cycles(12);
    if (follower_store) begin
      follower = store(line, rnd_chunk(), 3);
    end else begin
      follower = load(line, 4);
    end
    while (!follower.presented_once) begin
      @(posedge clk);
    end
    while (cycle < follower.first_at + 20) begin
      @(posedge clk);
    end
    fill_pause_after = -1;
    wait_request(held);
    latency_request(outcome, follower);
    wait_quiet(outcome);
    latency_last_beat(outcome, follower);
  endtask

  // Print when the last beat of the latest fill was taken, counted from a request
  function automatic void latency_last_beat(string outcome, l1d_request request);
    $display("LAST_BEAT %s %0d", outcome, latency_last_beat_at - request.first_at);
  endfunction

  // ------------------------------------------------------------------
  // Latency run
  // ------------------------------------------------------------------
  task automatic test_latency();
    l1d_request request;
    l1d_request held;
    vpn_t       pages[$];
    pte_t       pte;
    bit [31:0]  value;
    int         cycles;
    int         beats;
    int         writebacks;

    stop_background();
    wait_quiet("latency set-up");
    latency_find_phase();

    note("core reset, so that every run starts the latency cases from the same state");
    core_reset(4, 65);
    wait_sweep_end();

    // Fix the L2 and DTLB responders
    set_defaults();
    latency_in_order = 1'b1;
    req_ready_pct = 100;
    fill_lat_min = 4;
    fill_lat_max = 4;
    fill_gap_pct = 0;
    grant_e_pct = 100;
    wb_ready_pct = 100;
    snp_rsp_ready_pct = 100;
    agent_write_pct = 0;
    tmiss_ready_pct = 100;
    refill_lat_min = 4;
    refill_lat_max = 4;

    // Map 18 pages, each in a page-number set of its own
    for (int i = 0; i < 18; i++) begin
      pages.push_back(36'h0_0007_7000 + 36'(i));
      map_page(pages[i], pn_ppn((11 * i + 3) % 64, 4000 + i));
    end

    note("warm the DTLB and one line");
    latency_start("latency warm-up");
    request = load(make_va(pages[0], 1, 0, 0), 4, 0, OUT_MISS);
    wait_request(request);

    note("load and store hits and misses");
    latency_start("load_hit");
    request = load(make_va(pages[0], 1, 2, 0), 4, 0, OUT_DONE);
    latency_request("load_hit", request);
    if (request.done_at - request.first_at != 4) begin
      fail("latency", $sformatf("load hit took %0d cycles, expected 4", request.done_at - request.first_at));
    end

    latency_start("load_miss");
    request = load(make_va(pages[0], 2, 3, 0), 4, 0, OUT_MISS);
    latency_request("load_miss", request);
    wait_quiet("load_miss");
    latency_last_beat("load_miss", request);

    latency_start("store_hit");
    request = store(make_va(pages[0], 1, 1, 0), rnd_chunk(), 3, 0, OUT_DONE);
    latency_request("store_hit", request);
    if (request.done_at - request.first_at != 4) begin
      fail("latency", $sformatf("store hit took %0d cycles, expected 4", request.done_at - request.first_at));
    end

    latency_start("store_miss");
    request = store(make_va(pages[0], 3, 3, 0), rnd_chunk(), 3, 0, OUT_MISS);
    latency_request("store_miss", request);
    wait_quiet("store_miss");
    latency_last_beat("store_miss", request);

    note("shootdown, then a DTLB refill for a line that stays present");
    latency_start("shootdown");
    pte.fault = 1'b0;
    pte.ppn = tlb_table.lookup(pages[0]).ppn;
    shootdown(pages[0], pte);
    wait_cycles(2);
    latency_report("shootdown", latency_shootdown_taken_at - latency_shootdown_raised_at);

    latency_start("dtlb_refill");
    request = load(make_va(pages[0], 1, 0, 0), 4, 0, OUT_MISS);
    latency_request("dtlb_refill", request);

    note("snoops of a clean line and of an absent line");
    latency_start("snoop_hit");
    expect_snoop(line_va(make_va(pages[0], 2, 0, 0)), 1'b1, 1'b1, 1'b0, "latency snoop_hit");
    wait_cycles(2);
    latency_report("snoop_hit", latency_snoop_answer_at - snp_accepted_at);

    latency_start("snoop_miss");
    expect_snoop(line_va(make_va(pages[0], 40, 0, 0)), 1'b1, 1'b0, 1'b0, "latency snoop_miss");
    wait_cycles(2);
    latency_report("snoop_miss", latency_snoop_answer_at - snp_accepted_at);

    note("16 dirty lines in set 5, then a load that replaces one of them");
    for (int p = 1; p <= 16; p++) begin
      request = store(make_va(pages[p], 5, 0, 0), rnd_chunk(), 3);
    end
    request = load(make_va(pages[17], 6, 0, 0));
    latency_start("writeback");
    writebacks = n_writebacks;
    beats = latency_writeback_beats;
    request = load(make_va(pages[17], 5, 0, 0), 4, 0, OUT_MISS);
    wait_request(request);
    wait_quiet("writeback");
    if (n_writebacks != writebacks + 1 || latency_writeback_beats != beats + 4) begin
      fail("latency", $sformatf("the replacing load gave %0d write-backs of %0d beats, expected one of 4",
                                n_writebacks - writebacks, latency_writeback_beats - beats));
    end
    latency_report("writeback", latency_writeback_beat_at - request.first_at);

    note("register read and write");
    latency_start("reg_read");
    latency_register(1'b0, REG_LOAD_HITS, '0, value, cycles);
    if (value != 32'(n_load_hits)) begin
      fail("register", $sformatf("LOAD_HITS reads %0d, expected %0d", value, n_load_hits));
    end
    latency_report("reg_read", cycles);

    latency_start("reg_write");
    latency_register(1'b1, REG_LOAD_HITS, 32'hffff_ffff, value, cycles);
    n_load_hits = 0;
    latency_report("reg_write", cycles);
    reg_expect(REG_LOAD_HITS, 0, "LOAD_HITS after a write");

    note("accesses to a line while its held access waits for the last beat");
    latency_fill_follower("load_fill_wait", make_va(pages[0], 21, 0, 0), 3, 1'b0);
    latency_fill_follower("store_fill_wait", make_va(pages[0], 22, 0, 0), 3, 1'b1);

    note("accesses to the set of a fill in progress after its held access is served");
    latency_start("load_miss_first_beat");
    held = load(make_va(pages[0], 20, 0, 0), 4, 0, OUT_MISS);
    latency_request("load_miss_first_beat", held);
    wait_quiet("load_miss_first_beat");
    latency_last_beat("load_miss_first_beat", held);
    latency_fill_follower("load_fill_set", make_va(pages[0], 23, 0, 0), 0, 1'b0);
    latency_fill_follower("store_fill", make_va(pages[0], 24, 0, 0), 0, 1'b1);

    latency_in_order = 1'b0;
    flush_and_compare(1'b0);
    check_counters(1'b1);
  endtask
