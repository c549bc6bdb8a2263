module lsu_return (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         l1_rsp_valid,
    output reg          l1_rsp_ready,
    input  wire [511:0] l1_rsp_data,
    input  wire         head_valid,
    input  wire         head_store,
    input  wire         head_marker,
    input  wire         head_last,
    input  wire [5:0]   head_id,
    input  wire [6:0]   head_format,
    input  wire [31:0]  head_match,
    output wire         outstanding_pop,
    output reg          rel_valid,
    output reg          rel_last,
    output reg  [5:0]   rel_id,
    output reg  [6:0]   rel_format,
    output reg  [31:0]  rel_match,
    output reg  [511:0] rel_data,
    output reg          store_free,
    output reg  [5:0]   store_free_id
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    // return buffer
    reg [2:0] read_pointer;
    reg [2:0] write_pointer;
    reg [3:0] count;
    wire [8*512-1:0] entries;

    wire push = l1_rsp_valid & l1_rsp_ready;

    // The entry at the write pointer loads in every cycle in which l1_rsp_ready is high, with or
    // without a transfer, because l1_rsp_valid arrives too late from the pin to reach the copies
    // of these gates along the east strip. That entry is free whenever l1_rsp_ready is high, and
    // only a push moves the pointer past it.
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            localparam [2:0] INDEX = e;
            reg [511:0] data;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(l1_rsp_ready & (write_pointer == INDEX)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= l1_rsp_data;
            end

            assign entries[512*e +: 512] = data;
        end
    endgenerate

    // release pacing after the previous load's last line
    reg [2:0] elapsed;
    reg [2:0] previous_span;
    reg [6:0] previous_format;
    wire [2:0] previous_registers;
    wire [2:0] head_steps;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] previous_size_log2;
    wire [2:0] previous_channels;
    wire [2:0] previous_steps;
    wire previous_half_channels;
    wire previous_reserved;
    wire [2:0] head_size_log2;
    wire [2:0] head_channels;
    wire [2:0] head_registers;
    wire head_half_channels;
    wire head_reserved;
    /* verilator lint_on UNUSEDSIGNAL */

    lsu_format_decode u_pace_decode (
        .format(previous_format),
        .size_log2(previous_size_log2),
        .channels(previous_channels),
        .registers(previous_registers),
        .half_channels(previous_half_channels),
        .steps(previous_steps),
        .reserved(previous_reserved)
    );

    lsu_format_decode u_head_decode (
        .format(head_format),
        .size_log2(head_size_log2),
        .channels(head_channels),
        .registers(head_registers),
        .half_channels(head_half_channels),
        .steps(head_steps),
        .reserved(head_reserved)
    );

    // The slices start a load's conversion late enough that its result reaches staging no
    // sooner than the previous load's beats have left the holding register, and this span
    // (wait and conversion steps) is what the next load's last line has to wait for.
    wire [3:0] carried_span = {1'b0, previous_span} + {1'b0, previous_registers};
    wire [2:0] carried_left = carried_span[2:0] - elapsed;
    wire [2:0] span = (carried_span > {1'b0, elapsed} + {1'b0, head_steps}) ?
                      carried_left : head_steps;

    wire [2:0] gap = (previous_span < 3'd2) ? 3'd2 : previous_span;

    // release stage
    wire load_end = !head_store & head_last;
    wire data_ready = head_marker | (count != 4'd0);
    wire pace_ready = !load_end | (elapsed >= gap);
    wire release_line = head_valid & data_ready & pace_ready;
    wire release_load = release_line & !head_store;
    wire buffer_pop = release_line & !head_marker;
    wire [3:0] count_next = count + {3'd0, push} - {3'd0, buffer_pop};

    assign outstanding_pop = release_line;

    wire release_clk;

    clock_gate u_release_gate (
        .clk(clk),
        .enable(release_load),
        .test_enable(scan_en),
        .gated_clk(release_clk)
    );

    reg release_valid;
    reg release_last;
    reg [5:0] release_id;
    reg [6:0] release_format;
    reg [31:0] release_match;
    reg [511:0] release_data;

    always @(posedge release_clk) begin
        release_last <= head_last;
        release_id <= head_id;
        release_format <= head_format;
        release_match <= head_match;
        release_data <= entries[512*read_pointer +: 512];
    end

    // The release is registered once more at the spine centre, from where every slice is less
    // than half the die away. The east end register above reaches only the east slices within
    // a cycle.
    wire centre_clk;

    clock_gate u_centre_gate (
        .clk(clk),
        .enable(release_valid),
        .test_enable(scan_en),
        .gated_clk(centre_clk)
    );

    always @(posedge centre_clk) begin
        rel_last <= release_last;
        rel_id <= release_id;
        rel_format <= release_format;
        rel_match <= release_match;
        rel_data <= release_data;
    end

    // l1_rsp_ready falls with the synchronized reset and rises only after the unit reset
    always @(posedge clk) begin
        if (reset | unit_reset) begin
            l1_rsp_ready <= 1'b0;
        end else begin
            l1_rsp_ready <= (count_next != 4'd8);
        end
    end

    always @(posedge clk) begin
        if (unit_reset) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            release_valid <= 1'b0;
            rel_valid <= 1'b0;
            store_free <= 1'b0;
            store_free_id <= 6'd0;
            elapsed <= 3'd7;
            previous_span <= 3'd0;
            previous_format <= 7'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (buffer_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count_next;
            release_valid <= release_load;
            rel_valid <= release_valid;
            store_free <= release_line & head_store & head_last;
            store_free_id <= head_id;
            if (release_load & head_last) begin
                elapsed <= 3'd1;
                previous_span <= span;
                previous_format <= head_format;
            end else if (elapsed != 3'd7) begin
                elapsed <= elapsed + 3'd1;
            end
        end
    end

endmodule
