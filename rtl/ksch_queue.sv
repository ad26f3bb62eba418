// ============================================================================
// ksch_queue.sv : entry allocation, hazard match and entry state
// ============================================================================

module ksch_queue #(
    parameter int ENTRIES = 32
) (
    input  logic                clock,
    input  logic                reset_n,

    // requests at the head of each port
    input  logic [5:0]          request_valid,
    input  logic [5:0]          request_write,
    input  logic [33:0]         request_address  [6],
    input  logic [1:0]          request_class    [6],
    input  logic [3:0]          request_position [6],
    output logic [5:0]          request_take,

    // acceptance, one cycle after the take
    output logic                accept_valid,
    output logic [2:0]          accept_port,
    output logic                accept_write,
    output logic [5:0]          accept_line,

    // write data buffer lines
    input  logic                line_free_one,
    input  logic                line_free_two,
    input  logic [5:0]          line_first_free,
    input  logic                data_complete_valid,
    input  logic [5:0]          data_complete_line,

    // command stage
    input  logic                command_valid,
    input  logic [2:0]          command_op,
    input  logic [5:0]          command_entry,
    input  logic [ENTRIES-1:0]  command_read_entry,
    input  logic [ENTRIES-1:0]  command_write_entry,
    input  logic [4:0]          command_bank,
    input  logic [21:0]         command_key,

    // open row lookup for the new entry
    output logic [4:0]          lookup_bank,
    input  logic                lookup_open,
    input  logic [21:0]         lookup_key,

    // landing
    input  logic [6:0]          assign_sequence0,
    input  logic [6:0]          assign_sequence1,
    input  logic [6:0]          landed_next0,
    input  logic [6:0]          landed_next1,

    // replay after a lane reset
    input  logic                replay_start,
    input  logic                replay_lane,
    output logic                replay_busy,
    output logic                drop_valid,
    output logic [2:0]          drop_port,
    output logic [3:0]          drop_position,
    output logic [5:0]          drop_other_slot,

    // entry state to the issue unit
    output logic [ENTRIES-1:0]  entry_valid,
    output logic [ENTRIES-1:0]  entry_live,
    output logic [ENTRIES-1:0]  entry_issued_next,
    output logic [ENTRIES-1:0]  entry_waiting_next,
    output logic [ENTRIES-1:0]  entry_data_ready,
    output logic [ENTRIES-1:0]  entry_row_hit,
    output logic [ENTRIES-1:0]  entry_write,
    output logic [1:0]          entry_class [ENTRIES],
    output logic [4:0]          entry_bank  [ENTRIES],
    output logic [2:0]          entry_port  [ENTRIES],
    output logic [21:0]         entry_key   [ENTRIES],
    output logic [3:0]          entry_position [ENTRIES],

    // allocation to the issue unit
    output logic                allocate_valid,
    output logic [5:0]          allocate_index,
    output logic [4:0]          allocate_bank,

    // payload of the command stage entry
    output logic [6:0]          payload_column,
    output logic [5:0]          payload_line,
    output logic [2:0]          payload_port,
    output logic [3:0]          payload_position
);

    // command codes
    localparam logic [2:0] OP_ACT  = 3'd1;
    localparam logic [2:0] OP_RD   = 3'd2;
    localparam logic [2:0] OP_WR   = 3'd3;
    localparam logic [2:0] OP_PRE  = 3'd4;
    localparam logic [2:0] OP_PREA = 3'd5;

    localparam int INDEX_WIDTH = $clog2(ENTRIES);

    // first requester after the last one served
    function automatic logic [2:0] first_after(input logic [5:0] requests, input logic [2:0] last);
        logic [2:0] choice;
        logic       found;
        choice = '0;
        found  = 1'b0;
        for (int port = 0; port < 6; port++) begin
            if (!found && requests[port] && 3'(port) > last) begin
                choice = 3'(port);
                found  = 1'b1;
            end
        end
        for (int port = 0; port < 6; port++) begin
            if (!found && requests[port]) begin
                choice = 3'(port);
                found  = 1'b1;
            end
        end
        return choice;
    endfunction

    // entry registers
    logic [ENTRIES-1:0] valid_q;
    logic [ENTRIES-1:0] write_q;
    logic [ENTRIES-1:0] data_ready_q;
    logic [ENTRIES-1:0] waiting_q;
    logic [ENTRIES-1:0] tail_q;
    logic [ENTRIES-1:0] issued_q;
    logic [ENTRIES-1:0] row_hit_q;
    logic [1:0]         class_q    [ENTRIES];
    logic [2:0]         port_q     [ENTRIES];
    logic [33:0]        address_q  [ENTRIES];
    logic [5:0]         line_q     [ENTRIES];
    logic [3:0]         position_q [ENTRIES];
    logic [5:0]         wait_index_q [ENTRIES];
    logic [6:0]         sequence0_q[ENTRIES];
    logic [6:0]         sequence1_q[ENTRIES];

    // ------------------------------------------------------------------------
    // Select stage
    // ------------------------------------------------------------------------

    logic               select_valid_q;
    logic [2:0]         select_port_q;
    logic               select_write_q;
    logic [33:0]        select_address_q;
    logic [1:0]         select_class_q;
    logic [3:0]         select_position_q;
    logic [2:0]         last_port_q;

    logic [ENTRIES-1:0] free_entries;
    logic               entry_free_one;
    logic               entry_free_two;
    logic               entry_room;
    logic               line_room;
    logic [5:0]         eligible_port;
    logic               take_any;
    logic [2:0]         take_port;

    assign free_entries   = ~valid_q;
    assign entry_free_one = |free_entries;
    assign entry_free_two = |(free_entries & (free_entries - ENTRIES'(1)));

    // room left after the request in the match stage
    assign entry_room = entry_free_two || (entry_free_one && !select_valid_q);
    assign line_room  = line_free_two || (line_free_one && !(select_valid_q && select_write_q));

    always_comb begin
        for (int port = 0; port < 6; port++) begin
            eligible_port[port] = request_valid[port] && entry_room && (!request_write[port] || line_room);
        end
    end

    // round robin after the last port taken
    always_comb begin
        take_any     = |eligible_port;
        take_port    = first_after(eligible_port, last_port_q);
        request_take = '0;
        if (take_any) begin
            request_take[take_port] = 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            select_valid_q    <= 1'b0;
            select_port_q     <= '0;
            select_write_q    <= 1'b0;
            select_address_q  <= '0;
            select_class_q    <= '0;
            select_position_q <= '0;
            last_port_q       <= 3'd5;
        end else begin
            select_valid_q <= take_any;
            if (take_any) begin
                select_port_q     <= take_port;
                select_write_q    <= request_write[take_port];
                select_address_q  <= request_address[take_port];
                select_class_q    <= request_class[take_port];
                select_position_q <= request_position[take_port];
                last_port_q       <= take_port;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry next state
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] landed0;
    logic [ENTRIES-1:0] landed1;
    logic [ENTRIES-1:0] landed0_d;
    logic [ENTRIES-1:0] landed1_d;
    logic [ENTRIES-1:0] landed0_q;
    logic [ENTRIES-1:0] landed1_q;
    logic [ENTRIES-1:0] freeing;
    logic [ENTRIES-1:0] keep;
    logic [ENTRIES-1:0] command_here;
    logic [ENTRIES-1:0] dropping;
    logic [ENTRIES-1:0] issued_next;
    logic [ENTRIES-1:0] waiting_next;
    logic [ENTRIES-1:0] row_hit_next;
    logic [ENTRIES-1:0] data_ready_next;

    logic               is_activate;
    logic               is_read;
    logic               is_write;
    logic               is_precharge;
    logic               is_precharge_all;

    logic               walk_q;
    logic               walk_lane_q;
    logic [5:0]         walk_index_q;

    // The walk index is copied for the port and position selects and for
    // each lane's sequence select to split its loads for timing, and keeps
    // the entry compare itself. Each copy counts from its own value and
    // equals the index in every cycle, so synthesis cannot merge them.
    logic [5:0]         walk_index_order_q;
    logic [5:0]         walk_index_sequence0_q;
    logic [5:0]         walk_index_sequence1_q;

    assign is_activate      = command_valid && command_op == OP_ACT;
    assign is_read          = command_valid && command_op == OP_RD;
    assign is_write         = command_valid && command_op == OP_WR;
    assign is_precharge     = command_valid && command_op == OP_PRE;
    assign is_precharge_all = command_valid && command_op == OP_PREA;

    // The issue unit passes the column command as one flag an entry. They
    // equal the decode of the command's operation and entry number in every
    // cycle out of reset. Synthesis ignores the assertions.
    always_ff @(posedge clock) begin
        if (reset_n) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                assert (command_read_entry[entry] == (is_read && command_here[entry]))
                    else $error("queue: read flag of entry %0d disagrees with the command", entry);
                assert (command_write_entry[entry] == (is_write && command_here[entry]))
                    else $error("queue: write flag of entry %0d disagrees with the command", entry);
            end
        end
    end

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            command_here[entry] = command_entry == 6'(entry);
            freeing[entry]      = valid_q[entry]
                               && (command_write_entry[entry]
                                   || (!write_q[entry] && landed0[entry] && landed1[entry]));
            keep[entry] = valid_q[entry] && !freeing[entry];
        end
    end

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            logic [4:0]  bank;
            logic [21:0] key;
            bank = {address_q[entry][2:0], address_q[entry][4:3]};
            key  = address_q[entry][33:12];

            dropping[entry]    = walk_q && walk_index_q == 6'(entry) && valid_q[entry] && !write_q[entry]
                              && issued_q[entry] && !(walk_lane_q ? landed1[entry] : landed0[entry]);
            issued_next[entry] = (issued_q[entry] || command_read_entry[entry]) && !dropping[entry];

            waiting_next[entry] = waiting_q[entry] && keep[wait_index_q[entry][INDEX_WIDTH-1:0]];

            row_hit_next[entry] = row_hit_q[entry];
            if (is_activate && command_bank == bank) begin
                row_hit_next[entry] = command_key == key;
            end
            if (is_precharge && command_bank == bank) begin
                row_hit_next[entry] = 1'b0;
            end
            if (is_precharge_all && command_key[21:18] == key[21:18]) begin
                row_hit_next[entry] = 1'b0;
            end

            data_ready_next[entry] = data_ready_q[entry]
                                  || (data_complete_valid && write_q[entry] && line_q[entry] == data_complete_line);
        end
    end

    // ------------------------------------------------------------------------
    // Match stage: hazard match and allocation
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] predecessor;
    logic               new_waiting;
    logic [5:0]         new_wait_index;
    logic [5:0]         new_index;
    logic [INDEX_WIDTH-1:0] new_slot;
    logic               new_row_hit;
    logic [4:0]         select_bank;
    logic [21:0]        select_key;

    assign select_bank = {select_address_q[2:0], select_address_q[4:3]};
    assign select_key  = select_address_q[33:12];
    assign lookup_bank = select_bank;
    assign new_row_hit = lookup_open && lookup_key == select_key;

    // The registers already hold the entry written in the previous cycle, so
    // comparing them covers it.
    always_comb begin
        new_wait_index = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            match[entry]       = select_valid_q && valid_q[entry] && address_q[entry] == select_address_q;
            predecessor[entry] = match[entry] && tail_q[entry];
            if (predecessor[entry]) begin
                new_wait_index = new_wait_index | 6'(entry);
            end
        end
        new_waiting = |(predecessor & keep);
    end

    // first free entry
    always_comb begin
        new_index = '0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (free_entries[entry]) begin
                new_index = 6'(entry);
            end
        end
    end

    assign new_slot       = new_index[INDEX_WIDTH-1:0];
    assign allocate_valid = select_valid_q;
    assign allocate_index = new_index;
    assign allocate_bank  = select_bank;

    assign accept_valid = select_valid_q;
    assign accept_port  = select_port_q;
    assign accept_write = select_write_q;
    assign accept_line  = line_first_free;

    // ------------------------------------------------------------------------
    // Replay walk
    // ------------------------------------------------------------------------

    // After a lane reset every entry is visited once. A read that issued but
    // did not land on that lane goes back to the not-issued state.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            walk_q                 <= 1'b0;
            walk_lane_q            <= 1'b0;
            walk_index_q           <= '0;
            walk_index_order_q     <= '0;
            walk_index_sequence0_q <= '0;
            walk_index_sequence1_q <= '0;
        end else if (walk_q) begin
            walk_index_q           <= walk_index_q + 6'd1;
            walk_index_order_q     <= walk_index_order_q + 6'd1;
            walk_index_sequence0_q <= walk_index_sequence0_q + 6'd1;
            walk_index_sequence1_q <= walk_index_sequence1_q + 6'd1;
            if (walk_index_q == 6'(ENTRIES - 1)) begin
                walk_q <= 1'b0;
            end
        end else if (replay_start) begin
            walk_q                 <= 1'b1;
            walk_lane_q            <= replay_lane;
            walk_index_q           <= '0;
            walk_index_order_q     <= '0;
            walk_index_sequence0_q <= '0;
            walk_index_sequence1_q <= '0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (walk_index_order_q == walk_index_q
                    && walk_index_sequence0_q == walk_index_q
                    && walk_index_sequence1_q == walk_index_q)
                else $error("queue: a copy of the walk index disagrees with it");
        end
    end

    assign replay_busy   = walk_q;
    assign drop_valid    = |dropping;
    assign drop_port     = port_q[walk_index_order_q[INDEX_WIDTH-1:0]];
    assign drop_position = position_q[walk_index_order_q[INDEX_WIDTH-1:0]];
    assign drop_other_slot = walk_lane_q ? sequence0_q[walk_index_sequence0_q[INDEX_WIDTH-1:0]][5:0]
                                         : sequence1_q[walk_index_sequence1_q[INDEX_WIDTH-1:0]][5:0];

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------

    // A lane has landed the line when its count of whole lines is past the
    // entry's sequence number, counted modulo 128. The issue loop reads
    // this through the entry frees, so it is computed a cycle ahead from the
    // next counts, the next issued flags and the next sequence numbers.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            logic       issued_after;
            logic [6:0] sequence0_after;
            logic [6:0] sequence1_after;
            logic [6:0] distance0;
            logic [6:0] distance1;

            issued_after    = issued_next[entry] && !(select_valid_q && new_slot == INDEX_WIDTH'(entry));
            sequence0_after = command_read_entry[entry] ? assign_sequence0 : sequence0_q[entry];
            sequence1_after = command_read_entry[entry] ? assign_sequence1 : sequence1_q[entry];
            distance0       = landed_next0 - sequence0_after;
            distance1       = landed_next1 - sequence1_after;
            landed0_d[entry] = issued_after && distance0 != 7'd0 && distance0 <= 7'd64;
            landed1_d[entry] = issued_after && distance1 != 7'd0 && distance1 <= 7'd64;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            landed0_q <= '0;
            landed1_q <= '0;
        end else begin
            landed0_q <= landed0_d;
            landed1_q <= landed1_d;
        end
    end

    assign landed0 = landed0_q;
    assign landed1 = landed1_q;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            valid_q      <= '0;
            write_q      <= '0;
            data_ready_q <= '0;
            waiting_q    <= '0;
            tail_q       <= '0;
            issued_q     <= '0;
            row_hit_q    <= '0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                class_q[entry]      <= '0;
                port_q[entry]       <= '0;
                address_q[entry]    <= '0;
                line_q[entry]       <= '0;
                position_q[entry]   <= '0;
                wait_index_q[entry] <= '0;
                sequence0_q[entry]  <= '0;
                sequence1_q[entry]  <= '0;
            end
        end else begin
            valid_q      <= keep;
            data_ready_q <= data_ready_next;
            waiting_q    <= waiting_next;
            issued_q     <= issued_next;
            row_hit_q    <= row_hit_next;

            // the matched entry is no longer the youngest of its line
            tail_q <= tail_q & ~predecessor;

            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (command_read_entry[entry]) begin
                    sequence0_q[entry] <= assign_sequence0;
                    sequence1_q[entry] <= assign_sequence1;
                end
            end

            if (select_valid_q) begin
                valid_q[new_slot]      <= 1'b1;
                write_q[new_slot]      <= select_write_q;
                data_ready_q[new_slot] <= 1'b0;
                waiting_q[new_slot]    <= new_waiting;
                tail_q[new_slot]       <= 1'b1;
                issued_q[new_slot]     <= 1'b0;
                row_hit_q[new_slot]    <= new_row_hit;
                class_q[new_slot]      <= select_class_q;
                port_q[new_slot]       <= select_port_q;
                address_q[new_slot]    <= select_address_q;
                line_q[new_slot]       <= line_first_free;
                position_q[new_slot]   <= select_position_q;
                wait_index_q[new_slot] <= new_wait_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Payload macro
    // ------------------------------------------------------------------------

    logic [19:0] payload_write_data;
    logic [19:0] payload_read_data;

    assign payload_write_data = {select_address_q[11:5], line_first_free, select_port_q, select_position_q};

    ksch_ram_64x64 #(
        .WIDTH (20)
    ) u_payload (
        .write_clock   (clock),
        .write_enable  (select_valid_q),
        .write_address (new_index),
        .write_data    (payload_write_data),
        .read_clock    (clock),
        .read_enable   (command_valid),
        .read_address  (command_entry),
        .read_data     (payload_read_data)
    );

    assign payload_column   = payload_read_data[19:13];
    assign payload_line     = payload_read_data[12:7];
    assign payload_port     = payload_read_data[6:4];
    assign payload_position = payload_read_data[3:0];

    // ------------------------------------------------------------------------
    // Outputs to the issue unit
    // ------------------------------------------------------------------------

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_class[entry]    = class_q[entry];
            entry_bank[entry]     = {address_q[entry][2:0], address_q[entry][4:3]};
            entry_port[entry]     = port_q[entry];
            entry_key[entry]      = address_q[entry][33:12];
            entry_position[entry] = position_q[entry];
        end
    end

    assign entry_valid        = valid_q;
    assign entry_live         = keep;
    assign entry_issued_next  = issued_next;
    assign entry_waiting_next = waiting_next;
    assign entry_data_ready   = data_ready_q;
    assign entry_row_hit      = row_hit_q;
    assign entry_write        = write_q;

endmodule
