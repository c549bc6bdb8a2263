module lsu_registers (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        write_strobe,
    input  wire [3:0]  access_address,
    // only HOLD is writable
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] read_value,
    output reg         hold,
    input  wire        load_done,
    input  wire        store_done,
    input  wire        empty_store_done,
    input  wire        stalled,
    input  wire        idle,
    input  wire [4:0]  pending
);

    // reset, registered beside the unit
    reg unit_reset;

    always @(posedge clk) begin
        unit_reset <= reset;
    end

    reg [31:0] loads;
    reg [31:0] stores;
    reg [31:0] stalls;

    // control
    always @(posedge clk) begin
        if (unit_reset) begin
            hold <= 1'b0;
        end else if (write_strobe & (access_address == 4'd0)) begin
            hold <= access_wdata[0];
        end
    end

    // The events and the status come from the east end and the spine centre, so they are
    // registered here before they count.
    reg load_event;
    reg store_event;
    reg empty_store_event;
    reg stall_event;
    reg status_idle;
    reg [4:0] status_pending;

    always @(posedge clk) begin
        if (unit_reset) begin
            load_event <= 1'b0;
            store_event <= 1'b0;
            empty_store_event <= 1'b0;
            stall_event <= 1'b0;
            status_idle <= 1'b1;
            status_pending <= 5'd0;
        end else begin
            load_event <= load_done;
            store_event <= store_done;
            empty_store_event <= empty_store_done;
            stall_event <= stalled;
            status_idle <= idle;
            status_pending <= pending;
        end
    end

    // counters
    wire loads_clk;
    wire stores_clk;
    wire stalls_clk;

    clock_gate u_loads_gate (
        .clk(clk),
        .enable(load_event | unit_reset),
        .test_enable(scan_en),
        .gated_clk(loads_clk)
    );

    clock_gate u_stores_gate (
        .clk(clk),
        .enable(store_event | empty_store_event | unit_reset),
        .test_enable(scan_en),
        .gated_clk(stores_clk)
    );

    clock_gate u_stalls_gate (
        .clk(clk),
        .enable(stall_event | unit_reset),
        .test_enable(scan_en),
        .gated_clk(stalls_clk)
    );

    always @(posedge loads_clk) begin
        if (unit_reset) begin
            loads <= 32'd0;
        end else begin
            loads <= loads + 32'd1;
        end
    end

    always @(posedge stores_clk) begin
        if (unit_reset) begin
            stores <= 32'd0;
        end else begin
            stores <= stores + {31'd0, store_event} + {31'd0, empty_store_event};
        end
    end

    always @(posedge stalls_clk) begin
        if (unit_reset) begin
            stalls <= 32'd0;
        end else begin
            stalls <= stalls + 32'd1;
        end
    end

    // read
    always @(*) begin
        case (access_address)
            4'd0: read_value = {31'd0, hold};
            4'd1: read_value = {19'd0, status_pending, 7'd0, status_idle};
            4'd2: read_value = loads;
            4'd3: read_value = stores;
            4'd4: read_value = stalls;
            default: read_value = 32'd0;
        endcase
    end

endmodule
