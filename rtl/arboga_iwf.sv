// Arboga-IWF slice top: GTP-U termination and VXLAN encapsulation
module arboga_iwf #(
    parameter int PARSE_WINDOW_BYTES = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mgmt_clk,
    input  logic         mgmt_rst_n,

    input  logic [511:0] in_data,
    input  logic         in_valid,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [5:0]   in_empty,
    output logic         in_ready,

    output logic [511:0] out_data,
    output logic         out_valid,
    output logic         out_sop,
    output logic         out_eop,
    output logic [5:0]   out_empty,
    output logic [1:0]   out_disp,
    input  logic         out_ready,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic core_reset;
    logic mgmt_reset;

    // parser to FIFO, beat stream
    logic         beat_valid;
    logic [511:0] beat_data;
    logic         beat_sop;
    logic         beat_eop;
    logic [5:0]   beat_empty;
    logic         beat_abort;

    // parser to lookup, one key a frame
    logic         key_valid;
    logic [31:0]  key_teid;
    logic [2:0]   key_endpoint;

    // parser to descriptor queue, one result a frame
    logic         parse_valid;
    logic [1:0]   parse_disp;
    logic [4:0]   parse_header_words;
    logic [15:0]  parse_inner_length;
    logic         parse_inner_v6;
    logic [15:0]  parse_flow_hash;
    logic [7:0]   parse_inner_ttl;

    // profile table to descriptor queue, one result a frame
    logic         result_valid;
    logic         result_hit;
    logic [127:0] result_profile;

    logic         ingress_stop;
    logic         clear_done;

    // configuration
    logic [255:0] cfg_lep_addr;
    logic [7:0]   cfg_lep_valid;
    logic [47:0]  cfg_outer_smac;
    logic [47:0]  cfg_inner_smac;
    logic [7:0]   cfg_ttl;
    logic [15:0]  cfg_vxlan_port;
    logic [383:0] cfg_inner_dmac;

    // egress frame events for the counters
    logic         egress_frame_done;
    logic [1:0]   egress_frame_disp;

    // table access from the register port
    logic         map_access_req;
    logic         map_access_write;
    logic [10:0]  map_access_row;
    logic [127:0] map_access_wdata;
    logic         map_access_done;
    logic [127:0] map_access_rdata;
    logic         profile_access_req;
    logic         profile_access_write;
    logic [9:0]   profile_access_row;
    logic [127:0] profile_access_wdata;
    logic         profile_access_done;
    logic [127:0] profile_access_rdata;

    // lookup to profile
    logic         hit_valid;
    logic         hit;
    logic [9:0]   hit_profile;

    // register-port handshake across the domains
    logic         mgmt_request;
    logic         mgmt_request_write;
    logic [15:0]  mgmt_request_addr;
    logic [31:0]  mgmt_request_wdata;
    logic [95:0]  mgmt_request_staged;
    logic         core_acknowledge;
    logic [31:0]  core_read_data;

    // reset synchronizers
    reset_sync u_rst_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_out   (core_reset)
    );

    reset_sync u_mgmt_rst_sync (
        .clk         (mgmt_clk),
        .reset_n_in  (mgmt_rst_n),
        .reset_out   (mgmt_reset)
    );

    iwf_parser #(
        .PARSE_WINDOW_BYTES (PARSE_WINDOW_BYTES)
    ) u_parser (
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .in_data            (in_data),
        .in_valid           (in_valid),
        .in_sop             (in_sop),
        .in_eop             (in_eop),
        .in_empty           (in_empty),
        .in_ready           (in_ready),
        .ingress_stop       (ingress_stop),
        .clear_done         (clear_done),
        .cfg_lep_addr       (cfg_lep_addr),
        .cfg_lep_valid      (cfg_lep_valid),
        .beat_valid         (beat_valid),
        .beat_data          (beat_data),
        .beat_sop           (beat_sop),
        .beat_eop           (beat_eop),
        .beat_empty         (beat_empty),
        .beat_abort         (beat_abort),
        .key_valid          (key_valid),
        .key_teid           (key_teid),
        .key_endpoint       (key_endpoint),
        .parse_valid        (parse_valid),
        .parse_disp         (parse_disp),
        .parse_header_words (parse_header_words),
        .parse_inner_length (parse_inner_length),
        .parse_inner_v6     (parse_inner_v6),
        .parse_flow_hash    (parse_flow_hash),
        .parse_inner_ttl    (parse_inner_ttl)
    );

    iwf_lookup u_lookup (
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .key_valid        (key_valid),
        .key_teid         (key_teid),
        .key_endpoint     (key_endpoint),
        .hit_valid        (hit_valid),
        .hit              (hit),
        .hit_profile      (hit_profile),
        .access_req       (map_access_req),
        .access_write     (map_access_write),
        .access_row       (map_access_row),
        .access_wdata     (map_access_wdata),
        .access_done      (map_access_done),
        .access_rdata     (map_access_rdata),
        .clear_done       (clear_done)
    );

    iwf_profile u_profile (
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .hit_valid        (hit_valid),
        .hit              (hit),
        .hit_profile      (hit_profile),
        .result_valid     (result_valid),
        .result_hit       (result_hit),
        .result_profile   (result_profile),
        .access_req       (profile_access_req),
        .access_write     (profile_access_write),
        .access_row       (profile_access_row),
        .access_wdata     (profile_access_wdata),
        .access_done      (profile_access_done),
        .access_rdata     (profile_access_rdata)
    );

    // FIFO read port, replayed until taken
    logic         fifo_take;
    logic         fifo_valid;
    logic [511:0] fifo_data;
    logic         fifo_sop;
    logic         fifo_eop;
    logic [5:0]   fifo_empty;
    logic         fifo_abort;

    // descriptor to the realigner
    logic         align_desc_take;
    logic         align_desc_valid;
    logic [1:0]   align_desc_disp;
    logic [4:0]   align_desc_header_words;
    logic [15:0]  align_desc_inner_length;

    // descriptor to the header builder
    logic         header_desc_take;
    logic         header_desc_valid;
    logic [15:0]  header_desc_inner_length;
    logic         header_desc_inner_v6;
    logic [13:0]  header_desc_flow_hash;
    logic [7:0]   header_desc_inner_ttl;
    logic [31:0]  header_desc_vtep_addr;
    logic [47:0]  header_desc_vtep_mac;
    logic [23:0]  header_desc_vni;
    logic [5:0]   header_desc_dscp;
    logic [2:0]   header_desc_source_select;
    logic [2:0]   header_desc_inner_mac_select;
    logic         header_desc_ttl_select;
    logic         header_desc_spare_copy;

    // realigned beats to the merge stage
    logic         inner_first;
    logic         inner_waiting;
    logic         inner_take;
    logic         inner_valid;
    logic [511:0] inner_data;
    logic         inner_sop;
    logic         inner_eop;
    logic [5:0]   inner_empty;
    logic [1:0]   inner_disp;
    logic         inner_forward;

    // back-end stall, registered out_valid & !out_ready
    logic         backend_stall;

    iwf_fifo u_fifo (
        .clk                          (clk),
        .core_reset                   (core_reset),
        .scan_en                      (scan_en),
        .beat_valid                   (beat_valid),
        .beat_data                    (beat_data),
        .beat_sop                     (beat_sop),
        .beat_eop                     (beat_eop),
        .beat_empty                   (beat_empty),
        .beat_abort                   (beat_abort),
        .parse_valid                  (parse_valid),
        .parse_disp                   (parse_disp),
        .parse_header_words           (parse_header_words),
        .parse_inner_length           (parse_inner_length),
        .parse_inner_v6               (parse_inner_v6),
        .parse_flow_hash              (parse_flow_hash),
        .parse_inner_ttl              (parse_inner_ttl),
        .result_valid                 (result_valid),
        .result_hit                   (result_hit),
        .result_profile               (result_profile),
        .ingress_stop                 (ingress_stop),
        .fifo_take                    (fifo_take),
        .fifo_valid                   (fifo_valid),
        .fifo_data                    (fifo_data),
        .fifo_sop                     (fifo_sop),
        .fifo_eop                     (fifo_eop),
        .fifo_empty                   (fifo_empty),
        .fifo_abort                   (fifo_abort),
        .align_desc_take              (align_desc_take),
        .align_desc_valid             (align_desc_valid),
        .align_desc_disp              (align_desc_disp),
        .align_desc_header_words      (align_desc_header_words),
        .align_desc_inner_length      (align_desc_inner_length),
        .header_desc_take             (header_desc_take),
        .header_desc_valid            (header_desc_valid),
        .header_desc_inner_length     (header_desc_inner_length),
        .header_desc_inner_v6         (header_desc_inner_v6),
        .header_desc_flow_hash        (header_desc_flow_hash),
        .header_desc_inner_ttl        (header_desc_inner_ttl),
        .header_desc_vtep_addr        (header_desc_vtep_addr),
        .header_desc_vtep_mac         (header_desc_vtep_mac),
        .header_desc_vni              (header_desc_vni),
        .header_desc_dscp             (header_desc_dscp),
        .header_desc_source_select    (header_desc_source_select),
        .header_desc_inner_mac_select (header_desc_inner_mac_select),
        .header_desc_ttl_select       (header_desc_ttl_select),
        .header_desc_spare_copy       (header_desc_spare_copy)
    );

    iwf_realign #(
        .PARSE_WINDOW_BYTES (PARSE_WINDOW_BYTES)
    ) u_realign (
        .clk                     (clk),
        .core_reset              (core_reset),
        .scan_en                 (scan_en),
        .stall                   (backend_stall),
        .fifo_take               (fifo_take),
        .fifo_valid              (fifo_valid),
        .fifo_data               (fifo_data),
        .fifo_sop                (fifo_sop),
        .fifo_eop                (fifo_eop),
        .fifo_empty              (fifo_empty),
        .fifo_abort              (fifo_abort),
        .align_desc_take         (align_desc_take),
        .align_desc_valid        (align_desc_valid),
        .align_desc_disp         (align_desc_disp),
        .align_desc_header_words (align_desc_header_words),
        .align_desc_inner_length (align_desc_inner_length),
        .inner_take              (inner_take),
        .inner_first             (inner_first),
        .inner_waiting           (inner_waiting),
        .inner_valid             (inner_valid),
        .inner_data              (inner_data),
        .inner_sop               (inner_sop),
        .inner_eop               (inner_eop),
        .inner_empty             (inner_empty),
        .inner_disp              (inner_disp),
        .inner_forward           (inner_forward)
    );

    iwf_builder u_builder (
        .clk                          (clk),
        .core_reset                   (core_reset),
        .scan_en                      (scan_en),
        .stall                        (backend_stall),
        .header_desc_take             (header_desc_take),
        .header_desc_valid            (header_desc_valid),
        .header_desc_inner_length     (header_desc_inner_length),
        .header_desc_inner_v6         (header_desc_inner_v6),
        .header_desc_flow_hash        (header_desc_flow_hash),
        .header_desc_inner_ttl        (header_desc_inner_ttl),
        .header_desc_vtep_addr        (header_desc_vtep_addr),
        .header_desc_vtep_mac         (header_desc_vtep_mac),
        .header_desc_vni              (header_desc_vni),
        .header_desc_dscp             (header_desc_dscp),
        .header_desc_source_select    (header_desc_source_select),
        .header_desc_inner_mac_select (header_desc_inner_mac_select),
        .header_desc_ttl_select       (header_desc_ttl_select),
        .header_desc_spare_copy       (header_desc_spare_copy),
        .inner_take                   (inner_take),
        .inner_first                  (inner_first),
        .inner_waiting                (inner_waiting),
        .inner_valid                  (inner_valid),
        .inner_data                   (inner_data),
        .inner_sop                    (inner_sop),
        .inner_eop                    (inner_eop),
        .inner_empty                  (inner_empty),
        .inner_disp                   (inner_disp),
        .inner_forward                (inner_forward),
        .cfg_lep_addr                 (cfg_lep_addr),
        .cfg_outer_smac               (cfg_outer_smac),
        .cfg_inner_smac               (cfg_inner_smac),
        .cfg_ttl                      (cfg_ttl),
        .cfg_vxlan_port               (cfg_vxlan_port),
        .cfg_inner_dmac               (cfg_inner_dmac),
        .out_data                     (out_data),
        .out_valid                    (out_valid),
        .out_sop                      (out_sop),
        .out_eop                      (out_eop),
        .out_empty                    (out_empty),
        .out_disp                     (out_disp),
        .out_ready                    (out_ready),
        .egress_frame_done            (egress_frame_done),
        .egress_frame_disp            (egress_frame_disp)
    );

    iwf_mgmt u_mgmt (
        .mgmt_clk           (mgmt_clk),
        .mgmt_reset         (mgmt_reset),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .request            (mgmt_request),
        .request_write      (mgmt_request_write),
        .request_addr       (mgmt_request_addr),
        .request_wdata      (mgmt_request_wdata),
        .request_staged     (mgmt_request_staged),
        .acknowledge        (core_acknowledge),
        .read_data          (core_read_data)
    );

    iwf_regs #(
        .PARSE_WINDOW_BYTES (PARSE_WINDOW_BYTES)
    ) u_regs (
        .clk                  (clk),
        .core_reset           (core_reset),
        .scan_en              (scan_en),
        .request              (mgmt_request),
        .request_write        (mgmt_request_write),
        .request_addr         (mgmt_request_addr),
        .request_wdata        (mgmt_request_wdata),
        .request_staged       (mgmt_request_staged),
        .acknowledge          (core_acknowledge),
        .read_data            (core_read_data),
        .clear_done           (clear_done),
        .map_access_req       (map_access_req),
        .map_access_write     (map_access_write),
        .map_access_row       (map_access_row),
        .map_access_wdata     (map_access_wdata),
        .map_access_done      (map_access_done),
        .map_access_rdata     (map_access_rdata),
        .profile_access_req   (profile_access_req),
        .profile_access_write (profile_access_write),
        .profile_access_row   (profile_access_row),
        .profile_access_wdata (profile_access_wdata),
        .profile_access_done  (profile_access_done),
        .profile_access_rdata (profile_access_rdata),
        .egress_frame_done    (egress_frame_done),
        .egress_frame_disp    (egress_frame_disp),
        .cfg_lep_addr         (cfg_lep_addr),
        .cfg_lep_valid        (cfg_lep_valid),
        .cfg_outer_smac       (cfg_outer_smac),
        .cfg_inner_smac       (cfg_inner_smac),
        .cfg_ttl              (cfg_ttl),
        .cfg_vxlan_port       (cfg_vxlan_port),
        .cfg_inner_dmac       (cfg_inner_dmac)
    );

    // chains are stitched in the layout
    assign scan_out = '0;

endmodule
