// Reset synchronizer

module gve_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_sync_n,
    output rst_local_n,
    output rst_port_n
);

    reg stage1_n;
    reg stage2_n;
    reg stage3_n;

    // pass both edges through two stages, so every register sees a clean edge
    always @(posedge clk) begin
        stage1_n <= rst_n;
        stage2_n <= stage1_n;
    end

    // register once more for the local logic
    // The port handshake registers take the reset a cycle ahead of the logic
    // behind them, so that no port offers or takes a transfer in a cycle in
    // which that logic is in reset. They leave reset with it.
    always @(posedge clk) begin
        stage3_n <= stage2_n;
    end

    // scan test drives the reset straight from the port
    assign rst_sync_n = test_mode ? rst_n : stage2_n;
    assign rst_local_n = test_mode ? rst_n : stage3_n;
    assign rst_port_n = test_mode ? rst_n : stage2_n & stage3_n;

endmodule
