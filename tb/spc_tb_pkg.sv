// Output stream checker for the salalah_pc testbench
package spc_tb_pkg;

  localparam int MAX_GATES = 384;

  function automatic string describe_header(logic [63:0] header);
    string channel = header[3] ? "long" : "short";
    return $sformatf("beam %0d %s sat %0d line %0d first gate %0d count %0d",
                     header[2:0], channel, header[4], header[23:8], header[35:24], header[44:36]);
  endfunction

  function automatic int packet_beats(logic [63:0] header);
    return 1 + (int'(header[44:36]) + 1) / 2;
  endfunction

  function automatic bit header_is_legal(logic [63:0] header);
    return header[7:5] == 3'd0 && header[63:45] == 19'd0
           && header[44:36] != 9'd0 && int'(header[44:36]) <= MAX_GATES;
  endfunction

  // Every received packet is matched against the expected packets by header
  // and then compared beat by beat. Framing and handshake rules are checked
  // on every clk cycle from the values the bench samples mid-cycle, together
  // with the out_ready value it drives for the next rising edge.
  class spc_packet_checker;

    // expected packets
    logic [63:0] words[$];
    int packet_first_word[$];
    int packet_length[$];
    bit packet_required[$];
    int packet_received[$];
    int packet_arrival[$];
    int by_header[logic [63:0]][$];
    logic [63:0] order_words[$];
    int order_sequences;
    int required_total;
    int optional_total;

    // reception
    int arrivals;
    bit in_packet;
    bit cut_allowed;
    logic [63:0] received[$];
    int expected_beats;
    bit last_valid;
    bit last_ready;
    logic [63:0] last_data;
    bit last_first;
    bit last_last;
    longint quiet_cycles;

    // results
    int received_required;
    int received_optional;
    int received_saturated;
    int cut_packets;
    int errors;
    int kind_errors[string];
    bit last_printed;
    bit gap_reported;

    // long batches, keyed by line and first gate
    longint batch_first_cycle[logic [27:0]];
    longint batch_last_cycle[logic [27:0]];
    int batch_size[logic [27:0]];

    function new();
      required_total = 0;
      optional_total = 0;
      order_sequences = 0;
      arrivals = 0;
      in_packet = 0;
      cut_allowed = 0;
      expected_beats = 0;
      last_valid = 0;
      last_ready = 0;
      last_data = '0;
      last_first = 0;
      last_last = 0;
      quiet_cycles = 0;
      received_required = 0;
      received_optional = 0;
      received_saturated = 0;
      cut_packets = 0;
      errors = 0;
      last_printed = 0;
      gap_reported = 0;
    endfunction

    // The first few errors of each kind are printed, every one is counted.
    function void error(string kind, string text);
      errors++;
      if (!kind_errors.exists(kind))
        kind_errors[kind] = 0;
      kind_errors[kind]++;
      last_printed = kind_errors[kind] <= 5;
      if (last_printed)
        $display("ERROR [%0t] stream %s: %s", $realtime, kind, text);
    endfunction

    function void detail(string text);
      if (last_printed)
        $display("      %s", text);
    endfunction

    function void report_kinds();
      foreach (kind_errors[kind])
        $display("NOTE stream %s errors: %0d", kind, kind_errors[kind]);
    endfunction

    // Splits one file's words into packets. Returns 0 on a malformed file.
    function bit add_packets(logic [63:0] file_words[$], bit required, string name);
      int index = 0;
      while (index < file_words.size()) begin
        logic [63:0] header = file_words[index];
        int length;
        int packet;
        if (!header_is_legal(header)) begin
          $display("ERROR vectors: %s word %0d is not a legal header (%h)", name, index, header);
          return 0;
        end
        length = packet_beats(header);
        if (index + length > file_words.size()) begin
          $display("ERROR vectors: %s ends inside the packet at word %0d", name, index);
          return 0;
        end
        packet = packet_length.size();
        packet_first_word.push_back(words.size());
        packet_length.push_back(length);
        packet_required.push_back(required);
        packet_received.push_back(0);
        packet_arrival.push_back(-1);
        for (int beat = 0; beat < length; beat++)
          words.push_back(file_words[index + beat]);
        by_header[header].push_back(packet);
        if (required)
          required_total++;
        else
          optional_total++;
        index += length;
      end
      return 1;
    endfunction

    // Sequences of headers, each closed by a zero word. Every header must name
    // exactly one required packet. Returns 0 on a malformed file.
    function bit add_order(logic [63:0] file_words[$], string name);
      foreach (file_words[index]) begin
        logic [63:0] header = file_words[index];
        if (header == 64'h0) begin
          order_sequences++;
        end else if (!by_header.exists(header) || by_header[header].size() != 1
                     || !packet_required[by_header[header][0]]) begin
          $display("ERROR vectors: %s word %0d (%h) is not the header of one required packet", name, index, header);
          return 0;
        end
        order_words.push_back(header);
      end
      if (order_words.size() > 0 && order_words[$] != 64'h0) begin
        $display("ERROR vectors: %s does not end its last sequence with a zero word", name);
        return 0;
      end
      return 1;
    endfunction

    function bit same_data(int packet, int beats);
      for (int beat = 0; beat < beats; beat++)
        if (received[beat] !== words[packet_first_word[packet] + beat])
          return 0;
      return 1;
    endfunction

    function void report_difference(int packet, int beats);
      for (int beat = 1; beat < beats; beat++) begin
        logic [63:0] expected = words[packet_first_word[packet] + beat];
        if (received[beat] !== expected) begin
          int gate = int'(received[0][35:24]) + 2 * (beat - 1);
          detail($sformatf("first difference at beat %0d (gates %0d and %0d): got %h expected %h",
                          beat, gate, gate + 1, received[beat], expected));
          return;
        end
      end
    endfunction

    // Looks for a packet that equals the one just received, unreceived ones first.
    function void match_packet();
      logic [63:0] header = received[0];
      int found = -1;
      int repeated = -1;
      if (by_header.exists(header)) begin
        int candidates[$] = by_header[header];
        foreach (candidates[position]) begin
          int packet = candidates[position];
          if (packet_length[packet] == received.size() && same_data(packet, received.size())) begin
            if (packet_received[packet] == 0) begin
              found = packet;
              break;
            end
            repeated = packet;
          end
        end
      end
      if (found >= 0) begin
        packet_received[found]++;
        packet_arrival[found] = arrivals++;
        if (packet_required[found])
          received_required++;
        else
          received_optional++;
        if (header[4])
          received_saturated++;
        return;
      end
      if (repeated >= 0) begin
        error("duplicate", $sformatf("packet received twice: %s", describe_header(header)));
        return;
      end
      if (by_header.exists(header)) begin
        error("mismatch", $sformatf("packet data differs from every expected packet with header %s",
                        describe_header(header)));
        report_difference(by_header[header][0], received.size());
        return;
      end
      error("unexpected", $sformatf("no expected packet has the header %h (%s)", header, describe_header(header)));
      if (by_header.exists(header ^ 64'h10))
        detail("an expected packet differs only in the saturation flag");
    endfunction

    // A packet cut by a core reset must still be the start of an expected one.
    function void close_cut_packet();
      logic [63:0] header = received[0];
      bit prefix_found = 0;
      cut_packets++;
      if (by_header.exists(header)) begin
        int candidates[$] = by_header[header];
        foreach (candidates[position])
          if (same_data(candidates[position], received.size()))
            prefix_found = 1;
      end
      if (!prefix_found)
        error("cut", $sformatf("cut packet (%0d beats) is not the start of an expected packet: %s",
                        received.size(), describe_header(header)));
    endfunction

    function void record_long_header(logic [63:0] header, longint cycle);
      logic [27:0] batch = {header[23:8], header[35:24]};
      if (!header[3])
        return;
      if (!batch_size.exists(batch)) begin
        batch_first_cycle[batch] = cycle;
        batch_size[batch] = 0;
      end
      batch_last_cycle[batch] = cycle;
      batch_size[batch]++;
    endfunction

    // Mean header-to-header interval inside the long batches, -1 if none.
    function real block_cycles();
      longint span = 0;
      longint intervals = 0;
      foreach (batch_size[batch])
        if (batch_size[batch] >= 2) begin
          span += batch_last_cycle[batch] - batch_first_cycle[batch];
          intervals += longint'(batch_size[batch]) - 1;
        end
      if (intervals == 0)
        return -1.0;
      return real'(span) / real'(intervals);
    endfunction

    // Called once a cycle, mid-cycle. ready is the value driven for the next edge.
    function void observe(logic valid, logic first, logic last, logic [63:0] data,
                          logic ready, bit reset_window, longint cycle);
      bit transfer = valid && ready;

      // handshake stability
      if (last_valid && !last_ready && !reset_window) begin
        if (!valid)
          error("handshake", "out_valid dropped without a transfer");
        else if (data !== last_data || first !== last_first || last !== last_last)
          error("handshake", "out_data, out_first or out_last changed while out_ready was low");
      end

      // gaps and cuts; a packet cut by a core reset stays open until the next header
      if (in_packet && reset_window)
        cut_allowed = 1;
      if (in_packet && !valid && !reset_window && !cut_allowed && !gap_reported) begin
        gap_reported = 1;
        error("gap", $sformatf("out_valid low inside a packet after beat %0d of %0d (%s)",
                        received.size(), expected_beats, describe_header(received[0])));
      end

      if (valid)
        quiet_cycles = 0;
      else
        quiet_cycles++;

      last_valid = valid;
      last_ready = ready;
      last_data = data;
      last_first = first;
      last_last = last;

      if (!transfer)
        return;

      // header beat
      if (first) begin
        if (in_packet) begin
          if (!cut_allowed)
            error("framing", $sformatf("out_first after beat %0d of %0d with no core reset (%s)",
                            received.size(), expected_beats, describe_header(received[0])));
          close_cut_packet();
        end
        received.delete();
        received.push_back(data);
        in_packet = 1;
        cut_allowed = 0;
        gap_reported = 0;
        if (!header_is_legal(data)) begin
          error("framing", $sformatf("illegal header %h", data));
          expected_beats = 1 + MAX_GATES / 2;
        end else begin
          expected_beats = packet_beats(data);
        end
        if (last)
          error("framing", $sformatf("out_last on a header beat (%s)", describe_header(data)));
        record_long_header(data, cycle);
        return;
      end

      // data beat
      if (!in_packet) begin
        error("framing", $sformatf("beat %h outside a packet (no out_first)", data));
        return;
      end
      received.push_back(data);
      if (received.size() < expected_beats && last) begin
        error("framing", $sformatf("out_last on beat %0d of %0d (%s)", received.size() - 1, expected_beats - 1,
                        describe_header(received[0])));
        in_packet = 0;
        match_packet();
      end else if (received.size() == expected_beats) begin
        if (!last)
          error("framing", $sformatf("no out_last on the last beat (%s)", describe_header(received[0])));
        in_packet = 0;
        match_packet();
      end
    endfunction

    // Within a sequence, each packet must leave after all those listed before it.
    function void check_order();
      int latest = -1;
      foreach (order_words[index]) begin
        logic [63:0] header = order_words[index];
        int packet;
        if (header == 64'h0) begin
          latest = -1;
          continue;
        end
        packet = by_header[header][0];
        if (packet_arrival[packet] < 0)
          error("order", $sformatf("%s never arrived, so its place in the order is unchecked",
                                   describe_header(header)));
        else if (latest >= 0 && packet_arrival[packet] < packet_arrival[latest])
          error("order", $sformatf("%s left as packet %0d, ahead of %s (packet %0d)", describe_header(header),
                                   packet_arrival[packet], describe_header(words[packet_first_word[latest]]),
                                   packet_arrival[latest]));
        else
          latest = packet;
      end
    endfunction

    function int missing_required();
      int count = 0;
      foreach (packet_required[packet])
        if (packet_required[packet] && packet_received[packet] == 0)
          count++;
      return count;
    endfunction

    function void report_missing();
      foreach (packet_required[packet])
        if (packet_required[packet] && packet_received[packet] == 0)
          error("missing", $sformatf("required packet never arrived: %s",
                                     describe_header(words[packet_first_word[packet]])));
    endfunction

  endclass

endpackage
