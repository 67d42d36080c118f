module wfc_sram_256x128 (
    input          clk,
    input          test_mode,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata,
    input          bist_sel,
    input          bist_ce,
    input          bist_we,
    input  [7:0]   bist_addr,
    input  [127:0] bist_wdata
);

    wire         macro_ce = ~test_mode & (bist_sel ? bist_ce : ce);
    wire         macro_we = bist_sel ? bist_we : we;
    wire [7:0]   macro_addr = bist_sel ? bist_addr : addr;
    wire [127:0] macro_wdata = bist_sel ? bist_wdata : wdata;
    wire [127:0] macro_rdata;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (macro_rdata)
    );

    // scan bypass around the macro
    assign rdata = test_mode ? wdata : macro_rdata;

endmodule
