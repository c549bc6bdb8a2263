module lsu_writeback_group #(
    parameter FIELDS = 128,
    parameter LOOKUP = 4,
    parameter CLEAR_FIELDS = 0
) (
    input  wire              clk,
    input  wire              reset,
    input  wire              scan_en,
    input  wire              table_valid,
    input  wire [5:0]        table_id,
    input  wire [LOOKUP-1:0] table_field,
    input  wire              answer_valid,
    input  wire [5:0]        answer_id,
    input  wire [FIELDS-1:0] answer_fields,
    input  wire              wb_ready,
    output reg  [FIELDS-1:0] head_fields,
    output reg  [LOOKUP-1:0] head_lookup
);

    // reset, registered beside the group
    reg group_reset;

    always @(posedge clk) begin
        group_reset <= reset;
    end

    // table write, registered beside the group
    // The write fields come from the stage in the spine, so they are registered here before they
    // reach the table's enables. An id's entry is read only when the load's first answer arrives,
    // many cycles after this write.
    reg write_valid;
    reg [5:0] write_id;
    reg [LOOKUP-1:0] write_field;

    always @(posedge clk) begin
        if (group_reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= table_valid;
        end
        write_id <= table_id;
        write_field <= table_field;
    end

    // this group's part of the tag and mask of every id
    wire [64*LOOKUP-1:0] table_fields;
    wire table_clk;

    clock_gate u_table_gate (
        .clk(clk),
        .enable(write_valid),
        .test_enable(scan_en),
        .gated_clk(table_clk)
    );

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : id_table
            localparam [5:0] INDEX = e;
            reg [LOOKUP-1:0] field;

            always @(posedge table_clk) begin
                if (write_id == INDEX) begin
                    field <= write_field;
                end
            end

            assign table_fields[LOOKUP*e +: LOOKUP] = field;
        end
    endgenerate

    // slice answer, registered at the group's input
    // The answer comes from the slice's pins across the row, so it is registered here before the
    // table lookup and the queue. The takes count this stage as one more answer in flight.
    reg arrived_valid;
    reg [5:0] arrived_id;
    reg [FIELDS-1:0] arrived_fields;

    always @(posedge clk) begin
        if (group_reset) begin
            arrived_valid <= 1'b0;
        end else begin
            arrived_valid <= answer_valid;
        end
    end

    // control fields clear with the group, because the idle head loads them; lane data needs no reset
    generate
        if (CLEAR_FIELDS) begin : cleared_arrival
            wire arrival_clk;

            clock_gate u_arrival_gate (
                .clk(clk),
                .enable(answer_valid | group_reset),
                .test_enable(scan_en),
                .gated_clk(arrival_clk)
            );

            always @(posedge arrival_clk) begin
                arrived_id <= answer_id;
                if (group_reset) begin
                    arrived_fields <= {FIELDS{1'b0}};
                end else begin
                    arrived_fields <= answer_fields;
                end
            end
        end else begin : kept_arrival
            wire arrival_clk;

            clock_gate u_arrival_gate (
                .clk(clk),
                .enable(answer_valid),
                .test_enable(scan_en),
                .gated_clk(arrival_clk)
            );

            always @(posedge arrival_clk) begin
                arrived_id <= answer_id;
                arrived_fields <= answer_fields;
            end
        end
    endgenerate

    // the looked-up part is zero between answers, so that no output is unknown while the queue idles
    wire [LOOKUP-1:0] arriving_lookup = {LOOKUP{arrived_valid}} & table_fields[LOOKUP*arrived_id +: LOOKUP];

    // own copy of the queue state
    reg valid;
    reg [2:0] count;
    reg [1:0] read_pointer;
    reg [1:0] write_pointer;

    wire buffer_empty = (count == 3'd0);
    wire [1:0] read_following = read_pointer + 2'd1;
    wire [1:0] write_following = write_pointer + 2'd1;

    // Both outcomes of the port handshake are prepared from the registered state, so that
    // wb_ready, which arrives late from the pin, only selects between them.
    wire pop = valid & wb_ready;

    wire hold_free = !valid;
    wire hold_push = arrived_valid & !(buffer_empty & hold_free);
    wire hold_pop = hold_free & !buffer_empty;
    wire [2:0] hold_count = count + {2'd0, hold_push} - {2'd0, hold_pop};
    wire [1:0] hold_read = hold_pop ? read_following : read_pointer;
    wire [1:0] hold_write = hold_push ? write_following : write_pointer;
    wire hold_valid = hold_free ? (!buffer_empty | arrived_valid) : valid;

    wire pop_push = arrived_valid & !buffer_empty;
    wire [2:0] pop_count = count + {2'd0, pop_push} - {2'd0, !buffer_empty};
    wire [1:0] pop_read = buffer_empty ? read_pointer : read_following;
    wire [1:0] pop_write = pop_push ? write_following : write_pointer;
    wire pop_valid = !buffer_empty | arrived_valid;

    always @(posedge clk) begin
        if (reset | group_reset) begin
            valid <= 1'b0;
        end else begin
            valid <= pop ? pop_valid : hold_valid;
        end
    end

    always @(posedge clk) begin
        if (group_reset) begin
            count <= 3'd0;
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
        end else begin
            count <= pop ? pop_count : hold_count;
            read_pointer <= pop ? pop_read : hold_read;
            write_pointer <= pop ? pop_write : hold_write;
        end
    end

    // beat entries behind the head
    // Every answer is written at the write pointer, whether or not it also goes straight to the
    // head, so that wb_ready reaches no entry enable. That slot is always free, because the takes
    // never claim more than the head and the four entries.
    wire [4*(FIELDS+LOOKUP)-1:0] entries;

    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            localparam [1:0] INDEX = e;
            reg [FIELDS+LOOKUP-1:0] beat;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(arrived_valid & (write_pointer == INDEX)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                beat <= {arrived_fields, arriving_lookup};
            end

            assign entries[(FIELDS+LOOKUP)*e +: FIELDS+LOOKUP] = beat;
        end
    endgenerate

    // head part
    // The head's gate opens on registered state whenever the head holds a beat or a beat
    // arrives, and wb_ready selects between loading and holding, because it arrives too late
    // from the pin to reach the gate's copies along the south strip. An idle head needs no load,
    // since the pop of the last beat has already loaded a zero lookup.
    wire [FIELDS+LOOKUP-1:0] oldest = entries[(FIELDS+LOOKUP)*read_pointer +: FIELDS+LOOKUP];
    wire [FIELDS+LOOKUP-1:0] following = buffer_empty ? {arrived_fields, arriving_lookup} : oldest;
    wire head_load = hold_free | pop;
    wire head_clk;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(valid | arrived_valid | !buffer_empty | reset),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    // The looked-up part clears with the port's valid bit, straight from the synchronizer, because
    // wb_tag and wb_mask must read zero from the third cycle of a core reset.
    always @(posedge head_clk) begin
        if (reset | group_reset) begin
            head_lookup <= {LOOKUP{1'b0}};
        end else if (head_load) begin
            head_lookup <= following[LOOKUP-1:0];
        end
    end

    // control fields clear with the group, lane data needs no reset
    generate
        if (CLEAR_FIELDS) begin : cleared
            always @(posedge head_clk) begin
                if (group_reset) begin
                    head_fields <= {FIELDS{1'b0}};
                end else if (head_load) begin
                    head_fields <= following[FIELDS+LOOKUP-1:LOOKUP];
                end
            end
        end else begin : kept
            always @(posedge head_clk) begin
                if (head_load) begin
                    head_fields <= following[FIELDS+LOOKUP-1:LOOKUP];
                end
            end
        end
    endgenerate

endmodule
