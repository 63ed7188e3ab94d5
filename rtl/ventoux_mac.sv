// -----------------------------------------------------------------------------
// ventoux_mac.sv : motion-artifact detection and correction block
// -----------------------------------------------------------------------------

module ventoux_mac
  import ventoux_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // pixel input
  input  logic [95:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,

  // register port
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // results
  output logic [15:0] res_phase,
  output logic [11:0] res_amp,
  output logic [7:0]  res_conf,
  output logic [1:0]  res_class,
  output logic        res_valid,
  output logic        res_sof,
  output logic        res_sol,

  // edge exchange
  output logic [32:0] xw_out,
  input  logic [32:0] xw_in,
  output logic [32:0] xe_out,
  input  logic [32:0] xe_in
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic pixel_reset_n;
  logic axi_reset_n;

  reset_sync u_pixel_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (pixel_reset_n)
  );

  reset_sync u_axi_reset (
    .clk         (aclk),
    .reset_pin_n (aresetn),
    .test_mode   (test_mode),
    .reset_n     (axi_reset_n)
  );

  // Chains are stitched after placement.
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Root gate of the pixel clock
  // ---------------------------------------------------------------------------
  // core_clk feeds the clock gates of the pixel domain and nothing else. The
  // pin registers, the open registers, the reset synchronizer and the other
  // free registers stay on clk. The root passes edge E whenever a gate below
  // it may pass E, because its open register takes the OR of every gate's
  // open term one edge ahead.
  logic core_clk;
  logic root_open_next;
  logic root_open_q;
  logic root_enable;

  logic input_wake;
  logic check_wake;
  logic solver_wake;
  logic exchange_wake;
  logic buffer_wake;
  logic fill_wake;
  logic cordic_wake;
  logic result_wake;
  logic test_wake;

  assign root_open_next = input_wake | check_wake | solver_wake | exchange_wake
                        | buffer_wake | fill_wake | cordic_wake | result_wake | test_wake;

  always_ff @(posedge clk) begin
    root_open_q <= root_open_next;
  end

  assign root_enable = root_open_q | ~pixel_reset_n;

  clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // Every gate below the root must find it open.
  logic input_gates_open;
  logic check_gates_open;
  logic classifier_gates_open;
  logic solver_gates_open;
  logic exchange_gates_open;
  logic buffer_gates_open;
  logic fill_gates_open;
  logic cordic_gates_open;
  logic result_gates_open;
  logic test_gates_open;
  logic tap_needed;
  logic core_gates_open;

  assign core_gates_open = input_gates_open | check_gates_open | classifier_gates_open
                         | solver_gates_open | exchange_gates_open | buffer_gates_open
                         | fill_gates_open | cordic_gates_open | result_gates_open | test_gates_open;

  // The check covers reset too. It waits for a reset at the pin and for a
  // known synchronized reset, which a four-state simulation only has once
  // the synchronizer has filled.
  // synthesis translate_off
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && !scan_en && (pixel_reset_n == 1'b1 || pixel_reset_n == 1'b0)) begin
      assert (root_enable || !(core_gates_open || tap_needed))
        else $error("ventoux_mac: clock gate enabled below a closed root gate");
    end
  end
  // synthesis translate_on

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  config_t     staged_cfg;
  config_t     active_cfg;
  logic        apply_armed;
  logic [15:0] apply_frame;
  logic        apply_pulse;
  logic        apply_pulse_early;
  logic [4:0]  event_pulse;
  logic [15:0] frame_count;

  logic        test_start;
  logic        test_inject;
  logic [2:0]  test_inject_macro;
  logic [7:0]  test_inject_address;
  logic        test_busy;
  logic        test_done;
  logic [BANKS-1:0] test_fail;
  logic [2:0]  test_first_macro;
  logic [7:0]  test_first_address;

  register_file u_register_file (
    .clk               (aclk),
    .reset_n           (axi_reset_n),
    .scan_en           (scan_en),
    .pixel_clk         (clk),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .staged_cfg        (staged_cfg),
    .active_cfg        (active_cfg),
    .apply_armed       (apply_armed),
    .apply_frame       (apply_frame),
    .apply_pulse       (apply_pulse),
    .apply_pulse_early (apply_pulse_early),
    .event_pulse       (event_pulse),
    .frame_count       (frame_count),
    .test_busy           (test_busy),
    .test_done           (test_done),
    .test_fail           (test_fail),
    .test_first_macro    (test_first_macro),
    .test_first_address  (test_first_address),
    .test_start          (test_start),
    .test_inject         (test_inject),
    .test_inject_macro   (test_inject_macro),
    .test_inject_address (test_inject_address)
  );

  // ---------------------------------------------------------------------------
  // Pixel input and line timing
  // ---------------------------------------------------------------------------
  logic        front_valid;
  logic [95:0] front_taps;
  /* verilator lint_off UNUSEDSIGNAL */
  config_t     front_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        link_error_west;
  logic        link_error_east;
  logic        link_decision;
  logic        frame_mark;
  logic        frame_active;

  logic        write_start;
  logic [2:0]  write_slot;
  logic [1:0]  write_class_slot;

  logic        read_start;
  logic [2:0]  read_slot;
  logic [1:0]  read_class_slot;
  logic [1:0]  read_offset;
  logic [2:0]  read_depth;
  logic        read_frame_first;

  pixel_input u_pixel_input (
    .clk               (clk),
    .core_clk          (core_clk),
    .reset_n           (pixel_reset_n),
    .scan_en           (scan_en),
    .pix_data          (pix_data),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_sol           (pix_sol),
    .staged_cfg        (staged_cfg),
    .active_cfg        (active_cfg),
    .apply_armed       (apply_armed),
    .apply_frame       (apply_frame),
    .link_error_west   (link_error_west),
    .link_error_east   (link_error_east),
    .link_decision     (link_decision),
    .front_valid       (front_valid),
    .front_taps        (front_taps),
    .front_cfg         (front_cfg),
    .apply_pulse       (apply_pulse),
    .apply_pulse_early (apply_pulse_early),
    .event_pulse       (event_pulse),
    .frame_count       (frame_count),
    .write_start       (write_start),
    .write_slot        (write_slot),
    .write_class_slot  (write_class_slot),
    .read_start        (read_start),
    .read_slot         (read_slot),
    .read_class_slot   (read_class_slot),
    .read_offset       (read_offset),
    .read_depth        (read_depth),
    .read_frame_first  (read_frame_first),
    .test_busy         (test_busy),
    .frame_mark        (frame_mark),
    .frame_active      (frame_active),
    .core_wake         (input_wake),
    .core_gates_open   (input_gates_open),
    .tap_needed        (tap_needed)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------
  logic        solved_valid;
  logic        solved_valid_early;
  logic [31:0] solved_word;
  logic [1:0]  solved_class;
  logic [7:0]  solved_col;

  logic        check_valid;
  logic        check_saturated;
  logic        check_ok_a;
  logic        check_ok_b;
  logic        check_ok_cross;
  logic        check_a_first;
  logic [51:0] check_difference;
  logic        class_valid;
  logic [1:0]  class_code;
  logic [3:0]  class_mask;
  logic [51:0] class_difference;

  consistency_check u_consistency_check (
    .clk              (clk),
    .core_clk         (core_clk),
    .reset_n          (pixel_reset_n),
    .scan_en          (scan_en),
    .front_valid      (front_valid),
    .front_taps       (front_taps),
    .cfg_threshold    (front_cfg.threshold),
    .check_valid      (check_valid),
    .check_saturated  (check_saturated),
    .check_ok_a       (check_ok_a),
    .check_ok_b       (check_ok_b),
    .check_ok_cross   (check_ok_cross),
    .check_a_first    (check_a_first),
    .check_difference (check_difference),
    .core_wake        (check_wake),
    .core_gates_open  (check_gates_open)
  );

  classifier u_classifier (
    .clk              (clk),
    .core_clk         (core_clk),
    .reset_n          (pixel_reset_n),
    .scan_en          (scan_en),
    .check_valid      (check_valid),
    .check_saturated  (check_saturated),
    .check_ok_a       (check_ok_a),
    .check_ok_b       (check_ok_b),
    .check_ok_cross   (check_ok_cross),
    .check_a_first    (check_a_first),
    .check_difference (check_difference),
    .class_valid      (class_valid),
    .class_code       (class_code),
    .class_mask       (class_mask),
    .class_difference (class_difference),
    .core_gates_open  (classifier_gates_open)
  );

  solver u_solver (
    .clk                (clk),
    .core_clk           (core_clk),
    .reset_n            (pixel_reset_n),
    .scan_en            (scan_en),
    .class_valid_early  (check_valid),
    .class_valid        (class_valid),
    .class_code         (class_code),
    .class_mask         (class_mask),
    .class_difference   (class_difference),
    .cfg_pair_weight    (front_cfg.pair_weight),
    .solved_valid       (solved_valid),
    .solved_valid_early (solved_valid_early),
    .solved_word        (solved_word),
    .solved_class       (solved_class),
    .core_wake          (solver_wake),
    .core_gates_open    (solver_gates_open)
  );

  // ---------------------------------------------------------------------------
  // Edge exchange
  // ---------------------------------------------------------------------------
  logic [H*32-1:0] halo_west;
  logic [H*32-1:0] halo_east;

  edge_exchange u_edge_exchange (
    .clk                (clk),
    .core_clk           (core_clk),
    .reset_n            (pixel_reset_n),
    .scan_en            (scan_en),
    .solved_valid       (solved_valid),
    .solved_valid_early (solved_valid_early),
    .solved_word        (solved_word),
    .solved_col         (solved_col),
    .cfg_enable         (front_cfg.enable),
    .cfg_west_end       (front_cfg.west_end),
    .cfg_east_end       (front_cfg.east_end),
    .xw_in              (xw_in),
    .xe_in              (xe_in),
    .xw_out             (xw_out),
    .xe_out             (xe_out),
    .halo_west          (halo_west),
    .halo_east          (halo_east),
    .link_error_west    (link_error_west),
    .link_error_east    (link_error_east),
    .link_decision      (link_decision),
    .core_wake          (exchange_wake),
    .core_gates_open    (exchange_gates_open)
  );

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------
  logic                 win_valid;
  logic                 win_valid_early;
  logic [ROWS*32-1:0]   win_words;
  logic [7:0]           win_centre_conf;
  logic [1:0]           win_class;
  logic                 win_first;
  logic                 win_frame_first;

  logic                 test_address_load;
  logic                 test_address_step;
  logic                 test_address_down;
  logic                 test_read;
  logic                 test_write;
  logic [1:0]           test_pattern;
  logic                 test_capture;
  logic [7:0]           test_address;
  logic [7:0]           test_compare_address;
  logic                 test_read_pending;
  logic [BANKS*32-1:0]  test_words;
  logic [7:0]           fill_conf_floor;

  line_buffer u_line_buffer (
    .clk                (clk),
    .core_clk           (core_clk),
    .reset_n            (pixel_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .solved_valid       (solved_valid),
    .solved_valid_early (solved_valid_early),
    .solved_word        (solved_word),
    .solved_class       (solved_class),
    .solved_col         (solved_col),
    .halo_west          (halo_west),
    .halo_east          (halo_east),
    .write_start        (write_start),
    .write_slot         (write_slot),
    .write_class_slot   (write_class_slot),
    .read_start         (read_start),
    .read_slot          (read_slot),
    .read_class_slot    (read_class_slot),
    .read_offset        (read_offset),
    .read_depth         (read_depth),
    .read_frame_first   (read_frame_first),
    .front_conf_floor   (front_cfg.conf_floor),
    .fill_conf_floor    (fill_conf_floor),
    .win_valid          (win_valid),
    .win_valid_early    (win_valid_early),
    .win_words          (win_words),
    .win_centre_conf    (win_centre_conf),
    .win_class          (win_class),
    .win_first          (win_first),
    .win_frame_first    (win_frame_first),
    .test_wake            (test_wake),
    .test_busy            (test_busy),
    .test_address_load    (test_address_load),
    .test_address_step    (test_address_step),
    .test_address_down    (test_address_down),
    .test_read            (test_read),
    .test_write           (test_write),
    .test_pattern         (test_pattern),
    .test_capture         (test_capture),
    .test_address         (test_address),
    .test_compare_address (test_compare_address),
    .test_read_pending    (test_read_pending),
    .test_words           (test_words),
    .core_wake          (buffer_wake),
    .core_gates_open    (buffer_gates_open)
  );

  // ---------------------------------------------------------------------------
  // Memory self-test
  // ---------------------------------------------------------------------------
  // A test may start only once no row is left anywhere in the pipeline.
  logic pipeline_idle;

  assign pipeline_idle = ~(frame_active | check_wake | solver_wake | exchange_wake | buffer_wake
                         | fill_wake | cordic_wake | result_wake);

  mbist u_mbist (
    .clk             (clk),
    .core_clk        (core_clk),
    .reset_n         (pixel_reset_n),
    .scan_en         (scan_en),
    .start_pulse     (test_start),
    .inject          (test_inject),
    .inject_macro    (test_inject_macro),
    .inject_address  (test_inject_address),
    .pipeline_idle   (pipeline_idle),
    .frame_pin       (frame_mark),
    .address         (test_address),
    .compare_address (test_compare_address),
    .read_pending    (test_read_pending),
    .capture_words   (test_words),
    .address_load    (test_address_load),
    .address_step    (test_address_step),
    .address_down    (test_address_down),
    .read_issue      (test_read),
    .write_issue     (test_write),
    .write_pattern   (test_pattern),
    .capture_next    (test_capture),
    .test_wake       (test_wake),
    .busy            (test_busy),
    .done            (test_done),
    .fail            (test_fail),
    .first_macro     (test_first_macro),
    .first_address   (test_first_address),
    .core_gates_open (test_gates_open)
  );

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------
  logic        fill_valid;
  logic        fill_valid_early;
  logic [11:0] fill_i;
  logic [11:0] fill_q;
  logic [7:0]  fill_conf;
  logic [1:0]  fill_class;

  fill u_fill (
    .clk              (clk),
    .core_clk         (core_clk),
    .reset_n          (pixel_reset_n),
    .scan_en          (scan_en),
    .win_valid        (win_valid),
    .win_valid_early  (win_valid_early),
    .win_words        (win_words),
    .win_centre_conf  (win_centre_conf),
    .win_class        (win_class),
    .win_first        (win_first),
    .cfg_conf_floor   (fill_conf_floor),
    .fill_valid       (fill_valid),
    .fill_valid_early (fill_valid_early),
    .fill_i           (fill_i),
    .fill_q           (fill_q),
    .fill_conf        (fill_conf),
    .fill_class       (fill_class),
    .core_wake        (fill_wake),
    .core_gates_open  (fill_gates_open)
  );

  // ---------------------------------------------------------------------------
  // Phase and amplitude
  // ---------------------------------------------------------------------------
  logic        cordic_valid;
  logic        cordic_valid_early;
  logic [15:0] cordic_phase;
  logic [11:0] cordic_amp;
  logic [7:0]  cordic_conf;
  logic [1:0]  cordic_class;

  cordic u_cordic (
    .clk                (clk),
    .core_clk           (core_clk),
    .reset_n            (pixel_reset_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_valid_early   (fill_valid_early),
    .fill_i             (fill_i),
    .fill_q             (fill_q),
    .fill_conf          (fill_conf),
    .fill_class         (fill_class),
    .cordic_valid       (cordic_valid),
    .cordic_valid_early (cordic_valid_early),
    .cordic_phase       (cordic_phase),
    .cordic_amp         (cordic_amp),
    .cordic_conf        (cordic_conf),
    .cordic_class       (cordic_class),
    .core_wake          (cordic_wake),
    .core_gates_open    (cordic_gates_open)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  result_output u_result_output (
    .clk                (clk),
    .core_clk           (core_clk),
    .reset_n            (pixel_reset_n),
    .scan_en            (scan_en),
    .win_valid          (win_valid),
    .win_valid_early    (win_valid_early),
    .win_first          (win_first),
    .win_frame_first    (win_frame_first),
    .cordic_valid       (cordic_valid),
    .cordic_valid_early (cordic_valid_early),
    .cordic_phase       (cordic_phase),
    .cordic_amp         (cordic_amp),
    .cordic_conf        (cordic_conf),
    .cordic_class       (cordic_class),
    .res_phase          (res_phase),
    .res_amp            (res_amp),
    .res_conf           (res_conf),
    .res_class          (res_class),
    .res_valid          (res_valid),
    .res_sof            (res_sof),
    .res_sol            (res_sol),
    .core_wake          (result_wake),
    .core_gates_open    (result_gates_open)
  );

endmodule
