// Property for the shift-mode timing exception on the reset synchronizer (sdc/gldpc_top_shift.sdc,
// "Asynchronous clear of the reset synchronizer"): with scan_mode at 1 the synchronizer's output equals
// rst_n in every state of its two flops, so their clear's removal timing cannot reach any register. The
// flops start in any state and rst_n and scan_mode are free in every cycle.
module reset_bypass_check (
    input wire clk,
    input wire rst_n,
    input wire scan_mode
);

    wire rst_sync_n;

    reset_sync dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_sync_n)
    );

    always @(*) begin
        if (scan_mode) begin
            assert (rst_sync_n == rst_n);
        end
    end

endmodule
