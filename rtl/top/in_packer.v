// Input packer. Beats from the demapper are registered at the port, counted and checked
// against in_last, and steered as half blocks to the channel bank being loaded, lane groups
// 0 and 1 to the west end zone and lane groups 2 and 3 through a forward register to the
// east. in_ready falls at the edge that takes beat 511, so that no beat is taken while both
// banks hold codewords.
module in_packer (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [127:0] in_data,
    input  wire         in_last,
    output reg          in_ready,

    input  wire         take,
    output reg          load_full,

    output wire [127:0] west_data,
    output wire         west_low,
    output wire         west_high,
    output wire         west_lane,
    output wire [5:0]   west_address,
    output wire         west_bank,

    output reg  [127:0] east_data,
    output reg          east_low,
    output reg          east_high,
    output reg          east_lane,
    output reg  [5:0]   east_address,
    output reg          east_bank
);

    reg          reset;
    reg          in_valid_q;
    reg          in_last_q;
    reg  [127:0] in_data_q;
    reg          ready_q;
    reg          take_q;
    reg  [8:0]   beat_index;
    reg  [8:0]   beat_index_next;
    reg          discard;
    reg          discard_next;
    reg          load_bank;
    wire         accepted;
    wire         keep;
    wire         complete;
    wire         half;
    wire [1:0]   lane_group;
    wire         load_full_next;
    wire         east_enable;
    wire         east_clk;

    always @(posedge clk) begin
        reset <= !rst_sync_n;
    end

    // Port registers
    always @(posedge clk) begin
        in_valid_q <= in_valid;
        in_last_q  <= in_last;
        in_data_q  <= in_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            take_q  <= 1'b0;
        end else begin
            ready_q <= in_ready;
            take_q  <= take;
        end
    end

    // Beat count and framing
    assign accepted = in_valid_q && ready_q;
    assign keep     = accepted && !discard;
    assign complete = keep && in_last_q && (beat_index == 9'd511);

    always @(*) begin
        beat_index_next = beat_index;
        discard_next    = discard;
        if (accepted) begin
            if (discard) begin
                if (in_last_q) begin
                    discard_next = 1'b0;
                end
            end else if (in_last_q) begin
                beat_index_next = 9'd0;
            end else if (beat_index == 9'd511) begin
                beat_index_next = 9'd0;
                discard_next    = 1'b1;
            end else begin
                beat_index_next = beat_index + 9'd1;
            end
        end
    end

    assign load_full_next = complete || (load_full && !take_q);

    always @(posedge clk) begin
        if (reset) begin
            beat_index <= 9'd0;
            discard    <= 1'b0;
            load_full  <= 1'b0;
            load_bank  <= 1'b0;
        end else begin
            beat_index <= beat_index_next;
            discard    <= discard_next;
            load_full  <= load_full_next;
            if (take_q) begin
                load_bank <= !load_bank;
            end
        end
    end

    // in_ready takes the synchronizer output as well as the local reset, so that it drops at
    // the first clk edge after rst_n falls, one cycle before the rest of the packer.
    // The port's own in_valid tells whether beat 511 passes at this edge, because the count
    // learns of a transfer one cycle late. Without it in_ready would toggle while beat 511 is
    // due and could miss a source that toggles in the opposite phase.
    always @(posedge clk) begin
        if (!rst_sync_n || reset) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= !load_full_next && !(in_valid && in_ready && !discard_next && (beat_index_next == 9'd511));
        end
    end

    // Beat 2w holds rows 0 to 3 of block w and beat 2w + 1 rows 4 to 7.
    // Block w is in lane group w mod 4 at address w / 4.
    assign half       = beat_index[0];
    assign lane_group = beat_index[2:1];

    // West end zone
    assign west_data    = in_data_q;
    assign west_low     = keep && !half && !lane_group[1];
    assign west_high    = keep &&  half && !lane_group[1];
    assign west_lane    = lane_group[0];
    assign west_address = beat_index[8:3];
    assign west_bank    = load_bank;

    // Forward to the east end zone
    assign east_enable = keep && lane_group[1];

    clock_gate u_east_gate (
        .clk         (clk),
        .enable      (east_enable),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (east_clk)
    );

    always @(posedge east_clk) begin
        east_data <= in_data_q;
    end

    always @(posedge clk) begin
        if (reset) begin
            east_low     <= 1'b0;
            east_high    <= 1'b0;
            east_lane    <= 1'b0;
            east_address <= 6'd0;
            east_bank    <= 1'b0;
        end else begin
            east_low     <= east_enable && !half;
            east_high    <= east_enable &&  half;
            east_lane    <= lane_group[0];
            east_address <= beat_index[8:3];
            east_bank    <= load_bank;
        end
    end

endmodule
