module cmp_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [6:0]   read_word,
  input  logic         fail_valid,
  input  logic [6:0]   fail_word,
  input  logic [127:0] fail,
  input  logic         clear_start,
  input  logic         access_valid,
  input  logic [11:0]  access_addr,
  output logic [31:0]  access_data,
  output logic         access_data_valid,
  output logic         pending
);

  localparam int WIDTH = cmp_pkg::COUNTER_WIDTH;

  logic                         clearing;
  logic                         clear_run;
  logic [5:0]                   clear_addr;
  logic                         update_valid;
  logic [6:0]                   update_word;
  logic [127:0][WIDTH-1:0]      update_count;
  logic [127:0][WIDTH-1:0]      next_count;
  logic [127:0][WIDTH-1:0]      source_count;
  logic [1023:0]                source_word;
  logic [1:0]                   writeback_valid;
  logic [1:0][5:0]              writeback_addr;
  logic [1:0][127:0][WIDTH-1:0] writeback_count;
  logic [1:0]                   select_memory;
  logic [1:0]                   select_writeback;
  logic [1:0][1023:0]           ram_read;
  logic [5:0]                   read_addr;
  logic                         forward;
  logic                         access_valid_q;
  logic [4:0]                   access_slice_q;
  logic                         update_clk;
  logic                         access_clk;
  logic                         zero_read;
  logic                         zero_access;
  logic                         zero_update;
  logic                         zero_load;
  logic                         zero_clk;
  logic                         select_zero;
  logic [127:0][WIDTH-1:0]      zero_count;
  logic [127:0][WIDTH-1:0]      held_count;

  // clear sequence
  assign clearing = clear_start | clear_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_run <= 1'b0;
      clear_addr <= 6'd0;
    end else if (clearing) begin
      clear_run <= (clear_addr != 6'd63);
      clear_addr <= clear_addr + 6'd1;
    end
  end

  // word 0 is kept in its own register and takes no bank access
  assign zero_read = read_valid & (read_word == 7'd0);
  assign zero_access = access_valid & (access_addr[11:5] == 7'd0);
  assign zero_update = update_valid & (update_word == 7'd0);

  // forwarding of a pending update
  assign forward = (update_valid & (update_word == read_word))
                 | (writeback_valid[read_word[0]] & (writeback_addr[read_word[0]] == read_word[6:1]));

  assign read_addr = access_valid ? access_addr[11:6] : read_word[6:1];

  // counter banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                    read_bank;
    logic                    access_bank;
    logic                    port_busy;
    logic                    update_bank;
    logic                    writeback_write;
    logic                    update_write;
    logic                    writeback_load;
    logic                    ram_enable;
    logic                    ram_write;
    logic [5:0]              ram_addr;
    logic [127:0][WIDTH-1:0] write_count;
    logic [1023:0]           write_word;
    logic                    writeback_clk;
    logic [5:0]              writeback_addr_q;
    logic [127:0][WIDTH-1:0] writeback_count_q;

    assign read_bank = read_valid & (read_word[0] == 1'(b)) & ~zero_read;
    assign access_bank = access_valid & (access_addr[5] == 1'(b)) & ~zero_access;
    assign port_busy = read_bank | access_bank | clearing;
    assign update_bank = update_valid & (update_word[0] == 1'(b)) & ~zero_update;

    // a busy port holds the write-back register, and the update register
    // moves in when it is free or being written, or is dropped otherwise
    assign writeback_write = writeback_valid[b] & ~port_busy;
    assign update_write = update_bank & ~port_busy & ~writeback_valid[b];
    assign writeback_load = update_bank & (port_busy ? ~writeback_valid[b] : writeback_valid[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writeback_valid[b] <= 1'b0;
      end else begin
        writeback_valid[b] <= writeback_load | (writeback_valid[b] & port_busy);
      end
    end

    cmp_clock_gate u_writeback_gate (
      .clk       (clk),
      .enable    (writeback_load),
      .test_en   (scan_en),
      .gated_clk (writeback_clk)
    );

    always_ff @(posedge writeback_clk) begin
      writeback_addr_q <= update_word[6:1];
      writeback_count_q <= update_count;
    end

    assign writeback_addr[b] = writeback_addr_q;
    assign writeback_count[b] = writeback_count_q;

    // source select, decoded a cycle ahead to keep the increment loop short
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_memory[b] <= 1'b0;
        select_writeback[b] <= 1'b0;
      end else begin
        select_memory[b] <= (read_bank & ~forward) | access_bank;
        select_writeback[b] <= read_bank & forward;
      end
    end

    // macro port, left idle by a forwarded read
    assign ram_enable = clearing | (read_bank & ~forward) | access_bank | writeback_write | update_write;
    assign ram_write = clearing | writeback_write | update_write;

    always_comb begin
      if (clearing) begin
        ram_addr = clear_addr;
      end else if (read_bank | access_bank) begin
        ram_addr = read_addr;
      end else if (writeback_valid[b]) begin
        ram_addr = writeback_addr[b];
      end else begin
        ram_addr = update_word[6:1];
      end
    end

    always_comb begin
      if (clearing) begin
        write_count = '0;
      end else if (writeback_valid[b]) begin
        write_count = writeback_count[b];
      end else begin
        write_count = update_count;
      end
    end

    for (genvar k = 0; k < 128; k++) begin : g_field
      assign write_word[8*k +: 8] = 8'(write_count[k]);
    end

    for (genvar j = 0; j < 4; j++) begin : g_macro
      cmp_count_ram u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .addr       (ram_addr),
        .write_data (write_word[256*j +: 256]),
        .read_data  (ram_read[b][256*j +: 256])
      );
    end
  end

  // word-0 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_zero <= 1'b0;
    end else begin
      select_zero <= zero_read | zero_access;
    end
  end

  assign zero_load = clear_start | (fail_valid & (fail_word == 7'd0));

  cmp_clock_gate u_zero_gate (
    .clk       (clk),
    .enable    (zero_load),
    .test_en   (scan_en),
    .gated_clk (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    if (clear_start) begin
      zero_count <= '0;
    end else begin
      zero_count <= next_count;
    end
  end

  // The word-0 register shares the even bank's held source, so that the
  // memory's read data passes no wider multiplexer than before.
  assign held_count = select_zero ? zero_count : writeback_count[0];

  // saturating increment
  for (genvar k = 0; k < 128; k++) begin : g_increment
    assign source_count[k] = (ram_read[0][8*k +: WIDTH] & {WIDTH{select_memory[0]}})
                           | (ram_read[1][8*k +: WIDTH] & {WIDTH{select_memory[1]}})
                           | (held_count[k] & {WIDTH{select_writeback[0] | select_zero}})
                           | (writeback_count[1][k] & {WIDTH{select_writeback[1]}});

    assign next_count[k] = (fail[k] & ~(&source_count[k])) ? source_count[k] + WIDTH'(1) : source_count[k];

    assign source_word[8*k +: 8] = 8'(source_count[k]);
  end

  // update register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= fail_valid;
    end
  end

  cmp_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (fail_valid),
    .test_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_word <= fail_word;
    update_count <= next_count;
  end

  // counter read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_data_valid <= 1'b0;
    end else begin
      access_valid_q <= access_valid;
      access_data_valid <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    access_slice_q <= access_addr[4:0];
  end

  cmp_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_valid_q),
    .test_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_data <= source_word[32*access_slice_q +: 32];
  end

  assign pending = update_valid | writeback_valid[0] | writeback_valid[1] | clearing;

endmodule
