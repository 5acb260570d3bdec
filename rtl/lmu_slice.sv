// Tolosa-LMU cache slice

module lmu_slice
  import lmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // access
  input  logic                         acc_valid,
  input  logic                         acc_store,
  input  logic                         acc_half,
  input  logic [SET_BITS-1:0]          acc_set,
  input  logic [TAG_BITS-1:0]          acc_tag,
  input  logic [ID_BITS-1:0]           acc_id,
  input  logic [LANES-1:0]             acc_lanes,
  input  logic [HALF_LINE_BITS-1:0]    acc_data,
  output logic                         acc_credit,

  // response
  output logic                         rsp_valid,
  output logic [ID_BITS-1:0]           rsp_id,
  output logic [LANES-1:0]             rsp_lanes,
  output logic [HALF_LINE_BITS-1:0]    rsp_data,
  input  logic                         rsp_grant,

  // fill request
  output logic                         miss_valid,
  output logic [SET_BITS-1:0]          miss_set,
  output logic [TAG_BITS-1:0]          miss_tag,
  output logic                         miss_half,
  input  logic                         miss_grant,

  // write-back
  output logic                         wb_valid,
  output logic                         wb_beat,
  output logic [SET_BITS-1:0]          wb_set,
  output logic [TAG_BITS-1:0]          wb_tag,
  output logic                         wb_half,
  output logic [BEAT_BITS-1:0]         wb_data,
  input  logic                         wb_grant,

  // fill
  input  logic                         fill_valid,
  input  logic                         fill_beat,
  input  logic [BEAT_BITS-1:0]         fill_data,

  // control
  input  logic                         flush_req,
  input  logic                         bist_start,
  output logic                         flush_done,
  output logic                         bist_done,
  output logic                         bist_fail,
  output logic                         idle,

  // scan
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // queue to lookup
  logic                          next_valid;
  logic                          next_store;
  logic                          next_half;
  logic [SET_BITS-1:0]           next_set;
  logic [TAG_BITS-1:0]           next_tag;
  logic [ID_BITS-1:0]            next_id;
  logic [LANES-1:0]              next_lanes;
  logic [HALF_LINE_BITS-1:0]     head_data;
  logic                          queue_empty;
  logic                          lookup_valid;
  logic                          pop;
  logic                          lookup_enable;

  // set state
  logic [SET_BITS-1:0]           read_set;
  logic [WAYS-1:0][TAG_BITS-1:0] read_tag;
  logic [WAYS-1:0][1:0]          read_valid;
  logic [WAYS-1:0][1:0]          read_dirty;
  logic [WAY_BITS-1:0]           read_pointer;
  logic                          lookup_write;
  logic [SET_BITS-1:0]           lookup_write_set;
  logic [WAYS-1:0][TAG_BITS-1:0] lookup_write_tag;
  logic [WAYS-1:0][1:0]          lookup_write_valid;
  logic [WAYS-1:0][1:0]          lookup_write_dirty;
  logic [WAY_BITS-1:0]           lookup_write_pointer;
  logic                          miss_write;
  logic [SET_BITS-1:0]           miss_write_set;
  logic [WAYS-1:0][TAG_BITS-1:0] miss_write_tag;
  logic [WAYS-1:0][1:0]          miss_write_valid;
  logic [WAYS-1:0][1:0]          miss_write_dirty;
  logic [WAY_BITS-1:0]           miss_write_pointer;
  logic [SET_BITS-1:0]           miss_read_set;
  logic                          clear_all;

  // response path
  logic                          read_ok;
  logic                          read_waiting;
  logic                          read_start;
  logic [ID_BITS-1:0]            read_id;
  logic [LANES-1:0]              read_lanes;
  logic [HALF_LINE_BITS-1:0]     read_data;

  // SRAM drivers
  logic                          lookup_own;
  logic [SRAMS-1:0]              lookup_chip_enable;
  logic                          lookup_write_enable;
  logic [SRAM_ADDR_BITS-1:0]     lookup_address;
  logic [LANES-1:0]              lookup_lanes;
  logic [SRAMS-1:0]              miss_chip_enable;
  logic                          miss_write_enable;
  logic [SRAM_ADDR_BITS-1:0]     miss_address;
  logic                          fill_write;

  // park
  logic                          park;
  logic [SET_BITS-1:0]           park_set;
  logic                          park_half;
  logic [TAG_BITS-1:0]           park_tag;
  logic [WAY_BITS-1:0]           park_way;
  logic                          park_allocate;
  logic                          park_fill;
  logic [TAG_BITS-1:0]           park_victim_tag;
  logic [1:0]                    park_victim_dirty;
  logic                          miss_busy;
  logic                          flushed;
  logic                          pipeline_empty;

  // memory test
  logic                          bist_active;
  logic [2:0]                    bist_sram;
  logic                          bist_write_enable;
  logic [SRAM_ADDR_BITS-1:0]     bist_address;
  logic                          bist_write_value;

  lmu_slice_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .acc_valid    (acc_valid),
    .acc_store    (acc_store),
    .acc_half     (acc_half),
    .acc_set      (acc_set),
    .acc_tag      (acc_tag),
    .acc_id       (acc_id),
    .acc_lanes    (acc_lanes),
    .acc_data     (acc_data),
    .lookup_valid (lookup_valid),
    .pop          (pop),
    .next_valid   (next_valid),
    .next_store   (next_store),
    .next_half    (next_half),
    .next_set     (next_set),
    .next_tag     (next_tag),
    .next_id      (next_id),
    .next_lanes   (next_lanes),
    .head_data    (head_data),
    .empty        (queue_empty)
  );

  // Lookup waits while a miss, a flush or the memory test owns the SRAMs
  assign lookup_enable = ~miss_busy & ~bist_active;

  // Read the set of the next access, or the one the miss unit works on
  assign read_set = miss_busy ? miss_read_set : next_set;

  lmu_slice_tags u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_set      (read_set),
    .read_tag      (read_tag),
    .read_valid    (read_valid),
    .read_dirty    (read_dirty),
    .read_pointer  (read_pointer),
    .write_enable  (lookup_write | miss_write),
    .write_set     (miss_busy ? miss_write_set : lookup_write_set),
    .write_tag     (miss_busy ? miss_write_tag : lookup_write_tag),
    .write_valid   (miss_busy ? miss_write_valid : lookup_write_valid),
    .write_dirty   (miss_busy ? miss_write_dirty : lookup_write_dirty),
    .write_pointer (miss_busy ? miss_write_pointer : lookup_write_pointer),
    .clear_all     (clear_all)
  );

  lmu_slice_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (lookup_enable),
    .next_valid        (next_valid),
    .next_store        (next_store),
    .next_half         (next_half),
    .next_set          (next_set),
    .next_tag          (next_tag),
    .next_id           (next_id),
    .next_lanes        (next_lanes),
    .lookup_valid      (lookup_valid),
    .pop               (pop),
    .credit            (acc_credit),
    .read_tag          (read_tag),
    .read_valid        (read_valid),
    .read_dirty        (read_dirty),
    .read_pointer      (read_pointer),
    .state_write       (lookup_write),
    .state_set         (lookup_write_set),
    .state_tag         (lookup_write_tag),
    .state_valid       (lookup_write_valid),
    .state_dirty       (lookup_write_dirty),
    .state_pointer     (lookup_write_pointer),
    .read_ok           (read_ok),
    .read_start        (read_start),
    .read_id           (read_id),
    .read_lanes        (read_lanes),
    .sram_own          (lookup_own),
    .sram_chip_enable  (lookup_chip_enable),
    .sram_write_enable (lookup_write_enable),
    .sram_address      (lookup_address),
    .merge_lanes       (lookup_lanes),
    .park              (park),
    .park_set          (park_set),
    .park_half         (park_half),
    .park_tag          (park_tag),
    .park_way          (park_way),
    .park_allocate     (park_allocate),
    .park_fill         (park_fill),
    .park_victim_tag   (park_victim_tag),
    .park_victim_dirty (park_victim_dirty)
  );

  // Start a flush only with nothing queued, in lookup or arriving
  assign pipeline_empty = queue_empty & ~lookup_valid & ~acc_valid;

  lmu_slice_miss u_miss (
    .clk               (clk),
    .rst_n             (rst_n),
    .park              (park),
    .park_set          (park_set),
    .park_half         (park_half),
    .park_tag          (park_tag),
    .park_way          (park_way),
    .park_allocate     (park_allocate),
    .park_fill         (park_fill),
    .park_victim_tag   (park_victim_tag),
    .park_victim_dirty (park_victim_dirty),
    .flush_req         (flush_req),
    .pipeline_empty    (pipeline_empty),
    .flushed           (flushed),
    .busy              (miss_busy),
    .read_set          (miss_read_set),
    .read_tag          (read_tag),
    .read_valid        (read_valid),
    .read_dirty        (read_dirty),
    .read_pointer      (read_pointer),
    .state_write       (miss_write),
    .state_set         (miss_write_set),
    .state_tag         (miss_write_tag),
    .state_valid       (miss_write_valid),
    .state_dirty       (miss_write_dirty),
    .state_pointer     (miss_write_pointer),
    .clear_all         (clear_all),
    .read_waiting      (read_waiting),
    .read_data         (read_data),
    .sram_chip_enable  (miss_chip_enable),
    .sram_write_enable (miss_write_enable),
    .sram_address      (miss_address),
    .fill_write        (fill_write),
    .miss_valid        (miss_valid),
    .miss_set          (miss_set),
    .miss_tag          (miss_tag),
    .miss_half         (miss_half),
    .miss_grant        (miss_grant),
    .fill_valid        (fill_valid),
    .fill_beat         (fill_beat),
    .wb_valid          (wb_valid),
    .wb_beat           (wb_beat),
    .wb_set            (wb_set),
    .wb_tag            (wb_tag),
    .wb_half           (wb_half),
    .wb_data           (wb_data),
    .wb_grant          (wb_grant)
  );

  lmu_slice_response u_response (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_start   (read_start),
    .read_id      (read_id),
    .read_lanes   (read_lanes),
    .read_data    (read_data),
    .read_ok      (read_ok),
    .read_waiting (read_waiting),
    .rsp_valid    (rsp_valid),
    .rsp_id       (rsp_id),
    .rsp_lanes    (rsp_lanes),
    .rsp_data     (rsp_data),
    .rsp_grant    (rsp_grant)
  );

  lmu_slice_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .read_data    (read_data),
    .active       (bist_active),
    .sram_select  (bist_sram),
    .write_enable (bist_write_enable),
    .address      (bist_address),
    .write_value  (bist_write_value),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  lmu_slice_datapath u_datapath (
    .clk                 (clk),
    .scan_en             (scan_en),
    .lookup_own          (lookup_own),
    .lookup_chip_enable  (lookup_chip_enable),
    .lookup_write_enable (lookup_write_enable),
    .lookup_address      (lookup_address),
    .lookup_lanes        (lookup_lanes),
    .store_data          (head_data),
    .miss_chip_enable    (miss_chip_enable),
    .miss_write_enable   (miss_write_enable),
    .miss_address        (miss_address),
    .fill_write          (fill_write),
    .fill_data           (fill_data),
    .bist_active         (bist_active),
    .bist_sram           (bist_sram),
    .bist_write_enable   (bist_write_enable),
    .bist_address        (bist_address),
    .bist_write_value    (bist_write_value),
    .read_data           (read_data)
  );

  // Report completion and emptiness
  assign flush_done = flushed & queue_empty;
  assign idle = queue_empty & ~lookup_valid & (~miss_busy | flushed) & ~rsp_valid & ~read_waiting & ~wb_valid & ~bist_active;

  // Tie the chain outputs low until the layout stitches the chains
  assign scan_out = '0;

  // the memory test starts on a quiet slice
  assert property (@(posedge clk) rst_n !== 1'b1 || !bist_start || (!lookup_valid && !miss_busy));

endmodule
