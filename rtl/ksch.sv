// ============================================================================
// ksch.sv : DDR5 subchannel scheduler top level
// ============================================================================

module ksch #(
    parameter int ENTRIES = 32
) (
    // client port 0
    input  logic         p0_req_valid,
    output logic         p0_req_ready,
    input  logic         p0_req_write,
    input  logic [33:0]  p0_req_addr,
    input  logic [1:0]   p0_req_class,
    input  logic [7:0]   p0_req_tag,
    input  logic         p0_wd_valid,
    output logic         p0_wd_ready,
    input  logic [159:0] p0_wd_data,
    output logic         p0_rsp_valid,
    input  logic         p0_rsp_ready,
    output logic         p0_rsp_write,
    output logic         p0_rsp_last,
    output logic [7:0]   p0_rsp_tag,
    output logic [159:0] p0_rsp_data,

    // client port 1
    input  logic         p1_req_valid,
    output logic         p1_req_ready,
    input  logic         p1_req_write,
    input  logic [33:0]  p1_req_addr,
    input  logic [1:0]   p1_req_class,
    input  logic [7:0]   p1_req_tag,
    input  logic         p1_wd_valid,
    output logic         p1_wd_ready,
    input  logic [159:0] p1_wd_data,
    output logic         p1_rsp_valid,
    input  logic         p1_rsp_ready,
    output logic         p1_rsp_write,
    output logic         p1_rsp_last,
    output logic [7:0]   p1_rsp_tag,
    output logic [159:0] p1_rsp_data,

    // client port 2
    input  logic         p2_req_valid,
    output logic         p2_req_ready,
    input  logic         p2_req_write,
    input  logic [33:0]  p2_req_addr,
    input  logic [1:0]   p2_req_class,
    input  logic [7:0]   p2_req_tag,
    input  logic         p2_wd_valid,
    output logic         p2_wd_ready,
    input  logic [159:0] p2_wd_data,
    output logic         p2_rsp_valid,
    input  logic         p2_rsp_ready,
    output logic         p2_rsp_write,
    output logic         p2_rsp_last,
    output logic [7:0]   p2_rsp_tag,
    output logic [159:0] p2_rsp_data,

    // client port 3
    input  logic         p3_req_valid,
    output logic         p3_req_ready,
    input  logic         p3_req_write,
    input  logic [33:0]  p3_req_addr,
    input  logic [1:0]   p3_req_class,
    input  logic [7:0]   p3_req_tag,
    input  logic         p3_wd_valid,
    output logic         p3_wd_ready,
    input  logic [159:0] p3_wd_data,
    output logic         p3_rsp_valid,
    input  logic         p3_rsp_ready,
    output logic         p3_rsp_write,
    output logic         p3_rsp_last,
    output logic [7:0]   p3_rsp_tag,
    output logic [159:0] p3_rsp_data,

    // client port 4
    input  logic         p4_req_valid,
    output logic         p4_req_ready,
    input  logic         p4_req_write,
    input  logic [33:0]  p4_req_addr,
    input  logic [1:0]   p4_req_class,
    input  logic [7:0]   p4_req_tag,
    input  logic         p4_wd_valid,
    output logic         p4_wd_ready,
    input  logic [159:0] p4_wd_data,
    output logic         p4_rsp_valid,
    input  logic         p4_rsp_ready,
    output logic         p4_rsp_write,
    output logic         p4_rsp_last,
    output logic [7:0]   p4_rsp_tag,
    output logic [159:0] p4_rsp_data,

    // client port 5
    input  logic         p5_req_valid,
    output logic         p5_req_ready,
    input  logic         p5_req_write,
    input  logic [33:0]  p5_req_addr,
    input  logic [1:0]   p5_req_class,
    input  logic [7:0]   p5_req_tag,
    input  logic         p5_wd_valid,
    output logic         p5_wd_ready,
    input  logic [159:0] p5_wd_data,
    output logic         p5_rsp_valid,
    input  logic         p5_rsp_ready,
    output logic         p5_rsp_write,
    output logic         p5_rsp_last,
    output logic [7:0]   p5_rsp_tag,
    output logic [159:0] p5_rsp_data,

    // read lanes
    input  logic         rx_clk0,
    input  logic         rx0_rst_n,
    input  logic         rx0_valid,
    input  logic [159:0] rx0_data,
    input  logic         rx_clk1,
    input  logic         rx1_rst_n,
    input  logic         rx1_valid,
    input  logic [159:0] rx1_data,

    // write lanes
    output logic         tx_clk0,
    output logic         tx0_valid,
    output logic [159:0] tx0_data,
    output logic         tx0_cmd_valid,
    output logic [2:0]   tx0_cmd_op,
    output logic [3:0]   tx0_cmd_cid,
    output logic [2:0]   tx0_cmd_bg,
    output logic [1:0]   tx0_cmd_ba,
    output logic [17:0]  tx0_cmd_row,
    output logic [6:0]   tx0_cmd_col,
    output logic         tx_clk1,
    output logic         tx1_valid,
    output logic [159:0] tx1_data,

    // core clock, register port, scan
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         cfg_req,
    output logic         cfg_ack,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    logic reset_n;

    ksch_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .reset_out_n (reset_n)
    );

    // Scan chains are stitched after synthesis.
    logic [19:0] scan_in_unused;

    assign scan_in_unused = scan_in;
    assign scan_out       = '0;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    logic        enable;
    logic [15:0] cid_mask;
    logic [7:0]  turn_limit;
    logic [5:0]  t_rcd;
    logic [5:0]  t_rp;
    logic [5:0]  t_ras;
    logic [5:0]  t_rtp;
    logic [5:0]  t_wr;
    logic [5:0]  write_latency;
    logic [5:0]  t_ccd_s;
    logic [5:0]  t_ccd_l;
    logic [5:0]  t_ccd_l_wr;
    logic [5:0]  t_rrd_s;
    logic [5:0]  t_rrd_l;
    logic [5:0]  t_faw;
    logic [5:0]  t_wtr_s;
    logic [5:0]  t_wtr_l;
    logic [5:0]  t_rtw;
    logic [9:0]  t_rfc;
    logic [7:0]  t_rfc_dlr;
    logic [12:0] t_refi;
    logic [15:0] class_mask0;
    logic [15:0] class_mask1;
    logic [15:0] class_mask2;
    logic [15:0] class_mask3;
    logic        init_done;
    logic        refresh_active;
    logic [1:0]  lane_in_reset;

    ksch_cfg #(
        .ENTRIES (ENTRIES)
    ) u_cfg (
        .clock          (core_clk),
        .reset_n        (reset_n),
        .cfg_req        (cfg_req),
        .cfg_ack        (cfg_ack),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .init_done      (init_done),
        .lane0_in_reset (lane_in_reset[0]),
        .lane1_in_reset (lane_in_reset[1]),
        .refresh_active (refresh_active),
        .enable         (enable),
        .cid_mask       (cid_mask),
        .turn_limit     (turn_limit),
        .t_rcd          (t_rcd),
        .t_rp           (t_rp),
        .t_ras          (t_ras),
        .t_rtp          (t_rtp),
        .t_wr           (t_wr),
        .write_latency  (write_latency),
        .t_ccd_s        (t_ccd_s),
        .t_ccd_l        (t_ccd_l),
        .t_ccd_l_wr     (t_ccd_l_wr),
        .t_rrd_s        (t_rrd_s),
        .t_rrd_l        (t_rrd_l),
        .t_faw          (t_faw),
        .t_wtr_s        (t_wtr_s),
        .t_wtr_l        (t_wtr_l),
        .t_rtw          (t_rtw),
        .t_rfc          (t_rfc),
        .t_rfc_dlr      (t_rfc_dlr),
        .t_refi         (t_refi),
        .class_mask0    (class_mask0),
        .class_mask1    (class_mask1),
        .class_mask2    (class_mask2),
        .class_mask3    (class_mask3)
    );

    // ------------------------------------------------------------------------
    // Signals between units
    // ------------------------------------------------------------------------

    // ports and buffer
    logic [5:0]   request_valid;
    logic [5:0]   request_write;
    logic [33:0]  request_address  [6];
    logic [1:0]   request_class    [6];
    logic [3:0]   request_position [6];
    logic [5:0]   request_take;
    logic         accept_valid;
    logic [2:0]   accept_port;
    logic         accept_write;
    logic [5:0]   accept_line;
    logic [5:0]   port_accept_write;

    // write data
    logic [5:0]   beat_valid;
    logic [5:0]   beat_lane;
    logic [6:0]   beat_row  [6];
    logic [159:0] beat_data [6];
    logic [5:0]   beat_take;
    logic         line_free_one;
    logic         line_free_two;
    logic [5:0]   line_first_free;
    logic         data_complete_valid;
    logic [5:0]   data_complete_line;
    logic [5:0]   write_done;
    logic [3:0]   write_done_position;

    // read data
    logic [6:0]   assign_sequence0;
    logic [6:0]   assign_sequence1;
    logic [5:0]   read_issue;
    logic         slot_ok;
    logic         read_block;
    logic [6:0]   landed_next0;
    logic [6:0]   landed_next1;
    logic         replay_start;
    logic         replay_lane;
    logic         replay_busy;
    logic         drop_valid;
    logic [2:0]   drop_port;
    logic [3:0]   drop_position;
    logic [5:0]   drop_other_slot;
    logic [5:0]   port_read_drop;
    logic [5:0]   readout_want;
    logic [1:0]   readout_beat      [6];
    logic [6:0]   readout_sequence0 [6];
    logic [5:0]   readout_grant;
    logic [5:0]   readout_rewind;
    logic [159:0] read_data0;
    logic [159:0] read_data1;
    logic [5:0]   line_done;
    logic [6:0]   line_done_sequence0 [6];

    // entries
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] entry_live;
    logic [ENTRIES-1:0] entry_issued_next;
    logic [ENTRIES-1:0] entry_waiting_next;
    logic [ENTRIES-1:0] entry_data_ready;
    logic [ENTRIES-1:0] entry_row_hit;
    logic [ENTRIES-1:0] entry_write;
    logic [1:0]         entry_class [ENTRIES];
    logic [4:0]         entry_bank  [ENTRIES];
    logic [2:0]         entry_port  [ENTRIES];
    logic [21:0]        entry_key   [ENTRIES];
    logic [3:0]         entry_position [ENTRIES];
    logic [3:0]         next_position  [6];
    logic [5:0]         port_column_issue;
    logic               allocate_valid;
    logic [5:0]         allocate_index;
    logic [4:0]         allocate_bank;

    // banks
    logic [4:0]   lookup_bank;
    logic         lookup_open;
    logic [21:0]  lookup_key;
    logic [31:0]  bank_is_open;
    logic [31:0]  bank_row_ok;
    logic [31:0]  column_ok;
    logic [7:0]   group_activate_ok;
    logic [7:0]   group_read_ok;
    logic [7:0]   group_read_turn_ok;
    logic [7:0]   group_write_ok;
    logic         activate_global_ok;
    logic         read_global_ok;
    logic         read_turn_ok;
    logic         write_global_ok;
    logic         write_turn_ok;
    logic         hold;
    logic         sequencer_valid;
    logic [2:0]   sequencer_op;
    logic [3:0]   sequencer_cid;

    // commands
    logic         command_valid;
    logic [2:0]   command_op;
    logic [5:0]   command_entry;
    logic [ENTRIES-1:0] command_read_entry;
    logic [ENTRIES-1:0] command_write_entry;
    logic [4:0]   command_bank;
    logic [21:0]  command_key;
    logic [2:0]   command_port;
    logic [3:0]   command_position;
    logic [3:0]   command_open_cid;
    logic [6:0]   payload_column;
    logic [5:0]   payload_line;
    logic [2:0]   payload_port;
    logic [3:0]   payload_position;
    logic         launch_valid;
    logic [2:0]   launch_op;
    logic [3:0]   launch_cid;
    logic [2:0]   launch_group;
    logic [1:0]   launch_bank;
    logic [17:0]  launch_row;
    logic [6:0]   launch_column;
    logic [5:0]   launch_line;
    logic [2:0]   launch_port;
    logic [3:0]   launch_position;

    // per-port steering
    always_comb begin
        for (int port = 0; port < 6; port++) begin
            port_accept_write[port] = accept_valid && accept_write && accept_port == 3'(port);
            port_read_drop[port]    = drop_valid && drop_port == 3'(port);
            port_column_issue[port] = command_valid
                                   && (command_op == 3'd2 || command_op == 3'd3)
                                   && command_port == 3'(port);
        end
    end

    // ------------------------------------------------------------------------
    // Client ports
    // ------------------------------------------------------------------------

    ksch_port u_port0 (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .req_valid             (p0_req_valid),
        .req_ready             (p0_req_ready),
        .req_write             (p0_req_write),
        .req_addr              (p0_req_addr),
        .req_class             (p0_req_class),
        .req_tag               (p0_req_tag),
        .wd_valid              (p0_wd_valid),
        .wd_ready              (p0_wd_ready),
        .wd_data               (p0_wd_data),
        .rsp_valid             (p0_rsp_valid),
        .rsp_ready             (p0_rsp_ready),
        .rsp_write             (p0_rsp_write),
        .rsp_last              (p0_rsp_last),
        .rsp_tag               (p0_rsp_tag),
        .rsp_data              (p0_rsp_data),
        .request_valid         (request_valid[0]),
        .request_write         (request_write[0]),
        .request_address       (request_address[0]),
        .request_class         (request_class[0]),
        .request_position      (request_position[0]),
        .request_take          (request_take[0]),
        .accept_write          (port_accept_write[0]),
        .accept_line           (accept_line),
        .beat_valid            (beat_valid[0]),
        .beat_lane             (beat_lane[0]),
        .beat_row              (beat_row[0]),
        .beat_data             (beat_data[0]),
        .beat_take             (beat_take[0]),
        .write_done            (write_done[0]),
        .write_done_position   (write_done_position),
        .column_issue          (port_column_issue[0]),
        .column_issue_position (command_position),
        .next_position         (next_position[0]),
        .read_issue            (read_issue[0]),
        .read_issue_sequence0  (assign_sequence0),
        .read_drop             (port_read_drop[0]),
        .read_drop_position    (drop_position),
        .readout_want          (readout_want[0]),
        .readout_beat          (readout_beat[0]),
        .readout_sequence0     (readout_sequence0[0]),
        .readout_grant         (readout_grant[0]),
        .readout_rewind        (readout_rewind[0]),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .line_done             (line_done[0]),
        .line_done_sequence0   (line_done_sequence0[0])
    );

    ksch_port u_port1 (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .req_valid             (p1_req_valid),
        .req_ready             (p1_req_ready),
        .req_write             (p1_req_write),
        .req_addr              (p1_req_addr),
        .req_class             (p1_req_class),
        .req_tag               (p1_req_tag),
        .wd_valid              (p1_wd_valid),
        .wd_ready              (p1_wd_ready),
        .wd_data               (p1_wd_data),
        .rsp_valid             (p1_rsp_valid),
        .rsp_ready             (p1_rsp_ready),
        .rsp_write             (p1_rsp_write),
        .rsp_last              (p1_rsp_last),
        .rsp_tag               (p1_rsp_tag),
        .rsp_data              (p1_rsp_data),
        .request_valid         (request_valid[1]),
        .request_write         (request_write[1]),
        .request_address       (request_address[1]),
        .request_class         (request_class[1]),
        .request_position      (request_position[1]),
        .request_take          (request_take[1]),
        .accept_write          (port_accept_write[1]),
        .accept_line           (accept_line),
        .beat_valid            (beat_valid[1]),
        .beat_lane             (beat_lane[1]),
        .beat_row              (beat_row[1]),
        .beat_data             (beat_data[1]),
        .beat_take             (beat_take[1]),
        .write_done            (write_done[1]),
        .write_done_position   (write_done_position),
        .column_issue          (port_column_issue[1]),
        .column_issue_position (command_position),
        .next_position         (next_position[1]),
        .read_issue            (read_issue[1]),
        .read_issue_sequence0  (assign_sequence0),
        .read_drop             (port_read_drop[1]),
        .read_drop_position    (drop_position),
        .readout_want          (readout_want[1]),
        .readout_beat          (readout_beat[1]),
        .readout_sequence0     (readout_sequence0[1]),
        .readout_grant         (readout_grant[1]),
        .readout_rewind        (readout_rewind[1]),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .line_done             (line_done[1]),
        .line_done_sequence0   (line_done_sequence0[1])
    );

    ksch_port u_port2 (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .req_valid             (p2_req_valid),
        .req_ready             (p2_req_ready),
        .req_write             (p2_req_write),
        .req_addr              (p2_req_addr),
        .req_class             (p2_req_class),
        .req_tag               (p2_req_tag),
        .wd_valid              (p2_wd_valid),
        .wd_ready              (p2_wd_ready),
        .wd_data               (p2_wd_data),
        .rsp_valid             (p2_rsp_valid),
        .rsp_ready             (p2_rsp_ready),
        .rsp_write             (p2_rsp_write),
        .rsp_last              (p2_rsp_last),
        .rsp_tag               (p2_rsp_tag),
        .rsp_data              (p2_rsp_data),
        .request_valid         (request_valid[2]),
        .request_write         (request_write[2]),
        .request_address       (request_address[2]),
        .request_class         (request_class[2]),
        .request_position      (request_position[2]),
        .request_take          (request_take[2]),
        .accept_write          (port_accept_write[2]),
        .accept_line           (accept_line),
        .beat_valid            (beat_valid[2]),
        .beat_lane             (beat_lane[2]),
        .beat_row              (beat_row[2]),
        .beat_data             (beat_data[2]),
        .beat_take             (beat_take[2]),
        .write_done            (write_done[2]),
        .write_done_position   (write_done_position),
        .column_issue          (port_column_issue[2]),
        .column_issue_position (command_position),
        .next_position         (next_position[2]),
        .read_issue            (read_issue[2]),
        .read_issue_sequence0  (assign_sequence0),
        .read_drop             (port_read_drop[2]),
        .read_drop_position    (drop_position),
        .readout_want          (readout_want[2]),
        .readout_beat          (readout_beat[2]),
        .readout_sequence0     (readout_sequence0[2]),
        .readout_grant         (readout_grant[2]),
        .readout_rewind        (readout_rewind[2]),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .line_done             (line_done[2]),
        .line_done_sequence0   (line_done_sequence0[2])
    );

    ksch_port u_port3 (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .req_valid             (p3_req_valid),
        .req_ready             (p3_req_ready),
        .req_write             (p3_req_write),
        .req_addr              (p3_req_addr),
        .req_class             (p3_req_class),
        .req_tag               (p3_req_tag),
        .wd_valid              (p3_wd_valid),
        .wd_ready              (p3_wd_ready),
        .wd_data               (p3_wd_data),
        .rsp_valid             (p3_rsp_valid),
        .rsp_ready             (p3_rsp_ready),
        .rsp_write             (p3_rsp_write),
        .rsp_last              (p3_rsp_last),
        .rsp_tag               (p3_rsp_tag),
        .rsp_data              (p3_rsp_data),
        .request_valid         (request_valid[3]),
        .request_write         (request_write[3]),
        .request_address       (request_address[3]),
        .request_class         (request_class[3]),
        .request_position      (request_position[3]),
        .request_take          (request_take[3]),
        .accept_write          (port_accept_write[3]),
        .accept_line           (accept_line),
        .beat_valid            (beat_valid[3]),
        .beat_lane             (beat_lane[3]),
        .beat_row              (beat_row[3]),
        .beat_data             (beat_data[3]),
        .beat_take             (beat_take[3]),
        .write_done            (write_done[3]),
        .write_done_position   (write_done_position),
        .column_issue          (port_column_issue[3]),
        .column_issue_position (command_position),
        .next_position         (next_position[3]),
        .read_issue            (read_issue[3]),
        .read_issue_sequence0  (assign_sequence0),
        .read_drop             (port_read_drop[3]),
        .read_drop_position    (drop_position),
        .readout_want          (readout_want[3]),
        .readout_beat          (readout_beat[3]),
        .readout_sequence0     (readout_sequence0[3]),
        .readout_grant         (readout_grant[3]),
        .readout_rewind        (readout_rewind[3]),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .line_done             (line_done[3]),
        .line_done_sequence0   (line_done_sequence0[3])
    );

    ksch_port u_port4 (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .req_valid             (p4_req_valid),
        .req_ready             (p4_req_ready),
        .req_write             (p4_req_write),
        .req_addr              (p4_req_addr),
        .req_class             (p4_req_class),
        .req_tag               (p4_req_tag),
        .wd_valid              (p4_wd_valid),
        .wd_ready              (p4_wd_ready),
        .wd_data               (p4_wd_data),
        .rsp_valid             (p4_rsp_valid),
        .rsp_ready             (p4_rsp_ready),
        .rsp_write             (p4_rsp_write),
        .rsp_last              (p4_rsp_last),
        .rsp_tag               (p4_rsp_tag),
        .rsp_data              (p4_rsp_data),
        .request_valid         (request_valid[4]),
        .request_write         (request_write[4]),
        .request_address       (request_address[4]),
        .request_class         (request_class[4]),
        .request_position      (request_position[4]),
        .request_take          (request_take[4]),
        .accept_write          (port_accept_write[4]),
        .accept_line           (accept_line),
        .beat_valid            (beat_valid[4]),
        .beat_lane             (beat_lane[4]),
        .beat_row              (beat_row[4]),
        .beat_data             (beat_data[4]),
        .beat_take             (beat_take[4]),
        .write_done            (write_done[4]),
        .write_done_position   (write_done_position),
        .column_issue          (port_column_issue[4]),
        .column_issue_position (command_position),
        .next_position         (next_position[4]),
        .read_issue            (read_issue[4]),
        .read_issue_sequence0  (assign_sequence0),
        .read_drop             (port_read_drop[4]),
        .read_drop_position    (drop_position),
        .readout_want          (readout_want[4]),
        .readout_beat          (readout_beat[4]),
        .readout_sequence0     (readout_sequence0[4]),
        .readout_grant         (readout_grant[4]),
        .readout_rewind        (readout_rewind[4]),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .line_done             (line_done[4]),
        .line_done_sequence0   (line_done_sequence0[4])
    );

    ksch_port u_port5 (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .req_valid             (p5_req_valid),
        .req_ready             (p5_req_ready),
        .req_write             (p5_req_write),
        .req_addr              (p5_req_addr),
        .req_class             (p5_req_class),
        .req_tag               (p5_req_tag),
        .wd_valid              (p5_wd_valid),
        .wd_ready              (p5_wd_ready),
        .wd_data               (p5_wd_data),
        .rsp_valid             (p5_rsp_valid),
        .rsp_ready             (p5_rsp_ready),
        .rsp_write             (p5_rsp_write),
        .rsp_last              (p5_rsp_last),
        .rsp_tag               (p5_rsp_tag),
        .rsp_data              (p5_rsp_data),
        .request_valid         (request_valid[5]),
        .request_write         (request_write[5]),
        .request_address       (request_address[5]),
        .request_class         (request_class[5]),
        .request_position      (request_position[5]),
        .request_take          (request_take[5]),
        .accept_write          (port_accept_write[5]),
        .accept_line           (accept_line),
        .beat_valid            (beat_valid[5]),
        .beat_lane             (beat_lane[5]),
        .beat_row              (beat_row[5]),
        .beat_data             (beat_data[5]),
        .beat_take             (beat_take[5]),
        .write_done            (write_done[5]),
        .write_done_position   (write_done_position),
        .column_issue          (port_column_issue[5]),
        .column_issue_position (command_position),
        .next_position         (next_position[5]),
        .read_issue            (read_issue[5]),
        .read_issue_sequence0  (assign_sequence0),
        .read_drop             (port_read_drop[5]),
        .read_drop_position    (drop_position),
        .readout_want          (readout_want[5]),
        .readout_beat          (readout_beat[5]),
        .readout_sequence0     (readout_sequence0[5]),
        .readout_grant         (readout_grant[5]),
        .readout_rewind        (readout_rewind[5]),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .line_done             (line_done[5]),
        .line_done_sequence0   (line_done_sequence0[5])
    );

    // ------------------------------------------------------------------------
    // Buffer entries
    // ------------------------------------------------------------------------

    ksch_queue #(
        .ENTRIES (ENTRIES)
    ) u_queue (
        .clock               (core_clk),
        .reset_n             (reset_n),
        .request_valid       (request_valid),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_class       (request_class),
        .request_position    (request_position),
        .request_take        (request_take),
        .accept_valid        (accept_valid),
        .accept_port         (accept_port),
        .accept_write        (accept_write),
        .accept_line         (accept_line),
        .line_free_one       (line_free_one),
        .line_free_two       (line_free_two),
        .line_first_free     (line_first_free),
        .data_complete_valid (data_complete_valid),
        .data_complete_line  (data_complete_line),
        .command_valid       (command_valid),
        .command_op          (command_op),
        .command_entry       (command_entry),
        .command_read_entry  (command_read_entry),
        .command_write_entry (command_write_entry),
        .command_bank        (command_bank),
        .command_key         (command_key),
        .lookup_bank         (lookup_bank),
        .lookup_open         (lookup_open),
        .lookup_key          (lookup_key),
        .assign_sequence0    (assign_sequence0),
        .assign_sequence1    (assign_sequence1),
        .landed_next0        (landed_next0),
        .landed_next1        (landed_next1),
        .replay_start        (replay_start),
        .replay_lane         (replay_lane),
        .replay_busy         (replay_busy),
        .drop_valid          (drop_valid),
        .drop_port           (drop_port),
        .drop_position       (drop_position),
        .drop_other_slot     (drop_other_slot),
        .entry_valid         (entry_valid),
        .entry_live          (entry_live),
        .entry_issued_next   (entry_issued_next),
        .entry_waiting_next  (entry_waiting_next),
        .entry_data_ready    (entry_data_ready),
        .entry_row_hit       (entry_row_hit),
        .entry_write         (entry_write),
        .entry_class         (entry_class),
        .entry_bank          (entry_bank),
        .entry_port          (entry_port),
        .entry_key           (entry_key),
        .entry_position      (entry_position),
        .allocate_valid      (allocate_valid),
        .allocate_index      (allocate_index),
        .allocate_bank       (allocate_bank),
        .payload_column      (payload_column),
        .payload_line        (payload_line),
        .payload_port        (payload_port),
        .payload_position    (payload_position)
    );

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    ksch_issue #(
        .ENTRIES (ENTRIES)
    ) u_issue (
        .clock              (core_clk),
        .reset_n            (reset_n),
        .enable             (enable),
        .turn_limit         (turn_limit),
        .class_mask0        (class_mask0),
        .class_mask1        (class_mask1),
        .class_mask2        (class_mask2),
        .class_mask3        (class_mask3),
        .entry_valid        (entry_valid),
        .entry_live         (entry_live),
        .entry_issued_next  (entry_issued_next),
        .entry_waiting_next (entry_waiting_next),
        .entry_data_ready   (entry_data_ready),
        .entry_row_hit      (entry_row_hit),
        .entry_write        (entry_write),
        .entry_class        (entry_class),
        .entry_bank         (entry_bank),
        .entry_port         (entry_port),
        .entry_key          (entry_key),
        .entry_position     (entry_position),
        .next_position      (next_position),
        .allocate_valid     (allocate_valid),
        .allocate_index     (allocate_index),
        .allocate_bank      (allocate_bank),
        .bank_is_open       (bank_is_open),
        .bank_row_ok        (bank_row_ok),
        .column_ok          (column_ok),
        .group_activate_ok  (group_activate_ok),
        .group_read_ok      (group_read_ok),
        .group_read_turn_ok (group_read_turn_ok),
        .group_write_ok     (group_write_ok),
        .activate_global_ok (activate_global_ok),
        .read_global_ok     (read_global_ok),
        .read_turn_ok       (read_turn_ok),
        .write_global_ok    (write_global_ok),
        .write_turn_ok      (write_turn_ok),
        .hold               (hold),
        .sequencer_valid    (sequencer_valid),
        .sequencer_op       (sequencer_op),
        .sequencer_cid      (sequencer_cid),
        .slot_ok            (slot_ok),
        .read_block         (read_block),
        .command_valid      (command_valid),
        .command_op         (command_op),
        .command_entry      (command_entry),
        .command_read_entry (command_read_entry),
        .command_write_entry(command_write_entry),
        .command_bank       (command_bank),
        .command_key        (command_key),
        .command_port       (command_port),
        .command_position   (command_position),
        .command_open_cid   (command_open_cid),
        .payload_column     (payload_column),
        .payload_line       (payload_line),
        .payload_port       (payload_port),
        .payload_position   (payload_position),
        .launch_valid       (launch_valid),
        .launch_op          (launch_op),
        .launch_cid         (launch_cid),
        .launch_group       (launch_group),
        .launch_bank        (launch_bank),
        .launch_row         (launch_row),
        .launch_column      (launch_column),
        .launch_line        (launch_line),
        .launch_port        (launch_port),
        .launch_position    (launch_position)
    );

    // ------------------------------------------------------------------------
    // Banks and refresh
    // ------------------------------------------------------------------------

    ksch_bank u_bank (
        .clock              (core_clk),
        .reset_n            (reset_n),
        .cid_mask           (cid_mask),
        .t_rcd              (t_rcd),
        .t_rp               (t_rp),
        .t_ras              (t_ras),
        .t_rtp              (t_rtp),
        .t_wr               (t_wr),
        .write_latency      (write_latency),
        .t_ccd_s            (t_ccd_s),
        .t_ccd_l            (t_ccd_l),
        .t_ccd_l_wr         (t_ccd_l_wr),
        .t_rrd_s            (t_rrd_s),
        .t_rrd_l            (t_rrd_l),
        .t_faw              (t_faw),
        .t_wtr_s            (t_wtr_s),
        .t_wtr_l            (t_wtr_l),
        .t_rtw              (t_rtw),
        .t_rfc              (t_rfc),
        .t_rfc_dlr          (t_rfc_dlr),
        .t_refi             (t_refi),
        .command_valid      (command_valid),
        .command_op         (command_op),
        .command_bank       (command_bank),
        .command_key        (command_key),
        .command_open_cid   (command_open_cid),
        .lookup_bank        (lookup_bank),
        .lookup_open        (lookup_open),
        .lookup_key         (lookup_key),
        .bank_is_open       (bank_is_open),
        .bank_row_ok        (bank_row_ok),
        .column_ok          (column_ok),
        .group_activate_ok  (group_activate_ok),
        .group_read_ok      (group_read_ok),
        .group_read_turn_ok (group_read_turn_ok),
        .group_write_ok     (group_write_ok),
        .activate_global_ok (activate_global_ok),
        .read_global_ok     (read_global_ok),
        .read_turn_ok       (read_turn_ok),
        .write_global_ok    (write_global_ok),
        .write_turn_ok      (write_turn_ok),
        .hold               (hold),
        .sequencer_valid    (sequencer_valid),
        .sequencer_op       (sequencer_op),
        .sequencer_cid      (sequencer_cid),
        .init_done          (init_done),
        .refresh_active     (refresh_active)
    );

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------

    ksch_wdata u_wdata (
        .clock               (core_clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .write_latency       (write_latency),
        .beat_valid          (beat_valid),
        .beat_lane           (beat_lane),
        .beat_row            (beat_row),
        .beat_data           (beat_data),
        .beat_take           (beat_take),
        .line_take           (accept_valid && accept_write),
        .line_take_index     (accept_line),
        .line_free_one       (line_free_one),
        .line_free_two       (line_free_two),
        .line_first_free     (line_first_free),
        .data_complete_valid (data_complete_valid),
        .data_complete_line  (data_complete_line),
        .launch_valid        (launch_valid),
        .launch_op           (launch_op),
        .launch_cid          (launch_cid),
        .launch_group        (launch_group),
        .launch_bank         (launch_bank),
        .launch_row          (launch_row),
        .launch_column       (launch_column),
        .launch_line         (launch_line),
        .launch_port         (launch_port),
        .launch_position     (launch_position),
        .write_done          (write_done),
        .write_done_position (write_done_position),
        .tx_clk0             (tx_clk0),
        .tx0_valid           (tx0_valid),
        .tx0_data            (tx0_data),
        .tx0_cmd_valid       (tx0_cmd_valid),
        .tx0_cmd_op          (tx0_cmd_op),
        .tx0_cmd_cid         (tx0_cmd_cid),
        .tx0_cmd_bg          (tx0_cmd_bg),
        .tx0_cmd_ba          (tx0_cmd_ba),
        .tx0_cmd_row         (tx0_cmd_row),
        .tx0_cmd_col         (tx0_cmd_col),
        .tx_clk1             (tx_clk1),
        .tx1_valid           (tx1_valid),
        .tx1_data            (tx1_data)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    ksch_rdata u_rdata (
        .clock               (core_clk),
        .reset_n             (reset_n),
        .core_rst_n          (core_rst_n),
        .rx_clk0             (rx_clk0),
        .rx0_rst_n           (rx0_rst_n),
        .rx0_valid           (rx0_valid),
        .rx0_data            (rx0_data),
        .rx_clk1             (rx_clk1),
        .rx1_rst_n           (rx1_rst_n),
        .rx1_valid           (rx1_valid),
        .rx1_data            (rx1_data),
        .command_valid       (command_valid),
        .command_op          (command_op),
        .command_port        (command_port),
        .assign_sequence0    (assign_sequence0),
        .assign_sequence1    (assign_sequence1),
        .read_issue          (read_issue),
        .slot_ok             (slot_ok),
        .read_block          (read_block),
        .landed_next0        (landed_next0),
        .landed_next1        (landed_next1),
        .lane_in_reset       (lane_in_reset),
        .replay_start        (replay_start),
        .replay_lane         (replay_lane),
        .replay_busy         (replay_busy),
        .drop_valid          (drop_valid),
        .drop_other_slot     (drop_other_slot),
        .readout_want        (readout_want),
        .readout_beat        (readout_beat),
        .readout_sequence0   (readout_sequence0),
        .readout_grant       (readout_grant),
        .readout_rewind      (readout_rewind),
        .read_data0          (read_data0),
        .read_data1          (read_data1),
        .line_done           (line_done),
        .line_done_sequence0 (line_done_sequence0)
    );

endmodule
