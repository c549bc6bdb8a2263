`include "lsu_config.vh"

module lsu_format_decode #(
    parameter CONVERTERS = `LSU_CONVERTERS
) (
    input  wire [6:0] format,
    output reg  [2:0] size_log2,
    output reg  [2:0] channels,
    output reg  [2:0] registers,
    output reg        half_channels,
    output reg  [2:0] steps,
    output reg        reserved
);

    wire [2:0] kind = format[6:4];
    wire [1:0] size = format[3:2];
    wire [1:0] count = format[1:0];

    reg [2:0] count_value;
    reg [1:0] count_log2;

    always @(*) begin
        case (count)
            2'd0: count_value = 3'd1;
            2'd1: count_value = 3'd2;
            default: count_value = 3'd4;
        endcase

        case (count)
            2'd0: count_log2 = 2'd0;
            2'd1: count_log2 = 2'd1;
            default: count_log2 = 2'd2;
        endcase

        case (kind)
            3'd0, 3'd1: reserved = (size == 2'd2) || (size == 2'd3) || (count == 2'd3);
            3'd2, 3'd3: reserved = (size == 2'd3) || (count == 2'd3);
            3'd4: reserved = (size == 2'd0) || (size == 2'd3) || (count == 2'd3);
            3'd5, 3'd6: reserved = 1'b0;
            default: reserved = 1'b1;
        endcase

        if (kind == 3'd5 || kind == 3'd6) begin
            size_log2 = 3'd2;
            channels = (kind == 3'd5) ? 3'd4 : 3'd3;
            registers = 3'd2;
            half_channels = 1'b1;
        end else begin
            size_log2 = {1'b0, size} + {1'b0, count_log2};
            channels = count_value;
            half_channels = (size == 2'd0);
            registers = (size == 2'd0) ? ((count_value == 3'd4) ? 3'd2 : 3'd1) : count_value;
        end

        steps = (channels + CONVERTERS[2:0] - 3'd1) / CONVERTERS[2:0];
    end

endmodule
