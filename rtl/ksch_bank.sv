// ============================================================================
// ksch_bank.sv : bank state, DDR5 timers, refresh sequencer
// ============================================================================

module ksch_bank (
    input  logic        clock,
    input  logic        reset_n,

    // settings
    input  logic [15:0] cid_mask,
    input  logic [5:0]  t_rcd,
    input  logic [5:0]  t_rp,
    input  logic [5:0]  t_ras,
    input  logic [5:0]  t_rtp,
    input  logic [5:0]  t_wr,
    input  logic [5:0]  write_latency,
    input  logic [5:0]  t_ccd_s,
    input  logic [5:0]  t_ccd_l,
    input  logic [5:0]  t_ccd_l_wr,
    input  logic [5:0]  t_rrd_s,
    input  logic [5:0]  t_rrd_l,
    input  logic [5:0]  t_faw,
    input  logic [5:0]  t_wtr_s,
    input  logic [5:0]  t_wtr_l,
    input  logic [5:0]  t_rtw,
    input  logic [9:0]  t_rfc,
    input  logic [7:0]  t_rfc_dlr,
    input  logic [12:0] t_refi,

    // command stage
    input  logic        command_valid,
    input  logic [2:0]  command_op,
    input  logic [4:0]  command_bank,
    input  logic [21:0] command_key,

    // chip ID open on the command stage bank
    output logic [3:0]  command_open_cid,

    // open row of one bank, for a new entry
    input  logic [4:0]  lookup_bank,
    output logic        lookup_open,
    output logic [21:0] lookup_key,

    // may issue in the next cycle
    output logic [31:0] bank_is_open,
    output logic [31:0] bank_row_ok,
    output logic [31:0] column_ok,
    output logic [7:0]  group_activate_ok,
    output logic [7:0]  group_read_ok,
    output logic [7:0]  group_read_turn_ok,
    output logic [7:0]  group_write_ok,
    output logic        activate_global_ok,
    output logic        read_global_ok,
    output logic        read_turn_ok,
    output logic        write_global_ok,
    output logic        write_turn_ok,

    // sequencer
    output logic        hold,
    output logic        sequencer_valid,
    output logic [2:0]  sequencer_op,
    output logic [3:0]  sequencer_cid,
    output logic        init_done,
    output logic        refresh_active
);

    // command codes
    localparam logic [2:0] OP_ACT  = 3'd1;
    localparam logic [2:0] OP_RD   = 3'd2;
    localparam logic [2:0] OP_WR   = 3'd3;
    localparam logic [2:0] OP_PRE  = 3'd4;
    localparam logic [2:0] OP_PREA = 3'd5;
    localparam logic [2:0] OP_REF  = 3'd6;

    localparam logic [10:0] QUIET_CYCLES = 11'd1152;

    // sequencer states
    typedef enum logic [2:0] {
        STATE_QUIET,
        STATE_INIT_PREA,
        STATE_PRECHARGE_WAIT,
        STATE_RUN,
        STATE_DRAIN,
        STATE_REFRESH_PREA,
        STATE_REFRESH,
        STATE_REFRESH_WAIT
    } state_t;

    // Timers hold the cycles left until their command may issue. A command
    // seen in the command stage was granted one cycle earlier, so it loads
    // its rule minus two. A timer that only one rule loads takes the load
    // as it is, because the rule allows the command only once the timer has
    // run out.
    function automatic logic [6:0] count_down(input logic [6:0] current);
        return (current == 7'd0) ? 7'd0 : current - 7'd1;
    endfunction

    function automatic logic [6:0] rule_load(input logic [6:0] rule);
        return (rule > 7'd2) ? rule - 7'd2 : 7'd0;
    endfunction

    logic        is_activate;
    logic        is_read;
    logic        is_write;
    logic        is_precharge;
    logic        is_precharge_all;
    logic [2:0]  command_group;
    logic [3:0]  command_cid;

    logic [6:0]  load_rcd;
    logic [6:0]  load_rp;
    logic [6:0]  load_ras;
    logic [6:0]  load_rtp;
    logic [6:0]  load_write_recovery;
    logic [6:0]  load_ccd_s;
    logic [6:0]  load_ccd_l;
    logic [6:0]  load_ccd_l_wr;
    logic [6:0]  load_rrd_s;
    logic [6:0]  load_rrd_l;
    logic [6:0]  load_faw;
    logic [6:0]  load_wtr_s;
    logic [6:0]  load_wtr_l;
    logic [6:0]  load_rtw;
    logic [6:0]  load_precharge;

    logic        bank_open_q       [32];
    logic [21:0] bank_key_q        [32];
    logic [6:0]  access_timer_q    [32];
    logic [6:0]  precharge_timer_q [32];
    logic        bank_open_d       [32];
    logic [21:0] bank_key_d        [32];
    logic [6:0]  access_timer_d    [32];
    logic [6:0]  precharge_timer_d [32];

    logic [6:0]  group_activate_q  [8];
    logic [6:0]  group_read_q      [8];
    logic [6:0]  group_read_turn_q [8];
    logic [6:0]  group_write_q     [8];
    logic [6:0]  group_activate_d  [8];
    logic [6:0]  group_read_d      [8];
    logic [6:0]  group_read_turn_d [8];
    logic [6:0]  group_write_d     [8];

    logic [6:0]  global_activate_q;
    logic [6:0]  global_read_q;
    logic [6:0]  global_read_turn_q;
    logic [6:0]  global_write_q;
    logic [6:0]  global_write_turn_q;
    logic [6:0]  global_activate_d;
    logic [6:0]  global_read_d;
    logic [6:0]  global_read_turn_d;
    logic [6:0]  global_write_d;
    logic [6:0]  global_write_turn_d;

    logic [6:0]  faw_q [4];
    logic [6:0]  faw_d [4];
    logic [1:0]  faw_pointer_q;
    logic [1:0]  faw_pointer_d;

    logic        all_precharge_done;

    // command decode
    assign is_activate      = command_valid && command_op == OP_ACT;
    assign is_read          = command_valid && command_op == OP_RD;
    assign is_write         = command_valid && command_op == OP_WR;
    assign is_precharge     = command_valid && command_op == OP_PRE;
    assign is_precharge_all = command_valid && command_op == OP_PREA;
    assign command_group    = command_bank[4:2];
    assign command_cid      = command_key[21:18];

    // loads of each rule
    assign load_rcd            = rule_load({1'b0, t_rcd});
    assign load_rp             = rule_load({1'b0, t_rp});
    assign load_ras            = rule_load({1'b0, t_ras});
    assign load_rtp            = rule_load({1'b0, t_rtp});
    assign load_write_recovery = {1'b0, write_latency} + {1'b0, t_wr};
    assign load_ccd_s          = rule_load({1'b0, t_ccd_s});
    assign load_ccd_l          = rule_load({1'b0, t_ccd_l});
    assign load_ccd_l_wr       = rule_load({1'b0, t_ccd_l_wr});
    assign load_rrd_s          = rule_load({1'b0, t_rrd_s});
    assign load_rrd_l          = rule_load({1'b0, t_rrd_l});
    assign load_faw            = rule_load({1'b0, t_faw});
    assign load_wtr_s          = {1'b0, write_latency} + {1'b0, t_wtr_s};
    assign load_wtr_l          = {1'b0, write_latency} + {1'b0, t_wtr_l};
    assign load_rtw            = rule_load({1'b0, t_rtw});

    // Three rules load the PRE timer, so it keeps the larger value.
    always_comb begin
        if (is_activate) begin
            load_precharge = load_ras;
        end else if (is_read) begin
            load_precharge = load_rtp;
        end else begin
            load_precharge = load_write_recovery;
        end
    end

    // per-bank next state
    always_comb begin
        for (int bank = 0; bank < 32; bank++) begin
            logic       on_bank;
            logic [6:0] precharge_left;
            on_bank        = command_bank == 5'(bank);
            precharge_left = count_down(precharge_timer_q[bank]);

            bank_open_d[bank] = bank_open_q[bank];
            bank_key_d[bank]  = bank_key_q[bank];
            if (is_activate && on_bank) begin
                bank_open_d[bank] = 1'b1;
                bank_key_d[bank]  = command_key;
            end
            if (is_precharge && on_bank) begin
                bank_open_d[bank] = 1'b0;
            end
            if (is_precharge_all && bank_key_q[bank][21:18] == command_cid) begin
                bank_open_d[bank] = 1'b0;
            end

            // One timer serves ACT while the bank is closed and RD or WR
            // while it is open.
            if (is_activate && on_bank) begin
                access_timer_d[bank] = load_rcd;
            end else if (is_precharge && on_bank) begin
                access_timer_d[bank] = load_rp;
            end else begin
                access_timer_d[bank] = count_down(access_timer_q[bank]);
            end

            if ((is_activate || is_read || is_write) && on_bank && load_precharge > precharge_left) begin
                precharge_timer_d[bank] = load_precharge;
            end else begin
                precharge_timer_d[bank] = precharge_left;
            end

            // The flags come from the registers alone. The issue unit masks
            // the banks of the two commands not yet counted in them.
            bank_is_open[bank] = bank_open_q[bank];
            bank_row_ok[bank]  = bank_open_q[bank] ? precharge_timer_q[bank] <= 7'd1
                                                   : access_timer_q[bank] <= 7'd1;
            column_ok[bank] = access_timer_q[bank] <= 7'd1;
        end
    end

    // per-group next state
    always_comb begin
        for (int group = 0; group < 8; group++) begin
            logic on_group;
            on_group = command_group == 3'(group);

            group_activate_d[group]  = (is_activate && on_group) ? load_rrd_l : count_down(group_activate_q[group]);
            group_read_d[group]      = (is_read && on_group) ? load_ccd_l : count_down(group_read_q[group]);
            group_read_turn_d[group] = (is_write && on_group) ? load_wtr_l : count_down(group_read_turn_q[group]);
            group_write_d[group]     = (is_write && on_group) ? load_ccd_l_wr : count_down(group_write_q[group]);

            group_activate_ok[group]  = (is_activate && on_group) ? load_rrd_l == 7'd0 : group_activate_q[group] <= 7'd1;
            group_read_ok[group]      = (is_read && on_group) ? load_ccd_l == 7'd0 : group_read_q[group] <= 7'd1;
            group_read_turn_ok[group] = (is_write && on_group) ? load_wtr_l == 7'd0 : group_read_turn_q[group] <= 7'd1;
            group_write_ok[group]     = (is_write && on_group) ? load_ccd_l_wr == 7'd0 : group_write_q[group] <= 7'd1;
        end
    end

    // subchannel next state
    always_comb begin
        global_activate_d   = is_activate ? load_rrd_s : count_down(global_activate_q);
        global_read_d       = is_read ? load_ccd_s : count_down(global_read_q);
        global_read_turn_d  = is_write ? load_wtr_s : count_down(global_read_turn_q);
        global_write_d      = is_write ? load_ccd_s : count_down(global_write_q);
        global_write_turn_d = is_read ? load_rtw : count_down(global_write_turn_q);

        // Four-activate window: one timer per ACT of the last four. The next
        // ACT overwrites the oldest, so it waits for that one to run out.
        for (int slot = 0; slot < 4; slot++) begin
            faw_d[slot] = (is_activate && faw_pointer_q == 2'(slot)) ? load_faw : count_down(faw_q[slot]);
        end
        faw_pointer_d = is_activate ? faw_pointer_q + 2'd1 : faw_pointer_q;

        activate_global_ok = (is_activate ? load_rrd_s == 7'd0 : global_activate_q <= 7'd1)
                          && faw_d[faw_pointer_d] == 7'd0;
        read_global_ok  = is_read ? load_ccd_s == 7'd0 : global_read_q <= 7'd1;
        read_turn_ok    = is_write ? load_wtr_s == 7'd0 : global_read_turn_q <= 7'd1;
        write_global_ok = is_write ? load_ccd_s == 7'd0 : global_write_q <= 7'd1;
        write_turn_ok   = is_read ? load_rtw == 7'd0 : global_write_turn_q <= 7'd1;
    end

    // A PRE goes to the chip ID whose row is open, not the requester's.
    assign command_open_cid = bank_key_q[command_bank][21:18];

    // Lookup for allocation. The new entry must see this cycle's command, so
    // the command is decoded again here for the looked-up bank alone, which
    // keeps the lookup off the next-state logic of all 32 banks.
    logic       lookup_on_bank;
    logic [3:0] lookup_cid;

    assign lookup_on_bank = command_bank == lookup_bank;
    assign lookup_cid     = bank_key_q[lookup_bank][21:18];

    always_comb begin
        lookup_open = bank_open_q[lookup_bank];
        lookup_key  = bank_key_q[lookup_bank];
        if (is_activate && lookup_on_bank) begin
            lookup_open = 1'b1;
            lookup_key  = command_key;
        end
        if (is_precharge && lookup_on_bank) begin
            lookup_open = 1'b0;
        end
        if (is_precharge_all && lookup_cid == command_cid) begin
            lookup_open = 1'b0;
        end
    end

    // bank and timer registers
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            for (int bank = 0; bank < 32; bank++) begin
                bank_open_q[bank]       <= 1'b0;
                bank_key_q[bank]        <= '0;
                access_timer_q[bank]    <= '0;
                precharge_timer_q[bank] <= '0;
            end
            for (int group = 0; group < 8; group++) begin
                group_activate_q[group]  <= '0;
                group_read_q[group]      <= '0;
                group_read_turn_q[group] <= '0;
                group_write_q[group]     <= '0;
            end
            for (int slot = 0; slot < 4; slot++) begin
                faw_q[slot] <= '0;
            end
            faw_pointer_q       <= '0;
            global_activate_q   <= '0;
            global_read_q       <= '0;
            global_read_turn_q  <= '0;
            global_write_q      <= '0;
            global_write_turn_q <= '0;
        end else begin
            for (int bank = 0; bank < 32; bank++) begin
                bank_open_q[bank]       <= bank_open_d[bank];
                bank_key_q[bank]        <= bank_key_d[bank];
                access_timer_q[bank]    <= access_timer_d[bank];
                precharge_timer_q[bank] <= precharge_timer_d[bank];
            end
            for (int group = 0; group < 8; group++) begin
                group_activate_q[group]  <= group_activate_d[group];
                group_read_q[group]      <= group_read_d[group];
                group_read_turn_q[group] <= group_read_turn_d[group];
                group_write_q[group]     <= group_write_d[group];
            end
            for (int slot = 0; slot < 4; slot++) begin
                faw_q[slot] <= faw_d[slot];
            end
            faw_pointer_q       <= faw_pointer_d;
            global_activate_q   <= global_activate_d;
            global_read_q       <= global_read_d;
            global_read_turn_q  <= global_read_turn_d;
            global_write_q      <= global_write_d;
            global_write_turn_q <= global_write_turn_d;
        end
    end

    // ------------------------------------------------------------------------
    // Refresh and initialization sequencer
    // ------------------------------------------------------------------------

    state_t      state_q;
    logic [10:0] wait_q;
    logic [3:0]  cid_q;
    logic [12:0] interval_q;
    logic        hold_q;
    logic        sequencer_valid_q;
    logic [2:0]  sequencer_op_q;
    logic [3:0]  sequencer_cid_q;
    logic        init_done_q;
    logic        more_populated;
    logic [15:0] round_mask_q;
    logic [7:0]  ref_spacing_q;
    logic [3:0]  ref_cid_q;
    logic        ref_spacing_wait;

    // a populated chip ID above the current one
    assign more_populated = (round_mask_q & ~((16'd2 << cid_q) - 16'd1)) != 16'd0;

    // T_RFC_DLR from the last REF, which can lie in the round before
    assign ref_spacing_wait = ref_spacing_q != 8'd0 && ref_cid_q != cid_q;

    always_comb begin
        all_precharge_done = 1'b1;
        for (int bank = 0; bank < 32; bank++) begin
            if (precharge_timer_q[bank] != 7'd0) begin
                all_precharge_done = 1'b0;
            end
        end
    end

    // The hold reaches the readiness registers one cycle after it rises, and
    // a command granted in that cycle reaches the timers two cycles later, so
    // the drain waits three cycles before it looks at the timers.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            state_q           <= STATE_QUIET;
            wait_q            <= QUIET_CYCLES;
            cid_q             <= '0;
            interval_q        <= '0;
            hold_q            <= 1'b1;
            sequencer_valid_q <= 1'b0;
            sequencer_op_q    <= '0;
            sequencer_cid_q   <= '0;
            init_done_q       <= 1'b0;
            round_mask_q      <= '0;
            ref_spacing_q     <= '0;
            ref_cid_q         <= '0;
        end else begin
            sequencer_valid_q <= 1'b0;
            sequencer_op_q    <= '0;
            sequencer_cid_q   <= '0;

            if (init_done_q) begin
                interval_q <= interval_q + 13'd1;
            end

            if (ref_spacing_q != 8'd0) begin
                ref_spacing_q <= ref_spacing_q - 8'd1;
            end

            case (state_q)
                STATE_QUIET: begin
                    if (wait_q == 11'd0) begin
                        state_q <= STATE_INIT_PREA;
                        cid_q   <= '0;
                    end else begin
                        wait_q <= wait_q - 11'd1;
                    end
                end

                STATE_INIT_PREA: begin
                    sequencer_valid_q <= 1'b1;
                    sequencer_op_q    <= OP_PREA;
                    sequencer_cid_q   <= cid_q;
                    cid_q             <= cid_q + 4'd1;
                    if (cid_q == 4'd15) begin
                        state_q <= STATE_PRECHARGE_WAIT;
                        wait_q  <= {5'd0, t_rp} + 11'd1;
                    end
                end

                STATE_PRECHARGE_WAIT: begin
                    if (wait_q == 11'd0) begin
                        state_q     <= STATE_RUN;
                        hold_q      <= 1'b0;
                        init_done_q <= 1'b1;
                        interval_q  <= '0;
                    end else begin
                        wait_q <= wait_q - 11'd1;
                    end
                end

                // The round's chip IDs are taken once, as it starts, so that
                // a CID_MASK write during the round cannot part its PREAs
                // from its REFs.
                STATE_RUN: begin
                    if (interval_q >= t_refi) begin
                        state_q      <= STATE_DRAIN;
                        hold_q       <= 1'b1;
                        wait_q       <= 11'd3;
                        interval_q   <= '0;
                        round_mask_q <= cid_mask;
                    end
                end

                STATE_DRAIN: begin
                    if (wait_q != 11'd0) begin
                        wait_q <= wait_q - 11'd1;
                    end else if (all_precharge_done) begin
                        state_q <= STATE_REFRESH_PREA;
                        cid_q   <= '0;
                    end
                end

                STATE_REFRESH_PREA: begin
                    sequencer_valid_q <= round_mask_q[cid_q];
                    sequencer_op_q    <= round_mask_q[cid_q] ? OP_PREA : 3'd0;
                    sequencer_cid_q   <= round_mask_q[cid_q] ? cid_q : 4'd0;
                    cid_q             <= cid_q + 4'd1;
                    if (cid_q == 4'd15) begin
                        state_q <= STATE_REFRESH;
                        wait_q  <= {5'd0, t_rp} + 11'd1;
                    end
                end

                STATE_REFRESH: begin
                    if (wait_q != 11'd0) begin
                        wait_q <= wait_q - 11'd1;
                    end else if (!(round_mask_q[cid_q] && ref_spacing_wait)) begin
                        if (round_mask_q[cid_q]) begin
                            sequencer_valid_q <= 1'b1;
                            sequencer_op_q    <= OP_REF;
                            sequencer_cid_q   <= cid_q;
                            wait_q            <= {3'd0, t_rfc_dlr};
                            ref_spacing_q     <= t_rfc_dlr;
                            ref_cid_q         <= cid_q;
                        end
                        cid_q <= cid_q + 4'd1;
                        if (!more_populated) begin
                            state_q <= STATE_REFRESH_WAIT;
                            wait_q  <= {1'b0, t_rfc} + 11'd1;
                        end
                    end
                end

                STATE_REFRESH_WAIT: begin
                    if (wait_q == 11'd0) begin
                        state_q <= STATE_RUN;
                        hold_q  <= 1'b0;
                    end else begin
                        wait_q <= wait_q - 11'd1;
                    end
                end

                default: begin
                    state_q <= STATE_QUIET;
                end
            endcase
        end
    end

    assign hold            = hold_q;
    assign sequencer_valid = sequencer_valid_q;
    assign sequencer_op    = sequencer_op_q;
    assign sequencer_cid   = sequencer_cid_q;
    assign init_done       = init_done_q;
    assign refresh_active  = hold_q && init_done_q;

endmodule
