// Assertion arming

module gve_check_arm (
    input  clk,
    input  rst_n,
    output armed
);

    // Start disarmed, so that a random start state cannot arm the checks
    // before the reset has acted. Only assertions read the output, and
    // synthesis removes it with them.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assign armed = reset_seen;

endmodule
