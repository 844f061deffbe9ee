// Bocaccio-DGE packet digest engine, top level.

// The eight-bank level gives its bank count through its own design file.
`ifndef DGE_FILTER_BANKS
`define DGE_FILTER_BANKS 4
`endif

module dge #(
  parameter int FILTER_BANKS = `DGE_FILTER_BANKS
) (
  input  logic         clk_core,
  input  logic         dma_clk,
  input  logic         cfg_clk,

  input  logic         rst_core_n,
  input  logic         rst_dma_n,
  input  logic         rst_cfg_n,

  input  logic         stage0_valid,
  input  logic [1:0]   stage0_type,
  input  logic [255:0] stage0_field,
  output logic         stage0_ready,

  input  logic         stage1_valid,
  input  logic [1:0]   stage1_type,
  input  logic [255:0] stage1_field,
  output logic         stage1_ready,

  input  logic         stage2_valid,
  input  logic [1:0]   stage2_type,
  input  logic [255:0] stage2_field,
  output logic         stage2_ready,

  input  logic         stage3_valid,
  input  logic [1:0]   stage3_type,
  input  logic [255:0] stage3_field,
  output logic         stage3_ready,

  input  logic [15:0]  time_base,

  output logic         dma_tx_valid,
  output logic [1:0]   dma_tx_type,
  output logic         dma_tx_last,
  output logic [63:0]  dma_tx_data,
  input  logic         dma_tx_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset_n_synced;
  logic dma_reset_n_synced;
  logic cfg_reset_n_synced;
  logic rst_core;
  logic rst_dma;
  logic rst_cfg;

  dge_sync core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n_synced)
  );

  dge_sync dma_reset_sync (
    .clk (dma_clk),
    .d   (rst_dma_n),
    .q   (dma_reset_n_synced)
  );

  dge_sync cfg_reset_sync (
    .clk (cfg_clk),
    .d   (rst_cfg_n),
    .q   (cfg_reset_n_synced)
  );

  assign rst_core = ~core_reset_n_synced;
  assign rst_dma  = ~dma_reset_n_synced;
  assign rst_cfg  = ~cfg_reset_n_synced;

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = 10'b0;

  // STAGE LINKS
  logic [3:0]    stage_valid;
  logic [7:0]    stage_type;
  logic [1023:0] stage_field;
  logic [3:0]    stage_ready;
  logic [3:0]    head_valid;
  logic [7:0]    head_type;
  logic [1023:0] head_field;
  logic [3:0]    pop;

  assign stage_valid = {stage3_valid, stage2_valid, stage1_valid, stage0_valid};
  assign stage_type  = {stage3_type, stage2_type, stage1_type, stage0_type};
  assign stage_field = {stage3_field, stage2_field, stage1_field, stage0_field};

  assign stage0_ready = stage_ready[0];
  assign stage1_ready = stage_ready[1];
  assign stage2_ready = stage_ready[2];
  assign stage3_ready = stage_ready[3];

  for (genvar s = 0; s < 4; s++) begin : g_ingress
    dge_ingress ingress (
      .clk         (clk_core),
      .rst         (rst_core),
      .scan_en     (scan_en),
      .stage_valid (stage_valid[s]),
      .stage_type  (stage_type[2*s +: 2]),
      .stage_field (stage_field[256*s +: 256]),
      .stage_ready (stage_ready[s]),
      .head_valid  (head_valid[s]),
      .head_type   (head_type[2*s +: 2]),
      .head_field  (head_field[256*s +: 256]),
      .pop         (pop[s])
    );
  end

  // MERGE
  logic [15:0]  time_now;
  logic         merge_valid;
  logic [1:0]   merge_type;
  logic [255:0] merge_field;
  logic [15:0]  merge_time;

  dge_merge merge (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_type   (head_type),
    .head_field  (head_field),
    .pop         (pop),
    .time_base   (time_base),
    .time_now    (time_now),
    .merge_valid (merge_valid),
    .merge_type  (merge_type),
    .merge_field (merge_field),
    .merge_time  (merge_time)
  );

  // PACKER
  logic [639:0] map_active;
  logic [127:0] key_active;
  logic [3:0]   type_enable;
  logic         pack_valid;
  logic [1:0]   pack_type;
  logic [15:0]  pack_time;
  logic [255:0] pack_record;
  logic [255:0] pack_key;
  logic         disabled_valid;
  logic [1:0]   disabled_type;

  dge_packer packer (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .merge_valid    (merge_valid),
    .merge_type     (merge_type),
    .merge_field    (merge_field),
    .merge_time     (merge_time),
    .map_active     (map_active),
    .key_active     (key_active),
    .type_enable    (type_enable),
    .pack_valid     (pack_valid),
    .pack_type      (pack_type),
    .pack_time      (pack_time),
    .pack_record    (pack_record),
    .pack_key       (pack_key),
    .disabled_valid (disabled_valid),
    .disabled_type  (disabled_type)
  );

  // HASH
  logic         hash_valid;
  logic [1:0]   hash_type;
  logic [15:0]  hash_time;
  logic [9:0]   hash_index;
  logic [39:0]  hash_signature;
  logic [255:0] hash_record;

  dge_hash hash (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .pack_valid     (pack_valid),
    .pack_type      (pack_type),
    .pack_time      (pack_time),
    .pack_record    (pack_record),
    .pack_key       (pack_key),
    .hash_valid     (hash_valid),
    .hash_type      (hash_type),
    .hash_time      (hash_time),
    .hash_index     (hash_index),
    .hash_signature (hash_signature),
    .hash_record    (hash_record)
  );

  // FILTER
  logic [59:0]  window;
  logic         filter_valid;
  logic         filter_hit;
  logic [1:0]   filter_type;
  logic [255:0] filter_record;

  dge_filter #(
    .FILTER_BANKS (FILTER_BANKS)
  ) filter (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .hash_valid     (hash_valid),
    .hash_type      (hash_type),
    .hash_time      (hash_time),
    .hash_index     (hash_index),
    .hash_signature (hash_signature),
    .hash_record    (hash_record),
    .window         (window),
    .time_now       (time_now),
    .filter_valid   (filter_valid),
    .filter_hit     (filter_hit),
    .filter_type    (filter_type),
    .filter_record  (filter_record)
  );

  // POLICER
  logic [79:0]  rate;
  logic [31:0]  depth;
  logic [19:0]  aggregate_rate;
  logic [7:0]   aggregate_depth;
  logic         police_valid;
  logic [1:0]   police_type;
  logic [255:0] police_record;
  logic         bucket_drop_valid;
  logic [1:0]   bucket_drop_type;

  dge_policer policer (
    .clk               (clk_core),
    .rst               (rst_core),
    .filter_valid      (filter_valid),
    .filter_hit        (filter_hit),
    .filter_type       (filter_type),
    .filter_record     (filter_record),
    .rate              (rate),
    .depth             (depth),
    .aggregate_rate    (aggregate_rate),
    .aggregate_depth   (aggregate_depth),
    .police_valid      (police_valid),
    .police_type       (police_type),
    .police_record     (police_record),
    .bucket_drop_valid (bucket_drop_valid),
    .bucket_drop_type  (bucket_drop_type)
  );

  // RECORD QUEUE
  logic [3:0]  buffer_open;
  logic [23:0] buffer_free;
  logic [3:0]  write_valid;
  logic [1:0]  write_word;
  logic [63:0] write_data;
  logic        write_last;
  logic        passed_valid;
  logic        full_drop_valid;
  logic        flush_drop_valid;
  logic [1:0]  event_type;

  dge_record_queue record_queue (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .police_valid     (police_valid),
    .police_type      (police_type),
    .police_record    (police_record),
    .buffer_open      (buffer_open),
    .buffer_free      (buffer_free),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_last       (write_last),
    .passed_valid     (passed_valid),
    .full_drop_valid  (full_drop_valid),
    .flush_drop_valid (flush_drop_valid),
    .event_type       (event_type)
  );

  // TYPE BUFFERS
  logic [15:0]  read_records;
  logic [3:0]   read_claim;
  logic [3:0]   read_enable;
  logic [1:0]   read_word;
  logic [255:0] read_data;
  logic [3:0]   read_retire;

  for (genvar t = 0; t < 4; t++) begin : g_type_buffer
    dge_type_buffer type_buffer (
      .clk          (clk_core),
      .rst          (rst_core),
      .dma_clk      (dma_clk),
      .rst_dma      (rst_dma),
      .scan_en      (scan_en),
      .write_valid  (write_valid[t]),
      .write_word   (write_word),
      .write_data   (write_data),
      .write_last   (write_last),
      .buffer_open  (buffer_open[t]),
      .buffer_free  (buffer_free[6*t +: 6]),
      .read_records (read_records[4*t +: 4]),
      .read_claim   (read_claim[t]),
      .read_enable  (read_enable[t]),
      .read_word    (read_word),
      .read_data    (read_data[64*t +: 64]),
      .read_retire  (read_retire[t])
    );
  end

  // DMA TRANSMIT
  dge_dma_tx dma_tx (
    .clk          (dma_clk),
    .rst          (rst_dma),
    .read_records (read_records),
    .read_claim   (read_claim),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .read_data    (read_data),
    .read_retire  (read_retire),
    .dma_tx_valid (dma_tx_valid),
    .dma_tx_type  (dma_tx_type),
    .dma_tx_last  (dma_tx_last),
    .dma_tx_data  (dma_tx_data),
    .dma_tx_ready (dma_tx_ready)
  );

  // REGISTER PORT
  logic        req_core;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        ack_core;
  logic [31:0] read_hold;

  dge_reg_port reg_port (
    .clk             (cfg_clk),
    .rst             (rst_cfg),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .req_core        (req_core),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .ack_core        (ack_core),
    .read_hold       (read_hold)
  );

  // REGISTERS AND COUNTERS
  dge_regs #(
    .FILTER_BANKS (FILTER_BANKS)
  ) regs (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .req_core          (req_core),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .ack_core          (ack_core),
    .read_hold         (read_hold),
    .map_active        (map_active),
    .key_active        (key_active),
    .type_enable       (type_enable),
    .window            (window),
    .rate              (rate),
    .depth             (depth),
    .aggregate_rate    (aggregate_rate),
    .aggregate_depth   (aggregate_depth),
    .digest_valid      (merge_valid),
    .disabled_valid    (disabled_valid),
    .disabled_type     (disabled_type),
    .hit_valid         (filter_valid & filter_hit),
    .hit_type          (filter_type),
    .bucket_drop_valid (bucket_drop_valid),
    .bucket_drop_type  (bucket_drop_type),
    .passed_valid      (passed_valid),
    .full_drop_valid   (full_drop_valid),
    .flush_drop_valid  (flush_drop_valid),
    .event_type        (event_type)
  );

endmodule
