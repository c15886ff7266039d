// Estimator power sequencer with the pwr_req and pwr_ack handshake.
module pwr_ctrl (
  input  logic       clk,            // clk_core
  input  logic       rst,            // core reset
  input  logic       rst_async,      // core reset straight from its synchronizer
  input  logic       clk_ring,
  input  logic       rst_ring_core,  // core reset synchronized into clk_ring
  input  logic       test_mode,
  input  logic       pwr_req,        // pin
  output logic       pwr_ack,        // pin, driven by a clk_ring flop
  output logic       est_clk_en,
  output logic       est_rst,
  output logic       iso_en,
  output logic       stop,
  output logic [1:0] state           // 0 off, 1 powering up, 2 on, 3 powering down
);

  localparam logic [1:0] OFF = 2'd0;
  localparam logic [1:0] UP = 2'd1;
  localparam logic [1:0] ON = 2'd2;
  localparam logic [1:0] DOWN = 2'd3;

  // RING SIDE
  // These flops use the core reset, so that a ring reset alone leaves the
  // power state as it is. The port register itself has no reset, to keep
  // the pin free of logic.
  logic req_pin;
  logic req_ring;
  logic req_core;
  logic ack_core;

  always_ff @(posedge clk_ring) begin
    req_pin <= pwr_req;
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring_core) begin
      req_ring <= 1'b0;
    end else begin
      req_ring <= req_pin;
    end
  end

  sync_2ff u_ack_sync (
    .clk(clk_ring),
    .rst(rst_ring_core),
    .d(ack_core),
    .q(pwr_ack)
  );

  // CORE SIDE
  sync_2ff u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(req_ring),
    .q(req_core)
  );

  // SEQUENCER
  logic [7:0] count;
  logic       clk_en_q;
  logic       est_rst_q;
  logic       iso_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= OFF;
      count <= 8'd0;
      clk_en_q <= 1'b0;
      est_rst_q <= 1'b1;
      iso_q <= 1'b1;
      stop <= 1'b1;
      ack_core <= 1'b0;
    end else begin
      count <= count + 8'd1;
      case (state)
        OFF: begin
          if (req_core) begin
            state <= UP;
            count <= 8'd0;
            clk_en_q <= 1'b1;
          end
        end
        UP: begin
          if (count == 8'd15) begin
            est_rst_q <= 1'b0;
          end
          if (count == 8'd175) begin
            iso_q <= 1'b0;
          end
          if (count == 8'd179) begin
            ack_core <= 1'b1;
            stop <= 1'b0;
            state <= ON;
          end
        end
        ON: begin
          if (!req_core) begin
            state <= DOWN;
            count <= 8'd0;
            stop <= 1'b1;
          end
        end
        default: begin
          if (count == 8'd3) begin
            iso_q <= 1'b1;
          end
          if (count == 8'd7) begin
            clk_en_q <= 1'b0;
          end
          if (count == 8'd9) begin
            est_rst_q <= 1'b1;
          end
          if (count == 8'd11) begin
            ack_core <= 1'b0;
            state <= OFF;
          end
        end
      endcase
    end
  end

  // OUTPUTS
  // The clamps also follow the reset synchronizer directly, so that they
  // close on the assertion of a core reset without waiting for a clock edge.
  assign iso_en = !test_mode && (iso_q || rst_async);
  assign est_rst = !test_mode && est_rst_q;
  assign est_clk_en = test_mode || clk_en_q;

endmodule
