module xe_lane #(
    parameter COEF_WIDTH = 8,
    parameter [2:0] LANE = 3'd0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  tile_index,

    input  wire        chain_valid,
    input  wire [63:0] chain_data,
    input  wire [5:0]  chain_channel,
    input  wire        chain_burst,
    input  wire        chain_commit,
    input  wire        chain_dump,
    input  wire        chain_emit,
    input  wire        chain_abort,
    input  wire        chain_model_valid,
    input  wire [5:0]  chain_model_baseline,
    input  wire [1:0]  chain_model_word,
    input  wire [31:0] chain_model_data,

    output wire        done,
    output wire [15:0] hold_real,
    output wire [15:0] hold_imag,
    output wire [5:0]  hold_channel,
    output wire        hold_dump,
    output wire        hold_emit
);

    localparam W = COEF_WIDTH;

    // baseline and its stations, i and j as octal digits
    wire [5:0] tile_base = {tile_index, 2'b00} + {1'b0, tile_index, 1'b0};
    wire [5:0] baseline = tile_base + {3'b000, LANE};
    reg  [5:0] stations;

    always @(*) begin
        case (baseline)
            6'd0: stations = 6'o00;
            6'd1: stations = 6'o01;
            6'd2: stations = 6'o02;
            6'd3: stations = 6'o03;
            6'd4: stations = 6'o04;
            6'd5: stations = 6'o05;
            6'd6: stations = 6'o06;
            6'd7: stations = 6'o07;
            6'd8: stations = 6'o11;
            6'd9: stations = 6'o12;
            6'd10: stations = 6'o13;
            6'd11: stations = 6'o14;
            6'd12: stations = 6'o15;
            6'd13: stations = 6'o16;
            6'd14: stations = 6'o17;
            6'd15: stations = 6'o22;
            6'd16: stations = 6'o23;
            6'd17: stations = 6'o24;
            6'd18: stations = 6'o25;
            6'd19: stations = 6'o26;
            6'd20: stations = 6'o27;
            6'd21: stations = 6'o33;
            6'd22: stations = 6'o34;
            6'd23: stations = 6'o35;
            6'd24: stations = 6'o36;
            6'd25: stations = 6'o37;
            6'd26: stations = 6'o44;
            6'd27: stations = 6'o45;
            6'd28: stations = 6'o46;
            6'd29: stations = 6'o47;
            6'd30: stations = 6'o55;
            6'd31: stations = 6'o56;
            6'd32: stations = 6'o57;
            6'd33: stations = 6'o66;
            6'd34: stations = 6'o67;
            default: stations = 6'o77;
        endcase
    end

    wire [2:0] station_i = stations[5:3];
    wire [2:0] station_j = stations[2:0];
    wire [7:0] sample_i = chain_data[8*station_i +: 8];
    wire [7:0] sample_j = chain_data[8*station_j +: 8];

    // chain events
    wire burst_start = chain_valid && chain_burst;
    wire sweep_start = burst_start && chain_channel == 6'd0;
    wire commit = sweep_start && chain_commit;
    wire model_write = chain_model_valid && chain_model_baseline == baseline;

    // shadow
    reg  [31:0] shadow_phase;
    reg  [31:0] shadow_step;
    reg  [31:0] shadow_phase_rate;
    reg  [31:0] shadow_step_rate;
    wire [3:0]  shadow_clk;

    // Every gate in this lane is open in reset, so that simulators that see no
    // reset edge at time zero still clear the registers behind it.
    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_shadow_gate
            xe_clock_gate u_gate (
                .clk         (clk),
                .enable      ((model_write && chain_model_word == word) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (shadow_clk[word])
            );
        end
    endgenerate

    always @(posedge shadow_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_phase <= 32'd0;
        end else begin
            shadow_phase <= chain_model_data;
        end
    end

    always @(posedge shadow_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_step <= 32'd0;
        end else begin
            shadow_step <= chain_model_data;
        end
    end

    always @(posedge shadow_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_phase_rate <= 32'd0;
        end else begin
            shadow_phase_rate <= chain_model_data;
        end
    end

    always @(posedge shadow_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_step_rate <= 32'd0;
        end else begin
            shadow_step_rate <= chain_model_data;
        end
    end

    // The phase path has two stages, model and theta, then coefficients.
    // sample_delay must keep the same depth, so that the first sample of a
    // model interval is rotated with the new model.
    localparam PHASE_DEPTH = 2;

    // model, updated at every sweep start
    reg  [31:0] phase;
    reg  [31:0] step;
    reg  [31:0] phase_rate;
    reg  [31:0] step_rate;
    wire        model_clk;
    wire        rate_clk;

    wire [31:0] phase_next = commit ? shadow_phase : phase + phase_rate;
    wire [31:0] step_next = commit ? shadow_step : step + step_rate;

    xe_clock_gate u_model_gate (
        .clk         (clk),
        .enable      (sweep_start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (model_clk)
    );

    xe_clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (commit || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    always @(posedge model_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
            step <= 32'd0;
        end else begin
            phase <= phase_next;
            step <= step_next;
        end
    end

    always @(posedge rate_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_rate <= 32'd0;
            step_rate <= 32'd0;
        end else begin
            phase_rate <= shadow_phase_rate;
            step_rate <= shadow_step_rate;
        end
    end

    // channel phase, loaded in the same cycle as the model
    reg  [31:0] theta;
    wire        theta_clk;

    xe_clock_gate u_theta_gate (
        .clk         (clk),
        .enable      (burst_start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (theta_clk)
    );

    always @(posedge theta_clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= 32'd0;
        end else if (sweep_start) begin
            theta <= phase_next;
        end else begin
            theta <= theta + step;
        end
    end

    // coefficients
    wire [W-1:0] point = theta[31 -: W];
    wire [W-3:0] offset = point[W-3:0];
    wire [1:0]   quadrant = point[W-1:W-2];
    wire [W-3:0] sine_index = quadrant[0] ? ~offset : offset;
    wire [W-3:0] cosine_index = quadrant[0] ? offset : ~offset;
    wire         sine_negative = quadrant[1];
    wire         cosine_negative = quadrant[1] ^ quadrant[0];
    wire [W-2:0] sine_entry;
    wire [W-2:0] cosine_entry;

    xe_coef_table #(
        .COEF_WIDTH (W)
    ) u_sine_table (
        .index (sine_index),
        .value (sine_entry)
    );

    xe_coef_table #(
        .COEF_WIDTH (W)
    ) u_cosine_table (
        .index (cosine_index),
        .value (cosine_entry)
    );

    wire [W-1:0] sine_magnitude = {1'b0, sine_entry};
    wire [W-1:0] cosine_magnitude = {1'b0, cosine_entry};
    reg  [W-1:0] sine;
    reg  [W-1:0] cosine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sine <= {W{1'b0}};
            cosine <= {W{1'b0}};
        end else begin
            sine <= sine_negative ? -sine_magnitude : sine_magnitude;
            cosine <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
        end
    end

    // sample delay line, PHASE_DEPTH stages to meet the coefficients
    localparam CONTROL_BITS = 11;
    localparam SAMPLE_BITS = 16 + CONTROL_BITS;

    wire [CONTROL_BITS-1:0] chain_control = {chain_valid, chain_burst, chain_abort, chain_channel, chain_dump, chain_emit};
    wire [SAMPLE_BITS-1:0]  sample_now = {sample_i, sample_j, chain_control};
    reg  [PHASE_DEPTH*SAMPLE_BITS-1:0] sample_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_delay <= {PHASE_DEPTH*SAMPLE_BITS{1'b0}};
        end else begin
            sample_delay <= {sample_delay[(PHASE_DEPTH-1)*SAMPLE_BITS-1:0], sample_now};
        end
    end

    wire [SAMPLE_BITS-1:0] sample_aligned = sample_delay[PHASE_DEPTH*SAMPLE_BITS-1 -: SAMPLE_BITS];

    // rotation
    wire [5:0] rotated_real;
    wire [5:0] rotated_imag;

    xe_rotator #(
        .COEF_WIDTH (W)
    ) u_rotator (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_real  (sample_aligned[SAMPLE_BITS-1 -: 4]),
        .sample_imag  (sample_aligned[SAMPLE_BITS-5 -: 4]),
        .cosine       (cosine),
        .sine         (sine),
        .rotated_real (rotated_real),
        .rotated_imag (rotated_imag)
    );

    // station j and control, delayed as the rotator
    localparam ROTATOR_DEPTH = 2;
    localparam BYPASS_BITS = 8 + CONTROL_BITS;

    reg [ROTATOR_DEPTH*BYPASS_BITS-1:0] bypass_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass_delay <= {ROTATOR_DEPTH*BYPASS_BITS{1'b0}};
        end else begin
            bypass_delay <= {bypass_delay[(ROTATOR_DEPTH-1)*BYPASS_BITS-1:0], sample_aligned[BYPASS_BITS-1:0]};
        end
    end

    wire [BYPASS_BITS-1:0] bypass_aligned = bypass_delay[ROTATOR_DEPTH*BYPASS_BITS-1 -: BYPASS_BITS];

    // conjugate product and burst sums
    xe_conj_mac u_conj_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rotated_real   (rotated_real),
        .rotated_imag   (rotated_imag),
        .sample_j_real  (bypass_aligned[BYPASS_BITS-1 -: 4]),
        .sample_j_imag  (bypass_aligned[BYPASS_BITS-5 -: 4]),
        .sample_valid   (bypass_aligned[10]),
        .sample_burst   (bypass_aligned[9]),
        .sample_abort   (bypass_aligned[8]),
        .sample_channel (bypass_aligned[7:2]),
        .sample_dump    (bypass_aligned[1]),
        .sample_emit    (bypass_aligned[0]),
        .done           (done),
        .hold_real      (hold_real),
        .hold_imag      (hold_imag),
        .hold_channel   (hold_channel),
        .hold_dump      (hold_dump),
        .hold_emit      (hold_emit)
    );

endmodule
