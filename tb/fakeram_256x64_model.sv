// Behavioural model of the kit's fakeram_256x64: a write replaces the word.
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];

    // Read data is undefined after a cycle without an access, as on the macro.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

    // READ ONCE PER WRITE
    // The slice reads each stored pair once, so a second read of a word with no
    // write between is an SRAM enable that it must not make. Words never written
    // are left out, because accesses before reset has acted are not judged.
    bit [255:0] written = '0;
    bit [255:0] unread  = '0;

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            written[addr_in] = 1'b1;
            unread[addr_in]  = 1'b1;
        end else if (ce_in) begin
            if (written[addr_in] && !unread[addr_in]) begin
                $error("%m: word %02h read again with no write since its last read", addr_in);
            end
            unread[addr_in] = 1'b0;
        end
    end

endmodule
