// Reference model of the Yarrow-VMU scratchpad
package vmu_model;

  localparam int WORDS = 4096;
  localparam int STREAM_ROWS = 1024;

  // A word whose order against another access is free can hold several
  // values. Past this many we give up and accept anything at that word.
  localparam int MAX_VALUES = 16;

  // the same for the sets of a word's open lane stores that may have landed
  localparam int MAX_LANDINGS = 4096;

  function automatic bit [63:0] merge_bytes(bit [63:0] old_value, bit [63:0] data, bit [7:0] be);
    bit [63:0] result;
    result = old_value;
    for (int b = 0; b < 8; b++) begin
      if (be[b]) result[8 * b +: 8] = data[8 * b +: 8];
    end
    return result;
  endfunction

  // legal values of one doubleword
  class word_values;
    bit any;
    bit [63:0] values[$];

    function new(bit any_value = 1'b1);
      any = any_value;
    endfunction

    static function word_values exactly(bit [63:0] value);
      word_values result;
      result = new(1'b0);
      result.values.push_back(value);
      return result;
    endfunction

    function word_values copy();
      word_values result;
      result = new(any);
      result.values = values;
      return result;
    endfunction

    function bit allows(bit [63:0] value);
      if (any) return 1'b1;
      foreach (values[i]) begin
        if (values[i] == value) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void add(bit [63:0] value);
      if (any) return;
      foreach (values[i]) begin
        if (values[i] == value) return;
      end
      values.push_back(value);
      if (values.size() > MAX_VALUES) begin
        any = 1'b1;
        values.delete();
      end
    endfunction

    function void join_with(word_values other);
      if (other.any) begin
        any = 1'b1;
        values.delete();
        return;
      end
      foreach (other.values[i]) add(other.values[i]);
    endfunction

    // the word after a store of these bytes
    function word_values stored(bit [63:0] data, bit [7:0] be);
      word_values result;
      if (be == 8'hff) return exactly(data);
      if (be == 8'h00) return copy();
      result = new(any);
      foreach (values[i]) result.add(merge_bytes(values[i], data, be));
      return result;
    endfunction

    function string text();
      string result;
      if (any) return "any";
      result = "";
      foreach (values[i]) begin
        result = {result, (i == 0) ? "" : " or ", $sformatf("%016h", values[i])};
      end
      return result;
    endfunction
  endclass

  // one microthread request as accepted at a lane port
  class lane_request;
    int lane;
    bit [11:0] addr;
    bit [63:0] wdata;
    bit [7:0] be;
    bit we;
    bit [2:0] tag;
    int delay;
    longint accepted_at;
    word_values expected;
    bit answered;
    bit [63:0] response;

    function new(int lane_index, bit [11:0] address, bit write, bit [63:0] data, bit [7:0] enables, bit [2:0] tag_value);
      lane = lane_index;
      addr = address;
      we = write;
      wdata = data;
      be = enables;
      tag = tag_value;
      delay = 0;
      accepted_at = -1;
      answered = 1'b0;
      response = '0;
    endfunction

    function bit same_thread(lane_request other);
      return lane == other.lane && tag == other.tag;
    endfunction

    function string text();
      if (we) return $sformatf("lane %0d store tag %0d addr %03h be %02h data %016h", lane, tag, addr, be, wdata);
      return $sformatf("lane %0d load tag %0d addr %03h", lane, tag, addr);
    endfunction
  endclass

  // The values of one word after each set of its open lane stores that may
  // have landed. The stores of one lane and tag form a chain that lands in
  // acceptance order. A store's epoch counts the vector loads of the word
  // accepted before it, and it lands after every store of a lower epoch.
  // A set is indexed by how many stores of each chain it holds, with chain
  // j counting in steps of stride[j].
  class store_landings;
    int chain_key[$];
    int chain_length[$];
    int stride[$];
    lane_request member[int];
    int member_epoch[int];
    word_values values[];
    bit too_many;

    function new(word_values base, lane_request stores[$], int epochs[$]);
      int states;
      foreach (stores[i]) begin
        int key;
        int chain;
        key = 8 * stores[i].lane + int'(stores[i].tag);
        chain = -1;
        foreach (chain_key[j]) begin
          if (chain_key[j] == key) chain = j;
        end
        if (chain < 0) begin
          chain_key.push_back(key);
          chain_length.push_back(0);
          chain = chain_key.size() - 1;
        end
        member[slot(chain, chain_length[chain])] = stores[i];
        member_epoch[slot(chain, chain_length[chain])] = epochs[i];
        chain_length[chain]++;
      end

      states = 1;
      too_many = 1'b0;
      foreach (chain_length[j]) begin
        stride.push_back(states);
        states *= chain_length[j] + 1;
        if (states > MAX_LANDINGS) begin
          too_many = 1'b1;
          return;
        end
      end

      // Each set is built from the sets one store smaller whose missing
      // store may land last, which is one with the latest epoch in the set.
      values = new[states];
      values[0] = base.copy();
      for (int index = 1; index < states; index++) begin
        int latest;
        word_values landed;
        if (!possible(index)) continue;
        latest = latest_epoch(index);
        landed = new(1'b0);
        foreach (chain_length[j]) begin
          int held;
          lane_request last;
          held = position(index, j);
          if (held == 0 || member_epoch[slot(j, held - 1)] != latest) continue;
          last = member[slot(j, held - 1)];
          landed.join_with(values[index - stride[j]].stored(last.wdata, last.be));
        end
        values[index] = landed;
      end
    endfunction

    static function int slot(int chain, int position);
      return 4096 * chain + position;
    endfunction

    function int position(int index, int chain);
      return (index / stride[chain]) % (chain_length[chain] + 1);
    endfunction

    function int latest_epoch(int index);
      int latest;
      latest = -1;
      foreach (chain_length[j]) begin
        int held;
        held = position(index, j);
        if (held > 0 && member_epoch[slot(j, held - 1)] > latest) latest = member_epoch[slot(j, held - 1)];
      end
      return latest;
    endfunction

    // no store in the set is younger than a vector load that a missing store is older than
    function bit possible(int index);
      int latest;
      latest = latest_epoch(index);
      foreach (chain_length[j]) begin
        int held;
        held = position(index, j);
        if (held < chain_length[j] && member_epoch[slot(j, held)] < latest) return 1'b0;
      end
      return 1'b1;
    endfunction

    // every open store landed
    function word_values all_landed();
      word_values unknown;
      if (too_many) begin
        unknown = new(1'b1);
        return unknown;
      end
      return values[values.size() - 1];
    endfunction

    // A lane load sees its own lane and tag's older stores and no younger
    // ones, and any set of the other stores that may have landed.
    function word_values seen_by(lane_request load);
      word_values result;
      int own;
      int older;
      result = new(1'b1);
      if (too_many) return result;
      own = -1;
      foreach (chain_key[j]) begin
        if (chain_key[j] == 8 * load.lane + int'(load.tag)) own = j;
      end
      older = 0;
      if (own >= 0) begin
        while (older < chain_length[own] && member[slot(own, older)].accepted_at < load.accepted_at) older++;
      end
      result = new(1'b0);
      foreach (values[index]) begin
        if (values[index] == null) continue;
        if (own >= 0 && position(index, own) != older) continue;
        result.join_with(values[index]);
      end
      return result;
    endfunction
  endclass

  // one vector command
  class vector_command;
    bit store;
    bit [9:0] row;
    bit [9:0] count;
    bit [3:0] mask;
    bit [63:0] data[$];
    int delay;
    longint accepted_at;

    function new(bit is_store, bit [9:0] first_row, bit [9:0] rows_minus_one, bit [3:0] lane_mask);
      store = is_store;
      row = first_row;
      count = rows_minus_one;
      mask = lane_mask;
      delay = 0;
      accepted_at = -1;
    endfunction

    function int rows();
      return int'(count) + 1;
    endfunction

    // element of row r for lane n, in the order the lanes give them
    function bit [63:0] element(int r, int lane);
      return data[4 * r + lane];
    endfunction

    function bit [11:0] address(int r, int lane);
      bit [9:0] stream_row;
      stream_row = 10'(int'(row) + r);
      return {stream_row, 2'(lane)};
    endfunction
  endclass

  // one vector load element that a lane must get
  class stream_element;
    int lane;
    bit [11:0] addr;
    longint command_edge;
    word_values expected;
  endclass

  // AXI4 response codes
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // one AXI4 burst and what it must get back
  class axi_burst;
    bit write;
    bit [3:0] id;
    bit [14:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] kind;
    bit [127:0] data[$];
    bit [15:0] strb[$];
    bit [127:0] rdata[$];

    // cycles with wvalid low before each beat, or empty for random gaps
    int gap_before[$];

    // expected response: OKAY, SLVERR, or either when the power state is not known
    bit allow_okay;
    bit allow_slverr;

    // Words that another access races freely get their other legal values here.
    word_values alternative[int];

    // cycles with rready low before the given beat, and whether R must then
    // keep one beat a cycle
    int rready_low[int];
    bit check_rate;

    bit done;
    bit dropped;
    bit [1:0] resp;
    longint address_edge;
    longint end_edge;
    longint last_w_edge;
    longint r_edges[$];

    function new(bit is_write, bit [3:0] burst_id, bit [14:0] byte_addr, int beats);
      write = is_write;
      id = burst_id;
      addr = byte_addr;
      len = 8'(beats - 1);
      size = 3'd4;
      kind = 2'd1;
      allow_okay = 1'b1;
      allow_slverr = 1'b0;
      done = 1'b0;
      dropped = 1'b0;
      address_edge = -1;
      end_edge = -1;
      last_w_edge = -1;
      check_rate = 1'b0;
    endfunction

    function int beats();
      return int'(len) + 1;
    endfunction

    function bit supported();
      return kind == 2'd1 && size == 3'd4;
    endfunction

    function string text();
      return $sformatf("AXI4 %s id %0d addr %04h len %0d size %0d burst %0d",
                       write ? "write" : "read", id, addr, len, size, kind);
    endfunction
  endclass

  // one register port transaction
  class register_access;
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    bit [31:0] rdata;
    bit [1:0] resp;
    bit completed;
    bit done;
    int epoch;  // the register port's reset count when the access was asked for
  endclass

  class vmu_model;
    // values before the open lane stores
    word_values image[WORDS];

    // Lane stores to each word since its last vector store, with the number
    // of vector loads of the word accepted before each, and the lane loads
    // that a younger store of another lane or tag may still reach.
    lane_request open_stores[WORDS][$];
    int store_epoch[WORDS][$];
    int epoch[WORDS];
    lane_request open_loads[WORDS][$];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int a = 0; a < WORDS; a++) forget(a);
    endfunction

    function void forget(int addr);
      image[addr] = new(1'b1);
      foreach (open_loads[addr][i]) open_loads[addr][i].expected = new(1'b1);
      open_loads[addr].delete();
      open_stores[addr].delete();
      store_epoch[addr].delete();
      epoch[addr] = 0;
    endfunction

    function store_landings landings(int addr);
      store_landings landing;
      landing = new(image[addr], open_stores[addr], store_epoch[addr]);
      return landing;
    endfunction

    function word_values read(int addr);
      store_landings landing;
      landing = landings(addr);
      return landing.all_landed().copy();
    endfunction

    // every open store landed, in any order it may land in
    function void settle(int addr);
      image[addr] = read(addr);
      open_stores[addr].delete();
      store_epoch[addr].delete();
      epoch[addr] = 0;
    endfunction

    function void write(int addr, bit [63:0] data, bit [7:0] be);
      settle(addr);
      image[addr] = image[addr].stored(data, be);
    endfunction

    // a write that may or may not have taken effect
    function void write_either(int addr, bit [63:0] data, bit [7:0] be);
      word_values after;
      settle(addr);
      after = image[addr].stored(data, be);
      image[addr].join_with(after);
    endfunction

    // Lane requests of different lanes or tags land in any order, so every
    // store is kept open until a vector store of its word, and every load
    // until then may see any younger store of another lane or tag.
    function void accept_requests(lane_request batch[$]);
      foreach (batch[i]) begin
        if (batch[i].we) accept_store(batch[i]);
      end
      foreach (batch[i]) begin
        if (!batch[i].we) accept_load(batch[i]);
      end
    endfunction

    function void accept_store(lane_request store);
      int addr;
      lane_request still_open[$];
      store_landings landing;
      addr = store.addr;
      open_stores[addr].push_back(store);
      store_epoch[addr].push_back(epoch[addr]);
      foreach (open_loads[addr][i]) begin
        lane_request load;
        load = open_loads[addr][i];
        if (load.answered) continue;
        still_open.push_back(load);
        if (load.same_thread(store)) continue;
        if (landing == null) landing = landings(addr);
        load.expected.join_with(landing.seen_by(load));
      end
      open_loads[addr] = still_open;
    endfunction

    function void accept_load(lane_request load);
      store_landings landing;
      landing = landings(load.addr);
      load.expected = landing.seen_by(load);
      open_loads[load.addr].push_back(load);
    endfunction

    // vector commands act at their acceptance edge, after the lane requests of that edge
    function void vector_load(vector_command command, ref stream_element expected[$]);
      for (int r = 0; r < command.rows(); r++) begin
        for (int lane = 0; lane < 4; lane++) begin
          stream_element element;
          if (!command.mask[lane]) continue;
          element = new();
          element.lane = lane;
          element.addr = command.address(r, lane);
          element.command_edge = command.accepted_at;
          element.expected = read(element.addr);
          epoch[element.addr]++;
          expected.push_back(element);
        end
      end
    endfunction

    function void vector_store(vector_command command);
      for (int r = 0; r < command.rows(); r++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int addr;
          if (!command.mask[lane]) continue;
          addr = command.address(r, lane);
          image[addr] = word_values::exactly(command.element(r, lane));
          open_stores[addr].delete();
          store_epoch[addr].delete();
          epoch[addr] = 0;
          open_loads[addr].delete();
        end
      end
    endfunction

    // DMA beat k of a burst at byte address b moves two doublewords
    static function int dma_word(bit [14:0] byte_addr, int beat, int half);
      int pair;
      pair = ((int'(byte_addr) >> 4) + beat) % (WORDS / 2);
      return 2 * pair + half;
    endfunction

    function void dma_write(bit [14:0] byte_addr, int beat, bit [127:0] data, bit [15:0] strb);
      write(dma_word(byte_addr, beat, 0), data[63:0], strb[7:0]);
      write(dma_word(byte_addr, beat, 1), data[127:64], strb[15:8]);
    endfunction
  endclass

endpackage
