// Engine side of the configuration and corrected-count crossings.
// The configuration arrives from the fabric side as a held word and is copied into the
// engine's own registers, which the sequencer reads at each codeword start. The count goes
// the other way. A reset of either domain clears the crossing flops here. A clk reset marks
// the configuration invalid until the fabric side has sent its registers again, while a fabric
// reset loads the registers' reset values, so that decoding goes on while hresetn is low.
module engine_crossings (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        hresetn,

    input  wire        config_request,
    input  wire [5:0]  config_held,
    output wire        config_acknowledge,
    output reg         config_valid,
    output reg  [2:0]  config_iterations,
    output reg  [2:0]  config_magnitude,

    input  wire        count_update,
    input  wire [14:0] count,
    output wire        count_request,
    output wire [14:0] count_held,
    input  wire        count_acknowledge,

    output reg         engine_reset_hold
);

    reg        reset;
    reg  [2:0] hold_count;
    wire       fabric_running;
    wire       crossing_reset;
    wire       config_load;

    always @(posedge clk) begin
        reset <= !rst_sync_n;
    end

    // Fabric reset seen in clk
    sync_cell u_fabric_reset_sync (
        .clk   (clk),
        .reset (reset),
        .d     (hresetn),
        .q     (fabric_running)
    );

    assign crossing_reset = reset || !fabric_running;

    // Engine reset stretched to eight cycles, so that the hclk synchronizer always sees it
    always @(posedge clk) begin
        if (reset) begin
            engine_reset_hold <= 1'b1;
            hold_count        <= 3'd7;
        end else if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
        end else begin
            engine_reset_hold <= 1'b0;
        end
    end

    // Configuration from the fabric
    crossing_receiver u_config_receiver (
        .clk         (clk),
        .reset       (crossing_reset),
        .request     (config_request),
        .acknowledge (config_acknowledge),
        .load        (config_load)
    );

    // The valid flag survives a fabric reset, since the registers hold their reset values
    // while hresetn is low. After a clk reset the synchronized fabric reset stays low for two
    // more cycles, and the flag stays clear until the registers have been sent again.
    always @(posedge clk) begin
        if (reset) begin
            config_valid      <= 1'b0;
            config_iterations <= 3'd4;
            config_magnitude  <= 3'd4;
        end else if (!fabric_running) begin
            config_iterations <= 3'd4;
            config_magnitude  <= 3'd4;
        end else if (config_load) begin
            config_valid      <= 1'b1;
            config_iterations <= config_held[2:0];
            config_magnitude  <= config_held[5:3];
        end
    end

    // Corrected count to the fabric
    crossing_sender #(
        .WIDTH            (15),
        .QUIET_CYCLES     (10),
        .PENDING_AT_RESET (1'b0)
    ) u_count_sender (
        .clk         (clk),
        .reset       (crossing_reset),
        .update      (count_update),
        .data        (count),
        .request     (count_request),
        .held        (count_held),
        .acknowledge (count_acknowledge)
    );

endmodule
