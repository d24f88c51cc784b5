// HTTP/1.x header parser and field-name lookup engine.
module gallery_hdp #(
    parameter int SLOTS = 1
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // STREAM INPUT
    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic [6:0]   s_axis_tid,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // RECORD STREAM
    output logic [63:0]  m_rec_tdata,
    output logic [7:0]   m_rec_tkeep,
    output logic         m_rec_tvalid,
    input  logic         m_rec_tready,

    // VALUE STREAM
    output logic [127:0] m_val_tdata,
    output logic [15:0]  m_val_tkeep,
    output logic [6:0]   m_val_tid,
    output logic [11:0]  m_val_tuser,
    output logic         m_val_tlast,
    output logic         m_val_tvalid,
    input  logic         m_val_tready,

    // REGISTER PORT
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic         reg_err,
    output logic [31:0]  reg_rdata,

    // SCAN
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // RESETS
    logic core_rst;
    logic reg_rst;

    hdp_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst)
    );

    hdp_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .scan_mode (scan_mode),
        .rst       (reg_rst)
    );

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // FRONT END
    logic                          dict_init_done;
    logic                          flow_init_done;
    logic                          hold;
    logic [6:0]                    record_room;
    logic [7:0]                    value_room;
    logic                          clear_valid;
    logic [6:0]                    clear_flow;
    logic                          pass_valid;
    logic [6:0]                    pass_flow;
    logic [127:0]                  pass_bytes;
    logic [SLOTS-1:0]              name_valid;
    logic [SLOTS-1:0][31:0]        name_hash;
    logic [SLOTS-1:0][5:0]         name_length;
    logic [SLOTS-1:0][6:0]         name_line;
    logic [SLOTS-1:0]              name_split;
    logic [SLOTS-1:0][255:0]       name_bytes;
    logic [SLOTS-1:0][1:0]         name_field;
    logic [SLOTS:0]                item_valid;
    logic [SLOTS:0][1:0]           item_kind;
    logic [SLOTS:0][15:0]          item_keep;
    logic [SLOTS:0]                item_last;
    logic [SLOTS:0][6:0]           item_line;
    logic [SLOTS:0][50:0]          item_data;
    logic                          count_beat;
    logic                          count_pass_stall;
    logic                          count_wait_stall;
    logic                          count_output_stall;
    logic                          count_protocol_error;
    logic [1:0]                    count_opaque;
    logic [3:0]                    count_malformed;

    hdp_front_end #(
        .SLOTS (SLOTS)
    ) u_front (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tkeep         (s_axis_tkeep),
        .s_axis_tid           (s_axis_tid),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .dict_init_done       (dict_init_done),
        .hold                 (hold),
        .record_room          (record_room),
        .value_room           (value_room),
        .clear_valid          (clear_valid),
        .clear_flow           (clear_flow),
        .pass_valid           (pass_valid),
        .pass_flow            (pass_flow),
        .pass_bytes           (pass_bytes),
        .name_valid           (name_valid),
        .name_hash            (name_hash),
        .name_length          (name_length),
        .name_line            (name_line),
        .name_split           (name_split),
        .name_bytes           (name_bytes),
        .name_field           (name_field),
        .item_valid           (item_valid),
        .item_kind            (item_kind),
        .item_keep            (item_keep),
        .item_last            (item_last),
        .item_line            (item_line),
        .item_data            (item_data),
        .count_beat           (count_beat),
        .count_pass_stall     (count_pass_stall),
        .count_wait_stall     (count_wait_stall),
        .count_output_stall   (count_output_stall),
        .count_protocol_error (count_protocol_error),
        .count_opaque         (count_opaque),
        .count_malformed      (count_malformed),
        .flow_init_done       (flow_init_done)
    );

    // ARBITRATION AT P5
    logic                   advance;
    logic [SLOTS-1:0]       fetch_grant;
    logic [SLOTS-1:0]       lookup_grant;
    logic                   loader_req;
    logic                   loader_bank_use;
    logic [2:0]             loader_bank;
    logic [7:0]             loader_row;
    logic                   loader_we;
    logic [63:0]            loader_wdata;
    logic [3:0]             loader_macros;
    logic                   loader_grant;
    logic [7:0]             bank_request;
    logic [7:0]             bank_ce;
    logic [7:0]             bank_we;
    logic [7:0][7:0]        bank_addr;
    logic [63:0]            bank_wdata;
    logic [7:0][63:0]       bank_rdata;

    hdp_bank_arb #(
        .SLOTS (SLOTS)
    ) u_arb (
        .clk             (core_clk),
        .rst             (core_rst),
        .enable          (dict_init_done),
        .pass_valid      (pass_valid),
        .name_valid      (name_valid),
        .name_hash       (name_hash),
        .name_length     (name_length),
        .name_field      (name_field),
        .loader_req      (loader_req),
        .loader_bank_use (loader_bank_use),
        .loader_bank     (loader_bank),
        .loader_row      (loader_row),
        .loader_we       (loader_we),
        .loader_wdata    (loader_wdata),
        .loader_macros   (loader_macros),
        .hold            (hold),
        .fetch_grant     (fetch_grant),
        .lookup_grant    (lookup_grant),
        .loader_grant    (loader_grant),
        .bank_request    (bank_request),
        .bank_ce         (bank_ce),
        .bank_we         (bank_we),
        .bank_addr       (bank_addr),
        .bank_wdata      (bank_wdata)
    );

    assign advance = pass_valid & ~hold;

    // DICTIONARY
    hdp_dict u_dict (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .bank_request (bank_request),
        .bank_ce      (bank_ce),
        .bank_we      (bank_we),
        .bank_addr    (bank_addr),
        .bank_wdata   (bank_wdata),
        .bank_rdata   (bank_rdata),
        .init_done    (dict_init_done)
    );

    // LOOKUP AND NAME STORE
    logic [SLOTS-1:0]       store_read;
    logic [SLOTS-1:0][7:0]  store_row;
    logic [SLOTS-1:0]       name_equal;
    logic [SLOTS-1:0][1:0]  result_status;
    logic [SLOTS-1:0][9:0]  result_handler;
    logic                   loader_store_write;
    logic [3:0]             loader_store_macros;
    logic [1:0]             loader_store_base;
    logic [7:0]             loader_store_row;
    logic [255:0]           loader_store_bytes;

    hdp_lookup #(
        .SLOTS (SLOTS)
    ) u_lookup (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .lookup_grant   (lookup_grant),
        .name_hash      (name_hash),
        .name_length    (name_length),
        .name_split     (name_split),
        .bank_rdata     (bank_rdata),
        .store_read     (store_read),
        .store_row      (store_row),
        .name_equal     (name_equal),
        .result_status  (result_status),
        .result_handler (result_handler)
    );

    hdp_name_store #(
        .SLOTS (SLOTS)
    ) u_name_store (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .lookup_grant  (lookup_grant),
        .name_hash     (name_hash),
        .name_length   (name_length),
        .name_bytes    (name_bytes),
        .store_read    (store_read),
        .store_row     (store_row),
        .loader_write  (loader_store_write),
        .loader_macros (loader_store_macros),
        .loader_base   (loader_store_base),
        .loader_row    (loader_store_row),
        .loader_bytes  (loader_store_bytes),
        .name_equal    (name_equal)
    );

    // RECORDS
    logic [1:0] count_records;
    logic [1:0] count_hits;
    logic [1:0] count_misses;
    logic [1:0] count_tag_hits;
    logic [1:0] count_long;

    hdp_record #(
        .SLOTS (SLOTS)
    ) u_record (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .advance        (advance),
        .pass_flow      (pass_flow),
        .name_valid     (name_valid),
        .name_length    (name_length),
        .name_line      (name_line),
        .result_status  (result_status),
        .result_handler (result_handler),
        .m_rec_tdata    (m_rec_tdata),
        .m_rec_tkeep    (m_rec_tkeep),
        .m_rec_tvalid   (m_rec_tvalid),
        .m_rec_tready   (m_rec_tready),
        .record_room    (record_room),
        .count_records  (count_records),
        .count_hits     (count_hits),
        .count_misses   (count_misses),
        .count_tag_hits (count_tag_hits),
        .count_long     (count_long)
    );

    // VALUES
    logic [2:0] descriptor_bits;

    assign descriptor_bits = {bank_rdata[2][0], bank_rdata[1][0], bank_rdata[0][0]};

    hdp_value_out #(
        .SLOTS (SLOTS)
    ) u_value (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .advance         (advance),
        .pass_flow       (pass_flow),
        .pass_bytes      (pass_bytes),
        .name_valid      (name_valid),
        .name_line       (name_line),
        .name_field      (name_field),
        .item_valid      (item_valid),
        .item_kind       (item_kind),
        .item_keep       (item_keep),
        .item_last       (item_last),
        .item_line       (item_line),
        .item_data       (item_data),
        .fetch_grant     (fetch_grant),
        .descriptor_bits (descriptor_bits),
        .m_val_tdata     (m_val_tdata),
        .m_val_tkeep     (m_val_tkeep),
        .m_val_tid       (m_val_tid),
        .m_val_tuser     (m_val_tuser),
        .m_val_tlast     (m_val_tlast),
        .m_val_tvalid    (m_val_tvalid),
        .m_val_tready    (m_val_tready),
        .value_room      (value_room)
    );

    // REGISTERS AND LOADER
    hdp_regs #(
        .SLOTS (SLOTS)
    ) u_regs (
        .reg_clk              (reg_clk),
        .reg_rst              (reg_rst),
        .reg_req              (reg_req),
        .reg_we               (reg_we),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ack              (reg_ack),
        .reg_err              (reg_err),
        .reg_rdata            (reg_rdata),
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .core_ready           (dict_init_done & flow_init_done),
        .clear_valid          (clear_valid),
        .clear_flow           (clear_flow),
        .count_beat           (count_beat),
        .count_records        (count_records),
        .count_hits           (count_hits),
        .count_misses         (count_misses),
        .count_tag_hits       (count_tag_hits),
        .count_long           (count_long),
        .count_malformed      (count_malformed),
        .count_conflict_stall (hold),
        .count_pass_stall     (count_pass_stall),
        .count_wait_stall     (count_wait_stall),
        .count_output_stall   (count_output_stall),
        .count_protocol_error (count_protocol_error),
        .count_opaque         (count_opaque),
        .loader_req           (loader_req),
        .loader_bank_use      (loader_bank_use),
        .loader_bank          (loader_bank),
        .loader_row           (loader_row),
        .loader_we            (loader_we),
        .loader_wdata         (loader_wdata),
        .loader_macros        (loader_macros),
        .loader_grant         (loader_grant),
        .bank_rdata           (bank_rdata),
        .store_write          (loader_store_write),
        .store_macros         (loader_store_macros),
        .store_base           (loader_store_base),
        .store_row            (loader_store_row),
        .store_bytes          (loader_store_bytes)
    );

    logic unused_scan;
    assign unused_scan = ^scan_in;

endmodule
