package ovl_ref_pkg;

  import ovl_pkg::*;
  import ovl_hash_pkg::*;

  typedef bit [127:0] row_t;
  typedef bit [56:0] key_t;

  localparam int TABLES = 12;
  localparam int MAX_MOVES = 8;

  // outcomes of one insert
  localparam int INSERT_NOOP = 0;
  localparam int INSERT_MOVE = 1;
  localparam int INSERT_NEW = 2;
  localparam int INSERT_FAIL = 3;

  // hashes

  function automatic bit [7:0] vni_index(int way, bit [23:0] vni);
    bit [7:0] index;
    for (int b = 0; b < 8; b++)
      index[b] = ^(vni & VNI_H3[way][b]);
    return index;
  endfunction

  function automatic bit [7:0] mac_index(int way, bit [8:0] bd, bit [47:0] mac);
    bit [7:0] index;
    for (int b = 0; b < 8; b++)
      index[b] = (^(mac & MAC_H3_MAC[way][b])) ^ (^(bd & MAC_H3_BD[way][b]));
    return index;
  endfunction

  function automatic bit [6:0] ep_index(int way, bit [31:0] vtep);
    bit [6:0] index;
    for (int b = 0; b < 7; b++)
      index[b] = ^(vtep & EP_H3[way][b]);
    return index;
  endfunction

  function automatic key_t make_key(bit [8:0] bd, bit [47:0] mac);
    return {bd, mac};
  endfunction

  function automatic bit [7:0] key_index(int way, key_t key);
    return mac_index(way, key[56:48], key[47:0]);
  endfunction

  // row layouts

  function automatic row_t vni_row(bit valid, bit [23:0] vni, bit [8:0] bd);
    row_t row = '0;
    row[VNI_ROW_VALID] = valid;
    row[32:9] = vni;
    row[8:0] = bd;
    return row;
  endfunction

  function automatic row_t mac_row(bit valid, bit [8:0] bd, bit [47:0] mac, bit [31:0] vtep);
    row_t row = '0;
    row[MAC_ROW_VALID] = valid;
    row[88:80] = bd;
    row[79:32] = mac;
    row[31:0] = vtep;
    return row;
  endfunction

  function automatic row_t ep_row(bit valid, bit [31:0] vtep, bit [7:0] group);
    row_t row = '0;
    row[EP_ROW_VALID] = valid;
    row[39:8] = vtep;
    row[7:0] = group;
    return row;
  endfunction

  function automatic row_t group_row(bit [8:0] count, bit [7:0] base);
    row_t row = '0;
    row[16:8] = count;
    row[7:0] = base;
    return row;
  endfunction

  function automatic row_t member_row(bit [47:0] next_hop);
    row_t row = '0;
    row[47:0] = next_hop;
    return row;
  endfunction

  function automatic key_t row_key(row_t row);
    return {row[88:80], row[79:32]};
  endfunction

  // ecmp member selection

  function automatic bit [8:0] member_offset(bit [31:0] flow_hash, bit [8:0] count);
    bit [24:0] product;
    product = flow_hash[31:16] * count;
    return product[24:16];
  endfunction

  function automatic bit [7:0] member_address(bit [31:0] flow_hash, bit [8:0] count, bit [7:0] base);
    bit [8:0] offset;
    offset = member_offset(flow_hash, count);
    return base + offset[7:0];
  endfunction

  // wait for power good

  localparam int GOOD_TIMEOUT_STEP = 1024;
  localparam bit [15:0] GOOD_TIMEOUT_RESET = 16'h0400;

  // the count of state 1 at which the wait ends, the first cycle in the state counting 0
  function automatic longint good_timeout_count(bit [15:0] limit);
    return longint'(limit) * GOOD_TIMEOUT_STEP;
  endfunction

  // the power-up goes on when the request and the synchronized good are first high together at
  // good_count; a tie with the time-out goes on
  function automatic bit good_in_time(bit [15:0] limit, longint good_count);
    return limit == 0 || good_count <= good_timeout_count(limit);
  endfunction

  // descriptor and result

  function automatic bit [255:0] make_descriptor(bit [31:0] sip, bit [31:0] dip, bit [15:0] port,
                                                 bit [23:0] vni, bit [47:0] dmac, bit [47:0] smac,
                                                 bit [31:0] flow_hash);
    bit [255:0] desc = '0;
    desc[D_SIP_LO +: 32] = sip;
    desc[D_DIP_LO +: 32] = dip;
    desc[D_PORT_LO +: 16] = port;
    desc[D_VNI_LO +: 24] = vni;
    desc[D_DMAC_LO +: 48] = dmac;
    desc[D_SMAC_LO +: 48] = smac;
    desc[D_HASH_LO +: 32] = flow_hash;
    return desc;
  endfunction

  function automatic bit [63:0] make_result(bit [4:0] miss, bit [8:0] bd, bit [47:0] next_hop, bit learn);
    bit [63:0] result = '0;
    result[R_MISS_LO +: 5] = miss;
    result[R_LEARN] = learn;
    result[R_HIT] = (miss == MISS_NONE);
    result[R_BD_LO +: 9] = bd;
    result[R_NH_LO +: 48] = (miss == MISS_NONE) ? next_hop : 48'd0;
    return result;
  endfunction

  // one pipe's tables and configuration flops
  class ovl_ref_image;
    row_t rows [TABLES][256];
    bit [31:0] local_vtep [16];
    bit [15:0] vtep_valid;
    bit [15:0] vxlan_port;
    bit [15:0] geneve_port;

    // rows and flops as they were before a write in flight
    int override_table [$];
    int override_index [$];
    row_t override_row [$];
    int override_config [$];
    bit [31:0] override_value [$];

    function new();
      clear_tables();
      clear_config();
    endfunction

    function void clear_tables();
      for (int t = 0; t < TABLES; t++)
        for (int i = 0; i < 256; i++)
          rows[t][i] = '0;
    endfunction

    function void clear_config();
      for (int n = 0; n < 16; n++)
        local_vtep[n] = '0;
      vtep_valid = '0;
      vxlan_port = VXLAN_PORT_RESET;
      geneve_port = GENEVE_PORT_RESET;
    endfunction

    function void copy_from(ovl_ref_image other);
      for (int t = 0; t < TABLES; t++)
        copy_table_from(other, t);
      for (int n = 0; n < 16; n++)
        local_vtep[n] = other.local_vtep[n];
      vtep_valid = other.vtep_valid;
      vxlan_port = other.vxlan_port;
      geneve_port = other.geneve_port;
    endfunction

    function void copy_table_from(ovl_ref_image other, int table_id);
      for (int i = 0; i < 256; i++)
        rows[table_id][i] = other.rows[table_id][i];
    endfunction

    static function bit is_table(int table_id);
      if (table_id == int'(T_VNI0) || table_id == int'(T_VNI1))
        return 1;
      if (table_id >= int'(T_MAC0) && table_id < int'(T_MAC0) + MAC_WAYS)
        return 1;
      if (table_id >= int'(T_EP0) && table_id <= int'(T_MEMBER))
        return 1;
      return 0;
    endfunction

    static function int row_index(int table_id, int index);
      if (table_id == int'(T_EP0) || table_id == int'(T_EP1))
        return index & 127;
      return index & 255;
    endfunction

    function row_t read(int table_id, int index);
      if (!is_table(table_id))
        return '0;
      return rows[table_id][row_index(table_id, index)];
    endfunction

    function void clear_overrides();
      override_table.delete();
      override_index.delete();
      override_row.delete();
      override_config.delete();
      override_value.delete();
    endfunction

    // row seen by a lookup
    function row_t get(int table_id, int index);
      int i = row_index(table_id, index);
      foreach (override_table[j])
        if (override_table[j] == table_id && override_index[j] == i)
          return override_row[j];
      return rows[table_id][i];
    endfunction

    function bit [31:0] get_config(int index);
      foreach (override_config[j])
        if (override_config[j] == index)
          return override_value[j];
      return config_value(index);
    endfunction

    function void write(int table_id, int index, row_t row);
      if (is_table(table_id))
        rows[table_id][row_index(table_id, index)] = row;
    endfunction

    function bit [31:0] config_value(int index);
      if (index < 16)
        return local_vtep[index];
      if (index == CFG_VXLAN_PORT)
        return {16'd0, vxlan_port};
      if (index == CFG_GENEVE_PORT)
        return {16'd0, geneve_port};
      if (index == CFG_VTEP_VALID)
        return {16'd0, vtep_valid};
      return '0;
    endfunction

    function void set_config(int index, bit [31:0] data);
      if (index < 16)
        local_vtep[index] = data;
      else if (index == CFG_VXLAN_PORT)
        vxlan_port = data[15:0];
      else if (index == CFG_GENEVE_PORT)
        geneve_port = data[15:0];
      else if (index == CFG_VTEP_VALID)
        vtep_valid = data[15:0];
    endfunction

    // exact mac lookup, lowest hitting way
    function bit mac_find(key_t key, output bit [31:0] vtep, output int way);
      for (int w = 0; w < MAC_WAYS; w++) begin
        row_t row = rows[int'(T_MAC0) + w][key_index(w, key)];
        if (row[MAC_ROW_VALID] && row_key(row) == key) begin
          vtep = row[31:0];
          way = w;
          return 1;
        end
      end
      vtep = '0;
      way = -1;
      return 0;
    endfunction

    // steps 1 to 3
    function void front(bit [255:0] desc, output bit [4:0] miss, output bit [8:0] bd);
      bit [31:0] dip = desc[D_DIP_LO +: 32];
      bit [15:0] port = desc[D_PORT_LO +: 16];
      bit [23:0] vni = desc[D_VNI_LO +: 24];
      bit [15:0] valid = get_config(CFG_VTEP_VALID);
      bit tunnel = 0;
      bit found = 0;
      bd = '0;
      for (int n = 0; n < 16; n++)
        if (valid[n] && get_config(n) == dip)
          tunnel = 1;
      if (!tunnel) begin
        miss = MISS_TUNNEL;
        return;
      end
      if (port != get_config(CFG_VXLAN_PORT) && port != get_config(CFG_GENEVE_PORT)) begin
        miss = MISS_PORT;
        return;
      end
      for (int w = 0; w < 2; w++) begin
        row_t row = get(int'(T_VNI0) + w, vni_index(w, vni));
        if (!found && row[VNI_ROW_VALID] && row[32:9] == vni) begin
          found = 1;
          bd = row[8:0];
        end
      end
      miss = found ? MISS_NONE : MISS_VNI;
    endfunction

    // steps 5 to 7 after a mac hit on remote
    function bit [63:0] back(bit [255:0] desc, bit [8:0] bd, bit mac_hit, bit [31:0] remote);
      bit [31:0] flow_hash = desc[D_HASH_LO +: 32];
      bit found = 0;
      bit [7:0] group = '0;
      row_t group_data;
      bit [8:0] count;
      if (!mac_hit)
        return make_result(MISS_MAC, bd, '0, 0);
      for (int w = 0; w < 2; w++) begin
        row_t row = get(int'(T_EP0) + w, ep_index(w, remote));
        if (!found && row[EP_ROW_VALID] && row[39:8] == remote) begin
          found = 1;
          group = row[7:0];
        end
      end
      if (!found)
        return make_result(MISS_ENDPOINT, bd, '0, 0);
      group_data = get(T_GROUP, group);
      count = group_data[16:8];
      if (count == 0)
        return make_result(MISS_GROUP, bd, '0, 0);
      begin
        bit [7:0] address = member_address(flow_hash, count, group_data[7:0]);
        row_t member = get(T_MEMBER, address);
        return make_result(MISS_NONE, bd, member[47:0], 0);
      end
    endfunction
  endclass

  // one planned insert against pipe 0's copy
  class ovl_ref_plan;
    int outcome;
    int moves;
    int write_table [$];
    int write_index [$];
    row_t write_row [$];

    function void add(int table_id, int index, row_t row);
      write_table.push_back(table_id);
      write_index.push_back(index);
      write_row.push_back(row);
    endfunction
  endclass

  // the engine's decision for one pending entry, with the displacement path rule
  function automatic ovl_ref_plan plan_insert(ovl_ref_image master, key_t key, bit [31:0] vtep);
    ovl_ref_plan plan = new();
    row_t new_row = mac_row(1, key[56:48], key[47:0], vtep);
    int path_way [$];
    int path_index [$];
    key_t path_key [$];
    row_t path_row [$];
    key_t current;
    int current_way;
    int current_index;
    bit ended;
    int empty_way;
    int empty_index;

    plan.moves = 0;

    // present already
    for (int w = 0; w < MAC_WAYS; w++) begin
      row_t row = master.rows[int'(T_MAC0) + w][key_index(w, key)];
      if (row[MAC_ROW_VALID] && row_key(row) == key) begin
        if (row[31:0] == vtep) begin
          plan.outcome = INSERT_NOOP;
        end else begin
          plan.outcome = INSERT_MOVE;
          plan.add(int'(T_MAC0) + w, key_index(w, key), new_row);
        end
        return plan;
      end
    end

    // lowest empty way
    for (int w = 0; w < MAC_WAYS; w++) begin
      row_t row = master.rows[int'(T_MAC0) + w][key_index(w, key)];
      if (!row[MAC_ROW_VALID]) begin
        plan.outcome = INSERT_NEW;
        plan.add(int'(T_MAC0) + w, key_index(w, key), new_row);
        return plan;
      end
    end

    // displacement path
    current = key;
    current_way = -1;
    current_index = -1;
    ended = 0;
    for (int m = 1; m <= MAX_MOVES && !ended; m++) begin
      // emptied on every move, since Verilator 5.032 keeps a loop's local queues from one pass to the next
      int cand_way [$] = {};
      int cand_index [$] = {};
      int chosen;
      for (int w = 0; w < MAC_WAYS; w++) begin
        int index = key_index(w, current);
        bit skip = (w == current_way && index == current_index);
        foreach (path_way[j])
          if (path_way[j] == w && path_index[j] == index)
            skip = 1;
        if (!skip) begin
          cand_way.push_back(w);
          cand_index.push_back(index);
        end
      end
      if (cand_way.size() == 0)
        break;
      chosen = -1;
      foreach (cand_way[j]) begin
        row_t row = master.rows[int'(T_MAC0) + cand_way[j]][cand_index[j]];
        if (chosen < 0 && !row[MAC_ROW_VALID])
          chosen = j;
      end
      if (chosen >= 0) begin
        ended = 1;
        empty_way = cand_way[chosen];
        empty_index = cand_index[chosen];
      end else begin
        int start = (m - 1) % MAC_WAYS;
        for (int k = 0; k < MAC_WAYS && chosen < 0; k++)
          foreach (cand_way[j])
            if (chosen < 0 && cand_way[j] == (start + k) % MAC_WAYS)
              chosen = j;
        current_way = cand_way[chosen];
        current_index = cand_index[chosen];
        path_way.push_back(current_way);
        path_index.push_back(current_index);
        path_row.push_back(master.rows[int'(T_MAC0) + current_way][current_index]);
        current = row_key(master.rows[int'(T_MAC0) + current_way][current_index]);
        path_key.push_back(current);
      end
    end

    if (!ended) begin
      plan.outcome = INSERT_FAIL;
      return plan;
    end

    // writes from the empty end backward, the new entry last
    plan.outcome = INSERT_NEW;
    plan.moves = path_way.size();
    for (int j = path_way.size() - 1; j >= 0; j--) begin
      if (j == path_way.size() - 1)
        plan.add(int'(T_MAC0) + empty_way, empty_index, path_row[j]);
      else
        plan.add(int'(T_MAC0) + path_way[j + 1], path_index[j + 1], path_row[j]);
    end
    if (path_way.size() == 0)
      plan.add(int'(T_MAC0) + empty_way, empty_index, new_row);
    else
      plan.add(int'(T_MAC0) + path_way[0], path_index[0], new_row);
    return plan;
  endfunction

  function automatic void apply_plan(ovl_ref_image image, ovl_ref_plan plan);
    foreach (plan.write_table[j])
      image.write(plan.write_table[j], plan.write_index[j], plan.write_row[j]);
  endfunction

  // one learn request
  typedef struct {
    key_t key;
    bit [31:0] vtep;
  } request_t;

  // untimed learning path: queues, pending table, engine and counters
  class ovl_ref_learning;
    request_t queue [PIPES][$];
    bit pending_valid [PENDING];
    key_t pending_key [PENDING];
    bit [31:0] pending_vtep [PENDING];
    int merge_pointer;
    int serve_pointer;
    int unsigned lrn_drop [PIPES];
    int unsigned inserts;
    int unsigned moves;
    int unsigned insert_fails;
    int unsigned merges;
    int unsigned redos;
    bit enable;

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PIPES; p++) begin
        queue[p].delete();
        lrn_drop[p] = 0;
      end
      for (int e = 0; e < PENDING; e++)
        pending_valid[e] = 0;
      merge_pointer = 0;
      serve_pointer = 0;
      inserts = 0;
      moves = 0;
      insert_fails = 0;
      merges = 0;
      redos = 0;
      enable = 0;
    endfunction

    function void request(int pipe, key_t key, bit [31:0] vtep);
      if (!enable)
        return;
      if (queue[pipe].size() >= 2) begin
        lrn_drop[pipe]++;
        return;
      end
      begin
        request_t item;
        item.key = key;
        item.vtep = vtep;
        queue[pipe].push_back(item);
      end
    endfunction

    function int find_pending(key_t key);
      for (int e = 0; e < PENDING; e++)
        if (pending_valid[e] && pending_key[e] == key)
          return e;
      return -1;
    endfunction

    // one round of the round-robin merge into the pending table
    function bit merge_one();
      for (int k = 0; k < PIPES; k++) begin
        int p = (merge_pointer + k) % PIPES;
        if (queue[p].size() != 0) begin
          int e = find_pending(queue[p][0].key);
          if (e >= 0) begin
            pending_vtep[e] = queue[p][0].vtep;
            merges++;
          end else begin
            e = -1;
            for (int f = 0; f < PENDING; f++)
              if (e < 0 && !pending_valid[f])
                e = f;
            if (e < 0)
              return 0;
            pending_valid[e] = 1;
            pending_key[e] = queue[p][0].key;
            pending_vtep[e] = queue[p][0].vtep;
          end
          void'(queue[p].pop_front());
          merge_pointer = (p + 1) % PIPES;
          return 1;
        end
      end
      return 0;
    endfunction

    // serve one pending entry on the master copy
    function bit serve_one(ovl_ref_image master, output ovl_ref_plan plan);
      for (int k = 0; k < PENDING; k++) begin
        int e = (serve_pointer + k) % PENDING;
        if (pending_valid[e]) begin
          plan = plan_insert(master, pending_key[e], pending_vtep[e]);
          case (plan.outcome)
            INSERT_MOVE: moves++;
            INSERT_NEW: inserts++;
            INSERT_FAIL: insert_fails++;
            default: ;
          endcase
          apply_plan(master, plan);
          pending_valid[e] = 0;
          serve_pointer = (e + 1) % PENDING;
          return 1;
        end
      end
      plan = null;
      return 0;
    endfunction

    // everything merged, then served
    function void drain(ovl_ref_image master);
      ovl_ref_plan plan;
      while (merge_one())
        ;
      while (serve_one(master, plan))
        while (merge_one())
          ;
    endfunction
  endclass


  // what a mac lookup may return while learning or a table write is in flight
  class ovl_ref_mac_state;
    bit present;
    bit [31:0] vtep;
    bit flux;
    bit [31:0] candidates [$];
    bit miss_ok;
    bit [PIPES-1:0] seen;
    bit may_fail;
    longint first_seen;
    longint write_until;
    bit write_old_present;
    bit [31:0] write_old_vtep;

    function new();
      present = 0;
      vtep = '0;
      flux = 0;
      miss_ok = 0;
      seen = '0;
      may_fail = 0;
      first_seen = -1;
      write_until = -1;
      write_old_present = 0;
      write_old_vtep = '0;
    endfunction
  endclass

  class ovl_ref_mac_view;
    ovl_ref_mac_state states [key_t];

    function void reset();
      states.delete();
    endfunction

    function ovl_ref_mac_state state(key_t key);
      if (!states.exists(key))
        states[key] = new();
      return states[key];
    endfunction

    // a key seen anywhere is visible in a pipe after margin cycles, and at once in a pipe that entered
    // service after it was seen, since its shadow or table was written before the in-service message
    function void answers(key_t key, int pipe, longint cycle, longint margin, longint service_start,
                          ref bit hit [$], ref bit [31:0] vtep [$]);
      ovl_ref_mac_state st;
      bit miss = 0;
      hit.delete();
      vtep.delete();
      if (!states.exists(key)) begin
        hit.push_back(0);
        vtep.push_back('0);
        return;
      end
      st = states[key];
      if (st.flux) begin
        miss = st.miss_ok && (!st.seen[pipe] || st.may_fail);
        if (!st.may_fail && st.first_seen >= 0 && (st.first_seen + margin < cycle || st.first_seen < service_start))
          miss = 0;
        foreach (st.candidates[j]) begin
          hit.push_back(1);
          vtep.push_back(st.candidates[j]);
        end
      end else if (st.present) begin
        hit.push_back(1);
        vtep.push_back(st.vtep);
      end else begin
        miss = 1;
      end
      if (st.write_until >= cycle) begin
        if (st.write_old_present) begin
          hit.push_back(1);
          vtep.push_back(st.write_old_vtep);
        end else begin
          miss = 1;
        end
      end
      if (miss) begin
        hit.push_back(0);
        vtep.push_back('0);
      end
    endfunction

    function bit in_flux(key_t key);
      return states.exists(key) && states[key].flux;
    endfunction

    function void learn(key_t key, bit [31:0] new_vtep);
      ovl_ref_mac_state st = state(key);
      bit known = 0;
      if (!st.flux) begin
        st.flux = 1;
        st.candidates.delete();
        if (st.present)
          st.candidates.push_back(st.vtep);
        st.miss_ok = !st.present;
        st.seen = '0;
        st.first_seen = -1;
      end
      foreach (st.candidates[j])
        if (st.candidates[j] == new_vtep)
          known = 1;
      if (!known)
        st.candidates.push_back(new_vtep);
    endfunction

    function void saw_hit(key_t key, int pipe, longint cycle);
      if (states.exists(key) && states[key].flux) begin
        states[key].seen[pipe] = 1;
        if (states[key].first_seen < 0)
          states[key].first_seen = cycle;
      end
    endfunction

    function void settle(key_t key, bit hit, bit [31:0] new_vtep);
      ovl_ref_mac_state st = state(key);
      st.flux = 0;
      st.candidates.delete();
      st.present = hit;
      st.vtep = hit ? new_vtep : '0;
      st.seen = '0;
      st.may_fail = 0;
      st.miss_ok = 0;
      st.first_seen = -1;
    endfunction

    // a table write of known outcome, old answer allowed until_cycle the write has been applied
    function void begin_write(key_t key, bit new_present, bit [31:0] new_vtep);
      ovl_ref_mac_state st = state(key);
      st.write_old_present = st.present;
      st.write_old_vtep = st.vtep;
      st.write_until = 64'h7fff_ffff_ffff_ffff;
      st.present = new_present;
      st.vtep = new_vtep;
    endfunction

    function void end_write(key_t key, longint until_cycle);
      if (states.exists(key))
        states[key].write_until = until_cycle;
    endfunction
  endclass

  // gf(2) solver: a mac whose index in every way is given, for crafted collisions
  function automatic bit solve_mac(bit [8:0] bd, bit [7:0] target [MAC_WAYS], bit [47:0] free_bits,
                                   output bit [47:0] mac);
    bit [47:0] rows [$];
    bit rhs [$];
    int pivot_col [$];
    int n;
    for (int w = 0; w < MAC_WAYS; w++)
      for (int b = 0; b < 8; b++) begin
        rows.push_back(MAC_H3_MAC[w][b]);
        rhs.push_back(target[w][b] ^ (^(bd & MAC_H3_BD[w][b])));
      end
    n = rows.size();
    mac = '0;
    // eliminate
    begin
      int r = 0;
      for (int col = 47; col >= 0 && r < n; col--) begin
        int sel = -1;
        for (int i = r; i < n; i++)
          if (sel < 0 && rows[i][col])
            sel = i;
        if (sel >= 0) begin
          bit [47:0] t_row = rows[sel];
          bit t_rhs = rhs[sel];
          rows[sel] = rows[r];
          rhs[sel] = rhs[r];
          rows[r] = t_row;
          rhs[r] = t_rhs;
          for (int i = 0; i < n; i++)
            if (i != r && rows[i][col]) begin
              rows[i] ^= rows[r];
              rhs[i] ^= rhs[r];
            end
          pivot_col.push_back(col);
          r++;
        end
      end
      for (int i = r; i < n; i++)
        if (rhs[i])
          return 0;
      // free columns take the bits of free_bits from the lowest up, pivots are solved
      begin
        int next = 0;
        mac = '0;
        for (int col = 0; col < 48; col++) begin
          bit is_pivot = 0;
          foreach (pivot_col[i])
            if (pivot_col[i] == col)
              is_pivot = 1;
          if (!is_pivot) begin
            mac[col] = free_bits[next];
            next++;
          end
        end
      end
      foreach (pivot_col[i]) begin
        bit value = rhs[i] ^ (^(rows[i] & mac));
        mac[pivot_col[i]] = value;
      end
    end
    return 1;
  endfunction

endpackage
