module lsu_slice_writeback (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         reset,
    input  wire         staging_full,
    input  wire [5:0]   staging_id,
    input  wire [1:0]   staging_last_beat,
    input  wire [511:0] staging_data,
    input  wire         wb_take,
    output reg          wb_valid,
    output reg  [5:0]   wb_id,
    output reg  [1:0]   wb_beat,
    output reg          wb_last,
    output reg  [127:0] wb_data
);

    reg take;

    always @(posedge clk) begin
        if (reset)
            take <= 1'b0;
        else
            take <= wb_take;
    end

    // holding register
    reg         holding_full;
    reg [5:0]   holding_id;
    reg [1:0]   holding_last_beat;
    reg [1:0]   holding_beat;
    reg [511:0] holding_data;

    // loads waiting in the texel rams, oldest first
    reg [7:0] waiting [0:63];
    reg [6:0] waiting_head;
    reg [6:0] waiting_read;
    reg [6:0] waiting_tail;

    // The rams keep their read data until the next read, so the head entry is read as soon as
    // the port is free and waits on the ram outputs until the holding register can take it.
    reg       read_valid;
    reg [5:0] read_id;
    reg [1:0] read_last_beat;

    wire waiting_empty = (waiting_head == waiting_tail);
    wire [7:0] read_entry = waiting[waiting_read[5:0]];

    wire give = take & holding_full;
    wire give_last = give & (holding_beat == holding_last_beat);
    wire holding_free = ~holding_full | give_last;

    wire fill = read_valid & holding_free;
    wire to_holding = staging_full & waiting_empty & holding_free;
    wire to_ram = staging_full & ~to_holding;
    wire from_ram = ~staging_full & (waiting_read != waiting_tail) & (~read_valid | fill);

    always @(posedge clk) begin
        if (to_ram)
            waiting[waiting_tail[5:0]] <= {staging_id, staging_last_beat};
    end

    always @(posedge clk) begin
        if (reset) begin
            waiting_head <= 7'd0;
            waiting_read <= 7'd0;
            waiting_tail <= 7'd0;
            read_valid <= 1'b0;
        end else begin
            if (to_ram)
                waiting_tail <= waiting_tail + 7'd1;
            if (from_ram)
                waiting_read <= waiting_read + 7'd1;
            if (fill)
                waiting_head <= waiting_head + 7'd1;
            read_valid <= from_ram | (read_valid & ~fill);
        end
        if (from_ram) begin
            read_id <= read_entry[7:2];
            read_last_beat <= read_entry[1:0];
        end
    end

    wire [511:0] ram_data;

    lsu_ram_pair u_texel_ram (
        .clk(clk),
        .test_enable(scan_en),
        .access(to_ram | from_ram),
        .write(to_ram),
        .address(to_ram ? staging_id : read_entry[7:2]),
        .write_data(staging_data),
        .read_data(ram_data)
    );

    always @(posedge clk) begin
        if (reset) begin
            holding_full <= 1'b0;
            holding_beat <= 2'd0;
        end else if (to_holding | fill) begin
            holding_full <= 1'b1;
            holding_beat <= 2'd0;
        end else if (give_last) begin
            holding_full <= 1'b0;
            holding_beat <= 2'd0;
        end else if (give) begin
            holding_beat <= holding_beat + 2'd1;
        end
        if (to_holding) begin
            holding_id <= staging_id;
            holding_last_beat <= staging_last_beat;
        end else if (fill) begin
            holding_id <= read_id;
            holding_last_beat <= read_last_beat;
        end
    end

    wire holding_clk;

    clock_gate u_holding_clock_gate (
        .clk(clk),
        .enable(to_holding | fill),
        .test_enable(scan_en),
        .gated_clk(holding_clk)
    );

    always @(posedge holding_clk) begin
        holding_data <= to_holding ? staging_data : ram_data;
    end

    // beat b carries register b of every lane
    wire [127:0] beat_data;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_beat
            assign beat_data[32*lane+31:32*lane] = holding_data[128*lane+{holding_beat, 5'd0}+:32];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            wb_valid <= 1'b0;
            wb_id <= 6'd0;
            wb_beat <= 2'd0;
            wb_last <= 1'b0;
        end else begin
            wb_valid <= give;
            if (give) begin
                wb_id <= holding_id;
                wb_beat <= holding_beat;
                wb_last <= give_last;
            end
        end
    end

    wire output_clk;

    clock_gate u_output_clock_gate (
        .clk(clk),
        .enable(give),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        wb_data <= beat_data;
    end

endmodule
