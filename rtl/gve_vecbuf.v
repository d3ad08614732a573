// Vector input buffer

module gve_vecbuf (
    input          clk,
    input          rst_n,
    input          port_rst_n,

    input          vu_vec_valid,
    output reg     vu_vec_ready,
    input  [127:0] vu_vec_data,

    input          load_valid,
    output         load_ready,
    input          load_half,
    input  [8:0]   load_beats,
    output         load_done,
    output         load_done_half,

    input          read_enable,
    input          read_half,
    input  [7:0]   read_address,
    output [127:0] read_data
);

    reg [8:0]   beats_left;
    reg [7:0]   beat_address;
    reg         target_half;
    reg         write_valid;
    reg         write_last;
    reg         write_half;
    reg [7:0]   write_address;
    reg [127:0] write_data;
    reg         read_half_last;

    // vu_vec_ready doubles as the busy flag of the current load
    wire accept = vu_vec_valid & vu_vec_ready;
    wire final_beat = accept & (beats_left == 9'd1);
    wire load_take = load_valid & ~vu_vec_ready;

    assign load_ready = ~vu_vec_ready;

    // count the beats of the tile being loaded
    always @(posedge clk) begin
        if (!rst_n) begin
            beats_left <= 9'd0;
            beat_address <= 8'd0;
            target_half <= 1'b0;
        end else if (load_take) begin
            beats_left <= load_beats;
            beat_address <= 8'd0;
            target_half <= load_half;
        end else if (accept) begin
            beats_left <= beats_left - 9'd1;
            beat_address <= beat_address + 8'd1;
        end
    end

    // drop the ready as the buffer enters reset
    always @(posedge clk) begin
        if (!port_rst_n) begin
            vu_vec_ready <= 1'b0;
        end else if (load_take) begin
            vu_vec_ready <= 1'b1;
        end else if (accept) begin
            vu_vec_ready <= ~final_beat;
        end
    end

    // register each beat before the SRAM write
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_last <= 1'b0;
        end else begin
            write_valid <= accept;
            write_last <= final_beat;
        end
    end

    always @(posedge clk) begin
        write_half <= target_half;
        write_address <= beat_address;
        write_data <= vu_vec_data;
    end

    assign load_done = write_last;
    assign load_done_half = write_half;

    // One half loads while the split reads the other, so a write and a read
    // never meet on one SRAM.
    wire write0 = write_valid & ~write_half;
    wire write1 = write_valid & write_half;
    wire read0 = read_enable & ~read_half;
    wire read1 = read_enable & read_half;

    wire [127:0] read_data0;
    wire [127:0] read_data1;

    gve_sram_256x128 u_half0 (
        .clk          (clk),
        .enable       (write0 | read0),
        .write_enable (write0),
        .address      (write0 ? write_address : read_address),
        .write_data   (write_data),
        .read_data    (read_data0)
    );

    gve_sram_256x128 u_half1 (
        .clk          (clk),
        .enable       (write1 | read1),
        .write_enable (write1),
        .address      (write1 ? write_address : read_address),
        .write_data   (write_data),
        .read_data    (read_data1)
    );

    // select the half read in the last cycle
    always @(posedge clk) begin
        if (read_enable) begin
            read_half_last <= read_half;
        end
    end

    assign read_data = read_half_last ? read_data1 : read_data0;

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // check that a load and a read never share a half
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(write0 && read0));
            assert (!(write1 && read1));
        end
    end

endmodule
