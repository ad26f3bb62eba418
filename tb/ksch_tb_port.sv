// ============================================================================
// ksch_tb_port.sv : client driver and response checker of one port
// ============================================================================

`timescale 1ns/1ps

module ksch_tb_port #(
    parameter int PORT = 0
) (
    input  logic         core_clk,

    output logic         req_valid,
    input  logic         req_ready,
    output logic         req_write,
    output logic [33:0]  req_addr,
    output logic [1:0]   req_class,
    output logic [7:0]   req_tag,

    output logic         wd_valid,
    input  logic         wd_ready,
    output logic [159:0] wd_data,

    input  logic         rsp_valid,
    output logic         rsp_ready,
    input  logic         rsp_write,
    input  logic         rsp_last,
    input  logic [7:0]   rsp_tag,
    input  logic [159:0] rsp_data
);

    import ksch_model_pkg::*;
    import ksch_tb_pkg::*;

    ksch_op       presented;
    int           gap_count;
    ksch_op       data_head;
    int           data_beat;
    int           response_beat;
    logic [639:0] response_line;
    bit           held;
    logic [172:0] held_value;
    realtime      ready_low_time;
    bit           ready_was_high;
    realtime      last_done_time;
    int           resets_seen;

    initial begin
        req_valid      = 0;
        req_write      = 0;
        req_addr       = '0;
        req_class      = '0;
        req_tag        = '0;
        wd_valid       = 0;
        wd_data        = '0;
        rsp_ready      = 0;
        presented      = null;
        data_head      = null;
        gap_count      = 0;
        data_beat      = 0;
        response_beat  = 0;
        response_line  = '0;
        held           = 0;
        held_value     = '0;
        ready_low_time = 0;
        ready_was_high = 0;
        last_done_time = 0;
        resets_seen    = 0;
    end

    // ------------------------------------------------------------------------
    // Read return bound of a line next in this port's order
    // ------------------------------------------------------------------------

    function automatic void check_latency(ksch_op op);
        ksch_landing      landing;
        ksch_landing_list list;
        realtime     launch;
        realtime     start;
        real         period;
        real         latency;
        real         bound;
        period = core_period_ps / 1000.0;
        launch = $realtime - period;
        if (!landings.exists(op.address)) begin
            latency_skipped++;
            return;
        end
        landing = null;
        list    = landings[op.address];
        for (int i = list.items.size() - 1; i >= 0; i--) begin
            if (list.items[i].captured[0] && list.items[i].capture[0] < launch) begin
                landing = list.items[i];
                break;
            end
        end
        if (landing == null) begin
            latency_skipped++;
            return;
        end
        start = landing.capture[0];
        if (landing.captured[1]) begin
            if (landing.capture[1] < start) begin
                start = landing.capture[1];
            end
            if (landing.capture[1] - landing.capture[0] > period ||
                landing.capture[0] - landing.capture[1] > period) begin
                latency_skipped++;
                return;
            end
        end
        if (last_done_time > start || ready_low_time >= start ||
            reset_edge_near(start - 10 * period, launch) || op.dropped) begin
            latency_skipped++;
            return;
        end
        latency = (launch - start) / period + 0.55;
        latency_checked++;
        latency_sum += latency;
        if (latency > latency_worst) begin
            latency_worst = latency;
        end
        if (latency_report) begin
            note($sformatf("port %0d line 0x%09h return latency %0.2f cycles", PORT, op.address, latency));
        end
        bound = (fault == "latency_bound") ? 5.0 : 9.0;
        if (latency > bound) begin
            fail($sformatf("%s: beat 0 left %0.2f cycles after word 0 was captured, bound %0.0f", op.describe(),
                           latency, bound));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    function automatic void take_response();
        ksch_op op;
        if (!rsp_valid || !pins_judged) begin
            held = 0;
            return;
        end
        if (held && held_value != {rsp_write, rsp_last, rsp_tag, rsp_data[159:0], 3'b000}) begin
            fail($sformatf("port %0d response changed while valid and not taken", PORT));
        end
        op = model.head(PORT);
        if (op == null) begin
            fail($sformatf("port %0d response (tag 0x%02h) with no request outstanding", PORT, rsp_tag));
            held = 0;
            return;
        end
        if (rsp_write !== op.write || rsp_tag !== op.tag) begin
            fail($sformatf("port %0d response %s tag 0x%02h, expected %s", PORT,
                           rsp_write ? string'("write") : string'("read"), rsp_tag, op.describe()));
        end
        if (response_beat == 0 && op.first_valid_cycle == NEVER) begin
            op.first_valid_cycle = cycle;
            if (!op.write) begin
                check_latency(op);
            end else if (!op.data_left) begin
                fail($sformatf("%s: response before its data left on the write lanes", op.describe()));
            end
        end
        if (op.write) begin
            if (rsp_last !== 1'b1 || rsp_data !== '0) begin
                fail($sformatf("%s: write response needs last high and zero data", op.describe()));
            end
        end else if (rsp_last !== (response_beat == 3)) begin
            fail($sformatf("%s: last is %0d on beat %0d", op.describe(), rsp_last, response_beat));
        end
        held       = !rsp_ready;
        held_value = {rsp_write, rsp_last, rsp_tag, rsp_data[159:0], 3'b000};
        if (!rsp_ready) begin
            return;
        end
        beat_cycle[PORT][beats_taken[PORT] % 256] = cycle;
        beats_taken[PORT]++;
        if (op.write) begin
            model.write_done(op);
            response_beat  = 0;
            last_done_time = $realtime;
            return;
        end
        response_line[response_beat*160 +: 160] = rsp_data;
        if (response_beat == 3) begin
            model.read_done(op, response_line);
            response_beat  = 0;
            last_done_time = $realtime;
        end else begin
            response_beat++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Requests and write data
    // ------------------------------------------------------------------------

    function automatic bit data_allowed(ksch_op op);
        case (op.data_mode)
            DATA_BEFORE: return 1;
            DATA_WITH:   return op.transferred || presented == op;
            default:     return op.transferred && cycle >= op.transfer_cycle + op.data_delay;
        endcase
    endfunction

    always @(posedge core_clk) begin
        ksch_op_list requests;
        ksch_op_list data;
        requests = request_queue[PORT];
        data     = data_queue[PORT];

        // A core reset drops the response in progress
        if (resets_seen != core_resets) begin
            resets_seen   = core_resets;
            response_beat = 0;
            held          = 0;
        end

        // Transfers at this edge, the response first, since a port may take a request in the cycle in which
        // an older request's last response beat completes
        take_response();
        if (!rsp_ready) begin
            ready_low_time = $realtime;
        end

        // First edge of a stretch of rsp_ready high, the first at which a beat can be taken
        if (rsp_ready && !ready_was_high) begin
            ready_rise_cycle[PORT] = cycle;
        end
        ready_was_high = rsp_ready;

        if (req_valid && req_ready) begin
            model.transfer(presented);
            presented = null;
        end
        if (wd_valid && wd_ready) begin
            data_head.beats_sent++;
            data_beat++;
            if (!data_head.transferred && data_head.beats_sent > 2) begin
                fail($sformatf("port %0d took beat %0d of %s ahead of its request", PORT, data_head.beats_sent,
                               data_head.describe()));
            end
            if (data_beat == 4) begin
                void'(data.items.pop_front());
                data_head = null;
                data_beat = 0;
            end
        end

        // Drive the next cycle
        if (port_flush) begin
            presented = null;
            data_head = null;
            data_beat = 0;
            req_valid <= 0;
            wd_valid  <= 0;
        end else begin
            if (presented == null && requests.items.size() > 0) begin
                if (gap_count < requests.items[0].gap_before ||
                    (request_gap_percent[PORT] > 0 && $urandom_range(1, 100) <= request_gap_percent[PORT])) begin
                    gap_count++;
                end else begin
                    presented = requests.items.pop_front();
                    gap_count = 0;
                end
            end
            if (presented != null) begin
                req_valid <= 1;
                req_write <= presented.write;
                req_addr  <= presented.address;
                req_class <= 2'(presented.class_id);
                req_tag   <= presented.tag ^ {7'd0, fault == "tag" && presented.number == 50};
            end else begin
                req_valid <= 0;
                req_write <= 0;
                req_addr  <= '0;
                req_class <= '0;
                req_tag   <= '0;
            end

            if (data_head == null && data.items.size() > 0) begin
                data_head = data.items[0];
                data_beat = data_head.beats_sent;
            end
            if (data_head != null && (wd_valid && !wd_ready)) begin
                wd_valid <= 1;
            end else if (data_head != null && data_allowed(data_head) &&
                         !(data_gap_percent[PORT] > 0 && $urandom_range(1, 100) <= data_gap_percent[PORT])) begin
                wd_valid <= 1;
                wd_data  <= data_head.data[data_beat*160 +: 160];
            end else begin
                wd_valid <= 0;
                wd_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom};
            end
        end

        case (ready_mode[PORT])
            READY_ALWAYS: rsp_ready <= 1;
            READY_RANDOM: rsp_ready <= ($urandom_range(1, 100) <= ready_percent[PORT]);
            READY_COUNT:  rsp_ready <= (beats_taken[PORT] < ready_limit[PORT]);
            default:      rsp_ready <= 0;
        endcase
    end

endmodule
