// Tag-matching engine
module tme #(
  parameter N_SEARCH = 3
) (
  input          clk,
  input          rst_n,

  // Headers from the receive parser
  input          hdr_valid,
  output         hdr_ready,
  input  [15:0]  hdr_comm,
  input  [23:0]  hdr_src,
  input  [31:0]  hdr_tag,
  input  [27:0]  hdr_msg_id,

  // Commands from the host interface
  input          cmd_valid,
  output         cmd_ready,
  input  [2:0]   cmd_op,
  input  [7:0]   cmd_rid,
  input  [15:0]  cmd_comm,
  input  [23:0]  cmd_src,
  input          cmd_src_any,
  input  [31:0]  cmd_tag,
  input  [31:0]  cmd_tag_ign,
  input  [31:0]  cmd_arg,

  // Results to the completion engine
  output         res_valid,
  input          res_ready,
  output [3:0]   res_kind,
  output [7:0]   res_rid,
  output [15:0]  res_comm,
  output [23:0]  res_src,
  output [31:0]  res_tag,
  output [27:0]  res_msg_id,
  output [21:0]  res_seq,
  output [5:0]   res_handle,

  // Scan
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam N = N_SEARCH;

  // At most this many commands are issued and not yet reported, by the
  // credit of the result egress, so the UMQ needs no more searches.
  localparam C = 3;

  // Reset
  wire           rst;

  // Ingress
  wire           hdr_admit;
  wire           hdr_refused;
  wire           hdr_accept;
  wire           hdr_pending;
  wire [4:0]     hdr_bin_q;
  wire [15:0]    hdr_comm_q;
  wire [23:0]    hdr_src_q;
  wire [31:0]    hdr_tag_q;
  wire [27:0]    hdr_msg_id_q;
  wire           cmd_pop;
  wire           cmd_pending;
  wire [4:0]     cmd_bin_q;
  wire [2:0]     cmd_op_q;
  wire [7:0]     cmd_rid_q;
  wire [15:0]    cmd_comm_q;
  wire [23:0]    cmd_src_q;
  wire           cmd_src_any_q;
  wire [31:0]    cmd_tag_q;
  wire [31:0]    cmd_tag_ign_q;
  wire [31:0]    cmd_arg_q;

  // Issue
  wire [4:0]     lookup_bin;
  wire           prq_alloc_valid;
  wire [2:0]     prq_alloc_index;
  wire [2:0]     prq_alloc_op;
  wire [4:0]     prq_alloc_bin;
  wire [15:0]    prq_alloc_comm;
  wire [23:0]    prq_alloc_src;
  wire [31:0]    prq_alloc_tag;
  wire [7:0]     prq_alloc_rid;
  wire [27:0]    prq_alloc_msg_id;
  wire [21:0]    prq_alloc_cancel_seq;
  wire [21:0]    prq_alloc_snapshot;
  wire [7:0]     prq_alloc_rows;
  wire           prq_alloc_overflow;
  wire           umq_alloc_valid;
  wire [2:0]     umq_alloc_index;
  wire [2:0]     umq_alloc_op;
  wire [21:0]    umq_alloc_snapshot;
  wire [7:0]     umq_alloc_rows;
  wire           umq_alloc_overflow;
  wire [5:0]     umq_alloc_handle;
  wire           cmd_issued;
  wire           reserve_req;
  wire           recv_valid;
  wire           cfg_req_valid;
  wire           cfg_req_write;
  wire           core_side_valid;
  wire [3:0]     core_side_kind;
  wire [15:0]    core_side_comm;

  // List managers
  wire [7:0]     prq_hdr_occupancy;
  wire [21:0]    prq_hdr_seq;
  wire [7:0]     prq_cmd_occupancy;
  wire [21:0]    prq_cmd_seq;
  wire [6:0]     prq_cmd_live;
  wire [3:0]     prq_cmd_rows;
  wire [7:0]     umq_cmd_occupancy;
  wire [21:0]    umq_cmd_seq;
  wire [6:0]     umq_cmd_live;
  wire [3:0]     umq_cmd_rows;
  wire [7:0]     prq_access_live;
  wire [7:0]     umq_access_live;
  wire [2:0]     prq_insert_row;
  wire [2:0]     prq_insert_slot;
  wire           prq_insert_full;
  wire           prq_insert_lap;
  wire [21:0]    prq_insert_seq;
  wire           prq_insert_partner_live;
  wire [2:0]     umq_insert_row;
  wire [2:0]     umq_insert_slot;
  wire           umq_insert_full;
  wire           umq_insert_lap;
  wire [21:0]    umq_insert_seq;
  wire           umq_insert_partner_live;
  wire           prq_seq_write_busy;
  wire           umq_seq_write_busy;

  // Entry move
  wire           prq_move_spread;
  wire [2:0]     prq_move_pick_source_row;
  wire [2:0]     prq_move_pick_source_slot;
  wire [2:0]     prq_move_pick_target_row;
  wire [2:0]     prq_move_pick_target_slot;
  wire           umq_move_spread;
  wire [2:0]     umq_move_pick_source_row;
  wire [2:0]     umq_move_pick_source_slot;
  wire [2:0]     umq_move_pick_target_row;
  wire [2:0]     umq_move_pick_target_slot;
  wire           move_list;
  wire [4:0]     move_bin;
  wire [2:0]     move_source_row;
  wire [2:0]     move_source_slot;
  wire [2:0]     move_target_row;
  wire [2:0]     move_target_slot;
  wire           prq_move_switch;
  wire           umq_move_switch;
  wire           prq_move_read_request;
  wire           umq_move_read_request;
  wire [7:0]     move_read_addr;
  wire           prq_move_read_grant;
  wire           umq_move_read_grant;
  wire [127:0]   prq_move_entry;
  wire [127:0]   umq_move_entry;
  wire           prq_move_reserve;
  wire           umq_move_reserve;
  wire           move_hold_headers;
  wire           move_hold_commands;
  wire [4*128-1:0] prq_bank_partner;
  wire [4*128-1:0] umq_bank_partner;

  // Hazard unit
  wire [3:0]     prq_preload;
  wire [1:0]     prq_preload_head;
  wire [3:0]     umq_preload;
  wire [1:0]     umq_preload_head;
  wire [N-1:0]   prq_grant;
  wire [C-1:0]   umq_grant;
  wire           dec_active;
  wire [4:0]     dec_bin;
  wire [31:0]    dec_bin_select;
  wire           prq_update_insert;
  wire           prq_update_remove;
  wire           umq_update_insert;
  wire           umq_update_remove;
  wire [2:0]     update_remove_row;
  wire [2:0]     update_remove_slot;
  wire           update_remove_half;
  wire           update_valid;
  wire           update_list;
  wire           update_insert;
  wire [4:0]     update_bin;
  wire [2:0]     update_row;
  wire [2:0]     update_slot;
  wire [21:0]    update_seq;
  wire [23:0]    update_src;
  wire [31:0]    update_tag;
  wire [27:0]    update_msg_id;
  wire [N-1:0]   prq_snoop_hit;
  wire [C-1:0]   umq_snoop_hit;
  wire           prq_write_request;
  wire           prq_write_is_write;
  wire [7:0]     prq_write_addr;
  wire [2:0]     prq_write_slot;
  wire [127:0]   prq_write_entry;
  wire           prq_write_grant;
  wire           umq_write_request;
  wire           umq_write_is_write;
  wire [7:0]     umq_write_addr;
  wire [2:0]     umq_write_slot;
  wire [127:0]   umq_write_entry;
  wire           umq_write_grant;
  wire [7:0]     prq_access_pending;
  wire [7:0]     umq_access_pending;
  wire [4*112-1:0] prq_pending_payload;
  wire [4*112-1:0] umq_pending_payload;
  wire           prq_pending_low;
  wire           umq_pending_low;
  wire           dec_valid;
  wire           dec_is_header;
  wire [3:0]     dec_kind;
  wire [7:0]     dec_rid;
  wire [15:0]    dec_comm;
  wire [23:0]    dec_src;
  wire [31:0]    dec_tag;
  wire [27:0]    dec_msg_id;
  wire [21:0]    dec_seq;
  wire [5:0]     dec_handle;
  wire [31:0]    urgent_bins;
  wire           commit_valid;
  wire [5:0]     commit_handle;
  wire [27:0]    commit_msg_id;
  wire           release_valid;
  wire [5:0]     release_handle;
  wire           ev_header;
  wire           ev_post;
  wire           ev_match;
  wire           ev_drop;
  wire           ev_lap;
  wire           ev_overflow_set;
  wire [4:0]     ev_overflow_bin;

  // Egress, handle table and configuration
  wire           side_done;
  wire           cmd_credit;
  wire           hdr_room;
  wire           reserve_ok;
  wire [5:0]     reserve_handle;
  wire           any_reserved;
  wire           mpt_res_valid;
  wire [3:0]     mpt_res_kind;
  wire [7:0]     mpt_res_rid;
  wire [27:0]    mpt_res_msg_id;
  wire [5:0]     mpt_res_handle;
  wire [6:0]     handles_in_use;
  wire           cfg_res_valid;
  wire [3:0]     cfg_res_kind;
  wire [7:0]     cfg_res_rid;
  wire [31:0]    cfg_res_value;
  wire [31:0]    overflow_bins;
  wire           sel_list;
  wire [4:0]     sel_bin;
  wire           seq_write_valid;
  wire [21:0]    seq_write_value;
  wire [6:0]     bin_live;
  wire [3:0]     bin_rows;
  wire [21:0]    bin_seq;
  wire           events_pending;
  // PRQ search
  wire [N-1:0]   prq_ctx_valid;
  wire [N*3-1:0] prq_ctx_op;
  wire [N*5-1:0] prq_ctx_bin;
  wire [N-1:0]   prq_ctx_merged;
  wire [N-1:0]   prq_ctx_done_next;
  wire [N*16-1:0] prq_ctx_comm;
  wire [N*24-1:0] prq_ctx_src;
  wire [N*32-1:0] prq_ctx_tag;
  wire [N*22-1:0] prq_ctx_cancel_seq;
  wire           prq_header_rows_ok;
  wire           prq_command_waiting;
  wire [2:0]     prq_dec_op;
  wire [15:0]    prq_dec_comm;
  wire [23:0]    prq_dec_src;
  wire           prq_dec_src_any;
  wire [31:0]    prq_dec_tag;
  wire [31:0]    prq_dec_tag_ign;
  wire [7:0]     prq_dec_rid;
  wire [27:0]    prq_dec_msg_id;
  wire [5:0]     prq_dec_handle;
  wire [21:0]    prq_dec_cancel_seq;
  wire           prq_dec_overflow;
  wire           prq_dec_found;
  wire [2:0]     prq_dec_found_row;
  wire [2:0]     prq_dec_found_slot;
  wire [21:0]    prq_dec_found_seq;
  wire [23:0]    prq_dec_found_src;
  wire [31:0]    prq_dec_found_tag;
  wire [27:0]    prq_dec_found_msg_id;
  wire [3:0]     prq_bank_ce;
  wire [3:0]     prq_bank_we;
  wire [7:0]     prq_bank_addr;
  wire [127:0]   prq_bank_write_entry;
  wire           prq_bank_write_slot_odd;
  wire [3:0]     prq_bank_capture;
  wire           prq_bank_capture_slot_odd;
  wire           prq_bank_search_load;
  wire [15:0]    prq_key_comm;
  wire [23:0]    prq_key_src;
  wire           prq_key_src_any;
  wire [31:0]    prq_key_tag;
  wire [31:0]    prq_key_tag_ign;
  wire           prq_key_cancel;
  wire [21:0]    prq_key_seq;
  wire [21:0]    prq_key_snapshot;
  wire [21:0]    prq_key_counter;
  wire           prq_key_counter_wraps;
  wire [7:0]     prq_bank_qualify;
  wire [7:0]     prq_result_hit;
  wire [7:0]     prq_result_wrap;
  wire [8*22-1:0] prq_result_seq;
  wire [8*24-1:0] prq_result_src;
  wire [8*32-1:0] prq_result_tag;
  wire [8*28-1:0] prq_result_msg_id;
  // UMQ search
  wire [C-1:0]   umq_ctx_valid;
  wire [C*3-1:0] umq_ctx_op;
  wire [C*5-1:0] umq_ctx_bin;
  wire [C-1:0]   umq_ctx_merged;
  wire [C-1:0]   umq_ctx_done_next;
  wire [C*16-1:0] umq_ctx_comm;
  wire [C*24-1:0] umq_ctx_src;
  wire [C-1:0]   umq_ctx_src_any;
  wire [C*32-1:0] umq_ctx_tag;
  wire [C*32-1:0] umq_ctx_tag_ign;
  wire [2:0]     umq_dec_op;
  wire [15:0]    umq_dec_comm;
  wire [23:0]    umq_dec_src;
  wire           umq_dec_src_any;
  wire [31:0]    umq_dec_tag;
  wire [31:0]    umq_dec_tag_ign;
  wire [7:0]     umq_dec_rid;
  wire [27:0]    umq_dec_msg_id;
  wire [5:0]     umq_dec_handle;
  wire [21:0]    umq_dec_cancel_seq;
  wire           umq_dec_overflow;
  wire           umq_dec_found;
  wire [2:0]     umq_dec_found_row;
  wire [2:0]     umq_dec_found_slot;
  wire [21:0]    umq_dec_found_seq;
  wire [23:0]    umq_dec_found_src;
  wire [31:0]    umq_dec_found_tag;
  wire [27:0]    umq_dec_found_msg_id;
  wire [3:0]     umq_bank_ce;
  wire [3:0]     umq_bank_we;
  wire [7:0]     umq_bank_addr;
  wire [127:0]   umq_bank_write_entry;
  wire           umq_bank_write_slot_odd;
  wire [3:0]     umq_bank_capture;
  wire           umq_bank_capture_slot_odd;
  wire           umq_bank_search_load;
  wire [15:0]    umq_key_comm;
  wire [23:0]    umq_key_src;
  wire           umq_key_src_any;
  wire [31:0]    umq_key_tag;
  wire [31:0]    umq_key_tag_ign;
  wire           umq_key_cancel;
  wire [21:0]    umq_key_seq;
  wire [21:0]    umq_key_snapshot;
  wire [21:0]    umq_key_counter;
  wire           umq_key_counter_wraps;
  wire [7:0]     umq_bank_qualify;
  wire [7:0]     umq_result_hit;
  wire [7:0]     umq_result_wrap;
  wire [8*22-1:0] umq_result_seq;
  wire [8*24-1:0] umq_result_src;
  wire [8*32-1:0] umq_result_tag;
  wire [8*28-1:0] umq_result_msg_id;
  // Synchronize the reset
  tme_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  tme_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_comm      (hdr_comm),
    .hdr_src       (hdr_src),
    .hdr_tag       (hdr_tag),
    .hdr_msg_id    (hdr_msg_id),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_op        (cmd_op),
    .cmd_rid       (cmd_rid),
    .cmd_comm      (cmd_comm),
    .cmd_src       (cmd_src),
    .cmd_src_any   (cmd_src_any),
    .cmd_tag       (cmd_tag),
    .cmd_tag_ign   (cmd_tag_ign),
    .cmd_arg       (cmd_arg),
    .hdr_admit     (hdr_admit),
    .hdr_accept    (hdr_accept),
    .hdr_refused   (hdr_refused),
    .hdr_pending   (hdr_pending),
    .hdr_bin_q     (hdr_bin_q),
    .hdr_comm_q    (hdr_comm_q),
    .hdr_src_q     (hdr_src_q),
    .hdr_tag_q     (hdr_tag_q),
    .hdr_msg_id_q  (hdr_msg_id_q),
    .cmd_pop       (cmd_pop),
    .cmd_pending   (cmd_pending),
    .cmd_bin_q     (cmd_bin_q),
    .cmd_op_q      (cmd_op_q),
    .cmd_rid_q     (cmd_rid_q),
    .cmd_comm_q    (cmd_comm_q),
    .cmd_src_q     (cmd_src_q),
    .cmd_src_any_q (cmd_src_any_q),
    .cmd_tag_q     (cmd_tag_q),
    .cmd_tag_ign_q (cmd_tag_ign_q),
    .cmd_arg_q     (cmd_arg_q)
  );

  tme_issue #(.N_SEARCH(N), .N_COMMAND(C)) u_issue (
    .clk                  (clk),
    .rst                  (rst),
    .hdr_pending          (hdr_pending),
    .hdr_bin              (hdr_bin_q),
    .hdr_comm             (hdr_comm_q),
    .hdr_src              (hdr_src_q),
    .hdr_tag              (hdr_tag_q),
    .hdr_msg_id           (hdr_msg_id_q),
    .hdr_admit            (hdr_admit),
    .hdr_refused          (hdr_refused),
    .cmd_pending          (cmd_pending),
    .cmd_bin              (cmd_bin_q),
    .cmd_op               (cmd_op_q),
    .cmd_rid              (cmd_rid_q),
    .cmd_comm             (cmd_comm_q),
    .cmd_src              (cmd_src_q),
    .cmd_tag              (cmd_tag_q),
    .cmd_cancel_seq       (cmd_arg_q[21:0]),
    .cmd_pop              (cmd_pop),
    .prq_hdr_occupancy    (prq_hdr_occupancy),
    .prq_hdr_seq          (prq_hdr_seq),
    .lookup_bin           (lookup_bin),
    .prq_cmd_occupancy    (prq_cmd_occupancy),
    .prq_cmd_seq          (prq_cmd_seq),
    .umq_cmd_occupancy    (umq_cmd_occupancy),
    .umq_cmd_seq          (umq_cmd_seq),
    .prq_cmd_live         (prq_cmd_live),
    .prq_cmd_rows         (prq_cmd_rows),
    .umq_cmd_live         (umq_cmd_live),
    .umq_cmd_rows         (umq_cmd_rows),
    .prq_seq_write_busy   (prq_seq_write_busy),
    .umq_seq_write_busy   (umq_seq_write_busy),
    .prq_ctx_valid        (prq_ctx_valid),
    .prq_ctx_op           (prq_ctx_op),
    .umq_ctx_valid        (umq_ctx_valid),
    .prq_header_rows_ok   (prq_header_rows_ok),
    .prq_command_waiting  (prq_command_waiting),
    .prq_pending_low      (prq_pending_low),
    .umq_pending_low      (umq_pending_low),
    .overflow_bins        (overflow_bins),
    .overflow_set         (ev_overflow_set),
    .overflow_bin         (ev_overflow_bin),
    .events_pending       (events_pending),
    .move_hold_headers    (move_hold_headers),
    .move_hold_commands   (move_hold_commands),
    .move_list            (move_list),
    .move_bin             (move_bin),
    .prq_alloc_valid      (prq_alloc_valid),
    .prq_alloc_index      (prq_alloc_index),
    .prq_alloc_op         (prq_alloc_op),
    .prq_alloc_bin        (prq_alloc_bin),
    .prq_alloc_comm       (prq_alloc_comm),
    .prq_alloc_src        (prq_alloc_src),
    .prq_alloc_tag        (prq_alloc_tag),
    .prq_alloc_rid        (prq_alloc_rid),
    .prq_alloc_msg_id     (prq_alloc_msg_id),
    .prq_alloc_cancel_seq (prq_alloc_cancel_seq),
    .prq_alloc_snapshot   (prq_alloc_snapshot),
    .prq_alloc_rows       (prq_alloc_rows),
    .prq_alloc_overflow   (prq_alloc_overflow),
    .umq_alloc_valid      (umq_alloc_valid),
    .umq_alloc_index      (umq_alloc_index),
    .umq_alloc_op         (umq_alloc_op),
    .umq_alloc_snapshot   (umq_alloc_snapshot),
    .umq_alloc_rows       (umq_alloc_rows),
    .umq_alloc_overflow   (umq_alloc_overflow),
    .umq_alloc_handle     (umq_alloc_handle),
    .cmd_credit           (cmd_credit),
    .hdr_room             (hdr_room),
    .side_done            (side_done),
    .cmd_issued           (cmd_issued),
    .reserve_ok           (reserve_ok),
    .reserve_handle       (reserve_handle),
    .any_reserved         (any_reserved),
    .reserve_req          (reserve_req),
    .recv_valid           (recv_valid),
    .sel_list             (sel_list),
    .sel_bin              (sel_bin),
    .bin_live             (bin_live),
    .bin_rows             (bin_rows),
    .bin_seq              (bin_seq),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_write        (cfg_req_write),
    .core_side_valid      (core_side_valid),
    .core_side_kind       (core_side_kind),
    .core_side_comm       (core_side_comm)
  );
  tme_list_mgr #(.LIST(0)) u_prq_list (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .hdr_bin               (hdr_bin_q),
    .hdr_occupancy         (prq_hdr_occupancy),
    .hdr_seq               (prq_hdr_seq),
    .cmd_bin               (lookup_bin),
    .cmd_occupancy         (prq_cmd_occupancy),
    .cmd_seq               (prq_cmd_seq),
    .cmd_live              (prq_cmd_live),
    .cmd_rows              (prq_cmd_rows),
    .access_addr           (prq_bank_addr),
    .access_live           (prq_access_live),
    .dec_active            (dec_active),
    .dec_bin_select        (dec_bin_select),
    .insert_row            (prq_insert_row),
    .insert_slot           (prq_insert_slot),
    .insert_full           (prq_insert_full),
    .insert_lap            (prq_insert_lap),
    .insert_seq            (prq_insert_seq),
    .insert_partner_live   (prq_insert_partner_live),
    .update_insert         (prq_update_insert),
    .update_remove         (prq_update_remove),
    .update_row            (update_remove_row),
    .update_slot           (update_remove_slot),
    .update_half           (update_remove_half),
    .move_spread           (prq_move_spread),
    .move_pick_source_row  (prq_move_pick_source_row),
    .move_pick_source_slot (prq_move_pick_source_slot),
    .move_pick_target_row  (prq_move_pick_target_row),
    .move_pick_target_slot (prq_move_pick_target_slot),
    .move_switch           (prq_move_switch),
    .move_source_row       (move_source_row),
    .move_source_slot      (move_source_slot),
    .move_target_row       (move_target_row),
    .move_target_slot      (move_target_slot),
    .move_reserve          (prq_move_reserve),
    .seq_write_valid       (seq_write_valid),
    .seq_write_list        (sel_list),
    .seq_write_bin         (sel_bin),
    .seq_write_value       (seq_write_value),
    .seq_write_busy        (prq_seq_write_busy)
  );
  tme_list_mgr #(.LIST(1)) u_umq_list (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .hdr_bin               (5'd0),
    .hdr_occupancy         (),
    .hdr_seq               (),
    .cmd_bin               (lookup_bin),
    .cmd_occupancy         (umq_cmd_occupancy),
    .cmd_seq               (umq_cmd_seq),
    .cmd_live              (umq_cmd_live),
    .cmd_rows              (umq_cmd_rows),
    .access_addr           (umq_bank_addr),
    .access_live           (umq_access_live),
    .dec_active            (dec_active),
    .dec_bin_select        (dec_bin_select),
    .insert_row            (umq_insert_row),
    .insert_slot           (umq_insert_slot),
    .insert_full           (umq_insert_full),
    .insert_lap            (umq_insert_lap),
    .insert_seq            (umq_insert_seq),
    .insert_partner_live   (umq_insert_partner_live),
    .update_insert         (umq_update_insert),
    .update_remove         (umq_update_remove),
    .update_row            (update_remove_row),
    .update_slot           (update_remove_slot),
    .update_half           (update_remove_half),
    .move_spread           (umq_move_spread),
    .move_pick_source_row  (umq_move_pick_source_row),
    .move_pick_source_slot (umq_move_pick_source_slot),
    .move_pick_target_row  (umq_move_pick_target_row),
    .move_pick_target_slot (umq_move_pick_target_slot),
    .move_switch           (umq_move_switch),
    .move_source_row       (move_source_row),
    .move_source_slot      (move_source_slot),
    .move_target_row       (move_target_row),
    .move_target_slot      (move_target_slot),
    .move_reserve          (umq_move_reserve),
    .seq_write_valid       (seq_write_valid),
    .seq_write_list        (sel_list),
    .seq_write_bin         (sel_bin),
    .seq_write_value       (seq_write_value),
    .seq_write_busy        (umq_seq_write_busy)
  );
  tme_search #(.N_SEARCH(N), .LIST(0)) u_prq_search (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .alloc_valid           (prq_alloc_valid),
    .alloc_index           (prq_alloc_index),
    .alloc_op              (prq_alloc_op),
    .alloc_bin             (prq_alloc_bin),
    .alloc_comm            (prq_alloc_comm),
    .alloc_src             (prq_alloc_src),
    .alloc_src_any         (1'b0),
    .alloc_tag             (prq_alloc_tag),
    .alloc_tag_ign         (32'd0),
    .alloc_rid             (prq_alloc_rid),
    .alloc_msg_id          (prq_alloc_msg_id),
    .alloc_handle          (6'd0),
    .alloc_cancel_seq      (prq_alloc_cancel_seq),
    .alloc_snapshot        (prq_alloc_snapshot),
    .alloc_rows            (prq_alloc_rows),
    .alloc_overflow        (prq_alloc_overflow),
    .alloc_preload         (prq_preload),
    .alloc_preload_head    (prq_preload_head),
    .pending_payload       (prq_pending_payload),
    .ctx_valid             (prq_ctx_valid),
    .ctx_op                (prq_ctx_op),
    .ctx_bin               (prq_ctx_bin),
    .ctx_merged            (prq_ctx_merged),
    .ctx_done_next         (prq_ctx_done_next),
    .ctx_comm              (prq_ctx_comm),
    .ctx_src               (prq_ctx_src),
    .ctx_src_any           (),
    .ctx_tag               (prq_ctx_tag),
    .ctx_tag_ign           (),
    .ctx_cancel_seq        (prq_ctx_cancel_seq),
    .header_rows_ok        (prq_header_rows_ok),
    .command_waiting       (prq_command_waiting),
    .update_valid          (update_valid),
    .update_list           (update_list),
    .update_insert         (update_insert),
    .update_bin            (update_bin),
    .update_row            (update_row),
    .update_slot           (update_slot),
    .update_seq            (update_seq),
    .update_src            (update_src),
    .update_tag            (update_tag),
    .update_msg_id         (update_msg_id),
    .snoop_hit             (prq_snoop_hit),
    .grant                 (prq_grant),
    .dec_op                (prq_dec_op),
    .dec_comm              (prq_dec_comm),
    .dec_src               (prq_dec_src),
    .dec_src_any           (prq_dec_src_any),
    .dec_tag               (prq_dec_tag),
    .dec_tag_ign           (prq_dec_tag_ign),
    .dec_rid               (prq_dec_rid),
    .dec_msg_id            (prq_dec_msg_id),
    .dec_handle            (prq_dec_handle),
    .dec_cancel_seq        (prq_dec_cancel_seq),
    .dec_overflow          (prq_dec_overflow),
    .dec_found             (prq_dec_found),
    .dec_found_row         (prq_dec_found_row),
    .dec_found_slot        (prq_dec_found_slot),
    .dec_found_seq         (prq_dec_found_seq),
    .dec_found_src         (prq_dec_found_src),
    .dec_found_tag         (prq_dec_found_tag),
    .dec_found_msg_id      (prq_dec_found_msg_id),
    .write_request         (prq_write_request),
    .write_is_write        (prq_write_is_write),
    .write_addr            (prq_write_addr),
    .write_slot            (prq_write_slot),
    .write_entry           (prq_write_entry),
    .write_grant           (prq_write_grant),
    .move_read_request     (prq_move_read_request),
    .move_read_addr        (move_read_addr),
    .move_read_slot        (move_source_slot),
    .move_read_grant       (prq_move_read_grant),
    .bank_partner          (prq_bank_partner),
    .move_entry            (prq_move_entry),
    .bank_ce               (prq_bank_ce),
    .bank_we               (prq_bank_we),
    .bank_addr             (prq_bank_addr),
    .bank_write_entry      (prq_bank_write_entry),
    .bank_write_slot_odd   (prq_bank_write_slot_odd),
    .bank_capture          (prq_bank_capture),
    .bank_capture_slot_odd (prq_bank_capture_slot_odd),
    .bank_search_load      (prq_bank_search_load),
    .key_comm              (prq_key_comm),
    .key_src               (prq_key_src),
    .key_src_any           (prq_key_src_any),
    .key_tag               (prq_key_tag),
    .key_tag_ign           (prq_key_tag_ign),
    .key_cancel            (prq_key_cancel),
    .key_seq               (prq_key_seq),
    .key_snapshot          (prq_key_snapshot),
    .key_counter           (prq_key_counter),
    .key_counter_wraps     (prq_key_counter_wraps),
    .bank_qualify          (prq_bank_qualify),
    .access_live           (prq_access_live),
    .access_pending        (prq_access_pending),
    .result_hit            (prq_result_hit),
    .result_wrap           (prq_result_wrap),
    .result_seq            (prq_result_seq),
    .result_src            (prq_result_src),
    .result_tag            (prq_result_tag),
    .result_msg_id         (prq_result_msg_id)
  );
  tme_search #(.N_SEARCH(C), .LIST(1)) u_umq_search (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .alloc_valid           (umq_alloc_valid),
    .alloc_index           (umq_alloc_index),
    .alloc_op              (umq_alloc_op),
    .alloc_bin             (cmd_bin_q),
    .alloc_comm            (cmd_comm_q),
    .alloc_src             (cmd_src_q),
    .alloc_src_any         (cmd_src_any_q),
    .alloc_tag             (cmd_tag_q),
    .alloc_tag_ign         (cmd_tag_ign_q),
    .alloc_rid             (cmd_rid_q),
    .alloc_msg_id          (28'd0),
    .alloc_handle          (umq_alloc_handle),
    .alloc_cancel_seq      (22'd0),
    .alloc_snapshot        (umq_alloc_snapshot),
    .alloc_rows            (umq_alloc_rows),
    .alloc_overflow        (umq_alloc_overflow),
    .alloc_preload         (umq_preload),
    .alloc_preload_head    (umq_preload_head),
    .pending_payload       (umq_pending_payload),
    .ctx_valid             (umq_ctx_valid),
    .ctx_op                (umq_ctx_op),
    .ctx_bin               (umq_ctx_bin),
    .ctx_merged            (umq_ctx_merged),
    .ctx_done_next         (umq_ctx_done_next),
    .ctx_comm              (umq_ctx_comm),
    .ctx_src               (umq_ctx_src),
    .ctx_src_any           (umq_ctx_src_any),
    .ctx_tag               (umq_ctx_tag),
    .ctx_tag_ign           (umq_ctx_tag_ign),
    .ctx_cancel_seq        (),
    .header_rows_ok        (),
    .command_waiting       (),
    .update_valid          (update_valid),
    .update_list           (update_list),
    .update_insert         (update_insert),
    .update_bin            (update_bin),
    .update_row            (update_row),
    .update_slot           (update_slot),
    .update_seq            (update_seq),
    .update_src            (update_src),
    .update_tag            (update_tag),
    .update_msg_id         (update_msg_id),
    .snoop_hit             (umq_snoop_hit),
    .grant                 (umq_grant),
    .dec_op                (umq_dec_op),
    .dec_comm              (umq_dec_comm),
    .dec_src               (umq_dec_src),
    .dec_src_any           (umq_dec_src_any),
    .dec_tag               (umq_dec_tag),
    .dec_tag_ign           (umq_dec_tag_ign),
    .dec_rid               (umq_dec_rid),
    .dec_msg_id            (umq_dec_msg_id),
    .dec_handle            (umq_dec_handle),
    .dec_cancel_seq        (umq_dec_cancel_seq),
    .dec_overflow          (umq_dec_overflow),
    .dec_found             (umq_dec_found),
    .dec_found_row         (umq_dec_found_row),
    .dec_found_slot        (umq_dec_found_slot),
    .dec_found_seq         (umq_dec_found_seq),
    .dec_found_src         (umq_dec_found_src),
    .dec_found_tag         (umq_dec_found_tag),
    .dec_found_msg_id      (umq_dec_found_msg_id),
    .write_request         (umq_write_request),
    .write_is_write        (umq_write_is_write),
    .write_addr            (umq_write_addr),
    .write_slot            (umq_write_slot),
    .write_entry           (umq_write_entry),
    .write_grant           (umq_write_grant),
    .move_read_request     (umq_move_read_request),
    .move_read_addr        (move_read_addr),
    .move_read_slot        (move_source_slot),
    .move_read_grant       (umq_move_read_grant),
    .bank_partner          (umq_bank_partner),
    .move_entry            (umq_move_entry),
    .bank_ce               (umq_bank_ce),
    .bank_we               (umq_bank_we),
    .bank_addr             (umq_bank_addr),
    .bank_write_entry      (umq_bank_write_entry),
    .bank_write_slot_odd   (umq_bank_write_slot_odd),
    .bank_capture          (umq_bank_capture),
    .bank_capture_slot_odd (umq_bank_capture_slot_odd),
    .bank_search_load      (umq_bank_search_load),
    .key_comm              (umq_key_comm),
    .key_src               (umq_key_src),
    .key_src_any           (umq_key_src_any),
    .key_tag               (umq_key_tag),
    .key_tag_ign           (umq_key_tag_ign),
    .key_cancel            (umq_key_cancel),
    .key_seq               (umq_key_seq),
    .key_snapshot          (umq_key_snapshot),
    .key_counter           (umq_key_counter),
    .key_counter_wraps     (umq_key_counter_wraps),
    .bank_qualify          (umq_bank_qualify),
    .access_live           (umq_access_live),
    .access_pending        (umq_access_pending),
    .result_hit            (umq_result_hit),
    .result_wrap           (umq_result_wrap),
    .result_seq            (umq_result_seq),
    .result_src            (umq_result_src),
    .result_tag            (umq_result_tag),
    .result_msg_id         (umq_result_msg_id)
  );
  tme_bank #(.LIST(0)) u_prq_bank0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (prq_bank_ce[0]),
    .access_we         (prq_bank_we[0]),
    .access_addr       (prq_bank_addr),
    .write_entry       (prq_bank_write_entry),
    .write_slot_odd    (prq_bank_write_slot_odd),
    .capture           (prq_bank_capture[0]),
    .capture_slot_odd  (prq_bank_capture_slot_odd),
    .partner_entry     (prq_bank_partner[0*128 +: 128]),
    .search_load       (prq_bank_search_load),
    .key_comm          (prq_key_comm),
    .key_src           (prq_key_src),
    .key_src_any       (prq_key_src_any),
    .key_tag           (prq_key_tag),
    .key_tag_ign       (prq_key_tag_ign),
    .key_cancel        (prq_key_cancel),
    .key_seq           (prq_key_seq),
    .key_snapshot      (prq_key_snapshot),
    .key_counter       (prq_key_counter),
    .key_counter_wraps (prq_key_counter_wraps),
    .qualify           (prq_bank_qualify[1:0]),
    .hit               (prq_result_hit[1:0]),
    .wrap              (prq_result_wrap[1:0]),
    .seq               (prq_result_seq[43:0]),
    .src               (prq_result_src[47:0]),
    .tag               (prq_result_tag[63:0]),
    .msg_id            (prq_result_msg_id[55:0])
  );
  tme_bank #(.LIST(0)) u_prq_bank1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (prq_bank_ce[1]),
    .access_we         (prq_bank_we[1]),
    .access_addr       (prq_bank_addr),
    .write_entry       (prq_bank_write_entry),
    .write_slot_odd    (prq_bank_write_slot_odd),
    .capture           (prq_bank_capture[1]),
    .capture_slot_odd  (prq_bank_capture_slot_odd),
    .partner_entry     (prq_bank_partner[1*128 +: 128]),
    .search_load       (prq_bank_search_load),
    .key_comm          (prq_key_comm),
    .key_src           (prq_key_src),
    .key_src_any       (prq_key_src_any),
    .key_tag           (prq_key_tag),
    .key_tag_ign       (prq_key_tag_ign),
    .key_cancel        (prq_key_cancel),
    .key_seq           (prq_key_seq),
    .key_snapshot      (prq_key_snapshot),
    .key_counter       (prq_key_counter),
    .key_counter_wraps (prq_key_counter_wraps),
    .qualify           (prq_bank_qualify[3:2]),
    .hit               (prq_result_hit[3:2]),
    .wrap              (prq_result_wrap[3:2]),
    .seq               (prq_result_seq[87:44]),
    .src               (prq_result_src[95:48]),
    .tag               (prq_result_tag[127:64]),
    .msg_id            (prq_result_msg_id[111:56])
  );
  tme_bank #(.LIST(0)) u_prq_bank2 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (prq_bank_ce[2]),
    .access_we         (prq_bank_we[2]),
    .access_addr       (prq_bank_addr),
    .write_entry       (prq_bank_write_entry),
    .write_slot_odd    (prq_bank_write_slot_odd),
    .capture           (prq_bank_capture[2]),
    .capture_slot_odd  (prq_bank_capture_slot_odd),
    .partner_entry     (prq_bank_partner[2*128 +: 128]),
    .search_load       (prq_bank_search_load),
    .key_comm          (prq_key_comm),
    .key_src           (prq_key_src),
    .key_src_any       (prq_key_src_any),
    .key_tag           (prq_key_tag),
    .key_tag_ign       (prq_key_tag_ign),
    .key_cancel        (prq_key_cancel),
    .key_seq           (prq_key_seq),
    .key_snapshot      (prq_key_snapshot),
    .key_counter       (prq_key_counter),
    .key_counter_wraps (prq_key_counter_wraps),
    .qualify           (prq_bank_qualify[5:4]),
    .hit               (prq_result_hit[5:4]),
    .wrap              (prq_result_wrap[5:4]),
    .seq               (prq_result_seq[131:88]),
    .src               (prq_result_src[143:96]),
    .tag               (prq_result_tag[191:128]),
    .msg_id            (prq_result_msg_id[167:112])
  );
  tme_bank #(.LIST(0)) u_prq_bank3 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (prq_bank_ce[3]),
    .access_we         (prq_bank_we[3]),
    .access_addr       (prq_bank_addr),
    .write_entry       (prq_bank_write_entry),
    .write_slot_odd    (prq_bank_write_slot_odd),
    .capture           (prq_bank_capture[3]),
    .capture_slot_odd  (prq_bank_capture_slot_odd),
    .partner_entry     (prq_bank_partner[3*128 +: 128]),
    .search_load       (prq_bank_search_load),
    .key_comm          (prq_key_comm),
    .key_src           (prq_key_src),
    .key_src_any       (prq_key_src_any),
    .key_tag           (prq_key_tag),
    .key_tag_ign       (prq_key_tag_ign),
    .key_cancel        (prq_key_cancel),
    .key_seq           (prq_key_seq),
    .key_snapshot      (prq_key_snapshot),
    .key_counter       (prq_key_counter),
    .key_counter_wraps (prq_key_counter_wraps),
    .qualify           (prq_bank_qualify[7:6]),
    .hit               (prq_result_hit[7:6]),
    .wrap              (prq_result_wrap[7:6]),
    .seq               (prq_result_seq[175:132]),
    .src               (prq_result_src[191:144]),
    .tag               (prq_result_tag[255:192]),
    .msg_id            (prq_result_msg_id[223:168])
  );
  tme_bank #(.LIST(1)) u_umq_bank0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (umq_bank_ce[0]),
    .access_we         (umq_bank_we[0]),
    .access_addr       (umq_bank_addr),
    .write_entry       (umq_bank_write_entry),
    .write_slot_odd    (umq_bank_write_slot_odd),
    .capture           (umq_bank_capture[0]),
    .capture_slot_odd  (umq_bank_capture_slot_odd),
    .partner_entry     (umq_bank_partner[0*128 +: 128]),
    .search_load       (umq_bank_search_load),
    .key_comm          (umq_key_comm),
    .key_src           (umq_key_src),
    .key_src_any       (umq_key_src_any),
    .key_tag           (umq_key_tag),
    .key_tag_ign       (umq_key_tag_ign),
    .key_cancel        (umq_key_cancel),
    .key_seq           (umq_key_seq),
    .key_snapshot      (umq_key_snapshot),
    .key_counter       (umq_key_counter),
    .key_counter_wraps (umq_key_counter_wraps),
    .qualify           (umq_bank_qualify[1:0]),
    .hit               (umq_result_hit[1:0]),
    .wrap              (umq_result_wrap[1:0]),
    .seq               (umq_result_seq[43:0]),
    .src               (umq_result_src[47:0]),
    .tag               (umq_result_tag[63:0]),
    .msg_id            (umq_result_msg_id[55:0])
  );
  tme_bank #(.LIST(1)) u_umq_bank1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (umq_bank_ce[1]),
    .access_we         (umq_bank_we[1]),
    .access_addr       (umq_bank_addr),
    .write_entry       (umq_bank_write_entry),
    .write_slot_odd    (umq_bank_write_slot_odd),
    .capture           (umq_bank_capture[1]),
    .capture_slot_odd  (umq_bank_capture_slot_odd),
    .partner_entry     (umq_bank_partner[1*128 +: 128]),
    .search_load       (umq_bank_search_load),
    .key_comm          (umq_key_comm),
    .key_src           (umq_key_src),
    .key_src_any       (umq_key_src_any),
    .key_tag           (umq_key_tag),
    .key_tag_ign       (umq_key_tag_ign),
    .key_cancel        (umq_key_cancel),
    .key_seq           (umq_key_seq),
    .key_snapshot      (umq_key_snapshot),
    .key_counter       (umq_key_counter),
    .key_counter_wraps (umq_key_counter_wraps),
    .qualify           (umq_bank_qualify[3:2]),
    .hit               (umq_result_hit[3:2]),
    .wrap              (umq_result_wrap[3:2]),
    .seq               (umq_result_seq[87:44]),
    .src               (umq_result_src[95:48]),
    .tag               (umq_result_tag[127:64]),
    .msg_id            (umq_result_msg_id[111:56])
  );
  tme_bank #(.LIST(1)) u_umq_bank2 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (umq_bank_ce[2]),
    .access_we         (umq_bank_we[2]),
    .access_addr       (umq_bank_addr),
    .write_entry       (umq_bank_write_entry),
    .write_slot_odd    (umq_bank_write_slot_odd),
    .capture           (umq_bank_capture[2]),
    .capture_slot_odd  (umq_bank_capture_slot_odd),
    .partner_entry     (umq_bank_partner[2*128 +: 128]),
    .search_load       (umq_bank_search_load),
    .key_comm          (umq_key_comm),
    .key_src           (umq_key_src),
    .key_src_any       (umq_key_src_any),
    .key_tag           (umq_key_tag),
    .key_tag_ign       (umq_key_tag_ign),
    .key_cancel        (umq_key_cancel),
    .key_seq           (umq_key_seq),
    .key_snapshot      (umq_key_snapshot),
    .key_counter       (umq_key_counter),
    .key_counter_wraps (umq_key_counter_wraps),
    .qualify           (umq_bank_qualify[5:4]),
    .hit               (umq_result_hit[5:4]),
    .wrap              (umq_result_wrap[5:4]),
    .seq               (umq_result_seq[131:88]),
    .src               (umq_result_src[143:96]),
    .tag               (umq_result_tag[191:128]),
    .msg_id            (umq_result_msg_id[167:112])
  );
  tme_bank #(.LIST(1)) u_umq_bank3 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_ce         (umq_bank_ce[3]),
    .access_we         (umq_bank_we[3]),
    .access_addr       (umq_bank_addr),
    .write_entry       (umq_bank_write_entry),
    .write_slot_odd    (umq_bank_write_slot_odd),
    .capture           (umq_bank_capture[3]),
    .capture_slot_odd  (umq_bank_capture_slot_odd),
    .partner_entry     (umq_bank_partner[3*128 +: 128]),
    .search_load       (umq_bank_search_load),
    .key_comm          (umq_key_comm),
    .key_src           (umq_key_src),
    .key_src_any       (umq_key_src_any),
    .key_tag           (umq_key_tag),
    .key_tag_ign       (umq_key_tag_ign),
    .key_cancel        (umq_key_cancel),
    .key_seq           (umq_key_seq),
    .key_snapshot      (umq_key_snapshot),
    .key_counter       (umq_key_counter),
    .key_counter_wraps (umq_key_counter_wraps),
    .qualify           (umq_bank_qualify[7:6]),
    .hit               (umq_result_hit[7:6]),
    .wrap              (umq_result_wrap[7:6]),
    .seq               (umq_result_seq[175:132]),
    .src               (umq_result_src[191:144]),
    .tag               (umq_result_tag[255:192]),
    .msg_id            (umq_result_msg_id[223:168])
  );
  tme_hazard #(.N_SEARCH(N), .N_COMMAND(C)) u_hazard (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .prq_alloc_valid           (prq_alloc_valid),
    .prq_alloc_index           (prq_alloc_index),
    .prq_alloc_op              (prq_alloc_op),
    .prq_alloc_bin             (prq_alloc_bin),
    .prq_alloc_comm            (prq_alloc_comm),
    .prq_alloc_src             (prq_alloc_src),
    .prq_alloc_tag             (prq_alloc_tag),
    .prq_alloc_cancel_seq      (prq_alloc_cancel_seq),
    .prq_preload               (prq_preload),
    .prq_preload_head          (prq_preload_head),
    .umq_alloc_valid           (umq_alloc_valid),
    .umq_alloc_index           (umq_alloc_index),
    .umq_alloc_bin             (cmd_bin_q),
    .umq_alloc_comm            (cmd_comm_q),
    .umq_alloc_src             (cmd_src_q),
    .umq_alloc_src_any         (cmd_src_any_q),
    .umq_alloc_tag             (cmd_tag_q),
    .umq_alloc_tag_ign         (cmd_tag_ign_q),
    .umq_preload               (umq_preload),
    .umq_preload_head          (umq_preload_head),
    .prq_ctx_valid             (prq_ctx_valid),
    .prq_ctx_op                (prq_ctx_op),
    .prq_ctx_bin               (prq_ctx_bin),
    .prq_ctx_merged            (prq_ctx_merged),
    .prq_ctx_done_next         (prq_ctx_done_next),
    .prq_ctx_comm              (prq_ctx_comm),
    .prq_ctx_src               (prq_ctx_src),
    .prq_ctx_tag               (prq_ctx_tag),
    .prq_ctx_cancel_seq        (prq_ctx_cancel_seq),
    .umq_ctx_valid             (umq_ctx_valid),
    .umq_ctx_op                (umq_ctx_op),
    .umq_ctx_bin               (umq_ctx_bin),
    .umq_ctx_merged            (umq_ctx_merged),
    .umq_ctx_done_next         (umq_ctx_done_next),
    .umq_ctx_comm              (umq_ctx_comm),
    .umq_ctx_src               (umq_ctx_src),
    .umq_ctx_src_any           (umq_ctx_src_any),
    .umq_ctx_tag               (umq_ctx_tag),
    .umq_ctx_tag_ign           (umq_ctx_tag_ign),
    .prq_grant                 (prq_grant),
    .umq_grant                 (umq_grant),
    .dec_active                (dec_active),
    .dec_bin                   (dec_bin),
    .dec_bin_select            (dec_bin_select),
    .prq_dec_op                (prq_dec_op),
    .prq_dec_comm              (prq_dec_comm),
    .prq_dec_src               (prq_dec_src),
    .prq_dec_src_any           (prq_dec_src_any),
    .prq_dec_tag               (prq_dec_tag),
    .prq_dec_tag_ign           (prq_dec_tag_ign),
    .prq_dec_rid               (prq_dec_rid),
    .prq_dec_msg_id            (prq_dec_msg_id),
    .prq_dec_handle            (prq_dec_handle),
    .prq_dec_cancel_seq        (prq_dec_cancel_seq),
    .prq_dec_overflow          (prq_dec_overflow),
    .prq_dec_found             (prq_dec_found),
    .prq_dec_found_row         (prq_dec_found_row),
    .prq_dec_found_slot        (prq_dec_found_slot),
    .prq_dec_found_seq         (prq_dec_found_seq),
    .prq_dec_found_src         (prq_dec_found_src),
    .prq_dec_found_tag         (prq_dec_found_tag),
    .prq_dec_found_msg_id      (prq_dec_found_msg_id),
    .umq_dec_op                (umq_dec_op),
    .umq_dec_comm              (umq_dec_comm),
    .umq_dec_src               (umq_dec_src),
    .umq_dec_src_any           (umq_dec_src_any),
    .umq_dec_tag               (umq_dec_tag),
    .umq_dec_tag_ign           (umq_dec_tag_ign),
    .umq_dec_rid               (umq_dec_rid),
    .umq_dec_msg_id            (umq_dec_msg_id),
    .umq_dec_handle            (umq_dec_handle),
    .umq_dec_cancel_seq        (umq_dec_cancel_seq),
    .umq_dec_overflow          (umq_dec_overflow),
    .umq_dec_found             (umq_dec_found),
    .umq_dec_found_row         (umq_dec_found_row),
    .umq_dec_found_slot        (umq_dec_found_slot),
    .umq_dec_found_seq         (umq_dec_found_seq),
    .umq_dec_found_src         (umq_dec_found_src),
    .umq_dec_found_tag         (umq_dec_found_tag),
    .umq_dec_found_msg_id      (umq_dec_found_msg_id),
    .prq_insert_row            (prq_insert_row),
    .prq_insert_slot           (prq_insert_slot),
    .prq_insert_full           (prq_insert_full),
    .prq_insert_lap            (prq_insert_lap),
    .prq_insert_seq            (prq_insert_seq),
    .prq_insert_partner_live   (prq_insert_partner_live),
    .umq_insert_row            (umq_insert_row),
    .umq_insert_slot           (umq_insert_slot),
    .umq_insert_full           (umq_insert_full),
    .umq_insert_lap            (umq_insert_lap),
    .umq_insert_seq            (umq_insert_seq),
    .umq_insert_partner_live   (umq_insert_partner_live),
    .prq_move_spread           (prq_move_spread),
    .prq_move_pick_source_row  (prq_move_pick_source_row),
    .prq_move_pick_source_slot (prq_move_pick_source_slot),
    .prq_move_pick_target_row  (prq_move_pick_target_row),
    .prq_move_pick_target_slot (prq_move_pick_target_slot),
    .umq_move_spread           (umq_move_spread),
    .umq_move_pick_source_row  (umq_move_pick_source_row),
    .umq_move_pick_source_slot (umq_move_pick_source_slot),
    .umq_move_pick_target_row  (umq_move_pick_target_row),
    .umq_move_pick_target_slot (umq_move_pick_target_slot),
    .move_list                 (move_list),
    .move_bin                  (move_bin),
    .move_source_row           (move_source_row),
    .move_source_slot          (move_source_slot),
    .move_target_row           (move_target_row),
    .move_target_slot          (move_target_slot),
    .prq_move_switch           (prq_move_switch),
    .umq_move_switch           (umq_move_switch),
    .prq_move_read_request     (prq_move_read_request),
    .umq_move_read_request     (umq_move_read_request),
    .move_read_addr            (move_read_addr),
    .prq_move_read_grant       (prq_move_read_grant),
    .umq_move_read_grant       (umq_move_read_grant),
    .prq_move_entry            (prq_move_entry),
    .umq_move_entry            (umq_move_entry),
    .prq_move_reserve          (prq_move_reserve),
    .umq_move_reserve          (umq_move_reserve),
    .move_hold_headers         (move_hold_headers),
    .move_hold_commands        (move_hold_commands),
    .prq_update_insert         (prq_update_insert),
    .prq_update_remove         (prq_update_remove),
    .umq_update_insert         (umq_update_insert),
    .umq_update_remove         (umq_update_remove),
    .update_remove_row         (update_remove_row),
    .update_remove_slot        (update_remove_slot),
    .update_remove_half        (update_remove_half),
    .update_valid              (update_valid),
    .update_list               (update_list),
    .update_insert             (update_insert),
    .update_bin                (update_bin),
    .update_row                (update_row),
    .update_slot               (update_slot),
    .update_seq                (update_seq),
    .update_src                (update_src),
    .update_tag                (update_tag),
    .update_msg_id             (update_msg_id),
    .prq_snoop_hit             (prq_snoop_hit),
    .umq_snoop_hit             (umq_snoop_hit),
    .prq_write_request         (prq_write_request),
    .prq_write_is_write        (prq_write_is_write),
    .prq_write_addr            (prq_write_addr),
    .prq_write_slot            (prq_write_slot),
    .prq_write_entry           (prq_write_entry),
    .prq_write_grant           (prq_write_grant),
    .umq_write_request         (umq_write_request),
    .umq_write_is_write        (umq_write_is_write),
    .umq_write_addr            (umq_write_addr),
    .umq_write_slot            (umq_write_slot),
    .umq_write_entry           (umq_write_entry),
    .umq_write_grant           (umq_write_grant),
    .prq_access_addr           (prq_bank_addr),
    .prq_access_pending        (prq_access_pending),
    .umq_access_addr           (umq_bank_addr),
    .umq_access_pending        (umq_access_pending),
    .prq_pending_payload       (prq_pending_payload),
    .umq_pending_payload       (umq_pending_payload),
    .prq_pending_low           (prq_pending_low),
    .umq_pending_low           (umq_pending_low),
    .res_valid                 (dec_valid),
    .res_is_header             (dec_is_header),
    .res_kind                  (dec_kind),
    .res_rid                   (dec_rid),
    .res_comm                  (dec_comm),
    .res_src                   (dec_src),
    .res_tag                   (dec_tag),
    .res_msg_id                (dec_msg_id),
    .res_seq                   (dec_seq),
    .res_handle                (dec_handle),
    .urgent_bins               (urgent_bins),
    .overflow_bins             (overflow_bins),
    .commit_valid              (commit_valid),
    .commit_handle             (commit_handle),
    .commit_msg_id             (commit_msg_id),
    .release_valid             (release_valid),
    .release_handle            (release_handle),
    .ev_header                 (ev_header),
    .ev_post                   (ev_post),
    .ev_match                  (ev_match),
    .ev_drop                   (ev_drop),
    .ev_lap                    (ev_lap),
    .ev_overflow_set           (ev_overflow_set),
    .ev_overflow_bin           (ev_overflow_bin),
    .events_pending            (events_pending)
  );

  tme_mpt u_mpt (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reserve_req    (reserve_req),
    .reserve_ok     (reserve_ok),
    .reserve_handle (reserve_handle),
    .any_reserved   (any_reserved),
    .commit_valid   (commit_valid),
    .commit_handle  (commit_handle),
    .commit_msg_id  (commit_msg_id),
    .release_valid  (release_valid),
    .release_handle (release_handle),
    .recv_valid     (recv_valid),
    .recv_rid       (cmd_rid_q),
    .recv_arg       (cmd_arg_q),
    .mpt_res_valid  (mpt_res_valid),
    .mpt_res_kind   (mpt_res_kind),
    .mpt_res_rid    (mpt_res_rid),
    .mpt_res_msg_id (mpt_res_msg_id),
    .mpt_res_handle (mpt_res_handle),
    .handles_in_use (handles_in_use)
  );

  tme_cfg u_cfg (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_valid       (cfg_req_valid),
    .req_write       (cfg_req_write),
    .req_rid         (cmd_rid_q),
    .req_addr        (cmd_tag_q[7:0]),
    .req_data        (cmd_arg_q),
    .cfg_res_valid   (cfg_res_valid),
    .cfg_res_kind    (cfg_res_kind),
    .cfg_res_rid     (cfg_res_rid),
    .cfg_res_value   (cfg_res_value),
    .ev_header       (ev_header),
    .ev_post         (ev_post),
    .ev_match        (ev_match),
    .ev_drop         (ev_drop),
    .ev_lap          (ev_lap),
    .ev_overflow_set (ev_overflow_set),
    .ev_overflow_bin (ev_overflow_bin),
    .overflow_bins   (overflow_bins),
    .sel_list        (sel_list),
    .sel_bin         (sel_bin),
    .bin_live        (bin_live),
    .bin_rows        (bin_rows),
    .bin_seq         (bin_seq),
    .seq_write_valid (seq_write_valid),
    .seq_write_value (seq_write_value),
    .handles_in_use  (handles_in_use)
  );

  tme_egress #(.N_SEARCH(N)) u_egress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_is_header   (dec_is_header),
    .dec_bin         (dec_bin),
    .dec_kind        (dec_kind),
    .dec_rid         (dec_rid),
    .dec_comm        (dec_comm),
    .dec_src         (dec_src),
    .dec_tag         (dec_tag),
    .dec_msg_id      (dec_msg_id),
    .dec_seq         (dec_seq),
    .dec_handle      (dec_handle),
    .mpt_res_valid   (mpt_res_valid),
    .mpt_res_kind    (mpt_res_kind),
    .mpt_res_rid     (mpt_res_rid),
    .mpt_res_msg_id  (mpt_res_msg_id),
    .mpt_res_handle  (mpt_res_handle),
    .cfg_res_valid   (cfg_res_valid),
    .cfg_res_kind    (cfg_res_kind),
    .cfg_res_rid     (cfg_res_rid),
    .cfg_res_value   (cfg_res_value),
    .core_side_valid (core_side_valid),
    .core_side_kind  (core_side_kind),
    .core_side_rid   (cmd_rid_q),
    .core_side_comm  (core_side_comm),
    .side_done       (side_done),
    .cmd_issued      (cmd_issued),
    .cmd_credit      (cmd_credit),
    .hdr_issued      (hdr_accept),
    .hdr_room        (hdr_room),
    .urgent_bins     (urgent_bins),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_kind        (res_kind),
    .res_rid         (res_rid),
    .res_comm        (res_comm),
    .res_src         (res_src),
    .res_tag         (res_tag),
    .res_msg_id      (res_msg_id),
    .res_seq         (res_seq),
    .res_handle      (res_handle)
  );

endmodule
