// -----------------------------------------------------------------------------
// fce_tb_pkg.sv
// Testbench scoreboard and expected-data rules of fce
// -----------------------------------------------------------------------------

package fce_tb_pkg;

  // ---------------------------------------------------------------------------
  // Geometry and register map
  // ---------------------------------------------------------------------------

  localparam int CHANNELS              = 4;
  localparam int MAX_DIES              = 8;
  localparam int BEATS_PER_SEGMENT     = 8;
  localparam int SEGMENTS_PER_CODEWORD = 36;
  localparam int CODEWORDS_PER_PAGE    = 8;
  localparam int SEGMENTS_PER_PAGE     = 288;
  localparam int BEATS_PER_CODEWORD    = 288;
  localparam int BEATS_PER_PAGE        = 2304;
  localparam int TABLE_WORDS           = 256;
  localparam int RECORDS_PER_BUFFER    = 128;
  localparam int MAX_THRESHOLD         = 32767;

  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_CTRL            = 16'h0004;
  localparam logic [15:0] REG_STATUS          = 16'h0008;
  localparam logic [15:0] REG_ERROR           = 16'h000C;
  localparam logic [15:0] REG_THRESHOLD       = 16'h0010;
  localparam logic [15:0] REG_MASK            = 16'h0020;
  localparam logic [15:0] REG_DROPPED_BEATS   = 16'h0040;
  localparam logic [15:0] REG_DROPPED_RECORDS = 16'h0050;
  localparam logic [15:0] REG_REJECTED        = 16'h0060;
  localparam logic [15:0] REG_SUMMARY         = 16'h0100;
  localparam logic [15:0] REG_SEED            = 16'h1000;
  localparam logic [15:0] REG_SCRAMBLE        = 16'h1400;

  localparam logic [1:0]  RESP_OKAY           = 2'd0;
  localparam logic [1:0]  RESP_SLVERR         = 2'd2;
  localparam logic [1:0]  RESP_DECERR         = 2'd3;

  // Error register bits
  localparam int ERR_SLIP         = 0;
  localparam int ERR_NO_CONTEXT   = 4;
  localparam int ERR_RECORD_DROP  = 8;
  localparam int ERR_BURST_LENGTH = 12;
  localparam int ERR_FE_RESET     = 16;
  localparam int ERR_CMD_REJECT   = 17;
  localparam int ERR_CORE_RESET   = 18;

  // ---------------------------------------------------------------------------
  // Expected data
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] xorshift(logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [63:0] seed_state(logic [31:0] seed);
    return {seed, ~seed};
  endfunction

  function automatic logic [63:0] expected_word(logic [63:0] state, logic [31:0] scramble);
    return state ^ {scramble, scramble};
  endfunction

  function automatic logic [63:0] command_word(int channel, int die, bit page_start, int page,
                                               int block, int segments, logic [28:0] upper = '0);
    logic [63:0] word;
    word        = '0;
    word[1:0]   = channel[1:0];
    word[4:2]   = die[2:0];
    word[5]     = page_start;
    word[13:6]  = page[7:0];
    word[25:14] = block[11:0];
    word[34:26] = segments[8:0];
    word[63:35] = upper;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Records and flags
  // ---------------------------------------------------------------------------

  typedef struct {
    int          channel;
    int          die;
    int          block;
    int          page;
    int          codeword;
    bit          over;
    bit          abort;
    int          fail_count;
    int          sequence_number;
    logic [35:0] segment_fail;
    int          seen_low;
    int          seen_high;
  } record_t;

  typedef struct {
    int      die;
    int      codeword;
    realtime launched;
  } flag_t;

  function automatic logic [127:0] record_words(record_t record);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    w0        = '0;
    w0[11:0]  = record.block[11:0];
    w0[19:12] = record.page[7:0];
    w0[22:20] = record.codeword[2:0];
    w0[25:23] = record.die[2:0];
    w0[27:26] = record.channel[1:0];
    w0[30]    = record.over;
    w0[31]    = record.abort;
    w1        = '0;
    w1[14:0]  = record.fail_count[14:0];
    w1[31:16] = record.sequence_number[15:0];
    w2        = record.segment_fail[31:0];
    w3        = '0;
    w3[3:0]   = record.segment_fail[35:32];
    w3[9:4]   = record.seen_high[5:0];
    return {w3, w2, w1, w0};
  endfunction

  // Returns an empty string when the record words match
  function automatic string record_mismatch(record_t wanted, logic [127:0] words);
    logic [127:0] image;
    int           seen;
    image = record_words(wanted);
    seen  = int'(words[105:100]);
    if (words[99:0] !== image[99:0] || words[127:106] !== image[127:106])
      return $sformatf("W3..W0 %032h, expected %032h", words, image);
    if (seen < wanted.seen_low || seen > wanted.seen_high)
      return $sformatf("SEGMENTS_SEEN %0d outside %0d to %0d (W3..W0 %032h)",
                       seen, wanted.seen_low, wanted.seen_high, words);
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  typedef struct {
    int  die;
    bit  page_start;
    int  page;
    int  block;
    int  segments;
    int  serial;
  } context_t;

  class fce_reference;

    int               dies;
    logic [31:0]      seeds     [TABLE_WORDS];
    logic [31:0]      scrambles [TABLE_WORDS];
    int               threshold [CHANNELS];
    logic [63:0]      mask      [CHANNELS];

    // Command side
    bit               open        [CHANNELS][MAX_DIES];
    int               cmd_position[CHANNELS][MAX_DIES];
    int               open_serial [CHANNELS][MAX_DIES];
    int               open_block  [CHANNELS][MAX_DIES];
    int               open_page   [CHANNELS][MAX_DIES];
    context_t         queue       [CHANNELS][$];
    int               serial;

    // Compare side
    bit               active      [CHANNELS][MAX_DIES];
    logic [63:0]      state       [CHANNELS][MAX_DIES];
    int               position    [CHANNELS][MAX_DIES];
    int               block       [CHANNELS][MAX_DIES];
    int               page        [CHANNELS][MAX_DIES];
    int               fail_count  [CHANNELS][MAX_DIES];
    logic [35:0]      segment_fail[CHANNELS][MAX_DIES];
    int               die_serial  [CHANNELS][MAX_DIES];

    // Burst framing
    bit               in_burst    [CHANNELS];
    bit               dropping    [CHANNELS];
    bit               drop_maybe  [CHANNELS];
    context_t         current     [CHANNELS];
    int               burst_beat  [CHANNELS];

    // Results
    record_t          records     [CHANNELS][$];
    flag_t            flags       [CHANNELS][$];
    int               next_sequence    [CHANNELS];
    int               buffered    [CHANNELS];
    logic [31:0]      summary     [CHANNELS][MAX_DIES][4];
    logic [31:0]      dropped_beats  [CHANNELS];
    int               dropped_slack  [CHANNELS];
    logic [31:0]      dropped_records[CHANNELS];
    logic [31:0]      rejected;
    logic [31:0]      error;
    logic [31:0]      error_maybe;
    int               seen_slack  [CHANNELS];
    int               post_slack  [CHANNELS];
    bit               carry_on    [CHANNELS];
    bit               resync      [CHANNELS];
    logic [63:0]      carry_state [CHANNELS];
    int               carry_position[CHANNELS];
    realtime          codeword_time[CHANNELS];
    bit               stopped;

    function new(int dies);
      this.dies = dies;
      serial    = 0;
      error     = '0;
      error_maybe = '0;
      stopped   = 1'b1;
      foreach (threshold[channel]) begin
        threshold[channel] = 0;
        mask[channel]      = '1;
      end
      foreach (seeds[index]) begin
        seeds[index]     = '0;
        scrambles[index] = '0;
      end
      clear_core();
    endfunction

    // -------------------------------------------------------------------------
    // Resets and control
    // -------------------------------------------------------------------------

    function void clear_core();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        queue[channel].delete();
        records[channel].delete();
        flags[channel].delete();
        in_burst[channel]        = 1'b0;
        dropping[channel]        = 1'b0;
        drop_maybe[channel]      = 1'b0;
        burst_beat[channel]      = 0;
        next_sequence[channel]        = 0;
        buffered[channel]        = 0;
        seen_slack[channel]      = 0;
        post_slack[channel]      = 0;
        carry_on[channel]        = 1'b0;
        resync[channel]          = 1'b0;
        carry_state[channel]     = '0;
        carry_position[channel]  = 0;
        codeword_time[channel]   = 0.0;
        for (int die = 0; die < MAX_DIES; die++) begin
          open[channel][die]         = 1'b0;
          cmd_position[channel][die] = 0;
          open_serial[channel][die]  = -1;
          open_block[channel][die]   = 0;
          open_page[channel][die]    = 0;
          active[channel][die]       = 1'b0;
          state[channel][die]        = '0;
          position[channel][die]     = 0;
          block[channel][die]        = 0;
          page[channel][die]         = 0;
          fail_count[channel][die]   = 0;
          segment_fail[channel][die] = '0;
          die_serial[channel][die]   = -2;
        end
      end
      clear_counters();
    endfunction

    function void clear_counters();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        dropped_beats[channel]   = '0;
        dropped_slack[channel]   = 0;
        dropped_records[channel] = '0;
        for (int die = 0; die < MAX_DIES; die++)
          for (int kind = 0; kind < 4; kind++)
            summary[channel][die][kind] = '0;
      end
      rejected = '0;
    endfunction

    function void reset_core();
      clear_core();
      error[ERR_CORE_RESET] = 1'b1;
    endfunction

    // A stop in mid-burst: the bursts go on at the pins, and their next post
    // beats may still be compared before the stop takes effect
    function void reset_cfg(int post = 0);
      foreach (threshold[channel]) begin
        threshold[channel] = 0;
        mask[channel]      = '1;
      end
      error       = '0;
      error_maybe = '0;
      stop(post);
    endfunction

    function void reset_fe();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        flush(channel);
        resync[channel] = 1'b0;
      end
      error[ERR_FE_RESET] = 1'b1;
    endfunction

    function void stop(int post = 0);
      stopped = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (in_burst[channel] && !dropping[channel]) begin
          post_slack[channel]     = post;
          carry_on[channel]       = 1'b1;
          carry_state[channel]    = state[channel][current[channel].die];
          carry_position[channel] = position[channel][current[channel].die];
        end
        flush(channel);
        if (in_burst[channel]) begin
          dropping[channel]   = 1'b1;
          drop_maybe[channel] = 1'b0;
          error_maybe[ERR_NO_CONTEXT + channel] = 1'b1;
        end
      end
    endfunction

    function void start();
      stopped = 1'b0;
    endfunction

    // Beats of a channel's current burst that the DUT may or may not have
    // compared when a flush or reset cuts the burst
    function void uncertain_tail(int channel, int beats);
      seen_slack[channel]    = beats;
      dropped_slack[channel] = dropped_slack[channel] + beats;
    endfunction

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    function bit rejects(logic [63:0] word);
      int channel;
      int die;
      bit start;
      int segments;
      int from;
      channel  = int'(word[1:0]);
      die      = int'(word[4:2]);
      start    = word[5];
      segments = int'(word[34:26]);
      if (die >= dies)
        return 1'b1;
      if (segments == 0 || segments > SEGMENTS_PER_PAGE)
        return 1'b1;
      if (start && open[channel][die])
        return 1'b1;
      if (!start && !open[channel][die])
        return 1'b1;
      from = start ? 0 : cmd_position[channel][die];
      return (from + segments > SEGMENTS_PER_PAGE);
    endfunction

    // Returns 1 when the command is accepted without rejection
    function bit command(logic [63:0] word);
      context_t entry;
      int       channel;
      int       die;
      channel = int'(word[1:0]);
      die     = int'(word[4:2]);
      if (rejects(word)) begin
        rejected               = rejected + 1;
        error[ERR_CMD_REJECT]  = 1'b1;
        return 1'b0;
      end
      if (word[5]) begin
        serial                     = serial + 1;
        open[channel][die]         = 1'b1;
        cmd_position[channel][die] = 0;
        open_serial[channel][die]  = serial;
        open_block[channel][die]   = int'(word[25:14]);
        open_page[channel][die]    = int'(word[13:6]);
      end
      cmd_position[channel][die] += int'(word[34:26]);
      if (cmd_position[channel][die] == SEGMENTS_PER_PAGE)
        open[channel][die] = 1'b0;
      entry.die        = die;
      entry.page_start = word[5];
      entry.page       = int'(word[13:6]);
      entry.block      = int'(word[25:14]);
      entry.segments   = int'(word[34:26]);
      entry.serial     = open_serial[channel][die];
      queue[channel].push_back(entry);
      return 1'b1;
    endfunction

    // A die whose last command of a page is accepted but whose page is not yet
    // fully compared has no open page in the command sense. The bench avoids a
    // flush in that state.
    function bit closing(int channel);
      for (int die = 0; die < dies; die++)
        if (!open[channel][die] && cmd_position[channel][die] == SEGMENTS_PER_PAGE &&
            active[channel][die])
          return 1'b1;
      return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Records
    // -------------------------------------------------------------------------

    function void emit(int channel, record_t record, realtime launched);
      flag_t flag;
      record.sequence_number  = next_sequence[channel];
      next_sequence[channel] = (next_sequence[channel] + 1) & 16'hFFFF;
      if (record.over) begin
        flag.die      = record.die;
        flag.codeword = record.codeword;
        flag.launched = launched;
        flags[channel].push_back(flag);
      end
      if (buffered[channel] >= RECORDS_PER_BUFFER) begin
        dropped_records[channel]         = dropped_records[channel] + 1;
        error[ERR_RECORD_DROP + channel] = 1'b1;
      end
      else begin
        records[channel].push_back(record);
        buffered[channel] = buffered[channel] + 1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Beats
    // -------------------------------------------------------------------------

    function logic [63:0] expected_next(int channel, int die);
      int segment;
      segment = position[channel][die] / BEATS_PER_SEGMENT;
      return expected_word(state[channel][die], scrambles[segment % TABLE_WORDS]);
    endfunction

    function void compare(int channel, int die, logic [63:0] data, realtime launched);
      logic [63:0] failing;
      int          segment;
      int          codeword;
      record_t     record;
      bit          over;
      segment  = position[channel][die] / BEATS_PER_SEGMENT;
      failing  = (data ^ expected_next(channel, die)) & mask[channel];
      fail_count[channel][die] += $countones(failing);
      if (failing != '0)
        segment_fail[channel][die][segment % SEGMENTS_PER_CODEWORD] = 1'b1;
      state[channel][die]    = xorshift(state[channel][die]);
      position[channel][die] = position[channel][die] + 1;
      if (position[channel][die] % BEATS_PER_CODEWORD != 0)
        return;

      // Codeword complete
      codeword = position[channel][die] / BEATS_PER_CODEWORD - 1;
      over     = fail_count[channel][die] > threshold[channel];
      record.channel      = channel;
      record.die          = die;
      record.block        = block[channel][die];
      record.page         = page[channel][die];
      record.codeword     = codeword;
      record.over         = over;
      record.abort        = 1'b0;
      record.fail_count   = fail_count[channel][die];
      record.sequence_number     = 0;
      record.segment_fail = segment_fail[channel][die];
      record.seen_low     = SEGMENTS_PER_CODEWORD;
      record.seen_high    = SEGMENTS_PER_CODEWORD;
      emit(channel, record, launched);
      codeword_time[channel] = launched;
      summary[channel][die][1] += 1;
      summary[channel][die][2] += over ? 1 : 0;
      summary[channel][die][3] += fail_count[channel][die];
      if (codeword == CODEWORDS_PER_PAGE - 1) begin
        summary[channel][die][0] += 1;
        active[channel][die]      = 1'b0;
      end
      fail_count[channel][die]   = 0;
      segment_fail[channel][die] = '0;
    endfunction

    // One beat at the pins; returns the data to drive, which is the expected
    // word with flip applied, or flip itself for a raw beat or one without
    // context
    function logic [63:0] beat(int channel, logic [63:0] flip, bit last, realtime launched, bit raw = 1'b0);
      logic [63:0] data;
      int          die;
      bit          final_beat;

      // First beat of a burst
      if (!in_burst[channel]) begin
        in_burst[channel]   = 1'b1;
        burst_beat[channel] = 0;
        carry_on[channel]   = 1'b0;
        dropping[channel]   = 1'b0;
        drop_maybe[channel] = 1'b0;
        if (resync[channel]) begin
          // After a burst cut off without last, the lane drops beats until a
          // last; whether it counts them is not specified
          dropping[channel]   = 1'b1;
          drop_maybe[channel] = 1'b1;
          error_maybe[ERR_NO_CONTEXT + channel] = 1'b1;
        end
        else if (stopped) begin
          dropping[channel] = 1'b1;
          error_maybe[ERR_NO_CONTEXT + channel] = 1'b1;
        end
        else if (queue[channel].size() == 0) begin
          dropping[channel] = 1'b1;
          error[ERR_NO_CONTEXT + channel] = 1'b1;
          flush(channel);
        end
        else begin
          current[channel] = queue[channel].pop_front();
          die = current[channel].die;
          if (current[channel].page_start) begin
            active[channel][die]       = 1'b1;
            state[channel][die]        = seed_state(seeds[current[channel].page]);
            position[channel][die]     = 0;
            block[channel][die]        = current[channel].block;
            page[channel][die]         = current[channel].page;
            fail_count[channel][die]   = 0;
            segment_fail[channel][die] = '0;
            die_serial[channel][die]   = current[channel].serial;
          end
        end
      end

      // Dropped beat; the rest of a burst cut by a stop keeps its page's data
      if (dropping[channel]) begin
        data = flip;
        if (carry_on[channel]) begin
          data = expected_word(carry_state[channel],
                               scrambles[(carry_position[channel] / BEATS_PER_SEGMENT) % TABLE_WORDS]) ^ flip;
          carry_state[channel]    = xorshift(carry_state[channel]);
          carry_position[channel] = carry_position[channel] + 1;
        end
        if (post_slack[channel] > 0) begin
          post_slack[channel]    = post_slack[channel] - 1;
          dropped_slack[channel] = dropped_slack[channel] + 1;
        end
        else if (drop_maybe[channel])
          dropped_slack[channel] = dropped_slack[channel] + 1;
        else
          dropped_beats[channel] = dropped_beats[channel] + 1;
        if (last) begin
          in_burst[channel] = 1'b0;
          carry_on[channel] = 1'b0;
          resync[channel]   = 1'b0;
        end
        return data;
      end

      // Compared beat
      die  = current[channel].die;
      data = raw ? flip : expected_next(channel, die) ^ flip;
      compare(channel, die, data, launched);
      burst_beat[channel] = burst_beat[channel] + 1;
      final_beat = burst_beat[channel] == current[channel].segments * BEATS_PER_SEGMENT;
      if (last != final_beat) begin
        // Whether the lane compared the beats of a burst of the wrong length
        // is not specified, so the abort record's SEGMENTS_SEEN is open
        error[ERR_BURST_LENGTH + channel] = 1'b1;
        seen_slack[channel] = burst_beat[channel];
        flush(channel);
        if (last) begin
          in_burst[channel] = 1'b0;
        end
        else begin
          // The beats up to the late last are dropped, either while the lane
          // flushes or as a burst without context
          dropping[channel]   = 1'b1;
          drop_maybe[channel] = 1'b1;
          error_maybe[ERR_NO_CONTEXT + channel] = 1'b1;
        end
      end
      else if (last) begin
        in_burst[channel] = 1'b0;
      end
      return data;
    endfunction

    // A burst that the DUT dropped whole for want of a context
    function void drop_burst(int channel, int beats);
      dropped_beats[channel]          = dropped_beats[channel] + beats;
      error[ERR_NO_CONTEXT + channel] = 1'b1;
      flush(channel);
    endfunction

    // The bench cut the channel's burst at the pins; unless a reset of
    // clk_fe or clk_core follows, the lane then waits for a last
    function void cut_burst(int channel, bit framing_lost = 1'b1);
      resync[channel]     = framing_lost && in_burst[channel];
      post_slack[channel] = 0;
      carry_on[channel]   = 1'b0;
      in_burst[channel]   = 1'b0;
      dropping[channel]   = 1'b0;
      drop_maybe[channel] = 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Flush
    // -------------------------------------------------------------------------

    function void flush(int channel);
      record_t record;
      int      offset;
      queue[channel].delete();
      for (int die = 0; die < dies; die++) begin
        if (open[channel][die]) begin
          record.channel    = channel;
          record.die        = die;
          record.over       = 1'b0;
          record.abort      = 1'b1;
          record.sequence_number   = 0;
          if (active[channel][die] && die_serial[channel][die] == open_serial[channel][die]) begin
            offset              = position[channel][die] % BEATS_PER_CODEWORD;
            record.block        = block[channel][die];
            record.page         = page[channel][die];
            record.codeword     = position[channel][die] / BEATS_PER_CODEWORD;
            record.fail_count   = fail_count[channel][die];
            record.segment_fail = segment_fail[channel][die];
            record.seen_high    = (offset + BEATS_PER_SEGMENT - 1) / BEATS_PER_SEGMENT;
            record.seen_low     = offset / BEATS_PER_SEGMENT;
            if (in_burst[channel] && !dropping[channel] && current[channel].die == die)
              record.seen_high = (offset + post_slack[channel] + BEATS_PER_SEGMENT - 1) / BEATS_PER_SEGMENT;
            if (in_burst[channel] && !dropping[channel] && current[channel].die == die) begin
              record.seen_low = (offset - seen_slack[channel]) / BEATS_PER_SEGMENT;
              if (record.seen_low < 0)
                record.seen_low = 0;
            end
          end
          else begin
            record.block        = open_block[channel][die];
            record.page         = open_page[channel][die];
            record.codeword     = 0;
            record.fail_count   = 0;
            record.segment_fail = '0;
            record.seen_low     = 0;
            record.seen_high    = 0;
          end
          emit(channel, record, 0.0);
        end
        open[channel][die]         = 1'b0;
        cmd_position[channel][die] = 0;
        active[channel][die]       = 1'b0;
      end
      seen_slack[channel] = 0;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Burst job: one command and its burst at the pins
  // ---------------------------------------------------------------------------

  class burst_job;
    int          channel;
    int          die;
    bit          has_command;
    logic [63:0] word;
    int          segments;
    int          beats;
    int          last_at;
    int          lead;
    int          gap_percent;
    int          error_rate;
    bit          defer;
    bit          raw;
    bit          wait_idle;
    bit          no_burst;
    logic [63:0] flips [int];
    int          page_id;

    // Progress
    bit          issued;
    bit          accepted;
    bit          rejected;
    bit          started;
    bit          done;
    bit          cut;
    realtime     accepted_at;
    realtime     first_at;
    realtime     last_at_time;

    // Beats of a deferred job, kept for the scoreboard
    logic [63:0] sent_data [$];
    bit          sent_last [$];
    realtime     sent_time [$];

    function new(int channel, logic [63:0] word, bit has_command = 1'b1);
      this.channel     = channel;
      this.word        = word;
      this.has_command = has_command;
      die              = int'(word[4:2]);
      segments         = int'(word[34:26]);
      beats            = segments * BEATS_PER_SEGMENT;
      last_at          = beats - 1;
      lead             = 32;
      gap_percent      = 0;
      error_rate       = 0;
      defer            = 1'b0;
      raw              = 1'b0;
      wait_idle        = 1'b0;
      no_burst         = 1'b0;
      page_id          = -1;
      issued           = 1'b0;
      accepted         = 1'b0;
      rejected         = 1'b0;
      started          = 1'b0;
      done             = 1'b0;
      cut              = 1'b0;
      accepted_at      = 0.0;
      first_at         = 0.0;
      last_at_time     = 0.0;
    endfunction
  endclass

endpackage
