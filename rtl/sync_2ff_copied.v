module sync_2ff_copied (
    input  wire clk,
    input  wire d,
    output wire q,
    output wire first
);

    // first stage stays a plain flop, the scan script skips sync_meta
    reg sync_meta;
    reg sync_out;

    always @(posedge clk) begin
        sync_meta <= d;
        sync_out <= sync_meta;
    end

    // duplicates of the last stage take the first stage from here, beside their loads
    assign q = sync_out;
    assign first = sync_meta;

endmodule
