// L2 request, fill, write-back and snoop channels

module l1d_l2_port (
    input  logic         clk,
    input  logic         por_n,
    input  logic         in_reset,
    input  logic         core_ready_next,
    input  logic         scan_en,

    // Line request
    input  logic         request,
    input  logic [39:0]  request_ppn,
    input  logic [5:0]   request_set,
    input  logic         request_excl,
    output logic         idle,
    output logic         l2_req_valid,
    input  logic         l2_req_ready,
    output logic [45:0]  l2_req_addr,
    output logic         l2_req_excl,

    // Fill beats
    input  logic         l2_fill_valid,
    output logic         l2_fill_ready,
    input  logic [1:0]   l2_fill_chunk,
    input  logic [127:0] l2_fill_data,
    input  logic         l2_fill_excl,
    output logic         fill_valid,
    output logic [1:0]   fill_chunk,
    output logic [127:0] fill_data,
    output logic         fill_excl,
    input  logic         fill_take,

    // Write-back
    input  logic         wb_start,
    input  logic [45:0]  wb_start_addr,
    input  logic         wb_capture,
    input  logic [127:0] wb_chunk_data,
    output logic         wb_idle,
    output logic         l2_wb_valid,
    input  logic         l2_wb_ready,
    output logic [45:0]  l2_wb_addr,
    output logic [1:0]   l2_wb_chunk,
    output logic [127:0] l2_wb_data,

    // Snoop
    input  logic         l2_snp_valid,
    output logic         l2_snp_ready,
    input  logic [45:0]  l2_snp_addr,
    input  logic         l2_snp_inv,
    output logic         snoop_request,
    output logic [45:0]  snoop_addr,
    output logic         snoop_inv,
    input  logic         snoop_done,
    input  logic         snoop_hit,
    input  logic         snoop_dirty,
    output logic         l2_snp_rsp_valid,
    input  logic         l2_snp_rsp_ready,
    output logic         l2_snp_rsp_hit,
    output logic         l2_snp_rsp_dirty,

    output logic         ev_writeback,
    output logic         ev_snoop
);

    // Outstanding request record, kept through a core reset
    // A core reset marks the answers still due as stale, and they are
    // taken and dropped.
    logic [2:0] beats_due;
    logic       stale;
    logic       beat_taken;
    logic [2:0] beats_due_next;
    logic       stale_next;
    logic       buffer_next;

    assign beat_taken = l2_fill_valid && l2_fill_ready;
    assign idle = !l2_req_valid && (beats_due == 3'd0);

    always_comb begin
        beats_due_next = beats_due;
        if (l2_req_valid && l2_req_ready) begin
            beats_due_next = 3'd4;
        end
        else if (beat_taken) begin
            beats_due_next = beats_due - 3'd1;
        end
        stale_next = stale;
        if (in_reset && (l2_req_valid || beats_due != 3'd0)) begin
            stale_next = 1'b1;
        end
        else if (beats_due_next == 3'd0 && !l2_req_valid) begin
            stale_next = 1'b0;
        end
        buffer_next = (fill_valid && !fill_take && !in_reset) || (beat_taken && !stale && !stale_next);
    end

    always_ff @(posedge clk) begin
        if (!por_n) begin
            l2_req_valid <= 1'b0;
            l2_req_excl <= 1'b0;
            beats_due <= 3'd0;
            stale <= 1'b0;
            l2_fill_ready <= 1'b0;
            fill_valid <= 1'b0;
        end
        else begin
            // Raise no request in a core reset, which clears the fill tracker
            // that would take its beats.
            if (request && !in_reset) begin
                l2_req_valid <= 1'b1;
                l2_req_excl <= request_excl;
            end
            else if (l2_req_ready) begin
                l2_req_valid <= 1'b0;
            end
            beats_due <= beats_due_next;
            stale <= stale_next;
            fill_valid <= buffer_next;
            l2_fill_ready <= (beats_due_next != 3'd0) && (stale_next || !buffer_next);
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            l2_req_addr <= {request_ppn, request_set};
        end
    end

    // One-entry fill buffer
    logic fill_clk;

    l1d_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (beat_taken),
        .test_enable (scan_en),
        .gclk        (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        fill_chunk <= l2_fill_chunk;
        fill_data <= l2_fill_data;
        fill_excl <= l2_fill_excl;
    end

    // Write-back buffer
    // A burst that has started sending finishes through a core reset, while
    // one still being read from the array is abandoned. The reset outranks a
    // start in the same cycle, since the engine that asked for it is reset.
    logic [127:0] wb_buffer [4];
    logic [1:0]   wb_count;
    logic         wb_filling;

    assign wb_idle = !wb_filling && !l2_wb_valid;
    assign ev_writeback = wb_capture && wb_filling && (wb_count == 2'd3);

    always_ff @(posedge clk) begin
        if (!por_n) begin
            wb_filling <= 1'b0;
            wb_count <= 2'd0;
            l2_wb_valid <= 1'b0;
            l2_wb_chunk <= 2'd0;
        end
        else begin
            if (in_reset) begin
                wb_filling <= 1'b0;
            end
            else if (wb_start) begin
                wb_filling <= 1'b1;
                wb_count <= 2'd0;
            end
            else if (wb_capture && wb_filling) begin
                wb_count <= wb_count + 2'd1;
                if (wb_count == 2'd3) begin
                    wb_filling <= 1'b0;
                    l2_wb_valid <= 1'b1;
                    l2_wb_chunk <= 2'd0;
                end
            end
            if (l2_wb_valid && l2_wb_ready) begin
                l2_wb_chunk <= l2_wb_chunk + 2'd1;
                if (l2_wb_chunk == 2'd3) begin
                    l2_wb_valid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (wb_start) begin
            l2_wb_addr <= wb_start_addr;
        end
    end

    // Shift the buffer one chunk for each beat taken, so that the data pins
    // come straight from chunk 0
    logic wb_shift;

    assign wb_shift = l2_wb_valid && l2_wb_ready;

    for (genvar c = 0; c < 4; c++) begin : g_wb_chunk
        logic         chunk_clk;
        logic         chunk_capture;
        logic [127:0] chunk_q;

        assign chunk_capture = wb_capture && wb_filling && (wb_count == 2'(c));

        l1d_clock_gate u_gate (
            .clk         (clk),
            .enable      (chunk_capture || wb_shift),
            .test_enable (scan_en),
            .gclk        (chunk_clk)
        );

        if (c < 3) begin : g_shift
            always_ff @(posedge chunk_clk) begin
                chunk_q <= chunk_capture ? wb_chunk_data : wb_buffer[c+1];
            end
        end
        else begin : g_last
            always_ff @(posedge chunk_clk) begin
                chunk_q <= wb_chunk_data;
            end
        end

        assign wb_buffer[c] = chunk_q;
    end

    assign l2_wb_data = wb_buffer[0];

    // Snoop record
    // A snoop accepted before a core reset is answered as a miss.
    logic snoop_held;

    assign snoop_request = snoop_held && !l2_snp_rsp_valid && !in_reset;
    assign ev_snoop = l2_snp_rsp_valid && l2_snp_rsp_ready;

    always_ff @(posedge clk) begin
        if (!por_n) begin
            snoop_held <= 1'b0;
            l2_snp_ready <= 1'b0;
            l2_snp_rsp_valid <= 1'b0;
            l2_snp_rsp_hit <= 1'b0;
            l2_snp_rsp_dirty <= 1'b0;
        end
        else begin
            if (l2_snp_valid && l2_snp_ready) begin
                snoop_held <= 1'b1;
            end
            if (snoop_held && !l2_snp_rsp_valid && (snoop_done || in_reset)) begin
                l2_snp_rsp_valid <= 1'b1;
                l2_snp_rsp_hit <= snoop_hit && !in_reset;
                l2_snp_rsp_dirty <= snoop_dirty && !in_reset;
            end
            if (l2_snp_rsp_valid && l2_snp_rsp_ready) begin
                l2_snp_rsp_valid <= 1'b0;
                snoop_held <= 1'b0;
            end
            l2_snp_ready <= core_ready_next && !(snoop_held || (l2_snp_valid && l2_snp_ready));
        end
    end

    always_ff @(posedge clk) begin
        if (l2_snp_valid && l2_snp_ready) begin
            snoop_addr <= l2_snp_addr;
            snoop_inv <= l2_snp_inv;
        end
    end

endmodule
