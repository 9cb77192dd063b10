// Machakos-CUC: downlink C-plane/U-plane consistency checker. C-plane
// sections are sorted into one interval tree per stream and slot; every
// U-plane PRB is checked against the intervals that cover it, gets its beams
// and goes to the symbol memory, or is dropped and counted.
module cuc_top #(
    parameter N_SECTIONS = 24
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire         cp_tvalid,
    output wire         cp_tready,
    input  wire [63:0]  cp_tdata,

    input  wire         up_tvalid,
    output wire         up_tready,
    input  wire [255:0] up_tdata,
    input  wire [31:0]  up_tuser,
    input  wire         up_tlast,

    output wire         sm_valid,
    output wire [255:0] sm_data,
    output wire [4:0]   sm_bank,
    output wire [14:0]  sm_row,
    output wire [59:0]  sm_beam,
    output wire [23:0]  sm_re_beam,
    input  wire         sm_credit,
    output wire         sm_init,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_irq,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // resets
    wire core_reset_n;
    wire fab_reset_n;

    cuc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    cuc_reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_reset_n)
    );

    assign sm_init = ~core_reset_n;

    // The east register clears a cycle after sm_init rises, so it is masked
    // here to keep writes off the cycle in which the memory drops its credits.
    wire east_valid;

    assign sm_valid = east_valid & core_reset_n;

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

    // stream settings
    wire [63:0]  cfg_mu;
    wire [287:0] cfg_prb_count;
    wire [287:0] cfg_offset;
    wire         cfg_loaded;

    // C-plane events
    wire         cp_stored;
    wire         cp_event_valid;
    wire [3:0]   cp_event_reason;
    wire [5:0]   cp_event_count;

    // ingest to builder
    wire         desc_wr_valid;
    wire [2:0]   desc_wr_bank;
    wire [7:0]   desc_wr_row;
    wire [63:0]  desc_wr_data;
    wire         desc_wr_ready;
    wire         cutoff_valid;
    wire [5:0]   cutoff_index;
    wire [2:0]   pending_valid;
    wire [17:0]  pending_index;
    wire [11:0]  pending_slot;
    wire         build_valid;
    wire [5:0]   build_index;
    wire [3:0]   build_slot;
    wire [5:0]   build_count;
    wire         build_ready;
    wire         build_done_valid;
    wire [5:0]   build_done_index;

    // tree banks and tree state
    wire         tree_wr_req;
    wire [7:0]   tree_wr_row;
    wire [511:0] tree_wr_data;
    wire         tree_wr_grant;
    wire [63:0]  tree_ready;
    wire [255:0] tree_tag;
    wire [383:0] tree_count;
    wire         tree_release_valid;
    wire [5:0]   tree_release_index;
    wire [3:0]   tree_release_tag;

    // U-plane to tracker and mapper
    wire         credit_ok;
    wire         credit_take;
    wire         hdr_valid;
    wire         hdr_close;
    wire [4:0]   hdr_stream;
    wire [3:0]   hdr_slot;
    wire [3:0]   hdr_symbol;
    wire [8:0]   hdr_first_prb;
    wire [8:0]   hdr_count;
    wire         w_valid;
    wire         w_close;
    wire         w_first;
    wire [4:0]   w_stream;
    wire [3:0]   w_slot;
    wire [1:0]   w_mu;
    wire [3:0]   w_symbol;
    wire [8:0]   w_prb;
    wire [3:0]   w_reason;
    wire [59:0]  w_beam;
    wire [23:0]  w_re_beam;
    wire [19:0]  w_orders;
    wire [2:0]   w_norders;
    wire [255:0] w_data;
    wire [8:0]   w_allocated;

    // tracker to mapper and counters
    wire         prb_write;
    wire         prb_drop;
    wire         up_event_valid;
    wire [3:0]   up_event_reason;
    wire [4:0]   up_event_stream;
    wire [3:0]   up_event_slot;
    wire [3:0]   up_event_symbol;
    wire [8:0]   up_event_prb;
    wire [19:0]  up_event_orders;
    wire [2:0]   up_event_norders;
    wire         close_miss_valid;
    wire [8:0]   close_miss_count;
    wire         close_ignored;

    // clock-domain crossing
    wire         core_in_reset;
    wire         setting_request;
    wire [24:0]  setting_data;
    wire         setting_acknowledge;
    wire         setting_resend;
    wire         read_request;
    wire [4:0]   read_index;
    wire         read_acknowledge;
    wire [31:0]  read_value;
    wire [22:0]  read_detail;
    wire [15:2]  event_request;
    wire [15:2]  event_acknowledge;

    // C-plane
    cuc_cplane_ingest #(
        .N_SECTIONS (N_SECTIONS)
    ) u_ingest (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .cp_tvalid        (cp_tvalid),
        .cp_tready        (cp_tready),
        .cp_tdata         (cp_tdata),
        .cfg_prb_count    (cfg_prb_count),
        .cfg_offset       (cfg_offset),
        .cfg_loaded       (cfg_loaded),
        .cp_stored        (cp_stored),
        .cp_event_valid   (cp_event_valid),
        .cp_event_reason  (cp_event_reason),
        .cp_event_count   (cp_event_count),
        .desc_wr_valid    (desc_wr_valid),
        .desc_wr_bank     (desc_wr_bank),
        .desc_wr_row      (desc_wr_row),
        .desc_wr_data     (desc_wr_data),
        .desc_wr_ready    (desc_wr_ready),
        .cutoff_valid     (cutoff_valid),
        .cutoff_index     (cutoff_index),
        .pending_valid    (pending_valid),
        .pending_index    (pending_index),
        .pending_slot     (pending_slot),
        .build_valid      (build_valid),
        .build_index      (build_index),
        .build_slot       (build_slot),
        .build_count      (build_count),
        .build_ready      (build_ready),
        .build_done_valid (build_done_valid),
        .build_done_index (build_done_index),
        .tree_ready       (tree_ready),
        .tree_tag         (tree_tag)
    );

    cuc_tree_builder #(
        .N_SECTIONS (N_SECTIONS)
    ) u_builder (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .desc_wr_valid      (desc_wr_valid),
        .desc_wr_bank       (desc_wr_bank),
        .desc_wr_row        (desc_wr_row),
        .desc_wr_data       (desc_wr_data),
        .desc_wr_ready      (desc_wr_ready),
        .cutoff_valid       (cutoff_valid),
        .cutoff_index       (cutoff_index),
        .build_valid        (build_valid),
        .build_index        (build_index),
        .build_slot         (build_slot),
        .build_count        (build_count),
        .build_ready        (build_ready),
        .build_done_valid   (build_done_valid),
        .build_done_index   (build_done_index),
        .tree_wr_req        (tree_wr_req),
        .tree_wr_row        (tree_wr_row),
        .tree_wr_data       (tree_wr_data),
        .tree_wr_grant      (tree_wr_grant),
        .tree_ready         (tree_ready),
        .tree_tag           (tree_tag),
        .tree_count         (tree_count),
        .tree_release_valid (tree_release_valid),
        .tree_release_index (tree_release_index),
        .tree_release_tag   (tree_release_tag)
    );

    // U-plane
    cuc_uplane_checker #(
        .N_SECTIONS (N_SECTIONS)
    ) u_checker (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .up_tvalid     (up_tvalid),
        .up_tready     (up_tready),
        .up_tdata      (up_tdata),
        .up_tuser      (up_tuser),
        .up_tlast      (up_tlast),
        .cfg_loaded    (cfg_loaded),
        .cfg_prb_count (cfg_prb_count),
        .cfg_offset    (cfg_offset),
        .cfg_mu        (cfg_mu),
        .tree_ready    (tree_ready),
        .tree_tag      (tree_tag),
        .tree_count    (tree_count),
        .pending_valid (pending_valid),
        .pending_index (pending_index),
        .pending_slot  (pending_slot),
        .tree_wr_req   (tree_wr_req),
        .tree_wr_row   (tree_wr_row),
        .tree_wr_data  (tree_wr_data),
        .tree_wr_grant (tree_wr_grant),
        .credit_ok     (credit_ok),
        .credit_take   (credit_take),
        .hdr_valid     (hdr_valid),
        .hdr_close     (hdr_close),
        .hdr_stream    (hdr_stream),
        .hdr_slot      (hdr_slot),
        .hdr_symbol    (hdr_symbol),
        .hdr_first_prb (hdr_first_prb),
        .hdr_count     (hdr_count),
        .w_valid       (w_valid),
        .w_close       (w_close),
        .w_first       (w_first),
        .w_stream      (w_stream),
        .w_slot        (w_slot),
        .w_mu          (w_mu),
        .w_symbol      (w_symbol),
        .w_prb         (w_prb),
        .w_reason      (w_reason),
        .w_beam        (w_beam),
        .w_re_beam     (w_re_beam),
        .w_orders      (w_orders),
        .w_norders     (w_norders),
        .w_data        (w_data),
        .w_allocated   (w_allocated)
    );

    cuc_coverage_tracker u_tracker (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .hdr_valid          (hdr_valid),
        .hdr_close          (hdr_close),
        .hdr_stream         (hdr_stream),
        .hdr_slot           (hdr_slot),
        .hdr_symbol         (hdr_symbol),
        .hdr_first_prb      (hdr_first_prb),
        .hdr_count          (hdr_count),
        .w_valid            (w_valid),
        .w_close            (w_close),
        .w_first            (w_first),
        .w_stream           (w_stream),
        .w_slot             (w_slot),
        .w_symbol           (w_symbol),
        .w_prb              (w_prb),
        .w_reason           (w_reason),
        .w_orders           (w_orders),
        .w_norders          (w_norders),
        .w_allocated        (w_allocated),
        .prb_write          (prb_write),
        .prb_drop           (prb_drop),
        .up_event_valid     (up_event_valid),
        .up_event_reason    (up_event_reason),
        .up_event_stream    (up_event_stream),
        .up_event_slot      (up_event_slot),
        .up_event_symbol    (up_event_symbol),
        .up_event_prb       (up_event_prb),
        .up_event_orders    (up_event_orders),
        .up_event_norders   (up_event_norders),
        .close_miss_valid   (close_miss_valid),
        .close_miss_count   (close_miss_count),
        .close_ignored      (close_ignored),
        .tree_release_valid (tree_release_valid),
        .tree_release_index (tree_release_index),
        .tree_release_tag   (tree_release_tag)
    );

    cuc_grid_mapper u_mapper (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .w_valid     (w_valid),
        .w_close     (w_close),
        .w_stream    (w_stream),
        .w_slot      (w_slot),
        .w_mu        (w_mu),
        .w_symbol    (w_symbol),
        .w_prb       (w_prb),
        .w_data      (w_data),
        .w_beam      (w_beam),
        .w_re_beam   (w_re_beam),
        .prb_write   (prb_write),
        .prb_drop    (prb_drop),
        .credit_take (credit_take),
        .credit_ok   (credit_ok),
        .sm_valid    (east_valid),
        .sm_data     (sm_data),
        .sm_bank     (sm_bank),
        .sm_row      (sm_row),
        .sm_beam     (sm_beam),
        .sm_re_beam  (sm_re_beam),
        .sm_credit   (sm_credit)
    );

    // counters and settings, core side
    cuc_counters u_counters (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .cp_stored           (cp_stored),
        .cp_event_valid      (cp_event_valid),
        .cp_event_reason     (cp_event_reason),
        .cp_event_count      (cp_event_count),
        .up_event_valid      (up_event_valid),
        .up_event_reason     (up_event_reason),
        .up_event_stream     (up_event_stream),
        .up_event_slot       (up_event_slot),
        .up_event_symbol     (up_event_symbol),
        .up_event_prb        (up_event_prb),
        .up_event_orders     (up_event_orders),
        .up_event_norders    (up_event_norders),
        .close_miss_valid    (close_miss_valid),
        .close_miss_count    (close_miss_count),
        .close_ignored       (close_ignored),
        .cfg_mu              (cfg_mu),
        .cfg_prb_count       (cfg_prb_count),
        .cfg_offset          (cfg_offset),
        .cfg_loaded          (cfg_loaded),
        .core_in_reset       (core_in_reset),
        .setting_request     (setting_request),
        .setting_data        (setting_data),
        .setting_acknowledge (setting_acknowledge),
        .setting_resend      (setting_resend),
        .read_request        (read_request),
        .read_index          (read_index),
        .read_acknowledge    (read_acknowledge),
        .read_value          (read_value),
        .read_detail         (read_detail),
        .event_request       (event_request),
        .event_acknowledge   (event_acknowledge)
    );

    // AHB-Lite registers, fabric side
    cuc_regs #(
        .N_SECTIONS (N_SECTIONS)
    ) u_regs (
        .clk                 (fab_clk),
        .rst_n               (fab_reset_n),
        .scan_en             (scan_en),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_irq             (ahb_irq),
        .core_in_reset       (core_in_reset),
        .cfg_loaded          (cfg_loaded),
        .setting_request     (setting_request),
        .setting_data        (setting_data),
        .setting_acknowledge (setting_acknowledge),
        .setting_resend      (setting_resend),
        .read_request        (read_request),
        .read_index          (read_index),
        .read_acknowledge    (read_acknowledge),
        .read_value          (read_value),
        .read_detail         (read_detail),
        .event_request       (event_request),
        .event_acknowledge   (event_acknowledge)
    );

endmodule
