// State shared by the testbench's drivers, models and checkers.
`timescale 1ns/1ps

package bsm_tb_pkg;

  import bsm_ref_pkg::*;

  // ERRORS
  int error_count = 0;
  int error_print_limit = 40;

  function automatic void error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == error_print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  bit verbose = 0;   // +verbose prints every fill

  // RANDOM DECISIONS
  longint unsigned bench_state = 64'h5EED_0000_0000_0001;

  function automatic int unsigned below(int unsigned limit);
    return draw(bench_state, limit);
  endfunction

  function automatic bit chance(int unsigned percent);
    return draw(bench_state, 100) < percent;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return low + draw(bench_state, high - low + 1);
  endfunction

  // REQUESTS
  typedef struct packed {
    logic [5:0] channel;
    logic [6:0] tile_x;
    logic [6:0] tile_y;
  } key_t;

  typedef struct {
    key_t       key;
    realtime    accepted;
    longint     accept_cycle;
    longint     first_row_cycle;
    int         rows_seen;
    answer_t    answers [$];  // still possible, filled at row 0
  } pending_t;

  key_t     to_send [ENGINES][$];
  pending_t pending [ENGINES][$];
  realtime  last_accepted [ENGINES] = '{default: -1.0};
  int       port_floor [ENGINES][CHANNELS];

  // Port behaviour, set by the test
  int  pix_ready_percent [ENGINES] = '{default: 100};
  bit  pix_hold [ENGINES] = '{default: 0};
  int  request_gap_percent [ENGINES] = '{default: 0};

  bit checks_on = 0;   // ports are judged only once power-on reset has acted

  // Requests waiting when the core reset last fell
  pending_t reset_snapshot [ENGINES][$];
  realtime  snapshot_time = -1.0;
  bit       fab_reset_seen = 0;   // since the last core reset

  // ANSWER COUNTS since the last core reset (ranges where an answer fits several kinds)
  int answers_total = 0;
  int answers_checked = 0;   // over the whole run
  int zero_tiles_low = 0;
  int zero_tiles_high = 0;
  int malformed_low = 0;
  int malformed_high = 0;
  int fill_errors_low = 0;
  int fill_errors_high = 0;
  int fetches = 0;           // AR transfers
  int failed_fills = 0;

  // Whole tiles per port, in core cycles of the engine
  longint tile_first_row [ENGINES][$];
  longint tile_last_row [ENGINES][$];
  int     latency [ENGINES][$];
  bit     record_tiles = 0;

  // Last whole answer of each port: the kinds and newest context version that its rows still fit
  int     answered_count [ENGINES] = '{default: 0};
  int     answered_kinds [ENGINES] = '{default: 0};   // bit k for kind k
  int     answered_newest [ENGINES] = '{default: -1};

  function automatic void clear_counts();
    answers_total = 0;
    zero_tiles_low = 0;
    zero_tiles_high = 0;
    malformed_low = 0;
    malformed_high = 0;
    fill_errors_low = 0;
    fill_errors_high = 0;
    fetches = 0;
    failed_fills = 0;
  endfunction

  function automatic int outstanding(int engine);
    return pending[engine].size() + to_send[engine].size();
  endfunction

  function automatic int all_outstanding();
    int total;
    total = 0;
    for (int engine = 0; engine < ENGINES; engine++)
      total += outstanding(engine);
    return total;
  endfunction

  function automatic void flush_ports();
    for (int engine = 0; engine < ENGINES; engine++)
      reset_snapshot[engine] = pending[engine];
    snapshot_time = $realtime;
    for (int engine = 0; engine < ENGINES; engine++) begin
      pending[engine].delete();
      for (int channel = 0; channel < CHANNELS; channel++)
        port_floor[engine][channel] = 0;
    end
  endfunction

  function automatic realtime oldest_pending();
    realtime oldest;
    oldest = $realtime;
    for (int engine = 0; engine < ENGINES; engine++)
      if (pending[engine].size() > 0 && pending[engine][0].accepted < oldest)
        oldest = pending[engine][0].accepted;
    return oldest;
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("(channel %0d, x %0d, y %0d)", key.channel, key.tile_x, key.tile_y);
  endfunction

  // ANSWER CHECKS
  // Static class functions are compiled once rather than expanded in each caller.
  bit mismatch_reported [ENGINES] = '{default: 0};

  class port_check;

    static function string kind_text(answer_kind_t kind);
      case (kind)
        ANSWER_DATA:       return "data";
        ANSWER_INVALID:    return "zero (invalid context)";
        ANSWER_FRAME:      return "zero (outside frame)";
        ANSWER_MALFORMED:  return "zero (malformed)";
        default:           return "zero (fill error)";
      endcase
    endfunction

    static function void finish_answer(int engine, longint cycle, bit complete);
      pending_t request;
      bit zero_tile;
      bit malformed;
      bit fill_error;
      bit other;
      int lowest;
      request = pending[engine].pop_front();
      answers_total++;
      answers_checked++;
      if (!complete || request.answers.size() == 0)
        return;
      answered_count[engine]++;
      answered_kinds[engine] = 0;
      answered_newest[engine] = -1;
      foreach (request.answers[index]) begin
        answered_kinds[engine] |= 1 << int'(request.answers[index].kind);
        if (request.answers[index].version > answered_newest[engine])
          answered_newest[engine] = request.answers[index].version;
      end

      // Count by kind; an answer that fits several kinds widens the range
      zero_tile = 0;
      malformed = 0;
      fill_error = 0;
      other = 0;
      lowest = request.answers[0].version;
      foreach (request.answers[index]) begin
        case (request.answers[index].kind)
          ANSWER_INVALID, ANSWER_FRAME: zero_tile = 1;
          ANSWER_MALFORMED:             malformed = 1;
          ANSWER_FILL_ERROR:            fill_error = 1;
          default:                      other = 1;
        endcase
        if (request.answers[index].version < lowest)
          lowest = request.answers[index].version;
      end
      if (zero_tile) begin
        zero_tiles_high++;
        if (!malformed && !fill_error && !other)
          zero_tiles_low++;
      end
      if (malformed) begin
        malformed_high++;
        if (!zero_tile && !fill_error && !other)
          malformed_low++;
      end
      if (fill_error) begin
        fill_errors_high++;
        if (!zero_tile && !malformed && !other)
          fill_errors_low++;
      end

      // Later answers of this port never come from an older context
      if (lowest > port_floor[engine][request.key.channel])
        port_floor[engine][request.key.channel] = lowest;

      if (record_tiles) begin
        tile_first_row[engine].push_back(request.first_row_cycle);
        tile_last_row[engine].push_back(cycle);
      end
    endfunction

    static function void take_row(int engine, longint cycle, logic [127:0] data, logic last);
      answer_t kept [$];
      int row;
      if (pending[engine].size() == 0) begin
        error($sformatf("engine %0d: a pixel row came with no request outstanding", engine));
        return;
      end
      row = pending[engine][0].rows_seen;
      if (row == 0) begin
        answer_t answers [$];
        pending[engine][0].first_row_cycle = cycle;
        latency[engine].push_back(int'(cycle - pending[engine][0].accept_cycle));
        model::allowed_answers(pending[engine][0].key.channel, pending[engine][0].key.tile_x, pending[engine][0].key.tile_y,
                               pending[engine][0].accepted, $realtime, port_floor[engine][pending[engine][0].key.channel], answers);
        pending[engine][0].answers = answers;
        mismatch_reported[engine] = 0;
        if (answers.size() == 0)
          error($sformatf("engine %0d: no answer is allowed for %s", engine, key_text(pending[engine][0].key)));
      end

      foreach (pending[engine][0].answers[index])
        if (pending[engine][0].answers[index].rows[row] == data)
          kept.push_back(pending[engine][0].answers[index]);
      if (kept.size() == 0 && pending[engine][0].answers.size() > 0 && !mismatch_reported[engine]) begin
        answer_t first;
        first = pending[engine][0].answers[0];
        error($sformatf("engine %0d: %s row %0d is %h, expected %s %h (address %h, %0d answers allowed)",
                        engine, key_text(pending[engine][0].key), row, data, kind_text(first.kind),
                        first.rows[row], first.address, pending[engine][0].answers.size()));
        mismatch_reported[engine] = 1;
      end
      if (kept.size() > 0 || mismatch_reported[engine])
        pending[engine][0].answers = kept;
      pending[engine][0].rows_seen = row + 1;

      if (last && row != ROWS - 1) begin
        error($sformatf("engine %0d: pix_last on row %0d of %s", engine, row, key_text(pending[engine][0].key)));
        finish_answer(engine, cycle, 0);
      end else if (row == ROWS - 1) begin
        if (!last)
          error($sformatf("engine %0d: no pix_last on row 15 of %s", engine, key_text(pending[engine][0].key)));
        finish_answer(engine, cycle, 1);
      end
    endfunction

    // Whether an AR of this engine and address serves one of its port's waiting requests.
    static function bit fetch_matches(const ref pending_t requests [$], input logic [39:0] address,
                                      input realtime now, output int channel);
      channel = -1;
      foreach (requests[index])
        if (model::fetch_allowed(requests[index].key.channel, requests[index].key.tile_x, requests[index].key.tile_y,
                                 requests[index].accepted, now, address)) begin
          channel = requests[index].key.channel;
          return 1;
        end
      return 0;
    endfunction

  endclass

  // MEMORY MODEL SETTINGS (fab cycles)
  int  memory_latency_min = 20;
  int  memory_latency_max = 40;
  bit  memory_interleave = 0;
  int  memory_error_permille = 0;
  int  memory_arready_percent = 100;
  int  memory_rvalid_percent = 100;
  int  memory_stray_permille = 0;
  int  memory_latency_once [logic [39:0]];    // latency of the next read of an address
  bit  memory_error_once [logic [39:0]];      // the next read of an address errs on one beat
  int  memory_error_beat_once [logic [39:0]]; // the next read of an address errs on this beat (0 to 3)
  bit  memory_hold [logic [39:0]];            // reads of a listed address give no beat until it is deleted
  int  fetch_count [logic [39:0]];            // AR transfers per address
  realtime first_beat_time [logic [42:0]];    // beat 0 of the last read, by {ARID, address}
  realtime last_beat_time [logic [42:0]];     // RLAST of the last read, by {ARID, address}

endpackage
