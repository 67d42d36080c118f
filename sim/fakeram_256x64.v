module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [63:0] wd_in;
    input              clk;
    input              ce_in;

    reg [63:0] mem [0:255];
    integer     word;

    // A write replaces the word and the read returns the old one. Unknown
    // control in an access spoils the whole array, like the kit model.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 256; word = word + 1)
                    mem[word] <= {64{1'bx}};
                rd_out <= {64{1'bx}};
            end else begin
                if (we_in)
                    mem[addr_in] <= wd_in;
                rd_out <= mem[addr_in];
            end
        end else
            rd_out <= {64{1'bx}};
    end

endmodule
