// APB bridge in the pclk domain. An access to a core register is passed on by flipping the request toggle, with
// address, data and direction held until the acknowledge toggle comes back with the read data and error bit.
// IRQ_STATUS and IRQ_ENABLE are answered here, and the frame-done toggle sets FRAME_DONE. While the core reset is
// seen, every access, including one already waiting, is answered at once with PSLVERR and nothing is sent.
module seg_apb_bridge (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        core_reset_n,
    input  logic        apb_psel,
    // Transfers are taken up in the setup phase, so the enable is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,
    output logic        request_toggle,
    output logic [9:0]  request_word,
    output logic        request_write,
    output logic [31:0] request_data,
    input  logic        acknowledge_toggle,
    input  logic [31:0] acknowledge_data,
    input  logic        acknowledge_error,
    input  logic        frame_done_toggle
);

    localparam logic [9:0] IRQ_STATUS_WORD = 10'h004;
    localparam logic [9:0] IRQ_ENABLE_WORD = 10'h005;

    // Crossing
    logic core_reset_seen_n;
    logic acknowledge_synced;
    logic acknowledge_last;
    logic acknowledge_event;
    logic done_synced;
    logic done_last;
    logic done_event;
    logic blocked;
    logic [1:0] core_reset_age_n;
    logic done_blocked;
    logic [1:0] reset_age;

    // Access
    logic start;
    logic local_access;
    logic pending;
    logic ready;
    logic send;
    logic local_write;
    logic irq_status;
    logic irq_enable;

    seg_sync2 core_reset_sync (
        .clk      (clk),
        .data_in  (core_reset_n),
        .data_out (core_reset_seen_n)
    );

    seg_sync2 acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

    seg_sync2 frame_done_sync (
        .clk      (clk),
        .data_in  (frame_done_toggle),
        .data_out (done_synced)
    );

    // The edge detectors always track, so a toggle cleared under either reset raises no event
    always_ff @(posedge clk) begin
        acknowledge_last <= acknowledge_synced;
        done_last <= done_synced;
    end

    assign blocked = ~reset_n | ~core_reset_seen_n;
    assign acknowledge_event = ~blocked & (acknowledge_synced ^ acknowledge_last);

    // The frame-done detector is blocked from the third cycle in which the core reset is seen to the second after
    // it is no longer seen. A frame that ended before rst_n asserted has flipped the toggle by then, even when the
    // toggle and the reset cross on the same edge. The core clears the toggle 24 clk cycles into its reset, at least
    // three pclk cycles when the pclk period is at most eight clk periods, so the clear arrives while blocked.
    always_ff @(posedge clk) begin
        core_reset_age_n <= {core_reset_age_n[0], core_reset_seen_n};
    end

    assign done_blocked = ~reset_n | ~core_reset_age_n[1];
    assign done_event = ~done_blocked & (done_synced ^ done_last);

    always_ff @(posedge clk) begin
        if (reset_n) begin
            reset_age <= '0;
        end else begin
            reset_age <= {reset_age[0], 1'b1};
        end
    end

    // An access is taken up in its setup phase, so a local or refused answer has no wait state.
    // An access phase without a setup phase, seen when the bridge leaves reset, is taken up the same way.
    assign start = apb_psel & ~ready & ~pending;
    assign local_access = apb_paddr[11:2] == IRQ_STATUS_WORD || apb_paddr[11:2] == IRQ_ENABLE_WORD;
    assign send = reset_n & core_reset_seen_n & start & ~local_access;
    assign local_write = core_reset_seen_n & start & local_access & apb_pwrite;

    // Request toggle, cleared two cycles into an own reset or while the core reset is seen
    always_ff @(posedge clk) begin
        if ((!reset_n && reset_age[1]) || !core_reset_seen_n) begin
            request_toggle <= 1'b0;
        end else if (send) begin
            request_toggle <= ~request_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            request_word <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_data <= apb_pwdata;
        end
    end

    // Response
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
            ready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else if (ready) begin
            ready <= 1'b0;
        end else if ((start || pending) && !core_reset_seen_n) begin
            pending <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
        end else if (start && local_access) begin
            ready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= {31'd0, apb_paddr[2] ? irq_enable : irq_status};
        end else if (send) begin
            pending <= 1'b1;
        end else if (pending && acknowledge_event) begin
            pending <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= acknowledge_error;
            apb_prdata <= acknowledge_data;
        end
    end

    // Interrupt
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            irq_status <= 1'b0;
            irq_enable <= 1'b0;
        end else begin
            if (done_event) begin
                irq_status <= 1'b1;
            end else if (local_write && !apb_paddr[2] && apb_pwdata[0]) begin
                irq_status <= 1'b0;
            end
            if (local_write && apb_paddr[2]) begin
                irq_enable <= apb_pwdata[0];
            end
        end
    end

    // Both outputs drop with the asynchronously asserted reset
    assign irq = irq_status & irq_enable & reset_n;
    assign apb_pready = ready & reset_n;

endmodule
