// Reference model of the soft-detection engine
package cancan_sde_model_pkg;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  user;
    logic        last;
  } beat_t;

  typedef struct {
    int          segment;
    int          index;
    logic [11:0] llr;
    int          above_beat;
  } cell_t;

  // Gray map, bit s is the page bit of state s
  localparam logic [7:0] PAGE_LOWER  = 8'b1110_0001;
  localparam logic [7:0] PAGE_MIDDLE = 8'b0011_0011;
  localparam logic [7:0] PAGE_UPPER  = 8'b1000_0111;

  // Address map
  localparam int ADDR_CTRL   = 'h000;
  localparam int ADDR_STATUS = 'h004;
  localparam int ADDR_UP     = 'h100;
  localparam int ADDR_LO     = 'h120;
  localparam int ADDR_BL     = 'h140;
  localparam int ADDR_PR     = 'h180;
  localparam int ADDR_LT     = 'h1000;

  function automatic bit is_table_address(int address);
    return (address >= ADDR_UP && address < 'h200) || (address >= ADDR_LT && address < 'h2000);
  endfunction

  function automatic bit is_mapped_address(int address);
    return address == ADDR_CTRL || address == ADDR_STATUS || is_table_address(address);
  endfunction

  function automatic logic [3:0] saturate_llr(int difference);
    if (difference > 7)
      difference = 7;
    if (difference < -7)
      difference = -7;
    return 4'(difference);
  endfunction

  class cancan_sde_model;

    // Tables as the bus sees them
    logic [31:0] up_word [8];
    logic [31:0] lo_word [8];
    logic [31:0] bl_word [16];
    logic [31:0] pr_word [32];
    logic [31:0] lt_word [64][16];
    logic [31:0] stage   [8];

    // Unpacked tables, rebuilt by refresh()
    int up_penalty [16][4];
    int lo_penalty [16][4];
    int bl_class   [256];
    int prior      [4][8];
    int penalty    [64][8][16];

    bit          dirty;

    // Stream state
    bit          run_open;
    bit          in_segment;
    int          beat_count;
    bit          segment_last;
    bit          segment_error;
    logic [1:0]  segment_prior;
    logic [3:0]  current_bins [4096];
    int          current_beat_index [256];
    bit          have_victim;
    bit          have_below;
    logic [3:0]  victim_bins [4096];
    logic [3:0]  below_bins [4096];
    logic [1:0]  victim_prior;
    int          segment_count;
    bit          err_frame;
    bit          err_first;

    // Expected output cells, oldest first
    cell_t expected [$];

    function new();
      foreach (up_word[i]) up_word[i] = '0;
      foreach (lo_word[i]) lo_word[i] = '0;
      foreach (bl_word[i]) bl_word[i] = '0;
      foreach (pr_word[i]) pr_word[i] = '0;
      foreach (lt_word[r, i]) lt_word[r][i] = '0;
      foreach (stage[i]) stage[i] = '0;
      segment_count = 0;
      reset_stream();
      refresh();
    endfunction

    // Table writes and reads
    function void write_word(int address, logic [31:0] data);
      int index;
      int row;
      int word;
      index = (address >> 2);
      if (address >= ADDR_UP && address < ADDR_LO)
        up_word[index - ADDR_UP / 4] = data;
      else if (address >= ADDR_LO && address < ADDR_BL)
        lo_word[index - ADDR_LO / 4] = data;
      else if (address >= ADDR_BL && address < ADDR_PR)
        bl_word[index - ADDR_BL / 4] = data;
      else if (address >= ADDR_PR && address < 'h200)
        pr_word[index - ADDR_PR / 4] = data;
      else if (address >= ADDR_LT && address < 'h2000) begin
        row = (address - ADDR_LT) / 64;
        word = ((address - ADDR_LT) / 4) % 16;
        stage[word % 8] = data;
        if (word % 8 == 7)
          for (int k = 0; k < 8; k++)
            lt_word[row][8 * (word / 8) + k] = stage[k];
      end
      dirty = 1'b1;
    endfunction

    function logic [31:0] read_word(int address);
      int index;
      index = (address >> 2);
      if (address >= ADDR_UP && address < ADDR_LO)
        return up_word[index - ADDR_UP / 4];
      if (address >= ADDR_LO && address < ADDR_BL)
        return lo_word[index - ADDR_LO / 4];
      if (address >= ADDR_BL && address < ADDR_PR)
        return bl_word[index - ADDR_BL / 4];
      if (address >= ADDR_PR && address < 'h200)
        return {26'b0, pr_word[index - ADDR_PR / 4][5:0]};
      if (address >= ADDR_LT && address < 'h2000)
        return lt_word[(address - ADDR_LT) / 64][((address - ADDR_LT) / 4) % 16];
      return '0;
    endfunction

    // Penalty P[r][s][u][l] in its LT word
    function void set_penalty(int row, int state, int upper, int lower, int value);
      int j;
      int word;
      j = 16 * (state % 4) + 4 * upper + lower;
      word = 8 * (state / 4) + j / 8;
      lt_word[row][word][4 * (j % 8) +: 4] = 4'(value);
      dirty = 1'b1;
    endfunction

    function void refresh();
      int j;
      dirty = 1'b0;
      for (int a = 0; a < 16; a++)
        for (int u = 0; u < 4; u++) begin
          up_penalty[a][u] = int'(up_word[a / 2][16 * (a % 2) + 4 * u +: 4]);
          lo_penalty[a][u] = int'(lo_word[a / 2][16 * (a % 2) + 4 * u +: 4]);
        end
      for (int e = 0; e < 256; e++)
        bl_class[e] = int'(bl_word[e / 16][2 * (e % 16) +: 2]);
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++)
          prior[p][s] = int'(pr_word[8 * p + s][5:0]);
      for (int r = 0; r < 64; r++)
        for (int s = 0; s < 8; s++)
          for (int k = 0; k < 16; k++) begin
            j = 16 * (s % 4) + k;
            penalty[r][s][k] = int'(lt_word[r][8 * (s / 4) + j / 8][4 * (j % 8) +: 4]);
          end
    endfunction

    // One cell: {upper, middle, lower}
    function logic [11:0] cell_llr(int v, int left, int right, int above, int below, int prior_set);
      int k;
      int row;
      int m;
      int metric [8];
      int one_min;
      int zero_min;
      logic [7:0] page [3];
      logic [3:0] llr [3];
      if (dirty)
        refresh();
      k = bl_class[16 * left + right];
      row = 4 * v + k;
      for (int s = 0; s < 8; s++) begin
        metric[s] = 63;
        for (int u = 0; u < 4; u++)
          for (int l = 0; l < 4; l++) begin
            m = penalty[row][s][4 * u + l] + up_penalty[above][u] + lo_penalty[below][l]
                + prior[prior_set][s];
            if (m > 63)
              m = 63;
            if (m < metric[s])
              metric[s] = m;
          end
      end
      page[0] = PAGE_LOWER;
      page[1] = PAGE_MIDDLE;
      page[2] = PAGE_UPPER;
      for (int b = 0; b < 3; b++) begin
        one_min = 64;
        zero_min = 64;
        for (int s = 0; s < 8; s++)
          if (page[b][s]) begin
            if (metric[s] < one_min)
              one_min = metric[s];
          end else begin
            if (metric[s] < zero_min)
              zero_min = metric[s];
          end
        llr[b] = saturate_llr(one_min - zero_min);
      end
      return {llr[2], llr[1], llr[0]};
    endfunction

    // A pass over the victim; a missing neighbor wordline reads as bin 0
    function void decode_pass(bit with_above, bit with_below);
      cell_t entry;
      int left;
      int right;
      int above;
      int below;
      for (int c = 0; c < 4096; c++) begin
        left = (c == 0) ? 0 : int'(victim_bins[c - 1]);
        right = (c == 4095) ? 0 : int'(victim_bins[c + 1]);
        above = with_above ? int'(current_bins[c]) : 0;
        below = with_below ? int'(below_bins[c]) : 0;
        entry.segment = segment_count;
        entry.index = c;
        entry.llr = cell_llr(int'(victim_bins[c]), left, right, above, below, int'(victim_prior));
        entry.above_beat = with_above ? current_beat_index[c / 16] : -1;
        expected.push_back(entry);
      end
      segment_count++;
    endfunction

    // Flush pass of the last stored wordline, which closes the run
    function void close_run();
      if (have_victim)
        decode_pass(1'b0, have_below);
      have_victim = 1'b0;
      have_below = 1'b0;
      run_open = 1'b0;
    endfunction

    function void reset_stream();
      run_open = 1'b0;
      in_segment = 1'b0;
      beat_count = 0;
      have_victim = 1'b0;
      have_below = 1'b0;
      err_frame = 1'b0;
      err_first = 1'b0;
      expected.delete();
    endfunction

    // One accepted beat; beat_index numbers the bench's beats for latency
    function void feed(beat_t beat, int beat_index);
      if (!in_segment) begin
        if (!run_open) begin
          if (!beat.user[0])
            return;
          run_open = 1'b1;
        end else if (beat.user[0]) begin
          err_first = 1'b1;
          close_run();
          run_open = 1'b1;
        end
        in_segment = 1'b1;
        beat_count = 0;
        segment_last = beat.user[1];
        segment_prior = beat.user[3:2];
        segment_error = 1'b0;
      end

      for (int i = 0; i < 16; i++)
        current_bins[16 * beat_count + i] = beat.data[4 * i +: 4];
      current_beat_index[beat_count] = beat_index;
      if (beat.last != (beat_count == 255))
        segment_error = 1'b1;
      if (beat_count != 0 && beat.user[0])
        segment_error = 1'b1;
      if (segment_error)
        err_frame = 1'b1;
      beat_count++;

      if (beat_count == 256) begin
        in_segment = 1'b0;
        if (have_victim)
          decode_pass(1'b1, have_below);
        below_bins = victim_bins;
        have_below = have_victim;
        victim_bins = current_bins;
        victim_prior = segment_prior;
        have_victim = 1'b1;
        if (segment_last || segment_error)
          close_run();
      end
    endfunction

  endclass

  // Hand-computed cases for the model itself; returns the number of misses
  function automatic int model_self_test();
    cancan_sde_model model;
    int misses;
    logic [11:0] seen;
    logic [5:0] base_prior [8];
    int cells [3];
    logic [11:0] wanted [3];
    beat_t beat;

    misses = 0;
    base_prior = '{6'd12, 6'd10, 6'd14, 6'd20, 6'd9, 6'd30, 6'd40, 6'd11};
    model = new();

    // Prior only: Gray map and sign
    for (int s = 0; s < 8; s++)
      model.write_word(ADDR_PR + 4 * (8 + s), {26'h3ffffff, base_prior[s]});
    seen = model.cell_llr(5, 2, 9, 0, 0, 1);
    if (seen !== 12'h1e2) misses++;

    // Metric saturates at 63 before the minimum
    for (int s = 0; s < 8; s++)
      model.write_word(ADDR_PR + 4 * (16 + s), (s == 1) ? 32'd50 : 32'd60);
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 16; k++)
        model.set_penalty(4, s, k / 4, k % 4, 8);
    model.refresh();
    seen = model.cell_llr(1, 0, 0, 0, 0, 2);
    if (seen !== 12'hbb5) misses++;

    // LLR clamps at -7 and +7
    for (int s = 0; s < 8; s++)
      model.write_word(ADDR_PR + 4 * (24 + s), (s == 0) ? 32'd0 : 32'd40);
    if (model.cell_llr(2, 3, 3, 0, 0, 3) !== 12'h999) misses++;
    for (int s = 0; s < 8; s++)
      model.write_word(ADDR_PR + 4 * (24 + s), (s == 3) ? 32'd0 : 32'd40);
    if (model.cell_llr(2, 3, 3, 0, 0, 3) !== 12'h777) misses++;

    // One-wordline run of bin 3: cell 0 and cell 4095 see bin 0 outside
    model = new();
    for (int s = 0; s < 8; s++)
      model.write_word(ADDR_PR + 4 * s, {26'b0, base_prior[s]});
    model.write_word(ADDR_UP, 32'h0000_fff0);
    model.write_word(ADDR_UP + 4, 32'h0fff_0000);
    model.write_word(ADDR_LO, 32'h0000_fff0);
    model.write_word(ADDR_LO + 4, 32'h0fff_0000);
    model.write_word(ADDR_BL, 32'h0000_0040);
    model.write_word(ADDR_BL + 4 * 3, 32'h0000_0002);
    for (int r = 12; r <= 14; r++)
      for (int s = 0; s < 8; s++)
        for (int u = 0; u < 4; u++)
          for (int l = 0; l < 4; l++)
            if (u != 0 || l != 0)
              model.set_penalty(r, s, u, l, 15);
            else if (r == 13 && s >= 1 && s <= 4)
              model.set_penalty(r, s, u, l, 15);
            else if (r == 14 && (s == 0 || s >= 5))
              model.set_penalty(r, s, u, l, 15);
            else
              model.set_penalty(r, s, u, l, 0);
    model.refresh();
    for (int b = 0; b < 256; b++) begin
      beat.data = {16{4'd3}};
      beat.user = (b == 0) ? 4'b0011 : 4'b0000;
      beat.last = (b == 255);
      model.feed(beat, b);
    end
    cells = '{0, 1, 4095};
    wanted = '{12'h919, 12'h1e2, 12'h1b7};
    if (model.expected.size() != 4096)
      misses++;
    else
      for (int i = 0; i < 3; i++)
        if (model.expected[cells[i]].llr !== wanted[i] || model.expected[cells[i]].above_beat != -1)
          misses++;

    return misses;
  endfunction

endpackage
