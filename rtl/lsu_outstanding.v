module lsu_outstanding (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         line_valid,
    input  wire         line_l1,
    input  wire         line_store,
    input  wire         line_last,
    input  wire [5:0]   line_id,
    input  wire [6:0]   line_format,
    input  wire [31:0]  line_match,
    input  wire         pop,
    output wire         head_valid,
    output wire         head_store,
    output wire         head_marker,
    output wire         head_last,
    output wire [5:0]   head_id,
    output wire [6:0]   head_format,
    output wire [31:0]  head_match,
    output reg          room_none,
    output reg          room_one,
    output reg          room_two
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    localparam WIDTH = 48;

    // every line and every empty-load marker, in coalescing order
    wire push = line_valid & (line_l1 | !line_store);
    wire [WIDTH-1:0] arriving = {line_store, !line_l1, line_last, line_id, line_format, line_match};

    reg [5:0] count;
    reg [4:0] read_pointer;
    reg [4:0] write_pointer;
    wire [32*WIDTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : entry
            localparam [4:0] INDEX = e;
            reg [WIDTH-1:0] line;
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(push & (write_pointer == INDEX)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                line <= arriving;
            end

            assign entries[WIDTH*e +: WIDTH] = line;
        end
    endgenerate

    assign head_valid = (count != 6'd0);

    // The coalescer registers these answers again at the spine centre, so it reads them two
    // cycles after the count and selects the answer for the lines that it sent in those two
    // cycles, none, one or two.
    wire [5:0] count_next = count + {5'd0, push} - {5'd0, pop};
    assign {head_store, head_marker, head_last, head_id, head_format, head_match} = entries[WIDTH*read_pointer +: WIDTH];

    always @(posedge clk) begin
        if (unit_reset) begin
            read_pointer <= 5'd0;
            write_pointer <= 5'd0;
            count <= 6'd0;
            room_none <= 1'b1;
            room_one <= 1'b1;
            room_two <= 1'b1;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 5'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            count <= count_next;
            room_none <= (count_next <= 6'd31);
            room_one <= (count_next <= 6'd30);
            room_two <= (count_next <= 6'd29);
        end
    end

endmodule
