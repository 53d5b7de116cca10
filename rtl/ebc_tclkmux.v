// APB domain clock: clk_scan whenever tst_mode is 1
module ebc_tclkmux (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire tst_mode,
    output wire clk_out
);

    ebc_clkmux u_mux (
        .clk0(clk_func),
        .clk1(clk_scan),
        .select(tst_mode),
        .clk_out(clk_out)
    );

endmodule
