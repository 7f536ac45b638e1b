module cmp_top (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         rsp_valid,
  input  logic [511:0] rsp_data,
  input  logic         pat_valid,
  input  logic [8:0]   pat_pattern,
  input  logic [6:0]   pat_word,
  input  logic [511:0] pat_expect,
  input  logic [511:0] pat_mask,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [16:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [16:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         fail_flag,
  input  logic         scan_en,
  // the top's own chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [22:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [22:0]  scan_out
);

  localparam logic [1:0] ARMED = 2'd2;

  // resets
  logic axi_rst;
  logic core_rst_axi;
  logic core_rst;
  logic part_rst;
  logic core_ready;

  cmp_resets u_resets (
    .clk_core     (clk_core),
    .clk_axi      (clk_axi),
    .rst_core_n   (rst_core_n),
    .rst_axi_n    (rst_axi_n),
    .axi_rst      (axi_rst),
    .core_rst_axi (core_rst_axi),
    .core_rst     (core_rst),
    .part_rst     (part_rst),
    .core_ready   (core_ready)
  );

  // bus slave
  logic        req;
  logic        req_write;
  logic [16:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  cmp_axi_slave u_axi (
    .clk_axi      (clk_axi),
    .scan_en      (scan_en),
    .axi_rst      (axi_rst),
    .core_rst_axi (core_rst_axi),
    .core_ready   (core_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata)
  );

  // control
  logic [1:0]   state;
  logic         start_clear;
  logic         flush;
  logic [6:0]   round_trip;
  logic [127:0] domain_map;
  logic         cnt_req;
  logic [1:0]   cnt_part;
  logic [11:0]  cnt_addr;
  logic [31:0]  cnt_rdata_in;
  logic         cnt_rvalid_in;
  logic         cnt_busy_in;
  logic         sweep_write;
  logic [10:0]  sweep_index;
  logic         bin_read;
  logic [10:0]  bin_index;
  logic [38:0]  bin_rdata;
  logic         queue_empty;
  logic         log_read;
  logic [8:0]   log_read_addr;
  logic         log_read_done;
  logic [31:0]  log_read_data;
  logic         align_error;
  logic         overrun;
  logic [8:0]   log_count;
  logic         log_lost;
  logic [31:0]  bin_drops;
  logic [31:0]  words;

  cmp_control u_control (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .state         (state),
    .start_clear   (start_clear),
    .flush         (flush),
    .round_trip    (round_trip),
    .domain_map    (domain_map),
    .cnt_req       (cnt_req),
    .cnt_part      (cnt_part),
    .cnt_addr      (cnt_addr),
    .cnt_rvalid    (cnt_rvalid_in),
    .cnt_rdata     (cnt_rdata_in),
    .cnt_busy      (cnt_busy_in),
    .sweep_write   (sweep_write),
    .sweep_index   (sweep_index),
    .bin_read      (bin_read),
    .bin_index     (bin_index),
    .bin_rdata     (bin_rdata),
    .queue_empty   (queue_empty),
    .log_read      (log_read),
    .log_read_addr (log_read_addr),
    .log_read_done (log_read_done),
    .log_read_data (log_read_data),
    .fail_flag     (fail_flag),
    .align_error   (align_error),
    .overrun       (overrun),
    .log_count     (log_count),
    .log_lost      (log_lost),
    .bin_drops     (bin_drops),
    .words         (words)
  );

  // tag line
  logic       tag_valid;
  logic [8:0] tag_pattern;
  logic [6:0] tag_word;
  logic       tag_armed;

  cmp_tag_line u_tag_line (
    .clk_core    (clk_core),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .pat_valid   (pat_valid),
    .pat_pattern (pat_pattern),
    .pat_word    (pat_word),
    .round_trip  (round_trip),
    .armed       (state == ARMED),
    .tag_valid   (tag_valid),
    .tag_pattern (tag_pattern),
    .tag_word    (tag_word),
    .tag_armed   (tag_armed)
  );

  // partitions and their stages
  logic [3:0]   sum_valid;
  logic [255:0] sum_count;
  logic [191:0] sum_first;
  logic [3:0]   sum_error;
  logic [3:0]   sum_overrun;
  logic [127:0] cnt_rdata;
  logic [3:0]   cnt_rvalid;
  logic [3:0]   cnt_busy;

  logic [3:0]   part_rst_n;
  logic [3:0]   part_cmp_valid;
  logic [3:0]   part_cmp_armed;
  logic [27:0]  part_cmp_word;
  logic [27:0]  part_round_trip;
  logic [3:0]   part_cnt_req;
  logic [47:0]  part_cnt_addr;
  logic [3:0]   part_cnt_clear;
  logic [3:0]   part_sum_valid;
  logic [255:0] part_sum_count;
  logic [191:0] part_sum_first;
  logic [3:0]   part_sum_error;
  logic [3:0]   part_sum_overrun;
  logic [127:0] part_cnt_rdata;
  logic [3:0]   part_cnt_rvalid;
  logic [3:0]   part_cnt_busy;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    cmp_part_stage u_stage (
      .clk_core         (clk_core),
      .part_rst         (part_rst),
      .tag_valid        (tag_valid),
      .tag_armed        (tag_armed),
      .tag_word         (tag_word),
      .round_trip       (round_trip),
      .cnt_req          (cnt_req & (cnt_part == 2'(k))),
      .cnt_addr         (cnt_addr),
      .cnt_clear        (start_clear),
      .part_rst_n       (part_rst_n[k]),
      .part_cmp_valid   (part_cmp_valid[k]),
      .part_cmp_armed   (part_cmp_armed[k]),
      .part_cmp_word    (part_cmp_word[7 * k +: 7]),
      .part_round_trip  (part_round_trip[7 * k +: 7]),
      .part_cnt_req     (part_cnt_req[k]),
      .part_cnt_addr    (part_cnt_addr[12 * k +: 12]),
      .part_cnt_clear   (part_cnt_clear[k]),
      .part_sum_valid   (part_sum_valid[k]),
      .part_sum_count   (part_sum_count[64 * k +: 64]),
      .part_sum_first   (part_sum_first[48 * k +: 48]),
      .part_sum_error   (part_sum_error[k]),
      .part_sum_overrun (part_sum_overrun[k]),
      .part_cnt_rdata   (part_cnt_rdata[32 * k +: 32]),
      .part_cnt_rvalid  (part_cnt_rvalid[k]),
      .part_cnt_busy    (part_cnt_busy[k]),
      .sum_valid        (sum_valid[k]),
      .sum_count        (sum_count[64 * k +: 64]),
      .sum_first        (sum_first[48 * k +: 48]),
      .sum_error        (sum_error[k]),
      .sum_overrun      (sum_overrun[k]),
      .cnt_rdata        (cnt_rdata[32 * k +: 32]),
      .cnt_rvalid       (cnt_rvalid[k]),
      .cnt_busy         (cnt_busy[k])
    );
  end

  cmp_part u_part0 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[0]),
    .pat_expect     (pat_expect[127:0]),
    .pat_mask       (pat_mask[127:0]),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data[127:0]),
    .cmp_valid      (part_cmp_valid[0]),
    .cmp_armed      (part_cmp_armed[0]),
    .cmp_word       (part_cmp_word[6:0]),
    .cfg_round_trip (part_round_trip[6:0]),
    .cnt_req        (part_cnt_req[0]),
    .cnt_addr       (part_cnt_addr[11:0]),
    .cnt_clear      (part_cnt_clear[0]),
    .cnt_rdata      (part_cnt_rdata[31:0]),
    .cnt_rvalid     (part_cnt_rvalid[0]),
    .cnt_busy       (part_cnt_busy[0]),
    .sum_valid      (part_sum_valid[0]),
    .sum_count      (part_sum_count[63:0]),
    .sum_first      (part_sum_first[47:0]),
    .sum_error      (part_sum_error[0]),
    .sum_overrun    (part_sum_overrun[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  cmp_part u_part1 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[1]),
    .pat_expect     (pat_expect[255:128]),
    .pat_mask       (pat_mask[255:128]),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data[255:128]),
    .cmp_valid      (part_cmp_valid[1]),
    .cmp_armed      (part_cmp_armed[1]),
    .cmp_word       (part_cmp_word[13:7]),
    .cfg_round_trip (part_round_trip[13:7]),
    .cnt_req        (part_cnt_req[1]),
    .cnt_addr       (part_cnt_addr[23:12]),
    .cnt_clear      (part_cnt_clear[1]),
    .cnt_rdata      (part_cnt_rdata[63:32]),
    .cnt_rvalid     (part_cnt_rvalid[1]),
    .cnt_busy       (part_cnt_busy[1]),
    .sum_valid      (part_sum_valid[1]),
    .sum_count      (part_sum_count[127:64]),
    .sum_first      (part_sum_first[95:48]),
    .sum_error      (part_sum_error[1]),
    .sum_overrun    (part_sum_overrun[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cmp_part u_part2 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[2]),
    .pat_expect     (pat_expect[383:256]),
    .pat_mask       (pat_mask[383:256]),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data[383:256]),
    .cmp_valid      (part_cmp_valid[2]),
    .cmp_armed      (part_cmp_armed[2]),
    .cmp_word       (part_cmp_word[20:14]),
    .cfg_round_trip (part_round_trip[20:14]),
    .cnt_req        (part_cnt_req[2]),
    .cnt_addr       (part_cnt_addr[35:24]),
    .cnt_clear      (part_cnt_clear[2]),
    .cnt_rdata      (part_cnt_rdata[95:64]),
    .cnt_rvalid     (part_cnt_rvalid[2]),
    .cnt_busy       (part_cnt_busy[2]),
    .sum_valid      (part_sum_valid[2]),
    .sum_count      (part_sum_count[191:128]),
    .sum_first      (part_sum_first[143:96]),
    .sum_error      (part_sum_error[2]),
    .sum_overrun    (part_sum_overrun[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cmp_part u_part3 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[3]),
    .pat_expect     (pat_expect[511:384]),
    .pat_mask       (pat_mask[511:384]),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data[511:384]),
    .cmp_valid      (part_cmp_valid[3]),
    .cmp_armed      (part_cmp_armed[3]),
    .cmp_word       (part_cmp_word[27:21]),
    .cfg_round_trip (part_round_trip[27:21]),
    .cnt_req        (part_cnt_req[3]),
    .cnt_addr       (part_cnt_addr[47:36]),
    .cnt_clear      (part_cnt_clear[3]),
    .cnt_rdata      (part_cnt_rdata[127:96]),
    .cnt_rvalid     (part_cnt_rvalid[3]),
    .cnt_busy       (part_cnt_busy[3]),
    .sum_valid      (part_sum_valid[3]),
    .sum_count      (part_sum_count[255:192]),
    .sum_first      (part_sum_first[191:144]),
    .sum_error      (part_sum_error[3]),
    .sum_overrun    (part_sum_overrun[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  assign scan_out[22:16] = '0;

  // summaries
  logic         slot_compared;
  logic         slot_misaligned;
  logic [255:0] slot_count;
  logic [191:0] slot_first;

  cmp_summary_input u_summary_input (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .start_clear     (start_clear),
    .sum_valid       (sum_valid),
    .sum_count       (sum_count),
    .sum_first       (sum_first),
    .sum_error       (sum_error),
    .sum_overrun     (sum_overrun),
    .cnt_rdata       (cnt_rdata),
    .cnt_rvalid      (cnt_rvalid),
    .cnt_busy        (cnt_busy),
    .cnt_part        (cnt_part),
    .slot_compared   (slot_compared),
    .slot_misaligned (slot_misaligned),
    .slot_count      (slot_count),
    .slot_first      (slot_first),
    .cnt_rdata_in    (cnt_rdata_in),
    .cnt_rvalid_in   (cnt_rvalid_in),
    .cnt_busy_in     (cnt_busy_in),
    .fail_flag       (fail_flag),
    .align_error     (align_error),
    .overrun         (overrun),
    .words           (words)
  );

  // domain split
  logic       result_compared;
  logic       result_misaligned;
  logic       result_valid;
  logic       result_armed;
  logic [8:0] result_pattern;
  logic [6:0] result_word;
  logic [9:0] result_count [4];
  logic [5:0] result_chain [4];
  logic [2:0] result_bit [4];
  logic [9:0] result_total;
  logic       result_failed;
  logic [5:0] result_first_chain;
  logic [2:0] result_first_bit;

  cmp_domain_split u_domain_split (
    .clk_core           (clk_core),
    .domain_map         (domain_map),
    .tag_valid          (tag_valid),
    .tag_pattern        (tag_pattern),
    .tag_word           (tag_word),
    .tag_armed          (tag_armed),
    .slot_compared      (slot_compared),
    .slot_misaligned    (slot_misaligned),
    .slot_count         (slot_count),
    .slot_first         (slot_first),
    .result_compared    (result_compared),
    .result_misaligned  (result_misaligned),
    .result_valid       (result_valid),
    .result_armed       (result_armed),
    .result_pattern     (result_pattern),
    .result_word        (result_word),
    .result_count       (result_count),
    .result_chain       (result_chain),
    .result_bit         (result_bit),
    .result_total       (result_total),
    .result_failed      (result_failed),
    .result_first_chain (result_first_chain),
    .result_first_bit   (result_first_bit)
  );

  // per-pattern results and bins
  logic [3:0]  offer;
  logic        offer_fresh;
  logic [8:0]  offer_pattern;
  logic [22:0] offer_count [4];
  logic [15:0] offer_first [4];

  cmp_accumulator u_accumulator (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .start_clear   (start_clear),
    .flush         (flush),
    .slot_compared (result_compared),
    .slot_pattern  (result_pattern),
    .slot_word     (result_word),
    .slot_count    (result_count),
    .slot_chain    (result_chain),
    .slot_bit      (result_bit),
    .offer         (offer),
    .offer_fresh   (offer_fresh),
    .offer_pattern (offer_pattern),
    .offer_count   (offer_count),
    .offer_first   (offer_first)
  );

  cmp_bin_queue u_bin_queue (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .start_clear   (start_clear),
    .offer         (offer),
    .offer_fresh   (offer_fresh),
    .offer_pattern (offer_pattern),
    .offer_count   (offer_count),
    .offer_first   (offer_first),
    .sweep_write   (sweep_write),
    .sweep_index   (sweep_index),
    .bin_read      (bin_read),
    .bin_index     (bin_index),
    .bin_rdata     (bin_rdata),
    .queue_empty   (queue_empty),
    .bin_drops     (bin_drops)
  );

  // event log
  cmp_event_log u_event_log (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .start_clear      (start_clear),
    .slot_compared    (result_compared),
    .slot_misaligned  (result_misaligned),
    .slot_valid       (result_valid),
    .slot_armed       (result_armed),
    .slot_pattern     (result_pattern),
    .slot_word        (result_word),
    .slot_total       (result_total),
    .slot_failed      (result_failed),
    .slot_first_chain (result_first_chain),
    .slot_first_bit   (result_first_bit),
    .log_read         (log_read),
    .log_read_addr    (log_read_addr),
    .log_read_done    (log_read_done),
    .log_read_data    (log_read_data),
    .log_count        (log_count),
    .log_lost         (log_lost)
  );

endmodule
