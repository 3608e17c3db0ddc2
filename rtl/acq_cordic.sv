// Phase of a peak

module acq_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        busy,
  output logic        done,
  output logic [15:0] theta
);

  localparam int STEPS = 14;

  logic               gclk;
  logic [3:0]         step;
  logic               add_phase;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic [15:0]        angle;
  logic [15:0]        step_angle;

  // Rotation angles in cycles times 2^16
  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  // Stop the datapath clock between peaks
  acq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || busy),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  assign start_x = {{4{in_i[15]}}, in_i};
  assign start_y = {{4{in_q[15]}}, in_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
      add_phase <= 1'b0;
    end else begin
      done <= busy && add_phase && step == 4'(STEPS - 1);
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
        add_phase <= 1'b0;
      end else if (busy) begin
        add_phase <= !add_phase;
        if (add_phase) begin
          step <= step + 4'd1;
          busy <= step != 4'(STEPS - 1);
        end
      end
    end
  end

  // Each step takes a shift cycle and an add cycle, because the shifter and the
  // 20-bit adder together miss the clock at the slow corner.
  always_ff @(posedge gclk) begin
    if (busy && !add_phase) begin
      x_shifted <= x >>> step;
      y_shifted <= y >>> step;
      step_angle <= angle;
    end
  end

  // Move into the right half plane, then rotate towards the x axis
  always_ff @(posedge gclk) begin
    if (start) begin
      if (start_x < 0) begin
        x <= -start_x;
        y <= -start_y;
        z <= 16'h8000;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= 16'h0000;
      end
    end else if (busy && add_phase) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign theta = z;

endmodule
