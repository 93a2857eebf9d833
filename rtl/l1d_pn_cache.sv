// Page-number cache and background line work

module l1d_pn_cache
    import l1d_pkg::*;
#(
    parameter int WAYS = 16,
    parameter int BANKS = 7
) (
    input  logic                       clk,
    input  logic                       in_reset,
    input  logic                       scan_en,

    // Fill tag write
    input  logic                       fill_tag_request,
    input  logic                       fill_active,
    input  logic [5:0]                 fill_set,
    input  logic [3:0]                 fill_way,
    input  logic [7:0]                 fill_pointer,
    input  logic                       fill_excl,
    output logic                       fill_tag_done,

    // Snoop
    input  logic                       snoop_request,
    input  logic [45:0]                snoop_addr,
    input  logic                       snoop_inv,
    output logic                       snoop_done,
    output logic                       snoop_hit,
    output logic                       snoop_dirty,

    // Line miss of the held access
    input  logic                       miss_request,
    input  logic [5:0]                 miss_set,
    input  logic [7:0]                 miss_pointer,
    output logic                       miss_done,
    output logic [3:0]                 miss_way,
    output logic [39:0]                miss_ppn,

    // Translation refill
    input  logic                       refill_request,
    input  logic [39:0]                refill_ppn,
    output logic                       refill_done,
    output logic [7:0]                 refill_pointer,
    output logic                       dtlb_inv,
    output logic [7:0]                 dtlb_inv_pointer,

    // Flush
    input  logic                       flush_start,
    output logic                       flush_busy,
    input  logic                       engine_hold,

    // Array operations
    output logic                       bg_request,
    output logic [5:0]                 bg_set,
    output logic [1:0]                 bg_chunk,
    output logic [WAYS-1:0]            bg_data_ce,
    output logic                       bg_tag_ce,
    output logic                       bg_tag_we,
    output logic                       bg_pn_ce,
    output logic                       bg_pn_we,
    output logic [5:0]                 bg_pn_addr,
    output logic [BANKS*BANK_BITS-1:0] bg_row,
    output logic [255:0]               bg_pn_row,
    output logic                       bg_lock,
    output logic [5:0]                 bg_lock_set,
    input  logic                       bg_grant,
    input  logic [TAG_BITS*WAYS-1:0]   tag_row,
    input  logic [255:0]               pn_rdata,

    // Victim choice
    output logic [WAYS-1:0]            victim_valid,
    input  logic [3:0]                 victim_way,

    // Write-back buffer
    input  logic                       wb_idle,
    output logic                       wb_start,
    output logic [45:0]                wb_addr,

    output logic                       ev_pn_evict
);

    typedef enum logic [2:0] {
        JOB_FILL,
        JOB_SNOOP,
        JOB_MISS,
        JOB_LOOKUP,
        JOB_ALLOC,
        JOB_WALK,
        JOB_FLUSH
    } job_t;

    typedef enum logic [3:0] {
        STEP_IDLE,
        STEP_READ,
        STEP_WAIT,
        STEP_DECIDE,
        STEP_LINE_PN,
        STEP_LINE_WAIT,
        STEP_LINE_DONE,
        STEP_WB_WAIT,
        STEP_WB_READ,
        STEP_WRITE,
        STEP_DRAIN,
        STEP_DONE,
        STEP_WALK
    } step_t;

    job_t         job;
    step_t        step;
    logic         lookup_hit;
    logic [3:0]   match_way;
    logic [3:0]   first_live;
    logic [3:0]   line_way;
    logic [1:0]   match_state;
    logic [1:0]   hit_index;
    logic [1:0]   alloc_index;
    logic [5:0]   set_q;
    logic [7:0]   pointer_q;
    logic [39:0]  ppn_q;
    logic         option_q;
    logic [3:0]   way_q;
    logic [1:0]   line_state_q;
    logic [1:0]   line_index_q;
    logic [1:0]   chunk_q;
    logic         found_q;
    logic         dirty_q;
    logic         tag_update_q;
    logic         pn_update_q;
    logic [5:0]   pn_addr_q;
    logic [255:0] pn_row_q;
    logic         pn_read_q;
    logic [BANKS*BANK_BITS-1:0] row_q;
    logic [1:0]   pn_index_q;
    logic [1:0]   pn_change_q;
    logic [3:0]   decide_way;
    logic [10:0]  decide_entry;

    logic         walk_active;
    logic [6:0]   walk_next;
    logic         walk_p2_valid;
    logic         walk_p3_valid;
    logic [5:0]   walk_p2_set;
    logic [5:0]   walk_p3_set;
    logic         wb_first_q;
    logic         alloc_pending;
    logic [7:0]   alloc_pointer;
    logic [39:0]  alloc_ppn;
    logic         flush_active;
    logic [5:0]   flush_set;
    logic [1:0]   round_robin;

    // Page-number row read in the previous cycle
    logic pn_clk;

    always_ff @(posedge clk) begin
        pn_read_q <= bg_grant && bg_pn_ce && !bg_pn_we;
    end

    l1d_clock_gate u_pn_gate (
        .clk         (clk),
        .enable      (pn_read_q),
        .test_enable (scan_en),
        .gclk        (pn_clk)
    );

    always_ff @(posedge pn_clk) begin
        pn_row_q <= pn_rdata;
    end

    // Fields of the tag row read for this job
    // A snoop matches the pointer that its page-number lookup found.
    logic [10:0]     entries [WAYS];
    logic [WAYS-1:0] live;
    logic [WAYS-1:0] match;
    logic [7:0]      target;

    assign target = (job == JOB_SNOOP) ? {pn_addr_q, hit_index} : pointer_q;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            entries[w] = tag_row[TAG_BITS*w +: TAG_BITS];
            live[w] = tag_live(entries[w]);
            match[w] = live[w] && (entries[w][7:0] == target) && ((job != JOB_SNOOP) || lookup_hit);
        end
    end

    assign victim_valid = live;
    assign match_state = entries[match_way][9:8];

    // A store to a line in S gives up that way, any other miss takes the victim
    assign line_way = (|match) ? match_way : victim_way;

    always_comb begin
        match_way = '0;
        first_live = '0;
        for (int w = WAYS - 1; w >= 0; w--) begin
            if (match[w]) begin
                match_way = 4'(w);
            end
            if (live[w]) begin
                first_live = 4'(w);
            end
        end
    end

    // Fields of the page-number row
    logic [63:0] pn_entries [4];
    logic [3:0]  pn_hit;
    logic [3:0]  pn_free;
    logic [3:0]  pn_empty;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            pn_entries[e] = pn_row_q[64*e +: 64];
            pn_hit[e] = pn_entries[e][PN_VALID] && (pn_entries[e][PN_PPN +: 40] == ppn_q);
            pn_free[e] = !pn_entries[e][PN_VALID];
            pn_empty[e] = pn_entries[e][PN_COUNT +: 7] == 7'd0;
        end
    end

    always_comb begin
        hit_index = '0;
        for (int e = 3; e >= 0; e--) begin
            if (pn_hit[e]) begin
                hit_index = 2'(e);
            end
        end
    end

    // Choose an invalid entry, then an empty one, then the round-robin one
    always_comb begin
        alloc_index = round_robin;
        for (int e = 3; e >= 0; e--) begin
            if (pn_empty[e] && !(|pn_free)) begin
                alloc_index = 2'(e);
            end
        end
        for (int e = 3; e >= 0; e--) begin
            if (pn_free[e]) begin
                alloc_index = 2'(e);
            end
        end
    end

    // Change one entry of the page-number row read last
    // The engine is the only reader of the page-number macro, and its last
    // read is always the row that the job changes, so the row is formed at
    // the write from that read.
    localparam logic [1:0] PN_DOWN = 2'd0;
    localparam logic [1:0] PN_UP = 2'd1;
    localparam logic [1:0] PN_NEW = 2'd2;

    // Write each slot with a constant index. Yosys writes a variable
    // part-select on the left-hand side out as a part-select with a negative
    // base, which Verilator does not simulate correctly.
    always_comb begin
        logic [6:0]  count;
        logic [39:0] ppn;
        logic [63:0] changed;
        count = pn_row_q[64*pn_index_q + PN_COUNT +: 7];
        ppn = pn_row_q[64*pn_index_q + PN_PPN +: 40];
        case (pn_change_q)
            PN_UP: changed = pn_entry(1'b1, count + 7'd1, ppn);
            PN_DOWN: changed = pn_entry(1'b1, count - 7'd1, ppn);
            default: changed = pn_entry(1'b1, 7'd0, ppn_q);
        endcase
        for (int e = 0; e < 4; e++) begin
            bg_pn_row[64*e +: 64] = (pn_index_q == 2'(e)) ? changed : pn_row_q[64*e +: 64];
        end
    end

    // Way and new entry of the line that the decision changes
    always_comb begin
        decide_entry = '0;
        case (job)
            JOB_FILL: begin
                decide_way = way_q;
                decide_entry = tag_entry(option_q ? STATE_E : STATE_S, pointer_q);
            end
            JOB_SNOOP: begin
                decide_way = match_way;
                decide_entry = option_q ? 11'd0 : tag_entry(STATE_S, target);
            end
            JOB_MISS: decide_way = line_way;
            JOB_WALK: decide_way = match_way;
            default: decide_way = first_live;
        endcase
    end

    logic [BANKS*BANK_BITS-1:0] decide_row;

    // Write each way with a constant index, as for the page-number row
    always_comb begin
        decide_row = '0;
        for (int w = 0; w < WAYS; w++) begin
            decide_row[TAG_BITS*w +: TAG_BITS] = (decide_way == 4'(w)) ? decide_entry : tag_row[TAG_BITS*w +: TAG_BITS];
        end
    end

    // Walk decisions
    // A walk reads one set a cycle and decides each set two cycles after its
    // read. A set counts as walked only once every set below it is, so a
    // line found while another is being invalidated is read again later.
    logic       walk_check;
    logic       walk_hit;
    logic       walk_advance;
    logic [6:0] walk_next_new;
    logic       walk_yield;
    logic       walk_release;
    logic       walk_on;

    assign walk_check = walk_p3_valid && !walk_next[6] && (walk_p3_set == walk_next[5:0]);
    assign walk_hit = walk_check && (|match) && (step == STEP_WALK);
    assign walk_advance = walk_check && (!(|match) || (step == STEP_WALK));
    assign walk_next_new = walk_next + 7'(walk_advance);
    assign walk_yield = fill_tag_request || engine_hold || snoop_request || fill_active || miss_request;
    assign walk_release = (step == STEP_WALK) && !walk_hit && (walk_next_new[6] || walk_yield);
    assign walk_on = walk_active && !(walk_release && walk_next_new[6]);

    // Start a job
    logic  start;
    logic  engine_free;
    job_t  next_job;

    assign engine_free = (step == STEP_IDLE) || walk_release;

    always_comb begin
        start = 1'b1;
        next_job = JOB_FILL;
        if (fill_tag_request) begin
            next_job = JOB_FILL;
        end
        else if (engine_hold) begin
            start = 1'b0;
        end
        else if (snoop_request) begin
            next_job = JOB_SNOOP;
        end
        else if (fill_active) begin
            start = 1'b0;
        end
        else if (miss_request) begin
            next_job = JOB_MISS;
        end
        else if (alloc_pending && !walk_on) begin
            next_job = JOB_ALLOC;
        end
        else if (walk_on) begin
            next_job = JOB_WALK;
        end
        else if (refill_request && !alloc_pending) begin
            next_job = JOB_LOOKUP;
        end
        else if (flush_active) begin
            next_job = JOB_FLUSH;
        end
        else begin
            start = 1'b0;
        end
    end

    // Operations of each step
    logic job_tag;
    logic job_pn;

    assign job_tag = (job != JOB_LOOKUP) && (job != JOB_ALLOC);
    assign job_pn = (job != JOB_FLUSH);

    always_comb begin
        bg_request = 1'b0;
        bg_tag_ce = 1'b0;
        bg_tag_we = 1'b0;
        bg_pn_ce = 1'b0;
        bg_pn_we = 1'b0;
        bg_data_ce = '0;
        case (step)
            STEP_READ: begin
                bg_request = 1'b1;
                bg_tag_ce = job_tag;
                bg_pn_ce = job_pn;
            end
            STEP_LINE_PN: begin
                bg_request = 1'b1;
                bg_pn_ce = 1'b1;
            end
            STEP_WB_READ: begin
                bg_request = 1'b1;
                bg_data_ce[way_q] = 1'b1;
            end
            STEP_WALK: begin
                bg_request = !walk_next[6];
                bg_tag_ce = 1'b1;
            end
            STEP_WRITE: begin
                bg_request = 1'b1;
                bg_tag_ce = tag_update_q;
                bg_tag_we = tag_update_q;
                bg_pn_ce = pn_update_q;
                bg_pn_we = pn_update_q;
            end
            default: begin
            end
        endcase
    end

    assign bg_set = set_q;
    assign bg_chunk = chunk_q;
    assign bg_pn_addr = pn_addr_q;
    assign bg_row = row_q;
    assign bg_lock = (step != STEP_IDLE) && job_tag;
    assign bg_lock_set = set_q;

    // Results
    assign fill_tag_done = (step == STEP_DONE) && (job == JOB_FILL);
    assign snoop_done = (step == STEP_DONE) && (job == JOB_SNOOP);
    assign snoop_hit = found_q;
    assign snoop_dirty = dirty_q;
    assign miss_done = (step == STEP_DONE) && (job == JOB_MISS);
    assign miss_way = way_q;
    assign miss_ppn = ppn_q;
    assign refill_done = (step == STEP_DONE) && ((job == JOB_ALLOC) || (job == JOB_LOOKUP && found_q));
    assign refill_pointer = alloc_pointer;
    assign flush_busy = flush_active;
    assign wb_start = ((step == STEP_WB_WAIT) && wb_idle) || wb_first_q;

    logic decide_lookup;

    assign decide_lookup = (step == STEP_DECIDE) && (job == JOB_LOOKUP);
    assign lookup_hit = |pn_hit;
    assign dtlb_inv = decide_lookup && !lookup_hit && !pn_free[alloc_index];
    assign dtlb_inv_pointer = {pn_set(ppn_q[11:0]), alloc_index};
    assign ev_pn_evict = dtlb_inv && !pn_empty[alloc_index];

    // Sequence
    always_ff @(posedge clk) begin
        if (in_reset) begin
            step <= STEP_IDLE;
            job <= JOB_FILL;
            walk_active <= 1'b0;
            walk_next <= 7'd0;
            walk_p2_valid <= 1'b0;
            walk_p3_valid <= 1'b0;
            wb_first_q <= 1'b0;
            alloc_pending <= 1'b0;
            flush_active <= 1'b0;
            round_robin <= 2'd0;
            tag_update_q <= 1'b0;
            pn_update_q <= 1'b0;
            found_q <= 1'b0;
            dirty_q <= 1'b0;
            chunk_q <= 2'd0;
        end
        else begin
            if (flush_start && !flush_active) begin
                flush_active <= 1'b1;
                flush_set <= 6'd0;
            end

            // Track the walk's reads in flight
            walk_p2_valid <= (step == STEP_WALK) && bg_grant && !walk_release;
            walk_p2_set <= set_q;
            walk_p3_valid <= walk_p2_valid && !walk_release;
            walk_p3_set <= walk_p2_set;
            walk_next <= walk_next_new;
            wb_first_q <= 1'b0;
            if (walk_release && walk_next_new[6]) begin
                walk_active <= 1'b0;
            end

            if (engine_free) begin
                step <= STEP_IDLE;
                if (start) begin
                    job <= next_job;
                    step <= STEP_READ;
                    found_q <= 1'b0;
                    dirty_q <= 1'b0;
                    tag_update_q <= 1'b0;
                    pn_update_q <= 1'b0;
                    chunk_q <= 2'd0;
                    case (next_job)
                        JOB_FILL: begin
                            set_q <= fill_set;
                            pointer_q <= fill_pointer;
                            way_q <= fill_way;
                            option_q <= fill_excl;
                            pn_addr_q <= fill_pointer[7:2];
                        end
                        JOB_SNOOP: begin
                            set_q <= snoop_addr[5:0];
                            ppn_q <= snoop_addr[45:6];
                            option_q <= snoop_inv;
                            pn_addr_q <= pn_set(snoop_addr[17:6]);
                        end
                        JOB_MISS: begin
                            set_q <= miss_set;
                            pointer_q <= miss_pointer;
                            pn_addr_q <= miss_pointer[7:2];
                        end
                        JOB_ALLOC: begin
                            ppn_q <= alloc_ppn;
                            pn_addr_q <= alloc_pointer[7:2];
                        end
                        JOB_WALK: begin
                            set_q <= walk_next[5:0];
                            pointer_q <= alloc_pointer;
                            pn_addr_q <= alloc_pointer[7:2];
                        end
                        JOB_LOOKUP: begin
                            ppn_q <= refill_ppn;
                            pn_addr_q <= pn_set(refill_ppn[11:0]);
                        end
                        default: begin
                            set_q <= flush_set;
                        end
                    endcase
                end
            end
            else begin
                case (step)
                    STEP_READ: begin
                        if (bg_grant) begin
                            step <= STEP_WAIT;
                        end
                    end
                    STEP_WAIT: begin
                        if (job == JOB_WALK) begin
                            step <= STEP_WALK;
                        end
                        else begin
                            step <= STEP_DECIDE;
                        end
                    end
                    STEP_DECIDE: begin
                        step <= STEP_DONE;
                        row_q <= decide_row;
                        case (job)
                            JOB_FILL: begin
                                pn_index_q <= pointer_q[1:0];
                                pn_change_q <= PN_UP;
                                tag_update_q <= 1'b1;
                                pn_update_q <= 1'b1;
                                step <= STEP_WRITE;
                            end
                            JOB_SNOOP: begin
                                way_q <= match_way;
                                wb_addr <= {ppn_q, set_q};
                                pn_index_q <= hit_index;
                                pn_change_q <= PN_DOWN;
                                if (|match) begin
                                    found_q <= 1'b1;
                                    dirty_q <= (match_state == STATE_M);
                                    tag_update_q <= option_q || (match_state != STATE_S);
                                    pn_update_q <= option_q;
                                    if (match_state == STATE_M) begin
                                        step <= STEP_WB_WAIT;
                                    end
                                    else if (option_q || (match_state != STATE_S)) begin
                                        step <= STEP_WRITE;
                                    end
                                end
                            end
                            JOB_MISS: begin
                                ppn_q <= pn_row_q[64*pointer_q[1:0] + PN_PPN +: 40];
                                way_q <= line_way;
                                line_state_q <= entries[line_way][9:8];
                                line_index_q <= entries[line_way][1:0];
                                pn_addr_q <= entries[line_way][7:2];
                                if (live[line_way]) begin
                                    tag_update_q <= 1'b1;
                                    pn_update_q <= 1'b1;
                                    step <= STEP_LINE_PN;
                                end
                            end
                            JOB_LOOKUP: begin
                                if (lookup_hit) begin
                                    found_q <= 1'b1;
                                    alloc_pointer <= {pn_addr_q, hit_index};
                                end
                                else begin
                                    alloc_ppn <= ppn_q;
                                    alloc_pending <= 1'b1;
                                    alloc_pointer <= {pn_addr_q, alloc_index};
                                    if (!pn_free[alloc_index] && !pn_empty[alloc_index]) begin
                                        walk_active <= 1'b1;
                                        walk_next <= 7'd0;
                                        round_robin <= round_robin + 2'd1;
                                        job <= JOB_WALK;
                                        step <= STEP_WALK;
                                        set_q <= 6'd0;
                                        pointer_q <= {pn_addr_q, alloc_index};
                                    end
                                end
                            end
                            JOB_ALLOC: begin
                                pn_index_q <= alloc_pointer[1:0];
                                pn_change_q <= PN_NEW;
                                pn_update_q <= 1'b1;
                                step <= STEP_WRITE;
                            end
                            default: begin
                                way_q <= first_live;
                                line_state_q <= entries[first_live][9:8];
                                line_index_q <= entries[first_live][1:0];
                                pn_addr_q <= entries[first_live][7:2];
                                if (|live) begin
                                    found_q <= 1'b1;
                                    tag_update_q <= 1'b1;
                                    pn_update_q <= 1'b1;
                                    step <= STEP_LINE_PN;
                                end
                            end
                        endcase
                    end
                    STEP_LINE_PN: begin
                        if (bg_grant) begin
                            step <= STEP_LINE_WAIT;
                        end
                    end
                    STEP_LINE_WAIT: begin
                        step <= STEP_LINE_DONE;
                    end
                    STEP_LINE_DONE: begin
                        wb_addr <= {pn_row_q[64*line_index_q + PN_PPN +: 40], set_q};
                        pn_index_q <= line_index_q;
                        pn_change_q <= PN_DOWN;
                        if (line_state_q == STATE_M) begin
                            step <= STEP_WB_WAIT;
                        end
                        else begin
                            step <= STEP_WRITE;
                        end
                    end
                    STEP_WB_WAIT: begin
                        if (wb_idle) begin
                            step <= STEP_WB_READ;
                        end
                    end
                    STEP_WB_READ: begin
                        if (bg_grant) begin
                            chunk_q <= chunk_q + 2'd1;
                            if (chunk_q == 2'd3) begin
                                step <= STEP_WRITE;
                            end
                        end
                    end
                    STEP_WRITE: begin
                        if (bg_grant && dirty_q) begin
                            step <= STEP_DRAIN;
                        end
                        else if (bg_grant && job == JOB_WALK) begin
                            step <= STEP_WALK;
                            set_q <= walk_next_new[5:0];
                        end
                        else if (bg_grant) begin
                            step <= STEP_DONE;
                        end
                    end
                    STEP_DRAIN: begin
                        if (wb_idle) begin
                            step <= STEP_DONE;
                        end
                    end

                    // Invalidate a walked line, reading it out first if in M
                    STEP_WALK: begin
                        if (bg_grant) begin
                            set_q <= set_q + 6'd1;
                        end
                        if (walk_hit) begin
                            set_q <= walk_p3_set;
                            way_q <= match_way;
                            row_q <= decide_row;
                            tag_update_q <= 1'b1;
                            chunk_q <= 2'd0;
                            wb_addr <= {pn_row_q[64*pointer_q[1:0] + PN_PPN +: 40], walk_p3_set};
                            if (match_state != STATE_M) begin
                                step <= STEP_WRITE;
                            end
                            else if (wb_idle) begin
                                step <= STEP_WB_READ;
                                wb_first_q <= 1'b1;
                            end
                            else begin
                                step <= STEP_WB_WAIT;
                            end
                        end
                    end
                    default: begin
                        step <= STEP_IDLE;
                        if (job == JOB_ALLOC) begin
                            alloc_pending <= 1'b0;
                        end
                        if (job == JOB_FLUSH && !found_q) begin
                            flush_set <= flush_set + 6'd1;
                            if (flush_set == 6'd63) begin
                                flush_active <= 1'b0;
                            end
                        end
                    end
                endcase
            end
        end
    end

endmodule
