// Command scheduler of one pseudo-channel

module slice_sched #(
    parameter LOOKAHEAD_DEPTH = 16
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    // descriptor slots and timing
    input              start,
    input      [1:0]   desc_valid,
    input      [1:0]   desc_loaded,
    input      [13:0]  desc_groups,
    input      [9:0]   desc_chunks,
    input      [27:0]  desc_row_base,
    input      [5:0]   tfaw,
    input      [3:0]   trrd,
    input      [2:0]   tccds,
    input      [3:0]   tccdl,
    input      [4:0]   tmac,

    // register write data from staging
    input      [255:0] broadcast_data,
    input              broadcast_valid,
    output reg [1:0]   data_count,

    // group reservations
    input      [1:0]   partner_last_count,
    output reg [1:0]   last_count,
    input      [2:0]   combine_count,
    input      [2:0]   credit_limit,

    // issued reads
    input              tag_space,
    output             tag_push,
    output     [5:0]   tag_address,
    output             tag_first,
    output             tag_last,
    output             tag_tile_last,

    // tile retired, in slot order
    output reg         retire,

    // command port
    output reg         cmd_valid,
    input              cmd_ready,
    output reg [27:0]  cmd,
    output reg [255:0] wdata
);

    // Register the reset at the unit, so that the slice's reset pin drives
    // one flop per unit. The port handshake flops are also held by the pin,
    // so that they drop with it and release with the logic behind them.
    reg  local_rst_n;
    wire port_rst_n = rst_n & local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // The lookahead queue is split evenly into PRE and ACT commands, which
    // issue out of order, and column commands, which issue in order. MACs
    // wait outside it as one request per bank.
    localparam ROW_DEPTH    = LOOKAHEAD_DEPTH / 2;
    localparam COLUMN_DEPTH = LOOKAHEAD_DEPTH / 2;

    // ACTs queued ahead of the reads that need them
    localparam ACT_AHEAD = 2;

    localparam OP_ACT = 2'd1;
    localparam OP_PRE = 2'd2;
    localparam OP_MAC = 2'd3;
    localparam OP_RD  = 2'd1;
    localparam OP_WR  = 2'd2;

    localparam BANK_CLOSED = 2'd0;
    localparam BANK_OPEN   = 2'd1;
    localparam BANK_MACED  = 2'd2;

    localparam PHASE_WAIT      = 2'd0;
    localparam PHASE_PRECHARGE = 2'd1;
    localparam PHASE_IDLE      = 2'd2;
    localparam PHASE_RUN       = 2'd3;

    // Banks are visited in bank-group order over the banks that hold a
    // chunk: 0, 4, 8, 12, 1, 5, ... for 16 chunks, 0, 4, 1, 5, 2, 3 for six.
    function [3:0] bank_after;
        input [3:0] bank;
        input [4:0] chunks;
        begin
            if ({1'b0, bank} + 5'd4 < chunks) begin
                bank_after = bank + 4'd4;
            end else begin
                bank_after = {2'b00, bank[1:0] + 2'd1};
            end
        end
    endfunction

    function [3:0] final_bank;
        input [4:0] chunks;
        reg   [4:0] above;
        begin
            above = chunks - 5'd4;
            if (chunks < 5'd4) begin
                final_bank = chunks[3:0] - 4'd1;
            end else begin
                final_bank = {above[3:2], 2'b11};
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Tile shapes

    // Register each slot's shape, so that the generator only selects
    // between two slots instead of decoding a descriptor every cycle.
    reg  [5:0]  slot_last_group [0:1];
    reg  [4:0]  slot_chunks     [0:1];
    reg  [3:0]  slot_final_bank [0:1];
    integer     s;

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            slot_last_group[s] <= desc_groups[7*s +: 6] - 6'd1;
            slot_chunks[s]     <= desc_chunks[5*s +: 5];
            slot_final_bank[s] <= final_bank(desc_chunks[5*s +: 5]);
        end
    end

    // ------------------------------------------------------------------
    // Command generator

    reg  [1:0]  phase;
    reg  [4:0]  precharge_count;
    reg         run_slot;
    reg  [1:0]  slot_started;
    reg  [1:0]  slot_finished;
    reg         retire_slot;
    reg  [15:0] bank_opened;
    reg  [15:0] prepared;
    reg  [15:0] mac_parity_queued;
    reg  [2:0]  pending_acts;

    // read cursor; the start phase of a tile writes its input buffers
    reg         read_start;
    reg  [3:0]  read_set;
    reg  [1:0]  read_sweep;
    reg  [3:0]  read_bank;
    reg         decided;
    reg         merged;

    // prep cursor: PRE and ACT of the set after the one being read
    reg  [3:0]  prep_bank;
    reg         prep_precharged;
    reg         prep_done;

    // register write cursor
    reg         wr_active;
    reg         wr_slot;
    reg  [3:0]  wr_chunk;
    reg         wr_turn;

    // Shadow the running tile's shape, so that the cursors compare against
    // flops rather than through a slot select.
    reg  [5:0]  cur_last_group;
    reg  [4:0]  cur_chunks;
    reg  [3:0]  cur_final_bank;

    wire        cur_slot  = run_slot;
    wire        next_slot = ~run_slot;
    wire [13:0] cur_base  = desc_row_base[14*cur_slot +: 14];
    wire [13:0] next_base = desc_row_base[14*next_slot +: 14];
    wire        running   = phase == PHASE_RUN;

    // read cursor position
    wire        set_last     = read_set == cur_last_group[5:2];
    wire        sweep_last   = set_last ? read_sweep == cur_last_group[1:0] : read_sweep == 2'd3;
    wire        bank_last    = read_bank == cur_final_bank;
    wire [5:0]  read_group   = {read_set, read_sweep};
    wire        read_first   = read_bank == 4'd0;
    wire        tile_last    = set_last & sweep_last & bank_last;

    // A following tile runs on without a gap when its chunk count matches,
    // because its first MACs ride on this tile's last reads, bank by bank.
    wire        merge_ok = desc_valid[next_slot] & desc_loaded[next_slot] & ~slot_started[next_slot] &
                           (slot_chunks[next_slot] == cur_chunks);
    wire        decide   = running & ~read_start & set_last & ~decided;

    // queue space, counting the bundle still in the push register
    reg  [4:0]  row_count;
    reg  [4:0]  col_count;
    reg         push_row_valid;
    reg         push_row_act;
    reg  [3:0]  push_row_bank;
    reg  [13:0] push_row_addr;
    reg         push_row_tile;
    reg         push_col_valid;
    reg  [19:0] push_col_entry;

    wire        row_space = {1'b0, row_count} + {5'd0, push_row_valid} < ROW_DEPTH;
    wire        col_space = {1'b0, col_count} + {5'd0, push_col_valid} < COLUMN_DEPTH;

    // A MAC is requested by the column command that must issue before it:
    // the start phase's register write of its bank, or the last read of its
    // bank in a set, which then carries the MAC of the next set. A next
    // tile's MAC also needs that tile's register write queued first.
    wire        attach       = ~read_start & sweep_last & (~set_last | merged);
    wire        wr_past_read = ~set_last | ~wr_active | (wr_chunk > read_bank);
    wire        attach_ready = prepared[read_bank] & wr_past_read;
    wire        read_ok      = running & ~read_start & ~(set_last & sweep_last & ~decided) &
                               (~attach | attach_ready);

    // Register writes fill the start phase, or the last set of a tile for
    // the merged tile, after the first sweep so that they find the last
    // MACs of their banks issued.
    wire        wr_ok = running & wr_active &
                        (read_start | (merged & set_last & ((read_sweep != 2'd0) | sweep_last)));

    // choose the column command
    wire        choose_wr = wr_ok & (wr_turn | ~read_ok) & col_space;
    wire        choose_rd = ~choose_wr & read_ok & col_space;

    // prep target: set 0 in the start phase, else the next set of this
    // tile, or the first set of the merged tile
    wire        prep_active    = running & ~prep_done & (read_start | ~set_last | merged);
    wire        prep_next_tile = ~read_start & set_last;
    wire        prep_slot      = prep_next_tile ? next_slot : cur_slot;
    wire [4:0]  prep_chunks    = slot_chunks[prep_slot];
    wire [3:0]  prep_final     = slot_final_bank[prep_slot];
    wire [13:0] prep_row       = prep_next_tile ? next_base :
                                 cur_base + (read_start ? 14'd0 : {10'd0, read_set} + 14'd1);
    wire        prep_precharge = ~prep_precharged & bank_opened[prep_bank];

    // choose the row command
    wire        prep_ok          = prep_active & row_space &
                                   (prep_precharge | read_start | (pending_acts < ACT_AHEAD));
    wire        choose_prep      = prep_ok;
    wire        choose_reset_pre = (phase == PHASE_PRECHARGE) & ~precharge_count[4] & row_space;

    wire        col_new = choose_wr | choose_rd;
    wire        row_new = choose_prep | choose_reset_pre;
    wire        act_new = choose_prep & ~prep_precharge;
    wire        wr_mac  = choose_wr & read_start;
    wire        rd_mac  = choose_rd & attach;
    wire        mac_new = wr_mac | rd_mac;
    wire [3:0]  mac_for = choose_wr ? wr_chunk : read_bank;

    // advance past the last read of a set, and past the start phase once
    // its register writes and activates are queued
    wire        set_end   = choose_rd & bank_last & sweep_last;
    wire        start_end = running & read_start & ~wr_active & prep_done;

    wire        run_slot_next = run_slot ^ (set_end & set_last);

    always @(posedge clk) begin
        cur_last_group <= slot_last_group[run_slot_next];
        cur_chunks     <= slot_chunks[run_slot_next];
        cur_final_bank <= slot_final_bank[run_slot_next];
    end

    // new row command: PRE or ACT
    wire        new_row_act  = choose_prep & ~prep_precharge;
    wire [3:0]  new_row_bank = choose_prep ? prep_bank : precharge_count[3:0];
    wire        new_row_tile = choose_prep ? prep_slot : cur_slot;

    // New column command: op, bank, slot, address, first, last, last group
    // of tile, MAC request, MAC parity, tile. The parity is that of the
    // MACs queued before the command, not of the one it requests.
    wire [19:0] new_col_entry = choose_wr ?
                                {OP_WR, wr_chunk, 2'd0, 6'd0, 3'b000, wr_mac, mac_parity_queued[wr_chunk], wr_slot} :
                                {OP_RD, read_bank, read_sweep, read_group, read_first, bank_last, tile_last, rd_mac,
                                 mac_parity_queued[read_bank], cur_slot};

    // update the generator
    always @(posedge clk) begin
        if (!local_rst_n) begin
            phase             <= PHASE_WAIT;
            precharge_count   <= 5'd0;
            run_slot          <= 1'b0;
            slot_started      <= 2'b00;
            slot_finished     <= 2'b00;
            bank_opened       <= 16'd0;
            prepared          <= 16'd0;
            mac_parity_queued <= 16'd0;
            read_start        <= 1'b0;
            read_set          <= 4'd0;
            read_sweep        <= 2'd0;
            read_bank         <= 4'd0;
            decided           <= 1'b0;
            merged            <= 1'b0;
            prep_bank         <= 4'd0;
            prep_precharged   <= 1'b0;
            prep_done         <= 1'b0;
            wr_active         <= 1'b0;
            wr_slot           <= 1'b0;
            wr_chunk          <= 4'd0;
            wr_turn           <= 1'b1;
        end else begin

            // run a slot once until it is released and filled again
            slot_started <= slot_started & desc_valid;
            if (retire) begin
                slot_finished[retire_slot] <= 1'b0;
            end

            // precharge every bank after the start-up wait
            if (phase == PHASE_WAIT && start) begin
                phase <= PHASE_PRECHARGE;
            end
            if (choose_reset_pre) begin
                precharge_count <= precharge_count + 5'd1;
            end

            // let every precharge issue before the first tile
            if (phase == PHASE_PRECHARGE && precharge_count[4] && row_count == 5'd0 && !push_row_valid) begin
                phase <= PHASE_IDLE;
            end

            // start a tile on its own
            if (phase == PHASE_IDLE && desc_valid[cur_slot] && desc_loaded[cur_slot] && !slot_started[cur_slot]) begin
                phase                  <= PHASE_RUN;
                slot_started[cur_slot] <= 1'b1;
                read_start             <= 1'b1;
                read_set               <= 4'd0;
                read_sweep             <= 2'd0;
                read_bank              <= 4'd0;
                decided                <= 1'b0;
                merged                 <= 1'b0;
                prep_bank              <= 4'd0;
                prep_precharged        <= 1'b0;
                prep_done              <= 1'b0;
                wr_active              <= 1'b1;
                wr_slot                <= cur_slot;
                wr_chunk               <= 4'd0;
                wr_turn                <= 1'b1;
            end

            // track queued commands
            if (mac_new) begin
                mac_parity_queued[mac_for] <= ~mac_parity_queued[mac_for];
            end
            if (rd_mac) begin
                prepared[read_bank] <= 1'b0;
            end
            if (choose_reset_pre | (choose_prep & prep_precharge)) begin
                bank_opened[new_row_bank] <= 1'b0;
            end
            if (act_new) begin
                bank_opened[new_row_bank] <= 1'b1;
                prepared[new_row_bank]    <= 1'b1;
            end

            // decide whether the next tile follows without a gap
            if (decide) begin
                decided <= 1'b1;
                merged  <= merge_ok;
                if (merge_ok) begin
                    slot_started[next_slot] <= 1'b1;
                    wr_active               <= 1'b1;
                    wr_slot                 <= next_slot;
                    wr_chunk                <= 4'd0;
                end
            end

            // advance the register write cursor
            if (choose_wr) begin
                wr_turn <= 1'b0;
                if ({1'b0, wr_chunk} == slot_chunks[wr_slot] - 5'd1) begin
                    wr_active <= 1'b0;
                end else begin
                    wr_chunk <= wr_chunk + 4'd1;
                end
            end else if (choose_rd) begin
                wr_turn <= 1'b1;
            end

            // advance the prep cursor
            if (choose_prep) begin
                if (prep_precharge) begin
                    prep_precharged <= 1'b1;
                end else begin
                    prep_precharged <= 1'b0;
                    prep_bank       <= bank_after(prep_bank, prep_chunks);
                    if (prep_bank == prep_final) begin
                        prep_done <= 1'b1;
                    end
                end
            end

            // leave the start phase; its ACTs need no mark, as their MACs
            // ride on the register writes
            if (start_end) begin
                read_start      <= 1'b0;
                prepared        <= 16'd0;
                prep_bank       <= 4'd0;
                prep_precharged <= 1'b0;
                prep_done       <= 1'b0;
            end

            // advance the read cursor
            if (choose_rd) begin
                if (!bank_last) begin
                    read_bank <= bank_after(read_bank, cur_chunks);
                end else begin
                    read_bank  <= 4'd0;
                    read_sweep <= read_sweep + 2'd1;
                end
            end

            // go to the next set, the merged tile or idle
            if (set_end) begin
                read_sweep      <= 2'd0;
                prep_bank       <= 4'd0;
                prep_precharged <= 1'b0;
                prep_done       <= 1'b0;
                if (!set_last) begin
                    read_set <= read_set + 4'd1;
                end else begin
                    read_set                <= 4'd0;
                    run_slot                <= ~run_slot;
                    slot_finished[cur_slot] <= 1'b1;
                    decided                 <= 1'b0;
                    merged                  <= 1'b0;
                    if (!merged) begin
                        phase <= PHASE_IDLE;
                    end
                end
            end
        end
    end

    // register the bundle before the queues
    always @(posedge clk) begin
        if (!local_rst_n) begin
            push_row_valid <= 1'b0;
            push_col_valid <= 1'b0;
        end else begin
            push_row_valid <= row_new;
            push_col_valid <= col_new;
        end
    end

    always @(posedge clk) begin
        push_row_act   <= new_row_act;
        push_row_bank  <= new_row_bank;
        push_row_addr  <= prep_row;
        push_row_tile  <= new_row_tile;
        push_col_entry <= new_col_entry;
    end

    // ------------------------------------------------------------------
    // Queues and issue

    // Eligibility is kept in flops, computed a cycle ahead from registered
    // state. An entry whose bank had a row command issued in the same cycle,
    // or an ACT after an ACT, waits one cycle more, so that the flops never
    // show an entry eligible that the new state forbids.

    // row queue of PRE and ACT, oldest entry first
    reg                  row_act   [0:ROW_DEPTH-1];
    reg  [3:0]           row_bank  [0:ROW_DEPTH-1];
    reg  [13:0]          row_addr  [0:ROW_DEPTH-1];
    reg                  row_tile  [0:ROW_DEPTH-1];
    reg  [ROW_DEPTH-1:0] row_ready;

    // MACs requested by issued column commands, one per bank
    reg  [15:0]          mac_request;
    reg  [15:0]          mac_ready;

    // column queue, oldest entry first
    reg  [19:0]          col_entry [0:COLUMN_DEPTH-1];
    reg                  col_ready;

    // bank state and timers, counted in issue steps
    reg  [1:0]  bank_state [0:15];
    reg  [15:0] mac_parity_issued;
    reg  [4:0]  mac_age    [0:15];
    reg  [15:0] mac_clear_now;
    reg  [15:0] mac_clear_step;
    reg  [5:0]  act_age    [0:3];
    reg  [2:0]  rd_age;
    reg         rd_clear_now;
    reg         rd_clear_step;
    reg  [3:0]  group_rd_age    [0:3];
    reg  [3:0]  group_clear_now;
    reg  [3:0]  group_clear_step;
    reg  [2:0]  last_age;
    reg  [2:0]  last_issued;
    reg  [1:0]  data_free;

    // port register and skid entry
    reg         skid_full;
    reg         skid_valid;
    reg  [27:0] skid_cmd;
    reg         skid_write;
    reg         skid_last;
    reg         port_last;
    reg         port_last_q;
    reg         ready_q;

    // issue only while the skid entry is free
    wire step = ~skid_full;

    integer b;

    // A requested MAC goes first, the lowest bank, since reads wait on it.
    // Otherwise the oldest eligible PRE or ACT goes.
    reg  [15:0] mac_below;
    integer     bank_pick;

    always @(*) begin
        mac_below[0] = mac_ready[0];
        for (bank_pick = 1; bank_pick < 16; bank_pick = bank_pick + 1) begin
            mac_below[bank_pick] = mac_below[bank_pick-1] | mac_ready[bank_pick];
        end
    end

    wire [15:0] mac_select = mac_ready & ~{mac_below[14:0], 1'b0};
    wire        mac_issue  = step & mac_below[15];

    reg  [3:0]  mac_bank;
    integer     bank_code;

    always @(*) begin
        mac_bank = 4'd0;
        for (bank_code = 0; bank_code < 16; bank_code = bank_code + 1) begin
            mac_bank = mac_bank | ({4{mac_select[bank_code]}} & bank_code[3:0]);
        end
    end

    reg  [ROW_DEPTH-1:0] row_below;
    integer              pick;

    always @(*) begin
        row_below[0] = row_ready[0];
        for (pick = 1; pick < ROW_DEPTH; pick = pick + 1) begin
            row_below[pick] = row_below[pick-1] | row_ready[pick];
        end
    end

    wire [ROW_DEPTH-1:0] row_select = row_ready & ~{row_below[ROW_DEPTH-2:0], 1'b0};
    wire                 row_issue  = step & ~mac_below[15] & row_below[ROW_DEPTH-1];

    reg                  issue_row_act;
    reg  [3:0]           issue_row_bank;
    reg  [13:0]          issue_row_addr;
    reg                  issue_row_tile;
    integer              mux;

    always @(*) begin
        issue_row_act  = 1'b0;
        issue_row_bank = 4'd0;
        issue_row_addr = 14'd0;
        issue_row_tile = 1'b0;
        for (mux = 0; mux < ROW_DEPTH; mux = mux + 1) begin
            issue_row_act  = issue_row_act  | (row_select[mux] & row_act[mux]);
            issue_row_bank = issue_row_bank | ({4{row_select[mux]}}  & row_bank[mux]);
            issue_row_addr = issue_row_addr | ({14{row_select[mux]}} & row_addr[mux]);
            issue_row_tile = issue_row_tile | (row_select[mux] & row_tile[mux]);
        end
    end

    wire act_issue = row_issue & issue_row_act;
    wire pre_issue = row_issue & ~issue_row_act;

    // issue the oldest column command; tag space is checked here because
    // the gather frees an entry in the cycle a beat is taken
    wire [19:0] head        = col_entry[0];
    wire [1:0]  head_op     = head[19:18];
    wire [3:0]  head_bank   = head[17:14];
    wire [1:0]  head_slot   = head[13:12];
    wire        head_last   = head[4];
    wire        head_mac    = head[2];
    wire        head_tile   = head[0];
    wire        head_read   = head_op == OP_RD;
    wire        col_issue   = step & col_ready & (~head_read | tag_space);
    wire        issue_read  = col_issue & head_read;
    wire        issue_write = col_issue & ~head_read;
    wire        issue_last  = issue_read & head_last;

    wire [19:0] second      = col_entry[1];
    wire [3:0]  second_bank = second[17:14];

    // state as it will be in the next cycle, for the eligibility flops
    wire        rrd_next = ({1'b0, act_age[0]} + {6'd0, step}) >= {3'd0, trrd};
    wire        faw_next = ({1'b0, act_age[3]} + {6'd0, step}) >= {1'b0, tfaw};

    // Row entries: base eligibility, then the hazard of this cycle's issue.
    // A MAC issued now only makes entries of its bank eligible later.
    reg  [ROW_DEPTH-1:0] row_base;
    reg  [ROW_DEPTH-1:0] row_hazard;
    reg  [1:0]           entry_state;
    integer              r;
    integer              k;

    always @(*) begin
        for (r = 0; r < ROW_DEPTH; r = r + 1) begin
            entry_state = bank_state[row_bank[r]];
            if (row_act[r]) begin
                row_base[r] = (entry_state == BANK_CLOSED) & rrd_next & faw_next;
            end else begin
                row_base[r] = entry_state == BANK_MACED;
            end
            if (r >= row_count) begin
                row_base[r] = 1'b0;
            end
            row_hazard[r] = act_issue & row_act[r];
            for (k = 0; k < ROW_DEPTH; k = k + 1) begin
                if (row_bank[k] == row_bank[r]) begin
                    row_hazard[r] = row_hazard[r] | (row_issue & row_select[k]);
                end
            end
        end
    end

    wire [ROW_DEPTH-1:0] row_keep = row_base & ~row_hazard;

    // A MAC is eligible in the beat after its request issued, once its row
    // is open. Its own issue clears the request.
    reg  [15:0] request_now;
    reg  [15:0] request_next;
    reg  [15:0] mac_keep;

    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            request_now[b]  = col_issue & head_mac & (head_bank == b[3:0]);
            request_next[b] = (mac_request[b] | request_now[b]) & ~(mac_issue & mac_select[b]);
            mac_keep[b]     = request_next[b] & (bank_state[b] == BANK_OPEN);
        end
    end

    wire head_hit   = mac_issue & (mac_bank == head_bank);
    wire second_hit = mac_issue & (mac_bank == second_bank);

    // A group's last read also needs a completion FIFO entry, a result
    // credit, four cycles since the previous last read and the partner's
    // last read of the previous group at its port.
    function last_clear;
        input [2:0] issued;
        input [1:0] partner;
        input [2:0] combined;
        input [2:0] limit;
        reg   [1:0] partner_gap;
        reg   [2:0] fifo_used;
        begin
            partner_gap = partner - issued[1:0];
            fifo_used   = issued - combined;
            last_clear  = (partner_gap != 2'd3) & ~fifo_used[2] & (issued != limit);
        end
    endfunction

    // head as the next head: nothing issued ahead of it this cycle
    wire        head_valid      = col_count != 5'd0;
    wire        head_mac_clear  = (mac_parity_issued[head_bank] == head[1]) &
                                  (step ? mac_clear_step[head_bank] : mac_clear_now[head_bank]) & ~head_hit;
    wire        head_ccd_clear  = (step ? rd_clear_step : rd_clear_now) &
                                  (step ? group_clear_step[head_bank[3:2]] : group_clear_now[head_bank[3:2]]);
    wire        head_last_clear = ~head_last |
                                  ((step ? last_age >= 3'd3 : last_age >= 3'd4) &
                                   last_clear(last_issued, partner_last_count, combine_count, credit_limit));
    wire        head_data       = data_free != 2'd0 | broadcast_valid;
    wire        head_clear      = head_valid & head_mac_clear &
                                  (head_read ? head_ccd_clear & head_last_clear : head_data);

    // Second as the next head: the head issues this cycle. A second that is
    // a group's last read can only follow a head that is not, so the count
    // of last reads stays as it is.
    wire        second_valid      = col_count > 5'd1;
    wire        second_read       = second[19:18] == OP_RD;
    wire        second_last       = second[4];
    wire        same_group        = head_read & (second_bank[3:2] == head_bank[3:2]);
    wire        second_mac_clear  = (mac_parity_issued[second_bank] == second[1]) &
                                    mac_clear_step[second_bank] & ~second_hit;
    wire        second_ccd_clear  = (head_read ? tccds == 3'd1 : rd_clear_step) &
                                    (same_group ? tccdl == 4'd1 : group_clear_step[second_bank[3:2]]);
    wire        second_last_clear = ~second_last |
                                    (~(head_read & head_last) & (last_age >= 3'd3) &
                                     last_clear(last_issued, partner_last_count, combine_count, credit_limit));
    wire        second_data       = {1'b0, data_free} + {2'd0, broadcast_valid} > {2'd0, ~head_read};
    wire        second_clear      = second_valid & second_mac_clear &
                                    (second_read ? second_ccd_clear & second_last_clear : second_data);

    // shift the queues over issued entries, then append
    integer q;

    always @(posedge clk) begin
        for (q = 0; q < ROW_DEPTH; q = q + 1) begin
            if (row_issue && row_below[q] && q < ROW_DEPTH - 1) begin
                row_act[q]  <= row_act[q+1];
                row_bank[q] <= row_bank[q+1];
                row_addr[q] <= row_addr[q+1];
                row_tile[q] <= row_tile[q+1];
            end
            if (push_row_valid && q[4:0] == row_count - {4'd0, row_issue}) begin
                row_act[q]  <= push_row_act;
                row_bank[q] <= push_row_bank;
                row_addr[q] <= push_row_addr;
                row_tile[q] <= push_row_tile;
            end
        end
        for (q = 0; q < COLUMN_DEPTH; q = q + 1) begin
            if (col_issue && q < COLUMN_DEPTH - 1) begin
                col_entry[q] <= col_entry[q+1];
            end
            if (push_col_valid && q[4:0] == col_count - {4'd0, col_issue}) begin
                col_entry[q] <= push_col_entry;
            end
        end
    end

    always @(posedge clk) begin
        if (!local_rst_n) begin
            row_count <= 5'd0;
            col_count <= 5'd0;
            row_ready   <= {ROW_DEPTH{1'b0}};
            col_ready   <= 1'b0;
            mac_request <= 16'd0;
            mac_ready   <= 16'd0;
        end else begin
            mac_request <= request_next;
            mac_ready   <= mac_keep;
            row_count <= row_count - {4'd0, row_issue} + {4'd0, push_row_valid};
            col_count <= col_count - {4'd0, col_issue} + {4'd0, push_col_valid};
            for (q = 0; q < ROW_DEPTH; q = q + 1) begin
                if (row_issue && row_below[q]) begin
                    row_ready[q] <= (q < ROW_DEPTH - 1) ? row_keep[(q+1) % ROW_DEPTH] : 1'b0;
                end else begin
                    row_ready[q] <= row_keep[q];
                end
            end
            col_ready <= col_issue ? second_clear : head_clear;
        end
    end

    // count ACTs not yet issued, for the prep throttle
    always @(posedge clk) begin
        if (!local_rst_n) begin
            pending_acts <= 3'd0;
        end else begin
            pending_acts <= pending_acts + {2'd0, act_new} - {2'd0, act_issue};
        end
    end

    // update bank state and timers

    always @(posedge clk) begin
        if (!local_rst_n) begin
            for (b = 0; b < 16; b = b + 1) begin
                bank_state[b] <= BANK_MACED;
                mac_age[b]    <= 5'd31;
            end
            for (b = 0; b < 4; b = b + 1) begin
                act_age[b]      <= 6'd63;
                group_rd_age[b] <= 4'd15;
            end
            mac_parity_issued <= 16'd0;
            rd_age            <= 3'd7;
            last_age          <= 3'd7;
            last_issued       <= 3'd0;
        end else if (step) begin

            // age every timer, saturating
            for (b = 0; b < 16; b = b + 1) begin
                if (mac_age[b] != 5'd31) begin
                    mac_age[b] <= mac_age[b] + 5'd1;
                end
            end
            for (b = 0; b < 4; b = b + 1) begin
                if (act_age[b] != 6'd63) begin
                    act_age[b] <= act_age[b] + 6'd1;
                end
                if (group_rd_age[b] != 4'd15) begin
                    group_rd_age[b] <= group_rd_age[b] + 4'd1;
                end
            end
            if (rd_age != 3'd7) begin
                rd_age <= rd_age + 3'd1;
            end
            if (last_age != 3'd7) begin
                last_age <= last_age + 3'd1;
            end

            // row command
            if (act_issue) begin
                bank_state[issue_row_bank] <= BANK_OPEN;
                act_age[0]                 <= 6'd1;
                for (b = 1; b < 4; b = b + 1) begin
                    act_age[b] <= (act_age[b-1] == 6'd63) ? 6'd63 : act_age[b-1] + 6'd1;
                end
            end
            if (pre_issue) begin
                bank_state[issue_row_bank] <= BANK_CLOSED;
            end
            if (mac_issue) begin
                bank_state[mac_bank]        <= BANK_MACED;
                mac_parity_issued[mac_bank] <= ~mac_parity_issued[mac_bank];
                mac_age[mac_bank]           <= 5'd1;
            end

            // column command
            if (issue_read) begin
                rd_age                       <= 3'd1;
                group_rd_age[head_bank[3:2]] <= 4'd1;
                if (head_last) begin
                    last_age    <= 3'd1;
                    last_issued <= last_issued + 3'd1;
                end
            end
        end
    end

    // Register the timer compares for the current and the next step. The
    // timing in force only changes when a descriptor is taken or released,
    // and no command of a newly taken tile is queued within a cycle of it,
    // so comparing against the previous cycle's value is safe.
    reg  [4:0]  mac_age_step [0:15];
    reg  [2:0]  rd_age_step;
    reg  [3:0]  group_age_step [0:3];

    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            mac_age_step[b] = (step && mac_age[b] != 5'd31) ? mac_age[b] + 5'd1 : mac_age[b];
        end
        for (b = 0; b < 4; b = b + 1) begin
            group_age_step[b] = (step && group_rd_age[b] != 4'd15) ? group_rd_age[b] + 4'd1 : group_rd_age[b];
        end
        rd_age_step = (step && rd_age != 3'd7) ? rd_age + 3'd1 : rd_age;
    end

    always @(posedge clk) begin
        if (!local_rst_n) begin
            mac_clear_now    <= 16'hffff;
            mac_clear_step   <= 16'hffff;
            rd_clear_now     <= 1'b1;
            rd_clear_step    <= 1'b1;
            group_clear_now  <= 4'hf;
            group_clear_step <= 4'hf;
        end else begin
            for (b = 0; b < 16; b = b + 1) begin
                if (mac_issue && mac_select[b]) begin
                    mac_clear_now[b]  <= tmac <= 5'd1;
                    mac_clear_step[b] <= tmac <= 5'd2;
                end else begin
                    mac_clear_now[b]  <= mac_age_step[b] >= tmac;
                    mac_clear_step[b] <= {1'b0, mac_age_step[b]} + 6'd1 >= {1'b0, tmac};
                end
            end
            for (b = 0; b < 4; b = b + 1) begin
                if (issue_read && head_bank[3:2] == b[1:0]) begin
                    group_clear_now[b]  <= tccdl <= 4'd1;
                    group_clear_step[b] <= tccdl <= 4'd2;
                end else begin
                    group_clear_now[b]  <= group_age_step[b] >= tccdl;
                    group_clear_step[b] <= {1'b0, group_age_step[b]} + 5'd1 >= {1'b0, tccdl};
                end
            end
            if (issue_read) begin
                rd_clear_now  <= tccds <= 3'd1;
                rd_clear_step <= tccds <= 3'd2;
            end else begin
                rd_clear_now  <= rd_age_step >= tccds;
                rd_clear_step <= {1'b0, rd_age_step} + 4'd1 >= {1'b0, tccds};
            end
        end
    end

    // count queued commands of each tile
    reg  [5:0] outstanding [0:1];
    integer    t;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            outstanding[0] <= 6'd0;
            outstanding[1] <= 6'd0;
        end else begin
            for (t = 0; t < 2; t = t + 1) begin
                outstanding[t] <= outstanding[t]
                                + {5'd0, push_row_valid & (push_row_tile == t[0])}
                                + {5'd0, push_col_valid & (push_col_entry[0] == t[0])}
                                - {5'd0, row_issue & (issue_row_tile == t[0])}
                                - {5'd0, col_issue & (head_tile == t[0])};
            end
        end
    end

    // retire the oldest tile once its commands have all issued
    always @(posedge clk) begin
        if (!local_rst_n) begin
            retire      <= 1'b0;
            retire_slot <= 1'b0;
        end else begin
            retire      <= ~retire & slot_finished[retire_slot] & (outstanding[retire_slot] == 6'd0) &
                           ~(push_row_valid & (push_row_tile == retire_slot)) &
                           ~(push_col_valid & (push_col_entry[0] == retire_slot));
            retire_slot <= retire_slot ^ retire;
        end
    end

    // form the command beat
    wire        row_valid     = mac_issue | row_issue;
    wire        beat_valid    = row_valid | col_issue;
    wire [1:0]  beat_row_op   = mac_issue ? OP_MAC : act_issue ? OP_ACT : pre_issue ? OP_PRE : 2'd0;
    wire [3:0]  beat_row_bank = mac_issue ? mac_bank : row_issue ? issue_row_bank : 4'd0;
    wire [13:0] beat_row_addr = act_issue ? issue_row_addr : 14'd0;
    wire [1:0]  beat_col_op   = col_issue ? head_op : 2'd0;
    wire [3:0]  beat_col_bank = col_issue ? head_bank : 4'd0;
    wire [1:0]  beat_col_slot = issue_read ? head_slot : 2'd0;
    wire [27:0] beat_cmd      = {beat_col_slot, beat_col_bank, beat_col_op,
                                 beat_row_addr, beat_row_bank, beat_row_op};

    // Every issue step, an empty one too, passes through the port register
    // in order, so a stalled port never shortens a gap the timers counted.
    // The skid entry takes the step made while the port register stalled.
    wire port_free  = ~cmd_valid | cmd_ready;
    wire load_valid = skid_full ? skid_valid : beat_valid;
    wire load_write = skid_full ? skid_write : issue_write;
    wire pop_data   = port_free & load_valid & load_write;

    always @(posedge clk) begin
        if (!port_rst_n) begin
            cmd_valid <= 1'b0;
        end else if (port_free) begin
            cmd_valid <= load_valid;
        end
    end

    always @(posedge clk) begin
        if (!local_rst_n) begin
            port_last  <= 1'b0;
            skid_full  <= 1'b0;
            skid_valid <= 1'b0;
            skid_write <= 1'b0;
            skid_last  <= 1'b0;
        end else if (port_free) begin
            port_last <= skid_full ? skid_last : issue_last;
            skid_full <= 1'b0;
        end else if (step) begin
            skid_full  <= 1'b1;
            skid_valid <= beat_valid;
            skid_write <= issue_write;
            skid_last  <= issue_last;
        end
    end

    always @(posedge clk) begin
        if (port_free) begin
            cmd <= skid_full ? skid_cmd : beat_cmd;
        end else if (step) begin
            skid_cmd <= beat_cmd;
        end
    end

    // Buffer two words of register write data from staging. data_count
    // holds the words present, data_free those not yet claimed by an
    // issued write.
    reg        data_head;
    reg        data_tail;
    wire [1:0] data_clk;
    wire       wdata_clk;

    genvar w;
    generate
        for (w = 0; w < 2; w = w + 1) begin : g_data
            reg [255:0] word;

            gve_clock_gate u_data_gate (
                .clk       (clk),
                .enable    (broadcast_valid & (data_tail == w)),
                .scan_en   (scan_en),
                .gated_clk (data_clk[w])
            );

            always @(posedge data_clk[w]) begin
                word <= broadcast_data;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!local_rst_n) begin
            data_head  <= 1'b0;
            data_tail  <= 1'b0;
            data_count <= 2'd0;
            data_free  <= 2'd0;
        end else begin
            data_head  <= data_head ^ pop_data;
            data_tail  <= data_tail ^ broadcast_valid;
            data_count <= data_count + {1'b0, broadcast_valid} - {1'b0, pop_data};
            data_free  <= data_free + {1'b0, broadcast_valid} - {1'b0, issue_write};
        end
    end

    // Open the port data clock while a write waits at the column head or in
    // the skid entry, so that its enable does not depend on cmd_ready.
    gve_clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    ((head_valid & ~head_read) | (skid_full & skid_write)),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        if (pop_data) begin
            wdata <= data_head ? g_data[1].word : g_data[0].word;
        end
    end

    // count last reads that left the port, for the partner PC
    always @(posedge clk) begin
        if (!local_rst_n) begin
            ready_q     <= 1'b0;
            port_last_q <= 1'b0;
            last_count  <= 2'd0;
        end else begin
            ready_q     <= cmd_ready;
            port_last_q <= cmd_valid & port_last;
            last_count  <= last_count + {1'b0, port_last_q & ready_q};
        end
    end

    // send issued reads to the tag FIFO
    assign tag_push      = issue_read;
    assign tag_address   = head[11:6];
    assign tag_first     = head[5];
    assign tag_last      = head_last;
    assign tag_tile_last = head[3];

    // arm the checks
    wire checks_armed;

    gve_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (local_rst_n),
        .armed (checks_armed)
    );

    // check that a bank never has two MACs requested at once
    always @(posedge clk) begin
        if (local_rst_n && checks_armed) begin
            assert ((request_now & mac_request) == 16'd0);
        end
    end

endmodule
