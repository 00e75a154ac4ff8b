module tpf
  import tpf_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic         clk_mc,
  input  logic         rst_mc_n,
  input  logic         clk_mesh,
  input  logic         rst_mesh_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         mesh_miss_valid,
  input  logic [39:0]  mesh_miss_addr,
  output logic         mesh_miss_ready,

  output logic         mc_pf_valid,
  output logic [39:0]  mc_pf_addr,
  input  logic         mc_pf_ready,

  output logic         mc_md_valid,
  output logic         mc_md_write,
  output logic [3:0]   mc_md_tag,
  output logic [39:0]  mc_md_addr,
  output logic [511:0] mc_md_wdata,
  input  logic         mc_md_ready,
  input  logic [5:0]   mc_dq_level,

  input  logic         mc_rd_valid,
  input  logic [3:0]   mc_rd_tag,
  input  logic [511:0] mc_rd_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // clocks
  logic clk_mc_core;
  logic clk_mesh_core;
  logic clk_fab_core;

  tpf_clock_mux u_clock_mux_mc (
    .clk_func  (clk_mc),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_mc_core)
  );

  tpf_clock_mux u_clock_mux_mesh (
    .clk_func  (clk_mesh),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_mesh_core)
  );

  tpf_clock_mux u_clock_mux_fab (
    .clk_func  (clk_fab),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_fab_core)
  );

  // domain resets
  logic rst_mc_sync_n;
  logic rst_fab_sync_n;

  tpf_reset_sync u_reset_sync_mc (
    .clk       (clk_mc_core),
    .rst_in_n  (rst_mc_n),
    .test_mode (test_mode),
    .rst_out_n (rst_mc_sync_n)
  );

  tpf_reset_sync u_reset_sync_fab (
    .clk       (clk_fab_core),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fab_sync_n)
  );

  // configuration and status
  config_t               cfg;
  logic [COUNTERS-1:0]   events;
  logic                  sampler_init_busy;
  logic                  cache_init_busy;
  logic                  quiet;
  logic                  dirty_any;
  logic                  scheduler_idle;
  logic                  backing_idle;
  logic                  md_idle;
  logic                  region_restart;
  logic                  pack_valid;

  // a full line offered by the packer is metadata work as well
  assign md_idle = ~dirty_any & ~pack_valid & scheduler_idle & backing_idle;

  tpf_config u_config (
    .clk_fab        (clk_fab_core),
    .clk_mc         (clk_mc_core),
    .rst_fab_n      (rst_fab_n),
    .rst_mc_n       (rst_mc_n),
    .rst_fab_sync_n (rst_fab_sync_n),
    .rst_mc_sync_n  (rst_mc_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .cfg            (cfg),
    .region_restart (region_restart),
    .events         (events),
    .init_busy      (sampler_init_busy | cache_init_busy),
    .quiet          (quiet),
    .md_idle        (md_idle)
  );

  // ingress fifo
  logic        miss_valid;
  logic [39:0] miss_addr;

  tpf_ingress_fifo u_ingress (
    .clk_mesh        (clk_mesh_core),
    .clk_mc          (clk_mc_core),
    .rst_mesh_n      (rst_mesh_n),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .mesh_miss_valid (mesh_miss_valid),
    .mesh_miss_addr  (mesh_miss_addr),
    .mesh_miss_ready (mesh_miss_ready),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr)
  );

  assign events[EVENT_MISSES] = miss_valid;

  // history packer
  logic                 hist_position_valid;
  logic [25:0]          hist_position;
  logic [21:0]          open_line;
  logic [4:0]           open_generation;
  logic                 wrapped;
  logic [21:0]          pack_line;
  logic [511:0]         pack_data;
  logic                 pack_ready;
  logic                 write_push_valid;
  logic [21:0]          write_push_line;
  logic                 write_push_ready;

  // recording waits for the startup sweep
  config_t cfg_record;

  always_comb begin
    cfg_record = cfg;
    cfg_record.record_enable = cfg.record_enable & ~sampler_init_busy & ~cache_init_busy & ~region_restart;
  end

  tpf_history_packer u_packer (
    .clk                 (clk_mc_core),
    .rst_n               (rst_mc_sync_n),
    .scan_en             (scan_en),
    .cfg                 (cfg_record),
    .restart             (region_restart),
    .miss_valid          (miss_valid),
    .miss_addr           (miss_addr),
    .hist_position_valid (hist_position_valid),
    .hist_position       (hist_position),
    .open_line           (open_line),
    .open_generation     (open_generation),
    .wrapped             (wrapped),
    .pack_valid          (pack_valid),
    .pack_line           (pack_line),
    .pack_data           (pack_data),
    .pack_ready          (pack_ready),
    .write_push_valid    (write_push_valid),
    .write_push_line     (write_push_line),
    .write_push_ready    (write_push_ready),
    .event_line_lost     (events[EVENT_LINES_LOST])
  );

  // sampler and index cache
  logic                 confirm_hit;
  logic                 swap_valid;
  logic [10:0]          swap_set;
  index_entry_t         swap_entry;
  logic                 swap_ready;
  logic                 swap_accept;
  logic                 lookup_valid;
  logic                 lookup_hit;
  logic [25:0]          lookup_pointer;
  logic [39:0]          lookup_addr;
  logic                 bucket_request_valid;
  logic [10:0]          bucket_request_set;
  logic [11:0]          bucket_request_tag;
  index_entry_t         bucket_request_victim;
  logic                 bucket_request_stale;
  logic                 bucket_request_ready;
  logic                 eviction_valid;
  logic [10:0]          eviction_set;
  index_entry_t         eviction_entry;
  logic                 eviction_ready;
  logic                 update_valid;
  logic [10:0]          update_set;

  tpf_sampler u_sampler (
    .clk                   (clk_mc_core),
    .rst_n                 (rst_mc_sync_n),
    .scan_en               (scan_en),
    .cfg                   (cfg),
    .restart               (region_restart),
    .miss_valid            (miss_valid),
    .miss_addr             (miss_addr),
    .confirm_hit           (confirm_hit),
    .hist_position_valid   (hist_position_valid),
    .hist_position         (hist_position),
    .swap_valid            (swap_valid),
    .swap_set              (swap_set),
    .swap_entry            (swap_entry),
    .swap_ready            (swap_ready),
    .swap_accept           (swap_accept),
    .lookup_valid          (lookup_valid),
    .lookup_hit            (lookup_hit),
    .lookup_pointer        (lookup_pointer),
    .lookup_addr           (lookup_addr),
    .bucket_request_valid  (bucket_request_valid),
    .bucket_request_set    (bucket_request_set),
    .bucket_request_tag    (bucket_request_tag),
    .bucket_request_victim (bucket_request_victim),
    .bucket_request_stale  (bucket_request_stale),
    .bucket_request_ready  (bucket_request_ready),
    .eviction_valid        (eviction_valid),
    .eviction_set          (eviction_set),
    .eviction_entry        (eviction_entry),
    .eviction_ready        (eviction_ready),
    .update_valid          (update_valid),
    .update_set            (update_set),
    .init_busy             (sampler_init_busy),
    .event_lookup          (events[EVENT_LOOKUPS]),
    .event_index_hit       (events[EVENT_INDEX_HITS]),
    .event_displaced       (events[EVENT_LOOKUPS_DISPLACED]),
    .event_sample_dropped  (events[EVENT_SAMPLES_DROPPED])
  );

  // metadata cache
  logic [511:0]         result_data;
  logic                 alloc_valid;
  logic [21:0]          alloc_line;
  logic [3:0]           alloc_offset;
  logic                 md_miss_valid;
  logic [21:0]          md_miss_line;
  logic [3:0]           md_miss_offset;
  logic [39:0]          md_miss_addr;
  logic                 fill_valid;
  logic [21:0]          fill_line;
  logic [511:0]         return_data;
  logic                 wb_valid;
  logic [21:0]          wb_line;
  logic                 wb_ready;
  logic                 wb_data_valid;
  logic                 chain_valid;
  logic [21:0]          chain_line;
  logic [3:0]           chain_stream;
  logic                 chain_ready;
  logic                 chain_result_valid;
  logic                 chain_result_hit;
  logic [3:0]           chain_result_stream;
  logic [21:0]          chain_result_line;

  tpf_metadata_cache u_cache (
    .clk                 (clk_mc_core),
    .rst_n               (rst_mc_sync_n),
    .scan_en             (scan_en),
    .restart             (region_restart),
    .lookup_valid        (lookup_valid),
    .lookup_hit          (lookup_hit),
    .lookup_pointer      (lookup_pointer),
    .lookup_addr         (lookup_addr),
    .open_line           (open_line),
    .result_data         (result_data),
    .alloc_valid         (alloc_valid),
    .alloc_line          (alloc_line),
    .alloc_offset        (alloc_offset),
    .md_miss_valid       (md_miss_valid),
    .md_miss_line        (md_miss_line),
    .md_miss_offset      (md_miss_offset),
    .md_miss_addr        (md_miss_addr),
    .fill_valid          (fill_valid),
    .fill_line           (fill_line),
    .fill_data           (return_data),
    .pack_valid          (pack_valid),
    .pack_line           (pack_line),
    .pack_data           (pack_data),
    .pack_ready          (pack_ready),
    .wb_valid            (wb_valid),
    .wb_line             (wb_line),
    .wb_ready            (wb_ready),
    .wb_data_valid       (wb_data_valid),
    .chain_valid         (chain_valid),
    .chain_line          (chain_line),
    .chain_stream        (chain_stream),
    .chain_ready         (chain_ready),
    .chain_result_valid  (chain_result_valid),
    .chain_result_hit    (chain_result_hit),
    .chain_result_stream (chain_result_stream),
    .chain_result_line   (chain_result_line),
    .init_busy           (cache_init_busy),
    .dirty_any           (dirty_any),
    .event_md_hit        (events[EVENT_MD_LOOKUP_HITS]),
    .event_md_dropped    (events[EVENT_MD_LOOKUPS_DROPPED])
  );

  // metadata scheduler
  logic                 fill_alloc_valid;
  logic [3:0]           fill_alloc_offset;
  logic [39:0]          fill_alloc_addr;
  logic                 fill_chain_valid;
  logic [3:0]           fill_chain_stream;
  logic                 chain_miss_valid;
  logic [21:0]          chain_miss_line;
  logic [3:0]           chain_miss_stream;
  logic                 chain_miss_accept;
  logic                 bucket_read_valid;
  logic [39:0]          bucket_read_addr;
  logic                 bucket_read_buffer;
  logic                 bucket_read_ready;
  logic                 bucket_write_valid;
  logic [39:0]          bucket_write_addr;
  logic                 bucket_write_buffer;
  logic [511:0]         bucket_write_data;
  logic                 bucket_write_ready;
  logic                 bucket_write_done;
  logic                 bucket_return_valid;
  logic                 bucket_return_buffer;

  tpf_md_scheduler u_scheduler (
    .clk                  (clk_mc_core),
    .rst_n                (rst_mc_sync_n),
    .scan_en              (scan_en),
    .cfg                  (cfg),
    .mc_md_valid          (mc_md_valid),
    .mc_md_write          (mc_md_write),
    .mc_md_tag            (mc_md_tag),
    .mc_md_addr           (mc_md_addr),
    .mc_md_wdata          (mc_md_wdata),
    .mc_md_ready          (mc_md_ready),
    .mc_dq_level          (mc_dq_level),
    .mc_rd_valid          (mc_rd_valid),
    .mc_rd_tag            (mc_rd_tag),
    .mc_rd_data           (mc_rd_data),
    .md_miss_valid        (md_miss_valid),
    .md_miss_line         (md_miss_line),
    .md_miss_offset       (md_miss_offset),
    .md_miss_addr         (md_miss_addr),
    .chain_miss_valid     (chain_miss_valid),
    .chain_miss_line      (chain_miss_line),
    .chain_miss_stream    (chain_miss_stream),
    .chain_miss_accept    (chain_miss_accept),
    .return_data          (return_data),
    .fill_valid           (fill_valid),
    .fill_line            (fill_line),
    .fill_alloc_valid     (fill_alloc_valid),
    .fill_alloc_offset    (fill_alloc_offset),
    .fill_alloc_addr      (fill_alloc_addr),
    .fill_chain_valid     (fill_chain_valid),
    .fill_chain_stream    (fill_chain_stream),
    .pack_valid           (pack_valid),
    .write_push_valid     (write_push_valid),
    .write_push_line      (write_push_line),
    .write_push_ready     (write_push_ready),
    .wb_valid             (wb_valid),
    .wb_line              (wb_line),
    .wb_ready             (wb_ready),
    .wb_data_valid        (wb_data_valid),
    .wb_data              (result_data),
    .bucket_read_valid    (bucket_read_valid),
    .bucket_read_addr     (bucket_read_addr),
    .bucket_read_buffer   (bucket_read_buffer),
    .bucket_read_ready    (bucket_read_ready),
    .bucket_write_valid   (bucket_write_valid),
    .bucket_write_addr    (bucket_write_addr),
    .bucket_write_buffer  (bucket_write_buffer),
    .bucket_write_data    (bucket_write_data),
    .bucket_write_ready   (bucket_write_ready),
    .bucket_write_done    (bucket_write_done),
    .bucket_return_valid  (bucket_return_valid),
    .bucket_return_buffer (bucket_return_buffer),
    .quiet                (quiet),
    .idle                 (scheduler_idle),
    .event_md_read        (events[EVENT_MD_READS]),
    .event_md_write       (events[EVENT_MD_WRITES]),
    .event_return_dropped (events[EVENT_RETURNS_DROPPED]),
    .event_yield          (events[EVENT_YIELD_CYCLES]),
    .event_md_miss_dropped (events[EVENT_MD_MISSES_DROPPED])
  );

  // index backing
  tpf_index_backing u_backing (
    .clk                   (clk_mc_core),
    .rst_n                 (rst_mc_sync_n),
    .scan_en               (scan_en),
    .cfg                   (cfg),
    .bucket_request_valid  (bucket_request_valid),
    .bucket_request_set    (bucket_request_set),
    .bucket_request_tag    (bucket_request_tag),
    .bucket_request_victim (bucket_request_victim),
    .bucket_request_stale  (bucket_request_stale),
    .bucket_request_ready  (bucket_request_ready),
    .eviction_valid        (eviction_valid),
    .eviction_set          (eviction_set),
    .eviction_entry        (eviction_entry),
    .eviction_ready        (eviction_ready),
    .update_valid          (update_valid),
    .update_set            (update_set),
    .swap_valid            (swap_valid),
    .swap_set              (swap_set),
    .swap_entry            (swap_entry),
    .swap_ready            (swap_ready),
    .swap_accept           (swap_accept),
    .bucket_read_valid     (bucket_read_valid),
    .bucket_read_addr      (bucket_read_addr),
    .bucket_read_buffer    (bucket_read_buffer),
    .bucket_read_ready     (bucket_read_ready),
    .bucket_write_valid    (bucket_write_valid),
    .bucket_write_addr     (bucket_write_addr),
    .bucket_write_buffer   (bucket_write_buffer),
    .bucket_write_data     (bucket_write_data),
    .bucket_write_ready    (bucket_write_ready),
    .bucket_write_done     (bucket_write_done),
    .bucket_return_valid   (bucket_return_valid),
    .bucket_return_buffer  (bucket_return_buffer),
    .return_data           (return_data),
    .idle                  (backing_idle),
    .event_index_dropped   (events[EVENT_INDEX_DROPPED])
  );

  // replay engine
  tpf_replay_engine #(
    .STREAMS (STREAMS)
  ) u_replay (
    .clk                       (clk_mc_core),
    .rst_n                     (rst_mc_sync_n),
    .scan_en                   (scan_en),
    .cfg                       (cfg),
    .miss_valid                (miss_valid),
    .miss_addr                 (miss_addr),
    .confirm_hit               (confirm_hit),
    .result_data               (result_data),
    .alloc_valid               (alloc_valid),
    .alloc_line                (alloc_line),
    .alloc_offset              (alloc_offset),
    .return_data               (return_data),
    .fill_line                 (fill_line),
    .fill_alloc_valid          (fill_alloc_valid),
    .fill_alloc_offset         (fill_alloc_offset),
    .fill_alloc_addr           (fill_alloc_addr),
    .fill_chain_valid          (fill_chain_valid),
    .fill_chain_stream         (fill_chain_stream),
    .chain_valid               (chain_valid),
    .chain_line                (chain_line),
    .chain_stream              (chain_stream),
    .chain_ready               (chain_ready),
    .chain_result_valid        (chain_result_valid),
    .chain_result_hit          (chain_result_hit),
    .chain_result_stream       (chain_result_stream),
    .chain_result_line         (chain_result_line),
    .chain_miss_valid          (chain_miss_valid),
    .chain_miss_line           (chain_miss_line),
    .chain_miss_stream         (chain_miss_stream),
    .chain_miss_accept         (chain_miss_accept),
    .open_line                 (open_line),
    .open_generation           (open_generation),
    .wrapped                   (wrapped),
    .mc_pf_valid               (mc_pf_valid),
    .mc_pf_addr                (mc_pf_addr),
    .mc_pf_ready               (mc_pf_ready),
    .event_allocation          (events[EVENT_ALLOCATIONS]),
    .event_allocation_dropped  (events[EVENT_ALLOCATIONS_DROPPED]),
    .event_prefetch            (events[EVENT_PREFETCHES])
  );

endmodule
