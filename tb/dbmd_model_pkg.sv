`timescale 1ns/1ps

// Reference model of the Dublino-BMD cluster: documents and query in, rows out
package dbmd_model_pkg;

  typedef bit [7:0] bytes_t[$];
  typedef bit [246:0] node_t;
  typedef bit [255:0] beat_t;

  localparam int MAX_NODES = 64;
  localparam int MAX_COLUMNS = 32;
  localparam int MAX_DEPTH = 8;
  localparam int MAX_DOC_BYTES = 8192;

  // type codes
  localparam int T_DOUBLE = 1;
  localparam int T_STRING = 2;
  localparam int T_MAP = 3;
  localparam int T_ARRAY = 4;
  localparam int T_BINARY = 5;
  localparam int T_BOOL = 6;
  localparam int T_NULL = 7;
  localparam int T_INT32 = 8;
  localparam int T_INT64 = 9;

  // flag bits, bit 232 of the header first
  localparam int F_BAD_TYPE = 0;
  localparam int F_BAD_LENGTH = 1;
  localparam int F_BAD_DEPTH = 2;
  localparam int F_OVERSIZE = 3;
  localparam int F_BANK_UNCORR = 4;
  localparam int F_TRIE_ERROR = 5;
  localparam int F_CORRECTED = 6;
  localparam bit [7:0] FLAGS_KILL = 8'h3F;

  // node word fields
  localparam int N_KLEN = 192;
  localparam int N_CHILD = 200;
  localparam int N_CONT = 206;
  localparam int N_LAST = 212;
  localparam int N_LEAF = 213;
  localparam int N_KIDS = 214;
  localparam int N_COL = 215;

  int key_width = 16;

  // Byte strings

  function automatic bit var_type(int t);
    return t >= T_STRING && t <= T_BINARY;
  endfunction

  function automatic int fixed_size(int t);
    case (t)
      T_DOUBLE: return 8;
      T_BOOL: return 1;
      T_NULL: return 0;
      T_INT32: return 4;
      T_INT64: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic int compare_keys(bytes_t a, bytes_t b);
    int n;
    n = (a.size() < b.size()) ? a.size() : b.size();
    for (int i = 0; i < n; i++) begin
      if (a[i] < b[i]) return -1;
      if (a[i] > b[i]) return 1;
    end
    if (a.size() < b.size()) return -1;
    if (a.size() > b.size()) return 1;
    return 0;
  endfunction

  function automatic bytes_t text(string s);
    bytes_t b;
    for (int i = 0; i < s.len(); i++) b.push_back(s[i]);
    return b;
  endfunction

  function automatic string show_key(bytes_t k);
    string s;
    s = "";
    for (int i = 0; i < k.size() && i < 24; i++) begin
      if (k[i] >= 8'h21 && k[i] <= 8'h7E) s = $sformatf("%s%c", s, k[i]);
      else s = {s, $sformatf("\\x%02h", k[i])};
    end
    if (k.size() > 24) s = {s, $sformatf("...(%0d)", k.size())};
    return s;
  endfunction

  function automatic void put_le32(ref bytes_t d, input longint unsigned v);
    for (int i = 0; i < 4; i++) d.push_back(8'((v >> (8 * i)) & 64'hFF));
  endfunction

  function automatic void append(ref bytes_t d, input bytes_t more);
    foreach (more[i]) d.push_back(more[i]);
  endfunction

  function automatic bytes_t le_bytes(longint unsigned v, int n);
    bytes_t b;
    for (int i = 0; i < n; i++) b.push_back(8'((v >> (8 * i)) & 64'hFF));
    return b;
  endfunction

  // Plain element encoder, value length taken from the value
  function automatic void put_element(ref bytes_t d, input int t, input bytes_t key, input bytes_t value);
    d.push_back(8'(t));
    d.push_back(8'(key.size()));
    if (var_type(t)) put_le32(d, value.size());
    append(d, key);
    append(d, value);
  endfunction

  // Document trees

  class dbmd_elem;
    int etype;
    bytes_t key;
    bytes_t value;
    dbmd_elem kids[$];
    bytes_t stray;
    int type_override = -1;
    int klen_override = -1;
    longint len_override = -1;
    int offset;

    function new(int t, bytes_t k);
      etype = t;
      key = k;
    endfunction
  endclass

  // recursive helpers sit in a class, where the simulator allows recursion
  class dbmd_codec;
    static function void encode_elem(dbmd_elem e, ref bytes_t d);
      bytes_t content;
      longint unsigned len;
      e.offset = d.size();
      d.push_back(8'((e.type_override >= 0) ? e.type_override : e.etype));
      d.push_back(8'((e.klen_override >= 0) ? e.klen_override : e.key.size()));
      if (e.etype == T_MAP) begin
        foreach (e.kids[i]) encode_elem(e.kids[i], content);
        append(content, e.stray);
      end else begin
        content = e.value;
      end
      if (var_type(e.etype)) begin
        len = (e.len_override >= 0) ? e.len_override : content.size();
        put_le32(d, len);
      end
      append(d, e.key);
      // header offsets inside a map are absolute, so the content is encoded again in place
      if (e.etype == T_MAP) begin
        foreach (e.kids[i]) encode_elem(e.kids[i], d);
        append(d, e.stray);
      end else begin
        append(d, content);
      end
    endfunction
  endclass

  function automatic bytes_t encode_doc(dbmd_elem root[$], bytes_t stray);
    bytes_t d;
    foreach (root[i]) dbmd_codec::encode_elem(root[i], d);
    append(d, stray);
    return d;
  endfunction

  // Rows

  class dbmd_row;
    int ncols;
    bit [31:0] null_map;
    bit [4:0] code[MAX_COLUMNS];
    bit [63:0] data[MAX_COLUMNS];
    bit [7:0] flags;
    int unsigned bytes;
    bit [31:0] sequence_number;
    bit [7:0] epoch;

    function new(int n);
      ncols = n;
      null_map = 0;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        code[c] = 0;
        data[c] = 0;
        if (c < n) null_map[c] = 1'b1;
      end
      flags = 0;
      bytes = 0;
      sequence_number = 0;
      epoch = 0;
    endfunction

    function void set_column(int c, int t, bytes_t v, int unsigned offset, longint unsigned len);
      bit [63:0] inline_bytes;
      inline_bytes = 0;
      for (int i = 0; i < v.size() && i < 8; i++) inline_bytes[8 * i +: 8] = v[i];
      null_map[c] = 1'b0;
      data[c] = 0;
      case (t)
        T_DOUBLE: begin code[c] = 5; data[c] = inline_bytes; end
        T_STRING: begin
          if (len <= 8) begin code[c] = 5'(23 + len); data[c] = inline_bytes; end
          else begin code[c] = 8; data[c] = {len[31:0], offset}; end
        end
        T_MAP: begin code[c] = 6; data[c] = {len[31:0], offset}; end
        T_ARRAY: begin code[c] = 7; data[c] = {len[31:0], offset}; end
        T_BINARY: begin
          if (len <= 8) begin code[c] = 5'(10 + len); data[c] = inline_bytes; end
          else begin code[c] = 9; data[c] = {len[31:0], offset}; end
        end
        T_BOOL: begin code[c] = 2; data[c] = inline_bytes[7:0]; end
        T_NULL: begin code[c] = 1; null_map[c] = 1'b1; end
        T_INT32: begin code[c] = 3; data[c] = inline_bytes[31:0]; end
        T_INT64: begin code[c] = 4; data[c] = inline_bytes; end
        default: ;
      endcase
    endfunction

    function void kill_columns();
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        code[c] = 0;
        data[c] = 0;
        null_map[c] = (c < ncols);
      end
    endfunction

    function int beat_count();
      return 1 + (ncols + 3) / 4;
    endfunction

    function beat_t header();
      beat_t h;
      h = 0;
      h[31:0] = null_map;
      for (int c = 0; c < MAX_COLUMNS; c++) h[32 + 5 * c +: 5] = code[c];
      h[223:192] = sequence_number;
      h[231:224] = epoch;
      h[239:232] = flags;
      h[253:240] = 14'(bytes);
      return h;
    endfunction

    function beat_t beat(int b);
      beat_t w;
      if (b == 0) return header();
      w = 0;
      for (int i = 0; i < 4; i++) w[64 * i +: 64] = data[4 * (b - 1) + i];
      return w;
    endfunction
  endclass

  // Queries

  class dbmd_key;
    bytes_t key;
    bit leaf;
    int col;
    dbmd_key kids[$];

    function new(bytes_t k);
      key = k;
      leaf = 0;
      col = 0;
    endfunction

    function dbmd_key child(bytes_t k);
      dbmd_key n;
      foreach (kids[i]) if (compare_keys(kids[i].key, k) == 0) return kids[i];
      n = new(k);
      kids.push_back(n);
      return n;
    endfunction

    // dotted path of ASCII keys
    function dbmd_key add_path(string path, int column);
      dbmd_key n;
      string part;
      n = this;
      part = "";
      for (int i = 0; i <= path.len(); i++) begin
        if (i == path.len() || path[i] == ".") begin
          n = n.child(text(part));
          part = "";
        end else begin
          part = $sformatf("%s%c", part, path[i]);
        end
      end
      n.leaf = 1;
      n.col = column;
      return n;
    endfunction
  endclass

  class dbmd_query;
    node_t node[MAX_NODES];
    int node_count;
    int ncols;
    int width;
    string refusal;
    bit unloaded;
    bit [7:0] forced_flags;

    function new();
      foreach (node[i]) node[i] = 0;
      node_count = 0;
      ncols = 0;
      width = key_width;
      refusal = "";
      unloaded = 0;
      forced_flags = 0;
    endfunction

    // The first chunk is the node itself, the second is at cont and the rest follow
    // it at consecutive addresses.
    function bytes_t node_key(int n);
      bytes_t k;
      int len;
      int at;
      len = node[n][N_KLEN +: 8];
      at = n;
      for (int hop = 0; hop < MAX_NODES && k.size() < len; hop++) begin
        for (int i = 0; i < width && k.size() < len; i++) k.push_back(node[at][8 * i +: 8]);
        at = (hop == 0) ? node[n][N_CONT +: 6] : (at + 1) % MAX_NODES;
      end
      return k;
    endfunction
  endclass

  function automatic void sort_keys(ref dbmd_key list[$]);
    dbmd_key t;
    for (int i = 1; i < list.size(); i++)
      for (int j = i; j > 0 && compare_keys(list[j - 1].key, list[j].key) > 0; j--) begin
        t = list[j];
        list[j] = list[j - 1];
        list[j - 1] = t;
      end
  endfunction

  function automatic int chunk_count(int len, int width);
    return (len <= width) ? 1 : (len + width - 1) / width;
  endfunction

  class dbmd_checker;
    static function string check_tree(dbmd_key n, int level, bit allow_deep, ref int leaves, ref int nodes, input int width);
      string r;
      sort_keys(n.kids);
      for (int i = 0; i < n.kids.size(); i++) begin
        if (i > 0 && compare_keys(n.kids[i - 1].key, n.kids[i].key) == 0) return "duplicate key in one map";
        if (n.kids[i].key.size() > 255) return "key over 255 bytes";
        if (level > MAX_DEPTH && !allow_deep) return "deeper than 8 levels";
        nodes += chunk_count(n.kids[i].key.size(), width);
        if (n.kids[i].leaf) begin
          leaves++;
          if (n.kids[i].col < 0 || n.kids[i].col >= MAX_COLUMNS) return "column number over 31";
        end
        if (!n.kids[i].leaf && n.kids[i].kids.size() == 0) return "key with neither column nor child";
        r = dbmd_checker::check_tree(n.kids[i], level + 1, allow_deep, leaves, nodes, width);
        if (r != "") return r;
      end
      return "";
    endfunction
  endclass

  // Trie builder. Sibling lists are placed breadth first at consecutive addresses,
  // each key's further chunks right after its list, and a key's chain is its own.
  // A later chunk node holds its key bytes and last = 1, and every other field zero.
  function automatic dbmd_query build_query(dbmd_key root, int ncols, int width, bit allow_deep = 0);
    dbmd_query q;
    dbmd_key lists[$];
    int heads[$];
    int leaves;
    int nodes;
    int next_free;
    int head;
    int at;
    int len;
    dbmd_key list_owner;
    dbmd_key k;
    q = new();
    q.width = width;
    q.ncols = ncols;
    leaves = 0;
    nodes = 0;
    q.refusal = dbmd_checker::check_tree(root, 1, allow_deep, leaves, nodes, width);
    if (q.refusal == "" && leaves > MAX_COLUMNS) q.refusal = "more than 32 columns";
    if (q.refusal == "" && nodes > MAX_NODES) q.refusal = $sformatf("%0d nodes, over 64", nodes);
    if (q.refusal == "" && root.kids.size() == 0) q.refusal = "empty query";
    if (q.refusal == "" && (ncols < 0 || ncols > MAX_COLUMNS)) q.refusal = "column count over 32";
    if (q.refusal != "") return q;

    lists.push_back(root);
    heads.push_back(0);
    next_free = root.kids.size();
    while (lists.size() > 0) begin
      list_owner = lists.pop_front();
      head = heads.pop_front();
      for (int i = 0; i < list_owner.kids.size(); i++) begin
        k = list_owner.kids[i];
        at = head + i;
        len = k.key.size();
        q.node[at][N_KLEN +: 8] = 8'(len);
        q.node[at][N_LAST] = (i == list_owner.kids.size() - 1);
        q.node[at][N_LEAF] = k.leaf;
        q.node[at][N_COL +: 5] = 5'(k.col);
        for (int c = 0; c < chunk_count(len, width); c++) begin
          for (int b = 0; b < width && c * width + b < len; b++) q.node[at][8 * b +: 8] = k.key[c * width + b];
          if (c + 1 < chunk_count(len, width)) begin
            if (c == 0) q.node[at][N_CONT +: 6] = 6'(next_free);
            at = next_free;
            q.node[at][N_LAST] = 1'b1;
            next_free++;
          end
        end
        if (k.kids.size() > 0) begin
          q.node[head + i][N_KIDS] = 1'b1;
          lists.push_back(k);
          heads.push_back(next_free);
          q.node[head + i][N_CHILD +: 6] = 6'(next_free);
          next_free += k.kids.size();
        end
      end
    end
    q.node_count = next_free;
    return q;
  endfunction

  // Trie write check. A node write is refused when a link of the staged node points
  // backward or off the end of the trie, and a commit when the written nodes leave a
  // hole or link past the last one.
  function automatic int chain_end(node_t n, int width);
    return int'(n[N_CONT +: 6]) + chunk_count(int'(n[N_KLEN +: 8]), width) - 2;
  endfunction

  function automatic string node_refusal(node_t n, int index, int width);
    if (n[N_KIDS] && n[N_CHILD +: 6] <= index)
      return $sformatf("child %0d of node %0d points backward", n[N_CHILD +: 6], index);
    if (n[N_KLEN +: 8] > width && n[N_CONT +: 6] <= index)
      return $sformatf("cont %0d of node %0d points backward", n[N_CONT +: 6], index);
    if (n[N_KLEN +: 8] > width && chain_end(n, width) > MAX_NODES - 1)
      return $sformatf("key chain of node %0d ends at node %0d", index, chain_end(n, width));
    if (!n[N_LAST] && index == MAX_NODES - 1) return "node 63 does not end its list";
    return "";
  endfunction

  class dbmd_load;
    bit [MAX_NODES - 1:0] written;
    int highest_link;

    function new();
      restart();
    endfunction

    function void restart();
      written = 0;
      highest_link = -1;
    endfunction

    function void record(node_t n, int index, int width);
      written[index] = 1'b1;
      if (n[N_KIDS] && int'(n[N_CHILD +: 6]) > highest_link) highest_link = n[N_CHILD +: 6];
      if (n[N_KLEN +: 8] > width && chain_end(n, width) > highest_link) highest_link = chain_end(n, width);
      if (!n[N_LAST] && index + 1 > highest_link) highest_link = index + 1;
    endfunction

    function string commit_refusal();
      int count;
      if (written == 0) return "";
      count = 0;
      for (int i = 0; i < MAX_NODES; i++) if (written[i]) count = i + 1;
      for (int i = 0; i < count; i++)
        if (!written[i]) return $sformatf("node %0d below node %0d was not written", i, count - 1);
      if (highest_link >= count) return $sformatf("a link reaches node %0d, past node %0d", highest_link, count - 1);
      return "";
    endfunction
  endclass

  // Decoder

  typedef struct {
    int position;
    int start;
    int stop;
    bit exhausted;
    bit map_end;
  } visit_t;

  class dbmd_walker;
    bytes_t doc;
    dbmd_query query;
    dbmd_row row;
    visit_t visits[$];

    function longint unsigned read_le32(int p);
      return {doc[p + 3], doc[p + 2], doc[p + 1], doc[p]};
    endfunction

    function bytes_t slice(int p, longint unsigned n);
      bytes_t s;
      int count;
      count = int'(n);
      for (int i = 0; i < count; i++) s.push_back(doc[p + i]);
      return s;
    endfunction

    function void note(int p, int start, int stop, bit exhausted, bit map_end);
      visit_t v;
      v.position = p;
      v.start = start;
      v.stop = stop;
      v.exhausted = exhausted;
      v.map_end = map_end;
      visits.push_back(v);
    endfunction

    // Returns 1 when the walk stops on an error.
    function bit walk_map(int start, int stop, int head, int level);
      int pos;
      bit exhausted;
      longint p;
      int t;
      int header_bytes;
      int klen;
      longint unsigned len;
      longint vstart;
      longint vend;
      bytes_t key;
      int cmp;
      node_t n;
      // with no columns no key is matched, so no map is descended
      pos = head;
      exhausted = (query.ncols == 0);
      p = start;
      while (p < stop) begin
        note(int'(p), start, stop, exhausted, 0);
        if (stop - p < 2) begin
          row.flags[F_BAD_LENGTH] = 1'b1;
          return 1;
        end
        t = doc[p];
        if (t == 0 || t > 9) begin
          row.flags[F_BAD_TYPE] = 1'b1;
          return 1;
        end
        header_bytes = var_type(t) ? 6 : 2;
        if (stop - p < header_bytes) begin
          row.flags[F_BAD_LENGTH] = 1'b1;
          return 1;
        end
        klen = doc[p + 1];
        len = var_type(t) ? read_le32(int'(p) + 2) : fixed_size(t);
        vstart = p + header_bytes + klen;
        vend = vstart + longint'(len);
        if (vstart > stop || vend > stop) begin
          row.flags[F_BAD_LENGTH] = 1'b1;
          return 1;
        end
        key = slice(int'(p) + header_bytes, klen);
        while (!exhausted) begin
          n = query.node[pos];
          cmp = compare_keys(key, query.node_key(pos));
          if (cmp < 0) break;
          if (cmp > 0) begin
            if (n[N_LAST]) exhausted = 1;
            else pos = (pos + 1) % MAX_NODES;
            continue;
          end
          if (n[N_LEAF] && n[N_COL +: 5] < query.ncols)
            row.set_column(n[N_COL +: 5], t, slice(int'(vstart), (len > 8) ? 8 : len), int'(vstart), len);
          if (n[N_KIDS] && t == T_MAP) begin
            if (level + 1 > MAX_DEPTH) begin
              row.flags[F_BAD_DEPTH] = 1'b1;
              return 1;
            end
            if (walk_map(int'(vstart), int'(vend), n[N_CHILD +: 6], level + 1)) return 1;
          end
          if (n[N_LAST]) exhausted = 1;
          else pos = (pos + 1) % MAX_NODES;
          break;
        end
        p = vend;
      end
      note(stop, start, stop, exhausted, 1);
      return 0;
    endfunction
  endclass

  // One document under one query. The caller fills sequence_number and epoch, and adds
  // the ECC flags that only the hardware can raise.
  function automatic dbmd_row decode(bytes_t doc, int packet_bytes, dbmd_query q, output visit_t visits[$]);
    dbmd_walker w;
    dbmd_row r;
    r = new(q.ncols);
    w = new();
    w.doc = doc;
    w.query = q;
    w.row = r;
    if (packet_bytes > MAX_DOC_BYTES) begin
      r.flags[F_OVERSIZE] = 1'b1;
      r.bytes = MAX_DOC_BYTES;
    end else begin
      r.bytes = packet_bytes;
      if (q.node_count > 0) void'(w.walk_map(0, doc.size(), 0, 1));
    end
    if ((r.flags & FLAGS_KILL) != 0) r.kill_columns();
    visits = w.visits;
    return r;
  endfunction

  function automatic void apply_hardware_flags(dbmd_row r, bit [7:0] extra);
    r.flags |= extra;
    if ((r.flags & FLAGS_KILL) != 0) r.kill_columns();
  endfunction

  function automatic string show_header(beat_t h);
    return $sformatf("null=%08h seq=%0d epoch=%0d flags=%02h bytes=%0d",
                     h[31:0], h[223:192], h[231:224], h[239:232], h[253:240]);
  endfunction

  // Hand-worked cases, run at start-up
  function automatic int self_test();
    int errors;
    bytes_t doc;
    bytes_t user;
    bytes_t content;
    dbmd_key root;
    dbmd_key deep;
    dbmd_query q;
    dbmd_row r;
    visit_t v[$];
    bytes_t long_key;
    errors = 0;

    // 30-byte example: id = 42 and a map user with nm = "Bob" and one stray byte
    put_element(doc, T_INT32, text("id"), le_bytes(42, 4));
    put_element(content, T_STRING, text("nm"), text("Bob"));
    content.push_back(8'h00);
    put_element(doc, T_MAP, text("user"), content);
    if (doc.size() != 30 || doc[8] != 8'h03 || doc[10] != 8'h0C || doc[29] != 8'h00) begin
      $display("MODEL self-test: example document encodes wrongly (%0d bytes)", doc.size());
      errors++;
    end

    root = new(text(""));
    void'(root.add_path("id", 0));
    q = build_query(root, 1, 16);
    r = decode(doc, doc.size(), q, v);
    if (r.flags != 0 || r.code[0] != 3 || r.data[0] != 64'd42 || r.null_map != 0 || r.bytes != 30) begin
      $display("MODEL self-test: query id on the example gives %s code %0d data %0h", show_header(r.header()), r.code[0], r.data[0]);
      errors++;
    end

    root = new(text(""));
    void'(root.add_path("user.nm", 0));
    q = build_query(root, 1, 16);
    r = decode(doc, doc.size(), q, v);
    if (r.flags != 8'h02 || r.code[0] != 0 || r.null_map != 1) begin
      $display("MODEL self-test: query user.nm on the example gives %s", show_header(r.header()));
      errors++;
    end

    // the same document with L = 11, queried for id, user and user.nm
    doc[10] = 8'h0B;
    doc.delete(29);
    root = new(text(""));
    void'(root.add_path("id", 2));
    void'(root.add_path("user", 0));
    void'(root.add_path("user.nm", 1));
    q = build_query(root, 4, 16);
    if (q.node_count != 3 || q.node[0][N_KLEN +: 8] != 2 || q.node[0][N_LAST] || !q.node[0][N_LEAF] ||
        q.node[0][N_COL +: 5] != 2 || !q.node[1][N_LAST] || !q.node[1][N_KIDS] || q.node[1][N_CHILD +: 6] != 2 ||
        q.node[2][15:0] != 16'h6d6e || !q.node[2][N_LAST]) begin
      $display("MODEL self-test: trie for id, user, user.nm is wrong");
      errors++;
    end
    r = decode(doc, doc.size(), q, v);
    if (r.flags != 0 || r.code[0] != 6 || r.data[0] != {32'd11, 32'd18} || r.code[1] != 26 ||
        r.data[1] != 64'h626f42 || r.code[2] != 3 || r.null_map != 32'h8) begin
      $display("MODEL self-test: id, user, user.nm gives %s c0 %0d/%0h c1 %0d/%0h", show_header(r.header()),
               r.code[0], r.data[0], r.code[1], r.data[1]);
      errors++;
    end
    if (r.header()[31:0] != 32'h8 || r.header()[32 +: 15] != {5'd3, 5'd26, 5'd6} || r.header()[253:240] != 29) begin
      $display("MODEL self-test: header packing is wrong");
      errors++;
    end

    // absent keys and the prefix order: "a" < "ab" < "b"
    doc.delete();
    put_element(doc, T_BOOL, text("a"), le_bytes(1, 1));
    put_element(doc, T_STRING, text("b"), text("0123456789"));
    put_element(doc, T_BINARY, text("c"), le_bytes(64'h0706050403020100, 8));
    root = new(text(""));
    void'(root.add_path("ab", 0));
    void'(root.add_path("b", 1));
    void'(root.add_path("bb", 2));
    void'(root.add_path("c", 3));
    void'(root.add_path("d", 4));
    q = build_query(root, 6, 16);
    r = decode(doc, doc.size(), q, v);
    if (r.flags != 0 || r.code[0] != 0 || r.code[1] != 8 || r.data[1] != {32'd10, 32'd11} || r.code[2] != 0 ||
        r.code[3] != 18 || r.data[3] != 64'h0706050403020100 || r.null_map != 32'h35) begin
      $display("MODEL self-test: merge of a, b, c against ab, b, bb, c, d gives %s", show_header(r.header()));
      errors++;
    end

    // chunk chains at KEY_WIDTH 8: two 20-byte keys sharing 12 bytes
    long_key = text("abcdefghijklmnopqrst");
    root = new(text(""));
    void'(root.add_path("abcdefghijklmnopqrst", 0));
    void'(root.add_path("abcdefghijklXXXXXXXX", 1));
    q = build_query(root, 2, 8);
    if (q.node_count != 6 || q.node[0][N_CONT +: 6] == q.node[1][N_CONT +: 6] || q.node_key(1) != text("abcdefghijklmnopqrst") ||
        q.node_key(0) != text("abcdefghijklXXXXXXXX")) begin
      $display("MODEL self-test: chunk chains are wrong (%0d nodes)", q.node_count);
      errors++;
    end
    for (int n = 2; n < 6; n++)
      if (q.node[n][246:192] != 55'h1 << (N_LAST - 192) || q.node[n][63:0] == 0) begin
        $display("MODEL self-test: later chunk node %0d has fields %014h", n, q.node[n][246:192]);
        errors++;
      end
    doc.delete();
    put_element(doc, T_INT64, long_key, le_bytes(64'h1122334455667788, 8));
    r = decode(doc, doc.size(), q, v);
    if (r.code[1] != 0 || r.code[0] != 4 || r.data[0] != 64'h1122334455667788) begin
      $display("MODEL self-test: long key match gives %s", show_header(r.header()));
      errors++;
    end

    // refusals
    root = new(text(""));
    for (int i = 0; i < 33; i++) void'(root.add_path($sformatf("k%02d", i), i % 32));
    q = build_query(root, 32, 16);
    if (q.refusal == "") begin
      $display("MODEL self-test: 33 columns accepted");
      errors++;
    end
    root = new(text(""));
    void'(root.add_path("a", 32));
    q = build_query(root, 32, 16);
    if (q.refusal == "") begin
      $display("MODEL self-test: column 32 accepted");
      errors++;
    end
    root = new(text(""));
    for (int i = 0; i < 5; i++) begin
      long_key.delete();
      for (int j = 0; j < 200; j++) long_key.push_back(8'(65 + i));
      deep = root.child(long_key);
      deep.leaf = 1;
      deep.col = i;
    end
    q = build_query(root, 5, 16);
    if (q.refusal == "") begin
      $display("MODEL self-test: 65 nodes accepted");
      errors++;
    end
    root = new(text(""));
    void'(root.add_path("a.b.c.d.e.f.g.h", 0));
    q = build_query(root, 1, 16);
    if (q.refusal != "") begin
      $display("MODEL self-test: depth 8 refused: %s", q.refusal);
      errors++;
    end
    void'(root.add_path("a.b.c.d.e.f.g.h.i", 1));
    q = build_query(root, 2, 16);
    if (q.refusal == "") begin
      $display("MODEL self-test: depth 9 accepted");
      errors++;
    end

    // a depth-9 trie built anyway flags bad_depth
    q = build_query(root, 2, 16, 1);
    doc.delete();
    content.delete();
    put_element(content, T_NULL, text("i"), user);
    for (int lvl = 0; lvl < 8; lvl++) begin
      user = content;
      content.delete();
      put_element(content, T_MAP, text($sformatf("%c", 8'h68 - 8'(lvl))), user);
    end
    doc = content;
    r = decode(doc, doc.size(), q, v);
    if (r.flags != 8'h04) begin
      $display("MODEL self-test: depth-9 document gives %s", show_header(r.header()));
      errors++;
    end

    // write and commit checks at KEY_WIDTH 8
    begin
      node_t n;
      dbmd_load load;
      string refusals[$];
      n = 0;
      n[N_KIDS] = 1'b1;
      n[N_CHILD +: 6] = 6'd4;
      n[N_LAST] = 1'b1;
      refusals.push_back(node_refusal(n, 3, 8));
      refusals.push_back(node_refusal(n, 4, 8));
      n = 0;
      n[N_KLEN +: 8] = 8'd9;
      n[N_CONT +: 6] = 6'd2;
      n[N_LAST] = 1'b1;
      refusals.push_back(node_refusal(n, 2, 8));
      n[N_KLEN +: 8] = 8'd24;
      n[N_CONT +: 6] = 6'd63;
      refusals.push_back(node_refusal(n, 1, 8));
      n[N_CONT +: 6] = 6'd62;
      refusals.push_back(node_refusal(n, 1, 8));
      n = 0;
      refusals.push_back(node_refusal(n, 63, 8));
      refusals.push_back(node_refusal(n, 62, 8));
      if (refusals[0] != "" || refusals[1] == "" || refusals[2] == "" || refusals[3] == "" || refusals[4] != "" ||
          refusals[5] == "" || refusals[6] != "") begin
        $display("MODEL self-test: node write refusals %p", refusals);
        errors++;
      end
      load = new();
      n = 0;
      load.record(n, 0, 8);
      refusals.delete();
      refusals.push_back(load.commit_refusal());
      n[N_LAST] = 1'b1;
      load.record(n, 1, 8);
      refusals.push_back(load.commit_refusal());
      load.record(n, 3, 8);
      refusals.push_back(load.commit_refusal());
      load.restart();
      refusals.push_back(load.commit_refusal());
      if (refusals[0] == "" || refusals[1] != "" || refusals[2] == "" || refusals[3] != "") begin
        $display("MODEL self-test: commit refusals %p", refusals);
        errors++;
      end
    end

    // oversize and empty
    r = decode(doc, 8193, q, v);
    if (r.flags != 8'h08 || r.bytes != 8192 || r.null_map != 3) begin
      $display("MODEL self-test: oversize gives %s", show_header(r.header()));
      errors++;
    end
    doc.delete();
    r = decode(doc, 0, q, v);
    if (r.flags != 0 || r.bytes != 0 || r.null_map != 3 || r.beat_count() != 2) begin
      $display("MODEL self-test: empty document gives %s", show_header(r.header()));
      errors++;
    end
    return errors;
  endfunction

endpackage
