// Vallenar-RXBUF top

module rxbuf #(
    parameter EXPAND_RES_PER_CYCLE = 12
) (
    input           core_clk,
    input           fe_clk,
    input           ring_clk,
    input           scan_clk,
    input           core_rst_n,
    input           fe_rst_n,
    input           ring_rst_n,

    input  [3:0]    fft_valid,
    input  [63:0]   fft_i,
    input  [63:0]   fft_q,
    input  [3:0]    fft_sym_start,
    input  [15:0]   fft_sym_num,
    input  [7:0]    fft_slot_num,
    input  [3:0]    fft_prb_start,
    output [3:0]    skip_request,

    input           grant_valid,
    output          grant_ready,
    input  [1:0]    grant_slot,
    input  [1:0]    grant_slot_offset,
    input  [3:0]    grant_start_symbol,
    input  [3:0]    grant_length,
    input  [8:0]    grant_prb_start,
    input  [8:0]    grant_prb_count,

    output          demod_valid,
    output [1535:0] demod_data,
    output [1:0]    demod_slot,
    output [3:0]    demod_symbol,
    output [8:0]    demod_prb,
    output          demod_last,

    input           ring_in_valid,
    input  [7:0]    ring_in_data,
    output          ring_out_valid,
    output [7:0]    ring_out_data,

    input           test_mode,
    input           scan_en,
    input  [9:0]    scan_in,
    output [9:0]    scan_out
);

    // Clock roots
    wire core_clock;
    wire fe_clock;
    wire ring_clock;

    rxbuf_clock_mux u_core_clock_mux (
        .functional_clock (core_clk),
        .scan_clock       (scan_clk),
        .select           (test_mode),
        .clock_out        (core_clock)
    );

    rxbuf_clock_mux u_fe_clock_mux (
        .functional_clock (fe_clk),
        .scan_clock       (scan_clk),
        .select           (test_mode),
        .clock_out        (fe_clock)
    );

    rxbuf_clock_mux u_ring_clock_mux (
        .functional_clock (ring_clk),
        .scan_clock       (scan_clk),
        .select           (test_mode),
        .clock_out        (ring_clock)
    );

    // Reset synchronizers
    wire core_reset_n;
    wire ring_reset_n;

    rxbuf_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clock    (core_clock),
        .clear_n  (core_rst_n),
        .data_in  (1'b1),
        .data_out (core_reset_n)
    );

    rxbuf_sync #(
        .WIDTH (1)
    ) u_ring_reset_sync (
        .clock    (ring_clock),
        .clear_n  (ring_rst_n),
        .data_in  (1'b1),
        .data_out (ring_reset_n)
    );

    // Lane and bank group connections
    wire [3:0]    lane_demod_valid;
    wire [7:0]    lane_demod_slot;
    wire [15:0]   lane_demod_symbol;
    wire [35:0]   lane_demod_prb;
    wire [3:0]    lane_demod_last;
    wire [3:0]    evt_start_valid;
    wire [7:0]    evt_start_slot;
    wire [15:0]   evt_start_symbol;
    wire [3:0]    evt_end_valid;
    wire [3:0]    evt_end_ok;
    wire [7:0]    evt_end_ring_slot;
    wire [3:0]    wr_announce_valid;
    wire [7:0]    wr_announce_bank;
    wire [31:0]   wr_announce_row;
    wire [3:0]    wr_valid;
    wire [7:0]    wr_bank;
    wire [31:0]   wr_row;
    wire [1023:0] wr_data;
    wire [3:0]    rd_valid;
    wire [3:0]    rd_pair;
    wire [1023:0] rd_pair0_data;
    wire [1023:0] rd_pair1_data;
    wire [7:0]    rd_slot;
    wire [15:0]   rd_symbol;
    wire [35:0]   rd_prb;
    wire [3:0]    rd_last;
    wire [4:0]    ring_valid;
    wire [39:0]   ring_data;

    // Calendar decisions
    wire          cal_enable_west;
    wire          cal_enable_east;
    wire          cal_symbol_valid;
    wire [1:0]    cal_symbol_slot;
    wire [3:0]    cal_symbol_number;
    wire          cal_capture;
    wire [1:0]    cal_ring_slot;
    wire          cal_next_capture_west;
    wire          cal_next_capture_east;
    wire [8:0]    cal_prb_count;

    // Read command to every bank group
    wire          command_valid;
    wire [7:0]    command_row;
    wire [8:0]    command_prb;
    wire [1:0]    command_slot;
    wire [3:0]    command_symbol;
    wire          command_last;

    // Calendar status and configuration
    wire [55:0]   capture_mask;
    wire [8:0]    prb_count_setting;
    wire          grant_dropped;
    wire [2:0]    symbols_lost;
    wire          time_base_known;
    wire [1:0]    time_base_slot;
    wire [3:0]    time_base_symbol;

    // Grant input
    wire          accept_allowed;
    wire          held_valid;
    wire [1:0]    held_slot;
    wire [1:0]    held_slot_offset;
    wire [3:0]    held_start_symbol;
    wire [3:0]    held_length;
    wire [8:0]    held_prb_start;
    wire [8:0]    held_prb_count;

    rxbuf_grant_input u_grant_input (
        .clock              (core_clock),
        .reset_n            (core_reset_n),
        .core_rst_n         (core_rst_n),
        .accept_allowed     (accept_allowed),
        .grant_valid        (grant_valid),
        .grant_ready        (grant_ready),
        .grant_slot         (grant_slot),
        .grant_slot_offset  (grant_slot_offset),
        .grant_start_symbol (grant_start_symbol),
        .grant_length       (grant_length),
        .grant_prb_start    (grant_prb_start),
        .grant_prb_count    (grant_prb_count),
        .held_valid         (held_valid),
        .held_slot          (held_slot),
        .held_slot_offset   (held_slot_offset),
        .held_start_symbol  (held_start_symbol),
        .held_length        (held_length),
        .held_prb_start     (held_prb_start),
        .held_prb_count     (held_prb_count)
    );

    // Calendar
    rxbuf_calendar #(
        .EXPAND_RES_PER_CYCLE (EXPAND_RES_PER_CYCLE)
    ) u_calendar (
        .clock                 (core_clock),
        .reset_n               (core_reset_n),
        .evt_start_valid       (evt_start_valid),
        .evt_start_slot        (evt_start_slot),
        .evt_start_symbol      (evt_start_symbol),
        .evt_end_valid         (evt_end_valid),
        .evt_end_ok            (evt_end_ok),
        .evt_end_ring_slot     (evt_end_ring_slot),
        .wr_announce_valid     (wr_announce_valid),
        .wr_announce_bank      (wr_announce_bank),
        .grant_valid           (held_valid),
        .grant_slot            (held_slot),
        .grant_slot_offset     (held_slot_offset),
        .grant_start_symbol    (held_start_symbol),
        .grant_length          (held_length),
        .grant_prb_start       (held_prb_start),
        .grant_prb_count       (held_prb_count),
        .accept_allowed        (accept_allowed),
        .capture_mask          (capture_mask),
        .prb_count_setting     (prb_count_setting),
        .grant_dropped         (grant_dropped),
        .symbols_lost          (symbols_lost),
        .time_base_known       (time_base_known),
        .time_base_slot        (time_base_slot),
        .time_base_symbol      (time_base_symbol),
        .cal_enable_west       (cal_enable_west),
        .cal_enable_east       (cal_enable_east),
        .cal_symbol_valid      (cal_symbol_valid),
        .cal_symbol_slot       (cal_symbol_slot),
        .cal_symbol_number     (cal_symbol_number),
        .cal_capture           (cal_capture),
        .cal_ring_slot         (cal_ring_slot),
        .cal_next_capture_west (cal_next_capture_west),
        .cal_next_capture_east (cal_next_capture_east),
        .cal_prb_count         (cal_prb_count),
        .command_valid         (command_valid),
        .command_row           (command_row),
        .command_prb           (command_prb),
        .command_slot          (command_slot),
        .command_symbol        (command_symbol),
        .command_last          (command_last)
    );

    // Top ring node and registers
    wire          register_write;
    wire          unused_register_read;
    wire [7:0]    register_address;
    wire [7:0]    register_write_data;
    wire [7:0]    register_read_data;

    rxbuf_ring_node u_ring_node (
        .ring_clock          (ring_clock),
        .ring_reset_n        (ring_reset_n),
        .core_clock          (core_clock),
        .core_reset_n        (core_reset_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_valid[0]),
        .ring_out_data       (ring_data[7:0]),
        .register_write      (register_write),
        .register_read       (unused_register_read),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    rxbuf_top_registers u_registers (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .grant_dropped       (grant_dropped),
        .symbols_lost        (symbols_lost),
        .time_base_known     (time_base_known),
        .time_base_slot      (time_base_slot),
        .time_base_symbol    (time_base_symbol),
        .capture_mask        (capture_mask),
        .prb_count           (prb_count_setting)
    );

    // Lanes
    rxbuf_lane u_lane0 (
        .core_clk          (core_clock),
        .fe_clk            (fe_clock),
        .ring_clk          (ring_clock),
        .core_rst_n        (core_rst_n),
        .fe_rst_n          (fe_rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[1:0]),
        .scan_out          (scan_out[1:0]),
        .fft_valid         (fft_valid[0]),
        .fft_i             (fft_i[15:0]),
        .fft_q             (fft_q[15:0]),
        .fft_sym_start     (fft_sym_start[0]),
        .fft_sym_num       (fft_sym_num[3:0]),
        .fft_slot_num      (fft_slot_num[1:0]),
        .fft_prb_start     (fft_prb_start[0]),
        .skip_request      (skip_request[0]),
        .demod_valid       (lane_demod_valid[0]),
        .demod_data        (demod_data[383:0]),
        .demod_slot        (lane_demod_slot[1:0]),
        .demod_symbol      (lane_demod_symbol[3:0]),
        .demod_prb         (lane_demod_prb[8:0]),
        .demod_last        (lane_demod_last[0]),
        .ring_in_valid     (ring_valid[0]),
        .ring_in_data      (ring_data[7:0]),
        .ring_out_valid    (ring_valid[1]),
        .ring_out_data     (ring_data[15:8]),
        .cal_enable        (cal_enable_west),
        .cal_symbol_valid  (cal_symbol_valid),
        .cal_symbol_slot   (cal_symbol_slot),
        .cal_symbol_number (cal_symbol_number),
        .cal_capture       (cal_capture),
        .cal_ring_slot     (cal_ring_slot),
        .cal_next_capture  (cal_next_capture_west),
        .cal_prb_count     (cal_prb_count),
        .evt_start_valid   (evt_start_valid[0]),
        .evt_start_slot    (evt_start_slot[1:0]),
        .evt_start_symbol  (evt_start_symbol[3:0]),
        .evt_end_valid     (evt_end_valid[0]),
        .evt_end_ok        (evt_end_ok[0]),
        .evt_end_ring_slot (evt_end_ring_slot[1:0]),
        .wr_announce_valid (wr_announce_valid[0]),
        .wr_announce_bank  (wr_announce_bank[1:0]),
        .wr_announce_row   (wr_announce_row[7:0]),
        .wr_valid          (wr_valid[0]),
        .wr_bank           (wr_bank[1:0]),
        .wr_row            (wr_row[7:0]),
        .wr_data           (wr_data[255:0]),
        .rd_valid          (rd_valid[0]),
        .rd_pair           (rd_pair[0]),
        .rd_pair0_data     (rd_pair0_data[255:0]),
        .rd_pair1_data     (rd_pair1_data[255:0]),
        .rd_slot           (rd_slot[1:0]),
        .rd_symbol         (rd_symbol[3:0]),
        .rd_prb            (rd_prb[8:0]),
        .rd_last           (rd_last[0])
    );

    rxbuf_lane u_lane1 (
        .core_clk          (core_clock),
        .fe_clk            (fe_clock),
        .ring_clk          (ring_clock),
        .core_rst_n        (core_rst_n),
        .fe_rst_n          (fe_rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:2]),
        .scan_out          (scan_out[3:2]),
        .fft_valid         (fft_valid[1]),
        .fft_i             (fft_i[31:16]),
        .fft_q             (fft_q[31:16]),
        .fft_sym_start     (fft_sym_start[1]),
        .fft_sym_num       (fft_sym_num[7:4]),
        .fft_slot_num      (fft_slot_num[3:2]),
        .fft_prb_start     (fft_prb_start[1]),
        .skip_request      (skip_request[1]),
        .demod_valid       (lane_demod_valid[1]),
        .demod_data        (demod_data[767:384]),
        .demod_slot        (lane_demod_slot[3:2]),
        .demod_symbol      (lane_demod_symbol[7:4]),
        .demod_prb         (lane_demod_prb[17:9]),
        .demod_last        (lane_demod_last[1]),
        .ring_in_valid     (ring_valid[1]),
        .ring_in_data      (ring_data[15:8]),
        .ring_out_valid    (ring_valid[2]),
        .ring_out_data     (ring_data[23:16]),
        .cal_enable        (cal_enable_west),
        .cal_symbol_valid  (cal_symbol_valid),
        .cal_symbol_slot   (cal_symbol_slot),
        .cal_symbol_number (cal_symbol_number),
        .cal_capture       (cal_capture),
        .cal_ring_slot     (cal_ring_slot),
        .cal_next_capture  (cal_next_capture_west),
        .cal_prb_count     (cal_prb_count),
        .evt_start_valid   (evt_start_valid[1]),
        .evt_start_slot    (evt_start_slot[3:2]),
        .evt_start_symbol  (evt_start_symbol[7:4]),
        .evt_end_valid     (evt_end_valid[1]),
        .evt_end_ok        (evt_end_ok[1]),
        .evt_end_ring_slot (evt_end_ring_slot[3:2]),
        .wr_announce_valid (wr_announce_valid[1]),
        .wr_announce_bank  (wr_announce_bank[3:2]),
        .wr_announce_row   (wr_announce_row[15:8]),
        .wr_valid          (wr_valid[1]),
        .wr_bank           (wr_bank[3:2]),
        .wr_row            (wr_row[15:8]),
        .wr_data           (wr_data[511:256]),
        .rd_valid          (rd_valid[1]),
        .rd_pair           (rd_pair[1]),
        .rd_pair0_data     (rd_pair0_data[511:256]),
        .rd_pair1_data     (rd_pair1_data[511:256]),
        .rd_slot           (rd_slot[3:2]),
        .rd_symbol         (rd_symbol[7:4]),
        .rd_prb            (rd_prb[17:9]),
        .rd_last           (rd_last[1])
    );

    rxbuf_lane u_lane2 (
        .core_clk          (core_clock),
        .fe_clk            (fe_clock),
        .ring_clk          (ring_clock),
        .core_rst_n        (core_rst_n),
        .fe_rst_n          (fe_rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:4]),
        .scan_out          (scan_out[5:4]),
        .fft_valid         (fft_valid[2]),
        .fft_i             (fft_i[47:32]),
        .fft_q             (fft_q[47:32]),
        .fft_sym_start     (fft_sym_start[2]),
        .fft_sym_num       (fft_sym_num[11:8]),
        .fft_slot_num      (fft_slot_num[5:4]),
        .fft_prb_start     (fft_prb_start[2]),
        .skip_request      (skip_request[2]),
        .demod_valid       (lane_demod_valid[2]),
        .demod_data        (demod_data[1151:768]),
        .demod_slot        (lane_demod_slot[5:4]),
        .demod_symbol      (lane_demod_symbol[11:8]),
        .demod_prb         (lane_demod_prb[26:18]),
        .demod_last        (lane_demod_last[2]),
        .ring_in_valid     (ring_valid[2]),
        .ring_in_data      (ring_data[23:16]),
        .ring_out_valid    (ring_valid[3]),
        .ring_out_data     (ring_data[31:24]),
        .cal_enable        (cal_enable_east),
        .cal_symbol_valid  (cal_symbol_valid),
        .cal_symbol_slot   (cal_symbol_slot),
        .cal_symbol_number (cal_symbol_number),
        .cal_capture       (cal_capture),
        .cal_ring_slot     (cal_ring_slot),
        .cal_next_capture  (cal_next_capture_east),
        .cal_prb_count     (cal_prb_count),
        .evt_start_valid   (evt_start_valid[2]),
        .evt_start_slot    (evt_start_slot[5:4]),
        .evt_start_symbol  (evt_start_symbol[11:8]),
        .evt_end_valid     (evt_end_valid[2]),
        .evt_end_ok        (evt_end_ok[2]),
        .evt_end_ring_slot (evt_end_ring_slot[5:4]),
        .wr_announce_valid (wr_announce_valid[2]),
        .wr_announce_bank  (wr_announce_bank[5:4]),
        .wr_announce_row   (wr_announce_row[23:16]),
        .wr_valid          (wr_valid[2]),
        .wr_bank           (wr_bank[5:4]),
        .wr_row            (wr_row[23:16]),
        .wr_data           (wr_data[767:512]),
        .rd_valid          (rd_valid[2]),
        .rd_pair           (rd_pair[2]),
        .rd_pair0_data     (rd_pair0_data[767:512]),
        .rd_pair1_data     (rd_pair1_data[767:512]),
        .rd_slot           (rd_slot[5:4]),
        .rd_symbol         (rd_symbol[11:8]),
        .rd_prb            (rd_prb[26:18]),
        .rd_last           (rd_last[2])
    );

    rxbuf_lane u_lane3 (
        .core_clk          (core_clock),
        .fe_clk            (fe_clock),
        .ring_clk          (ring_clock),
        .core_rst_n        (core_rst_n),
        .fe_rst_n          (fe_rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:6]),
        .scan_out          (scan_out[7:6]),
        .fft_valid         (fft_valid[3]),
        .fft_i             (fft_i[63:48]),
        .fft_q             (fft_q[63:48]),
        .fft_sym_start     (fft_sym_start[3]),
        .fft_sym_num       (fft_sym_num[15:12]),
        .fft_slot_num      (fft_slot_num[7:6]),
        .fft_prb_start     (fft_prb_start[3]),
        .skip_request      (skip_request[3]),
        .demod_valid       (lane_demod_valid[3]),
        .demod_data        (demod_data[1535:1152]),
        .demod_slot        (lane_demod_slot[7:6]),
        .demod_symbol      (lane_demod_symbol[15:12]),
        .demod_prb         (lane_demod_prb[35:27]),
        .demod_last        (lane_demod_last[3]),
        .ring_in_valid     (ring_valid[3]),
        .ring_in_data      (ring_data[31:24]),
        .ring_out_valid    (ring_valid[4]),
        .ring_out_data     (ring_data[39:32]),
        .cal_enable        (cal_enable_east),
        .cal_symbol_valid  (cal_symbol_valid),
        .cal_symbol_slot   (cal_symbol_slot),
        .cal_symbol_number (cal_symbol_number),
        .cal_capture       (cal_capture),
        .cal_ring_slot     (cal_ring_slot),
        .cal_next_capture  (cal_next_capture_east),
        .cal_prb_count     (cal_prb_count),
        .evt_start_valid   (evt_start_valid[3]),
        .evt_start_slot    (evt_start_slot[7:6]),
        .evt_start_symbol  (evt_start_symbol[15:12]),
        .evt_end_valid     (evt_end_valid[3]),
        .evt_end_ok        (evt_end_ok[3]),
        .evt_end_ring_slot (evt_end_ring_slot[7:6]),
        .wr_announce_valid (wr_announce_valid[3]),
        .wr_announce_bank  (wr_announce_bank[7:6]),
        .wr_announce_row   (wr_announce_row[31:24]),
        .wr_valid          (wr_valid[3]),
        .wr_bank           (wr_bank[7:6]),
        .wr_row            (wr_row[31:24]),
        .wr_data           (wr_data[1023:768]),
        .rd_valid          (rd_valid[3]),
        .rd_pair           (rd_pair[3]),
        .rd_pair0_data     (rd_pair0_data[1023:768]),
        .rd_pair1_data     (rd_pair1_data[1023:768]),
        .rd_slot           (rd_slot[7:6]),
        .rd_symbol         (rd_symbol[15:12]),
        .rd_prb            (rd_prb[35:27]),
        .rd_last           (rd_last[3])
    );

    // Bank groups
    rxbuf_bank_group u_bank_group0 (
        .core_clock        (core_clock),
        .test_mode         (test_mode),
        .reset_n           (core_reset_n),
        .core_rst_n        (core_rst_n),
        .cal_enable        (cal_enable_west),
        .wr_announce_valid (wr_announce_valid[0]),
        .wr_announce_bank  (wr_announce_bank[1:0]),
        .wr_announce_row   (wr_announce_row[7:0]),
        .wr_valid          (wr_valid[0]),
        .wr_bank           (wr_bank[1:0]),
        .wr_row            (wr_row[7:0]),
        .wr_data           (wr_data[255:0]),
        .read_valid        (command_valid),
        .read_row          (command_row),
        .read_prb          (command_prb),
        .read_slot         (command_slot),
        .read_symbol       (command_symbol),
        .read_last         (command_last),
        .rd_valid          (rd_valid[0]),
        .rd_pair           (rd_pair[0]),
        .rd_pair0_data     (rd_pair0_data[255:0]),
        .rd_pair1_data     (rd_pair1_data[255:0]),
        .rd_slot           (rd_slot[1:0]),
        .rd_symbol         (rd_symbol[3:0]),
        .rd_prb            (rd_prb[8:0]),
        .rd_last           (rd_last[0])
    );

    rxbuf_bank_group u_bank_group1 (
        .core_clock        (core_clock),
        .test_mode         (test_mode),
        .reset_n           (core_reset_n),
        .core_rst_n        (core_rst_n),
        .cal_enable        (cal_enable_west),
        .wr_announce_valid (wr_announce_valid[1]),
        .wr_announce_bank  (wr_announce_bank[3:2]),
        .wr_announce_row   (wr_announce_row[15:8]),
        .wr_valid          (wr_valid[1]),
        .wr_bank           (wr_bank[3:2]),
        .wr_row            (wr_row[15:8]),
        .wr_data           (wr_data[511:256]),
        .read_valid        (command_valid),
        .read_row          (command_row),
        .read_prb          (command_prb),
        .read_slot         (command_slot),
        .read_symbol       (command_symbol),
        .read_last         (command_last),
        .rd_valid          (rd_valid[1]),
        .rd_pair           (rd_pair[1]),
        .rd_pair0_data     (rd_pair0_data[511:256]),
        .rd_pair1_data     (rd_pair1_data[511:256]),
        .rd_slot           (rd_slot[3:2]),
        .rd_symbol         (rd_symbol[7:4]),
        .rd_prb            (rd_prb[17:9]),
        .rd_last           (rd_last[1])
    );

    rxbuf_bank_group u_bank_group2 (
        .core_clock        (core_clock),
        .test_mode         (test_mode),
        .reset_n           (core_reset_n),
        .core_rst_n        (core_rst_n),
        .cal_enable        (cal_enable_east),
        .wr_announce_valid (wr_announce_valid[2]),
        .wr_announce_bank  (wr_announce_bank[5:4]),
        .wr_announce_row   (wr_announce_row[23:16]),
        .wr_valid          (wr_valid[2]),
        .wr_bank           (wr_bank[5:4]),
        .wr_row            (wr_row[23:16]),
        .wr_data           (wr_data[767:512]),
        .read_valid        (command_valid),
        .read_row          (command_row),
        .read_prb          (command_prb),
        .read_slot         (command_slot),
        .read_symbol       (command_symbol),
        .read_last         (command_last),
        .rd_valid          (rd_valid[2]),
        .rd_pair           (rd_pair[2]),
        .rd_pair0_data     (rd_pair0_data[767:512]),
        .rd_pair1_data     (rd_pair1_data[767:512]),
        .rd_slot           (rd_slot[5:4]),
        .rd_symbol         (rd_symbol[11:8]),
        .rd_prb            (rd_prb[26:18]),
        .rd_last           (rd_last[2])
    );

    rxbuf_bank_group u_bank_group3 (
        .core_clock        (core_clock),
        .test_mode         (test_mode),
        .reset_n           (core_reset_n),
        .core_rst_n        (core_rst_n),
        .cal_enable        (cal_enable_east),
        .wr_announce_valid (wr_announce_valid[3]),
        .wr_announce_bank  (wr_announce_bank[7:6]),
        .wr_announce_row   (wr_announce_row[31:24]),
        .wr_valid          (wr_valid[3]),
        .wr_bank           (wr_bank[7:6]),
        .wr_row            (wr_row[31:24]),
        .wr_data           (wr_data[1023:768]),
        .read_valid        (command_valid),
        .read_row          (command_row),
        .read_prb          (command_prb),
        .read_slot         (command_slot),
        .read_symbol       (command_symbol),
        .read_last         (command_last),
        .rd_valid          (rd_valid[3]),
        .rd_pair           (rd_pair[3]),
        .rd_pair0_data     (rd_pair0_data[1023:768]),
        .rd_pair1_data     (rd_pair1_data[1023:768]),
        .rd_slot           (rd_slot[7:6]),
        .rd_symbol         (rd_symbol[15:12]),
        .rd_prb            (rd_prb[35:27]),
        .rd_last           (rd_last[3])
    );

    // Ring output stage
    reg       ring_out_valid_q;
    reg [7:0] ring_out_data_q;

    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            ring_out_valid_q <= 1'b0;
            ring_out_data_q <= 8'd0;
        end else begin
            ring_out_valid_q <= ring_valid[4];
            ring_out_data_q <= ring_data[39:32];
        end
    end

    assign ring_out_valid = ring_out_valid_q & ring_reset_n;
    assign ring_out_data = ring_out_data_q;

    // Read port tags from lane 0
    assign demod_valid = lane_demod_valid[0];
    assign demod_slot = lane_demod_slot[1:0];
    assign demod_symbol = lane_demod_symbol[3:0];
    assign demod_prb = lane_demod_prb[8:0];
    assign demod_last = lane_demod_last[0];

    // Chains 8 and 9 are stitched after placement
    assign scan_out[9:8] = 2'b00;

    wire unused_scan = ^scan_in[9:8];

    // Invariants
    property lanes_read_together;
        @(posedge core_clock) disable iff (!core_reset_n)
        (rd_valid == 4'b0000) || (rd_valid == 4'b1111);
    endproperty

    property lanes_read_one_prb;
        @(posedge core_clock) disable iff (!core_reset_n)
        rd_valid[0] |-> (rd_prb[8:0] == rd_prb[17:9]) && (rd_prb[8:0] == rd_prb[26:18]) && (rd_prb[8:0] == rd_prb[35:27]);
    endproperty

    property lanes_play_together;
        @(posedge core_clock) disable iff (!core_reset_n)
        (lane_demod_valid == 4'b0000) || (lane_demod_valid == 4'b1111);
    endproperty

    property lanes_play_one_prb;
        @(posedge core_clock) disable iff (!core_reset_n)
        lane_demod_valid[0] |-> (lane_demod_slot == {4{lane_demod_slot[1:0]}}) && (lane_demod_symbol == {4{lane_demod_symbol[3:0]}}) && (lane_demod_prb == {4{lane_demod_prb[8:0]}}) && (lane_demod_last == {4{lane_demod_last[0]}});
    endproperty

    assert property (lanes_read_together);
    assert property (lanes_read_one_prb);
    assert property (lanes_play_together);
    assert property (lanes_play_one_prb);

endmodule
