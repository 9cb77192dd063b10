`timescale 1ns / 1ps

// Transaction-level reference model of cuc_top
package cuc_model_pkg;

  // counter indices
  localparam int PRB_WRITTEN    = 0;
  localparam int SECTIONS       = 1;
  localparam int CP_FORMAT      = 2;
  localparam int CP_OVERFLOW    = 3;
  localparam int CP_LATE        = 4;
  localparam int CP_ABANDONED   = 5;
  localparam int UP_FORMAT      = 6;
  localparam int UP_SLOT        = 7;
  localparam int UP_LATE        = 8;
  localparam int UP_DUPLICATE   = 9;
  localparam int UP_NO_INTERVAL = 10;
  localparam int UP_UNCOVERED   = 11;
  localparam int UP_OVERLAP     = 12;
  localparam int UP_TOO_MANY    = 13;
  localparam int UP_MISSING     = 14;
  localparam int CLOSE_IGNORED  = 15;

  localparam int STREAMS = 32;
  localparam int MAX_SECTIONS = 64;
  localparam int GRID_PRBS = 273;
  localparam logic [31:0] STREAM_CFG_RESET = 32'h0000_0445;

  localparam int RESULT_CLOSE = -1;
  localparam int RESULT_WRITTEN = PRB_WRITTEN;

  typedef struct {
    int first;
    int limit;
    int symbol_first;
    int symbol_limit;
    int re_mask;
    int beam;
    int order;
  } cuc_section_t;

  typedef struct {
    int          kind;
    int          stream;
    int          slot;
    int          symbol;
    int          prb;
    logic [4:0]  bank;
    logic [14:0] row;
    logic [59:0] beam;
    logic [23:0] re_beam;
    logic [255:0] data;
    bit          first_of_section;
  } cuc_result_t;

  function automatic string counter_name(int k);
    case (k)
      PRB_WRITTEN:    return "PRB_WRITTEN";
      SECTIONS:       return "SECTIONS";
      CP_FORMAT:      return "CP_FORMAT";
      CP_OVERFLOW:    return "CP_OVERFLOW";
      CP_LATE:        return "CP_LATE";
      CP_ABANDONED:   return "CP_ABANDONED";
      UP_FORMAT:      return "UP_FORMAT";
      UP_SLOT:        return "UP_SLOT";
      UP_LATE:        return "UP_LATE";
      UP_DUPLICATE:   return "UP_DUPLICATE";
      UP_NO_INTERVAL: return "UP_NO_INTERVAL";
      UP_UNCOVERED:   return "UP_UNCOVERED";
      UP_OVERLAP:     return "UP_OVERLAP";
      UP_TOO_MANY:    return "UP_TOO_MANY";
      UP_MISSING:     return "UP_MISSING";
      CLOSE_IGNORED:  return "CLOSE_IGNORED";
      default:        return "?";
    endcase
  endfunction

  class cuc_model;

    int n_sections;

    // stream settings
    int mu [STREAMS];
    int prb_count [STREAMS];
    int prb_offset [STREAMS];

    // slot buffers
    bit           fill_valid [STREAMS][2];
    int           fill_slot [STREAMS][2];
    int           fill_count [STREAMS][2];
    cuc_section_t fill_section [STREAMS][2][MAX_SECTIONS];
    bit           tree_valid [STREAMS][2];
    int           tree_slot [STREAMS][2];
    int           tree_count [STREAMS][2];
    cuc_section_t tree_section [STREAMS][2][MAX_SECTIONS];

    // received marks, one symbol of each parity
    bit         held_valid [STREAMS][2];
    int         held_slot [STREAMS][2];
    int         held_symbol [STREAMS][2];
    bit [511:0] held_marks [STREAMS][2];

    // last close
    bit closed_valid [STREAMS];
    int closed_slot [STREAMS];
    int closed_symbol [STREAMS];

    // U-plane packet in progress
    bit in_packet;
    bit packet_is_format;
    bit packet_late;
    bit packet_slot_bad;
    int packet_stream;
    int packet_slot;
    int packet_symbol;
    int packet_start;
    int packet_count;
    int packet_beat;
    int packet_offset;
    int packet_mu;

    // counters and error capture
    bit [31:0] counter [16];
    bit [15:0] irq_status;
    bit        err_valid;
    int        err_reason;
    int        err_stream;
    int        err_slot;
    int        err_symbol;
    int        err_prb;
    int        err_given;
    int        err_orders [$];
    int        err_candidates [$];
    bit        err1_latched_valid;
    int        err1_given;
    int        err1_orders [$];
    int        err1_candidates [$];

    function new(int sections);
      n_sections = sections;
      reset_fabric();
      reset_core();
      err1_latched_valid = 0;
      err1_given = 0;
      err1_orders.delete();
      err1_candidates.delete();
    endfunction

    function void reset_core();
      for (int s = 0; s < STREAMS; s++) begin
        for (int b = 0; b < 2; b++) begin
          fill_valid[s][b] = 0;
          fill_count[s][b] = 0;
          fill_slot[s][b] = 0;
          tree_valid[s][b] = 0;
          tree_count[s][b] = 0;
          tree_slot[s][b] = 0;
          held_valid[s][b] = 0;
          held_slot[s][b] = 0;
          held_symbol[s][b] = 0;
          held_marks[s][b] = '0;
        end
        closed_valid[s] = 0;
        closed_slot[s] = 0;
        closed_symbol[s] = 0;
      end
      in_packet = 0;
      for (int k = 0; k < 16; k++) counter[k] = 0;
      err_valid = 0;
      err_reason = 0;
      err_stream = 0;
      err_slot = 0;
      err_symbol = 0;
      err_prb = 0;
      err_given = 0;
      err_orders.delete();
      err_candidates.delete();
    endfunction

    function void reset_fabric();
      for (int s = 0; s < STREAMS; s++) set_stream_cfg(s, STREAM_CFG_RESET);
      irq_status = 0;
      err1_latched_valid = 0;
      err1_given = 0;
      err1_orders.delete();
      err1_candidates.delete();
    endfunction

    static function bit stream_cfg_legal(logic [31:0] value);
      int m = int'(value[1:0]);
      int count = int'(value[10:2]);
      int offset = int'(value[19:11]);
      return m != 3 && count >= 1 && count <= GRID_PRBS && offset + count <= GRID_PRBS;
    endfunction

    function void set_stream_cfg(int s, logic [31:0] value);
      mu[s] = int'(value[1:0]);
      prb_count[s] = int'(value[10:2]);
      prb_offset[s] = int'(value[19:11]);
    endfunction

    function logic [31:0] stream_cfg(int s);
      return {12'd0, 9'(prb_offset[s]), 9'(prb_count[s]), 2'(mu[s])};
    endfunction

    function void bump(int k, int amount = 1);
      if (amount == 0) return;
      counter[k] += 32'(amount);
      if (k >= 2) irq_status[k] = 1'b1;
    endfunction

    function void clear_irq(bit [15:0] mask);
      irq_status &= ~mask;
    endfunction

    function void latch_err1();
      err1_latched_valid = err_valid;
      err1_given = err_given;
      err1_orders = err_orders;
      err1_candidates = err_candidates;
    endfunction

    function logic [31:0] err0_word();
      if (!err_valid) return 32'd0;
      return {1'b1, 5'd0, 4'(err_reason), 9'(err_prb), 4'(err_symbol), 4'(err_slot), 5'(err_stream)};
    endfunction

    // closes: a is later than b
    static function bit close_later(int a_slot, int a_symbol, int b_slot, int b_symbol);
      int distance = (a_slot - b_slot) & 15;
      if (distance >= 1 && distance <= 7) return 1;
      return distance == 0 && a_symbol > b_symbol;
    endfunction

    // C-plane
    function void cplane_beat(logic [63:0] beat);
      int s = int'(beat[4:0]);
      int slot = int'(beat[8:5]);
      int half = slot & 1;

      if (beat[63]) begin
        if (beat[62:9] != '0) begin
          bump(CP_FORMAT);
          return;
        end
        if (tree_valid[s][half] && tree_slot[s][half] == slot) begin
          bump(CP_LATE);
          return;
        end
        if (fill_valid[s][half] && fill_slot[s][half] == slot) begin
          tree_count[s][half] = fill_count[s][half];
          for (int i = 0; i < fill_count[s][half]; i++) tree_section[s][half][i] = fill_section[s][half][i];
        end else begin
          if (fill_valid[s][half]) bump(CP_ABANDONED, fill_count[s][half]);
          tree_count[s][half] = 0;
        end
        fill_valid[s][half] = 0;
        fill_count[s][half] = 0;
        tree_valid[s][half] = 1;
        tree_slot[s][half] = slot;
        return;
      end

      begin
        int symbol_first = int'(beat[12:9]);
        int symbol_count = int'(beat[16:13]);
        int start = int'(beat[25:17]);
        int count = int'(beat[34:26]);
        int re_mask = int'(beat[46:35]);
        int beam = int'(beat[61:47]);
        cuc_section_t section;
        int n;

        if (count == 0) count = prb_count[s] - start;
        if (beat[62] || symbol_first > 13 || symbol_count < 1 || symbol_count > 14 ||
            symbol_first + symbol_count > 14 || start >= prb_count[s] ||
            start + count > prb_count[s] || re_mask == 0) begin
          bump(CP_FORMAT);
          return;
        end
        if (tree_valid[s][half] && tree_slot[s][half] == slot) begin
          bump(CP_LATE);
          return;
        end
        if (fill_valid[s][half] && fill_slot[s][half] == slot) begin
          if (fill_count[s][half] >= n_sections) begin
            bump(CP_OVERFLOW);
            return;
          end
        end else begin
          if (fill_valid[s][half]) bump(CP_ABANDONED, fill_count[s][half]);
          fill_valid[s][half] = 1;
          fill_slot[s][half] = slot;
          fill_count[s][half] = 0;
        end

        n = fill_count[s][half];
        section.first = prb_offset[s] + start;
        section.limit = prb_offset[s] + start + count;
        section.symbol_first = symbol_first;
        section.symbol_limit = symbol_first + symbol_count;
        section.re_mask = re_mask;
        section.beam = beam;
        section.order = n;
        fill_section[s][half][n] = section;
        fill_count[s][half] = n + 1;
        bump(SECTIONS);
      end
    endfunction

    // intervals of a ready tree containing a PRB, by start then arrival order
    function void active_set(int s, int slot, int prb, int symbol, ref cuc_section_t active [$]);
      int half = slot & 1;
      active.delete();
      if (!(tree_valid[s][half] && tree_slot[s][half] == slot)) return;
      for (int i = 0; i < tree_count[s][half]; i++) begin
        cuc_section_t node = tree_section[s][half][i];
        if (node.first <= prb && prb < node.limit && node.symbol_first <= symbol && symbol < node.symbol_limit) begin
          int position = active.size();
          for (int j = 0; j < active.size(); j++) begin
            if (node.first < active[j].first || (node.first == active[j].first && node.order < active[j].order)) begin
              position = j;
              break;
            end
          end
          active.insert(position, node);
        end
      end
    endfunction

    function int allocated(int s, int slot, int symbol, ref bit [511:0] union_marks);
      int half = slot & 1;
      int total = 0;
      union_marks = '0;
      if (!(tree_valid[s][half] && tree_slot[s][half] == slot)) return 0;
      for (int i = 0; i < tree_count[s][half]; i++) begin
        cuc_section_t node = tree_section[s][half][i];
        if (node.symbol_first <= symbol && symbol < node.symbol_limit) begin
          for (int p = node.first; p < node.limit; p++) union_marks[p] = 1'b1;
        end
      end
      for (int p = 0; p < 512; p++) total += int'(union_marks[p]);
      return total;
    endfunction

    function void capture(int reason, int s, int slot, int symbol, int prb, ref cuc_section_t active [$]);
      err_valid = 1;
      err_reason = reason;
      err_stream = s;
      err_slot = slot;
      err_symbol = symbol;
      err_prb = prb & 511;
      err_orders.delete();
      err_candidates.delete();
      err_given = 0;
      if (reason == UP_OVERLAP || reason == UP_UNCOVERED) begin
        foreach (active[i]) err_orders.push_back(active[i].order);
        err_given = active.size();
      end else if (reason == UP_TOO_MANY) begin
        foreach (active[i]) err_candidates.push_back(active[i].order);
        err_given = 4;
      end
    endfunction

    function void close(int s, int slot, int symbol);
      bit [511:0] union_marks;
      int total;
      int written = 0;
      int parity = symbol & 1;

      if (closed_valid[s] && !close_later(slot, symbol, closed_slot[s], closed_symbol[s])) begin
        bump(CLOSE_IGNORED);
        return;
      end
      closed_valid[s] = 1;
      closed_slot[s] = slot;
      closed_symbol[s] = symbol;

      total = allocated(s, slot, symbol, union_marks);
      if (held_valid[s][parity] && held_slot[s][parity] == slot && held_symbol[s][parity] == symbol) begin
        bit [511:0] both = union_marks & held_marks[s][parity];
        for (int p = 0; p < 512; p++) written += int'(both[p]);
      end
      bump(UP_MISSING, total - written);

      if (symbol == 13 && tree_valid[s][slot & 1] && tree_slot[s][slot & 1] == slot) tree_valid[s][slot & 1] = 0;
    endfunction

    // U-plane, one accepted beat
    function cuc_result_t uplane_beat(logic [31:0] user, logic [255:0] data, bit last);
      cuc_result_t result;
      cuc_section_t active [$];
      int prb;
      int parity;

      result.kind = RESULT_CLOSE;
      result.data = data;
      result.bank = 0;
      result.row = 0;
      result.beam = 0;
      result.re_beam = 0;
      result.first_of_section = 0;

      if (!in_packet) begin
        packet_stream = int'(user[4:0]);
        packet_slot = int'(user[8:5]);
        packet_symbol = int'(user[12:9]);
        packet_start = int'(user[21:13]);
        packet_count = int'(user[30:22]);
        packet_beat = 0;
        // every PRB of the section is placed with the setting its header met
        packet_offset = prb_offset[packet_stream];
        packet_mu = mu[packet_stream];
        result.stream = packet_stream;
        result.slot = packet_slot;
        result.symbol = packet_symbol;
        result.prb = 0;
        if (user[31]) begin
          close(packet_stream, packet_slot, packet_symbol);
          // the beats after a close without up_tlast count from the header's start PRB
          if (!last) begin
            in_packet = 1;
            packet_is_format = 1;
            packet_count = 0;
            packet_beat = -1;
          end
          return result;
        end
        packet_is_format = packet_symbol > 13 || packet_count == 0 ||
                           packet_start + packet_count > prb_count[packet_stream];
        packet_late = closed_valid[packet_stream] &&
                      ((closed_slot[packet_stream] == packet_slot && closed_symbol[packet_stream] == packet_symbol) ||
                       close_later(closed_slot[packet_stream], closed_symbol[packet_stream], packet_slot, packet_symbol));
        packet_slot_bad = !(tree_valid[packet_stream][packet_slot & 1] && tree_slot[packet_stream][packet_slot & 1] == packet_slot);
        result.first_of_section = 1;
      end else begin
        packet_beat++;
      end
      in_packet = !last;

      prb = packet_offset + packet_start + packet_beat;
      result.stream = packet_stream;
      result.slot = packet_slot;
      result.symbol = packet_symbol;
      result.prb = prb;

      if (packet_is_format || packet_beat >= packet_count) result.kind = UP_FORMAT;
      else if (packet_late) result.kind = UP_LATE;
      else if (packet_slot_bad) result.kind = UP_SLOT;
      else begin
        int covered = 0;
        bit overlap = 0;
        active_set(packet_stream, packet_slot, prb, packet_symbol, active);
        foreach (active[i]) begin
          if ((covered & active[i].re_mask) != 0) overlap = 1;
          covered |= active[i].re_mask;
        end
        parity = packet_symbol & 1;
        if (active.size() == 0) result.kind = UP_NO_INTERVAL;
        else if (active.size() > 4) result.kind = UP_TOO_MANY;
        else if (overlap) result.kind = UP_OVERLAP;
        else if (covered != 12'hfff) result.kind = UP_UNCOVERED;
        else if (held_valid[packet_stream][parity] && held_slot[packet_stream][parity] == packet_slot &&
                 held_symbol[packet_stream][parity] == packet_symbol && held_marks[packet_stream][parity][prb])
          result.kind = UP_DUPLICATE;
        else result.kind = RESULT_WRITTEN;
      end

      if (result.kind != RESULT_WRITTEN) begin
        bump(result.kind);
        capture(result.kind, packet_stream, packet_slot, packet_symbol, prb, active);
        return result;
      end

      if (!(held_valid[packet_stream][parity] && held_slot[packet_stream][parity] == packet_slot &&
            held_symbol[packet_stream][parity] == packet_symbol)) begin
        held_valid[packet_stream][parity] = 1;
        held_slot[packet_stream][parity] = packet_slot;
        held_symbol[packet_stream][parity] = packet_symbol;
        held_marks[packet_stream][parity] = '0;
      end
      held_marks[packet_stream][parity][prb] = 1'b1;
      bump(PRB_WRITTEN);

      result.bank = 5'(packet_stream);
      result.row = 15'((((packet_slot % (2 << packet_mu)) * 14) + packet_symbol) * GRID_PRBS + prb);
      foreach (active[k]) begin
        result.beam[15 * k +: 15] = 15'(active[k].beam);
        for (int r = 0; r < 12; r++) begin
          if (active[k].re_mask[r]) result.re_beam[2 * r +: 2] = 2'(k);
        end
      end
      return result;
    endfunction

  endclass

endpackage
