`timescale 1ns/1ps

// the SRAM models' access counts, declared ahead of their first use whatever the file order
`include "models/ovl_sram_counts.svh"

package ovl_bench_pkg;

  import ovl_pkg::*;
  import ovl_ref_pkg::*;

  // register map
  localparam bit [31:0] A_ID = 32'h000;
  localparam bit [31:0] A_PARAMS = 32'h004;
  localparam bit [31:0] A_SERVICE = 32'h010;
  localparam bit [31:0] A_STATUS = 32'h014;
  localparam bit [31:0] A_PWR_CTRL = 32'h020;
  localparam bit [31:0] A_PWR_STATUS = 32'h024;
  localparam bit [31:0] A_IRQ_STATUS = 32'h028;
  localparam bit [31:0] A_IRQ_ENABLE = 32'h02C;
  localparam bit [31:0] A_MBIST_START = 32'h030;
  localparam bit [31:0] A_MBIST_STATUS = 32'h034;
  localparam bit [31:0] A_PWR_TIMEOUT = 32'h038;
  localparam bit [31:0] A_MBIST_FAIL = 32'h040;
  localparam bit [31:0] A_TBL_ADDR = 32'h060;
  localparam bit [31:0] A_TBL_CMD = 32'h064;
  localparam bit [31:0] A_TBL_WDATA = 32'h070;
  localparam bit [31:0] A_TBL_RDATA = 32'h080;
  localparam bit [31:0] A_LOCAL_VTEP = 32'h100;
  localparam bit [31:0] A_LOCAL_VTEP_VALID = 32'h140;
  localparam bit [31:0] A_VXLAN_PORT = 32'h144;
  localparam bit [31:0] A_GENEVE_PORT = 32'h148;
  localparam bit [31:0] A_LRN_DROP = 32'h180;
  localparam bit [31:0] A_INSERTS = 32'h1A0;
  localparam bit [31:0] A_MOVES = 32'h1A4;
  localparam bit [31:0] A_INSERT_FAILS = 32'h1A8;
  localparam bit [31:0] A_MERGES = 32'h1AC;
  localparam bit [31:0] A_REDOS = 32'h1B0;

  localparam int LATENCY_SPEC = 12;
  localparam bit [31:0] PARAMS_VALUE = {20'd0, 4'(PENDING), 4'(PIPES), 4'(MAC_WAYS)};
  localparam bit [31:0] FAIL_MASK = (32'd1 << MACROS) - 1;
  localparam longint FLIGHT_MARGIN = 160;
  localparam longint SEEN_MARGIN = 400;
  // a local vtep slot that the standard configuration leaves unused
  localparam int SPARE_SLOT = 3;
  localparam longint SERVICE_MARGIN = 64;
  // the configuration that the rejoin cases write, and a vni that no table holds
  localparam bit [31:0] CASE_VTEP = 32'h0a0b_0c0d;
  localparam int CASE_SLOT = 2;
  localparam bit [31:0] CASE_VALID = 32'h0000_0004;
  localparam bit [31:0] CASE_PORT = 32'd1234;
  localparam bit [23:0] CASE_VNI = 24'h00abcd;
  // a write aimed at the direct join of pipes 4 to 7. They join about JOIN_AFTER_GOOD cycles after the
  // sequencer sees power good, and a write is broadcast about WRITE_LEAD cycles after its transfer
  // starts. With these figures the write meets the join at offset 0, so the steps start one before it.
  localparam int JOIN_AFTER_GOOD = 283;
  localparam int WRITE_LEAD = 18;
  localparam int JOIN_GOOD_GAP = 24;
  localparam int CONFIG_JOIN_FIRST = -1;
  localparam int TABLE_JOIN_FIRST = -1;
  localparam int JOIN_STEPS = 12;
  localparam bit [31:0] JOIN_VTEP = 32'h0a0a_0a0a;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int MAX_ERRORS = 25;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;

  localparam int SVC_OUT = 0;
  localparam int SVC_IN = 1;
  localparam int SVC_EITHER = 2;

  typedef struct {
    int pipe;
    bit is_config;
    int table_id;
    int index;
    row_t old_row;
    longint start;
    longint until_cycle;
  } flight_t;

  typedef struct {
    int gap;
    bit [255:0] desc;
    bit probe;
    bit must_hit;
    bit record;
  } stim_t;

  typedef struct {
    longint sample;
    bit [255:0] desc;
    int expect_accept;
    bit probe;
    bit must_hit;
    bit record;
  } sent_t;

  // a result kept for a test to look at
  typedef struct {
    int pipe;
    bit [63:0] result;
    bit unique_answer;
    bit hit;
    bit [31:0] vtep;
  } record_t;

  // what became of a descriptor, for a case that logs one pipe
  typedef struct {
    int pipe;
    longint sample;
    bit accepted;
  } outcome_t;

  // a result that disagreed with the model while a case tallied them
  typedef struct {
    int pipe;
    longint sample;
    bit [63:0] result;
  } tallied_t;

  localparam int TRAFFIC_HOSTS = 0;
  localparam int TRAFFIC_LEARN = 1;
  localparam int TRAFFIC_FLOOD = 2;

  // a new mac of the learning traffic; the pool and the writes in flight are flat queues, because
  // an array of queues filled in a loop loses entries in the release of Verilator in use (5.046)
  typedef struct {
    int v;
    bit [47:0] mac;
    bit [31:0] vtep;
    int pipe;
  } pool_t;

  typedef struct {
    bit [31:0] inserts;
    bit [31:0] moves;
    bit [31:0] fails;
    bit [31:0] merges;
    bit [31:0] redos;
  } engine_counts_t;

  class ovl_bench;

    virtual ovl_tb_if vif;

    // reference model state
    ovl_ref_image image [PIPES];
    ovl_ref_mac_view view;
    ovl_ref_learning learning;
    bit [PIPES-1:0] mask_model;
    int service_state [PIPES];
    longint service_start [PIPES];
    bit learn_enable_model;
    bit [31:0] top_config [19];

    // writes in flight, old rows still allowed
    flight_t flights [$];
    key_t write_keys [$];

    // stimulus and sent descriptors

    stim_t stim [PIPES][$];
    sent_t sent [PIPES][$];
    int since_last [PIPES];
    longint last_sample [PIPES];
    int last_expect [PIPES];
    longint last_resolved_sample [PIPES];
    bit last_resolved_accepted [PIPES];
    longint first_accept_mark [PIPES];

    // observed counts since the pipe's last reset
    int unsigned obs_accepted [PIPES];
    int unsigned obs_back_to_back [PIPES];
    int unsigned obs_out_of_service [PIPES];
    int unsigned obs_learn [PIPES];
    int unsigned needed_skips [PIPES];
    int unsigned source_due [PIPES];
    int unsigned total_results [PIPES];
    longint first_result [PIPES];
    longint last_result [PIPES];
    int max_latency;
    int unsigned checked_results;
    int unsigned tolerant_results;
    record_t recorded [$];

    // descriptors whose miss code a directed case names, and every recorded result as it came
    int directed_pipe [$];
    bit [255:0] directed_desc [$];
    bit [4:0] directed_miss [$];
    record_t answered [$];

    // results that disagree with the model, counted instead of failed while a case tallies them
    bit tally_mismatches;
    int unsigned mismatches [PIPES];
    tallied_t tallied [$];
    bit [PIPES-1:0] log_outcomes;
    outcome_t outcomes [$];

    // hclk period as measured when a write is aimed at a core cycle
    longint hclk_period_ps;

    // learn requests seen this cycle
    key_t learn_keys [$];
    bit [31:0] learn_vteps [$];

    // probe answers for settling keys
    bit probe_seen [key_t];
    bit probe_hit [key_t];
    bit [31:0] probe_vtep [key_t];
    bit probe_conflict [key_t];

    // clamp expectation
    bit expect_clamped;
    longint req_low_since;

    // regulator model
    real regulator_rise_ns;
    real regulator_fall_ns;
    bit regulator_fault;
    bit previous_req;

    // power good placed on exact cycles, and the edges of the request
    bit regulator_manual;
    longint good_drive_cycle;
    bit good_drive_value;
    bit req_seen;
    longint req_rise_cycle;
    longint req_fall_cycle;
    bit [PIPES-1:0] miss_pipes;

    // ahb master state
    bit ahb_busy;
    bit [31:0] wdata_cache [4];
    bit [3:0] wdata_known;
    bit [31:0] addr_cache;
    bit addr_known;

    // standard configuration
    bit [31:0] local_vteps [4];
    int local_slots [4] = '{0, 6, 9, 15};
    bit [31:0] local_invalid;
    bit [23:0] vnis [5];
    bit [8:0] vni_bds [5];
    bit [31:0] remotes [6];
    bit [47:0] host_macs [5][6];
    bit [31:0] host_vteps [5][6];
    int hosts_per_bd [5];
    int standard_members [18] = '{10, 11, 12, 250, 251, 252, 253, 254, 255, 0, 1, 2, 3, 4, 5, 40, 20, 21};

    // background traffic
    int traffic_kind;
    bit [PIPES-1:0] background;
    int background_gap;
    bit moves_on;
    pool_t pool [$];
    longint flight_margin;

    // run control
    string test_name;
    int seed;
    int errors;
    longint watchdog_cycles;
    real period_ns;
    int period_ps;
    real core_high_ns;
    real core_low_ns;
    bit [63:0] prng_state;
    int latency;
    // outputs sampled and inputs applied by the top module at each falling edge; the samples are
    // handed over directly, since a copy through the interface is not seen in the same activation
    logic res_valid_sample [PIPES];
    logic [63:0] res_data_sample [PIPES];
    logic vdd_sw_req_sample;
    logic [4:0] scan_out_sample;
    logic desc_valid_drive [PIPES];
    logic [255:0] desc_data_drive [PIPES];
    bit finished;
    int reserved_rows [$];
    int background_gaps [PIPES];
    bit core_checks_on;
    bit ahb_checks_on;
    bit [PIPES-1:0] unjudged;

    // reads made while traffic runs
    bit probing;
    int probe_count;
    int probe_pipe;
    int probe_row [PIPES];
    int probe_status [PIPES];
    int counter_checks [PIPES];
    bit quiesce_probes;

    // messages and failures

    function void fail(string message);
      if (finished)
        return;
      errors++;
      $display("ERROR %0t cycle %0d: %s", $realtime, vif.cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, stopping");
        finish_run();
      end
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", vif.cycle, message);
    endfunction

    function void finish_run();
      if (finished)
        return;
      finished = 1;
      $display("test %s ended at cycle %0d, %0d results checked, %0d of them with more than one acceptable answer",
               test_name, vif.cycle, checked_results, tolerant_results);
      if (probe_count != 0)
        $display("%0d reads and rewrites made while traffic ran", probe_count);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    // random numbers, the same in every simulator

    function bit [31:0] rand32();
      prng_state ^= prng_state << 13;
      prng_state ^= prng_state >> 7;
      prng_state ^= prng_state << 17;
      return prng_state[31:0];
    endfunction

    function int rand_below(int limit);
      return int'(rand32() % limit);
    endfunction

    function bit [47:0] rand_mac();
      bit [31:0] upper = rand32();
      bit [31:0] lower = rand32();
      bit [47:0] mac = {upper[15:0], lower};
      mac[40] = 0;
      return mac;
    endfunction

    function void check_outputs();
      if ($isunknown(vdd_sw_req_sample))
        fail("vdd_sw_req unknown");
      if ($isunknown(scan_out_sample))
        fail("scan_out unknown");
      if (vdd_sw_req_sample === 1'b1)
        req_low_since = NEVER;
      else if (req_low_since == NEVER)
        req_low_since = vif.cycle;
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        if (!unjudged[p] && (expect_clamped || (req_low_since != NEVER && vif.cycle > req_low_since + 2)))
          if (res_valid_sample[p] !== 1'b0 || res_data_sample[p] !== 64'd0)
            fail($sformatf("pipe %0d output not clamped to 0 (valid %b data %h)", p, res_valid_sample[p], res_data_sample[p]));
    endfunction

    // descriptors

    function int predict_accept(int p, longint sample);
      int state = service_state[p];
      if (last_sample[p] == sample - 1) begin
        if (last_expect[p] == 1)
          return 0;
        if (last_expect[p] == 2)
          return (state == SVC_OUT) ? 0 : 2;
      end
      if (state == SVC_IN)
        return 1;
      if (state == SVC_OUT)
        return 0;
      return 2;
    endfunction

    function void drive_descriptors();
      for (int p = 0; p < PIPES; p++) begin
        since_last[p]++;
        if (stim[p].size() == 0 && background[p])
          push(p, background_gaps[p] > 0 ? background_gaps[p] : background_gap, gen_descriptor(p));
        if (stim[p].size() != 0 && since_last[p] >= stim[p][0].gap) begin
          stim_t item = stim[p].pop_front();
          sent_t entry;
          entry.sample = vif.cycle + 1;
          entry.desc = item.desc;
          entry.probe = item.probe;
          entry.must_hit = item.must_hit;
          entry.record = item.record;
          entry.expect_accept = predict_accept(p, entry.sample);
          last_sample[p] = entry.sample;
          last_expect[p] = entry.expect_accept;
          sent[p].push_back(entry);
          desc_valid_drive[p] = 1;
          desc_data_drive[p] = item.desc;
          since_last[p] = 0;
        end else begin
          desc_valid_drive[p] = 0;
          desc_data_drive[p] = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
        end
      end
    endfunction

    function void resolve(int p, sent_t entry, bit accepted);
      bit previous_accepted;
      previous_accepted = (last_resolved_sample[p] == entry.sample - 1) && last_resolved_accepted[p];
      if (accepted && entry.expect_accept == 0)
        fail($sformatf("pipe %0d accepted a descriptor that must be dropped (sample %0d, %s)", p, entry.sample,
                       previous_accepted ? "back-to-back" : "out of service"));
      if (!accepted && entry.expect_accept == 1)
        fail($sformatf("pipe %0d gave no result for a descriptor it must accept (sample %0d)", p, entry.sample));
      if (accepted) begin
        if (previous_accepted)
          fail($sformatf("pipe %0d accepted two descriptors in consecutive cycles", p));
        obs_accepted[p]++;
        if (first_accept_mark[p] == NEVER)
          first_accept_mark[p] = entry.sample;
      end else if (previous_accepted) begin
        obs_back_to_back[p]++;
      end else begin
        obs_out_of_service[p]++;
      end
      last_resolved_sample[p] = entry.sample;
      last_resolved_accepted[p] = accepted;
      if (log_outcomes[p]) begin
        outcome_t o;
        o.pipe = p;
        o.sample = entry.sample;
        o.accepted = accepted;
        outcomes.push_back(o);
      end
    endfunction

    function void monitor_results();
      longint result_cycle = vif.cycle + 1;
      for (int p = 0; p < PIPES; p++) begin
        if (unjudged[p])
          continue;
        if ($isunknown(res_valid_sample[p])) begin
          fail($sformatf("res_p%0d_valid unknown", p));
          continue;
        end
        while (sent[p].size() != 0 && sent[p][0].sample + latency < result_cycle) begin
          sent_t old = sent[p].pop_front();
          resolve(p, old, 0);
        end
        if (res_valid_sample[p] === 1'b1) begin
          if ($isunknown(res_data_sample[p]))
            fail($sformatf("res_p%0d_data unknown with res_p%0d_valid", p, p));
          if (sent[p].size() == 0 || sent[p][0].sample + latency != result_cycle) begin
            if (sent[p].size() != 0)
              fail($sformatf("pipe %0d result %h after %0d cycles, expected %0d", p, res_data_sample[p],
                             result_cycle - sent[p][0].sample, latency));
            else
              fail($sformatf("pipe %0d result %h with no descriptor", p, res_data_sample[p]));
          end else begin
            sent_t entry = sent[p].pop_front();
            resolve(p, entry, 1);
            if (result_cycle - entry.sample > max_latency)
              max_latency = int'(result_cycle - entry.sample);
            if (total_results[p] == 0)
              first_result[p] = result_cycle;
            last_result[p] = result_cycle;
            total_results[p]++;
            check_result(p, entry, res_data_sample[p]);
          end
        end else if (sent[p].size() != 0 && sent[p][0].sample + latency == result_cycle) begin
          sent_t entry = sent[p].pop_front();
          resolve(p, entry, 0);
        end
      end
      foreach (learn_keys[j])
        view.learn(learn_keys[j], learn_vteps[j]);
      learn_keys.delete();
      learn_vteps.delete();
    endfunction

    // result against the model

    function void check_result(int p, sent_t entry, bit [63:0] result);
      bit [255:0] desc = entry.desc;
      flight_t active [$];
      int combos;
      bit matched = 0;
      bit answer_unique = 1;
      bit matched_hit = 0;
      bit [31:0] matched_vtep = '0;
      bit [63:0] first_expected = '0;
      int answers_seen = 0;
      bit have_expected = 0;
      bit [63:0] observed = result;
      bit [4:0] miss = result[R_MISS_LO +: 5];
      bit [8:0] bd = result[R_BD_LO +: 9];
      bit learn = result[R_LEARN];
      bit [47:0] dmac = desc[D_DMAC_LO +: 48];
      bit [47:0] smac = desc[D_SMAC_LO +: 48];
      bit [31:0] sip = desc[D_SIP_LO +: 32];
      key_t dkey;
      key_t skey;
      bit hits [$];
      bit [31:0] vteps [$];

      checked_results++;
      if (entry.record) begin
        record_t r;
        r.pipe = p;
        r.result = result;
        answered.push_back(r);
      end
      observed[R_LEARN] = 0;
      for (int j = 0; j < flights.size(); j++)
        if (flights[j].pipe == p && flights[j].start <= entry.sample + latency && flights[j].until_cycle >= entry.sample)
          active.push_back(flights[j]);
      if (active.size() > 6)
        active = active[0:5];
      combos = 1 << active.size();

      for (int combo = 0; combo < combos; combo++) begin
        bit [4:0] front_miss;
        bit [8:0] front_bd;
        image[p].clear_overrides();
        foreach (active[j])
          if (combo[j]) begin
            if (active[j].is_config) begin
              image[p].override_config.push_back(active[j].index);
              image[p].override_value.push_back(active[j].old_row[31:0]);
            end else begin
              image[p].override_table.push_back(active[j].table_id);
              image[p].override_index.push_back(active[j].index);
              image[p].override_row.push_back(active[j].old_row);
            end
          end
        image[p].front(desc, front_miss, front_bd);
        if (front_miss != MISS_NONE) begin
          bit [63:0] expected = make_result(front_miss, '0, '0, 0);
          if (!have_expected) begin
            first_expected = expected;
            have_expected = 1;
          end
          if (expected == observed)
            matched = 1;
        end else begin
          view.answers(make_key(front_bd, dmac), p, entry.sample, SEEN_MARGIN, service_start[p], hits, vteps);
          if (hits.size() > answers_seen)
            answers_seen = hits.size();
          foreach (hits[k]) begin
            bit [63:0] expected = image[p].back(desc, front_bd, hits[k], vteps[k]);
            if (!have_expected) begin
              first_expected = expected;
              have_expected = 1;
            end
            if (expected == observed) begin
              if (matched && (matched_hit != hits[k] || matched_vtep != vteps[k]))
                answer_unique = 0;
              matched = 1;
              matched_hit = hits[k];
              matched_vtep = vteps[k];
            end
          end
        end
      end
      image[p].clear_overrides();
      if (combos > 1 || answers_seen > 1)
        tolerant_results++;

      if (!matched && tally_mismatches) begin
        tallied_t t;
        t.pipe = p;
        t.sample = entry.sample;
        t.result = result;
        tallied.push_back(t);
        mismatches[p]++;
        return;
      end
      if (!matched) begin
        fail($sformatf("pipe %0d result %h, expected %h (sample %0d; dip %h port %0d vni %h dmac %h smac %h sip %h hash %h)",
                       p, result, first_expected, entry.sample, desc[D_DIP_LO +: 32], desc[D_PORT_LO +: 16],
                       desc[D_VNI_LO +: 24], dmac, smac, sip, desc[D_HASH_LO +: 32]));
        return;
      end

      if (learn)
        obs_learn[p]++;

      if (miss == MISS_TUNNEL || miss == MISS_PORT || miss == MISS_VNI) begin
        if (learn)
          fail($sformatf("pipe %0d learn bit set on a descriptor that failed step %0d", p, miss));
        return;
      end

      dkey = make_key(bd, dmac);
      skey = make_key(bd, smac);
      source_due[p]++;

      // destination seen
      if (miss != MISS_MAC)
        view.saw_hit(dkey, p, entry.sample);
      if (entry.must_hit && miss == MISS_MAC)
        fail($sformatf("pipe %0d missed MAC %h (bd %0d) that must have been learned by now", p, dmac, bd));

      if (entry.record) begin
        record_t r;
        r.pipe = p;
        r.result = result;
        r.unique_answer = answer_unique;
        r.hit = matched_hit;
        r.vtep = matched_vtep;
        recorded.push_back(r);
      end

      // probe answers
      if (entry.probe) begin
        if (!answer_unique) begin
          fail($sformatf("probe of MAC %h on pipe %0d cannot tell VTEPs apart", dmac, p));
        end else if (probe_seen.exists(dkey)) begin
          if (probe_hit[dkey] != matched_hit || probe_vtep[dkey] != matched_vtep)
            probe_conflict[dkey] = 1;
        end else begin
          probe_seen[dkey] = 1;
          probe_hit[dkey] = matched_hit;
          probe_vtep[dkey] = matched_vtep;
          probe_conflict[dkey] = 0;
        end
      end

      // source check
      begin
        bit may_learn = 0;
        bit may_skip_learn = 0;
        view.answers(skey, p, entry.sample, SEEN_MARGIN, service_start[p], hits, vteps);
        foreach (hits[k]) begin
          if (!hits[k] || vteps[k] != sip)
            may_learn = 1;
          if (hits[k] && vteps[k] == sip)
            may_skip_learn = 1;
        end
        if (learn && !may_learn)
          fail($sformatf("pipe %0d raised a learn request for MAC %h (bd %0d) already known with VTEP %h", p, smac, bd, sip));
        if (!learn && !may_skip_learn)
          needed_skips[p]++;
        if (learn && learn_enable_model) begin
          learn_keys.push_back(skey);
          learn_vteps.push_back(sip);
        end
      end
    endfunction

    function void prune_flights();
      while (flights.size() != 0 && flights[0].until_cycle < vif.cycle - 2 * latency)
        void'(flights.pop_front());
    endfunction

    // ahb master

    task ahb_transfer(input bit write, input bit [31:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                                input int release_kind, output bit [31:0] rdata, output int status);
      bit error_first;
      int waits;
      while (ahb_busy)
        @(negedge vif.hclk);
      ahb_busy = 1;
      rdata = '0;
      status = AHB_OKAY;
      @(negedge vif.hclk);
      if (release_kind == 1)
        vif.hresetn = 1;
      if (release_kind == 2)
        vif.core_rst_n = 1;
      vif.ahb_hsel = 1;
      vif.ahb_htrans = 2'b10;
      vif.ahb_haddr = addr;
      vif.ahb_hwrite = write;
      vif.ahb_hsize = size;
      vif.ahb_hwdata = rand32();
      waits = 0;
      forever begin
        #0.8;
        if (vif.hresetn !== 1'b1) begin
          status = AHB_ABORT;
          break;
        end
        if (vif.ahb_hreadyout === 1'b1)
          break;
        @(negedge vif.hclk);
        waits++;
        if (waits > 20000) begin
          fail($sformatf("ahb address phase at %h never taken", addr));
          status = AHB_ABORT;
          break;
        end
      end
      if (status == AHB_OKAY) begin
        @(negedge vif.hclk);
        vif.ahb_hsel = 0;
        vif.ahb_htrans = 2'b00;
        vif.ahb_haddr = rand32();
        vif.ahb_hwdata = wdata;
        error_first = 0;
        forever begin
          #0.8;
          if (vif.hresetn !== 1'b1) begin
            status = AHB_ABORT;
            break;
          end
          if ($isunknown(vif.ahb_hreadyout) || $isunknown(vif.ahb_hresp))
            fail("ahb response unknown in a data phase");
          if (vif.ahb_hreadyout === 1'b1) begin
            rdata = vif.ahb_hrdata;
            if (vif.ahb_hresp === 1'b1) begin
              status = AHB_ERROR;
              if (!error_first)
                fail($sformatf("ahb ERROR at %h without its first cycle", addr));
            end else if (error_first) begin
              fail($sformatf("ahb ERROR at %h not completed in its second cycle", addr));
            end
            break;
          end
          error_first = (vif.ahb_hresp === 1'b1);
          @(negedge vif.hclk);
          waits++;
          if (waits > 20000) begin
            fail($sformatf("ahb transfer at %h never completed", addr));
            status = AHB_ABORT;
            break;
          end
        end
      end
      if (status == AHB_OKAY && !write && $isunknown(rdata))
        fail($sformatf("ahb read of %h returned unknown data", addr));
      vif.ahb_hsel = 0;
      vif.ahb_htrans = 2'b00;
      ahb_busy = 0;
    endtask

    task reg_write(bit [31:0] addr, bit [31:0] data);
      bit [31:0] unused;
      int status;
      ahb_transfer(1, addr, data, 3'd2, 0, unused, status);
      if (status != AHB_OKAY)
        fail($sformatf("write of %h to %h got status %0d", data, addr, status));
    endtask

    task reg_read(bit [31:0] addr, output bit [31:0] data);
      int status;
      ahb_transfer(0, addr, '0, 3'd2, 0, data, status);
      if (status != AHB_OKAY)
        fail($sformatf("read of %h got status %0d", addr, status));
    endtask

    task reg_expect(bit [31:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
      bit [31:0] data;
      reg_read(addr, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    task access_expect(bit write, bit [31:0] addr, bit [31:0] data, bit [2:0] size, int expected_status);
      bit [31:0] rdata;
      int status;
      ahb_transfer(write, addr, data, size, 0, rdata, status);
      if (status != expected_status)
        fail($sformatf("%s of %h (size %0d) got status %0d, expected %0d", write ? "write" : "read", addr, size,
                       status, expected_status));
    endtask

    function void forget_ahb_cache();
      wdata_known = '0;
      addr_known = 0;
    endfunction

    task set_wdata(row_t row, int words = 4);
      for (int k = 0; k < words; k++)
        if (!wdata_known[k] || wdata_cache[k] != row[32 * k +: 32]) begin
          reg_write(A_TBL_WDATA + 4 * k, row[32 * k +: 32]);
          wdata_cache[k] = row[32 * k +: 32];
          wdata_known[k] = 1;
        end
    endtask

    task set_table_address(int pipe, int table_id, int index);
      bit [31:0] value = {13'd0, 3'(pipe), 4'd0, 4'(table_id), 8'(index)};
      if (!addr_known || addr_cache != value) begin
        reg_write(A_TBL_ADDR, value);
        addr_cache = value;
        addr_known = 1;
      end
    endtask

    // model side of a table write to every pipe in the mask
    function void model_begin_write(int table_id, int index, row_t row);
      bit is_mac = table_id >= int'(T_MAC0) && table_id < int'(T_MAC0) + MAC_WAYS;
      row_t old_row = image[0].read(table_id, index);
      write_keys.delete();
      for (int p = 0; p < PIPES; p++)
        if (mask_model[p]) begin
          flight_t f;
          f.is_config = 0;
          f.table_id = table_id;
          f.index = ovl_ref_image::row_index(table_id, index);
          f.old_row = image[p].read(table_id, index);
          f.start = vif.cycle;
          f.until_cycle = NEVER;
          f.pipe = p;
          flights.push_back(f);
          image[p].write(table_id, index, row);
        end
      if (is_mac) begin
        if (old_row[MAC_ROW_VALID])
          write_keys.push_back(row_key(old_row));
        if (row[MAC_ROW_VALID])
          write_keys.push_back(row_key(row));
        foreach (write_keys[j]) begin
          bit [31:0] vtep;
          int way;
          bit present = image[0].mac_find(write_keys[j], vtep, way);
          view.begin_write(write_keys[j], present, vtep);
        end
      end
    endfunction

    function void model_end_write(longint until_cycle);
      for (int j = 0; j < flights.size(); j++)
        if (flights[j].until_cycle == NEVER)
          flights[j].until_cycle = until_cycle;
      foreach (write_keys[j])
        view.end_write(write_keys[j], until_cycle);
      write_keys.delete();
    endfunction

    task table_write(int table_id, int index, row_t row, int expected_status = AHB_OKAY);
      bit [31:0] unused;
      int status;
      set_wdata(row);
      set_table_address(0, table_id, index);
      if (expected_status == AHB_OKAY)
        model_begin_write(table_id, index, row);
      ahb_transfer(1, A_TBL_CMD, 32'd2, 3'd2, 0, unused, status);
      if (status != expected_status)
        fail($sformatf("table write %0d/%0d got status %0d, expected %0d", table_id, index, status, expected_status));
      if (expected_status == AHB_OKAY)
        model_end_write(vif.cycle + flight_margin);
    endtask

    task table_read(int pipe, int table_id, int index, output row_t row, output int status, input int words = 4);
      bit [31:0] unused;
      row = '0;
      set_table_address(pipe, table_id, index);
      ahb_transfer(1, A_TBL_CMD, 32'd1, 3'd2, 0, unused, status);
      if (status == AHB_OKAY)
        for (int k = 0; k < words; k++) begin
          bit [31:0] word;
          reg_read(A_TBL_RDATA + 4 * k, word);
          row[32 * k +: 32] = word;
        end
    endtask

    task check_row(int pipe, int table_id, int index, int words = 4);
      row_t row;
      row_t expected;
      row_t mask;
      int status;
      table_read(pipe, table_id, index, row, status, words);
      expected = image[pipe].read(table_id, index);
      mask = '0;
      for (int k = 0; k < words; k++)
        mask[32 * k +: 32] = '1;
      if (status != AHB_OKAY)
        fail($sformatf("table read of pipe %0d table %0d row %0d got status %0d", pipe, table_id, index, status));
      else if ((row & mask) != (expected & mask))
        fail($sformatf("pipe %0d table %0d row %0d reads %h, model %h", pipe, table_id, index, row, expected));
    endtask

    task read_counter(int pipe, int index, output bit [31:0] value);
      row_t row;
      int status;
      table_read(pipe, int'(T_STATUS), index, row, status, 1);
      if (status != AHB_OKAY)
        fail($sformatf("status counter %0d of pipe %0d got status %0d", index, pipe, status));
      value = row[31:0];
    endtask

    // status counters of a quiet pipe against what the bench saw; at the first check, for each of
    // counters 1 to 3 that is above 0, the index with bit 5 added must read 0 (the probes during traffic
    // try the other bits and the other counters, which traffic keeps above 0)
    task check_pipe_counters(int pipe);
      bit [31:0] value;
      bit [31:0] values [STATS];
      check_counter_values(pipe, values);
      if (counter_checks[pipe] == 0)
        for (int c = STAT_BACK_TO_BACK; c <= STAT_SOURCE_SKIPPED; c++)
          if (values[c] != 0)
            check_status_index(pipe, 32 | c);
      counter_checks[pipe]++;
    endtask

    task check_counter_values(int pipe, output bit [31:0] values [STATS]);
      bit [31:0] value;
      for (int c = 0; c < STATS; c++) begin
        read_counter(pipe, c, value);
        values[c] = value;
      end
      value = values[STAT_ACCEPTED];
      if (value != obs_accepted[pipe])
        fail($sformatf("pipe %0d accepted counter %0d, bench saw %0d", pipe, value, obs_accepted[pipe]));
      value = values[STAT_BACK_TO_BACK];
      if (value != obs_back_to_back[pipe])
        fail($sformatf("pipe %0d back-to-back counter %0d, bench saw %0d", pipe, value, obs_back_to_back[pipe]));
      value = values[STAT_OUT_OF_SERVICE];
      if (value != obs_out_of_service[pipe])
        fail($sformatf("pipe %0d out-of-service counter %0d, bench saw %0d", pipe, value, obs_out_of_service[pipe]));
      value = values[STAT_SOURCE_SKIPPED];
      if (value < needed_skips[pipe] || value > source_due[pipe])
        fail($sformatf("pipe %0d source-skip counter %0d, bench needs %0d to %0d", pipe, value, needed_skips[pipe],
                       source_due[pipe]));
      value = values[STAT_LEARN_RAISED];
      if (value != obs_learn[pipe])
        fail($sformatf("pipe %0d learn counter %0d, bench saw %0d learn bits", pipe, value, obs_learn[pipe]));
      $display("pipe %0d counters: accepted %0d back-to-back %0d out-of-service %0d learn %0d", pipe,
               obs_accepted[pipe], obs_back_to_back[pipe], obs_out_of_service[pipe], obs_learn[pipe]);
    endtask

    // 5 to 7, then an index above the counters with one bit more than a counter's own, the learn and
    // accepted counters first because traffic keeps them above 0
    function int status_probe_index(int n);
      int order [5] = '{STAT_LEARN_RAISED, STAT_ACCEPTED, STAT_SOURCE_SKIPPED, STAT_OUT_OF_SERVICE, STAT_BACK_TO_BACK};
      n = n % 28;
      if (n < 3)
        return 5 + n;
      n -= 3;
      return (8 << (n % 5)) | order[n / 5];
    endfunction

    task check_status_index(int pipe, int index);
      row_t row;
      int status;
      table_read(pipe, int'(T_STATUS), index, row, status, 1);
      if (status != AHB_OKAY)
        fail($sformatf("status index %0d of pipe %0d got status %0d", index, pipe, status));
      else if (row[31:0] != 0)
        fail($sformatf("status index %0d of pipe %0d reads %h, expected 0", index, pipe, row[31:0]));
    endtask

    // a row of the standard tables that traffic never changes
    task check_standard_row(int pipe, int n);
      int k = n / 4;
      case (n % 4)
        0: begin
          int v = k % 5;
          int way = (v == 2) ? 1 : 0;
          check_row(pipe, int'(T_VNI0) + way, vni_index(way, vnis[v]), 2);
        end
        1: begin
          int r = k % 6;
          int way = (r == 2) ? 1 : (k / 6) % 2;
          check_row(pipe, int'(T_EP0) + way, ep_index(way, remotes[r]), 2);
        end
        2: check_row(pipe, T_GROUP, 1 + k % 5, 1);
        default: check_row(pipe, T_MEMBER, standard_members[k % 18], 2);
      endcase
    endtask

    // reads of every pipe in the mask, and now and then a rewrite of a group row with its own value,
    // while lookups and inserts keep the table ports and the read-back path busy
    task probe_while_busy();
      while (probing) begin
        int p = probe_pipe;
        int kind = probe_count % 8;
        for (int k = 0; k < PIPES && !mask_model[p]; k++)
          p = (p + 1) % PIPES;
        if (!mask_model[p])
          break;
        case (kind)
          0, 1, 2, 4, 5, 6: begin
            check_status_index(p, status_probe_index(probe_status[p]));
            probe_status[p]++;
          end
          3: begin
            check_standard_row(p, probe_row[p]);
            probe_row[p]++;
          end
          default: begin
            if (mask_model[0]) begin
              int g = 1 + (probe_count / 8) % 5;
              table_write(T_GROUP, g, image[0].read(T_GROUP, g));
            end
          end
        endcase
        probe_count++;
        if (kind != 7)
          probe_pipe = (p + 1) % PIPES;
      end
    endtask

    task wait_traffic_probing();
      probing = 1;
      fork
        begin
          wait_traffic_done();
          probing = 0;
        end
        probe_while_busy();
      join
    endtask

    task wait_cycles_probing(int n);
      probing = 1;
      fork
        begin
          wait_cycles(n);
          probing = 0;
        end
        probe_while_busy();
      join
    endtask

    function void clear_observed(int pipe);
      obs_accepted[pipe] = 0;
      obs_back_to_back[pipe] = 0;
      obs_out_of_service[pipe] = 0;
      obs_learn[pipe] = 0;
      needed_skips[pipe] = 0;
      source_due[pipe] = 0;
    endfunction

    // configuration flops through the registers
    function bit [31:0] config_address(int index);
      if (index < 16)
        return A_LOCAL_VTEP + 4 * index;
      if (index == CFG_VXLAN_PORT)
        return A_VXLAN_PORT;
      if (index == CFG_GENEVE_PORT)
        return A_GENEVE_PORT;
      return A_LOCAL_VTEP_VALID;
    endfunction

    // like a table write, a configuration write needs pipe 0 in the mask, else it gets ERROR and
    // changes no register and no pipe
    task config_write(int index, bit [31:0] value);
      bit [31:0] unused;
      int status;
      int expected_status = mask_model[0] ? AHB_OKAY : AHB_ERROR;
      if (expected_status == AHB_OKAY)
        for (int p = 0; p < PIPES; p++)
          if (mask_model[p]) begin
            flight_t f;
            f.is_config = 1;
            f.table_id = 0;
            f.index = index;
            f.old_row = {96'd0, image[p].config_value(index)};
            f.start = vif.cycle;
            f.until_cycle = NEVER;
            f.pipe = p;
            flights.push_back(f);
            image[p].set_config(index, value);
          end
      ahb_transfer(1, config_address(index), value, 3'd2, 0, unused, status);
      if (status != expected_status)
        fail($sformatf("configuration write of %h to %h got status %0d, expected %0d (pipe 0 %s the mask)", value,
                       config_address(index), status, expected_status, mask_model[0] ? "in" : "out of"));
      if (expected_status == AHB_OKAY) begin
        top_config[index] = value;
        model_end_write(vif.cycle + flight_margin);
      end
    endtask

    // waiting

    task wait_cycles(int n);
      repeat (n) @(negedge vif.core_clk);
    endtask

    task wait_traffic_done();
      bit busy = 1;
      while (busy) begin
        @(negedge vif.core_clk);
        busy = 0;
        for (int p = 0; p < PIPES; p++)
          if (stim[p].size() != 0 || sent[p].size() != 0)
            busy = 1;
      end
      wait_cycles(2);
    endtask

    // model resets

    function void model_core_reset();
      flights.delete();
      for (int p = 0; p < PIPES; p++) begin
        image[p].clear_tables();
        image[p].clear_config();
        stim[p].delete();
        clear_observed(p);
        service_state[p] = SVC_OUT;
        service_start[p] = NEVER;
      end
      view.reset();
      learning.reset();
      mask_model = '0;
      learn_enable_model = 0;
      forget_ahb_cache();
      for (int n = 0; n < 19; n++)
        top_config[n] = image[0].config_value(n);
    endfunction

    // after core reset: pipes 0 to 3 clear their tables and join the mask
    task wait_pipes_ready(bit [7:0] pipes);
      bit [31:0] status;
      int polls = 0;
      do begin
        reg_read(A_STATUS, status);
        polls++;
        if (polls > 400) begin
          fail($sformatf("pipes %b never became ready (STATUS %h)", pipes, status));
          break;
        end
        if ((status[23:16] & pipes) != pipes || (status[15:8] & pipes) != pipes)
          wait_cycles(64);
      end while ((status[23:16] & pipes) != pipes || (status[15:8] & pipes) != pipes);
      mask_model |= pipes;
    endtask

    // service bits and learning enable
    task set_service(bit [7:0] pipes, bit learn);
      bit [31:0] status;
      bit [7:0] target = pipes & mask_model;
      int polls = 0;
      for (int p = 0; p < PIPES; p++)
        if ((service_state[p] == SVC_IN) != target[p])
          service_state[p] = SVC_EITHER;
      reg_write(A_SERVICE, {23'd0, learn, pipes});
      learn_enable_model = learn;
      learning.enable = learn;
      do begin
        reg_read(A_STATUS, status);
        polls++;
        if (polls > 1000) begin
          fail($sformatf("pipes in service %b, expected %b", status[7:0], target));
          break;
        end
      end while (status[7:0] != target);
      wait_cycles(int'(SERVICE_MARGIN));
      for (int p = 0; p < PIPES; p++) begin
        if (target[p] && service_state[p] != SVC_IN)
          service_start[p] = vif.cycle;
        service_state[p] = target[p] ? SVC_IN : SVC_OUT;
      end
    endtask

    // stimulus helpers

    function bit [255:0] descriptor(bit [31:0] sip, bit [31:0] dip, bit [15:0] port, bit [23:0] vni,
                                              bit [47:0] dmac, bit [47:0] smac, bit [31:0] flow_hash);
      bit [255:0] desc = make_descriptor(sip, dip, port, vni, dmac, smac, flow_hash);
      bit [31:0] reserved = rand32();
      desc[255:232] = reserved[23:0];
      return desc;
    endfunction

    function void push(int p, int gap, bit [255:0] desc, bit probe = 0, bit must_hit = 0, bit record = 0);
      stim_t item;
      item.gap = gap;
      item.desc = desc;
      item.probe = probe;
      item.must_hit = must_hit;
      item.record = record;
      stim[p].push_back(item);
    endfunction

    function bit [31:0] extreme_hash();
      bit [15:0] upper [8] = '{16'h0000, 16'h0001, 16'h7fff, 16'h8000, 16'hfffe, 16'hffff, 16'h5555, 16'haaaa};
      bit [15:0] lower [4] = '{16'h0000, 16'hffff, 16'h8001, 16'h7ffe};
      if (rand_below(3) == 0)
        return rand32();
      return {upper[rand_below(8)], lower[rand_below(4)]};
    endfunction

    function int vni_of_bd(bit [8:0] bd);
      for (int v = 0; v < 5; v++)
        if (vni_bds[v] == bd)
          return v;
      return 0;
    endfunction

    // a descriptor that reaches the mac step in bd b
    function bit [255:0] good_descriptor(int v, bit [47:0] dmac, bit [47:0] smac, bit [31:0] sip);
      return descriptor(sip, local_vteps[rand_below(4)], rand_below(2) ? VXLAN_PORT_RESET : GENEVE_PORT_RESET,
                        vnis[v], dmac, smac, extreme_hash());
    endfunction

    // standard tables

    // every vni and remote vtep bit is 1 in one value and 0 in another
    function void choose_standard_values();
      bit [23:0] vni_seeds [5] = '{24'h010203, 24'hfefdfc, 24'h5aa5c3, 24'ha55a3c, 24'h3cc35a};
      bit [31:0] remote_seeds [6] = '{32'hc0a8_0101, 32'h3f57_fefe, 32'h5aa5_0ff0, 32'ha55a_f00f, 32'h0ff0_5aa5,
                                      32'hf00f_a55a};
      bit [23:0] vni = vni_seeds[0];
      int count = 0;
      // every address bit is 1 in one local vtep and 0 in another
      local_vteps = '{32'h0a00_0001, 32'hf5ff_fffe, 32'h5aa5_c33c, 32'ha55a_3cc3};
      local_invalid = 32'h0a00_0006;
      vni_bds = '{9'd1, 9'd2, 9'd3, 9'd4, 9'd300};
      // distinct rows in each way
      while (count < 5) begin
        bit clash = 0;
        for (int v = 0; v < count; v++)
          for (int w = 0; w < 2; w++)
            if (vni_index(w, vni) == vni_index(w, vnis[v]))
              clash = 1;
        if (!clash) begin
          vnis[count] = vni;
          count++;
          if (count < 5)
            vni = vni_seeds[count];
        end else begin
          vni = vni + 24'h001301;
        end
      end
      count = 0;
      begin
        bit [31:0] remote = remote_seeds[0];
        while (count < 6) begin
          bit clash = 0;
          for (int r = 0; r < count; r++)
            for (int w = 0; w < 2; w++)
              if (ep_index(w, remote) == ep_index(w, remotes[r]))
                clash = 1;
          if (!clash) begin
            remotes[count] = remote;
            count++;
            if (count < 6)
              remote = remote_seeds[count];
          end else begin
            remote = remote + 32'h0000_0107;
          end
        end
      end
    endfunction

    function bit [47:0] next_hop_of(int index);
      return {8'h02, 8'(index * 7), 16'hbeef, 8'(index), 8'(~index)};
    endfunction

    // the standard local vteps sit in slots 0, 6, 9 and 15
    task configure_local_vteps();
      bit [15:0] valid = '0;
      foreach (local_slots[n]) begin
        config_write(local_slots[n], local_vteps[n]);
        valid[local_slots[n]] = 1;
      end
      config_write(CFG_VTEP_VALID, {16'd0, valid});
    endtask

    task configure_standard();
      configure_local_vteps();
      config_write(5, local_invalid);
      // vni 2 in way 1; vni 3 in both ways, way 0 wins
      for (int v = 0; v < 5; v++) begin
        int way = (v == 2) ? 1 : 0;
        table_write(int'(T_VNI0) + way, vni_index(way, vnis[v]), vni_row(1, vnis[v], vni_bds[v]));
      end
      table_write(T_VNI1, vni_index(1, vnis[3]), vni_row(1, vnis[3], 9'd7));
      // endpoints: r2 in way 1, r3 to an empty group, r4 absent, r5 in both ways
      table_write(T_EP0, ep_index(0, remotes[0]), ep_row(1, remotes[0], 8'd1));
      table_write(T_EP0, ep_index(0, remotes[1]), ep_row(1, remotes[1], 8'd2));
      table_write(T_EP1, ep_index(1, remotes[2]), ep_row(1, remotes[2], 8'd3));
      table_write(T_EP0, ep_index(0, remotes[3]), ep_row(1, remotes[3], 8'd4));
      table_write(T_EP0, ep_index(0, remotes[5]), ep_row(1, remotes[5], 8'd5));
      table_write(T_EP1, ep_index(1, remotes[5]), ep_row(1, remotes[5], 8'd2));
      // groups and members
      table_write(T_GROUP, 1, group_row(9'd3, 8'd10));
      table_write(T_GROUP, 2, group_row(9'd12, 8'd250));
      table_write(T_GROUP, 3, group_row(9'd1, 8'd40));
      table_write(T_GROUP, 4, group_row(9'd0, 8'd77));
      table_write(T_GROUP, 5, group_row(9'd2, 8'd20));
      foreach (standard_members[k])
        table_write(T_MEMBER, standard_members[k], member_row(next_hop_of(standard_members[k])));
    endtask

    // a mac row at the engine's place, written through the table port
    task place_mac(bit [8:0] bd, bit [47:0] mac, bit [31:0] vtep);
      ovl_ref_plan plan = plan_insert(image[0], make_key(bd, mac), vtep);
      if (plan.outcome == INSERT_FAIL || plan.moves != 0) begin
        fail($sformatf("bench could not place MAC %h without displacement", mac));
        return;
      end
      foreach (plan.write_table[j])
        table_write(plan.write_table[j], plan.write_index[j], plan.write_row[j]);
    endtask

    // a mac row in a chosen way, where a lookup still finds it; the lowest empty way if that row is taken
    task place_mac_in_way(bit [8:0] bd, bit [47:0] mac, bit [31:0] vtep, int way);
      key_t key = make_key(bd, mac);
      bit [31:0] known;
      int found;
      if (image[0].rows[int'(T_MAC0) + way][key_index(way, key)][MAC_ROW_VALID] || image[0].mac_find(key, known, found))
        place_mac(bd, mac, vtep);
      else
        table_write(int'(T_MAC0) + way, key_index(way, key), mac_row(1, bd, mac, vtep));
    endtask

    // hosts spread over every way, host 0 of bd v in way v + 1, so that source and destination
    // checks read every way's index
    task load_hosts();
      for (int v = 0; v < 5; v++) begin
        hosts_per_bd[v] = (v == 0) ? 6 : 3;
        for (int h = 0; h < hosts_per_bd[v]; h++) begin
          host_macs[v][h] = rand_mac();
          host_vteps[v][h] = remotes[h];
          place_mac_in_way(vni_bds[v], host_macs[v][h], host_vteps[v][h], (v + 1 + h) % MAC_WAYS);
        end
      end
    endtask

    // bring pipes 0 to 3 up with the standard tables
    task standard_start(bit [7:0] service_pipes = 8'h0f, bit learn = 1);
      configure_standard();
      load_hosts();
      set_service(service_pipes, learn);
    endtask

    // learning settles

    task quiesce();
      bit [31:0] status;
      bit [31:0] sum_before;
      bit [31:0] sum_after;
      int rounds = 0;
      if (quiesce_probes)
        wait_traffic_probing();
      else
        wait_traffic_done();
      forever begin
        rounds++;
        if (rounds > 100) begin
          fail("insert engine never became idle");
          break;
        end
        reg_read(A_STATUS, status);
        if (status[24]) begin
          wait_cycles(100);
          continue;
        end
        engine_counter_sum(sum_before);
        wait_cycles(200);
        reg_read(A_STATUS, status);
        engine_counter_sum(sum_after);
        if (!status[24] && sum_before == sum_after)
          break;
      end
    endtask

    task wait_idle_engine();
      bit [31:0] status;
      int polls = 0;
      do begin
        wait_cycles(20);
        reg_read(A_STATUS, status);
        polls++;
      end while (status[24] && polls < 200);
      if (status[24])
        fail("insert engine never became idle");
    endtask

    task engine_counter_sum(output bit [31:0] sum);
      bit [31:0] value;
      sum = 0;
      for (int k = 0; k < 5; k++) begin
        reg_read(A_INSERTS + 4 * k, value);
        sum += value;
      end
    endtask

    // lookups of every unsettled key on every pipe in service decide what the tables hold
    task settle_keys();
      key_t keys [$];
      key_t key;
      bit [7:0] probe_pipes = '0;
      quiesce();
      probe_seen.delete();
      probe_hit.delete();
      probe_vtep.delete();
      probe_conflict.delete();
      if (view.states.first(key))
        do
          if (view.states[key].flux)
            keys.push_back(key);
        while (view.states.next(key));
      for (int p = 0; p < PIPES; p++)
        if (service_state[p] == SVC_IN)
          probe_pipes[p] = 1;
      foreach (keys[j]) begin
        int v = vni_of_bd(keys[j][56:48]);
        for (int p = 0; p < PIPES; p++)
          if (probe_pipes[p])
            push(p, 2, descriptor(host_vteps[v][0], local_vteps[0], VXLAN_PORT_RESET, vnis[v], keys[j][47:0],
                                  host_macs[v][0], 32'h1234_5678), 1);
      end
      wait_traffic_done();
      foreach (keys[j]) begin
        if (!probe_seen.exists(keys[j])) begin
          fail($sformatf("no probe answer for key %h", keys[j]));
          continue;
        end
        if (probe_conflict[keys[j]])
          fail($sformatf("pipes disagree on MAC %h of bd %0d", keys[j][47:0], keys[j][56:48]));
        view.settle(keys[j], probe_hit[keys[j]], probe_vtep[keys[j]]);
      end
      $display("settled %0d keys at cycle %0d", keys.size(), vif.cycle);
    endtask

    // the first reset of a run
    task start_run();
      vif.core_rst_n = 0;
      vif.hresetn = 0;
      #40.3;
      vif.core_rst_n = 1;
      #3.1;
      vif.hresetn = 1;
      wait_cycles(4);
      core_checks_on = 1;
      repeat (3) @(negedge vif.hclk);
      ahb_checks_on = 1;
      wait_pipes_ready(8'h0f);
    endtask

    // power sequence helpers

    task wait_power_state(int state, int limit_polls = 2000);
      bit [31:0] value;
      int polls = 0;
      do begin
        reg_read(A_PWR_STATUS, value);
        polls++;
        if (polls > limit_polls) begin
          fail($sformatf("power sequencer never reached state %0d (PWR_STATUS %h)", state, value));
          break;
        end
        if (value[2:0] != state)
          wait_cycles(20);
      end while (value[2:0] != state);
    endtask

    // pipes 4 to 7 on, through the restore sweep, into service when asked
    task power_up(bit [7:0] service_pipes, bit request = 1);
      bit [31:0] status;
      bit [PIPES-1:0] saved_background;
      int polls = 0;
      longint power_start = vif.cycle;
      for (int p = SWITCHED_FIRST; p < PIPES; p++) begin
        service_state[p] = SVC_OUT;
        first_accept_mark[p] = NEVER;
      end
      // no descriptors to the returning pipes until their reset is released, so their counters start at 0
      saved_background = background;
      background &= 8'h0f;
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        stim[p].delete();
      if (request)
        reg_write(A_PWR_CTRL, 32'd1);
      wait_power_state(3);
      wait_cycles(latency + 4);
      // the returning pipes receive every write from the start of their sweep, which ends with pipe 0's rows
      for (int p = SWITCHED_FIRST; p < PIPES; p++) begin
        clear_observed(p);
        image[p].copy_from(image[0]);
        if (service_pipes[p])
          service_state[p] = SVC_EITHER;
      end
      mask_model |= 8'hf0;
      background = saved_background;
      // still out of service while the sweep runs
      forever begin
        longint poll_start = vif.cycle;
        reg_read(A_STATUS, status);
        polls++;
        for (int p = SWITCHED_FIRST; p < PIPES; p++)
          if (service_pipes[p] && !status[p] && first_accept_mark[p] <= poll_start)
            fail($sformatf("pipe %0d accepted a descriptor earlier its restore sweep ended", p));
        if ((status[7:4] & service_pipes[7:4]) == service_pipes[7:4] && status[15:12] == 4'hf)
          break;
        if (polls > 2000) begin
          fail($sformatf("pipes 4 to 7 never returned (STATUS %h)", status));
          break;
        end
        wait_cycles(50);
      end
      wait_power_state(4);
      note($sformatf("pipes 4 to 7 returned, power-up took %0d cycles", vif.cycle - power_start));
      wait_cycles(int'(SERVICE_MARGIN));
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        if (service_pipes[p]) begin
          service_state[p] = SVC_IN;
          if (first_accept_mark[p] != NEVER)
            service_start[p] = first_accept_mark[p];
          else
            service_start[p] = vif.cycle;
        end
    endtask

    task power_down();
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        service_state[p] = (service_state[p] == SVC_OUT) ? SVC_OUT : SVC_EITHER;
      reg_write(A_PWR_CTRL, 32'd0);
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        service_state[p] = SVC_EITHER;
      wait_power_state(0);
      mask_model &= 8'h0f;
      for (int p = SWITCHED_FIRST; p < PIPES; p++) begin
        service_state[p] = SVC_OUT;
        service_start[p] = NEVER;
      end
      wait_cycles(latency + 4);
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        clear_observed(p);
    endtask

    // request edges at the port, and good driven on the cycle that a case placed it
    function void power_watch();
      if (regulator_manual && vif.cycle == good_drive_cycle)
        vif.vdd_sw_good = good_drive_value;
      if (vdd_sw_req_sample === 1'b1 && !req_seen)
        req_rise_cycle = vif.cycle;
      if (vdd_sw_req_sample !== 1'b1 && req_seen)
        req_fall_cycle = vif.cycle;
      req_seen = (vdd_sw_req_sample === 1'b1);
    endfunction

    // good driven at the falling edge of cycle n passes the two synchronizer flops at the edges that
    // start cycles n + 1 and n + 2, so the sequencer sees it in cycle n + 2
    function void place_good(bit value, longint seen_cycle);
      good_drive_value = value;
      good_drive_cycle = seen_cycle - 2;
      if (good_drive_cycle <= vif.cycle)
        fail($sformatf("power good placed for cycle %0d, already past", seen_cycle));
    endfunction

    // descriptors of no known tunnel while the tables are empty, which every pipe answers with a miss
    task miss_traffic();
      while (miss_pipes != 0) begin
        for (int p = 0; p < PIPES; p++)
          if (miss_pipes[p] && stim[p].size() == 0)
            push(p, 2, descriptor(rand32(), rand32(), VXLAN_PORT_RESET, 24'(rand32()), rand_mac(), rand_mac(),
                                  rand32()));
        wait_cycles(1);
      end
    endtask

    task set_good(bit value);
      regulator_manual = 1;
      good_drive_cycle = NEVER;
      vif.vdd_sw_good = value;
      wait_cycles(4);
    endtask

    function bit [31:0] power_status(int state, bit good, bit clamped, bit req, bit timed_out);
      return {24'd0, timed_out, req, clamped, good, 1'b0, 3'(state)};
    endfunction

    // a write of PWR_CTRL takes effect in the register in a cycle from first to last
    task write_power_request(bit value, output longint first, output longint last);
      first = vif.cycle;
      reg_write(A_PWR_CTRL, {31'd0, value});
      last = vif.cycle;
    endtask

    // returns once the ports have been sampled at the falling edge of the cycle, so a task that
    // resumes on the same edge as the sampling cannot read the edges of the request too early
    task wait_until_cycle(longint cycle);
      do
        @(negedge vif.core_clk);
      while (vif.cycle < cycle);
      #0.1;
    endtask

    // state 1 with pipes 4 to 7 clamped, in reset and out of the mask, the last time-out flag cleared
    task check_waiting(bit req, bit good);
      reg_expect(A_PWR_STATUS, power_status(1, good, 1, req, 0), 32'hff);
      reg_expect(A_STATUS, 32'h0, 32'h00f0_f0f0);
    endtask

    // state 0 after a time-out, and no new power-up until software asks again
    task check_timed_out(bit good);
      reg_expect(A_PWR_STATUS, power_status(0, good, 1, 0, 1), 32'hff);
      reg_expect(A_IRQ_STATUS, 32'h12, 32'h13);
      reg_expect(A_PWR_CTRL, 32'h0);
      reg_expect(A_STATUS, 32'h0, 32'h00f0_f0f0);
      repeat (4) @(negedge vif.hclk);
      if (vif.ahb_irq !== 1'b1)
        fail("ahb_irq low after a power-good time-out with its enable set");
      reg_write(A_IRQ_STATUS, 32'h10);
      reg_expect(A_IRQ_STATUS, 32'h0, 32'h10);
      repeat (4) @(negedge vif.hclk);
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high after the time-out flag was cleared");
      wait_cycles(200);
      if (req_seen)
        fail("vdd_sw_req rose again after a time-out without a new request");
      reg_expect(A_PWR_STATUS, power_status(0, good, 1, 0, 1), 32'hff);
      reg_expect(A_PWR_CTRL, 32'h0);
      reg_write(A_IRQ_STATUS, 32'h1f);
    endtask

    // A power-up with good low at the request and PWR_TIMEOUT at limit, and good then seen high
    // good_offset cycles after the cycle in which the count reaches the limit (never when place is 0).
    // went_on tells whether the request was still high two cycles after that cycle. A rewrite of 0 or
    // more is written to PWR_TIMEOUT while the sequencer waits, and must not change this wait.
    task power_wait(bit [15:0] limit, bit place, int good_offset, output bit went_on, input int rewrite = -1);
      longint first;
      longint last;
      longint expiry;
      longint good_seen;
      bit expect_on;
      string outcome;
      reg_write(A_IRQ_STATUS, 32'h1f);
      req_rise_cycle = NEVER;
      req_fall_cycle = NEVER;
      write_power_request(1, first, last);
      while (req_rise_cycle == NEVER && vif.cycle < last + 100)
        wait_cycles(1);
      if (req_rise_cycle == NEVER) begin
        fail("vdd_sw_req never rose with good low");
        went_on = 0;
        return;
      end
      // state 1 from the edge after the write, the request one edge later
      if (req_rise_cycle < first + 2 || req_rise_cycle > last + 2)
        fail($sformatf("vdd_sw_req rose in cycle %0d, the write took effect between %0d and %0d", req_rise_cycle,
                       first, last));
      expiry = req_rise_cycle - 1 + good_timeout_count(limit);
      good_seen = place ? expiry + good_offset : NEVER;
      expect_on = place && good_in_time(limit, good_timeout_count(limit) + good_offset);
      if (place)
        place_good(1, good_seen);
      check_waiting(1, 0);
      if (rewrite >= 0)
        reg_write(A_PWR_TIMEOUT, rewrite);
      while (vif.cycle + 8400 < expiry && vif.cycle + 8400 < good_seen) begin
        wait_cycles(8192);
        check_waiting(1, 0);
      end
      wait_until_cycle(expiry + 2);
      went_on = (req_fall_cycle == NEVER);
      outcome = went_on ? "power-up went on" : "timed out";
      note($sformatf("limit %0d: request high from cycle %0d, count %0d reached in cycle %0d, good seen in %0d, %s",
                     limit, req_rise_cycle, good_timeout_count(limit), expiry, place ? good_seen : -1, outcome));
      if (expect_on && !went_on)
        fail($sformatf("power-up timed out in cycle %0d with good seen in cycle %0d, expiry in cycle %0d",
                       req_fall_cycle, good_seen, expiry));
      if (!expect_on && req_fall_cycle != req_rise_cycle + good_timeout_count(limit))
        fail($sformatf("vdd_sw_req high for %0d cycles, expected exactly %0d",
                       req_fall_cycle == NEVER ? -1 : req_fall_cycle - req_rise_cycle, good_timeout_count(limit)));
    endtask

    // traffic generator

    function bit [255:0] gen_descriptor(int p);
      int r = rand_below(100);
      int v = rand_below(5);
      int h = rand_below(hosts_per_bd[v]);
      int hs = rand_below(hosts_per_bd[v]);
      bit [47:0] dmac = host_macs[v][h];
      bit [47:0] smac = host_macs[v][hs];
      bit [31:0] sip = host_vteps[v][hs];
      bit [15:0] port = 16'(rand_below(2) ? top_config[CFG_VXLAN_PORT] : top_config[CFG_GENEVE_PORT]);
      bit [31:0] dip = local_vteps[rand_below(4)];
      bit [23:0] vni = vnis[v];

      // steps 1 to 3 fail now and then
      if (r < 2)
        dip = local_invalid;
      else if (r < 3)
        dip = rand32() | 32'h8000_0000;
      else if (r < 5)
        port = 16'd4790 + 16'(rand_below(100));
      else if (r < 7)
        vni = vnis[v] ^ 24'h800000;

      if (traffic_kind == TRAFFIC_LEARN && pool.size() != 0) begin
        int s = rand_below(100);
        int d = rand_below(100);
        int k = pool_pick(v, -1);
        if (s < 50) begin
          smac = pool[k].mac;
          sip = pool[k].vtep;
        end else if (s < 53 && moves_on && hs != 0) begin
          sip = (sip == remotes[1]) ? remotes[2] : remotes[1];
        end
        if (d < 30)
          dmac = pool[pool_pick(v, -1)].mac;
        else if (d < 40)
          dmac = smac;
        else if (d < 48)
          dmac = rand_mac();
      end

      if (traffic_kind == TRAFFIC_FLOOD && pool.size() != 0) begin
        int d = rand_below(100);
        int k = pool_pick(v, p);
        if (k >= 0) begin
          smac = pool[k].mac;
          sip = pool[k].vtep;
          if (d < 30)
            dmac = smac;
          else if (d < 60)
            dmac = pool[pool_pick(v, -1)].mac;
        end
      end

      return descriptor(sip, dip, port, vni, dmac, smac, extreme_hash());
    endfunction

    // a random pool entry of bd v, of pipe p unless p is negative
    function int pool_pick(int v, int p);
      int found [$];
      for (int k = 0; k < pool.size(); k++)
        if (pool[k].v == v && (p < 0 || pool[k].pipe == p))
          found.push_back(k);
      if (found.size() == 0)
        return -1;
      return found[rand_below(found.size())];
    endfunction

    function void make_pool(int per_bd, int pipes);
      bit [31:0] vteps [4] = '{remotes[0], remotes[1], remotes[2], remotes[5]};
      pool.delete();
      for (int v = 0; v < 5; v++)
        for (int k = 0; k < per_bd; k++) begin
          pool_t item;
          item.v = v;
          item.mac = rand_mac();
          item.vtep = vteps[rand_below(4)];
          item.pipe = k % pipes;
          pool.push_back(item);
        end
    endfunction

    task stop_background();
      background = '0;
      wait_traffic_done();
    endtask

    // engine counters as a group

    task read_engine_counts(output engine_counts_t counts);
      reg_read(A_INSERTS, counts.inserts);
      reg_read(A_MOVES, counts.moves);
      reg_read(A_INSERT_FAILS, counts.fails);
      reg_read(A_MERGES, counts.merges);
      reg_read(A_REDOS, counts.redos);
      $display("engine: inserts %0d moves %0d fails %0d merges %0d redos %0d", counts.inserts, counts.moves,
               counts.fails, counts.merges, counts.redos);
    endtask

    function void copy_mac_tables_from_master();
      for (int p = 1; p < PIPES; p++)
        if (mask_model[p])
          for (int w = 0; w < MAC_WAYS; w++)
            image[p].copy_table_from(image[0], int'(T_MAC0) + w);
    endfunction

    // a mac key of bd with a given row in every way
    function bit [47:0] crafted_mac(bit [8:0] bd, int rows [MAC_WAYS]);
      bit [7:0] target [MAC_WAYS];
      bit [47:0] mac;
      for (int w = 0; w < MAC_WAYS; w++)
        target[w] = 8'(rows[w]);
      if (!solve_mac(bd, target, {rand32(), rand32()}, mac))
        fail("no mac for the crafted rows");
      for (int w = 0; w < MAC_WAYS; w++)
        if (mac_index(w, bd, mac) != target[w])
          fail("crafted mac misses its rows");
      return mac;
    endfunction

    // rows empty in every way of pipe 0, not used by another crafted group
    function void pick_rows(int count, ref int rows [$]);
      rows.delete();
      for (int r = 5; r < 256 && rows.size() < count; r++) begin
        bit used = 0;
        for (int w = 0; w < MAC_WAYS; w++)
          if (image[0].rows[int'(T_MAC0) + w][r][MAC_ROW_VALID])
            used = 1;
        foreach (reserved_rows[j])
          if (reserved_rows[j] == r)
            used = 1;
        if (!used) begin
          rows.push_back(r);
          reserved_rows.push_back(r);
        end
      end
    endfunction

    // every way full at row x; each filler's later ways point at rows of its own
    task place_fillers(bit [8:0] bd, int x, ref key_t keys [$]);
      int spare [$];
      int next = 0;
      pick_rows(MAC_WAYS * MAC_WAYS, spare);
      for (int w = 0; w < MAC_WAYS; w++) begin
        int rows [MAC_WAYS];
        bit [47:0] mac;
        for (int v = 0; v < MAC_WAYS; v++) begin
          rows[v] = (v <= w) ? x : spare[next];
          if (v > w)
            next++;
        end
        mac = crafted_mac(bd, rows);
        place_mac(bd, mac, remotes[w % 3]);
        keys.push_back(make_key(bd, mac));
      end
    endtask

    // keys k1 to kn at way (m - 1) mod MAC_WAYS, each pointing at the next in the following way,
    // every other way at the full row x; with ended, kn points at an empty row
    task place_chain(bit [8:0] bd, int x, int length, bit ended, ref key_t keys [$], output bit [47:0] new_mac);
      int path [$];
      int rows [MAC_WAYS];
      pick_rows(length + 1, path);
      for (int m = length; m >= 1; m--) begin
        bit [47:0] mac;
        for (int w = 0; w < MAC_WAYS; w++)
          rows[w] = x;
        rows[(m - 1) % MAC_WAYS] = path[m - 1];
        if (m < length)
          rows[m % MAC_WAYS] = path[m];
        else if (ended)
          rows[m % MAC_WAYS] = path[length];
        mac = crafted_mac(bd, rows);
        place_mac(bd, mac, remotes[m % 3]);
        keys.push_back(make_key(bd, mac));
      end
      for (int w = 0; w < MAC_WAYS; w++)
        rows[w] = x;
      rows[0] = path[0];
      new_mac = crafted_mac(bd, rows);
    endtask

    // as a chain, but key k(MAC_WAYS) has its first candidate on the path's first slot, which the
    // path must skip for the next way
    task place_revisit_chain(bit [8:0] bd, int x, ref key_t keys [$], output bit [47:0] new_mac);
      int path [$];
      int rows [MAC_WAYS];
      int order [$];
      bit [47:0] mac;
      pick_rows(MAC_WAYS + 2, path);
      order.push_back(MAC_WAYS + 1);
      order.push_back(1);
      for (int m = MAC_WAYS; m >= 2; m--)
        order.push_back(m);
      foreach (order[j]) begin
        int m = order[j];
        for (int w = 0; w < MAC_WAYS; w++)
          rows[w] = x;
        if (m <= MAC_WAYS) begin
          rows[m - 1] = path[m - 1];
          if (m < MAC_WAYS) begin
            rows[m] = path[m];
          end else begin
            rows[0] = path[0];
            rows[1] = path[MAC_WAYS];
          end
        end else begin
          rows[1] = path[MAC_WAYS];
          rows[2] = path[MAC_WAYS + 1];
        end
        mac = crafted_mac(bd, rows);
        place_mac(bd, mac, remotes[m % 3]);
        keys.push_back(make_key(bd, mac));
      end
      for (int w = 0; w < MAC_WAYS; w++)
        rows[w] = x;
      rows[0] = path[0];
      new_mac = crafted_mac(bd, rows);
    endtask

    // keys k1 to k(MAC_WAYS) as a chain whose last key has its row in every way on the path, so that
    // no candidate is left at the move after it
    task place_closed_chain(bit [8:0] bd, int x, ref key_t keys [$], output bit [47:0] new_mac);
      int path [$];
      int rows [MAC_WAYS];
      bit [47:0] mac;
      pick_rows(MAC_WAYS, path);
      for (int m = MAC_WAYS - 1; m >= 1; m--) begin
        for (int w = 0; w < MAC_WAYS; w++)
          rows[w] = x;
        rows[m - 1] = path[m - 1];
        rows[m] = path[m];
        mac = crafted_mac(bd, rows);
        place_mac(bd, mac, remotes[m % 3]);
        keys.push_back(make_key(bd, mac));
      end
      // placed last, so that its last way is the only one still empty
      for (int w = 0; w < MAC_WAYS; w++)
        rows[w] = path[w];
      mac = crafted_mac(bd, rows);
      place_mac(bd, mac, remotes[0]);
      keys.push_back(make_key(bd, mac));
      for (int w = 0; w < MAC_WAYS; w++)
        rows[w] = x;
      rows[0] = path[0];
      new_mac = crafted_mac(bd, rows);
    endtask

    function void mark_may_fail(key_t key);
      ovl_ref_mac_state st = view.state(key);
      st.may_fail = 1;
    endfunction

    // the row that holds a key in the model, or its way 0 row when the model has it nowhere
    task check_home_row(int pipe, key_t key);
      bit [31:0] vtep;
      int way;
      if (!image[pipe].mac_find(key, vtep, way))
        way = 0;
      check_row(pipe, int'(T_MAC0) + way, key_index(way, key), 3);
    endtask

    // rows of a key in every way, for checks through the table port
    task check_key_rows(int pipe, key_t key);
      for (int w = 0; w < MAC_WAYS; w++)
        check_row(pipe, int'(T_MAC0) + w, key_index(w, key), 3);
    endtask

    // one learn request from pipe p, served alone, with the engine's writes predicted
    task learn_one(int p, int v, bit [47:0] mac, bit [31:0] vtep, output ovl_ref_plan plan);
      key_t key = make_key(vni_bds[v], mac);
      plan = plan_insert(image[0], key, vtep);
      push(p, 2, good_descriptor(v, host_macs[v][0], mac, vtep));
      learning.request(p, key, vtep);
    endtask

    // after quiesce: the model serves what was requested and the pipes must hold it
    task finish_learning(key_t keys [$]);
      learning.drain(image[0]);
      copy_mac_tables_from_master();
      settle_keys();
      foreach (keys[j]) begin
        bit [31:0] vtep;
        int way;
        bit present = image[0].mac_find(keys[j], vtep, way);
        ovl_ref_mac_state st = view.state(keys[j]);
        if (st.present != present || (present && st.vtep != vtep))
          fail($sformatf("key %h: pipes answer %0d/%h, model %0d/%h", keys[j], st.present, st.vtep, present, vtep));
      end
    endtask

    task check_engine_against_model(engine_counts_t base);
      engine_counts_t now;
      read_engine_counts(now);
      if (now.inserts - base.inserts != learning.inserts)
        fail($sformatf("INSERTS advanced by %0d, model %0d", now.inserts - base.inserts, learning.inserts));
      if (now.fails - base.fails != learning.insert_fails)
        fail($sformatf("INSERT_FAILS advanced by %0d, model %0d", now.fails - base.fails, learning.insert_fails));
      if (now.moves - base.moves != learning.moves)
        fail($sformatf("MOVES advanced by %0d, model %0d", now.moves - base.moves, learning.moves));
    endtask

    // lookups of the given keys at full rate on pipes, sources known
    task push_key_lookups(bit [7:0] pipes, int v, key_t keys [$], int count);
      for (int n = 0; n < count; n++)
        for (int p = 0; p < PIPES; p++)
          if (pipes[p])
            push(p, 2, good_descriptor(v, keys[rand_below(keys.size())][47:0], host_macs[v][0], host_vteps[v][0]));
    endtask

    // test: workload
    task test_workload();
      engine_counts_t counts;
      real rate;
      real lowest = 1.0e9;
      int per_pipe = 1400;
      start_run();
      set_service(8'hff, 1);
      power_up(8'hf0);
      configure_standard();
      load_hosts();
      make_pool(40, 8);
      traffic_kind = TRAFFIC_LEARN;
      moves_on = 1;
      for (int p = 0; p < PIPES; p++)
        total_results[p] = 0;
      for (int p = 0; p < PIPES; p++)
        for (int n = 0; n < per_pipe; n++)
          push(p, 2, gen_descriptor(p));
      wait_traffic_probing();
      for (int p = 0; p < PIPES; p++) begin
        if (total_results[p] < 2) begin
          fail($sformatf("pipe %0d returned %0d results", p, total_results[p]));
          continue;
        end
        rate = real'(total_results[p] - 1) * 1.0e6 / (real'(last_result[p] - first_result[p]) * real'(period_ps));
        if (rate < lowest)
          lowest = rate;
        if (total_results[p] != per_pipe)
          fail($sformatf("pipe %0d returned %0d of %0d results", p, total_results[p], per_pipe));
      end
      $display("FIGURE lookups_per_us %.2f", lowest);
      $display("FIGURE latency_cycles %0d", max_latency);
      settle_keys();
      read_engine_counts(counts);
      check_learning_totals(counts);
      check_learn_order(8'hff);
      for (int p = 0; p < PIPES; p++)
        check_pipe_counters(p);
    endtask

    // from each pipe two pairs of requests two cycles apart, the first mac of the first pair again in the
    // second with another vtep: every mac is learned and the later vtep wins, as far as learn bits were raised
    task check_learn_order(bit [7:0] pipes);
      bit [47:0] macs [PIPES][3];
      bit [31:0] vteps [4] = '{remotes[0], remotes[2], remotes[1], remotes[5]};
      int order [4] = '{0, 1, 0, 2};
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      lrn_drop_sum(pipes, drops_before);
      recorded.delete();
      // one pipe at a time with the engine idle, so the pending table never fills and no queue holds more than two
      for (int p = 0; p < PIPES; p++)
        if (pipes[p]) begin
          int v = p % 5;
          for (int k = 0; k < 3; k++)
            macs[p][k] = rand_mac();
          for (int n = 0; n < 4; n++)
            push(p, (n == 2) ? 60 : 2, good_descriptor(v, host_macs[v][0], macs[p][order[n]], vteps[n]), 0, 0, 1);
          wait_traffic_done();
          wait_idle_engine();
        end
      quiesce();
      settle_keys();
      lrn_drop_sum(pipes, drops_after);
      if (drops_after != drops_before)
        fail($sformatf("%0d learn requests dropped while no queue held more than two", drops_after - drops_before));
      for (int p = 0; p < PIPES; p++)
        if (pipes[p]) begin
          bit learned [4];
          bit expect_present [3] = '{0, 0, 0};
          bit [31:0] expect_vtep [3];
          int seen = 0;
          int v = p % 5;
          foreach (recorded[j])
            if (recorded[j].pipe == p && seen < 4) begin
              learned[seen] = recorded[j].result[R_LEARN];
              seen++;
            end
          if (seen != 4) begin
            fail($sformatf("pipe %0d gave %0d of 4 results of the learning order check", p, seen));
            continue;
          end
          for (int n = 0; n < 4; n++)
            if (learned[n]) begin
              expect_present[order[n]] = 1;
              expect_vtep[order[n]] = vteps[n];
            end
          for (int k = 0; k < 3; k++) begin
            ovl_ref_mac_state st = view.state(make_key(vni_bds[v], macs[p][k]));
            if (expect_present[k] && (!st.present || st.vtep != expect_vtep[k]))
              fail($sformatf("MAC %h learned from pipe %0d holds %0d/%h, expected the last requested VTEP %h", macs[p][k],
                             p, st.present, st.vtep, expect_vtep[k]));
          end
        end
    endtask

    // learn requests raised against what the top counted
    task check_learning_totals(engine_counts_t counts);
      bit [31:0] drops = 0;
      bit [31:0] raised = 0;
      for (int p = 0; p < PIPES; p++) begin
        bit [31:0] value;
        reg_read(A_LRN_DROP + 4 * p, value);
        drops += value;
        raised += obs_learn[p];
        if (value > obs_learn[p])
          fail($sformatf("LRN_DROP%0d is %0d but the pipe raised %0d requests", p, value, obs_learn[p]));
      end
      $display("learn requests raised %0d, dropped %0d", raised, drops);
      if (raised - drops < counts.merges + counts.inserts + counts.moves + counts.fails)
        fail($sformatf("requests taken %0d fewer than merges, inserts, moves and fails (%0d)", raised - drops,
                       counts.merges + counts.inserts + counts.moves + counts.fails));
    endtask

    // test: learning with displacement, moves and a mac seen from two vteps
    task test_learning();
      engine_counts_t base;
      engine_counts_t now;
      ovl_ref_plan plan;
      key_t keys [$];
      key_t chain [$];
      key_t fillers [$];
      bit [8:0] bd;
      int v = 0;
      int filler_row;
      int spare [$];
      bit [47:0] mac_n;
      bit [47:0] mac_fail;
      start_run();
      standard_start(8'h0f, 1);
      bd = vni_bds[v];
      read_engine_counts(base);
      quiesce_probes = 1;

      // fillers: every way full at one row
      note("fillers: every way full at one row");
      pick_rows(1, spare);
      filler_row = spare[0];
      place_fillers(bd, filler_row, fillers);

      // seven moves, then an empty slot, while every pipe looks the chain up at full rate
      note("seven moves, then an empty slot, while every pipe looks the chain up at full rate");
      chain = fillers;
      place_chain(bd, filler_row, 7, 1, chain, mac_n);
      plan = plan_insert(image[0], make_key(bd, mac_n), remotes[1]);
      if (plan.outcome != INSERT_NEW || plan.moves != 7)
        fail($sformatf("bench chain gives outcome %0d with %0d moves, expected 7", plan.outcome, plan.moves));
      push_key_lookups(8'h0f, v, chain, 20);
      learn_one(1, v, mac_n, remotes[1], plan);
      keys.delete();
      keys.push_back(make_key(bd, mac_n));
      chain.push_back(make_key(bd, mac_n));
      push_key_lookups(8'h0f, v, chain, 300);
      quiesce();
      finish_learning(keys);
      foreach (plan.write_table[j]) begin
        check_row(0, plan.write_table[j], plan.write_index[j], 3);
        check_row(3, plan.write_table[j], plan.write_index[j], 3);
      end

      // a path whose way rotation meets its own first slot, which must be skipped
      note("a path whose way rotation meets its own first slot, which must be skipped");
      chain = fillers;
      place_revisit_chain(bd, filler_row, chain, mac_n);
      plan = plan_insert(image[0], make_key(bd, mac_n), remotes[2]);
      if (plan.outcome != INSERT_NEW || plan.moves != MAC_WAYS + 1)
        fail($sformatf("bench revisit chain gives outcome %0d with %0d moves, expected %0d", plan.outcome, plan.moves,
                       MAC_WAYS + 1));
      push_key_lookups(8'h0f, v, chain, 20);
      learn_one(2, v, mac_n, remotes[2], plan);
      keys.delete();
      keys.push_back(make_key(bd, mac_n));
      chain.push_back(make_key(bd, mac_n));
      push_key_lookups(8'h0f, v, chain, 250);
      quiesce();
      finish_learning(keys);
      foreach (plan.write_table[j])
        check_row(0, plan.write_table[j], plan.write_index[j], 3);

      // no empty slot within eight moves: the request fails and is flagged
      note("no empty slot within eight moves: the request fails and is flagged");
      reg_write(A_IRQ_STATUS, 32'hf);
      chain = fillers;
      place_chain(bd, filler_row, 8, 0, chain, mac_n);
      mac_fail = mac_n;
      plan = plan_insert(image[0], make_key(bd, mac_n), remotes[0]);
      if (plan.outcome != INSERT_FAIL)
        fail($sformatf("bench long chain gives outcome %0d, expected a failure", plan.outcome));
      mark_may_fail(make_key(bd, mac_n));
      push_key_lookups(8'h0f, v, chain, 20);
      learn_one(3, v, mac_n, remotes[0], plan);
      push_key_lookups(8'h0f, v, chain, 200);
      keys.delete();
      keys.push_back(make_key(bd, mac_n));
      quiesce();
      mark_may_fail(make_key(bd, mac_n));
      finish_learning(keys);
      reg_expect(A_IRQ_STATUS, 32'h8, 32'h8);
      foreach (chain[j])
        check_home_row(0, chain[j]);

      // a key whose every way is already on the path leaves no candidate: the request fails
      note("a key whose every way is already on the path: no candidate is left and the request fails");
      begin
        key_t closed [$];
        reg_write(A_IRQ_STATUS, 32'hf);
        place_closed_chain(bd, filler_row, closed, mac_n);
        plan = plan_insert(image[0], make_key(bd, mac_n), remotes[1]);
        if (plan.outcome != INSERT_FAIL)
          fail($sformatf("bench closed chain gives outcome %0d, expected a failure", plan.outcome));
        chain = fillers;
        foreach (closed[j])
          chain.push_back(closed[j]);
        mark_may_fail(make_key(bd, mac_n));
        push_key_lookups(8'h0f, v, chain, 20);
        learn_one(2, v, mac_n, remotes[1], plan);
        push_key_lookups(8'h0f, v, chain, 150);
        keys.delete();
        keys.push_back(make_key(bd, mac_n));
        quiesce();
        mark_may_fail(make_key(bd, mac_n));
        finish_learning(keys);
        reg_expect(A_IRQ_STATUS, 32'h8, 32'h8);
        foreach (closed[j])
          check_home_row(0, closed[j]);
      end
      check_engine_against_model(base);

      // a move arriving while the same mac is being inserted along a long path
      note("a move arriving while the same mac is being inserted along a long path");
      begin
        key_t mkey;
        engine_counts_t earlier;
        chain = fillers;
        place_chain(bd, filler_row, 7, 1, chain, mac_n);
        mkey = make_key(bd, mac_n);
        read_engine_counts(earlier);
        keys.delete();
        keys.push_back(mkey);
        push_key_lookups(8'h09, v, keys, 200);
        push(1, 2, good_descriptor(v, host_macs[v][0], mac_n, remotes[0]));
        for (int n = 0; n < 20; n++)
          push(2, 2, good_descriptor(v, host_macs[v][1], host_macs[v][0], host_vteps[v][0]));
        push(2, 2, good_descriptor(v, host_macs[v][0], mac_n, remotes[1]));
        quiesce();
        settle_keys();
        if (!view.state(mkey).present || view.state(mkey).vtep != remotes[1])
          fail($sformatf("moved MAC %h holds %h after its insert, expected the later VTEP %h", mac_n,
                         view.state(mkey).vtep, remotes[1]));
        read_engine_counts(now);
        if (now.merges - earlier.merges != 1)
          fail($sformatf("MERGES advanced by %0d, expected 1", now.merges - earlier.merges));
        if (now.inserts - earlier.inserts != 1)
          fail($sformatf("INSERTS advanced by %0d, expected 1", now.inserts - earlier.inserts));
        if (now.redos - earlier.redos != 1)
          fail($sformatf("REDOS advanced by %0d, expected 1 for a move merged after the engine read the entry",
                         now.redos - earlier.redos));
        $display("move during insert: redos %0d, moves %0d", now.redos - earlier.redos, now.moves - earlier.moves);
        apply_plan(image[0], plan_insert(image[0], mkey, remotes[1]));
        copy_mac_tables_from_master();
        check_key_rows(0, mkey);
        check_key_rows(2, mkey);
      end

      // a packet through the old vtep while a move waits in the shadow raises a request and wins
      note("a packet through the old vtep while a move waits in the shadow raises a request and wins");
      begin
        bit [47:0] m = rand_mac();
        bit [47:0] slow;
        int rows [MAC_WAYS];
        key_t mkey = make_key(vni_bds[1], m);
        int checked = 0;
        place_mac(vni_bds[1], m, remotes[0]);
        // the failing path again, in another bridge domain, keeps the engine busy
        for (int w = 0; w < MAC_WAYS; w++)
          rows[w] = key_index(w, make_key(bd, mac_fail));
        slow = crafted_mac(vni_bds[2], rows);
        mark_may_fail(make_key(vni_bds[2], slow));
        keys.delete();
        keys.push_back(make_key(vni_bds[1], host_macs[1][1]));
        push_key_lookups(8'h01, 1, keys, 400);
        push(1, 2, good_descriptor(2, host_macs[2][0], slow, remotes[0]));
        for (int n = 0; n < 15; n++)
          push(2, 2, good_descriptor(1, host_macs[1][1], host_macs[1][0], host_vteps[1][0]));
        push(2, 2, good_descriptor(1, host_macs[1][1], m, remotes[1]));
        for (int n = 0; n < 50; n++)
          push(3, 2, good_descriptor(1, host_macs[1][1], host_macs[1][0], host_vteps[1][0]));
        recorded.delete();
        for (int n = 0; n < 4; n++)
          push(3, 4, good_descriptor(1, m, m, remotes[0]), 0, 0, 1);
        quiesce();
        foreach (recorded[j])
          if (recorded[j].unique_answer && recorded[j].hit && recorded[j].vtep == remotes[1]) begin
            checked++;
            if (!recorded[j].result[R_LEARN])
              fail("a packet through the old VTEP raised no learn request while the shadow held the move");
          end
        if (checked == 0)
          fail("the move never showed in the shadow while the engine was busy");
        settle_keys();
        if (!view.state(mkey).present || view.state(mkey).vtep != remotes[0])
          fail($sformatf("MAC %h holds %h, expected the VTEP of the last request %h", m, view.state(mkey).vtep,
                         remotes[0]));
        mark_may_fail(make_key(vni_bds[2], slow));
      end

      // one mac seen from two vteps in turn must not stop learning of others
      note("one mac seen from two vteps in turn must not stop learning of others");
      begin
        bit [47:0] flip = rand_mac();
        bit [47:0] others [12];
        key_t other_keys [$];
        int vo = 2;
        int missing = 0;
        bit [31:0] drops_before;
        bit [31:0] drops_now;
        bit [31:0] value;
        for (int k = 0; k < 12; k++) begin
          others[k] = rand_mac();
          other_keys.push_back(make_key(vni_bds[vo], others[k]));
        end
        lrn_drop_sum(8'h0c, drops_before);
        for (int n = 0; n < 1300; n++) begin
          push(0, 2, good_descriptor(1, host_macs[1][1], flip, remotes[0]));
          push(1, 2, good_descriptor(1, host_macs[1][2], flip, remotes[1]));
        end
        for (int k = 0; k < 12; k++)
          push(2 + k % 2, (k < 2) ? 10 : 300, good_descriptor(vo, host_macs[vo][0], others[k], remotes[2]));
        wait_cycles(2200);
        // while the mac still flips, the others must be found unless their requests were dropped
        lrn_drop_sum(8'h0c, drops_now);
        for (int k = 0; k < 12; k++)
          push(2 + k % 2, 2, good_descriptor(vo, others[k], host_macs[vo][0], host_vteps[vo][0]), 0,
               drops_now == drops_before);
        wait_traffic_done();
        quiesce();
        settle_keys();
        lrn_drop_sum(8'h0c, drops_now);
        foreach (other_keys[k])
          if (!view.state(other_keys[k]).present)
            missing++;
        if (missing > drops_now - drops_before || missing == 12)
          fail($sformatf("%0d of 12 MACs not learned while another MAC changed VTEP (%0d requests dropped)",
                         missing, drops_now - drops_before));
      end

      // macs seen from two vteps in turn on pipes 1 to 3 keep the pending messages ahead of a long
      // displacement and of table writes, while the lookups of pipe 0 hold back its table port
      note("macs seen from two vteps in turn during a long displacement and table writes");
      begin
        bit [47:0] flips [6];
        int vf = 3;
        chain = fillers;
        place_chain(bd, filler_row, 7, 1, chain, mac_n);
        for (int k = 0; k < 6; k++)
          flips[k] = rand_mac();
        for (int n = 0; n < 300; n++) begin
          // pipe 0 raises no other request, so that this one is never dropped
          if (n == 20)
            learn_one(0, v, mac_n, remotes[1], plan);
          push(0, 2, good_descriptor(vf, host_macs[vf][n % hosts_per_bd[vf]], host_macs[vf][0], host_vteps[vf][0]));
          for (int p = 1; p < 4; p++)
            push(p, 4, good_descriptor(vf, host_macs[vf][n % hosts_per_bd[vf]], flips[(n + p) % 6], remotes[p % 2]));
        end
        if (plan.outcome != INSERT_NEW || plan.moves != 7)
          fail($sformatf("bench chain gives outcome %0d with %0d moves, expected 7", plan.outcome, plan.moves));
        fork
          wait_traffic_done();
          begin
            wait_cycles(100);
            for (int k = 0; k < 6; k++)
              table_write(T_GROUP, 1, image[0].read(T_GROUP, 1));
          end
        join
        keys.delete();
        keys.push_back(make_key(bd, mac_n));
        quiesce();
        finish_learning(keys);
        read_engine_counts(now);
        foreach (plan.write_table[j]) begin
          check_row(0, plan.write_table[j], plan.write_index[j], 3);
          check_row(2, plan.write_table[j], plan.write_index[j], 3);
        end
      end

      for (int p = 0; p < 4; p++)
        check_pipe_counters(p);

      // bist of every powered pipe while an insert runs: entries still pending are written into the
      // empty tables once the pipes are back, or were dropped as failures before the bist began
      note("bist of pipes 0 to 3 while failing inserts run: the pending entries are kept");
      begin
        int rows [MAC_WAYS];
        key_t slow_keys [$];
        bit [31:0] slow_vteps [$];
        bit [31:0] fails_before;
        bit [31:0] fails_after;
        bit [31:0] value;
        int present = 0;
        int polls = 0;
        reg_read(A_INSERT_FAILS, fails_before);
        for (int w = 0; w < MAC_WAYS; w++)
          rows[w] = key_index(w, make_key(bd, mac_fail));
        for (int k = 0; k < 5; k++) begin
          bit [47:0] slow = (k == 0) ? mac_fail : crafted_mac(vni_bds[k], rows);
          slow_keys.push_back(make_key(vni_bds[k], slow));
          slow_vteps.push_back(remotes[k % 3]);
          mark_may_fail(make_key(vni_bds[k], slow));
          push(k % 4, 2, good_descriptor(k, host_macs[k][0], slow, remotes[k % 3]));
        end
        wait_cycles(30);
        set_service(8'h00, 1);
        reg_write(A_MBIST_START, 32'h0f);
        mask_model = '0;
        do begin
          wait_cycles(100);
          reg_read(A_MBIST_STATUS, value);
          polls++;
        end while (value[3:0] != 4'hf && polls < 400);
        if (value[3:0] != 4'hf || value[11:8] != 0)
          fail($sformatf("bist of pipes 0 to 3: MBIST_STATUS %h", value));
        wait_pipes_ready(8'h0f);
        for (int p = 0; p < 4; p++)
          image[p].clear_tables();
        view.reset();
        foreach (slow_keys[k])
          view.learn(slow_keys[k], slow_vteps[k]);
        configure_standard();
        set_service(8'h0f, 1);
        settle_keys();
        reg_read(A_INSERT_FAILS, fails_after);
        foreach (slow_keys[k])
          if (view.state(slow_keys[k]).present) begin
            present++;
            if (view.state(slow_keys[k]).vtep != slow_vteps[k])
              fail($sformatf("MAC %h kept over the bist holds %h, expected %h", slow_keys[k][47:0],
                             view.state(slow_keys[k]).vtep, slow_vteps[k]));
          end
        if (present + int'(fails_after - fails_before) != slow_keys.size())
          fail($sformatf("of %0d requests pending at the bist %0d were learned and %0d failed", slow_keys.size(),
                         present, fails_after - fails_before));
        $display("bist during inserts: %0d learned afterwards, %0d failed before it", present, fails_after - fails_before);
      end
    endtask

    task lrn_drop_sum(bit [7:0] pipes, output bit [31:0] sum);
      bit [31:0] value;
      sum = 0;
      for (int p = 0; p < PIPES; p++)
        if (pipes[p]) begin
          reg_read(A_LRN_DROP + 4 * p, value);
          sum += value;
        end
    endtask

    // test: learning flood with the drop counters
    task test_flood();
      engine_counts_t base;
      engine_counts_t counts;
      int present_pool = 0;
      int missing = 0;
      key_t key;
      start_run();
      standard_start(8'h0f, 1);
      read_engine_counts(base);
      make_pool(24, 4);
      traffic_kind = TRAFFIC_FLOOD;
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 1300; n++)
          push(p, 2, gen_descriptor(p));
      wait_traffic_probing();
      settle_keys();
      read_engine_counts(counts);
      for (int p = 0; p < 4; p++)
        check_pipe_counters(p);
      check_learning_totals(counts);
      for (int k = 0; k < pool.size(); k++)
          if (view.state(make_key(vni_bds[pool[k].v], pool[k].mac)).present)
            present_pool++;
          else
            missing++;
      if (counts.inserts - base.inserts != present_pool)
        fail($sformatf("INSERTS advanced by %0d but %0d new MACs are in the tables", counts.inserts - base.inserts,
                       present_pool));
      if (counts.moves != base.moves || counts.fails != base.fails)
        fail("moves or insert failures during a flood of new MACs");
      $display("flood: %0d new MACs learned, %0d not yet", present_pool, missing);

      // each missing mac once more, slowly from each pipe: all are learned unless its request was dropped
      note("each missing mac once more, slowly: all are learned unless its request was dropped");
      begin
        bit [31:0] drops_before = 0;
        bit [31:0] drops_after = 0;
        int still_missing = 0;
        bit [31:0] value;
        for (int p = 0; p < 4; p++) begin
          reg_read(A_LRN_DROP + 4 * p, value);
          drops_before += value;
        end
        for (int k = 0; k < pool.size(); k++)
            if (!view.state(make_key(vni_bds[pool[k].v], pool[k].mac)).present)
              push(k % 4, 120, good_descriptor(pool[k].v, host_macs[pool[k].v][0], pool[k].mac, pool[k].vtep));
        wait_traffic_done();
        settle_keys();
        for (int p = 0; p < 4; p++) begin
          reg_read(A_LRN_DROP + 4 * p, value);
          drops_after += value;
        end
        for (int k = 0; k < pool.size(); k++)
            if (!view.state(make_key(vni_bds[pool[k].v], pool[k].mac)).present)
              still_missing++;
        if (still_missing > drops_after - drops_before)
          fail($sformatf("%0d MACs not learned after a slow second request, but only %0d requests dropped",
                         still_missing, drops_after - drops_before));
        $display("second round: %0d still missing, %0d dropped", still_missing, drops_after - drops_before);
      end
      for (int p = 0; p < 4; p++)
        check_pipe_counters(p);
    endtask

    // test: ecmp groups of every count from 1 to 256
    task test_ecmp();
      bit [31:0] group_remotes [8];
      bit [47:0] group_hosts [8];
      bit [15:0] extremes [6] = '{16'h0000, 16'h0001, 16'h7fff, 16'hfffe, 16'h5555, 16'haaaa};
      int v = 1;
      int sent_lookups = 0;
      bit [47:0] source = rand_mac();
      start_run();
      // only the rows these lookups pass through
      configure_local_vteps();
      table_write(T_VNI0, vni_index(0, vnis[v]), vni_row(1, vnis[v], vni_bds[v]));
      set_service(8'h0f, 0);
      flight_margin = 48;

      // eight endpoints to groups 100 to 107, one host behind each
      note("eight endpoints to groups 100 to 107, one host behind each");
      begin
        bit [31:0] remote = 32'hc0a8_2001;
        int count = 0;
        while (count < 8) begin
          bit clash = 0;
          for (int r = 0; r < 6; r++)
            if (ep_index(0, remote) == ep_index(0, remotes[r]))
              clash = 1;
          for (int r = 0; r < count; r++)
            if (ep_index(0, remote) == ep_index(0, group_remotes[r]))
              clash = 1;
          if (!clash) begin
            group_remotes[count] = remote;
            count++;
          end
          remote += 32'h0000_0301;
        end
      end
      for (int k = 0; k < 8; k++) begin
        table_write(T_EP0, ep_index(0, group_remotes[k]), ep_row(1, group_remotes[k], 8'(100 + k)));
        group_hosts[k] = rand_mac();
        place_mac(vni_bds[v], group_hosts[k], group_remotes[k]);
      end

      // member rows 64 to 127 hold distinct next hops and every other row its own or 0, so a wrong
      // address shows; a count above 64 gets a base that puts its offsets count - 64 to count - 1 on
      // rows 64 to 127, and its hashes are drawn to fall there
      note("member rows 64 to 127, then every count with hashes that select them");
      for (int i = 64; i < 128; i++)
        table_write(T_MEMBER, i, member_row(ecmp_next_hop(i)));

      // count n goes to group 100 + n mod 8, its lookups follow two writes later
      for (int n = 1; n <= 258; n++) begin
        if (n <= 256)
          table_write(T_GROUP, 100 + n % 8, group_row(9'(n), 8'(n <= 64 ? 64 : 128 - n)));
        if (n >= 3) begin
          int c = n - 2;
          int lowest = (c <= 64) ? 0 : ((c - 64) * 65536 + c - 1) / c;
          bit [15:0] upper [4];
          upper[0] = 16'hffff;
          upper[1] = (c <= 128) ? 16'h8000 : 16'(lowest + rand_below(65536 - lowest));
          upper[2] = 16'(lowest);
          upper[3] = (c <= 64) ? extremes[c % 6] : 16'(lowest + rand_below(65536 - lowest));
          foreach (upper[u]) begin
            bit [31:0] lower = rand32();
            int p = sent_lookups % 4;
            push(p, 2, descriptor(remotes[0], local_vteps[u], VXLAN_PORT_RESET, vnis[v], group_hosts[c % 8], source,
                                  {upper[u], lower[15:0]}));
            sent_lookups++;
          end
        end
      end
      wait_traffic_done();
      for (int p = 0; p < 4; p++)
        check_pipe_counters(p);
    endtask

    function bit [47:0] ecmp_next_hop(int index);
      return {16'he1e1, 8'h5a, 8'(index * 3), 8'(index), 8'(~index)};
    endfunction

    // idle and busy transfers get a zero-wait okay
    task ahb_idle_check(bit [1:0] trans);
      while (ahb_busy)
        @(negedge vif.hclk);
      ahb_busy = 1;
      @(negedge vif.hclk);
      vif.ahb_hsel = 1;
      vif.ahb_htrans = trans;
      vif.ahb_haddr = A_SERVICE;
      vif.ahb_hwrite = 1;
      @(negedge vif.hclk);
      vif.ahb_hsel = 0;
      vif.ahb_htrans = 2'b00;
      #0.8;
      if (vif.ahb_hreadyout !== 1'b1 || vif.ahb_hresp !== 1'b0)
        fail($sformatf("transfer type %0d not answered with a zero-wait OKAY", trans));
      ahb_busy = 0;
    endtask

    // a write whose address phase waits on the bus while another slave inserts wait states
    task ahb_behind_other_slave(bit [31:0] addr, bit [31:0] data, int waits);
      int cycles = 0;
      while (ahb_busy)
        @(negedge vif.hclk);
      ahb_busy = 1;
      @(negedge vif.hclk);
      vif.ahb_hsel = 0;
      vif.ahb_htrans = 2'b10;
      vif.ahb_haddr = rand32();
      vif.ahb_hwrite = 0;
      @(negedge vif.hclk);
      vif.other_slave = 1;
      vif.other_hready = 0;
      vif.ahb_hsel = 1;
      vif.ahb_htrans = 2'b10;
      vif.ahb_haddr = addr;
      vif.ahb_hwrite = 1;
      vif.ahb_hsize = 3'd2;
      repeat (waits) begin
        #0.8;
        if (vif.ahb_hreadyout !== 1'b1 || vif.ahb_hresp !== 1'b0)
          fail("slave not idle while another slave holds the bus");
        @(negedge vif.hclk);
      end
      vif.other_hready = 1;
      @(negedge vif.hclk);
      vif.other_slave = 0;
      vif.ahb_hsel = 0;
      vif.ahb_htrans = 2'b00;
      vif.ahb_hwdata = data;
      forever begin
        #0.8;
        if (vif.ahb_hreadyout === 1'b1) begin
          if (vif.ahb_hresp !== 1'b0)
            fail($sformatf("write of %h behind another slave got ERROR", addr));
          break;
        end
        @(negedge vif.hclk);
        cycles++;
        if (cycles > 20000) begin
          fail($sformatf("write of %h behind another slave never completed", addr));
          break;
        end
      end
      ahb_busy = 0;
    endtask

    // test: ahb configuration, table access and error responses
    task test_ahb();
      bit [31:0] value;
      bit [31:0] earlier;
      row_t row;
      int status;
      bit [31:0] unmapped [14] = '{32'h008, 32'h00c, 32'h018, 32'h01c, 32'h0c0, 32'h03c, 32'h068, 32'h06c, 32'h090,
                                   32'h14c, 32'h160, 32'h1b4, 32'h200, 32'hffc};
      start_run();

      // reset values
      note("reset values");
      reg_expect(A_ID, 32'h4f56_4c01);
      reg_expect(A_PARAMS, PARAMS_VALUE);
      reg_expect(A_SERVICE, 32'h0);
      reg_expect(A_STATUS, 32'h000f_0f00, 32'h03ff_ffff);
      reg_expect(A_PWR_CTRL, 32'h0);
      reg_expect(A_PWR_STATUS, 32'h20, 32'hff);
      reg_expect(A_IRQ_STATUS, 32'h0, 32'h1f);
      reg_expect(A_IRQ_ENABLE, 32'h0, 32'h1f);
      reg_expect(A_MBIST_STATUS, 32'h0, 32'h00ff_ffff);
      reg_expect(A_PWR_TIMEOUT, 32'h0000_0400);
      reg_expect(A_TBL_ADDR, 32'h0, 32'h0007_0fff);
      reg_expect(A_VXLAN_PORT, 32'd4789, 32'hffff);
      reg_expect(A_GENEVE_PORT, 32'd6081, 32'hffff);
      reg_expect(A_LOCAL_VTEP_VALID, 32'h0, 32'hffff);
      for (int n = 0; n < 16; n++)
        reg_expect(A_LOCAL_VTEP + 4 * n, 32'h0);
      for (int k = 0; k < 4; k++) begin
        reg_expect(A_TBL_WDATA + 4 * k, 32'h0);
        reg_expect(A_TBL_RDATA + 4 * k, 32'h0);
      end
      for (int n = 0; n < 8; n++) begin
        reg_expect(A_LRN_DROP + 4 * n, 32'h0);
        reg_expect(A_MBIST_FAIL + 4 * n, 32'h0, FAIL_MASK);
      end
      for (int k = 0; k < 5; k++)
        reg_expect(A_INSERTS + 4 * k, 32'h0);

      // address bits 31:12 are not decoded
      note("address bits 31:12 are not decoded");
      reg_expect(32'hffff_f000, 32'h4f56_4c01);
      reg_expect(32'h1234_5004, PARAMS_VALUE);

      // read-write registers
      note("read-write registers");
      reg_write(A_IRQ_ENABLE, 32'ha);
      reg_expect(A_IRQ_ENABLE, 32'ha, 32'hf);
      reg_write(A_IRQ_ENABLE, 32'hffff_ffff);
      reg_expect(A_IRQ_ENABLE, 32'h1f);
      reg_write(A_IRQ_ENABLE, 32'h0);
      reg_write(A_PWR_TIMEOUT, 32'hffff_ffff);
      reg_expect(A_PWR_TIMEOUT, 32'h0000_ffff);
      reg_write(A_PWR_TIMEOUT, 32'h0);
      reg_expect(A_PWR_TIMEOUT, 32'h0);
      reg_write(A_PWR_TIMEOUT, 32'h0000_0400);
      reg_write(A_TBL_ADDR, 32'h0005_0a5c);
      reg_expect(A_TBL_ADDR, 32'h0005_0a5c, 32'h0007_0fff);
      forget_ahb_cache();
      for (int k = 0; k < 4; k++) begin
        reg_write(A_TBL_WDATA + 4 * k, 32'h1111_1111 * (k + 3));
        reg_expect(A_TBL_WDATA + 4 * k, 32'h1111_1111 * (k + 3));
      end
      forget_ahb_cache();
      for (int n = 0; n < 16; n++)
        config_write(n, 32'h0a00_0000 + 32'(n * 5 + 1));
      for (int n = 0; n < 16; n++)
        reg_expect(A_LOCAL_VTEP + 4 * n, 32'h0a00_0000 + 32'(n * 5 + 1));
      config_write(CFG_VTEP_VALID, 32'h0000_a5a5);
      reg_expect(A_LOCAL_VTEP_VALID, 32'h0000_a5a5, 32'hffff);
      config_write(CFG_VXLAN_PORT, 32'd4800);
      reg_expect(A_VXLAN_PORT, 32'd4800, 32'hffff);
      config_write(CFG_GENEVE_PORT, 32'd6100);
      reg_expect(A_GENEVE_PORT, 32'd6100, 32'hffff);
      config_write(CFG_VXLAN_PORT, 32'd4789);
      config_write(CFG_GENEVE_PORT, 32'd6081);

      // writes to read-only registers are ignored
      note("writes to read-only registers are ignored");
      reg_write(A_ID, 32'h0);
      reg_write(A_PARAMS, 32'hffff_ffff);
      reg_write(A_STATUS, 32'hffff_ffff);
      reg_write(A_PWR_STATUS, 32'h0);
      reg_write(A_INSERTS, 32'h1234);
      reg_write(A_LRN_DROP, 32'h1234);
      reg_write(A_TBL_RDATA, 32'h1234);
      reg_expect(A_ID, 32'h4f56_4c01);
      reg_expect(A_PARAMS, PARAMS_VALUE);
      reg_expect(A_PWR_STATUS, 32'h20, 32'hff);
      reg_expect(A_INSERTS, 32'h0);
      reg_expect(A_LRN_DROP, 32'h0);
      reg_expect(A_TBL_RDATA, 32'h0);

      // error responses: unmapped, not a word, not aligned
      note("error responses: unmapped, not a word, not aligned");
      foreach (unmapped[k]) begin
        access_expect(0, unmapped[k], 32'h0, 3'd2, AHB_ERROR);
        access_expect(1, unmapped[k], 32'h5555_aaaa, 3'd2, AHB_ERROR);
      end
      access_expect(1, A_SERVICE, 32'h1ff, 3'd0, AHB_ERROR);
      access_expect(1, A_SERVICE, 32'h1ff, 3'd1, AHB_ERROR);
      access_expect(0, A_ID, 32'h0, 3'd1, AHB_ERROR);
      access_expect(1, A_IRQ_ENABLE + 1, 32'hf, 3'd2, AHB_ERROR);
      access_expect(1, A_IRQ_ENABLE + 2, 32'hf, 3'd2, AHB_ERROR);
      access_expect(0, A_ID + 3, 32'h0, 3'd2, AHB_ERROR);
      reg_expect(A_SERVICE, 32'h0);
      reg_expect(A_IRQ_ENABLE, 32'h0, 32'hf);

      // idle and busy
      note("idle and busy");
      ahb_idle_check(2'b00);
      ahb_idle_check(2'b01);
      reg_expect(A_SERVICE, 32'h0);

      // a transfer taken only when another slave's wait states end
      note("a transfer taken only when another slave's wait states end");
      ahb_behind_other_slave(A_IRQ_ENABLE, 32'h9, 3);
      reg_expect(A_IRQ_ENABLE, 32'h9, 32'hf);
      ahb_behind_other_slave(A_IRQ_ENABLE, 32'h0, 1);
      reg_expect(A_IRQ_ENABLE, 32'h0, 32'hf);

      // every local vtep slot, valid and not, against descriptors to each address, with the ports
      // moved away from their reset values and back
      note("every local vtep slot, valid and not, and both ports");
      set_service(8'h0f, 0);
      for (int k = 0; k < 2; k++) begin
        bit [15:0] ports [3];
        config_write(CFG_VTEP_VALID, k ? 32'h0000_5a5a : 32'h0000_a5a5);
        config_write(CFG_VXLAN_PORT, k ? 32'(VXLAN_PORT_RESET) : 32'd4800);
        config_write(CFG_GENEVE_PORT, k ? 32'(GENEVE_PORT_RESET) : 32'd6100);
        ports = k ? '{VXLAN_PORT_RESET, GENEVE_PORT_RESET, 16'd4800} : '{16'd4800, 16'd6100, VXLAN_PORT_RESET};
        wait_cycles(int'(FLIGHT_MARGIN));
        for (int p = 0; p < 4; p++)
          for (int n = 0; n < 24; n++)
            push(p, 2, descriptor(rand32(), 32'h0a00_0000 + 32'((n + p) % 16 * 5 + 1), ports[(n + k) % 3], 24'h00abcd,
                                  rand_mac(), rand_mac(), rand32()));
        wait_traffic_done();
      end
      set_service(8'h00, 0);

      // table write and read in every pipe of the mask
      note("table write and read in every pipe of the mask");
      table_write(T_VNI0, 33, vni_row(1, 24'h00abcd, 9'd77));
      table_write(T_MAC0 + 1, 200, mac_row(1, 9'd5, 48'h0200_0000_1234, 32'hc0a8_7777));
      table_write(T_MEMBER, 9, member_row(48'h0123_4567_89ab));
      for (int p = 0; p < 4; p++) begin
        check_row(p, T_VNI0, 33);
        check_row(p, T_MAC0 + 1, 200);
        check_row(p, T_MEMBER, 9);
      end
      // ids that are not tables: write retired without effect, read 0
      note("ids that are not tables: write retired without effect, read 0");
      table_write(12, 5, 128'h1);
      table_write(14, 5, 128'h1);
      check_row(1, 12, 5);
      check_row(1, 14, 5);
      // write-only registers read 0, other commands are ignored
      reg_expect(A_MBIST_START, 32'h0);
      reg_expect(A_TBL_CMD, 32'h0);
      reg_read(A_TBL_RDATA, earlier);
      set_table_address(0, int'(T_MEMBER), 9);
      reg_write(A_TBL_CMD, 32'd3);
      reg_write(A_TBL_CMD, 32'd0);
      reg_expect(A_TBL_RDATA, earlier);
      check_row(2, T_STATUS, 7, 1);

      // read of a pipe that is off: error, read data unchanged
      note("read of a pipe that is off: error, read data unchanged");
      check_row(0, T_MEMBER, 9);
      reg_read(A_TBL_RDATA, earlier);
      set_table_address(5, int'(T_MEMBER), 9);
      access_expect(1, A_TBL_CMD, 32'd1, 3'd2, AHB_ERROR);
      reg_expect(A_TBL_RDATA, earlier);

      // memory bist refused on a pipe in service, on pipe 0 while any is in service, and on a pipe that is off
      note("memory bist refused on a pipe in service, on pipe 0 while any is in service, and on a pipe that is off");
      set_service(8'h0f, 0);
      access_expect(1, A_MBIST_START, 32'h02, 3'd2, AHB_ERROR);
      access_expect(1, A_MBIST_START, 32'h01, 3'd2, AHB_ERROR);
      access_expect(1, A_MBIST_START, 32'h20, 3'd2, AHB_ERROR);
      set_service(8'h0e, 0);
      access_expect(1, A_MBIST_START, 32'h01, 3'd2, AHB_ERROR);
      reg_expect(A_MBIST_STATUS, 32'h0, 32'h00ff_ffff);

      // a table write without pipe 0 in the mask: error, nothing written
      note("a table write without pipe 0 in the mask: error, nothing written");
      set_service(8'h00, 0);
      reg_write(A_IRQ_ENABLE, 32'h4);
      reg_write(A_MBIST_START, 32'h01);
      mask_model[0] = 0;
      set_wdata(member_row(48'h0fed_cba9_8765));
      set_table_address(0, int'(T_MEMBER), 9);
      wait_cycles(40);
      access_expect(1, A_TBL_CMD, 32'd2, 3'd2, AHB_ERROR);
      check_row(1, T_MEMBER, 9);
      check_row(3, T_MEMBER, 9);
      do begin
        wait_cycles(200);
        reg_read(A_MBIST_STATUS, value);
      end while (!value[0] && vif.cycle < 60000);
      if (value[0] != 1 || value[8] != 0)
        fail($sformatf("bist of pipe 0: MBIST_STATUS %h", value));
      reg_expect(A_MBIST_FAIL, 32'h0, FAIL_MASK);
      wait_pipes_ready(8'h01);
      image[0].clear_tables();
      check_row(0, T_MEMBER, 9);
      check_row(0, T_VNI0, 33);
      reg_expect(A_IRQ_STATUS, 32'h4, 32'h4);
      repeat (4) @(negedge vif.hclk);
      if (vif.ahb_irq !== 1'b1)
        fail("ahb_irq low with an enabled status bit set");
      reg_write(A_IRQ_STATUS, 32'h0);
      reg_expect(A_IRQ_STATUS, 32'h4, 32'h4);
      reg_write(A_IRQ_STATUS, 32'h4);
      reg_expect(A_IRQ_STATUS, 32'h0, 32'h4);
      repeat (4) @(negedge vif.hclk);
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high after its status bit was cleared");

      // test mode holds the request to the regulator high while the register says off
      note("test mode holds the request to the regulator high while the register says off");
      // the clamps open on partitions that were never clocked since the reset, so their outputs are not judged
      reg_expect(A_PWR_CTRL, 32'h0);
      unjudged = 8'hf0;
      vif.test_mode = 1;
      wait_cycles(6);
      if (vdd_sw_req_sample !== 1'b1)
        fail("vdd_sw_req low while test_mode is 1");
      vif.test_mode = 0;
      wait_cycles(2);
      unjudged = '0;
      wait_cycles(4);
      if (vdd_sw_req_sample !== 1'b0)
        fail("vdd_sw_req high after test_mode returned to 0 with pipes 4 to 7 off");
    endtask

    // test: resets of one domain alone in mid-traffic
    task test_resets();
      bit [31:0] value;
      bit [31:0] unused;
      int status;
      int first_status;
      row_t row;
      bit [8:0] bd;
      int v = 0;
      bit [47:0] mac_n;
      ovl_ref_plan plan;
      key_t keys [$];
      start_run();
      standard_start(8'h0f, 1);
      bd = vni_bds[v];
      traffic_kind = TRAFFIC_HOSTS;

      // a long displacement for a table read to wait behind
      note("a long displacement for a table read to wait behind");
      begin
        key_t chain [$];
        int spare [$];
        pick_rows(1, spare);
        place_fillers(bd, spare[0], chain);
        place_chain(bd, spare[0], 7, 1, chain, mac_n);
      end

      // hresetn in the middle of a table read that waits behind the displacement
      note("hresetn in the middle of a table read that waits behind the displacement");
      background = 8'h0f;
      wait_cycles(40);
      learn_one(0, v, mac_n, remotes[1], plan);
      keys.push_back(make_key(bd, mac_n));
      set_table_address(0, int'(T_VNI0), vni_index(0, vnis[0]));
      wait_cycles(12);
      fork
        begin
          ahb_transfer(1, A_TBL_CMD, 32'd1, 3'd2, 0, unused, status);
          if (status != AHB_ABORT)
            $display("table read ended with status %0d earlier hresetn", status);
        end
        begin
          repeat (6) @(negedge vif.hclk);
          #0.3;
          vif.hresetn = 0;
        end
      join
      repeat (5) @(posedge vif.hclk);
      #0.45;
      ahb_transfer(1, A_TBL_WDATA, 32'h5a5a_1234, 3'd2, 1, unused, status);
      if (status != AHB_OKAY)
        fail($sformatf("first write after hresetn got status %0d", status));
      reg_expect(A_TBL_WDATA, 32'h5a5a_1234);
      reg_expect(A_PARAMS, PARAMS_VALUE);
      reg_expect(A_SERVICE, 32'h0000_010f);
      wdata_cache[0] = 32'h5a5a_1234;
      wdata_known[0] = 1;

      // hresetn alone while idle, a read in the first cycle after it
      note("hresetn alone while idle, a read in the first cycle after it");
      wait_cycles(50);
      @(negedge vif.hclk);
      #0.2;
      vif.hresetn = 0;
      repeat (4) @(posedge vif.hclk);
      ahb_transfer(0, A_ID, 32'h0, 3'd2, 1, value, status);
      if (status != AHB_OKAY || value != 32'h4f56_4c01)
        fail($sformatf("first read after hresetn: status %0d data %h", status, value));
      stop_background();
      quiesce();
      finish_learning(keys);
      check_row(0, T_VNI0, vni_index(0, vnis[0]));
      for (int p = 0; p < 4; p++)
        check_pipe_counters(p);

      // core_rst_n alone in mid-traffic, with a transfer in progress
      note("core_rst_n alone in mid-traffic, with a transfer in progress");
      background = 8'h0f;
      wait_cycles(100);
      set_table_address(1, int'(T_STATUS), 0);
      fork
        begin
          ahb_transfer(0, A_STATUS, 32'h0, 3'd2, 0, value, status);
          if (status != AHB_ERROR)
            fail($sformatf("transfer during core_rst_n got status %0d, expected ERROR", status));
        end
        begin
          @(negedge vif.hclk);
          #0.9;
          vif.core_rst_n = 0;
          background = '0;
          for (int p = 0; p < PIPES; p++) begin
            stim[p].delete();
            service_state[p] = SVC_EITHER;
            for (int j = 0; j < sent[p].size(); j++)
              sent[p][j].expect_accept = 2;
          end
        end
      join
      wait_cycles(latency + 6);
      for (int p = 0; p < PIPES; p++)
        if (sent[p].size() != 0)
          fail($sformatf("pipe %0d descriptors still pending during reset", p));
      model_core_reset();
      wait_cycles(10);
      @(negedge vif.hclk);
      #0.3;
      ahb_transfer(1, A_IRQ_ENABLE, 32'h5, 3'd2, 2, unused, first_status);
      if (first_status == AHB_ABORT)
        fail("first transfer after core_rst_n aborted");
      $display("first transfer after core_rst_n: status %0d", first_status);
      for (int k = 0; k < 50; k++) begin
        ahb_transfer(0, A_ID, 32'h0, 3'd2, 0, value, status);
        if (status == AHB_OKAY)
          break;
      end
      if (status != AHB_OKAY || value != 32'h4f56_4c01)
        fail($sformatf("no access completes after core_rst_n (status %0d data %h)", status, value));
      reg_expect(A_IRQ_ENABLE, first_status == AHB_OKAY ? 32'h5 : 32'h0, 32'hf);
      reg_expect(A_SERVICE, 32'h0);
      reg_expect(A_VXLAN_PORT, 32'd4789, 32'hffff);
      reg_expect(A_LOCAL_VTEP, 32'h0);
      reg_expect(A_INSERTS, 32'h0);
      reg_expect(A_TBL_WDATA, 32'h0);
      reg_expect(A_PWR_STATUS, 32'h20, 32'hff);

      // a table write right after the reset is refused or kept, never wiped by the clear
      note("a table write right after the reset is refused or kept, never wiped by the clear");
      set_wdata(vni_row(1, 24'h00beef, 9'd99));
      set_table_address(0, int'(T_VNI0), 44);
      ahb_transfer(1, A_TBL_CMD, 32'd2, 3'd2, 0, unused, status);
      $display("table write right after core_rst_n: status %0d", status);
      wait_pipes_ready(8'h0f);
      if (status == AHB_OKAY) begin
        model_begin_write(int'(T_VNI0), 44, vni_row(1, 24'h00beef, 9'd99));
        model_end_write(vif.cycle);
      end
      for (int p = 0; p < 4; p++) begin
        check_row(p, T_VNI0, 44, 2);
        check_row(p, T_VNI0, vni_index(0, vnis[0]), 2);
      end

      // normal operation again
      note("normal operation again");
      standard_start(8'h0f, 1);
      background = 8'h0f;
      wait_cycles(600);
      stop_background();
      for (int p = 0; p < 4; p++)
        check_pipe_counters(p);
      core_reset_cuts_refusal();
    endtask

    // core_rst_n cuts a refused access (an unmapped read, an unmapped write, a table read of an off
    // pipe) at each core cycle of its handshake. The transfers after the reset must show their own
    // outcome and the registers' reset values, never the refusal that the reset cut.
    task core_reset_cuts_refusal();
      bit [31:0] value;
      bit [31:0] unused;
      bit [31:0] written;
      bit [31:0] refused_address;
      bit write_next;
      int status;
      int refusals;
      int first;
      note("core_rst_n cuts the acknowledge of a refused access");
      for (int kind = 0; kind < 3; kind++) begin
        // the command service refuses a table read some cycles after the register block would
        first = kind == 2 ? 6 : 0;
        for (int delay = first; delay < first + 16; delay++) begin
          refused_address = kind == 0 ? 32'h008 : kind == 1 ? 32'h00C : A_TBL_CMD;
          write_next = delay % 2;
          reg_write(A_TBL_WDATA + 4, 32'h5a5a_0000 | (kind << 8) | delay);
          if (kind == 2)
            set_table_address(5, int'(T_MEMBER), delay);
          fork
            begin
              ahb_transfer(kind != 0, refused_address, 32'd1, 3'd2, 0, unused, status);
              if (status != AHB_ERROR)
                fail($sformatf("refused access to %h cut by core_rst_n after %0d cycles got status %0d",
                               refused_address, delay, status));
            end
            begin
              @(negedge vif.hclk);
              repeat (delay) @(posedge vif.core_clk);
              #0.1;
              vif.core_rst_n = 0;
            end
          join
          model_core_reset();
          wait_cycles(16);

          // the release cannot reach the slave within the first transfer's address phase
          ahb_transfer(0, A_ID, 32'h0, 3'd2, 2, value, status);
          if (status != AHB_ERROR)
            fail($sformatf("transfer in the first cycle after core_rst_n got status %0d, expected ERROR", status));

          // ERROR until the release has reached the slave, then the flush, then this transfer itself
          written = 32'hc3c3_0000 | (kind << 8) | delay;
          refusals = 0;
          do begin
            if (write_next)
              ahb_transfer(1, A_TBL_WDATA, written, 3'd2, 0, value, status);
            else
              ahb_transfer(0, A_ID, 32'h0, 3'd2, 0, value, status);
            if (status == AHB_ERROR)
              refusals++;
          end while (status == AHB_ERROR && refusals < 20);
          if (status != AHB_OKAY || (!write_next && value != 32'h4f56_4c01))
            fail($sformatf("first %s after core_rst_n cut the refusal at %h (%0d cycles): status %0d data %h",
                           write_next ? "write" : "read", refused_address, delay, status, value));
          reg_expect(A_TBL_WDATA, write_next ? written : 32'h0);
          reg_expect(A_TBL_WDATA + 4, 32'h0);
        end
      end
      wait_pipes_ready(8'h0f);
    endtask

    // test: cases of the clock-crossing model, each a failure of the crossing as built

    task crossing_address(bit write, bit [31:0] addr);
      @(negedge vif.hclk);
      vif.ahb_hsel = 1;
      vif.ahb_htrans = 2'b10;
      vif.ahb_haddr = addr;
      vif.ahb_hwrite = write;
      vif.ahb_hsize = 3'd2;
      forever begin
        #0.8;
        if (vif.ahb_hreadyout === 1'b1)
          break;
        @(negedge vif.hclk);
      end
      @(negedge vif.hclk);
      vif.ahb_hsel = 0;
      vif.ahb_htrans = 2'b00;
    endtask

    task crossing_data(output bit [31:0] rdata, output int status);
      int waits = 0;
      status = AHB_OKAY;
      forever begin
        #0.8;
        if (vif.ahb_hreadyout === 1'b1) begin
          rdata = vif.ahb_hrdata;
          if (vif.ahb_hresp === 1'b1)
            status = AHB_ERROR;
          break;
        end
        @(negedge vif.hclk);
        waits++;
        if (waits > 2000) begin
          fail("crossing: data phase never completed");
          status = AHB_ABORT;
          break;
        end
      end
    endtask

    task test_crossing();
      bit [31:0] value;
      int status;
      start_run();

      // a write whose first data cycle meets hresetn (ahb_cut_write_data)
      note("a write whose first data cycle meets hresetn");
      reg_write(A_TBL_WDATA, 32'h1111_1111);
      ahb_busy = 1;
      repeat (10) @(negedge vif.hclk);
      crossing_address(1, A_TBL_WDATA);
      vif.hresetn = 0;
      vif.ahb_hwdata = 32'hdead_beef;
      repeat (4) @(negedge vif.hclk);
      vif.hresetn = 1;
      repeat (40) @(negedge vif.hclk);
      ahb_busy = 0;
      reg_read(A_TBL_WDATA, value);
      if (value == 32'hdead_beef)
        fail("write cut by hresetn was carried out with the data on ahb_hwdata during the reset");
      forget_ahb_cache();

      // the first read after a short hresetn, with the bus ready from the default slave
      // (ahb_hresetn_three_edges). The reset synchronizer may take the first low sample of a
      // three-edge pulse as high, so the slave sees the two-edge pulse that is driven here.
      note("the first read after hresetn, with the bus ready from the default slave");
      reg_write(A_TBL_WDATA, 32'h3333_3333);
      ahb_busy = 1;
      crossing_address(0, A_TBL_WDATA);
      vif.hresetn = 0;
      vif.other_slave = 1;
      vif.other_hready = 1;
      repeat (2) @(negedge vif.hclk);
      vif.hresetn = 1;
      vif.ahb_hsel = 1;
      vif.ahb_htrans = 2'b10;
      vif.ahb_haddr = A_ID;
      vif.ahb_hwrite = 0;
      @(negedge vif.hclk);
      vif.other_slave = 0;
      vif.ahb_hsel = 0;
      vif.ahb_htrans = 2'b00;
      crossing_data(value, status);
      if (status != AHB_OKAY || value != 32'h4f56_4c01)
        fail($sformatf("first read after hresetn: status %0d data %h", status, value));
      repeat (40) @(negedge vif.hclk);
      ahb_busy = 0;

      // core_rst_n as a refused read is acknowledged (ahb_refusal_at_core_reset)
      note("core_rst_n as a refused read is acknowledged");
      for (int delay = 0; delay < 32; delay++) begin
        for (int k = 0; k < 50; k++) begin
          ahb_transfer(0, A_ID, 32'h0, 3'd2, 0, value, status);
          if (status == AHB_OKAY)
            break;
        end
        if (status != AHB_OKAY)
          fail($sformatf("crossing: no access completes before reset %0d", delay));
        ahb_busy = 1;
        crossing_address(0, 32'h008);
        fork
          begin
            repeat (delay) @(posedge vif.core_clk);
            #0.1;
            vif.core_rst_n = 0;
            repeat (16) @(posedge vif.core_clk);
            vif.core_rst_n = 1;
          end
          crossing_data(value, status);
        join
        ahb_busy = 0;
        if (status == AHB_OKAY)
          fail($sformatf("unmapped read answered OKAY with core_rst_n %0d core cycles after its address phase", delay));
        wait_cycles(20);
      end
      model_core_reset();
    endtask

    // test: power down and up at full rate with learning, loss of good
    task test_power();
      bit [31:0] value;
      row_t row;
      int status;
      engine_counts_t counts;
      bit [31:0] inserts_at_fault;
      start_run();
      set_service(8'hff, 1);
      reg_write(A_IRQ_ENABLE, 32'h3);
      power_up(8'hf0);
      configure_standard();
      load_hosts();
      reg_expect(A_PWR_STATUS, 32'h54, 32'hff);

      // power-down at full rate with learning saturated
      note("power-down at full rate with learning saturated");
      make_pool(40, 8);
      traffic_kind = TRAFFIC_LEARN;
      background = 8'hff;
      wait_cycles_probing(300);
      power_down();
      reg_expect(A_PWR_STATUS, 32'h20, 32'hef);
      reg_expect(A_STATUS, 32'h0, 32'h0000_f0f0);
      reg_expect(A_IRQ_STATUS, 32'h2, 32'h2);
      reg_write(A_IRQ_STATUS, 32'hf);

      // power-up at once, good still high from the slow fall, inserts pending
      note("power-up at once, good still high from the slow fall, inserts pending");
      wait_cycles(100);
      background[0] = 0;
      fork
        power_up(8'hf0);
        begin
          // a configuration write while the sweep copies rows reaches the returning pipes
          wait_cycles(3000);
          note("configuration write during the restore sweep");
          config_write(CFG_GENEVE_PORT, 32'd6200);
        end
      join
      background[0] = 1;
      reg_expect(A_PWR_STATUS, 32'h54, 32'hff);
      wait_cycles_probing(800);

      // loss of good while on: clamps at once, pipes 0 to 3 and learning go on
      note("loss of good while on: clamps at once, pipes 0 to 3 and learning go on");
      reg_read(A_INSERTS, inserts_at_fault);
      reg_write(A_IRQ_STATUS, 32'hf);
      // known sources only, so that no insert delays the reads below
      traffic_kind = TRAFFIC_HOSTS;
      wait_idle_engine();
      // good falls while a read of pipe 5 waits for a mac slot; it ends with ERROR, or with its row
      // if it was answered first, and a read of another pipe follows at once
      begin
        longint took [2];
        longint lead;
        longint start;
        bit [31:0] unused;
        int status;
        row_t row;
        for (int k = 0; k < 2; k++) begin
          set_table_address(5, int'(T_MAC0) + 1, 7);
          start = vif.cycle;
          ahb_transfer(1, A_TBL_CMD, 32'd1, 3'd2, 0, unused, status);
          took[k] = vif.cycle - start;
          if (status != AHB_OKAY)
            fail($sformatf("table read of pipe 5 got status %0d", status));
        end
        lead = (took[0] < took[1] ? took[0] : took[1]) - 21;
        set_table_address(5, int'(T_MAC0) + 1, 7);
        fork
          begin
            ahb_transfer(1, A_TBL_CMD, 32'd1, 3'd2, 0, unused, status);
            note($sformatf("table read of pipe 5 in flight when good fell: status %0d", status));
          end
          begin
            wait_cycles(int'(lead));
            #0.2;
            regulator_fault = 1;
            // results in flight are clamped away
            for (int p = SWITCHED_FIRST; p < PIPES; p++) begin
              service_state[p] = SVC_EITHER;
              for (int j = 0; j < sent[p].size(); j++)
                sent[p][j].expect_accept = 2;
            end
          end
        join
        if (status == AHB_OKAY) begin
          for (int k = 0; k < 4; k++) begin
            reg_read(A_TBL_RDATA + 4 * k, unused);
            row[32 * k +: 32] = unused;
          end
          if (row != image[5].read(int'(T_MAC0) + 1, 7))
            fail($sformatf("pipe 5 table 3 row 7 reads %h, model %h", row, image[5].read(int'(T_MAC0) + 1, 7)));
        end
        check_standard_row(1, 0);
        check_standard_row(2, 1);
        traffic_kind = TRAFFIC_LEARN;
      end
      wait_cycles(8);
      expect_clamped = 1;
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        service_state[p] = SVC_OUT;
      wait_power_state(0);
      mask_model &= 8'h0f;
      reg_expect(A_IRQ_STATUS, 32'h3, 32'h3);
      reg_expect(A_PWR_CTRL, 32'h0, 32'h1);
      reg_expect(A_STATUS, 32'h0, 32'h0000_f0f0);
      set_table_address(5, int'(T_MEMBER), 10);
      access_expect(1, A_TBL_CMD, 32'd1, 3'd2, AHB_ERROR);
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        clear_observed(p);
      wait_cycles_probing(1500);
      reg_read(A_INSERTS, value);
      if (value == inserts_at_fault)
        fail("no insert after the loss of VDD_SW good");
      regulator_fault = 0;

      // a later power-up works, with configuration writes from its start to the end of the restore
      // sweep, so that some meet the shadow step and the configuration step
      note("a later power-up works, configuration writes throughout its restore sweep");
      expect_clamped = 0;
      background[0] = 0;
      begin
        bit [31:0] spare_value = 32'h0a00_0300;
        bit [31:0] valid_bits;
        int writes = 0;
        int v = 1;
        fork
          power_up(8'hf0);
          begin
            bit [31:0] status;
            wait_power_state(3);
            // the writes keep the bus, so this loop, not power_up, watches for the end of the sweep
            do begin
              spare_value = 32'h0a00_0300 + writes;
              config_write(SPARE_SLOT, spare_value);
              writes++;
              reg_read(A_STATUS, status);
            end while (status[7:4] != 4'hf && writes < 2000);
          end
        join
        note($sformatf("%0d configuration writes during the power-up", writes));

        // the last value reaches every pipe, the returning ones included
        valid_bits = image[0].config_value(CFG_VTEP_VALID);
        config_write(CFG_VTEP_VALID, valid_bits | (32'd1 << SPARE_SLOT));
        wait_cycles(int'(flight_margin) + 4);
        for (int p = 0; p < PIPES; p++)
          for (int n = 0; n < 4; n++)
            push(p, 2, descriptor(host_vteps[v][0], spare_value, VXLAN_PORT_RESET, vnis[v], host_macs[v][1],
                                  host_macs[v][0], rand32()));
        wait_cycles(2 * latency + 20);
        config_write(CFG_VTEP_VALID, valid_bits);
      end
      background[0] = 1;
      wait_cycles_probing(1000);
      stop_background();
      settle_keys();
      for (int p = 0; p < PIPES; p++)
        check_pipe_counters(p);
      read_engine_counts(counts);

      // core_rst_n alone with pipes 4 to 7 on: the request falls, the clamps close, every pipe restarts
      note("core_rst_n alone with pipes 4 to 7 on");
      background = 8'hff;
      wait_cycles(100);
      @(negedge vif.core_clk);
      #0.3;
      vif.core_rst_n = 0;
      background = '0;
      for (int p = 0; p < PIPES; p++) begin
        stim[p].delete();
        service_state[p] = SVC_EITHER;
        for (int j = 0; j < sent[p].size(); j++)
          sent[p][j].expect_accept = 2;
      end
      wait_cycles(latency + 6);
      if (vdd_sw_req_sample !== 1'b0)
        fail("vdd_sw_req still high during core_rst_n");
      #0.2;
      vif.core_rst_n = 1;
      model_core_reset();
      begin
        bit [31:0] id;
        int status;
        for (int k = 0; k < 50; k++) begin
          ahb_transfer(0, A_ID, 32'h0, 3'd2, 0, id, status);
          if (status == AHB_OKAY)
            break;
        end
        if (status != AHB_OKAY)
          fail("no access completes after core_rst_n");
      end
      wait_pipes_ready(8'h0f);
      reg_expect(A_PWR_STATUS, 32'h20, 32'hef);
      reg_expect(A_PWR_CTRL, 32'h0);
    endtask

    // With good high the request never rises, so the wait is judged through PWR_STATUS. State 1
    // starts in a cycle from first + 1 to last + 1 and lasts the limit's count and one cycle more.
    task wait_stuck_good(bit [15:0] limit, longint first, longint last);
      longint end_first = first + 2 + good_timeout_count(limit);
      longint end_last = last + 2 + good_timeout_count(limit);
      bit [31:0] value;
      bit ended = 0;
      while (!ended) begin
        longint start = vif.cycle;
        reg_read(A_PWR_STATUS, value);
        if (start > last && vif.cycle < end_first && value[7:0] != power_status(1, 1, 1, 0, 0))
          fail($sformatf("PWR_STATUS %h while waiting with good high", value));
        if (vif.cycle < end_first && value[2:0] == 0 && start > last)
          fail($sformatf("wait with good high ended before cycle %0d", end_first));
        if (start >= end_last) begin
          ended = 1;
          if (value[2:0] != 0)
            fail($sformatf("PWR_STATUS %h after the time-out with good high", value));
        end
        if (vif.cycle > end_last + 2000) begin
          fail("wait with good high never ended");
          break;
        end
        wait_cycles(64);
      end
    endtask

    // a write of 0 to PWR_CTRL in state 1 ends the wait in the cycle after it takes effect, without
    // the time-out flag
    task withdraw_power_up(bit good);
      longint first;
      longint last;
      write_power_request(0, first, last);
      wait_until_cycle(last + 1);
      if (req_fall_cycle < first + 1 || req_fall_cycle > last + 1)
        fail($sformatf("vdd_sw_req fell in cycle %0d, the withdrawal took effect between %0d and %0d",
                       req_fall_cycle, first, last));
      reg_expect(A_PWR_STATUS, power_status(0, good, 1, 0, 0), 32'hff);
      reg_expect(A_IRQ_STATUS, 32'h02, 32'h13);
      reg_expect(A_PWR_CTRL, 32'h0);
      reg_expect(A_STATUS, 32'h0, 32'h00f0_f0f0);
      repeat (4) @(negedge vif.hclk);
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high after a withdrawal");
    endtask

    task check_powered_up();
      reg_expect(A_PWR_STATUS, power_status(4, 1, 0, 1, 0), 32'hff);
      reg_expect(A_IRQ_STATUS, 32'h02, 32'h13);
      reg_write(A_IRQ_STATUS, 32'h1f);
    endtask

    // pipes 4 to 7 answer misses for a while, then power down with good left high
    task switched_misses_then_down();
      miss_pipes = 8'hff;
      wait_cycles(400);
      miss_pipes = 8'h0f;
      power_down();
      expect_clamped = 1;
      reg_expect(A_PWR_STATUS, power_status(0, 1, 1, 0, 0), 32'hff);
    endtask

    // test: the wait for power good at small limits, good placed around the expiry, good stuck
    // high, a withdrawal and a limit lowered while waiting
    task test_timeout();
      bit went_on;
      longint first;
      longint last;
      longint good_low;
      start_run();
      set_service(8'hff, 1);
      reg_write(A_IRQ_ENABLE, 32'h10);
      expect_clamped = 1;
      set_good(0);

      // The tables stay empty until every case has run, so that a power-up that goes on joins the
      // mask without a restore sweep. Every pipe answers with misses meanwhile.
      miss_pipes = 8'h0f;
      fork
        miss_traffic();
      join_none

      note("PWR_TIMEOUT read-back");
      reg_expect(A_PWR_TIMEOUT, {16'd0, GOOD_TIMEOUT_RESET});
      reg_write(A_PWR_TIMEOUT, 32'h5a5a_c3a5);
      reg_expect(A_PWR_TIMEOUT, 32'h0000_c3a5);

      note("time-out at 2 steps with good low throughout, a lower limit written while waiting");
      reg_write(A_PWR_TIMEOUT, 32'd2);
      power_wait(16'd2, 0, 0, went_on, 1);
      check_timed_out(0);

      note("good seen one cycle before the expiry: the power-up goes on");
      reg_write(A_PWR_TIMEOUT, 32'd1);
      power_wait(16'd1, 1, -1, went_on);
      if (went_on) begin
        expect_clamped = 0;
        power_up(8'hf0, 0);
        check_powered_up();
        switched_misses_then_down();
      end

      note("good seen one cycle after the expiry: timed out");
      set_good(0);
      power_wait(16'd1, 1, 1, went_on);
      if (!went_on)
        check_timed_out(1);

      note("good seen in the cycle of the expiry: the power-up goes on");
      set_good(0);
      power_wait(16'd1, 1, 0, went_on);
      if (went_on) begin
        expect_clamped = 0;
        power_up(8'hf0, 0);
        check_powered_up();
        switched_misses_then_down();
      end

      note("good stuck high: the request never rises and the time-out ends the wait");
      set_good(1);
      reg_write(A_IRQ_STATUS, 32'h1f);
      req_rise_cycle = NEVER;
      write_power_request(1, first, last);
      wait_stuck_good(16'd1, first, last);
      if (req_rise_cycle != NEVER)
        fail($sformatf("vdd_sw_req rose in cycle %0d while good stayed high", req_rise_cycle));
      check_timed_out(1);

      note("withdrawal in state 1");
      set_good(0);
      reg_write(A_IRQ_STATUS, 32'h1f);
      req_rise_cycle = NEVER;
      req_fall_cycle = NEVER;
      write_power_request(1, first, last);
      while (req_rise_cycle == NEVER && vif.cycle < last + 100)
        wait_cycles(1);
      if (req_rise_cycle < first + 2 || req_rise_cycle > last + 2)
        fail($sformatf("vdd_sw_req rose in cycle %0d, the write took effect between %0d and %0d", req_rise_cycle,
                       first, last));
      check_waiting(1, 0);
      wait_until_cycle(req_rise_cycle + 400);
      withdraw_power_up(0);
      // past the cycle in which the time-out would have fallen
      wait_until_cycle(req_rise_cycle + good_timeout_count(1) + 100);
      if (req_seen)
        fail("vdd_sw_req rose again after a withdrawal");
      reg_expect(A_PWR_STATUS, power_status(0, 0, 1, 0, 0), 32'hff);
      reg_expect(A_IRQ_STATUS, 32'h02, 32'h13);

      note("good still high at the request, no limit, and a limit written while waiting");
      set_good(1);
      reg_write(A_IRQ_STATUS, 32'h1f);
      reg_write(A_PWR_TIMEOUT, 32'd0);
      req_rise_cycle = NEVER;
      req_fall_cycle = NEVER;
      write_power_request(1, first, last);
      wait_cycles(300);
      check_waiting(0, 1);
      if (req_rise_cycle != NEVER)
        fail("vdd_sw_req rose while good was still high");
      good_low = vif.cycle + 10;
      place_good(0, good_low);
      wait_until_cycle(good_low + 2);
      if (req_rise_cycle != good_low + 1)
        fail($sformatf("vdd_sw_req rose in cycle %0d, good was seen low in cycle %0d", req_rise_cycle, good_low));
      wait_cycles(1100);
      reg_write(A_PWR_TIMEOUT, 32'd1);
      wait_cycles(1100);
      if (req_fall_cycle != NEVER)
        fail($sformatf("vdd_sw_req fell in cycle %0d, a limit written while waiting ended the wait", req_fall_cycle));
      check_waiting(1, 0);
      withdraw_power_up(0);

      note("the limit written while waiting applies to the next power-up");
      power_wait(16'd1, 0, 0, went_on);
      check_timed_out(0);

      note("a power-up after the time-outs and the withdrawal");
      reg_write(A_PWR_TIMEOUT, {16'd0, GOOD_TIMEOUT_RESET});
      regulator_manual = 0;
      expect_clamped = 0;
      power_up(8'hf0);
      check_powered_up();
      miss_pipes = 8'hff;
      wait_cycles(600);
      miss_pipes = '0;
      wait_traffic_done();
      for (int p = 0; p < PIPES; p++)
        check_pipe_counters(p);
    endtask

    // test: the time-out at its reset value with good low throughout, then a power-up
    task test_timeout_reset();
      bit went_on;
      watchdog_cycles = 1400000;
      start_run();
      set_service(8'hff, 1);
      reg_write(A_IRQ_ENABLE, 32'h10);
      configure_standard();
      load_hosts();
      traffic_kind = TRAFFIC_HOSTS;
      background = 8'h0f;
      // pipes 0 to 3 stay checked through the long wait at a lower rate, which keeps the run short
      background_gap = 16;
      expect_clamped = 1;
      set_good(0);

      note("time-out at the reset value with good low throughout");
      reg_expect(A_PWR_TIMEOUT, {16'd0, GOOD_TIMEOUT_RESET});
      power_wait(GOOD_TIMEOUT_RESET, 0, 0, went_on);
      check_timed_out(0);

      // pipe 0 rests while the sweep copies its rows, which shortens the sweep
      note("a power-up after the time-out");
      background_gap = 2;
      regulator_manual = 0;
      expect_clamped = 0;
      background[0] = 0;
      power_up(8'hf0);
      background[0] = 1;
      check_powered_up();
      background = 8'hff;
      wait_cycles_probing(600);
      stop_background();
      settle_keys();
      for (int p = 0; p < PIPES; p++)
        check_pipe_counters(p);
    endtask

    // test: back-to-back descriptors and descriptors earlier service
    task test_service();
      engine_counts_t counts;
      start_run();
      power_up(8'h00);
      configure_standard();
      load_hosts();
      traffic_kind = TRAFFIC_HOSTS;

      // before the in-service message every descriptor is dropped
      note("before the in-service message every descriptor is dropped");
      for (int p = 0; p < PIPES; p++)
        for (int n = 0; n < 12; n++)
          push(p, (n % 3 == 0) ? 1 : 3, gen_descriptor(p));
      wait_traffic_done();

      // descriptors while the message is on its way
      note("descriptors while the message is on its way");
      background_gap = 3;
      background = 8'hff;
      set_service(8'hff, 0);

      // back-to-back patterns, learning off: requests discarded without counting
      note("back-to-back patterns, learning off: requests discarded without counting");
      background = '0;
      wait_traffic_done();
      make_pool(8, PIPES);
      traffic_kind = TRAFFIC_LEARN;
      for (int p = 0; p < PIPES; p++)
        for (int n = 0; n < 400; n++)
          push(p, 1 + rand_below(3), gen_descriptor(p));
      wait_traffic_done();
      quiesce();
      read_engine_counts(counts);
      if (counts.inserts != 0 || counts.merges != 0)
        fail("learn requests were used while learning was disabled");
      for (int p = 0; p < PIPES; p++) begin
        bit [31:0] value;
        reg_read(A_LRN_DROP + 4 * p, value);
        if (value != 0)
          fail($sformatf("LRN_DROP%0d counted %0d with learning disabled", p, value));
      end

      // known sources through another vtep raise a request and through their own none, from every way
      // and on every pipe; with learning off the tables keep their rows, so every answer is exact
      note("known sources through another vtep and through their own, learning off");
      for (int p = 0; p < PIPES; p++)
        for (int v = 0; v < 5; v++)
          for (int h = 0; h < hosts_per_bd[v]; h++) begin
            push(p, 2, good_descriptor(v, host_macs[v][(h + 1) % hosts_per_bd[v]], host_macs[v][h], remotes[(h + 1) % 6]));
            push(p, 2, good_descriptor(v, host_macs[v][(h + 1) % hosts_per_bd[v]], host_macs[v][h], host_vteps[v][h]));
          end
      wait_traffic_done();

      // a pipe leaves service and returns in mid-traffic
      note("a pipe leaves service and returns in mid-traffic");
      traffic_kind = TRAFFIC_HOSTS;
      background_gap = 2;
      for (int p = 0; p < PIPES; p++)
        background_gaps[p] = 0;
      background = 8'hff;
      wait_cycles(100);
      set_service(8'hbb, 0);
      wait_cycles(200);
      set_service(8'hff, 0);
      wait_cycles(200);
      stop_background();
      for (int p = 0; p < PIPES; p++)
        check_pipe_counters(p);
    endtask

    // One March C- pass of pipe 0 right after reset, while every other pipe is idle, counted at the
    // SRAM models. The ports show no read that nothing compares, so only this count shows one.
    task march_access_count();
      bit [31:0] value;
      // kept apart from the package's names, since Verilator 5.032 folds ovl_sram_counts_pkg::reads - reads to 0
      longint unsigned read_count;
      longint unsigned write_count;
      int rows = 256 * (MACROS - 2) + 128 * 2;
      int polls = 0;
      read_count = ovl_sram_counts_pkg::reads;
      write_count = ovl_sram_counts_pkg::writes;
      reg_write(A_MBIST_START, 32'h01);
      do begin
        wait_cycles(100);
        reg_read(A_MBIST_STATUS, value);
        polls++;
      end while (!value[0] && polls < 100);
      read_count = ovl_sram_counts_pkg::reads - read_count;
      write_count = ovl_sram_counts_pkg::writes - write_count;
      if (!value[0] || value[8])
        fail($sformatf("bist of pipe 0 after reset: MBIST_STATUS %h", value));
      // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0) reads and writes every row five times
      if (read_count != 5 * rows || write_count != 5 * rows)
        fail($sformatf("March C- pass of pipe 0 made %0d reads and %0d writes, expected %0d of each", read_count,
                       write_count, 5 * rows));
      else
        note($sformatf("March C- pass of pipe 0: %0d reads and %0d writes over %0d rows", read_count, write_count,
                       rows));
      reg_expect(A_MBIST_FAIL, 32'h0, FAIL_MASK);
      reg_write(A_IRQ_STATUS, 32'h4);
      wait_pipes_ready(8'h01);
    endtask

    // test: memory bist out of service, contents after it, refused starts
    task test_mbist();
      bit [31:0] value;
      int polls;
      bit [7:0] tested = 8'h74;
      start_run();
      march_access_count();
      set_service(8'hff, 1);
      power_up(8'hf0);
      standard_start(8'hff, 1);
      traffic_kind = TRAFFIC_HOSTS;
      reg_write(A_IRQ_ENABLE, 32'h4);

      // refused starts
      note("refused starts");
      access_expect(1, A_MBIST_START, 32'h04, 3'd2, AHB_ERROR);
      access_expect(1, A_MBIST_START, 32'h01, 3'd2, AHB_ERROR);
      access_expect(1, A_MBIST_START, 32'h80, 3'd2, AHB_ERROR);
      reg_expect(A_MBIST_STATUS, 32'h1, 32'h00ff_ffff);

      // pipes 2, 4, 5 and 6 out of service, the others busy
      note("pipes 2, 4, 5 and 6 out of service, the others busy");
      set_service(~tested, 1);
      background = 8'h8a;
      reg_write(A_MBIST_START, {24'd0, tested});
      mask_model &= ~tested;
      wait_cycles(60);
      set_table_address(2, int'(T_MEMBER), 10);
      access_expect(1, A_TBL_CMD, 32'd1, 3'd2, AHB_ERROR);
      set_table_address(5, int'(T_MEMBER), 10);
      access_expect(1, A_TBL_CMD, 32'd1, 3'd2, AHB_ERROR);
      reg_write(A_SERVICE, 32'h0000_01ff);
      polls = 0;
      do begin
        wait_cycles(100);
        reg_read(A_MBIST_STATUS, value);
        polls++;
      end while ((value[7:0] & tested) != tested && polls < 800);
      if ((value[7:0] & tested) != tested || (value[15:8] & tested) != 0)
        fail($sformatf("bist of pipes %b: MBIST_STATUS %h", tested, value));
      for (int p = 0; p < PIPES; p++)
        if (tested[p])
          reg_expect(A_MBIST_FAIL + 4 * p, 32'h0, FAIL_MASK);
      reg_expect(A_IRQ_STATUS, 32'h4, 32'h4);
      for (int p = 0; p < PIPES; p++)
        if (tested[p])
          service_state[p] = SVC_EITHER;

      // the sweep holds inserts back, so new macs wait in every shadow while pipes 0, 1, 3 and 7 look them up
      polls = 0;
      do begin
        wait_cycles(20);
        reg_read(A_STATUS, value);
        polls++;
      end while ((value[15:8] & tested) != tested && polls < 400);
      if ((value[15:8] & tested) != tested)
        fail($sformatf("pipes %b never rejoined the mask after their bist (STATUS %h)", tested, value));
      // a table write as the sweep begins, while the pending shadows are being written
      table_write(T_GROUP, 1, image[0].read(T_GROUP, 1));
      check_waiting_macs(8'h8b);

      // the restore sweep ends with the in-service message
      polls = 0;
      do begin
        wait_cycles(100);
        reg_read(A_STATUS, value);
        polls++;
      end while ((value[7:0] & tested) != tested && polls < 600);
      if ((value[7:0] & tested) != tested)
        fail($sformatf("pipes %b never returned to service after their bist (STATUS %h)", tested, value));
      for (int p = 0; p < PIPES; p++)
        if (tested[p])
          image[p].copy_from(image[0]);
      mask_model |= tested;
      wait_cycles(int'(SERVICE_MARGIN));
      for (int p = 0; p < PIPES; p++)
        if (tested[p]) begin
          service_state[p] = SVC_IN;
          service_start[p] = vif.cycle;
        end
      background = 8'hff;
      check_standard_rows(2);
      for (int v = 0; v < 5; v++)
        check_home_row(5, make_key(vni_bds[v], host_macs[v][0]));
      wait_cycles_probing(400);
      stop_background();
      settle_keys();
      for (int p = 0; p < PIPES; p++)
        if (tested[p] || p == 7)
          check_pipe_counters(p);

      // every pipe out of service: bist of pipes 1 to 7, then of pipe 0 once their restore sweep has
      // started, which stops it; every table is empty after the sweep that follows
      note("every pipe out of service: bist of pipes 1 to 7, then of pipe 0 during their sweep");
      set_service(8'h00, 1);
      reg_write(A_IRQ_STATUS, 32'hf);
      reg_write(A_MBIST_START, 32'hfe);
      mask_model = 8'h01;
      polls = 0;
      do begin
        wait_cycles(20);
        reg_read(A_STATUS, value);
        polls++;
      end while (value[15:9] != 7'h7f && polls < 1000);
      if (value[15:9] != 7'h7f)
        fail($sformatf("pipes 1 to 7 never rejoined the mask after their bist (STATUS %h)", value));
      reg_write(A_MBIST_START, 32'h01);
      mask_model = '0;
      polls = 0;
      do begin
        wait_cycles(200);
        reg_read(A_MBIST_STATUS, value);
        polls++;
      end while (value[7:0] != 8'hff && polls < 400);
      if (value[7:0] != 8'hff || value[15:8] != 0)
        fail($sformatf("bist of every pipe: MBIST_STATUS %h", value));
      for (int p = 0; p < PIPES; p++)
        reg_expect(A_MBIST_FAIL + 4 * p, 32'h0, FAIL_MASK);
      wait_pipes_ready(8'hff);
      for (int p = 0; p < PIPES; p++)
        image[p].clear_tables();
      view.reset();
      for (int p = 0; p < PIPES; p += 3) begin
        for (int v = 0; v < 5; v++)
          check_row(p, int'(T_VNI0), vni_index(0, vnis[v]), 2);
        check_row(p, T_GROUP, 1 + p % 5, 1);
        check_home_row(p + 1, make_key(vni_bds[p % 5], host_macs[p % 5][0]));
      end
      set_service(8'hff, 1);
      background = 8'hff;
      wait_cycles(300);
      stop_background();
    endtask

    // new macs learned while the restore sweep holds inserts back fill the pending table, so once one pipe
    // has found a mac every pipe in service must find it with its vtep; member rows 0 to 7 are rewritten
    // meanwhile, with messages whose index is that of a pending entry
    task check_waiting_macs(bit [7:0] pipes);
      int learners [$];
      bit [47:0] macs [PENDING];
      key_t keys [PENDING];
      bit [31:0] value;
      longint start;
      int learned = 0;
      background = '0;
      wait_traffic_done();
      for (int p = 0; p < PIPES; p++)
        if (pipes[p])
          learners.push_back(p);
      for (int k = 0; k < PENDING; k++) begin
        int v = k % 5;
        macs[k] = rand_mac();
        keys[k] = make_key(vni_bds[v], macs[k]);
        push(learners[k % learners.size()], 2, good_descriptor(v, host_macs[v][0], macs[k], remotes[k % 3]));
      end
      for (int n = 0; n < 160; n++)
        foreach (learners[j]) begin
          int k = (n + j) % PENDING;
          int v = k % 5;
          push(learners[j], 8, good_descriptor(v, macs[k], host_macs[v][0], host_vteps[v][0]));
        end
      start = vif.cycle;
      fork
        wait_traffic_done();
        begin
          wait_cycles(200);
          for (int i = 0; i < PENDING; i++)
            table_write(T_MEMBER, i, image[0].read(T_MEMBER, i));
        end
      join
      reg_read(A_STATUS, value);
      if ((value[7:0] & ~pipes) != 0)
        fail($sformatf("the restore sweep ended before the lookups of waiting MACs were done (STATUS %h)", value));
      for (int k = 0; k < PENDING; k++)
        if (view.in_flux(keys[k])) begin
          learned++;
          if (view.state(keys[k]).first_seen < 0)
            fail($sformatf("learned MAC %h never found while it waited for the restore sweep", macs[k]));
          else
            note($sformatf("waiting MAC %h found %0d cycles into the lookups", macs[k], view.state(keys[k]).first_seen - start));
        end
      if (learned == 0)
        fail("no MAC learned while the restore sweep ran");
    endtask

    task check_standard_rows(int pipe);
      for (int v = 0; v < 5; v++)
        check_row(pipe, int'(T_VNI0) + (v == 2 ? 1 : 0), vni_index(v == 2 ? 1 : 0, vnis[v]), 2);
      check_row(pipe, int'(T_VNI1), vni_index(1, vnis[3]), 2);
      for (int r = 0; r < 6; r++)
        check_row(pipe, int'(T_EP0) + (r == 2 ? 1 : 0), ep_index(r == 2 ? 1 : 0, remotes[r]), 2);
      check_row(pipe, int'(T_EP1), ep_index(1, remotes[5]), 2);
      for (int g = 1; g <= 5; g++)
        check_row(pipe, T_GROUP, g, 1);
      check_row(pipe, T_MEMBER, 10, 2);
      check_row(pipe, T_MEMBER, 252, 2);
      check_row(pipe, T_MEMBER, 99, 2);
      for (int h = 0; h < 3; h++)
        check_home_row(pipe, make_key(vni_bds[1], host_macs[1][h]));
    endtask

    // rejoin after memory bist and power-up

    function void directed(int p, bit [255:0] desc, bit [4:0] miss);
      push(p, 2, desc, 0, 0, 1);
      directed_pipe.push_back(p);
      directed_desc.push_back(desc);
      directed_miss.push_back(miss);
    endfunction

    // the recorded result of directed descriptor j, each pipe's in the order of its descriptors
    function int directed_answer(int j);
      int p = directed_pipe[j];
      int rank = 0;
      int found = -1;
      int seen = 0;
      for (int k = 0; k < j; k++)
        if (directed_pipe[k] == p)
          rank++;
      foreach (answered[i])
        if (answered[i].pipe == p) begin
          if (seen == rank)
            found = i;
          seen++;
        end
      return found;
    endfunction

    task check_directed(string label);
      wait_traffic_done();
      foreach (directed_pipe[j]) begin
        int p = directed_pipe[j];
        int found = directed_answer(j);
        if (found < 0)
          fail($sformatf("%s: pipe %0d gave no result for dip %h port %0d vni %h", label, p,
                         directed_desc[j][D_DIP_LO +: 32], directed_desc[j][D_PORT_LO +: 16],
                         directed_desc[j][D_VNI_LO +: 24]));
        else if (answered[found].result[R_MISS_LO +: 5] != directed_miss[j])
          fail($sformatf("%s: pipe %0d answered miss %0d for dip %h port %0d vni %h, expected miss %0d", label, p,
                         answered[found].result[R_MISS_LO +: 5], directed_desc[j][D_DIP_LO +: 32],
                         directed_desc[j][D_PORT_LO +: 16], directed_desc[j][D_VNI_LO +: 24], directed_miss[j]));
      end
      note($sformatf("%s: %0d directed results checked", label, directed_pipe.size()));
      directed_pipe.delete();
      directed_desc.delete();
      directed_miss.delete();
      answered.delete();
    endtask

    // the directed results and the tallied model mismatches as one line, pipe by pipe, so that a
    // stale pipe fails its case once
    task directed_outcome(output bit [7:0] wrong, output string text);
      wait_traffic_done();
      wrong = '0;
      text = "";
      foreach (directed_pipe[j]) begin
        int p = directed_pipe[j];
        int found = directed_answer(j);
        if (found < 0) begin
          wrong[p] = 1;
          text = {text, $sformatf(" pipe %0d no result,", p)};
        end else if (answered[found].result[R_MISS_LO +: 5] != directed_miss[j]) begin
          wrong[p] = 1;
          text = {text, $sformatf(" pipe %0d miss %0d for %0d,", p, answered[found].result[R_MISS_LO +: 5],
                                  directed_miss[j])};
        end
      end
      for (int p = 0; p < PIPES; p++) begin
        if (mismatches[p] != 0) begin
          wrong[p] = 1;
          text = {text, $sformatf(" pipe %0d %0d results against the model,", p, mismatches[p])};
        end
        mismatches[p] = 0;
      end
      tallied.delete();
      directed_pipe.delete();
      directed_desc.delete();
      directed_miss.delete();
      answered.delete();
    endtask

    task write_case_config();
      config_write(CASE_SLOT, CASE_VTEP);
      config_write(CFG_VTEP_VALID, CASE_VALID);
      config_write(CFG_VXLAN_PORT, CASE_PORT);
    endtask

    task expect_config_registers(string label);
      bit [31:0] value;
      int indexes [3] = '{CASE_SLOT, CFG_VTEP_VALID, CFG_VXLAN_PORT};
      foreach (indexes[k]) begin
        bit [31:0] mask = (indexes[k] < 16) ? 32'hffff_ffff : 32'h0000_ffff;
        reg_read(config_address(indexes[k]), value);
        if ((value & mask) != (top_config[indexes[k]] & mask))
          fail($sformatf("%s: register %h reads %h, expected %h", label, config_address(indexes[k]), value,
                         top_config[indexes[k]] & mask));
      end
    endtask

    // the local vtep of the case with its port, the old port, and an address next to it
    task case_lookups(bit [7:0] pipes, string label);
      wait_cycles(int'(flight_margin) + 4);
      for (int p = 0; p < PIPES; p++)
        if (pipes[p]) begin
          directed(p, descriptor(rand32(), CASE_VTEP, CASE_PORT[15:0], CASE_VNI, rand_mac(), rand_mac(), rand32()),
                   MISS_VNI);
          directed(p, descriptor(rand32(), CASE_VTEP, VXLAN_PORT_RESET, CASE_VNI, rand_mac(), rand_mac(), rand32()),
                   MISS_PORT);
          directed(p, descriptor(rand32(), CASE_VTEP + 1, CASE_PORT[15:0], CASE_VNI, rand_mac(), rand_mac(),
                                 rand32()), MISS_TUNNEL);
        end
      check_directed(label);
    endtask

    // one descriptor of the case on each pipe, whose miss code follows from what the registers read
    task register_lookups(bit [7:0] pipes, string label);
      bit [31:0] vtep;
      bit [31:0] valid;
      bit [31:0] vxlan;
      bit [31:0] geneve;
      bit [4:0] miss;
      reg_read(config_address(CASE_SLOT), vtep);
      reg_read(A_LOCAL_VTEP_VALID, valid);
      reg_read(A_VXLAN_PORT, vxlan);
      reg_read(A_GENEVE_PORT, geneve);
      if (!valid[CASE_SLOT] || vtep != CASE_VTEP)
        miss = MISS_TUNNEL;
      else if (CASE_PORT[15:0] != vxlan[15:0] && CASE_PORT[15:0] != geneve[15:0])
        miss = MISS_PORT;
      else
        miss = MISS_VNI;
      wait_cycles(int'(flight_margin) + 4);
      for (int p = 0; p < PIPES; p++)
        if (pipes[p])
          directed(p, descriptor(rand32(), CASE_VTEP, CASE_PORT[15:0], CASE_VNI, rand_mac(), rand_mac(), rand32()),
                   miss);
      check_directed(label);
    endtask

    task bist_running(bit [7:0] pipes, string label);
      bit [31:0] value;
      reg_read(A_MBIST_STATUS, value);
      if ((value[23:16] & pipes) != pipes)
        fail($sformatf("%s: bist of pipes %b not running (MBIST_STATUS %h)", label, pipes, value));
    endtask

    // bist finished, the pipes back in the mask and the engine idle; each pipe but 0 then holds pipe 0's
    // tables and the registers' configuration, whether it joined directly or through the sweep
    task wait_bist_back(bit [7:0] pipes, string label);
      bit [31:0] value;
      longint done_cycle;
      int polls = 0;
      do begin
        wait_cycles(100);
        reg_read(A_MBIST_STATUS, value);
        polls++;
      end while ((value[7:0] & pipes) != pipes && polls < 200);
      if ((value[7:0] & pipes) != pipes || (value[15:8] & pipes) != 0)
        fail($sformatf("%s: bist of pipes %b: MBIST_STATUS %h", label, pipes, value));
      done_cycle = vif.cycle;
      polls = 0;
      do begin
        wait_cycles(20);
        reg_read(A_STATUS, value);
        polls++;
      end while (((value[15:8] & pipes) != pipes || value[24]) && polls < 2000);
      if ((value[15:8] & pipes) != pipes || value[24])
        fail($sformatf("%s: pipes %b never returned to the mask with the engine idle (STATUS %h)", label, pipes, value));
      note($sformatf("%s: pipes %b in the mask with the engine idle %0d cycles after their bist was seen done", label,
                     pipes, vif.cycle - done_cycle));
      if (pipes[0]) begin
        image[0].clear_tables();
        view.reset();
      end
      for (int p = 1; p < PIPES; p++)
        if (pipes[p])
          image[p].copy_from(image[0]);
      mask_model |= pipes;
    endtask

    // core_rst_n alone, with no traffic
    task core_reset_alone();
      bit [31:0] value;
      int status;
      @(negedge vif.core_clk);
      #0.3;
      vif.core_rst_n = 0;
      for (int p = 0; p < PIPES; p++)
        service_state[p] = SVC_EITHER;
      wait_cycles(latency + 6);
      #0.2;
      vif.core_rst_n = 1;
      model_core_reset();
      for (int k = 0; k < 50; k++) begin
        ahb_transfer(0, A_ID, 32'h0, 3'd2, 0, value, status);
        if (status == AHB_OKAY)
          break;
      end
      if (status != AHB_OKAY)
        fail("no access completes after core_rst_n");
    endtask

    // configuration writes during pipe 0's own bist are refused, and every pipe answers with the
    // configuration written after it
    task rejoin_during_bist(bit [7:0] tested);
      string label = $sformatf("writes during bist %h", tested);
      note($sformatf("%s: configuration writes during the bist of pipe 0", label));
      reg_expect(A_STATUS, 32'h000f_0f00, 32'h01ff_ffff);
      reg_write(A_MBIST_START, {24'd0, tested});
      mask_model &= ~tested;
      wait_cycles(100);
      bist_running(tested, label);
      write_case_config();
      bist_running(tested, label);
      expect_config_registers(label);
      wait_bist_back(tested, label);
      set_service(8'h0f, 0);
      register_lookups(8'h0f, {label, ", before the writes again"});
      write_case_config();
      expect_config_registers(label);
      case_lookups(8'h0f, label);
    endtask

    // pipes 1 to 3 in bist miss a configuration write, then pipe 0's bist ends last, so that they
    // join in its cycle
    task rejoin_with_pipe0();
      bit [31:0] value;
      string label = "join with pipe 0";
      note($sformatf("%s: a configuration write during the bist of pipes 1 to 3, then pipe 0's bist", label));
      core_reset_alone();
      reg_read(A_STATUS, value);
      if (value[8])
        fail($sformatf("%s: pipe 0 in the mask too early for a write before it (STATUS %h)", label, value));
      config_write(CFG_VXLAN_PORT, CASE_PORT);
      expect_config_registers(label);
      wait_pipes_ready(8'h0f);
      reg_expect(A_SERVICE, 32'h0);
      reg_write(A_MBIST_START, 32'h0e);
      mask_model &= 8'hf1;
      wait_cycles(100);
      write_case_config();
      reg_write(A_MBIST_START, 32'h01);
      mask_model &= 8'hf0;
      bist_running(8'h0f, label);
      expect_config_registers(label);
      wait_bist_back(8'h0f, label);
      set_service(8'h0f, 0);
      case_lookups(8'h0f, label);
    endtask

    // pipes 4 to 7 are powered and ready while pipe 0's bist still runs
    task rejoin_after_power_up();
      bit [31:0] status;
      bit [31:0] bist;
      bit [31:0] power;
      bit [15:0] vxlan = 16'd4800;
      bit [15:0] geneve = 16'd6100;
      longint start;
      int overlap_state = -1;
      int polls = 0;
      string label = "power-up during bist";
      note($sformatf("%s: power-up of pipes 4 to 7 during the bist of pipes 0 to 3", label));
      core_reset_alone();
      wait_pipes_ready(8'h0f);
      configure_local_vteps();
      config_write(5, local_invalid);
      config_write(CFG_VXLAN_PORT, vxlan);
      config_write(CFG_GENEVE_PORT, geneve);
      for (int v = 0; v < 5; v++)
        table_write(int'(T_VNI0) + (v == 2 ? 1 : 0), vni_index(v == 2 ? 1 : 0, vnis[v]), vni_row(1, vnis[v], vni_bds[v]));

      start = vif.cycle;
      reg_write(A_MBIST_START, 32'h0f);
      mask_model = '0;
      reg_write(A_PWR_CTRL, 32'd1);
      if (vif.cycle - start >= 200)
        fail($sformatf("%s: power-up requested %0d cycles after the bist", label, vif.cycle - start));
      do begin
        wait_cycles(20);
        reg_read(A_MBIST_STATUS, bist);
        reg_read(A_STATUS, status);
        reg_read(A_PWR_STATUS, power);
        polls++;
        if (overlap_state < 0 && bist[16] && !bist[0] && status[23:20] == 4'hf && !status[16])
          overlap_state = power[2:0];
      end while (bist[3:0] != 4'hf && polls < 400);
      if (overlap_state < 0)
        fail($sformatf("%s: pipes 4 to 7 were never ready while the bist of pipe 0 ran", label));
      else
        note($sformatf("%s: pipes 4 to 7 ready during the bist of pipe 0, sequencer in state %0d", label,
                       overlap_state));
      wait_bist_back(8'h0f, label);
      wait_power_state(4);
      polls = 0;
      do begin
        wait_cycles(20);
        reg_read(A_STATUS, status);
        polls++;
      end while ((status[15:12] != 4'hf || status[24]) && polls < 2000);
      if (status[15:12] != 4'hf || status[24])
        fail($sformatf("%s: pipes 4 to 7 never joined the mask (STATUS %h)", label, status));
      for (int p = SWITCHED_FIRST; p < PIPES; p++) begin
        clear_observed(p);
        image[p].copy_from(image[0]);
      end
      mask_model = 8'hff;

      // every table is empty after the bist, so a descriptor to a local vtep with either port ends at the vni
      set_service(8'hf0, 0);
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        case_switch_lookups(p, MISS_VNI, vxlan, geneve);
      check_directed($sformatf("%s, pipes 4 to 7", label));
      set_service(8'hff, 0);
      for (int p = 0; p < SWITCHED_FIRST; p++)
        case_switch_lookups(p, MISS_VNI, vxlan, geneve);
      check_directed($sformatf("%s, pipes 0 to 3", label));

      // the vni rows written again reach every pipe
      for (int v = 0; v < 5; v++)
        table_write(int'(T_VNI0) + (v == 2 ? 1 : 0), vni_index(v == 2 ? 1 : 0, vnis[v]), vni_row(1, vnis[v], vni_bds[v]));
      wait_cycles(int'(flight_margin) + 4);
      for (int p = 0; p < PIPES; p++)
        case_switch_lookups(p, MISS_MAC, vxlan, geneve);
      check_directed($sformatf("%s, vni rows written again", label));
      for (int p = SWITCHED_FIRST; p < PIPES; p++) begin
        int v = p - SWITCHED_FIRST;
        check_row(p, int'(T_VNI0) + (v == 2 ? 1 : 0), vni_index(v == 2 ? 1 : 0, vnis[v]), 2);
      end
    endtask

    // every local vtep with both ports, an invalid local vtep, and the VXLAN port's reset value
    function void case_switch_lookups(int p, bit [4:0] miss, bit [15:0] vxlan, bit [15:0] geneve);
      for (int k = 0; k < 4; k++)
        directed(p, descriptor(remotes[k], local_vteps[k], k % 2 ? geneve : vxlan, vnis[k], rand_mac(), rand_mac(),
                               rand32()), miss);
      directed(p, descriptor(remotes[0], local_invalid, vxlan, vnis[0], rand_mac(), rand_mac(), rand32()), MISS_TUNNEL);
      directed(p, descriptor(remotes[0], local_vteps[1], VXLAN_PORT_RESET, vnis[0], rand_mac(), rand_mac(), rand32()),
               MISS_PORT);
    endfunction

    function int row_words(int table_id);
      if (table_id == int'(T_GROUP))
        return 1;
      if (table_id >= int'(T_MAC0) && table_id < int'(T_MAC0) + MAC_WAYS)
        return 3;
      return 2;
    endfunction

    // every listed row of one pipe against the model, with one failure for all the reads that differ,
    // because a stale table would otherwise use up the error limit
    task check_case_rows(string label, int pipe, ref int tables [$], ref int indexes [$]);
      int wrong = 0;
      int refused = 0;
      string first = "";
      foreach (tables[j]) begin
        row_t row;
        row_t expected = image[pipe].read(tables[j], indexes[j]);
        row_t mask = '0;
        int words = row_words(tables[j]);
        int status;
        table_read(pipe, tables[j], indexes[j], row, status, words);
        for (int k = 0; k < words; k++)
          mask[32 * k +: 32] = '1;
        if (status != AHB_OKAY) begin
          refused++;
        end else if ((row & mask) != (expected & mask)) begin
          if (wrong == 0)
            first = $sformatf("table %0d row %0d reads %h, model %h", tables[j], indexes[j], row & mask,
                              expected & mask);
          wrong++;
        end
      end
      if (wrong != 0 || refused != 0)
        fail($sformatf("%s: pipe %0d: %0d of %0d reads wrong and %0d refused (first wrong: %s)", label, pipe, wrong,
                       tables.size(), refused, first));
      else
        note($sformatf("%s: pipe %0d: %0d rows as the model holds them", label, pipe, tables.size()));
    endtask

    // mask and engine as they must stay once the pipes are back, seen on a few reads
    task expect_mask_settled(bit [7:0] pipes, string label);
      bit [31:0] value;
      for (int n = 0; n < 4; n++) begin
        wait_cycles(150);
        reg_read(A_STATUS, value);
        if (value[15:8] != pipes || value[24])
          fail($sformatf("%s: STATUS %h after the pipes were back, expected mask %h and the engine idle", label,
                         value, pipes));
      end
    endtask

    // pipe 0's bist cuts the restore sweep of pipes 4 to 7 after some rows were copied; every pipe must
    // then hold pipe 0's empty tables, not the rows copied before the cut
    task rejoin_sweep_cut();
      bit [31:0] value;
      bit [31:0] power;
      int tables [$];
      int indexes [$];
      real saved_rise = regulator_rise_ns;
      int rise_cycles = 50 + rand_below(351);
      // seed 1 cuts about 1,600 cycles into the sweep, and other seeds spread the cut over 0 to 3,000
      int cut_wait = (1600 + 977 * (seed - 1)) % 3001;
      int polls = 0;
      longint joined;
      string label = "sweep cut by bist";
      note($sformatf("%s: bist of pipes 0 to 3 during the restore sweep of pipes 4 to 7", label));
      core_reset_alone();
      wait_pipes_ready(8'h0f);
      reg_expect(A_SERVICE, 32'h0);

      // rows of four tables, spread over the indexes
      for (int k = 0; k < 16; k++) begin
        tables.push_back(int'(T_VNI0) + k % 2);
        indexes.push_back(16 * k + 3);
        table_write(int'(T_VNI0) + k % 2, 16 * k + 3, vni_row(1, 24'(rand32()), 9'(1 + rand_below(511))));
        tables.push_back(int'(T_EP0) + k % 2);
        indexes.push_back(8 * k + 2);
        table_write(int'(T_EP0) + k % 2, 8 * k + 2, ep_row(1, rand32(), 8'(1 + k)));
        tables.push_back(int'(T_GROUP));
        indexes.push_back(16 * k + 7);
        table_write(T_GROUP, 16 * k + 7, group_row(9'(1 + k), 8'(16 * k)));
        tables.push_back(int'(T_MEMBER));
        indexes.push_back(16 * k + 11);
        table_write(T_MEMBER, 16 * k + 11, member_row({8'h02, 8'(k), rand32()}));
      end

      // power-up, then the bist once the sweep has run for a while
      regulator_rise_ns = real'(rise_cycles) * period_ns;
      reg_write(A_PWR_CTRL, 32'd1);
      do begin
        wait_cycles(4);
        reg_read(A_STATUS, value);
        polls++;
      end while (value[15:12] != 4'hf && polls < 1000);
      if (value[15:12] != 4'hf) begin
        fail($sformatf("%s: pipes 4 to 7 never joined the mask (STATUS %h)", label, value));
        regulator_rise_ns = saved_rise;
        return;
      end
      joined = vif.cycle;
      mask_model |= 8'hf0;
      wait_cycles(cut_wait);
      reg_write(A_MBIST_START, 32'h0f);
      mask_model &= 8'hf0;
      note($sformatf("%s: good %0d cycles after the request, bist started %0d cycles after pipes 4 to 7 joined",
                     label, rise_cycles, vif.cycle - joined));

      // bist done, power on, every pipe back and the engine idle for good
      polls = 0;
      do begin
        wait_cycles(100);
        reg_read(A_MBIST_STATUS, value);
        polls++;
      end while (value[3:0] != 4'hf && polls < 200);
      if (value[3:0] != 4'hf || value[11:8] != 0)
        fail($sformatf("%s: bist of pipes 0 to 3: MBIST_STATUS %h", label, value));
      polls = 0;
      do begin
        wait_cycles(20);
        reg_read(A_PWR_STATUS, power);
        reg_read(A_STATUS, value);
        polls++;
      end while ((power[2:0] != 4 || value[15:8] != 8'hff || value[24]) && polls < 2000);
      if (power[2:0] != 4 || value[15:8] != 8'hff || value[24])
        fail($sformatf("%s: PWR_STATUS %h and STATUS %h, expected state 4, every pipe in the mask and the engine idle",
                       label, power, value));
      expect_mask_settled(8'hff, label);
      regulator_rise_ns = saved_rise;
      for (int p = 0; p < PIPES; p++)
        image[p].clear_tables();
      view.reset();
      mask_model = 8'hff;
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        clear_observed(p);

      check_case_rows(label, 0, tables, indexes);
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        check_case_rows(label, p, tables, indexes);
    endtask

    // pipes 1 to 3 keep their rows and their place in the mask while pipe 0 alone is tested; when pipe 0
    // joins with empty tables they leave and come back through the sweep
    task rejoin_pipe0_alone();
      bit [31:0] value;
      int tables [$];
      int indexes [$];
      int polls = 0;
      bit busy_seen = 0;
      key_t key = make_key(vni_bds[1], rand_mac());
      string label = "bist of pipe 0 alone";
      note($sformatf("%s: pipes 1 to 3 hold rows during the bist of pipe 0", label));
      core_reset_alone();
      wait_pipes_ready(8'h0f);
      reg_expect(A_SERVICE, 32'h0);

      // rows of every kind, those of vnis 0 to 2 where a lookup finds them
      for (int v = 0; v < 3; v++) begin
        int way = (v == 2) ? 1 : 0;
        tables.push_back(int'(T_VNI0) + way);
        indexes.push_back(vni_index(way, vnis[v]));
        table_write(int'(T_VNI0) + way, vni_index(way, vnis[v]), vni_row(1, vnis[v], vni_bds[v]));
      end
      tables.push_back(int'(T_MAC0) + 1);
      indexes.push_back(key_index(1, key));
      table_write(int'(T_MAC0) + 1, key_index(1, key), mac_row(1, key[56:48], key[47:0], remotes[0]));
      tables.push_back(int'(T_EP0));
      indexes.push_back(ep_index(0, remotes[0]));
      table_write(T_EP0, ep_index(0, remotes[0]), ep_row(1, remotes[0], 8'd1));
      tables.push_back(int'(T_EP1));
      indexes.push_back(ep_index(1, remotes[2]));
      table_write(T_EP1, ep_index(1, remotes[2]), ep_row(1, remotes[2], 8'd2));
      for (int g = 1; g <= 2; g++) begin
        tables.push_back(int'(T_GROUP));
        indexes.push_back(g);
        table_write(T_GROUP, g, group_row(9'd2, 8'(8 * g)));
        tables.push_back(int'(T_MEMBER));
        indexes.push_back(8 * g);
        table_write(T_MEMBER, 8 * g, member_row(next_hop_of(8 * g)));
      end

      // pipe 0 out, pipes 1 to 3 still in the mask with their rows
      reg_write(A_MBIST_START, 32'h01);
      mask_model &= 8'hfe;
      wait_cycles(100);
      bist_running(8'h01, label);
      reg_expect(A_STATUS, 32'h000e_0e00, 32'h00ff_ffff);
      check_row(1, tables[0], indexes[0], 2);
      check_row(1, tables[3], indexes[3], 3);
      check_row(2, tables[4], indexes[4], 2);
      bist_running(8'h01, label);

      // pipe 0's bist ends, then pipes 1 to 3 are swept with its empty tables
      polls = 0;
      do begin
        wait_cycles(100);
        reg_read(A_MBIST_STATUS, value);
        polls++;
      end while (!value[0] && polls < 200);
      if (!value[0] || value[8])
        fail($sformatf("%s: bist of pipe 0: MBIST_STATUS %h", label, value));
      polls = 0;
      do begin
        wait_cycles(20);
        reg_read(A_STATUS, value);
        polls++;
        if (value[24])
          busy_seen = 1;
      end while ((value[15:8] != 8'h0f || value[24]) && polls < 2000);
      if (value[15:8] != 8'h0f || value[24])
        fail($sformatf("%s: pipes 0 to 3 never returned to the mask with the engine idle (STATUS %h)", label, value));
      if (busy_seen)
        note($sformatf("%s: pipes 0 to 3 back in the mask after the engine was seen busy", label));
      else
        note($sformatf("%s: pipes 0 to 3 back in the mask, the engine never seen busy", label));
      expect_mask_settled(8'h0f, label);
      image[0].clear_tables();
      view.reset();
      for (int p = 1; p < SWITCHED_FIRST; p++)
        image[p].copy_from(image[0]);
      mask_model = 8'h0f;
      for (int p = 0; p < SWITCHED_FIRST; p++)
        check_case_rows(label, p, tables, indexes);

      // the old vnis miss on every pipe, and new rows reach every pipe
      configure_local_vteps();
      set_service(8'h0f, 0);
      wait_cycles(int'(flight_margin) + 4);
      for (int p = 0; p < SWITCHED_FIRST; p++)
        for (int v = 0; v < 3; v++)
          directed(p, descriptor(remotes[0], local_vteps[v], VXLAN_PORT_RESET, vnis[v], rand_mac(), rand_mac(),
                                 rand32()), MISS_VNI);
      check_directed($sformatf("%s, old vnis", label));
      tables.delete();
      indexes.delete();
      for (int v = 2; v < 5; v++) begin
        tables.push_back(int'(T_VNI0));
        indexes.push_back(vni_index(0, vnis[v]));
        table_write(T_VNI0, vni_index(0, vnis[v]), vni_row(1, vnis[v], vni_bds[v]));
      end
      tables.push_back(int'(T_GROUP));
      indexes.push_back(1);
      table_write(T_GROUP, 1, group_row(9'd3, 8'd40));
      tables.push_back(int'(T_MEMBER));
      indexes.push_back(41);
      table_write(T_MEMBER, 41, member_row(next_hop_of(41)));
      wait_cycles(int'(flight_margin) + 4);
      for (int p = 0; p < SWITCHED_FIRST; p++) begin
        check_case_rows($sformatf("%s, new rows", label), p, tables, indexes);
        for (int v = 2; v < 5; v++)
          directed(p, descriptor(remotes[0], local_vteps[v % 4], VXLAN_PORT_RESET, vnis[v], rand_mac(), rand_mac(),
                                 rand32()), MISS_MAC);
      end
      check_directed($sformatf("%s, new vnis", label));
    endtask

    // the time in ps; the real is taken apart from the multiply, which Verilator otherwise does on the
    // time in whole ns
    function longint now_ps();
      real now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    // an hclk falling edge at or after core cycle first, on which a transfer will start. Its request
    // crosses to core_clk on an hclk rising edge some whole hclk cycles later, so the edge is taken at
    // the phase that keeps the first eight rising edges after it farthest from a core rising edge. The
    // crossing then falls the same number of core cycles after the edge in every step.
    task plan_write_edge(longint first, output longint edge_ps, output longint edge_cycle);
      longint falling;
      longint rising;
      longint base_ps;
      longint base_cycle;
      longint low_ps;
      longint best_phase = 0;
      longint best_distance = -1;
      longint t;
      int edges = 0;
      @(negedge vif.hclk);
      falling = now_ps();
      @(posedge vif.hclk);
      rising = now_ps();
      @(negedge vif.hclk);
      t = now_ps();
      hclk_period_ps = t - falling;
      low_ps = rising - falling;
      @(negedge vif.core_clk);
      base_cycle = vif.cycle;
      base_ps = now_ps() - period_ps / 2;
      for (longint phase = 0; phase < period_ps; phase++) begin
        longint nearest = period_ps;
        for (int k = 0; k < 8; k++) begin
          longint rest = (phase + low_ps + k * hclk_period_ps) % period_ps;
          if (rest < nearest)
            nearest = rest;
          if (period_ps - rest < nearest)
            nearest = period_ps - rest;
        end
        if (nearest > best_distance) begin
          best_distance = nearest;
          best_phase = phase;
        end
      end
      forever begin
        longint phase = (t - base_ps) % period_ps;
        longint apart = (phase - best_phase + period_ps) % period_ps;
        edge_cycle = base_cycle + (t - base_ps) / period_ps;
        if (edge_cycle >= first && (apart <= 12 || apart >= period_ps - 12))
          break;
        t += hclk_period_ps;
        edges++;
        if (edges > 4000) begin
          fail($sformatf("no hclk edge within 12 ps of phase %0d ps", best_phase));
          break;
        end
      end
      edge_ps = t;
    endtask

    // returns between the hclk falling edge before edge_ps and edge_ps, so that a transfer begun now
    // starts on edge_ps
    task wait_write_edge(longint edge_ps);
      while (now_ps() < edge_ps - hclk_period_ps)
        @(negedge vif.hclk);
      if (now_ps() != edge_ps - hclk_period_ps)
        fail($sformatf("hclk edge at %0d ps missed", edge_ps));
      #0.5;
    endtask

    // one step: after core_rst_n, a configuration write (or a table write) starts on a chosen hclk edge,
    // and power good is placed so that pipes 4 to 7 become ready offset cycles later than the write is
    // estimated to reach the broadcast bus; swept tells whether they came back through a restore sweep
    task write_at_join_step(bit table_case, int offset, output bit swept, output bit passed);
      bit [31:0] value;
      bit [7:0] wrong;
      string text;
      row_t row = vni_row(1, vnis[0], vni_bds[0]);
      int index = vni_index(0, vnis[0]);
      longint edge_ps;
      longint edge_cycle;
      longint good_cycle;
      longint seen;
      int polls = 0;
      string kind = table_case ? "table write" : "configuration write";
      string label = $sformatf("%s at the join, offset %0d", kind, offset);
      swept = 0;
      passed = 0;
      core_reset_alone();
      good_drive_cycle = NEVER;
      vif.vdd_sw_good = 0;
      wait_pipes_ready(8'h0f);
      if (table_case) begin
        set_wdata(row);
        set_table_address(0, T_VNI0, index);
      end

      // power-up, with good seen on a cycle of the bench's choice
      req_rise_cycle = NEVER;
      reg_write(A_PWR_CTRL, 32'd1);
      while (req_rise_cycle == NEVER && polls < 200) begin
        wait_cycles(1);
        polls++;
      end
      if (req_rise_cycle == NEVER) begin
        fail($sformatf("%s: vdd_sw_req never rose", label));
        return;
      end
      plan_write_edge(req_rise_cycle + JOIN_GOOD_GAP + JOIN_AFTER_GOOD - WRITE_LEAD, edge_ps, edge_cycle);
      good_cycle = edge_cycle + WRITE_LEAD - JOIN_AFTER_GOOD + offset;
      place_good(1, good_cycle);

      // the write on its edge
      wait_write_edge(edge_ps);
      if (table_case)
        table_write(T_VNI0, index, row);
      else
        config_write(CFG_VXLAN_PORT, CASE_PORT);

      // pipes 4 to 7 in the mask; an engine still busy after the write is their sweep
      polls = 0;
      do begin
        reg_read(A_STATUS, value);
        polls++;
      end while (value[15:12] != 4'hf && polls < 200);
      seen = vif.cycle;
      if (value[15:12] != 4'hf) begin
        fail($sformatf("%s: pipes 4 to 7 never joined the mask (STATUS %h)", label, value));
        return;
      end
      wait_cycles(32);
      reg_read(A_STATUS, value);
      swept = value[24];
      wait_power_state(4);
      if (swept)
        kind = "through a sweep";
      else
        kind = "directly";
      note($sformatf("%s: transfer started in cycle %0d, good seen in cycle %0d, pipes 4 to 7 in the mask by cycle %0d, %s",
                     label, edge_cycle, good_cycle, seen, kind));
      mask_model = 8'hff;
      for (int p = SWITCHED_FIRST; p < PIPES; p++)
        image[p].copy_from(image[0]);

      // every pipe treats the port as VXLAN, or finds the row
      config_write(0, JOIN_VTEP);
      config_write(CFG_VTEP_VALID, 32'h1);
      set_service(8'hff, 0);
      tally_mismatches = 1;
      for (int p = 0; p < PIPES; p++)
        if (table_case)
          directed(p, descriptor(rand32(), JOIN_VTEP, VXLAN_PORT_RESET, vnis[0], rand_mac(), rand_mac(), rand32()),
                   MISS_MAC);
        else
          directed(p, descriptor(rand32(), JOIN_VTEP, CASE_PORT[15:0], CASE_VNI, rand_mac(), rand_mac(), rand32()),
                   MISS_VNI);
      directed_outcome(wrong, text);
      tally_mismatches = 0;
      if (table_case)
        for (int p = 0; p < PIPES; p++) begin
          row_t read_row;
          int status;
          table_read(p, T_VNI0, index, read_row, status, 2);
          if (status != AHB_OKAY || read_row[63:0] != row[63:0]) begin
            wrong[p] = 1;
            text = {text, $sformatf(" pipe %0d reads %h with status %0d,", p, read_row[63:0], status)};
          end
        end
      passed = (wrong == 0);
      if (!passed)
        fail($sformatf("%s: pipes %b wrong:%s", label, wrong, text));
    endtask

    // a configuration write (or a table write) is stepped over the direct join of pipes 4 to 7, one core
    // cycle a step, until the join has been crossed: the steps before it join directly, the first one
    // after it through a sweep
    task rejoin_write_at_join(bit table_case);
      int offset = table_case ? TABLE_JOIN_FIRST : CONFIG_JOIN_FIRST;
      int direction = 0;
      int failed [$];
      bit swept;
      bit passed;
      string label = "configuration write at the join";
      if (table_case)
        label = "table write at the join";
      note($sformatf("%s: pipes 4 to 7 join directly while the write is sent", label));
      regulator_manual = 1;
      for (int step = 0; step < JOIN_STEPS; step++) begin
        write_at_join_step(table_case, offset, swept, passed);
        if (!passed)
          failed.push_back(offset);
        if (direction != 0 && swept == (direction > 0))
          break;
        if (direction == 0)
          direction = swept ? -1 : 1;
        if (step == JOIN_STEPS - 1)
          fail($sformatf("%s: the join was not crossed in %0d steps", label, JOIN_STEPS));
        offset += direction;
      end
      regulator_manual = 0;
      note($sformatf("%s: crossed at offset %0d, %0d steps failed", label, offset, failed.size()));
    endtask

    // pipe 1 is in service during pipe 0's bist; when pipe 0 joins with empty tables, pipe 1 leaves the
    // mask and must drop every descriptor until its restore sweep has ended
    task rejoin_pipe1_leaves();
      bit [31:0] value;
      bit [31:0] dropped_before;
      bit [31:0] dropped_after;
      bit [31:0] counters [STATS];
      bit [47:0] mac = rand_mac();
      bit [255:0] desc;
      bit feeding = 1;
      longint last_out = 0;
      longint joined;
      longint sweep_bound = 0;
      int polls = 0;
      int window = 0;
      int window_results = 0;
      int batch = 0;
      int batch_results = 0;
      int drops = 0;
      int model_mismatches;
      string label = "pipe 1 leaves when pipe 0 joins";
      note($sformatf("%s: pipe 1 in service during the bist of pipe 0 alone", label));
      core_reset_alone();
      wait_pipes_ready(8'h0f);

      // one host that every lookup hits
      config_write(local_slots[0], local_vteps[0]);
      config_write(CFG_VTEP_VALID, 32'd1 << local_slots[0]);
      table_write(T_VNI0, vni_index(0, vnis[1]), vni_row(1, vnis[1], vni_bds[1]));
      place_mac(vni_bds[1], mac, remotes[0]);
      table_write(T_EP0, ep_index(0, remotes[0]), ep_row(1, remotes[0], 8'd1));
      table_write(T_GROUP, 1, group_row(9'd1, 8'd10));
      table_write(T_MEMBER, 10, member_row(next_hop_of(10)));
      desc = descriptor(remotes[0], local_vteps[0], VXLAN_PORT_RESET, vnis[1], mac, mac, 32'h1234_5678);
      reg_expect(A_STATUS, 32'h000f_0f00, 32'h01ff_ffff);

      // pipe 0's bist, and pipe 1 in service from its own rows meanwhile
      access_expect(1, A_MBIST_START, 32'h01, 3'd2, AHB_OKAY);
      mask_model &= 8'hfe;
      set_service(8'h02, 0);
      reg_expect(A_STATUS, 32'h000e_0e02, 32'h01ff_ffff);
      directed(1, desc, MISS_NONE);
      check_directed($sformatf("%s, during the bist", label));
      bist_running(8'h01, label);
      read_counter(1, STAT_OUT_OF_SERVICE, dropped_before);

      // descriptors every other cycle until the sweep has ended
      service_state[1] = SVC_EITHER;
      log_outcomes[1] = 1;
      tally_mismatches = 1;
      fork
        while (feeding) begin
          if (stim[1].size() < 2)
            push(1, 2, desc);
          wait_cycles(1);
        end
        begin
          do begin
            longint start = vif.cycle;
            reg_read(A_STATUS, value);
            polls++;
            if (!value[8])
              last_out = start;
          end while (!value[8] && polls < 1000);
          joined = vif.cycle;
          if (!value[8])
            fail($sformatf("%s: pipe 0 never joined after its bist (STATUS %h)", label, value));
          wait_cycles(int'(SERVICE_MARGIN));
          reg_read(A_STATUS, value);
          if ((value & 32'h0102_0302) != 32'h0102_0300)
            fail($sformatf("%s: STATUS %h before the 300 descriptors, expected pipe 1 in the mask, not in service, and the engine busy",
                           label, value));
          note($sformatf("%s: pipe 0 joined between cycles %0d and %0d, STATUS %h", label, last_out, joined, value));
          wait_until_cycle(joined + SERVICE_MARGIN + 600);
          reg_read(A_STATUS, value);
          if ((value & 32'h0102_0302) != 32'h0102_0300)
            fail($sformatf("%s: STATUS %h after the 300 descriptors, expected pipe 1 in the mask, not in service, and the engine busy",
                           label, value));
          polls = 0;
          do begin
            longint start = vif.cycle;
            wait_cycles(20);
            reg_read(A_STATUS, value);
            polls++;
            if (!value[1])
              sweep_bound = start + 20;
          end while (!value[1] && polls < 1000);
          feeding = 0;
          if (!value[1])
            fail($sformatf("%s: pipe 1 never returned to service (STATUS %h)", label, value));
        end
      join
      wait_traffic_done();

      // Results after the sweep come from pipe 0's empty tables, which the model takes on only after
      // the case, so a VNI miss there is right. Every other disagreement counts.
      model_mismatches = 0;
      foreach (tallied[j]) begin
        if (tallied[j].pipe == 1 && (tallied[j].sample < sweep_bound || tallied[j].result[R_MISS_LO +: 5] != MISS_VNI))
          model_mismatches++;
      end
      tallied.delete();
      mismatches[1] = 0;
      tally_mismatches = 0;
      log_outcomes[1] = 0;
      foreach (outcomes[j]) begin
        if (!outcomes[j].accepted)
          drops++;
        if (outcomes[j].sample >= joined && outcomes[j].sample < sweep_bound) begin
          window++;
          if (outcomes[j].accepted)
            window_results++;
        end
        if (outcomes[j].sample >= joined + SERVICE_MARGIN && outcomes[j].sample < joined + SERVICE_MARGIN + 600) begin
          batch++;
          if (outcomes[j].accepted)
            batch_results++;
        end
      end
      outcomes.delete();
      note($sformatf("%s: sweep ended after cycle %0d, %0d descriptors from the join on, %0d results", label,
                     sweep_bound, window, window_results));
      if (window_results != 0 || batch != 300)
        fail($sformatf("%s: pipe 1 gave %0d results for the %0d descriptors from pipe 0's join to the end of its sweep, %0d for the %0d sent from %0d cycles after the join (%0d results against the model)",
                       label, window_results, window, batch_results, batch, SERVICE_MARGIN, model_mismatches));
      else if (model_mismatches != 0)
        fail($sformatf("%s: %0d results of pipe 1 against the model", label, model_mismatches));

      // the drops counted, and the lookup that hit before misses on pipe 0's empty tables
      read_counter(1, STAT_OUT_OF_SERVICE, dropped_after);
      if (dropped_after - dropped_before != drops || dropped_after - dropped_before < window)
        fail($sformatf("%s: out-of-service counter of pipe 1 rose by %0d, the bench saw %0d drops and sent %0d descriptors while it was out of service",
                       label, dropped_after - dropped_before, drops, window));
      check_counter_values(1, counters);
      image[0].clear_tables();
      view.reset();
      for (int p = 1; p < SWITCHED_FIRST; p++)
        image[p].copy_from(image[0]);
      mask_model = 8'h0f;
      service_state[1] = SVC_IN;
      service_start[1] = vif.cycle;
      reg_expect(A_STATUS, 32'h000f_0f02, 32'h01ff_ffff);
      directed(1, desc, MISS_VNI);
      check_directed($sformatf("%s, after the sweep", label));
    endtask

    // test: configuration and tables of pipes that join the mask after bist and power-up
    task test_rejoin();
      start_run();
      rejoin_during_bist(8'h01);
      core_reset_alone();
      wait_pipes_ready(8'h0f);
      rejoin_during_bist(8'h0f);
      rejoin_with_pipe0();
      rejoin_after_power_up();
      rejoin_sweep_cut();
      rejoin_pipe0_alone();
      rejoin_write_at_join(0);
      rejoin_write_at_join(1);
      rejoin_pipe1_leaves();
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "learning": test_learning();
        "flood": test_flood();
        "ecmp": test_ecmp();
        "ahb": test_ahb();
        "resets": test_resets();
        "crossing": test_crossing();
        "power": test_power();
        "timeout": test_timeout();
        "timeout_reset": test_timeout_reset();
        "service": test_service();
        "mbist": test_mbist();
        "rejoin": test_rejoin();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    function new(virtual ovl_tb_if vif);
      this.vif = vif;
      errors = 0;
      max_latency = 0;
      checked_results = 0;
      tolerant_results = 0;
      core_checks_on = 0;
      ahb_checks_on = 0;
      expect_clamped = 0;
      req_low_since = NEVER;
      regulator_fault = 0;
      regulator_rise_ns = 240.0;
      regulator_fall_ns = 700.0;
      regulator_manual = 0;
      good_drive_cycle = NEVER;
      good_drive_value = 0;
      req_seen = 0;
      req_rise_cycle = NEVER;
      req_fall_cycle = NEVER;
      miss_pipes = '0;
      ahb_busy = 0;
      vif.ahb_hsel = 0;
      vif.ahb_haddr = '0;
      vif.ahb_htrans = 2'b00;
      vif.ahb_hwrite = 0;
      vif.ahb_hsize = 3'd2;
      vif.ahb_hburst = 3'd0;
      vif.ahb_hprot = 4'b0011;
      vif.ahb_hwdata = '0;
      vif.other_slave = 0;
      vif.other_hready = 1;
      vif.scan_en = 0;
      vif.test_mode = 0;
      vif.scan_in = '0;
      vif.core_rst_n = 0;
      vif.hresetn = 0;
      probing = 0;
      quiesce_probes = 0;
      tally_mismatches = 0;
      log_outcomes = '0;
      hclk_period_ps = 2000;
      probe_count = 0;
      probe_pipe = 0;
      unjudged = '0;
      for (int p = 0; p < PIPES; p++) begin
        probe_row[p] = p;
        probe_status[p] = 0;
        counter_checks[p] = 0;
        desc_valid_drive[p] = 0;
        desc_data_drive[p] = '0;
        image[p] = new();
        since_last[p] = 1000;
        last_sample[p] = -10;
        last_expect[p] = 0;
        last_resolved_sample[p] = -10;
        last_resolved_accepted[p] = 0;
        first_accept_mark[p] = NEVER;
        total_results[p] = 0;
        mismatches[p] = 0;
      end
      view = new();
      learning = new();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      latency = LATENCY_SPEC;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.943;
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      core_high_ns = real'(period_ps / 2) / 1000.0;
      core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
      prng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      void'(rand32());
      watchdog_cycles = 400000;
      flight_margin = FLIGHT_MARGIN;
      background = '0;
      background_gap = 2;
      traffic_kind = TRAFFIC_HOSTS;
      moves_on = 0;
    endfunction

    function void core_negedge();
      if (core_checks_on) begin
        check_outputs();
        monitor_results();
      end
      power_watch();
      drive_descriptors();
      prune_flights();
      if (vif.cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    endfunction

    function void hclk_negedge();
      if (ahb_checks_on) begin
        if ($isunknown(vif.ahb_hreadyout) || $isunknown(vif.ahb_hresp))
          fail("ahb_hreadyout or ahb_hresp unknown");
        if ($isunknown(vif.ahb_irq))
          fail("ahb_irq unknown");
      end
    endfunction

    task run();
      model_core_reset();
      choose_standard_values();
      $display("test %s seed %0d core_clk %0d ps", test_name, seed, period_ps);
      run_test();
      finish_run();
    endtask

  endclass

endpackage
