// Synthesis runs without logic restructuring, so a comparison written as < becomes a ripple
// chain. This one combines bit pairs in a tree of four levels.
function less_than;
    input [12:0] first;
    input [12:0] second;
    reg [15:0] less;
    reg [15:0] equal;
    integer span;
    integer low;
    begin
        less = {3'b000, ~first & second};
        equal = {3'b111, ~(first ^ second)};
        for (span = 1; span < 16; span = span * 2) begin
            for (low = 0; low + span < 16; low = low + 2 * span) begin
                less[low] = less[low + span] | (equal[low + span] & less[low]);
                equal[low] = equal[low + span] & equal[low];
            end
        end
        less_than = less[0];
    end
endfunction
