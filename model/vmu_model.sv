// Reference model of the Yarrow-VMU scratchpad
package vmu_model;

  localparam int WORDS = 4096;
  localparam int STREAM_ROWS = 1024;

  // A word whose order against another access is free can hold several
  // values. Past this many we give up and accept anything at that word.
  localparam int MAX_VALUES = 16;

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

    function new(int lane_index, bit [11:0] address, bit write, bit [63:0] data, bit [7:0] enables, bit [2:0] tag_value);
      lane = lane_index;
      addr = address;
      we = write;
      wdata = data;
      be = enables;
      tag = tag_value;
      delay = 0;
      accepted_at = -1;
    endfunction

    function string text();
      if (we) return $sformatf("lane %0d store tag %0d addr %03h be %02h data %016h", lane, tag, addr, be, wdata);
      return $sformatf("lane %0d load tag %0d addr %03h", lane, tag, addr);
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

    // expected response: OKAY, SLVERR, or either when the power state is not known
    bit allow_okay;
    bit allow_slverr;

    // Words that another access races freely get their other legal values here.
    word_values alternative[int];

    bit done;
    bit dropped;
    bit [1:0] resp;
    longint address_edge;
    longint end_edge;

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
    word_values image[WORDS];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int a = 0; a < WORDS; a++) image[a] = new(1'b1);
    endfunction

    function void forget(int addr);
      image[addr] = new(1'b1);
    endfunction

    function word_values read(int addr);
      return image[addr].copy();
    endfunction

    function void write(int addr, bit [63:0] data, bit [7:0] be);
      image[addr] = image[addr].stored(data, be);
    endfunction

    // a write that may or may not have taken effect
    function void write_either(int addr, bit [63:0] data, bit [7:0] be);
      word_values after;
      after = image[addr].stored(data, be);
      image[addr].join_with(after);
    endfunction

    // Requests accepted at one edge by different lanes are unordered, so a
    // word that several of them touch may end in any order of their stores,
    // and a load among them may see any prefix of any such order.
    function void accept_requests(lane_request batch[$]);
      bit [11:0] seen[$];
      foreach (batch[i]) begin
        bit [11:0] addr;
        lane_request stores[$];
        lane_request loads[$];
        word_values old_values;
        word_values visible;
        word_values final_values;
        int order[$];

        addr = batch[i].addr;
        if (addr inside {seen}) continue;
        seen.push_back(addr);
        foreach (batch[j]) begin
          if (batch[j].addr != addr) continue;
          if (batch[j].we) stores.push_back(batch[j]);
          else loads.push_back(batch[j]);
        end

        old_values = image[addr].copy();
        visible = old_values.copy();
        final_values = new(1'b0);
        order.delete();
        permute(stores, order, old_values, visible, final_values);
        if (stores.size() == 0) final_values = old_values.copy();
        foreach (loads[k]) loads[k].expected = visible.copy();
        image[addr] = final_values;
      end
    endfunction

    function void permute(lane_request stores[$], int order[$], word_values current,
                          word_values visible, word_values final_values);
      if (order.size() == stores.size()) begin
        if (stores.size() > 0) final_values.join_with(current);
        return;
      end
      foreach (stores[s]) begin
        word_values next;
        int longer[$];
        if (s inside {order}) continue;
        next = current.stored(stores[s].wdata, stores[s].be);
        visible.join_with(next);
        longer = order;
        longer.push_back(s);
        permute(stores, longer, next, visible, final_values);
      end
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
          expected.push_back(element);
        end
      end
    endfunction

    function void vector_store(vector_command command);
      for (int r = 0; r < command.rows(); r++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (command.mask[lane]) write(command.address(r, lane), command.element(r, lane), 8'hff);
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
