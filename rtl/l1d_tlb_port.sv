// DTLB miss, refill and shootdown channels

module l1d_tlb_port (
    input  logic        clk,
    input  logic        por_n,
    input  logic        in_reset,
    input  logic        core_ready_next,

    // Translation request of the held access
    input  logic        send,
    input  logic [35:0] send_vpn,
    output logic        can_send,
    output logic        tlb_miss_valid,
    input  logic        tlb_miss_ready,
    output logic [35:0] tlb_miss_vpn,

    // Refill
    input  logic        tlb_refill_valid,
    output logic        tlb_refill_ready,
    input  logic [39:0] tlb_refill_ppn,
    input  logic        tlb_refill_fault,
    output logic        refill_valid,
    output logic [39:0] refill_ppn,
    output logic        refill_fault,

    // Shootdown
    input  logic        tlb_sd_valid,
    output logic        tlb_sd_ready,
    input  logic [35:0] tlb_sd_vpn,
    output logic        shootdown,
    output logic [35:0] shootdown_vpn,
    output logic        shootdown_hits_refill
);

    // Outstanding request record, kept through a core reset
    logic refill_due;
    logic stale;
    logic refill_taken;
    logic refill_due_next;
    logic stale_next;

    assign refill_taken = tlb_refill_valid && tlb_refill_ready;
    assign can_send = !tlb_miss_valid && !refill_due;

    always_comb begin
        refill_due_next = refill_due;
        if (tlb_miss_valid && tlb_miss_ready) begin
            refill_due_next = 1'b1;
        end
        else if (refill_taken) begin
            refill_due_next = 1'b0;
        end
        stale_next = stale;
        if (in_reset && (tlb_miss_valid || refill_due)) begin
            stale_next = 1'b1;
        end
        else if (!refill_due_next && !tlb_miss_valid) begin
            stale_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!por_n) begin
            tlb_miss_valid <= 1'b0;
            refill_due <= 1'b0;
            stale <= 1'b0;
            tlb_refill_ready <= 1'b0;
            tlb_sd_ready <= 1'b0;
            refill_valid <= 1'b0;
            shootdown <= 1'b0;
        end
        else begin
            // Raise no miss in a core reset, which clears the held access
            // that would wait for its refill
            if (send && !in_reset) begin
                tlb_miss_valid <= 1'b1;
            end
            else if (tlb_miss_ready) begin
                tlb_miss_valid <= 1'b0;
            end
            refill_due <= refill_due_next;
            stale <= stale_next;
            tlb_refill_ready <= refill_due_next && !refill_taken;
            tlb_sd_ready <= core_ready_next;
            refill_valid <= refill_taken && !stale_next;
            shootdown <= tlb_sd_valid && tlb_sd_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            tlb_miss_vpn <= send_vpn;
        end
        if (refill_taken) begin
            refill_ppn <= tlb_refill_ppn;
            refill_fault <= tlb_refill_fault;
        end
        if (tlb_sd_valid && tlb_sd_ready) begin
            shootdown_vpn <= tlb_sd_vpn;
        end
    end

    // A shootdown of the page being refilled discards the refill
    assign shootdown_hits_refill = shootdown && (shootdown_vpn == tlb_miss_vpn);

endmodule
