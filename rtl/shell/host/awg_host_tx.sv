// Transmit framer for responses, echo replies and ARP replies.
module awg_host_tx
  import awg_host_pkg::*;
(
  input  logic        clk_tx,
  input  logic        rst_tx,

  // unit identity, held in clk_ctrl while rst_tx is asserted
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,

  input  logic [79:0] arp_data,      // {requester MAC, requester IPv4}
  input  logic        arp_empty,
  output logic        arp_pop,

  input  logic [33:0] rsp_data,
  input  logic        rsp_empty,
  output logic        rsp_pop,

  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,
  output logic        gmii_tx_er
);

  // IDENTITY
  // The addresses change only while this side is held in reset, so they are
  // taken as held data, with no synchronizer, and kept once the reset ends.
  logic [47:0] mac_tx;
  logic [31:0] ip_tx;
  logic [15:0] port_tx;
  logic [19:0] header_sum_udp, header_sum_echo;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      mac_tx  <= host_mac;
      ip_tx   <= host_ip;
      port_tx <= host_port;
    end
    header_sum_udp  <= 20'h4500 + 20'h4000 + 20'h4011 + {4'b0, ip_tx[31:16]} + {4'b0, ip_tx[15:0]};
    header_sum_echo <= 20'h4500 + 20'h4000 + 20'h4001 + {4'b0, ip_tx[31:16]} + {4'b0, ip_tx[15:0]};
  end

  typedef enum logic [3:0] {IDLE, META, SUM0, SUM1, SUM2, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} tx_state_t;
  tx_state_t state;

  // FRAME FIELDS
  // An echo reply puts its checksum, identifier and sequence in the three
  // header words that follow the UDP source port of a response.
  logic        is_arp, is_echo;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port, payload_len, echo_check, echo_seq;
  logic [1:0]  meta_index;
  logic [15:0] ip_total, field36, field38, field40, ip_checksum;
  logic [19:0] sum_a, sum_b, header_base;
  logic [4:0]  pad_len;         // bytes of padding up to the 60-byte minimum

  logic [1:0]  tag;
  assign tag = rsp_data[33:32];

  // SEGMENT COUNTERS
  // count holds the bytes left in the segment after the current one. Its
  // zero and one flags are registered with it, from the value being loaded.
  logic [10:0] count, count_next;
  logic        count_zero, count_one, zero_next, one_next;
  logic        has_payload, has_pad;
  logic [12:0] payload_load, pad_load;     // segment loads prepared before the frame
  // The header byte is chosen in two registered steps, eight bytes of a
  // group first, for ARP and UDP apart, and then the group and the kind, so
  // header_index runs two bytes ahead. header_pick is its low three bits
  // one-hot, so the first step is an AND-OR of registers.
  logic [5:0]  header_index;
  logic [7:0]  header_pick;
  logic [2:0]  group_late;
  logic [7:0]  header_arp [6];
  logic [7:0]  header_udp [6];
  logic [7:0]  header_next;
  logic [1:0]  lane;
  logic [31:0] pay_word;
  logic        fetch;            // pop a payload word this cycle, set one cycle ahead
  logic        resume;           // a response start was popped in place of a payload word
  logic        fetched, pay_valid, meta_phase;
  logic [31:0] meta_word;
  logic        meta_first, pay_first;   // the header word and the fetched word start a response
  logic        meta_echo;               // the header word is the echo word of a reply

  // Pops depend on registered state only.
  assign arp_pop = !rst_tx && state == IDLE && !arp_empty;
  assign rsp_pop = !rst_tx && !rsp_empty && ((state == META && !meta_phase) || fetch);

  // HEADER BYTES
  function automatic logic [7:0] header_byte(input logic [5:0] f, input logic arp);
    logic [7:0] b;
    logic [1:0] ip_lane;
    b       = 8'h00;
    ip_lane = f[1:0] ^ 2'b10;
    case (f)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: b = peer_mac[47 - 8*f[2:0] -: 8];
      6'd6:  b = mac_tx[47:40];
      6'd7:  b = mac_tx[39:32];
      6'd8:  b = mac_tx[31:24];
      6'd9:  b = mac_tx[23:16];
      6'd10: b = mac_tx[15:8];
      6'd11: b = mac_tx[7:0];
      6'd12: b = 8'h08;
      6'd13: b = arp ? 8'h06 : 8'h00;
      default: ;
    endcase
    if (arp) begin
      case (f)
        6'd15: b = 8'h01;
        6'd16: b = 8'h08;
        6'd18: b = 8'h06;
        6'd19: b = 8'h04;
        6'd21: b = 8'h02;
        6'd22: b = mac_tx[47:40];
        6'd23: b = mac_tx[39:32];
        6'd24: b = mac_tx[31:24];
        6'd25: b = mac_tx[23:16];
        6'd26: b = mac_tx[15:8];
        6'd27: b = mac_tx[7:0];
        6'd28: b = ip_tx[31:24];
        6'd29: b = ip_tx[23:16];
        6'd30: b = ip_tx[15:8];
        6'd31: b = ip_tx[7:0];
        6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37: b = peer_mac[47 - 8*(f - 6'd32) -: 8];
        6'd38, 6'd39, 6'd40, 6'd41: b = peer_ip[31 - 8*ip_lane -: 8];
        default: ;
      endcase
    end else begin
      case (f)
        6'd14: b = 8'h45;
        6'd16: b = ip_total[15:8];
        6'd17: b = ip_total[7:0];
        6'd20: b = 8'h40;
        6'd22: b = 8'd64;
        6'd23: b = is_echo ? 8'd1 : 8'd17;
        6'd24: b = ip_checksum[15:8];
        6'd25: b = ip_checksum[7:0];
        6'd26: b = ip_tx[31:24];
        6'd27: b = ip_tx[23:16];
        6'd28: b = ip_tx[15:8];
        6'd29: b = ip_tx[7:0];
        6'd30, 6'd31, 6'd32, 6'd33: b = peer_ip[31 - 8*ip_lane -: 8];
        6'd34: b = is_echo ? 8'h00 : port_tx[15:8];
        6'd35: b = is_echo ? 8'h00 : port_tx[7:0];
        6'd36: b = field36[15:8];
        6'd37: b = field36[7:0];
        6'd38: b = field38[15:8];
        6'd39: b = field38[7:0];
        6'd40: b = field40[15:8];
        6'd41: b = field40[7:0];
        default: ;
      endcase
    end
    return b;
  endfunction

  function automatic logic [7:0] picked_byte(input logic [2:0] group, input logic [7:0] pick, input logic arp);
    logic [7:0] b;
    b = '0;
    for (int k = 0; k < 8; k++)
      if (pick[k]) b |= header_byte({group, 3'(k)}, arp);
    return b;
  endfunction

  // SEGMENT LENGTHS
  function automatic logic [12:0] load(input logic [10:0] value);
    return {value == 11'd1, value == 11'd2, value - 11'd1};
  endfunction

  // The load of the segment after the current one is kept in a register,
  // set when the current one is loaded, so the count has a three-way choice
  // and no state decode in front of it. Payload and padding can be a
  // single byte long, so it cannot wait for the segment to start.
  logic        counting;
  logic [12:0] segment_next;

  assign counting = state inside {PREAMBLE, HEADER, PAYLOAD, PAD, FCS};

  always_comb begin
    if (!counting)
      {zero_next, one_next, count_next} = load(11'd8);
    else if (count_zero)
      {zero_next, one_next, count_next} = segment_next;
    else
      {zero_next, one_next, count_next} = {count_one, count == 11'd2, count - 11'd1};
  end

  always_ff @(posedge clk_tx) begin
    count        <= count_next;
    count_zero   <= zero_next;
    count_one    <= one_next;
    has_payload  <= payload_len != 0;
    has_pad      <= pad_len != 0;
    payload_load <= load(payload_len[10:0]);
    pad_load     <= load(11'(pad_len));

    if (!counting)
      segment_next <= load(11'd42);
    else if (count_zero)
      case (state)
        PREAMBLE: segment_next <= has_payload ? payload_load : pad_load;
        HEADER:   segment_next <= has_payload && has_pad ? pad_load : load(11'd4);
        default:  segment_next <= load(11'd4);
      endcase
  end

  // STAGE 1: BYTE SELECTION
  logic       s1_valid, s1_error, s1_data, s1_first;
  logic [2:0] s1_fcs;           // position within the FCS from 1, 0 outside
  logic [7:0] s1_byte;
  logic [3:0] gap_count;

  always_ff @(posedge clk_tx) begin
    for (int g = 0; g < 6; g++) begin
      header_arp[g] <= picked_byte(3'(g), header_pick, 1'b1);
      header_udp[g] <= picked_byte(3'(g), header_pick, 1'b0);
    end
    group_late        <= header_index[5:3];
    header_next       <= is_arp ? header_arp[group_late] : header_udp[group_late];
    s1_valid <= 1'b0;
    s1_error <= 1'b0;
    s1_data  <= 1'b0;
    s1_first <= 1'b0;
    s1_fcs   <= '0;
    fetch    <= 1'b0;

    if (rst_tx) begin
      state   <= IDLE;
      resume  <= 1'b0;
      fetched <= 1'b0;
      s1_byte <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          if (!arp_empty) begin
            is_arp      <= 1'b1;
            peer_mac    <= arp_data[79:32];
            peer_ip     <= arp_data[31:0];
            payload_len <= '0;
            pad_len     <= 5'd18;
            state       <= PREAMBLE;
          end else if (!rsp_empty) begin
            is_arp     <= 1'b0;
            meta_index <= 2'd0;
            meta_phase <= 1'b0;
            gap_count  <= '0;
            state      <= META;
          end
        end

        // Header words are taken on one cycle and used on the next. Words
        // ahead of a response start are left from a cut response. A start
        // without the rest of its header gives way after 16 idle cycles so
        // that ARP replies are not held up.
        META:
          if (!meta_phase) begin
            if (rsp_empty) begin
              gap_count <= gap_count + 4'd1;
              if (meta_index == 0 || gap_count == 4'd15) state <= IDLE;
            end else begin
              gap_count  <= '0;
              meta_word  <= rsp_data[31:0];
              meta_first <= tag == TAG_FIRST;
              meta_echo  <= tag == TAG_ECHO;
              meta_phase <= 1'b1;
            end
          end else begin
            meta_phase <= 1'b0;
            meta_index <= meta_index + 2'd1;
            case (meta_index)
              2'd0: if (!meta_first) meta_index <= 2'd0;
              // the echo word of an echo reply comes between its first two
              2'd1:
                if (meta_echo) begin
                  is_echo                <= 1'b1;
                  {echo_check, echo_seq} <= meta_word[31:0];
                  meta_index             <= 2'd1;
                end else begin
                  peer_ip <= meta_word[31:0];
                end
              2'd2: peer_mac[47:16] <= meta_word[31:0];
              2'd3: begin
                peer_mac[15:0] <= meta_word[31:16];
                state          <= SUM0;
              end
              default: ;
            endcase
            // a new response start means the one in progress was cut short
            if (meta_first) begin
              is_echo     <= 1'b0;
              peer_port   <= meta_word[31:16];
              payload_len <= meta_word[15:0];
              meta_index  <= 2'd1;
              state       <= META;
            end
          end

        SUM0: begin
          ip_total    <= payload_len + 16'd28;
          field36     <= is_echo ? echo_check : peer_port;
          field38     <= is_echo ? peer_port : payload_len + 16'd8;
          field40     <= is_echo ? echo_seq : 16'h0;
          header_base <= is_echo ? header_sum_echo : header_sum_udp;
          sum_b       <= {4'b0, peer_ip[31:16]} + {4'b0, peer_ip[15:0]};
          pad_len     <= payload_len < 16'd18 ? 5'(18 - payload_len[4:0]) : 5'd0;
          state       <= SUM1;
        end

        SUM1: begin
          sum_a <= header_base + {4'b0, ip_total} + sum_b;
          state <= SUM2;
        end

        SUM2: begin
          ip_checksum <= ~fold16({6'b0, sum_a});
          state       <= PREAMBLE;
        end

        PREAMBLE: begin
          s1_valid     <= 1'b1;
          s1_byte      <= count_zero ? 8'hD5 : 8'h55;
          header_index <= count_one ? 6'd1 : count_zero ? 6'd2 : 6'd0;
          header_pick  <= count_one ? 8'b0000_0010 : count_zero ? 8'b0000_0100 : 8'b0000_0001;
          if (count_zero) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          s1_valid     <= 1'b1;
          s1_data      <= 1'b1;
          s1_first     <= count == 11'd41;
          s1_byte      <= header_next;
          header_index <= header_index + 6'd1;
          header_pick  <= {header_pick[6:0], header_pick[7]};
          fetch        <= count_one && has_payload;
          if (count_zero) begin
            lane <= '0;
            if (has_payload) begin
              state <= PAYLOAD;
            end else begin
              state <= PAD;
            end
          end
        end

        PAYLOAD: begin
          s1_valid <= 1'b1;
          s1_data  <= 1'b1;
          s1_byte  <= pay_word[31 - 8*lane -: 8];
          lane     <= lane + 2'd1;
          fetch    <= lane == 2'd2 && count[10:1] != 0;
          if (count_zero) begin
            if (has_pad) begin
              state <= PAD;
            end else begin
              state <= FCS;
            end
          end
        end

        PAD: begin
          s1_valid <= 1'b1;
          s1_data  <= 1'b1;
          s1_byte  <= 8'h00;
          if (count_zero) begin
            state <= FCS;
          end
        end

        FCS: begin
          s1_valid <= 1'b1;
          s1_fcs   <= 3'd4 - 3'(count[1:0]);
          if (count_zero) begin
            gap_count <= '0;
            state     <= GAP;
          end
        end

        GAP: begin
          gap_count <= gap_count + 4'd1;
          if (gap_count == 4'(IFG_BYTES - 2)) begin
            resume     <= 1'b0;
            gap_count  <= '0;
            meta_phase <= 1'b0;
            state      <= resume ? META : IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // Underrun or a cut response ends the frame with an error byte, one
      // byte after the fetch. The pop does not wait for the tag, so a
      // response start taken here is kept.
      fetched <= fetch;
      if (fetch) begin
        pay_word  <= rsp_data[31:0];
        pay_first <= tag == TAG_FIRST;
        pay_valid <= !rsp_empty;
      end
      if (fetched && (!pay_valid || pay_first)) begin
        s1_valid  <= 1'b1;
        s1_error  <= 1'b1;
        fetch     <= 1'b0;
        gap_count <= '0;
        state     <= GAP;
        if (pay_valid) begin
          resume      <= 1'b1;
          is_echo     <= 1'b0;
          peer_port   <= pay_word[31:16];
          payload_len <= pay_word[15:0];
          meta_index  <= 2'd1;
        end
      end
    end
  end

  // STAGE 2: CRC AND OUTPUT
  logic [31:0] crc, crc_in;
  assign crc_in = s1_first ? 32'hFFFFFFFF : crc;

  always_ff @(posedge clk_tx) begin
    if (s1_data) crc <= crc32_byte(crc_in, s1_byte);

    if (rst_tx) begin
      gmii_tx_en <= 1'b0;
      gmii_tx_er <= 1'b0;
      gmii_txd   <= '0;
    end else begin
      gmii_tx_en <= s1_valid;
      gmii_tx_er <= s1_error;
      case (s1_fcs)
        3'd1:    gmii_txd <= ~crc[7:0];
        3'd2:    gmii_txd <= ~crc[15:8];
        3'd3:    gmii_txd <= ~crc[23:16];
        3'd4:    gmii_txd <= ~crc[31:24];
        default: gmii_txd <= s1_byte;
      endcase
    end
  end

endmodule
