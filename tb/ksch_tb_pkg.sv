// ============================================================================
// ksch_tb_pkg.sv : bench settings, stimulus queues and DDR5 timing checker
// ============================================================================

package ksch_tb_pkg;

    import ksch_model_pkg::*;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    bit      configured     = 0;
    int      core_period_ps = 1111;
    int      rx_period_ps [2];
    int      rx_phase_ps [2];
    longint  rx_realign_ps [2];
    int      read_latency   = 20;
    int      latency_jitter = 0;
    int      lane_one_extra = 0;

    // Deliberate faults, each of which a check must catch: read_data, write_latency, timing, tag,
    // latency_bound, refresh, rate_bound, turn_limit
    string   fault          = "";

    // Data of a write relative to its request
    localparam int DATA_WITH   = 0;
    localparam int DATA_BEFORE = 1;
    localparam int DATA_AFTER  = 2;

    // Response ready modes
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;
    localparam int READY_COUNT  = 3;

    // Cycles after a lane reset pin edge or a change of ENABLE before the block must show it
    localparam int RESET_GRACE = 8;

    // Outputs are low from the second core_clk edge after core_rst_n falls
    localparam int CORE_RESET_EDGES = 2;

    // Idle cycles of a port's read-out after rsp_ready rises again (specification 3.3). The pin
    // and skid registers hold two beats, which leave in the first two cycles. The port asks for
    // the next beat in the cycle after the first is taken, and the beat reaches the response
    // registers two cycles after its grant, so one cycle stays idle.
    localparam int DRAIN_REFILL = 1;

    // ------------------------------------------------------------------------
    // Port stimulus
    // ------------------------------------------------------------------------

    ksch_op_list request_queue [PORTS];
    ksch_op_list data_queue [PORTS];
    int      ready_mode [PORTS];
    int      ready_percent [PORTS];
    int      data_gap_percent [PORTS];
    int      request_gap_percent [PORTS];
    bit      port_flush     = 1;
    bit      pins_judged    = 0;
    int      core_resets    = 0;
    longint  beats_taken [PORTS];
    longint  ready_limit [PORTS];
    longint  beat_cycle [PORTS][256];
    longint  ready_rise_cycle [PORTS];

    // ------------------------------------------------------------------------
    // Read return bound
    // ------------------------------------------------------------------------

    class ksch_landing;
        logic [33:0]  address;
        longint       rd_cycle;
        realtime      rd_time;
        realtime      ready [2];
        logic [639:0] data;
        realtime      capture [2];
        bit           captured [2];
    endclass

    class ksch_landing_list;
        ksch_landing items [$];
    endclass

    ksch_landing_list landings [logic [33:0]];
    realtime     lane_reset_edges [$];
    int          latency_checked;
    int          latency_skipped;
    real         latency_worst;
    real         latency_sum;
    bit          latency_report;

    function automatic bit reset_edge_near(realtime from, realtime to);
        foreach (lane_reset_edges[i]) begin
            if (lane_reset_edges[i] >= from && lane_reset_edges[i] <= to) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // ------------------------------------------------------------------------
    // DDR5 timing rules of the command bus
    // ------------------------------------------------------------------------

    class ksch_timing;
        longint last_act [CHIP_IDS][BANK_GROUPS][BANKS];
        longint last_rd [CHIP_IDS][BANK_GROUPS][BANKS];
        longint last_wr [CHIP_IDS][BANK_GROUPS][BANKS];
        longint last_pre [CHIP_IDS][BANK_GROUPS][BANKS];
        longint last_prea [CHIP_IDS];
        longint last_ref [CHIP_IDS];
        longint group_act [BANK_GROUPS];
        longint group_rd [BANK_GROUPS];
        longint group_wr [BANK_GROUPS];
        longint any_rd;
        longint any_ref;
        int     any_ref_cid;
        longint act_history [$];
        longint last_command;
        int     violations;

        function new();
            foreach (last_act[c, g, b]) begin
                last_act[c][g][b] = -NEVER;
                last_rd[c][g][b]  = -NEVER;
                last_wr[c][g][b]  = -NEVER;
                last_pre[c][g][b] = -NEVER;
            end
            foreach (last_prea[c]) begin
                last_prea[c] = -NEVER;
                last_ref[c]  = -NEVER;
            end
            foreach (group_act[g]) begin
                group_act[g] = -NEVER;
                group_rd[g]  = -NEVER;
                group_wr[g]  = -NEVER;
            end
            any_rd       = -NEVER;
            any_ref      = -NEVER;
            any_ref_cid  = -1;
            last_command = -NEVER;
            violations   = 0;
        endfunction

        function automatic void need(string rule_name, string name, longint first, int gap, longint now);
            if (first > -NEVER && now - first < gap) begin
                violations++;
                fail($sformatf("%s: %s only %0d cycles after cycle %0d, needs %0d", rule_name, name, now - first,
                               first, gap));
            end
        endfunction

        function automatic int write_recovery(longint first);
            return model.rule(ADDR_WL, first) + 2 + model.rule(ADDR_T_WR, first);
        endfunction

        function automatic int write_to_read(longint first, bit same_group);
            return model.rule(ADDR_WL, first) + 2 +
                   (same_group ? model.rule(ADDR_T_WTR_L, first) : model.rule(ADDR_T_WTR_S, first));
        endfunction

        function automatic void command(logic [2:0] op, int cid, int bg, int ba, longint now);
            string name;
            name = $sformatf("cmd %0d cid %0d bg %0d ba %0d", op, cid, bg, ba);
            if (now == last_command) begin
                fail($sformatf("two commands in cycle %0d", now));
            end
            last_command = now;

            case (op)
                OP_ACT: begin
                    need("T_RP after PRE", name, last_pre[cid][bg][ba], model.rule(ADDR_T_RP, last_pre[cid][bg][ba]),
                         now);
                    need("T_RP after PREA", name, last_prea[cid], model.rule(ADDR_T_RP, last_prea[cid]), now);
                    need("T_RFC after the last REF", name, any_ref, model.rule(ADDR_T_RFC, any_ref), now);
                    for (int g = 0; g < BANK_GROUPS; g++) begin
                        if (g == bg) begin
                            need("T_RRD_L", name, group_act[g], model.rule(ADDR_T_RRD_L, group_act[g]), now);
                        end else begin
                            need("T_RRD_S", name, group_act[g], model.rule(ADDR_T_RRD_S, group_act[g]), now);
                        end
                    end
                    if (act_history.size() >= 4) begin
                        need("T_FAW", name, act_history[0], model.rule(ADDR_T_FAW, act_history[0]), now);
                    end
                    act_history.push_back(now);
                    if (act_history.size() > 4) begin
                        void'(act_history.pop_front());
                    end
                    last_act[cid][bg][ba] = now;
                    group_act[bg]         = now;
                end
                OP_RD: begin
                    need("T_RCD", name, last_act[cid][bg][ba], model.rule(ADDR_T_RCD, last_act[cid][bg][ba]), now);
                    need("T_RFC after REF", name, last_ref[cid], model.rule(ADDR_T_RFC, last_ref[cid]), now);
                    for (int g = 0; g < BANK_GROUPS; g++) begin
                        if (g == bg) begin
                            need("T_CCD_L", name, group_rd[g], model.rule(ADDR_T_CCD_L, group_rd[g]), now);
                            need("WL + 2 + T_WTR_L", name, group_wr[g], write_to_read(group_wr[g], 1), now);
                        end else begin
                            need("T_CCD_S", name, group_rd[g],
                                 model.rule(ADDR_T_CCD_S, group_rd[g]) + (fault == "timing"), now);
                            need("WL + 2 + T_WTR_S", name, group_wr[g], write_to_read(group_wr[g], 0), now);
                        end
                    end
                    last_rd[cid][bg][ba] = now;
                    group_rd[bg]         = now;
                    any_rd               = now;
                end
                OP_WR: begin
                    need("T_RCD", name, last_act[cid][bg][ba], model.rule(ADDR_T_RCD, last_act[cid][bg][ba]), now);
                    need("T_RFC after REF", name, last_ref[cid], model.rule(ADDR_T_RFC, last_ref[cid]), now);
                    need("T_RTW", name, any_rd, model.rule(ADDR_T_RTW, any_rd), now);
                    for (int g = 0; g < BANK_GROUPS; g++) begin
                        if (g == bg) begin
                            need("T_CCD_L_WR", name, group_wr[g], model.rule(ADDR_T_CCD_L_WR, group_wr[g]), now);
                        end else begin
                            need("T_CCD_S", name, group_wr[g], model.rule(ADDR_T_CCD_S, group_wr[g]), now);
                        end
                    end
                    last_wr[cid][bg][ba] = now;
                    group_wr[bg]         = now;
                end
                OP_PRE: begin
                    need("T_RAS", name, last_act[cid][bg][ba], model.rule(ADDR_T_RAS, last_act[cid][bg][ba]), now);
                    need("T_RTP", name, last_rd[cid][bg][ba], model.rule(ADDR_T_RTP, last_rd[cid][bg][ba]), now);
                    need("WL + 2 + T_WR", name, last_wr[cid][bg][ba], write_recovery(last_wr[cid][bg][ba]), now);
                    need("T_RFC after REF", name, last_ref[cid], model.rule(ADDR_T_RFC, last_ref[cid]), now);
                    last_pre[cid][bg][ba] = now;
                end
                OP_PREA: begin
                    for (int g = 0; g < BANK_GROUPS; g++) begin
                        for (int b = 0; b < BANKS; b++) begin
                            need("T_RAS before PREA", name, last_act[cid][g][b],
                                 model.rule(ADDR_T_RAS, last_act[cid][g][b]), now);
                            need("T_RTP before PREA", name, last_rd[cid][g][b],
                                 model.rule(ADDR_T_RTP, last_rd[cid][g][b]), now);
                            need("WL + 2 + T_WR before PREA", name, last_wr[cid][g][b],
                                 write_recovery(last_wr[cid][g][b]), now);
                        end
                    end
                    need("T_RFC after REF", name, last_ref[cid], model.rule(ADDR_T_RFC, last_ref[cid]), now);
                    last_prea[cid] = now;
                end
                OP_REF: begin
                    need("T_RP after PREA", name, last_prea[cid], model.rule(ADDR_T_RP, last_prea[cid]), now);
                    for (int g = 0; g < BANK_GROUPS; g++) begin
                        for (int b = 0; b < BANKS; b++) begin
                            need("T_RP after PRE", name, last_pre[cid][g][b],
                                 model.rule(ADDR_T_RP, last_pre[cid][g][b]), now);
                        end
                    end
                    need("T_RFC", name, last_ref[cid], model.rule(ADDR_T_RFC, last_ref[cid]), now);
                    if (any_ref_cid != cid) begin
                        need("T_RFC_DLR", name, any_ref, model.rule(ADDR_T_RFC_DLR, any_ref), now);
                    end
                    last_ref[cid] = now;
                    any_ref       = now;
                    any_ref_cid   = cid;
                end
                default: begin
                end
            endcase
        endfunction
    endclass

    ksch_timing timing;

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    function automatic void init_stimulus();
        for (int p = 0; p < PORTS; p++) begin
            request_queue[p] = new();
            data_queue[p]    = new();
        end
    endfunction

    function automatic ksch_op send(int port, bit write, logic [33:0] address, int class_id = 0, int gap = 0,
                                    int data_mode = DATA_WITH, int data_delay = 0);
        ksch_op      op;
        ksch_op_list requests;
        ksch_op_list data;
        requests      = request_queue[port];
        data          = data_queue[port];
        op            = model.create(port, write, address, class_id);
        op.gap_before = gap;
        op.data_mode  = data_mode;
        op.data_delay = data_delay;
        requests.items.push_back(op);
        if (write) begin
            data.items.push_back(op);
        end
        return op;
    endfunction

    function automatic void drop_stimulus();
        for (int p = 0; p < PORTS; p++) begin
            ksch_op_list list;
            list = request_queue[p];
            list.items.delete();
            list = data_queue[p];
            list.items.delete();
        end
    endfunction

    function automatic int queued_all();
        int count;
        count = 0;
        for (int p = 0; p < PORTS; p++) begin
            count += request_queue[p].items.size();
            count += data_queue[p].items.size();
        end
        return count;
    endfunction

    function automatic int landed_count(logic [33:0] address);
        if (!landings.exists(address)) begin
            return 0;
        end
        return landings[address].items.size();
    endfunction

    function automatic ksch_landing last_landing(logic [33:0] address);
        ksch_landing_list list;
        if (!landings.exists(address)) begin
            return null;
        end
        list = landings[address];
        if (list.items.size() == 0) begin
            return null;
        end
        return list.items[list.items.size() - 1];
    endfunction

    function automatic void set_ready(int port, int mode, int percent = 100);
        ready_mode[port]    = mode;
        ready_percent[port] = percent;
    endfunction

    // The client takes count more beats, then holds rsp_ready low
    function automatic void take_beats(int port, int count);
        ready_limit[port] = beats_taken[port] + count;
        ready_mode[port]  = READY_COUNT;
    endfunction

endpackage
