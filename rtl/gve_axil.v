// AXI4-Lite registers and descriptor queue

module gve_axil (
    input             clk,
    input             rst_n,
    input             port_rst_n,
    input             scan_en,

    input             axi_awvalid,
    output reg        axi_awready,
    input      [11:0] axi_awaddr,
    input             axi_wvalid,
    output reg        axi_wready,
    input      [31:0] axi_wdata,
    input      [3:0]  axi_wstrb,
    output reg        axi_bvalid,
    input             axi_bready,
    output reg [1:0]  axi_bresp,
    input             axi_arvalid,
    output reg        axi_arready,
    input      [11:0] axi_araddr,
    output reg        axi_rvalid,
    input             axi_rready,
    output reg [31:0] axi_rdata,
    output reg [1:0]  axi_rresp,

    output            head_valid,
    output            head_mode,
    output     [10:0] head_rows,
    output     [12:0] head_cols,
    output     [13:0] head_row_base,
    output     [5:0]  head_tfaw,
    output     [3:0]  head_trrd,
    output     [2:0]  head_tccds,
    output     [3:0]  head_tccdl,
    output     [4:0]  head_tmac,

    input             core_pop,
    input             core_done,
    input             core_busy,
    input             core_results
);

    localparam [9:0] INDEX_ID      = 10'd0;
    localparam [9:0] INDEX_STATUS  = 10'd1;
    localparam [9:0] INDEX_SHAPE   = 10'd4;
    localparam [9:0] INDEX_COLS    = 10'd5;
    localparam [9:0] INDEX_BASE    = 10'd6;
    localparam [9:0] INDEX_PUSH    = 10'd7;
    localparam [9:0] INDEX_TIMING  = 10'd8;
    localparam [9:0] INDEX_QUEUED  = 10'd9;
    localparam [9:0] INDEX_STARTED = 10'd10;
    localparam [9:0] INDEX_DONE    = 10'd11;
    localparam [9:0] INDEX_ERROR   = 10'd12;

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_DECERR = 2'b11;

    reg        write_address_held;
    reg        write_data_held;
    reg [9:0]  write_index;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg        read_address_held;
    reg [9:0]  read_index;

    reg        shape_mode;
    reg [10:0] shape_rows;
    reg [12:0] cols;
    reg [13:0] row_base;
    reg [5:0]  tfaw;
    reg [3:0]  trrd;
    reg [2:0]  tccds;
    reg [3:0]  tccdl;
    reg [4:0]  tmac;
    reg [15:0] queued_count;
    reg [15:0] started_count;
    reg [15:0] done_count;
    reg [1:0]  error_flags;

    reg [1:0]  queue_count;
    reg        queue_head;
    reg [60:0] queue_entry0;
    reg [60:0] queue_entry1;

    // channel handshakes
    wire write_address_take = axi_awvalid & axi_awready;
    wire write_data_take = axi_wvalid & axi_wready;
    wire read_address_take = axi_arvalid & axi_arready;
    wire write_go = write_address_held & write_data_held;
    wire read_go = read_address_held;

    wire write_address_held_next = (write_address_held | write_address_take) & ~write_go;
    wire write_data_held_next = (write_data_held | write_data_take) & ~write_go;
    wire write_response_next = write_go | (axi_bvalid & ~axi_bready);
    wire read_address_held_next = (read_address_held | read_address_take) & ~read_go;
    wire read_response_next = read_go | (axi_rvalid & ~axi_rready);

    // register read values
    wire [31:0] status_value = {28'd0, core_results, core_busy, queue_count};
    wire [31:0] shape_value = {5'd0, shape_rows, 15'd0, shape_mode};
    wire [31:0] cols_value = {19'd0, cols};
    wire [31:0] base_value = {18'd0, row_base};
    wire [31:0] timing_value = {3'd0, tmac, tccdl, 1'b0, tccds, 4'd0, trrd, 2'd0, tfaw};
    wire [31:0] error_value = {30'd0, error_flags};

    // decode the read address
    reg [31:0] read_value;
    reg        read_hole;
    always @(*) begin
        read_value = 32'd0;
        read_hole = 1'b0;
        case (read_index)
            INDEX_ID:      read_value = 32'h47564531;
            INDEX_STATUS:  read_value = status_value;
            INDEX_SHAPE:   read_value = shape_value;
            INDEX_COLS:    read_value = cols_value;
            INDEX_BASE:    read_value = base_value;
            INDEX_PUSH:    read_value = 32'd0;
            INDEX_TIMING:  read_value = timing_value;
            INDEX_QUEUED:  read_value = {16'd0, queued_count};
            INDEX_STARTED: read_value = {16'd0, started_count};
            INDEX_DONE:    read_value = {16'd0, done_count};
            INDEX_ERROR:   read_value = error_value;
            default:       read_hole = 1'b1;
        endcase
    end

    // decode the write address
    reg write_hole;
    always @(*) begin
        case (write_index)
            INDEX_ID,
            INDEX_STATUS,
            INDEX_SHAPE,
            INDEX_COLS,
            INDEX_BASE,
            INDEX_PUSH,
            INDEX_TIMING,
            INDEX_QUEUED,
            INDEX_STARTED,
            INDEX_DONE,
            INDEX_ERROR:   write_hole = 1'b0;
            default:       write_hole = 1'b1;
        endcase
    end

    // merge written bytes into the old value
    wire [31:0] byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    wire [31:0] written_bits = write_data & byte_mask;
    wire [31:0] shape_merged = (shape_value & ~byte_mask) | written_bits;
    wire [31:0] cols_merged = (cols_value & ~byte_mask) | written_bits;
    wire [31:0] base_merged = (base_value & ~byte_mask) | written_bits;
    wire [31:0] timing_merged = (timing_value & ~byte_mask) | written_bits;

    wire write_shape = write_go & (write_index == INDEX_SHAPE);
    wire write_cols = write_go & (write_index == INDEX_COLS);
    wire write_base = write_go & (write_index == INDEX_BASE);
    wire write_timing = write_go & (write_index == INDEX_TIMING);
    wire write_error = write_go & (write_index == INDEX_ERROR);
    wire push = write_go & (write_index == INDEX_PUSH);

    // check the descriptor against the tile limits
    wire rows_nonzero = shape_rows != 11'd0;
    wire k_shape_legal = ~shape_mode & rows_nonzero & (shape_rows <= 11'd512)
                       & (cols >= 13'd256) & (cols <= 13'd4096) & (cols[7:0] == 8'd0);
    wire v_shape_legal = shape_mode & rows_nonzero & (shape_rows <= 11'd1024)
                       & (cols >= 13'd64) & (cols <= 13'd1024) & (cols[5:0] == 6'd0);
    wire timing_legal = (tfaw >= 6'd4) & (trrd != 4'd0) & (tccds != 3'd0)
                      & ({1'b0, tccds} <= tccdl) & (tmac != 5'd0);
    wire descriptor_legal = (k_shape_legal | v_shape_legal) & timing_legal;
    wire queue_full = queue_count[1];
    wire push_accept = push & ~queue_full & descriptor_legal;
    wire pop = core_pop & (queue_count != 2'd0);

    // write and read channels
    always @(posedge clk) begin
        if (!rst_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            read_address_held <= 1'b0;
            axi_bresp <= RESP_OKAY;
            axi_rresp <= RESP_OKAY;
            axi_rdata <= 32'd0;
        end else begin
            write_address_held <= write_address_held_next;
            write_data_held <= write_data_held_next;
            read_address_held <= read_address_held_next;
            if (write_go) begin
                axi_bresp <= write_hole ? RESP_DECERR : RESP_OKAY;
            end
            if (read_go) begin
                axi_rdata <= read_value;
                axi_rresp <= read_hole ? RESP_DECERR : RESP_OKAY;
            end
        end
    end

    // drop the handshakes as the register file enters reset
    always @(posedge clk) begin
        if (!port_rst_n) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
        end else begin
            axi_awready <= ~write_address_held_next & ~write_response_next;
            axi_wready <= ~write_data_held_next & ~write_response_next;
            axi_bvalid <= write_response_next;
            axi_arready <= ~read_address_held_next & ~read_response_next;
            axi_rvalid <= read_response_next;
        end
    end

    // capture addresses and data
    always @(posedge clk) begin
        if (write_address_take) begin
            write_index <= axi_awaddr[11:2];
        end
        if (write_data_take) begin
            write_data <= axi_wdata;
            write_strobe <= axi_wstrb;
        end
        if (read_address_take) begin
            read_index <= axi_araddr[11:2];
        end
    end

    // descriptor and timing registers
    always @(posedge clk) begin
        if (!rst_n) begin
            shape_mode <= 1'b0;
            shape_rows <= 11'd0;
            cols <= 13'd0;
            row_base <= 14'd0;
            tfaw <= 6'd63;
            trrd <= 4'd15;
            tccds <= 3'd7;
            tccdl <= 4'd15;
            tmac <= 5'd31;
        end else begin
            if (write_shape) begin
                shape_mode <= shape_merged[0];
                shape_rows <= shape_merged[26:16];
            end
            if (write_cols) begin
                cols <= cols_merged[12:0];
            end
            if (write_base) begin
                row_base <= base_merged[13:0];
            end
            if (write_timing) begin
                tfaw <= timing_merged[5:0];
                trrd <= timing_merged[11:8];
                tccds <= timing_merged[18:16];
                tccdl <= timing_merged[23:20];
                tmac <= timing_merged[28:24];
            end
        end
    end

    // counters and error flags
    always @(posedge clk) begin
        if (!rst_n) begin
            queued_count <= 16'd0;
            started_count <= 16'd0;
            done_count <= 16'd0;
            error_flags <= 2'd0;
        end else begin
            if (push_accept) begin
                queued_count <= queued_count + 16'd1;
            end
            if (pop) begin
                started_count <= started_count + 16'd1;
            end
            if (core_done) begin
                done_count <= done_count + 16'd1;
            end
            if (push) begin
                error_flags <= error_flags | {~descriptor_legal, queue_full};
            end else if (write_error) begin
                error_flags <= error_flags & ~written_bits[1:0];
            end
        end
    end

    // queue pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_head <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, push_accept} - {1'b0, pop};
            if (pop) begin
                queue_head <= ~queue_head;
            end
        end
    end

    // queue entries, each on its own gated clock
    wire       queue_tail = queue_head ^ queue_count[0];
    wire [60:0] pushed_entry = {tmac, tccdl, tccds, trrd, tfaw, row_base, cols, shape_rows, shape_mode};
    wire       entry0_clk;
    wire       entry1_clk;

    gve_clock_gate u_entry0_gate (
        .clk       (clk),
        .enable    (push_accept & ~queue_tail),
        .scan_en   (scan_en),
        .gated_clk (entry0_clk)
    );

    gve_clock_gate u_entry1_gate (
        .clk       (clk),
        .enable    (push_accept & queue_tail),
        .scan_en   (scan_en),
        .gated_clk (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        queue_entry0 <= pushed_entry;
    end

    always @(posedge entry1_clk) begin
        queue_entry1 <= pushed_entry;
    end

    // present the head to the core
    wire [60:0] head_entry = queue_head ? queue_entry1 : queue_entry0;

    assign head_valid = queue_count != 2'd0;
    assign head_mode = head_entry[0];
    assign head_rows = head_entry[11:1];
    assign head_cols = head_entry[24:12];
    assign head_row_base = head_entry[38:25];
    assign head_tfaw = head_entry[44:39];
    assign head_trrd = head_entry[48:45];
    assign head_tccds = head_entry[51:49];
    assign head_tccdl = head_entry[55:52];
    assign head_tmac = head_entry[60:56];

endmodule
