// Ternary-rule DFA scan engine: top level with instances and wiring only.
// LORCA_LANES sets the number of walk lanes; the released block has three.
// LORCA_PORT_SKID set to 1 gives both east ports a skid entry beside their
// port register, so that each port's ready reaches only that register and the
// skid entry (the 1.25 GHz grade); 0, the default, leaves them without.
`ifndef LORCA_LANES
`define LORCA_LANES 3
`endif
`ifndef LORCA_PORT_SKID
`define LORCA_PORT_SKID 0
`endif
module lorca_dfa #(
  parameter int LANES = `LORCA_LANES,
  parameter int PORT_SKID = `LORCA_PORT_SKID
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

  // Ingress
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [63:0]         s_axis_tdata,
  input  logic [7:0]          s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic [5:0]          s_axis_tid,
  input  logic [12:0]         s_axis_tuser,

  // Transition results
  output logic [LANES-1:0]    m_result_valid,
  input  logic [LANES-1:0]    m_result_ready,
  output logic [LANES*26-1:0] m_result_data,

  // Match reports
  output logic                m_match_valid,
  input  logic                m_match_ready,
  output logic [142:0]        m_match_data,

  // APB
  input  logic [15:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // BIST
  input  logic                bist_start,
  output logic                bist_done,
  output logic                bist_pass,

  // Scan
  input  logic                scan_en,
  input  logic                scan_mode,
  // The chains are stitched after placement, which connects these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]         scan_out
);

  localparam int MACROS = 4 * LANES + 2;
  localparam int SLOTS  = 6;

  // CLOCKS AND RESETS
  logic apb_clk;
  logic core_reset;
  logic apb_reset;

  clock_mux u_pclk_mux (
    .pclk      (pclk),
    .clk       (clk),
    .scan_mode (scan_mode),
    .apb_clk   (apb_clk)
  );

  reset_sync #(.STRETCH(64)) u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_sync #(.STRETCH(0)) u_apb_reset (
    .clk       (apb_clk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // CONTROL PORT
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_reset_flag;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  apb_slave u_apb_slave (
    .apb_clk         (apb_clk),
    .apb_reset       (apb_reset),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_reset_flag (core_reset_flag)
  );

  apb_bridge u_apb_bridge (
    .clk             (clk),
    .core_reset      (core_reset),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_reset_flag (core_reset_flag),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // REGISTERS
  logic                    enable;
  logic                    ev_beat;
  logic                    ev_nostart;
  logic                    ev_trunc;
  logic                    ev_null;
  logic [LANES-1:0]        ev_miss;
  logic [LANES-1:0]        ev_result;
  logic                    ev_match;
  logic                    dispatcher_idle;
  logic [LANES-1:0]        lane_idle;
  logic                    egress_idle;
  logic                    match_idle;
  logic                    tok_valid;
  logic                    tok_read;
  logic [2:0]              tok_target;
  logic [7:0]              tok_addr;
  logic [1:0]              tok_word;
  logic [2:0]              tok_lane;
  logic [127:0]            tok_wdata;
  logic [LANES:0]          rd_valid;
  logic [32*(LANES+1)-1:0] rd_word;
  logic                    list_done;
  logic                    bist_start_req;
  logic                    ctrl_en;
  logic                    engine_idle;
  logic                    bist_busy;
  logic                    bist_refused;
  logic [MACROS-1:0]       bist_fail_bits;

  ctrl_regs #(.LANES(LANES)) u_ctrl_regs (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .enable          (enable),
    .ev_beat         (ev_beat),
    .ev_nostart      (ev_nostart),
    .ev_trunc        (ev_trunc),
    .ev_null         (ev_null),
    .ev_miss         (ev_miss),
    .ev_result       (ev_result),
    .ev_match        (ev_match),
    .dispatcher_idle (dispatcher_idle),
    .lane_idle       (lane_idle),
    .egress_idle     (egress_idle),
    .match_idle      (match_idle),
    .tok_valid       (tok_valid),
    .tok_read        (tok_read),
    .tok_target      (tok_target),
    .tok_addr        (tok_addr),
    .tok_word        (tok_word),
    .tok_lane        (tok_lane),
    .tok_wdata       (tok_wdata),
    .rd_valid        (rd_valid),
    .rd_word         (rd_word),
    .list_done       (list_done),
    .bist_start      (bist_start),
    .bist_start_req  (bist_start_req),
    .ctrl_en         (ctrl_en),
    .engine_idle     (engine_idle),
    .bist_busy       (bist_busy),
    .bist_done_flag  (bist_done),
    .bist_pass_flag  (bist_pass),
    .bist_refused    (bist_refused),
    .bist_fail_bits  (bist_fail_bits)
  );

  // BIST CONTROLLER
  logic              bist_select;
  logic              bist_valid;
  logic              bist_write;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic [MACROS-1:0] bist_fail;

  mbist_ctrl #(.LANES(LANES)) u_mbist (
    .clk            (clk),
    .core_reset     (core_reset),
    .bist_start_req (bist_start_req),
    .ctrl_en        (ctrl_en),
    .engine_idle    (engine_idle),
    .bist_busy      (bist_busy),
    .bist_done_flag (bist_done),
    .bist_pass_flag (bist_pass),
    .bist_refused   (bist_refused),
    .bist_fail_bits (bist_fail_bits),
    .bist_select    (bist_select),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail)
  );

  // DISPATCHER
  logic [LANES-1:0]         dlv_valid;
  logic [2:0]               dlv_slot;
  logic                     dlv_bind;
  logic [5:0]               dlv_tag;
  logic [63:0]              dlv_data;
  logic [7:0]               dlv_keep;
  logic                     dlv_last;
  logic                     dlv_load;
  logic [11:0]              dlv_state;
  logic                     dlv_epoch;
  logic [LANES-1:0]         unbind_ack;
  logic [LANES-1:0]         beat_done;
  logic [3*LANES-1:0]       beat_done_slot;
  logic [LANES-1:0]         unbind_req;
  logic [3*LANES-1:0]       unbind_slot;
  logic [12*LANES-1:0]      unbind_state;
  logic [2*SLOTS*LANES-1:0] epoch_busy;

  dispatcher #(.LANES(LANES)) u_dispatcher (
    .clk            (clk),
    .core_reset     (core_reset),
    .enable         (enable),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .dlv_valid      (dlv_valid),
    .dlv_slot       (dlv_slot),
    .dlv_bind       (dlv_bind),
    .dlv_tag        (dlv_tag),
    .dlv_data       (dlv_data),
    .dlv_keep       (dlv_keep),
    .dlv_last       (dlv_last),
    .dlv_load       (dlv_load),
    .dlv_state      (dlv_state),
    .dlv_epoch      (dlv_epoch),
    .unbind_ack     (unbind_ack),
    .beat_done      (beat_done),
    .beat_done_slot (beat_done_slot),
    .unbind_req     (unbind_req),
    .unbind_slot    (unbind_slot),
    .unbind_state   (unbind_state),
    .epoch_busy     (epoch_busy),
    .ev_beat        (ev_beat),
    .ev_nostart     (ev_nostart),
    .ev_trunc       (ev_trunc),
    .ev_null        (ev_null),
    .idle           (dispatcher_idle)
  );

  // WALK LANES
  logic [LANES-1:0]    res_valid;
  logic [3*LANES-1:0]  res_slot;
  logic [26*LANES-1:0] res_data;
  logic [LANES-1:0]    res_credit;
  logic [3*LANES-1:0]  res_credit_slot;
  logic [LANES-1:0]    mreq_valid;
  logic [LANES-1:0]    mreq_marker;
  logic [3*LANES-1:0]  mreq_slot;
  logic [6*LANES-1:0]  mreq_tag;
  logic [LANES-1:0]    mreq_epoch;
  logic [8*LANES-1:0]  mreq_index;
  logic [LANES-1:0]    mcredit;
  logic [3*LANES-1:0]  mcredit_slot;
  logic [LANES-1:0]    mcredit_epoch;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    dfa_lane #(.LANE_INDEX(i), .SLOTS(SLOTS)) u_lane (
      .clk             (clk),
      .core_reset      (core_reset),
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .dlv_valid       (dlv_valid[i]),
      .dlv_slot        (dlv_slot),
      .dlv_bind        (dlv_bind),
      .dlv_tag         (dlv_tag),
      .dlv_data        (dlv_data),
      .dlv_keep        (dlv_keep),
      .dlv_last        (dlv_last),
      .dlv_load        (dlv_load),
      .dlv_state       (dlv_state),
      .dlv_epoch       (dlv_epoch),
      .unbind_ack      (unbind_ack[i]),
      .beat_done       (beat_done[i]),
      .beat_done_slot  (beat_done_slot[3*i +: 3]),
      .unbind_req      (unbind_req[i]),
      .unbind_slot     (unbind_slot[3*i +: 3]),
      .unbind_state    (unbind_state[12*i +: 12]),
      .epoch_busy      (epoch_busy[2*SLOTS*i +: 2*SLOTS]),
      .idle            (lane_idle[i]),
      .res_valid       (res_valid[i]),
      .res_slot        (res_slot[3*i +: 3]),
      .res_data        (res_data[26*i +: 26]),
      .res_credit      (res_credit[i]),
      .res_credit_slot (res_credit_slot[3*i +: 3]),
      .mreq_valid      (mreq_valid[i]),
      .mreq_marker     (mreq_marker[i]),
      .mreq_slot       (mreq_slot[3*i +: 3]),
      .mreq_tag        (mreq_tag[6*i +: 6]),
      .mreq_epoch      (mreq_epoch[i]),
      .mreq_index      (mreq_index[8*i +: 8]),
      .mcredit         (mcredit[i]),
      .mcredit_slot    (mcredit_slot[3*i +: 3]),
      .mcredit_epoch   (mcredit_epoch[i]),
      .tok_valid       (tok_valid),
      .tok_read        (tok_read),
      .tok_target      (tok_target),
      .tok_addr        (tok_addr),
      .tok_word        (tok_word),
      .tok_lane        (tok_lane),
      .tok_wdata       (tok_wdata),
      .rd_valid        (rd_valid[i]),
      .rd_word         (rd_word[32*i +: 32]),
      .bist_select     (bist_select),
      .bist_valid      (bist_valid),
      .bist_write      (bist_write),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_fail       (bist_fail[4*i +: 4]),
      .ev_miss         (ev_miss[i])
    );
  end

  // MATCH ENGINE
  match_engine #(.LANES(LANES), .PORT_SKID(PORT_SKID)) u_match_engine (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .mreq_valid    (mreq_valid),
    .mreq_marker   (mreq_marker),
    .mreq_slot     (mreq_slot),
    .mreq_tag      (mreq_tag),
    .mreq_epoch    (mreq_epoch),
    .mreq_index    (mreq_index),
    .mcredit       (mcredit),
    .mcredit_slot  (mcredit_slot),
    .mcredit_epoch (mcredit_epoch),
    .m_match_valid (m_match_valid),
    .m_match_ready (m_match_ready),
    .m_match_data  (m_match_data),
    .tok_valid     (tok_valid),
    .tok_read      (tok_read),
    .tok_target    (tok_target),
    .tok_addr      (tok_addr),
    .tok_word      (tok_word),
    .tok_wdata     (tok_wdata),
    .rd_valid      (rd_valid[LANES]),
    .rd_word       (rd_word[32*LANES +: 32]),
    .list_done     (list_done),
    .bist_select   (bist_select),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail[4*LANES +: 2]),
    .ev_match      (ev_match),
    .idle          (match_idle)
  );

  // RESULT EGRESS
  result_egress #(.LANES(LANES), .PORT_SKID(PORT_SKID)) u_result_egress (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_data        (res_data),
    .res_credit      (res_credit),
    .res_credit_slot (res_credit_slot),
    .m_result_valid  (m_result_valid),
    .m_result_ready  (m_result_ready),
    .m_result_data   (m_result_data),
    .ev_result       (ev_result),
    .idle            (egress_idle)
  );

  // SCAN
  assign scan_out = '0;

endmodule
