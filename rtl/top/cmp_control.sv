module cmp_control
  import cmp_pkg::*;
(
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         req,
  input  logic         req_write,
  input  logic [16:2]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic         ack_error,
  output logic [31:0]  ack_rdata,
  output logic [1:0]   state,
  output logic         start_clear,
  output logic         flush,
  output logic [6:0]   round_trip,
  output logic [127:0] domain_map,
  output logic         cnt_req,
  output logic [1:0]   cnt_part,
  output logic [11:0]  cnt_addr,
  input  logic         cnt_rvalid,
  input  logic [31:0]  cnt_rdata,
  input  logic         cnt_busy,
  output logic         sweep_write,
  output logic [10:0]  sweep_index,
  output logic         bin_read,
  output logic [10:0]  bin_index,
  input  logic [38:0]  bin_rdata,
  input  logic         queue_empty,
  output logic         log_read,
  output logic [8:0]   log_read_addr,
  input  logic         log_read_done,
  input  logic [31:0]  log_read_data,
  input  logic         fail_flag,
  input  logic         align_error,
  input  logic         overrun,
  input  logic [8:0]   log_count,
  input  logic         log_lost,
  input  logic [31:0]  bin_drops,
  input  logic [31:0]  words
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CLEARING = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // the last armed slot reaches the accumulator 9 cycles after stop, and the
  // extra cycles let the partitions' busy flags arrive before they are read
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  logic        idle;
  logic        in_counter;
  logic        in_bin;
  logic        in_log;
  logic        in_regs;
  logic [3:0]  reg_index;
  logic        counter_op;
  logic        bin_op;
  logic        log_op;
  logic        wait_op;
  logic        take;
  logic        working;
  logic        work_done;
  logic        reg_read_ok;
  logic        reg_write_ok;
  logic        request_error;
  logic [31:0] reg_data;
  logic        control_write;
  logic        start_cmd;
  logic        stop_cmd;
  logic        round_trip_write;
  logic        round_trip_in_range;
  logic [3:0]  map_write;
  logic        stop_pending;
  logic [11:0] sweep_count;
  logic [3:0]  drain_timer;
  logic        ack_load;
  logic        ack_clk;
  logic        ack_error_next;
  logic [31:0] ack_rdata_next;
  logic [31:0] bin_word;

  assign idle = state == IDLE;

  // address decode
  assign in_counter = ~req_addr[16];
  assign in_bin = req_addr[16:14] == 3'b100;
  assign in_log = req_addr[16:11] == 6'b101000;
  assign in_regs = req_addr[16:6] == 11'h600;
  assign reg_index = req_addr[5:2];

  assign counter_op = ~req_write & in_counter & idle;
  assign bin_op = ~req_write & in_bin & idle;
  assign log_op = ~req_write & in_log;
  assign wait_op = counter_op | bin_op | log_op;

  // registers
  assign round_trip_in_range = (req_wdata >= 32'(ROUND_TRIP_MIN)) & (req_wdata <= 32'(ROUND_TRIP_MAX));

  always_comb begin
    reg_data = '0;
    reg_read_ok = 1'b1;
    reg_write_ok = 1'b0;
    case (reg_index)
      4'd0: begin
        reg_write_ok = ~(req_wdata[0] & req_wdata[1]) & ~(req_wdata[0] & ~idle);
      end
      4'd1: begin
        reg_data[1:0] = state;
        reg_data[4] = align_error;
        reg_data[5] = overrun;
        reg_data[6] = log_count[8];
        reg_data[7] = fail_flag;
        reg_data[8] = log_lost;
      end
      4'd2: begin
        reg_data[6:0] = round_trip;
        reg_write_ok = idle & round_trip_in_range;
      end
      4'd3: begin
        reg_data[3:0] = 4'(COUNTER_WIDTH);
      end
      4'd4,
      4'd5,
      4'd6,
      4'd7: begin
        reg_data = domain_map[32 * reg_index[1:0] +: 32];
        reg_write_ok = idle;
      end
      4'd8: begin
        reg_data[8:0] = log_count;
      end
      4'd9: begin
        reg_data = bin_drops;
      end
      4'd10: begin
        reg_data = words;
      end
      default: begin
        reg_read_ok = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (req_write) begin
      request_error = ~(in_regs & reg_write_ok);
    end else begin
      request_error = ~((in_regs & reg_read_ok) | wait_op);
    end
  end

  // request handshake
  assign take = req & ~ack & ~working;
  assign work_done = (counter_op & cnt_rvalid) | bin_op | (log_op & log_read_done);
  assign ack_load = (take & ~wait_op) | (working & req & work_done);

  // a request that falls before its answer is dropped without one
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ack <= 1'b0;
      working <= 1'b0;
    end else begin
      ack <= (ack & req) | ack_load;
      working <= (take & wait_op) | (working & req & ~work_done);
    end
  end

  assign bin_word = req_addr[2] ? {16'd0, bin_rdata[15:0]} : {9'd0, bin_rdata[38:16]};

  always_comb begin
    ack_error_next = 1'b0;
    if (!working) begin
      ack_rdata_next = reg_data;
      ack_error_next = request_error;
    end else if (counter_op) begin
      ack_rdata_next = cnt_rdata;
    end else if (bin_op) begin
      ack_rdata_next = bin_word;
    end else begin
      ack_rdata_next = log_read_data;
    end
  end

  cmp_clock_gate u_ack_gate (
    .clk       (clk_core),
    .enable    (ack_load),
    .test_en   (scan_en),
    .gated_clk (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_error <= ack_error_next;
    ack_rdata <= ack_rdata_next;
  end

  // memory and counter reads
  assign cnt_addr = req_addr[13:2];
  assign bin_read = take & bin_op;
  assign bin_index = req_addr[13:3];
  assign log_read = working & log_op;
  assign log_read_addr = req_addr[10:2];

  always_ff @(posedge clk_core) begin
    cnt_req <= take & counter_op;
    cnt_part <= req_addr[15:14];
  end

  // commands
  assign control_write = take & req_write & in_regs & (reg_index == 4'd0);
  assign start_cmd = control_write & req_wdata[0] & ~req_wdata[1] & idle;
  assign stop_cmd = control_write & req_wdata[1] & ~req_wdata[0];
  assign round_trip_write = take & req_write & in_regs & (reg_index == 4'd2) & reg_write_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      map_write[i] = take & req_write & in_regs & (reg_index == 4'(4 + i)) & idle;
    end
  end

  // configuration
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      round_trip <= 7'(ROUND_TRIP_RESET);
    end else if (round_trip_write) begin
      round_trip <= req_wdata[6:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_map
    logic        map_clk;
    logic [31:0] map_word;

    cmp_clock_gate u_map_gate (
      .clk       (clk_core),
      .enable    (core_rst | map_write[i]),
      .test_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (core_rst) begin
        map_word <= '0;
      end else begin
        map_word <= req_wdata;
      end
    end

    assign domain_map[32 * i +: 32] = map_word;
  end

  // checker state
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_cmd) begin
            state <= CLEARING;
          end
        end
        CLEARING: begin
          if (sweep_count[11] & ~cnt_busy) begin
            state <= stop_pending ? IDLE : ARMED;
          end
        end
        ARMED: begin
          if (stop_cmd) begin
            state <= DRAINING;
          end
        end
        default: begin
          if ((drain_timer == 4'd0) & queue_empty & ~cnt_busy) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    start_clear <= start_cmd;
  end

  // the inputs of the state are reset too, so that the netlist's next-state logic never reads an unknown
  always_ff @(posedge clk_core) begin
    if (core_rst | start_cmd) begin
      stop_pending <= 1'b0;
    end else if (stop_cmd & (state == CLEARING)) begin
      stop_pending <= 1'b1;
    end
  end

  // bin sweep; its 2,048 cycles also cover the delay of the partitions' busy flags
  always_ff @(posedge clk_core) begin
    if (core_rst | start_cmd) begin
      sweep_count <= '0;
    end else if (sweep_write) begin
      sweep_count <= sweep_count + 12'd1;
    end
  end

  assign sweep_write = (state == CLEARING) & ~sweep_count[11];
  assign sweep_index = sweep_count[10:0];

  // drain
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      drain_timer <= '0;
    end else if (stop_cmd & (state == ARMED)) begin
      drain_timer <= DRAIN_CYCLES;
    end else if (drain_timer != 4'd0) begin
      drain_timer <= drain_timer - 4'd1;
    end
  end

  assign flush = (state == DRAINING) & (drain_timer == 4'd1);

endmodule
