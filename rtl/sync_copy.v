// Synthesis would merge this flop with the last stage that it copies, since both load the same
// first stage, so the module keeps its own hierarchy.
(* keep_hierarchy *)
module sync_copy (
    input  wire clk,
    input  wire first,
    output wire q
);

    reg sync_out;

    always @(posedge clk) begin
        sync_out <= first;
    end

    assign q = sync_out;

endmodule
