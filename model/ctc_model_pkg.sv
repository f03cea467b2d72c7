// ==========================================================================
// ctc_model_pkg.sv : Pingyao-CTC reference model
// ==========================================================================

`timescale 1ns/1ps

package ctc_model_pkg;

    // ----------------------------------------------------------------------
    // Sizes, bounds and codes
    // ----------------------------------------------------------------------

    localparam int STATIONS      = 64;
    localparam int LINK_WORDS    = 1024;
    localparam int LINK_BITS     = 65536;
    localparam int TX_WORDS      = 256;
    localparam int TX_BITS       = 16384;
    localparam int SLOTS         = 64;
    localparam int MAX_BEATS     = 381;
    localparam int CLEAR_CYCLES  = 512;
    localparam int SWAP_BOUND    = 4;
    localparam int SLOT_BOUND    = 6;
    localparam int SERVO_CYCLES  = 40;
    localparam int REFRESH_BOUND = 1400;
    localparam int MIN_CLOSE_NS  = 15652;
    localparam int KEEP_CYCLES   = 8;

    localparam longint NS_PER_SEC = 64'd1_000_000_000;

    localparam bit [31:0] NOMINAL_RESET = 32'h08B2_1640;
    localparam longint    SERVO_LIMIT   = 64'd1 << 20;

    localparam bit [7:0] FRAME_CYCLIC = 8'h01;
    localparam bit [7:0] FRAME_CONFIG = 8'h02;

    localparam bit [7:0] REC_OFFSET    = 8'h01;
    localparam bit [7:0] REC_SLOT      = 8'h02;
    localparam bit [7:0] REC_TIMING    = 8'h10;
    localparam bit [7:0] REC_SERVO     = 8'h11;
    localparam bit [7:0] REC_INCREMENT = 8'h12;
    localparam bit [7:0] REC_HEADER0   = 8'h13;
    localparam bit [7:0] REC_HEADER1   = 8'h14;
    localparam bit [7:0] REC_SEGMENT   = 8'h15;
    localparam bit [7:0] REC_TIMEOUT   = 8'h16;

    // Host map
    localparam bit [15:0] MAP_LINK   = 16'h0000;
    localparam bit [15:0] MAP_TX     = 16'h2000;
    localparam bit [15:0] MAP_OFFSET = 16'h3000;
    localparam bit [15:0] MAP_SLOT   = 16'h3400;
    localparam bit [15:0] MAP_STATUS = 16'h3800;

    localparam bit [15:0] REG_CYCLE_COUNT    = 16'h3800;
    localparam bit [15:0] REG_OVERRUN_COUNT  = 16'h3804;
    localparam bit [15:0] REG_REFRESH_CYCLES = 16'h3808;
    localparam bit [15:0] REG_STATUS         = 16'h380C;
    localparam bit [15:0] REG_REFRESHED_LO   = 16'h3810;
    localparam bit [15:0] REG_REFRESHED_HI   = 16'h3814;
    localparam bit [15:0] REG_BAD_FRAMES     = 16'h3818;
    localparam bit [15:0] REG_ERRORS         = 16'h381C;
    localparam bit [15:0] REG_TIME_NS        = 16'h3820;
    localparam bit [15:0] REG_TIME_SEC_LO    = 16'h3824;
    localparam bit [15:0] REG_TIME_SEC_HI    = 16'h3828;
    localparam bit [15:0] REG_INCREMENT      = 16'h382C;

    localparam bit [1:0] RESP_OKAY   = 2'b00;
    localparam bit [1:0] RESP_SLVERR = 2'b10;
    localparam bit [1:0] RESP_DECERR = 2'b11;

    localparam bit [1:0] BURST_FIXED = 2'b00;
    localparam bit [1:0] BURST_INCR  = 2'b01;
    localparam bit [1:0] BURST_WRAP  = 2'b10;
    localparam bit [1:0] BURST_BAD   = 2'b11;

    typedef enum int {
        REGION_LINK,
        REGION_TX,
        REGION_OFFSET,
        REGION_SLOT,
        REGION_STATUS,
        REGION_NONE
    } region_e;

    typedef enum int {
        ITEM_SEGMENT,
        ITEM_CUT,
        ITEM_RECORD,
        ITEM_BAD
    } item_kind_e;

    // Refresh writes of a cycle, for the refresh_cycles status
    typedef enum int {
        WROTE_NONE,
        WROTE_SOME,
        WROTE_MAYBE
    } wrote_e;

    // ----------------------------------------------------------------------
    // Pseudo-random data
    // ----------------------------------------------------------------------

    function automatic bit [63:0] mix64(bit [63:0] value);
        bit [63:0] x;
        x = value + 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    function automatic bit [63:0] seed_of(int test_seed, int cycle, int station, int salt);
        return mix64({test_seed[15:0], cycle[15:0], station[15:0], salt[15:0]});
    endfunction

    function automatic int ceil_div(int value, int divisor);
        return (value + divisor - 1) / divisor;
    endfunction

    function automatic longint abs64(longint value);
        return (value < 0) ? -value : value;
    endfunction

    // ----------------------------------------------------------------------
    // Table entries and records
    // ----------------------------------------------------------------------

    function automatic bit [63:0] station_entry(int ry_offset, int ry_bits, int rww_offset, int rww_words);
        bit [63:0] value;
        value        = '0;
        value[15:0]  = ry_offset[15:0];
        value[27:16] = ry_bits[11:0];
        value[43:28] = rww_offset[15:0];
        value[54:44] = rww_words[10:0];
        return value;
    endfunction

    function automatic bit [63:0] slot_entry(int start_ns, int window_ns);
        bit [63:0] value;
        value        = '0;
        value[23:0]  = start_ns[23:0];
        value[47:24] = window_ns[23:0];
        return value;
    endfunction

    function automatic bit [63:0] timing_value(int period_ns, int close_ns);
        return {close_ns[31:0], period_ns[31:0]};
    endfunction

    function automatic bit [63:0] servo_value(int kp, int ki, int step_ns);
        return {step_ns[31:0], ki[15:0], kp[15:0]};
    endfunction

    function automatic bit [63:0] segment_value(int station, int rx_bits, int rwr_words, int rx_offset, int rwr_offset);
        bit [63:0] value;
        value        = '0;
        value[5:0]   = station[5:0];
        value[19:8]  = rx_bits[11:0];
        value[30:20] = rwr_words[10:0];
        value[45:32] = rx_offset[13:0];
        value[59:46] = rwr_offset[13:0];
        return value;
    endfunction

    function automatic int entry_ry_offset(bit [63:0] entry);
        return int'(entry[15:0]);
    endfunction

    function automatic int entry_ry_bits(bit [63:0] entry);
        return int'(entry[27:16]);
    endfunction

    function automatic int entry_rww_offset(bit [63:0] entry);
        return int'(entry[43:28]);
    endfunction

    function automatic int entry_rww_words(bit [63:0] entry);
        return int'(entry[54:44]);
    endfunction

    function automatic bit entry_used(bit [63:0] entry);
        return (entry[27:16] != 0) || (entry[54:44] != 0);
    endfunction

    function automatic int slot_start(bit [63:0] entry);
        return int'(entry[23:0]);
    endfunction

    function automatic int slot_window(bit [63:0] entry);
        return int'(entry[47:24]);
    endfunction

    // ----------------------------------------------------------------------
    // Host map
    // ----------------------------------------------------------------------

    function automatic region_e region_of(bit [15:0] address);
        if (address < 16'h2000) begin
            return REGION_LINK;
        end
        if (address < 16'h2800) begin
            return REGION_TX;
        end
        if (address >= 16'h3000 && address < 16'h3200) begin
            return REGION_OFFSET;
        end
        if (address >= 16'h3400 && address < 16'h3600) begin
            return REGION_SLOT;
        end
        if (address >= 16'h3800 && address < 16'h3840) begin
            return REGION_STATUS;
        end
        return REGION_NONE;
    endfunction

    // Burst types, lengths and sizes that the slave refuses on every beat
    function automatic bit burst_refused(bit [1:0] burst, int len, bit [2:0] size);
        if (burst == BURST_BAD || size > 3'd2) begin
            return 1'b1;
        end
        if (burst == BURST_WRAP && len != 1 && len != 3 && len != 7 && len != 15) begin
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit [1:0] beat_response(bit [15:0] address, bit refused, bit write);
        region_e region;
        region = region_of(address);
        if (refused) begin
            return RESP_SLVERR;
        end
        if (region == REGION_NONE) begin
            return RESP_DECERR;
        end
        if (write && region != REGION_TX) begin
            return RESP_SLVERR;
        end
        return RESP_OKAY;
    endfunction

    // Address of beat number index of an AXI4 burst, INCR staying in its 4 KB page
    function automatic bit [15:0] beat_address(bit [15:0] start, int index, bit [2:0] size, bit [1:0] burst, int len);
        int bytes;
        int aligned;
        int address;
        int wrap_bytes;
        int lower;
        bytes   = 1 << size;
        aligned = int'(start) & ~(bytes - 1);
        if (burst == BURST_FIXED || index == 0) begin
            return start;
        end
        if (burst == BURST_WRAP) begin
            wrap_bytes = bytes * (len + 1);
            lower      = int'(start) & ~(wrap_bytes - 1);
            address    = aligned + index * bytes;
            while (address >= lower + wrap_bytes) begin
                address = address - wrap_bytes;
            end
            return address[15:0];
        end
        address = (int'(start) & 32'hF000) | ((aligned + index * bytes) & 32'h0FFF);
        return address[15:0];
    endfunction

    // Byte lanes that a beat carries on the 32-bit bus
    function automatic bit [3:0] beat_lanes(bit [15:0] address, bit [2:0] size);
        int bytes;
        int low;
        int high;
        bit [3:0] lanes;
        bytes = 1 << size;
        low   = int'(address[1:0]);
        high  = (int'(address) & ~(bytes - 1)) % 4 + bytes - 1;
        lanes = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane >= low && lane <= high) begin
                lanes[lane] = 1'b1;
            end
        end
        return lanes;
    endfunction

    function automatic bit [31:0] lane_mask(bit [3:0] lanes);
        bit [31:0] mask;
        for (int lane = 0; lane < 4; lane++) begin
            mask[8*lane +: 8] = {8{lanes[lane]}};
        end
        return mask;
    endfunction

    // ----------------------------------------------------------------------
    // Time
    // ----------------------------------------------------------------------

    // First boundary k x period of a second that lies at least close_ns ahead
    function automatic longint next_boundary(longint now_ns, longint period_ns, longint close_ns);
        longint target;
        longint second;
        longint in_second;
        longint k;
        target = now_ns + close_ns;
        second = target / NS_PER_SEC;
        in_second = target % NS_PER_SEC;
        k      = (in_second + period_ns - 1) / period_ns;
        if (k * period_ns >= NS_PER_SEC) begin
            return (second + 1) * NS_PER_SEC;
        end
        return second * NS_PER_SEC + k * period_ns;
    endfunction

    function automatic longint following_boundary(longint boundary, longint period_ns);
        longint second;
        longint in_second;
        second = boundary / NS_PER_SEC;
        in_second = boundary % NS_PER_SEC;
        if (in_second + period_ns >= NS_PER_SEC) begin
            return (second + 1) * NS_PER_SEC;
        end
        return boundary + period_ns;
    endfunction

    function automatic longint integrator_add(longint integral, longint error);
        longint sum;
        longint top;
        top = (64'sd1 <<< 39) - 1;
        sum = integral + error;
        if (sum > top) begin
            return top;
        end
        if (sum < -top - 1) begin
            return -top - 1;
        end
        return sum;
    endfunction

    function automatic bit [31:0] servo_increment(bit [31:0] nominal, int kp, int ki, longint error, longint integral);
        longint correction;
        correction = (longint'(kp) * error + longint'(ki) * integral) >>> 8;
        if (correction > SERVO_LIMIT) begin
            correction = SERVO_LIMIT;
        end
        if (correction < -SERVO_LIMIT) begin
            correction = -SERVO_LIMIT;
        end
        return nominal + correction[31:0];
    endfunction

    // ----------------------------------------------------------------------
    // Receive frames
    // ----------------------------------------------------------------------

    class frame_item;
        item_kind_e  kind;
        int          last_beat;
        int          station;
        int          ry_bits;
        int          rww_words;
        bit [31:0]   payload [$];
        bit [7:0]    record_type;
        bit [5:0]    record_index;
        bit [63:0]   record_value;
        int          first_beat;
        bit          torn;

        function new(item_kind_e kind_value, int last);
            kind         = kind_value;
            last_beat    = last;
            first_beat   = last;
            torn         = 1'b0;
            station      = 0;
            ry_bits      = 0;
            rww_words    = 0;
            record_type  = '0;
            record_index = '0;
            record_value = '0;
        endfunction
    endclass

    class rx_frame;
        string      label;
        bit [31:0]  beats [$];
        bit [1:0]   tuser;
        bit [63:0]  state;
        frame_item  items [$];

        // Driver controls
        int         gap_cycles;
        int         hold_beat;
        bit         released;
        int         stall_rate;

        // Driver results
        bit         done;
        int         cycle;
        longint     first_edge;
        longint     last_edge;

        function new(string name, bit [63:0] seed);
            label      = name;
            tuser      = '0;
            state      = seed;
            gap_cycles = 0;
            hold_beat  = -1;
            released   = 1'b0;
            stall_rate = 0;
            done       = 1'b0;
            cycle      = 0;
            first_edge = 0;
            last_edge  = 0;
        endfunction

        function bit [31:0] random_word();
            state = mix64(state);
            return state[31:0];
        endfunction

        function void header(bit [7:0] frame_type, int count);
            bit [31:0] word;
            beats.push_back(random_word());
            word = random_word();
            beats.push_back(word);
            beats.push_back(random_word());
            beats.push_back({count[7:0], frame_type, 8'h0F, 8'h89});
        endfunction

        function void foreign_header(bit [15:0] ether_type, bit [7:0] frame_type, int count);
            beats.push_back(random_word());
            beats.push_back(random_word());
            beats.push_back(random_word());
            beats.push_back({count[7:0], frame_type, ether_type[7:0], ether_type[15:8]});
        endfunction

        // Payload words are random, and so are the unused bits of last beats
        function void segment(int station, int ry_bits, int rww_words);
            bit [31:0] word;
            word        = '0;
            word[5:0]   = station[5:0];
            word[19:8]  = ry_bits[11:0];
            word[30:20] = rww_words[10:0];
            beats.push_back(word);
            for (int beat = 0; beat < ceil_div(ry_bits, 32) + ceil_div(rww_words, 2); beat++) begin
                beats.push_back(random_word());
            end
        endfunction

        function void record(bit [7:0] record_type, int index, bit [63:0] value);
            beats.push_back({18'd0, index[5:0], record_type});
            beats.push_back(value[31:0]);
            beats.push_back(value[63:32]);
        endfunction

        function void pad(int length);
            while (beats.size() < length) begin
                beats.push_back(random_word());
            end
        endfunction

        function void cut(int length);
            while (beats.size() > length) begin
                void'(beats.pop_back());
            end
        endfunction

        // Items in the order of the beats that complete them
        function void parse();
            int        count;
            int        position;
            int        length;
            int        payload_beats;
            bit [31:0] word;
            bit        more;
            frame_item item;
            items.delete();
            length = beats.size();
            word   = (length >= 4) ? beats[3] : 32'h0;
            count  = int'(word[31:24]);
            if (length > 0 && tuser != 0) begin
                item = new(ITEM_BAD, length - 1);
                items.push_back(item);
            end else if (length >= 4 && word[15:0] == 16'h0F89 && word[23:16] == FRAME_CYCLIC) begin
                position = 4;
                more     = 1'b1;
                for (int index = 0; index < count && more && position < length; index++) begin
                    word          = beats[position];
                    payload_beats = ceil_div(int'(word[19:8]), 32) + ceil_div(int'(word[30:20]), 2);
                    if (position + payload_beats >= length) begin
                        item            = new(ITEM_CUT, length - 1);
                        item.station    = int'(word[5:0]);
                        item.first_beat = position;
                        items.push_back(item);
                        more = 1'b0;
                    end else begin
                        item            = new(ITEM_SEGMENT, position + payload_beats);
                        item.station    = int'(word[5:0]);
                        item.ry_bits    = int'(word[19:8]);
                        item.rww_words  = int'(word[30:20]);
                        item.first_beat = position;
                        for (int beat = 1; beat <= payload_beats; beat++) begin
                            item.payload.push_back(beats[position + beat]);
                        end
                        items.push_back(item);
                        position = position + 1 + payload_beats;
                    end
                end
            end else if (length >= 4 && word[15:0] == 16'h0F89 && word[23:16] == FRAME_CONFIG) begin
                position = 4;
                for (int index = 0; index < count && position + 3 <= length; index++) begin
                    item              = new(ITEM_RECORD, position + 2);
                    item.first_beat   = position;
                    word              = beats[position];
                    item.record_type  = word[7:0];
                    item.record_index = word[13:8];
                    item.record_value = {beats[position + 2], beats[position + 1]};
                    items.push_back(item);
                    position = position + 3;
                end
            end
        endfunction
    endclass

    // ----------------------------------------------------------------------
    // Memory images
    // ----------------------------------------------------------------------

    // Front copy of one cycle with the status of the cycle before it
    class link_image;
        bit [63:0] word [LINK_WORDS];
        bit [63:0] unknown [LINK_WORDS];
        bit [63:0] refreshed;
        int        overruns;
        wrote_e    wrote;
        int        back;
    endclass

    class tx_image;
        bit [63:0] word [TX_WORDS];
        bit [63:0] unknown [TX_WORDS];
    endclass

    // ----------------------------------------------------------------------
    // Block state
    // ----------------------------------------------------------------------

    class ctc_model;

        // Link memory copies, 0 is A
        bit [63:0]   copies [2][LINK_WORDS];
        bit [63:0]   unknown [2][LINK_WORDS];
        int          back;
        int          cycle;
        wrote_e      wrote;
        link_image   fronts [int];

        // Tables and flags
        bit [63:0]   entries [STATIONS];
        bit [63:0]   slots [SLOTS];
        bit          refreshed [STATIONS];
        bit [63:0]   refreshed_last;

        // Counters
        int          overruns;
        int          segment_errors;
        int          rejects;
        int          bad_frames [2];

        // Configuration registers
        longint      period_ns;
        longint      close_ns;
        int          kp;
        int          ki;
        longint      step_ns;
        bit [31:0]   nominal;
        bit [7:0]    tx_header [16];
        int          tx_station;
        int          tx_rx_bits;
        int          tx_rwr_words;
        int          tx_rx_offset;
        int          tx_rwr_offset;

        // Transmit copy as the host sees it, and per cycle what is sent
        bit [63:0]   tx_host [TX_WORDS];
        bit [63:0]   tx_unknown [TX_WORDS];
        tx_image     tx_sent_old [int];
        tx_image     tx_sent_new [int];

        function new();
            reset();
        endfunction

        function void reset();
            for (int copy = 0; copy < 2; copy++) begin
                for (int word = 0; word < LINK_WORDS; word++) begin
                    copies[copy][word]  = '0;
                    unknown[copy][word] = '0;
                end
            end
            for (int index = 0; index < STATIONS; index++) begin
                entries[index]   = '0;
                refreshed[index] = 1'b0;
            end
            for (int index = 0; index < SLOTS; index++) begin
                slots[index] = '0;
            end
            for (int word = 0; word < TX_WORDS; word++) begin
                tx_host[word]    = '0;
                tx_unknown[word] = '0;
            end
            for (int index = 0; index < 16; index++) begin
                tx_header[index] = '0;
            end
            fronts.delete();
            tx_sent_old.delete();
            tx_sent_new.delete();
            back           = 0;
            cycle          = 0;
            wrote          = WROTE_NONE;
            refreshed_last = '0;
            overruns       = 0;
            segment_errors = 0;
            rejects        = 0;
            bad_frames[0]  = 0;
            bad_frames[1]  = 0;
            period_ns      = 0;
            close_ns       = 0;
            kp             = 0;
            ki             = 0;
            step_ns        = 0;
            nominal        = NOMINAL_RESET;
            tx_station     = 0;
            tx_rx_bits     = 0;
            tx_rwr_words   = 0;
            tx_rx_offset   = 0;
            tx_rwr_offset  = 0;
            store_front();
        endfunction

        // ------------------------------------------------------------------
        // Refresh
        // ------------------------------------------------------------------

        function void put_bit(int copy, int bit_address, bit value);
            int address;
            address = bit_address % LINK_BITS;
            copies[copy][address / 64][address % 64]  = value;
            unknown[copy][address / 64][address % 64] = 1'b0;
        endfunction

        function bit get_bit(int copy, int bit_address);
            int address;
            address = bit_address % LINK_BITS;
            return copies[copy][address / 64][address % 64];
        endfunction

        function void copy_bit(int copy, int bit_address);
            int address;
            address = bit_address % LINK_BITS;
            copies[copy][address / 64][address % 64]  = copies[1 - copy][address / 64][address % 64];
            unknown[copy][address / 64][address % 64] = unknown[1 - copy][address / 64][address % 64];
        endfunction

        function void mark_bit(int copy, int bit_address);
            int address;
            address = bit_address % LINK_BITS;
            unknown[copy][address / 64][address % 64] = 1'b1;
        endfunction

        // Both areas of a station whose write was cut by a swap
        function void mark_station(int copy, int station);
            bit [63:0] entry;
            entry = entries[station];
            for (int index = 0; index < entry_ry_bits(entry); index++) begin
                mark_bit(copy, entry_ry_offset(entry) + index);
            end
            for (int index = 0; index < 16 * entry_rww_words(entry); index++) begin
                mark_bit(copy, entry_rww_offset(entry) + index);
            end
        endfunction

        function void segment_good(frame_item item);
            bit [63:0] entry;
            int        rww_base;
            bit [31:0] word;
            entry = entries[item.station];
            for (int index = 0; index < entry_ry_bits(entry); index++) begin
                word = item.payload[index / 32];
                put_bit(back, entry_ry_offset(entry) + index, word[index % 32]);
            end
            rww_base = ceil_div(entry_ry_bits(entry), 32);
            for (int index = 0; index < 16 * entry_rww_words(entry); index++) begin
                word = item.payload[rww_base + index / 32];
                put_bit(back, entry_rww_offset(entry) + index, word[index % 32]);
            end
            refreshed[item.station] = 1'b1;
            wrote = WROTE_SOME;
        endfunction

        function void segment_failed(int station);
            refreshed[station] = 1'b0;
            if (segment_errors < 16'hFFFF) begin
                segment_errors++;
            end
        endfunction

        // Returns 1 when the segment writes link memory
        function bit apply_segment(frame_item item);
            bit [63:0] entry;
            entry = entries[item.station];
            if (!entry_used(entry) || item.ry_bits != entry_ry_bits(entry) || item.rww_words != entry_rww_words(entry)) begin
                segment_failed(item.station);
                return 1'b0;
            end
            segment_good(item);
            return 1'b1;
        endfunction

        // A segment cut by the end of its frame may have written part of its areas
        function void apply_cut(frame_item item);
            bit [63:0] entry;
            entry = entries[item.station];
            segment_failed(item.station);
            if (entry_used(entry) && wrote == WROTE_NONE) begin
                wrote = WROTE_MAYBE;
            end
            for (int index = 0; index < entry_ry_bits(entry); index++) begin
                mark_bit(back, entry_ry_offset(entry) + index);
            end
            for (int index = 0; index < 16 * entry_rww_words(entry); index++) begin
                mark_bit(back, entry_rww_offset(entry) + index);
            end
        endfunction

        function void apply_bad(int port);
            if (bad_frames[port] < 16'hFFFF) begin
                bad_frames[port]++;
            end
        endfunction

        function void reject();
            if (rejects < 16'hFFFF) begin
                rejects++;
            end
        endfunction

        // Returns 1 when a cycle timing record was taken
        function bit apply_record(frame_item item);
            bit [63:0] value;
            value = item.record_value;
            case (item.record_type)
                REC_OFFSET: begin
                    entries[item.record_index] = value;
                end
                REC_SLOT: begin
                    slots[item.record_index] = value;
                end
                REC_TIMING: begin
                    if (value[63:32] < MIN_CLOSE_NS || (value[31:0] != 0 && value[31:0] <= value[63:32])) begin
                        reject();
                        return 1'b0;
                    end
                    period_ns = longint'(value[31:0]);
                    close_ns  = longint'(value[63:32]);
                    return 1'b1;
                end
                REC_SERVO: begin
                    kp      = int'(value[15:0]);
                    ki      = int'(value[31:16]);
                    step_ns = longint'(value[63:32]);
                end
                REC_INCREMENT: begin
                    nominal = value[31:0];
                end
                REC_HEADER0: begin
                    for (int index = 0; index < 8; index++) begin
                        tx_header[index] = value[8*index +: 8];
                    end
                end
                REC_HEADER1: begin
                    for (int index = 0; index < 8; index++) begin
                        tx_header[8 + index] = value[8*index +: 8];
                    end
                end
                REC_SEGMENT: begin
                    tx_station    = int'(value[5:0]);
                    tx_rx_bits    = int'(value[19:8]);
                    tx_rwr_words  = int'(value[30:20]);
                    tx_rx_offset  = int'(value[45:32]);
                    tx_rwr_offset = int'(value[59:46]);
                end
                REC_TIMEOUT: begin
                end
                default: begin
                    reject();
                end
            endcase
            return 1'b0;
        endfunction

        // ------------------------------------------------------------------
        // Copy-forward and swap
        // ------------------------------------------------------------------

        function bit copy_forward_needed();
            for (int station = 0; station < STATIONS; station++) begin
                if (entry_used(entries[station]) && !refreshed[station]) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function void copy_forward();
            bit [63:0] entry;
            for (int station = 0; station < STATIONS; station++) begin
                entry = entries[station];
                if (entry_used(entry) && !refreshed[station]) begin
                    for (int index = 0; index < entry_ry_bits(entry); index++) begin
                        copy_bit(back, entry_ry_offset(entry) + index);
                    end
                    for (int index = 0; index < 16 * entry_rww_words(entry); index++) begin
                        copy_bit(back, entry_rww_offset(entry) + index);
                    end
                end
            end
        endfunction

        function void store_front();
            link_image image;
            image = new();
            for (int word = 0; word < LINK_WORDS; word++) begin
                image.word[word]    = copies[1 - back][word];
                image.unknown[word] = unknown[1 - back][word];
            end
            image.refreshed = refreshed_last;
            image.overruns  = overruns;
            image.wrote     = wrote;
            image.back      = back;
            fronts[cycle]   = image;
            if (fronts.exists(cycle - KEEP_CYCLES)) begin
                fronts.delete(cycle - KEEP_CYCLES);
            end
        endfunction

        // A port still inside a frame at the swap keeps copy-forward from starting
        function void swap(bit ports_idle);
            if (ports_idle) begin
                copy_forward();
            end else if (copy_forward_needed()) begin
                overruns++;
            end
            for (int station = 0; station < STATIONS; station++) begin
                refreshed_last[station] = refreshed[station];
                refreshed[station]      = 1'b0;
            end
            back  = 1 - back;
            cycle = cycle + 1;
            store_front();
            wrote = WROTE_NONE;
        endfunction

        function bit has_front(int at_cycle);
            return fronts.exists(at_cycle);
        endfunction

        // ------------------------------------------------------------------
        // Transmit copy
        // ------------------------------------------------------------------

        function void tx_write(int word, bit [63:0] data, bit [7:0] strobes);
            for (int lane = 0; lane < 8; lane++) begin
                if (strobes[lane]) begin
                    tx_host[word][8*lane +: 8]    = data[8*lane +: 8];
                    tx_unknown[word][8*lane +: 8] = '0;
                end
            end
        endfunction

        // A write lost in a host reset may or may not have landed
        function void tx_lost(int word, bit [7:0] strobes);
            for (int lane = 0; lane < 8; lane++) begin
                if (strobes[lane]) begin
                    tx_unknown[word][8*lane +: 8] = '1;
                end
            end
        endfunction

        // The copy sent in a cycle, without and with the writes in flight at its swap
        function void tx_snapshot(int at_cycle);
            tx_image old_image;
            tx_image new_image;
            old_image = new();
            new_image = new();
            for (int index = 0; index < TX_WORDS; index++) begin
                old_image.word[index]    = tx_host[index];
                new_image.word[index]    = tx_host[index];
                old_image.unknown[index] = tx_unknown[index];
                new_image.unknown[index] = tx_unknown[index];
            end
            tx_sent_old[at_cycle] = old_image;
            tx_sent_new[at_cycle] = new_image;
            if (tx_sent_old.exists(at_cycle - KEEP_CYCLES)) begin
                tx_sent_old.delete(at_cycle - KEEP_CYCLES);
                tx_sent_new.delete(at_cycle - KEEP_CYCLES);
            end
        endfunction

        function void tx_pending(int at_cycle, int word, bit [63:0] data, bit [7:0] strobes);
            for (int lane = 0; lane < 8; lane++) begin
                if (strobes[lane] && tx_sent_new.exists(at_cycle)) begin
                    tx_sent_new[at_cycle].word[word][8*lane +: 8] = data[8*lane +: 8];
                end
            end
        endfunction

        function int tx_frame_beats();
            return 5 + ceil_div(tx_rx_bits, 32) + ceil_div(tx_rwr_words, 2);
        endfunction

        // Beat of the transmit frame gathered from one image, unknown bits in the upper half
        function bit [63:0] tx_beat_of(tx_image image, int beat);
            bit [31:0] word;
            bit [31:0] unsure;
            int        rx_beats;
            int        first;
            int        address;
            int        length;
            int        offset;
            word     = '0;
            unsure   = '0;
            rx_beats = ceil_div(tx_rx_bits, 32);
            first    = 0;
            length   = 0;
            offset   = 0;
            if (beat < 4) begin
                for (int lane = 0; lane < 4; lane++) begin
                    word[8*lane +: 8] = tx_header[4*beat + lane];
                end
            end else if (beat == 4) begin
                word[5:0]   = tx_station[5:0];
                word[19:8]  = tx_rx_bits[11:0];
                word[30:20] = tx_rwr_words[10:0];
            end else if (beat < 5 + rx_beats) begin
                first  = 32 * (beat - 5);
                length = tx_rx_bits;
                offset = tx_rx_offset;
            end else begin
                first  = 32 * (beat - 5 - rx_beats);
                length = 16 * tx_rwr_words;
                offset = tx_rwr_offset;
            end
            for (int index = 0; index < 32; index++) begin
                if (beat > 4 && first + index < length) begin
                    address       = (offset + first + index) % TX_BITS;
                    word[index]   = image.word[address / 64][address % 64];
                    unsure[index] = image.unknown[address / 64][address % 64];
                end
            end
            return {unsure, word};
        endfunction

        function bit tx_has(int at_cycle);
            return tx_sent_old.exists(at_cycle);
        endfunction

        // First beat that matches neither the old nor the new image of a cycle as a whole, or -1.
        // Both beats are gathered before either is compared, because Verilator 5.046 drops a
        // conditional assignment in a loop body when a method call follows it in that body.
        function int tx_frame_mismatch(int at_cycle, bit [31:0] beats [$]);
            bit [63:0] old_beat;
            bit [63:0] new_beat;
            int        old_bad;
            int        new_bad;
            old_bad = -1;
            new_bad = -1;
            for (int beat = 0; beat < beats.size(); beat++) begin
                old_beat = tx_beat_of(tx_sent_old[at_cycle], beat);
                new_beat = tx_beat_of(tx_sent_new[at_cycle], beat);
                if (old_bad < 0 && ((beats[beat] ^ old_beat[31:0]) & ~old_beat[63:32]) != 0) begin
                    old_bad = beat;
                end
                if (new_bad < 0 && ((beats[beat] ^ new_beat[31:0]) & ~new_beat[63:32]) != 0) begin
                    new_bad = beat;
                end
            end
            return (old_bad < 0 || new_bad < 0) ? -1 : old_bad;
        endfunction

    endclass

endpackage
