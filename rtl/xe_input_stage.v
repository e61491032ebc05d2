module xe_input_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [63:0] ant_data,
    input  wire        ant_valid,
    input  wire [5:0]  ant_channel,
    input  wire        ant_burst,
    input  wire        ant_epoch,

    input  wire [17:0] int_sweeps,
    input  wire        armed,
    input  wire        arm,
    output wire        commit,
    output wire        error_found,
    output wire        int_last_load,
    output wire [17:0] int_last_value,

    output reg         chain_valid,
    output reg  [63:0] chain_data,
    output reg  [5:0]  chain_channel,
    output reg         chain_burst,
    output reg         chain_commit,
    output reg         chain_dump,
    output reg         chain_emit,
    output reg         chain_abort
);

    // port capture
    reg        sample_valid;
    reg [63:0] sample_data;
    reg [5:0]  sample_channel;
    reg        sample_burst;
    reg        sample_epoch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid   <= 1'b0;
            sample_data    <= 64'd0;
            sample_channel <= 6'd0;
            sample_burst   <= 1'b0;
            sample_epoch   <= 1'b0;
        end else begin
            sample_valid   <= ant_valid;
            sample_data    <= ant_data;
            sample_channel <= ant_channel;
            sample_burst   <= ant_burst;
            sample_epoch   <= ant_epoch;
        end
    end

    // framing
    reg        in_step;
    reg [3:0]  sample_number;
    reg [5:0]  expected_channel;

    wire first_of_sweep = sample_burst && sample_channel == 6'd0;
    wire in_order = in_step && sample_burst == (sample_number == 4'd0) && sample_channel == expected_channel;
    wire mismatch = sample_valid && in_step && !in_order;
    wire resync = sample_valid && first_of_sweep && !in_order;
    wire pass = sample_valid && (in_order || first_of_sweep);
    wire sweep_start = pass && first_of_sweep;

    wire [3:0] position_number = resync ? 4'd0 : sample_number;
    wire [5:0] position_channel = resync ? 6'd0 : expected_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_step          <= 1'b0;
            sample_number    <= 4'd0;
            expected_channel <= 6'd0;
        end else if (pass) begin
            in_step          <= 1'b1;
            sample_number    <= position_number + 4'd1;
            expected_channel <= position_channel + {5'd0, position_number == 4'd15};
        end else if (mismatch) begin
            in_step          <= 1'b0;
        end
    end

    // an epoch off a sweep start is flagged only while in step, since dropped samples raise nothing
    wire misplaced_epoch = sample_valid && in_step && sample_epoch && !first_of_sweep;

    assign error_found = mismatch || misplaced_epoch;

    // integrations
    reg [17:0] sweeps_left;
    reg [17:0] sweep_count;
    reg        dump;

    wire integration_start = sweep_start && (resync || sample_epoch || sweeps_left == 18'd0);
    wire sweep_clk;

    // open in reset, so that simulators that see no reset edge at time zero still clear the registers behind it
    xe_clock_gate u_gate_sweep (
        .clk         (clk),
        .enable      (sweep_start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeps_left <= 18'd0;
            sweep_count <= 18'd0;
            dump        <= 1'b0;
        end else if (integration_start) begin
            sweeps_left <= int_sweeps - 18'd1;
            sweep_count <= 18'd1;
            dump        <= 1'b1;
        end else begin
            sweeps_left <= sweeps_left - 18'd1;
            sweep_count <= sweep_count + 18'd1;
            dump        <= 1'b0;
        end
    end

    assign int_last_load = integration_start;
    assign int_last_value = sweep_count;

    // lowest channel whose bank words hold the last whole integration, 64 for none
    // a framing error in a first sweep leaves the words from the broken burst's
    // channel upward with the integration before it, so those still emit
    reg  [6:0] whole_from;

    wire       first_sweep_done = expected_channel == 6'd0 && sample_number == 4'd0;
    wire [6:0] broken_channel = {first_sweep_done, expected_channel};
    wire [6:0] whole_from_raised = (broken_channel > whole_from) ? broken_channel : whole_from;

    reg  [6:0] whole_from_next;

    always @(*) begin
        if (integration_start && !resync)
            whole_from_next = 7'd0;
        else if (sweep_start && !integration_start)
            whole_from_next = 7'd64;
        else if (mismatch && dump)
            whole_from_next = whole_from_raised;
        else
            whole_from_next = whole_from;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            whole_from <= 7'd64;
        else
            whole_from <= whole_from_next;
    end

    wire dump_now = integration_start || (dump && !sweep_start);
    wire emit_now = dump_now && {1'b0, sample_channel} >= whole_from_next;

    // commit
    assign commit = sweep_start && sample_epoch && armed && !arm;

    // chain register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_valid   <= 1'b0;
            chain_data    <= 64'd0;
            chain_channel <= 6'd0;
            chain_burst   <= 1'b0;
            chain_commit  <= 1'b0;
            chain_dump    <= 1'b0;
            chain_emit    <= 1'b0;
            chain_abort   <= 1'b0;
        end else begin
            chain_valid   <= pass;
            chain_data    <= sample_data;
            chain_channel <= sample_channel;
            chain_burst   <= sample_burst;
            chain_commit  <= commit;
            chain_dump    <= dump_now;
            chain_emit    <= emit_now;
            chain_abort   <= mismatch;
        end
    end

endmodule
