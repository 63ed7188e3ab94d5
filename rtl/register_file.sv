// -----------------------------------------------------------------------------
// register_file.sv : AXI4-Lite registers and configuration sets
// -----------------------------------------------------------------------------

module register_file
  import ventoux_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        pixel_clk,

  input  logic [11:0] s_axi_awaddr,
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
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        apply_pulse,
  input  logic        apply_pulse_early,
  input  logic [4:0]  event_pulse,
  input  logic [15:0] frame_count,

  output config_t     staged_cfg,
  output config_t     active_cfg,
  output logic        apply_armed,
  output logic [15:0] apply_frame,

  // memory self-test
  input  logic        test_busy,
  input  logic        test_done,
  input  logic [BANKS-1:0] test_fail,
  input  logic [2:0]  test_first_macro,
  input  logic [7:0]  test_first_address,
  output logic        test_start,
  output logic        test_inject,
  output logic [2:0]  test_inject_macro,
  output logic [7:0]  test_inject_address
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] CTRL_WORD        = 10'h000;
  localparam logic [9:0] APPLY_WORD       = 10'h001;
  localparam logic [9:0] STATUS_WORD      = 10'h002;
  localparam logic [9:0] FRAME_ROWS_WORD  = 10'h003;
  localparam logic [9:0] CONF_FLOOR_WORD  = 10'h004;
  localparam logic [9:0] PAIR_WEIGHT_WORD = 10'h005;
  localparam logic [9:0] LATENCY_WORD     = 10'h006;
  localparam logic [9:0] FRAME_COUNT_WORD = 10'h007;
  localparam logic [9:0] REVISION_WORD    = 10'h008;
  localparam logic [9:0] MBIST_WORD       = 10'h009;
  localparam logic [5:0] THRESHOLD_BLOCK  = 6'h01;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int THRESHOLD_BITS = 13;
  localparam int THRESHOLDS     = 16;
  localparam int BASE_BITS      = 4;
  localparam int METAL_BITS     = 4;

  // Read data bits above these are always 0. Macro 5's FAIL bit takes bit
  // 19, since the next free bit after macro 4's is REFUSED.
  localparam int READ_BITS      = SINGLE_PORT ? 20 : 19;

  // BASE changes only with a new base built from the RTL, so it is a plain
  // constant. METAL sits on tie pairs, because a metal revision changes it.
  localparam logic [BASE_BITS-1:0]  BASE_REVISION  = ventoux_variant::BASE_REVISION;
  localparam logic [METAL_BITS-1:0] METAL_REVISION = 4'd0;

  function automatic logic [31:0] merge_lanes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [31:0] lane_mask
  );
    merge_lanes = (old_value & ~lane_mask) | (new_value & lane_mask);
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  config_t     staged_q;
  config_t     active_q;
  logic        apply_armed_q;
  logic [15:0] apply_frame_q;
  logic [5:0]  status_q;

  assign staged_cfg  = staged_q;
  assign active_cfg  = active_q;
  assign apply_armed = apply_armed_q;
  assign apply_frame = apply_frame_q;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic        address_held_q;
  logic [9:0]  address_q;
  logic        data_held_q;
  logic [16:0] data_q;
  logic [2:0]  strobe_q;
  logic        bvalid_q;
  logic        bresp_error_q;

  logic        address_taken;
  logic        data_taken;
  logic        write_fire;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic [9:0]  write_word;

  // Ready and valid outputs are gated by reset_n, because the registers
  // reset one edge after reset_n falls and nothing may be accepted then.
  assign s_axi_awready = reset_n & ~bvalid_q & ~address_held_q;
  assign s_axi_wready  = reset_n & ~bvalid_q & ~data_held_q;
  assign s_axi_bvalid  = reset_n & bvalid_q;
  assign s_axi_bresp   = bresp_error_q ? RESPONSE_SLVERR : RESPONSE_OKAY;

  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken    = s_axi_wvalid & s_axi_wready;
  assign write_fire    = (address_held_q | address_taken) & (data_held_q | data_taken);

  assign write_data    = data_held_q ? {data_q[16], 15'b0, data_q[15:0]} : s_axi_wdata;
  assign write_strobe  = data_held_q ? {strobe_q[2], 1'b0, strobe_q[1:0]} : s_axi_wstrb;
  assign write_word    = address_held_q ? address_q : s_axi_awaddr[11:2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[8*lane +: 8] = {8{write_strobe[lane]}};
    end
  end

  // A channel that arrives alone is held until the other one comes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
    end else begin
      address_held_q <= (address_held_q | address_taken) & ~write_fire;
      data_held_q    <= (data_held_q | data_taken) & ~write_fire;
    end
  end

  // No register has a field in bits 30 to 16, so a held write keeps only
  // bit 31, bits 15 to 0 and their strobes.
  always_ff @(posedge clk) begin
    if (address_taken) begin
      address_q <= s_axi_awaddr[11:2];
    end
    if (data_taken) begin
      data_q   <= {s_axi_wdata[31], s_axi_wdata[15:0]};
      strobe_q <= {s_axi_wstrb[3], s_axi_wstrb[1:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic        staged_write;
  logic        write_error;
  logic [15:0] apply_frame_merged;
  logic        apply_armed_merged;
  logic        armed_after_apply;

  assign staged_write = write_word[9:4] == THRESHOLD_BLOCK
                      | write_word == CTRL_WORD
                      | write_word == FRAME_ROWS_WORD
                      | write_word == CONF_FLOOR_WORD
                      | write_word == PAIR_WEIGHT_WORD;

  assign write_error = (staged_write & apply_armed_q)
                     | ~(staged_write | write_word == APPLY_WORD | write_word == STATUS_WORD
                         | write_word == MBIST_WORD);

  assign armed_after_apply = apply_armed_q & ~apply_pulse;

  assign apply_frame_merged = 16'(merge_lanes({16'b0, apply_frame_q}, write_data, write_mask));
  assign apply_armed_merged = write_mask[31] ? write_data[31] : armed_after_apply;

  // ---------------------------------------------------------------------------
  // Staged set
  // ---------------------------------------------------------------------------
  // A staged write is accepted at edge t and written at edge t+1 from the
  // held address and data, so the enable of the set's clock gate comes from
  // a register. Reads in the edge between see the written value.

  logic        commit_q;
  logic [31:0] commit_data;
  logic [31:0] commit_mask;
  logic        commit_threshold;
  config_t     staged_next;
  config_t     staged_view;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= write_fire & staged_write & ~write_error;
    end
  end

  assign commit_data      = {data_q[16], 15'b0, data_q[15:0]};
  assign commit_threshold = address_q[9:4] == THRESHOLD_BLOCK;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      commit_mask[8*lane +: 8] = {8{lane == 2 ? 1'b0 : strobe_q[lane == 3 ? 2 : lane]}};
    end
  end

  always_comb begin
    logic [31:0] ctrl_merged;
    staged_next = staged_q;
    ctrl_merged = merge_lanes({29'b0, staged_q.east_end, staged_q.west_end, staged_q.enable},
                              commit_data, commit_mask);
    case (address_q)
      CTRL_WORD: begin
        staged_next.enable   = ctrl_merged[0];
        staged_next.west_end = ctrl_merged[1];
        staged_next.east_end = ctrl_merged[2];
      end
      FRAME_ROWS_WORD:  staged_next.frame_rows  = 10'(merge_lanes({22'b0, staged_q.frame_rows}, commit_data, commit_mask));
      CONF_FLOOR_WORD:  staged_next.conf_floor  = 8'(merge_lanes({24'b0, staged_q.conf_floor}, commit_data, commit_mask));
      PAIR_WEIGHT_WORD: staged_next.pair_weight = 16'(merge_lanes({16'b0, staged_q.pair_weight}, commit_data, commit_mask));
      default: begin
        for (int index = 0; index < THRESHOLDS; index++) begin
          if (commit_threshold && address_q[3:0] == 4'(index)) begin
            staged_next.threshold[THRESHOLD_BITS*index +: THRESHOLD_BITS] =
              13'(merge_lanes({19'b0, staged_q.threshold[THRESHOLD_BITS*index +: THRESHOLD_BITS]},
                              commit_data, commit_mask));
          end
        end
      end
    endcase
  end

  assign staged_view = commit_q ? staged_next : staged_q;

  // Staged clock, open in the edge of a commit and through reset
  logic staged_open_q;
  logic staged_clk;

  always_ff @(posedge clk) begin
    staged_open_q <= (write_fire & staged_write & ~write_error);
  end

  clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (staged_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!reset_n) begin
      staged_q <= CONFIG_RESET;
    end else if (commit_q) begin
      staged_q <= staged_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Apply and active set
  // ---------------------------------------------------------------------------
  // The active clock opens for the aclk edge that samples the transfer
  // pulse, from a pixel-clock twin of the pulse register, which leads the
  // pulse by one pixel cycle and so covers the low phase of aclk before
  // that edge.

  logic active_open_q;
  logic active_clk;

  always_ff @(posedge pixel_clk) begin
    active_open_q <= apply_pulse_early;
  end

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_open_q | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // The active set copies the staged set on every apply pulse, even when ARM
  // was cleared meanwhile, because the pixel domain has already loaded it.
  always_ff @(posedge active_clk) begin
    if (!reset_n) begin
      active_q <= CONFIG_RESET;
    end else if (apply_pulse) begin
      active_q <= staged_q;
    end
  end

  // The copy relies on the pulse timing of the pixel domain. The check
  // starts once a reset has reached the unit.
  // synthesis translate_off
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n && apply_pulse) begin
      assert (active_open_q)
        else $error("register_file: transfer pulse with the active clock closed");
    end
  end
  // synthesis translate_on

  // A write of APPLY in the same edge as the pulse sets ARM from its data.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_armed_q <= 1'b0;
      apply_frame_q <= 16'b0;
    end else if (write_fire && write_word == APPLY_WORD) begin
      apply_armed_q <= apply_armed_merged;
      apply_frame_q <= apply_frame_merged;
    end else begin
      apply_armed_q <= armed_after_apply;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [5:0] status_clear;
  logic       staged_locked;

  assign status_clear  = (write_fire && write_word == STATUS_WORD) ? write_data[5:0] & write_mask[5:0] : 6'b0;
  assign staged_locked = write_fire & staged_write & apply_armed_q;

  // Events win over a clearing write in the same edge. STAGED_LOCKED is set
  // by a write, and one write is performed per edge, so its set and clear
  // never meet.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_q <= 6'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | {staged_locked, event_pulse};
    end
  end

  // ---------------------------------------------------------------------------
  // Self-test request
  // ---------------------------------------------------------------------------
  // START is held for one aclk cycle and the pixel domain decides it at the
  // pixel edge after the write. Its answer is read at the next aclk edge.
  // The injection fields stay in the held write data until the pixel domain
  // copies them at the start of the test.
  logic start_write;
  logic start_q;
  logic refused_q;

  assign start_write = write_fire & (write_word == MBIST_WORD) & write_data[0] & write_strobe[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q   <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      start_q <= start_write & ~test_busy;
      if (start_write & test_busy) begin
        refused_q <= 1'b1;
      end else if (start_q) begin
        refused_q <= ~test_busy;
      end
    end
  end

  assign test_start          = start_q;
  assign test_inject         = data_q[1];
  assign test_inject_macro   = data_q[4:2];
  assign test_inject_address = data_q[15:8] & {8{strobe_q[1]}};

  // ---------------------------------------------------------------------------
  // Write response
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bvalid_q      <= 1'b0;
      bresp_error_q <= 1'b0;
    end else if (write_fire) begin
      bvalid_q      <= 1'b1;
      bresp_error_q <= write_error;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic        rvalid_q;
  logic        rresp_error_q;
  logic        rdata_arm_q;
  logic [READ_BITS-1:0] rdata_q;
  logic        read_accept;
  logic [9:0]  read_word;
  logic        read_arm;
  logic [READ_BITS-1:0] read_value;
  logic [READ_BITS-1:0] test_status;
  logic        read_error;
  logic        revision_read_q;
  logic [METAL_BITS-1:0] metal_value;

  assign s_axi_arready = reset_n & ~rvalid_q;
  assign s_axi_rvalid  = reset_n & rvalid_q;
  assign s_axi_rresp   = rresp_error_q ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign s_axi_rdata   = {rdata_arm_q, (31 - READ_BITS)'(0), rdata_q[READ_BITS-1:METAL_BITS],
                          rdata_q[METAL_BITS-1:0] | metal_value};

  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign read_word   = s_axi_araddr[11:2];
  assign read_arm    = read_word == APPLY_WORD && apply_armed_q;

  // Metal revision, one tie pair a bit, read after the read data register.
  // A tie cell inside the address decode is a constant that the timers
  // treat apart: the sign-off timer still carries slews through the gate
  // input that it masks, the model writer does not, and the two put an
  // address input's setup arc up to 20 ps apart.
  revision_bit #(.VALUE(METAL_REVISION[0])) u_revision_0 (.select(revision_read_q), .value(metal_value[0]));
  revision_bit #(.VALUE(METAL_REVISION[1])) u_revision_1 (.select(revision_read_q), .value(metal_value[1]));
  revision_bit #(.VALUE(METAL_REVISION[2])) u_revision_2 (.select(revision_read_q), .value(metal_value[2]));
  revision_bit #(.VALUE(METAL_REVISION[3])) u_revision_3 (.select(revision_read_q), .value(metal_value[3]));

  if (SINGLE_PORT) begin : gen_test_status
    assign test_status = {test_fail[5], test_first_macro, test_first_address, refused_q,
                          test_fail[4:0], test_done, 1'b0};
  end else begin : gen_test_status
    assign test_status = {test_first_macro, test_first_address, refused_q, test_fail, test_done, 1'b0};
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_word[9:4] == THRESHOLD_BLOCK) begin
      read_value[THRESHOLD_BITS-1:0] = staged_view.threshold[THRESHOLD_BITS*read_word[3:0] +: THRESHOLD_BITS];
    end else begin
      case (read_word)
        CTRL_WORD:        read_value[2:0]   = {staged_view.east_end, staged_view.west_end, staged_view.enable};
        APPLY_WORD:       read_value[15:0]  = apply_frame_q;
        STATUS_WORD:      read_value[5:0]   = status_q;
        FRAME_ROWS_WORD:  read_value[9:0]   = staged_view.frame_rows;
        CONF_FLOOR_WORD:  read_value[7:0]   = staged_view.conf_floor;
        PAIR_WEIGHT_WORD: read_value[15:0]  = staged_view.pair_weight;
        LATENCY_WORD:     read_value[7:0]   = 8'(LATENCY_C);
        FRAME_COUNT_WORD: read_value[15:0]  = frame_count;
        REVISION_WORD:    read_value[BASE_BITS+METAL_BITS-1:METAL_BITS] = BASE_REVISION;
        MBIST_WORD:       read_value        = test_busy ? READ_BITS'({refused_q, 7'b1}) : test_status;
        default:          read_error        = 1'b1;
      endcase
    end
  end

  // Reads sample the registers before any write of the same edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rvalid_q      <= 1'b0;
      rresp_error_q <= 1'b0;
      rdata_arm_q   <= 1'b0;
      rdata_q       <= '0;
      revision_read_q <= 1'b0;
    end else if (read_accept) begin
      rvalid_q      <= 1'b1;
      rresp_error_q <= read_error;
      rdata_arm_q   <= read_arm;
      rdata_q       <= read_value;
      revision_read_q <= read_word == REVISION_WORD;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
