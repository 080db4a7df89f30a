// Record scoreboard
`timescale 1ps/1ps

package plf_score_pkg;
  import plf_ref_pkg::*;

  localparam int SEARCH_DEPTH = 96;

  class plf_scoreboard;
    plf_ref      model;
    plf_expect   pending[LINKS][$];
    plf_expect   by_start[$];
    int          group_logged[int];
    int          group_size[int];
    int          errors;
    int          quiet_after;
    bit          verbose;
    logic [47:0] last_stamp[8];
    bit          have_last[8];
    logic [1:0]  last_link[8];
    logic [47:0] last_global;
    bit          have_global;

    // statistics
    int          records;
    int          record_words;
    int          count_of[outcome_t];
    int          crc_records;
    int          gap_records;
    int          records_of_link[LINKS];
    longint      delivered_words[LINKS];
    longint      first_sample_ps[LINKS];
    longint      last_end_ps[LINKS];
    int          deviation_count[int];
    int          global_inversions;
    int          copies_dropped;
    int          tally[LINKS][8][6];
    int          let_go;
    int          optional_logged;
    plf_expect   last_match;

    // packets that a partition counts without a record, and stray words
    plf_packet   unrecorded[$];
    plf_expect   grouped[$];
    int          stray_words[LINKS];

    function new(plf_ref source);
      model = source;
      errors = 0;
      foreach (stray_words[link])
        stray_words[link] = 0;
      quiet_after = 40;
      verbose = 0;
      have_global = 0;
      foreach (have_last[i])
        have_last[i] = 0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      records = 0;
      record_words = 0;
      count_of.delete();
      crc_records = 0;
      gap_records = 0;
      global_inversions = 0;
      copies_dropped = 0;
      deviation_count.delete();
      let_go = 0;
      optional_logged = 0;
      foreach (tally[link, stream, kind])
        tally[link][stream][kind] = 0;
      foreach (records_of_link[i]) begin
        records_of_link[i] = 0;
        delivered_words[i] = 0;
        first_sample_ps[i] = -1;
        last_end_ps[i] = -1;
      end
    endfunction

    function string now();
      return $sformatf("%0.3f us", $realtime / 1.0e6);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= quiet_after)
        $display("ERROR [%s] %s", now(), text);
      else if (errors == quiet_after + 1)
        $display("ERROR [%s] further errors are counted, not printed", now());
    endfunction

    function void add(plf_expect prediction);
      pending[prediction.link].push_back(prediction);
      if (prediction.packet.group != 0) begin
        grouped.push_back(prediction);
        if (!group_logged.exists(prediction.packet.group)) begin
          group_logged[prediction.packet.group] = 0;
          group_size[prediction.packet.group] = 0;
        end
        group_size[prediction.packet.group]++;
      end
    endfunction

    // Note the start word's sample, for the readiness tracker
    function void sampled(plf_expect prediction);
      if (!prediction.optional && !prediction.forbidden && prediction.packet.group == 0)
        by_start.push_back(prediction);
    endfunction

    function bit required(plf_expect prediction);
      return !prediction.optional && !prediction.forbidden && prediction.packet.group == 0;
    endfunction

    // Records whose packets and every older packet ended at least margin_ps ago
    function int ready_count(longint now_ps, longint margin_ps);
      int count = 0;
      foreach (by_start[i]) begin
        if (by_start[i].packet.end_ps < 0 || by_start[i].packet.end_ps + margin_ps > now_ps)
          break;
        count++;
      end
      return count;
    endfunction

    function int outstanding();
      int count = 0;
      for (int link = 0; link < LINKS; link++)
        for (int i = 0; i < pending[link].size(); i++) begin
          plf_expect prediction = pending[link][i];
          if (required(prediction))
            count++;
          else if (prediction.packet.group != 0 && group_logged[prediction.packet.group] == 0 && !prediction.optional)
            count++;
        end
      return count;
    endfunction

    function void forget_started(plf_expect prediction);
      foreach (by_start[i])
        if (by_start[i] == prediction) begin
          by_start.delete(i);
          return;
        end
    endfunction

    // A core reset empties the design, so no pending packet may be logged
    function void core_reset();
      for (int link = 0; link < LINKS; link++)
        for (int i = 0; i < pending[link].size(); i++)
          pending[link][i].forbidden = 1;
      by_start.delete();
      model.core_reset();
    endfunction

    // A link reset cuts the packets still crossing
    function void link_reset(int link, longint reset_ps, longint margin_ps);
      for (int i = 0; i < pending[link].size(); i++) begin
        plf_expect prediction = pending[link][i];
        plf_packet packet = prediction.packet;
        if (packet.end_ps >= 0 && packet.end_ps + margin_ps < reset_ps)
          continue;

        // only a start word that crossed well before the reset is sure to give a record
        if (packet.sample_ps < 0 || packet.sample_ps + margin_ps >= reset_ps)
          prediction.optional = 1;

        // a packet whose last word never reached the pins cannot complete
        if (packet.end_ps < 0) begin
          prediction.drop(OUT_FULL);
          prediction.drop(OUT_REPLAY);
        end

        // TRUNC once the header may be complete, HDR_ERR while it may not be
        if (!packet.logged_as_header()) begin
          if (packet.words_sampled >= HEADER_WORDS)
            prediction.add(OUT_TRUNC, 8'h20, 8'hFF, 1, 32'h0);
          if (packet.header_ps[HEADER_WORDS - 1] < 0 || packet.header_ps[HEADER_WORDS - 1] + margin_ps >= reset_ps)
            prediction.add(OUT_HEADER, 8'h01, 8'hFF, 1, 32'h0);
        end
        if (packet.header_ps[1] < 0 || packet.header_ps[1] + margin_ps >= reset_ps)
          packet.early_cut = 1;
        forget_started(prediction);
        model.relax(prediction);
      end
    endfunction

    function bit variant_fits(plf_expect prediction, int index, logic [7:0] status, logic [31:0] crc, bit descriptor_only);
      if (((status ^ prediction.status[index]) & prediction.care[index]) != 0)
        return 0;
      if (prediction.crc_care[index] && crc != prediction.crc_value[index])
        return 0;
      if (descriptor_only != (prediction.kinds[index] != OUT_FULL))
        return 0;
      return 1;
    endfunction

    // Check one record, as the recorder took it
    // A partition's descriptor comes before its payload, which payload_later leaves to the caller
    function void check(logic [63:0] words[$], longint out_ps, bit payload_later = 0);
      logic [15:0] seq;
      logic [47:0] stamp;
      logic [1:0]  link;
      logic [2:0]  stream;
      logic [11:0] length;
      logic [7:0]  status;
      logic [31:0] crc;
      bit          descriptor_only;
      int          hit;
      int          variant;
      outcome_t    observed;
      plf_expect   prediction;
      longint      deviation;
      longint      earliest;
      logic [47:0] wanted;
      int          mismatches;
      string       where;

      if (words.size() < 2) begin
        error($sformatf("record of %0d words", words.size()));
        return;
      end
      seq = words[0][63:48];
      stamp = words[0][47:0];
      link = words[1][63:62];
      stream = words[1][61:59];
      length = words[1][55:44];
      status = words[1][43:36];
      crc = words[1][31:0];
      descriptor_only = (status & DESCRIPTOR_ONLY) != 0;
      where = $sformatf("record link %0d stream %0d seq %0d length %0d status %02h crc %08h time %0d", link, stream, seq, length, status, crc, stamp);
      if (verbose)
        $display("[%s] %s", now(), where);
      records++;
      record_words += words.size();
      records_of_link[link]++;

      if (words[1][58:56] != 0 || words[1][35:32] != 0 || status[7:6] != 0)
        error($sformatf("%s: reserved descriptor bits set (%016h)", where, words[1]));

      // find the packet among the link's pending ones
      hit = -1;
      for (int i = 0; i < pending[link].size() && i < SEARCH_DEPTH; i++) begin
        plf_expect candidate = pending[link][i];
        // a reset that cuts the header leaves the sequence number unread
        if (candidate.stream == stream && candidate.length == length &&
            (candidate.seq == seq || (candidate.packet.early_cut && seq == 0))) begin
          hit = i;
          break;
        end
      end
      // a header error with a wrong sequence field still names its packet
      if (hit < 0 && status[HDR_ERR])
        for (int i = 0; i < pending[link].size() && i < SEARCH_DEPTH; i++) begin
          plf_expect candidate = pending[link][i];
          if (candidate.stream == stream && candidate.length == length && candidate.allows(OUT_HEADER)) begin
            error($sformatf("%s: sequence field %0d, expected %0d for %s", where, seq, candidate.seq, candidate.packet.describe()));
            hit = i;
            break;
          end
        end
      if (hit < 0) begin
        error($sformatf("%s: no such packet is pending on link %0d (%0d pending)", where, link, pending[link].size()));
        return;
      end
      for (int i = 0; i < hit; i++) begin
        plf_expect skipped = pending[link][0];
        if (verbose)
          $display("[%s] %s let go", now(), skipped.packet.describe());
        if (!required(skipped))
          let_go++;
        if (required(skipped))
          error($sformatf("%s arrived, but the record of %s before it is missing (expected %s)", where, skipped.packet.describe(), skipped.variants()));
        forget_started(skipped);
        void'(pending[link].pop_front());
      end
      prediction = pending[link].pop_front();
      last_match = prediction;
      forget_started(prediction);
      if (seq == 0 && seq != prediction.seq && !status[HDR_ERR])
        error($sformatf("%s: sequence 0 is allowed only in the header error of a packet cut before word 1 (%s)", where, prediction.packet.describe()));
      prediction.matched++;
      if (prediction.optional)
        optional_logged++;

      if (prediction.forbidden)
        error($sformatf("%s: %s was sent while its link was in reset and must not be logged", where, prediction.packet.describe()));

      // status, CRC and shape
      variant = -1;
      foreach (prediction.kinds[i])
        if (variant < 0 && variant_fits(prediction, i, status, crc, descriptor_only))
          variant = i;
      if (variant < 0) begin
        error($sformatf("%s: %s expected %s", where, prediction.packet.describe(), prediction.variants()));
        observed = status[HDR_ERR] ? OUT_HEADER : status[REPLAY] ? OUT_REPLAY : status[TRUNC] ? OUT_TRUNC :
                   status[OVERFLOW] ? OUT_OVERFLOW : OUT_FULL;
      end else begin
        observed = prediction.kinds[variant];
      end
      count_of[observed]++;
      if (status[CRC_ERR])
        crc_records++;
      if (status[SEQ_GAP])
        gap_records++;
      tally[link][stream][0]++;
      if (status[SEQ_GAP])
        tally[link][stream][1]++;
      if (status[REPLAY])
        tally[link][stream][2]++;
      if (status[OVERFLOW] || status[TRUNC])
        tally[link][stream][3]++;
      if (status[HDR_ERR])
        tally[link][stream][4]++;
      if (status[CRC_ERR])
        tally[link][stream][5]++;

      // payload, word by word
      if (!descriptor_only && payload_later) begin
        if (words.size() != 2)
          error($sformatf("%s: payload handed with the descriptor", where));
      end else if (!descriptor_only) begin
        if (words.size() != 2 + prediction.payload.size()) begin
          error($sformatf("%s: %0d payload words, expected %0d", where, words.size() - 2, prediction.payload.size()));
        end else begin
          mismatches = 0;
          foreach (prediction.payload[i])
            if (words[2 + i] !== prediction.payload[i]) begin
              mismatches++;
              if (mismatches <= 3)
                error($sformatf("%s: payload word %0d is %016h, expected %016h", where, i, words[2 + i], prediction.payload[i]));
            end
          if (mismatches > 3)
            error($sformatf("%s: %0d payload words differ in all", where, mismatches));
        end
      end else if (words.size() != 2) begin
        error($sformatf("%s: descriptor-only record has %0d words", where, words.size()));
      end

      // timestamp against the start word's sample
      if (prediction.packet.sample_ps < 0) begin
        error($sformatf("%s: its start word was never sampled", where));
      end else begin
        // E + 1 or E + 2, and E itself when the FIFO write falls exactly on a core edge
        wanted = model.stamp_of(prediction.packet);
        deviation = longint'(stamp) - longint'(wanted);
        // A start word that crossed while a stopped region woke may carry the wake stamp
        earliest = model.on_core_edge(prediction.packet) ? -1 : 0;
        if (prediction.packet.wake_ps >= 0 && prediction.packet.wake_ps < prediction.packet.sample_ps)
          earliest = longint'(model.stamp_at(prediction.packet.link, prediction.packet.wake_ps)) - longint'(wanted) -
                     (model.edge_at(prediction.packet.link, prediction.packet.wake_ps) ? 1 : 0);
        if (deviation > 1 || deviation < earliest)
          error($sformatf("%s: timestamp %0d, expected %0d to %0d (off by %0d cycles)", where, stamp, longint'(wanted) + ((earliest < 0) ? earliest : 0),
                          wanted + 48'd1, deviation));
        else
          deviation_count[int'(deviation)]++;
      end

      // order per stream, and overall
      if (have_last[stream] && (stamp < last_stamp[stream] || (stamp == last_stamp[stream] && link <= last_link[stream])))
        error($sformatf("%s: out of order after the last record of stream %0d (time %0d, link %0d)", where, stream, last_stamp[stream], last_link[stream]));
      have_last[stream] = 1;
      last_stamp[stream] = stamp;
      last_link[stream] = link;
      if (have_global && stamp < last_global)
        global_inversions++;
      have_global = 1;
      last_global = stamp;

      // window for time-outs
      if (prediction.earliest_ps > 0 && out_ps < prediction.earliest_ps)
        error($sformatf("%s: arrived at %0.3f us, before %0.3f us", where, out_ps / 1.0e6, prediction.earliest_ps / 1.0e6));
      if (prediction.latest_ps > 0 && out_ps > prediction.latest_ps)
        error($sformatf("%s: arrived at %0.3f us, after %0.3f us", where, out_ps / 1.0e6, prediction.latest_ps / 1.0e6));

      // copies across links
      if (prediction.packet.group != 0) begin
        group_logged[prediction.packet.group]++;
        if (group_logged[prediction.packet.group] > 1)
          error($sformatf("%s: a copy of this packet was logged already and should have been dropped", where));
      end

      model.resolve(prediction, observed, status[CRC_ERR]);
      if (observed == OUT_FULL && !status[CRC_ERR]) begin
        delivered_words[link] += prediction.packet.words.size();
        if (first_sample_ps[link] < 0 || prediction.packet.sample_ps < first_sample_ps[link])
          first_sample_ps[link] = prediction.packet.sample_ps;
        if (prediction.packet.end_ps > last_end_ps[link])
          last_end_ps[link] = prediction.packet.end_ps;
      end
    endfunction

    // Every required record arrived, and each copy once
    function void finish();
      int missing = 0;
      for (int link = 0; link < LINKS; link++)
        for (int i = 0; i < pending[link].size(); i++) begin
          plf_expect prediction = pending[link][i];
          if (required(prediction)) begin
            missing++;
            if (missing <= 10)
              error($sformatf("no record of %s (expected %s)", prediction.packet.describe(), prediction.variants()));
          end
        end
      if (missing > 10)
        error($sformatf("%0d records missing in all", missing));
      foreach (group_logged[group]) begin
        if (group_logged[group] == 0)
          error($sformatf("no record of copy group %0d", group));
        else
          copies_dropped += group_size[group] - group_logged[group];
      end
    endfunction

    // Events that a partition counter at offset has seen since power-on: the
    // records, the packets that found no slot or queue entry, which count as
    // an OVERFLOW record would, and the copies that the window dropped
    function longint partition_events(int link, int offset);
      longint events = 0;
      int stream;
      int kind;
      if (offset == 4)
        return stray_words[link];
      if (offset == 2 || offset == 3) begin
        for (int named = 0; named < 8; named++)
          events += tally[link][named][(offset == 2) ? 4 : 5];
        if (offset == 2)
          foreach (unrecorded[n])
            if (unrecorded[n].link == link && unrecorded[n].prediction.matched == 0 && unrecorded[n].logged_as_header())
              events++;
        return events;
      end
      stream = (offset - 16) / 4;
      kind = (offset - 16) % 4;
      events = tally[link][stream][kind];
      if (kind == 0 || kind == 3)
        foreach (unrecorded[n])
          if (unrecorded[n].link == link && unrecorded[n].stream == 3'(stream) && unrecorded[n].prediction.matched == 0)
            events++;
      if (kind == 0)
        foreach (grouped[n])
          if (grouped[n].link == link && grouped[n].stream == 3'(stream) && grouped[n].matched == 0 &&
              group_logged[grouped[n].packet.group] > 0)
            events++;
      return events;
    endfunction

    function int copies_now();
      int count = 0;
      foreach (group_logged[group])
        if (group_logged[group] > 0)
          count += group_size[group] - group_logged[group];
      return count;
    endfunction

    function int unrecorded_lost();
      int count = 0;
      foreach (unrecorded[n])
        if (unrecorded[n].prediction.matched == 0)
          count++;
      return count;
    endfunction

    // Count pending packets that a run let go
    function int optional_left();
      int count = 0;
      for (int link = 0; link < LINKS; link++)
        for (int i = 0; i < pending[link].size(); i++)
          if (pending[link][i].optional || pending[link][i].forbidden)
            count++;
      return count;
    endfunction

    function string deviations();
      string text = "";
      foreach (deviation_count[d])
        text = {text, $sformatf(" %0d:%0d", d, deviation_count[d])};
      return text;
    endfunction
  endclass

  // Sums of the values read from each RC counter of plf_top, since its last
  // write and since power-on, and the model's events at its last write
  class plf_counters;
    localparam int LINK_COUNTERS = 3 + 4 * (CONTROL_STREAM + 1);
    localparam int COUNT = 2 + LINKS * LINK_COUNTERS;
    localparam logic [11:0] RECORDS = 12'h010;
    localparam logic [11:0] COPIES = 12'h011;

    plf_scoreboard board;
    longint        read_total[int];
    longint        read_ever[int];
    longint        base[int];

    function new(plf_scoreboard source);
      board = source;
      for (int index = 0; index < COUNT; index++) begin
        read_total[address_of(index)] = 0;
        read_ever[address_of(index)] = 0;
        base[address_of(index)] = 0;
      end
    endfunction

    // RECORDS and COPIES, then HDR_ERRORS to DROPPED and the stream counters of each partition
    static function logic [11:0] address_of(int index);
      int offset;
      if (index < 2)
        return (index == 0) ? RECORDS : COPIES;
      offset = (index - 2) % LINK_COUNTERS;
      return 12'(12'h100 * ((index - 2) / LINK_COUNTERS + 1) + ((offset < 3) ? 2 + offset : 16 + offset - 3));
    endfunction

    static function bit is_counter(logic [11:0] address);
      int offset = int'(address[7:0]);
      if (address[11:8] == 4'h0)
        return address == RECORDS || address == COPIES;
      return address[11:8] <= 4'(LINKS) && ((offset >= 2 && offset <= 4) || (offset >= 16 && offset < 16 + 4 * (CONTROL_STREAM + 1)));
    endfunction

    static function string name(logic [11:0] address);
      string kinds[4] = '{"PACKETS", "GAPS", "REPLAYS", "CUT"};
      string common[3] = '{"HDR_ERRORS", "CRC_ERRORS", "DROPPED"};
      int offset = int'(address[7:0]);
      if (address == RECORDS)
        return "RECORDS";
      if (address == COPIES)
        return "COPIES";
      if (offset < 16)
        return $sformatf("link %0d %s", address[11:8] - 1, common[offset - 2]);
      return $sformatf("link %0d %s_%0d", address[11:8] - 1, kinds[(offset - 16) % 4], (offset - 16) / 4);
    endfunction

    function longint events(logic [11:0] address);
      if (address == RECORDS)
        return board.records;
      if (address == COPIES)
        return board.copies_now();
      return board.partition_events(int'(address[11:8]) - 1, int'(address[7:0]));
    endfunction

    // Events that the counter should have seen since its last write
    function longint since_write(logic [11:0] address);
      return events(address) - base[address];
    endfunction

    // Add up what a read returns, and restart at a write
    // A CTRL write with bit 1 set restarts every counter of its level.
    function void note(bit write, logic [11:0] address, logic [31:0] data);
      if (write && data[1] && address[7:0] == ((address[11:8] == 4'h0) ? 8'h01 : 8'h00) && address[11:8] <= 4'(LINKS)) begin
        for (int index = 0; index < COUNT; index++) begin
          logic [11:0] counter = address_of(index);
          if (counter[11:8] == address[11:8])
            note(1'b1, counter, 32'h0);
        end
        return;
      end
      if (!is_counter(address))
        return;
      if (write) begin
        read_total[address] = 0;
        base[address] = events(address);
      end else begin
        read_total[address] += longint'(data);
        read_ever[address] += longint'(data);
      end
    endfunction

    // A core reset clears every counter
    function void restart();
      for (int index = 0; index < COUNT; index++)
        note(1'b1, address_of(index), 32'h0);
    endfunction
  endclass

endpackage
