// Scan shift through every chain

`timescale 1ns/1ps

module gve_scan_tb;

    `include "chains.vh"

    // Run every chain at once for twice the longest, so each compares more bits than it holds.
    localparam int CYCLES = 2 * MAX_LENGTH + 64;
    localparam int HISTORY = 1 << $clog2(CYCLES + 1);
    localparam int REPORTED = 5;
    localparam int SNAPSHOTS = 16;

    // 200 MHz shift clock on every clock port
    // The functional ports stay open, since scan_en holds every flop on its scan input.
    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic rst_n = 1'b1;
    logic [SCAN_PORTS-1:0] scan_in = '0;
    wire  [SCAN_PORTS-1:0] scan_out;

`ifdef GVE_TOP
    gve_top dut (
        .clk       (clk),
        .axi_clk   (clk),
        .rst_n     (rst_n),
        .rst_axi_n (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    gve_slice dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // pattern and its history
    bit          pattern [CHAINS][HISTORY];
    logic [31:0] lfsr [CHAINS];
    int          compared [CHAINS];
    int          mismatches [CHAINS];
    int          flop_mismatches [CHAINS];
    int          cycle;

    // advance a 32-bit Galois LFSR
    function automatic logic [31:0] step(input logic [31:0] state);
        return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
    endfunction

    // compare a chain's flops with the bits they must hold after CYCLE edges
    // Flop POSITION took pattern bit CYCLE-1-POSITION and inverted it at every stage up to its own.
    task automatic check_chain(input int chain, input logic [MAX_LENGTH-1:0] state);
        logic expected;
        for (int position = 0; position < LENGTH[chain]; position++) begin
            expected = pattern[chain][(cycle - 1 - position) % HISTORY] ^ ((position + 1) % 2 == 1);
            if (state[position] !== expected) begin
                flop_mismatches[chain]++;
                if (flop_mismatches[chain] <= REPORTED) begin
                    $display("scan_sim: FAIL chain %0d position %0d holds %b after edge %0d, expected %b", chain,
                             position, state[position], cycle - 1, expected);
                end
            end
        end
    endtask

    `include "chain_checks.vh"

    int failures;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
            $display("scan_sim: chain %0d from scan_in[%0d] to scan_out[%0d], %0d flops", chain, IN_BIT[chain],
                     OUT_BIT[chain], LENGTH[chain]);
        end
        $display("scan_sim: shifting %0d cycles", CYCLES);

        // shift
        // scan_out before edge K shows the bit applied before edge K-LENGTH, inverted once per flop. The
        // flops are compared with the order files over the last cycles, so that a swapped pair can't hide
        // behind equal bits.
        for (cycle = 0; cycle <= CYCLES; cycle++) begin
            #2.5;
            if (cycle > CYCLES - SNAPSHOTS) begin
                check_flops;
            end
            if (cycle == CYCLES) begin
                break;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    logic expected;
                    expected = pattern[chain][(cycle - LENGTH[chain]) % HISTORY] ^ (LENGTH[chain] % 2 == 1);
                    compared[chain]++;
                    if (scan_out[OUT_BIT[chain]] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= REPORTED) begin
                            $display("scan_sim: FAIL chain %0d scan_out[%0d] is %b before edge %0d, expected %b",
                                     chain, OUT_BIT[chain], scan_out[OUT_BIT[chain]], cycle, expected);
                        end
                    end
                end
                lfsr[chain] = step(lfsr[chain]);
                pattern[chain][cycle % HISTORY] = lfsr[chain][0];
                scan_in[IN_BIT[chain]] = lfsr[chain][0];
            end
            if (cycle % 2000 == 0) begin
                $display("scan_sim: cycle %0d", cycle);
            end
            #2.5 clk = 1'b1;
            #2.5 clk = 1'b0;
        end

        // verdict
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_sim: chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d flop states wrong",
                     chain, LENGTH[chain], compared[chain], mismatches[chain], flop_mismatches[chain]);
            if (mismatches[chain] != 0 || flop_mismatches[chain] != 0 || compared[chain] <= LENGTH[chain]) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("scan_sim: PASS %0d chains", CHAINS);
            $finish;
        end else begin
            $display("scan_sim: FAIL %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
    end

endmodule
