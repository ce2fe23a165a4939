module rsu_chip (
  input  wire [9:0] adc0_data,
  input  wire [9:0] adc1_data,
  input  wire [9:0] adc2_data,
  input  wire [9:0] adc3_data,
  input  wire       adc_clk,
  input  wire       core_clk,
  input  wire       host_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       uplink_win,
  input  wire       time_tick,
  output wire [7:0] host_tx_data,
  output wire       host_tx_valid,
  output wire       host_tx_clk,
  output wire       irq,
  input  wire       host_rx_valid,
  input  wire [3:0] host_rx_data
);

  // pad side of the core
  logic [3:0][9:0] adc_data_core;
  logic adc_clk_core;
  logic core_clk_core;
  logic host_clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic uplink_win_core;
  logic time_tick_core;
  logic [7:0] host_tx_data_core;
  logic host_tx_valid_core;
  logic irq_core;
  logic host_rx_valid_core;
  logic [3:0] host_rx_data_core;

  // clocks and resets
  logic adc_trunk_clk;
  logic core_trunk_clk;
  logic host_trunk_clk;
  logic dp_clk;
  logic ctl_clk;
  logic adc_rst_n;
  logic core_rst_n;
  logic host_rst_n;
  logic fe_run_sync;
  logic ctl_wake;

  // front ends
  logic fe_run;
  logic fe_clear;
  logic [3:0] coef_we;
  logic [3:0] coef_addr;
  logic [15:0] coef_data;
  logic [3:0] coef_commit;
  logic [3:0] coef_ack;
  logic [3:0][9:0] snap_wcount_gray;
  logic [3:0] snap_rd_en;
  logic [8:0] snap_rd_addr;
  logic [3:0][31:0] snap_rd_data;
  logic [3:0] fe_scan_out;
  logic [3:0] fe_scan_in;

  // datapath interface
  logic dp_clear;
  logic win_sync;
  logic cfg_search_en;
  logic [7:0] cfg_det_threshold;
  logic [3:0] cfg_det_blocks;
  logic [31:0] time_now;
  logic frm_done;
  logic dp_busy;
  logic frame_busy;
  logic frame_busy_registered;
  logic stop_request;
  logic search_stopped;
  logic frm_start;
  logic [31:0] frm_time;
  logic [15:0] frm_freq;
  logic [15:0] frm_angle1;
  logic [15:0] frm_angle2;
  logic [15:0] frm_angle3;
  logic [15:0] frm_level;
  logic [15:0] frm_replay_cycles;
  logic [15:0] frm_replay_samples;
  logic frm_byte_valid;
  logic [7:0] frm_byte;
  logic frm_end;
  logic [1:0] frm_status;

  // datapath internal
  logic sample_valid;
  logic [1:0] sample_element;
  logic [31:0] sample_data;
  logic [9:0] sample_index;
  logic sample_search;
  logic sample_train;
  logic sample_combine;
  logic sample_first;
  logic sample_last;
  logic search_restart;
  logic declare;
  logic [9:0] replay_start;
  logic [3:0] train_blocks;
  logic freq_valid;
  logic [15:0] nco_increment;
  logic nco_ready;
  logic train_done;
  logic rotate_first;
  logic abort_request;
  logic angle_request;
  logic [41:0] angle_x;
  logic [41:0] angle_y;
  logic angle_done;
  logic [15:0] angle;
  logic combined_valid;
  logic combined_first;
  logic [15:0] combined_re;
  logic [15:0] combined_im;

  // control
  logic [31:0] tick_count;
  logic [15:0] window_count;
  logic link_clear;
  logic link_done_toggle;
  logic command_toggle;
  logic command_done_toggle;
  logic [31:0] command_bytes;
  logic [2:0] command_count;
  logic command_odd;
  logic command_overrun;
  logic fe_request_toggle;
  logic [1:0] fe_request_op;
  logic [3:0] fe_request_mask;
  logic [3:0] fe_request_index;
  logic [15:0] fe_request_data;
  logic fe_done_toggle;
  logic table_read_request;
  logic [7:0] table_read_index;
  logic table_read_done;
  logic [63:0] table_read_key;
  logic [63:0] table_read_data;
  logic table_clear_request;
  logic table_clear_done;
  logic table_clear_busy;
  logic reply_request;
  logic [2:0] reply_length;
  logic [4:0][31:0] reply_words;
  logic reply_done;
  logic event_frame_ok;
  logic event_crc_error;
  logic event_aborted;
  logic event_dropped;
  logic event_table_full;
  logic event_report;
  logic cfg_tx_enable;
  logic [7:0] tx_data;
  logic irq_level;
  logic command_wake;
  logic queue_wake;
  logic table_wake;

  // queue and table memories
  logic queue_wr_en;
  logic [8:0] queue_wr_addr;
  logic [31:0] queue_wr_data;
  logic queue_rd_en;
  logic [8:0] queue_rd_addr;
  logic [31:0] queue_rd_data;
  logic [9:0] publish_pointer;
  logic publish_toggle;
  logic publish_ack_toggle;
  logic [9:0] read_gray;
  logic update_request;
  logic [31:0] update_id;
  logic [15:0] update_time;
  logic [63:0] update_data;
  logic update_done;
  logic [7:0] update_index;
  logic [7:0] update_count;
  logic update_full;
  logic update_new;
  logic key_en;
  logic key_we;
  logic [7:0] key_addr;
  logic [63:0] key_wdata;
  logic [63:0] key_rdata;
  logic data_en;
  logic data_we;
  logic [7:0] data_addr;
  logic [63:0] data_wdata;
  logic [63:0] data_rdata;

  // south edge, west to east
  for (genvar index = 0; index < 6; index++) begin : adc2_low_pad
    (* keep *)
    sg13g2_IOPadIn u_pad (.pad(adc2_data[index]), .p2c(adc_data_core[2][index]));
  end

  for (genvar index = 0; index < 10; index++) begin : adc0_pad
    (* keep *)
    sg13g2_IOPadIn u_pad (.pad(adc0_data[index]), .p2c(adc_data_core[0][index]));
  end

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  // west edge, south to north
  for (genvar index = 0; index < 10; index++) begin : adc1_pad
    (* keep *)
    sg13g2_IOPadIn u_pad (.pad(adc1_data[index]), .p2c(adc_data_core[1][index]));
  end

  for (genvar index = 0; index < 6; index++) begin : adc3_low_pad
    (* keep *)
    sg13g2_IOPadIn u_pad (.pad(adc3_data[index]), .p2c(adc_data_core[3][index]));
  end

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west ();

  // north edge, west to east
  for (genvar index = 6; index < 10; index++) begin : adc3_high_pad
    (* keep *)
    sg13g2_IOPadIn u_pad (.pad(adc3_data[index]), .p2c(adc_data_core[3][index]));
  end

  for (genvar index = 6; index < 10; index++) begin : adc2_high_pad
    (* keep *)
    sg13g2_IOPadIn u_pad (.pad(adc2_data[index]), .p2c(adc_data_core[2][index]));
  end

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(host_clk_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_uplink_win (.pad(uplink_win), .p2c(uplink_win_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_time_tick (.pad(time_tick), .p2c(time_tick_core));

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  // east edge, south to north
  for (genvar index = 0; index < 8; index++) begin : host_tx_data_pad
    (* keep *)
    sg13g2_IOPadOut16mA u_pad (.pad(host_tx_data[index]), .c2p(host_tx_data_core[index]));
  end

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_valid (.pad(host_tx_valid), .c2p(host_tx_valid_core));
  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_clk (.pad(host_tx_clk), .c2p(host_trunk_clk));
  (* keep *)
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_valid (.pad(host_rx_valid), .p2c(host_rx_valid_core));

  for (genvar index = 0; index < 4; index++) begin : host_rx_data_pad
    (* keep *)
    sg13g2_IOPadIn u_pad (.pad(host_rx_data[index]), .p2c(host_rx_data_core[index]));
  end

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  // clock trees and resets
  clk_rst u_clk_rst (
    .adc_clk_pad (adc_clk_core),
    .core_clk_pad(core_clk_core),
    .host_clk_pad(host_clk_core),
    .rst_n_pad   (rst_n_core),
    .test_mode   (test_mode_core),
    .win_sync    (win_sync),
    .fe_run      (fe_run),
    .dp_busy     (dp_busy),
    .dp_clear    (dp_clear),
    .ctl_wake    (ctl_wake),
    .adc_clk     (adc_trunk_clk),
    .core_clk    (core_trunk_clk),
    .host_clk    (host_trunk_clk),
    .dp_clk      (dp_clk),
    .ctl_clk     (ctl_clk),
    .adc_rst_n   (adc_rst_n),
    .core_rst_n  (core_rst_n),
    .host_rst_n  (host_rst_n),
    .fe_run_sync (fe_run_sync)
  );

  assign ctl_wake = command_wake | queue_wake | table_wake;

  timebase u_timebase (
    .clk         (core_trunk_clk),
    .rst_n       (core_rst_n),
    .time_tick   (time_tick_core),
    .uplink_win  (uplink_win_core),
    .win_sync    (win_sync),
    .tick_count  (tick_count),
    .window_count(window_count),
    .time_now    (time_now)
  );

  // front-end run control, shared by the four copies
  fe_ctl u_fe_ctl (
    .clk           (adc_trunk_clk),
    .rst_n         (adc_rst_n),
    .uplink_win    (uplink_win_core),
    .frame_busy    (frame_busy_registered),
    .search_stopped(search_stopped),
    .request_toggle(fe_request_toggle),
    .request_op    (fe_request_op),
    .request_mask  (fe_request_mask),
    .request_index (fe_request_index),
    .request_data  (fe_request_data),
    .done_toggle   (fe_done_toggle),
    .fe_run        (fe_run),
    .stop_request  (stop_request),
    .fe_clear      (fe_clear),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit),
    .coef_ack      (coef_ack)
  );

  // element front ends, scan chain k in on host_rx_data[k]
  rsu_fe u_fe0 (
    .adc_clk         (adc_trunk_clk),
    .core_clk        (dp_clk),
    .adc_rst_n       (adc_rst_n),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data_core[0]),
    .fe_run          (fe_run),
    .fe_clear        (fe_clear),
    .coef_we         (coef_we[0]),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_commit     (coef_commit[0]),
    .coef_ack        (coef_ack[0]),
    .snap_wcount_gray(snap_wcount_gray[0]),
    .snap_rd_en      (snap_rd_en[0]),
    .snap_rd_addr    (snap_rd_addr),
    .snap_rd_data    (snap_rd_data[0]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (fe_scan_in[0]),
    .scan_out        (fe_scan_out[0])
  );

  rsu_fe u_fe1 (
    .adc_clk         (adc_trunk_clk),
    .core_clk        (dp_clk),
    .adc_rst_n       (adc_rst_n),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data_core[1]),
    .fe_run          (fe_run),
    .fe_clear        (fe_clear),
    .coef_we         (coef_we[1]),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_commit     (coef_commit[1]),
    .coef_ack        (coef_ack[1]),
    .snap_wcount_gray(snap_wcount_gray[1]),
    .snap_rd_en      (snap_rd_en[1]),
    .snap_rd_addr    (snap_rd_addr),
    .snap_rd_data    (snap_rd_data[1]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (fe_scan_in[1]),
    .scan_out        (fe_scan_out[1])
  );

  rsu_fe u_fe2 (
    .adc_clk         (adc_trunk_clk),
    .core_clk        (dp_clk),
    .adc_rst_n       (adc_rst_n),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data_core[2]),
    .fe_run          (fe_run),
    .fe_clear        (fe_clear),
    .coef_we         (coef_we[2]),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_commit     (coef_commit[2]),
    .coef_ack        (coef_ack[2]),
    .snap_wcount_gray(snap_wcount_gray[2]),
    .snap_rd_en      (snap_rd_en[2]),
    .snap_rd_addr    (snap_rd_addr),
    .snap_rd_data    (snap_rd_data[2]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (fe_scan_in[2]),
    .scan_out        (fe_scan_out[2])
  );

  rsu_fe u_fe3 (
    .adc_clk         (adc_trunk_clk),
    .core_clk        (dp_clk),
    .adc_rst_n       (adc_rst_n),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data_core[3]),
    .fe_run          (fe_run),
    .fe_clear        (fe_clear),
    .coef_we         (coef_we[3]),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_commit     (coef_commit[3]),
    .coef_ack        (coef_ack[3]),
    .snap_wcount_gray(snap_wcount_gray[3]),
    .snap_rd_en      (snap_rd_en[3]),
    .snap_rd_addr    (snap_rd_addr),
    .snap_rd_data    (snap_rd_data[3]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (fe_scan_in[3]),
    .scan_out        (fe_scan_out[3])
  );

  // datapath
  snap_seq u_snap_seq (
    .core_clk          (core_trunk_clk),
    .clk               (dp_clk),
    .rst_n             (core_rst_n),
    .dp_clear          (dp_clear),
    .fe_run_sync       (fe_run_sync),
    .stop_request      (stop_request),
    .cfg_search_en     (cfg_search_en),
    .snap_wcount_gray0 (snap_wcount_gray[0]),
    .snap_wcount_gray1 (snap_wcount_gray[1]),
    .snap_wcount_gray2 (snap_wcount_gray[2]),
    .snap_wcount_gray3 (snap_wcount_gray[3]),
    .snap_rd_en        (snap_rd_en),
    .snap_rd_addr      (snap_rd_addr),
    .snap_rd_data0     (snap_rd_data[0]),
    .snap_rd_data1     (snap_rd_data[1]),
    .snap_rd_data2     (snap_rd_data[2]),
    .snap_rd_data3     (snap_rd_data[3]),
    .sample_valid      (sample_valid),
    .sample_element    (sample_element),
    .sample_data       (sample_data),
    .sample_index      (sample_index),
    .sample_search     (sample_search),
    .sample_train      (sample_train),
    .sample_combine    (sample_combine),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .search_restart    (search_restart),
    .declare           (declare),
    .replay_start      (replay_start),
    .train_blocks      (train_blocks),
    .nco_ready         (nco_ready),
    .train_done        (train_done),
    .rotate_first      (rotate_first),
    .frm_end           (frm_end),
    .frm_done          (frm_done),
    .abort_request     (abort_request),
    .frame_busy        (frame_busy),
    .frame_busy_registered(frame_busy_registered),
    .search_stopped    (search_stopped),
    .dp_busy           (dp_busy),
    .frm_replay_cycles (frm_replay_cycles),
    .frm_replay_samples(frm_replay_samples)
  );

  acq u_acq (
    .clk              (dp_clk),
    .rst_n            (core_rst_n),
    .dp_clear         (dp_clear),
    .search_restart   (search_restart),
    .sample_valid     (sample_valid),
    .sample_element   (sample_element),
    .sample_data      (sample_data),
    .sample_index     (sample_index),
    .sample_search    (sample_search),
    .cfg_det_threshold(cfg_det_threshold),
    .cfg_det_blocks   (cfg_det_blocks),
    .time_now         (time_now),
    .angle_request    (angle_request),
    .angle_x          (angle_x),
    .angle_y          (angle_y),
    .angle_done       (angle_done),
    .angle            (angle),
    .declare          (declare),
    .replay_start     (replay_start),
    .train_blocks     (train_blocks),
    .freq_valid       (freq_valid),
    .nco_increment    (nco_increment),
    .frm_time         (frm_time),
    .frm_freq         (frm_freq)
  );

  array u_array (
    .clk           (dp_clk),
    .rst_n         (core_rst_n),
    .dp_clear      (dp_clear),
    .sample_valid  (sample_valid),
    .sample_element(sample_element),
    .sample_data   (sample_data),
    .sample_train  (sample_train),
    .sample_combine(sample_combine),
    .sample_first  (sample_first),
    .sample_last   (sample_last),
    .freq_valid    (freq_valid),
    .nco_increment (nco_increment),
    .nco_ready     (nco_ready),
    .angle_request (angle_request),
    .angle_x       (angle_x),
    .angle_y       (angle_y),
    .angle_done    (angle_done),
    .angle         (angle),
    .rotate_first  (rotate_first),
    .train_done    (train_done),
    .combined_valid(combined_valid),
    .combined_first(combined_first),
    .combined_re   (combined_re),
    .combined_im   (combined_im),
    .frm_angle1    (frm_angle1),
    .frm_angle2    (frm_angle2),
    .frm_angle3    (frm_angle3),
    .frm_level     (frm_level)
  );

  demod u_demod (
    .clk           (dp_clk),
    .rst_n         (core_rst_n),
    .dp_clear      (dp_clear),
    .declare       (declare),
    .abort_request (abort_request),
    .combined_valid(combined_valid),
    .combined_first(combined_first),
    .combined_re   (combined_re),
    .combined_im   (combined_im),
    .frm_start     (frm_start),
    .frm_byte_valid(frm_byte_valid),
    .frm_byte      (frm_byte),
    .frm_end       (frm_end),
    .frm_status    (frm_status)
  );

  // host link
  host_rx u_host_rx (
    .clk                (host_trunk_clk),
    .rst_n              (host_rst_n),
    .rx_valid           (host_rx_valid_core),
    .rx_data            (host_rx_data_core),
    .link_clear         (link_clear),
    .link_done_toggle   (link_done_toggle),
    .command_toggle     (command_toggle),
    .command_done_toggle(command_done_toggle),
    .command_bytes      (command_bytes),
    .command_count      (command_count),
    .command_odd        (command_odd),
    .command_overrun    (command_overrun)
  );

  cmd u_cmd (
    .clk                (ctl_clk),
    .core_clk           (core_trunk_clk),
    .rst_n              (core_rst_n),
    .command_toggle     (command_toggle),
    .command_bytes      (command_bytes),
    .command_count      (command_count),
    .command_odd        (command_odd),
    .command_overrun    (command_overrun),
    .command_done_toggle(command_done_toggle),
    .link_done_toggle   (link_done_toggle),
    .fe_request_toggle  (fe_request_toggle),
    .fe_request_op      (fe_request_op),
    .fe_request_mask    (fe_request_mask),
    .fe_request_index   (fe_request_index),
    .fe_request_data    (fe_request_data),
    .fe_done_toggle     (fe_done_toggle),
    .dp_clear           (dp_clear),
    .table_read_request (table_read_request),
    .table_read_index   (table_read_index),
    .table_read_done    (table_read_done),
    .table_read_key     (table_read_key),
    .table_read_data    (table_read_data),
    .table_clear_request(table_clear_request),
    .table_clear_done   (table_clear_done),
    .table_clear_busy   (table_clear_busy),
    .reply_request      (reply_request),
    .reply_length       (reply_length),
    .reply_words        (reply_words),
    .reply_done         (reply_done),
    .event_frame_ok     (event_frame_ok),
    .event_crc_error    (event_crc_error),
    .event_aborted      (event_aborted),
    .event_dropped      (event_dropped),
    .event_table_full   (event_table_full),
    .event_report       (event_report),
    .win_sync           (win_sync),
    .frame_busy         (frame_busy),
    .fe_run_sync        (fe_run_sync),
    .tick_count         (tick_count),
    .window_count       (window_count),
    .cfg_search_en      (cfg_search_en),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_det_threshold  (cfg_det_threshold),
    .cfg_det_blocks     (cfg_det_blocks),
    .irq_level          (irq_level),
    .wake               (command_wake)
  );

  frame_q u_queue (
    .clk               (ctl_clk),
    .core_clk          (core_trunk_clk),
    .rst_n             (core_rst_n),
    .dp_clear          (dp_clear),
    .frame_busy        (frame_busy),
    .frm_start         (frm_start),
    .frm_time          (frm_time),
    .frm_freq          (frm_freq),
    .frm_angle1        (frm_angle1),
    .frm_angle2        (frm_angle2),
    .frm_angle3        (frm_angle3),
    .frm_level         (frm_level),
    .frm_replay_cycles (frm_replay_cycles),
    .frm_replay_samples(frm_replay_samples),
    .frm_byte_valid    (frm_byte_valid),
    .frm_byte          (frm_byte),
    .frm_end           (frm_end),
    .frm_status        (frm_status),
    .frm_done          (frm_done),
    .update_request    (update_request),
    .update_id         (update_id),
    .update_time       (update_time),
    .update_data       (update_data),
    .update_done       (update_done),
    .update_index      (update_index),
    .update_count      (update_count),
    .update_full       (update_full),
    .update_new        (update_new),
    .reply_request     (reply_request),
    .reply_length      (reply_length),
    .reply_words       (reply_words),
    .reply_done        (reply_done),
    .wr_en             (queue_wr_en),
    .wr_addr           (queue_wr_addr),
    .wr_data           (queue_wr_data),
    .publish_pointer   (publish_pointer),
    .publish_toggle    (publish_toggle),
    .publish_ack_toggle(publish_ack_toggle),
    .read_gray         (read_gray),
    .event_frame_ok    (event_frame_ok),
    .event_crc_error   (event_crc_error),
    .event_aborted     (event_aborted),
    .event_dropped     (event_dropped),
    .event_table_full  (event_table_full),
    .event_report      (event_report),
    .wake              (queue_wake)
  );

  sram_2p_512x32 u_frame_q (
    .wr_clk (ctl_clk),
    .wr_en  (queue_wr_en),
    .wr_addr(queue_wr_addr),
    .wr_data(queue_wr_data),
    .rd_clk (host_trunk_clk),
    .rd_en  (queue_rd_en),
    .rd_addr(queue_rd_addr),
    .rd_data(queue_rd_data)
  );

  host_tx u_host_tx (
    .clk               (host_trunk_clk),
    .rst_n             (host_rst_n),
    .link_clear        (link_clear),
    .tx_enable         (cfg_tx_enable),
    .irq_level         (irq_level),
    .publish_pointer   (publish_pointer),
    .publish_toggle    (publish_toggle),
    .publish_ack_toggle(publish_ack_toggle),
    .read_gray         (read_gray),
    .rd_en             (queue_rd_en),
    .rd_addr           (queue_rd_addr),
    .rd_data           (queue_rd_data),
    .tx_data           (tx_data),
    .tx_valid          (host_tx_valid_core),
    .irq               (irq_core)
  );

  // scan chains on the host pads
  // The chain inputs are held low outside test mode, so no functional path runs
  // from the host pads into the adc-clocked scan flip-flops.
  assign fe_scan_in = host_rx_data_core & {4{test_mode_core}};
  assign host_tx_data_core[3:0] = test_mode_core ? fe_scan_out : tx_data[3:0];
  assign host_tx_data_core[7:4] = tx_data[7:4];

  // transponder table
  transponder_table u_table (
    .clk           (ctl_clk),
    .rst_n         (core_rst_n),
    .update_request(update_request),
    .update_id     (update_id),
    .update_time   (update_time),
    .update_data   (update_data),
    .update_done   (update_done),
    .update_index  (update_index),
    .update_count  (update_count),
    .update_full   (update_full),
    .update_new    (update_new),
    .read_request  (table_read_request),
    .read_index    (table_read_index),
    .read_done     (table_read_done),
    .read_key      (table_read_key),
    .read_data     (table_read_data),
    .clear_request (table_clear_request),
    .clear_done    (table_clear_done),
    .clear_busy    (table_clear_busy),
    .key_en        (key_en),
    .key_we        (key_we),
    .key_addr      (key_addr),
    .key_wdata     (key_wdata),
    .key_rdata     (key_rdata),
    .data_en       (data_en),
    .data_we       (data_we),
    .data_addr     (data_addr),
    .data_wdata    (data_wdata),
    .data_rdata    (data_rdata),
    .wake          (table_wake)
  );

  sram_1p_256x64 u_table_key (
    .clk  (ctl_clk),
    .en   (key_en),
    .we   (key_we),
    .addr (key_addr),
    .wdata(key_wdata),
    .rdata(key_rdata)
  );

  sram_1p_256x64 u_table_data (
    .clk  (ctl_clk),
    .en   (data_en),
    .we   (data_we),
    .addr (data_addr),
    .wdata(data_wdata),
    .rdata(data_rdata)
  );

endmodule
