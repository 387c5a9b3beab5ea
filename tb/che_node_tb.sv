`timescale 1ns/1ps

// Self-checking top-level testbench of che_node
module che_node_tb;

  localparam int MAX_SLOTS = 100;
  localparam int MAX_BEATS = 2200;
  localparam int CONFIG_BEAT = 200;

  localparam int START_SPACED = 0;
  localparam int START_AFTER_RESET = 1;
  localparam int START_NOW = 2;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_CORE_PULSE = 1;
  localparam int ACTION_RX_PULSE = 2;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_FULL = 1;
  localparam int EXPECT_CUT = 2;
  localparam int EXPECT_PASS = 3;
  localparam int EXPECT_PREFIX = 4;
  localparam int EXPECT_EITHER = 5;

  localparam int RELAY_NONE = 0;
  localparam int RELAY_NORMAL = 1;
  localparam int RELAY_LATE = 2;
  localparam int RELAY_DROP_ONE = 3;

  localparam int ROLE_HEAD = 0;
  localparam int ROLE_MIDDLE = 1;
  localparam int ROLE_TAIL = 2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SCALE = 12'h008;
  localparam logic [11:0] REG_ALPHA = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_FALLBACK_LO = 12'h014;
  localparam logic [11:0] REG_FALLBACK_HI = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_EVENTS = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] REG_DONE_COUNT = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT = 12'h034;
  localparam logic [11:0] REG_CUT_COUNT = 12'h038;
  localparam logic [11:0] REG_STRAY_COUNT = 12'h03C;
  localparam logic [11:0] REG_TIMEOUT_COUNT = 12'h040;
  localparam logic [11:0] PILOT_BASE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4348_4501;

  // clocks, resets and test inputs
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // west edge
  logic        w_stat_valid;
  logic [63:0] w_stat_data;
  logic        w_stat_credit;
  logic        w_thr_valid;
  logic [63:0] w_thr_data;
  logic        w_thr_credit;
  logic        w_link_up;
  logic        w_peer_up;

  // east edge
  logic        e_stat_valid;
  logic [63:0] e_stat_data;
  logic        e_stat_credit;
  logic        e_thr_valid;
  logic [63:0] e_thr_data;
  logic        e_thr_credit;
  logic        e_link_up;
  logic        e_peer_up;

  // south edge
  logic         s_est_valid;
  logic         s_est_ready = 1'b0;
  logic [127:0] s_est_data;
  logic [4:0]   s_est_stream;
  logic [3:0]   s_est_occ;
  logic         s_est_first;
  logic         s_est_last;

  // pilot ingress
  logic        pil_valid = 1'b0;
  logic [63:0] pil_data = '0;
  logic        pil_sop = 1'b0;
  logic [3:0]  pil_occ = '0;

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_irq;

  che_node dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .rx_clk        (rx_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .rx_rst_n      (rx_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .w_stat_valid  (w_stat_valid),
    .w_stat_data   (w_stat_data),
    .w_stat_credit (w_stat_credit),
    .w_thr_valid   (w_thr_valid),
    .w_thr_data    (w_thr_data),
    .w_thr_credit  (w_thr_credit),
    .w_link_up     (w_link_up),
    .w_peer_up     (w_peer_up),
    .e_stat_valid  (e_stat_valid),
    .e_stat_data   (e_stat_data),
    .e_stat_credit (e_stat_credit),
    .e_thr_valid   (e_thr_valid),
    .e_thr_data    (e_thr_data),
    .e_thr_credit  (e_thr_credit),
    .e_link_up     (e_link_up),
    .e_peer_up     (e_peer_up),
    .s_est_valid   (s_est_valid),
    .s_est_ready   (s_est_ready),
    .s_est_data    (s_est_data),
    .s_est_stream  (s_est_stream),
    .s_est_occ     (s_est_occ),
    .s_est_first   (s_est_first),
    .s_est_last    (s_est_last),
    .pil_valid     (pil_valid),
    .pil_data      (pil_data),
    .pil_sop       (pil_sop),
    .pil_occ       (pil_occ),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq)
  );

  // run state
  string  test_name = "workload";
  real    core_period_ns = 0.90909;
  longint core_cycle = 0;
  longint rx_cycle = 0;
  int     bench_errors = 0;
  longint last_progress = 0;
  bit     pilots_done = 1'b0;
  bit     script_done = 1'b0;

  // neighbours and detector controls
  bit  west_present = 1'b0;
  bit  east_present = 1'b0;
  int  west_stall = 0;
  int  east_stall = 0;
  int  ready_percent = 100;
  bit  ready_block = 1'b0;

  logic        west_got_valid;
  logic [63:0] west_got_data;
  logic        west_link;
  int          west_errors;
  logic        east_got_valid;
  logic [63:0] east_got_data;
  logic        east_link;
  int          east_errors;

  // occasion slots, in the order they are played
  int     slot_count = 0;
  string  slot_case [MAX_SLOTS];
  int     slot_part [MAX_SLOTS];
  int     slot_occ [MAX_SLOTS];
  int     slot_role [MAX_SLOTS];
  int     slot_position [MAX_SLOTS];
  int     slot_seq [MAX_SLOTS];
  int     slot_beats [MAX_SLOTS];
  int     slot_start_mode [MAX_SLOTS];
  int     slot_spacing [MAX_SLOTS];
  int     slot_action [MAX_SLOTS];
  int     slot_action_beat [MAX_SLOTS];
  int     slot_valid_percent [MAX_SLOTS];
  int     slot_lead_strays [MAX_SLOTS];
  int     slot_west_beat [MAX_SLOTS];
  int     slot_gap_first [MAX_SLOTS];
  int     slot_gap_last [MAX_SLOTS];
  int     slot_west_split [MAX_SLOTS];
  int     slot_east_mode [MAX_SLOTS];
  int     slot_east_limit [MAX_SLOTS];
  int     slot_relay_mode [MAX_SLOTS];
  int     slot_relay_delay [MAX_SLOTS];
  int     slot_est_mode [MAX_SLOTS];
  int     slot_est_total [MAX_SLOTS];
  bit     slot_fallback_from_mask [MAX_SLOTS];
  bit     slot_disabled [MAX_SLOTS];
  bit     slot_manual_config [MAX_SLOTS];
  int     slot_west_relay_limit [MAX_SLOTS];
  logic [63:0] slot_west_relay [MAX_SLOTS][3];

  // slot progress
  longint slot_start_rx [MAX_SLOTS];
  int     slot_beats_sent [MAX_SLOTS];
  real    slot_first_time [MAX_SLOTS];
  real    slot_last_time [MAX_SLOTS];
  int     slot_est_count [MAX_SLOTS];
  bit     slot_est_done [MAX_SLOTS];
  int     slot_east_count [MAX_SLOTS];
  int     slot_west_relay_count [MAX_SLOTS];
  bit     slot_west_pushed [MAX_SLOTS];
  bit     slot_west_at_start [MAX_SLOTS];
  int     slot_pass_after [MAX_SLOTS];

  // vectors
  logic [63:0]  beat_mem [MAX_SLOTS][MAX_BEATS];
  logic [135:0] est_mem [MAX_SLOTS][1024];
  logic [63:0]  east_mem [MAX_SLOTS][65];
  logic [63:0]  west_mem [MAX_SLOTS][65];
  logic [63:0]  relay_mem [MAX_SLOTS][3];
  logic [31:0]  config_mem [MAX_SLOTS][6];
  logic [31:0]  meta_mem [MAX_SLOTS][8];
  logic [63:0]  table_mem [MAX_SLOTS][16];
  logic [63:0]  update_mem [4];

  logic [31:0]  file_words32 [8];
  logic [63:0]  file_words64 [MAX_BEATS];
  logic [135:0] file_words136 [1024];
  logic [63:0]  file_table [256];

  // expected counters at the end of the run
  int expected_done = -1;
  int expected_drop = 0;
  int expected_cut = 0;
  int expected_stray = 0;
  int expected_timeout = 0;
  bit expected_gap = 1'b0;
  bit figure_wanted = 1'b0;
  int run_spacing = 4200;

  // pilot beats sampled before a held readout resumes, in fifo_absorb
  int absorb_beats = 12;

  // runs of one-beat occasions in fifo_absorb, each followed by a full occasion
  int run_count = 0;
  int run_first [4];
  int run_length [4];
  int run_pace [4];
  int pair_first = -1;

  // edges since each reset port last changed
  longint core_since_fall = -4;
  longint core_since_release = 0;
  bit     core_port_low = 1'b1;
  longint ctl_since_fall = -4;
  longint ctl_since_release = 0;
  bit     ctl_port_low = 1'b1;

  // pilot source requests
  int     first_pending = -1;
  int     config_request = -1;
  longint stray_request = -1;
  real    pulse_release_time = -1.0;
  bit     outputs_defined = 1'b0;
  bit     outputs_judged = 1'b0;

  // AXI bookkeeping
  bit     axi_busy = 1'b0;
  bit     irq_counting = 1'b0;
  bit     clearing = 1'b0;
  bit     irq_before = 1'b0;
  int     irq_rises = 0;
  int     writes_expected = 0;
  int     reads_expected = 0;

  chain_neighbour #(
    .NAME          ("west neighbour"),
    .SEND_CREDITS  (8),
    .RECEIVE_DEPTH (4)
  ) u_west (
    .clk            (core_clk),
    .cycle          (core_cycle),
    .check          (outputs_judged),
    .node_defined   (outputs_defined),
    .present        (west_present),
    .stall_percent  (west_stall),
    .send_valid     (w_stat_valid),
    .send_data      (w_stat_data),
    .send_credit    (w_stat_credit),
    .receive_valid  (w_thr_valid),
    .receive_data   (w_thr_data),
    .receive_credit (w_thr_credit),
    .node_up        (w_link_up),
    .peer_up        (w_peer_up),
    .got_valid      (west_got_valid),
    .got_data       (west_got_data),
    .link           (west_link),
    .errors         (west_errors)
  );

  chain_neighbour #(
    .NAME          ("east neighbour"),
    .SEND_CREDITS  (4),
    .RECEIVE_DEPTH (8)
  ) u_east (
    .clk            (core_clk),
    .cycle          (core_cycle),
    .check          (outputs_judged),
    .node_defined   (outputs_defined),
    .present        (east_present),
    .stall_percent  (east_stall),
    .send_valid     (e_thr_valid),
    .send_data      (e_thr_data),
    .send_credit    (e_thr_credit),
    .receive_valid  (e_stat_valid),
    .receive_data   (e_stat_data),
    .receive_credit (e_stat_credit),
    .node_up        (e_link_up),
    .peer_up        (e_peer_up),
    .got_valid      (east_got_valid),
    .got_data       (east_got_data),
    .link           (east_link),
    .errors         (east_errors)
  );

  // reporting

  function automatic void fail(input string text);
    bench_errors = bench_errors + 1;
    if (bench_errors <= 30)
      $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + west_errors + east_errors;
  endfunction

  function automatic logic [63:0] renumber(input logic [63:0] word, input int occ);
    logic [63:0] result;
    result = word;
    result[51:48] = occ[3:0];
    return result;
  endfunction

  function automatic int next_played(input int s);
    for (int k = s + 1; k < slot_count; k++)
      if (slot_beats[k] > 0)
        return k;
    return -1;
  endfunction

  // A number used twice in a run belongs to the later slot once that slot has begun.
  function automatic int occ_slot(input int occ);
    int found;
    found = -1;
    for (int s = 0; s < slot_count; s++)
      if (slot_occ[s] == occ && (found < 0 || slot_start_rx[s] >= 0 || slot_west_pushed[s]))
        found = s;
    return found;
  endfunction

  // clocks

  task automatic drive_core_clock();
    int period_ps;
    int high_ps;
    int low_ps;
    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  // 2,034.5 ps on average, from half periods of 1,017 and 1,018 ps
  task automatic drive_rx_clock();
    #0.3331;
    forever begin
      rx_clk = 1'b1;
      #1.017;
      rx_clk = 1'b0;
      #1.017;
      rx_clk = 1'b1;
      #1.017;
      rx_clk = 1'b0;
      #1.018;
    end
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge rx_clk)
    rx_cycle <= rx_cycle + 1;

  // reset tracking

  always @(negedge core_rst_n) begin
    core_since_fall = 0;
    core_since_release = 0;
    core_port_low = 1'b1;
  end

  always @(posedge core_rst_n) begin
    core_since_release = 0;
    core_port_low = 1'b0;
  end

  always @(negedge ctl_rst_n) begin
    ctl_since_fall = 0;
    ctl_since_release = 0;
    ctl_port_low = 1'b1;
  end

  always @(posedge ctl_rst_n) begin
    ctl_since_release = 0;
    ctl_port_low = 1'b0;
  end

  // Counts change after the edge, so an edge sees the number of edges before it.
  always @(posedge core_clk) begin
    core_since_fall <= core_since_fall + 1;
    if (!core_port_low)
      core_since_release <= core_since_release + 1;
  end

  always @(posedge ctl_clk) begin
    ctl_since_fall <= ctl_since_fall + 1;
    if (!ctl_port_low)
      ctl_since_release <= ctl_since_release + 1;
  end

  // The internal core reset is up two edges after the port falls and ends
  // 20 edges after it rises, so port flops are quiet from the fourth edge
  // after the fall through the 21st after the release.
  function automatic bit core_quiet(input int last_release_edge);
    return core_since_fall + 1 >= 4 && (core_port_low || core_since_release + 1 <= last_release_edge);
  endfunction

  function automatic bit core_settled();
    return !core_port_low && core_since_release + 1 >= 22;
  endfunction

  function automatic bit ctl_quiet();
    return ctl_since_fall + 1 >= 4 && (ctl_port_low || ctl_since_release + 1 <= 4);
  endfunction

  // port rules during and after reset

  always @(posedge core_clk) begin
    if (core_since_fall + 1 >= 4)
      outputs_defined <= 1'b1;
    if (core_settled())
      outputs_judged <= 1'b1;
    if (core_quiet(20)) begin
      if (w_link_up || e_link_up)
        fail("link_up high while the core domain is in reset");
    end
    if (core_quiet(21)) begin
      if (s_est_valid)
        fail("s_est_valid high while the core domain is in reset");
      if (w_stat_credit || e_thr_credit)
        fail("credit pulse while the core domain is in reset");
      if (w_thr_valid || e_stat_valid)
        fail("chain word sent while the core domain is in reset");
    end
    if (core_settled() && !(w_link_up && e_link_up))
      fail($sformatf("link_up low %0d cycles after core_rst_n rose (w %0b, e %0b)",
                     core_since_release, w_link_up, e_link_up));
  end

  always @(posedge ctl_clk) begin
    if (ctl_quiet()) begin
      if (axi_awready || axi_wready || axi_arready)
        fail("AXI ready high while the ctl domain is in reset");
      if (axi_bvalid || axi_rvalid)
        fail("AXI response while the ctl domain is in reset");
      if (axi_irq && ctl_port_low)
        fail("axi_irq high while the ctl domain is in reset");
    end
  end

  // AXI4-Lite manager

  task automatic axi_claim();
    while (axi_busy)
      @(posedge ctl_clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  // Inputs change 50 ps after the edge. A process resumed by an edge runs
  // before the always blocks of that edge in Verilator, and a value it writes
  // at the edge itself would already be seen by them.
  task automatic after_edge();
    #0.05;
  endtask

  // present a write from the current ctl edge and finish it
  task automatic axi_write_here(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int data_lag,
                                output logic [1:0] response, output int accept_edge);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    accept_edge = -1;
    response = 2'bxx;
    after_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    if (data_lag >= 0)
      axi_awvalid = 1'b1;
    if (data_lag <= 0)
      axi_wvalid = 1'b1;

    while (!(address_done && data_done)) begin
      @(posedge ctl_clk);
      waited = waited + 1;
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      after_edge();
      if (address_taken) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (data_lag > 0 && waited == data_lag)
        axi_wvalid = 1'b1;
      if (data_lag < 0 && waited == -data_lag)
        axi_awvalid = 1'b1;
      if (waited > 300) begin
        fail($sformatf("AXI write to %h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    accept_edge = waited;
    writes_expected = writes_expected + 1;

    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end while (!axi_bvalid && waited < 300);
    if (!axi_bvalid) begin
      fail($sformatf("no write response for %h", address));
      return;
    end
    response = axi_bresp;
  endtask

  task automatic axi_read_here(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response, output int accept_edge);
    int waited;
    bit taken;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    accept_edge = -1;
    after_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge ctl_clk);
      waited = waited + 1;
      taken = axi_arready;
    end while (!taken && waited < 300);
    after_edge();
    axi_arvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("AXI read of %h not accepted", address));
      return;
    end
    accept_edge = waited;
    reads_expected = reads_expected + 1;

    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end while (!axi_rvalid && waited < 300);
    if (!axi_rvalid) begin
      fail($sformatf("no read response for %h", address));
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int accept_edge;
    axi_claim();
    @(posedge ctl_clk);
    axi_write_here(address, data, strobe, 0, response, accept_edge);
    axi_release();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int accept_edge;
    axi_claim();
    @(posedge ctl_clk);
    axi_read_here(address, data, response, accept_edge);
    axi_release();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h responded %0d", data, address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("%s: read %h gave %h (response %0d), expected %h",
                     what, address, data, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h responded %0d", address, response));
  endtask

  // rises of axi_irq
  always @(posedge ctl_clk) begin
    if (irq_counting && axi_irq && !irq_before)
      irq_rises = irq_rises + 1;
    irq_before = axi_irq;
  end

  // responses only for requests that were made, once the ctl reset has acted
  always @(posedge ctl_clk) begin
    if (ctl_since_fall + 1 >= 4) begin
      if (axi_bvalid && axi_bready) begin
        if (writes_expected == 0)
          fail("write response without a write");
        else
          writes_expected = writes_expected - 1;
      end
      if (axi_rvalid && axi_rready) begin
        if (reads_expected == 0)
          fail("read response without a read");
        else
          reads_expected = reads_expected - 1;
      end
    end
  end

  task automatic write_pilot_word(input int address, input logic [63:0] word);
    logic [1:0] response;
    axi_write(PILOT_BASE + 12'(8 * address), word[31:0], 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("pilot low write to word %0d responded %0d", address, response));
    axi_write(PILOT_BASE + 12'(8 * address + 4), word[63:32], 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("pilot high write to word %0d responded %0d", address, response));
  endtask

  task automatic check_pilot_word(input int address, input logic [63:0] expected, input string what);
    check_register(PILOT_BASE + 12'(8 * address), expected[31:0], what);
    check_register(PILOT_BASE + 12'(8 * address + 4), expected[63:32], what);
  endtask

  // vectors

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_file(input int s, input string kind);
    return $sformatf("tests/cases/%s/occ%0d_%s.hex", slot_case[s], slot_part[s], kind);
  endfunction

  task automatic load_slot(input int s);
    string path;
    int    seq;

    path = case_file(s, "meta");
    if (!file_exists(path)) begin
      fail($sformatf("missing vector file %s", path));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(path, file_words32);
    for (int i = 0; i < 8; i++)
      meta_mem[s][i] = file_words32[i];

    $readmemh(case_file(s, "config"), file_words32);
    for (int i = 0; i < 6; i++)
      config_mem[s][i] = file_words32[i];

    $readmemh(case_file(s, "beats"), file_words64);
    for (int i = 0; i < MAX_BEATS; i++)
      beat_mem[s][i] = file_words64[i];

    path = case_file(s, "est");
    if (file_exists(path)) begin
      $readmemh(path, file_words136);
      for (int i = 0; i < 1024; i++)
        est_mem[s][i] = file_words136[i];
    end

    path = case_file(s, "east");
    if (file_exists(path)) begin
      $readmemh(path, file_words64);
      for (int i = 0; i < 65; i++)
        east_mem[s][i] = file_words64[i];
    end

    path = case_file(s, "west");
    if (file_exists(path)) begin
      $readmemh(path, file_words64);
      for (int i = 0; i < 65; i++)
        west_mem[s][i] = file_words64[i];
    end

    path = case_file(s, "relay");
    if (file_exists(path)) begin
      $readmemh(path, file_words64);
      for (int i = 0; i < 3; i++)
        relay_mem[s][i] = file_words64[i];
    end

    seq = int'(config_mem[s][0][11:8]);
    $readmemh($sformatf("tests/cases/%s/pilot_table.hex", slot_case[s]), file_table);
    for (int i = 0; i < 16; i++)
      table_mem[s][i] = file_table[seq * 16 + i];
    slot_seq[s] = seq;
  endtask

  // add a slot with the defaults of its role
  task automatic add_slot(input string name, input int part, input int occ);
    int s;
    if (slot_count >= MAX_SLOTS) begin
      fail($sformatf("slot %0d of case %s is past the limit of %0d slots", slot_count, name, MAX_SLOTS));
      $display("BENCH FAIL");
      $finish;
    end
    s = slot_count;
    slot_count = slot_count + 1;
    slot_case[s] = name;
    slot_part[s] = part;
    load_slot(s);

    slot_occ[s] = occ >= 0 ? occ : int'(meta_mem[s][0]);
    slot_role[s] = int'(config_mem[s][0][2:1]) == 3 ? ROLE_MIDDLE : int'(config_mem[s][0][2:1]);
    slot_position[s] = int'(meta_mem[s][6]);
    slot_beats[s] = int'(meta_mem[s][1]);
    slot_start_mode[s] = START_SPACED;
    slot_spacing[s] = run_spacing;
    slot_action[s] = ACTION_NONE;
    slot_action_beat[s] = -1;
    slot_valid_percent[s] = 100;
    slot_lead_strays[s] = 0;
    slot_west_beat[s] = slot_role[s] != ROLE_HEAD ? 512 : -1;
    slot_gap_first[s] = -1;
    slot_gap_last[s] = -1;
    slot_west_split[s] = 65;
    slot_est_total[s] = int'(meta_mem[s][2]);
    slot_est_mode[s] = slot_est_total[s] > 0 ? EXPECT_FULL : EXPECT_NONE;
    if (meta_mem[s][3] == 2 || slot_role[s] == ROLE_TAIL)
      slot_east_mode[s] = EXPECT_NONE;
    else
      slot_east_mode[s] = EXPECT_FULL;
    slot_east_limit[s] = 65;
    slot_relay_mode[s] = slot_east_mode[s] == EXPECT_NONE ? RELAY_NONE : RELAY_NORMAL;
    slot_relay_delay[s] = 2 * (7 - slot_position[s]) * 3 + 4;
    slot_fallback_from_mask[s] = 1'b0;
    slot_disabled[s] = 1'b0;
    slot_manual_config[s] = 1'b0;
    slot_west_relay_limit[s] = 0;

    slot_start_rx[s] = -1;
    slot_beats_sent[s] = 0;
    slot_first_time[s] = 0.0;
    slot_last_time[s] = 0.0;
    slot_est_count[s] = 0;
    slot_est_done[s] = 1'b0;
    slot_east_count[s] = 0;
    slot_west_relay_count[s] = 0;
    slot_west_pushed[s] = 1'b0;
    slot_west_at_start[s] = 1'b0;
    slot_pass_after[s] = -1;
  endtask

  // words the west neighbour must receive, once the slot is set up
  function automatic void finish_slot(input int s);
    slot_west_relay_limit[s] = 0;
    if (slot_role[s] == ROLE_TAIL && slot_est_mode[s] != EXPECT_NONE) begin
      for (int i = 0; i < 3; i++)
        slot_west_relay[s][i] = renumber(relay_mem[s][i], slot_occ[s]);
      slot_west_relay_limit[s] = 3;
    end else if (slot_role[s] == ROLE_MIDDLE
                 && (slot_east_mode[s] == EXPECT_FULL || slot_east_mode[s] == EXPECT_PASS)) begin
      case (slot_relay_mode[s])
        RELAY_NORMAL, RELAY_LATE: begin
          for (int i = 0; i < 3; i++)
            slot_west_relay[s][i] = renumber(relay_mem[s][i], slot_occ[s]);
          slot_west_relay_limit[s] = 3;
        end
        RELAY_DROP_ONE: begin
          slot_west_relay[s][0] = renumber(relay_mem[s][0], slot_occ[s]);
          slot_west_relay[s][1] = renumber(relay_mem[s][2], slot_occ[s]);
          slot_west_relay_limit[s] = 2;
        end
        default: slot_west_relay_limit[s] = 0;
      endcase
    end
  endfunction

  // configuration

  task automatic write_slot_config(input int s);
    logic [31:0] values [6];
    logic [11:0] addresses [6];
    for (int i = 0; i < 6; i++)
      values[i] = config_mem[s][i];
    if (slot_fallback_from_mask[s]) begin
      values[4] = meta_mem[s][4];
      values[5] = meta_mem[s][5];
    end
    if (slot_disabled[s])
      values[0][0] = 1'b0;
    addresses[0] = REG_CTRL;
    addresses[1] = REG_SCALE;
    addresses[2] = REG_ALPHA;
    addresses[3] = REG_TIMEOUT;
    addresses[4] = REG_FALLBACK_LO;
    addresses[5] = REG_FALLBACK_HI;
    for (int i = 0; i < 6; i++)
      write_register(addresses[i], values[i]);
    for (int i = 0; i < 6; i++)
      check_register(addresses[i], values[i], $sformatf("configuration of occasion %0d", slot_occ[s]));
  endtask

  // every sequence that the run uses, 16 words each
  task automatic program_tables();
    bit done [16];
    for (int q = 0; q < 16; q++)
      done[q] = 1'b0;
    for (int s = 0; s < slot_count; s++) begin
      if (!done[slot_seq[s]]) begin
        done[slot_seq[s]] = 1'b1;
        for (int i = 0; i < 16; i++)
          write_pilot_word(slot_seq[s] * 16 + i, table_mem[s][i]);
        check_pilot_word(slot_seq[s] * 16, table_mem[s][0], "pilot table readback");
        check_pilot_word(slot_seq[s] * 16 + 15, table_mem[s][15], "pilot table readback");
      end
    end
  endtask

  task automatic config_writer();
    int s;
    forever begin
      @(posedge core_clk);
      if (config_request >= 0) begin
        s = config_request;
        config_request = -1;
        write_slot_config(s);
      end
    end
  endtask

  // pilot source

  task automatic rx_edge();
    @(posedge rx_clk);
    if (first_pending >= 0) begin
      slot_first_time[first_pending] = $realtime;
      first_pending = -1;
    end
  endtask

  task automatic rx_drive(input logic valid, input logic [63:0] data, input logic sop,
                          input logic [3:0] occ);
    after_edge();
    pil_valid = valid;
    pil_data = data;
    pil_sop = sop;
    pil_occ = occ;
  endtask

  task automatic rx_step(input logic valid, input logic [63:0] data, input logic sop,
                         input logic [3:0] occ);
    rx_edge();
    rx_drive(valid, data, sop, occ);
  endtask

  // Idle cycles carry random data and pil_sop, which only pil_valid qualifies.
  task automatic rx_idle();
    rx_edge();
    if (stray_request >= 0 && rx_cycle >= stray_request) begin
      rx_drive(1'b1, {$urandom, $urandom}, 1'b0, 4'($urandom));
      stray_request = -1;
      last_progress = core_cycle;
    end else begin
      rx_drive(1'b0, {$urandom, $urandom}, 1'($urandom), 4'($urandom));
    end
  endtask

  task automatic push_west_words(input int s);
    for (int i = 0; i < slot_west_split[s]; i++)
      if (i < slot_gap_first[s] || i > slot_gap_last[s])
        u_west.push(renumber(west_mem[s][i], slot_occ[s]), core_cycle);
    slot_west_pushed[s] = 1'b1;
  endtask

  task automatic push_west_rest(input int s);
    for (int i = slot_west_split[s]; i < 65; i++)
      u_west.push(renumber(west_mem[s][i], slot_occ[s]), core_cycle);
  endtask

  // The west neighbour starts sending in the cycle of a short core_rst_n
  // pulse, so its words land as the reset begins and just after the release.
  task automatic core_pulse_in_slot(input int s);
    int sent_before;
    @(posedge core_clk);
    if (slot_west_beat[s] < 0 && slot_role[s] != ROLE_HEAD) begin
      for (int i = 0; i < 65; i++)
        u_west.push(renumber(west_mem[s][i], slot_occ[s]), core_cycle + 1);
      slot_west_pushed[s] = 1'b1;
    end
    @(posedge core_clk);
    sent_before = u_west.sent_count;
    #0.1;
    core_rst_n = 1'b0;
    #0.4;
    core_rst_n = 1'b1;
    pulse_release_time = $realtime;
    note($sformatf("core_rst_n pulse of 0.4 ns in occasion %0d at beat %0d", slot_occ[s], slot_beats_sent[s]));

    // the word on w_stat in the first cycle after the release
    @(posedge core_clk);
    if (slot_west_pushed[s] && u_west.sent_count == sent_before)
      fail("the west neighbour sent nothing in the first cycle after the core reset pulse");
    repeat (8)
      @(posedge core_clk);
    note($sformatf("the west neighbour sent %0d words from the cycle of the pulse on",
                   u_west.sent_count - sent_before));
  endtask

  task automatic rx_pulse_in_slot(input int s);
    #0.5;
    rx_rst_n = 1'b0;
    #0.7;
    rx_rst_n = 1'b1;
    pulse_release_time = $realtime;
    note($sformatf("rx_rst_n pulse of 0.7 ns in occasion %0d at beat %0d", slot_occ[s], slot_beats_sent[s]));
  endtask

  task automatic play_slot(input int s);
    int beat;
    int after_release;
    slot_start_rx[s] = rx_cycle;

    for (int k = 0; k < slot_lead_strays[s]; k++) begin
      rx_step(1'b1, {$urandom, $urandom}, 1'b0, 4'($urandom));
      repeat (3)
        rx_idle();
    end

    beat = 0;
    while (beat < slot_beats[s]) begin
      if (beat >= 2048) begin
        repeat (3)
          rx_idle();
      end else if (slot_valid_percent[s] < 100 && beat > 0
                   && $urandom_range(99) >= slot_valid_percent[s]) begin
        rx_idle();
        continue;
      end

      rx_step(1'b1, beat_mem[s][beat], beat == 0, beat == 0 ? 4'(slot_occ[s]) : 4'($urandom));
      if (beat == 0)
        first_pending = s;
      beat = beat + 1;
      slot_beats_sent[s] = beat;
      last_progress = core_cycle;

      if (beat == slot_west_beat[s])
        push_west_words(s);
      if (beat == CONFIG_BEAT && next_played(s) >= 0 && !slot_manual_config[next_played(s)])
        config_request = next_played(s);

      // Beats go on through a reset pulse until the internal rx reset ends,
      // four rx edges after the release, where the next slot begins.
      if (beat == slot_action_beat[s]) begin
        pulse_release_time = -1.0;
        fork
          if (slot_action[s] == ACTION_RX_PULSE)
            rx_pulse_in_slot(s);
          else
            core_pulse_in_slot(s);
        join_none
        after_release = 0;
        while (after_release < 3) begin
          rx_edge();
          if (pulse_release_time > 0.0 && $realtime > pulse_release_time)
            after_release = after_release + 1;
          if (beat < slot_beats[s]) begin
            rx_drive(1'b1, beat_mem[s][beat], 1'b0, 4'($urandom));
            beat = beat + 1;
            slot_beats_sent[s] = beat;
          end else begin
            rx_drive(1'b0, {$urandom, $urandom}, 1'b0, 4'($urandom));
          end
        end
        return;
      end
    end
  endtask

  task automatic play_pilots(input longint first_start);
    longint next_start;
    int     previous;
    previous = -1;
    for (int s = 0; s < slot_count; s++) begin
      if (slot_beats[s] == 0)
        continue;
      if (slot_start_mode[s] == START_SPACED) begin
        next_start = previous < 0 ? first_start : slot_start_rx[previous] + slot_spacing[s];
        while (rx_cycle + 1 < next_start)
          rx_idle();
      end
      play_slot(s);
      previous = s;
    end
    repeat (8)
      rx_idle();
    pilots_done = 1'b1;
    forever
      rx_idle();
  endtask

  // detector

  // The hold is decided in the cycle that the last but one beat is taken, so that ready is
  // already low for the last beat.
  int hold_slot = -1;
  int hold_taken = 0;

  always @(posedge core_clk) begin
    if (hold_slot >= 0 && s_est_valid && s_est_ready) begin
      if (s_est_first)
        hold_taken = s_est_occ == 4'(slot_occ[hold_slot]) ? 1 : 0;
      else if (hold_taken > 0)
        hold_taken = hold_taken + 1;
      if (hold_taken == slot_est_total[hold_slot] - 1) begin
        ready_block = 1'b1;
        hold_slot = -1;
      end
    end
    s_est_ready <= !ready_block && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end

  int           south_slot = -1;
  int           south_last_first = -1;
  bit           south_waiting = 1'b0;
  logic [138:0] south_held;

  function automatic void take_estimate();
    int           s;
    int           index;
    logic [135:0] expected;

    if (s_est_first) begin
      if (south_slot >= 0 && !slot_est_done[south_slot] && slot_est_mode[south_slot] != EXPECT_CUT)
        fail($sformatf("readout of occasion %0d ended after %0d of %0d beats",
                       slot_occ[south_slot], slot_est_count[south_slot], slot_est_total[south_slot]));
      s = occ_slot(int'(s_est_occ));
      if (s < 0) begin
        fail($sformatf("first estimate beat of unknown occasion %0d", s_est_occ));
        south_slot = -1;
        return;
      end
      if (s <= south_last_first)
        fail($sformatf("occasion %0d read out again or out of order", s_est_occ));
      if (slot_est_mode[s] == EXPECT_NONE)
        fail($sformatf("occasion %0d was read out but should have been dropped", s_est_occ));
      for (int k = south_last_first + 1; k < s; k++)
        if (slot_est_mode[k] == EXPECT_FULL || slot_est_mode[k] == EXPECT_CUT)
          fail($sformatf("occasion %0d missing on the south port before occasion %0d",
                         slot_occ[k], s_est_occ));
      south_last_first = s;
      south_slot = s;
    end else if (south_slot < 0) begin
      fail("estimate beat outside an occasion");
      return;
    end

    s = south_slot;
    index = slot_est_count[s];
    if (slot_est_done[s] || index >= slot_est_total[s]) begin
      fail($sformatf("extra estimate beat in occasion %0d", slot_occ[s]));
      return;
    end
    expected = est_mem[s][index];
    if (s_est_data !== expected[127:0] || s_est_stream !== expected[132:128]
        || s_est_occ !== 4'(slot_occ[s]) || s_est_first !== (index == 0)
        || s_est_last !== (index == slot_est_total[s] - 1))
      fail($sformatf("occasion %0d beat %0d: stream %0d occ %0d first %0b last %0b data %h, expected stream %0d occ %0d first %0b last %0b data %h",
                     slot_occ[s], index, s_est_stream, s_est_occ, s_est_first, s_est_last, s_est_data,
                     expected[132:128], slot_occ[s], index == 0, index == slot_est_total[s] - 1,
                     expected[127:0]));
    slot_est_count[s] = index + 1;
    if (index + 1 == slot_est_total[s]) begin
      slot_est_done[s] = 1'b1;
      slot_last_time[s] = $realtime;
    end
  endfunction

  always @(posedge core_clk) begin
    // a waiting beat holds until it is taken, except across a core reset
    if (south_waiting && core_settled()) begin
      if (!s_est_valid)
        fail("s_est_valid fell without a transfer");
      else if ({s_est_data, s_est_stream, s_est_occ, s_est_first, s_est_last} !== south_held)
        fail("south port changed while waiting for s_est_ready");
    end
    south_waiting = s_est_valid && !s_est_ready;
    south_held = {s_est_data, s_est_stream, s_est_occ, s_est_first, s_est_last};

    if (s_est_valid && s_est_ready && outputs_judged) begin
      take_estimate();
      last_progress = core_cycle;
    end
  end

  // chain checks

  function automatic void send_relay(input int s);
    longint at;
    at = core_cycle + slot_relay_delay[s];
    if (slot_relay_mode[s] == RELAY_LATE)
      at = core_cycle + int'(config_mem[s][3][15:0]) + 400;
    case (slot_relay_mode[s])
      RELAY_NORMAL, RELAY_LATE:
        for (int i = 0; i < 3; i++)
          u_east.push(renumber(relay_mem[s][i], slot_occ[s]), at);
      RELAY_DROP_ONE: begin
        u_east.push(renumber(relay_mem[s][0], slot_occ[s]), at);
        u_east.push(renumber(relay_mem[s][2], slot_occ[s]), at);
      end
      default: ;
    endcase
  endfunction

  function automatic void take_east_word(input logic [63:0] word);
    int          s;
    int          index;
    logic [63:0] expected;
    s = occ_slot(int'(word[51:48]));
    if (s < 0) begin
      fail($sformatf("statistics word %h of an unknown occasion", word));
      return;
    end
    if (slot_east_mode[s] == EXPECT_NONE) begin
      fail($sformatf("statistics word %h of occasion %0d should not leave the node", word, slot_occ[s]));
      return;
    end
    if (slot_pass_after[s] >= 0 && slot_beats_sent[slot_pass_after[s]] == 0)
      fail($sformatf("statistics word %h of occasion %0d left before the first beat of occasion %0d",
                     word, slot_occ[s], slot_occ[slot_pass_after[s]]));
    index = slot_east_count[s];
    if (index >= slot_east_limit[s] || index >= 65) begin
      fail($sformatf("extra statistics word %h of occasion %0d", word, slot_occ[s]));
      return;
    end
    if (slot_east_mode[s] == EXPECT_PASS)
      expected = renumber(west_mem[s][index], slot_occ[s]);
    else
      expected = renumber(east_mem[s][index], slot_occ[s]);
    if (word !== expected)
      fail($sformatf("occasion %0d statistics word %0d is %h, expected %h", slot_occ[s], index, word, expected));
    slot_east_count[s] = index + 1;
    if (index + 1 == 65)
      send_relay(s);
  endfunction

  function automatic void take_west_word(input logic [63:0] word);
    int s;
    int index;
    s = occ_slot(int'(word[51:48]));
    if (s < 0) begin
      fail($sformatf("relay word %h of an unknown occasion", word));
      return;
    end
    index = slot_west_relay_count[s];
    if (index >= slot_west_relay_limit[s]) begin
      fail($sformatf("unexpected relay word %h of occasion %0d on w_thr", word, slot_occ[s]));
      return;
    end
    if (word !== slot_west_relay[s][index])
      fail($sformatf("occasion %0d relay word %0d on w_thr is %h, expected %h",
                     slot_occ[s], index, word, slot_west_relay[s][index]));
    slot_west_relay_count[s] = index + 1;
  endfunction

  always @(posedge core_clk) begin
    if (east_got_valid) begin
      take_east_word(east_got_data);
      last_progress = core_cycle;
    end
    if (west_got_valid) begin
      take_west_word(west_got_data);
      last_progress = core_cycle;
    end
  end

  // run completion

  function automatic bit slot_resolved(input int s);
    if (slot_est_mode[s] == EXPECT_FULL && !slot_est_done[s])
      return 1'b0;
    if (slot_est_mode[s] == EXPECT_CUT && slot_est_count[s] == 0)
      return 1'b0;
    if (slot_est_mode[s] == EXPECT_EITHER && slot_est_count[s] > 0 && !slot_est_done[s])
      return 1'b0;
    if ((slot_east_mode[s] == EXPECT_FULL || slot_east_mode[s] == EXPECT_PASS) && slot_east_count[s] < 65)
      return 1'b0;
    if (slot_east_mode[s] == EXPECT_PREFIX && slot_east_count[s] < slot_east_limit[s])
      return 1'b0;
    if (slot_east_mode[s] == EXPECT_EITHER && slot_east_count[s] > 0 && slot_east_count[s] < 65)
      return 1'b0;
    if (slot_west_relay_count[s] < slot_west_relay_limit[s])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit run_resolved();
    if (!pilots_done || !script_done)
      return 1'b0;
    for (int s = 0; s < slot_count; s++)
      if (!slot_resolved(s))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_slots();
    if (west_present)
      $display("  west neighbour: %0d words sent, relay buffer filled to %0d of 4", u_west.sent_count, u_west.most_held);
    if (east_present)
      $display("  east neighbour: %0d words sent, statistics buffer filled to %0d of 8", u_east.sent_count, u_east.most_held);
    for (int s = 0; s < slot_count; s++)
      $display("  occasion %2d (%s %0d): beats %4d, estimates %4d/%4d%s, east words %2d, relay words %0d/%0d",
               slot_occ[s], slot_case[s], slot_part[s], slot_beats_sent[s], slot_est_count[s],
               slot_est_mode[s] == EXPECT_NONE ? 0 : slot_est_total[s],
               slot_est_done[s] ? " done" : "", slot_east_count[s], slot_west_relay_count[s], slot_west_relay_limit[s]);
  endfunction

  function automatic void check_slots();
    for (int s = 0; s < slot_count; s++) begin
      case (slot_est_mode[s])
        EXPECT_FULL:
          if (!slot_est_done[s])
            fail($sformatf("occasion %0d not read out completely (%0d beats)", slot_occ[s], slot_est_count[s]));
        EXPECT_CUT:
          if (slot_est_count[s] == 0 || slot_est_done[s])
            fail($sformatf("occasion %0d readout should have been cut (%0d beats)", slot_occ[s], slot_est_count[s]));
        EXPECT_EITHER:
          if (slot_est_count[s] != 0 && !slot_est_done[s])
            fail($sformatf("occasion %0d readout stopped after %0d beats", slot_occ[s], slot_est_count[s]));
        default:
          if (slot_est_count[s] != 0)
            fail($sformatf("occasion %0d should have no estimates", slot_occ[s]));
      endcase
      case (slot_east_mode[s])
        EXPECT_FULL, EXPECT_PASS:
          if (slot_east_count[s] != 65)
            fail($sformatf("occasion %0d sent %0d statistics words east", slot_occ[s], slot_east_count[s]));
        EXPECT_PREFIX:
          if (slot_east_count[s] != slot_east_limit[s])
            fail($sformatf("occasion %0d sent %0d statistics words east, expected %0d",
                           slot_occ[s], slot_east_count[s], slot_east_limit[s]));
        EXPECT_EITHER:
          if (slot_east_count[s] != (slot_est_done[s] ? 65 : 0))
            fail($sformatf("occasion %0d sent %0d statistics words east, expected %0d as it was %s",
                           slot_occ[s], slot_east_count[s], slot_est_done[s] ? 65 : 0,
                           slot_est_done[s] ? "read out" : "dropped"));
        default: ;
      endcase
      if (slot_west_relay_count[s] != slot_west_relay_limit[s])
        fail($sformatf("occasion %0d: %0d relay words on w_thr, expected %0d",
                       slot_occ[s], slot_west_relay_count[s], slot_west_relay_limit[s]));
    end
  endfunction

  // Paths at delays 5 and 6 must peak at taps 5 and 6 (words 6 and 7), and
  // paths at 70 and 71 must land in the noise sum, whatever model and RTL agree on.
  function automatic void check_tap_peaks(input int s);
    logic [47:0] peak;
    logic [47:0] other;
    peak = east_mem[s][6][47:0] < east_mem[s][7][47:0] ? east_mem[s][6][47:0] : east_mem[s][7][47:0];
    other = '0;
    for (int i = 1; i <= 64; i++)
      if (i != 6 && i != 7 && east_mem[s][i][47:0] > other)
        other = east_mem[s][i][47:0];
    if (!(peak > 48'(64) * other && east_mem[s][0][47:0] > 48'(64) * other))
      fail($sformatf("occasion %0d: taps 5 and 6 (%0d, %0d) and noise %0d do not stand out over the other taps (%0d)",
                     slot_occ[s], east_mem[s][6][47:0], east_mem[s][7][47:0], east_mem[s][0][47:0], other));
  endfunction

  // With the chain idle, each neighbour holds a full set of the node's credits. A head's west
  // neighbour and a tail's east neighbour may also hold none.
  task automatic check_idle_credits();
    logic [31:0] control;
    int          role;
    read_register(REG_CTRL, control);
    role = control[2:1] == 2'd3 ? ROLE_MIDDLE : int'(control[2:1]);
    if (west_present && u_west.credits != 8 && !(role == ROLE_HEAD && u_west.credits == 0))
      fail($sformatf("the west neighbour holds %0d credits with the chain idle and ROLE %0d, expected 8",
                     u_west.credits, role));
    if (east_present && u_east.credits != 4 && !(role == ROLE_TAIL && u_east.credits == 0))
      fail($sformatf("the east neighbour holds %0d credits with the chain idle and ROLE %0d, expected 4",
                     u_east.credits, role));
  endtask

  task automatic check_counters();
    logic [31:0] status;
    logic [31:0] events;
    int          done;
    int          last_occ;

    done = 0;
    last_occ = 0;
    for (int s = 0; s < slot_count; s++)
      if (slot_est_done[s]) begin
        done = done + 1;
        last_occ = slot_occ[s];
      end
    if (expected_done >= 0)
      done = expected_done;

    check_register(REG_DONE_COUNT, 32'(done), "DONE_COUNT");
    check_register(REG_DROP_COUNT, 32'(expected_drop), "DROP_COUNT");
    check_register(REG_CUT_COUNT, 32'(expected_cut), "CUT_COUNT");
    check_register(REG_STRAY_COUNT, 32'(expected_stray), "STRAY_COUNT");
    check_register(REG_TIMEOUT_COUNT, 32'(expected_timeout), "TIMEOUT_COUNT");

    events = {26'd0, expected_gap, expected_timeout > 0, expected_stray > 0, expected_cut > 0, expected_drop > 0, done > 0};
    check_register(REG_EVENTS, events, "EVENTS");

    // every event bit reaches axi_irq, and writing ones clears them
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_register(REG_IRQ_ENABLE, 32'(1) << bit_index);
      repeat (3)
        @(posedge ctl_clk);
      if (axi_irq !== events[bit_index])
        fail($sformatf("axi_irq is %b with only IRQ_ENABLE bit %0d set and EVENTS %h", axi_irq, bit_index, events));
    end
    write_register(REG_IRQ_ENABLE, 32'h3F);
    write_register(REG_EVENTS, 32'h3F);
    repeat (3)
      @(posedge ctl_clk);
    if (axi_irq !== 1'b0)
      fail("axi_irq still high after EVENTS was cleared");
    check_register(REG_EVENTS, 32'h0, "EVENTS after writing ones");

    read_register(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[7:4] !== 4'(last_occ))
      fail($sformatf("STATUS %h at the end, expected CORE_READY 1, BUSY 0, LAST_OCC %0d", status, last_occ));
    if (status[2] !== west_present || status[3] !== east_present)
      fail($sformatf("STATUS %h at the end, expected WEST_UP %0b and EAST_UP %0b", status,
                     west_present, east_present));
  endtask

  // runs

  // One-beat occasions with pil_occ counting up from the slot number, then a full occasion.
  // The first one waits well past the readout before it, so no readout is pending and
  // the pilot FIFO is empty when the run begins.
  task automatic add_short_run(input int count, input int spacing);
    int s;
    run_first[run_count] = slot_count;
    run_length[run_count] = count;
    run_pace[run_count] = spacing;
    run_count = run_count + 1;
    for (int k = 0; k <= count; k++) begin
      s = slot_count;
      add_slot("workload", 0, s % 16);
      if (k > 0)
        slot_spacing[s] = spacing;
      else if (s > 0)
        slot_spacing[s] = run_spacing + 600;
      if (k < count) begin
        slot_beats[s] = 1;
        slot_est_mode[s] = EXPECT_NONE;
        slot_east_mode[s] = EXPECT_NONE;
        slot_relay_mode[s] = RELAY_NONE;
      end
    end
  endtask

  task automatic setup_run();
    case (test_name)
      "workload": begin
        run_spacing = 4118;
        for (int k = 0; k < 4; k++)
          add_slot("workload", k, -1);
        figure_wanted = 1'b1;
      end

      "roles_middle": begin
        // words of an occasion the node has not started, before any occasion
        add_slot("middle", 0, 2);
        slot_beats[0] = 0;
        slot_west_at_start[0] = 1'b1;
        slot_est_mode[0] = EXPECT_NONE;
        slot_east_mode[0] = EXPECT_PASS;
        slot_west_beat[0] = -1;
        add_slot("middle", 0, -1);
        add_slot("middle", 1, -1);

        // a newer occasion while the node is disabled
        add_slot("middle", 2, 7);
        slot_beats[3] = 0;
        slot_est_mode[3] = EXPECT_NONE;
        slot_east_mode[3] = EXPECT_PASS;
        slot_west_beat[3] = -1;

        // a gap in the word indices from the west
        add_slot("middle", 2, 8);
        slot_spacing[4] = run_spacing + 400;
        slot_gap_first[4] = 21;
        slot_gap_last[4] = 24;
        slot_east_mode[4] = EXPECT_PREFIX;
        slot_east_limit[4] = 21;
        slot_relay_mode[4] = RELAY_NONE;
        slot_fallback_from_mask[4] = 1'b1;

        // west words withheld past the timeout, then passed with a late relay
        add_slot("middle", 0, 9);
        slot_west_beat[5] = -1;
        slot_east_mode[5] = EXPECT_PASS;
        slot_fallback_from_mask[5] = 1'b1;
        add_slot("middle", 1, 10);

        // a timeout after part of the words left with the node's sums
        add_slot("middle", 2, 11);
        slot_west_split[7] = 31;
        slot_east_mode[7] = EXPECT_PREFIX;
        slot_east_limit[7] = 31;
        slot_relay_mode[7] = RELAY_NONE;
        slot_fallback_from_mask[7] = 1'b1;

        // a skipped occasion, and a newer one whose words arrive after ENABLE is set again
        add_slot("middle", 0, 12);
        slot_spacing[8] = run_spacing + 1000;
        slot_disabled[8] = 1'b1;
        slot_est_mode[8] = EXPECT_NONE;
        slot_east_mode[8] = EXPECT_PASS;
        add_slot("middle", 1, 13);
        slot_beats[9] = 0;
        slot_est_mode[9] = EXPECT_NONE;
        slot_east_mode[9] = EXPECT_PASS;
        slot_west_beat[9] = -1;

        // Two more occasions pass before the node starts any, so that three relays come
        // back while the west neighbour holds its relay entries.
        for (int k = 1; k < 3; k++) begin
          add_slot("middle", k, 2 + k);
          slot_beats[9 + k] = 0;
          slot_west_at_start[9 + k] = 1'b1;
          slot_est_mode[9 + k] = EXPECT_NONE;
          slot_east_mode[9 + k] = EXPECT_PASS;
          slot_west_beat[9 + k] = -1;
        end
        expected_timeout = 3;
        expected_gap = 1'b1;
      end

      "roles_tail": begin
        for (int k = 0; k < 3; k++)
          add_slot("tail", k, -1);
      end

      "taps": begin
        run_spacing = 4400;
        for (int k = 0; k < 2; k++)
          add_slot("single_tap", k, -1);
        add_slot("saturation", 0, -1);
      end

      "layers": begin
        run_spacing = 4700;
        for (int k = 0; k < 4; k++) begin
          add_slot("layers", k, -1);
          slot_valid_percent[k] = 90;
        end
      end

      "reset_core": begin
        for (int k = 0; k < 3; k++)
          add_slot("middle", k, -1);
        slot_est_mode[0] = EXPECT_CUT;
        slot_action[2] = ACTION_CORE_PULSE;
        slot_action_beat[2] = 1000;
        slot_west_beat[2] = -1;
        slot_est_mode[2] = EXPECT_NONE;
        slot_east_mode[2] = EXPECT_NONE;
        slot_relay_mode[2] = RELAY_NONE;
        add_slot("middle", 0, 8);
        slot_start_mode[3] = START_AFTER_RESET;
        add_slot("middle", 1, 9);
        expected_gap = 1'b1;
      end

      "reset_rx": begin
        for (int k = 0; k < 3; k++)
          add_slot("workload", k, -1);
        slot_action[0] = ACTION_RX_PULSE;
        slot_action_beat[0] = 1000;
        slot_est_mode[0] = EXPECT_NONE;
        slot_east_mode[0] = EXPECT_NONE;
        slot_relay_mode[0] = RELAY_NONE;
        slot_start_mode[1] = START_AFTER_RESET;
        expected_cut = 1;
        expected_stray = 1;
      end

      "reset_ctl": begin
        for (int k = 0; k < 3; k++)
          add_slot("middle", k, -1);
        slot_est_mode[1] = EXPECT_NONE;
        slot_east_mode[1] = EXPECT_PASS;
        add_slot("middle", 0, 8);

        // A long detector stall in the readout of 9 drops 10 and loses the first beat of 11
        // to the full FIFO. The words of 11 must then wait until the node takes that of 12.
        add_slot("middle", 1, 9);
        add_slot("middle", 2, 10);
        slot_est_mode[5] = EXPECT_NONE;
        slot_east_mode[5] = EXPECT_PASS;
        add_slot("middle", 0, 11);
        slot_est_mode[6] = EXPECT_NONE;
        slot_east_mode[6] = EXPECT_PASS;
        slot_pass_after[6] = 7;
        add_slot("middle", 1, 12);
        expected_done = 4;
        expected_drop = 1;
      end

      "relay_drop": begin
        add_slot("fallback", 0, -1);
        slot_relay_mode[0] = RELAY_LATE;
        add_slot("fallback", 1, -1);
        add_slot("fallback", 0, 8);
        slot_relay_mode[2] = RELAY_DROP_ONE;
        add_slot("workload", 0, 9);
        add_slot("workload", 1, 10);

        // Occasion 0 times out with 8 words at the east neighbour and word 8 already in the
        // output stage, which still leaves. The node then turns middle and takes a new occasion 0.
        add_slot("workload", 2, 0);
        slot_east_mode[5] = EXPECT_PREFIX;
        slot_east_limit[5] = 9;
        slot_relay_mode[5] = RELAY_NONE;
        slot_fallback_from_mask[5] = 1'b1;
        add_slot("middle", 0, 0);
        slot_spacing[6] = run_spacing + 1500;
        slot_manual_config[6] = 1'b1;
        expected_timeout = 3;
      end

      "backpressure": begin
        run_spacing = 4400;
        for (int k = 0; k < 3; k++)
          add_slot("framing", k, -1);
        slot_lead_strays[0] = 3;
        slot_start_mode[1] = START_NOW;
        add_slot("workload", 0, 5);
        slot_spacing[3] = 4500;
        add_slot("workload", 1, 6);
        slot_spacing[4] = 4118;
        slot_est_mode[4] = EXPECT_NONE;
        slot_east_mode[4] = EXPECT_NONE;
        slot_relay_mode[4] = RELAY_NONE;
        add_slot("workload", 2, 7);
        expected_cut = 1;
        expected_drop = 1;
        expected_stray = 3 + int'(meta_mem[2][7]);
      end

      "fifo_absorb": begin
        // A slot's start is the rx cycle before its first beat, so a spacing of 3 leaves
        // one idle cycle between the beats and a spacing of 2 none.
        run_spacing = 4118;
        add_short_run(5, 3);
        add_short_run(40, 2);
        add_short_run(40, 3);

        // five pairs, a held readout and the occasion that arrives behind it
        pair_first = slot_count;
        for (int k = 0; k < 10; k++) begin
          add_slot("workload", (k + 2) % 4, slot_count % 16);
          if (k > 1 && k % 2 == 1) begin
            slot_est_mode[pair_first + k] = EXPECT_EITHER;
            slot_east_mode[pair_first + k] = EXPECT_EITHER;
          end
        end
        expected_cut = 85;
      end

      "axi_pilot": begin
        for (int k = 0; k < 2; k++)
          add_slot("pilot_update", k, -1);
        $readmemh("tests/cases/pilot_update/occ0_pilot.hex", update_mem);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    for (int s = 0; s < slot_count; s++) begin
      finish_slot(s);
      if (s > 0 && (slot_gap_first[s - 1] >= 0 || slot_relay_mode[s - 1] == RELAY_LATE
                    || slot_relay_mode[s - 1] == RELAY_DROP_ONE || slot_fallback_from_mask[s - 1]))
        slot_spacing[s] = slot_spacing[s] + 700;
      if (slot_role[s] != ROLE_HEAD)
        west_present = 1'b1;
      if (slot_role[s] != ROLE_TAIL)
        east_present = 1'b1;
    end
  endtask

  // wait on bench state, one core cycle at a time
  task automatic wait_beats(input int s, input int count);
    while (slot_beats_sent[s] < count)
      @(posedge core_clk);
  endtask

  task automatic wait_estimates(input int s, input int count);
    while (slot_est_count[s] < count && !slot_est_done[s])
      @(posedge core_clk);
  endtask

  task automatic wait_east_words(input int s, input int count);
    while (slot_east_count[s] < count)
      @(posedge core_clk);
  endtask

  task automatic script_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_edge;
    logic [31:0] crossing_data;
    logic [1:0]  crossing_response;
    bit          read_done;

    // staging register known before the reset
    write_pilot_word(160, 64'h2468_ACE0_1357_9BDF);

    // long core reset in the readout of the first occasion, with a pilot read under way
    wait_estimates(0, 300);
    read_done = 1'b0;
    fork
      begin
        axi_read(PILOT_BASE + 12'(8 * 160), crossing_data, crossing_response);
        read_done = 1'b1;
      end
    join_none
    repeat (3)
      @(posedge ctl_clk);
    #0.2;
    core_rst_n = 1'b0;
    note("core_rst_n low during readout");
    while (!read_done)
      @(posedge ctl_clk);
    if (!((crossing_response === OKAY && crossing_data === 32'h1357_9BDF)
          || (crossing_response === SLVERR && crossing_data === 32'h0)))
      fail($sformatf("pilot read crossing the core reset gave %h response %0d", crossing_data, crossing_response));
    note($sformatf("pilot read crossing the core reset responded %0d", crossing_response));
    repeat (6)
      @(posedge core_clk);
    axi_read(PILOT_BASE + 12'(8 * 160), data, response);
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("pilot read in core reset gave %h response %0d, expected 0 and SLVERR", data, response));
    axi_write(PILOT_BASE + 12'(8 * 160), 32'hDEAD_0000, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("pilot write in core reset responded %0d, expected SLVERR", response));
    check_register(REG_CTRL, config_mem[1][0], "CTRL during core reset");
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b0 || data[2] !== 1'b0 || data[3] !== 1'b0)
      fail($sformatf("STATUS %h during core reset, expected CORE_READY, WEST_UP and EAST_UP low", data));
    while (core_since_fall < 40)
      @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;

    // a pilot access from the first cycle after release
    axi_claim();
    @(posedge ctl_clk);
    axi_read_here(PILOT_BASE + 12'(8 * 160 + 4), data, response, accept_edge);
    axi_release();
    if (response !== SLVERR)
      fail($sformatf("pilot read just after core reset responded %0d, expected SLVERR", response));
    for (int tries = 0; tries < 20; tries++) begin
      read_register(REG_STATUS, data);
      if (data[0])
        break;
    end
    if (!data[0])
      fail("CORE_READY did not rise after the core reset");
    axi_write(PILOT_BASE + 12'(8 * 160 + 4), 32'hBEEF_0001, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("pilot write after CORE_READY responded %0d", response));
    check_pilot_word(160, 64'hBEEF_0001_1357_9BDF, "pilot word written across a core reset");

    // each neighbour resets alone between occasions
    while (!slot_est_done[1])
      @(posedge core_clk);
    east_present = 1'b0;
    repeat (30)
      @(posedge core_clk);
    east_present = 1'b1;
    repeat (30)
      @(posedge core_clk);
    west_present = 1'b0;
    repeat (30)
      @(posedge core_clk);
    west_present = 1'b1;
    east_stall = 40;
  endtask

  task automatic script_rx_reset();
    // long rx reset while the second occasion is on the chain
    wait_east_words(1, 1);
    @(posedge rx_clk);
    #0.4;
    rx_rst_n = 1'b0;
    note("rx_rst_n low on the chain phase");
    repeat (20)
      @(posedge rx_clk);
    #0.4;
    rx_rst_n = 1'b1;

    // one stray beat in the first rx cycle after the internal reset ends
    stray_request = rx_cycle + 3;
  endtask

  task automatic script_ctl_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_edge;

    // long ctl reset in mid-ingress, with requests waiting at the port
    wait_beats(0, 1000);
    axi_claim();
    @(posedge ctl_clk);
    #0.3;
    ctl_rst_n = 1'b0;
    note("ctl_rst_n low in mid-ingress");
    repeat (4)
      @(posedge ctl_clk);
    after_edge();
    axi_araddr = REG_CTRL;
    axi_arvalid = 1'b1;
    axi_awaddr = REG_TIMEOUT;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h0000_0007;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    repeat (20)
      @(posedge ctl_clk);
    #0.3;
    ctl_rst_n = 1'b1;
    @(posedge ctl_clk);
    after_edge();
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (3)
      @(posedge ctl_clk);
    axi_write_here(REG_ALPHA, 32'h0000_1234, 4'hF, 0, response, accept_edge);
    axi_release();
    note($sformatf("write presented 4 edges after ctl_rst_n rose was taken %0d edges later", accept_edge));
    if (response !== OKAY)
      fail($sformatf("write just after ctl reset responded %0d", response));

    check_register(REG_ID, ID_VALUE, "ID after ctl reset");
    check_register(REG_CTRL, 32'h0000_0030 | (config_mem[0][0] & 32'h6), "CTRL after ctl reset, ROLE kept");
    check_register(REG_SCALE, 32'h0000_007F, "SCALE after ctl reset");
    check_register(REG_ALPHA, 32'h0000_1234, "ALPHA written just after ctl reset");
    check_register(REG_TIMEOUT, 32'd400, "TIMEOUT after ctl reset");
    check_register(REG_FALLBACK_LO, 32'hFFFF_FFFF, "FALLBACK_LO after ctl reset");
    check_register(REG_FALLBACK_HI, 32'hFFFF_FFFF, "FALLBACK_HI after ctl reset");
    check_register(REG_EVENTS, 32'h0, "EVENTS after ctl reset");
    check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ctl reset");
    check_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT after ctl reset");

    // the occasion in flight finishes with its shadow copy
    while (!slot_est_done[0])
      @(posedge core_clk);
    repeat (20)
      @(posedge core_clk);
    check_register(REG_DONE_COUNT, 32'h1, "DONE_COUNT after the occasion that the ctl reset crossed");

    // short ctl pulse while the third occasion is on the chain
    wait_east_words(2, 1);
    axi_claim();
    @(posedge ctl_clk);
    #0.2;
    ctl_rst_n = 1'b0;
    #0.5;
    ctl_rst_n = 1'b1;
    note("ctl_rst_n pulse of 0.5 ns on the chain phase");
    repeat (4)
      @(posedge ctl_clk);
    axi_read_here(REG_CTRL, data, response, accept_edge);
    axi_release();
    note($sformatf("read presented 4 edges after ctl_rst_n rose was taken %0d edges later", accept_edge));
    if (response !== OKAY || data !== (32'h0000_0030 | (config_mem[0][0] & 32'h6)))
      fail($sformatf("CTRL read just after a short ctl reset gave %h response %0d", data, response));
    write_slot_config(3);

    // detector stalled from the readout of 9 into the ingress of 11
    wait_estimates(4, 100);
    ready_block = 1'b1;
    note("detector stalled");
    wait_beats(6, 300);
    ready_block = 1'b0;
    note("detector released");
  endtask

  task automatic script_pressure();
    // random back-pressure on the framing occasions
    ready_percent = 80;
    while (!slot_est_done[2])
      @(posedge core_clk);
    ready_percent = 100;

    // hold the detector until the next occasion overflows the FIFO
    wait_estimates(3, 100);
    ready_block = 1'b1;
    note("detector stalled");
    wait_beats(4, 150);
    ready_block = 1'b0;
    note("detector released");
  endtask

  task automatic check_defaults();
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CTRL, 32'h0000_0030, "CTRL reset value");
    check_register(REG_SCALE, 32'h0000_007F, "SCALE reset value");
    check_register(REG_ALPHA, 32'h0000_0400, "ALPHA reset value");
    check_register(REG_TIMEOUT, 32'd400, "TIMEOUT reset value");
    check_register(REG_FALLBACK_LO, 32'hFFFF_FFFF, "FALLBACK_LO reset value");
    check_register(REG_FALLBACK_HI, 32'hFFFF_FFFF, "FALLBACK_HI reset value");
    check_register(REG_STATUS, 32'h0000_0009, "STATUS of an idle head");
    check_register(REG_EVENTS, 32'h0, "EVENTS reset value");
    check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    check_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT reset value");
    check_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT reset value");
    check_register(REG_CUT_COUNT, 32'h0, "CUT_COUNT reset value");
    check_register(REG_STRAY_COUNT, 32'h0, "STRAY_COUNT reset value");
    check_register(REG_TIMEOUT_COUNT, 32'h0, "TIMEOUT_COUNT reset value");
    if (axi_irq !== 1'b0)
      fail("axi_irq high after reset");
  endtask

  task automatic script_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    int          accept_edge;
    int          address;
    logic [63:0] word;

    // shadowed configuration: garbage during the occasion, restored before the next
    wait_beats(0, 300);
    write_register(REG_CTRL, 32'h0000_0C01);
    write_register(REG_SCALE, 32'h0000_0000);
    write_register(REG_ALPHA, 32'h0000_0001);

    // write the sequence in use between two antennas' reads of that word
    address = int'(update_mem[0]);
    wait_beats(0, int'(update_mem[3]));
    note($sformatf("pilot word %0d rewritten at beat %0d, first antenna to use it %0d",
                   address, slot_beats_sent[0], update_mem[2]));
    write_pilot_word(address, update_mem[1]);
    check_pilot_word(address, update_mem[1], "pilot word rewritten in an occasion");
    check_pilot_word(slot_seq[0] * 16 + 5, table_mem[0][5], "pilot word read in an occasion");
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS %h in an occasion, expected BUSY", data));

    // another sequence, written and read while the correlator runs
    write_pilot_word(19, 64'h0123_4567_89AB_CDEF);
    check_pilot_word(19, 64'h0123_4567_89AB_CDEF, "pilot word of an unused sequence");

    // a pilot write needs every strobe
    axi_write(PILOT_BASE + 12'(8 * 19), 32'hFFFF_FFFF, 4'h7, response);
    if (response !== SLVERR)
      fail($sformatf("pilot write with strobes 7 responded %0d, expected SLVERR", response));
    axi_write(PILOT_BASE + 12'(8 * 19 + 4), 32'hFFFF_FFFF, 4'hE, response);
    if (response !== SLVERR)
      fail($sformatf("pilot write with strobes E responded %0d, expected SLVERR", response));
    check_pilot_word(19, 64'h0123_4567_89AB_CDEF, "pilot word after refused writes");

    // one staging register for every word
    axi_write(PILOT_BASE + 12'(8 * 20), 32'hAAAA_0020, 4'hF, response);
    axi_write(PILOT_BASE + 12'(8 * 21 + 4), 32'hBBBB_0021, 4'hF, response);
    check_pilot_word(21, 64'hBBBB_0021_AAAA_0020, "pilot word written with another word's low half");

    // byte strobes and unused bits
    write_register(REG_TIMEOUT, 32'h0000_1111);
    axi_write(REG_TIMEOUT, 32'h0000_2222, 4'h2, response);
    check_register(REG_TIMEOUT, 32'h0000_2211, "TIMEOUT after a write of byte 1 only");
    write_register(REG_CTRL, 32'hFFFF_FFF9);
    check_register(REG_CTRL, 32'h0000_0F31, "CTRL with every bit but ROLE written");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(REG_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE with every bit written");
    write_register(REG_IRQ_ENABLE, 32'h0);

    // read-only and unmapped offsets
    write_register(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_DONE_COUNT, 32'h55);
    check_register(REG_DONE_COUNT, 32'h0, "DONE_COUNT after a write");
    write_register(12'h01C, 32'h1234_5678);
    check_register(12'h01C, 32'h0, "unmapped 0x01C");
    check_register(12'h044, 32'h0, "unmapped 0x044");
    check_register(12'h7FC, 32'h0, "unmapped 0x7FC");

    // staged fallback mask
    write_register(REG_FALLBACK_LO, 32'h1111_1111);
    check_register(REG_FALLBACK_LO, 32'hFFFF_FFFF, "FALLBACK_LO after a staged write");
    write_register(REG_FALLBACK_HI, 32'h2222_2222);
    check_register(REG_FALLBACK_LO, 32'h1111_1111, "FALLBACK_LO after the commit");
    check_register(REG_FALLBACK_HI, 32'h2222_2222, "FALLBACK_HI after the commit");
    write_register(REG_FALLBACK_HI, 32'h3333_3333);
    check_register(REG_FALLBACK_LO, 32'h1111_1111, "FALLBACK_LO after a second commit");

    // address and data in either order
    axi_claim();
    @(posedge ctl_clk);
    axi_write_here(REG_ALPHA, 32'h0000_0AAA, 4'hF, 3, response, accept_edge);
    axi_release();
    check_register(REG_ALPHA, 32'h0000_0AAA, "ALPHA written with data after address");
    axi_claim();
    @(posedge ctl_clk);
    axi_write_here(REG_ALPHA, 32'h0000_0BBB, 4'hF, -3, response, accept_edge);
    axi_release();
    check_register(REG_ALPHA, 32'h0000_0BBB, "ALPHA written with address after data");

    // write and read presented together on one register
    axi_claim();
    @(posedge ctl_clk);
    fork
      axi_write_here(REG_IRQ_ENABLE, 32'h0000_0001, 4'hF, 0, response, accept_edge);
      begin
        int waited = 0;
        bit taken = 1'b0;
        after_edge();
        axi_araddr = REG_IRQ_ENABLE;
        axi_arvalid = 1'b1;
        do begin
          @(posedge ctl_clk);
          waited = waited + 1;
          taken = axi_arready;
        end while (!taken && waited < 300);
        after_edge();
        axi_arvalid = 1'b0;
        reads_expected = reads_expected + 1;
        do
          @(posedge ctl_clk);
        while (!axi_rvalid);
        read_data = axi_rdata;
        read_response = axi_rresp;
      end
    join
    axi_release();
    if (read_data !== 32'h1 || read_response !== OKAY)
      fail($sformatf("read presented with a write of IRQ_ENABLE gave %h, expected 1", read_data));

    // restore the configuration of the next occasion
    write_slot_config(1);

    // interrupt on DONE, cleared by writing 1
    while (!slot_est_done[0])
      @(posedge core_clk);
    repeat (12)
      @(posedge core_clk);
    if (axi_irq !== 1'b1)
      fail("axi_irq low after DONE with its enable set");
    check_register(REG_EVENTS, 32'h1, "EVENTS after the first occasion");
    read_register(REG_STATUS, data);
    if (data[7:4] !== 4'(slot_occ[0]))
      fail($sformatf("STATUS %h after the first occasion, expected LAST_OCC %0d", data, slot_occ[0]));
    write_register(REG_EVENTS, 32'h1);
    repeat (4)
      @(posedge ctl_clk);
    if (axi_irq !== 1'b0)
      fail("axi_irq still high after EVENTS was cleared");
    check_register(REG_EVENTS, 32'h0, "EVENTS after the clear");

    script_stray_clears();
  endtask

  task automatic clear_strays();
    while (clearing)
      write_register(REG_EVENTS, 32'h8);
  endtask

  // Clears of STRAY run back to back while isolated strays arrive. A clear that meets its
  // event in one cycle loses to it, so every stray still raises axi_irq.
  task automatic script_stray_clears();
    int strays;
    strays = 16;
    wait_beats(1, 2048);
    write_register(REG_IRQ_ENABLE, 32'h8);
    irq_rises = 0;
    irq_counting = 1'b1;
    clearing = 1'b1;
    fork
      clear_strays();
    join_none

    for (int k = 0; k < strays; k++) begin
      stray_request = rx_cycle + 30 + k % 5;
      while (stray_request >= 0)
        @(posedge rx_clk);
    end
    repeat (60)
      @(posedge rx_clk);
    clearing = 1'b0;
    axi_claim();
    axi_release();
    irq_counting = 1'b0;
    if (irq_rises != strays)
      fail($sformatf("axi_irq rose %0d times for %0d strays met by clears of STRAY", irq_rises, strays));

    // one more stray, left set for the final EVENTS check
    stray_request = rx_cycle + 10;
    while (stray_request >= 0)
      @(posedge rx_clk);
    expected_stray = expected_stray + strays + 1;
  endtask

  // Each neighbour's count of the node's credits, taken as the largest seen since the last clear
  int west_credits_most = 0;
  int east_credits_most = 0;

  always @(posedge core_clk) begin
    if (u_west.credits > west_credits_most)
      west_credits_most = u_west.credits;
    if (u_east.credits > east_credits_most)
      east_credits_most = u_east.credits;
  end

  task automatic write_role(input int role);
    write_register(REG_CTRL, 32'h0000_0030 | 32'(role << 1));
    repeat (100)
      @(posedge core_clk);
  endtask

  // We judge the account and not the pulses, because a node may pay a head's or a tail's
  // credits at link-up and keep them, or pay them at the change to middle.
  task automatic check_role_credits(input string roles);
    if (u_west.credits != 8 || u_east.credits != 4 || west_credits_most > 8 || east_credits_most > 4)
      fail($sformatf("roles %s with the chain idle: the west neighbour holds %0d credits (at most %0d) and the east neighbour %0d (at most %0d), expected never more than the 8 and 4 buffer entries and exactly 8 and 4 at a middle node",
                     roles, u_west.credits, west_credits_most, u_east.credits, east_credits_most));
    else
      note($sformatf("roles %s: the neighbours hold 8 and 4 credits", roles));
    west_credits_most = u_west.credits;
    east_credits_most = u_east.credits;
  endtask

  // role changes from head, with ENABLE 0 and no word on either link
  task automatic script_role_cycles();
    if (west_credits_most > 8 || east_credits_most > 4)
      fail($sformatf("a head after reset: the neighbours hold at most %0d and %0d credits, expected at most 8 and 4",
                     west_credits_most, east_credits_most));
    write_role(ROLE_MIDDLE);
    write_role(ROLE_TAIL);
    write_role(ROLE_MIDDLE);
    check_role_credits("head, middle, tail, middle");
    write_role(ROLE_HEAD);
    write_role(ROLE_MIDDLE);
    check_role_credits("middle, head, middle");
  endtask

  task automatic script_roles_middle();
    int relayed;
    east_stall = 70;

    // relay words of three passing occasions queue while the west neighbour holds its entries
    west_stall = 100;
    while (u_east.sent_count < 9)
      @(posedge core_clk);
    repeat (20)
      @(posedge core_clk);
    relayed = slot_west_relay_count[0] + slot_west_relay_count[10] + slot_west_relay_count[11];
    if (relayed != 4)
      fail($sformatf("%0d relay words left west on the 4 credits of the west neighbour", relayed));
    west_stall = 0;

    // disabled, the node passes words of a newer occasion and its relay
    while (!slot_est_done[2])
      @(posedge core_clk);
    write_register(REG_CTRL, config_mem[3][0] & ~32'h1);
    push_west_words(3);
    while (!slot_resolved(3))
      @(posedge core_clk);
    write_register(REG_CTRL, config_mem[4][0]);

    // withheld words reach the node after its timeout
    wait_estimates(5, 1);
    push_west_words(5);

    // the rest of a split occasion arrives after the timeout and goes no further
    wait_estimates(7, 1);
    push_west_rest(7);

    // The node skipped occasion 12, so the words of 13 pass although CTRL.ENABLE is 1 again.
    wait_beats(8, 1000);
    write_register(REG_CTRL, config_mem[9][0]);
    push_west_words(9);
    for (int waited = 0; waited < 2000 && slot_east_count[9] < 65; waited++)
      @(posedge core_clk);
    if (slot_east_count[9] < 65)
      fail($sformatf("%0d words of occasion 13 passed within 2,000 cycles after a skipped occasion",
                     slot_east_count[9]));
  endtask

  task automatic script_role_change();
    // hold the east credits so that the head times out part way through occasion 0
    wait_beats(5, 1000);
    east_stall = 100;
    wait_estimates(5, 1);
    east_stall = 0;

    // middle from the next occasion, written while the chain is idle
    while (!slot_est_done[5])
      @(posedge core_clk);
    write_slot_config(6);
  endtask

  // The readout of slot held stops ahead of its last beat until the given number of the next
  // occasion's beats have reached the port, and we see whether that occasion survives.
  task automatic hold_readout(input int held, input int beats, input bit judged);
    int     next;
    int     cycles;
    bit     dropped;
    next = held + 1;
    hold_slot = held;
    while (!ready_block && slot_beats_sent[next] == 0)
      @(posedge core_clk);
    if (!ready_block || slot_beats_sent[next] > 0) begin
      fail($sformatf("the readout of occasion %0d was not held before occasion %0d began", slot_occ[held], slot_occ[next]));
      hold_slot = -1;
      ready_block = 1'b0;
      return;
    end

    // At an rx edge the pilot source has not yet driven its next beat, so the count is the
    // number of beats sampled up to this edge.
    do
      @(posedge rx_clk);
    while (slot_beats_sent[next] < beats);
    ready_block = 1'b0;

    while (!slot_est_done[held])
      @(posedge core_clk);
    cycles = int'((slot_last_time[held] - slot_first_time[next]) / core_period_ns + 0.5);

    // An occasion that runs is read out from about 6,000 cycles after its first beat.
    while (slot_est_count[next] == 0 && $realtime - slot_first_time[next] < 8000.0 * core_period_ns
           && !(next + 1 < slot_count && slot_beats_sent[next + 1] > 0))
      @(posedge core_clk);
    dropped = slot_est_count[next] == 0;
    $display("FIFO_ABSORB beats=%0d dropped=%0d last_estimate_cycles=%0d", beats, dropped, cycles);
    if (judged && dropped)
      fail($sformatf("occasion %0d dropped with %0d beats sampled before s_est_ready rose (the last estimate beat of occasion %0d taken %0d core cycles after the first beat of %0d), expected it to run, as ingress is held back only until that estimate beat is taken and the FIFO holds 16 beats",
                     slot_occ[next], beats, slot_occ[held], cycles, slot_occ[next]));
    if (!judged && dropped)
      expected_drop = expected_drop + 1;
  endtask

  // Nothing is held back during a run of one-beat occasions, so each one is cut, none is
  // dropped, and the full occasion behind the run is read out.
  task automatic check_short_run(input int run, inout logic [31:0] cuts_before,
                                 inout logic [31:0] drops_before);
    logic [31:0] cuts;
    logic [31:0] drops;
    logic [31:0] events;
    int          first;
    int          count;
    int          full;
    string       pace;

    first = run_first[run];
    count = run_length[run];
    full = first + count;
    if (run_pace[run] == 2)
      pace = "consecutive rx cycles";
    else if (run_pace[run] == 3)
      pace = "every other rx cycle";
    else
      pace = $sformatf("rx cycles %0d apart", run_pace[run] - 1);
    pace = $sformatf("%0d one-beat occasions from occasion %0d on %s, then occasion %0d, with no readout pending",
                     count, slot_occ[first], pace, slot_occ[full]);

    wait_beats(full, 2048);
    repeat (200)
      @(posedge core_clk);
    read_register(REG_CUT_COUNT, cuts);
    read_register(REG_DROP_COUNT, drops);
    read_register(REG_EVENTS, events);
    if (cuts - cuts_before != count || drops != drops_before || (events[1] && drops_before == 0))
      fail($sformatf("%s: CUT_COUNT rose by %0d, DROP_COUNT by %0d, EVENTS.DROP %0b, expected %0d, 0 and 0, as the FIFO fills only while ingress is held back for a pending readout",
                     pace, cuts - cuts_before, drops - drops_before, events[1], count));
    cuts_before = cuts;
    drops_before = drops;

    // The readout ends about 8,900 cycles after the first beat, well before the next run.
    while (!slot_est_done[full] && $realtime - slot_first_time[full] < 10000.0 * core_period_ns)
      @(posedge core_clk);
    if (!slot_est_done[full])
      fail($sformatf("%s: occasion %0d gave %0d of %0d estimate beats within 10,000 core cycles of its first beat, expected all of them",
                     pace, slot_occ[full], slot_est_count[full], slot_est_total[full]));
  endtask

  task automatic script_absorb();
    logic [31:0] cuts;
    logic [31:0] drops;
    int          sweep [4] = '{10, 13, 14, 15};

    cuts = 0;
    drops = 0;
    for (int run = 0; run < run_count; run++)
      check_short_run(run, cuts, drops);

    hold_readout(pair_first, absorb_beats, 1'b1);
    for (int k = 0; k < 4; k++)
      hold_readout(pair_first + 2 + 2 * k, sweep[k], 1'b0);
  endtask

  task automatic run_script();
    case (test_name)
      "roles_middle": script_roles_middle();
      "roles_tail": west_stall = 30;
      "taps": ready_percent = 70;
      "layers": ready_percent = 85;
      "reset_core": script_core_reset();
      "reset_rx": script_rx_reset();
      "reset_ctl": script_ctl_reset();
      "relay_drop": script_role_change();
      "backpressure": script_pressure();
      "axi_pilot": script_axi();
      "fifo_absorb": script_absorb();
      default: ;
    endcase
    script_done = 1'b1;
  endtask

  // main sequence

  initial begin
    longint first_start;
    longint limit;
    int     figure;
    int     cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("absorb_beats=%d", absorb_beats));
    $display("run %s, core_clk period %0.5f ns", test_name, core_period_ns);

    fork
      drive_core_clock();
      drive_rx_clock();
    join_none

    setup_run();

    // resets released one domain at a time
    #5.3;
    rx_rst_n = 1'b1;
    #3.1;
    ctl_rst_n = 1'b1;
    #2.7;
    core_rst_n = 1'b1;
    while (!(core_settled() && (east_link || !east_present) && (west_link || !west_present)))
      @(posedge core_clk);
    repeat (12)
      @(posedge core_clk);

    if (test_name == "axi_pilot")
      check_defaults();
    if (test_name == "roles_middle")
      script_role_cycles();
    program_tables();
    write_slot_config(0);

    limit = core_cycle + 30000;
    for (int s = 0; s < slot_count; s++)
      limit = limit + longint'(real'(slot_spacing[s]) * 2.0345 / core_period_ns);

    // chain words that arrive before the node has started any occasion
    for (int s = 0; s < slot_count; s++)
      if (slot_west_at_start[s])
        push_west_words(s);

    // backstop, should the final checks themselves hang
    fork
      begin
        while (core_cycle < limit + 20000)
          @(posedge core_clk);
        $display("ERROR watchdog: the run hung after its own watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    first_start = rx_cycle + 300;
    last_progress = core_cycle;
    fork
      play_pilots(first_start);
      config_writer();
      run_script();
    join_none

    while (!run_resolved()) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail("watchdog: the run did not finish in time");
        break;
      end
      if (core_cycle - last_progress > 15000) begin
        fail("watchdog: no progress for 15,000 core cycles");
        break;
      end
    end

    repeat (400)
      @(posedge core_clk);
    check_slots();
    if (test_name == "taps")
      for (int s = 0; s < slot_count; s++)
        if (slot_case[s] == "single_tap")
          check_tap_peaks(s);
    check_counters();
    check_idle_credits();
    report_slots();

    if (figure_wanted) begin
      figure = 0;
      for (int s = 0; s < slot_count; s++)
        if (slot_est_done[s]) begin
          cycles = int'((slot_last_time[s] - slot_first_time[s]) / core_period_ns + 0.5);
          $display("  occasion %0d took %0d core cycles", slot_occ[s], cycles);
          if (cycles > figure)
            figure = cycles;
        end
      $display("FIGURE occasion_cycles %0d", figure);
    end

    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
