// =============================================================================
// sram_fault_pkg.sv   Fault selection of the faulty SRAM core
// =============================================================================

package sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_ALIAS,
    FAULT_COUPLING,
    FAULT_TRANSITION,
    FAULT_READ_STUCK
  } fault_kind_t;

  typedef enum int {
    EFFECT_FLIP,
    EFFECT_FORCE_0,
    EFFECT_FORCE_1
  } coupling_effect_t;

  // stuck and read_stuck take value; coupling takes rise as the aggressor's
  // transition, transition takes rise as the one that fails
  typedef struct {
    fault_kind_t      kind;
    int               macro;
    int               address;
    int               partner;
    int               bit_index;
    bit               value;
    bit               rise;
    coupling_effect_t effect;
  } fault_t;

  // Cores that registered themselves, and those that carry the fault
  int cores_seen  = 0;
  int cores_armed = 0;

  // Macro edges with an enable while the bench holds test_mode
  bit test_mode_held     = 1'b0;
  int test_mode_accesses = 0;

  function automatic fault_t fault_from_plusargs();
    fault_t fault;
    string  text;
    int     number;

    fault.kind      = FAULT_NONE;
    fault.macro     = 0;
    fault.address   = 0;
    fault.partner   = 0;
    fault.bit_index = 0;
    fault.value     = 1'b0;
    fault.rise      = 1'b1;
    fault.effect    = EFFECT_FLIP;

    if ($value$plusargs("fault=%s", text)) begin
      case (text)
        "none":       fault.kind = FAULT_NONE;
        "stuck":      fault.kind = FAULT_STUCK;
        "alias":      fault.kind = FAULT_ALIAS;
        "coupling":   fault.kind = FAULT_COUPLING;
        "transition": fault.kind = FAULT_TRANSITION;
        "read_stuck": fault.kind = FAULT_READ_STUCK;
        default:      $fatal(1, "unknown fault kind %s", text);
      endcase
    end
    if ($value$plusargs("fault_macro=%d", number))   fault.macro     = number;
    if ($value$plusargs("fault_address=%d", number)) fault.address   = number;
    if ($value$plusargs("fault_partner=%d", number)) fault.partner   = number;
    if ($value$plusargs("fault_bit=%d", number))     fault.bit_index = number;
    if ($value$plusargs("fault_value=%d", number))   fault.value     = number[0];
    if ($value$plusargs("fault_edge=%s", text)) begin
      case (text)
        "rise":  fault.rise = 1'b1;
        "fall":  fault.rise = 1'b0;
        default: $fatal(1, "fault_edge must be rise or fall, not %s", text);
      endcase
    end
    if ($value$plusargs("fault_effect=%s", text)) begin
      case (text)
        "flip":   fault.effect = EFFECT_FLIP;
        "force0": fault.effect = EFFECT_FORCE_0;
        "force1": fault.effect = EFFECT_FORCE_1;
        default:  $fatal(1, "fault_effect must be flip, force0 or force1, not %s", text);
      endcase
    end

    // The victim of a coupling fault is the next bit up, so bit 31 has none.
    if (fault.address < 0 || fault.address > 255 || fault.partner < 0 || fault.partner > 255)
      $fatal(1, "fault addresses must be 0 to 255");
    if (fault.bit_index < 0 || fault.bit_index > (fault.kind == FAULT_COUPLING ? 30 : 31))
      $fatal(1, "fault bit %0d is out of range", fault.bit_index);
    if (fault.kind == FAULT_ALIAS && fault.partner == fault.address)
      $fatal(1, "an alias needs two different addresses");
    return fault;
  endfunction

  // ---------------------------------------------------------------------------
  // Array behaviour of a faulty core
  // ---------------------------------------------------------------------------
  // An entry counts as known once written, so a transition is only seen on
  // an entry that holds a written value, in four-state and two-state
  // simulation.

  // The macro number is the index of the enclosing bank generate block, which
  // keeps its name as an escaped instance name in a flat netlist.
  function automatic int bank_of_path(input string path);
    int bank;
    int number;
    bank = -1;
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "bank[" && $sscanf(path.substr(i + 5, path.len() - 1), "%d", number) == 1)
        bank = number;
    end
    return bank;
  endfunction

  function automatic int fault_entry(input fault_t fault, input bit armed, input logic [7:0] address);
    if (armed && fault.kind == FAULT_ALIAS && int'(address) == fault.partner)
      return fault.address;
    return int'(address);
  endfunction

  function automatic logic [31:0] fault_stored(input fault_t fault, input bit armed, input int entry,
                                               input logic [31:0] stored);
    logic [31:0] word;
    word = stored;
    if (armed && fault.kind == FAULT_STUCK && entry == fault.address)
      word[fault.bit_index] = fault.value;
    return word;
  endfunction

  // The word that a write leaves in its entry, from the word read there
  function automatic logic [31:0] fault_written(input fault_t fault, input bit armed, input int entry,
                                                input bit known, input logic [31:0] old_word,
                                                input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] word;
    int          b;
    logic        from;
    logic        to;

    word = (old_word & ~mask) | (data & mask);
    if (!armed || entry != fault.address)
      return word;

    b    = fault.bit_index;
    from = fault.rise ? 1'b0 : 1'b1;
    to   = ~from;
    case (fault.kind)
      FAULT_STUCK: begin
        word[b] = fault.value;
      end
      FAULT_TRANSITION: begin
        if (known && old_word[b] === from && word[b] === to)
          word[b] = from;
      end
      FAULT_COUPLING: begin
        if (known && old_word[b] === from && word[b] === to) begin
          case (fault.effect)
            EFFECT_FLIP:    word[b + 1] = ~word[b + 1];
            EFFECT_FORCE_0: word[b + 1] = 1'b0;
            default:        word[b + 1] = 1'b1;
          endcase
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  function automatic logic [31:0] fault_output(input fault_t fault, input bit armed, input logic [31:0] word);
    logic [31:0] pins;
    pins = word;
    if (armed && fault.kind == FAULT_READ_STUCK)
      pins[fault.bit_index] = fault.value;
    return pins;
  endfunction

  function automatic string fault_text(input fault_t fault);
    string edge_name;
    edge_name = fault.rise ? "rise" : "fall";
    case (fault.kind)
      FAULT_NONE:       return "none";
      FAULT_STUCK:      return $sformatf("stuck-at-%0d, bit %0d of address %0d", fault.value, fault.bit_index,
                                         fault.address);
      FAULT_ALIAS:      return $sformatf("addresses %0d and %0d share one word", fault.address, fault.partner);
      FAULT_COUPLING:   return $sformatf("a %s of bit %0d at address %0d %s bit %0d", edge_name, fault.bit_index,
                                         fault.address, fault.effect == EFFECT_FLIP ? "flips" :
                                         fault.effect == EFFECT_FORCE_0 ? "clears" : "sets",
                                         fault.bit_index + 1);
      FAULT_TRANSITION: return $sformatf("bit %0d of address %0d cannot %s", fault.bit_index, fault.address,
                                         edge_name);
      FAULT_READ_STUCK: return $sformatf("read data bit %0d stuck at %0d", fault.bit_index, fault.value);
      default:          return "unknown";
    endcase
  endfunction

endpackage
