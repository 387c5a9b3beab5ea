// Channel-estimation fusion node, top level.
// Pilot beats cross from rx_clk into the core, where the correlator writes LS words to the tap
// banks, the engine takes each antenna to the delay domain and back, and the chain units trade
// statistics and masks with the neighbours. The register file runs on ctl_clk and reaches the core
// through ctl_bridge. Each clock enters through its scan mux, and each domain has its own reset.
module che_node #(
    parameter int LANES = 4
) (
    input  logic         core_clk,
    input  logic         ctl_clk,
    input  logic         rx_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         ctl_rst_n,
    input  logic         rx_rst_n,
    input  logic         scan_mode,
    input  logic         scan_en,
    // Scan chains are stitched after placement, so scan_in is read by nothing here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out,

    input  logic         w_stat_valid,
    input  logic [63:0]  w_stat_data,
    output logic         w_stat_credit,
    output logic         w_thr_valid,
    output logic [63:0]  w_thr_data,
    input  logic         w_thr_credit,
    output logic         w_link_up,
    input  logic         w_peer_up,

    output logic         e_stat_valid,
    output logic [63:0]  e_stat_data,
    input  logic         e_stat_credit,
    input  logic         e_thr_valid,
    input  logic [63:0]  e_thr_data,
    output logic         e_thr_credit,
    output logic         e_link_up,
    input  logic         e_peer_up,

    output logic         s_est_valid,
    input  logic         s_est_ready,
    output logic [127:0] s_est_data,
    output logic [4:0]   s_est_stream,
    output logic [3:0]   s_est_occ,
    output logic         s_est_first,
    output logic         s_est_last,

    input  logic         pil_valid,
    input  logic [63:0]  pil_data,
    input  logic         pil_sop,
    input  logic [3:0]   pil_occ,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_irq
);

    // Clock roots
    logic core_clk_root;
    logic ctl_clk_root;
    logic rx_clk_root;

    clock_mux u_core_clk_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (core_clk_root)
    );

    clock_mux u_ctl_clk_mux (
        .clk0    (ctl_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (ctl_clk_root)
    );

    clock_mux u_rx_clk_mux (
        .clk0    (rx_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (rx_clk_root)
    );

    assign scan_out = 16'd0;

    // Resets
    logic core_rst;
    logic ctl_rst;
    logic rx_rst;
    logic rx_rst_core;
    logic core_rst_rx;
    logic rx_side_rst;
    logic core_front_rst;

    reset_sync #(.STRETCH(16)) u_core_rst_sync (
        .clk         (core_clk_root),
        .rst_n_async (core_rst_n),
        .rst         (core_rst)
    );

    reset_sync #(.STRETCH(0)) u_ctl_rst_sync (
        .clk         (ctl_clk_root),
        .rst_n_async (ctl_rst_n),
        .rst         (ctl_rst)
    );

    reset_sync #(.STRETCH(0)) u_rx_rst_sync (
        .clk         (rx_clk_root),
        .rst_n_async (rx_rst_n),
        .rst         (rx_rst)
    );

    // The core copy of rx_rst_n is stretched like the core reset so that a short pulse still
    // overlaps the reset of the FIFO's write half, which is released on the slower rx_clk.
    reset_sync #(.STRETCH(16)) u_rx_rst_core_sync (
        .clk         (core_clk_root),
        .rst_n_async (rx_rst_n),
        .rst         (rx_rst_core)
    );

    reset_sync #(.STRETCH(0)) u_core_rst_rx_sync (
        .clk         (rx_clk_root),
        .rst_n_async (core_rst_n),
        .rst         (core_rst_rx)
    );

    assign rx_side_rst    = rx_rst || core_rst_rx;
    assign core_front_rst = core_rst || rx_rst_core;

    // Link state
    logic w_link_q;
    logic e_link_q;
    logic w_peer_q;
    logic e_peer_q;
    logic w_up;
    logic e_up;

    always_ff @(posedge core_clk_root) begin
        if (core_rst) begin
            w_link_q <= 1'b0;
            e_link_q <= 1'b0;
            w_peer_q <= 1'b0;
            e_peer_q <= 1'b0;
        end else begin
            w_link_q <= 1'b1;
            e_link_q <= 1'b1;
            w_peer_q <= w_peer_up;
            e_peer_q <= e_peer_up;
        end
    end

    assign w_link_up = w_link_q;
    assign e_link_up = e_link_q;
    assign w_up      = w_link_q && w_peer_q;
    assign e_up      = e_link_q && e_peer_q;

    // Register file and bridge
    logic        cfg_enable;
    logic [1:0]  cfg_role;
    logic [1:0]  cfg_layers;
    logic [3:0]  cfg_seq;
    logic [6:0]  cfg_fwd_shift;
    logic [6:0]  cfg_inv_shift;
    logic [15:0] cfg_alpha;
    logic [15:0] cfg_timeout;
    logic [63:0] cfg_fallback;
    logic        pilot_req;
    logic        pilot_write;
    logic [7:0]  pilot_addr;
    logic [63:0] pilot_wdata;
    logic        pilot_ack;
    logic [63:0] pilot_rdata;
    logic        status_core_ready;
    logic        status_busy;
    logic        status_west_up;
    logic        status_east_up;
    logic [3:0]  status_last_occ;
    logic [5:0]  event_pulse;

    axi_regs u_axi_regs (
        .clk               (ctl_clk_root),
        .rst               (ctl_rst),
        .axi_awaddr        (axi_awaddr),
        .axi_araddr        (axi_araddr),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .axi_irq           (axi_irq),
        .cfg_enable        (cfg_enable),
        .cfg_role          (cfg_role),
        .cfg_layers        (cfg_layers),
        .cfg_seq           (cfg_seq),
        .cfg_fwd_shift     (cfg_fwd_shift),
        .cfg_inv_shift     (cfg_inv_shift),
        .cfg_alpha         (cfg_alpha),
        .cfg_timeout       (cfg_timeout),
        .cfg_fallback      (cfg_fallback),
        .pilot_req         (pilot_req),
        .pilot_write       (pilot_write),
        .pilot_addr        (pilot_addr),
        .pilot_wdata       (pilot_wdata),
        .pilot_ack         (pilot_ack),
        .pilot_rdata       (pilot_rdata),
        .status_core_ready (status_core_ready),
        .status_busy       (status_busy),
        .status_west_up    (status_west_up),
        .status_east_up    (status_east_up),
        .status_last_occ   (status_last_occ),
        .event_pulse       (event_pulse)
    );

    logic        shadow_load;
    logic        shadow_enable;
    logic [2:0]  shadow_layer_count;
    logic        shadow_pair_b;
    logic [3:0]  shadow_seq;
    logic [6:0]  shadow_fwd_shift;
    logic [6:0]  shadow_inv_shift;
    logic [15:0] shadow_alpha;
    logic [15:0] shadow_timeout;
    logic [63:0] shadow_fallback;
    logic        occ_busy;
    logic [3:0]  done_occ;
    logic [5:0]  core_events;
    logic        pil_rd_req;
    logic [7:0]  pil_rd_addr;
    logic [63:0] pil_rd_data;
    logic        pil_rd_valid;
    logic        table_rd_en;
    logic [7:0]  table_rd_addr;
    logic        table_wr_en;
    logic [7:0]  table_wr_addr;
    logic [63:0] table_wr_data;
    logic [63:0] table_rd_data;

    ctl_bridge u_ctl_bridge (
        .core_clk           (core_clk_root),
        .core_rst           (core_rst),
        .ctl_clk            (ctl_clk_root),
        .ctl_rst            (ctl_rst),
        .cfg_enable         (cfg_enable),
        .cfg_layers         (cfg_layers),
        .cfg_seq            (cfg_seq),
        .cfg_fwd_shift      (cfg_fwd_shift),
        .cfg_inv_shift      (cfg_inv_shift),
        .cfg_alpha          (cfg_alpha),
        .cfg_timeout        (cfg_timeout),
        .cfg_fallback       (cfg_fallback),
        .pilot_req          (pilot_req),
        .pilot_write        (pilot_write),
        .pilot_addr         (pilot_addr),
        .pilot_wdata        (pilot_wdata),
        .pilot_ack          (pilot_ack),
        .pilot_rdata        (pilot_rdata),
        .status_core_ready  (status_core_ready),
        .status_busy        (status_busy),
        .status_west_up     (status_west_up),
        .status_east_up     (status_east_up),
        .status_last_occ    (status_last_occ),
        .event_pulse        (event_pulse),
        .shadow_load        (shadow_load),
        .shadow_enable      (shadow_enable),
        .shadow_layer_count (shadow_layer_count),
        .shadow_pair_b      (shadow_pair_b),
        .shadow_seq         (shadow_seq),
        .shadow_fwd_shift   (shadow_fwd_shift),
        .shadow_inv_shift   (shadow_inv_shift),
        .shadow_alpha       (shadow_alpha),
        .shadow_timeout     (shadow_timeout),
        .shadow_fallback    (shadow_fallback),
        .busy               (occ_busy),
        .w_up               (w_up),
        .e_up               (e_up),
        .last_occ           (done_occ),
        .core_events        (core_events),
        .pil_rd_req         (pil_rd_req),
        .pil_rd_addr        (pil_rd_addr),
        .pil_rd_data        (pil_rd_data),
        .pil_rd_valid       (pil_rd_valid),
        .table_rd_en        (table_rd_en),
        .table_rd_addr      (table_rd_addr),
        .table_wr_en        (table_wr_en),
        .table_wr_addr      (table_wr_addr),
        .table_wr_data      (table_wr_data),
        .table_rd_data      (table_rd_data)
    );

    sram_pilot u_pilot (
        .clk     (core_clk_root),
        .rst     (core_rst),
        .rd_en   (table_rd_en),
        .rd_addr (table_rd_addr),
        .wr_en   (table_wr_en),
        .wr_addr (table_wr_addr),
        .wr_data (table_wr_data),
        .rd_data (table_rd_data)
    );

    // Pilot ingress
    logic        fifo_push;
    logic [69:0] fifo_wdata;
    logic        fifo_full;
    logic        fifo_pop;
    logic [69:0] fifo_rdata;
    logic        fifo_empty;
    logic        stray_toggle;

    pil_rx u_pil_rx (
        .clk          (rx_clk_root),
        .rst          (rx_side_rst),
        .pil_valid    (pil_valid),
        .pil_data     (pil_data),
        .pil_sop      (pil_sop),
        .pil_occ      (pil_occ),
        .fifo_push    (fifo_push),
        .fifo_wdata   (fifo_wdata),
        .fifo_full    (fifo_full),
        .stray_toggle (stray_toggle)
    );

    pil_fifo u_pil_fifo (
        .wr_clk   (rx_clk_root),
        .wr_rst   (rx_side_rst),
        .wr_en    (fifo_push),
        .wr_data  (fifo_wdata),
        .wr_full  (fifo_full),
        .rd_clk   (core_clk_root),
        .rd_rst   (core_front_rst),
        .rd_en    (fifo_pop),
        .rd_data  (fifo_rdata),
        .rd_empty (fifo_empty)
    );

    logic                 ingress_allow;
    logic                 ls_push;
    logic [7:0]           ls_addr;
    logic [3:0][127:0]    ls_data;
    logic                 ls_ready;
    logic                 occ_start;
    logic                 occ_skip;
    logic [3:0]           occ_number;
    logic                 occ_abort;
    logic                 cut_event;
    logic                 drop_event;
    logic                 stray_event;
    logic                 ingress_done;

    ingress_corr u_ingress_corr (
        .clk          (core_clk_root),
        .rst          (core_rst),
        .rx_rst       (rx_rst_core),
        .fifo_empty   (fifo_empty),
        .fifo_rdata   (fifo_rdata),
        .fifo_pop     (fifo_pop),
        .stray_toggle (stray_toggle),
        .allow        (ingress_allow),
        .shadow_load  (shadow_load),
        .enable       (shadow_enable),
        .seq          (shadow_seq),
        .live_seq     (cfg_seq),
        .pil_rd_req   (pil_rd_req),
        .pil_rd_addr  (pil_rd_addr),
        .pil_rd_data  (pil_rd_data),
        .pil_rd_valid (pil_rd_valid),
        .ls_push      (ls_push),
        .ls_addr      (ls_addr),
        .ls_data      (ls_data),
        .ls_ready     (ls_ready),
        .occ_start    (occ_start),
        .occ_skip     (occ_skip),
        .occ_number   (occ_number),
        .occ_abort    (occ_abort),
        .cut_event    (cut_event),
        .drop_event   (drop_event),
        .stray_event  (stray_event),
        .ingress_done (ingress_done)
    );

    // Sequencer
    logic        fwd_start;
    logic        inv_start;
    logic [2:0]  engine_antenna;
    logic [63:0] inv_mask;
    logic        engine_flush;
    logic        fwd_done;
    logic        inv_done;
    logic        sums_clear;
    logic        sums_final;
    logic        sums_discard;
    logic        sums_ready;
    logic [3:0]  last_occ;
    logic        last_valid;
    logic [1:0]  occ_state;
    logic        wait_relay;
    logic [3:0]  wait_occ;
    logic        relay_applied;
    logic [63:0] relay_mask;
    logic        readout_start;
    logic [2:0]  readout_antenna;
    logic [3:0]  cur_occ;
    logic        readout_done;
    logic        gap_event;
    logic [3:0]  bank_written;

    occasion_ctrl u_occasion_ctrl (
        .clk             (core_clk_root),
        .rst             (core_rst),
        .shadow_timeout  (shadow_timeout),
        .shadow_fallback (shadow_fallback),
        .occ_start       (occ_start),
        .occ_skip        (occ_skip),
        .occ_number      (occ_number),
        .occ_abort       (occ_abort),
        .ingress_done    (ingress_done),
        .bank_written    (bank_written),
        .ingress_allow   (ingress_allow),
        .fwd_start       (fwd_start),
        .inv_start       (inv_start),
        .engine_antenna  (engine_antenna),
        .inv_mask        (inv_mask),
        .engine_flush    (engine_flush),
        .fwd_done        (fwd_done),
        .inv_done        (inv_done),
        .sums_clear      (sums_clear),
        .sums_final      (sums_final),
        .sums_discard    (sums_discard),
        .sums_ready      (sums_ready),
        .last_occ        (last_occ),
        .last_valid      (last_valid),
        .occ_state       (occ_state),
        .wait_relay      (wait_relay),
        .wait_occ        (wait_occ),
        .relay_applied   (relay_applied),
        .relay_mask      (relay_mask),
        .readout_start   (readout_start),
        .readout_antenna (readout_antenna),
        .cur_occ         (cur_occ),
        .readout_done    (readout_done),
        .drop_event      (drop_event),
        .cut_event       (cut_event),
        .stray_event     (stray_event),
        .gap_event       (gap_event),
        .events          (core_events),
        .busy            (occ_busy),
        .done_occ        (done_occ)
    );

    // Engine and working buffers
    logic                 engine_rst;
    logic [3:0]           eng_bank_rd_en;
    logic [7:0]           eng_bank_rd_addr;
    logic [3:0]           eng_bank_wr_en;
    logic [7:0]           eng_bank_wr_addr;
    logic [255:0]         eng_bank_wr_data;
    logic [3:0][127:0]    eng_bank_rd_data;
    logic [1:0]           work_rd_en;
    logic [5:0]           work_rd_addr;
    logic [1:0]           work_wr_en;
    logic [5:0]           work_wr_addr;
    logic [255:0]         work_wr_data;
    logic [1:0][255:0]    work_rd_data;
    logic                 tap_valid;
    logic                 tap_pair;
    logic [4:0]           tap_word;
    logic [255:0]         tap_data;
    logic [47:0]          sum_data;
    logic [6:0]           sum_index;
    logic                 sum_take;

    // An aborted occasion's transform is stopped by resetting the engine for one cycle, so that
    // none of its late writes lands on a bank region that the next occasion is filling.
    assign engine_rst = core_rst || engine_flush;

    fft_engine #(.LANES(LANES)) u_fft_engine (
        .clk           (core_clk_root),
        .rst           (engine_rst),
        .test_enable   (scan_en),
        .fwd_start     (fwd_start),
        .inv_start     (inv_start),
        .antenna       (engine_antenna),
        .pair_b_enable (shadow_pair_b),
        .fwd_shift     (shadow_fwd_shift),
        .inv_shift     (shadow_inv_shift),
        .mask          (inv_mask),
        .fwd_done      (fwd_done),
        .inv_done      (inv_done),
        .bank_rd_en    (eng_bank_rd_en),
        .bank_rd_addr  (eng_bank_rd_addr),
        .bank_wr_en    (eng_bank_wr_en),
        .bank_wr_addr  (eng_bank_wr_addr),
        .bank_wr_data  (eng_bank_wr_data),
        .bank_rd_data  (eng_bank_rd_data),
        .work_rd_en    (work_rd_en),
        .work_rd_addr  (work_rd_addr),
        .work_wr_en    (work_wr_en),
        .work_wr_addr  (work_wr_addr),
        .work_wr_data  (work_wr_data),
        .work_rd_data  (work_rd_data),
        .tap_valid     (tap_valid),
        .tap_pair      (tap_pair),
        .tap_word      (tap_word),
        .tap_data      (tap_data)
    );

    sram_work u_work0 (
        .clk     (core_clk_root),
        .rst     (core_rst),
        .rd_en   (work_rd_en[0]),
        .rd_addr (work_rd_addr),
        .wr_en   (work_wr_en[0]),
        .wr_addr (work_wr_addr),
        .wr_data (work_wr_data),
        .rd_data (work_rd_data[0])
    );

    sram_work u_work1 (
        .clk     (core_clk_root),
        .rst     (core_rst),
        .rd_en   (work_rd_en[1]),
        .rd_addr (work_rd_addr),
        .wr_en   (work_wr_en[1]),
        .wr_addr (work_wr_addr),
        .wr_data (work_wr_data),
        .rd_data (work_rd_data[1])
    );

    power_sums u_power_sums (
        .clk         (core_clk_root),
        .rst         (core_rst),
        .clear       (sums_clear),
        .layer_count (shadow_layer_count),
        .tap_valid   (tap_valid),
        .tap_pair    (tap_pair),
        .tap_word    (tap_word),
        .tap_data    (tap_data),
        .finalize    (sums_final),
        .ready       (sums_ready),
        .sum_data    (sum_data),
        .sum_index   (sum_index),
        .sum_take    (sum_take),
        .discard     (sums_discard)
    );

    // Tap banks
    logic                 ro_req;
    logic [1:0]           ro_bank;
    logic [7:0]           ro_addr;
    logic                 ro_gnt;
    logic                 ro_rd_valid;
    logic [127:0]         ro_rd_data;
    logic [3:0]           mem_rd_en;
    logic [3:0][7:0]      mem_rd_addr;
    logic [3:0]           mem_wr_en;
    logic [3:0][7:0]      mem_wr_addr;
    logic [3:0][127:0]    mem_wr_data;
    logic [3:0][127:0]    mem_rd_data;

    bank_arbiter u_bank_arbiter (
        .clk          (core_clk_root),
        .rst          (core_rst),
        .eng_rd_en    (eng_bank_rd_en),
        .eng_rd_addr  (eng_bank_rd_addr),
        .eng_wr_en    (eng_bank_wr_en),
        .eng_wr_addr  (eng_bank_wr_addr),
        .eng_wr_data  (eng_bank_wr_data),
        .eng_rd_data  (eng_bank_rd_data),
        .ls_push      (ls_push),
        .ls_addr      (ls_addr),
        .ls_data      (ls_data),
        .ls_ready     (ls_ready),
        .ls_discard   (occ_abort),
        .ro_req       (ro_req),
        .ro_bank      (ro_bank),
        .ro_addr      (ro_addr),
        .ro_gnt       (ro_gnt),
        .ro_rd_valid  (ro_rd_valid),
        .ro_rd_data   (ro_rd_data),
        .mem_rd_en    (mem_rd_en),
        .mem_rd_addr  (mem_rd_addr),
        .mem_wr_en    (mem_wr_en),
        .mem_wr_addr  (mem_wr_addr),
        .mem_wr_data  (mem_wr_data),
        .mem_rd_data  (mem_rd_data),
        .bank_written (bank_written)
    );

    sram_bank u_bank0 (
        .clk     (core_clk_root),
        .rst     (core_rst),
        .rd_en   (mem_rd_en[0]),
        .rd_addr (mem_rd_addr[0]),
        .wr_en   (mem_wr_en[0]),
        .wr_addr (mem_wr_addr[0]),
        .wr_data (mem_wr_data[0]),
        .rd_data (mem_rd_data[0])
    );

    sram_bank u_bank1 (
        .clk     (core_clk_root),
        .rst     (core_rst),
        .rd_en   (mem_rd_en[1]),
        .rd_addr (mem_rd_addr[1]),
        .wr_en   (mem_wr_en[1]),
        .wr_addr (mem_wr_addr[1]),
        .wr_data (mem_wr_data[1]),
        .rd_data (mem_rd_data[1])
    );

    sram_bank u_bank2 (
        .clk     (core_clk_root),
        .rst     (core_rst),
        .rd_en   (mem_rd_en[2]),
        .rd_addr (mem_rd_addr[2]),
        .wr_en   (mem_wr_en[2]),
        .wr_addr (mem_wr_addr[2]),
        .wr_data (mem_wr_data[2]),
        .rd_data (mem_rd_data[2])
    );

    sram_bank u_bank3 (
        .clk     (core_clk_root),
        .rst     (core_rst),
        .rd_en   (mem_rd_en[3]),
        .rd_addr (mem_rd_addr[3]),
        .wr_en   (mem_wr_en[3]),
        .wr_addr (mem_wr_addr[3]),
        .wr_data (mem_wr_data[3]),
        .rd_data (mem_rd_data[3])
    );

    // Estimate readout
    est_readout u_est_readout (
        .clk          (core_clk_root),
        .rst          (core_rst),
        .start        (readout_start),
        .antenna      (readout_antenna),
        .layer_count  (shadow_layer_count),
        .occ          (cur_occ),
        .ro_req       (ro_req),
        .ro_bank      (ro_bank),
        .ro_addr      (ro_addr),
        .ro_gnt       (ro_gnt),
        .ro_rd_valid  (ro_rd_valid),
        .ro_rd_data   (ro_rd_data),
        .s_est_valid  (s_est_valid),
        .s_est_ready  (s_est_ready),
        .s_est_data   (s_est_data),
        .s_est_stream (s_est_stream),
        .s_est_occ    (s_est_occ),
        .s_est_first  (s_est_first),
        .s_est_last   (s_est_last),
        .done         (readout_done)
    );

    // Chain
    logic        chain_enable;
    logic        tail_valid;
    logic [63:0] tail_data;
    logic        tail_hold;

    // Words of an occasion that the node has not started pass when either the last sop's
    // configuration or the live ENABLE disables the node, so that neither a skipped occasion nor a
    // ctl reset holds up the chain.
    assign chain_enable = shadow_enable && cfg_enable;

    chain_stats u_chain_stats (
        .clk           (core_clk_root),
        .rst           (core_rst),
        .role          (cfg_role),
        .enable        (chain_enable),
        .last_occ      (last_occ),
        .last_valid    (last_valid),
        .occ_state     (occ_state),
        .w_up          (w_up),
        .e_up          (e_up),
        .w_stat_valid  (w_stat_valid),
        .w_stat_data   (w_stat_data),
        .w_stat_credit (w_stat_credit),
        .e_stat_valid  (e_stat_valid),
        .e_stat_data   (e_stat_data),
        .e_stat_credit (e_stat_credit),
        .sum_ready     (sums_ready),
        .sum_data      (sum_data),
        .sum_index     (sum_index),
        .sum_take      (sum_take),
        .discard       (sums_discard),
        .gap_event     (gap_event),
        .tail_valid    (tail_valid),
        .tail_data     (tail_data),
        .tail_hold     (tail_hold)
    );

    chain_relay u_chain_relay (
        .clk             (core_clk_root),
        .rst             (core_rst),
        .role            (cfg_role),
        .alpha           (shadow_alpha),
        .w_up            (w_up),
        .e_up            (e_up),
        .e_thr_valid     (e_thr_valid),
        .e_thr_data      (e_thr_data),
        .e_thr_credit    (e_thr_credit),
        .w_thr_valid     (w_thr_valid),
        .w_thr_data      (w_thr_data),
        .w_thr_credit    (w_thr_credit),
        .tail_valid      (tail_valid),
        .tail_data       (tail_data),
        .tail_hold       (tail_hold),
        .wait_relay      (wait_relay),
        .wait_occ        (wait_occ),
        .relay_applied   (relay_applied),
        .relay_mask      (relay_mask)
    );

endmodule
