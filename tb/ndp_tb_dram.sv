// DDR5 rank behind one DFI slice, with the host's side of ownership
`timescale 1ns/1ps

module ndp_tb_dram #(
  parameter int RANK = 0
) (
  input  logic                     dfi_clk,
  input  logic                     dfi_rst_n,
  input  logic [3:0]               cs_n,
  input  logic [55:0]              ca,
  input  logic                     rddata_en,
  output logic [255:0]             rddata,
  output logic                     rddata_valid,

  input  logic                     host_clk,
  input  logic                     host_rst_n,
  input  logic                     grant_valid,
  input  logic [1:0]               grant_rank,
  input  logic [11:0]              grant_timer,
  input  logic [3:0]               grant_postponed,
  input  logic                     release_valid,
  input  logic [1:0]               release_rank,
  input  logic                     ack_valid,
  input  logic [1:0]               ack_rank,
  input  logic [11:0]              ack_timer,
  input  logic [3:0]               ack_postponed,
  input  logic                     ack_lost,

  input  craton_ndp_bench_pkg::timing_t      programmed,
  input  int                       phy_latency,
  input  bit                       monitor_on,
  input  real                      host_period_ns,

  output int                       dfi_cycles,
  output bit                       engine_owned,
  output bit                       grant_ok,
  output int                       refresh_timer,
  output int                       refresh_count,
  output int                       rd_count,
  output int                       ref_count,
  output int                       open_banks,
  output int                       reads_in_flight,
  output real                      worst_ack_cycles,
  output int                       acks_timed
);

  import craton_ndp_bench_pkg::*;

  localparam int LONG_AGO = -1_000_000;
  localparam int RING = 64;

  typedef enum int {CMD_NONE, CMD_ACT, CMD_RD, CMD_PREPB, CMD_PREAB, CMD_REFAB} command_t;

  timing_t checked;
  int      cycle = 0;
  int      trace_rank = -1;

  // Bank table
  bit      bank_open [32];
  int      bank_row [32];
  int      act_at [32];
  int      pre_at [32];
  int      rd_at [32];
  int      act_group_at [8];
  int      rd_group_at [8];
  int      rd_any_at = LONG_AGO;
  int      act_history [4];
  int      act_index = 0;
  int      ref_at = LONG_AGO;

  // Command decode
  bit          second_due = 0;
  command_t    second_kind = CMD_NONE;
  logic [13:0] first_half = '0;
  int          first_cycle = 0;
  command_t    last_kind = CMD_NONE;
  realtime     last_command_time = 0.0;

  // Edge times, so that a port's change is timed from the edge that launched it
  realtime     dfi_edge_time = 0.0;
  realtime     dfi_launch_time = 0.0;
  realtime     host_edge_time = 0.0;
  realtime     host_launch_time = 0.0;
  realtime     preab_launch_time = 0.0;

  // Ownership as the host sees it
  int       grant_cycle = LONG_AGO;
  bit       first_command_due = 0;
  bit       release_pending = 0;
  realtime  release_time = 0.0;
  realtime  release_deadline = 0.0;
  bit       release_late_reported = 0;
  bit       lost_expected = 0;
  realtime  lost_deadline = 0.0;
  realtime  reset_time = 0.0;
  realtime  reset_end_time = -1.0e9;
  realtime  host_reset_time = -1.0e9;
  int       postponed_at_reset = 0;
  int       host_ack_cycle = LONG_AGO;
  bit       host_closed = 1;
  int       host_pre_cycle = LONG_AGO;
  bit       over_limit_reported = 0;

  // Grant and acknowledge events handed from host_clk to dfi_clk
  bit          grant_event = 0;
  int          grant_event_timer = 0;
  int          grant_event_count = 0;
  bit          ack_event = 0;
  bit          ack_event_lost = 0;
  int          ack_event_timer = 0;
  int          ack_event_count = 0;

  // Read path
  logic [26:0]  issued_reads [$];
  bit           enable_due [RING];
  bit           return_due [RING];
  logic [255:0] return_data [RING];
  bit           enable_second = 0;
  logic [26:0]  enable_burst = '0;
  int           returns_pending = 0;
  int           reset_cycles = 0;
  int           cycles_out_of_reset = 0;

  initial begin
    for (int b = 0; b < 32; b++) begin
      bank_open[b] = 0;
      bank_row[b] = 0;
      act_at[b] = LONG_AGO;
      pre_at[b] = LONG_AGO;
      rd_at[b] = LONG_AGO;
    end
    for (int g = 0; g < 8; g++) begin
      act_group_at[g] = LONG_AGO;
      rd_group_at[g] = LONG_AGO;
    end
    for (int i = 0; i < 4; i++) begin
      act_history[i] = LONG_AGO;
    end
    for (int i = 0; i < RING; i++) begin
      enable_due[i] = 0;
      return_due[i] = 0;
      return_data[i] = '0;
    end
    dfi_cycles = 0;
    engine_owned = 0;
    grant_ok = 1;
    refresh_timer = 2145;
    refresh_count = 0;
    rd_count = 0;
    ref_count = 0;
    open_banks = 0;
    reads_in_flight = 0;
    worst_ack_cycles = 0.0;
    acks_timed = 0;
    checked = programmed;
    void'($value$plusargs("trace_rank=%d", trace_rank));
    rddata = '0;
    rddata_valid = 0;
  end

  function automatic string rank_text();
    return $sformatf("rank %0d", RANK);
  endfunction

  function automatic void spacing(string name, int since, int minimum);
    if (since < minimum) begin
      fail($sformatf("%s: %s violated, %0d dfi_clk cycles against %0d", rank_text(), name, since, minimum));
    end
  endfunction

  function automatic void expect_field(string name, logic [13:0] value, logic [13:0] mask, logic [13:0] pattern);
    if ((value & mask) != (pattern & mask)) begin
      fail($sformatf("%s: %s encoded as %014b", rank_text(), name, value));
    end
  endfunction

  // Each command kind starts on its own phase, and a phase without a command half drives its idle pattern
  localparam logic [13:0] IDLE_CA [4] = '{14'h3803, 14'h3000, 14'h3802, 14'h0103};
  localparam int START_PHASE [6] = '{-1, 0, 2, 1, 3, 3};

  function automatic void check_phase(command_t kind, int phase);
    if (phase != START_PHASE[kind]) begin
      fail($sformatf("%s: %s starts on phase %0d, expected phase %0d", rank_text(), kind.name(), phase,
                     START_PHASE[kind]));
    end
  endfunction

  function automatic int latest_precharge();
    int latest;
    latest = LONG_AGO;
    for (int b = 0; b < 32; b++) begin
      if (pre_at[b] > latest) begin
        latest = pre_at[b];
      end
    end
    return latest;
  endfunction

  function automatic void close_all(int at);
    for (int b = 0; b < 32; b++) begin
      bank_open[b] = 0;
      pre_at[b] = at;
    end
  endfunction

  // Row of the oldest lookup still to be read on a bank, or -1. The lookahead holds 16 lookups, so 32 is ample.
  function automatic int oldest_row(int index);
    int depth;
    depth = read_order[RANK].size() < 32 ? read_order[RANK].size() : 32;
    for (int i = 0; i < depth; i++) begin
      if (int'(read_order[RANK][i][4:0]) == index) begin
        return int'(read_order[RANK][i][26:11]);
      end
    end
    return -1;
  endfunction

  // Only the oldest waiting lookup of a bank may open or close it
  function automatic void check_oldest(command_t kind, int index, int row);
    int wanted;
    if (stream_cut) begin
      return;
    end
    wanted = oldest_row(index);
    if (wanted < 0) begin
      fail($sformatf("%s: %s of bank group %0d bank %0d with no lookup of that bank waiting", rank_text(),
                     kind.name(), index % 8, index / 8));
    end else if (kind == CMD_ACT && wanted != row) begin
      fail($sformatf("%s: ACT of row 0x%04h in bank group %0d bank %0d, its oldest lookup needs row 0x%04h",
                     rank_text(), row, index % 8, index / 8, wanted));
    end else if (kind == CMD_PREPB && wanted == row) begin
      fail($sformatf("%s: PREpb of bank group %0d bank %0d while its oldest lookup needs the open row",
                     rank_text(), index % 8, index / 8));
    end
  endfunction

  function automatic logic [255:0] read_word(logic [26:0] burst, int word);
    logic [255:0] data;
    for (int j = 0; j < 16; j++) begin
      data[16*j +: 16] = table_element(RANK, burst, 16 * word + j);
    end
    return data;
  endfunction

  // One decoded command, timed by the cycle of its first half
  task automatic execute(command_t kind, logic [13:0] first, logic [13:0] second, int at);
    int group, bank, index;
    logic [26:0] burst;
    group = int'(first[10:8]);
    bank = int'(first[7:6]);
    index = 8 * bank + group;

    if (!engine_owned) begin
      fail($sformatf("%s: command %s while the rank is not owned by the engine", rank_text(), kind.name()));
    end
    if (reset_cycles > 4) begin
      fail($sformatf("%s: command %s during dfi reset", rank_text(), kind.name()));
    end
    if (first_command_due) begin
      spacing("tRP after grant", at - grant_cycle, checked.trp);
      first_command_due = 0;
    end
    spacing("tRFC", at - ref_at, checked.trfc);

    case (kind)
      CMD_ACT: begin
        expect_field("ACT first half", first, 14'h3800, 14'h0000);
        expect_field("ACT second half", second, 14'h3000, 14'h0000);
        if (bank_open[index]) begin
          fail($sformatf("%s: ACT to open bank group %0d bank %0d", rank_text(), group, bank));
        end
        spacing("tRP", at - pre_at[index], checked.trp);
        spacing("tRC", at - act_at[index], checked.trc);
        for (int g = 0; g < 8; g++) begin
          if (g == group) begin
            spacing("tRRD_L", at - act_group_at[g], checked.trrd_l);
          end else begin
            spacing("tRRD_S", at - act_group_at[g], checked.trrd_s);
          end
        end
        spacing("tFAW", at - act_history[act_index], checked.tfaw);
        act_history[act_index] = at;
        act_index = (act_index + 1) % 4;
        check_oldest(CMD_ACT, index, int'({second[11:0], first[5:2]}));
        bank_open[index] = 1;
        bank_row[index] = int'({second[11:0], first[5:2]});
        act_at[index] = at;
        act_group_at[group] = at;
      end

      CMD_RD: begin
        expect_field("RD first half", first, 14'h3820, 14'h0020);
        expect_field("RD second half", second, 14'h3E03, 14'h3E00);
        if (!bank_open[index]) begin
          fail($sformatf("%s: RD to closed bank group %0d bank %0d", rank_text(), group, bank));
        end
        spacing("tRCD", at - act_at[index], checked.trcd);

        // Two words a read hold the data bus for two cycles, whatever tCCD is programmed to
        spacing("RD to RD on the data bus", at - rd_any_at, 2);
        rd_any_at = at;
        for (int g = 0; g < 8; g++) begin
          if (g == group) begin
            spacing("tCCD_L", at - rd_group_at[g], checked.tccd_l);
          end else begin
            spacing("tCCD_S", at - rd_group_at[g], checked.tccd_s);
          end
        end
        rd_at[index] = at;
        rd_group_at[group] = at;
        burst = {bank_row[index][15:0], second[7:2], first[7:6], first[10:8]};

        // Reads leave in index order
        if (read_order[RANK].size() == 0) begin
          if (!stream_cut) begin
            fail($sformatf("%s: RD of burst 0x%07h with no lookup outstanding", rank_text(), burst));
          end
        end else begin
          if (read_order[RANK][0] != burst) begin
            fail($sformatf("%s: RD of burst 0x%07h, next lookup is 0x%07h", rank_text(), burst, read_order[RANK][0]));
          end
          void'(read_order[RANK].pop_front());
        end

        issued_reads.push_back(burst);
        enable_due[(at + checked.rd_latency) % RING] = 1;
        enable_due[(at + checked.rd_latency + 1) % RING] = 1;
        rd_count++;
      end

      CMD_PREPB: begin
        expect_field("PREpb", first, 14'h3820, 14'h0020);
        if (bank_open[index]) begin
          spacing("tRAS", at - act_at[index], checked.tras);
          spacing("tRTP", at - rd_at[index], checked.trtp);
          check_oldest(CMD_PREPB, index, bank_row[index]);
        end
        bank_open[index] = 0;
        pre_at[index] = at;
      end

      CMD_PREAB: begin
        expect_field("PREab", first, 14'h3FFF, 14'b000_0_11111_01011);
        for (int b = 0; b < 32; b++) begin
          if (bank_open[b]) begin
            spacing("tRAS before PREab", at - act_at[b], checked.tras);
            spacing("tRTP before PREab", at - rd_at[b], checked.trtp);
          end
        end
        close_all(at);
        preab_time[RANK] = $realtime;
        preab_launch_time = dfi_launch_time;
      end

      CMD_REFAB: begin
        expect_field("REFab", first, 14'h3FFF, 14'b000_0_11111_10011);
        for (int b = 0; b < 32; b++) begin
          if (bank_open[b]) begin
            fail($sformatf("%s: REFab with bank group %0d bank %0d open", rank_text(), b % 8, b / 8));
            break;
          end
        end
        spacing("tRP before REFab", at - latest_precharge(), checked.trp);
        ref_at = at;
        refresh_count--;
        ref_count++;
      end

      default: ;
    endcase

    if (trace_rank == RANK) begin
      note($sformatf("%s: cycle %0d %s bank group %0d bank %0d, %0d postponed", rank_text(), at, kind.name(),
                     group, bank, refresh_count));
    end
    last_kind = kind;
    last_command_time = $realtime;
  endtask

  // DFI slice, sampled as the PHY would on each rising edge
  always @(posedge dfi_clk) begin
    logic [13:0] word;
    int limit, interval;
    cycle++;
    dfi_cycles = cycle;
    dfi_launch_time = dfi_edge_time;
    dfi_edge_time = $realtime;

    if (!dfi_rst_n) begin
      reset_cycles++;
    end else begin
      if (reset_cycles != 0) begin
        reset_end_time = $realtime;
      end
      reset_cycles = 0;
    end
    cycles_out_of_reset = dfi_rst_n ? cycles_out_of_reset + 1 : 0;

    // Grant and acknowledge from the host port
    if (grant_event) begin
      grant_event = 0;
      checked = programmed;
      checked.ref_limit = run_limit(RANK, $realtime);
      if (checked.ref_limit < programmed.ref_limit) begin
        checked.ref_limit = programmed.ref_limit;
      end
      engine_owned = 1;
      grant_cycle = cycle;
      first_command_due = 1;
      release_pending = 0;
      release_late_reported = 0;
      refresh_timer = grant_event_timer;
      refresh_count = grant_event_count;
      over_limit_reported = 0;
    end
    if (taken_back[RANK]) begin
      taken_back[RANK] = 0;
      rank_taken_back(RANK);
      ack_event = engine_owned;
      ack_event_lost = 1;
      lost_expected = 0;
    end
    if (ack_event) begin
      ack_event = 0;
      engine_owned = 0;
      release_pending = 0;
      host_ack_cycle = cycle;
      host_closed = 0;
      if (!ack_event_lost) begin
        refresh_timer = ack_event_timer;
        refresh_count = ack_event_count;
      end
    end

    // Refresh duty, counted against time. The host may take a rank back with up to the REF_LIMIT that it
    // ran under postponed, even when the register now holds a smaller value.
    limit = checked.ref_limit;
    if (!engine_owned && programmed.ref_limit > limit) begin
      limit = programmed.ref_limit;
    end
    interval = engine_owned ? checked.trefi : programmed.trefi;
    refresh_timer--;
    if (refresh_timer <= 0) begin
      refresh_count++;
      refresh_timer += interval;
    end
    if (monitor_on && refresh_count > limit && !over_limit_reported) begin
      fail($sformatf("%s: %0d refreshes postponed, limit %0d", rank_text(), refresh_count, limit));
      over_limit_reported = 1;
    end

    // Host side: close the banks, then refresh whatever is due
    if (!engine_owned && !lost_expected) begin
      if (!host_closed && cycle >= host_ack_cycle + programmed.trp) begin
        close_all(cycle);
        host_closed = 1;
        host_pre_cycle = cycle;
      end
      if (host_closed && refresh_count > 0 && cycle >= host_pre_cycle + programmed.trp
          && cycle >= ref_at + programmed.trfc) begin
        refresh_count--;
        ref_at = cycle;
      end
    end
    grant_ok = !engine_owned && !lost_expected && host_closed && !grant_event
               && cycle >= host_pre_cycle + programmed.trp && cycle >= ref_at + programmed.trfc;

    // Dfi reset of an owned rank
    if (reset_cycles == 1) begin
      reset_time = $realtime;
    end
    if (monitor_on && reset_cycles == 1 && engine_owned) begin
      lost_expected = 1;
      lost_deadline = $realtime + 40.0;
    end
    if (reset_cycles == 4) begin
      issued_reads.delete();
      for (int i = 0; i < RING; i++) begin
        enable_due[i] = 0;
      end
      enable_second = 0;
    end

    // Commands on the four phases
    if (monitor_on) begin
      for (int phase = 0; phase < 4; phase++) begin
        word = ca[14*phase +: 14];
        if (second_due) begin
          if (!cs_n[phase]) begin
            fail($sformatf("%s: chip select low on the second cycle of %s", rank_text(), second_kind.name()));
          end
          second_due = 0;
          execute(second_kind, first_half, word, first_cycle);
        end else if (!cs_n[phase]) begin
          if (word[1:0] == 2'b00) begin
            check_phase(CMD_ACT, phase);
            second_due = 1;
            second_kind = CMD_ACT;
            first_half = word;
            first_cycle = cycle;
          end else if (word[4:0] == 5'b11101) begin
            check_phase(CMD_RD, phase);
            second_due = 1;
            second_kind = CMD_RD;
            first_half = word;
            first_cycle = cycle;
          end else if (word[4:0] == 5'b11011) begin
            check_phase(CMD_PREPB, phase);
            execute(CMD_PREPB, word, '0, cycle);
          end else if (word[4:0] == 5'b01011) begin
            check_phase(CMD_PREAB, phase);
            execute(CMD_PREAB, word, '0, cycle);
          end else if (word[4:0] == 5'b10011) begin
            check_phase(CMD_REFAB, phase);
            execute(CMD_REFAB, word, '0, cycle);
          end else begin
            fail($sformatf("%s: unknown command, CA %014b", rank_text(), word));
          end
        end else if (cycles_out_of_reset > 8 && word !== IDLE_CA[phase]) begin
          fail($sformatf("%s: idle phase %0d drives CA 0x%04h, expected 0x%04h", rank_text(), phase, word,
                         IDLE_CA[phase]));
        end
      end
    end

    // rddata_en against the reads issued
    if (monitor_on) begin
      if (!dfi_rst_n && reset_cycles <= 4) begin
        // Reset is still passing the synchronizer
      end else if (rddata_en !== enable_due[cycle % RING]) begin
        fail($sformatf("%s: rddata_en %b, expected %b", rank_text(), rddata_en, enable_due[cycle % RING]));
      end
    end
    enable_due[cycle % RING] = 0;

    // The PHY returns two words per read
    if (rddata_en === 1'b1) begin
      if (!enable_second) begin
        if (issued_reads.size() == 0) begin
          if (monitor_on) begin
            fail($sformatf("%s: rddata_en with no read issued", rank_text()));
          end
          enable_burst = '0;
        end else begin
          enable_burst = issued_reads.pop_front();
        end
      end
      return_due[(cycle + phy_latency) % RING] = 1;
      return_data[(cycle + phy_latency) % RING] = read_word(enable_burst, enable_second ? 1 : 0);
      returns_pending++;
      enable_second = !enable_second;
    end else begin
      enable_second = 0;
    end

    if (return_due[(cycle + 1) % RING]) begin
      rddata_valid <= 1'b1;
      rddata <= return_data[(cycle + 1) % RING];
      return_due[(cycle + 1) % RING] = 0;
      returns_pending--;
    end else begin
      rddata_valid <= 1'b0;
      rddata <= {8{mix32(32'(cycle))}};
    end

    open_banks = 0;
    for (int b = 0; b < 32; b++) begin
      if (bank_open[b]) begin
        open_banks++;
      end
    end
    reads_in_flight = issued_reads.size() + returns_pending;
  end

  // Count of a lost-state acknowledge
  always @(negedge dfi_rst_n) begin
    if (monitor_on) begin
      postponed_at_reset = refresh_count;
      dfi_reset_seen(RANK, $realtime, engine_owned || grant_event);
    end
  end

  always @(posedge host_clk) begin
    if (!dfi_rst_n && core_in_reset) begin
      run_possible[RANK][RESET_LIMIT] = 1'b1;
    end
    limit_tick(RANK, $realtime, engine_owned || grant_event || lost_expected || !dfi_rst_n
                                || (grant_valid && grant_rank == 2'(RANK)));
  end

  // Grant, release and acknowledge on the host port
  always @(posedge host_clk) begin
    real latency;
    int limit, granted_deadline, true_deadline;
    logic [15:0] counts;
    host_launch_time = host_edge_time;
    host_edge_time = $realtime;
    if (monitor_on) begin
      if (grant_valid && grant_rank == 2'(RANK)) begin
        if (engine_owned || grant_event) begin
          fail($sformatf("%s: bench granted a rank that it does not own", rank_text()));
        end
        if (trace_rank == RANK) begin
          note($sformatf("%s: granted at cycle %0d, timer %0d, %0d postponed", rank_text(), cycle, grant_timer,
                         grant_postponed));
        end
        grant_event = 1;
        grant_event_timer = int'(grant_timer);
        grant_event_count = int'(grant_postponed);
      end

      if (release_valid && release_rank == 2'(RANK)) begin
        release_pending = 1;
        release_time = $realtime;
        release_deadline = $realtime + 2000.0;
      end

      // A host reset may cancel a release, so the host asks again after it
      if (!host_rst_n) begin
        host_reset_time = $realtime;
        release_deadline = $realtime + 3000.0;
      end

      if (ack_valid && ack_rank == 2'(RANK)) begin
        if (!engine_owned) begin
          fail($sformatf("%s: acknowledge of a rank that the engine does not own", rank_text()));
        end else if (ack_lost) begin
          // A grant that the bridge still sees inside the dfi reset may come back lost at once
          if (!lost_expected && !(first_command_due && $realtime - reset_end_time < 100.0)) begin
            fail($sformatf("%s: lost-state acknowledge without a dfi reset", rank_text()));
          end
          note($sformatf("%s: lost-state acknowledge %0.1f ns after the dfi reset", rank_text(),
                         $realtime - reset_time));
          lost_acks[RANK]++;
          lost_count[RANK] = int'(ack_postponed);
          lost_raised[RANK] = host_launch_time;
          lost_run_limit[RANK] = checked.ref_limit;
          lost_postponed[RANK] = lost_expected ? postponed_at_reset : -1;
          counts = counts_at(RANK, host_launch_time);
          if (ack_timer != 0) begin
            fail($sformatf("%s: lost-state acknowledge with timer %0d", rank_text(), ack_timer));
          end
          if (int'(ack_postponed) < checked.ref_limit + lost_count_margin) begin
            fail($sformatf("%s: lost-state acknowledge with count %0d, below %0d, as the rank may run under REF_LIMIT %0d",
                           rank_text(), ack_postponed, checked.ref_limit + lost_count_margin, checked.ref_limit));
          end else if (!counts[ack_postponed]) begin
            fail($sformatf("%s: lost-state acknowledge with count %0d, expected %s", rank_text(), ack_postponed,
                           count_list(counts)));
          end
          if (lost_expected && int'(ack_postponed) < postponed_at_reset) begin
            fail($sformatf("%s: lost-state acknowledge with count %0d, %0d refreshes were postponed at the dfi reset",
                           rank_text(), ack_postponed, postponed_at_reset));
          end
          lost_acknowledged(RANK);
        end else begin
          if (lost_expected) begin
            fail($sformatf("%s: acknowledge after a dfi reset without host_ack_lost", rank_text()));
          end
          if (!release_pending) begin
            fail($sformatf("%s: acknowledge without a release request", rank_text()));
          end
          if (last_kind != CMD_PREAB || last_command_time < release_time) begin
            fail($sformatf("%s: acknowledge after %s, not after a closing PREab", rank_text(), last_kind.name()));
          end
          // Both ports are read an edge after they change, so the launching edges are compared
          latency = (host_launch_time - preab_launch_time) / host_period_ns;
          acks_timed++;
          if (latency > worst_ack_cycles) begin
            worst_ack_cycles = latency;
          end
          if (latency > real'(release_ack_limit) + 0.001) begin
            fail($sformatf("%s: acknowledge %0.2f host_clk cycles after the closing PREab, limit %0d", rank_text(),
                           latency, release_ack_limit));
          end

          // The handed-back state may only be earlier than the truth
          limit = checked.ref_limit;
          granted_deadline = int'(ack_timer) + (limit - int'(ack_postponed)) * checked.trefi;
          true_deadline = refresh_timer + (limit - refresh_count) * checked.trefi;
          if (int'(ack_postponed) > limit) begin
            fail($sformatf("%s: acknowledge with %0d refreshes postponed, limit %0d", rank_text(), ack_postponed, limit));
          end
          if (granted_deadline > true_deadline) begin
            fail($sformatf("%s: acknowledge state (timer %0d, count %0d) is later than the rank's (timer %0d, count %0d)",
                           rank_text(), ack_timer, ack_postponed, refresh_timer, refresh_count));
          end
        end
        lost_expected = 0;
        ack_event = 1;
        ack_event_lost = ack_lost;
        ack_event_timer = int'(ack_timer);
        ack_event_count = int'(ack_postponed);
      end

      // The bridge sends nothing while the host domain is in reset, and STATUS.OWNED then tells the bench
      if (lost_expected && $realtime > lost_deadline) begin
        if (host_reset_time < reset_time - 20.0) begin
          fail($sformatf("%s: no lost-state acknowledge within 40 ns of the dfi reset", rank_text()));
        end
        lost_deadline = $realtime + 1.0e9;
      end
      if (release_pending && !release_late_reported && $realtime > release_deadline) begin
        fail($sformatf("%s: no acknowledge within 2 us of the release request", rank_text()));
        release_late_reported = 1;
      end
    end
  end

endmodule
