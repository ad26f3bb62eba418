// ============================================================================
// ksch_issue.sv : readiness, age order, grant and command stages
// ============================================================================

module ksch_issue #(
    parameter int ENTRIES = 32
) (
    input  logic                clock,
    input  logic                reset_n,

    // settings
    input  logic                enable,
    input  logic [7:0]          turn_limit,
    input  logic [15:0]         class_mask0,
    input  logic [15:0]         class_mask1,
    input  logic [15:0]         class_mask2,
    input  logic [15:0]         class_mask3,

    // entry state
    input  logic [ENTRIES-1:0]  entry_valid,
    input  logic [ENTRIES-1:0]  entry_live,
    input  logic [ENTRIES-1:0]  entry_issued_next,
    input  logic [ENTRIES-1:0]  entry_waiting_next,
    input  logic [ENTRIES-1:0]  entry_data_ready,
    input  logic [ENTRIES-1:0]  entry_row_hit,
    input  logic [ENTRIES-1:0]  entry_write,
    input  logic [1:0]          entry_class [ENTRIES],
    input  logic [4:0]          entry_bank  [ENTRIES],
    input  logic [2:0]          entry_port  [ENTRIES],
    input  logic [21:0]         entry_key   [ENTRIES],
    input  logic [3:0]          entry_position [ENTRIES],
    input  logic [3:0]          next_position  [6],

    // allocation in this cycle
    input  logic                allocate_valid,
    input  logic [5:0]          allocate_index,
    input  logic [4:0]          allocate_bank,

    // bank state for the next cycle
    input  logic [31:0]         bank_is_open,
    input  logic [31:0]         bank_row_ok,
    input  logic [31:0]         column_ok,
    input  logic [7:0]          group_activate_ok,
    input  logic [7:0]          group_read_ok,
    input  logic [7:0]          group_read_turn_ok,
    input  logic [7:0]          group_write_ok,
    input  logic                activate_global_ok,
    input  logic                read_global_ok,
    input  logic                read_turn_ok,
    input  logic                write_global_ok,
    input  logic                write_turn_ok,
    input  logic                hold,
    input  logic                sequencer_valid,
    input  logic [2:0]          sequencer_op,
    input  logic [3:0]          sequencer_cid,

    // landing slots
    input  logic                slot_ok,
    input  logic                read_block,

    // command stage
    output logic                command_valid,
    output logic [2:0]          command_op,
    output logic [5:0]          command_entry,
    output logic [ENTRIES-1:0]  command_read_entry,
    output logic [ENTRIES-1:0]  command_write_entry,
    output logic [4:0]          command_bank,
    output logic [21:0]         command_key,
    output logic [2:0]          command_port,
    output logic [3:0]          command_position,
    input  logic [3:0]          command_open_cid,

    // payload of the command stage entry
    input  logic [6:0]          payload_column,
    input  logic [5:0]          payload_line,
    input  logic [2:0]          payload_port,
    input  logic [3:0]          payload_position,

    // command to the launch registers
    output logic                launch_valid,
    output logic [2:0]          launch_op,
    output logic [3:0]          launch_cid,
    output logic [2:0]          launch_group,
    output logic [1:0]          launch_bank,
    output logic [17:0]         launch_row,
    output logic [6:0]          launch_column,
    output logic [5:0]          launch_line,
    output logic [2:0]          launch_port,
    output logic [3:0]          launch_position
);

    // command codes
    localparam logic [2:0] OP_ACT  = 3'd1;
    localparam logic [2:0] OP_RD   = 3'd2;
    localparam logic [2:0] OP_WR   = 3'd3;
    localparam logic [2:0] OP_PRE  = 3'd4;

    localparam int PAIRS       = ENTRIES * (ENTRIES - 1) / 2;

    // bit of the pair of entries high > low in a triangle matrix
    function automatic int pair(int high, int low);
        return high * (high - 1) / 2 + low;
    endfunction

    // ------------------------------------------------------------------------
    // Readiness for the next cycle
    // ------------------------------------------------------------------------

    // Each relation between two entries is kept once, for the pair
    // high > low. The age bit says that low is older than high.
    logic [PAIRS-1:0]   loop_age_q;
    logic [PAIRS-1:0]   same_bank_q;
    logic [ENTRIES-1:0] older_row     [ENTRIES];
    logic [ENTRIES-1:0] same_bank_row [ENTRIES];

    // rows of the full matrices
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int other = 0; other < ENTRIES; other++) begin
                if (other < entry) begin
                    older_row[entry][other]     = loop_age_q[pair(entry, other)];
                    same_bank_row[entry][other] = same_bank_q[pair(entry, other)];
                end else if (other > entry) begin
                    older_row[entry][other]     = !loop_age_q[pair(other, entry)];
                    same_bank_row[entry][other] = same_bank_q[pair(other, entry)];
                end else begin
                    older_row[entry][other]     = 1'b0;
                    same_bank_row[entry][other] = 1'b1;
                end
            end
        end
    end

    logic [ENTRIES-1:0] common_ready;
    logic [ENTRIES-1:0] bank_open;
    logic [ENTRIES-1:0] activate_ready;
    logic [ENTRIES-1:0] precharge_ready;
    logic [ENTRIES-1:0] read_timing;
    logic [ENTRIES-1:0] read_turn;
    logic [ENTRIES-1:0] read_other;
    logic [ENTRIES-1:0] write_timing;
    logic [ENTRIES-1:0] column_ready;
    logic [ENTRIES-1:0] base_ready;
    logic [ENTRIES-1:0] column_pending;
    logic [ENTRIES-1:0] active;
    logic [ENTRIES-1:0] bank_busy;
    logic [ENTRIES-1:0] row_allowed;
    logic [ENTRIES-1:0] activate_timing;
    logic [ENTRIES-1:0] precharge_timing;
    logic [ENTRIES-1:0] hit_pending;
    logic [ENTRIES-1:0] older_hit_pending;
    logic [ENTRIES-1:0] miss_pending;
    logic [ENTRIES-1:0] older_miss_pending;
    logic [ENTRIES-1:0] other_hit_pending;
    logic [ENTRIES-1:0] port_blocked;
    logic [ENTRIES-1:0] column_wanted;
    logic [ENTRIES-1:0] oldest_column;
    logic [ENTRIES-1:0] column_wanted_q;
    logic [ENTRIES-1:0] timed_read;
    logic [ENTRIES-1:0] timed_write;
    logic [ENTRIES-1:0] timed_read_q;
    logic [ENTRIES-1:0] timed_write_q;
    logic [ENTRIES-1:0] held_read;
    logic [ENTRIES-1:0] held_write;
    logic [ENTRIES-1:0] held_read_q;
    logic [ENTRIES-1:0] held_write_q;
    logic               last_read;
    logic               last_write;

    logic               turn_block_q;
    logic               turn_block_write_q;
    logic [7:0]         turn_count_q;
    logic               turn_direction_q;
    logic               stuck_read;
    logic               stuck_write;
    logic               stuck_read_q;
    logic               stuck_write_q;
    logic               block_reads;
    logic               stuck_direction_wanted;
    logic               stuck_direction_wanted_q;
    logic               block_writes;
    logic [ENTRIES-1:0] oldest_column_q;
    logic               oldest_same_q;

    // Active entries could issue their column command once the bank allows.
    // Only an active row hit holds the row against younger misses. A hit
    // held by a hazard, missing write data or an older request of its port
    // would hold every other request of the bank behind it.
    assign column_pending = entry_live & ~entry_issued_next;
    assign active         = column_pending
                          & ~entry_waiting_next
                          & ((entry_write & entry_data_ready) | (~entry_write & ~port_blocked));
    assign hit_pending  = active & entry_row_hit;
    assign miss_pending = active & ~entry_row_hit;

    // an older request of the same port has not issued its column command
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            port_blocked[entry] = entry_position[entry] != next_position[entry_port[entry]];
        end
    end

    // bank and timer state of each entry
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            logic [4:0] bank;
            logic [2:0] group;
            bank  = entry_bank[entry];
            group = bank[4:2];

            bank_open[entry]         = bank_is_open[bank];
            older_hit_pending[entry]  = |(older_row[entry] & same_bank_row[entry] & hit_pending);
            older_miss_pending[entry] = |(older_row[entry] & same_bank_row[entry] & miss_pending);
            other_hit_pending[entry]  = |(same_bank_row[entry] & column_pending & entry_row_hit);
            bank_busy[entry]          = |(same_bank_row[entry] & active);

            // The bank's row flag is the ACT timing while it is closed and
            // the PRE timing while it is open.
            activate_timing[entry]  = !bank_open[entry]
                                   && bank_row_ok[bank]
                                   && group_activate_ok[group]
                                   && activate_global_ok;
            precharge_timing[entry] = bank_open[entry]
                                   && !entry_row_hit[entry]
                                   && bank_row_ok[bank]
                                   && !older_hit_pending[entry];
            read_timing[entry]  = column_ok[bank] && group_read_ok[group] && read_global_ok;
            read_turn[entry]    = group_read_turn_ok[group] && read_turn_ok;
            write_timing[entry] = column_ok[bank] && group_write_ok[group] && write_global_ok;
        end
    end

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            common_ready[entry] = column_pending[entry]
                               && !entry_waiting_next[entry]
                               && (!entry_write[entry] || entry_data_ready[entry])
                               && enable
                               && !hold;

            // A read behind an older request of its own port may open its row
            // only while no request that can go on is on the same bank, else
            // it would take the bank from that request again and again.
            row_allowed[entry] = entry_write[entry] || !port_blocked[entry] || !bank_busy[entry];

            // Such a read also leaves an open row alone while another pending
            // entry hits it. Two of them on one bank would otherwise open and
            // close it for as long as neither could send its RD.
            activate_ready[entry]  = activate_timing[entry] && row_allowed[entry];
            precharge_ready[entry] = precharge_timing[entry]
                                  && row_allowed[entry]
                                  && (entry_write[entry] || !port_blocked[entry] || !other_hit_pending[entry]);
            read_other[entry]      = slot_ok && !read_block && !port_blocked[entry];

            if (entry_write[entry]) begin
                column_ready[entry] = write_timing[entry] && write_turn_ok && !block_writes;
            end else begin
                column_ready[entry] = read_timing[entry] && read_turn[entry] && read_other[entry] && !block_reads;
            end
            // An older active miss on the bank holds the younger hits, which
            // would otherwise keep its PRE timer loaded until a refresh.
            column_ready[entry] = column_ready[entry] && entry_row_hit[entry] && !older_miss_pending[entry];

            base_ready[entry] = common_ready[entry]
                             && (activate_ready[entry] || precharge_ready[entry] || column_ready[entry]);
        end
    end

    // ------------------------------------------------------------------------
    // Turnaround limit
    // ------------------------------------------------------------------------

    // The oldest entry that wants a column command is stuck when only the
    // read-write turnaround holds it. After turn_limit such cycles the other
    // direction stops until a column command of its own direction issues.
    // A read behind an older request of its own port waits for that
    // request, not for turnaround, so only the reads that their port allows
    // take part. Which entries want a column command and which are held by
    // turnaround alone are registered first, and the oldest of them is found
    // in the next cycle, which keeps the age compare out of the command's
    // cycle.
    assign column_wanted = common_ready & entry_row_hit & ~older_miss_pending
                         & (entry_write | ~port_blocked);

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            timed_read[entry]  = column_wanted[entry] && !entry_write[entry]
                              && read_timing[entry] && read_other[entry];
            timed_write[entry] = column_wanted[entry] && entry_write[entry]
                              && write_timing[entry];
            held_read[entry]   = timed_read[entry] && !read_turn[entry];
            held_write[entry]  = timed_write[entry] && !write_turn_ok;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            column_wanted_q <= '0;
            timed_read_q    <= '0;
            timed_write_q   <= '0;
            held_read_q     <= '0;
            held_write_q    <= '0;
        end else begin
            column_wanted_q <= column_wanted;
            timed_read_q    <= timed_read;
            timed_write_q   <= timed_write;
            held_read_q     <= held_read;
            held_write_q    <= held_write;
        end
    end

    // The readiness does not see the grant of its own cycle, which the
    // command stage now holds. After an RD or WR the turnaround of the other
    // direction runs for at least one more cycle, however free the readiness
    // reads it.
    assign last_read  = command_valid && command_op == OP_RD;
    assign last_write = command_valid && command_op == OP_WR;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            oldest_column[entry] = column_wanted_q[entry] && !(|(column_wanted_q & older_row[entry]));
        end
        stuck_read  = |(oldest_column & (held_read_q | (timed_read_q & {ENTRIES{last_write}})));
        stuck_write = |(oldest_column & (held_write_q | (timed_write_q & {ENTRIES{last_read}})));
    end

    // The block ends when a column command of the stuck direction issues,
    // or when no entry of that direction wants one any more. An entry whose
    // row was closed under it would otherwise hold the other direction, and
    // a row hit of that direction could hold its PRE, for ever.
    assign stuck_direction_wanted = |(column_wanted & (turn_block_write_q ? entry_write : ~entry_write));
    assign block_reads            = turn_block_q && turn_block_write_q;
    assign block_writes           = turn_block_q && !turn_block_write_q;

    // The stuck flags are registered, which delays the count by two cycles
    // and the end of a block by one. The count is kept while the same entry
    // stays the oldest column command, held or not, and cleared when another
    // entry takes its place.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stuck_read_q             <= 1'b0;
            stuck_write_q            <= 1'b0;
            stuck_direction_wanted_q <= 1'b1;
            oldest_column_q          <= '0;
            oldest_same_q            <= 1'b0;
        end else begin
            stuck_read_q             <= stuck_read;
            stuck_write_q            <= stuck_write;
            stuck_direction_wanted_q <= stuck_direction_wanted;
            oldest_column_q          <= oldest_column;
            oldest_same_q            <= |(oldest_column & oldest_column_q);
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            turn_block_q       <= 1'b0;
            turn_block_write_q <= 1'b0;
            turn_count_q       <= '0;
            turn_direction_q   <= 1'b0;
        end else if (turn_block_q) begin
            if ((command_valid && command_op == (turn_block_write_q ? OP_WR : OP_RD)) || !stuck_direction_wanted_q) begin
                turn_block_q <= 1'b0;
                turn_count_q <= '0;
            end
        end else if ((stuck_read_q || stuck_write_q) && oldest_same_q && turn_direction_q == stuck_write_q) begin
            if (turn_count_q >= turn_limit) begin
                turn_block_q       <= 1'b1;
                turn_block_write_q <= stuck_write_q;
            end else begin
                turn_count_q <= turn_count_q + 8'd1;
            end
        end else if (stuck_read_q || stuck_write_q) begin
            turn_direction_q <= stuck_write_q;
            turn_count_q     <= 8'd1;
        end else if (!oldest_same_q) begin
            turn_count_q <= 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Issue loop
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] loop_ready_q;
    logic [ENTRIES-1:0] loop_column_q;
    logic [ENTRIES-1:0] loop_activate_q;
    logic               loop_kind_column_q;
    logic               loop_kind_activate_q;
    logic [3:0]         loop_class_ok_q;
    logic [3:0]         loop_slot_q;

    logic [ENTRIES-1:0] ready_now;
    logic [ENTRIES-1:0] eligible;
    logic               any_eligible;
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] grant;
    logic               any_grant;
    logic               loop_kind_bank_valid_q;
    logic [4:0]         loop_kind_bank_q;
    logic               loop_older_bank_valid_q;
    logic [4:0]         loop_older_bank_q;
    logic               granted_column;
    logic               granted_activate;
    logic               granted_write;
    logic [5:0]         granted_index;
    logic [4:0]         granted_bank;
    logic [21:0]        granted_key;
    logic [2:0]         granted_port;
    logic [3:0]         granted_position;
    logic [2:0]         granted_op;
    logic               issued_now;
    logic [3:0]         slot_next;
    logic [3:0]         class_ok_next;

    // The readiness was computed before the last grant, and its bank state
    // before the one ahead of it. The kind of the last grant masks every
    // command of the same kind, and the banks of the last two grants mask
    // every entry on them.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            ready_now[entry] = loop_ready_q[entry]
                            && !(loop_kind_column_q && loop_column_q[entry])
                            && !(loop_kind_activate_q && loop_activate_q[entry])
                            && !(loop_kind_bank_valid_q && entry_bank[entry] == loop_kind_bank_q)
                            && !(loop_older_bank_valid_q && entry_bank[entry] == loop_older_bank_q);
        end
    end

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            eligible[entry] = ready_now[entry] && loop_class_ok_q[entry_class[entry]];
        end
    end

    assign any_eligible = |eligible;
    assign candidate    = any_eligible ? eligible : ready_now;

    // oldest candidate
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            grant[entry] = candidate[entry] && !(|(candidate & older_row[entry]));
        end
    end

    assign any_grant = |candidate;

    // weight slot
    assign issued_now = any_grant || sequencer_valid;
    assign slot_next  = issued_now ? loop_slot_q + 4'd1 : loop_slot_q;

    always_comb begin
        class_ok_next[0] = class_mask0[slot_next];
        class_ok_next[1] = class_mask1[slot_next];
        class_ok_next[2] = class_mask2[slot_next];
        class_ok_next[3] = class_mask3[slot_next];
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            loop_ready_q            <= '0;
            loop_column_q           <= '0;
            loop_activate_q         <= '0;
            loop_kind_column_q      <= 1'b0;
            loop_kind_activate_q    <= 1'b0;
            loop_kind_bank_valid_q  <= 1'b0;
            loop_kind_bank_q        <= '0;
            loop_older_bank_valid_q <= 1'b0;
            loop_older_bank_q       <= '0;
            loop_class_ok_q         <= 4'hF;
            loop_slot_q             <= '0;
        end else begin
            loop_ready_q            <= base_ready;
            loop_column_q           <= entry_row_hit;
            loop_activate_q         <= ~bank_open;
            loop_kind_column_q      <= |(grant & loop_column_q);
            loop_kind_activate_q    <= |(grant & loop_activate_q);
            loop_kind_bank_valid_q  <= any_grant;
            loop_kind_bank_q        <= granted_bank;
            loop_older_bank_valid_q <= loop_kind_bank_valid_q;
            loop_older_bank_q       <= loop_kind_bank_q;
            loop_class_ok_q         <= class_ok_next;
            loop_slot_q             <= slot_next;
        end
    end

    // ------------------------------------------------------------------------
    // Order matrices, written on allocation
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] bank_match;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            bank_match[entry] = entry_bank[entry] == allocate_bank;
        end
    end

    // The new entry is younger than every valid entry.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            loop_age_q  <= '0;
            same_bank_q <= '0;
        end else if (allocate_valid) begin
            for (int high = 1; high < ENTRIES; high++) begin
                for (int low = 0; low < ENTRIES - 1; low++) begin
                    if (low < high && 6'(high) == allocate_index) begin
                        loop_age_q[pair(high, low)]  <= entry_valid[low];
                        same_bank_q[pair(high, low)] <= bank_match[low];
                    end
                    if (low < high && 6'(low) == allocate_index) begin
                        loop_age_q[pair(high, low)]  <= 1'b0;
                        same_bank_q[pair(high, low)] <= bank_match[high];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command stage
    // ------------------------------------------------------------------------


    always_comb begin
        granted_column   = |(grant & loop_column_q);
        granted_activate = |(grant & loop_activate_q);
        granted_write    = |(grant & entry_write);
        granted_index    = '0;
        granted_bank     = '0;
        granted_key      = '0;
        granted_port     = '0;
        granted_position = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (grant[entry]) begin
                granted_position = granted_position | entry_position[entry];
                granted_index    = granted_index | 6'(entry);
                granted_bank     = granted_bank | entry_bank[entry];
                granted_key      = granted_key | entry_key[entry];
                granted_port     = granted_port | entry_port[entry];
            end
        end

        if (granted_column) begin
            granted_op = granted_write ? OP_WR : OP_RD;
        end else if (granted_activate) begin
            granted_op = OP_ACT;
        end else begin
            granted_op = OP_PRE;
        end
    end

    logic        command_valid_q;
    logic [2:0]  command_op_q;
    logic [5:0]  command_entry_q;
    logic [4:0]  command_bank_q;
    logic [21:0] command_key_q;
    logic [2:0]  command_port_q;
    logic [3:0]  command_position_q;
    logic [ENTRIES-1:0] command_read_entry_q;
    logic [ENTRIES-1:0] command_write_entry_q;

    // The sequencer sends only while every entry is held, so it never meets
    // a grant here.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            command_valid_q    <= 1'b0;
            command_op_q       <= '0;
            command_entry_q    <= '0;
            command_bank_q     <= '0;
            command_key_q      <= '0;
            command_port_q     <= '0;
            command_position_q <= '0;
        end else if (any_grant) begin
            command_valid_q    <= 1'b1;
            command_op_q       <= granted_op;
            command_entry_q    <= granted_index;
            command_bank_q     <= granted_bank;
            command_key_q      <= granted_key;
            command_port_q     <= granted_port;
            command_position_q <= granted_position;
        end else begin
            command_valid_q    <= sequencer_valid;
            command_op_q       <= sequencer_valid ? sequencer_op : 3'd0;
            command_entry_q    <= '0;
            command_bank_q     <= '0;
            command_key_q      <= {sequencer_cid, 18'd0};
            command_port_q     <= '0;
            command_position_q <= '0;
        end
    end

    // The issued column command also leaves as one flag an entry, read and
    // write apart, so that the queue's next entry state does not wait for
    // the decode of the command's operation and entry number. The queue
    // checks in every cycle that the flags equal that decode.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            command_read_entry_q  <= '0;
            command_write_entry_q <= '0;
        end else begin
            command_read_entry_q  <= grant & loop_column_q & ~entry_write;
            command_write_entry_q <= grant & loop_column_q & entry_write;
        end
    end

    assign command_read_entry  = command_read_entry_q;
    assign command_write_entry = command_write_entry_q;
    assign command_valid    = command_valid_q;
    assign command_op       = command_op_q;
    assign command_entry    = command_entry_q;
    assign command_bank     = command_bank_q;
    assign command_key      = command_key_q;
    assign command_port     = command_port_q;
    assign command_position = command_position_q;

    // ------------------------------------------------------------------------
    // Launch stage, payload read in the command stage
    // ------------------------------------------------------------------------

    logic        launch_valid_q;
    logic [2:0]  launch_op_q;
    logic [4:0]  launch_bank_q;
    logic [21:0] launch_key_q;
    logic        uses_bank;
    logic        uses_row;
    logic        uses_column;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            launch_valid_q <= 1'b0;
            launch_op_q    <= '0;
            launch_bank_q  <= '0;
            launch_key_q   <= '0;
        end else begin
            launch_valid_q <= command_valid_q;
            launch_op_q    <= command_op_q;
            launch_bank_q  <= command_bank_q;
            launch_key_q   <= command_key_q;
            if (command_op_q == OP_PRE) begin
                launch_key_q[21:18] <= command_open_cid;
            end
        end
    end

    // fields each command uses
    assign uses_bank   = launch_op_q == OP_ACT || launch_op_q == OP_RD || launch_op_q == OP_WR || launch_op_q == OP_PRE;
    assign uses_row    = launch_op_q == OP_ACT;
    assign uses_column = launch_op_q == OP_RD || launch_op_q == OP_WR;

    assign launch_valid    = launch_valid_q;
    assign launch_op       = launch_op_q;
    assign launch_cid      = launch_key_q[21:18];
    assign launch_group    = uses_bank ? launch_bank_q[4:2] : 3'd0;
    assign launch_bank     = uses_bank ? launch_bank_q[1:0] : 2'd0;
    assign launch_row      = uses_row ? launch_key_q[17:0] : 18'd0;
    assign launch_column   = uses_column ? payload_column : 7'd0;
    assign launch_line     = payload_line;
    assign launch_port     = payload_port;
    assign launch_position = payload_position;

endmodule
