module lsu_table_stage (
    input  wire        clk,
    input  wire        request_valid,
    input  wire [5:0]  request_id,
    input  wire [7:0]  request_tag,
    input  wire [31:0] request_mask,
    output reg         table_valid,
    output reg  [5:0]  table_id,
    output reg  [7:0]  table_tag,
    output reg  [31:0] table_mask
);

    // The valid bit needs no reset of its own, because request_valid is low for many cycles of
    // every core reset.
    always @(posedge clk) begin
        table_valid <= request_valid;
        table_id <= request_id;
        table_tag <= request_tag;
        table_mask <= request_mask;
    end

endmodule
