module dursley_core #(
  parameter int WINDOW_POSITIONS = 1
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic       adc_frame,
  input  logic [9:0] adc_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       evt_clk,
  output logic       evt_frame,
  output logic       evt_valid,
  output logic [7:0] evt_data,
  input  logic       evt_ready,
  input  logic       scan_en,
  input  logic       test_mode
);

  // clocks and resets
  logic adc_clock;
  logic adc_clock_inverted;
  logic spi_clock;
  logic divided_clock;
  logic event_clock;
  logic frontend_clock;
  logic array_clock;
  logic supervisor_clock;
  logic bist_clock;
  logic core_rst_n;
  logic adc_rst_n_async;
  logic adc_rst_n;
  logic frontend_clock_enable;
  logic array_clock_enable;
  logic supervisor_clock_enable;
  logic bist_clock_enable;

  // configuration and status
  logic [15:0]  coef_b0;
  logic [15:0]  coef_b1;
  logic [15:0]  coef_b2;
  logic [15:0]  coef_a1;
  logic [15:0]  coef_a2;
  logic [7:0]   threshold;
  logic [15:0]  threshold_min;
  logic [3:0]   refractory;
  logic [3:0]   feature_shift;
  logic [3:0]   template_shift;
  logic [2:0]   move_shift;
  logic [14:0]  accept_limit;
  logic [14:0]  merge_limit;
  logic [7:0]   split_limit;
  logic [15:0]  supervisor_interval;
  logic         supervisor_enable;
  logic [383:0] enable_map;
  logic [383:0] active_enable;
  logic         sort_clear;
  logic         port_reset;
  logic         accept_samples;
  logic         basis_swap_request;
  logic         bist_start;
  logic         basis_bank;
  logic         swap_pending;
  logic         adc_running;
  logic         port_halted;
  logic         gap_pending;
  logic         history_valid;
  logic [15:0]  sweep;

  // host link
  logic         host_write_valid;
  logic [6:0]   host_write_address;
  logic [31:0]  host_write_data;
  logic         host_read_valid;
  logic [6:0]   host_read_address;
  logic [31:0]  host_read_data;
  logic         host_basis_request;
  logic         host_basis_write;
  logic [5:0]   host_basis_addr;
  logic [63:0]  host_basis_wdata;
  logic         host_basis_done;
  logic [63:0]  host_basis_rdata;
  logic         host_basis_refused;
  logic         host_centroid_request;
  logic         host_centroid_write;
  logic [1:0]   host_centroid_bank;
  logic [8:0]   host_centroid_addr;
  logic [63:0]  host_centroid_wdata;
  logic         host_centroid_done;
  logic [63:0]  host_centroid_rdata;

  // counters
  logic         count_detection;
  logic         count_drop_gap;
  logic         count_drop_late;
  logic         count_drop_full;
  logic         gap_drop_valid;
  logic [9:0]   gap_drop_count;
  logic         count_event;
  logic         count_event_drop;

  // front end
  logic         slot_valid;
  logic         slot_bubble;
  logic         slot_enabled;
  logic         slot_admissible;
  logic [8:0]   slot_channel;
  logic [9:0]   slot_sample;
  logic         history_gap;
  logic         stage_capture;
  logic         stage_threshold;
  logic         stage_word;
  logic         stage_output;
  logic [15:0]  threshold_sum;
  logic [15:0]  threshold_carry;
  logic [3:0]   pending_refractory;
  logic [7:0]   noise_next;
  logic [3:0]   refractory_next;
  logic         hist_wr_valid;
  logic [8:0]   hist_wr_channel;
  logic [3:0]   hist_wr_slot;
  logic [15:0]  hist_wr_data;
  logic         det_valid;
  logic [8:0]   det_channel;
  logic [15:0]  det_sweep;

  // array path
  logic         array_read_request;
  logic [1:0]   array_read_bank;
  logic [8:0]   array_read_address;
  logic         array_read_grant;
  logic [63:0]  array_read_data;
  logic         array_write_request;
  logic [1:0]   array_write_bank;
  logic [8:0]   array_write_address;
  logic [63:0]  array_write_data;
  logic         array_write_grant;
  logic [15:0]  written_sweep;
  logic [8:0]   written_channel;
  logic [8:0]   written_age;
  logic         record_valid;
  logic [8:0]   record_channel;
  logic [15:0]  record_sweep;
  logic [3:0]   record_sites;
  logic [1:0]   record_bank;
  logic [6:0]   record_row;
  logic         record_start;
  logic [3:0]   record_slot;
  logic         sample_valid;
  logic [WINDOW_POSITIONS*16-1:0] sample_data;
  logic         template_valid;
  logic [WINDOW_POSITIONS*16-1:0] template_data;
  logic         overlap_idle;
  logic         overlap_busy;
  logic         rec_valid;
  logic         rec_ready;
  logic [8:0]   rec_channel;
  logic [15:0]  rec_sweep;
  logic [47:0]  rec_features;

  // classifier cluster
  logic             classifier_busy;
  logic             event_push;
  logic [47:0]      event_word;
  logic             classify_lock;
  logic [2:0]       classify_men;
  logic [2:0]       classify_wen;
  logic [2:0][8:0]  classify_addr;
  logic [63:0]      classify_wdata;
  logic             classify_stall;
  logic [2:0][63:0] centroid_rdata;
  logic             supervisor_visit;
  logic             supervisor_request;
  logic             supervisor_write;
  logic [1:0]       supervisor_bank;
  logic [8:0]       supervisor_addr;
  logic [63:0]      supervisor_wdata;
  logic             supervisor_grant;
  logic             supervisor_read_valid;
  logic [63:0]      supervisor_rdata;
  logic             supervisor_discard;

  // events
  logic         head_valid;
  logic [47:0]  head_word;
  logic         head_pop;

  // memory test
  logic         init_done;
  logic         memory_test_active;
  logic         bist_busy;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic         bist_en;
  logic         bist_hold;
  logic [9:0]   bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [19:0]  bist_background;

  // memory ports
  logic         filter_men;
  logic         filter_wen;
  logic         filter_ren;
  logic [8:0]   filter_addr;
  logic [63:0]  filter_din;
  logic [63:0]  filter_dout;
  logic [63:0]  filter_word;
  logic         history0_men;
  logic         history0_wen;
  logic         history0_ren;
  logic [8:0]   history0_addr;
  logic [63:0]  history0_din;
  logic [63:0]  history0_bm;
  logic [63:0]  history0_dout;
  logic         history1_men;
  logic         history1_wen;
  logic         history1_ren;
  logic [8:0]   history1_addr;
  logic [63:0]  history1_din;
  logic [63:0]  history1_bm;
  logic [63:0]  history1_dout;
  logic         history2_men;
  logic         history2_wen;
  logic         history2_ren;
  logic [8:0]   history2_addr;
  logic [63:0]  history2_din;
  logic [63:0]  history2_bm;
  logic [63:0]  history2_dout;
  logic         centroid0_men;
  logic         centroid0_wen;
  logic         centroid0_ren;
  logic [8:0]   centroid0_addr;
  logic [63:0]  centroid0_din;
  logic [63:0]  centroid0_dout;
  logic         centroid1_men;
  logic         centroid1_wen;
  logic         centroid1_ren;
  logic [8:0]   centroid1_addr;
  logic [63:0]  centroid1_din;
  logic [63:0]  centroid1_dout;
  logic         centroid2_men;
  logic         centroid2_wen;
  logic         centroid2_ren;
  logic [8:0]   centroid2_addr;
  logic [63:0]  centroid2_din;
  logic [63:0]  centroid2_dout;
  logic         basis_men;
  logic         basis_wen;
  logic         basis_ren;
  logic [5:0]   basis_addr;
  logic [63:0]  basis_din;
  logic [63:0]  basis_dout;
  logic         queue_men;
  logic         queue_wen;
  logic         queue_ren;
  logic [7:0]   queue_addr;
  logic [31:0]  queue_din;
  logic [31:0]  queue_bm;
  logic [31:0]  queue_dout;
  logic         event_men;
  logic         event_wen;
  logic         event_ren;
  logic [7:0]   event_addr;
  logic [47:0]  event_din;
  logic [47:0]  event_dout;

  // test clock muxes
  clock_mux u_adc_clock_mux (
    .clk_functional (adc_clk),
    .clk_test       (clk_core),
    .select_test    (test_mode),
    .clk_out        (adc_clock)
  );

  clock_mux u_spi_clock_mux (
    .clk_functional (spi_sclk),
    .clk_test       (clk_core),
    .select_test    (test_mode),
    .clk_out        (spi_clock)
  );

  clock_mux u_event_clock_mux (
    .clk_functional (divided_clock),
    .clk_test       (clk_core),
    .select_test    (test_mode),
    .clk_out        (event_clock)
  );

  assign evt_clk = event_clock;

  // root clock gates
  // The array and supervisor units take the sorter reset on their gated
  // clocks, so those two gates open while the reset is held.
  clock_gate u_frontend_gate (
    .clk         (clk_core),
    .enable      (frontend_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (frontend_clock)
  );

  clock_gate u_array_gate (
    .clk         (clk_core),
    .enable      (array_clock_enable | sort_clear),
    .test_enable (scan_en),
    .gated_clk   (array_clock)
  );

  clock_gate u_supervisor_gate (
    .clk         (clk_core),
    .enable      (supervisor_clock_enable | sort_clear),
    .test_enable (scan_en),
    .gated_clk   (supervisor_clock)
  );

  clock_gate u_bist_gate (
    .clk         (clk_core),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clock)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  // the digitizer port is released on the capture edge
  assign adc_clock_inverted = ~adc_clock;
  assign adc_rst_n_async    = rst_n & (test_mode | ~port_reset);

  reset_sync u_adc_reset (
    .clk         (adc_clock_inverted),
    .rst_n_async (adc_rst_n_async),
    .test_mode   (test_mode),
    .rst_n_sync  (adc_rst_n)
  );

  // front end
  adc_rx u_adc_rx (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .adc_clk               (adc_clock),
    .adc_rst_n             (adc_rst_n),
    .adc_frame             (adc_frame),
    .adc_data              (adc_data),
    .port_reset            (port_reset),
    .accept_samples        (accept_samples),
    .clear                 (sort_clear),
    .enable_map            (enable_map),
    .active_enable         (active_enable),
    .frontend_clock_enable (frontend_clock_enable),
    .slot_valid            (slot_valid),
    .slot_bubble           (slot_bubble),
    .slot_enabled          (slot_enabled),
    .slot_admissible       (slot_admissible),
    .slot_channel          (slot_channel),
    .slot_sample           (slot_sample),
    .sweep                 (sweep),
    .history_gap           (history_gap),
    .history_valid         (history_valid),
    .adc_running           (adc_running),
    .port_halted           (port_halted),
    .gap_pending           (gap_pending)
  );

  biquad u_biquad (
    .clk                (frontend_clock),
    .rst_n              (core_rst_n),
    .slot_valid         (slot_valid),
    .slot_bubble        (slot_bubble),
    .slot_enabled       (slot_enabled),
    .slot_channel       (slot_channel),
    .slot_sample        (slot_sample),
    .slot_history       (sweep[3:0]),
    .coef_b0            (coef_b0),
    .coef_b1            (coef_b1),
    .coef_b2            (coef_b2),
    .coef_a1            (coef_a1),
    .coef_a2            (coef_a2),
    .threshold          (threshold),
    .filter_men         (filter_men),
    .filter_wen         (filter_wen),
    .filter_ren         (filter_ren),
    .filter_addr        (filter_addr),
    .filter_din         (filter_din),
    .filter_dout        (filter_dout),
    .filter_word        (filter_word),
    .hist_wr_valid      (hist_wr_valid),
    .hist_wr_channel    (hist_wr_channel),
    .hist_wr_slot       (hist_wr_slot),
    .hist_wr_data       (hist_wr_data),
    .stage_capture      (stage_capture),
    .stage_threshold    (stage_threshold),
    .stage_word         (stage_word),
    .stage_output       (stage_output),
    .threshold_sum      (threshold_sum),
    .threshold_carry    (threshold_carry),
    .pending_refractory (pending_refractory),
    .noise_next         (noise_next),
    .refractory_next    (refractory_next)
  );

  detector u_detector (
    .clk                (frontend_clock),
    .rst_n              (core_rst_n),
    .slot_bubble        (slot_bubble),
    .slot_enabled       (slot_enabled),
    .slot_admissible    (slot_admissible),
    .slot_channel       (slot_channel),
    .sweep              (sweep),
    .threshold_min      (threshold_min),
    .refractory         (refractory),
    .stage_capture      (stage_capture),
    .stage_threshold    (stage_threshold),
    .stage_word         (stage_word),
    .stage_output       (stage_output),
    .threshold_sum      (threshold_sum),
    .threshold_carry    (threshold_carry),
    .filter_word        (filter_word[63:20]),
    .filtered_sample    (hist_wr_data),
    .pending_refractory (pending_refractory),
    .noise_next         (noise_next),
    .refractory_next    (refractory_next),
    .det_valid          (det_valid),
    .det_channel        (det_channel),
    .det_sweep          (det_sweep),
    .count_detection    (count_detection),
    .count_drop_gap     (count_drop_gap)
  );

  // array path
  history u_history (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .clear               (sort_clear),
    .hist_wr_valid       (hist_wr_valid),
    .hist_wr_channel     (hist_wr_channel),
    .hist_wr_slot        (hist_wr_slot),
    .hist_wr_data        (hist_wr_data),
    .sweep               (sweep),
    .array_read_request  (array_read_request),
    .array_read_bank     (array_read_bank),
    .array_read_address  (array_read_address),
    .array_read_grant    (array_read_grant),
    .array_read_data     (array_read_data),
    .array_write_request (array_write_request),
    .array_write_bank    (array_write_bank),
    .array_write_address (array_write_address),
    .array_write_data    (array_write_data),
    .array_write_grant   (array_write_grant),
    .written_sweep       (written_sweep),
    .written_channel     (written_channel),
    .written_age         (written_age),
    .port_halted         (port_halted),
    .history0_men        (history0_men),
    .history0_wen        (history0_wen),
    .history0_ren        (history0_ren),
    .history0_addr       (history0_addr),
    .history0_din        (history0_din),
    .history0_bm         (history0_bm),
    .history0_dout       (history0_dout),
    .history1_men        (history1_men),
    .history1_wen        (history1_wen),
    .history1_ren        (history1_ren),
    .history1_addr       (history1_addr),
    .history1_din        (history1_din),
    .history1_bm         (history1_bm),
    .history1_dout       (history1_dout),
    .history2_men        (history2_men),
    .history2_wen        (history2_wen),
    .history2_ren        (history2_ren),
    .history2_addr       (history2_addr),
    .history2_din        (history2_din),
    .history2_bm         (history2_bm),
    .history2_dout       (history2_dout)
  );

  queue #(
    .WINDOW_POSITIONS (WINDOW_POSITIONS)
  ) u_queue (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .clear           (sort_clear),
    .det_valid       (det_valid),
    .det_channel     (det_channel),
    .det_sweep       (det_sweep),
    .history_gap     (history_gap),
    .gap_pending     (gap_pending),
    .active_enable   (active_enable),
    .written_sweep   (written_sweep),
    .written_channel (written_channel),
    .written_age     (written_age),
    .record_valid    (record_valid),
    .record_channel  (record_channel),
    .record_sweep    (record_sweep),
    .record_sites    (record_sites),
    .record_bank     (record_bank),
    .record_row      (record_row),
    .record_start    (record_start),
    .count_drop_late (count_drop_late),
    .count_drop_full (count_drop_full),
    .gap_drop_valid  (gap_drop_valid),
    .gap_drop_count  (gap_drop_count),
    .queue_men       (queue_men),
    .queue_wen       (queue_wen),
    .queue_ren       (queue_ren),
    .queue_addr      (queue_addr),
    .queue_din       (queue_din),
    .queue_bm        (queue_bm),
    .queue_dout      (queue_dout)
  );

  projection #(
    .WINDOW_POSITIONS (WINDOW_POSITIONS)
  ) u_projection (
    .clk                (array_clock),
    .rst_n              (core_rst_n),
    .clear              (sort_clear),
    .accept_samples     (accept_samples),
    .feature_shift      (feature_shift),
    .template_shift     (template_shift),
    .record_valid       (record_valid),
    .record_channel     (record_channel),
    .record_sweep       (record_sweep),
    .record_sites       (record_sites),
    .record_bank        (record_bank),
    .record_row         (record_row),
    .record_start       (record_start),
    .record_slot        (record_slot),
    .array_read_request (array_read_request),
    .array_read_bank    (array_read_bank),
    .array_read_address (array_read_address),
    .array_read_grant   (array_read_grant),
    .array_read_data    (array_read_data),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .template_valid     (template_valid),
    .template_data      (template_data),
    .overlap_idle       (overlap_idle),
    .overlap_busy       (overlap_busy),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_channel        (rec_channel),
    .rec_sweep          (rec_sweep),
    .rec_features       (rec_features),
    .host_basis_request (host_basis_request),
    .host_basis_write   (host_basis_write),
    .host_basis_addr    (host_basis_addr),
    .host_basis_wdata   (host_basis_wdata),
    .host_basis_done    (host_basis_done),
    .host_basis_rdata   (host_basis_rdata),
    .host_basis_refused (host_basis_refused),
    .basis_swap_request (basis_swap_request),
    .basis_bank         (basis_bank),
    .swap_pending       (swap_pending),
    .basis_men          (basis_men),
    .basis_wen          (basis_wen),
    .basis_ren          (basis_ren),
    .basis_addr         (basis_addr),
    .basis_din          (basis_din),
    .basis_dout         (basis_dout),
    .classifier_busy    (classifier_busy),
    .array_clock_enable (array_clock_enable)
  );

  overlap #(
    .WINDOW_POSITIONS (WINDOW_POSITIONS)
  ) u_overlap (
    .clk                 (array_clock),
    .rst_n               (core_rst_n),
    .clear               (sort_clear),
    .record_start        (record_start),
    .record_slot         (record_slot),
    .record_sites        (record_sites),
    .record_bank         (record_bank),
    .record_row          (record_row),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .template_valid      (template_valid),
    .template_data       (template_data),
    .array_write_request (array_write_request),
    .array_write_bank    (array_write_bank),
    .array_write_address (array_write_address),
    .array_write_data    (array_write_data),
    .array_write_grant   (array_write_grant),
    .overlap_idle        (overlap_idle),
    .overlap_busy        (overlap_busy)
  );

  // classifier cluster
  classifier u_classifier (
    .clk             (array_clock),
    .rst_n           (core_rst_n),
    .clear           (sort_clear),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_channel     (rec_channel),
    .rec_sweep       (rec_sweep),
    .rec_features    (rec_features),
    .active_enable   (active_enable),
    .accept_limit    (accept_limit),
    .move_shift      (move_shift),
    .classifier_busy (classifier_busy),
    .event_push      (event_push),
    .event_word      (event_word),
    .classify_lock   (classify_lock),
    .classify_men    (classify_men),
    .classify_wen    (classify_wen),
    .classify_addr   (classify_addr),
    .classify_wdata  (classify_wdata),
    .classify_stall  (classify_stall),
    .centroid_rdata  (centroid_rdata)
  );

  supervisor u_supervisor (
    .clk                     (supervisor_clock),
    .free_clk                (clk_core),
    .rst_n                   (core_rst_n),
    .clear                   (sort_clear),
    .supervisor_enable       (supervisor_enable),
    .supervisor_interval     (supervisor_interval),
    .merge_limit             (merge_limit),
    .split_limit             (split_limit),
    .adc_running             (adc_running),
    .active_enable           (active_enable),
    .supervisor_clock_enable (supervisor_clock_enable),
    .supervisor_visit        (supervisor_visit),
    .supervisor_request      (supervisor_request),
    .supervisor_write        (supervisor_write),
    .supervisor_bank         (supervisor_bank),
    .supervisor_addr         (supervisor_addr),
    .supervisor_wdata        (supervisor_wdata),
    .supervisor_grant        (supervisor_grant),
    .supervisor_read_valid   (supervisor_read_valid),
    .supervisor_rdata        (supervisor_rdata),
    .supervisor_discard      (supervisor_discard)
  );

  centroid_arbiter u_centroid_arbiter (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .classify_lock         (classify_lock),
    .classify_men          (classify_men),
    .classify_wen          (classify_wen),
    .classify_addr         (classify_addr),
    .classify_wdata        (classify_wdata),
    .classify_stall        (classify_stall),
    .centroid_rdata        (centroid_rdata),
    .supervisor_visit      (supervisor_visit),
    .supervisor_request    (supervisor_request),
    .supervisor_write      (supervisor_write),
    .supervisor_bank       (supervisor_bank),
    .supervisor_addr       (supervisor_addr),
    .supervisor_wdata      (supervisor_wdata),
    .supervisor_grant      (supervisor_grant),
    .supervisor_read_valid (supervisor_read_valid),
    .supervisor_rdata      (supervisor_rdata),
    .supervisor_discard    (supervisor_discard),
    .host_centroid_request (host_centroid_request),
    .host_centroid_write   (host_centroid_write),
    .host_centroid_bank    (host_centroid_bank),
    .host_centroid_addr    (host_centroid_addr),
    .host_centroid_wdata   (host_centroid_wdata),
    .host_centroid_done    (host_centroid_done),
    .host_centroid_rdata   (host_centroid_rdata),
    .centroid0_men         (centroid0_men),
    .centroid0_wen         (centroid0_wen),
    .centroid0_ren         (centroid0_ren),
    .centroid0_addr        (centroid0_addr),
    .centroid0_din         (centroid0_din),
    .centroid0_dout        (centroid0_dout),
    .centroid1_men         (centroid1_men),
    .centroid1_wen         (centroid1_wen),
    .centroid1_ren         (centroid1_ren),
    .centroid1_addr        (centroid1_addr),
    .centroid1_din         (centroid1_din),
    .centroid1_dout        (centroid1_dout),
    .centroid2_men         (centroid2_men),
    .centroid2_wen         (centroid2_wen),
    .centroid2_ren         (centroid2_ren),
    .centroid2_addr        (centroid2_addr),
    .centroid2_din         (centroid2_din),
    .centroid2_dout        (centroid2_dout)
  );

  // events
  event_fifo u_event_fifo (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .clear            (sort_clear),
    .event_push       (event_push),
    .event_word       (event_word),
    .event_men        (event_men),
    .event_wen        (event_wen),
    .event_ren        (event_ren),
    .event_addr       (event_addr),
    .event_din        (event_din),
    .event_dout       (event_dout),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .head_pop         (head_pop),
    .count_event      (count_event),
    .count_event_drop (count_event_drop)
  );

  event_tx u_event_tx (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clear         (sort_clear),
    .divided_clock (divided_clock),
    .evt_clock     (event_clock),
    .evt_ready     (evt_ready),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .head_pop      (head_pop),
    .evt_data      (evt_data),
    .evt_frame     (evt_frame),
    .evt_valid     (evt_valid)
  );

  // host
  spi_slave u_spi_slave (
    .spi_clk       (spi_clock),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .pad_rst_n     (rst_n),
    .test_mode     (test_mode),
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .write_valid   (host_write_valid),
    .write_address (host_write_address),
    .write_data    (host_write_data),
    .read_valid    (host_read_valid),
    .read_address  (host_read_address),
    .read_data     (host_read_data)
  );

  csr #(
    .WINDOW_POSITIONS (WINDOW_POSITIONS)
  ) u_csr (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .write_valid           (host_write_valid),
    .write_address         (host_write_address),
    .write_data            (host_write_data),
    .read_valid            (host_read_valid),
    .read_address          (host_read_address),
    .read_data             (host_read_data),
    .coef_b0               (coef_b0),
    .coef_b1               (coef_b1),
    .coef_b2               (coef_b2),
    .coef_a1               (coef_a1),
    .coef_a2               (coef_a2),
    .threshold             (threshold),
    .threshold_min         (threshold_min),
    .refractory            (refractory),
    .feature_shift         (feature_shift),
    .template_shift        (template_shift),
    .move_shift            (move_shift),
    .accept_limit          (accept_limit),
    .merge_limit           (merge_limit),
    .split_limit           (split_limit),
    .supervisor_interval   (supervisor_interval),
    .supervisor_enable     (supervisor_enable),
    .enable_map            (enable_map),
    .sort_clear            (sort_clear),
    .port_reset            (port_reset),
    .accept_samples        (accept_samples),
    .basis_swap_request    (basis_swap_request),
    .bist_start            (bist_start),
    .init_done             (init_done),
    .memory_test_active    (memory_test_active),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .basis_bank            (basis_bank),
    .swap_pending          (swap_pending),
    .adc_running           (adc_running),
    .history_valid         (history_valid),
    .sweep                 (sweep),
    .count_detection       (count_detection),
    .count_drop_gap        (count_drop_gap),
    .gap_drop_valid        (gap_drop_valid),
    .gap_drop_count        (gap_drop_count),
    .count_drop_late       (count_drop_late),
    .count_drop_full       (count_drop_full),
    .count_event           (count_event),
    .count_event_drop      (count_event_drop),
    .host_basis_request    (host_basis_request),
    .host_basis_write      (host_basis_write),
    .host_basis_addr       (host_basis_addr),
    .host_basis_wdata      (host_basis_wdata),
    .host_basis_done       (host_basis_done),
    .host_basis_rdata      (host_basis_rdata),
    .host_basis_refused    (host_basis_refused),
    .host_centroid_request (host_centroid_request),
    .host_centroid_write   (host_centroid_write),
    .host_centroid_bank    (host_centroid_bank),
    .host_centroid_addr    (host_centroid_addr),
    .host_centroid_wdata   (host_centroid_wdata),
    .host_centroid_done    (host_centroid_done),
    .host_centroid_rdata   (host_centroid_rdata)
  );

  // memory test
  mbist u_mbist (
    .clk                (clk_core),
    .bist_clk           (bist_clock),
    .rst_n              (core_rst_n),
    .start              (bist_start),
    .clock_enable       (bist_clock_enable),
    .init_done          (init_done),
    .memory_test_active (memory_test_active),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_en            (bist_en),
    .bist_hold          (bist_hold),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .filter_dout        (filter_dout),
    .history0_dout      (history0_dout),
    .history1_dout      (history1_dout),
    .history2_dout      (history2_dout),
    .centroid0_dout     (centroid0_dout),
    .centroid1_dout     (centroid1_dout),
    .centroid2_dout     (centroid2_dout),
    .basis_dout         (basis_dout),
    .queue_dout         (queue_dout),
    .event_dout         (event_dout)
  );

  // memories
  sram_macro #(
    .WORDS  (512),
    .BITS   (64),
    .MASKED (1'b0)
  ) u_filter_mem (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (filter_men),
    .wen             (filter_wen),
    .ren             (filter_ren),
    .addr            (filter_addr),
    .din             (filter_din),
    .bm              ({64{1'b1}}),
    .dout            (filter_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[0]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background[1:0])
  );

  sram_macro #(
    .WORDS     (512),
    .BITS      (64),
    .MASKED    (1'b1),
    .MASK_LANE (16)
  ) u_history_mem_0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (history0_men),
    .wen             (history0_wen),
    .ren             (history0_ren),
    .addr            (history0_addr),
    .din             (history0_din),
    .bm              (history0_bm),
    .dout            (history0_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[1]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background[3:2])
  );

  sram_macro #(
    .WORDS     (512),
    .BITS      (64),
    .MASKED    (1'b1),
    .MASK_LANE (16)
  ) u_history_mem_1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (history1_men),
    .wen             (history1_wen),
    .ren             (history1_ren),
    .addr            (history1_addr),
    .din             (history1_din),
    .bm              (history1_bm),
    .dout            (history1_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[2]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background[5:4])
  );

  sram_macro #(
    .WORDS     (512),
    .BITS      (64),
    .MASKED    (1'b1),
    .MASK_LANE (16)
  ) u_history_mem_2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (history2_men),
    .wen             (history2_wen),
    .ren             (history2_ren),
    .addr            (history2_addr),
    .din             (history2_din),
    .bm              (history2_bm),
    .dout            (history2_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[3]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background[7:6])
  );

  sram_macro #(
    .WORDS  (512),
    .BITS   (64),
    .MASKED (1'b0)
  ) u_centroid_mem_0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (centroid0_men),
    .wen             (centroid0_wen),
    .ren             (centroid0_ren),
    .addr            (centroid0_addr),
    .din             (centroid0_din),
    .bm              ({64{1'b1}}),
    .dout            (centroid0_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[4]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background[9:8])
  );

  sram_macro #(
    .WORDS  (512),
    .BITS   (64),
    .MASKED (1'b0)
  ) u_centroid_mem_1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (centroid1_men),
    .wen             (centroid1_wen),
    .ren             (centroid1_ren),
    .addr            (centroid1_addr),
    .din             (centroid1_din),
    .bm              ({64{1'b1}}),
    .dout            (centroid1_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[5]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background[11:10])
  );

  sram_macro #(
    .WORDS  (512),
    .BITS   (64),
    .MASKED (1'b0)
  ) u_centroid_mem_2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (centroid2_men),
    .wen             (centroid2_wen),
    .ren             (centroid2_ren),
    .addr            (centroid2_addr),
    .din             (centroid2_din),
    .bm              ({64{1'b1}}),
    .dout            (centroid2_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[6]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background[13:12])
  );

  sram_macro #(
    .WORDS  (64),
    .BITS   (64),
    .MASKED (1'b0)
  ) u_basis_mem (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (basis_men),
    .wen             (basis_wen),
    .ren             (basis_ren),
    .addr            (basis_addr),
    .din             (basis_din),
    .bm              ({64{1'b1}}),
    .dout            (basis_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[7]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[5:0]),
    .bist_background (bist_background[15:14])
  );

  sram_macro #(
    .WORDS     (256),
    .BITS      (32),
    .MASKED    (1'b1),
    .MASK_LANE (9)
  ) u_queue_mem (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (queue_men),
    .wen             (queue_wen),
    .ren             (queue_ren),
    .addr            (queue_addr),
    .din             (queue_din),
    .bm              (queue_bm),
    .dout            (queue_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[8]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[7:0]),
    .bist_background (bist_background[17:16])
  );

  sram_macro #(
    .WORDS  (256),
    .BITS   (48),
    .MASKED (1'b0)
  ) u_event_mem (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .men             (event_men),
    .wen             (event_wen),
    .ren             (event_ren),
    .addr            (event_addr),
    .din             (event_din),
    .bm              ({48{1'b1}}),
    .dout            (event_dout),
    .bist_clk        (bist_clock),
    .bist_en         (bist_en),
    .bist_hold       (bist_hold),
    .bist_men        (bist_men[9]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[7:0]),
    .bist_background (bist_background[19:18])
  );

endmodule
