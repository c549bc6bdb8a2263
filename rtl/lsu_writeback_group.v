module lsu_writeback_group #(
    parameter SIZE = 128
) (
    input  wire              clk,
    input  wire              reset,
    input  wire              unit_reset,
    input  wire              scan_en,
    input  wire              wb_ready,
    input  wire              answer_valid,
    input  wire [SIZE-1:0]   arriving,
    input  wire [3*SIZE-1:0] entries,
    output reg  [SIZE-1:0]   head
);

    localparam [1:0] LAST = 2'd2;

    // own copy of the queue state
    reg valid;
    reg [1:0] count;
    reg [1:0] read_pointer;

    wire buffer_empty = (count == 2'd0);
    wire [1:0] read_following = (read_pointer == LAST) ? 2'd0 : read_pointer + 2'd1;

    // Both outcomes of the port handshake are prepared from the registered state, so that
    // wb_ready, which arrives late from the pin, only selects between them.
    wire pop = valid & wb_ready;

    wire hold_free = !valid;
    wire hold_push = answer_valid & !(buffer_empty & hold_free);
    wire hold_pop = hold_free & !buffer_empty;
    wire [1:0] hold_count = count + {1'b0, hold_push} - {1'b0, hold_pop};
    wire [1:0] hold_pointer = hold_pop ? read_following : read_pointer;
    wire hold_valid = hold_free ? (!buffer_empty | answer_valid) : valid;

    wire pop_push = answer_valid & !buffer_empty;
    wire [1:0] pop_count = count + {1'b0, pop_push} - {1'b0, !buffer_empty};
    wire [1:0] pop_pointer = buffer_empty ? read_pointer : read_following;
    wire pop_valid = !buffer_empty | answer_valid;

    always @(posedge clk) begin
        if (reset | unit_reset) begin
            valid <= 1'b0;
        end else begin
            valid <= pop ? pop_valid : hold_valid;
        end
    end

    always @(posedge clk) begin
        if (unit_reset) begin
            count <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            count <= pop ? pop_count : hold_count;
            read_pointer <= pop ? pop_pointer : hold_pointer;
        end
    end

    // head part
    wire [SIZE-1:0] oldest = (read_pointer == 2'd0) ? entries[SIZE-1:0] : ((read_pointer == 2'd1) ? entries[2*SIZE-1:SIZE] : entries[3*SIZE-1:2*SIZE]);
    wire head_clk;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(hold_free | pop | reset),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    // The head clears with valid, because the buffer's state clears a cycle later and would
    // otherwise show a stale beat on the idle port.
    always @(posedge head_clk) begin
        if (reset | unit_reset) begin
            head <= {SIZE{1'b0}};
        end else begin
            head <= buffer_empty ? arriving : oldest;
        end
    end

endmodule
