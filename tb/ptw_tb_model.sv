// Chitral-PTW reference model
package ptw_tb_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 6;

  // completion status
  localparam int STATUS_OK = 0;
  localparam int STATUS_TRANSLATION = 1;
  localparam int STATUS_PERMISSION = 2;
  localparam int STATUS_READ_ERROR = 3;

  // walk results
  localparam int WALK_FOUND = 0;
  localparam int WALK_TRANSLATION = 1;
  localparam int WALK_READ_ERROR = 2;

  // invalidation kinds
  localparam int INVALIDATE_ALL = 1;
  localparam int INVALIDATE_DOMAIN = 2;
  localparam int INVALIDATE_PAGE = 3;

  // bounds
  localparam int HIT_LATENCY_LIMIT = 8;
  localparam int CHAIN_GAP_LIMIT = 7;
  localparam int WALK_COMPLETION_LIMIT = 40;
  // edges from a reset pin to the logic that it resets
  localparam int SLICE_RESET_EDGE = 5;
  localparam int SPINE_RESET_EDGE = 3;
  localparam int REGISTER_RESET_EDGE = 3;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_TABLE_BASE_LO = 16'h0008;
  localparam bit [15:0] REG_TABLE_BASE_HI = 16'h000C;
  localparam bit [15:0] REG_BUCKET_BITS = 16'h0010;
  localparam bit [15:0] REG_CHAIN_LIMIT = 16'h0014;
  localparam bit [15:0] REG_CONFIG_APPLY = 16'h0018;
  localparam bit [15:0] REG_INV_DOMAIN = 16'h0020;
  localparam bit [15:0] REG_INV_PAGE_LO = 16'h0024;
  localparam bit [15:0] REG_INV_PAGE_HI = 16'h0028;
  localparam bit [15:0] REG_INV_COMMAND = 16'h002C;
  localparam bit [15:0] REG_COUNTER_CLEAR = 16'h0030;
  localparam bit [15:0] REG_EVENT_COUNT = 16'h0100;
  localparam bit [31:0] ID_VALUE = 32'h5054_0001;

  // event counter indices
  localparam int EVENT_HIT = 0;
  localparam int EVENT_MISS = 1;
  localparam int EVENT_MERGE = 2;
  localparam int EVENT_FAULT = 3;
  localparam int EVENT_PARITY = 4;

  typedef bit [67:0] key_t;

  typedef struct packed {
    bit [1:0]  kind;
    bit [39:0] physical;
    bit [2:0]  perm;
  } walk_result_t;

  typedef struct {
    key_t     key;
    bit [2:0] perm;
    bit [9:0] tag;
  } request_t;

  typedef struct {
    key_t     key;
    bit [2:0] perm;
    longint   accept_edge;
    bit       sure_hit;
    bit       late_reported;
  } outstanding_t;

  typedef struct {
    int     kind;
    key_t   key;
    int     version;
    longint accept_from;
    longint complete_from;
    int     command;
  } retirement_t;

  function automatic key_t make_key(bit [15:0] domain, bit [51:0] page);
    return {domain, page};
  endfunction

  function automatic bit [15:0] key_domain(key_t key);
    return key[67:52];
  endfunction

  function automatic bit [51:0] key_page(key_t key);
    return key[51:0];
  endfunction

  function automatic bit [7:0] key_set(key_t key);
    return key[7:0];
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("%04h:%013h", key[67:52], key[51:0]);
  endfunction

  function automatic bit [19:0] hash(key_t key);
    bit [51:0] page;
    bit [15:0] domain;
    page = key[51:0];
    domain = key[67:52];
    return page[19:0] ^ page[39:20] ^ {8'h00, page[51:40]} ^ {domain, 4'h0} ^ {4'h0, domain};
  endfunction

  function automatic bit covers(int kind, key_t scope, key_t key);
    case (kind)
      INVALIDATE_ALL: return 1'b1;
      INVALIDATE_DOMAIN: return scope[67:52] == key[67:52];
      INVALIDATE_PAGE: return scope == key;
      default: return 1'b0;
    endcase
  endfunction

  // Pseudo-random numbers, repeatable in every simulator
  class ptw_tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // One version of the in-memory table and the configuration that reads it
  class ptw_tb_table;
    bit [255:0]   line[bit [46:0]];
    bit           error_line[bit [46:0]];
    bit [46:0]    base;
    int           bucket_bits;
    int           chain_limit;
    walk_result_t memo[key_t];

    function new();
      base = 0;
      bucket_bits = 10;
      chain_limit = 16;
    endfunction

    function ptw_tb_table clone();
      ptw_tb_table copy;
      copy = new();
      copy.line = line;
      copy.error_line = error_line;
      copy.base = base;
      copy.bucket_bits = bucket_bits;
      copy.chain_limit = chain_limit;
      return copy;
    endfunction

    function int effective_bits();
      if (bucket_bits < 4)
        return 4;
      if (bucket_bits > 20)
        return 20;
      return bucket_bits;
    endfunction

    function int effective_limit();
      return chain_limit == 0 ? 256 : chain_limit;
    endfunction

    function bit [19:0] bucket(key_t key);
      bit [19:0] mask;
      mask = 20'((32'd1 << effective_bits()) - 1);
      return hash(key) & mask;
    endfunction

    function bit [46:0] head_line(bit [19:0] bucket_index);
      return base + 47'(bucket_index >> 2);
    endfunction

    function bit [255:0] read(bit [46:0] address);
      if (line.exists(address))
        return line[address];
      return '0;
    endfunction

    function bit [51:0] head(bit [19:0] bucket_index);
      bit [255:0] data;
      bit [63:0] word;
      data = read(head_line(bucket_index));
      word = data[64 * bucket_index[1:0] +: 64];
      return {word[51:5], 5'b0};
    endfunction

    function void set_head(bit [19:0] bucket_index, bit [51:0] entry, bit [63:0] junk);
      bit [255:0] data;
      bit [63:0] word;
      data = read(head_line(bucket_index));
      word = '0;
      // an empty bucket keeps an all-zero word
      if (entry[51:5] != 0)
        word = {junk[63:52], entry[51:5], junk[4:0]};
      data[64 * bucket_index[1:0] +: 64] = word;
      line[head_line(bucket_index)] = data;
    endfunction

    function bit [51:0] next_of(bit [51:0] entry);
      bit [255:0] data;
      data = read(entry[51:5]);
      return {data[243:197], 5'b0};
    endfunction

    function void set_next(bit [51:0] entry, bit [51:0] next, bit [4:0] junk);
      bit [255:0] data;
      data = read(entry[51:5]);
      data[243:192] = next[51:5] == 0 ? 52'h0 : {next[51:5], junk};
      line[entry[51:5]] = data;
    endfunction

    function void write_entry(bit [51:0] entry, key_t key, bit [39:0] physical, bit [2:0] perm, bit valid,
                              bit [255:0] junk);
      bit [255:0] data;
      data = junk;
      data[0] = valid;
      data[3:1] = perm;
      data[31:16] = key[67:52];
      data[83:32] = key[51:0];
      data[167:128] = physical;
      data[243:192] = 52'h0;
      line[entry[51:5]] = data;
    endfunction

    // entries of a bucket, head first
    function void chain(bit [19:0] bucket_index, ref bit [51:0] entries[$]);
      bit [51:0] entry;
      entries.delete();
      entry = head(bucket_index);
      while (entry != 0 && entries.size() < 4096) begin
        entries.push_back(entry);
        entry = next_of(entry);
      end
    endfunction

    function walk_result_t walk(key_t key);
      walk_result_t result;
      bit [19:0] bucket_index;
      bit [51:0] entry;
      bit [255:0] data;
      int count;
      if (memo.exists(key))
        return memo[key];
      result = '0;
      result.kind = 2'(WALK_TRANSLATION);
      bucket_index = bucket(key);
      count = 0;
      if (error_line.exists(head_line(bucket_index))) begin
        result.kind = 2'(WALK_READ_ERROR);
      end else begin
        entry = head(bucket_index);
        while (entry != 0) begin
          if (error_line.exists(entry[51:5])) begin
            result.kind = 2'(WALK_READ_ERROR);
            break;
          end
          data = read(entry[51:5]);
          count++;
          if (data[0] && data[31:16] == key[67:52] && data[83:32] == key[51:0]) begin
            result.kind = 2'(WALK_FOUND);
            result.physical = data[167:128];
            result.perm = data[3:1];
            break;
          end
          if (count >= effective_limit())
            break;
          entry = {data[243:197], 5'b0};
        end
      end
      memo[key] = result;
      return result;
    endfunction
  endclass

  // Table versions, their retirement, and the expected completions
  class ptw_tb_model;
    ptw_tb_table versions[$];
    retirement_t retirements[$];
    int          floor_all;
    bit [51:0]   next_entry;
    bit          entry_lines[bit [46:0]];
    ptw_tb_random rng;

    function new(ptw_tb_random generator);
      ptw_tb_table first;
      rng = generator;
      first = new();
      versions.push_back(first);
      floor_all = 0;
      next_entry = 52'hA_5C00_0000_0000;
    endfunction

    function ptw_tb_table current();
      return versions[versions.size() - 1];
    endfunction

    function int latest();
      return versions.size() - 1;
    endfunction

    function ptw_tb_table change();
      ptw_tb_table copy;
      copy = current().clone();
      versions.push_back(copy);
      return copy;
    endfunction

    // Versions before this one can no longer be seen by any completion
    function void retire_all(int version);
      if (version > floor_all)
        floor_all = version;
    endfunction

    // Versions before this one are retired for requests accepted from one at_edge and completions from another
    function void retire(int command, int kind, key_t scope, int version, longint accept_from, longint complete_from);
      retirement_t record;
      record.kind = kind;
      record.key = scope;
      record.version = version;
      record.accept_from = accept_from;
      record.complete_from = complete_from;
      record.command = command;
      retirements.push_back(record);
    endfunction

    function void complete_from(int command, longint at_edge);
      foreach (retirements[i])
        if (retirements[i].command == command)
          retirements[i].complete_from = at_edge;
    endfunction

    function void withdraw(int command);
      for (int i = retirements.size() - 1; i >= 0; i--)
        if (retirements[i].command == command)
          retirements.delete(i);
    endfunction

    function int lower_bound(key_t key, longint accept_edge, longint complete_edge);
      int bound;
      bound = floor_all;
      foreach (retirements[i])
        if (retirements[i].version > bound && covers(retirements[i].kind, retirements[i].key, key)
            && (accept_edge >= retirements[i].accept_from || complete_edge >= retirements[i].complete_from))
          bound = retirements[i].version;
      return bound;
    endfunction

    function bit [51:0] allocate_entry();
      bit [51:0] entry;
      entry = next_entry;
      next_entry = next_entry + 52'h20;
      entry_lines[entry[51:5]] = 1'b1;
      return entry;
    endfunction

    // Put a new entry into its bucket's chain at a position (0 is the head, -1 the tail)
    function bit [51:0] add_entry(ptw_tb_table table_version, key_t key, bit [39:0] physical, bit [2:0] perm,
                                  int position, bit valid = 1'b1);
      bit [51:0] entries[$];
      bit [51:0] entry;
      bit [19:0] bucket_index;
      bucket_index = table_version.bucket(key);
      entry = allocate_entry();
      table_version.write_entry(entry, key, physical, perm, valid, rng.wide());
      table_version.chain(bucket_index, entries);
      if (position < 0 || position > entries.size())
        position = entries.size();
      entries.insert(position, entry);
      link(table_version, bucket_index, entries);
      return entry;
    endfunction

    function void link(ptw_tb_table table_version, bit [19:0] bucket_index, ref bit [51:0] entries[$]);
      if (entries.size() == 0) begin
        table_version.set_head(bucket_index, 52'h0, 64'h0);
        return;
      end
      table_version.set_head(bucket_index, entries[0], rng.next());
      for (int i = 0; i < entries.size(); i++)
        table_version.set_next(entries[i], i + 1 < entries.size() ? entries[i + 1] : 52'h0, 5'(rng.next()));
    endfunction

    // Take a key's entries out of its chain
    function void remove_key(ptw_tb_table table_version, key_t key);
      bit [51:0] entries[$];
      bit [51:0] kept[$];
      bit [255:0] data;
      bit [19:0] bucket_index;
      bucket_index = table_version.bucket(key);
      table_version.chain(bucket_index, entries);
      foreach (entries[i]) begin
        data = table_version.read(entries[i][51:5]);
        if (!(data[31:16] == key[67:52] && data[83:32] == key[51:0]))
          kept.push_back(entries[i]);
      end
      link(table_version, bucket_index, kept);
    endfunction

    // Rewrite the physical page and permissions of a key's entries in place
    function void rewrite_key(ptw_tb_table table_version, key_t key, bit [39:0] physical, bit [2:0] perm);
      bit [51:0] entries[$];
      bit [255:0] data;
      table_version.chain(table_version.bucket(key), entries);
      foreach (entries[i]) begin
        data = table_version.read(entries[i][51:5]);
        if (data[31:16] == key[67:52] && data[83:32] == key[51:0]) begin
          data[167:128] = physical;
          data[3:1] = perm;
          table_version.line[entries[i][51:5]] = data;
        end
      end
    endfunction

    function void expected(walk_result_t result, bit [2:0] perm, output bit [1:0] status, output bit [39:0] physical);
      status = 2'(STATUS_TRANSLATION);
      physical = 40'h0;
      if (result.kind == WALK_READ_ERROR) begin
        status = 2'(STATUS_READ_ERROR);
      end else if (result.kind == WALK_FOUND) begin
        if ((perm & ~result.perm) != 3'b000) begin
          status = 2'(STATUS_PERMISSION);
        end else begin
          status = 2'(STATUS_OK);
          physical = result.physical;
        end
      end
    endfunction

    // A completion is right when some version since the key's last retirement gives it
    function bit check(key_t key, bit [2:0] perm, bit [1:0] status, bit [39:0] physical, longint accept_edge,
                       longint complete_edge, output string wanted);
      bit [1:0] want_status;
      bit [39:0] want_physical;
      int bound;
      bound = lower_bound(key, accept_edge, complete_edge);
      for (int v = bound; v <= latest(); v++) begin
        expected(versions[v].walk(key), perm, want_status, want_physical);
        if (want_status == status && want_physical == physical)
          return 1'b1;
      end
      wanted = "";
      for (int v = bound; v <= latest(); v++) begin
        expected(versions[v].walk(key), perm, want_status, want_physical);
        wanted = {wanted, $sformatf(" v%0d:status %0d page %010h", v, want_status, want_physical)};
      end
      return 1'b0;
    endfunction

    // The result that the latest version gives
    function walk_result_t now(key_t key);
      return current().walk(key);
    endfunction
  endclass

endpackage
