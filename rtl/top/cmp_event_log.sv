module cmp_event_log (
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        start_clear,
  input  logic        slot_compared,
  input  logic        slot_misaligned,
  input  logic        slot_valid,
  input  logic        slot_armed,
  input  logic [8:0]  slot_pattern,
  input  logic [6:0]  slot_word,
  input  logic [9:0]  slot_total,
  input  logic        slot_failed,
  input  logic [5:0]  slot_first_chain,
  input  logic [2:0]  slot_first_bit,
  input  logic        log_read,
  input  logic [8:0]  log_read_addr,
  output logic        log_read_done,
  output logic [31:0] log_read_data,
  output logic [8:0]  log_count,
  output logic        log_lost
);

  logic        stamp_running;
  logic [26:0] stamp;
  logic        log_event;
  logic        log_write;
  logic        read_issue;
  logic        read_beyond;
  logic [63:0] record;
  logic [63:0] ram_rdata;

  // stamp, zero at the first armed slot
  always_ff @(posedge clk_core) begin
    if (start_clear) begin
      stamp_running <= 1'b0;
      stamp <= '0;
    end else if (stamp_running | slot_armed) begin
      stamp_running <= 1'b1;
      stamp <= stamp + 27'd1;
    end
  end

  // record
  assign log_event = slot_misaligned | (slot_compared & slot_failed);
  assign log_write = log_event & ~log_count[8];
  assign record = {slot_misaligned, slot_valid, slot_pattern, slot_word, slot_total, slot_first_chain, slot_first_bit, stamp};

  always_ff @(posedge clk_core) begin
    if (core_rst | start_clear) begin
      log_count <= '0;
    end else if (log_write) begin
      log_count <= log_count + 9'd1;
    end
  end

  // an event that finds all 256 records held is lost; sticky until Start or
  // the core reset
  always_ff @(posedge clk_core) begin
    if (core_rst | start_clear) begin
      log_lost <= 1'b0;
    end else if (log_event & log_count[8]) begin
      log_lost <= 1'b1;
    end
  end

  // a read waits for a cycle without a write
  assign read_issue = log_read & ~log_read_done & ~log_write;

  always_ff @(posedge clk_core) begin
    log_read_done <= read_issue;
    read_beyond <= {1'b0, log_read_addr[8:1]} >= log_count;
  end

  always_comb begin
    if (read_beyond) begin
      log_read_data = '0;
    end else if (log_read_addr[0]) begin
      log_read_data = ram_rdata[63:32];
    end else begin
      log_read_data = ram_rdata[31:0];
    end
  end

  cmp_log_ram u_ram (
    .clk        (clk_core),
    .enable     (log_write | read_issue),
    .write      (log_write),
    .addr       (log_write ? log_count[7:0] : log_read_addr[8:1]),
    .write_data (record),
    .read_data  (ram_rdata)
  );

endmodule
