package gfd_model_pkg;

  import gfd_tb_pkg::*;

  typedef struct packed {
    bit valid;
    bit [23:0] tag;
    bit [3:0] presence;
    bit [3:0] partition;
    bit [39:0] flip;
  } entry_t;

  typedef struct {
    bit [7:0] flags;
    bit evicted;
    bit [31:0] evict_block;
    bit [3:0] evict_presence;
    bit [3:0] evict_partition;
    bit probe;
    bit probe_error;
    bit [31:0] probe_mask;
  } outcome_t;

  class gfd_model;
    int ways = 4;

    // configuration
    bit source_valid[HOSTS];
    bit [11:0] source_id[HOSTS];
    bit [28:0] dec_base[4];
    bit [28:0] dec_limit[4];
    bit [28:0] dec_offset[4];
    bit dec_enable[4];
    bit dec_shared[4];
    bit [3:0] dec_partition[4];
    bit [127:0] grant[BANKS][SETS];

    // error log and injection
    bit [31:0] err_status;
    int corrected;
    int uncorrectable;
    bit [31:0] inject;
    bit armed;
    bit [31:0] armed_fields;

    // directory
    entry_t dir[BANKS][SETS][MAX_WAYS];
    int pointer[BANKS];

    // saved copy for ordering alternatives
    entry_t saved_dir[BANKS][SETS][MAX_WAYS];
    int saved_pointer[BANKS];
    bit [31:0] saved_err_status;
    int saved_counts[2];
    bit [31:0] saved_inject;
    bit saved_armed;
    bit [31:0] saved_armed_fields;

    // working copy of one set
    entry_t work[MAX_WAYS];
    bit dirty[MAX_WAYS];
    bit bad[MAX_WAYS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (source_valid[i]) begin
        source_valid[i] = 0;
        source_id[i] = 0;
      end
      for (int d = 0; d < 4; d++) begin
        dec_base[d] = 0;
        dec_limit[d] = 0;
        dec_offset[d] = 0;
        dec_enable[d] = 0;
        dec_shared[d] = 0;
        dec_partition[d] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        pointer[b] = 0;
        for (int r = 0; r < SETS; r++) begin
          grant[b][r] = '0;
          for (int w = 0; w < MAX_WAYS; w++)
            dir[b][r][w] = '0;
        end
      end
      err_status = 0;
      corrected = 0;
      uncorrectable = 0;
      inject = 0;
      armed = 0;
      armed_fields = 0;
    endfunction

    function void save();
      saved_dir = dir;
      saved_pointer = pointer;
      saved_err_status = err_status;
      saved_counts = '{corrected, uncorrectable};
      saved_inject = inject;
      saved_armed = armed;
      saved_armed_fields = armed_fields;
    endfunction

    function void restore();
      dir = saved_dir;
      pointer = saved_pointer;
      err_status = saved_err_status;
      corrected = saved_counts[0];
      uncorrectable = saved_counts[1];
      inject = saved_inject;
      armed = saved_armed;
      armed_fields = saved_armed_fields;
    endfunction

    // source-ID match, range decode and grant check at acceptance
    function void decode(gfd_request r);
      bit [28:0] region;
      bit [28:0] device_region;
      bit out_of_pool;
      bit read_grant;
      bit write_grant;
      int bit_index;
      bit [11:0] device12;

      r.host_found = 0;
      r.host = 0;
      for (int i = 0; i < HOSTS; i++)
        if (source_valid[i] && source_id[i] == r.spid) begin
          r.host_found = 1;
          r.host = 5'(i);
          break;
        end

      region = r.address[55:27];
      r.decoder_found = 0;
      r.decoder = -1;
      for (int d = 0; d < 4; d++)
        if (dec_enable[d] && region >= dec_base[d] && region <= dec_limit[d]) begin
          r.decoder_found = 1;
          r.decoder = d;
          break;
        end

      r.dpa = 0;
      r.partition = 0;
      r.shared = 0;
      out_of_pool = 0;
      if (r.decoder_found) begin
        device_region = region + dec_offset[r.decoder];
        r.dpa = {device_region[12:0], r.address[26:0]};
        r.partition = dec_partition[r.decoder];
        r.shared = dec_shared[r.decoder];
        out_of_pool = device_region >= 29'd4096;
      end

      r.granted = 0;
      if (r.host_found && r.decoder_found && !out_of_pool) begin
        device12 = r.dpa[38:27];
        bit_index = 8 * int'(device12[3:0]) + 2 * int'(r.host[1:0]);
        read_grant = grant[r.host[4:2]][device12[11:4]][bit_index];
        write_grant = grant[r.host[4:2]][device12[11:4]][bit_index + 1];
        case (r.opcode)
          OP_READ: r.granted = read_grant;
          OP_OWN: r.granted = write_grant;
          OP_WRITE: r.granted = write_grant;
          OP_RELEASE: r.granted = read_grant | write_grant;
          default: r.granted = 0;
        endcase
      end

      if (r.opcode > 4'd3)
        r.code = CODE_BAD_OPCODE;
      else if (!r.host_found)
        r.code = CODE_NO_HOST;
      else if (!r.decoder_found)
        r.code = CODE_NO_RANGE;
      else if (out_of_pool)
        r.code = CODE_OUT_OF_POOL;
      else if (!r.granted)
        r.code = CODE_DENIED;
      else
        r.code = CODE_OK;
    endfunction

    function bit uses_directory(gfd_request r);
      return r.reaches_bank() && r.shared && r.opcode != OP_WRITE;
    endfunction

    // directory words
    function void write_word(int b, int s, int w, entry_t e);
      e.flip = '0;
      if (armed && int'(armed_fields[4:2]) == b) begin
        e.flip = 40'(1) << armed_fields[13:8];
        if (armed_fields[1])
          e.flip = e.flip | (40'(1) << armed_fields[21:16]);
        armed = 0;
        inject[0] = 0;
      end
      dir[b][s][w] = e;
    endfunction

    function void saturate_add(ref int count, input int amount);
      count = count + amount;
      if (count > 16'hffff)
        count = 16'hffff;
    endfunction

    // read all ways of a set, correct single errors and log double ones
    function void load_set(int b, int s, output bit any_corrected, output bit any_bad);
      int corrected_words = 0;
      int bad_words = 0;
      int first_bad = -1;
      any_corrected = 0;
      any_bad = 0;
      for (int w = 0; w < ways; w++) begin
        int flips;
        work[w] = dir[b][s][w];
        dirty[w] = 0;
        flips = $countones(work[w].flip);
        bad[w] = flips >= 2;
        if (flips == 1) begin
          work[w].flip = '0;
          dirty[w] = 1;
          corrected_words++;
        end
        if (bad[w]) begin
          bad_words++;
          if (first_bad < 0)
            first_bad = w;
        end
      end
      // one report per lookup for each kind, the lowest bad way
      if (corrected_words > 0) begin
        any_corrected = 1;
        saturate_add(corrected, 1);
      end
      if (bad_words > 0) begin
        any_bad = 1;
        saturate_add(uncorrectable, 1);
        if (!err_status[0]) begin
          err_status = '0;
          err_status[0] = 1;
          err_status[4:2] = 3'(b);
          err_status[10:8] = 3'(first_bad);
          err_status[23:16] = 8'(s);
        end else
          err_status[1] = 1;
      end
    endfunction

    function void store_set(int b, int s);
      for (int w = 0; w < ways; w++)
        if (dirty[w])
          write_word(b, s, w, work[w]);
    endfunction

    function int find_way(bit [23:0] tag);
      for (int w = 0; w < ways; w++)
        if (!bad[w] && work[w].valid && work[w].tag == tag)
          return w;
      return -1;
    endfunction

    function void set_word(int w, entry_t e);
      e.flip = '0;
      if (work[w] != e) begin
        work[w] = e;
        dirty[w] = 1;
      end
    endfunction

    // allocate for a missing block: lowest empty way, else the victim at the rotating pointer
    function void allocate(int b, int s, bit [23:0] tag, bit [1:0] local_host, bit [3:0] partition, ref outcome_t o);
      entry_t e;
      int victim = -1;
      e = '0;
      e.valid = 1;
      e.tag = tag;
      e.presence = 4'(1) << local_host;
      e.partition = partition;
      for (int w = 0; w < ways; w++)
        if (!bad[w] && !work[w].valid) begin
          set_word(w, e);
          o.flags[F_ALC] = 1;
          return;
        end
      for (int i = 0; i < ways; i++) begin
        int w = (pointer[b] + i) % ways;
        if (!bad[w]) begin
          victim = w;
          break;
        end
      end
      if (victim < 0) begin
        o.flags[F_FUL] = 1;
        return;
      end
      o.flags[F_ALC] = 1;
      o.flags[F_EVC] = 1;
      o.evicted = 1;
      o.evict_block = {work[victim].tag, 8'(s) ^ work[victim].tag[7:0]};
      o.evict_presence = work[victim].presence;
      o.evict_partition = work[victim].partition;
      pointer[b] = (pointer[b] + 1) % ways;
      set_word(victim, e);
    endfunction

    // the requester's slot in its own bank
    function outcome_t bank_slot(gfd_request r, output bit [3:0] cleared);
      outcome_t o;
      int b = r.bank();
      bit [31:0] block = r.block();
      int s = int'(block[7:0] ^ block[15:8]);
      bit [1:0] local_host = r.host[1:0];
      bit set_corrected;
      bit set_bad;
      int w;
      entry_t e;

      o = '{default: '0};
      cleared = 0;
      load_set(b, s, set_corrected, set_bad);
      o.flags[F_SHR] = 1;
      o.flags[F_COR] = set_corrected;
      o.flags[F_UNC] = set_bad;
      w = find_way(block[31:8]);

      if (r.granted) begin
        case (r.opcode)
          OP_READ: begin
            if (w >= 0) begin
              o.flags[F_HIT] = 1;
              e = work[w];
              e.presence[local_host] = 1;
              set_word(w, e);
            end else
              allocate(b, s, block[31:8], local_host, r.partition, o);
          end
          OP_OWN: begin
            o.flags[F_INV] = 1;
            if (w >= 0) begin
              o.flags[F_HIT] = 1;
              e = work[w];
              cleared = e.presence & ~(4'(1) << local_host);
              e.presence = 4'(1) << local_host;
              set_word(w, e);
            end else
              allocate(b, s, block[31:8], local_host, r.partition, o);
            if (set_bad)
              cleared = 4'hf & ~(4'(1) << local_host);
          end
          OP_RELEASE: begin
            if (w >= 0) begin
              o.flags[F_HIT] = 1;
              e = work[w];
              e.presence[local_host] = 0;
              if (e.presence == 0)
                e = '0;
              set_word(w, e);
            end
          end
          default: ;
        endcase
      end

      store_set(b, s);
      return o;
    endfunction

    // a probe part in another bank: clears the block when the verdict grants
    function bit [3:0] probe_part(int b, bit [31:0] block, bit grants, output bit set_bad);
      int s = int'(block[7:0] ^ block[15:8]);
      bit set_corrected;
      bit [3:0] cleared = 0;
      int w;
      load_set(b, s, set_corrected, set_bad);
      w = find_way(block[31:8]);
      if (grants && w >= 0) begin
        cleared = work[w].presence;
        set_word(w, '0);
      end
      if (set_bad)
        cleared = 4'hf;
      store_set(b, s);
      return cleared;
    endfunction

    // a request that reached its bank on a shared decoder, with all its probe parts
    function outcome_t apply(gfd_request r);
      outcome_t o;
      bit [3:0] cleared;
      bit [31:0] mask = 0;
      bit any_error;
      o = bank_slot(r, cleared);
      if (r.opcode != OP_OWN)
        return o;
      any_error = o.flags[F_UNC];
      mask[4 * r.bank() +: 4] = cleared;
      for (int b = 0; b < BANKS; b++)
        if (b != r.bank()) begin
          bit part_error;
          bit [3:0] part_cleared;
          part_cleared = probe_part(b, r.block(), r.granted, part_error);
          mask[4 * b +: 4] = part_cleared;
          any_error = any_error | part_error;
        end
      if (r.granted) begin
        o.probe = 1;
        o.probe_error = any_error;
        o.probe_mask = mask;
        o.probe_mask[r.host] = 0;
      end
      return o;
    endfunction

    // number of valid entries of one block in a bank, for directed checks
    function bit [3:0] presence_of(int b, bit [31:0] block);
      int s = int'(block[7:0] ^ block[15:8]);
      for (int w = 0; w < ways; w++)
        if ($countones(dir[b][s][w].flip) < 2 && dir[b][s][w].valid && dir[b][s][w].tag == block[31:8])
          return dir[b][s][w].presence;
      return 0;
    endfunction

    // registers
    function int register_kind(bit [15:0] address);
      bit [15:0] a = {address[15:2], 2'b00};
      if (a[15])
        return 8;
      if (a == REG_INFO)
        return 1;
      if (a == REG_ERR_STATUS)
        return 2;
      if (a == REG_ERR_COUNT)
        return 3;
      if (a == REG_INJECT)
        return 4;
      if (a >= 16'h0100 && a < 16'h0180)
        return 5;
      if (a >= 16'h0200 && a < 16'h0240)
        return 6;
      return 0;
    endfunction

    function bit [31:0] info_word();
      return {16'h0000, 8'd32, 4'd8, 4'(ways)};
    endfunction

    // expected read data; check_mode 0 exact, 1 ERR_COUNT ranges, 2 ERR_STATUS after clear
    function bit [31:0] read_register(bit [15:0] address);
      bit [15:0] a = {address[15:2], 2'b00};
      case (register_kind(address))
        1: return info_word();
        2: return err_status;
        3: return {16'(uncorrectable), 16'(corrected)};
        4: return inject;
        5: begin
          int i = (a - 16'h0100) / 4;
          return {source_valid[i], 19'd0, source_id[i]};
        end
        6: begin
          int d = (a - 16'h0200) / 16;
          int f = ((a - 16'h0200) / 4) % 4;
          case (f)
            DEC_BASE: return {3'd0, dec_base[d]};
            DEC_LIMIT: return {3'd0, dec_limit[d]};
            DEC_OFFSET: return {3'd0, dec_offset[d]};
            default: return {24'd0, dec_partition[d], 2'd0, dec_shared[d], dec_enable[d]};
          endcase
        end
        8: return grant[a[14:12]][a[11:4]][32 * a[3:2] +: 32];
        default: return 0;
      endcase
    endfunction

    function string check_read(bit [15:0] address, bit [31:0] data);
      int kind = register_kind(address);
      if (data != read_register(address))
        return $sformatf("register %04h read %08h, expected %08h", address, data, read_register(address));
      return "";
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] data);
      bit [15:0] a = {address[15:2], 2'b00};
      case (register_kind(address))
        2: if (data[0])
          err_status[1:0] = 0;
        4: begin
          inject = data & 32'h003f_3f1f;
          if (data[0]) begin
            armed = 1;
            armed_fields = inject;
          end
        end
        5: begin
          int i = (a - 16'h0100) / 4;
          source_valid[i] = data[31];
          source_id[i] = data[11:0];
        end
        6: begin
          int d = (a - 16'h0200) / 16;
          int f = ((a - 16'h0200) / 4) % 4;
          case (f)
            DEC_BASE: dec_base[d] = data[28:0];
            DEC_LIMIT: dec_limit[d] = data[28:0];
            DEC_OFFSET: dec_offset[d] = data[28:0];
            default: begin
              dec_enable[d] = data[0];
              dec_shared[d] = data[1];
              dec_partition[d] = data[7:4];
            end
          endcase
        end
        8: grant[a[14:12]][a[11:4]][32 * a[3:2] +: 32] = data;
        default: ;
      endcase
    endfunction
  endclass

endpackage
