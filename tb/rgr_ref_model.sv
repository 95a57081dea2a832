package rgr_ref_model;

  import rgr_pkg::*;

  `include "tests/cases/crc32_vectors.svh"

  localparam int LINES = 8192;
  localparam int WORDS = 32768;
  localparam int CREDIT_MAX = 63;
  localparam int HISTORY = 64;                // line versions kept for remote reads
  localparam int WRITE_SLACK = 4;             // cycles from a local write's transfer to its bank write

  // The pick of a get lies at least this many edges before its first flit.
  localparam int PICK_LEAD = 6;

  // RESETS
  // A reset reaches the logic of its side at the second edge of that side's clock after the pin
  // changes, and from that edge on no port of the side takes a transfer. The clamps close one edge
  // later.
  localparam int RESET_REACH = 2;

  // rst_n fell between edge fall and the next: whether a clk port may still take a transfer at edge t
  function automatic bit transfer_allowed(longint t, longint fall);
    return t - fall <= RESET_REACH;
  endfunction

  // A local write that transfers while the reset is on its way may or may not take effect
  function automatic bit write_may_be_lost(longint t, longint fall);
    return t > fall && t - fall <= RESET_REACH;
  endfunction

  // CRC-32
  logic [31:0] crc_table [256];

  function automatic void crc_table_build();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] c;
      c = 32'(i);
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      end
      crc_table[i] = c;
    end
  endfunction

  function automatic logic [31:0] flit_crc(logic [511:0] payload, logic [31:0] header_low);
    logic [31:0] c;
    c = '1;
    for (int i = 0; i < 64; i++) begin
      c = crc_table[c[7:0] ^ payload[8*i +: 8]] ^ (c >> 8);
    end
    for (int i = 0; i < 4; i++) begin
      c = crc_table[c[7:0] ^ header_low[8*i +: 8]] ^ (c >> 8);
    end
    return ~c;
  endfunction

  // Returns the index of the first vector that disagrees, or -1.
  function automatic int crc_self_test();
    crc_table_build();
    for (int i = 0; i < CRC_VECTORS; i++) begin
      if (flit_crc(CRC_VECTOR_PAYLOAD[i], CRC_VECTOR_HEADER[i]) !== CRC_VECTOR_VALUE[i]) return i;
    end
    return -1;
  endfunction

  function automatic int flits_of(int words);
    return (words + 15) / 16;
  endfunction

  function automatic logic [127:0] request_flit(logic [6:0] tile, logic [7:0] tag, int addr, int words,
                                                logic [88:0] reserved = '0);
    logic [127:0] flit;
    flit = '0;
    flit[REQ_SRC_LSB +: TILE_W] = tile;
    flit[REQ_TAG_LSB +: TAG_W] = tag;
    flit[REQ_ADDR_LSB +: WORD_ADDR_W] = WORD_ADDR_W'(addr);
    flit[REQ_LEN_LSB +: LEN_W] = LEN_W'(words - 1);
    flit[127:39] = reserved;
    return flit;
  endfunction

  // SHADOW MEMORY
  class memory_model;
    logic [127:0] data [LINES][HISTORY];      // ring of versions, newest at head
    longint       written [LINES][HISTORY];   // transfer edge of each version
    int           head [LINES];
    int           versions [LINES];
    bit           uncertain [LINES];          // the newest write may have been lost to a reset

    function new();
      clear();
    endfunction

    function void clear();
      for (int l = 0; l < LINES; l++) begin
        head[l] = 0;
        versions[l] = 0;
        uncertain[l] = 0;
      end
    endfunction

    function int slot(int line, int version);
      return (head[line] - version + HISTORY) % HISTORY;
    endfunction

    function void write(int line, logic [127:0] value, longint edge_index);
      head[line] = (head[line] + 1) % HISTORY;
      data[line][head[line]] = value;
      written[line][head[line]] = edge_index;
      if (versions[line] < HISTORY) versions[line]++;
      uncertain[line] = 0;
    endfunction

    function void mark_uncertain(int line);
      if (versions[line] > 0) uncertain[line] = 1;
    endfunction

    // Readable when every value it may hold was written by the bench
    function bit known(int line);
      return versions[line] > 0 && !(uncertain[line] && versions[line] < 2);
    endfunction

    function logic [127:0] current(int line);
      return data[line][head[line]];
    endfunction

    // The version before the newest, which a local read may also return after a reset
    function logic [127:0] previous(int line);
      return versions[line] > 1 ? data[line][slot(line, 1)] : data[line][head[line]];
    endfunction

    function string describe(int line);
      string text;
      text = $sformatf("line %0d, newest first:", line);
      if (uncertain[line]) text = {text, " (uncertain)"};
      for (int v = 0; v < versions[line] && v < 6; v++)
        text = {text, $sformatf(" %h at %0d", data[line][slot(line, v)], written[line][slot(line, v)])};
      return text;
    endfunction

    // Whether some version that stood between the get's transfer and now matches the masked words
    function bit remote_match(int line, logic [3:0] word_mask, logic [127:0] value, longint t_request,
                              longint t_now);
      logic [127:0] mask;
      mask = '0;
      for (int w = 0; w < 4; w++) if (word_mask[w]) mask[32*w +: 32] = '1;
      if (!known(line) || $isunknown(value & mask)) return 0;
      for (int v = 0; v < versions[line]; v++) begin
        bit possible;
        possible = written[line][slot(line, v)] <= t_now &&
                   (v == 0 || written[line][slot(line, v - 1)] + WRITE_SLACK >= t_request ||
                    (v == 1 && uncertain[line]));
        if (possible && ((data[line][slot(line, v)] ^ value) & mask) == '0) return 1;
        if (!possible && v > 0) break;
      end
      return 0;
    endfunction
  endclass

  // GET
  class get_record;
    int           part;
    int           source;                     // index inside the partition, tile[4:0]
    logic [6:0]   tile;
    logic [7:0]   tag;
    int           addr;
    int           words;
    int           flits;
    longint       t_request;                  // transfer edge
    longint       t_first;                    // cycle of the first flit
    longint       t_last;
    int           next_index;

    function new(int part, logic [127:0] flit, longint t_request);
      this.part = part;
      tile = flit[REQ_SRC_LSB +: TILE_W];
      source = int'(tile[SRC_W-1:0]);
      tag = flit[REQ_TAG_LSB +: TAG_W];
      addr = int'(flit[REQ_ADDR_LSB +: WORD_ADDR_W]);
      words = int'(flit[REQ_LEN_LSB +: LEN_W]) + 1;
      flits = flits_of(words);
      this.t_request = t_request;
      t_first = -1;
      t_last = -1;
      next_index = 0;
    endfunction

    function string describe();
      return $sformatf("p%0d tile %0d tag %0d addr %0d words %0d (transfer at edge %0d)", part, tile, tag,
                       addr, words, t_request);
    endfunction
  endclass

  // PARTITION
  class part_model;
    int            index;
    memory_model   memory;
    get_record     queue [SOURCES][$];
    get_record     sending;                   // get whose flits are on the link
    get_record     done [$];                  // completed since the bench last looked
    int            credits [SOURCES];         // upper bound of the partition's count
    longint        credit_edge [$];           // recent credits, for the count at a pick
    int            credit_source [$];
    int            fifth_flag;                // expected sticky flags: 0, 1 or 2 for either
    int            overflow_flag;
    longint        gets_accepted;
    longint        gets_dropped;
    longint        gets_completed;
    longint        flits_seen;

    function new(int index, memory_model memory);
      this.index = index;
      this.memory = memory;
      gets_accepted = 0;
      gets_dropped = 0;
      gets_completed = 0;
      flits_seen = 0;
      reset();
    endfunction

    // Partition reset or power cycle: gets in flight, counts and flags are gone
    function void reset();
      for (int s = 0; s < SOURCES; s++) begin
        queue[s].delete();
        credits[s] = 0;
      end
      sending = null;
      credit_edge.delete();
      credit_source.delete();
      fifth_flag = 0;
      overflow_flag = 0;
    endfunction

    function int outstanding(int source);
      return queue[source].size();
    endfunction

    function int total_outstanding();
      int n;
      n = 0;
      for (int s = 0; s < SOURCES; s++) n += queue[s].size();
      return n;
    endfunction

    // A request transfers at edge_index. Returns 0 when the get is dropped as a fifth.
    function bit request(logic [127:0] flit, longint edge_index);
      get_record get;
      get = new(index, flit, edge_index);
      if (queue[get.source].size() >= GETS_PER_SOURCE) begin
        fifth_flag = 1;
        gets_dropped++;
        return 0;
      end
      queue[get.source].push_back(get);
      gets_accepted++;
      return 1;
    endfunction

    // A credit offered at edge_index, counted only where the ret_up that the network sees is 1
    function void credit(int source, longint edge_index, bit up);
      bit exact;
      if (!up) return;

      // The count is exact while no pick of this source can be pending
      exact = queue[source].size() == 0 ||
              (queue[source][0].next_index == 0 && credits[source] < queue[source][0].flits);
      if (credits[source] >= CREDIT_MAX) begin
        if (exact) overflow_flag = 1;
        else if (overflow_flag == 0) overflow_flag = 2;
      end else begin
        credits[source]++;
      end

      credit_edge.push_back(edge_index);
      credit_source.push_back(source);
      while (credit_edge.size() > 0 && credit_edge[0] < edge_index - 4 * PICK_LEAD) begin
        void'(credit_edge.pop_front());
        void'(credit_source.pop_front());
      end
    endfunction

    function int credits_before(int source, longint edge_index);
      int n;
      n = credits[source];
      for (int i = 0; i < credit_edge.size(); i++) begin
        if (credit_source[i] == source && credit_edge[i] > edge_index) n--;
      end
      return n;
    endfunction

    function logic [511:0] expected_payload(get_record get, int flit_index);
      logic [511:0] payload;
      payload = '0;
      for (int j = 0; j < 16; j++) begin
        int w;
        w = 16 * flit_index + j;
        if (w < get.words) begin
          int a;
          a = (get.addr + w) % WORDS;
          payload[32*j +: 32] = memory.current(a / 4)[32*(a % 4) +: 32];
        end
      end
      return payload;
    endfunction

    // Checks one return flit seen in cycle t. Returns an empty string when it is right.
    function string flit(logic [511:0] payload, logic [63:0] hdr, longint t);
      get_record get;
      int source;
      int flit_index;
      source = int'(hdr[HDR_DEST_LSB +: SRC_W]);
      flit_index = int'(hdr[HDR_INDEX_LSB +: FLIT_INDEX_W]);
      flits_seen++;

      if ($isunknown(hdr)) return $sformatf("p%0d header has unknown bits: %h", index, hdr);

      // Order
      if (sending != null) begin
        get = sending;
        if (get.source != source || flit_index != get.next_index)
          return $sformatf("p%0d flit of source %0d index %0d interleaves with %s at index %0d", index, source,
                           flit_index, get.describe(), get.next_index);
      end else begin
        if (queue[source].size() == 0)
          return $sformatf("p%0d flit for source %0d (tag %0d index %0d) with no get outstanding", index,
                           source, hdr[HDR_TAG_LSB +: TAG_W], flit_index);
        get = queue[source][0];
        if (flit_index != 0)
          return $sformatf("p%0d first flit of %s has index %0d", index, get.describe(), flit_index);
        if (credits_before(source, t - PICK_LEAD) < get.flits)
          return $sformatf("p%0d %s started with %0d credits for %0d flits", index, get.describe(),
                           credits_before(source, t - PICK_LEAD), get.flits);
        credits[source] -= get.flits;
        get.t_first = t;
        sending = get;
      end

      // Header
      if (hdr[HDR_DEST_LSB +: TILE_W] !== get.tile)
        return $sformatf("p%0d destination %0d, expected %s", index, hdr[HDR_DEST_LSB +: TILE_W],
                         get.describe());
      if (hdr[HDR_TAG_LSB +: TAG_W] !== get.tag)
        return $sformatf("p%0d tag %0d, expected %s (gets of one source out of order)", index,
                         hdr[HDR_TAG_LSB +: TAG_W], get.describe());
      if (hdr[HDR_LAST_BIT] !== (flit_index == get.flits - 1))
        return $sformatf("p%0d last bit %0d at index %0d of %s", index, hdr[HDR_LAST_BIT], flit_index,
                         get.describe());
      if (hdr[31:21] !== '0) return $sformatf("p%0d header bits [31:21] are %h", index, hdr[31:21]);
      if (hdr[HDR_CRC_LSB +: 32] !== flit_crc(payload, hdr[31:0]))
        return $sformatf("p%0d CRC %h, expected %h, index %0d of %s", index, hdr[HDR_CRC_LSB +: 32],
                         flit_crc(payload, hdr[31:0]), flit_index, get.describe());

      // Payload, line by line
      for (int j = 0; j < 16; ) begin
        int w;
        w = 16 * flit_index + j;
        if (w >= get.words) begin
          if (payload[32*j +: 32] !== '0)
            return $sformatf("p%0d word %0d of index %0d is %h past the end of %s", index, j, flit_index,
                             payload[32*j +: 32], get.describe());
          j++;
        end else begin
          int a;
          int line;
          logic [3:0] mask;
          logic [127:0] value;
          a = (get.addr + w) % WORDS;
          line = a / 4;
          mask = '0;
          value = '0;
          while (j < 16 && 16 * flit_index + j < get.words && ((get.addr + 16 * flit_index + j) % WORDS) / 4 == line)
          begin
            a = (get.addr + 16 * flit_index + j) % WORDS;
            mask[a % 4] = 1;
            value[32*(a % 4) +: 32] = payload[32*j +: 32];
            j++;
          end
          if (!memory.remote_match(line, mask, value, get.t_request, t))
            return $sformatf("p%0d words %b read %h, index %0d of %s; %s", index, mask, value, flit_index,
                             get.describe(), memory.describe(line));
        end
      end

      get.next_index++;
      if (get.next_index == get.flits) begin
        get.t_last = t;
        void'(queue[source].pop_front());
        sending = null;
        gets_completed++;
        done.push_back(get);
      end
      return "";
    endfunction

    // Whether PART_STATUS bits agree with the expected sticky flags
    function bit flags_match(bit fifth, bit overflow);
      return (fifth_flag == 2 || fifth == fifth_flag[0]) && (overflow_flag == 2 || overflow == overflow_flag[0]);
    endfunction
  endclass

  // NETWORK
  // Return buffers of one partition's sources, and the credit rule that refills them.
  class network_model;
    localparam int FLIGHT = 3;                // cycles from the port to the buffer

    int      capacity [SOURCES];
    int      occupied [SOURCES];
    int      granted [SOURCES];               // credits at the partition, not yet used
    int      flying [SOURCES];
    int      hold [SOURCES];                  // 1 keeps the buffer full, 0 frees at once
    int      free_interval [SOURCES];         // cycles between frees when not 0
    bit      unmanaged [SOURCES];             // credits come from the test alone
    longint  last_free [SOURCES];
    int      tokens [$];                      // sources with a credit to send
    longint  flight_due [$];
    int      flight_source [$];
    bit      link_up;

    function new(int capacity_all = 48);
      for (int s = 0; s < SOURCES; s++) begin
        capacity[s] = capacity_all;
        occupied[s] = 0;
        granted[s] = 0;
        flying[s] = 0;
        hold[s] = 0;
        free_interval[s] = 0;
        last_free[s] = 0;
        unmanaged[s] = 0;
      end
      link_up = 0;
    endfunction

    function int free_slots(int source);
      return capacity[source] - occupied[source] - flying[source] - granted[source];
    endfunction

    // One cycle: ret_up and a flit as seen in cycle t
    function string cycle(bit up, bit valid, int source, longint t);
      // Free slots are granted in rounds of eight credits a source
      if (up && !link_up) begin
        int left [SOURCES];
        bit more;
        for (int s = 0; s < SOURCES; s++) left[s] = unmanaged[s] ? 0 : capacity[s] - occupied[s] - flying[s];
        do begin
          more = 0;
          for (int s = 0; s < SOURCES; s++) begin
            for (int n = 0; n < 8 && left[s] > 0; n++) begin
              tokens.push_back(s);
              left[s]--;
            end
            if (left[s] > 0) more = 1;
          end
        end while (more);
      end
      if (!up && link_up) begin
        tokens.delete();
        for (int s = 0; s < SOURCES; s++) granted[s] = 0;
      end
      link_up = up;

      if (valid && !unmanaged[source]) begin
        if (granted[source] == 0 && up)
          return $sformatf("flit for source %0d beyond the credits that the network granted", source);
        if (granted[source] > 0) granted[source]--;
        flying[source]++;
        flight_due.push_back(t + FLIGHT);
        flight_source.push_back(source);
      end
      while (flight_due.size() > 0 && flight_due[0] <= t) begin
        int s;
        s = flight_source.pop_front();
        void'(flight_due.pop_front());
        flying[s]--;
        occupied[s]++;
        if (occupied[s] > capacity[s]) return $sformatf("return buffer of source %0d overflows", s);
      end

      for (int s = 0; s < SOURCES; s++) begin
        bit free_one;
        free_one = 0;
        if (occupied[s] > 0 && !hold[s]) begin
          if (free_interval[s] == 0) free_one = 1;
          else if (t - last_free[s] >= free_interval[s]) free_one = 1;
        end
        while (free_one) begin
          occupied[s]--;
          last_free[s] = t;
          if (link_up) tokens.push_back(s);
          free_one = free_interval[s] == 0 && occupied[s] > 0;
        end
      end
      return "";
    endfunction

    // The credit to send at the next edge, or -1
    function int next_credit();
      int s;
      if (!link_up || tokens.size() == 0) return -1;
      s = tokens.pop_front();
      granted[s]++;
      return s;
    endfunction

    // More slots for a source on a live link
    function void grow(int source, int slots);
      capacity[source] += slots;
      if (link_up) repeat (slots) tokens.push_back(source);
    endfunction
  endclass

endpackage
