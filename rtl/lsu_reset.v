module lsu_reset (
    input  wire clk,
    input  wire reg_clk,
    input  wire rst_n,
    input  wire reg_rst_n,
    output wire core_rst_n_clk,
    output wire reg_rst_n_clk,
    output wire core_rst_n_reg,
    output wire reg_rst_n_reg
);

    sync_2ff u_core_clk (
        .clk(clk),
        .d(rst_n),
        .q(core_rst_n_clk)
    );

    sync_2ff u_register_clk (
        .clk(clk),
        .d(reg_rst_n),
        .q(reg_rst_n_clk)
    );

    sync_2ff u_core_reg_clk (
        .clk(reg_clk),
        .d(rst_n),
        .q(core_rst_n_reg)
    );

    sync_2ff u_register_reg_clk (
        .clk(reg_clk),
        .d(reg_rst_n),
        .q(reg_rst_n_reg)
    );

endmodule
