// ============================================================================
// mrr_model.sv
// Transaction-level reference model of the registry
// ============================================================================

package mrr_model_pkg;

  import mrr_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CAPACITY    = 16'h0004;
  localparam logic [15:0] A_CONTROL     = 16'h0008;
  localparam logic [15:0] A_STATUS      = 16'h000C;
  localparam logic [15:0] A_RANGE_BASE  = 16'h0010;
  localparam logic [15:0] A_RANGE_LIMIT = 16'h0014;
  localparam logic [15:0] A_COMMIT      = 16'h0018;
  localparam logic [15:0] A_LOG_POINTER = 16'h0020;
  localparam logic [15:0] A_LOG_DROPS   = 16'h0024;
  localparam logic [15:0] A_STAGE       = 16'h0100;
  localparam logic [15:0] A_MASTER      = 16'h4000;
  localparam logic [15:0] A_LOG         = 16'h8000;

  localparam logic [31:0] ID_VALUE      = 32'h4D52_0100;
  localparam int          LOG_ENTRIES   = 256;
  localparam int          STAGE_ENTRIES = 16;
  localparam longint      NEVER         = 64'sh7FFF_FFFF_FFFF_FFFF;

  // STATUS fields
  localparam int ST_BUSY         = 0;
  localparam int ST_DONE         = 1;
  localparam int ST_REJECTED     = 2;
  localparam int ST_REFUSED      = 6;
  localparam int ST_CTRL_PENDING = 7;

  // Reject causes
  localparam logic [2:0] CAUSE_COUNT     = 3'd1;
  localparam logic [2:0] CAUSE_SLOT      = 3'd2;
  localparam logic [2:0] CAUSE_BASE      = 3'd3;
  localparam logic [2:0] CAUSE_LIMIT     = 3'd4;
  localparam logic [2:0] CAUSE_OLD_LIMIT = 3'd5;

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] page;
    logic [15:0] offset;
    logic [1:0]  op;
    logic [9:0]  tenant;
    logic [9:0]  tag;
    longint      t_handshake;
    longint      cycle_handshake;
    // Set for a lookup that waited in its queue when a batch's range
    // arrived, so only that batch's table may answer it
    bit          new_only;
    bit [5:0]    new_generation;
  } lookup_t;

  // One denial as the slice answered it, with every generation it may carry
  typedef struct packed {
    logic [31:0] page;
    logic [9:0]  tenant;
    logic [9:0]  tag;
    logic [1:0]  op;
    logic [1:0]  status;
    logic [63:0] generations;
  } denial_t;

  function automatic logic [63:0] make_record(logic valid, logic [2:0] permission,
                                              logic [9:0] tenant, logic [11:0] owner,
                                              logic [31:0] limit);
    return {valid, 6'd0, permission, tenant, owner, limit};
  endfunction

  function automatic logic [63:0] with_generation(logic [63:0] record, logic [5:0] generation);
    logic [63:0] result;
    result = record;
    result[REC_GEN_LSB +: GEN_W] = generation;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers, the same sequence in every simulator
  // --------------------------------------------------------------------------

  class mrr_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform in [low, high]
    function longint range(longint low, longint high);
      logic [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + longint'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One state of the table as the slices and the master table hold it
  // --------------------------------------------------------------------------

  class mrr_state;
    logic [31:0] base    [CAPACITY];
    logic [63:0] record  [CAPACITY];
    logic [63:0] master  [CAPACITY];
    bit          written [CAPACITY];

    // Words that a slot written twice in one batch holds between its writes
    logic [63:0] master_between[int];
    bit          full;
    bit          control_change;
    bit          lookup_enable;
    bit          quiesce;
    logic [5:0]  generation;

    // The change to this state takes effect at some time in [earliest, latest]
    longint      earliest;
    longint      latest;

    function new();
      for (int s = 0; s < CAPACITY; s++) begin
        base[s]    = '0;
        record[s]  = '0;
        master[s]  = '0;
        written[s] = 0;
      end
      full           = 0;
      control_change = 0;
      lookup_enable  = 0;
      quiesce       = 0;
      generation    = '0;
      earliest      = 0;
      latest        = 0;
    endfunction

    function mrr_state copy();
      mrr_state result;
      result = new();
      result.base          = base;
      result.record        = record;
      result.master        = master;
      result.written       = written;
      result.full          = full;
      result.lookup_enable = lookup_enable;
      result.quiesce       = quiesce;
      result.generation    = generation;
      return result;
    endfunction

    function bit complete();
      foreach (written[s])
        if (!written[s])
          return 0;
      return 1;
    endfunction

    function bit sorted();
      for (int s = 1; s < CAPACITY; s++)
        if (base[s] < base[s-1])
          return 0;
      return 1;
    endfunction

    // Highest slot whose base is at most the page, or -1 below slot 0
    function int select_slot(logic [31:0] page);
      int low;
      int high;
      int middle;
      if (page < base[0])
        return -1;
      low  = 0;
      high = CAPACITY - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (base[middle] <= page)
          low = middle;
        else
          high = middle - 1;
      end
      return low;
    endfunction

    function void answer(logic [31:0] page, logic [1:0] op, logic [9:0] tenant,
                         output logic [1:0] status, output logic [11:0] endpoint);
      int          slot;
      logic [63:0] entry;
      status   = ST_NO_APERTURE;
      endpoint = '0;
      if (!lookup_enable)
        return;
      slot = select_slot(page);
      if (slot < 0)
        return;
      entry = record[slot];
      if (!entry[REC_VALID_BIT] || page > entry[REC_LIMIT_LSB +: PAGE_W])
        return;
      if (tenant != entry[REC_TENANT_LSB +: TENANT_W]) begin
        status = ST_TENANT;
        return;
      end
      if (op == OP_DENIED || !entry[REC_PERM_LSB + op]) begin
        status = ST_PERMISSION;
        return;
      end
      status   = ST_GRANTED;
      endpoint = entry[REC_OWNER_LSB +: ENDPOINT_W];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Registry model
  // --------------------------------------------------------------------------

  class mrr_model;

    // States, oldest first, and the windows in which they took effect
    mrr_state    states[$];

    // Registers seen by software
    logic [1:0]  control;
    logic [31:0] range_base;
    logic [31:0] range_limit;
    logic [9:0]  stage_slot [STAGE_ENTRIES];
    logic [31:0] stage_base [STAGE_ENTRIES];
    logic [31:0] stage_lo   [STAGE_ENTRIES];
    logic [31:0] stage_hi   [STAGE_ENTRIES];
    bit          stage_known[STAGE_ENTRIES];
    logic [5:0]  generation;
    bit          done;
    bit          rejected;
    logic [2:0]  cause;
    logic [3:0]  entry;
    bit          refused;
    bit          refused_known;

    // Denials since the last core reset, in response order per slice
    denial_t     denials[4][$];
    int unsigned denial_count;

    function new();
      mrr_state first;
      first = new();
      first.earliest = 0;
      first.latest   = 0;
      states.push_back(first);
      for (int e = 0; e < STAGE_ENTRIES; e++)
        stage_known[e] = 0;
      clear_registers();
    endfunction

    function mrr_state current();
      return states[states.size() - 1];
    endfunction

    function void clear_registers();
      control       = '0;
      range_base    = '0;
      range_limit   = '0;
      generation    = '0;
      done          = 0;
      rejected      = 0;
      cause         = '0;
      entry         = '0;
      refused       = 0;
      refused_known = 1;
      for (int i = 0; i < 4; i++)
        denials[i].delete();
      denial_count = 0;
    endfunction

    function mrr_state add_state(longint earliest);
      mrr_state next;
      next = current().copy();
      next.earliest = earliest;
      next.latest   = NEVER;
      states.push_back(next);
      return next;
    endfunction

    // ------------------------------------------------------------------------
    // Which states may have answered
    // ------------------------------------------------------------------------

    // States that may have been in force at some time in [first, last]
    function void candidates(longint first, longint last, ref int index[$]);
      index.delete();
      for (int j = 0; j < states.size(); j++) begin
        if (states[j].earliest > last)
          continue;
        if (j + 1 < states.size() && states[j+1].latest < first)
          continue;
        index.push_back(j);
      end
    endfunction

    function logic [63:0] generations_at(longint time_ps);
      int          index[$];
      logic [63:0] mask;
      candidates(time_ps, time_ps, index);
      mask = '0;
      foreach (index[k])
        mask[states[index[k]].generation] = 1'b1;
      return mask;
    endfunction

    // Drop states that no outstanding transaction can have seen
    function void prune(longint oldest);
      while (states.size() > 1 && states[1].latest < oldest)
        void'(states.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    function void write_stage(logic [15:0] address, logic [31:0] data);
      int e;
      e = (address - A_STAGE) / 16;
      case (address[3:0])
        4'h0: stage_slot[e] = data[SLOT_W-1:0];
        4'h4: stage_base[e] = data;
        4'h8: stage_lo[e]   = data;
        default: stage_hi[e] = data;
      endcase
    endfunction

    function bit is_stage(logic [15:0] address);
      return address >= A_STAGE && address < A_STAGE + 16 * STAGE_ENTRIES;
    endfunction

    // ------------------------------------------------------------------------
    // Batch check and application
    // ------------------------------------------------------------------------

    function bit outside(logic [31:0] page);
      return page < range_base || page > range_limit;
    endfunction

    function bit check_batch(int count, output logic [2:0] fail_cause, output logic [3:0] fail_entry);
      logic [63:0] old;
      fail_cause = '0;
      fail_entry = '0;
      if (count == 0 || count > STAGE_ENTRIES) begin
        fail_cause = CAUSE_COUNT;
        return 0;
      end
      for (int e = 0; e < count; e++) begin
        fail_entry = 4'(e);
        if (int'(stage_slot[e]) >= CAPACITY) begin
          fail_cause = CAUSE_SLOT;
          return 0;
        end
        if (outside(stage_base[e])) begin
          fail_cause = CAUSE_BASE;
          return 0;
        end
        if (outside(stage_lo[e])) begin
          fail_cause = CAUSE_LIMIT;
          return 0;
        end
        old = current().master[stage_slot[e]];
        if (old[REC_VALID_BIT] && outside(old[REC_LIMIT_LSB +: PAGE_W])) begin
          fail_cause = CAUSE_OLD_LIMIT;
          return 0;
        end
      end
      fail_entry = '0;
      return 1;
    endfunction

    // A COMMIT that is not refused; returns 1 when the batch is written
    function bit commit(int count, longint earliest);
      logic [2:0]  fail_cause;
      logic [3:0]  fail_entry;
      logic [63:0] word;
      logic [5:0]  next_generation;
      mrr_state    next;
      refused       = 0;
      refused_known = 1;
      done          = 0;
      rejected      = 0;
      if (!check_batch(count, fail_cause, fail_entry)) begin
        refused_known = 0;
        rejected = 1;
        cause    = fail_cause;
        entry    = fail_entry;
        return 0;
      end
      next_generation = generation + 6'd1;
      next = add_state(earliest);
      for (int e = 0; e < count; e++) begin
        word = with_generation({stage_hi[e], stage_lo[e]}, next_generation);
        if (next.written[stage_slot[e]] && next.master[stage_slot[e]] != word &&
            next.master[stage_slot[e]][REC_GEN_LSB +: GEN_W] == next_generation)
          next.master_between[int'(stage_slot[e])] = next.master[stage_slot[e]];
        next.master[stage_slot[e]]  = word;
        next.record[stage_slot[e]]  = word;
        next.base[stage_slot[e]]    = stage_base[e];
        next.written[stage_slot[e]] = 1;
      end
      next.full       = next.complete();
      next.generation = next_generation;
      generation      = next_generation;
      done            = 1;
      return 1;
    endfunction

    function void control_write(logic [31:0] data, longint earliest);
      mrr_state next;
      control = data[1:0];
      if (current().lookup_enable == control[CTRL_LOOKUP_EN_BIT] &&
          current().quiesce == control[CTRL_ATOMIC_QUIESCE_BIT])
        return;
      next = add_state(earliest);
      next.control_change = 1;
      next.lookup_enable = control[CTRL_LOOKUP_EN_BIT];
      next.quiesce       = control[CTRL_ATOMIC_QUIESCE_BIT];
    endfunction

    // Core reset: the slices keep their keys and records, but software must
    // write every slot again before lookups are enabled
    function void core_reset(longint earliest);
      mrr_state next;
      foreach (states[j])
        if (states[j].latest == NEVER)
          states[j].latest = earliest;
      next = add_state(earliest);
      for (int s = 0; s < CAPACITY; s++) begin
        next.master[s]  = '0;
        next.written[s] = 0;
      end
      next.full          = 0;
      next.lookup_enable = 0;
      next.quiesce       = 0;
      next.generation    = '0;
      clear_registers();
      for (int e = 0; e < STAGE_ENTRIES; e++)
        stage_known[e] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register read values that do not depend on timing
    // ------------------------------------------------------------------------

    function logic [31:0] status_word();
      logic [31:0] word;
      word = '0;
      word[ST_DONE]     = done;
      word[ST_REJECTED] = rejected;
      word[5:3]         = rejected ? cause : 3'd0;
      word[ST_REFUSED]  = refused;
      word[13:8]        = generation;
      word[19:16]       = rejected ? entry : 4'd0;
      return word;
    endfunction

    // Bits of STATUS that the model predicts once the engine is idle
    function logic [31:0] status_mask();
      logic [31:0] mask;
      mask = 32'h0000_3FC7;
      if (rejected)
        mask |= 32'h000F_0038;
      else
        mask &= ~32'h0000_0038;
      if (!refused_known)
        mask[ST_REFUSED] = 1'b0;
      return mask;
    endfunction

    function bit defined(logic [15:0] address);
      case (address)
        A_ID, A_CAPACITY, A_CONTROL, A_STATUS, A_RANGE_BASE, A_RANGE_LIMIT,
        A_COMMIT, A_LOG_POINTER, A_LOG_DROPS:
          return 1;
        default: ;
      endcase
      if (is_stage(address))
        return 1;
      if (address >= A_MASTER && int'(address) < int'(A_MASTER) + 8 * CAPACITY)
        return 1;
      if (address >= A_LOG && int'(address) < int'(A_LOG) + 8 * LOG_ENTRIES)
        return 1;
      return 0;
    endfunction

    // Returns 1 with the value and the bits to compare where the model knows it
    function bit expected_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
      int e;
      value = '0;
      mask  = '1;
      if (!defined(address))
        return 1;
      case (address)
        A_ID:          value = ID_VALUE;
        A_CAPACITY:    value = CAPACITY;
        A_CONTROL:     value = {30'd0, control};
        A_RANGE_BASE:  value = range_base;
        A_RANGE_LIMIT: value = range_limit;
        default: begin
          if (!is_stage(address))
            return 0;
          e = (address - A_STAGE) / 16;
          if (!stage_known[e])
            return 0;
          case (address[3:0])
            4'h0: begin
              value = {22'd0, stage_slot[e]};
              mask  = 32'h0000_03FF;
            end
            4'h4: value = stage_base[e];
            4'h8: value = stage_lo[e];
            default: value = stage_hi[e];
          endcase
        end
      endcase
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Log
    // ------------------------------------------------------------------------

    function void add_denial(int slice, lookup_t request, logic [1:0] status, logic [63:0] generations);
      denial_t item;
      item.page        = request.page;
      item.tenant      = request.tenant;
      item.tag         = request.tag;
      item.op          = request.op;
      item.status      = status;
      item.generations = generations;
      denials[slice].push_back(item);
      denial_count++;
    endfunction

    static function bit entry_matches(logic [63:0] log_entry, denial_t item);
      return log_entry[31:0]  == item.page &&
             log_entry[41:32] == item.tenant &&
             log_entry[51:42] == item.tag &&
             log_entry[53:52] == item.op &&
             log_entry[55:54] == item.status &&
             item.generations[log_entry[63:58]];
    endfunction

    // Index of the latest denial of the entry's slice below limit that it matches, or -1
    function int find_denial(logic [63:0] log_entry, int limit);
      int slice;
      slice = log_entry[57:56];
      if (limit > denials[slice].size())
        limit = denials[slice].size();
      for (int j = limit - 1; j >= 0; j--)
        if (entry_matches(log_entry, denials[slice][j]))
          return j;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Revision
    // ------------------------------------------------------------------------

    // 0 for the base revision, 1 for the atomic quiesce revision, which also
    // holds every atomic while a batch is pending and ATOMIC_QUIESCE is 1
    bit atomic_quiesce_revision = 0;

    // ATOMIC_QUIESCE in the slices during the latest batch. A CONTROL change
    // waits for the batch to end, so this is the value at its COMMIT.
    function bit batch_quiesce();
      for (int j = states.size() - 1; j >= 0; j--)
        if (!states[j].control_change)
          return states[j].quiesce;
      return states[0].quiesce;
    endfunction

    // Atomics outside the range wait at their queue head in the latest batch
    function bit holds_atomics();
      return atomic_quiesce_revision && batch_quiesce();
    endfunction
  endclass

endpackage
