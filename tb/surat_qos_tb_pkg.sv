package surat_qos_tb_pkg;

  localparam int MODULES = 4;
  localparam int TENANTS = 12;
  localparam int TENANT_CODES = 32;  // the tenant field is 5 bits wide
  localparam int TAGS = 128;
  localparam int SOURCES = 64;
  localparam int QUEUE_ENTRIES = 128 / TENANTS;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int RETURN_LATENCY_LIMIT = 6;
  localparam int TAG_REUSE_LIMIT = 7;
  localparam int CAP_BIND_CYCLES = 32;
  localparam int PICK_TO_FLIT = 2;
  localparam int ACCEPT_TO_FLIT = 6;
  localparam int FLUSH_LAG = 32 * TENANTS;
  localparam int STATS_CLEAR_CYCLES = 256;
  localparam int RESET_ENTRY_LATEST = 6;  // five cycles to the logic, one to the output registers
  localparam int SHARE_LIVENESS = 1000;
  localparam int SHARE_MIN = 64;

  localparam logic [31:0] DESIGN_ID = 32'h5351_0001;
  localparam int CAP_RESET = 32768;
  localparam int TAG_CAP_RESET = 128;
  localparam int QUANTUM_RESET = 64;
  localparam int QUANTUM_MIN = 64;
  localparam int QUANTUM_MAX = 4095;

  // address nibble [47:44] of a read tells the remote die how to answer it
  localparam logic [3:0] MARK_SLOW = 4'hD;
  localparam logic [3:0] MARK_ERROR = 4'hE;
  localparam logic [3:0] HELD = 4'hF;      // with MARK_SLOW: held until the test lets it go

  typedef enum int {READ, CONFIG, UNSUPPORTED} kind_e;

  typedef struct {
    int ticket;
    logic [7:0] id;
    logic [47:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [1:0] resp;       // expected RRESP of a configuration packet
    logic [31:0] mask;      // r_data[31:0] & mask must equal value
    logic [31:0] value;
    longint minimum;        // range check of r_data[31:0] when maximum >= minimum
    longint maximum;
  } request_t;

  // RANDOM STREAMS
  // Each clock domain draws from a stream of its own (xorshift64*), so the
  // order in which a simulator runs the lclk and rclk processes at a shared
  // edge never changes the stimulus.
  class random_stream;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h6a09_e667_f3bc_c909;
      state = (state ^ (state >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      state = (state ^ (state >> 27)) * 64'h94d0_49bb_1331_11eb;
      state = state ^ (state >> 31);
      if (state == 0)
        state = 64'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    // as $urandom_range: a value from low to high, both included
    function int unsigned range(int unsigned high, int unsigned low = 0);
      int unsigned swap;
      if (high < low) begin
        swap = high;
        high = low;
        low = swap;
      end
      if (high - low == 32'hffff_ffff)
        return next();
      return low + next() % (high - low + 1);
    endfunction

  endclass

  random_stream lclk_random = new(1);

  // BENCH STATE
  longint cycle;
  int error_count;
  int ticket_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (error_count == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic int new_ticket();
    ticket_count++;
    return ticket_count;
  endfunction

  // REQUEST KINDS
  function automatic kind_e classify(logic [47:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    if (burst == 2'b11 && len == 8'd0)
      return CONFIG;
    if (burst == 2'b01 && size == 3'd5 && len <= 8'd1 && addr[4:0] == 5'd0 && (len == 8'd0 || !addr[5]))
      return READ;
    return UNSUPPORTED;
  endfunction

  // REMOTE DIE DATA
  function automatic logic [255:0] beat_data(int module_index, logic [47:0] addr, int beat);
    logic [255:0] data;
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      word = addr[36:5] * 32'h9e37_79b1 + {addr[47:37], 21'd0};
      word = word ^ (32'(module_index) << 28) ^ (32'(beat) << 24) ^ (32'(i) << 20);
      word = word * 32'h85eb_ca6b;
      word = word ^ (word >> 13);
      data[32 * i +: 32] = word;
    end
    return data;
  endfunction

  function automatic logic [1:0] error_beats(logic [47:0] addr, bit long_read);
    if (addr[47:44] != MARK_ERROR)
      return 2'b00;
    return long_read ? addr[43:42] : {1'b0, addr[42]};
  endfunction

  function automatic bit held_read(logic [47:0] addr);
    return addr[47:44] == MARK_SLOW && addr[43:40] == HELD;
  endfunction

  function automatic int slow_cycles(logic [47:0] addr);
    if (addr[47:44] != MARK_SLOW)
      return 0;
    return 64 * (int'(addr[43:40]) + 1);
  endfunction

  function automatic logic [47:0] line_address(bit long_read, logic [3:0] mark, logic [3:0] detail);
    logic [47:0] addr;
    addr[47:44] = mark;
    addr[43:40] = detail;
    addr[39:32] = 8'(lclk_random.next());
    addr[31:6] = 26'(lclk_random.next());
    addr[5] = long_read ? 1'b0 : 1'(lclk_random.next());
    addr[4:0] = 5'd0;
    return addr;
  endfunction

  // REGISTER MAP
  // Expected RRESP of a configuration packet by the register map alone. The map
  // rule that depends on queued requests is left to the caller.
  function automatic logic [1:0] register_response(logic [11:0] address, bit write, logic [31:0] data);
    int offset;
    int tenant;
    if (address == 12'h000)
      return write ? SLVERR : OKAY;
    if (address >= 12'h040 && address < 12'h080) begin
      tenant = int'(address) - 'h040;
      if (tenant >= TENANTS)
        return SLVERR;
      if (write && (data < 256 || data > 65535))
        return SLVERR;
      return OKAY;
    end
    if (address >= 12'h080 && address < 12'h100) begin
      tenant = (int'(address) - 'h080) % 32;
      return (write || tenant >= TENANTS) ? SLVERR : OKAY;
    end
    if (address >= 12'h400 && address < 12'h600) begin
      tenant = ((int'(address) - 'h400) / 4) % 32;
      return (write || tenant >= TENANTS) ? SLVERR : OKAY;
    end
    if (address >= 12'h800 && address < 12'hC00) begin
      offset = int'(address) % 256;
      if (offset < 'h40)
        return (write && data >= TENANTS) ? SLVERR : OKAY;
      if (offset < 'h60) begin
        if (offset - 'h40 >= TENANTS)
          return SLVERR;
        return (write && (data < 1 || data > 128)) ? SLVERR : OKAY;
      end
      if (offset < 'h80) begin
        if (offset - 'h60 >= TENANTS)
          return SLVERR;
        return (write && (data < QUANTUM_MIN || data > QUANTUM_MAX)) ? SLVERR : OKAY;
      end
      if (offset <= 'h82)
        return write ? SLVERR : OKAY;
      if (offset >= 'hA0 && offset < 'hE0)
        return (write || offset % 32 >= TENANTS) ? SLVERR : OKAY;
      return SLVERR;
    end
    return SLVERR;
  endfunction

  function automatic bit statistic_read(logic [11:0] address, bit write);
    return !write && address >= 12'h400 && address < 12'h600 && ((int'(address) - 'h400) / 4) % 32 < TENANTS;
  endfunction

  // Per-partition share after a write lowers cap[t] to this value
  function automatic int lowered_share(int cap);
    int share = cap / 4 / 32 * 32;
    return share < SHARE_MIN ? SHARE_MIN : share;
  endfunction

  function automatic logic [11:0] cap_address(int tenant);
    return 12'(32'h040 + tenant);
  endfunction

  function automatic logic [11:0] grant_address(int partition, int tenant);
    return 12'(32'h080 + 32 * partition + tenant);
  endfunction

  function automatic logic [11:0] stat_address(int partition, int tenant, int counter);
    return 12'(32'h400 + 128 * partition + 4 * tenant + counter);
  endfunction

  function automatic logic [11:0] local_address(int partition, int offset);
    return 12'(32'h800 + 256 * partition + offset);
  endfunction

  localparam int MAP = 'h00;
  localparam int TAG_CAP = 'h40;
  localparam int QUANTUM = 'h60;
  localparam int STATUS = 'h80;
  localparam int DROPS = 'h81;
  localparam int PARAMS = 'h82;
  localparam int SHARE = 'hA0;
  localparam int OUTSTANDING = 'hC0;

  // REQUEST BUILDERS
  function automatic request_t read_request(int source, int id_low, logic [47:0] addr, bit long_read);
    request_t request;
    request.ticket = new_ticket();
    request.id = {6'(source), 2'(id_low)};
    request.addr = addr;
    request.len = long_read ? 8'd1 : 8'd0;
    request.size = 3'd5;
    request.burst = 2'b01;
    request.resp = OKAY;
    request.mask = 32'd0;
    request.value = 32'd0;
    request.minimum = 1;
    request.maximum = 0;
    return request;
  endfunction

  function automatic request_t config_request(int source, int id_low, logic [11:0] address, bit write, logic [31:0] data);
    request_t request;
    request = read_request(source, id_low, 48'd0, 1'b0);
    request.addr = {3'b000, write, address, data};
    request.burst = 2'b11;
    request.resp = register_response(address, write, data);
    return request;
  endfunction

  // unsupported kinds 0 to 7
  function automatic request_t unsupported_request(int source, int id_low, int variant);
    request_t request;
    request = read_request(source, id_low, line_address(1'b1, 4'h0, 4'h0), 1'b0);
    case (variant)
      0: request.size = 3'd4;
      1: request.len = 8'd2;
      2: request.len = 8'd255;
      3: request.burst = 2'b00;
      4: begin
        request.burst = 2'b10;
        request.len = 8'd1;
      end
      5: request.addr[4:0] = 5'h08;
      6: begin
        request.len = 8'd1;
        request.addr[5] = 1'b1;
      end
      default: begin
        request.burst = 2'b11;
        request.len = 8'd1;
      end
    endcase
    return request;
  endfunction

  `include "chip_checker.sv"
  `include "scoreboard.sv"
  `include "remote_die.sv"
  `include "noc_master.sv"

endpackage
