// Receive MAC and ARP, IPv4, UDP and ICMP echo filter for the host port.
module awg_host_rx
  import awg_host_pkg::*;
(
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        por_rx,

  // unit identity, held in clk_ctrl while rst_rx is asserted
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,

  input  logic [7:0]  gmii_rxd,
  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,

  // request and echo words towards clk_ctrl
  output logic        fifo_wr_en,
  output logic [34:0] fifo_wr_data,  // {echo, tag, word}
  input  logic        fifo_wr_full,

  // ARP requests towards clk_tx
  output logic        arp_wr_en,
  output logic [79:0] arp_wr_data,   // {sender MAC, sender IPv4}
  input  logic        arp_wr_full,

  // frame outcomes, Gray coded
  output logic [7:0]  answered_gray,
  output logic [7:0]  dropped_gray,   // errored frames and frames that met a full FIFO
  output logic [7:0]  other_gray      // frames for other hosts and services
);

  // IDENTITY
  // The addresses change only while this side is held in reset, so they are
  // taken as held data, with no synchronizer, and kept once the reset ends.
  logic [47:0] mac_rx;
  logic [31:0] ip_rx;
  logic [15:0] port_rx;

  always_ff @(posedge clk_rx)
    if (rst_rx) begin
      mac_rx  <= host_mac;
      ip_rx   <= host_ip;
      port_rx <= host_port;
    end

  function automatic logic [7:0] mac_byte(input logic [2:0] index);
    return mac_rx[47 - 8*index -: 8];
  endfunction

  function automatic logic [7:0] ip_byte(input logic [1:0] index);
    return ip_rx[31 - 8*index -: 8];
  endfunction

  // INPUT REGISTERS
  // The input stage is never reset. live marks bytes that arrived outside
  // reset, so a frame whose first byte came during reset is ignored whole.
  // Byte comparisons are made here, a cycle before the header checks use them.
  logic [7:0] rxd;
  logic       dv, dv_prev, er, live, preamble_byte, sfd_byte;
  logic       is_00, is_01, is_04, is_06, is_08, is_11, is_45, is_ff, low6_zero, port_high, port_low;
  logic [5:0] mac_match;
  logic [3:0] ip_match;

  always_ff @(posedge clk_rx) begin
    rxd           <= gmii_rxd;
    dv            <= gmii_rx_dv;
    er            <= gmii_rx_er;
    dv_prev       <= dv;
    live          <= !rst_rx;
    preamble_byte <= gmii_rxd == 8'h55;
    sfd_byte      <= gmii_rxd == 8'hD5;
    is_00         <= gmii_rxd == 8'h00;
    is_01         <= gmii_rxd == 8'h01;
    is_04         <= gmii_rxd == 8'h04;
    is_06         <= gmii_rxd == 8'h06;
    is_08         <= gmii_rxd == 8'h08;
    is_11         <= gmii_rxd == 8'h11;
    is_45         <= gmii_rxd == 8'h45;
    is_ff         <= gmii_rxd == 8'hFF;
    low6_zero     <= gmii_rxd[5:0] == 6'h00;
    port_high     <= gmii_rxd == port_rx[15:8];
    port_low      <= gmii_rxd == port_rx[7:0];
    for (int i = 0; i < 6; i++) mac_match[i] <= gmii_rxd == mac_byte(3'(i));
    for (int i = 0; i < 4; i++) ip_match[i]  <= gmii_rxd == ip_byte(2'(i));
  end

  // FRAME STATE
  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, DISCARD} rx_state_t;
  rx_state_t state;

  logic [10:0] pos;           // bytes after SFD, saturates
  logic [45:0] at;            // one-hot header position, empty past byte 45
  logic        ip_word_at;    // at on the second byte of an IPv4 header word
  logic        udp_word_at;   // the same for the pseudo header and UDP header
  logic        src_mac_at, arp_sha_at, ip_peer_at, arp_peer_at;
  logic [31:0] crc;
  logic        rx_error, oversize;

  logic        mac_us, mac_bcast;
  logic [47:0] src_mac, arp_sha;
  logic [15:0] ethertype, ip_len, udp_len, src_port;
  logic [31:0] peer_ip;
  logic        ip_ok, arp_ok, udp_checked;
  logic        ihl_five, udp_protocol, ip_dest_ok, port_dest_ok;
  logic        icmp_protocol, echo_type, icmp_len_ok, icmp_long;
  logic [7:0]  high_byte;
  logic [25:0] ip_sum, udp_sum;
  logic        ip_add_en, udp_add_en;
  logic [15:0] ip_add_word, udp_add_word;
  logic [16:0] ip_fold;
  logic        ip_sum_ok;
  logic        take, take_now, ip_len_ok, udp_len_ok, udp_ready, echo_ready;
  logic [15:0] ip_len_short;
  logic [10:0] payload_left;
  logic [15:0] payload_size;  // UDP payload or echo data bytes, ready a byte before the first request word
  logic [10:0] echo_data_len;
  logic        echo_data_none, echo_data_one, payload_empty, payload_single;
  logic [31:0] word_buf;
  logic        overflow;

  logic        is_ip, is_arp;

  // ICMP echo fields, the identifier kept in src_port
  logic        icmp_word_at, icmp_add_en;
  logic [25:0] icmp_sum;
  logic [15:0] icmp_check, echo_seq;

  assign take_now = (udp_ready && udp_len_ok) || echo_ready;

  // byte_in enables most of the frame state, so it comes from a register, set from the
  // next state and the input register's own input. It equals state == BODY && dv.
  logic byte_in, frame_end, body_next;

  assign body_next = (state == IDLE && dv && !dv_prev && live && !er && !preamble_byte && sfd_byte)
                     || (state == PREAMBLE && dv && !er && sfd_byte)
                     || (state == BODY && dv);
  assign frame_end = state == BODY && !dv;

  always_ff @(posedge clk_rx)
    byte_in <= !rst_rx && body_next && gmii_rx_dv;

  // payload byte lanes, first payload byte at pos 42
  logic [1:0]  lane;
  logic [31:0] word_now;
  logic        payload_byte, payload_last, payload_word_end;

  // payload_on and payload_last are set a byte ahead
  logic payload_on;

  assign lane         = pos[1:0] ^ 2'b10;
  assign payload_byte = byte_in && payload_on;
  assign payload_word_end = payload_byte && (pos[0] || payload_last);

  always_comb begin
    word_now = word_buf;
    if (lane == 2'd0) word_now = '0;
    word_now[31 - 8*lane -: 8] = rxd;
  end

  // pending write towards the request FIFO
  // Echo data of one to three bytes ends under the header words, so that
  // word is held and written at byte 45.
  logic        wr_pending, trailer, word_held;
  logic [34:0] wr_word;

  // END OF FRAME PIPELINE
  logic        end0, end1, end2;
  logic        end_crc_ok, end_len_ok, end_take, end_overflow, end_arp, end_udp_nz, end_for_port, end_for_echo;
  logic [16:0] end_icmp_fold;
  logic [15:0] end_icmp_sum, end_icmp_check;
  logic [25:0] end_udp_sum;
  logic        end_good;

  always_ff @(posedge clk_rx) begin
    wr_pending <= 1'b0;
    trailer    <= 1'b0;

    if (rst_rx) begin
      state      <= IDLE;
      take       <= 1'b0;
      overflow   <= 1'b0;
      payload_on <= 1'b0;
    end else begin
      if (ip_add_en) ip_sum <= ip_sum + {10'b0, ip_add_word};
      if (udp_add_en) udp_sum <= udp_sum + {10'b0, udp_add_word};
      if (icmp_add_en) icmp_sum <= icmp_sum + {10'b0, udp_add_word};
      if (!byte_in) begin
        ip_add_en   <= 1'b0;
        udp_add_en  <= 1'b0;
        icmp_add_en <= 1'b0;
      end

      case (state)
        IDLE:
          if (dv && !dv_prev && live)
            state <= er ? DISCARD : preamble_byte ? PREAMBLE : sfd_byte ? BODY : DISCARD;
        PREAMBLE:
          if (!dv)                 state <= IDLE;
          else if (er)             state <= DISCARD;
          else if (sfd_byte)       state <= BODY;
          else if (!preamble_byte) state <= DISCARD;
        BODY:
          if (!dv) state <= IDLE;
        DISCARD:
          if (!dv) state <= IDLE;
      endcase

      // FRAME START
      // Frame state is cleared outside the body, so the first byte after the
      // SFD finds it ready.
      if (state != BODY) begin
        pos          <= '0;
        at           <= 46'd1;
        ip_word_at   <= 1'b0;
        udp_word_at  <= 1'b0;
        src_mac_at   <= 1'b0;
        arp_sha_at   <= 1'b0;
        ip_peer_at   <= 1'b0;
        arp_peer_at  <= 1'b0;
        crc          <= '1;
        rx_error     <= 1'b0;
        oversize     <= 1'b0;
        mac_us       <= 1'b1;
        mac_bcast    <= 1'b1;
        ip_ok        <= 1'b1;
        ihl_five     <= 1'b1;
        udp_protocol <= 1'b1;
        ip_dest_ok   <= 1'b1;
        port_dest_ok <= 1'b1;
        icmp_protocol <= 1'b1;
        echo_type    <= 1'b1;
        arp_ok       <= 1'b1;
        udp_checked  <= 1'b0;
        ip_sum       <= '0;
        udp_sum      <= 26'h11;    // protocol word of the pseudo header
        take         <= 1'b0;
        overflow     <= 1'b0;
        payload_on   <= 1'b0;
        word_held    <= 1'b0;
        is_ip        <= 1'b0;
        is_arp       <= 1'b0;
        ip_add_en    <= 1'b0;
        udp_add_en   <= 1'b0;
        icmp_word_at <= 1'b0;
        icmp_add_en  <= 1'b0;
        icmp_sum     <= '0;
      end

      // BYTE
      if (byte_in) begin
        crc <= crc32_byte(crc, rxd);
        if (er) rx_error <= 1'b1;
        if (pos != 11'h7FF) pos <= pos + 11'd1;
        if (pos >= 11'(MAX_FRAME)) oversize <= 1'b1;
        at <= at << 1;

        // Header position flags, each the OR of the at bits that it replaces, are formed a byte
        // ahead so that the wide enables and the checksum selection start from a register.
        ip_word_at  <= at[14] || at[16] || at[18] || at[20] || at[22] || at[24] || at[26] || at[28]
                       || at[30] || at[32];
        udp_word_at <= at[26] || at[28] || at[30] || at[32] || at[34] || at[36] || at[38] || at[40];
        icmp_word_at <= at[38] || at[40];
        src_mac_at  <= |at[10:5];
        arp_sha_at  <= |at[26:21];
        ip_peer_at  <= |at[28:25];
        arp_peer_at <= |at[30:27];

        if (!pos[0]) high_byte <= rxd;

        // Ethernet header
        for (int i = 0; i < 6; i++)
          if (at[i]) begin
            if (!mac_match[i]) mac_us <= 1'b0;
            if (!is_ff) mac_bcast <= 1'b0;
          end
        if (src_mac_at) src_mac <= {src_mac[39:0], rxd};
        if (|at[13:12]) ethertype <= {ethertype[7:0], rxd};
        if (at[14]) begin
          is_ip  <= ethertype == 16'h0800;
          is_arp <= ethertype == 16'h0806;
        end

        // IPv4, UDP and ICMP header
        if ((at[14] && !is_45) || (at[20] && !low6_zero) || (at[21] && !is_00)
            || (at[30] && !ip_match[0]) || (at[31] && !ip_match[1])
            || (at[32] && !ip_match[2]) || (at[33] && !ip_match[3]))
          ip_ok <= 1'b0;
        if (at[14] && !is_45) ihl_five <= 1'b0;
        if (at[23] && !is_11) udp_protocol <= 1'b0;
        if (at[23] && !is_01) icmp_protocol <= 1'b0;
        if ((at[34] && !is_08) || (at[35] && !is_00)) echo_type <= 1'b0;
        if ((at[30] && !ip_match[0]) || (at[31] && !ip_match[1]) || (at[32] && !ip_match[2]) || (at[33] && !ip_match[3]))
          ip_dest_ok <= 1'b0;
        if ((at[36] && !port_high) || (at[37] && !port_low)) port_dest_ok <= 1'b0;
        if (|at[17:16]) ip_len <= {ip_len[7:0], rxd};
        if (|at[35:34] || (icmp_protocol && |at[39:38])) src_port <= {src_port[7:0], rxd};
        if (|at[37:36]) icmp_check <= {icmp_check[7:0], rxd};
        if (|at[41:40]) echo_seq <= {echo_seq[7:0], rxd};
        if (|at[39:38]) udp_len <= {udp_len[7:0], rxd};
        if (|at[41:40] && !is_00) udp_checked <= 1'b1;
        if (is_ip && ip_peer_at) peer_ip <= {peer_ip[23:0], rxd};

        // ARP request
        if ((at[14] && !is_00) || (at[15] && !is_01) || (at[16] && !is_08) || (at[17] && !is_00)
            || (at[18] && !is_06) || (at[19] && !is_04) || (at[20] && !is_00) || (at[21] && !is_01)
            || (at[38] && !ip_match[0]) || (at[39] && !ip_match[1])
            || (at[40] && !ip_match[2]) || (at[41] && !ip_match[3]))
          arp_ok <= 1'b0;
        if (arp_sha_at) arp_sha <= {arp_sha[39:0], rxd};
        if (is_arp && arp_peer_at) peer_ip <= {peer_ip[23:0], rxd};

        // IPv4 header checksum over bytes 14 to 33, added a cycle later. After
        // the first fold of a 26-bit sum, only 0x0FFFF folds on to 0xFFFF.
        ip_add_en   <= ip_word_at;
        ip_add_word <= {high_byte, rxd};
        if (at[35]) ip_fold <= {1'b0, ip_sum[15:0]} + {7'b0, ip_sum[25:16]};
        if (at[36]) ip_sum_ok <= ip_fold == 17'h0FFFF;

        // UDP checksum: pseudo header addresses, the length once more, then
        // the datagram up to its length field
        udp_add_en <= udp_word_at || at[40] || payload_word_end;
        if (udp_word_at)
          udp_add_word <= {high_byte, rxd};
        else if (at[40])
          udp_add_word <= udp_len;
        else
          udp_add_word <= {pos[0] ? high_byte : rxd, pos[0] ? rxd : 8'h00};

        // ICMP checksum: the identifier, sequence and data that the reply
        // carries, on the same words as the UDP sum
        icmp_add_en <= icmp_word_at || payload_word_end;

        // ACCEPTANCE
        if (at[20]) begin
          ip_len_ok      <= ip_len <= 16'd1500;
          ip_len_short   <= ip_len - 16'd20;
          icmp_len_ok    <= ip_len >= 16'd28 && ip_len <= 16'(20 + ICMP_MAX_BYTES);
          icmp_long      <= ip_len > 16'(20 + ICMP_MAX_BYTES);
          echo_data_len  <= ip_len[10:0] - 11'd28;
          echo_data_none <= ip_len == 16'd28;
          echo_data_one  <= ip_len == 16'd29;
        end
        if (at[40]) begin
          // The minimum is under 32, so only the low five bits need a comparison.
          udp_len_ok     <= !(udp_len[15:5] == '0 && udp_len[4:0] < 5'(8 + MIN_PAYLOAD)) && udp_len == ip_len_short;
          udp_ready      <= is_ip && mac_us && ip_ok && ip_sum_ok && ip_len_ok && udp_protocol && port_dest_ok;
          echo_ready     <= is_ip && mac_us && ip_ok && ip_sum_ok && ip_len_ok && icmp_protocol && echo_type
                            && icmp_len_ok;
          payload_left   <= icmp_protocol ? echo_data_len : udp_len[10:0] - 11'd8;
          payload_size   <= icmp_protocol ? {5'b0, echo_data_len} : udp_len - 16'd8;
          payload_empty  <= icmp_protocol && echo_data_none;
          payload_single <= icmp_protocol && echo_data_one;
        end
        if (at[41]) begin
          take         <= take_now;
          payload_on   <= take_now && !payload_empty;
          payload_last <= payload_single;
        end

        // REQUEST WORDS
        if (|at[44:41]) wr_pending <= at[41] ? take_now : take;

        if (payload_byte) begin
          word_buf     <= word_now;
          payload_left <= payload_left - 11'd1;
          payload_last <= payload_left == 11'd2;
          if (payload_last) payload_on <= 1'b0;
          if (payload_last && |at[44:42]) word_held <= 1'b1;
          else if (lane == 2'd3 || payload_last) wr_pending <= 1'b1;
        end

        if (at[45] && word_held) wr_pending <= 1'b1;
      end

      // TRAILER
      if (end2 && end_take) begin
        wr_pending <= !end_overflow;
        trailer    <= 1'b1;
      end

      // a frame that met a full FIFO writes nothing more
      if (wr_pending && fifo_wr_full) overflow <= 1'b1;
      if ((overflow || (wr_pending && fifo_wr_full)) && !(end2 && end_take)) wr_pending <= 1'b0;
    end
  end

  // WORD SELECTION
  // The word is chosen by position alone and is used only with wr_pending,
  // which keeps the selection to one level of AND-OR after the header
  // flags. An echo request sends its identifier in place of the source
  // port and its sequence beside the source MAC. Its trailer carries the
  // checksum field and the folded data sum for the engine to check.
  logic        word_from_data;
  logic [34:0] first_word, trailer_word, data_word;

  assign word_from_data = !(|at[44:41]) && !end2;
  assign first_word     = {echo_ready, TAG_FIRST, src_port, payload_size};
  assign trailer_word   = {1'b0, end_good ? TAG_GOOD : TAG_BAD, end_icmp_check, end_icmp_sum};
  assign data_word      = {1'b0, TAG_DATA, word_held ? word_buf : word_now};

  always_ff @(posedge clk_rx)
    wr_word <= ({35{at[41]}} & first_word)
             | ({35{at[42]}} & {1'b0, TAG_DATA, peer_ip})
             | ({35{at[43]}} & {1'b0, TAG_DATA, src_mac[47:16]})
             | ({35{at[44]}} & {1'b0, TAG_DATA, src_mac[15:0], echo_seq})
             | ({35{end2}} & trailer_word)
             | ({35{word_from_data}} & data_word);

  // A frame that met a full FIFO stops writing, so only a complete frame
  // ever carries a trailer. The engine drops a frame left without one.
  assign fifo_wr_en   = wr_pending;
  assign fifo_wr_data = wr_word;

  // END OF FRAME CHECKS
  // Frame state is captured at the end so a following frame can start at once.
  logic        end_fits, end_udp_ok;
  logic [16:0] end_udp_fold;

  always_ff @(posedge clk_rx) begin
    end0 <= frame_end && !rst_rx;
    end1 <= end0 && !rst_rx;
    end2 <= end1 && !rst_rx;

    if (frame_end) begin
      end_crc_ok   <= crc == CRC_RESIDUE;
      end_len_ok   <= !rx_error && !oversize && pos >= 11'(MIN_FRAME);
      end_fits     <= {5'b0, pos} >= ip_len + 16'd18;
      end_take     <= take;
      end_overflow <= overflow || (wr_pending && fifo_wr_full);
      end_arp      <= is_arp && arp_ok && (mac_us || mac_bcast);
      // With IPv4 options the ports are not at their usual place, so such a
      // datagram to the unit's address counts as an error whatever its port.
      end_for_port <= is_ip && mac_us && ip_dest_ok && udp_protocol && (port_dest_ok || !ihl_five);
      // An echo request that is too long but otherwise sound is for a service
      // the unit does not offer. With options the type is not known, as above.
      end_for_echo <= is_ip && mac_us && ip_dest_ok && icmp_protocol
                      && (!ihl_five || (echo_type && !(ip_ok && ip_sum_ok && ip_len_ok && icmp_long)));
      end_udp_nz   <= udp_checked && udp_protocol;
      end_udp_sum  <= udp_sum;
      end_icmp_fold  <= {1'b0, icmp_sum[15:0]} + {7'b0, icmp_sum[25:16]};
      end_icmp_check <= icmp_check;
    end

    if (end0) begin
      end_udp_fold <= {1'b0, end_udp_sum[15:0]} + {7'b0, end_udp_sum[25:16]};
      end_icmp_sum <= end_icmp_fold[15:0] + {15'b0, end_icmp_fold[16]};
    end
    if (end1) begin
      end_udp_ok <= !end_udp_nz || end_udp_fold == 17'h0FFFF;
    end
  end

  assign end_good = end_crc_ok && end_len_ok && end_fits && end_udp_ok;

  // ARP AND COUNTS
  // A frame with a bad FCS, a GMII error or a bad length is an error
  // wherever it was sent. A good frame is an error only if it was addressed
  // to the unit's UDP port or echo service, and is otherwise for another
  // host or service.
  logic [7:0] answered_count, dropped_count, other_count;
  logic       answered_event, dropped_event, other_event, arp_push, end_intact;

  assign end_intact = end_crc_ok && end_len_ok;

  assign arp_wr_data = {arp_sha, peer_ip};
  assign arp_wr_en   = arp_push;

  always_ff @(posedge clk_rx) begin
    arp_push <= end2 && !end_take && end_arp && end_intact && !rst_rx;

    // a datagram that reaches the engine is counted there
    answered_event <= arp_push && !arp_wr_full;
    dropped_event  <= (trailer && (!end_good || end_overflow || fifo_wr_full))
                      || (arp_push && arp_wr_full)
                      || (end2 && !end_take && (!end_intact || end_for_port || end_for_echo));
    other_event    <= end2 && !end_take && end_intact && !end_for_port && !end_for_echo && !end_arp;

    if (por_rx) begin
      answered_count <= '0;
      dropped_count  <= '0;
      other_count    <= '0;
    end else begin
      answered_count <= answered_count + 8'(answered_event);
      dropped_count  <= dropped_count + 8'(dropped_event);
      other_count    <= other_count + 8'(other_event);
    end
    answered_gray <= answered_count ^ (answered_count >> 1);
    dropped_gray  <= dropped_count ^ (dropped_count >> 1);
    other_gray    <= other_count ^ (other_count >> 1);
  end

endmodule
