// Forwarder reference model
package fwd_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fwd_pkg::*;

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [LABEL_W-1:0] label_t;
  typedef logic [63:0] entry_t;

  typedef enum int {
    FATE_FORWARD,
    FATE_DROP_CRC,
    FATE_DROP_HOP,
    FATE_DROP_NO_LABEL
  } fate_e;

  typedef struct {
    fate_e fate;
    int port;
    label_t label;
  } outcome_t;

  // Counter index k of the register map
  localparam int K_RX_FLITS = 0;
  localparam int K_TX_FLITS = 1;
  localparam int K_DROP_RX_FULL = 2;
  localparam int K_DROP_CRC = 3;
  localparam int K_DROP_HOP = 4;
  localparam int K_DROP_NO_LABEL = 5;
  localparam int K_DROP_VC_FULL = 6;
  localparam int K_DROP_TX_FLUSH = 7;
  localparam int K_SLIPS = 8;
  localparam int COUNTERS = 9;

  // Payload tag in the top 32 payload bits: marker, source port and sequence, scrambled so that
  // every tag bit takes both values and a check of any payload bit reaches every position
  localparam logic [3:0] TAG_MARK = 4'hA;
  localparam int TAG_LSB = PAYLOAD_LSB + PAYLOAD_W - 32;

  // Flit fields
  function automatic label_t label_of(input flit_t flit);
    return flit[LABEL_LSB +: LABEL_W];
  endfunction

  function automatic logic [DEST_W-1:0] dest_of(input flit_t flit);
    return flit[DEST_LSB +: DEST_W];
  endfunction

  function automatic logic [1:0] vc_of(input flit_t flit);
    return flit[VC_LSB +: 2];
  endfunction

  function automatic logic kind_of(input flit_t flit);
    return flit[KIND_BIT];
  endfunction

  function automatic logic [PAYLOAD_W-1:0] payload_of(input flit_t flit);
    return flit[PAYLOAD_LSB +: PAYLOAD_W];
  endfunction

  function automatic logic [31:0] tag_of(input flit_t flit);
    return flit[TAG_LSB +: 32];
  endfunction

  // An odd multiplier and a shift-XOR are both invertible, so tags stay unique
  function automatic logic [31:0] make_tag(input int src, input int seq);
    logic [31:0] tag;
    tag = {TAG_MARK, 4'(src), 24'(seq)};
    tag = tag * 32'h9E37_79B1;
    return tag ^ (tag >> 15);
  endfunction

  function automatic logic [3:0] hop0_of(input label_t label);
    return label[LABEL_W-1 -: 4];
  endfunction

  // Build a data flit with a valid CRC
  function automatic flit_t make_flit(input label_t label, input logic [DEST_W-1:0] dest,
                                      input logic [1:0] vc, input logic [PAYLOAD_W-1:0] payload);
    flit_t flit;
    flit = '0;
    flit[LABEL_LSB +: LABEL_W] = label;
    flit[DEST_LSB +: DEST_W] = dest;
    flit[VC_LSB +: 2] = vc;
    flit[KIND_BIT] = 1'b1;
    flit[PAYLOAD_LSB +: PAYLOAD_W] = payload;
    flit[CRC_W-1:0] = crc_of(flit);
    return flit;
  endfunction

  function automatic bit crc_ok(input flit_t flit);
    return flit[CRC_W-1:0] === crc_of(flit);
  endfunction

  // Pop hop 0: shift left by one hop, hop 7 reads 15
  function automatic label_t pop_label(input label_t label);
    return {label[LABEL_W-5:0], 4'hF};
  endfunction

  function automatic bit hop_up(input logic [3:0] hop, input logic [7:0] mask);
    return !hop[3] && mask[hop[2:0]];
  endfunction

  // Replace the label and recompute the whole CRC
  function automatic flit_t relabel(input flit_t flit, input label_t label);
    flit_t result;
    result = flit;
    result[LABEL_LSB +: LABEL_W] = label;
    result[CRC_W-1:0] = crc_of(result);
    return result;
  endfunction

  // Replace the label and patch the CRC by the label difference, as the design does
  function automatic flit_t patch(input flit_t flit, input label_t label);
    flit_t result;
    result = flit;
    result[LABEL_LSB +: LABEL_W] = label;
    result[CRC_W-1:0] = flit[CRC_W-1:0] ^ crc_label_delta(label_of(flit) ^ label);
    return result;
  endfunction

  // Judge a data flit: hop 0 against mask_check, the table entry against mask_choice
  function automatic outcome_t judge(input flit_t flit, input logic [7:0] mask_check,
                                     input logic [7:0] mask_choice, input entry_t entry);
    outcome_t outcome;
    label_t label;
    label_t label0;
    label_t label1;
    logic [3:0] hop;

    outcome.fate = FATE_FORWARD;
    outcome.port = -1;
    outcome.label = '0;
    label = label_of(flit);
    hop = hop0_of(label);
    label0 = entry[31:0];
    label1 = entry[63:32];

    if (!crc_ok(flit)) begin
      outcome.fate = FATE_DROP_CRC;
    end else if (hop[3]) begin
      outcome.fate = FATE_DROP_HOP;
    end else if (mask_check[hop[2:0]]) begin
      outcome.port = int'(hop[2:0]);
      outcome.label = pop_label(label);
    end else if (hop_up(hop0_of(label0), mask_choice)) begin
      outcome.port = int'(label0[30:28]);
      outcome.label = pop_label(label0);
    end else if (hop_up(hop0_of(label1), mask_choice)) begin
      outcome.port = int'(label1[30:28]);
      outcome.label = pop_label(label1);
    end else begin
      outcome.fate = FATE_DROP_NO_LABEL;
    end
    return outcome;
  endfunction

  function automatic bit hop_valid(input flit_t flit);
    logic [3:0] hop;
    hop = hop0_of(label_of(flit));
    return !hop[3];
  endfunction

  // Whether the flit reaches the table under this hop-0 mask
  function automatic bit needs_table(input flit_t flit, input logic [7:0] mask_check);
    logic [3:0] hop;
    hop = hop0_of(label_of(flit));
    return crc_ok(flit) && !hop[3] && !mask_check[hop[2:0]];
  endfunction

  // One offered data flit
  typedef struct {
    flit_t flit;
    int src;
    int order;
    real offered_at;
    bit delivered;
    int out;
    real delivered_at;
    bit cut;
  } offer_t;

  typedef struct {
    real at;
    logic [7:0] mask;
  } mask_change_t;

  typedef struct {
    real at;
    int dest;
    entry_t entry;
  } entry_change_t;

  // Possible fates of one flit, as bits indexed by fate_e
  typedef logic [3:0] fate_set_t;

  class fwd_scoreboard;

    offer_t offers[int];
    mask_change_t masks[$];
    entry_change_t entries[$];
    int last_order[PORTS][VCS][PORTS];
    int delivery_src[PORTS][$];
    int next_order[PORTS];
    int errors;
    string first_error;

    // A mask or table entry stays possible this long after it was replaced, to cover the
    // transfer that changed it, the link synchronizer and the pipeline ahead of the check
    real margin;

    // Expectation faults, to show that the checks catch them
    string inject;
    int inject_count;
    int inject_done;

    function new();
      errors = 0;
      first_error = "";
      margin = 80.0;
      inject = "";
      inject_count = 0;
      inject_done = 0;
      foreach (last_order[src, vc, out]) last_order[src][vc][out] = -1;
      foreach (next_order[src]) next_order[src] = 0;
    endfunction

    function void error(input real now, input string message);
      errors++;
      if (first_error == "") first_error = message;
      if (errors <= 20) $display("%0.3f ns: ERROR %s", now, message);
    endfunction

    // Link mask and table history
    function void note_mask(input real now, input logic [7:0] mask);
      mask_change_t change;
      change.at = now;
      change.mask = mask;
      masks.push_back(change);
    endfunction

    function void note_entry(input real now, input int dest, input entry_t entry);
      entry_change_t change;
      change.at = now;
      change.dest = dest;
      change.entry = entry;
      entries.push_back(change);
    endfunction

    // Masks in effect at some time of [from, to], each widened by the margin
    function void masks_between(input real from, input real to, ref logic [7:0] list[$]);
      list.delete();
      for (int i = 0; i < masks.size(); i++) begin
        if (masks[i].at > to) break;
        if (i + 1 < masks.size() && masks[i + 1].at + margin < from) continue;
        list.push_back(masks[i].mask);
      end
    endfunction

    function void entries_between(input int dest, input real from, input real to, ref entry_t list[$]);
      int index[$];
      list.delete();
      foreach (entries[i]) if (entries[i].dest == dest) index.push_back(i);
      for (int j = 0; j < index.size(); j++) begin
        if (entries[index[j]].at > to) break;
        if (j + 1 < index.size() && entries[index[j + 1]].at + margin < from) continue;
        list.push_back(entries[index[j]].entry);
      end
    endfunction

    // Every outcome that the specification allows between from and to
    function void outcomes_between(input flit_t flit, input real from, input real to, ref outcome_t list[$]);
      logic [7:0] mask_list[$];
      entry_t entry_list[$];
      outcome_t outcome;
      bit table_used;

      list.delete();
      masks_between(from, to, mask_list);
      entries_between(int'(dest_of(flit)), from, to, entry_list);
      table_used = 0;
      foreach (mask_list[i]) if (needs_table(flit, mask_list[i])) table_used = 1;
      if (table_used && entry_list.size() == 0) begin
        error(to, $sformatf("flit for dest %0d needs a table entry that was never written", dest_of(flit)));
        entry_list.push_back('1);
      end
      if (entry_list.size() == 0) entry_list.push_back('1);

      for (int check = 0; check < mask_list.size(); check++) begin
        for (int choice = check; choice < mask_list.size(); choice++) begin
          foreach (entry_list[e]) begin
            outcome = judge(flit, mask_list[check], mask_list[choice], entry_list[e]);
            if (!has_outcome(list, outcome)) list.push_back(outcome);
          end
        end
      end
    endfunction

    function bit has_outcome(ref outcome_t list[$], input outcome_t outcome);
      foreach (list[i]) begin
        if (list[i].fate == outcome.fate && list[i].port == outcome.port && list[i].label == outcome.label) return 1;
      end
      return 0;
    endfunction

    function fate_set_t fates_of(input offer_t offer, input real to);
      outcome_t list[$];
      fate_set_t fates;
      outcomes_between(offer.flit, offer.offered_at, to, list);
      fates = '0;
      foreach (list[i]) fates[list[i].fate] = 1'b1;
      return fates;
    endfunction

    // Sender side: a data flit has left in a valid word
    function void offer(input int src, input flit_t flit, input real now);
      offer_t record;
      int key;
      int other;

      key = int'(tag_of(flit));
      if (offers.exists(key)) error(now, $sformatf("bench reused tag %08h", key));
      record.flit = flit;
      record.src = src;
      record.order = next_order[src]++;
      record.offered_at = now;
      record.delivered = 0;
      record.out = -1;
      record.delivered_at = 0.0;
      record.cut = 0;

      if (inject != "" && src == 0 && crc_ok(flit) && hop_valid(flit)) begin
        inject_count++;
        if (inject_done == 0 && inject_count >= 12) begin
          case (inject)
            "payload": begin
              record.flit[PAYLOAD_LSB] = ~record.flit[PAYLOAD_LSB];
              record.flit[CRC_W-1:0] = crc_of(record.flit);
              inject_done = 1;
            end
            "port": begin
              record.flit[LABEL_LSB + LABEL_W - 4] = ~record.flit[LABEL_LSB + LABEL_W - 4];
              record.flit[CRC_W-1:0] = crc_of(record.flit);
              inject_done = 1;
            end
            "order": begin
              other = order_partner(record);
              if (other != 0) begin
                record.order = offers[other].order;
                offers[other].order = next_order[src] - 1;
                inject_done = 1;
              end
            end
            "missing": begin
              offer_t phantom;
              phantom = record;
              phantom.flit[TAG_LSB +: 24] = 24'hFFFFFF;
              phantom.flit[CRC_W-1:0] = crc_of(phantom.flit);
              phantom.order = next_order[src]++;
              offers[int'(tag_of(phantom.flit))] = phantom;
              inject_done = 1;
            end
            default: ;
          endcase
          if (inject_done != 0) $display("%0.3f ns: injected a fault into the expectation: %s", now, inject);
        end
      end
      offers[key] = record;
    endfunction

    // Earlier undelivered flit of the same input, VC and first hop
    function int order_partner(input offer_t record);
      int key;
      if (offers.last(key) != 0) begin
        do begin
          if (offers[key].src == record.src && !offers[key].delivered && !offers[key].cut &&
              vc_of(offers[key].flit) == vc_of(record.flit) &&
              hop0_of(label_of(offers[key].flit)) == hop0_of(label_of(record.flit)))
            return key;
        end while (offers.prev(key) != 0);
      end
      return 0;
    endfunction

    // Sender restarted in the middle of this flit
    function void cut(input flit_t flit);
      int key;
      key = int'(tag_of(flit));
      if (offers.exists(key)) offers[key].cut = 1;
    endfunction

    // Receiver side: a data flit has left output out
    function void deliver(input int out, input flit_t flit, input real now);
      int key;
      int src;
      int vc;
      outcome_t list[$];
      flit_t expected;
      bit matched;
      offer_t record;

      if (!crc_ok(flit)) begin
        error(now, $sformatf("output %0d sent a flit with a bad CRC (tag %08h)", out, tag_of(flit)));
        return;
      end
      key = int'(tag_of(flit));
      if (!offers.exists(key)) begin
        error(now, $sformatf("output %0d sent an unexpected flit (tag %08h)", out, key));
        return;
      end
      record = offers[key];
      if (record.delivered) begin
        error(now, $sformatf("output %0d sent flit %08h a second time (first at output %0d)", out, key, record.out));
        return;
      end

      outcomes_between(record.flit, record.offered_at, now, list);
      matched = 0;
      foreach (list[i]) begin
        if (list[i].fate == FATE_FORWARD) begin
          expected = relabel(record.flit, list[i].label);
          if (list[i].port == out && flit === expected) matched = 1;
          if (patch(record.flit, list[i].label) !== expected)
            error(now, $sformatf("CRC patch of flit %08h differs from its recomputation", key));
        end
      end
      if (!matched) describe_mismatch(out, flit, record, list, now);

      src = record.src;
      vc = int'(vc_of(flit));
      if (record.order < last_order[src][vc][out]) begin
        error(now, $sformatf("output %0d: flit %08h of input %0d VC %0d overtook an earlier flit", out, key, src, vc));
      end else begin
        last_order[src][vc][out] = record.order;
      end
      delivery_src[out].push_back(src);
      offers[key].delivered = 1;
      offers[key].out = out;
      offers[key].delivered_at = now;
    endfunction

    function void describe_mismatch(input int out, input flit_t flit, input offer_t record,
                                     ref outcome_t list[$], input real now);
      flit_t expected;
      bit forward;
      string tag;
      tag = $sformatf("flit %08h from input %0d", tag_of(flit), record.src);
      forward = 0;
      foreach (list[i]) begin
        if (list[i].fate == FATE_FORWARD) begin
          forward = 1;
          expected = relabel(record.flit, list[i].label);
        end
      end
      if (!forward) begin
        error(now, $sformatf("output %0d: %s should have been dropped (fate %0d)", out, tag, list[0].fate));
      end else if (payload_of(flit) !== payload_of(expected)) begin
        error(now, $sformatf("output %0d: %s has a changed payload", out, tag));
      end else if (vc_of(flit) !== vc_of(expected) || dest_of(flit) !== dest_of(expected) || kind_of(flit) !== 1'b1) begin
        error(now, $sformatf("output %0d: %s has a changed header", out, tag));
      end else begin
        foreach (list[i]) begin
          if (list[i].fate == FATE_FORWARD && list[i].label == label_of(flit) && list[i].port != out) begin
            error(now, $sformatf("output %0d: %s belongs to output %0d", out, tag, list[i].port));
            return;
          end
        end
        foreach (list[i]) begin
          if (list[i].fate == FATE_FORWARD && list[i].port != out) begin
            error(now, $sformatf("output %0d: %s left the wrong port (expected %0d)", out, tag, list[i].port));
            return;
          end
        end
        error(now, $sformatf("output %0d: %s has label %08h, expected %08h", out, tag,
                             label_of(flit), label_of(expected)));
      end
    endfunction

  endclass

endpackage
