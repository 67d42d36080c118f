module wfc_clock_mux (
    input  clk_func,
    input  clk_test,
    input  select_test,
    output clk_out
);

    assign clk_out = select_test ? clk_test : clk_func;

endmodule
