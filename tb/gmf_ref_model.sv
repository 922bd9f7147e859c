// Gather reference model

// Sizes of the design under test, from its design file
`ifndef GMF_TB_BANKS
`define GMF_TB_BANKS 8
`endif
`ifndef GMF_TB_SETS
`define GMF_TB_SETS 2
`endif
`ifndef GMF_TB_ROW_BITS
`define GMF_TB_ROW_BITS 9
`endif

package gmf_ref_model;

  localparam int SLOTS = 512;
  localparam int EXPERTS = 64;
  localparam int TILE_ROWS = 32;
  localparam int CHUNKS = 4;
  localparam int ENTRIES = SLOTS * CHUNKS * 2;

  localparam int BANKS = `GMF_TB_BANKS;
  localparam int PAIRS = BANKS / 2;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SETS = `GMF_TB_SETS;
  localparam int SET_ROWS = 256;
  localparam int BANK_ROWS = SETS * SET_ROWS;
  localparam int ROW_BITS = `GMF_TB_ROW_BITS;

  // Every bank row holds one half of one slice, and the row field fits the port
  localparam bit SIZES_AGREE = (BANKS == 4 || BANKS == 8) && BANK_ROWS * BANKS == ENTRIES && (1 << ROW_BITS) == BANK_ROWS;

  // One beat at the array port
  typedef struct {
    bit mask;
    bit first;
    bit error;
    bit known;
    bit [1023:0] data;
    bit [1:0] status0;
    bit [1:0] status1;
    int pass;
    int expert;
    int tile;
    int chunk;
    int row;
    int slot;
  } beat_t;

  // One accepted dispatch beat
  typedef struct {
    bit [11:0] addr;
    bit [511:0] data;
    bit [1:0] inject;
    longint cycle;
  } write_t;

  // Code-row bits, {check, data}, that an ECC_INJECT mode flips in a row
  function automatic bit [575:0] inject_errors(bit [1:0] mode);
    bit [575:0] errors;
    errors = 0;
    for (int word = 0; word < 8; word++) begin
      errors[word*64] = (mode == 1) || (mode == 2);
      errors[word*64+1] = (mode == 2);
    end
    return errors;
  endfunction

  // Read of a stored row with the code-row bits of errors flipped.
  // The result has bit 0 set for a corrected word and bit 1 for an uncorrectable
  // one. A word with one bit in error returns its data, and a word with two
  // returns the data as stored. No test puts three errors into one word.
  function automatic bit [1:0] ecc_read(bit [511:0] data, bit [575:0] errors, output bit [511:0] value);
    bit [1:0] status;
    status = 0;
    value = data;
    for (int word = 0; word < 8; word++) begin
      int weight;
      weight = $countones(errors[word*64 +: 64]) + $countones(errors[512 + word*8 +: 8]);
      if (weight == 1)
        status[0] = 1;
      else if (weight > 1) begin
        status[1] = 1;
        value[word*64 +: 64] = data[word*64 +: 64] ^ errors[word*64 +: 64];
      end
    end
    return status;
  endfunction

  // Seeded generator, the same in every simulator
  class gmf_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ seed;
      if (state == 0)
        state = 1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // Draw from 0 to limit - 1
    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function bit [511:0] data512();
      bit [511:0] value;
      for (int word = 0; word < 8; word++)
        value[word*64 +: 64] = next64();
      return value;
    endfunction

    function void shuffle(ref int items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int held;
        j = below(i + 1);
        held = items[i];
        items[i] = items[j];
        items[j] = held;
      end
    endfunction
  endclass

  // One panel: metadata, dispatch beats and what the bench saw of it
  class gmf_panel;
    int id;
    int beats;
    int half;
    int passes;
    int counts[EXPERTS];
    int list[$];
    bit [15:0] odd_field;
    bit [11:0] dsp_addr[$];
    bit [511:0] dsp_data[$];
    int buffer;

    write_t accepted[$];
    longint header_cycle;
    longint commit_cycle;
    longint first_cycle;
    longint last_cycle;
    longint last_read_cycle;
    longint latest_cycle;
    int arrived;
    bit applied;
    bit finished;

    function new(int number);
      id = number;
      beats = 0;
      half = 1;
      passes = 1;
      foreach (counts[e])
        counts[e] = 0;
      odd_field = 0;
      buffer = 0;
      header_cycle = -1;
      commit_cycle = -1;
      first_cycle = -1;
      last_cycle = -1;
      last_read_cycle = -1;
      latest_cycle = -1;
      arrived = 0;
      applied = 0;
      finished = 0;
    endfunction

    function int total();
      int sum;
      sum = 0;
      foreach (counts[e])
        sum += counts[e];
      return sum;
    endfunction

    // Slot halves that the panel reads, with 0 taken as 3
    function bit reads_half(int slot_half);
      int field;
      field = (half == 0) ? 3 : half;
      return field[slot_half];
    endfunction

    function int tiles_of(int expert);
      return (counts[expert] + TILE_ROWS - 1) / TILE_ROWS;
    endfunction

    function int gather_beats();
      int sum;
      sum = 0;
      foreach (counts[e])
        sum += tiles_of(e) * CHUNKS * TILE_ROWS;
      return sum * passes;
    endfunction

    function int data_beats();
      return total() * CHUNKS * passes;
    endfunction

    // Add one dispatch beat
    function void add_beat(int slot, int chunk, int slot_half, bit [511:0] data);
      dsp_addr.push_back({slot[8:0], chunk[1:0], slot_half[0]});
      dsp_data.push_back(data);
      beats = dsp_addr.size();
    endfunction

    // Metadata words in port order
    function void words(ref bit [31:0] out[$]);
      bit [31:0] header;
      int entries;
      out.delete();
      header = 0;
      header[12:0] = beats[12:0];
      header[14:13] = half[1:0];
      header[18:15] = passes[3:0] - 4'd1;
      out.push_back(header);
      for (int k = 0; k < EXPERTS / 2; k++)
        out.push_back({counts[2*k+1][15:0], counts[2*k][15:0]});
      entries = list.size();
      for (int i = 0; i < (entries + 1) / 2; i++) begin
        bit [15:0] low;
        bit [15:0] high;
        low = list[2*i][15:0];
        high = (2*i + 1 < entries) ? list[2*i+1][15:0] : odd_field;
        out.push_back({high, low});
      end
    endfunction

    // Descriptors in gather order
    function void descriptors(ref bit [63:0] out[$]);
      int first_expert;
      int last_expert;
      out.delete();
      first_expert = -1;
      last_expert = -1;
      foreach (counts[e]) begin
        if (counts[e] > 0) begin
          if (first_expert < 0)
            first_expert = e;
          last_expert = e;
        end
      end
      if (first_expert < 0)
        return;
      for (int pass = 0; pass < passes; pass++) begin
        for (int e = 0; e < EXPERTS; e++) begin
          bit [63:0] word;
          if (counts[e] == 0)
            continue;
          word = 0;
          word[5:0] = e[5:0];
          word[9:6] = pass[3:0];
          word[19:10] = counts[e][9:0];
          word[24:20] = tiles_of(e);
          word[25] = (e == first_expert);
          word[26] = (e == last_expert);
          word[27] = (pass == passes - 1);
          word[28] = buffer[0];
          out.push_back(word);
        end
      end
    endfunction
  endclass

  // Bank contents and the gather walk of one panel
  class gmf_model;
    bit [511:0] data[ENTRIES];
    bit [1:0] mode[ENTRIES];
    bit [575:0] upsets[ENTRIES];
    bit known[ENTRIES];

    gmf_panel panel;
    int pass;
    int expert;
    int tile;
    int chunk;
    int row;
    int base;
    bit active;

    int corrected;
    int uncorrectable;
    bit [31:0] last_error;
    int data_count;
    int pad_count;

    function new();
      foreach (known[i]) begin
        known[i] = 0;
        mode[i] = 0;
        upsets[i] = 0;
        data[i] = 0;
      end
      active = 0;
      clear_counts();
      last_error = 0;
    endfunction

    function void clear_counts();
      corrected = 0;
      uncorrectable = 0;
      data_count = 0;
      pad_count = 0;
    endfunction

    static function int bank_of(int slot, int chunk, int slot_half);
      return slot_half * PAIRS + (slot + chunk) % PAIRS;
    endfunction

    static function int row_of(int slot, int chunk);
      return (chunk / PAIRS) * SLOTS + slot;
    endfunction

    // Dispatch index of the half that a bank keeps at a bank row
    static function int entry_at(int bank, int bank_row);
      int slot;
      int slot_half;
      slot = bank_row % SLOTS;
      slot_half = bank / PAIRS;
      for (int chunk = 0; chunk < CHUNKS; chunk++)
        if (row_of(slot, chunk) == bank_row && bank_of(slot, chunk, slot_half) == bank)
          return slot * CHUNKS * 2 + chunk * 2 + slot_half;
      return -1;
    endfunction

    // Store one dispatch beat as the bank will
    function void write(write_t beat);
      int index;
      index = beat.addr;
      data[index] = beat.data;
      mode[index] = (beat.inject == 3) ? 2'd0 : beat.inject;
      upsets[index] = 0;
      known[index] = 1;
    endfunction

    // Flip code-row bits of one stored half, as an SRAM upset does until the next write
    function void upset(int index, bit [575:0] errors);
      upsets[index] ^= errors;
    endfunction

    // Upset one row of every SRAM of a width, which is that set row in every set of every bank
    function void upset_set_row(int set_row, bit [575:0] errors);
      for (int set_index = 0; set_index < SETS; set_index++)
        for (int bank = 0; bank < BANKS; bank++)
          upset(entry_at(bank, set_index * SET_ROWS + set_row), errors);
    endfunction

    function void forget(bit [11:0] addr);
      known[addr] = 0;
    endfunction

    // Data and flags as the bank returns them
    function bit [1:0] read_half(int index, output bit [511:0] value);
      return ecc_read(data[index], inject_errors(mode[index]) ^ upsets[index], value);
    endfunction

    function void start(gmf_panel next_panel);
      panel = next_panel;
      pass = 0;
      expert = 0;
      tile = 0;
      chunk = 0;
      row = 0;
      base = 0;
      active = 1;
      skip_empty();
    endfunction

    // Step past experts with no rows, wrapping into the next pass
    function void skip_empty();
      while (active && panel.counts[expert] == 0) begin
        expert++;
        if (expert == EXPERTS) begin
          expert = 0;
          base = 0;
          pass++;
          if (pass == panel.passes)
            active = 0;
        end
        if (panel.total() == 0)
          active = 0;
      end
    endfunction

    // Give the next expected beat, or 0 once the panel is done
    function bit next(output beat_t beat);
      int entry;
      beat = '{default: 0};
      if (!active)
        return 0;
      beat.pass = pass;
      beat.expert = expert;
      beat.tile = tile;
      beat.chunk = chunk;
      beat.row = row;
      beat.first = (tile == 0 && chunk == 0 && row == 0);
      entry = tile * TILE_ROWS + row;
      if (entry < panel.counts[expert]) begin
        int slot;
        int low;
        int high;
        bit [511:0] low_data;
        bit [511:0] high_data;
        slot = panel.list[base + entry];
        low = slot * 8 + chunk * 2;
        high = low + 1;
        beat.slot = slot;
        beat.mask = 0;
        beat.known = known[low] && known[high];
        beat.status0 = read_half(low, low_data);
        beat.status1 = read_half(high, high_data);
        beat.data = {high_data, low_data};
        beat.error = beat.status0[1] || beat.status1[1];
        account(beat);
        data_count++;
      end
      else begin
        beat.slot = -1;
        beat.mask = 1;
        beat.known = 1;
        beat.data = 0;
        pad_count++;
      end
      advance();
      return 1;
    endfunction

    function void advance();
      row++;
      if (row < TILE_ROWS)
        return;
      row = 0;
      chunk++;
      if (chunk < CHUNKS)
        return;
      chunk = 0;
      tile++;
      if (tile < panel.tiles_of(expert))
        return;
      tile = 0;
      base += panel.counts[expert];
      expert++;
      if (expert == EXPERTS) begin
        expert = 0;
        base = 0;
        pass++;
        if (pass == panel.passes) begin
          active = 0;
          return;
        end
      end
      skip_empty();
    endfunction

    // ECC counters and the last error register
    // A bank read with a corrected and an uncorrectable word counts in both counters.
    function void account(beat_t beat);
      int chosen;
      bit [1:0] chosen_status;
      if (beat.status0[0])
        corrected++;
      if (beat.status1[0])
        corrected++;
      if (beat.status0[1])
        uncorrectable++;
      if (beat.status1[1])
        uncorrectable++;
      if (beat.status0 == 0 && beat.status1 == 0)
        return;
      if (beat.status0 == 0)
        chosen = 1;
      else if (beat.status1[1] && !beat.status0[1])
        chosen = 1;
      else
        chosen = 0;
      chosen_status = chosen ? beat.status1 : beat.status0;
      last_error = 0;
      last_error[ROW_BITS-1:0] = ROW_BITS'(row_of(beat.slot, beat.chunk));
      last_error[ROW_BITS +: BANK_BITS] = BANK_BITS'(bank_of(beat.slot, beat.chunk, chosen));
      last_error[12] = chosen_status[1];
      last_error[31] = 1;
    endfunction
  endclass

endpackage
