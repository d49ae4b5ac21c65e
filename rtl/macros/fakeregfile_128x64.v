// Simulation model of the fakeregfile_128x64 macro, pins as in its LEF
module fakeregfile_128x64 (
    input               wclk,
    input               wen_in,
    input      [6:0]    waddr_in,
    input      [63:0]   wdata_in,
    input      [63:0]   wmask_in,
    input               rclk,
    input               ren_in,
    input      [6:0]    raddr_in,
    output reg [63:0]   rdata_out
);

    reg [63:0] mem [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // A read of the address being written in the same cycle is undefined.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && raddr_in == waddr_in)
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= mem[raddr_in];
        end
    end

endmodule
