// ============================================================================
// ksch_port.sv : client port, skid buffers, order queue, responses
// ============================================================================

module ksch_port (
    input  logic         clock,
    input  logic         reset_n,

    // request pins
    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [33:0]  req_addr,
    input  logic [1:0]   req_class,
    input  logic [7:0]   req_tag,

    // write data pins
    input  logic         wd_valid,
    output logic         wd_ready,
    input  logic [159:0] wd_data,

    // response pins
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic         rsp_write,
    output logic         rsp_last,
    output logic [7:0]   rsp_tag,
    output logic [159:0] rsp_data,

    // request to the buffer
    output logic         request_valid,
    output logic         request_write,
    output logic [33:0]  request_address,
    output logic [1:0]   request_class,
    output logic [3:0]   request_position,
    input  logic         request_take,

    // write accepted, with its data buffer line
    input  logic         accept_write,
    input  logic [5:0]   accept_line,

    // write data beats
    output logic         beat_valid,
    output logic         beat_lane,
    output logic [6:0]   beat_row,
    output logic [159:0] beat_data,
    input  logic         beat_take,

    // write data has left
    input  logic         write_done,
    input  logic [3:0]   write_done_position,

    // column command issued, and the oldest request still without one
    input  logic         column_issue,
    input  logic [3:0]   column_issue_position,
    output logic [3:0]   next_position,

    // read issued, read dropped by a lane reset
    input  logic         read_issue,
    input  logic [6:0]   read_issue_sequence0,
    input  logic         read_drop,
    input  logic [3:0]   read_drop_position,

    // read-out
    output logic         readout_want,
    output logic [1:0]   readout_beat,
    output logic [6:0]   readout_sequence0,
    input  logic         readout_grant,
    output logic         readout_rewind,
    input  logic [159:0] read_data0,
    input  logic [159:0] read_data1,
    output logic         line_done,
    output logic [6:0]   line_done_sequence0
);

    // ------------------------------------------------------------------------
    // Request skid buffer
    // ------------------------------------------------------------------------

    logic        request_valid_q;
    logic [44:0] request_q;
    logic        req_ready_q;
    logic        request_incoming;
    logic [44:0] request_pins;
    logic [4:0]  held_q;
    logic [4:0]  held_next;
    logic        response_done;

    assign request_incoming = req_valid && req_ready_q;
    assign request_pins     = {req_write, req_addr, req_class, req_tag};

    // Requests held from their transfer to the last beat of their response.
    // The port holds at most 16, so ready falls when a new one would make 17.
    assign response_done = rsp_valid && rsp_ready && rsp_last;
    assign held_next     = held_q + 5'(request_incoming) - 5'(response_done);

    // One request register, so a port takes a request every second cycle.
    // The buffer takes one request a cycle from all ports together.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            request_valid_q <= 1'b0;
            request_q       <= '0;
            req_ready_q     <= 1'b0;
            held_q          <= '0;
        end else begin
            held_q          <= held_next;
            request_valid_q <= request_incoming || (request_valid_q && !request_take);
            req_ready_q     <= !(request_incoming || (request_valid_q && !request_take)) && held_next != 5'd16;
            if (request_incoming) begin
                request_q <= request_pins;
            end
        end
    end

    assign req_ready       = req_ready_q;
    assign request_valid   = request_valid_q;
    assign request_write   = request_q[44];
    assign request_address = request_q[43:10];
    assign request_class   = request_q[9:8];

    // ------------------------------------------------------------------------
    // Order queue
    // ------------------------------------------------------------------------

    logic [15:0] order_write_q;
    logic [15:0] order_done_q;
    logic [7:0]  order_tag_q [16];
    logic [3:0]  order_head_q;
    logic [3:0]  order_tail_q;
    logic [4:0]  order_count_q;
    logic        order_pop;
    logic        head_is_read;
    logic        head_is_write;

    assign request_position = order_tail_q;
    assign head_is_read     = order_count_q != 5'd0 && !order_write_q[order_head_q];
    assign head_is_write    = order_count_q != 5'd0 && order_write_q[order_head_q];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            order_write_q <= '0;
            order_done_q  <= '0;
            order_head_q  <= '0;
            order_tail_q  <= '0;
            order_count_q <= '0;
            for (int position = 0; position < 16; position++) begin
                order_tag_q[position] <= '0;
            end
        end else begin
            if (write_done) begin
                order_done_q[write_done_position] <= 1'b1;
            end
            if (request_take) begin
                order_write_q[order_tail_q] <= request_q[44];
                order_done_q[order_tail_q]  <= 1'b0;
                order_tag_q[order_tail_q]   <= request_q[7:0];
                order_tail_q                <= order_tail_q + 4'd1;
            end
            if (order_pop) begin
                order_head_q <= order_head_q + 4'd1;
            end
            order_count_q <= order_count_q + 5'(request_take) - 5'(order_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Column commands issued, by order position
    // ------------------------------------------------------------------------

    logic [15:0] column_issued_q;
    logic [15:0] column_issued_now;
    logic [15:0] column_waiting;
    logic [3:0]  oldest_waiting;
    logic [3:0]  next_position_q;

    assign next_position = next_position_q;

    // An RD may issue only when every older request of the port has issued
    // its column command, so the buffer needs the oldest position without
    // one. It is registered, with the command stage counted.
    always_comb begin
        column_issued_now = column_issued_q;
        if (column_issue) begin
            column_issued_now[column_issue_position] = 1'b1;
        end
        for (int offset = 0; offset < 16; offset++) begin
            column_waiting[offset] = 5'(offset) < order_count_q && !column_issued_now[order_head_q + 4'(offset)];
        end
        oldest_waiting = order_head_q + order_count_q[3:0];
        for (int offset = 15; offset >= 0; offset--) begin
            if (column_waiting[offset]) begin
                oldest_waiting = order_head_q + 4'(offset);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            column_issued_q <= '0;
            next_position_q <= '0;
        end else begin
            column_issued_q <= column_issued_now;
            next_position_q <= oldest_waiting;
            if (read_drop) begin
                column_issued_q[read_drop_position] <= 1'b0;
            end
            if (request_take) begin
                column_issued_q[order_tail_q] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write data skid buffer and write list
    // ------------------------------------------------------------------------

    logic         data_main_valid_q;
    logic         data_spare_valid_q;
    logic [159:0] data_main_q;
    logic [159:0] data_spare_q;
    logic         wd_ready_q;
    logic         data_incoming;
    logic [5:0]   write_line_q [16];
    logic [3:0]   write_head_q;
    logic [3:0]   write_tail_q;
    logic [4:0]   write_count_q;
    logic [4:0]   write_count_next;
    logic         write_pending_q;
    logic [1:0]   beat_count_q;
    logic         write_list_pop;

    // The spare's valid flag is copied for each 20-bit slice of the main
    // data register, whose select it drives with beat_take, to split the
    // select's loads for timing. Each copy follows its own value and equals
    // the flag in every cycle, so synthesis cannot merge them.
    localparam int SLICES      = 8;
    localparam int SLICE_WIDTH = 160 / SLICES;

    logic [SLICES-1:0] data_spare_valid_slice_q;

    assign data_incoming = wd_valid && wd_ready_q;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            data_main_valid_q  <= 1'b0;
            data_spare_valid_q <= 1'b0;
            data_spare_q       <= '0;
            wd_ready_q         <= 1'b0;
        end else begin
            if (beat_take) begin
                data_main_valid_q  <= data_spare_valid_q || data_incoming;
                data_spare_valid_q <= data_spare_valid_q && data_incoming;
                data_spare_q       <= wd_data;
                wd_ready_q         <= !(data_spare_valid_q && data_incoming);
            end else if (data_main_valid_q) begin
                data_spare_valid_q <= data_spare_valid_q || data_incoming;
                if (!data_spare_valid_q) begin
                    data_spare_q <= wd_data;
                end
                wd_ready_q <= !(data_spare_valid_q || data_incoming);
            end else begin
                data_main_valid_q <= data_incoming;
                wd_ready_q        <= 1'b1;
            end
        end
    end

    // main data by slice
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            data_spare_valid_slice_q <= '0;
            data_main_q              <= '0;
        end else begin
            for (int slice = 0; slice < SLICES; slice++) begin
                if (beat_take) begin
                    data_spare_valid_slice_q[slice] <= data_spare_valid_slice_q[slice] && data_incoming;
                    data_main_q[slice*SLICE_WIDTH +: SLICE_WIDTH]
                        <= data_spare_valid_slice_q[slice] ? data_spare_q[slice*SLICE_WIDTH +: SLICE_WIDTH]
                                                           : wd_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
                end else if (data_main_valid_q) begin
                    data_spare_valid_slice_q[slice] <= data_spare_valid_slice_q[slice] || data_incoming;
                end else begin
                    data_main_q[slice*SLICE_WIDTH +: SLICE_WIDTH] <= wd_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
                end
            end
        end
    end

    assign wd_ready       = wd_ready_q;
    assign write_list_pop = beat_take && beat_count_q == 2'd3;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_head_q  <= '0;
            write_tail_q  <= '0;
            write_count_q <= '0;
            beat_count_q  <= '0;
            for (int position = 0; position < 16; position++) begin
                write_line_q[position] <= '0;
            end
        end else begin
            if (accept_write) begin
                write_line_q[write_tail_q] <= accept_line;
                write_tail_q               <= write_tail_q + 4'd1;
            end
            if (write_list_pop) begin
                write_head_q <= write_head_q + 4'd1;
            end
            if (beat_take) begin
                beat_count_q <= beat_count_q + 2'd1;
            end
            write_count_q <= write_count_next;
        end
    end

    assign write_count_next = write_count_q + 5'(accept_write) - 5'(write_list_pop);

    // A registered flag takes the place of a compare on the count, which
    // drove the beat arbitration and the data selects behind it.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_pending_q <= 1'b0;
        end else begin
            write_pending_q <= write_count_next != 5'd0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (write_pending_q == (write_count_q != 5'd0))
                else $error("port: write pending flag disagrees with the write count");
            assert (data_spare_valid_slice_q == {SLICES{data_spare_valid_q}})
                else $error("port: a copy of the spare valid flag disagrees with it");
        end
    end

    // beat 2c+L goes to row 2 x line + c of group L
    assign beat_valid = data_main_valid_q && write_pending_q;
    assign beat_lane  = beat_count_q[0];
    assign beat_row   = {write_line_q[write_head_q], beat_count_q[1]};
    assign beat_data  = data_main_q;

    // ------------------------------------------------------------------------
    // Read list
    // ------------------------------------------------------------------------

    logic [6:0] read_sequence_q [16];
    logic [3:0] read_head_q;
    logic [3:0] read_tail_q;
    logic [4:0] read_count_q;
    logic       read_list_pop;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_head_q  <= '0;
            read_tail_q  <= '0;
            read_count_q <= '0;
            for (int position = 0; position < 16; position++) begin
                read_sequence_q[position] <= '0;
            end
        end else begin
            if (read_issue) begin
                read_sequence_q[read_tail_q] <= read_issue_sequence0;
                read_tail_q                  <= read_tail_q + 4'd1;
            end else if (read_drop) begin
                read_tail_q <= read_tail_q - 4'd1;
            end
            if (read_list_pop) begin
                read_head_q <= read_head_q + 4'd1;
            end
            read_count_q <= read_count_q + 5'(read_issue) - 5'(read_drop && !read_issue) - 5'(read_list_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Read-out and responses
    // ------------------------------------------------------------------------

    logic         rsp_valid_q;
    logic         rsp_write_q;
    logic         rsp_last_q;
    logic [7:0]   rsp_tag_q;
    logic [159:0] rsp_data_q;
    logic         skid_valid_q;
    logic         skid_write_q;
    logic         skid_last_q;
    logic [7:0]   skid_tag_q;
    logic [159:0] skid_data_q;
    logic         rsp_ready_seen_q;
    logic [3:0]   request_line_q;
    logic [1:0]   request_beat_q;
    logic [6:0]   request_sequence_q;
    logic [6:0]   head_sequence_next;
    logic [6:0]   after_sequence_next;
    logic [6:0]   request_sequence_next;
    logic [1:0]   accept_beat_q;
    logic         flight_valid_q;
    logic [3:0]   flight_line_q;
    logic [1:0]   flight_beat_q;
    logic         head_line;
    logic         next_line;
    logic         line_allowed_now;
    logic         line_allowed_q;
    logic [15:0]  order_write_next;
    logic [3:0]   order_head_next;
    logic [4:0]   order_count_next;
    logic [3:0]   read_head_next;
    logic [4:0]   read_count_next;
    logic         head_read_next;
    logic         second_read_next;
    logic         allowed_stay;
    logic         allowed_advance;
    logic [3:0]   stay_line;
    logic [3:0]   advance_line;
    logic         room;
    logic         flight_match;
    logic         beat_accept;
    logic         beat_miss;
    logic         beat_grant;
    logic         advance_early;
    logic         step_early;
    logic [6:0]   stay_sequence;
    logic [11:0]  advance_selected;
    logic [1:0]   beat_selected;
    logic         write_response;
    logic         response_push;
    logic         push_write;
    logic         push_last;
    logic [7:0]   push_tag;
    logic [159:0] push_data;
    logic         response_leaves;

    // Two response registers, the pin register and a skid register behind
    // it. Whether a beat is taken depends on the skid register alone, so the
    // ready pin only moves beats between the two and out to the pins.
    assign room            = !skid_valid_q;
    assign response_leaves = rsp_valid_q && rsp_ready;
    assign flight_match    = flight_line_q == read_head_q && flight_beat_q == accept_beat_q;
    assign beat_accept     = flight_valid_q && flight_match && room;
    assign beat_miss       = flight_valid_q && !beat_accept;
    assign write_response  = head_is_write && order_done_q[order_head_q] && !flight_valid_q && room;
    assign read_list_pop   = beat_accept && flight_beat_q == 2'd3;
    assign order_pop       = write_response || read_list_pop;

    // response beat
    assign response_push = beat_accept || write_response;
    assign push_write    = !beat_accept;
    assign push_last     = !beat_accept || flight_beat_q == 2'd3;
    assign push_tag      = order_tag_q[order_head_q];
    assign push_data     = !beat_accept ? 160'd0 : flight_beat_q[0] ? read_data1 : read_data0;

    // The beats of the line after the head may be asked for once every beat
    // of the head line has been, when that line is the next response.
    assign head_line = request_line_q == read_head_q;
    assign next_line = request_line_q == read_head_q + 4'd1;
    assign line_allowed_now = head_is_read
                           && ((head_line && read_count_q != 5'd0)
                               || (next_line && read_count_q >= 5'd2 && order_count_q >= 5'd2
                                   && !order_write_q[order_head_q + 4'd1]));

    // The read-out condition for a request line, from the head read's
    // position, the read count and whether the order after the head is a
    // read. It is written once and applied to both candidate lines.
    function automatic logic line_allowed_at(input logic [3:0] line, input logic head_read,
                                             input logic [3:0] head, input logic [4:0] count,
                                             input logic second_read);
        return head_read
            && ((line == head && count != 5'd0)
                || (line == head + 4'd1 && count >= 5'd2 && second_read));
    endfunction

    // The same condition is registered from the next values of the order
    // queue, the read list and the request line, so that the read-out
    // request leaves a register. The grant, which arrives late, only selects
    // between the next request line staying and advancing. An assertion below
    // checks in every cycle that the register equals line_allowed_now.
    always_comb begin
        order_write_next = order_write_q;
        if (request_take) begin
            order_write_next[order_tail_q] = request_q[44];
        end
    end
    assign order_head_next  = order_head_q + 4'(order_pop);
    assign order_count_next = order_count_q + 5'(request_take) - 5'(order_pop);
    assign read_head_next   = read_head_q + 4'(read_list_pop);
    assign read_count_next  = read_count_q + 5'(read_issue) - 5'(read_drop && !read_issue) - 5'(read_list_pop);
    assign head_read_next   = order_count_next != 5'd0 && !order_write_next[order_head_next];
    assign second_read_next = order_count_next >= 5'd2 && !order_write_next[order_head_next + 4'd1];
    assign stay_line        = beat_miss ? read_head_q : request_line_q;
    assign advance_line     = request_line_q + 4'd1;
    assign allowed_stay     = line_allowed_at(stay_line, head_read_next, read_head_next, read_count_next,
                                              second_read_next);
    assign allowed_advance  = line_allowed_at(advance_line, head_read_next, read_head_next, read_count_next,
                                              second_read_next);

    // A beat is asked for while the skid register is free and the client
    // took the last cycle's beat, on the guess that it keeps taking them. A
    // beat that finds no room is dropped, and every beat from it on is asked
    // for again. With the skid register free, a beat in flight is missed only
    // when it is not the expected one, so the request is written without the
    // room term of beat_miss and the skid flag enters at the last gate.
    assign readout_want      = line_allowed_q
                            && (!flight_valid_q || flight_match)
                            && !skid_valid_q
                            && (!rsp_valid_q || rsp_ready_seen_q);
    assign readout_beat      = request_beat_q;
    assign readout_sequence0 = request_sequence_q;
    assign readout_rewind    = beat_miss;
    assign beat_grant        = readout_want && readout_grant;

    // The sequence number of the requested line is kept in a register of its
    // own, equal to read_sequence_q[request_line_q] in every cycle, so that the
    // read-out arbitration does not wait for a 16-way select. Its next value
    // is the list entry at the next request line, with the entry being
    // written this cycle passed through.
    assign head_sequence_next  = (read_issue && read_tail_q == read_head_q)
                               ? read_issue_sequence0 : read_sequence_q[read_head_q];
    assign after_sequence_next = (read_issue && read_tail_q == request_line_q + 4'd1)
                               ? read_issue_sequence0 : read_sequence_q[request_line_q + 4'd1];
    always_comb begin
        stay_sequence = request_sequence_q;
        if (read_issue && read_tail_q == request_line_q) begin
            stay_sequence = read_issue_sequence0;
        end
        if (beat_miss) begin
            stay_sequence = head_sequence_next;
        end
    end

    // The read-out grant arrives late from the read-data unit. The request
    // state's next values are prepared for both outcomes, and the grant
    // selects between them in a module that synthesis keeps apart, so that it
    // passes only the select's own gates. advance_early holds when a grant
    // ends the requested line, step_early when a grant moves the beat.
    assign advance_early = readout_want && !beat_miss && request_beat_q == 2'd3;
    assign step_early    = readout_want && !beat_miss;

    ksch_late_select #(
        .WIDTH (12)
    ) u_advance_select (
        .early      (advance_early),
        .late       (readout_grant),
        .when_set   ({allowed_advance, after_sequence_next, request_line_q + 4'd1}),
        .when_clear ({allowed_stay, stay_sequence, stay_line}),
        .selected   (advance_selected)
    );

    ksch_late_select #(
        .WIDTH (2)
    ) u_beat_select (
        .early      (step_early),
        .late       (readout_grant),
        .when_set   (request_beat_q + 2'd1),
        .when_clear (beat_miss ? accept_beat_q : request_beat_q),
        .selected   (beat_selected)
    );

    assign request_sequence_next = advance_selected[10:4];

    // The registered copies equal what the port's state gives, in every
    // cycle out of reset. Synthesis ignores the assertions.
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (line_allowed_q == line_allowed_now)
                else $error("port: registered read-out condition %0b, state gives %0b",
                            line_allowed_q, line_allowed_now);
            assert (request_sequence_q == read_sequence_q[request_line_q])
                else $error("port: registered sequence number of the requested line is stale");
        end
    end

    assign line_done           = read_list_pop;
    assign line_done_sequence0 = read_sequence_q[read_head_q];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            rsp_ready_seen_q   <= 1'b0;
            line_allowed_q     <= 1'b0;
            request_line_q     <= '0;
            request_beat_q     <= '0;
            request_sequence_q <= '0;
            accept_beat_q      <= '0;
            flight_valid_q     <= 1'b0;
            flight_line_q      <= '0;
            flight_beat_q      <= '0;
        end else begin
            rsp_ready_seen_q   <= rsp_ready;
            line_allowed_q     <= advance_selected[11];
            flight_valid_q     <= beat_grant;
            flight_line_q      <= request_line_q;
            flight_beat_q      <= request_beat_q;
            request_sequence_q <= request_sequence_next;
            request_line_q     <= advance_selected[3:0];
            request_beat_q     <= beat_selected;

            if (beat_accept) begin
                accept_beat_q <= accept_beat_q + 2'd1;
            end
        end
    end

    // pin and skid registers
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            rsp_valid_q  <= 1'b0;
            rsp_write_q  <= 1'b0;
            rsp_last_q   <= 1'b0;
            rsp_tag_q    <= '0;
            rsp_data_q   <= '0;
            skid_valid_q <= 1'b0;
            skid_write_q <= 1'b0;
            skid_last_q  <= 1'b0;
            skid_tag_q   <= '0;
            skid_data_q  <= '0;
        end else begin
            if (!rsp_valid_q || response_leaves) begin
                if (skid_valid_q) begin
                    rsp_valid_q  <= 1'b1;
                    rsp_write_q  <= skid_write_q;
                    rsp_last_q   <= skid_last_q;
                    rsp_tag_q    <= skid_tag_q;
                    rsp_data_q   <= skid_data_q;
                    skid_valid_q <= 1'b0;
                end else begin
                    rsp_valid_q <= response_push;
                    rsp_write_q <= push_write;
                    rsp_last_q  <= push_last;
                    rsp_tag_q   <= push_tag;
                    rsp_data_q  <= push_data;
                end
            end else if (response_push) begin
                skid_valid_q <= 1'b1;
                skid_write_q <= push_write;
                skid_last_q  <= push_last;
                skid_tag_q   <= push_tag;
                skid_data_q  <= push_data;
            end
        end
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_write = rsp_write_q;
    assign rsp_last  = rsp_last_q;
    assign rsp_tag   = rsp_tag_q;
    assign rsp_data  = rsp_data_q;

endmodule
