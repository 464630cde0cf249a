// Behavioural model of one qos_part partition, stepped once per lclk cycle by surat_qos_ref.
package qos_part_ref_pkg;

  // SIZES
  localparam int MAX_TENANTS = 32;
  localparam int TAGS = 128;
  localparam int SOURCES = 64;
  localparam int SHARE_RESET = 8192;
  localparam int CREDIT_MAX = 255;
  localparam int CONFIG_CREDITS = 2;
  localparam int ROUT_DEPTH = 4;          // beats held between the R stage and the pins
  localparam int QUANTUM_MIN = 64;
  localparam int QUANTUM_MAX = 4095;

  // DELAYS IN LCLK CYCLES
  localparam longint AR_TO_PICK = 4;          // AR at the pins to the first cycle it can be picked
  localparam longint RX_TO_RSTAGE = 2;        // beat at the RX pins to the R stage
  localparam longint RSTAGE_TO_R = 3;         // R stage to the beat at the R pins
  localparam longint RELEASE_TO_PICK = 2;     // R stage of the last beat to a pick with the freed tag
  localparam longint PICK_TO_RSTAGE = 2;      // pick of an unsupported request to its first beat
  localparam longint PICK_TO_CONFIG = 3;      // pick of a configuration packet to the decoder

  typedef enum logic [1:0] {
    KIND_READ = 2'd0,
    KIND_CONFIG = 2'd1,
    KIND_UNSUPPORTED = 2'd2
  } kind_e;

  // PORT BUNDLES
  typedef struct packed {
    logic ar_valid;
    logic [7:0] ar_id;
    logic [47:0] ar_addr;
    logic [7:0] ar_len;
    logic [2:0] ar_size;
    logic [1:0] ar_burst;
    logic r_ready;
    logic rx_valid;
    logic [255:0] rx_data;
    logic [6:0] rx_tag;
    logic rx_beat;
    logic rx_err;
    logic rx_credit;
  } part_in_t;

  typedef struct packed {
    logic ar_ready;
    logic r_valid;
    logic [7:0] r_id;
    logic [255:0] r_data;
    logic [1:0] r_resp;
    logic r_last;
    logic tx_valid;
    logic [255:0] tx_data;
    logic rx_ready;
  } part_out_t;

  // QUEUED ITEMS
  typedef struct {
    kind_e kind;
    logic [7:0] id;
    logic [47:0] addr;
    logic [7:0] len;
    int bytes;
    longint ready_at;
  } request_t;

  typedef struct {
    logic [7:0] id;
    logic [255:0] data;
    logic [1:0] resp;
    logic last;
    longint visible_at;
  } beat_t;

  typedef struct {
    int tag;
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    longint due;
  } config_request_t;

  typedef struct {
    int tag;
    longint due;
  } release_t;

  class qos_part_ref;

    int tenants;
    int queue_entries;

    // REGISTERS
    int map [SOURCES];
    int tag_cap [MAX_TENANTS];
    int quantum [MAX_TENANTS];
    int share [MAX_TENANTS];              // applied share, set by the broker
    int drops;

    // REQUEST SIDE
    request_t queue [MAX_TENANTS][$];
    int deficit [MAX_TENANTS];
    int tags_held [MAX_TENANTS];
    int outstanding [MAX_TENANTS];
    int source_count [SOURCES];
    int last_pick;
    int free_tags [$];
    int link_credits;
    logic credit_stage;
    int config_credits;
    logic flit_valid;                     // picked in this cycle
    logic [255:0] flit;
    logic tx_valid;                       // in the TX register
    logic [255:0] tx_data;
    config_request_t config_out [$];
    bit share_held [MAX_TENANTS];         // held by the share since the last rebalance
    bit ar_accepted;

    // TAG CONTEXT
    bit tag_busy [TAGS];
    kind_e tag_kind [TAGS];
    int tag_tenant [TAGS];
    logic [7:0] tag_id [TAGS];
    logic [7:0] tag_len [TAGS];
    int tag_bytes [TAGS];
    int tag_next_beat [TAGS];
    longint tag_ready_at [TAGS];          // unsupported beats or configuration response ready

    // RETURN SIDE
    bit arrived [TAGS][2];
    logic [255:0] beat_data [TAGS][2];
    logic beat_err [TAGS][2];
    longint beat_ready_at [TAGS][2];
    bit response_valid [TAGS];
    logic [31:0] response_data [TAGS];
    logic response_err [TAGS];
    int order [MAX_TENANTS][$];
    int last_return;
    beat_t rout [$];
    release_t releases [$];

    // STATISTICS
    int unsigned stats [MAX_TENANTS][4];

    part_out_t pins;

    function new(int tenant_count);
      tenants = tenant_count;
      queue_entries = TAGS / tenants;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SOURCES; s++) begin
        map[s] = s % tenants;
        source_count[s] = 0;
      end

      for (int t = 0; t < MAX_TENANTS; t++) begin
        tag_cap[t] = TAGS;
        quantum[t] = 64;
        share[t] = SHARE_RESET;
        queue[t].delete();
        order[t].delete();
        deficit[t] = 0;
        tags_held[t] = 0;
        outstanding[t] = 0;
        share_held[t] = 0;
        for (int c = 0; c < 4; c++)
          stats[t][c] = 0;
      end

      free_tags.delete();
      for (int tag = 0; tag < TAGS; tag++) begin
        free_tags.push_back(tag);
        tag_busy[tag] = 0;
        tag_kind[tag] = KIND_READ;
        tag_tenant[tag] = 0;
        tag_id[tag] = '0;
        tag_len[tag] = '0;
        tag_bytes[tag] = 0;
        tag_next_beat[tag] = 0;
        tag_ready_at[tag] = 0;
        response_valid[tag] = 0;
        response_data[tag] = '0;
        response_err[tag] = 0;
        for (int b = 0; b < 2; b++) begin
          arrived[tag][b] = 0;
          beat_data[tag][b] = '0;
          beat_err[tag][b] = 0;
          beat_ready_at[tag][b] = 0;
        end
      end

      drops = 0;
      last_pick = tenants - 1;
      last_return = tenants - 1;
      link_credits = 0;
      credit_stage = 0;
      config_credits = CONFIG_CREDITS;
      flit_valid = 0;
      flit = '0;
      tx_valid = 0;
      tx_data = '0;
      config_out.delete();
      rout.delete();
      releases.delete();
      ar_accepted = 0;

      pins = '0;
      pins.ar_ready = 1;
      pins.rx_ready = 1;
    endfunction

    // RELEASES DUE THIS CYCLE
    function void apply_due(longint now);
      while (releases.size() > 0 && releases[0].due <= now) begin
        release_t item;
        int tenant;
        item = releases.pop_front();
        tenant = tag_tenant[item.tag];
        tags_held[tenant]--;
        outstanding[tenant] -= tag_bytes[item.tag];
        source_count[tag_id[item.tag][7:2]]--;
        if (tag_kind[item.tag] == KIND_CONFIG)
          config_credits++;
        tag_busy[item.tag] = 0;
        free_tags.push_back(item.tag);
      end
    endfunction

    // ONE LCLK CYCLE
    function void step(longint now, part_in_t in);
      if (pins.r_valid && in.r_ready)
        void'(rout.pop_front());

      if (in.rx_valid)
        take_beat(now, in);

      return_stage(now);
      pick(now);
      accept(now, in);
      drive(now, in);
    endfunction

    // RX BEATS
    function void take_beat(longint now, part_in_t in);
      int tag;
      int beat;
      tag = int'(in.rx_tag);
      beat = int'(in.rx_beat);

      if (!tag_busy[tag] || tag_kind[tag] != KIND_READ || (beat == 1 && tag_bytes[tag] == 32)
          || arrived[tag][beat]) begin
        if (drops < 16'hFFFF)
          drops++;
        return;
      end

      arrived[tag][beat] = 1;
      beat_data[tag][beat] = in.rx_data;
      beat_err[tag][beat] = in.rx_err;
      beat_ready_at[tag][beat] = now + RX_TO_RSTAGE;
    endfunction

    // R STAGE
    function bit head_ready(int tenant, longint now);
      int tag;
      if (order[tenant].size() == 0)
        return 0;
      tag = order[tenant][0];
      case (tag_kind[tag])
        KIND_READ: begin
          int beat;
          beat = tag_next_beat[tag];
          return arrived[tag][beat] && beat_ready_at[tag][beat] <= now;
        end
        KIND_CONFIG:
          return response_valid[tag] && tag_ready_at[tag] <= now;
        default:
          return tag_ready_at[tag] <= now;
      endcase
    endfunction

    function void return_stage(longint now);
      int tenant;
      int tag;
      int beat;
      beat_t out;
      bit last;

      if (rout.size() >= ROUT_DEPTH)
        return;

      tenant = -1;
      for (int offset = 1; offset <= tenants; offset++) begin
        int candidate;
        candidate = (last_return + offset) % tenants;
        if (head_ready(candidate, now)) begin
          tenant = candidate;
          break;
        end
      end
      if (tenant < 0)
        return;

      tag = order[tenant][0];
      beat = tag_next_beat[tag];
      out.id = tag_id[tag];
      out.visible_at = now + RSTAGE_TO_R;
      case (tag_kind[tag])
        KIND_READ: begin
          out.data = beat_data[tag][beat];
          out.resp = beat_err[tag][beat] ? 2'b10 : 2'b00;
          last = (beat == tag_bytes[tag] / 32 - 1);
          stats[tenant][1]++;
        end
        KIND_CONFIG: begin
          out.data = {224'd0, response_data[tag]};
          out.resp = response_err[tag] ? 2'b10 : 2'b00;
          last = 1;
          response_valid[tag] = 0;
        end
        default: begin
          out.data = '0;
          out.resp = 2'b10;
          last = (beat == int'(tag_len[tag]));
        end
      endcase
      out.last = last;
      rout.push_back(out);
      tag_next_beat[tag] = beat + 1;
      last_return = tenant;

      if (last) begin
        void'(order[tenant].pop_front());
        releases.push_back('{tag: tag, due: now + RELEASE_TO_PICK});
      end
    endfunction

    // DEFICIT ROUND-ROBIN PICK
    function void pick(longint now);
      bit can_pick [MAX_TENANTS];
      bit wants_refill [MAX_TENANTS];
      bit any_pick;
      bit any_refill;
      bit tag_free;
      int chosen;

      flit_valid = 0;
      tag_free = free_tags.size() > 0;
      any_pick = 0;
      any_refill = 0;

      // eligibility without a refill
      for (int t = 0; t < tenants; t++) begin
        can_pick[t] = 0;
        wants_refill[t] = 0;
        if (queue[t].size() == 0 || queue[t][0].ready_at > now) begin
          deficit[t] = 0;
          continue;
        end

        begin
          request_t head;
          bit tag_fits;
          bit share_fits;
          head = queue[t][0];
          tag_fits = tags_held[t] < tag_cap[t];
          case (head.kind)
            KIND_READ: begin
              share_fits = outstanding[t] + head.bytes <= share[t];
              if (tag_fits && outstanding[t] + head.bytes > share[t])
                share_held[t] = 1;
              if (!(tag_fits && share_fits))
                stats[t][2]++;
              else if (link_credits == 0)
                stats[t][3]++;
              if (tag_fits && share_fits && tag_free && link_credits > 0) begin
                if (head.bytes <= deficit[t])
                  can_pick[t] = 1;
                else
                  wants_refill[t] = 1;
              end
            end
            KIND_CONFIG:
              can_pick[t] = tag_fits && tag_free && config_credits > 0;
            default:
              can_pick[t] = tag_fits && tag_free;
          endcase
        end
        any_pick |= can_pick[t];
        any_refill |= wants_refill[t];
      end

      // Refill in the pick cycle. The quantum is at least 64 bytes, so one
      // addition lets every tenant that wants it fit.
      if (!any_pick && any_refill) begin
        for (int t = 0; t < tenants; t++) begin
          if (wants_refill[t]) begin
            deficit[t] += quantum[t];
            can_pick[t] = queue[t][0].bytes <= deficit[t];
            any_pick |= can_pick[t];
          end
        end
      end

      if (!any_pick)
        return;

      chosen = -1;
      for (int offset = 1; offset <= tenants; offset++) begin
        int candidate;
        candidate = (last_pick + offset) % tenants;
        if (can_pick[candidate]) begin
          chosen = candidate;
          break;
        end
      end
      issue(now, chosen);
    endfunction

    function void issue(longint now, int tenant);
      request_t head;
      int tag;

      head = queue[tenant].pop_front();
      tag = free_tags.pop_front();
      last_pick = tenant;
      tags_held[tenant]++;
      order[tenant].push_back(tag);

      tag_busy[tag] = 1;
      tag_kind[tag] = head.kind;
      tag_tenant[tag] = tenant;
      tag_id[tag] = head.id;
      tag_len[tag] = head.len;
      tag_bytes[tag] = head.bytes;
      tag_next_beat[tag] = 0;
      tag_ready_at[tag] = now + PICK_TO_RSTAGE;
      response_valid[tag] = 0;
      arrived[tag][0] = 0;
      arrived[tag][1] = 0;

      case (head.kind)
        KIND_READ: begin
          outstanding[tenant] += head.bytes;
          deficit[tenant] -= head.bytes;
          link_credits--;
          stats[tenant][0]++;
          flit_valid = 1;
          flit = '0;
          flit[3:0] = 4'h1;
          flit[10:4] = 7'(tag);
          flit[11] = head.bytes == 64;
          flit[20:16] = 5'(tenant);
          flit[79:32] = head.addr;
        end
        KIND_CONFIG: begin
          config_credits--;
          config_out.push_back('{tag: tag, write: head.addr[44], address: head.addr[43:32],
                                 data: head.addr[31:0], due: now + PICK_TO_CONFIG});
        end
        default: ;
      endcase
    endfunction

    // AR ACCEPT
    function void accept(longint now, part_in_t in);
      request_t request;
      int tenant;

      ar_accepted = 0;
      if (!(pins.ar_ready && in.ar_valid))
        return;

      request.id = in.ar_id;
      request.addr = in.ar_addr;
      request.len = in.ar_len;
      request.ready_at = now + AR_TO_PICK;
      if (in.ar_burst == 2'b01 && in.ar_size == 3'd5 && in.ar_addr[4:0] == 5'd0
          && (in.ar_len == 8'd0 || (in.ar_len == 8'd1 && !in.ar_addr[5]))) begin
        request.kind = KIND_READ;
        request.bytes = in.ar_len == 8'd1 ? 64 : 32;
      end else if (in.ar_burst == 2'b11 && in.ar_len == 8'd0) begin
        request.kind = KIND_CONFIG;
        request.bytes = 0;
      end else begin
        request.kind = KIND_UNSUPPORTED;
        request.bytes = 0;
      end

      tenant = map[in.ar_id[7:2]];
      queue[tenant].push_back(request);
      source_count[in.ar_id[7:2]]++;
      ar_accepted = 1;
    endfunction

    // OUTPUTS FOR THE NEXT CYCLE
    function void drive(longint now, part_in_t in);
      int total;

      // a credit at the pins in cycle n is counted at the end of n + 1
      total = link_credits + int'(credit_stage);
      link_credits = total > CREDIT_MAX ? CREDIT_MAX : total;
      credit_stage = in.rx_credit;

      pins.ar_ready = 1;
      for (int t = 0; t < tenants; t++)
        if (queue[t].size() >= queue_entries)
          pins.ar_ready = 0;

      pins.tx_valid = tx_valid;
      pins.tx_data = tx_data;
      tx_valid = flit_valid;
      tx_data = flit_valid ? flit : '0;

      pins.r_valid = 0;
      pins.r_id = '0;
      pins.r_data = '0;
      pins.r_resp = '0;
      pins.r_last = 0;
      if (rout.size() > 0 && rout[0].visible_at <= now + 1) begin
        pins.r_valid = 1;
        pins.r_id = rout[0].id;
        pins.r_data = rout[0].data;
        pins.r_resp = rout[0].resp;
        pins.r_last = rout[0].last;
      end

      pins.rx_ready = 1;
    endfunction

    // CONFIGURATION RESPONSE INTO ITS SLOT
    function void respond(int tag, logic [31:0] data, logic error, longint ready_at);
      response_valid[tag] = 1;
      response_data[tag] = data;
      response_err[tag] = error;
      tag_ready_at[tag] = ready_at;
    endfunction

    // LOCAL REGISTERS
    function void access(logic write, logic [7:0] address, logic [31:0] data,
                         output logic [31:0] value, output logic error);
      int r;
      r = int'(address);
      value = '0;
      error = 0;

      if (r < 'h40) begin
        if (write) begin
          if (data >= 32'(tenants) || source_count[r] != 0)
            error = 1;
          else
            map[r] = int'(data);
        end else
          value = 32'(map[r]);
      end else if (r < 'h60) begin
        if (r - 'h40 >= tenants)
          error = 1;
        else if (write) begin
          if (data < 1 || data > 128)
            error = 1;
          else
            tag_cap[r - 'h40] = int'(data);
        end else
          value = 32'(tag_cap[r - 'h40]);
      end else if (r < 'h80) begin
        if (r - 'h60 >= tenants)
          error = 1;
        else if (write) begin
          if (data < QUANTUM_MIN || data > QUANTUM_MAX)
            error = 1;
          else
            quantum[r - 'h60] = int'(data);
        end else
          value = 32'(quantum[r - 'h60]);
      end else if (r == 'h80) begin
        error = write;
        value = {14'd0, 2'(config_credits), 8'(link_credits), 8'(free_tags.size())};
      end else if (r == 'h81) begin
        error = write;
        value = 32'(drops);
      end else if (r == 'h82) begin
        error = write;
        value = {16'd0, 8'(queue_entries), 2'd0, 6'(tenants)};
      end else if (r >= 'hA0 && r < 'hC0 && r - 'hA0 < tenants) begin
        error = write;
        value = 32'(share[r - 'hA0]);
      end else if (r >= 'hC0 && r < 'hE0 && r - 'hC0 < tenants) begin
        error = write;
        value = 32'(outstanding[r - 'hC0]);
      end else
        error = 1;

      if (error)
        value = '0;
    endfunction

  endclass

endpackage
