//==============================================================================
// pump_unit.sv : cam lookup and pump-chamber volume
//==============================================================================

// The gated clock runs from start to one cycle after done, and while init is
// high. crank_angle is sampled in the start cycle.
module pump_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init,
    input  logic        start,
    input  logic [15:0] crank_angle,
    input  logic [15:0] cam_ratio,
    input  logic [23:0] pump_vdead,
    input  logic [15:0] pump_area,
    input  logic [23:0] pump_disp,
    output logic        cam_csb0,
    output logic [7:0]  cam_addr0,
    output logic        cam_csb1,
    output logic [7:0]  cam_addr1,
    input  logic [31:0] cam_dout0,
    input  logic [31:0] cam_dout1,
    output logic [22:0] pump_vc,
    output logic [23:0] pump_dv,
    output logic        done,
    output logic        pump_sat
);

    // done is high this many cycles after start.
    localparam int LATENCY = 12;

    //--------------------------------------------------------------------------
    // Control
    //--------------------------------------------------------------------------

    // One bit a cycle after start, bit 0 in cycle 1.
    logic [10:0] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else if (init) begin
            stage <= '0;
        end else begin
            stage <= {stage[9:0], start};
        end
    end

    //--------------------------------------------------------------------------
    // Shared multiplier
    //--------------------------------------------------------------------------

    // One multiply-add serves the whole step, a product in each of cycles 0,
    // 6, 7 and 9:
    //   0  crank angle step x cam ratio + cam phase, or crank angle x cam
    //      ratio in the first frame
    //   6  cam step x slope
    //   7  plunger area x (65535 - lift)
    //   9  PUMP_DISP x ~W + PUMP_DISP, which is -(PUMP_DISP x W)
    logic [23:0]        shared_a;
    logic [23:0]        shared_b;
    logic [47:0]        shared_addend;
    logic [47:0]        shared_product;
    logic [15:0]        cam_step;
    logic [15:0]        lift;
    logic signed [15:0] slope;
    logic signed [23:0] travel;

    logic        first_frame;
    logic [15:0] angle_previous;
    logic [15:0] angle_step;
    logic [27:0] phase;

    assign angle_step = crank_angle - angle_previous;

    always_comb begin
        shared_a = {8'd0, angle_step};
        shared_b = {8'd0, cam_ratio};
        shared_addend = {20'd0, phase};
        if (first_frame) begin
            shared_a = {8'd0, crank_angle};
            shared_addend = '0;
        end
        if (stage[5]) begin
            shared_a = {8'd0, cam_step};
            shared_b = 24'(slope);
            shared_addend = '0;
        end
        if (stage[6]) begin
            shared_a = {8'd0, pump_area};
            shared_b = {8'd0, ~lift};
            shared_addend = '0;
        end
        if (stage[8]) begin
            shared_a = pump_disp;
            shared_b = ~travel;
            shared_addend = {24'd0, pump_disp};
        end
    end

    multiplier #(
        .WIDTH_A    (24),
        .WIDTH_B    (24),
        .SIGNED_A   (1'b0),
        .SIGNED_B   (1'b1),
        .ADDEND_LSB (0)
    ) u_shared_multiplier (
        .clk     (clk),
        .a       (shared_a),
        .b       (shared_b),
        .addend  (shared_addend),
        .product (shared_product)
    );

    // The cam phase has 16 bits of cam angle and 12 fraction bits, and is
    // carried from frame to frame across the wrap of the crank angle.
    logic [15:0] cam;

    assign cam = shared_product[27:12];

    always_ff @(posedge clk) begin
        if (start) begin
            angle_previous <= crank_angle;
        end
        if (stage[1]) begin
            phase <= shared_product[27:0];
        end
    end

    //--------------------------------------------------------------------------
    // Cam memory reads
    //--------------------------------------------------------------------------

    // The addresses come straight from the product register in cycle 2, with
    // an increment for point i + 1, to keep the read one cycle earlier.
    assign cam_addr0 = cam[15:8];
    assign cam_addr1 = cam[15:8] + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cam_csb0 <= 1'b1;
            cam_csb1 <= 1'b1;
        end else begin
            cam_csb0 <= !stage[0];
            cam_csb1 <= !stage[0];
        end
    end

    logic [31:0] point_low;
    logic [31:0] point_high;

    always_ff @(posedge clk) begin
        if (stage[2]) begin
            point_low <= cam_dout0;
            point_high <= cam_dout1;
        end
    end

    //--------------------------------------------------------------------------
    // Cam speed
    //--------------------------------------------------------------------------

    logic [15:0] cam_previous;
    logic [7:0]  fraction;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_frame <= 1'b1;
            cam_previous <= 16'd0;
        end else if (init) begin
            first_frame <= 1'b1;
            cam_previous <= 16'd0;
        end else if (stage[1]) begin
            first_frame <= 1'b0;
            cam_previous <= cam;
        end
    end

    always_ff @(posedge clk) begin
        if (stage[1]) begin
            fraction <= cam[7:0];
            cam_step <= first_frame ? 16'd0 : cam - cam_previous;
        end
    end

    //--------------------------------------------------------------------------
    // Interpolation
    //--------------------------------------------------------------------------

    // Each point pair gives (L[i] x 256 + (L[j] - L[i]) f) in one multiply-add,
    // so bits [23:8] are the interpolated value.
    logic signed [16:0] lift_step;
    logic signed [16:0] slope_step;
    logic [24:0]        lift_product;
    logic [24:0]        slope_product;

    assign lift_step = 17'(point_high[15:0]) - 17'(point_low[15:0]);
    assign slope_step = 17'(signed'(point_high[31:16])) - 17'(signed'(point_low[31:16]));

    multiplier #(
        .WIDTH_A    (17),
        .WIDTH_B    (8),
        .SIGNED_A   (1'b1),
        .SIGNED_B   (1'b0),
        .ADDEND_LSB (8)
    ) u_lift_multiplier (
        .clk     (clk),
        .a       (lift_step),
        .b       (fraction),
        .addend  ({1'b0, point_low[15:0], 8'd0}),
        .product (lift_product)
    );

    multiplier #(
        .WIDTH_A    (17),
        .WIDTH_B    (8),
        .SIGNED_A   (1'b1),
        .SIGNED_B   (1'b0),
        .ADDEND_LSB (8)
    ) u_slope_multiplier (
        .clk     (clk),
        .a       (slope_step),
        .b       (fraction),
        .addend  ({point_low[31], point_low[31:16], 8'd0}),
        .product (slope_product)
    );

    // The slope goes to the shared multiplier straight from the product
    // register in cycle 6, the lift from its own register in cycle 7.
    assign slope = slope_product[23:8];

    always_ff @(posedge clk) begin
        if (stage[5]) begin
            lift <= lift_product[23:8];
        end
    end

    //--------------------------------------------------------------------------
    // Plunger travel
    //--------------------------------------------------------------------------

    logic signed [31:0] travel_full;
    logic               travel_clamp_hit;

    assign travel_full = signed'(shared_product[31:0]);

    always_ff @(posedge clk) begin
        if (stage[7]) begin
            travel_clamp_hit <= 1'b1;
            if (travel_full > 32'sh007FFFFF) begin
                travel <= 24'sh7FFFFF;
            end else if (travel_full < -32'sh00800000) begin
                travel <= 24'sh800000;
            end else begin
                travel <= travel_full[23:0];
                travel_clamp_hit <= 1'b0;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Chamber volume
    //--------------------------------------------------------------------------

    logic [24:0] volume_sum;
    logic [22:0] volume;
    logic        volume_clamp_hit;

    assign volume_sum = {1'b0, pump_vdead} + {1'b0, shared_product[31:8]};

    always_ff @(posedge clk) begin
        if (stage[8]) begin
            volume <= (volume_sum > 25'h7FFFFF) ? 23'h7FFFFF : volume_sum[22:0];
            volume_clamp_hit <= volume_sum > 25'h7FFFFF;
        end
    end

    //--------------------------------------------------------------------------
    // Volume change
    //--------------------------------------------------------------------------

    logic signed [38:0] change_full;
    logic [23:0]        change;
    logic               change_clamp_hit;

    assign change_full = signed'(shared_product[47:9]);

    always_comb begin
        change_clamp_hit = 1'b1;
        if (change_full > 39'sh00007FFFFF) begin
            change = 24'h7FFFFF;
        end else if (change_full < -39'sh0000800000) begin
            change = 24'h800000;
        end else begin
            change = change_full[23:0];
            change_clamp_hit = 1'b0;
        end
    end

    //--------------------------------------------------------------------------
    // Outputs
    //--------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pump_vc <= 23'd0;
            pump_dv <= 24'd0;
            done <= 1'b0;
            pump_sat <= 1'b0;
        end else begin
            done <= stage[10];
            pump_sat <= stage[10] && (volume_clamp_hit || travel_clamp_hit || change_clamp_hit);
            if (stage[10]) begin
                pump_vc <= volume;
                pump_dv <= change;
            end
        end
    end

endmodule
