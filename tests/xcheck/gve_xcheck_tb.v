// Four-state check of the top's control outputs

`timescale 1ps/1ps

module gve_xcheck_tb;

    localparam RESET_CYCLES = 16;
    localparam CHECK_FROM = 12;
    localparam READ_LATENCY = 8;
    localparam TIMEOUT_CYCLES = 4000;

    // clocks
    // axi_clk toggles on every rising edge of clk, so its rising edges coincide with every other one.
    reg clk = 1'b0;
    reg axi_clk = 1'b0;

    always begin
        #472;
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #471;
        clk = 1'b0;
    end

    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // stimulus
    reg          rst_n = 1'b0;
    reg          rst_axi_n = 1'b0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [8:0]   scan_in = 9'd0;

    reg          axi_awvalid = 1'b0;
    reg  [11:0]  axi_awaddr = 12'd0;
    reg          axi_wvalid = 1'b0;
    reg  [31:0]  axi_wdata = 32'd0;
    reg  [3:0]   axi_wstrb = 4'd0;
    reg          axi_bready = 1'b0;
    reg          axi_arvalid = 1'b0;
    reg  [11:0]  axi_araddr = 12'd0;
    reg          axi_rready = 1'b0;

    reg          vu_vec_valid = 1'b0;
    reg  [127:0] vu_vec_data = 128'd0;
    reg          vu_res_ready = 1'b1;

    reg  [7:0]   cmd_ready = 8'hff;
    reg  [7:0]   rdata_valid = 8'd0;
    reg  [2047:0] rdata = 2048'd0;

    // outputs
    wire [8:0]   scan_out;
    wire [7:0]   cmd_valid;
    wire [223:0] cmd;
    wire [2047:0] wdata;
    wire         vu_vec_ready;
    wire         vu_res_valid;
    wire [255:0] vu_res_data;
    wire [7:0]   vu_res_lane_valid;
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire [1:0]   axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;

    gve_top dut (
        .clk               (clk),
        .axi_clk           (axi_clk),
        .rst_n             (rst_n),
        .rst_axi_n         (rst_axi_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .pc0_cmd_valid     (cmd_valid[0]),
        .pc0_cmd_ready     (cmd_ready[0]),
        .pc0_cmd           (cmd[0*28 +: 28]),
        .pc0_wdata         (wdata[0*256 +: 256]),
        .pc0_rdata_valid   (rdata_valid[0]),
        .pc0_rdata         (rdata[0*256 +: 256]),
        .pc1_cmd_valid     (cmd_valid[1]),
        .pc1_cmd_ready     (cmd_ready[1]),
        .pc1_cmd           (cmd[1*28 +: 28]),
        .pc1_wdata         (wdata[1*256 +: 256]),
        .pc1_rdata_valid   (rdata_valid[1]),
        .pc1_rdata         (rdata[1*256 +: 256]),
        .pc2_cmd_valid     (cmd_valid[2]),
        .pc2_cmd_ready     (cmd_ready[2]),
        .pc2_cmd           (cmd[2*28 +: 28]),
        .pc2_wdata         (wdata[2*256 +: 256]),
        .pc2_rdata_valid   (rdata_valid[2]),
        .pc2_rdata         (rdata[2*256 +: 256]),
        .pc3_cmd_valid     (cmd_valid[3]),
        .pc3_cmd_ready     (cmd_ready[3]),
        .pc3_cmd           (cmd[3*28 +: 28]),
        .pc3_wdata         (wdata[3*256 +: 256]),
        .pc3_rdata_valid   (rdata_valid[3]),
        .pc3_rdata         (rdata[3*256 +: 256]),
        .pc4_cmd_valid     (cmd_valid[4]),
        .pc4_cmd_ready     (cmd_ready[4]),
        .pc4_cmd           (cmd[4*28 +: 28]),
        .pc4_wdata         (wdata[4*256 +: 256]),
        .pc4_rdata_valid   (rdata_valid[4]),
        .pc4_rdata         (rdata[4*256 +: 256]),
        .pc5_cmd_valid     (cmd_valid[5]),
        .pc5_cmd_ready     (cmd_ready[5]),
        .pc5_cmd           (cmd[5*28 +: 28]),
        .pc5_wdata         (wdata[5*256 +: 256]),
        .pc5_rdata_valid   (rdata_valid[5]),
        .pc5_rdata         (rdata[5*256 +: 256]),
        .pc6_cmd_valid     (cmd_valid[6]),
        .pc6_cmd_ready     (cmd_ready[6]),
        .pc6_cmd           (cmd[6*28 +: 28]),
        .pc6_wdata         (wdata[6*256 +: 256]),
        .pc6_rdata_valid   (rdata_valid[6]),
        .pc6_rdata         (rdata[6*256 +: 256]),
        .pc7_cmd_valid     (cmd_valid[7]),
        .pc7_cmd_ready     (cmd_ready[7]),
        .pc7_cmd           (cmd[7*28 +: 28]),
        .pc7_wdata         (wdata[7*256 +: 256]),
        .pc7_rdata_valid   (rdata_valid[7]),
        .pc7_rdata         (rdata[7*256 +: 256]),
        .vu_vec_valid      (vu_vec_valid),
        .vu_vec_ready      (vu_vec_ready),
        .vu_vec_data       (vu_vec_data),
        .vu_res_valid      (vu_res_valid),
        .vu_res_ready      (vu_res_ready),
        .vu_res_data       (vu_res_data),
        .vu_res_lane_valid (vu_res_lane_valid),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp)
    );

    // channel controllers
    // Every PC takes each beat and returns a read READ_LATENCY cycles after its issue cycle.
    genvar pc;
    generate
        for (pc = 0; pc < 8; pc = pc + 1) begin : channel
            localparam [31:0] LANE = 32'h00000101 + (pc << 24);
            reg [READ_LATENCY-1:0] reads = 0;
            wire issue_read = cmd_valid[pc] & cmd_ready[pc] & (cmd[pc*28 + 20 +: 2] == 2'd1);

            always @(posedge clk) begin
                reads <= {reads[READ_LATENCY-2:0], issue_read};
            end

            always @(negedge clk) begin
                rdata_valid[pc] <= reads[READ_LATENCY-1];
                rdata[pc*256 +: 256] <= {8{LANE}};
            end
        end
    endgenerate

    // control outputs
    // Command fields and lane-valid bits count only while their valid is high. scan_out is left out,
    // since it carries the last flop of each chain once the netlist is stitched.
    localparam PORTS = 26;

    reg     [PORTS-1:0] reported = 0;
    integer             failures = 0;
    integer             unknown_samples = 0;
    reg                 checking = 1'b0;

    task check;
        input integer     index;
        input [8*24-1:0]  name;
        input [31:0]      value;
        begin
            if (^value === 1'bx) begin
                unknown_samples = unknown_samples + 1;
                if (!reported[index]) begin
                    reported[index] = 1'b1;
                    failures = failures + 1;
                    $display("xcheck: FAIL %0s = %0b at %0t ps (cycle %0d, %0s)", name, value, $time, cycle,
                             rst_n ? "after reset" : "in reset");
                end
            end
        end
    endtask

    integer port;

    always @(negedge clk) begin
        if (checking) begin
            check(0, "axi_awready", axi_awready);
            check(1, "axi_wready", axi_wready);
            check(2, "axi_bvalid", axi_bvalid);
            check(3, "axi_bresp", axi_bresp);
            check(4, "axi_arready", axi_arready);
            check(5, "axi_rvalid", axi_rvalid);
            check(6, "axi_rresp", axi_rresp);
            check(7, "vu_vec_ready", vu_vec_ready);
            check(8, "vu_res_valid", vu_res_valid);
            if (vu_res_valid === 1'b1) begin
                check(9, "vu_res_lane_valid", vu_res_lane_valid);
            end
            for (port = 0; port < 8; port = port + 1) begin
                check(10 + port, {"pc", "0" + port[7:0], "_cmd_valid"}, cmd_valid[port]);
                if (cmd_valid[port] === 1'b1) begin
                    check(18 + port, {"pc", "0" + port[7:0], "_cmd"}, cmd[port*28 +: 28]);
                end
            end
        end
    end

    // AXI4-Lite master
    // A step ends at the falling edge of clk before a rising edge of axi_clk, where the outputs are
    // stable and the inputs set now are sampled at the coming edge.
    task axi_step;
        begin
            @(negedge clk);
            while (axi_clk) begin
                @(negedge clk);
            end
        end
    endtask

    task axi_write;
        input [11:0] address;
        input [31:0] data;
        reg address_taken;
        reg data_taken;
        begin
            axi_step;
            axi_awvalid = 1'b1;
            axi_awaddr = address;
            axi_wvalid = 1'b1;
            axi_wdata = data;
            axi_wstrb = 4'hf;
            while (axi_awvalid || axi_wvalid) begin
                address_taken = axi_awvalid && axi_awready === 1'b1;
                data_taken = axi_wvalid && axi_wready === 1'b1;
                axi_step;
                if (address_taken) begin
                    axi_awvalid = 1'b0;
                end
                if (data_taken) begin
                    axi_wvalid = 1'b0;
                end
            end
            axi_bready = 1'b1;
            while (axi_bvalid !== 1'b1) begin
                axi_step;
            end
            $display("xcheck: write 0x%03h = 0x%08h, bresp %b at cycle %0d", address, data, axi_bresp, cycle);
            axi_step;
            axi_bready = 1'b0;
        end
    endtask

    reg [31:0] read_data;
    reg [1:0]  read_response;

    task axi_read;
        input [11:0] address;
        begin
            axi_step;
            axi_arvalid = 1'b1;
            axi_araddr = address;
            while (axi_arvalid) begin
                if (axi_arready === 1'b1) begin
                    axi_step;
                    axi_arvalid = 1'b0;
                end else begin
                    axi_step;
                end
            end
            axi_rready = 1'b1;
            while (axi_rvalid !== 1'b1) begin
                axi_step;
            end
            read_data = axi_rdata;
            read_response = axi_rresp;
            $display("xcheck: read 0x%03h = 0x%08h, rresp %b at cycle %0d", address, read_data, read_response,
                     cycle);
            axi_step;
            axi_rready = 1'b0;
        end
    endtask

    task expect_read;
        input [11:0] address;
        input [31:0] data;
        input [1:0]  response;
        begin
            axi_read(address);
            if (read_data !== data || read_response !== response) begin
                failures = failures + 1;
                $display("xcheck: FAIL read 0x%03h returned 0x%08h/%b, expected 0x%08h/%b", address, read_data,
                         read_response, data, response);
            end
        end
    endtask

    // vector unit
    // A beat offered with ready high at a falling edge of clk is taken at the next rising edge.
    localparam VECTOR_BEATS = 16;

    reg     vector_start = 1'b0;
    reg     vector_taken = 1'b0;
    integer vector_beats = 0;
    integer result_beats = 0;

    always @(negedge clk) begin
        if (vector_start && vector_beats == 0 && !vu_vec_valid) begin
            vu_vec_valid = 1'b1;
            vu_vec_data = {16{8'd1}};
        end
        if (vector_taken) begin
            vector_beats = vector_beats + 1;
            vu_vec_data = {16{vector_beats[7:0] + 8'd1}};
            if (vector_beats == VECTOR_BEATS) begin
                vu_vec_valid = 1'b0;
            end
        end
        vector_taken = vu_vec_valid && vu_vec_ready === 1'b1;
        if (vu_res_valid === 1'b1 && vu_res_ready) begin
            result_beats = result_beats + 1;
            $display("xcheck: result %0d, lane_valid %b, lane 0 0x%08h at cycle %0d", result_beats,
                     vu_res_lane_valid, vu_res_data[31:0], cycle);
        end
    end

    // verdict
    task finish_run;
        begin
            if (failures == 0) begin
                $display("xcheck: PASS %0d cycles, no control output unknown after reset", cycle);
                $finish;
            end else begin
                $display("xcheck: FAIL %0d ports or reads, %0d unknown samples", failures, unknown_samples);
                $fatal(1);
            end
        end
    endtask

    // stop a hung run
    always @(posedge clk) begin
        if (cycle == TIMEOUT_CYCLES) begin
            $display("xcheck: FAIL time-out after %0d cycles", cycle);
            failures = failures + 1;
            finish_run;
        end
    end

    // sequence
    initial begin
        $display("xcheck: reset for %0d cycles", RESET_CYCLES);
        repeat (CHECK_FROM) @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
        rst_n = 1'b1;
        rst_axi_n = 1'b1;
        repeat (8) @(negedge clk);

        // register accesses
        $display("xcheck: register accesses");
        expect_read(12'h000, 32'h47564531, 2'b00);
        expect_read(12'h020, 32'h1ff70f3f, 2'b00);
        axi_write(12'h020, 32'h0621030d);
        expect_read(12'h020, 32'h0621030d, 2'b00);
        expect_read(12'h100, 32'h00000000, 2'b11);

        // one K tile, 8 rows by 256 columns
        $display("xcheck: one tile of 8 rows by 256 columns");
        axi_write(12'h010, 32'h00080000);
        axi_write(12'h014, 32'h00000100);
        axi_write(12'h018, 32'h00000040);
        axi_write(12'h01c, 32'h00000001);
        expect_read(12'h024, 32'h00000001, 2'b00);
        vector_start = 1'b1;
        wait (result_beats == 1);
        repeat (8) @(negedge clk);
        expect_read(12'h02c, 32'h00000001, 2'b00);
        expect_read(12'h004, 32'h00000000, 2'b00);
        repeat (64) @(negedge clk);

        finish_run;
    end

endmodule
