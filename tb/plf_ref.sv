// Logger front end reference model
`timescale 1ps/1ps

package plf_ref_pkg;

  localparam int LINKS = 4;
  // The partition bench may be built for another STREAMS, see its notes
`ifdef PLF_LINK_STREAMS
  localparam int STREAMS = `PLF_LINK_STREAMS;
`else
  localparam int STREAMS = 4;
`endif
  localparam int CONTROL_STREAM = 4;
  localparam int MAX_LENGTH = 2048;
  localparam int MAX_CONTROL_LENGTH = 32;
  localparam int FILTER_DEPTH = 64;
  localparam int HEADER_WORDS = 4;

  // line banks and address queue
  localparam int BANKS = (STREAMS > 2) ? STREAMS : 2;
  localparam int BANK_WORDS = 512;
  localparam int BANK_PACKETS = 63;
  localparam int LONG_WORDS = 510;
  localparam int ADDRESS_QUEUE = 64;
  localparam int WINDOW_SLOTS = 16;
  localparam int WINDOW_SHARE = WINDOW_SLOTS - (LINKS - 1);
  localparam int LINK_HOLDS = ADDRESS_QUEUE + 2 + WINDOW_SHARE;

  // descriptor status bits
  localparam int HDR_ERR = 0;
  localparam int CRC_ERR = 1;
  localparam int SEQ_GAP = 2;
  localparam int REPLAY = 3;
  localparam int OVERFLOW = 4;
  localparam int TRUNC = 5;
  localparam bit [7:0] DESCRIPTOR_ONLY = 8'h39;

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic        eop;
    logic [15:0] data;
  } link_word_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_HEADER_CRC,
    FAULT_STREAM,
    FAULT_LENGTH,
    FAULT_PAYLOAD_CRC,
    FAULT_EOP_MISSING,
    FAULT_EOP_EARLY,
    FAULT_CUT_BY_SOP,
    FAULT_STOP
  } fault_t;

  typedef enum int {
    OUT_FULL,
    OUT_REPLAY,
    OUT_OVERFLOW,
    OUT_TRUNC,
    OUT_HEADER,
    OUT_LOST
  } outcome_t;

  function automatic string outcome_name(outcome_t kind);
    case (kind)
      OUT_FULL: return "full";
      OUT_REPLAY: return "replay";
      OUT_OVERFLOW: return "overflow";
      OUT_TRUNC: return "trunc";
      OUT_HEADER: return "header";
      default: return "lost";
    endcase
  endfunction

  // CRC-16/CCITT-FALSE, one 16-bit word a step, MSB first
  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [15:0] word);
    logic feedback;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CRC-32 (IEEE 802.3 polynomial), unreflected, one 16-bit word a step
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [15:0] word);
    logic feedback;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ word[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // Draw a pixel from a packet seed, so that copies and retransmissions repeat it
  function automatic logic [15:0] pixel_of(int unsigned seed, int unsigned index);
    logic [31:0] state;
    state = seed * 32'h9E37_79B1 + index * 32'h85EB_CA6B + 32'h2545_F491;
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    state = state * 32'h297A_2D39;
    state = state ^ (state >> 15);
    return state[15:0];
  endfunction

  typedef class plf_expect;

  class plf_packet;
    int          id;
    int          link;
    int unsigned seed;
    logic [2:0]  stream;
    logic [15:0] seq;
    logic [11:0] length;
    logic [15:0] reserved;
    fault_t      fault;
    int          cut_at;
    logic [31:0] crc;
    logic [15:0] pixels[$];
    logic [15:0] given[$];
    link_word_t  words[$];

    // bench annotations
    longint      sample_ps;
    longint      wake_ps;
    longint      end_ps;
    longint      header_ps[HEADER_WORDS];
    int          words_sampled;
    bit          early_cut;
    bit          may_lose;
    bit          may_trunc;
    bit          may_overflow;
    bit          forbidden;
    int          group;
    int          original;
    plf_expect   prediction;

    function new();
      id = -1;
      link = 0;
      seed = 1;
      stream = 0;
      seq = 0;
      length = 0;
      reserved = 16'h0000;
      fault = FAULT_NONE;
      cut_at = 0;
      crc = 0;
      sample_ps = -1;
      wake_ps = -1;
      end_ps = -1;
      foreach (header_ps[i])
        header_ps[i] = -1;
      words_sampled = 0;
      early_cut = 0;
      may_lose = 0;
      may_trunc = 0;
      may_overflow = 0;
      forbidden = 0;
      group = 0;
      original = -1;
      prediction = null;
    endfunction

    function bit header_bad();
      if (fault == FAULT_HEADER_CRC)
        return 1;
      if (stream > CONTROL_STREAM)
        return 1;
      if (stream < CONTROL_STREAM && stream >= STREAMS)
        return 1;
      if (length > MAX_LENGTH)
        return 1;
      if (stream == CONTROL_STREAM && length > MAX_CONTROL_LENGTH)
        return 1;
      return 0;
    endfunction

    function bit framing_bad();
      return fault inside {FAULT_EOP_MISSING, FAULT_EOP_EARLY, FAULT_CUT_BY_SOP, FAULT_STOP};
    endfunction

    // A cut before word 3 leaves the header incomplete, which is logged as a header error
    function bit header_cut();
      return fault inside {FAULT_EOP_EARLY, FAULT_CUT_BY_SOP, FAULT_STOP} && cut_at < HEADER_WORDS;
    endfunction

    function bit logged_as_header();
      return header_bad() || header_cut();
    endfunction

    // Payload words of its slot in a line bank
    function int slot_payload();
      if (logged_as_header())
        return 0;
      return (int'(length) + 3) / 4;
    endfunction

    // Build the link words from the fields and the fault
    function void build();
      logic [15:0] header[4];
      logic [15:0] crc16;
      logic [31:0] crc32;
      int sent_pixels;
      link_word_t word;

      pixels.delete();
      words.delete();
      header[0] = {stream, 1'b0, length};
      header[1] = seq;
      header[2] = reserved;
      crc16 = 16'hFFFF;
      for (int i = 0; i < 3; i++)
        crc16 = crc16_step(crc16, header[i]);
      header[3] = crc16;

      // fill the payload
      sent_pixels = (length > MAX_LENGTH) ? 8 : int'(length);
      for (int i = 0; i < sent_pixels; i++)
        pixels.push_back((i < given.size()) ? given[i] : pixel_of(seed, i));

      // close with the CRC-32
      crc32 = 32'hFFFF_FFFF;
      for (int i = 0; i < 4; i++)
        crc32 = crc32_step(crc32, header[i]);
      foreach (pixels[i])
        crc32 = crc32_step(crc32, pixels[i]);
      crc = ~crc32;

      for (int i = 0; i < 4; i++) begin
        word = '{valid: 1'b1, sop: (i == 0), eop: 1'b0, data: header[i]};
        words.push_back(word);
      end
      foreach (pixels[i]) begin
        word = '{valid: 1'b1, sop: 1'b0, eop: 1'b0, data: pixels[i]};
        words.push_back(word);
      end
      word = '{valid: 1'b1, sop: 1'b0, eop: 1'b0, data: crc[31:16]};
      words.push_back(word);
      word = '{valid: 1'b1, sop: 1'b0, eop: 1'b1, data: crc[15:0]};
      words.push_back(word);

      // inject the fault
      case (fault)
        FAULT_HEADER_CRC: begin
          words[3].data = words[3].data ^ 16'h0100;
        end
        FAULT_PAYLOAD_CRC: begin
          if (pixels.size() > 0) begin
            int index = pixels.size() / 2;
            pixels[index] = pixels[index] ^ 16'h0004;
            words[4 + index].data = pixels[index];
          end else begin
            words[5].data = words[5].data ^ 16'h8000;
            crc = {words[4].data, words[5].data};
          end
        end
        FAULT_EOP_MISSING: begin
          words[words.size() - 1].eop = 1'b0;
          word = '{valid: 1'b1, sop: 1'b0, eop: 1'b0, data: 16'hDEAD};
          words.push_back(word);
          word = '{valid: 1'b1, sop: 1'b0, eop: 1'b1, data: 16'hBEEF};
          words.push_back(word);
        end
        FAULT_EOP_EARLY: begin
          while (words.size() > cut_at)
            void'(words.pop_back());
          words[words.size() - 1].eop = 1'b1;
        end
        FAULT_CUT_BY_SOP, FAULT_STOP: begin
          while (words.size() > cut_at)
            void'(words.pop_back());
        end
        default: ;
      endcase
    endfunction

    // Copy the packet, for a retransmission or a copy on another link
    function plf_packet clone();
      plf_packet twin = new();
      twin.link = link;
      twin.seed = seed;
      twin.stream = stream;
      twin.seq = seq;
      twin.length = length;
      twin.reserved = reserved;
      twin.fault = fault;
      twin.cut_at = cut_at;
      twin.given = given;
      twin.original = id;
      twin.build();
      return twin;
    endfunction

    function string describe();
      return $sformatf("packet %0d (link %0d stream %0d seq %0d length %0d)", id, link, stream, seq, length);
    endfunction
  endclass

  class plf_expect;
    plf_packet   packet;
    int          link;
    logic [2:0]  stream;
    logic [15:0] seq;
    logic [11:0] length;
    outcome_t    kinds[$];
    logic [7:0]  status[$];
    logic [7:0]  care[$];
    bit          crc_care[$];
    logic [31:0] crc_value[$];
    bit          optional;
    bit          forbidden;
    logic [63:0] payload[$];
    longint      earliest_ps;
    longint      latest_ps;
    int          matched;
    outcome_t    outcome;
    int          seq_before[$];
    longint      filter_before[$];

    function new(plf_packet source);
      packet = source;
      link = source.link;
      stream = source.stream;
      seq = source.seq;
      length = source.length;
      optional = source.may_lose;
      forbidden = source.forbidden;
      earliest_ps = 0;
      latest_ps = 0;
      matched = 0;
      outcome = OUT_LOST;
    endfunction

    function void add(outcome_t kind, logic [7:0] value, logic [7:0] mask, bit check_crc, logic [31:0] crc);
      foreach (kinds[i])
        if (kinds[i] == kind)
          return;
      kinds.push_back(kind);
      status.push_back(value);
      care.push_back(mask);
      crc_care.push_back(check_crc);
      crc_value.push_back(crc);
    endfunction

    function void drop(outcome_t kind);
      for (int i = kinds.size() - 1; i >= 0; i--)
        if (kinds[i] == kind) begin
          kinds.delete(i);
          status.delete(i);
          care.delete(i);
          crc_care.delete(i);
          crc_value.delete(i);
        end
    endfunction

    function bit allows(outcome_t kind);
      foreach (kinds[i])
        if (kinds[i] == kind)
          return 1;
      return 0;
    endfunction

    function string variants();
      string text = "";
      foreach (kinds[i])
        text = {text, $sformatf("%s%s status %02h/%02h crc %s", (i > 0) ? " or " : "", outcome_name(kinds[i]), status[i], care[i],
                                crc_care[i] ? $sformatf("%08h", crc_value[i]) : "any")};
      if (optional)
        text = {text, " or none"};
      return text;
    endfunction
  endclass

  class seq_window;
    int cands[$];
    int owner;

    function new();
      clear();
    endfunction

    function void clear();
      cands.delete();
      cands.push_back(-1);
      owner = -1;
    endfunction
  endclass

  class filter_entry;
    longint cands[$];
    int     owner;

    function new();
      clear();
    endfunction

    function void clear();
      cands.delete();
      cands.push_back(-1);
      owner = -1;
    endfunction
  endclass


  typedef struct {
    int bank;
    int first;
    bit overflow;
    bit lost;
    bit in_register;
  } placement_t;

  // Slot placement in the line banks, for phases in which every event of
  // one packet is over before the next packet's header is checked. Each bank
  // is a ring of 512 words whose slots are placed at its tail, and the words
  // from its oldest slot not yet let go up to the tail are in use. The model
  // follows every slot, so it also needs phases in which a slot let go
  // behind an unsent packet has at most one younger record with payload of
  // its bank handed over and not yet sent or discarded, since only then does
  // the partition give its words back at once.
  class plf_pool;
    typedef struct {
      int start;
      int words;
      bit gone;
    } slot_t;

    slot_t ring[BANKS][$];
    int tail[BANKS];
    int used[BANKS];
    int held[BANKS];
    int sending[BANKS];
    int open_bank;
    bit register_taken;

    function new();
      reset();
    endfunction

    function void reset();
      empty();
      open_bank = -1;
    endfunction

    // Every packet gone, as after a drain: the open bank stays open, since
    // only the end of a packet sets it aside
    function void empty();
      foreach (tail[b]) begin
        ring[b].delete();
        tail[b] = 0;
        used[b] = 0;
        held[b] = 0;
        sending[b] = 0;
      end
      register_taken = 0;
    endfunction

    function bit free_bank(int bank);
      return held[bank] == 0;
    endfunction

    function bit can_take(int bank, int words);
      return held[bank] < BANK_PACKETS && used[bank] + words <= BANK_WORDS;
    endfunction

    function bit idle_bank(int bank, int words);
      return sending[bank] == 0 && can_take(bank, words);
    endfunction

    // Open bank, lowest free bank, lowest other bank, each while no send
    // names it, and only then a bank under drain, the open one first
    function int choose(int words);
      if (open_bank >= 0 && idle_bank(open_bank, words))
        return open_bank;
      for (int bank = 0; bank < BANKS; bank++)
        if (free_bank(bank) && idle_bank(bank, words))
          return bank;
      for (int bank = 0; bank < BANKS; bank++)
        if (!free_bank(bank) && idle_bank(bank, words))
          return bank;
      if (open_bank >= 0 && sending[open_bank] > 0 && can_take(open_bank, words))
        return open_bank;
      for (int bank = 0; bank < BANKS; bank++)
        if (sending[bank] > 0 && can_take(bank, words))
          return bank;
      return -1;
    endfunction

    // Drop the slots let go at the old end of the ring and count the rest
    function void trim(int bank);
      while (ring[bank].size() > 0 && ring[bank][0].gone)
        void'(ring[bank].pop_front());
      used[bank] = 0;
      held[bank] = 0;
      for (int i = 0; i < ring[bank].size(); i++) begin
        used[bank] += ring[bank][i].words;
        if (!ring[bank][i].gone)
          held[bank]++;
      end
      if (held[bank] == 0)
        tail[bank] = 0;
    endfunction

    function void add_slot(int bank, int start, int words);
      slot_t slot;
      slot.start = start;
      slot.words = words;
      slot.gone = 0;
      ring[bank].push_back(slot);
      trim(bank);
    endfunction

    // The payload follows the two descriptor words and may wrap past word 511
    function placement_t take(int words, bit overflow);
      placement_t result;
      result.bank = choose(words);
      result.overflow = overflow;
      result.in_register = 0;
      result.lost = result.bank < 0;
      result.first = 0;
      if (result.lost)
        return result;
      result.first = (words > 2) ? (tail[result.bank] + 2) % BANK_WORDS : 0;
      add_slot(result.bank, tail[result.bank], words);
      tail[result.bank] = (tail[result.bank] + words) % BANK_WORDS;
      open_bank = result.bank;
      return result;
    endfunction

    // Place a packet's slot at its header
    function placement_t place(int payload_words);
      placement_t result;
      if (payload_words > LONG_WORDS) begin
        for (int bank = 0; bank < BANKS; bank++)
          if (free_bank(bank)) begin
            result.bank = bank;
            result.first = 0;
            result.overflow = 0;
            result.lost = 0;
            result.in_register = 1;
            add_slot(bank, 0, payload_words);
            tail[bank] = payload_words % BANK_WORDS;
            return result;
          end
        return take(2, 1);
      end
      result = take(2 + payload_words, 0);
      if (result.lost)
        result = take(2, 1);
      return result;
    endfunction

    // End of a packet's write: a long packet without payload or finding the
    // register taken keeps only its 2-word slot in its own bank, and the
    // open bank is set aside while another bank is free
    function void end_write(ref placement_t slot, input bit payload_record = 1);
      if (slot.in_register && !slot.lost) begin
        if (!payload_record || register_taken) begin
          slot.overflow = slot.overflow || payload_record;
          slot.in_register = 0;
          slot.first = 0;
          ring[slot.bank][0].words = 2;
          tail[slot.bank] = 2;
          trim(slot.bank);
        end else begin
          register_taken = 1;
        end
      end
      if (open_bank >= 0)
        for (int bank = 0; bank < BANKS; bank++)
          if (bank != open_bank && free_bank(bank)) begin
            open_bank = -1;
            break;
          end
    endfunction

    // A record without payload or a discard lets its slot go, by default the
    // one placed last in the bank. Its words come back once every older slot
    // of the bank is let go.
    function void let_go(int bank, int start = -1);
      if (bank < 0 || held[bank] == 0)
        return;
      for (int i = ring[bank].size() - 1; i >= 0; i--)
        if (!ring[bank][i].gone && (start < 0 || ring[bank][i].start == start)) begin
          ring[bank][i].gone = 1;
          break;
        end
      trim(bank);
    endfunction

    // A bank is under drain from a send's command to its last credit
    function void start_send(int bank);
      if (bank >= 0)
        sending[bank]++;
    endfunction

    // Sends end in packet order, so the send's slot (the one that ends at
    // its end word, its first payload word plus its length modulo 512) and
    // every older slot of the bank are let go
    function void end_send(int bank, int end_word);
      int last = -1;
      if (bank < 0)
        return;
      if (sending[bank] > 0)
        sending[bank]--;
      for (int i = 0; i < ring[bank].size(); i++)
        if (last < 0 && !ring[bank][i].gone && (ring[bank][i].start + ring[bank][i].words) % BANK_WORDS == end_word)
          last = i;
      for (int i = 0; i <= last; i++)
        ring[bank][i].gone = 1;
      trim(bank);
    endfunction
  endclass

  // Sequence numbers wrap at 16 bits
  function automatic int next_seq(logic [15:0] seq);
    logic [15:0] next = seq + 16'd1;
    return int'(next);
  endfunction

  function automatic void merge_int(ref int into[$], input int value);
    foreach (into[i])
      if (into[i] == value)
        return;
    into.push_back(value);
  endfunction

  function automatic void merge_long(ref longint into[$], input longint value);
    foreach (into[i])
      if (into[i] == value)
        return;
    into.push_back(value);
  endfunction

  class plf_ref;
    seq_window   windows[LINKS][STREAMS];
    filter_entry filter[LINKS][STREAMS][FILTER_DEPTH];

    // timing of the expected stamp
    longint      core_start_ps;
    longint      core_period_ps;
    longint      link_period_ps[LINKS];
    logic [47:0] time_base_start;
    int          link_stages;
    int          sync_stages;

    function new();
      foreach (windows[link, stream]) begin
        windows[link][stream] = new();
        for (int address = 0; address < FILTER_DEPTH; address++)
          filter[link][stream][address] = new();
      end
      core_start_ps = 0;
      core_period_ps = 8000;
      foreach (link_period_ps[link])
        link_period_ps[link] = 10000;
      time_base_start = 0;
      link_stages = 1;
      sync_stages = 2;
    endfunction

    // Clear what a core reset clears
    function void core_reset();
      foreach (windows[link, stream]) begin
        windows[link][stream].clear();
        for (int address = 0; address < FILTER_DEPTH; address++)
          filter[link][stream][address].clear();
      end
    endfunction

    // Time base at the core edge whose synchronized write pointer first shows the start word
    function logic [47:0] stamp_of(plf_packet packet);
      longint pointer_ps;
      longint edge_index;
      pointer_ps = packet.sample_ps + link_stages * link_period_ps[packet.link];
      if (pointer_ps < core_start_ps)
        edge_index = 0;
      else
        edge_index = (pointer_ps - core_start_ps) / core_period_ps + 1;
      return time_base_start + 48'(edge_index + sync_stages - 1);
    endfunction

    // The same for a start word sampled at the pins of a link at sample_ps
    function logic [47:0] stamp_at(int link, longint sample_ps);
      longint pointer_ps;
      longint edge_index;
      pointer_ps = sample_ps + link_stages * link_period_ps[link];
      if (pointer_ps < core_start_ps)
        edge_index = 0;
      else
        edge_index = (pointer_ps - core_start_ps) / core_period_ps + 1;
      return time_base_start + 48'(edge_index + sync_stages - 1);
    endfunction

    function bit edge_at(int link, longint sample_ps);
      longint pointer_ps = sample_ps + link_stages * link_period_ps[link];
      return pointer_ps >= core_start_ps && (pointer_ps - core_start_ps) % core_period_ps == 0;
    endfunction

    function bit on_core_edge(plf_packet packet);
      longint pointer_ps = packet.sample_ps + link_stages * link_period_ps[packet.link];
      return pointer_ps >= core_start_ps && (pointer_ps - core_start_ps) % core_period_ps == 0;
    endfunction

    function bit is_video(plf_packet packet);
      return packet.stream < STREAMS;
    endfunction

    // Next sequence window: a good packet that is not a replay is accepted, stored or not
    function void seq_after(bit accepted, logic [15:0] seq, ref int previous[$], ref int following[$]);
      following.delete();
      if (accepted) begin
        following.push_back(next_seq(seq));
        return;
      end
      foreach (previous[i])
        following.push_back(previous[i]);
    endfunction

    // Predict the record of a packet and update the per-link state
    function plf_expect predict(plf_packet packet);
      plf_expect prediction = new(packet);
      seq_window window;
      filter_entry entry;
      bit good;
      int replay_votes;
      int gap_votes;
      int seq_next[$];
      longint filter_next[$];
      logic [7:0] status;
      logic [7:0] care;

      packet.prediction = prediction;
      for (int i = 0; i < (int'(packet.length + 3) / 4); i++) begin
        logic [63:0] word = 0;
        for (int j = 0; j < 4; j++)
          if (4 * i + j < packet.pixels.size() && 4 * i + j < packet.length)
            word[16 * j +: 16] = packet.pixels[4 * i + j];
        prediction.payload.push_back(word);
      end

      // header errors end the decoding
      if (packet.logged_as_header()) begin
        if (packet.header_cut() && packet.cut_at < 2)
          prediction.seq = 0;
        prediction.add(OUT_HEADER, 8'h01, 8'hFF, 1, 32'h0);
        return prediction;
      end

      if (!is_video(packet)) begin
        if (packet.framing_bad()) begin
          prediction.add(OUT_TRUNC, 8'h20, 8'hFF, 1, 32'h0);
        end else begin
          status = (packet.fault == FAULT_PAYLOAD_CRC) ? 8'h02 : 8'h00;
          prediction.add(OUT_FULL, status, 8'hFF, 1, packet.crc);
          if (packet.may_overflow)
            prediction.add(OUT_OVERFLOW, status | 8'h10, 8'hFF, 1, packet.crc);
        end
        if (packet.may_trunc)
          prediction.add(OUT_TRUNC, 8'h20, 8'hFF, 1, 32'h0);
        return prediction;
      end

      window = windows[packet.link][packet.stream];
      entry = filter[packet.link][packet.stream][packet.seq[5:0]];
      foreach (window.cands[i])
        prediction.seq_before.push_back(window.cands[i]);
      foreach (entry.cands[i])
        prediction.filter_before.push_back(entry.cands[i]);
      good = 0;
      seq_next.delete();

      // the decoder's own verdict
      if (packet.framing_bad()) begin
        prediction.add(OUT_TRUNC, 8'h20, 8'hFF, 1, 32'h0);
        foreach (window.cands[i])
          merge_int(seq_next, window.cands[i]);
      end else if (packet.fault == FAULT_PAYLOAD_CRC) begin
        prediction.add(OUT_FULL, 8'h02, 8'hFF, 1, packet.crc);
        if (packet.may_overflow)
          prediction.add(OUT_OVERFLOW, 8'h12, 8'hFF, 1, packet.crc);
        foreach (window.cands[i])
          merge_int(seq_next, window.cands[i]);
      end else begin
        replay_votes = 0;
        foreach (entry.cands[i])
          if (entry.cands[i] == longint'(packet.crc))
            replay_votes++;
        if (replay_votes > 0) begin
          prediction.add(OUT_REPLAY, 8'h08, 8'hFF, 1, packet.crc);
          foreach (window.cands[i])
            merge_int(seq_next, window.cands[i]);
        end
        if (replay_votes < entry.cands.size()) begin
          gap_votes = 0;
          foreach (window.cands[i])
            if (window.cands[i] >= 0 && window.cands[i] != int'(packet.seq))
              gap_votes++;
          if (gap_votes == 0) begin
            status = 8'h00;
            care = 8'hFF;
          end else if (gap_votes == window.cands.size()) begin
            status = 8'h04;
            care = 8'hFF;
          end else begin
            status = 8'h00;
            care = 8'hFB;
          end
          prediction.add(OUT_FULL, status, care, 1, packet.crc);
          if (packet.may_overflow)
            prediction.add(OUT_OVERFLOW, status | 8'h10, care, 1, packet.crc);
          merge_int(seq_next, next_seq(packet.seq));
          good = 1;
        end
      end
      if (packet.may_trunc)
        prediction.add(OUT_TRUNC, 8'h20, 8'hFF, 1, 32'h0);

      // union of the states that the allowed outcomes leave
      if (packet.may_trunc || prediction.optional || packet.forbidden) begin
        foreach (prediction.seq_before[j])
          merge_int(seq_next, prediction.seq_before[j]);
        if (good)
          merge_int(seq_next, next_seq(packet.seq));
      end
      foreach (prediction.filter_before[j])
        filter_next.push_back(prediction.filter_before[j]);
      if (good) begin
        if (prediction.kinds.size() == 1 && !prediction.optional && !packet.forbidden) begin
          filter_next.delete();
          filter_next.push_back(longint'(packet.crc));
        end else begin
          merge_long(filter_next, longint'(packet.crc));
        end
      end

      window.cands = seq_next;
      window.owner = packet.id;
      entry.cands = filter_next;
      entry.owner = packet.id;
      return prediction;
    endfunction

    // Widen a predicted packet's state effect after a reset made its fate uncertain
    function void relax(plf_expect prediction);
      seq_window window;
      filter_entry entry;
      plf_packet packet = prediction.packet;
      if (!is_video(packet) || packet.logged_as_header())
        return;
      window = windows[packet.link][packet.stream];
      entry = filter[packet.link][packet.stream][packet.seq[5:0]];
      foreach (prediction.seq_before[i])
        merge_int(window.cands, prediction.seq_before[i]);
      if (packet.fault == FAULT_NONE && (prediction.allows(OUT_FULL) || prediction.allows(OUT_OVERFLOW)))
        merge_int(window.cands, next_seq(packet.seq));
      foreach (prediction.filter_before[i])
        merge_long(entry.cands, prediction.filter_before[i]);
      if (prediction.allows(OUT_FULL) && packet.fault == FAULT_NONE)
        merge_long(entry.cands, longint'(packet.crc));
    endfunction

    // A packet without a record writes no CRC, and the interface leaves open
    // whether it moves the sequence window, so both expected numbers stay
    function void lose(plf_expect prediction);
      seq_window window;
      filter_entry entry;
      plf_packet packet = prediction.packet;
      prediction.outcome = OUT_LOST;
      if (!is_video(packet) || packet.logged_as_header())
        return;
      window = windows[packet.link][packet.stream];
      entry = filter[packet.link][packet.stream][packet.seq[5:0]];
      if (window.owner == packet.id) begin
        foreach (prediction.seq_before[i])
          merge_int(window.cands, prediction.seq_before[i]);
      end
      if (entry.owner == packet.id) begin
        entry.cands.delete();
        foreach (prediction.filter_before[i])
          entry.cands.push_back(prediction.filter_before[i]);
      end
    endfunction

    // Fix the state once the record shows the outcome
    function void resolve(plf_expect prediction, outcome_t kind, bit crc_error);
      seq_window window;
      filter_entry entry;
      plf_packet packet = prediction.packet;
      int scratch[$];
      bit accepted;
      bit stored;
      prediction.outcome = kind;
      if (!is_video(packet) || packet.logged_as_header())
        return;
      window = windows[packet.link][packet.stream];
      entry = filter[packet.link][packet.stream][packet.seq[5:0]];
      accepted = (kind == OUT_FULL || kind == OUT_OVERFLOW) && !crc_error;
      stored = (kind == OUT_FULL) && !crc_error;
      if (window.owner == packet.id) begin
        seq_after(accepted, packet.seq, prediction.seq_before, scratch);
        window.cands = scratch;
      end
      if (entry.owner == packet.id) begin
        entry.cands.delete();
        if (stored)
          entry.cands.push_back(longint'(packet.crc));
        else
          foreach (prediction.filter_before[i])
            entry.cands.push_back(prediction.filter_before[i]);
      end
    endfunction
  endclass

endpackage
