// -----------------------------------------------------------------------------
// mbist.sv : March C- self-test of the line-buffer SRAMs
// -----------------------------------------------------------------------------

module mbist
  import ventoux_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // request from the AXI domain
  input  logic                 start_pulse,
  input  logic                 inject,
  input  logic [2:0]           inject_macro,
  input  logic [7:0]           inject_address,
  input  logic                 pipeline_idle,
  input  logic                 frame_pin,

  // line buffer registers
  input  logic [7:0]           address,
  input  logic [7:0]           compare_address,
  input  logic                 read_pending,
  input  logic [BANKS*32-1:0]  capture_words,
  output logic                 address_load,
  output logic                 address_step,
  output logic                 address_down,
  output logic                 read_issue,
  output logic                 write_issue,
  output logic [1:0]           write_pattern,
  output logic                 capture_next,

  // status
  output logic                 test_wake,
  output logic                 busy,
  output logic                 done,
  output logic [BANKS-1:0]     fail,
  output logic [2:0]           first_macro,
  output logic [7:0]           first_address,
  output logic                 core_gates_open
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] END_ELEMENT  = 3'd6;

  // ---------------------------------------------------------------------------
  // Start decision
  // ---------------------------------------------------------------------------
  // The AXI domain holds its request for one aclk cycle, two pixel edges, so
  // only its first edge counts. A frame mark in the same edge wins.
  logic seen_q;
  logic take;
  logic accept;
  logic finish;

  always_ff @(posedge clk) begin
    seen_q <= start_pulse;
  end

  assign take   = start_pulse & ~seen_q;
  assign accept = take & pipeline_idle & ~frame_pin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  assign test_wake = accept | busy;

  // ---------------------------------------------------------------------------
  // Test clock
  // ---------------------------------------------------------------------------
  logic test_clk;

  clock_gate u_test_gate (
    .clk       (core_clk),
    .enable    (busy | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  assign core_gates_open = busy;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Elements 1 to 5 take two edges an address, a read and then a write or
  // nothing. Element 0 writes one address an edge, each write one edge
  // behind its address. A gap edge loads the address ahead of the first of
  // an element, so the start, the reversal to element 3, the background
  // change and the end each cost one idle edge. With one port a macro,
  // element 0's deferred last write would meet element 1's first read, so
  // a gap edge parts them as well.
  logic       background_q;
  logic [2:0] element_q;
  logic       second_q;
  logic       gap_q;
  logic       writing_q;

  logic       start_edge;
  logic       pair_element;
  logic       last_address;
  logic       element_done;
  logic       read_value;

  assign start_edge   = gap_q & ~background_q & (element_q == 3'd0);
  assign pair_element = (element_q != 3'd0) & (element_q != END_ELEMENT);
  assign address_down = busy & (element_q >= 3'd3);
  assign last_address = address == (address_down ? 8'h00 : 8'hff);
  assign element_done = element_q == 3'd0 ? address == 8'hfe : second_q & last_address;
  assign read_value   = ~element_q[0];
  assign finish       = busy & ~gap_q & (element_q == END_ELEMENT);

  assign address_load = busy & gap_q;
  assign address_step = busy & ~gap_q & ~second_q & (element_q != END_ELEMENT);
  assign read_issue   = busy & ~gap_q & ~second_q & pair_element;
  assign write_issue  = busy & (writing_q | (second_q & element_q != LAST_ELEMENT));

  // element 0's deferred write is w0, elements 1 and 3 write 1
  logic write_value;

  assign write_value   = element_q[0] & ~writing_q;
  assign write_pattern = {write_value ^ (background_q & ~address[0]),
                          write_value ^ (background_q & address[0])};

  always_ff @(posedge test_clk) begin
    if (!reset_n || finish) begin
      background_q <= 1'b0;
      element_q    <= 3'd0;
      second_q     <= 1'b0;
      gap_q        <= 1'b1;
      writing_q    <= 1'b0;
    end else begin
      writing_q <= ~gap_q & (element_q == 3'd0);
      if (gap_q) begin
        gap_q <= 1'b0;
      end else if (element_q == 3'd0) begin
        if (element_done) element_q <= 3'd1;
        if (element_done && ventoux_variant::TEST_GAP != 0) gap_q <= 1'b1;
      end else begin
        second_q <= ~second_q;
        if (element_done) begin
          case (element_q)
            3'd2: begin
              element_q <= 3'd3;
              gap_q     <= 1'b1;
            end
            LAST_ELEMENT: begin
              element_q    <= background_q ? END_ELEMENT : 3'd0;
              background_q <= 1'b1;
              gap_q        <= 1'b1;
            end
            default: element_q <= element_q + 3'd1;
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // A word read at edge k is captured at k+2 and compared in the cycle after,
  // while the write address register still holds its address. The expected
  // value is kept from the second edge of its pair, because the element and
  // the background may move on before the compare.
  logic capture_q;
  logic compare_q;
  logic expect_value_q;
  logic expect_checker_q;
  logic inject_q;

  assign capture_next = capture_q;

  always_ff @(posedge test_clk) begin
    if (!reset_n) begin
      capture_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      capture_q <= read_pending;
      compare_q <= capture_q;
    end
  end

  always_ff @(posedge test_clk) begin
    if (second_q) begin
      expect_value_q   <= read_value;
      expect_checker_q <= background_q;
    end
  end

  logic            target_address;
  logic [BANKS-1:0] mismatch;
  logic            even_value;
  logic            odd_value;

  assign target_address = inject_q & (compare_address == first_address);
  assign even_value     = expect_value_q ^ (expect_checker_q & compare_address[0]);
  assign odd_value      = expect_value_q ^ (expect_checker_q & ~compare_address[0]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_compare
    logic [15:0] even_bits;
    logic [15:0] odd_bits;
    logic        inverted;
    logic        even_match;
    logic        odd_match;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_split
      assign even_bits[bit_index] = capture_words[bank*32 + 2*bit_index];
      assign odd_bits[bit_index]  = capture_words[bank*32 + 2*bit_index + 1];
    end

    assign inverted   = target_address & (first_macro == 3'(bank));
    assign even_match = (even_value ^ inverted) ? &even_bits : ~|even_bits;
    assign odd_match  = (odd_value ^ inverted) ? &odd_bits : ~|odd_bits;
    assign mismatch[bank] = compare_q & ~(even_match & odd_match);
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  // The first failure registers hold the injection target until a compare
  // fails, so no register of its own is needed for it.
  logic [2:0] lowest;

  always_comb begin
    lowest = 3'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (mismatch[bank]) lowest = 3'(bank);
    end
  end

  always_ff @(posedge test_clk) begin
    if (!reset_n) begin
      done          <= 1'b0;
      fail          <= '0;
      first_macro   <= '0;
      first_address <= '0;
      inject_q      <= 1'b0;
    end else if (start_edge) begin
      done          <= 1'b0;
      fail          <= '0;
      first_macro   <= inject ? inject_macro : 3'd0;
      first_address <= inject ? inject_address : 8'd0;
      inject_q      <= inject;
    end else begin
      done <= finish;
      fail <= fail | mismatch;
      if ((fail == '0) && (mismatch != '0)) begin
        first_macro   <= lowest;
        first_address <= compare_address;
      end
    end
  end

endmodule
