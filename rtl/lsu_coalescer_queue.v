module lsu_coalescer_queue (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          push,
    input  wire [45:0]   push_info,
    input  wire [1087:0] lane_lines,
    input  wire [5:0]    next_select,
    output reg  [45:0]   next_info,
    output reg  [1087:0] next_lines
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    localparam DEPTH = 6;
    localparam LINES = 1088;

    // Every request is written here in arrival order, also the one that goes straight to the
    // coalescer head, so the entries need no word from the head's loop.
    reg [DEPTH-1:0] write_select;
    wire [DEPTH*46-1:0] entry_info;
    wire [DEPTH*LINES-1:0] entry_lines;

    always @(posedge clk) begin
        if (unit_reset) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else if (push) begin
            write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
    end

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            reg [45:0] info;
            reg [LINES-1:0] lines;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(push & write_select[e]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                info <= push_info;
                lines <= lane_lines;
            end

            assign entry_info[46*e +: 46] = info;
            assign entry_lines[LINES*e +: LINES] = lines;
        end
    endgenerate

    // the entry that becomes the head next
    integer i;

    always @(*) begin
        next_info = 46'd0;
        next_lines = {LINES{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            next_info = next_info | ({46{next_select[i]}} & entry_info[46*i +: 46]);
            next_lines = next_lines | ({LINES{next_select[i]}} & entry_lines[LINES*i +: LINES]);
        end
    end

endmodule
