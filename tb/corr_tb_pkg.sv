// ----------------------------------------------------------------------------
// corr_tb_pkg.sv  Testbench model of the correlator engine
// ----------------------------------------------------------------------------

package corr_tb_pkg;

    // ------------------------------------------------------------------------
    // Sizes and field positions
    // ------------------------------------------------------------------------

    localparam int     SLICES          = 4;
    localparam int     LANES           = 4;
    localparam int     BLOCKS          = 64;
    localparam int     BLOCK_SAMPLES   = 16;
    localparam int     SEGMENT_SAMPLES = 1024;
    localparam int     SPACING         = 8;
    localparam int     RUN_CYCLES      = 72;
    localparam longint CHIP            = 64'd134217728;
    localparam longint PHASE_MASK      = 64'h3fff_ffff;

    // Result port order. Dumps of several blocks may queue for a few cycles
    // before they enter a slice's FIFO, so the bench orders two dumps only
    // when their blocks lie ENTRY_SLACK cycles apart. A slice just served is
    // left out of the round-robin check for TURNAROUND_CYCLES, while its
    // next head crosses the port registers. FLAG_WINDOW counts the older
    // dumps that can still leave after a discard: a full FIFO and the two
    // that the top holds.
    localparam int     ENTRY_SLACK       = 2 * LANES;
    localparam int     TURNAROUND_CYCLES = 8;
    localparam int     FLAG_WINDOW       = 2 * LANES + 2;

    localparam int KIND_NCO       = 0;
    localparam int KIND_CODE      = 1;
    localparam int KIND_FREQUENCY = 2;
    localparam int KIND_OFFSET    = 3;
    localparam int KIND_ENABLE    = 4;
    localparam int KIND_CLEAR     = 5;

    localparam logic [11:0] ADDR_CTRL    = 12'h000;
    localparam logic [11:0] ADDR_STATUS  = 12'h004;
    localparam logic [11:0] ADDR_SEGMENT = 12'h008;
    localparam logic [11:0] ADDR_DROPS   = 12'h00c;
    localparam logic [11:0] ADDR_DATA_LO = 12'h010;
    localparam logic [11:0] ADDR_DATA_HI = 12'h014;
    localparam logic [11:0] ADDR_CMD     = 12'h018;

    localparam logic [31:0] CTRL_RESET   = 32'h0000_3400;

    localparam logic [63:0] MASK_FREQUENCY = {5'd0, {29{1'b1}}, 30'd0};
    localparam logic [63:0] MASK_OFFSET    = {{15{1'b1}}, 49'd0};
    localparam logic [63:0] MASK_ENABLE    = {1'b1, 63'd0};

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    // sums = {QL, IL, QP, IP, QE, IE}, the order of both res_data and the packet
    typedef struct {
        int           segment;
        int           slice;
        int           slot;
        int           block;
        logic [143:0] sums;
        real          time_ns;
    } dump_t;

    // first_ns and time_ns are the times of the first and the last beat
    typedef struct {
        logic [191:0] bits;
        real          first_ns;
        real          time_ns;
    } packet_t;

    typedef struct {
        int          slice;
        int          slot;
        int          kind;
        logic [63:0] data;
        real         start_ns;
        real         end_ns;
        bit          refused;
        bit          order_free;
    } host_write_t;

    typedef struct {
        logic [63:0] nco;
        logic [63:0] code;
        logic [47:0] acc_e;
        logic [47:0] acc_p;
        logic [47:0] acc_l;
    } channel_t;

    // ------------------------------------------------------------------------
    // Code generators
    // ------------------------------------------------------------------------

    localparam logic [10:0] GPS_G1_TAPS     = 11'h204;
    localparam logic [10:0] GPS_G2_TAPS     = 11'h3a6;
    localparam logic [10:0] GLONASS_TAPS    = 11'h110;
    localparam logic [10:0] B1I_G1_TAPS     = 11'h7c1;
    localparam logic [10:0] B1I_G2_TAPS     = 11'h59f;
    localparam logic [10:0] B1I_G1_INITIAL  = 11'h2aa;

    function automatic int code_step_size(int signal_type);
        case (signal_type)
            1:       return 1676082;
            2:       return 6710886;
            default: return 3355443;
        endcase
    endfunction

    function automatic int code_length(int signal_type);
        case (signal_type)
            1:       return 511;
            2:       return 2046;
            default: return 1023;
        endcase
    endfunction

    function automatic int register_stages(int signal_type);
        case (signal_type)
            1:       return 9;
            2:       return 11;
            default: return 10;
        endcase
    endfunction

    function automatic logic [10:0] shift_register(logic [10:0] value, int stages, logic [10:0] taps);
        logic [10:0] mask;
        logic        feedback;
        mask     = 11'((12'd1 << stages) - 12'd1);
        feedback = ^(value & taps);
        return (value & ~mask) | ({value[9:0], feedback} & mask);
    endfunction

    function automatic logic [10:0] epoch_g1(int signal_type);
        case (signal_type)
            1:       return 11'h1ff;
            2:       return B1I_G1_INITIAL;
            default: return 11'h3ff;
        endcase
    endfunction

    function automatic bit is_epoch(int signal_type, logic [10:0] g1);
        logic [10:0] mask;
        mask = 11'((12'd1 << register_stages(signal_type)) - 12'd1);
        return (g1 & mask) == epoch_g1(signal_type);
    endfunction

    // G1 state 2045 steps after the initial state; the bench checks it at start-up
    localparam logic [10:0] B1I_G1_LAST = 11'h6aa;

    // state = {G2[10:0], G1[10:0]}
    function automatic logic [21:0] code_advance(int signal_type, logic [21:0] state);
        logic [10:0] g1;
        logic [10:0] g2;
        g1 = state[10:0];
        g2 = state[21:11];
        case (signal_type)
            1: begin
                g1 = shift_register(g1, 9, GLONASS_TAPS);
            end
            2: begin
                if (g1 == B1I_G1_LAST) begin
                    g1 = B1I_G1_INITIAL;
                    g2 = shift_register(g2, 11, B1I_G2_TAPS);
                    g2 = shift_register(g2, 11, B1I_G2_TAPS);
                end else begin
                    g1 = shift_register(g1, 11, B1I_G1_TAPS);
                    g2 = shift_register(g2, 11, B1I_G2_TAPS);
                end
            end
            default: begin
                g1 = shift_register(g1, 10, GPS_G1_TAPS);
                g2 = shift_register(g2, 10, GPS_G2_TAPS);
            end
        endcase
        return {g2, g1};
    endfunction

    function automatic bit code_bit(int signal_type, logic [21:0] state);
        case (signal_type)
            1:       return state[6];
            2:       return state[10] ^ state[21];
            default: return state[9] ^ state[20];
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    function automatic int part_value(bit sign, bit magnitude);
        int value;
        value = magnitude ? 3 : 1;
        return sign ? -value : value;
    endfunction

    function automatic int cos_value(logic [2:0] k);
        case (k)
            3'd0, 3'd7: return 2;
            3'd1, 3'd6: return 1;
            3'd2, 3'd5: return -1;
            default:    return -2;
        endcase
    endfunction

    function automatic int sin_value(logic [2:0] k);
        case (k)
            3'd0, 3'd3: return 1;
            3'd1, 3'd2: return 2;
            3'd4, 3'd7: return -1;
            default:    return -2;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Lane: one run of one channel over one segment
    // ------------------------------------------------------------------------

    // Returns the dumps of the run and advances the channel.
    function automatic void run_channel(ref channel_t channel, ref logic [15:0] samples[],
                                        input int base, input int segment, input int slice,
                                        input int slot, ref dump_t dumps[$]);
        longint      phase;
        longint      frequency;
        longint      fraction;
        longint      offset;
        longint      step;
        longint      position;
        logic [21:0] lfsr;
        logic [21:0] state;
        int          signal_type;
        int          stream;
        int          chips[4];
        int          sums[6];
        int          chip_index;
        int          x;
        int          y;
        int          i_part;
        int          q_part;
        int          early;
        int          prompt;
        int          late;
        logic [29:0] sample_phase;
        logic [15:0] sample;
        bit          stepped;
        dump_t       dump;

        if (!channel.nco[63])
            return;

        phase       = longint'(channel.nco[29:0]);
        frequency   = longint'(signed'(channel.nco[58:30]));
        stream      = int'(channel.nco[60:59]);
        signal_type = int'(channel.nco[62:61]);
        if (signal_type == 3)
            signal_type = 0;
        lfsr        = channel.code[21:0];
        fraction    = longint'(channel.code[48:22]);
        offset      = longint'(signed'(channel.code[63:49]));
        step        = longint'(code_step_size(signal_type));

        sums[0] = int'(signed'(channel.acc_e[23:0]));
        sums[1] = int'(signed'(channel.acc_e[47:24]));
        sums[2] = int'(signed'(channel.acc_p[23:0]));
        sums[3] = int'(signed'(channel.acc_p[47:24]));
        sums[4] = int'(signed'(channel.acc_l[23:0]));
        sums[5] = int'(signed'(channel.acc_l[47:24]));

        for (int block = 0; block < BLOCKS; block++) begin
            state = lfsr;
            for (int j = 0; j < 4; j++) begin
                chips[j] = code_bit(signal_type, state) ? -1 : 1;
                state    = code_advance(signal_type, state);
            end

            for (int n = 0; n < BLOCK_SAMPLES; n++) begin
                sample       = samples[base + BLOCK_SAMPLES * block + n];
                sample_phase = 30'((phase + longint'(n) * frequency) & PHASE_MASK);
                x            = part_value(sample[4 * stream], sample[4 * stream + 1]);
                y            = part_value(sample[4 * stream + 2], sample[4 * stream + 3]);
                i_part       = x * cos_value(sample_phase[29:27]) + y * sin_value(sample_phase[29:27]);
                q_part       = y * cos_value(sample_phase[29:27]) - x * sin_value(sample_phase[29:27]);

                position   = fraction + longint'(n + SPACING) * step;
                chip_index = 1 + int'(position >>> 27);
                early      = chips[chip_index];
                position   = fraction + longint'(n) * step;
                chip_index = 1 + int'(position >>> 27);
                prompt     = chips[chip_index];
                position   = fraction + longint'(n - SPACING) * step;
                chip_index = 1 + int'(position >>> 27);
                late       = chips[chip_index];

                sums[0] += early * i_part;
                sums[1] += early * q_part;
                sums[2] += prompt * i_part;
                sums[3] += prompt * q_part;
                sums[4] += late * i_part;
                sums[5] += late * q_part;
            end

            phase    = (phase + 16 * frequency) & PHASE_MASK;
            position = fraction + 16 * step + offset;
            stepped  = 1'b0;
            if (position >= CHIP) begin
                lfsr     = code_advance(signal_type, lfsr);
                position = position - CHIP;
                stepped  = 1'b1;
            end
            fraction = position;

            state = code_advance(signal_type, lfsr);
            if (stepped && is_epoch(signal_type, state[10:0])) begin
                dump.segment = segment;
                dump.slice   = slice;
                dump.slot    = slot;
                dump.block   = block;
                dump.sums    = {24'(sums[5]), 24'(sums[4]), 24'(sums[3]),
                                24'(sums[2]), 24'(sums[1]), 24'(sums[0])};
                dump.time_ns = 0.0;
                dumps.push_back(dump);
                for (int i = 0; i < 6; i++)
                    sums[i] = 0;
            end
        end

        channel.nco[29:0]  = 30'(phase);
        channel.code[21:0] = lfsr;
        channel.code[48:22] = 27'(fraction);
        channel.acc_e = {24'(sums[1]), 24'(sums[0])};
        channel.acc_p = {24'(sums[3]), 24'(sums[2])};
        channel.acc_l = {24'(sums[5]), 24'(sums[4])};
    endfunction

    // ------------------------------------------------------------------------
    // State writes
    // ------------------------------------------------------------------------

    function automatic bit write_refused(int kind, bit enabled);
        case (kind)
            KIND_NCO, KIND_CODE, KIND_CLEAR: return enabled;
            KIND_FREQUENCY, KIND_OFFSET, KIND_ENABLE: return 1'b0;
            default: return 1'b1;
        endcase
    endfunction

    function automatic void apply_write(ref channel_t channel, input int kind, input logic [63:0] data);
        case (kind)
            KIND_NCO:       channel.nco  = data;
            KIND_CODE:      channel.code = data;
            KIND_FREQUENCY: channel.nco  = (channel.nco & ~MASK_FREQUENCY) | (data & MASK_FREQUENCY);
            KIND_OFFSET:    channel.code = (channel.code & ~MASK_OFFSET) | (data & MASK_OFFSET);
            KIND_ENABLE:    channel.nco  = (channel.nco & ~MASK_ENABLE) | (data & MASK_ENABLE);
            KIND_CLEAR: begin
                channel.acc_e = 48'd0;
                channel.acc_p = 48'd0;
                channel.acc_l = 48'd0;
            end
            default: ;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    function automatic logic [191:0] packet_bits(dump_t dump, bit drop);
        return {dump.sums, 15'd0, drop, 16'(dump.segment), 6'(dump.block), 2'(dump.slice), 8'(dump.slot)};
    endfunction

    function automatic int packet_key(int segment, int slice, int slot, int block);
        return (segment & 16'hffff) << 16 | (slice & 3) << 14 | (slot & 255) << 6 | (block & 63);
    endfunction

    // ------------------------------------------------------------------------
    // Pseudo-random numbers
    // ------------------------------------------------------------------------

    function automatic logic [31:0] mix32(logic [31:0] value);
        value = value ^ (value >> 16);
        value = value * 32'h7feb_352d;
        value = value ^ (value >> 15);
        value = value * 32'h846c_a68b;
        value = value ^ (value >> 16);
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard: channel plans, replay schedule, expected dumps
    // ------------------------------------------------------------------------

    typedef struct {
        int          slice;
        int          slot;
        logic [63:0] nco;
        logic [63:0] code;
    } plan_t;

    typedef struct {
        int  segment;
        int  runs;
        int  runs_done;
        real start_min_ns;
        real start_max_ns;
    } replay_t;

    class corr_scoreboard;

        real clk_period_ns = 6.45;
        int  errors        = 0;

        logic [15:0]  kept[$];
        real          complete_ns[$];
        host_write_t  host_writes[$];
        logic [31:0]  ctrl_value[$];
        real          ctrl_start_ns[$];
        real          ctrl_end_ns[$];
        packet_t      received[$];
        bit           enable_shadow[SLICES][256];
        logic [31:0]  data_lo_shadow = 32'd0;
        logic [31:0]  data_hi_shadow = 32'd0;
        bit           gap_expected   = 1'b0;
        plan_t       plans[$];
        logic [10:0] g1_sequence[3][2046];
        logic [31:0] random_state = 32'd0;
        replay_t schedule[$];
        dump_t expected[$];
        bit    expected_required[$];
        int    expected_index[int];
        int    slot_dumps[int];
        int    slot_good[int];
        int    runs_made[int];
        localparam real START_LATE_CYCLES = 200.0;

        function void fail(string message);
            errors++;
            $error("%0t ns: %s", $realtime, message);
        endfunction

        // The first few failures of a check are shown, the rest counted
        function void fail_some(inout int shown, input string message);
            if (shown < 10)
                fail(message);
            else
                errors++;
            shown++;
        endfunction


        function real cycles_ns(real cycles);
            return cycles * clk_period_ns;
        endfunction


        function void clear_era();
            kept.delete();
            complete_ns.delete();
            host_writes.delete();
            ctrl_value.delete();
            ctrl_start_ns.delete();
            ctrl_end_ns.delete();
            received.delete();
            for (int s = 0; s < SLICES; s++)
                for (int i = 0; i < 256; i++)
                    enable_shadow[s][i] = 1'b0;
            data_lo_shadow = 32'd0;
            data_hi_shadow = 32'd0;
            gap_expected   = 1'b0;
            runs_made.delete();
        endfunction


        function logic [31:0] random32();
            random_state = mix32(random_state + 32'h9e37_79b9);
            return random_state;
        endfunction


        function int random_below(int limit);
            return int'(random32() % 32'(limit));
        endfunction


        function void build_sequences();
            logic [21:0] state;
            logic [10:0] g1;
            g1 = B1I_G1_INITIAL;
            for (int i = 0; i < 2045; i++)
                g1 = shift_register(g1, 11, B1I_G1_TAPS);
            if (g1 != B1I_G1_LAST)
                $fatal(1, "bench: B1I G1_LAST is 0x%03h, not 0x%03h", g1, B1I_G1_LAST);
            for (int t = 0; t < 3; t++) begin
                state = {11'd0, epoch_g1(t)};
                for (int i = 0; i < code_length(t); i++) begin
                    g1_sequence[t][i] = state[10:0];
                    state = code_advance(t, state);
                end
            end
        endfunction


        // Places the channel's first epoch in block `block` of its `run_count`-th
        // processed run by choosing the G1 state. A block without a code step
        // cannot hold an epoch, so the fraction is redrawn until it has one.
        function void plan_channel(int slice, int slot, int signal_type, int stream,
                                             logic [28:0] frequency, logic [29:0] phase,
                                             logic [14:0] offset, int run_count, int block,
                                             bit exact_block = 1'b0, logic [26:0] fraction_hint = 27'd0,
                                             bit fraction_given = 1'b0);
            plan_t       plan;
            longint      fraction;
            longint      increment;
            longint      position;
            int          target;
            int          steps;
            int          hit;
            int          length;
            int          stages;
            int          generator;
            logic [10:0] g1;
            logic [10:0] g2;
            logic [26:0] start_fraction;

            increment = 16 * longint'(code_step_size(signal_type)) + longint'(signed'(offset));
            target    = (run_count - 1) * BLOCKS + block;
            hit       = -1;
            for (int attempt = 0; attempt < 200 && hit < 0; attempt++) begin
                start_fraction = (fraction_given && attempt == 0) ? fraction_hint : 27'(random32());
                fraction = longint'(start_fraction);
                steps    = 0;
                for (int i = 0; i < run_count * BLOCKS; i++) begin
                    position = fraction + increment;
                    if (position >= CHIP) begin
                        steps++;
                        position = position - CHIP;
                        if (i >= target && hit < 0)
                            hit = i;
                    end
                    fraction = position;
                    if (hit >= 0)
                        break;
                end
                if (hit >= 0 && (hit / BLOCKS != run_count - 1 || (exact_block && hit != target)))
                    hit = -1;
            end
            if (hit < 0) begin
                $fatal(1, "bench: no code phase places an epoch in block %0d", block);
            end

            // Type 3 runs as type 0
            generator = signal_type == 3 ? 0 : signal_type;
            length    = code_length(generator);
            stages    = register_stages(generator);
            g1        = g1_sequence[generator][(length - ((steps + 1) % length)) % length];
            g1        = g1 | (random32()[10:0] & ~11'((12'd1 << stages) - 12'd1));
            g2        = random32()[10:0];
            if (generator == 0 && g2[9:0] == 10'd0)
                g2[0] = 1'b1;
            if (generator == 2 && g2 == 11'd0)
                g2[0] = 1'b1;

            plan.slice       = slice;
            plan.slot        = slot;
            plan.nco         = {1'b1, 2'(signal_type), 2'(stream), frequency, phase};
            plan.code        = {offset, start_fraction, g2, g1};
            plans.push_back(plan);
        endfunction


        // Code states that sweep the chip boundaries. Every boundary of the
        // chip window lies within 32 units of 2^-27 chip of a multiple of the
        // code step S. With these offsets the phase at each block start stays
        // that close to a multiple of S and drifts by 1 or 2 units a visit,
        // so most blocks test a boundary from close by, and the 32 rows reach
        // every boundary of each type.
        function void boundary_row(int row, output int signal_type, output logic [14:0] offset,
                                   output logic [26:0] fraction);
            int multiple;
            int nudge;
            if (row < 8) begin
                signal_type = 0;
                multiple    = 8 + row;
                offset      = 15'sd3;
                nudge       = 9;
            end else if (row < 16) begin
                signal_type = 2;
                multiple    = row % 4;
                offset      = 15'sd6;
                nudge       = row < 12 ? 14 : 13;
            end else begin
                signal_type = 1;
                multiple    = row;
                offset      = -15'sd6;
                nudge       = -20;
            end
            fraction = 27'(multiple * code_step_size(signal_type) + nudge);
        endfunction


        function logic [28:0] random_frequency();
            return 29'(int'(random32() % 32'd4000000) - 2000000);
        endfunction


        function logic [14:0] random_offset();
            return 15'(random32());
        endfunction


        function int ctrl_at(real time_min, real time_max, output bit ambiguous);
            logic [31:0] value;
            ambiguous = 1'b0;
            value     = CTRL_RESET;
            foreach (ctrl_value[i]) begin
                if (ctrl_end_ns[i] < time_min)
                    value = ctrl_value[i];
                else if (ctrl_start_ns[i] <= time_max)
                    ambiguous = 1'b1;
            end
            return int'(value);
        endfunction


        function void build_schedule(int last_segment);
            replay_t entry;
            real     previous_min;
            real     previous_max;
            int      previous_runs;
            real     enable_ns;
            bit      ambiguous;
            int      value;

            schedule.delete();
            enable_ns = -1.0;
            foreach (ctrl_value[i])
                if (ctrl_value[i][0] && enable_ns < 0.0)
                    enable_ns = ctrl_end_ns[i];
            if (enable_ns < 0.0)
                return;

            previous_min  = -1.0e9;
            previous_max  = -1.0e9;
            previous_runs = 0;
            for (int k = 0; k < complete_ns.size() && k <= last_segment; k++) begin
                if (complete_ns[k] <= enable_ns)
                    continue;
                entry.segment      = k;
                entry.start_min_ns = complete_ns[k];
                entry.start_max_ns = complete_ns[k] + cycles_ns(START_LATE_CYCLES);
                if (previous_runs > 0) begin
                    if (previous_min + cycles_ns(RUN_CYCLES * previous_runs + 16) > entry.start_min_ns)
                        entry.start_min_ns = previous_min + cycles_ns(RUN_CYCLES * previous_runs + 16);
                    if (previous_max + cycles_ns(RUN_CYCLES * previous_runs + 60) > entry.start_max_ns)
                        entry.start_max_ns = previous_max + cycles_ns(RUN_CYCLES * previous_runs + 60);
                end
                value = ctrl_at(entry.start_min_ns, entry.start_max_ns, ambiguous);
                if (ambiguous)
                    fail($sformatf("bench: CTRL written too close to the start of segment %0d", k));
                if (!value[0])
                    fail($sformatf("bench: ENABLE low at the start of segment %0d", k));
                // Segments that a cleared ENABLE ended early
                entry.runs      = value[13:8] + 1;
                entry.runs_done = runs_made.exists(k) ? runs_made[k] : entry.runs;
                schedule.push_back(entry);
                previous_min  = entry.start_min_ns;
                previous_max  = entry.start_max_ns;
                previous_runs = entry.runs;
            end
        endfunction


        // Runs the model over the schedule. Dumps of runs that start after
        // `cut_ns` are not made, and those that might be cut are not required.
        function void run_model(real cut_ns);
            channel_t      channels[SLICES][256];
            int            next_write[SLICES][256];
            logic [15:0]   samples[];
            dump_t         dumps[$];
            real           run_min;
            real           run_max;
            int            slot;
            bit            deferred;
            host_write_t   record;

            expected.delete();
            expected_required.delete();
            expected_index.delete();
            slot_dumps.delete();
            for (int s = 0; s < SLICES; s++)
                for (int i = 0; i < 256; i++) begin
                    channels[s][i] = '{default: '0};
                    next_write[s][i] = 0;
                end
            samples = new[kept.size()];
            foreach (kept[i])
                samples[i] = kept[i];

            foreach (schedule[e]) begin
                for (int r = 0; r < schedule[e].runs_done; r++) begin
                    run_min = schedule[e].start_min_ns + cycles_ns(RUN_CYCLES * r);
                    run_max = schedule[e].start_max_ns + cycles_ns(RUN_CYCLES * r);
                    if (run_min > cut_ns)
                        continue;
                    for (int s = 0; s < SLICES; s++) begin
                        for (int l = 0; l < LANES; l++) begin
                            slot = 64 * l + r;
                            deferred = 1'b0;
                            for (int w = 0; w < host_writes.size(); w++) begin
                                record = host_writes[w];
                                if (record.slice != s || record.slot != slot || w < next_write[s][slot])
                                    continue;
                                if (record.end_ns < run_min) begin
                                    if (!record.refused)
                                        apply_write(channels[s][slot], record.kind, record.data);
                                    next_write[s][slot] = w + 1;
                                end else if (record.start_ns <= run_max && record.order_free) begin
                                    deferred = 1'b1;
                                    break;
                                end else if (record.start_ns <= run_max) begin
                                    fail($sformatf("bench: write to slice %0d slot %0d too close to its run", s, slot));
                                    next_write[s][slot] = w + 1;
                                end else begin
                                    break;
                                end
                            end
                            dumps.delete();
                            run_channel(channels[s][slot], samples, SEGMENT_SAMPLES * schedule[e].segment,
                                        schedule[e].segment, s, slot, dumps);
                            if (deferred && dumps.size() != 0)
                                fail($sformatf("bench: slice %0d slot %0d dumps in the run that its write meets", s, slot));
                            foreach (dumps[d]) begin
                                dumps[d].time_ns = run_max + cycles_ns(dumps[d].block + 12);
                                expected_index[packet_key(dumps[d].segment, s, slot, dumps[d].block)] = expected.size();
                                expected.push_back(dumps[d]);
                                expected_required.push_back(dumps[d].time_ns + cycles_ns(600) < cut_ns);
                                if (slot_dumps.exists(256 * s + slot))
                                    slot_dumps[256 * s + slot]++;
                                else
                                    slot_dumps[256 * s + slot] = 1;
                            end
                        end
                    end
                end
            end
        endfunction


        // Compares the packets with the model. With `drops_allowed`, a dump may be
        // missing, and the count of missing dumps is returned for each slice.
        function void check_packets(input bit drops_allowed, output int missing[SLICES]);
            bit           matched[];
            int           index;
            int           key;
            int           segment;
            int           slice;
            int           slot;
            int           block;
            logic [191:0] bits;
            logic [191:0] want;
            int           flagged[SLICES];
            int           shown;
            int           packet_match[];

            if (corruption != "")
                corrupt_received();
            packet_match = new[received.size()];
            foreach (packet_match[i])
                packet_match[i] = -1;
            matched = new[expected.size()];
            foreach (matched[i])
                matched[i] = 1'b0;
            slot_good.delete();
            for (int s = 0; s < SLICES; s++) begin
                missing[s] = 0;
                flagged[s] = 0;
            end
            shown = 0;

            foreach (received[p]) begin
                bits    = received[p].bits;
                slot    = int'(bits[7:0]);
                slice   = int'(bits[9:8]);
                block   = int'(bits[15:10]);
                segment = int'(bits[31:16]);
                key     = packet_key(segment, slice, slot, block);
                if (bits[47:33] != 15'd0)
                    fail($sformatf("packet %0d: bits 47:33 are 0x%04h", p, bits[47:33]));
                if (bits[32])
                    flagged[slice]++;
                if (!expected_index.exists(key)) begin
                    if (shown++ < 20)
                        fail($sformatf("unexpected packet at %0t: segment %0d slice %0d slot %0d block %0d",
                                       received[p].time_ns, segment, slice, slot, block));
                    else
                        errors++;
                    continue;
                end
                index = expected_index[key];
                if (matched[index]) begin
                    fail($sformatf("duplicate packet: segment %0d slice %0d slot %0d block %0d",
                                   segment, slice, slot, block));
                    continue;
                end
                matched[index] = 1'b1;
                packet_match[p] = index;
                want = packet_bits(expected[index], 1'b0);
                if ({bits[191:33], bits[31:0]} != {want[191:33], want[31:0]}) begin
                    if (shown++ < 20)
                        fail($sformatf("packet segment %0d slice %0d slot %0d block %0d: sums %h, expected %h",
                                       segment, slice, slot, block, bits[191:48], want[191:48]));
                    else
                        errors++;
                end else begin
                    if (slot_good.exists(256 * slice + slot))
                        slot_good[256 * slice + slot]++;
                    else
                        slot_good[256 * slice + slot] = 1;
                end
            end

            foreach (expected[i]) begin
                if (matched[i])
                    continue;
                missing[expected[i].slice]++;
                if (!drops_allowed && expected_required[i]) begin
                    if (shown++ < 20)
                        fail($sformatf("missing packet: segment %0d slice %0d slot %0d block %0d",
                                       expected[i].segment, expected[i].slice, expected[i].slot, expected[i].block));
                    else
                        errors++;
                end
            end

            for (int s = 0; s < SLICES; s++) begin
                if (missing[s] == 0 && flagged[s] != 0)
                    fail($sformatf("slice %0d: %0d packets flag a drop, but none was dropped", s, flagged[s]));
                if (flagged[s] > missing[s] && drops_allowed)
                    fail($sformatf("slice %0d: %0d drop flags for %0d drops", s, flagged[s], missing[s]));
            end
            check_slice_order(packet_match);
            check_drop_flags(packet_match, matched, drops_allowed);
            if (!drops_allowed)
                check_round_robin(packet_match);
            $display("checked %0d packets against %0d expected dumps", received.size(), expected.size());
        endfunction


        // --------------------------------------------------------------------
        // Self-test of the packet checks
        // --------------------------------------------------------------------

        // A named corruption of the packets received, made once, at the first
        // check that it applies to. The cases are listed in tests/cases. A
        // stray drop flag is set by the flag check itself, on a packet that
        // no discard can explain.
        string corruption = "";

        function dump_t packet_dump(int p);
            dump_t dump;
            dump.segment = int'(received[p].bits[31:16]);
            dump.slice   = int'(received[p].bits[9:8]);
            dump.slot    = int'(received[p].bits[7:0]);
            dump.block   = int'(received[p].bits[15:10]);
            dump.sums    = received[p].bits[191:48];
            dump.time_ns = received[p].time_ns;
            return dump;
        endfunction

        function void swap_bits(int p, int q);
            logic [191:0] bits;
            bits             = received[p].bits;
            received[p].bits = received[q].bits;
            received[q].bits = bits;
            $display("bench self-test: %s applied to packets %0d and %0d", corruption, p, q);
            corruption = "";
        endfunction

        function void corrupt_received();
            dump_t a;
            dump_t b;
            for (int p = 0; p < received.size() && corruption != ""; p++) begin
                a = packet_dump(p);
                case (corruption)
                    "swap_order":
                        for (int q = p + 1; q < received.size() && corruption != ""; q++) begin
                            b = packet_dump(q);
                            if (b.slice == a.slice) begin
                                if (surely_older(a, b))
                                    swap_bits(p, q);
                                break;
                            end
                        end
                    "swap_slices":
                        if (p + 1 < received.size()) begin
                            b = packet_dump(p + 1);
                            if (a.slice != b.slice && a.segment == b.segment && a.slot == b.slot && a.block == b.block)
                                swap_bits(p, p + 1);
                        end
                    "clear_flags":
                        if (a.slice == 0 && received[p].bits[32]) begin
                            for (int q = p; q < received.size(); q++)
                                if (received[q].bits[9:8] == 2'd0)
                                    received[q].bits[32] = 1'b0;
                            $display("bench self-test: drop flags of slice 0 cleared");
                            corruption = "";
                        end
                    default: ;
                endcase
            end
        endfunction


        // --------------------------------------------------------------------
        // Order at the result port
        // --------------------------------------------------------------------

        // Block of a dump in cycles, counted from run 0 of its segment
        function longint block_cycle(dump_t dump);
            return longint'(RUN_CYCLES) * longint'(dump.slot % 64) + longint'(dump.block);
        endfunction

        // `a` entered its slice's FIFO before `b` of the same slice could
        function bit surely_older(dump_t a, dump_t b);
            if (a.segment != b.segment)
                return a.segment < b.segment;
            if (block_cycle(a) == block_cycle(b))
                return a.slot / 64 < b.slot / 64;
            return block_cycle(a) + ENTRY_SLACK <= block_cycle(b);
        endfunction

        function bit later_entry(dump_t a, dump_t b);
            if (a.segment != b.segment)
                return a.segment > b.segment;
            if (block_cycle(a) != block_cycle(b))
                return block_cycle(a) > block_cycle(b);
            return a.slot / 64 > b.slot / 64;
        endfunction

        function longint cell_key(int segment, int slice, longint cycle, int lane);
            return (((longint'(segment) * SLICES + slice) << 16) + cycle) * LANES + lane;
        endfunction

        // Blocks and lanes of every dump of the era, for the check below
        bit dump_cells[longint];

        // Expected dump `d` of one slice entered its FIFO no later than `p` of
        // another slice entered its own. Every slice gets a block in the same
        // cycle, so dumps of one block and lane enter together where both
        // slices dumped alike in the cycles before.
        function bit entered_no_later(int d, int p);
            dump_t  a;
            dump_t  b;
            longint cycle;
            a     = expected[d];
            b     = expected[p];
            cycle = block_cycle(a);
            if (a.segment != b.segment)
                return a.segment < b.segment;
            if (cycle + ENTRY_SLACK <= block_cycle(b))
                return 1'b1;
            if (cycle != block_cycle(b) || a.slot / 64 != b.slot / 64)
                return 1'b0;
            for (longint c = cycle - ENTRY_SLACK; c <= cycle; c++)
                for (int l = 0; l < LANES; l++)
                    if (dump_cells.exists(cell_key(a.segment, a.slice, c, l)) !=
                        dump_cells.exists(cell_key(b.segment, b.slice, c, l)))
                        return 1'b0;
            return 1'b1;
        endfunction

        // Packets of one slice leave in the order their dumps entered the FIFO
        function void check_slice_order(int packet_match[]);
            int youngest[SLICES];
            int index;
            int slice;
            int shown;
            shown = 0;
            for (int s = 0; s < SLICES; s++)
                youngest[s] = -1;
            foreach (received[p]) begin
                index = packet_match[p];
                if (index < 0)
                    continue;
                slice = expected[index].slice;
                if (youngest[slice] >= 0 && surely_older(expected[index], expected[youngest[slice]]))
                    fail_some(shown, $sformatf("slice %0d: packet of segment %0d slot %0d block %0d left after the younger one of segment %0d slot %0d block %0d",
                                   slice, expected[index].segment, expected[index].slot, expected[index].block,
                                   expected[youngest[slice]].segment, expected[youngest[slice]].slot,
                                   expected[youngest[slice]].block));
                if (youngest[slice] < 0 || later_entry(expected[index], expected[youngest[slice]]))
                    youngest[slice] = index;
            end
        endfunction

        // A discarded dump sets the flag of the slice's next packet. That is
        // the first packet taken after the discard, which is no later than the
        // first younger packet and no earlier than FLAG_WINDOW packets before
        // the last older one. Each flag needs a discard of its own.
        function void check_drop_flags(int packet_match[], bit matched[], bit drops_allowed);
            int    order[$];
            int    lost[$];
            int    low[$];
            int    high[$];
            bit    used[];
            int    first_younger;
            int    last_older;
            int    choice;
            bit    found;
            int    shown;
            dump_t dump;

            shown = 0;
            for (int s = 0; s < SLICES; s++) begin
                order.delete();
                lost.delete();
                low.delete();
                high.delete();
                foreach (received[p])
                    if (packet_match[p] >= 0 && expected[packet_match[p]].slice == s)
                        order.push_back(p);

                // Packets that may carry the flag of each discard
                foreach (expected[d]) begin
                    if (matched[d] || expected[d].slice != s)
                        continue;
                    first_younger = -1;
                    last_older    = -1;
                    foreach (order[i]) begin
                        dump = expected[packet_match[order[i]]];
                        if (first_younger < 0 && surely_older(expected[d], dump))
                            first_younger = i;
                        if (surely_older(dump, expected[d]))
                            last_older = i;
                    end
                    lost.push_back(d);
                    high.push_back(first_younger < 0 ? order.size() - 1 : first_younger);
                    low.push_back(last_older - FLAG_WINDOW + 1 < 0 ? 0 : last_older - FLAG_WINDOW + 1);
                    if (low[$] > high[$])
                        low[$] = high[$];
                    if (drops_allowed && first_younger >= 0) begin
                        found = 1'b0;
                        for (int i = low[$]; i <= high[$]; i++)
                            found |= received[order[i]].bits[32];
                        if (!found)
                            fail_some(shown, $sformatf("slice %0d: dump of segment %0d slot %0d block %0d was discarded, but the next packets carry no drop flag",
                                           s, expected[d].segment, expected[d].slot, expected[d].block));
                    end
                end

                if (corruption == "stray_flag")
                    foreach (order[i]) begin
                        found = 1'b0;
                        foreach (lost[k])
                            found |= low[k] <= i && i <= high[k];
                        if (!found && corruption != "") begin
                            received[order[i]].bits[32] = 1'b1;
                            $display("bench self-test: drop flag set on packet %0d", order[i]);
                            corruption = "";
                        end
                    end

                // Each flag in order takes the unused discard whose window ends first
                used = new[lost.size()];
                foreach (used[k])
                    used[k] = 1'b0;
                foreach (order[i]) begin
                    if (!received[order[i]].bits[32])
                        continue;
                    choice = -1;
                    foreach (lost[k])
                        if (!used[k] && low[k] <= i && i <= high[k] && (choice < 0 || high[k] < high[choice]))
                            choice = k;
                    if (choice >= 0) begin
                        used[choice] = 1'b1;
                    end else begin
                        dump = expected[packet_match[order[i]]];
                        fail_some(shown, $sformatf("slice %0d: packet of segment %0d slot %0d block %0d flags a drop that no discard explains",
                                       s, dump.segment, dump.slot, dump.block));
                    end
                end
            end
        endfunction

        // The top serves the slices in round-robin order from the one after
        // the slice last served, slice 0 first after reset. Packet p of slice
        // i, after one of slice j, fails when a slice between them held a dump
        // that had entered no later than p's own and left after it. Discards
        // are not service, so the check holds only where no dump was lost.
        function void check_round_robin(int packet_match[]);
            int last_served;
            int previous[SLICES];
            int later[SLICES][$];
            int next[SLICES];
            int index;
            int slice;
            int other;
            int waiting;
            int shown;

            dump_cells.delete();
            foreach (expected[d])
                dump_cells[cell_key(expected[d].segment, expected[d].slice, block_cycle(expected[d]),
                                    expected[d].slot / 64)] = 1'b1;
            for (int s = 0; s < SLICES; s++) begin
                previous[s] = -1;
                next[s]     = 0;
            end
            foreach (received[p])
                if (packet_match[p] >= 0)
                    later[expected[packet_match[p]].slice].push_back(p);

            shown       = 0;
            last_served = SLICES - 1;
            foreach (received[p]) begin
                index = packet_match[p];
                if (index < 0)
                    continue;
                slice = expected[index].slice;
                for (int step = 1; step < SLICES; step++) begin
                    other = (last_served + step) % SLICES;
                    if (other == slice)
                        break;
                    // The top holds two dumps at most, so p was taken after
                    // packet p - 2 had left.
                    if (previous[other] >= 0 &&
                        (p < 2 || received[p - 2].time_ns - received[previous[other]].first_ns <
                                  cycles_ns(TURNAROUND_CYCLES + 1)))
                        continue;
                    while (next[other] < later[other].size() && later[other][next[other]] <= p)
                        next[other]++;
                    waiting = -1;
                    for (int q = next[other]; q < later[other].size() && waiting < 0; q++) begin
                        if (expected[packet_match[later[other][q]]].segment > expected[index].segment)
                            break;
                        if (entered_no_later(packet_match[later[other][q]], index))
                            waiting = packet_match[later[other][q]];
                    end
                    if (waiting >= 0)
                        fail_some(shown, $sformatf("round robin: slice %0d served after slice %0d while slice %0d waited with a dump as old (segment %0d slot %0d block %0d, served segment %0d slot %0d block %0d)",
                                       slice, last_served, other, expected[waiting].segment, expected[waiting].slot,
                                       expected[waiting].block, expected[index].segment, expected[index].slot,
                                       expected[index].block));
                end
                last_served     = slice;
                previous[slice] = p;
            end
        endfunction


        function logic [31:0] ctrl_word(bit enable, int runs);
            return {18'd0, 6'(runs - 1), 7'd0, enable};
        endfunction


        function int lane_index(int slice, int lane);
            return LANES * slice + lane;
        endfunction


        function int mixed_type(int index);
            case (index % 5)
                3:       return 1;
                4:       return 2;
                default: return 0;
            endcase
        endfunction


        // Channels on every lane of every slice at the given runs
        function void plan_runs(int runs[$], int first_count, int count_spread);
            int index;
            foreach (runs[i])
                for (int s = 0; s < SLICES; s++)
                    for (int l = 0; l < LANES; l++) begin
                        index = lane_index(s, l) + i;
                        plan_channel(s, 64 * l + runs[i], mixed_type(index), random_below(4), random_frequency(),
                                     30'(random32()), random_offset(), first_count + index % count_spread,
                                     random_below(BLOCKS));
                    end
        endfunction


        function logic [63:0] frequency_data(logic [28:0] frequency);
            return {5'd0, frequency, 30'd0};
        endfunction


        function logic [63:0] offset_data(logic [14:0] offset);
            return {offset, 49'd0};
        endfunction


    endclass

endpackage
