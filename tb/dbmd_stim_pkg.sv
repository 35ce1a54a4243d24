`timescale 1ns/1ps

// Document and query generators for the cluster testbench
package dbmd_stim_pkg;
  import dbmd_model_pkg::*;

  // Own generator, so a seed gives the same stimulus in every simulator
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_rng(longint unsigned seed);
    rng_state = seed * 64'h2545F4914F6CDD1D + 64'h9E3779B97F4A7C15;
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return (rand32() % 100) < pct;
  endfunction

  function automatic bytes_t random_bytes(int n);
    bytes_t b;
    for (int i = 0; i < n; i++) b.push_back(8'(rand32()));
    return b;
  endfunction

  function automatic bytes_t alphabet_bytes(int n);
    bytes_t b;
    for (int i = 0; i < n; i++) b.push_back(8'h61 + 8'(range(0, 3)));
    return b;
  endfunction

  function automatic bytes_t random_key(int width, ref int big_keys);
    int kind;
    kind = range(0, 99);
    if (kind < 8) return alphabet_bytes(0);
    if (kind < 35) return alphabet_bytes(range(1, 4));
    if (kind < 65) return alphabet_bytes(range(5, width));
    if (kind < 95 || big_keys > 0) return alphabet_bytes(range(width + 1, 2 * width + 5));
    big_keys++;
    return alphabet_bytes(200);
  endfunction

  function automatic bit has_key(dbmd_key list[$], bytes_t k);
    foreach (list[i]) if (compare_keys(list[i].key, k) == 0) return 1;
    return 0;
  endfunction

  // Queries

  // recursive generators sit in a class, where the simulator allows recursion
  class dbmd_gen;
    static function void random_level(dbmd_key parent, int level, int width, ref int next_col, ref int big_keys);
      int count;
      bytes_t k;
      dbmd_key n;
      count = (level == 1) ? range(2, 7) : range(1, 4);
      for (int i = 0; i < count; i++) begin
        k = random_key(width, big_keys);
        if (!has_key(parent.kids, k)) begin
          n = new(k);
          parent.kids.push_back(n);
        end
      end
      // a sibling sharing a first chunk with a long key
      foreach (parent.kids[i]) begin
        if (parent.kids[i].key.size() > width && chance(50)) begin
          k = parent.kids[i].key;
          while (k.size() > width + range(0, 3)) void'(k.pop_back());
          k.push_back(8'h61 + 8'(range(0, 4)));
          if (!has_key(parent.kids, k)) begin
            n = new(k);
            parent.kids.push_back(n);
          end
          break;
        end
      end
      foreach (parent.kids[i]) begin
        n = parent.kids[i];
        if (level < 4 && chance(40)) dbmd_gen::random_level(n, level + 1, width, next_col, big_keys);
        if (n.kids.size() == 0 || chance(35)) begin
          n.leaf = 1;
          if (next_col > 0 && chance(5)) n.col = range(0, next_col - 1);
          else n.col = next_col % MAX_COLUMNS;
          next_col++;
        end
      end
    endfunction

    static function void random_map(dbmd_key q, int width, ref dbmd_elem list[$], input int level);
      dbmd_elem e;
      bytes_t k;
      int extras;
      if (q != null) begin
        foreach (q.kids[i]) begin
          if (!chance(75)) continue;
          if (q.kids[i].kids.size() > 0 && chance(85)) begin
            e = new(T_MAP, q.kids[i].key);
            dbmd_gen::random_map(q.kids[i], width, e.kids, level + 1);
          end else begin
            e = random_leaf_value(q.kids[i].key, width);
          end
          list.push_back(e);
        end
      end
      extras = range(0, (level == 1) ? 6 : 3);
      for (int i = 0; i < extras; i++) begin
        if (q != null && q.kids.size() > 0 && chance(70)) k = key_variant(q.kids[range(0, q.kids.size() - 1)].key, width);
        else k = alphabet_bytes(range(0, 6));
        if (elem_has_key(list, k) || k.size() > 255) continue;
        list.push_back(random_leaf_value(k, width));
      end
      sort_elems(list);
    endfunction

    static function dbmd_elem find_elem(dbmd_elem list[$], int offset);
      dbmd_elem f;
      foreach (list[i]) begin
        if (list[i].offset == offset) return list[i];
        if (list[i].etype == T_MAP) begin
          f = dbmd_gen::find_elem(list[i].kids, offset);
          if (f != null) return f;
        end
      end
      return null;
    endfunction

    static function dbmd_elem find_map(dbmd_elem list[$], int start);
      dbmd_elem f;
      foreach (list[i]) begin
        if (list[i].etype == T_MAP) begin
          if (list[i].offset + 6 + list[i].key.size() == start && list[i].stray.size() == 0) return list[i];
          f = dbmd_gen::find_map(list[i].kids, start);
          if (f != null) return f;
        end
      end
      return null;
    endfunction
  endclass

  function automatic dbmd_query random_query(int width, output dbmd_key tree);
    dbmd_query q;
    int next_col;
    int big_keys;
    int ncols;
    for (int attempt = 0; attempt < 100; attempt++) begin
      tree = new(text(""));
      next_col = 0;
      big_keys = 0;
      dbmd_gen::random_level(tree, 1, width, next_col, big_keys);
      if (next_col > MAX_COLUMNS) continue;
      ncols = next_col;
      if (chance(20)) ncols = range(1, next_col);
      else if (chance(20)) ncols = range(next_col, MAX_COLUMNS);
      q = build_query(tree, ncols, width);
      if (q.refusal == "") return q;
    end
    $fatal(1, "no random query fits the trie");
    return q;
  endfunction

  // Documents

  function automatic dbmd_elem random_leaf_value(bytes_t key, int width);
    dbmd_elem e;
    int pick;
    int len;
    bytes_t inner;
    pick = range(0, 99);
    if (pick < 10) e = new(T_DOUBLE, key);
    else if (pick < 30) e = new(T_STRING, key);
    else if (pick < 38) e = new(T_MAP, key);
    else if (pick < 46) e = new(T_ARRAY, key);
    else if (pick < 61) e = new(T_BINARY, key);
    else if (pick < 69) e = new(T_BOOL, key);
    else if (pick < 77) e = new(T_NULL, key);
    else if (pick < 89) e = new(T_INT32, key);
    else e = new(T_INT64, key);
    case (e.etype)
      T_STRING, T_BINARY, T_ARRAY: begin
        pick = range(0, 99);
        if (pick < 55) len = range(0, 8);
        else if (pick < 95) len = range(9, 40);
        else len = range(41, 300);
        e.value = random_bytes(len);
      end
      T_MAP: begin
        // never descended, so its content may be anything
        if (chance(50)) e.value = random_bytes(range(0, 30));
        else begin
          inner.delete();
          put_element(inner, T_INT32, text("x"), random_bytes(4));
          put_element(inner, 8'hEE, text("y"), random_bytes(3));
          e.value = inner;
        end
      end
      default: e.value = random_bytes(fixed_size(e.etype));
    endcase
    // a map built from raw bytes carries them as its content
    if (e.etype == T_MAP) e.stray = e.value;
    return e;
  endfunction

  function automatic bytes_t key_variant(bytes_t k, int width);
    bytes_t v;
    int pick;
    v = k;
    pick = range(0, 4);
    if (pick == 0 && v.size() > 0) begin
      int cut;
      cut = range(0, v.size() - 1);
      while (v.size() > cut) void'(v.pop_back());
    end
    else if (pick == 1) v.push_back(8'h61 + 8'(range(0, 4)));
    else if (pick == 2 && v.size() > 0 && v[v.size() - 1] < 8'hFF) v[v.size() - 1] = v[v.size() - 1] + 1;
    else if (pick == 3 && v.size() > 0 && v[v.size() - 1] > 8'h00) v[v.size() - 1] = v[v.size() - 1] - 1;
    else if (v.size() >= width) begin
      v = v[0 : width - 1];
      v.push_back(8'h60 + 8'(range(0, 5)));
      v.push_back(8'(rand32()));
    end else v = alphabet_bytes(range(0, 6));
    return v;
  endfunction

  function automatic void sort_elems(ref dbmd_elem list[$]);
    dbmd_elem t;
    for (int i = 1; i < list.size(); i++)
      for (int j = i; j > 0 && compare_keys(list[j - 1].key, list[j].key) > 0; j--) begin
        t = list[j];
        list[j] = list[j - 1];
        list[j - 1] = t;
      end
  endfunction

  function automatic bit elem_has_key(dbmd_elem list[$], bytes_t k);
    foreach (list[i]) if (compare_keys(list[i].key, k) == 0) return 1;
    return 0;
  endfunction

  // the map element whose content starts at offset

  function automatic bytes_t stray_bytes();
    bytes_t b;
    case (range(0, 3))
      0: b.push_back(8'h08);
      1: begin b.push_back(8'h02); b.push_back(8'h00); b.push_back(8'h05); end
      2: begin b.push_back(8'h09); b.push_back(8'h00); b.push_back(8'h11); b.push_back(8'h22); end
      default: begin b.push_back(8'h06); b.push_back(8'h05); b.push_back(8'h61); b.push_back(8'h62); end
    endcase
    return b;
  endfunction

  // Breaks one element that the walker visits before its list is exhausted,
  // so the outcome does not depend on whether a walker checks elements past
  // that point. Returns the kind of damage, or "" when nothing fitted.
  function automatic string damage(ref dbmd_elem root[$], ref bytes_t root_stray, input dbmd_query q);
    bytes_t d;
    visit_t v[$];
    visit_t pick;
    visit_t good[$];
    dbmd_row r;
    dbmd_elem e;
    int header_bytes;
    int room;
    d = encode_doc(root, root_stray);
    r = decode(d, d.size(), q, v);
    foreach (v[i]) if (!v[i].exhausted) good.push_back(v[i]);
    if (good.size() == 0) return "";
    pick = good[range(0, good.size() - 1)];
    if (pick.map_end) begin
      if (pick.start == 0) begin
        root_stray = stray_bytes();
        return "stray bytes at the document end";
      end
      e = dbmd_gen::find_map(root, pick.start);
      if (e == null) return "";
      e.stray = stray_bytes();
      return "stray bytes at a map end";
    end
    e = dbmd_gen::find_elem(root, pick.position);
    if (e == null) return "";
    header_bytes = var_type(e.etype) ? 6 : 2;
    case (range(0, 2))
      0: begin
        e.type_override = chance(50) ? 0 : range(10, 255);
        return "bad type";
      end
      1: begin
        if (!var_type(e.etype)) begin
          e.type_override = range(10, 255);
          return "bad type";
        end
        room = pick.stop - (pick.position + header_bytes + e.key.size());
        e.len_override = chance(25) ? 64'hFFFF_FFFF - range(0, 7) : room + range(1, 9);
        return (e.etype == T_MAP) ? "map length past its parent" : "value past its parent";
      end
      default: begin
        room = pick.stop - (pick.position + header_bytes);
        if (room + 1 > 255) begin
          e.type_override = 0;
          return "bad type";
        end
        e.klen_override = range(room + 1, 255);
        return "key past its parent";
      end
    endcase
  endfunction

  // Fixed shapes of the throughput runs: 4-byte keys k000, k001, ... and
  // int32 values make 10-byte elements, and one 6-byte key k024zz fills a
  // 512-byte document exactly.
  function automatic bytes_t number_key(int i);
    return text($sformatf("k%03d", i));
  endfunction

  function automatic bytes_t flat_doc(int elements);
    bytes_t d;
    for (int i = 0; i < elements; i++) begin
      put_element(d, T_INT32, number_key(i), random_bytes(4));
      if (i == 24) put_element(d, T_INT32, text("k024zz"), random_bytes(4));
    end
    return d;
  endfunction

  function automatic dbmd_query workload_query(int width);
    dbmd_key root;
    root = new(text(""));
    for (int i = 0; i < 16; i++) void'(root.add_path($sformatf("k%03d", 3 * i), i));
    return build_query(root, 16, width);
  endfunction

  // Long keys
  function automatic bytes_t filled(bit [7:0] value, int count);
    bytes_t b;
    for (int i = 0; i < count; i++) b.push_back(value);
    return b;
  endfunction

  function automatic bytes_t joined(bytes_t head, bytes_t tail);
    bytes_t b;
    b = head;
    append(b, tail);
    return b;
  endfunction

  // Keys 0 to 3 and 14 are queried. Keys 0, 1 and 2 share two chunks of 'p' and
  // part in their third chunk, so the merge steps from one to the next in the
  // middle of a chain. Key 3 is six chunks long, and key 10 differs from it only
  // in its last byte. Key 14 puts its value more than two rows past the
  // element's start. Keys 4 to 13 are near misses that only documents carry.
  function automatic bytes_t long_key(int which, int width);
    bytes_t shared;
    bytes_t first;
    bytes_t second;
    bytes_t third;
    bytes_t k;
    shared = filled(8'h70, 2 * width);
    first = joined(joined(shared, text("a")), filled(8'h78, width + 2));
    second = joined(joined(shared, text("b")), filled(8'h79, width));
    third = joined(joined(shared, text("c")), filled(8'h7A, 3 * width + 1));
    case (which)
      0: k = first;
      1: k = second;
      2: k = third;
      3: k = joined(filled(8'h71, 6 * width - 1), text("m"));
      4: k = shared;
      5: k = joined(shared, text("a"));
      6: begin
        k = first;
        k[k.size() - 1] = 8'h79;
      end
      7: begin
        k = second;
        void'(k.pop_back());
      end
      8: k = joined(second, text("a"));
      9: begin
        k = third;
        k[3 * width] = 8'h79;
      end
      10: k = joined(filled(8'h71, 6 * width - 1), text("a"));
      11: k = joined(joined(filled(8'h71, 6 * width - 1), text("m")), text("a"));
      12: k = filled(8'h71, width);
      14: k = filled(8'h75, (12 * width + 3 > 255) ? 255 : 12 * width + 3);
      default: begin
        k = third;
        k[k.size() - 1] = 8'h7B;
      end
    endcase
    return k;
  endfunction

  function automatic dbmd_query long_key_query(int width);
    dbmd_key root;
    dbmd_key n;
    root = new(text(""));
    void'(root.add_path("k", 4));
    void'(root.add_path("r", 5));
    for (int i = 0; i < 4; i++) begin
      n = root.child(long_key(i, width));
      n.leaf = 1;
      n.col = i;
    end
    for (int i = 0; i < 2; i++) begin
      n = root.child(text("s")).child(long_key(i, width));
      n.leaf = 1;
      n.col = 6 + i;
    end
    n = root.child(long_key(14, width));
    n.leaf = 1;
    n.col = 8;
    return build_query(root, 9, width);
  endfunction

  // Pattern 0 puts the near miss 10 right before key 3, pattern 1 leaves key 0
  // out so that the merge steps from it to key 1 on the third chunk, pattern 2
  // holds every queried key, and any other pattern draws each key at random.
  function automatic bytes_t long_key_doc(int pattern, int width);
    dbmd_elem root[$];
    dbmd_elem inner[$];
    dbmd_elem e;
    bytes_t none;
    bytes_t map_key;
    bit pick[14];
    foreach (pick[i]) pick[i] = chance(40);
    case (pattern)
      0: begin
        pick[10] = 1;
        pick[3] = 1;
      end
      1: begin
        pick[0] = 0;
        pick[1] = 1;
        pick[2] = chance(50);
      end
      2: for (int i = 0; i < 4; i++) pick[i] = 1;
      default: ;
    endcase
    if (chance(60)) root.push_back(random_leaf_value(text("k"), width));
    foreach (pick[i]) if (pick[i]) root.push_back(random_leaf_value(long_key(i, width), width));
    if (chance(60)) root.push_back(random_leaf_value(text("r"), width));
    if (pattern == 2 || chance(50)) root.push_back(random_leaf_value(long_key(14, width), width));
    if (chance(70)) begin
      for (int i = 0; i < 9; i++)
        if (i != 2 && i != 3 && chance(50)) inner.push_back(random_leaf_value(long_key(i, width), width));
      // The key goes through a variable, since a function result passed straight to
      // new() arrives empty in Verilator 5.046
      map_key = text("s");
      e = new(T_MAP, map_key);
      e.kids = inner;
      sort_elems(e.kids);
      root.push_back(e);
    end
    sort_elems(root);
    return encode_doc(root, none);
  endfunction

  function automatic dbmd_query absent_query(int width);
    dbmd_key root;
    root = new(text(""));
    for (int i = 0; i < 15; i++) void'(root.add_path($sformatf("k010%c", 8'h61 + 8'(i)), i));
    void'(root.add_path("k040", 15));
    return build_query(root, 16, width);
  endfunction

endpackage
