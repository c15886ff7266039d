// Register ring hop with forwarding, responses and the ring side of register access.
module ring_hop #(
  parameter logic [7:0] NODE_ID = 8'h15
) (
  input  logic        clk,             // clk_ring
  input  logic        rst,             // ring reset
  input  logic        core_rst,        // core reset synchronized into clk_ring

  input  logic [7:0]  ring_in_data,    // pins
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,   // port registers
  output logic        ring_out_valid,

  output logic        hs_req,          // held until hs_ack is seen
  output logic        hs_write,
  output logic [11:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,          // from clk_core
  input  logic        hs_err,          // stable while hs_ack is high
  input  logic [31:0] hs_rdata
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] MASTER_ID = 8'h00;

  // PORT REGISTERS
  // The input registers have no reset, so that the first cycle after a ring
  // reset sees the pins and not a reset value.
  logic [7:0] in_data_q;
  logic       in_valid_q;

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
    in_valid_q <= ring_in_valid;
  end

  // PARSER
  localparam logic [1:0] KIND_OWN = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  logic       wait_gap;        // after a ring reset, until a cycle without valid
  logic       in_packet;
  logic [2:0] position;        // index of the next byte
  logic [1:0] kind;
  logic       busy;            // own request being executed or answered
  logic       sending;         // response on the output
  logic       first_byte;
  logic       forward_byte;
  logic       packet_done;
  logic       frame_error;
  logic       drop_packet;
  logic [7:0] packet [1:7];

  assign first_byte = in_valid_q && !wait_gap && !in_packet;
  assign frame_error = !in_valid_q && in_packet;
  assign drop_packet = first_byte && ((in_data_q == NODE_ID) ? busy : sending);
  assign forward_byte = in_valid_q && ((first_byte && (in_data_q != NODE_ID) && !sending)
                                       || (in_packet && (kind == KIND_FORWARD)));
  assign packet_done = in_valid_q && in_packet && (position == 3'd7) && (kind == KIND_OWN);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_gap <= 1'b1;
      in_packet <= 1'b0;
      position <= 3'd0;
      kind <= KIND_DROP;
    end else begin
      if (!in_valid_q) begin
        wait_gap <= 1'b0;
        in_packet <= 1'b0;
      end else if (first_byte) begin
        in_packet <= 1'b1;
        position <= 3'd1;
        if (drop_packet) begin
          kind <= KIND_DROP;
        end else if (in_data_q == NODE_ID) begin
          kind <= KIND_OWN;
        end else begin
          kind <= KIND_FORWARD;
        end
      end else if (in_packet) begin
        position <= position + 3'd1;
        in_packet <= (position != 3'd7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_packet && (kind == KIND_OWN)) begin
      packet[position] <= in_data_q;
    end
  end

  // EXECUTION
  localparam logic [1:0] EX_IDLE = 2'd0;
  localparam logic [1:0] EX_WAIT = 2'd1;   // request ready, ack still high from a past access
  localparam logic [1:0] EX_REQ = 2'd2;
  localparam logic [1:0] EX_RESP = 2'd3;

  logic [1:0]  exec;
  logic        ack_sync;
  logic [7:0]  opcode;
  logic [7:0]  addr_high;
  logic [7:0]  addr_low;
  logic [31:0] result;
  logic        error;
  logic        is_read;
  logic        is_write;
  logic        local_addr;
  logic        bad_request;
  logic [31:0] local_data;
  logic        local_ok;
  logic [15:0] reset_errs;
  logic [15:0] drops;
  logic [15:0] frame_errs;
  logic        count_reset_err;
  logic [2:0]  response_position;
  logic [7:0]  response_byte;
  logic        response_start;

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(hs_ack),
    .q(ack_sync)
  );

  // Decoded from the bytes of the finished packet, byte 7 still at the input.
  assign is_write = (packet[1] == OP_WRITE);
  assign is_read = (packet[1] == OP_READ);
  assign bad_request = !(is_write || is_read) || (packet[2][7:4] != 4'd0);
  assign local_addr = (packet[2][3:0] == 4'hF) && (packet[3][7:4] == 4'hF);

  always_comb begin
    local_ok = is_read;
    case (packet[3][3:0])
      4'h0: local_data = {16'd0, reset_errs};
      4'h1: local_data = {16'd0, drops};
      4'h2: local_data = {16'd0, frame_errs};
      default: begin
        local_data = 32'd0;
        local_ok = 1'b0;
      end
    endcase
  end

  assign count_reset_err = (packet_done && !bad_request && !local_addr && core_rst)
                           || (((exec == EX_WAIT) || (exec == EX_REQ)) && core_rst);

  always_ff @(posedge clk) begin
    if (rst) begin
      exec <= EX_IDLE;
      hs_req <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (exec)
        EX_IDLE: begin
          if (packet_done) begin
            busy <= 1'b1;
            opcode <= packet[1];
            addr_high <= packet[2];
            addr_low <= packet[3];
            hs_write <= is_write;
            hs_addr <= {packet[2][3:0], packet[3]};
            hs_wdata <= {packet[4], packet[5], packet[6], in_data_q};
            if (bad_request) begin
              error <= 1'b1;
              result <= 32'd0;
              exec <= EX_RESP;
            end else if (local_addr) begin
              error <= !local_ok;
              result <= local_ok ? local_data : 32'd0;
              exec <= EX_RESP;
            end else if (core_rst) begin
              error <= 1'b1;
              result <= 32'd0;
              exec <= EX_RESP;
            end else begin
              exec <= EX_WAIT;
            end
          end
        end
        EX_WAIT: begin
          if (core_rst) begin
            error <= 1'b1;
            result <= 32'd0;
            exec <= EX_RESP;
          end else if (!ack_sync) begin
            hs_req <= 1'b1;
            exec <= EX_REQ;
          end
        end
        EX_REQ: begin
          if (core_rst) begin
            hs_req <= 1'b0;
            error <= 1'b1;
            result <= 32'd0;
            exec <= EX_RESP;
          end else if (ack_sync) begin
            hs_req <= 1'b0;
            error <= hs_err;
            result <= hs_err ? 32'd0 : (hs_write ? hs_wdata : hs_rdata);
            exec <= EX_RESP;
          end
        end
        default: begin
          if (sending && (response_position == 3'd7)) begin
            busy <= 1'b0;
            exec <= EX_IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  assign response_start = (exec == EX_RESP) && !sending && !in_valid_q;

  always_comb begin
    case (response_position)
      3'd0: response_byte = MASTER_ID;
      3'd1: response_byte = opcode | 8'h80 | (error ? 8'h40 : 8'h00);
      3'd2: response_byte = addr_high;
      3'd3: response_byte = addr_low;
      3'd4: response_byte = result[31:24];
      3'd5: response_byte = result[23:16];
      3'd6: response_byte = result[15:8];
      default: response_byte = result[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      response_position <= 3'd0;
    end else begin
      if (response_start) begin
        sending <= 1'b1;
        response_position <= 3'd1;
      end else if (sending) begin
        sending <= (response_position != 3'd7);
        response_position <= response_position + 3'd1;
      end
    end
  end

  // OUTPUT PIPELINE
  // Forwarded bytes pass one stage and the output register, two cycles in all.
  logic [7:0] stage_data;
  logic       stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_data <= 8'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      if (response_start || sending) begin
        stage_valid <= 1'b1;
        stage_data <= response_byte;
      end else begin
        stage_valid <= forward_byte;
        stage_data <= forward_byte ? in_data_q : 8'd0;
      end
      ring_out_valid <= stage_valid;
      ring_out_data <= stage_data;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_errs <= 16'd0;
      drops <= 16'd0;
      frame_errs <= 16'd0;
    end else begin
      if (count_reset_err && (reset_errs != 16'hFFFF)) begin
        reset_errs <= reset_errs + 16'd1;
      end
      if (drop_packet && (drops != 16'hFFFF)) begin
        drops <= drops + 16'd1;
      end
      if (frame_error && (frame_errs != 16'hFFFF)) begin
        frame_errs <= frame_errs + 16'd1;
      end
    end
  end

endmodule
