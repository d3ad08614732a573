// Resets and AXI clock phase

module gve_clkrst (
    input  clk,
    input  axi_clk,
    input  rst_n,
    input  rst_axi_n,
    input  test_mode,
    output rst_slice_n,
    output rst_core_n,
    output rst_core_port_n,
    output rst_axi_sync_n,
    output rst_axi_port_n,
    output axi_phase,
    output axi_phase_next
);

    reg axi_toggle;
    reg toggle_seen;
    reg phase;

    // core reset synchronizer
    // The slices register the synchronized reset at their boundary, so they
    // enter reset with the top's core logic.
    gve_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_slice_n),
        .rst_local_n (rst_core_n),
        .rst_port_n  (rst_core_port_n)
    );

    // AXI reset synchronizer
    gve_reset_sync u_axi_reset (
        .clk         (axi_clk),
        .rst_n       (rst_axi_n),
        .test_mode   (test_mode),
        .rst_sync_n  (),
        .rst_local_n (rst_axi_sync_n),
        .rst_port_n  (rst_axi_port_n)
    );

    // The phase hands done events and descriptor pops between the domains,
    // so it stops only while both domains are in reset, when neither can raise
    // or count one. Either reset alone leaves it running and aligned: an event
    // owed from before a core reset is counted exactly once, and the AXI
    // domain counts from its first edge out of reset.
    wire phase_rst_n = rst_core_n | rst_axi_sync_n;

    // toggle on every axi_clk edge
    always @(posedge axi_clk) begin
        if (!phase_rst_n) begin
            axi_toggle <= 1'b0;
        end else begin
            axi_toggle <= ~axi_toggle;
        end
    end

    // sample the toggle in the core domain
    // The toggle changed at the last axi_clk edge exactly when the next core
    // cycle ends on the following axi_clk edge.
    always @(posedge clk) begin
        if (!phase_rst_n) begin
            toggle_seen <= 1'b0;
            phase <= 1'b0;
        end else begin
            toggle_seen <= axi_toggle;
            phase <= axi_phase_next;
        end
    end

    assign axi_phase_next = axi_toggle ^ toggle_seen;
    assign axi_phase = phase;

endmodule
