// Occasion sequencer of the core domain.
// An occasion moves through ingress, forward transforms, the wait for its sums, the wait for the
// relay and the inverse transforms with readout, and only then are the banks opened to the next
// occasion's LS words. Forward of antenna a is started once its 32 words are in each of the four
// banks, inverse of every antenna once a mask is known, and readout of an antenna once its inverse
// has landed. A relay that does not come within TIMEOUT cycles is replaced by the fallback mask.
module occasion_ctrl (
    input  logic        clk,
    input  logic        rst,

    input  logic [15:0] shadow_timeout,
    input  logic [63:0] shadow_fallback,

    input  logic        occ_start,
    input  logic        occ_skip,
    input  logic [3:0]  occ_number,
    input  logic        occ_abort,
    input  logic        ingress_done,
    input  logic [3:0]  bank_written,
    output logic        ingress_allow,

    output logic        fwd_start,
    output logic        inv_start,
    output logic [2:0]  engine_antenna,
    output logic [63:0] inv_mask,
    output logic        engine_flush,
    input  logic        fwd_done,
    input  logic        inv_done,

    output logic        sums_clear,
    output logic        sums_final,
    output logic        sums_discard,
    input  logic        sums_ready,

    output logic [3:0]  last_occ,
    output logic        last_valid,
    output logic [1:0]  occ_state,
    output logic        wait_relay,
    output logic [3:0]  wait_occ,
    input  logic        relay_applied,
    input  logic [63:0] relay_mask,

    output logic        readout_start,
    output logic [2:0]  readout_antenna,
    output logic [3:0]  cur_occ,
    input  logic        readout_done,

    input  logic        drop_event,
    input  logic        cut_event,
    input  logic        stray_event,
    input  logic        gap_event,
    output logic [5:0]  events,
    output logic        busy,
    output logic [3:0]  done_occ
);

    typedef enum logic [2:0] {
        IDLE,
        INGRESS,
        FORWARD,
        SUMS,
        WAIT_RELAY,
        INVERSE
    } phase_t;

    localparam logic [1:0] OCC_NONE        = 2'd0;
    localparam logic [1:0] OCC_IN_PROGRESS = 2'd1;
    localparam logic [1:0] OCC_READY       = 2'd2;

    phase_t phase;
    phase_t phase_next;

    logic [3:0][8:0] bank_count;
    logic [3:0]  fwd_issued;
    logic [3:0]  fwd_finished;
    logic [3:0]  inv_issued;
    logic [3:0]  inv_finished;
    logic [15:0] wait_left;
    logic        wait_expired;
    logic        use_fallback;
    logic        timeout_fire;

    // Decisions of this cycle
    logic abort;
    logic antenna_loaded;
    logic fwd_go;
    logic inv_go;
    logic relay_taken;
    logic timeout_now;

    logic accept_start;

    assign abort        = occ_abort && phase == INGRESS;
    assign accept_start = occ_start && phase == IDLE;

    logic [3:0] bank_loaded;

    for (genvar b = 0; b < 4; b++) begin : g_bank_loaded
        assign bank_loaded[b] = bank_count[b][8:5] > fwd_issued;
    end

    assign antenna_loaded = &bank_loaded;

    assign fwd_go = (phase == INGRESS || phase == FORWARD) && !abort && fwd_issued != 4'd8
                    && antenna_loaded && (fwd_issued - fwd_finished) < 4'd2;
    assign inv_go = phase == INVERSE && inv_issued != 4'd8 && (inv_issued - inv_finished) < 4'd2;

    assign relay_taken = phase == WAIT_RELAY && relay_applied;
    assign timeout_now = phase == WAIT_RELAY && !relay_applied && wait_expired;

    // Phase
    always_comb begin
        phase_next = phase;
        case (phase)
            IDLE: begin
                if (accept_start) begin
                    phase_next = INGRESS;
                end
            end
            INGRESS: begin
                if (abort) begin
                    phase_next = IDLE;
                end else if (ingress_done) begin
                    phase_next = FORWARD;
                end
            end
            FORWARD: begin
                if (fwd_finished == 4'd8) begin
                    phase_next = SUMS;
                end
            end
            SUMS: begin
                if (sums_ready) begin
                    phase_next = WAIT_RELAY;
                end
            end
            WAIT_RELAY: begin
                if (relay_taken || timeout_now) begin
                    phase_next = INVERSE;
                end
            end
            INVERSE: begin
                if (readout_done) begin
                    phase_next = IDLE;
                end
            end
            default: phase_next = IDLE;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
        end else begin
            phase <= phase_next;
        end
    end

    // Sequence checks, only after a reset has been seen, because before it the inputs come from
    // random or unknown flops in simulation
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!(occ_abort && phase != INGRESS)) else $error("occasion abort outside ingress");
            assert (!(occ_start && phase != IDLE)) else $error("occasion start while busy");
        end
    end

    // The banks take the next occasion's LS words only once the last readout has ended.
    always_ff @(posedge clk) begin
        if (rst) begin
            ingress_allow <= 1'b0;
        end else begin
            ingress_allow <= phase_next == IDLE || phase_next == INGRESS;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cur_occ <= 4'd0;
        end else if (accept_start) begin
            cur_occ <= occ_number;
        end
    end

    // LS words per bank
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (rst || accept_start) begin
                bank_count[b] <= 9'd0;
            end else if (bank_written[b]) begin
                bank_count[b] <= bank_count[b] + 9'd1;
            end
        end
    end

    // Engine starts
    always_ff @(posedge clk) begin
        if (rst || accept_start) begin
            fwd_issued   <= 4'd0;
            fwd_finished <= 4'd0;
            inv_issued   <= 4'd0;
            inv_finished <= 4'd0;
        end else begin
            if (fwd_go) begin
                fwd_issued <= fwd_issued + 4'd1;
            end
            if (fwd_done && (phase == INGRESS || phase == FORWARD)) begin
                fwd_finished <= fwd_finished + 4'd1;
            end
            if (inv_go) begin
                inv_issued <= inv_issued + 4'd1;
            end
            if (inv_done && phase == INVERSE) begin
                inv_finished <= inv_finished + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fwd_start      <= 1'b0;
            inv_start      <= 1'b0;
            engine_antenna <= 3'd0;
            sums_clear     <= 1'b0;
            sums_final     <= 1'b0;
            engine_flush   <= 1'b0;
        end else begin
            fwd_start    <= fwd_go;
            inv_start    <= inv_go;
            sums_clear   <= fwd_go && fwd_issued == 4'd0;
            sums_final   <= phase == FORWARD && phase_next == SUMS;
            engine_flush <= abort;
            if (fwd_go) begin
                engine_antenna <= fwd_issued[2:0];
            end else if (inv_go) begin
                engine_antenna <= inv_issued[2:0];
            end
        end
    end

    // Count the wait down from TIMEOUT and keep its end in a flop, so that no 16-bit compare sits
    // in front of the phase register. wait_expired rises in the same cycle of waiting as a compare
    // of the cycles waited against TIMEOUT would, and TIMEOUT = 0 expires at once.
    always_ff @(posedge clk) begin
        if (rst || phase != WAIT_RELAY) begin
            wait_left    <= shadow_timeout;
            wait_expired <= shadow_timeout == 16'd0;
        end else if (!wait_expired) begin
            wait_left    <= wait_left - 16'd1;
            wait_expired <= wait_left == 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            use_fallback <= 1'b0;
            timeout_fire <= 1'b0;
            sums_discard <= 1'b0;
        end else begin
            timeout_fire <= timeout_now;
            sums_discard <= timeout_now;
            if (relay_taken) begin
                use_fallback <= 1'b0;
            end else if (timeout_now) begin
                use_fallback <= 1'b1;
            end
        end
    end

    assign wait_relay = phase == WAIT_RELAY;
    assign wait_occ   = cur_occ;

    // Both masks stay put until the next occasion's sop, which cannot come before the readout ends.
    assign inv_mask = use_fallback ? shadow_fallback : relay_mask;

    // Readout per antenna
    always_ff @(posedge clk) begin
        if (rst) begin
            readout_start   <= 1'b0;
            readout_antenna <= 3'd0;
        end else begin
            readout_start <= inv_done && phase == INVERSE;
            if (inv_done) begin
                readout_antenna <= inv_finished[2:0];
            end
        end
    end

    // A dropped occasion counts as the last one started, so that its stat words pass instead of
    // waiting as a newer occasion. occ_number only changes on a first beat, so when the first beat
    // itself was lost to a full FIFO, the lost occasion's words still wait until the next first beat.
    always_ff @(posedge clk) begin
        if (rst) begin
            last_occ   <= 4'd0;
            last_valid <= 1'b0;
            occ_state  <= OCC_NONE;
        end else if (abort || drop_event) begin
            occ_state <= OCC_NONE;
            if (drop_event) begin
                last_occ   <= occ_number;
                last_valid <= 1'b1;
            end
        end else if (accept_start) begin
            last_occ   <= occ_number;
            last_valid <= 1'b1;
            occ_state  <= OCC_IN_PROGRESS;
        end else if (occ_skip) begin
            last_occ   <= occ_number;
            last_valid <= 1'b1;
            occ_state  <= OCC_NONE;
        end else if (phase == SUMS && sums_ready) begin
            occ_state <= OCC_READY;
        end
    end

    // Status and events
    always_ff @(posedge clk) begin
        if (rst) begin
            done_occ <= 4'd0;
        end else if (phase == INVERSE && readout_done) begin
            done_occ <= cur_occ;
        end
    end

    assign busy   = phase != IDLE;
    assign events = {gap_event, timeout_fire, stray_event, cut_event, drop_event, readout_done};

endmodule
