package rrl_model_pkg;

  typedef logic [7:0] octets_t[$];

  // register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONFIG      = 16'h0001;
  localparam logic [15:0] REG_STATUS      = 16'h0002;
  localparam logic [15:0] REG_MS_COUNT    = 16'h0003;
  localparam logic [15:0] REG_ANSWER_TTL  = 16'h0004;
  localparam logic [15:0] REG_RECEIVED    = 16'h0008;
  localparam logic [15:0] REG_FORWARDED   = 16'h0009;
  localparam logic [15:0] REG_ANSWERED    = 16'h000A;
  localparam logic [15:0] REG_TRUNCATED   = 16'h000B;
  localparam logic [15:0] REG_DROPPED     = 16'h000C;
  localparam logic [15:0] REG_OVER_LIMIT  = 16'h000D;
  localparam logic [15:0] REG_RATE_CLASS  = 16'h0010;
  localparam logic [15:0] REG_SINKHOLE_V4 = 16'h0020;
  localparam logic [15:0] REG_SINKHOLE_V6 = 16'h0040;
  localparam logic [15:0] REG_BUCKET      = 16'h1000;
  localparam logic [15:0] REG_POLICY      = 16'h2000;

  localparam logic [31:0] ID_VALUE        = 32'h52524C01;
  localparam logic [31:0] TTL_RESET       = 32'h0000003C;

  localparam int STATUS_NAME_TOO_LONG  = 0;
  localparam int STATUS_MALFORMED      = 1;
  localparam int STATUS_FRAME_LENGTH   = 2;
  localparam int STATUS_START_OF_FRAME = 3;
  localparam int STATUS_LABEL_TYPE     = 4;

  localparam int COUNT_RECEIVED   = 0;
  localparam int COUNT_FORWARDED  = 1;
  localparam int COUNT_ANSWERED   = 2;
  localparam int COUNT_TRUNCATED  = 3;
  localparam int COUNT_DROPPED    = 4;
  localparam int COUNT_OVER_LIMIT = 5;

  localparam int ACTION_RATE_LIMIT = 0;
  localparam int ACTION_ALLOW      = 1;
  localparam int ACTION_DROP       = 2;
  localparam int ACTION_SINKHOLE   = 3;

  localparam int MAX_BEATS = 16;

  typedef enum int {
    FRAME_OK,
    FRAME_LENGTH,
    FRAME_CUT
  } frame_error_e;

  typedef enum int {
    WALK_OK,
    WALK_NAME_TOO_LONG,
    WALK_MALFORMED,
    WALK_LABEL_TYPE
  } walk_status_e;

  typedef enum int {
    VERDICT_FORWARD,
    VERDICT_DROP,
    VERDICT_TRUNCATED,
    VERDICT_ANSWER_A,
    VERDICT_ANSWER_AAAA,
    VERDICT_ANSWER_NODATA
  } verdict_e;

  typedef struct {
    walk_status_e status;
    int           name_start;
    int           name_length;
    int           question_end;
    logic [15:0]  qtype;
    logic [15:0]  qclass;
    logic [31:0]  name_crc;
    logic [31:0]  bucket_crc;
    logic [39:0]  fingerprint;
  } walk_t;

  // package functions carry no_inline_task, because Verilator otherwise copies each into every caller and the bench takes minutes to build

  // crc-32c, reflected, caller supplies the initial value
  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[0])
        value = (value >> 1) ^ 32'h82F63B78;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32c(octets_t data, logic [31:0] init);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = init;
    foreach (data[i])
      crc = crc32c_byte(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [7:0] fold_byte(logic [7:0] value);
    /*verilator no_inline_task*/
    if (value >= 8'h41 && value <= 8'h5A)
      return value + 8'h20;
    return value;
  endfunction

  function automatic logic [15:0] get16(const ref octets_t data, input int position);
    /*verilator no_inline_task*/
    return {data[position], data[position + 1]};
  endfunction

  function automatic void put16(ref octets_t data, input int position, input logic [15:0] value);
    /*verilator no_inline_task*/
    data[position]     = value[15:8];
    data[position + 1] = value[7:0];
  endfunction

  // ones' complement sum over bytes, odd length padded with zero
  function automatic logic [31:0] ones_sum(const ref octets_t data, input int first, input int count, input logic [31:0] sum);
    /*verilator no_inline_task*/
    logic [31:0] total;
    total = sum;
    for (int i = 0; i < count; i += 2) begin
      if (i + 1 < count)
        total += {16'h0, data[first + i], data[first + i + 1]};
      else
        total += {16'h0, data[first + i], 8'h00};
      total = {16'h0, total[15:0]} + {16'h0, total[31:16]};
    end
    return total;
  endfunction

  function automatic logic [15:0] fold_sum(logic [31:0] sum);
    /*verilator no_inline_task*/
    logic [31:0] total;
    total = sum;
    while (total[31:16] != 0)
      total = {16'h0, total[15:0]} + {16'h0, total[31:16]};
    return total[15:0];
  endfunction

  // wire-format name alone, terminating zero included
  function automatic logic [31:0] name_crc_of(octets_t name);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    int next_length;
    crc = 32'h0;
    next_length = 0;
    foreach (name[i]) begin
      if (i == next_length) begin
        crc = crc32c_byte(crc, name[i]);
        next_length = i + 1 + int'(name[i]);
      end else begin
        crc = crc32c_byte(crc, fold_byte(name[i]));
      end
    end
    return crc;
  endfunction

  function automatic logic [39:0] name_fingerprint(octets_t name);
    /*verilator no_inline_task*/
    int length;
    length = name.size();
    return {length[7:0], name_crc_of(name)};
  endfunction

  function automatic logic [31:0] bucket_crc_of(logic [31:0] name_crc, logic [127:0] client, bit ipv6);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = name_crc;
    if (ipv6) begin
      for (int octet = 0; octet < 7; octet++)
        crc = crc32c_byte(crc, client[127 - 8 * octet -: 8]);
    end else begin
      for (int octet = 0; octet < 3; octet++)
        crc = crc32c_byte(crc, client[31 - 8 * octet -: 8]);
    end
    return crc;
  endfunction

  function automatic int ethernet_length(logic [168:0] tuser);
    /*verilator no_inline_task*/
    int offset;
    offset = int'(tuser[167:161]);
    return tuser[160] ? offset - 48 : offset - 28;
  endfunction

  // question walk of a whole frame
  function automatic walk_t walk_question(const ref octets_t frame, input logic [168:0] tuser, input bit label_type_check);
    /*verilator no_inline_task*/
    walk_t result;
    int position;
    int name_end;
    int length;
    octets_t folded;
    logic [31:0] crc;

    result.status = WALK_OK;
    result.name_start = int'(tuser[167:161]) + 12;
    result.name_length = 0;
    result.question_end = 0;
    result.qtype = '0;
    result.qclass = '0;
    result.name_crc = '0;
    result.bucket_crc = '0;
    result.fingerprint = '0;
    length = frame.size();
    position = result.name_start;
    name_end = -1;

    while (name_end < 0) begin
      if (position >= result.name_start + 255) begin
        result.status = WALK_NAME_TOO_LONG;
        return result;
      end
      if (position >= length) begin
        result.status = WALK_MALFORMED;
        return result;
      end
      if (label_type_check && frame[position][7:6] != 2'b00) begin
        result.status = WALK_LABEL_TYPE;
        return result;
      end
      if (frame[position] == 8'h00)
        name_end = position;
      else
        position = position + 1 + int'(frame[position]);
    end

    result.name_length = name_end - result.name_start + 1;
    result.question_end = name_end + 5;
    if (result.question_end > length) begin
      result.status = WALK_MALFORMED;
      return result;
    end
    result.qtype = get16(frame, name_end + 1);
    result.qclass = get16(frame, name_end + 3);

    // fold label content only
    position = result.name_start;
    for (int i = result.name_start; i <= name_end; i++) begin
      if (i == position) begin
        folded.push_back(frame[i]);
        position = i + 1 + int'(frame[i]);
      end else begin
        folded.push_back(fold_byte(frame[i]));
      end
    end
    result.name_crc = crc32c(folded, 32'h0);

    crc = result.name_crc;
    if (tuser[160]) begin
      for (int octet = 0; octet < 7; octet++)
        crc = crc32c_byte(crc, tuser[127 - 8 * octet -: 8]);
    end else begin
      for (int octet = 0; octet < 3; octet++)
        crc = crc32c_byte(crc, tuser[31 - 8 * octet -: 8]);
    end
    result.bucket_crc = crc;
    result.fingerprint = {result.name_length[7:0], result.name_crc};
    return result;
  endfunction

  // one frame as the ingress assembled it
  class rrl_query;
    octets_t      bytes;
    logic [168:0] tuser;
    int           beats;
    frame_error_e frame_error;
    walk_t        walk;
  endclass

  class rrl_decision;
    verdict_e     verdict;
    bit           over_limit;
    bit           bucket_written;
    int           action;
    int           rate_class;
    int           sinkhole_index;
    int           bucket_index;
    octets_t      output_bytes;
  endclass

  // truncated and sinkhole responses built from the query bytes
  function automatic octets_t build_response(rrl_query query, verdict_e verdict, logic [31:0] v4_address,
                                             logic [127:0] v6_address, logic [31:0] ttl);
    /*verilator no_inline_task*/
    octets_t frame;
    octets_t source;
    octets_t record;
    int eth;
    int ip;
    int udp;
    int dns;
    int dns_length;
    int udp_length;
    bit ipv6;
    logic [31:0] sum;
    logic [15:0] checksum;

    source = query.bytes;
    ipv6 = query.tuser[160];
    dns = int'(query.tuser[167:161]);
    eth = ethernet_length(query.tuser);
    ip = eth;
    udp = ipv6 ? ip + 40 : ip + 20;

    for (int i = 0; i < query.walk.question_end; i++)
      frame.push_back(source[i]);

    // answer record
    if (verdict == VERDICT_ANSWER_A || verdict == VERDICT_ANSWER_AAAA) begin
      record = '{8'hC0, 8'h0C, 8'h00, 8'h01, 8'h00, 8'h01, ttl[31:24], ttl[23:16], ttl[15:8], ttl[7:0]};
      if (verdict == VERDICT_ANSWER_A) begin
        record.push_back(8'h00);
        record.push_back(8'h04);
        for (int octet = 0; octet < 4; octet++)
          record.push_back(v4_address[31 - 8 * octet -: 8]);
      end else begin
        record[3] = 8'h1C;
        record.push_back(8'h00);
        record.push_back(8'h10);
        for (int octet = 0; octet < 16; octet++)
          record.push_back(v6_address[127 - 8 * octet -: 8]);
      end
      foreach (record[i])
        frame.push_back(record[i]);
    end
    dns_length = frame.size() - dns;
    udp_length = 8 + dns_length;

    // ethernet addresses swapped
    for (int i = 0; i < 6; i++) begin
      frame[i] = source[6 + i];
      frame[6 + i] = source[i];
    end

    // ip header
    if (ipv6) begin
      put16(frame, ip + 4, udp_length[15:0]);
      frame[ip + 6] = 8'd17;
      frame[ip + 7] = 8'd64;
      for (int i = 0; i < 16; i++) begin
        frame[ip + 8 + i] = source[ip + 24 + i];
        frame[ip + 24 + i] = source[ip + 8 + i];
      end
    end else begin
      put16(frame, ip + 2, 16'(28 + dns_length));
      frame[ip + 8] = 8'd64;
      frame[ip + 9] = 8'd17;
      put16(frame, ip + 10, 16'h0);
      for (int i = 0; i < 4; i++) begin
        frame[ip + 12 + i] = source[ip + 16 + i];
        frame[ip + 16 + i] = source[ip + 12 + i];
      end
      put16(frame, ip + 10, ~fold_sum(ones_sum(frame, ip, 20, 32'h0)));
    end

    // udp header
    put16(frame, udp, get16(source, udp + 2));
    put16(frame, udp + 2, get16(source, udp));
    put16(frame, udp + 4, udp_length[15:0]);
    put16(frame, udp + 6, 16'h0);

    // dns header
    frame[dns + 2] = 8'h80 | (source[dns + 2] & 8'h78) | (source[dns + 2] & 8'h01);
    if (verdict == VERDICT_TRUNCATED)
      frame[dns + 2] = frame[dns + 2] | 8'h02;
    else
      frame[dns + 2] = frame[dns + 2] | 8'h04;
    frame[dns + 3] = source[dns + 3] & 8'h10;
    put16(frame, dns + 4, 16'd1);
    put16(frame, dns + 6, (verdict == VERDICT_ANSWER_A || verdict == VERDICT_ANSWER_AAAA) ? 16'd1 : 16'd0);
    put16(frame, dns + 8, 16'd0);
    put16(frame, dns + 10, 16'd0);

    // udp checksum over the pseudo-header
    if (ipv6) begin
      sum = ones_sum(frame, ip + 8, 32, 32'h0);
      sum = sum + 32'(udp_length) + 32'd17;
    end else begin
      sum = ones_sum(frame, ip + 12, 8, 32'h0);
      sum = sum + 32'(udp_length) + 32'd17;
    end
    sum = ones_sum(frame, udp, udp_length, sum);
    checksum = ~fold_sum(sum);
    if (checksum == 16'h0)
      checksum = 16'hFFFF;
    put16(frame, udp + 6, checksum);
    return frame;
  endfunction

  class rrl_model;
    logic [63:0]  bucket_mem [8][256];
    logic [63:0]  policy_mem [2][256];
    logic [2:0]   default_class;
    logic [4:0]   status;
    logic [10:0]  ms_count;
    logic [31:0]  answer_ttl;
    logic [31:0]  counters [6];
    logic [13:0]  rate_class [8];
    logic [31:0]  sinkhole_v4 [8];
    logic [127:0] sinkhole_v6 [8];
    logic [95:0]  v6_shadow;
    bit           slip;
    logic [10:0]  sweep_ptr;
    bit           label_type_check;

    bit           frame_open;
    rrl_query     open_frame;

    function new();
      label_type_check = 1'b0;
      reset();
    endfunction

    // clk domain reset followed by the table init
    function void reset();
      foreach (bucket_mem[bank, word])
        bucket_mem[bank][word] = '0;
      foreach (policy_mem[way, index])
        policy_mem[way][index] = '0;
      default_class = '0;
      status = '0;
      ms_count = '0;
      answer_ttl = TTL_RESET;
      foreach (counters[i])
        counters[i] = '0;
      foreach (rate_class[i])
        rate_class[i] = '0;
      foreach (sinkhole_v4[i])
        sinkhole_v4[i] = '0;
      foreach (sinkhole_v6[i])
        sinkhole_v6[i] = '0;
      v6_shadow = '0;
      slip = 1'b0;
      sweep_ptr = '0;
      frame_open = 1'b0;
      open_frame = null;
    endfunction

    function rrl_model copy();
      rrl_model other;
      other = new();
      other.bucket_mem = bucket_mem;
      other.policy_mem = policy_mem;
      other.default_class = default_class;
      other.status = status;
      other.ms_count = ms_count;
      other.answer_ttl = answer_ttl;
      other.counters = counters;
      other.rate_class = rate_class;
      other.sinkhole_v4 = sinkhole_v4;
      other.sinkhole_v6 = sinkhole_v6;
      other.v6_shadow = v6_shadow;
      other.slip = slip;
      other.sweep_ptr = sweep_ptr;
      other.label_type_check = label_type_check;
      other.frame_open = frame_open;
      other.open_frame = open_frame;
      return other;
    endfunction

    function logic [31:0] get_bucket(int index);
      logic [63:0] word;
      word = bucket_mem[index[2:0]][index[10:3]];
      return index[11] ? word[63:32] : word[31:0];
    endfunction

    function void set_bucket(int index, logic [31:0] value);
      if (index[11])
        bucket_mem[index[2:0]][index[10:3]][63:32] = value;
      else
        bucket_mem[index[2:0]][index[10:3]][31:0] = value;
    endfunction

    // tick accepted outside reset and init
    function void tick();
      ms_count = ms_count + 11'd1;
      sweep_visit();
      sweep_visit();
    endfunction

    function void sweep_visit();
      logic [63:0] word;
      logic [31:0] half;
      logic [10:0] elapsed;
      word = bucket_mem[sweep_ptr[2:0]][sweep_ptr[10:3]];
      for (int h = 0; h < 2; h++) begin
        half = word[32 * h +: 32];
        elapsed = ms_count - half[10:0];
        if (half[31] && !half[30] && elapsed >= 11'd1024)
          word[32 * h + 30] = 1'b1;
      end
      bucket_mem[sweep_ptr[2:0]][sweep_ptr[10:3]] = word;
      sweep_ptr = sweep_ptr + 11'd1;
    endfunction

    function bit is_table_address(logic [15:0] address);
      return address >= REG_BUCKET && address < REG_POLICY + 16'h0400;
    endfunction

    function logic [31:0] reg_read(logic [15:0] address);
      int index;
      if (address == REG_ID)
        return ID_VALUE;
      if (address == REG_CONFIG)
        return {29'h0, default_class};
      if (address == REG_STATUS)
        return {27'h0, label_type_check ? status[4] : 1'b0, status[3:0]};
      if (address == REG_MS_COUNT)
        return {21'h0, ms_count};
      if (address == REG_ANSWER_TTL)
        return answer_ttl;
      if (address >= REG_RECEIVED && address <= REG_OVER_LIMIT)
        return counters[3'(address - REG_RECEIVED)];
      if (address >= REG_RATE_CLASS && address < REG_RATE_CLASS + 8)
        return {18'h0, rate_class[address[2:0]]};
      if (address >= REG_SINKHOLE_V4 && address < REG_SINKHOLE_V4 + 8)
        return sinkhole_v4[address[2:0]];
      if (address >= REG_SINKHOLE_V6 && address < REG_SINKHOLE_V6 + 32)
        return sinkhole_v6[address[4:2]][127 - 32 * address[1:0] -: 32];
      if (address >= REG_BUCKET && address < REG_POLICY)
        return get_bucket(int'(address[11:0]));
      if (address >= REG_POLICY && address < REG_POLICY + 16'h0400) begin
        index = int'(address[9:1]);
        return policy_mem[index / 256][index % 256][32 * address[0] +: 32];
      end
      return '0;
    endfunction

    function void reg_write(logic [15:0] address, logic [31:0] data);
      int index;
      if (address == REG_CONFIG)
        default_class = data[2:0];
      else if (address == REG_STATUS)
        status = status & ~data[4:0];
      else if (address == REG_ANSWER_TTL)
        answer_ttl = data;
      else if (address >= REG_RECEIVED && address <= REG_OVER_LIMIT)
        counters[3'(address - REG_RECEIVED)] = '0;
      else if (address >= REG_RATE_CLASS && address < REG_RATE_CLASS + 8)
        rate_class[address[2:0]] = {data[13:8], data[7:4], 1'b0, data[2:0]};
      else if (address >= REG_SINKHOLE_V4 && address < REG_SINKHOLE_V4 + 8)
        sinkhole_v4[address[2:0]] = data;
      else if (address >= REG_SINKHOLE_V6 && address < REG_SINKHOLE_V6 + 32) begin
        case (address[1:0])
          2'd0: v6_shadow[95:64] = data;
          2'd1: v6_shadow[63:32] = data;
          2'd2: v6_shadow[31:0] = data;
          default: sinkhole_v6[address[4:2]] = {v6_shadow, data};
        endcase
      end else if (address >= REG_BUCKET && address < REG_POLICY)
        set_bucket(int'(address[11:0]), data);
      else if (address >= REG_POLICY && address < REG_POLICY + 16'h0400) begin
        index = int'(address[9:1]);
        policy_mem[index / 256][index % 256][32 * address[0] +: 32] = data;
      end
    endfunction

    function void count(int counter_index);
      counters[counter_index] = counters[counter_index] + 32'd1;
    endfunction

    function rrl_query finish_frame(bit cut);
      rrl_query query;
      octets_t frame_bytes;
      query = open_frame;
      frame_open = 1'b0;
      open_frame = null;
      if (cut)
        query.frame_error = FRAME_CUT;
      else if (query.beats < 2 || query.beats > MAX_BEATS)
        query.frame_error = FRAME_LENGTH;
      else
        query.frame_error = FRAME_OK;
      frame_bytes = query.bytes;
      query.walk = walk_question(frame_bytes, query.tuser, label_type_check);
      return query;
    endfunction

    // one accepted ingress beat, returns the frames it completes
    function void accept_beat(input logic [255:0] tdata, input logic [31:0] tkeep, input bit tlast,
                              input logic [168:0] tuser, ref rrl_query done[$]);
      if (tuser[168]) begin
        if (frame_open) begin
          status[STATUS_START_OF_FRAME] = 1'b1;
          done.push_back(finish_frame(1'b1));
        end
        open_frame = new();
        open_frame.tuser = tuser;
        open_frame.beats = 0;
        frame_open = 1'b1;
      end else if (!frame_open) begin
        status[STATUS_START_OF_FRAME] = 1'b1;
        return;
      end
      open_frame.beats++;
      if (open_frame.beats <= MAX_BEATS) begin
        for (int lane = 0; lane < 32; lane++)
          if (tkeep[lane])
            open_frame.bytes.push_back(tdata[8 * lane +: 8]);
      end
      if (tlast)
        done.push_back(finish_frame(1'b0));
    endfunction

    // lookup, bucket update and response of one query; now is the count of its L2 cycle
    function rrl_decision decide(rrl_query query, logic [10:0] now);
      rrl_decision result;
      logic [63:0] entry [2];
      logic [63:0] hit_entry;
      bit hit;
      logic [31:0] bucket;
      logic [13:0] class_bits;
      logic [10:0] elapsed;
      longint refill;
      longint cap;
      longint tokens;
      bit pass;

      result = new();
      result.over_limit = 1'b0;
      result.bucket_written = 1'b0;
      result.action = -1;
      result.rate_class = -1;
      result.sinkhole_index = -1;
      result.bucket_index = -1;
      result.verdict = VERDICT_DROP;
      count(COUNT_RECEIVED);

      // frame and walker errors
      // a frame cut by a new start of frame is malformed and also reports the stray start
      if (query.frame_error == FRAME_CUT) begin
        status[STATUS_MALFORMED] = 1'b1;
        count(COUNT_DROPPED);
        return result;
      end
      if (query.frame_error == FRAME_LENGTH) begin
        status[STATUS_FRAME_LENGTH] = 1'b1;
        count(COUNT_DROPPED);
        return result;
      end
      if (query.walk.status != WALK_OK) begin
        case (query.walk.status)
          WALK_NAME_TOO_LONG: status[STATUS_NAME_TOO_LONG] = 1'b1;
          WALK_MALFORMED:     status[STATUS_MALFORMED] = 1'b1;
          default:            status[STATUS_LABEL_TYPE] = 1'b1;
        endcase
        count(COUNT_DROPPED);
        return result;
      end

      // policy lookup
      entry[0] = policy_mem[0][query.walk.fingerprint[7:0]];
      entry[1] = policy_mem[1][query.walk.fingerprint[15:8]];
      hit = 1'b0;
      hit_entry = '0;
      for (int way = 1; way >= 0; way--) begin
        if (entry[way][63] && entry[way][39:0] == query.walk.fingerprint) begin
          hit = 1'b1;
          hit_entry = entry[way];
        end
      end
      if (hit) begin
        result.action = int'(hit_entry[41:40]);
        result.rate_class = int'(hit_entry[44:42]);
        result.sinkhole_index = int'(hit_entry[47:45]);
      end else begin
        result.action = ACTION_RATE_LIMIT;
        result.rate_class = int'(default_class);
        result.sinkhole_index = 0;
      end

      if (result.action == ACTION_ALLOW) begin
        result.verdict = VERDICT_FORWARD;
        count(COUNT_FORWARDED);
        result.output_bytes = query.bytes;
        return result;
      end
      if (result.action == ACTION_DROP) begin
        count(COUNT_DROPPED);
        return result;
      end

      // bucket refill and debit
      result.bucket_index = int'(query.walk.bucket_crc[11:0]);
      bucket = get_bucket(result.bucket_index);
      class_bits = rate_class[result.rate_class];
      cap = longint'(class_bits[13:8]) << 8;
      elapsed = now - bucket[10:0];
      refill = (longint'(elapsed) * longint'(class_bits[2:0])) << class_bits[7:4];
      if (!bucket[31] || bucket[30])
        tokens = cap;
      else begin
        tokens = longint'(bucket[24:11]) + refill;
        if (tokens > cap)
          tokens = cap;
      end
      pass = tokens >= 256;
      if (pass)
        tokens = tokens - 256;
      set_bucket(result.bucket_index, {1'b1, 1'b0, query.walk.bucket_crc[16:12], tokens[13:0], now});
      result.bucket_written = 1'b1;

      if (pass) begin
        if (result.action == ACTION_RATE_LIMIT) begin
          result.verdict = VERDICT_FORWARD;
          count(COUNT_FORWARDED);
          result.output_bytes = query.bytes;
        end else begin
          if (query.walk.qclass == 16'd1 && query.walk.qtype == 16'd1)
            result.verdict = VERDICT_ANSWER_A;
          else if (query.walk.qclass == 16'd1 && query.walk.qtype == 16'd28)
            result.verdict = VERDICT_ANSWER_AAAA;
          else
            result.verdict = VERDICT_ANSWER_NODATA;
          count(COUNT_ANSWERED);
          result.output_bytes = build_response(query, result.verdict, sinkhole_v4[result.sinkhole_index],
                                               sinkhole_v6[result.sinkhole_index], answer_ttl);
        end
        return result;
      end

      // over limit: slip alternates drop and truncation
      result.over_limit = 1'b1;
      count(COUNT_OVER_LIMIT);
      if (!slip) begin
        slip = 1'b1;
        count(COUNT_DROPPED);
        result.verdict = VERDICT_DROP;
      end else begin
        slip = 1'b0;
        count(COUNT_TRUNCATED);
        result.verdict = VERDICT_TRUNCATED;
        result.output_bytes = build_response(query, VERDICT_TRUNCATED, '0, '0, answer_ttl);
      end
      return result;
    endfunction

  endclass

endpackage
