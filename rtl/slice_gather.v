// Read tag FIFO of one pseudo-channel

module slice_gather (
    input            clk,
    input            rst_n,

    // channel read data valid, straight from the pin
    input            rdata_valid,

    // issued reads
    input            tag_push,
    input      [5:0] tag_address,
    input            tag_first,
    input            tag_last,
    input            tag_tile_last,
    output           tag_space,

    // accumulator read for the beat at the pin
    output           read_enable,
    output     [5:0] read_address,
    output           read_first,

    // beat in the input register
    output           beat_valid,
    output reg [5:0] beat_address,
    output reg       beat_last,
    output reg       beat_tile_last
);

    // Register the reset at the unit, so that the slice's reset pin drives
    // one flop per unit.
    reg  local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    localparam DEPTH = 32;

    reg  [8:0] tags [0:DEPTH-1];
    reg  [4:0] head;
    reg  [4:0] tail;
    reg  [5:0] count;
    reg        rdata_valid_q;
    reg        beat_tagged;

    wire [4:0] select;
    wire [8:0] next_tag;

    // capture the pin
    always @(posedge clk) begin
        if (!local_rst_n) begin
            rdata_valid_q <= 1'b0;
        end else begin
            rdata_valid_q <= rdata_valid;
        end
    end

    // A beat in the input register that found a tag consumes the head entry.
    // Beats that arrive while no read is in flight are dropped here.
    assign beat_valid = rdata_valid_q & beat_tagged;

    // look up the tag of a beat now at the pin
    assign select       = head + {4'd0, beat_valid};
    assign next_tag     = tags[select];
    assign read_enable  = count > {5'd0, beat_valid};
    assign read_address = next_tag[8:3];
    assign read_first   = next_tag[2];

    // count the entry freed this cycle as free
    assign tag_space = ~count[5] | beat_valid;

    // write issued reads
    always @(posedge clk) begin
        if (tag_push) begin
            tags[tail] <= {tag_address, tag_first, tag_last, tag_tile_last};
        end
    end

    // move pointers
    always @(posedge clk) begin
        if (!local_rst_n) begin
            head  <= 5'd0;
            tail  <= 5'd0;
            count <= 6'd0;
        end else begin
            head  <= select;
            if (tag_push) begin
                tail <= tail + 5'd1;
            end
            count <= count - {5'd0, beat_valid} + {5'd0, tag_push};
        end
    end

    // hold the tag with the beat in the input register
    always @(posedge clk) begin
        if (!local_rst_n) begin
            beat_tagged <= 1'b0;
        end else begin
            beat_tagged <= read_enable;
        end
    end

    always @(posedge clk) begin
        beat_address   <= next_tag[8:3];
        beat_last      <= next_tag[1];
        beat_tile_last <= next_tag[0];
    end

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (local_rst_n),
        .armed (checks_armed)
    );

    // check that no read issues into a full FIFO
    always @(posedge clk) begin
        if (local_rst_n && checks_armed) begin
            assert (!(tag_push && count == DEPTH && !beat_valid));
        end
    end

endmodule
