// Cases of two undecided lookups per lane, included by engine_tb.cpp inside its namespace

// a flow behind a false positive: a colliding key at position 0 of the primary bucket and the flow
// at position 1, both written straight into the SRAM model and the filter
struct Shadowed {
    ngh::FlowKey key;
    uint32_t slot = 0;
};

Shadowed place_behind(Bench& b, const KeySolver& solver, std::set<uint32_t>& buckets, int pair, uint8_t protocol,
                      const ngh::FlowState& state, int ahead = 1)
{
    uint32_t bucket;
    do
        bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
    while (!buckets.insert(bucket).second);
    uint16_t fp = uint16_t(b.between(1, 4095));
    ngh::FlowKey behind;
    for (int position = 0; position <= ahead; position++) {
        ngh::FlowRecord record;
        record.key = solver.solve(b.random, pair, protocol, bucket, fp);
        record.state.permit = true;
        record.state.tcp_state = ngh::ST_EST;
        if (position == ahead) {
            behind = record.key;
            record.state = state;
        }
        uint32_t slot = ngh::slot_index(bucket, uint32_t(position));
        b.sram.memory[slot] = record.to_words();
        b.shadow[slot] = fp;
        b.set_filter_fp(slot, fp);
    }
    return {behind, ngh::slot_index(bucket, uint32_t(ahead))};
}

// the state behind a stall, for the report of a failing case
void dump_stall(Bench& b, const char* name)
{
    auto* r = b.root();
    std::printf("%s: room %d, allow_end %02x, end_valid %02x, end_ready %02x, place_free %02x, request_valid %02x, "
                "replay %d..%d, writes %d, reads %d, steps %d, releases %d, returns %d\n",
                name, int(r->flow_engine__DOT__protocol__DOT__room), int(r->flow_engine__DOT__protocol__DOT__allow_end),
                int(r->flow_engine__DOT__end_valid), int(r->flow_engine__DOT__end_ready), int(r->flow_engine__DOT__place_free),
                int(r->flow_engine__DOT__request_valid), int(r->flow_engine__DOT__protocol__DOT__replay_head),
                int(r->flow_engine__DOT__protocol__DOT__replay_tail), int(r->flow_engine__DOT__protocol__DOT__write_used),
                int(r->flow_engine__DOT__protocol__DOT__read_used), int(r->flow_engine__DOT__protocol__DOT__step_used),
                int(r->flow_engine__DOT__protocol__DOT__release_used), int(r->flow_engine__DOT__protocol__DOT__return_used));
    for (int e = 0; e < 16; e++) {
        if (!(r->flow_engine__DOT__protocol__DOT__fl_valid >> e & 1))
            continue;
        std::printf("  entry %2d: slot %05llx lock %d image %d writes %d users %d holder lane %d tag %d\n", e,
                    (unsigned long long)get_bits(r->flow_engine__DOT__protocol__DOT__fl_slot.data(), 16 * e, 16),
                    int(r->flow_engine__DOT__protocol__DOT__fl_lock >> (3 * e) & 7),
                    int(r->flow_engine__DOT__protocol__DOT__fl_image_valid >> e & 1),
                    int(r->flow_engine__DOT__protocol__DOT__fl_writes >> (2 * e) & 3),
                    int(get_bits(r->flow_engine__DOT__protocol__DOT__fl_users.data(), 5 * e, 5)),
                    int(r->flow_engine__DOT__protocol__DOT__fl_hold_lane >> (3 * e) & 7),
                    int(get_bits(r->flow_engine__DOT__protocol__DOT__fl_hold_tag.data(), 7 * e, 7)));
    }
    for (int c = 0; c < 16; c++) {
        int stage = int(r->flow_engine__DOT__protocol__DOT__ctx_stage >> (2 * c) & 3);
        if (!stage)
            continue;
        std::printf("  context %2d: stage %d lane %d tag %d placed %d answered %d event %d parked %d woken %d wait %d "
                    "before %04llx\n", c, stage, int(r->flow_engine__DOT__protocol__DOT__ctx_lane >> (3 * c) & 7),
                    int(get_bits(r->flow_engine__DOT__protocol__DOT__ctx_tag.data(), 7 * c, 7)),
                    int(r->flow_engine__DOT__protocol__DOT__ctx_placed >> c & 1),
                    int(r->flow_engine__DOT__protocol__DOT__ctx_answered >> c & 1),
                    int(r->flow_engine__DOT__protocol__DOT__ctx_event >> c & 1),
                    int(r->flow_engine__DOT__protocol__DOT__ctx_parked >> c & 1),
                    int(r->flow_engine__DOT__protocol__DOT__ctx_woken >> c & 1),
                    int(r->flow_engine__DOT__protocol__DOT__ctx_wait >> (4 * c) & 15),
                    (unsigned long long)get_bits(r->flow_engine__DOT__protocol__DOT__ctx_before.data(), 16 * c, 16));
    }
}

int in_flight(Bench& b) { return __builtin_popcount(b.root()->flow_engine__DOT__protocol__DOT__fl_valid); }

// Every lane at 64-byte line rate, each frame the first from the answering side of its own
// unestablished UDP flow, and each flow behind a false positive, so that a lane's lookup is still
// undecided when the next one arrives. Every frame must get V_FWD_HIT and move its flow to EST.
// Returns false when the lanes stop.
bool hold_room_run(uint64_t seed, int stagger, int latency, bool report)
{
    const char* name = "hold-room";
    constexpr uint64_t FRAME_CYCLES = 50;
    constexpr int FRAMES = 24;
    Bench b(seed);
    fixed_latencies(b, 20);
    b.sram.latency_min = b.sram.latency_max = latency;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    std::set<uint32_t> buckets;
    Tally tally;
    Lanes lanes{b};

    std::array<std::vector<Shadowed>, ngh::PORTS> flows;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        for (int frame = 0; frame < FRAMES; frame++) {
            ngh::FlowState state;
            state.permit = true;
            state.tcp_state = ngh::ST_NEW;
            state.opener = uint8_t(1 - (lane & 1));
            flows[size_t(lane)].push_back(place_behind(b, solver, buckets, lane / 2, ngh::PROTO_UDP, state));
        }

    struct Sent {
        int lane;
        Message message;
    };
    std::vector<Sent> sent;
    int most = 0;
    b.before_edge = [&] { check_port_a(b); };
    b.after_edge = [&] {
        tally.sample(b);
        most = std::max(most, in_flight(b));
    };
    for (uint64_t i = 0; i < FRAMES * FRAME_CYCLES; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            if ((i + uint64_t(lane * stagger)) % FRAME_CYCLES == 0) {
                const Shadowed& flow = flows[size_t(lane)][i / FRAME_CYCLES];
                Message message = lanes.lookup(lane, flow.key);
                lanes.end(lane, message, true);
                sent.push_back({lane, message});
            }
        b.step();
    }
    settle(b, 2000, 20000);

    int wrong = 0;
    for (const Sent& frame : sent)
        wrong += tally.single(frame.lane, frame.message) != ngh::V_FWD_HIT;
    int established = 0;
    for (const auto& lane : flows)
        for (const Shadowed& flow : lane)
            established += ngh::FlowRecord::from_words(b.sram.memory[flow.slot]).state.tcp_state == ngh::ST_EST;
    size_t waiting = 0;
    for (auto& lane : b.flits)
        waiting += lane.size();
    bool stopped = wrong || waiting || established != ngh::PORTS * FRAMES;
    if (stopped && report) {
        std::printf("%s: lanes %d cycles apart, SRAM latency %d: %zu frames, %d without one V_FWD_HIT, %d of %d flows "
                    "established, %zu flits not taken, at most %d in-flight entries, %d left\n",
                    name, stagger, latency, sent.size(), wrong, established, ngh::PORTS * FRAMES, waiting, most,
                    in_flight(b));
        dump_stall(b, name);
    }
    return !stopped;
}

void case_hold_room(uint64_t seed)
{
    int runs = 0, stopped = 0;
    for (int stagger = 0; stagger < 4; stagger++)
        for (int latency = 14; latency <= 24; latency += 2) {
            bool ok = hold_room_run(seed, stagger, latency, stopped == 0);
            runs++;
            stopped += !ok;
        }
    std::printf("hold-room: %d of %d runs stopped\n", stopped, runs);
    checks.check(stopped == 0, "hold-room", "%d of %d runs stopped with frames unanswered", stopped, runs);
}

// An answering FIN meets the opener's FIN hold, is answered from the image, and its state change goes
// round. The opener's end status releases the hold, and the answerer's next frame, an RST, reaches the
// match stage at each offset after it. The FIN passed the match stage first, so the flow must reach
// CLOSING before the RST deletes it, and the RST's export record must carry CLOSING.
void case_event_order(uint64_t seed)
{
    const char* name = "event-order";
    int wrong = 0, offsets = 0;
    for (int offset = 0; offset < 48; offset++) {
        Bench b(seed);
        fixed_latencies(b, 20);
        b.reset();
        b.wait_ready(CLEAR_CYCLES + 100);
        ngh::FlowHash hash(b.config.hash_seed);
        Lanes lanes{b};
        ngh::FlowKey flow = tcp_flow(b);
        ngh::HashResult where = hash.hash(flow);
        ngh::FlowRecord record;
        record.key = flow;
        record.state.permit = true;
        record.state.tcp_state = ngh::ST_EST;
        record.state.opener = 0;
        uint32_t slot = ngh::slot_index(where.i1, 0);
        b.sram.memory[slot] = record.to_words();
        b.shadow[slot] = where.fp;
        b.set_filter_fp(slot, where.fp);

        std::vector<std::pair<int, int>> exports;   // reason, tcp_state
        b.after_edge = [&] {
            if (b.top->export_valid)
                exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                     int(get_bits(b.top->export_data.data(), 129, 3)));
        };

        Message opener_fin = lanes.lookup(0, flow, ngh::TCP_FIN | ngh::TCP_ACK);
        b.run(80);
        Message answer_fin = lanes.lookup(1, flow, ngh::TCP_FIN | ngh::TCP_ACK);
        lanes.end(1, answer_fin, true);
        b.run(40);
        lanes.end(0, opener_fin, true);
        b.run(uint64_t(offset));
        Message reset = lanes.lookup(1, flow, ngh::TCP_RST | ngh::TCP_ACK);
        lanes.end(1, reset, true);
        b.run(600);

        offsets++;
        bool right = exports.size() == 1 && exports[0].first == 1 && exports[0].second == ngh::ST_CLOSING;
        if (!right) {
            if (wrong == 0)
                std::printf("%s: RST %d cycles after the opener's end status: %zu exports, first reason %d state %d, "
                            "%u flows left\n", name, offset, exports.size(), exports.empty() ? -1 : exports[0].first,
                            exports.empty() ? -1 : exports[0].second, b.top->flows_in_use);
            wrong++;
        }
    }
    std::printf("%s: %d of %d offsets exported a state other than CLOSING\n", name, wrong, offsets);
    checks.check(wrong == 0, name, "%d of %d offsets let the RST delete the flow before the earlier FIN's change",
                 wrong, offsets);
}

// Lane 1 sends an ACK of another flow behind false positives, so that it is still undecided when the
// next lookup arrives, then a FIN of the watched flow. The FIN is answered ahead of the older ACK,
// and its state change goes round until that lookup is decided. An RST of the watched flow, from
// lane 1 or from the opener's lane 0, reaches the match stage at each offset after it. When the FIN
// passed the match stage first, its change must be applied before the RST deletes the flow, and the
// export record must carry FIN_ANSWER. Otherwise the RST's hold comes first and the FIN's change
// finds no record.
void case_lane_event_order(uint64_t seed, int reset_lane)
{
    const char* name = reset_lane == 1 ? "lane-event-order" : "partner-order";
    int wrong = 0, runs = 0;
    for (int ahead = 1; ahead <= 3; ahead++)
        for (int offset = 30; offset < 130; offset++) {
            Bench b(seed);
            fixed_latencies(b, 20);
            b.reset();
            b.wait_ready(CLEAR_CYCLES + 100);
            ngh::FlowHash hash(b.config.hash_seed);
            KeySolver solver(hash);
            std::set<uint32_t> buckets;
            Lanes lanes{b};
            ngh::FlowState established;
            established.permit = true;
            established.tcp_state = ngh::ST_EST;
            Shadowed slow = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, ahead);
            Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);

            std::vector<std::pair<int, int>> exports;
            std::vector<int> passes;   // lanes of the first passes of lookups, in match order
            Tally tally;
            b.after_edge = [&] {
                tally.sample(b);
                if (b.match_valid && b.match_op.kind == OP_LOOKUP && !b.match_op.replay)
                    passes.push_back(b.match_op.lane);
                if (b.top->export_valid)
                    exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                         int(get_bits(b.top->export_data.data(), 129, 3)));
            };

            Message ack = lanes.lookup(1, slow.key, ngh::TCP_ACK);
            b.run(10);
            lanes.end(1, ack, true);
            b.run(40);
            Message fin = lanes.lookup(1, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
            b.run(10);
            lanes.end(1, fin, true);
            b.run(uint64_t(offset));
            Message reset = lanes.lookup(reset_lane, watched.key, ngh::TCP_RST | ngh::TCP_ACK);
            b.run(10);
            lanes.end(reset_lane, reset, true);
            b.run(800);

            runs++;
            // the FIN is lane 1's second lookup; when it passed the match stage first, its change comes
            // before the RST's delete
            int lane_1 = 0;
            bool fin_first = true;
            for (int lane : passes) {
                if (lane == 1 && ++lane_1 == 2)
                    break;
                if (lane == reset_lane && reset_lane != 1)
                    fin_first = false;
            }
            int fin_code = tally.single(1, fin);
            int state = fin_first ? ngh::ST_FIN_ANSWER : ngh::ST_EST;
            bool right = exports.size() == 1 && exports[0].first == 1 && exports[0].second == state &&
                         tally.single(1, ack) == ngh::V_FWD_HIT &&
                         (fin_code == ngh::V_FWD_HIT || (!fin_first && fin_code == ngh::V_DROP_NOSTATE)) &&
                         tally.single(reset_lane, reset) == ngh::V_FWD_HIT;
            if (!right) {
                if (wrong == 0)
                    std::printf("%s: %d false positives, RST %d cycles after the FIN's end: %zu exports, first reason "
                                "%d state %d, verdicts %d %d %d\n", name, ahead, offset, exports.size(),
                                exports.empty() ? -1 : exports[0].first, exports.empty() ? -1 : exports[0].second,
                                tally.single(1, ack), tally.single(1, fin), tally.single(reset_lane, reset));
                wrong++;
            }
        }
    std::printf("%s: %d of %d runs lost the FIN's change or a verdict\n", name, wrong, runs);
    checks.check(wrong == 0, name, "%d of %d runs applied the RST before the older FIN's change", wrong, runs);
}

// Lane 0 looks up a flow behind three false positives and, one frame time later, a flow alone in its
// bucket. Verdicts of different bucket_1 and fp pairs are delivered as they are decided, so the lone
// flow's verdict must not wait for the older lookup's passes.
void case_place_order(uint64_t seed)
{
    const char* name = "place-order";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    std::set<uint32_t> buckets;
    Lanes lanes{b};
    ngh::FlowState established;
    established.permit = true;
    established.tcp_state = ngh::ST_EST;
    Shadowed slow = place_behind(b, solver, buckets, 0, ngh::PROTO_UDP, established, 3);
    Shadowed quick = place_behind(b, solver, buckets, 0, ngh::PROTO_UDP, established, 0);

    std::vector<int> order;
    b.after_edge = [&] {
        if (b.verdict_valid[0])
            order.push_back(b.verdict[0] >> 5);
    };
    Message first = lanes.lookup(0, slow.key);
    b.run(10);
    lanes.end(0, first, true);
    b.run(40);
    Message second = lanes.lookup(0, quick.key);
    b.run(10);
    lanes.end(0, second, true);
    b.run(400);
    bool ahead = order.size() == 2 && order[0] == second.tag && order[1] == first.tag;
    std::printf("%s: %zu verdicts on lane 0, the first for tag %d, sent tags %d then %d\n", name, order.size(),
                order.empty() ? -1 : order[0], first.tag, second.tag);
    checks.check(ahead, name, "lane 0 got %zu verdicts, the first for tag %d, sent tags %d then %d", order.size(),
                 order.empty() ? -1 : order[0], first.tag, second.tag);
}

// A first frame of a new flow shares bucket_1 and fp with established flows, so its lookup meets
// their records as false positives. The lane's next frame is of the flow at position 0, and three
// frames of other established flows follow at 64-byte line rate. Every established frame's verdict
// must come within LATENCY_LIMIT (126 cycles) of its lookup, which the lane sends before the last byte.
void case_collide_lane(uint64_t seed)
{
    const char* name = "collide-lane";
    constexpr long long latency_limit = 126;
    int classify = 140;
    for (int placed = 1; placed <= 3; placed++)
        for (uint64_t gap = 50; gap <= 60; gap += 10) {
            Bench b(seed);
            fixed_latencies(b, classify);
            b.reset();
            b.wait_ready(CLEAR_CYCLES + 100);
            ngh::FlowHash hash(b.config.hash_seed);
            KeySolver solver(hash);
            std::set<uint32_t> buckets;
            Lanes lanes{b};
            ngh::FlowState established;
            established.permit = true;
            established.tcp_state = ngh::ST_EST;

            uint32_t bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
            buckets.insert(bucket);
            uint16_t fp = uint16_t(b.between(1, 4095));
            ngh::FlowKey known;
            for (int position = 0; position < placed; position++) {
                ngh::FlowRecord record;
                record.key = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
                record.state = established;
                if (position == 0)
                    known = record.key;
                uint32_t slot = ngh::slot_index(bucket, uint32_t(position));
                b.sram.memory[slot] = record.to_words();
                b.shadow[slot] = fp;
                b.set_filter_fp(slot, fp);
            }
            ngh::FlowKey fresh = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
            std::vector<ngh::FlowKey> others;
            for (int k = 0; k < 3; k++)
                others.push_back(place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0).key);

            std::map<int, std::pair<uint64_t, int>> seen;   // tag: cycle, code
            b.after_edge = [&] {
                if (b.verdict_valid[0])
                    seen[b.verdict[0] >> 5] = {b.cycle, b.verdict[0] & 7};
            };
            std::vector<std::pair<Message, uint64_t>> sent;
            uint64_t older_sent = b.cycle;
            Message older = lanes.lookup(0, fresh, ngh::TCP_SYN);
            b.run(10);
            lanes.end(0, older, true);
            b.run(gap - 10);
            sent.push_back({lanes.lookup(0, known, ngh::TCP_ACK), b.cycle});
            b.run(10);
            lanes.end(0, sent.back().first, true);
            b.run(40);
            for (const ngh::FlowKey& other : others) {
                sent.push_back({lanes.lookup(0, other, ngh::TCP_ACK), b.cycle});
                b.run(10);
                lanes.end(0, sent.back().first, true);
                b.run(40);
            }
            b.run(uint64_t(2000 + classify));

            auto wait = [&](const Message& message, uint64_t from) {
                auto found = seen.find(message.tag);
                return found == seen.end() ? -1ll : (long long)(found->second.first - from);
            };
            auto code = [&](const Message& message) {
                auto found = seen.find(message.tag);
                return found == seen.end() ? -1 : found->second.second;
            };
            bool quick = code(older) == ngh::V_FWD_NEW;
            std::string text;
            for (auto& [message, from] : sent) {
                long long cycles = wait(message, from);
                quick = quick && code(message) == ngh::V_FWD_HIT && cycles >= 0 && cycles <= latency_limit;
                text += " " + std::to_string(code(message)) + " after " + std::to_string(cycles);
            }
            std::printf("%s: %d placed, gap %llu, older %d after %lld, established:%s\n", name, placed,
                        (unsigned long long)gap, code(older), wait(older, older_sent), text.c_str());
            checks.check(quick, name, "%d placed, gap %llu, older %d after %lld, established:%s", placed,
                         (unsigned long long)gap, code(older), wait(older, older_sent), text.c_str());
        }
}

// Lane 0 reads an established flow with an ACK. Lane 1 then sends a FIN and an RST of the flow, and
// both park on lane 0's read. A lookup of an unknown flow on lane 2 takes a context ahead of the FIN
// and frees it at once, so the RST gets a lower context than the FIN and is woken first. Where the
// lane's newer lookup of a flow is decided before its older one, the order of their state changes
// is free, so the RST's export record may carry FIN_ANSWER (FIN first) or EST (RST first). There must
// be exactly one export, for the RST, and the flow must be gone from the filter.
std::map<int, int> wake_order_states;

bool wake_order_run(uint64_t seed, int fin_at, int reset_at)
{
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    std::set<uint32_t> buckets;
    Lanes lanes{b};
    ngh::FlowState established;
    established.permit = true;
    established.tcp_state = ngh::ST_EST;
    established.opener = 0;
    Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);
    ngh::FlowKey unknown = tcp_flow(b);
    unknown.pair = 1;

    std::vector<std::pair<int, int>> exports;
    Tally tally;
    b.after_edge = [&] {
        tally.sample(b);
        if (b.top->export_valid)
            exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                 int(get_bits(b.top->export_data.data(), 129, 3)));
    };

    Message ack, stray, fin, reset;
    for (int t = 0; t <= reset_at + 10; t++) {
        if (t == 0)
            ack = lanes.lookup(0, watched.key, ngh::TCP_ACK);
        if (t == 2)
            stray = lanes.lookup(2, unknown, ngh::TCP_ACK);
        if (t == 10)
            lanes.end(0, ack, true);
        if (t == 12)
            lanes.end(2, stray, true);
        if (t == fin_at)
            fin = lanes.lookup(1, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
        if (t == fin_at + 10)
            lanes.end(1, fin, true);
        if (t == reset_at)
            reset = lanes.lookup(1, watched.key, ngh::TCP_RST | ngh::TCP_ACK);
        if (t == reset_at + 10)
            lanes.end(1, reset, true);
        b.step();
    }
    b.run(800);

    bool either = !exports.empty() && (exports[0].second == ngh::ST_FIN_ANSWER || exports[0].second == ngh::ST_EST);
    bool right = exports.size() == 1 && exports[0].first == ngh::EXP_RST && either &&
                 b.filter_fp(watched.slot) == 0 &&
                 tally.single(0, ack) == ngh::V_FWD_HIT && tally.single(2, stray) == ngh::V_DROP_NOSTATE &&
                 tally.single(1, fin) == ngh::V_FWD_HIT && tally.single(1, reset) == ngh::V_FWD_HIT;
    if (!right)
        std::printf("lane-wake-order: FIN at %d, RST at %d: %zu exports, first reason %d state %d, filter %03x, "
                    "verdicts %d %d %d %d\n", fin_at, reset_at, exports.size(), exports.empty() ? -1 : exports[0].first,
                    exports.empty() ? -1 : exports[0].second, b.filter_fp(watched.slot), tally.single(0, ack),
                    tally.single(2, stray), tally.single(1, fin), tally.single(1, reset));
    else
        wake_order_states[exports[0].second]++;
    return right;
}

void case_lane_wake_order(uint64_t seed)
{
    int wrong = 0, runs = 0;
    for (int fin_at = 2; fin_at <= 8; fin_at += 2)
        for (int reset_at = fin_at + 4; reset_at <= fin_at + 24; reset_at += 2) {
            runs++;
            wrong += !wake_order_run(seed, fin_at, reset_at);
        }
    std::printf("lane-wake-order: %d of %d runs wrong (export, state, filter or a verdict), %d exported FIN_ANSWER, "
                "%d EST\n", wrong, runs, wake_order_states[ngh::ST_FIN_ANSWER], wake_order_states[ngh::ST_EST]);
    checks.check(wrong == 0, "lane-wake-order", "%d of %d runs without exactly one RST export at FIN_ANSWER or EST, "
                 "the flow deleted and every verdict", wrong, runs);
}

// Port 0 opens flow K1 with a SYN, and lane 1's SYN of flow K2, with the same bucket_1 and fp, goes
// round until K1's entry is resolved, which takes the classifier's answer (1,100 cycles here). Behind
// it lane 1 sends a FIN of an established flow W, and lane 0 then sends a FIN of W and, one 64-byte
// frame in 50 cycles, the first answering frames of unestablished UDP flows. Lanes 2 to 7 send frames
// of established flows at the same rate. Each of their verdicts must come within LATENCY_LIMIT (126
// cycles) of its lookup, and every flow that lane 0 answers must reach EST.
void case_partner_wait_latency(uint64_t seed)
{
    const char* name = "partner-wait";
    constexpr long long latency_limit = 126;
    constexpr uint64_t FRAME_CYCLES = 50;
    constexpr int FRAMES = 30;
    Bench b(seed);
    fixed_latencies(b, 1100);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    std::set<uint32_t> buckets;
    Lanes lanes{b};

    uint32_t bucket;
    do
        bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
    while (!buckets.insert(bucket).second);
    uint16_t fp = uint16_t(b.between(1, 4095));
    ngh::FlowKey first = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
    ngh::FlowKey second = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
    ngh::FlowState established;
    established.permit = true;
    established.tcp_state = ngh::ST_EST;
    established.opener = 0;
    Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);
    ngh::FlowState one_way;
    one_way.permit = true;
    one_way.tcp_state = ngh::ST_NEW;
    one_way.opener = 1;
    std::vector<Shadowed> answered;
    for (int k = 0; k < FRAMES; k++)
        answered.push_back(place_behind(b, solver, buckets, 0, ngh::PROTO_UDP, one_way, 0));
    std::array<std::vector<ngh::FlowKey>, ngh::PORTS> steady;
    for (int lane = 2; lane < ngh::PORTS; lane++)
        for (int k = 0; k < FRAMES; k++) {
            ngh::FlowState state = established;
            state.opener = uint8_t(lane & 1);
            steady[size_t(lane)].push_back(place_behind(b, solver, buckets, lane / 2, ngh::PROTO_UDP, state, 0).key);
        }

    Tally tally;
    uint64_t replays = 0;
    b.after_edge = [&] {
        tally.sample(b);
        replays += b.match_valid && b.match_op.kind == OP_LOOKUP && b.match_op.replay;
    };
    Message open = lanes.lookup(0, first, ngh::TCP_SYN);
    b.run(10);
    lanes.end(0, open, true);
    b.run(30);
    Message colliding = lanes.lookup(1, second, ngh::TCP_SYN);
    b.run(10);
    lanes.end(1, colliding, true);
    b.run(40);
    Message answer_fin = lanes.lookup(1, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
    b.run(10);
    lanes.end(1, answer_fin, true);
    b.run(40);
    Message opener_fin = lanes.lookup(0, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
    b.run(10);
    lanes.end(0, opener_fin, true);
    b.run(40);

    struct Sent {
        int lane;
        Message message;
        uint64_t cycle;
    };
    std::vector<Sent> sent;
    for (uint64_t i = 0; i < FRAMES * FRAME_CYCLES; i++) {
        if (i % FRAME_CYCLES == 0) {
            size_t k = size_t(i / FRAME_CYCLES);
            sent.push_back({0, lanes.lookup(0, answered[k].key), b.cycle});
            for (int lane = 2; lane < ngh::PORTS; lane++)
                sent.push_back({lane, lanes.lookup(lane, steady[size_t(lane)][k]), b.cycle});
        }
        if (i % FRAME_CYCLES == 10)
            for (size_t s = sent.size() - 7; s < sent.size(); s++)
                lanes.end(sent[s].lane, sent[s].message, true);
        b.step();
    }
    settle(b, 2000, 20000);

    int late = 0, wrong = 0;
    long long worst = 0;
    for (const Sent& frame : sent) {
        auto& cycles = tally.cycles[{frame.lane, frame.message.epoch, frame.message.tag}];
        long long latency = cycles.empty() ? -1 : (long long)(cycles[0] - frame.cycle);
        wrong += tally.single(frame.lane, frame.message) != ngh::V_FWD_HIT;
        if (frame.lane == 0)
            continue;
        late += latency < 0 || latency > latency_limit;
        worst = std::max(worst, latency);
    }
    int established_now = 0;
    for (const Shadowed& flow : answered)
        established_now += ngh::FlowRecord::from_words(b.sram.memory[flow.slot]).state.tcp_state == ngh::ST_EST;
    int steady_frames = (ngh::PORTS - 2) * FRAMES;
    std::printf("%s: %d of %d frames of lanes 2 to 7 later than %lld cycles (worst %lld), %d of %zu frames without "
                "V_FWD_HIT, %d of %d answered flows established, verdicts of the FINs %d %d, %llu replay passes, "
                "%llu SRAM reads\n", name, late, steady_frames, latency_limit, worst, wrong, sent.size(), established_now,
                FRAMES, tally.single(1, answer_fin), tally.single(0, opener_fin), (unsigned long long)replays,
                (unsigned long long)b.sram.reads);
    checks.check(late == 0 && wrong == 0 && established_now == FRAMES, name,
                 "%d of %d frames of lanes 2 to 7 later than %lld cycles (worst %lld), %d of %zu frames without "
                 "V_FWD_HIT, %d of %d answered flows established", late, steady_frames, latency_limit, worst, wrong,
                 sent.size(), established_now, FRAMES);
}

// Port 1 opens flow K0 with a SYN. Lane 0 then sends a SYN of K1, with the same bucket_1 and fp, which
// goes round until K0's entry is resolved, and a FIN of an established flow W of another pair, which
// holds W's slot. Both buckets of K0 are full and W sits at primary position 0, so K0's insert must
// move W to W's alternate bucket. Every frame must get its verdict, and W must reach FIN_OPENER.
bool held_move_run(uint64_t seed, int fin_at, bool report)
{
    const char* name = "held-move";
    Bench b(seed);
    fixed_latencies(b, 300);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    Lanes lanes{b};

    uint32_t bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
    uint16_t fp = uint16_t(b.between(1, 4095));
    ngh::FlowKey first = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
    ngh::FlowKey second = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
    uint32_t alternate = hash.hash(first).i2;

    // both buckets full, fingerprints other than fp
    ngh::FlowKey watched;
    std::set<uint16_t> used{fp};
    for (uint32_t full : {bucket, alternate})
        for (uint32_t position = 0; position < 4; position++) {
            uint16_t other;
            do
                other = uint16_t(b.between(1, 4095));
            while (!used.insert(other).second);
            ngh::FlowRecord record;
            record.key = solver.solve(b.random, 0, ngh::PROTO_TCP, full, other);
            record.state.permit = true;
            record.state.tcp_state = ngh::ST_EST;
            record.state.opener = 0;
            if (full == bucket && position == 0)
                watched = record.key;
            uint32_t slot = ngh::slot_index(full, position);
            b.sram.memory[slot] = record.to_words();
            b.shadow[slot] = other;
            b.set_filter_fp(slot, other);
        }
    ngh::HashResult where = hash.hash(watched);

    Tally tally;
    b.after_edge = [&] { tally.sample(b); };
    Message open = lanes.lookup(1, first, ngh::TCP_SYN);
    b.run(10);
    lanes.end(1, open, true);
    b.run(30);
    Message colliding = lanes.lookup(0, second, ngh::TCP_SYN);
    b.run(10);
    lanes.end(0, colliding, true);
    b.run(uint64_t(fin_at));
    Message fin = lanes.lookup(0, watched, ngh::TCP_FIN | ngh::TCP_ACK);
    b.run(10);
    lanes.end(0, fin, true);
    b.run(6000);

    int state = -1;
    for (uint32_t look : {where.i1, where.i2})
        for (uint32_t position = 0; position < 4; position++) {
            ngh::FlowRecord record = ngh::FlowRecord::from_words(b.sram.memory[ngh::slot_index(look, position)]);
            if (record.key == watched)
                state = record.state.tcp_state;
        }
    bool right = tally.single(1, open) == ngh::V_FWD_NEW && tally.single(0, colliding) == ngh::V_FWD_NEW &&
                 tally.single(0, fin) == ngh::V_FWD_HIT && state == ngh::ST_FIN_OPENER && lanes_idle(b);
    if (!right && report) {
        std::printf("%s: FIN %d cycles after the colliding SYN's end: verdicts %d %d %d, watched flow state %d, "
                    "%u flows, maintenance state %d\n", name, fin_at, tally.single(1, open),
                    tally.single(0, colliding), tally.single(0, fin), state, b.top->flows_in_use,
                    int(b.root()->flow_engine__DOT__protocol__DOT__mt_state));
        dump_stall(b, name);
    }
    return right;
}

void case_held_move(uint64_t seed)
{
    int wrong = 0, runs = 0;
    for (int fin_at = 20; fin_at <= 120; fin_at += 20) {
        runs++;
        wrong += !held_move_run(seed, fin_at, wrong == 0);
    }
    std::printf("held-move: %d of %d runs stopped or lost the FIN's change\n", wrong, runs);
    checks.check(wrong == 0, "held-move", "%d of %d runs stopped with the FIN's hold in the way of the insert's move "
                 "that the lane's older SYN waits for", wrong, runs);
}

// Lanes 0 to 3 each open a flow K0 with a SYN and then send a SYN of K1, with the same bucket_1 and fp,
// which goes round until K0 is inserted. Behind it each lane sends FINs of established flows alone in
// their buckets, one 64-byte frame in 50 cycles, and each FIN holds its slot until its end status,
// which waits behind the SYN's. Every frame must get its verdict and every FIN's flow must leave EST.
void case_held_room(uint64_t seed)
{
    const char* name = "held-room";
    constexpr int LANES = 4;
    constexpr int FINS = 5;
    Bench b(seed);
    fixed_latencies(b, 1100);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    std::set<uint32_t> buckets;
    Lanes lanes{b};

    std::array<ngh::FlowKey, LANES> first, second;
    std::array<std::vector<Shadowed>, LANES> watched;
    for (int lane = 0; lane < LANES; lane++) {
        uint32_t bucket;
        do
            bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
        while (!buckets.insert(bucket).second);
        uint16_t fp = uint16_t(b.between(1, 4095));
        first[size_t(lane)] = solver.solve(b.random, lane / 2, ngh::PROTO_TCP, bucket, fp);
        second[size_t(lane)] = solver.solve(b.random, lane / 2, ngh::PROTO_TCP, bucket, fp);
        ngh::FlowState established;
        established.permit = true;
        established.tcp_state = ngh::ST_EST;
        established.opener = uint8_t(lane & 1);
        for (int k = 0; k < FINS; k++)
            watched[size_t(lane)].push_back(place_behind(b, solver, buckets, lane / 2, ngh::PROTO_TCP, established, 0));
    }

    Tally tally;
    int most = 0;
    b.after_edge = [&] {
        tally.sample(b);
        most = std::max(most, in_flight(b));
    };
    struct Sent {
        int lane;
        Message message;
    };
    std::vector<Sent> opens, collisions, fins;
    for (int lane = 0; lane < LANES; lane++)
        opens.push_back({lane, lanes.lookup(lane, first[size_t(lane)], ngh::TCP_SYN)});
    b.run(10);
    for (const Sent& frame : opens)
        lanes.end(frame.lane, frame.message, true);
    b.run(40);
    for (int lane = 0; lane < LANES; lane++)
        collisions.push_back({lane, lanes.lookup(lane, second[size_t(lane)], ngh::TCP_SYN)});
    b.run(10);
    for (const Sent& frame : collisions)
        lanes.end(frame.lane, frame.message, true);
    b.run(40);
    for (int k = 0; k < FINS; k++) {
        for (int lane = 0; lane < LANES; lane++)
            fins.push_back({lane, lanes.lookup(lane, watched[size_t(lane)][size_t(k)].key, ngh::TCP_FIN | ngh::TCP_ACK)});
        b.run(10);
        for (size_t s = fins.size() - LANES; s < fins.size(); s++)
            lanes.end(fins[s].lane, fins[s].message, true);
        b.run(40);
    }
    b.run(16000);

    int missing = 0, wrong = 0;
    std::string codes;
    auto expect = [&](const std::vector<Sent>& frames, int code) {
        for (const Sent& frame : frames) {
            int got = tally.single(frame.lane, frame.message);
            missing += got != code;
            if (got != code)
                codes += " lane " + std::to_string(frame.lane) + " tag " + std::to_string(frame.message.tag) + " got " +
                         std::to_string(got);
        }
    };
    expect(opens, ngh::V_FWD_NEW);
    expect(collisions, ngh::V_FWD_NEW);
    expect(fins, ngh::V_FWD_HIT);
    for (const auto& lane : watched)
        for (const Shadowed& flow : lane)
            wrong += ngh::FlowRecord::from_words(b.sram.memory[flow.slot]).state.tcp_state != ngh::ST_FIN_OPENER;
    bool right = missing == 0 && wrong == 0 && lanes_idle(b);
    std::printf("%s: %d of %zu frames without their verdict, %d of %d flows not in FIN_OPENER, at most %d in-flight "
                "entries, %d left,%s\n", name, missing, opens.size() + collisions.size() + fins.size(), wrong,
                LANES * FINS, most, in_flight(b), codes.c_str());
    if (!right)
        dump_stall(b, name);
    checks.check(right, name, "%d of %zu frames without their verdict, %d of %d flows not in FIN_OPENER", missing,
                 opens.size() + collisions.size() + fins.size(), wrong, LANES * FINS);
}

// Lane 0's first lookup stays undecided for a while, either behind three false positives or, as a
// SYN, behind port 1's pending entry of another key with the same bucket_1 and fp, which is resolved
// after the classifier's answer. The lane then sends a FIN of an established flow F, an ACK of F, and
// ACKs of three other established flows, one 64-byte frame in 50 cycles. The ACK of F and the other
// ACKs must each get V_FWD_HIT within LATENCY_LIMIT (126 cycles) of its lookup. From a classifier
// latency of 350 cycles the lane's end status queue (four deep) fills behind the older SYN's, so the
// longer waits are a check of their own.
void case_held_lane(uint64_t seed)
{
    constexpr long long latency_limit = 126;
    for (int classify = 0; classify <= 450; classify += 50) {
        const char* name = classify < 350 ? "held-lane" : "held-lane-long";
        bool pending = classify > 0;
        Bench b(seed);
        fixed_latencies(b, pending ? classify : 20);
        b.reset();
        b.wait_ready(CLEAR_CYCLES + 100);
        ngh::FlowHash hash(b.config.hash_seed);
        KeySolver solver(hash);
        std::set<uint32_t> buckets;
        Lanes lanes{b};
        ngh::FlowState established;
        established.permit = true;
        established.tcp_state = ngh::ST_EST;
        established.opener = 0;

        uint32_t bucket;
        do
            bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
        while (!buckets.insert(bucket).second);
        uint16_t fp = uint16_t(b.between(1, 4095));
        ngh::FlowKey first = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
        ngh::FlowKey second = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
        Shadowed slow = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 3);
        Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);
        std::vector<ngh::FlowKey> others;
        for (int k = 0; k < 3; k++)
            others.push_back(place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0).key);

        Tally tally;
        b.after_edge = [&] { tally.sample(b); };
        if (pending) {
            Message open = lanes.lookup(1, first, ngh::TCP_SYN);
            b.run(10);
            lanes.end(1, open, true);
            b.run(40);
        }
        Message older = pending ? lanes.lookup(0, second, ngh::TCP_SYN) : lanes.lookup(0, slow.key, ngh::TCP_ACK);
        b.run(10);
        lanes.end(0, older, true);
        b.run(40);
        Message fin = lanes.lookup(0, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
        b.run(10);
        lanes.end(0, fin, true);
        b.run(40);
        std::vector<std::pair<Message, uint64_t>> sent;
        sent.push_back({lanes.lookup(0, watched.key, ngh::TCP_ACK), b.cycle});
        b.run(10);
        lanes.end(0, sent.back().first, true);
        b.run(40);
        for (const ngh::FlowKey& other : others) {
            sent.push_back({lanes.lookup(0, other, ngh::TCP_ACK), b.cycle});
            b.run(10);
            lanes.end(0, sent.back().first, true);
            b.run(40);
        }
        b.run(6000);

        bool quick = true;
        std::string text;
        for (auto& [message, from] : sent) {
            auto& cycles = tally.cycles[{0, message.epoch, message.tag}];
            long long latency = cycles.empty() ? -1 : (long long)(cycles[0] - from);
            int code = tally.single(0, message);
            quick = quick && code == ngh::V_FWD_HIT && latency >= 0 && latency <= latency_limit;
            text += " " + std::to_string(code) + " after " + std::to_string(latency);
        }
        const char* behind = pending ? "a pending entry" : "three false positives";
        std::printf("%s: older lookup behind %s, classifier latency %d, verdicts %d %d, established:%s\n", name,
                    behind, classify, tally.single(0, older), tally.single(0, fin), text.c_str());
        checks.check(quick, name, "older lookup behind %s, classifier latency %d, established:%s", behind, classify,
                     text.c_str());
    }
}

// A deny record D opened from side 0 shares its fp with an established flow W in D's alternate bucket.
// Port 1's frame of D is classified afresh, and its replace waits while any slot with that fp is busy.
// Lane 2 sends a SYN of a key with D's bucket_1 and fp, which goes round until the replace, and then a
// FIN of W, which holds W's slot. Every frame must get its verdict, and W must reach FIN_OPENER.
void case_held_replace(uint64_t seed)
{
    const char* name = "held-replace";
    int wrong = 0, runs = 0;
    for (int fin_at = 20; fin_at <= 120; fin_at += 20) {
        Bench b(seed);
        fixed_latencies(b, 300);
        b.reset();
        b.wait_ready(CLEAR_CYCLES + 100);
        ngh::FlowHash hash(b.config.hash_seed);
        KeySolver solver(hash);
        Lanes lanes{b};

        uint32_t bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
        uint16_t fp = uint16_t(b.between(1, 4095));
        ngh::FlowRecord denied;
        denied.key = solver.solve(b.random, 0, ngh::PROTO_UDP, bucket, fp);
        denied.state.permit = false;
        denied.state.tcp_state = ngh::ST_NEW;
        denied.state.opener = 0;
        uint32_t alternate = hash.hash(denied.key).i2;
        ngh::FlowRecord watched;
        watched.key = solver.solve(b.random, 0, ngh::PROTO_TCP, alternate, fp);
        watched.state.permit = true;
        watched.state.tcp_state = ngh::ST_EST;
        watched.state.opener = 0;
        for (auto [slot, record] : {std::pair{ngh::slot_index(bucket, 0), denied},
                                    std::pair{ngh::slot_index(alternate, 0), watched}}) {
            b.sram.memory[slot] = record.to_words();
            b.shadow[slot] = fp;
            b.set_filter_fp(slot, fp);
        }
        // the preloaded deny record is not counted as unestablished, so the replace takes one from port 0's
        // count, and the SYN comes from port 2
        ngh::FlowKey colliding_key = solver.solve(b.random, 1, ngh::PROTO_TCP, bucket, fp);

        Tally tally;
        b.after_edge = [&] { tally.sample(b); };
        Message replace = lanes.lookup(1, denied.key);
        b.run(10);
        lanes.end(1, replace, true);
        b.run(30);
        Message colliding = lanes.lookup(2, colliding_key, ngh::TCP_SYN);
        b.run(10);
        lanes.end(2, colliding, true);
        b.run(uint64_t(fin_at));
        Message fin = lanes.lookup(2, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
        b.run(10);
        lanes.end(2, fin, true);
        b.run(6000);

        int state = -1;
        for (uint32_t look : {bucket, alternate})
            for (uint32_t position = 0; position < 4; position++) {
                ngh::FlowRecord record = ngh::FlowRecord::from_words(b.sram.memory[ngh::slot_index(look, position)]);
                if (record.key == watched.key)
                    state = record.state.tcp_state;
            }
        bool right = tally.single(1, replace) == ngh::V_FWD_NEW && tally.single(2, colliding) == ngh::V_FWD_NEW &&
                     tally.single(2, fin) == ngh::V_FWD_HIT && state == ngh::ST_FIN_OPENER && lanes_idle(b);
        runs++;
        if (!right && wrong++ == 0) {
            std::printf("%s: FIN %d cycles after the colliding SYN's end: verdicts %d %d %d, watched flow state %d, "
                        "maintenance state %d\n", name, fin_at, tally.single(1, replace), tally.single(2, colliding),
                        tally.single(2, fin), state, int(b.root()->flow_engine__DOT__protocol__DOT__mt_state));
            dump_stall(b, name);
        }
    }
    std::printf("%s: %d of %d runs stopped or lost the FIN's change\n", name, wrong, runs);
    checks.check(wrong == 0, name, "%d of %d runs stopped with the FIN's hold in the way of the replace that the "
                 "lane's older SYN waits for", wrong, runs);
}

// Port 0 opens flow K1 with a SYN, and lane 1's SYN of K2, with the same bucket_1 and fp, stays
// undecided until K1 is inserted. Behind it lane 1 sends the answerer's FIN of an established flow W,
// which is answered at once and whose change goes round. Lane 0 then sends the opener's FIN of W,
// which takes W's hold when nothing holds it back, and an RST of W. The RST's export record must carry
// the state that the three events give in the order in which they were decided: CLOSING when both FINs
// came first.
void case_partner_hold(uint64_t seed)
{
    const char* name = "partner-hold";
    int wrong = 0, runs = 0;
    std::map<int, int> states;
    for (int classify : {150, 300})
        for (int offset : {20, 60, 100})
            for (int gap : {40, 80, 120, 160}) {
                Bench b(seed);
                fixed_latencies(b, classify);
                b.reset();
                b.wait_ready(CLEAR_CYCLES + 100);
                ngh::FlowHash hash(b.config.hash_seed);
                KeySolver solver(hash);
                std::set<uint32_t> buckets;
                Lanes lanes{b};

                uint32_t bucket;
                do
                    bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
                while (!buckets.insert(bucket).second);
                uint16_t fp = uint16_t(b.between(1, 4095));
                ngh::FlowKey first = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
                ngh::FlowKey second = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
                ngh::FlowState established;
                established.permit = true;
                established.tcp_state = ngh::ST_EST;
                established.opener = 0;
                Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);

                std::vector<std::pair<int, int>> exports;
                std::vector<std::pair<int, int>> decided;   // lane and tag, in decision order
                Tally tally;
                b.after_edge = [&] {
                    tally.sample(b);
                    int lane = decided_lane(b);
                    if (lane >= 0) {
                        int context = b.root()->flow_engine__DOT__protocol__DOT__decided_context;
                        decided.emplace_back(lane, int(get_bits(b.root()->flow_engine__DOT__protocol__DOT__ctx_tag.data(),
                                                                7 * context, 7)));
                    }
                    if (b.top->export_valid)
                        exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                             int(get_bits(b.top->export_data.data(), 129, 3)));
                };

                Message open = lanes.lookup(0, first, ngh::TCP_SYN);
                b.run(10);
                lanes.end(0, open, true);
                b.run(30);
                Message colliding = lanes.lookup(1, second, ngh::TCP_SYN);
                b.run(10);
                lanes.end(1, colliding, true);
                b.run(40);
                Message answer_fin = lanes.lookup(1, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
                b.run(10);
                lanes.end(1, answer_fin, true);
                b.run(uint64_t(offset));
                Message opener_fin = lanes.lookup(0, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
                b.run(10);
                lanes.end(0, opener_fin, true);
                b.run(uint64_t(gap));
                Message reset = lanes.lookup(0, watched.key, ngh::TCP_RST | ngh::TCP_ACK);
                b.run(10);
                lanes.end(0, reset, true);
                b.run(uint64_t(2000 + classify));

                // the state at the RST, with the events applied in decision order; the order of lane 0's
                // two events is free where its newer one was decided first
                auto position = [&](int lane, const Message& message) {
                    for (size_t k = 0; k < decided.size(); k++)
                        if (decided[k] == std::pair<int, int>{lane, message.tag})
                            return int(k);
                    return -1;
                };
                auto state_at_reset = [&](bool opener_first) {
                    int state = ngh::ST_EST;
                    int answer_at = position(1, answer_fin), opener_at = position(0, opener_fin);
                    int reset_at = position(0, reset);
                    if (opener_first)
                        opener_at = std::min(opener_at, reset_at - 1);
                    std::vector<std::pair<int, bool>> events{{answer_at, true}, {opener_at, false}};
                    std::sort(events.begin(), events.end());
                    for (auto [at, answerer] : events) {
                        if (at >= reset_at)
                            continue;
                        if (answerer)
                            state = state == ngh::ST_EST ? ngh::ST_FIN_ANSWER
                                  : state == ngh::ST_FIN_OPENER ? ngh::ST_CLOSING : state;
                        else
                            state = state == ngh::ST_EST ? ngh::ST_FIN_OPENER
                                  : state == ngh::ST_FIN_ANSWER ? ngh::ST_CLOSING : state;
                    }
                    return state;
                };
                int expected = state_at_reset(false);
                int also = state_at_reset(true);
                int got = exports.empty() ? -1 : exports[0].second;
                bool right = exports.size() == 1 && exports[0].first == ngh::EXP_RST && (got == expected || got == also) &&
                             b.filter_fp(watched.slot) == 0 && position(0, reset) >= 0 &&
                             tally.single(0, open) == ngh::V_FWD_NEW && tally.single(1, colliding) == ngh::V_FWD_NEW &&
                             tally.single(1, answer_fin) == ngh::V_FWD_HIT &&
                             tally.single(0, opener_fin) == ngh::V_FWD_HIT && tally.single(0, reset) == ngh::V_FWD_HIT;
                runs++;
                states[got]++;
                if (!right && wrong++ == 0)
                    std::printf("%s: classifier %d, opener's FIN %d and RST %d cycles later: %zu exports, first reason "
                                "%d state %d against %d, decided at %d %d %d, verdicts %d %d %d %d %d\n", name, classify,
                                offset, gap, exports.size(), exports.empty() ? -1 : exports[0].first, got, expected,
                                position(1, answer_fin), position(0, opener_fin), position(0, reset),
                                tally.single(0, open), tally.single(1, colliding), tally.single(1, answer_fin),
                                tally.single(0, opener_fin), tally.single(0, reset));
            }
    std::printf("%s: %d of %d runs wrong, exported states:", name, wrong, runs);
    for (auto [state, count] : states)
        std::printf(" %d x%d", state, count);
    std::printf("\n");
    checks.check(wrong == 0, name, "%d of %d runs let a later event of the partner lane pass the waiting FIN's change",
                 wrong, runs);
}

// The shape of lane-wake-order on both ports of a pair. Lane 2 reads an established flow W with an ACK.
// Lane 0 sends the opener's FIN and an RST of W, lane 1 the answerer's FIN and an RST, and all four
// park on lane 2's read. Lookups of unknown flows on lanes 3 and 4 take contexts ahead of the FINs
// and free them at once, so the RSTs get lower contexts and are woken first. Each older FIN then
// meets the partner's RST answered before it, and each RST its own lane's older FIN. Every frame must
// get one verdict, V_FWD_HIT or, when it is decided after the delete, V_DROP_NOSTATE, every context
// and in-flight entry must be freed, and the flow must be deleted with one RST export.
void case_pair_wake_order(uint64_t seed)
{
    const char* name = "pair-wake-order";
    int wrong = 0, runs = 0, crossed = 0;
    std::map<int, int> states;
    for (int fin_at = 2; fin_at <= 8; fin_at += 2)
        for (int reset_at = fin_at + 4; reset_at <= fin_at + 24; reset_at += 2) {
            Bench b(seed);
            fixed_latencies(b, 20);
            b.reset();
            b.wait_ready(CLEAR_CYCLES + 100);
            ngh::FlowHash hash(b.config.hash_seed);
            KeySolver solver(hash);
            std::set<uint32_t> buckets;
            Lanes lanes{b};
            ngh::FlowState established;
            established.permit = true;
            established.tcp_state = ngh::ST_EST;
            established.opener = 0;
            Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);
            std::array<ngh::FlowKey, 2> unknown{tcp_flow(b), tcp_flow(b)};
            unknown[0].pair = 1;
            unknown[1].pair = 2;

            std::vector<std::pair<int, int>> exports;
            std::vector<std::pair<int, int>> decided;
            Tally tally;
            b.after_edge = [&] {
                tally.sample(b);
                int lane = decided_lane(b);
                if (lane >= 0) {
                    int context = b.root()->flow_engine__DOT__protocol__DOT__decided_context;
                    decided.emplace_back(lane, int(get_bits(b.root()->flow_engine__DOT__protocol__DOT__ctx_tag.data(),
                                                            7 * context, 7)));
                }
                if (b.top->export_valid)
                    exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                         int(get_bits(b.top->export_data.data(), 129, 3)));
            };

            Message ack, stray_3, stray_4;
            std::array<Message, 2> fin, reset;
            for (int t = 0; t <= reset_at + 10; t++) {
                if (t == 0)
                    ack = lanes.lookup(2, watched.key, ngh::TCP_ACK);
                if (t == 2) {
                    stray_3 = lanes.lookup(3, unknown[0], ngh::TCP_ACK);
                    stray_4 = lanes.lookup(4, unknown[1], ngh::TCP_ACK);
                }
                if (t == 10)
                    lanes.end(2, ack, true);
                if (t == 12) {
                    lanes.end(3, stray_3, true);
                    lanes.end(4, stray_4, true);
                }
                for (int lane = 0; lane < 2; lane++) {
                    if (t == fin_at)
                        fin[size_t(lane)] = lanes.lookup(lane, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
                    if (t == fin_at + 10)
                        lanes.end(lane, fin[size_t(lane)], true);
                    if (t == reset_at)
                        reset[size_t(lane)] = lanes.lookup(lane, watched.key, ngh::TCP_RST | ngh::TCP_ACK);
                    if (t == reset_at + 10)
                        lanes.end(lane, reset[size_t(lane)], true);
                }
                b.step();
            }
            b.run(1500);

            auto position = [&](int lane, const Message& message) {
                for (size_t k = 0; k < decided.size(); k++)
                    if (decided[k] == std::pair<int, int>{lane, message.tag})
                        return int(k);
                return -1;
            };
            bool both_crossed = true;
            for (int lane = 0; lane < 2; lane++) {
                int older = position(lane, fin[size_t(lane)]), newer = position(lane, reset[size_t(lane)]);
                both_crossed = both_crossed && newer >= 0 && older > newer &&
                               older > position(1 - lane, reset[size_t(1 - lane)]);
            }
            crossed += both_crossed;
            bool verdicts = tally.single(2, ack) == ngh::V_FWD_HIT && tally.single(3, stray_3) == ngh::V_DROP_NOSTATE &&
                            tally.single(4, stray_4) == ngh::V_DROP_NOSTATE;
            for (int lane = 0; lane < 2; lane++)
                for (const Message& message : {fin[size_t(lane)], reset[size_t(lane)]}) {
                    int code = tally.single(lane, message);
                    verdicts = verdicts && (code == ngh::V_FWD_HIT || code == ngh::V_DROP_NOSTATE);
                }
            bool right = verdicts && exports.size() == 1 && exports[0].first == ngh::EXP_RST &&
                         b.filter_fp(watched.slot) == 0 && lanes_idle(b) &&
                         b.root()->flow_engine__DOT__protocol__DOT__ctx_stage == 0 && in_flight(b) == 0;
            runs++;
            states[exports.empty() ? -1 : exports[0].second]++;
            if (!right && wrong++ == 0) {
                std::printf("%s: FINs at %d, RSTs at %d: %zu exports, first reason %d state %d, filter %03x, verdicts "
                            "%d %d %d %d %d %d %d\n", name, fin_at, reset_at, exports.size(),
                            exports.empty() ? -1 : exports[0].first, exports.empty() ? -1 : exports[0].second,
                            b.filter_fp(watched.slot), tally.single(2, ack), tally.single(3, stray_3),
                            tally.single(4, stray_4), tally.single(0, fin[0]), tally.single(0, reset[0]),
                            tally.single(1, fin[1]), tally.single(1, reset[1]));
                dump_stall(b, name);
            }
        }
    std::printf("%s: %d of %d runs wrong, %d with both RSTs decided ahead of both FINs, exported states:", name, wrong,
                runs, crossed);
    for (auto [state, count] : states)
        std::printf(" %d x%d", state, count);
    std::printf("\n");
    checks.check(wrong == 0, name, "%d of %d runs stopped, lost a verdict or left the flow", wrong, runs);
    checks.check(crossed > 0, name, "no run decided both RSTs ahead of both FINs, so the shape was not reached");
}

// Port 0 opens flow K1 with a SYN, and lane 1's SYN of K2, with the same bucket_1 and fp, stays
// undecided until K1 is inserted. Behind it lane 1 sends the answerer's FIN of an established flow W,
// whose change goes round. Lane 0 then sends an RST of W and a second RST, as a host answers each
// segment of a reset connection, followed by ACKs of established flows of its own, one 64-byte frame
// in 50 cycles. Lane 0 has no older frame that is undecided, so each ACK must get V_FWD_HIT within
// LATENCY_LIMIT (126 cycles) of its lookup.
void case_partner_reset_wait(uint64_t seed)
{
    const char* name = "partner-reset-wait";
    constexpr long long latency_limit = 126;
    constexpr uint64_t FRAME_CYCLES = 50;
    constexpr int FRAMES = 20;
    for (int classify : {300, 1100}) {
        Bench b(seed);
        fixed_latencies(b, classify);
        b.reset();
        b.wait_ready(CLEAR_CYCLES + 100);
        ngh::FlowHash hash(b.config.hash_seed);
        KeySolver solver(hash);
        std::set<uint32_t> buckets;
        Lanes lanes{b};

        uint32_t bucket;
        do
            bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
        while (!buckets.insert(bucket).second);
        uint16_t fp = uint16_t(b.between(1, 4095));
        ngh::FlowKey first = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
        ngh::FlowKey second = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
        ngh::FlowState established;
        established.permit = true;
        established.tcp_state = ngh::ST_EST;
        established.opener = 0;
        Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);
        std::vector<ngh::FlowKey> others;
        for (int k = 0; k < FRAMES; k++)
            others.push_back(place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0).key);

        std::vector<std::pair<int, int>> exports;
        Tally tally;
        b.after_edge = [&] {
            tally.sample(b);
            if (b.top->export_valid)
                exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                     int(get_bits(b.top->export_data.data(), 129, 3)));
        };
        Message open = lanes.lookup(0, first, ngh::TCP_SYN);
        b.run(10);
        lanes.end(0, open, true);
        b.run(30);
        Message colliding = lanes.lookup(1, second, ngh::TCP_SYN);
        b.run(10);
        lanes.end(1, colliding, true);
        b.run(40);
        Message answer_fin = lanes.lookup(1, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
        b.run(10);
        lanes.end(1, answer_fin, true);
        b.run(40);
        Message reset = lanes.lookup(0, watched.key, ngh::TCP_RST | ngh::TCP_ACK);
        b.run(10);
        lanes.end(0, reset, true);
        b.run(40);
        Message again = lanes.lookup(0, watched.key, ngh::TCP_RST | ngh::TCP_ACK);
        b.run(10);
        lanes.end(0, again, true);
        b.run(40);

        std::vector<std::pair<Message, uint64_t>> sent;
        for (const ngh::FlowKey& other : others) {
            sent.push_back({lanes.lookup(0, other, ngh::TCP_ACK), b.cycle});
            b.run(10);
            lanes.end(0, sent.back().first, true);
            b.run(FRAME_CYCLES - 10);
        }
        settle(b, 2000, 20000);

        int late = 0, wrong = 0;
        long long worst = 0;
        for (auto& [message, from] : sent) {
            auto& cycles = tally.cycles[{0, message.epoch, message.tag}];
            long long latency = cycles.empty() ? -1 : (long long)(cycles[0] - from);
            wrong += tally.single(0, message) != ngh::V_FWD_HIT;
            late += latency < 0 || latency > latency_limit;
            worst = std::max(worst, latency);
        }
        bool exported = exports.size() == 1 && exports[0].first == ngh::EXP_RST;
        std::printf("%s: classifier %d: %d of %d ACKs of lane 0 later than %lld cycles (worst %lld), %d without "
                    "V_FWD_HIT, %zu exports, first state %d, verdicts of the RSTs %d %d\n", name, classify, late,
                    FRAMES, latency_limit, worst, wrong, exports.size(), exports.empty() ? -1 : exports[0].second,
                    tally.single(0, reset), tally.single(0, again));
        checks.check(late == 0 && wrong == 0 && exported, name, "classifier %d: %d of %d ACKs of lane 0 later than "
                     "%lld cycles (worst %lld), %d without V_FWD_HIT, %zu exports", classify, late, FRAMES,
                     latency_limit, worst, wrong, exports.size());
    }
}

// Port 2 opens flow K0 with a SYN. Both buckets of K0 are full and an established flow W of pair 0
// sits at primary position 0, so K0's insert moves W to its alternate bucket. From the cycle in which
// the move locks W's slot, lane 1 sends the answerer's FIN of W after each delay and an RST of W
// follows from lane 0 or lane 1, so that the FIN is decided in every cycle around the source clear.
// The RST's export record must carry the state that the two events give in the order in which they
// were decided, FIN_ANSWER when the FIN came first. Where lane 1's newer RST is decided before its
// FIN, either state is accepted.
bool moved_order_run(uint64_t seed, int reset_lane, int delay, int gap, bool report, int& fin_first)
{
    const char* name = "moved-order";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    Lanes lanes{b};

    uint32_t bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
    uint16_t fp = uint16_t(b.between(1, 4095));
    ngh::FlowKey opening = solver.solve(b.random, 1, ngh::PROTO_TCP, bucket, fp);
    uint32_t alternate = hash.hash(opening).i2;

    // both buckets full, fingerprints other than fp
    ngh::FlowKey watched;
    std::set<uint16_t> used{fp};
    for (uint32_t full : {bucket, alternate})
        for (uint32_t position = 0; position < 4; position++) {
            uint16_t other;
            do
                other = uint16_t(b.between(1, 4095));
            while (!used.insert(other).second);
            ngh::FlowRecord record;
            record.key = solver.solve(b.random, 0, ngh::PROTO_TCP, full, other);
            record.state.permit = true;
            record.state.tcp_state = ngh::ST_EST;
            record.state.opener = 0;
            if (full == bucket && position == 0)
                watched = record.key;
            uint32_t slot = ngh::slot_index(full, position);
            b.sram.memory[slot] = record.to_words();
            b.shadow[slot] = other;
            b.set_filter_fp(slot, other);
        }
    uint32_t source = ngh::slot_index(bucket, 0);

    std::vector<std::pair<int, int>> exports;
    std::vector<std::pair<int, int>> decided;
    Tally tally;
    b.after_edge = [&] {
        tally.sample(b);
        int lane = decided_lane(b);
        if (lane >= 0) {
            int context = b.root()->flow_engine__DOT__protocol__DOT__decided_context;
            decided.emplace_back(lane, int(get_bits(b.root()->flow_engine__DOT__protocol__DOT__ctx_tag.data(),
                                                    7 * context, 7)));
        }
        if (b.top->export_valid)
            exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                 int(get_bits(b.top->export_data.data(), 129, 3)));
    };

    Message open = lanes.lookup(2, opening, ngh::TCP_SYN);
    b.run(10);
    lanes.end(2, open, true);
    bool moving = false;
    for (int i = 0; i < 2000 && !moving; i++) {
        b.step();
        moving = slot_lock(b, source) == LOCK_MOVE;
    }
    b.run(uint64_t(delay));
    Message fin = lanes.lookup(1, watched, ngh::TCP_FIN | ngh::TCP_ACK);
    lanes.end(1, fin, true);
    b.run(uint64_t(gap));
    Message reset = lanes.lookup(reset_lane, watched, ngh::TCP_RST | ngh::TCP_ACK);
    lanes.end(reset_lane, reset, true);
    b.run(1500);

    auto position = [&](int lane, const Message& message) {
        for (size_t k = 0; k < decided.size(); k++)
            if (decided[k] == std::pair<int, int>{lane, message.tag})
                return int(k);
        return -1;
    };
    int fin_at = position(1, fin), reset_at = position(reset_lane, reset);
    bool first = fin_at >= 0 && fin_at < reset_at;
    fin_first += first;
    int expected = first ? ngh::ST_FIN_ANSWER : ngh::ST_EST;
    int got = exports.empty() ? -1 : exports[0].second;
    bool free_order = reset_lane == 1 && !first;
    bool state_right = got == expected || (free_order && got == ngh::ST_FIN_ANSWER);
    int fin_code = tally.single(1, fin);
    bool fin_right = fin_code == ngh::V_FWD_HIT || (!first && fin_code == ngh::V_DROP_NOSTATE);
    bool right = moving && exports.size() == 1 && exports[0].first == ngh::EXP_RST && state_right && fin_right &&
                 tally.single(2, open) == ngh::V_FWD_NEW && tally.single(reset_lane, reset) == ngh::V_FWD_HIT &&
                 lanes_idle(b);
    if (!right && report)
        std::printf("%s: RST from lane %d, FIN %d cycles after the move lock, RST %d later: move seen %d, %zu exports, "
                    "first reason %d state %d against %d, decided at %d %d, verdicts %d %d %d\n", name, reset_lane,
                    delay, gap, int(moving), exports.size(), exports.empty() ? -1 : exports[0].first, got, expected,
                    fin_at, reset_at, tally.single(2, open), tally.single(1, fin), tally.single(reset_lane, reset));
    return right;
}

void case_moved_order(uint64_t seed)
{
    const char* name = "moved-order";
    int wrong = 0, runs = 0, fin_first = 0;
    for (int reset_lane : {0, 1})
        for (int gap : {0, 3, 6}) {
            if (reset_lane == 1 && gap > 0)
                continue;
            for (int delay = 0; delay <= 40; delay++) {
                runs++;
                wrong += !moved_order_run(seed, reset_lane, delay, gap, wrong < 6, fin_first);
            }
        }
    std::printf("%s: %d of %d runs wrong, %d with the FIN decided first\n", name, wrong, runs, fin_first);
    checks.check(wrong == 0, name, "%d of %d runs lost a change of the moved flow or a verdict", wrong, runs);
}

// On each of pairs 0 and 1, the inside port opens a flow with a SYN, and the outside lane's SYN of
// another key with the same bucket_1 and fp stays undecided until that flow is inserted (1,100 cycles
// and more, since the classifier takes one flow at a time). Behind it the outside lane sends the
// answerer's FINs of five established flows, one 64-byte frame in 50 cycles, and the inside lane the
// opener's FIN of each, 20 cycles after the outside lane's. Lanes 4 to 7 send frames of established
// flows at the same rate from the start. Each of their verdicts must come within LATENCY_LIMIT (126
// cycles) of its lookup, every frame of pairs 0 and 1 must get its verdict, and every closed flow must
// reach CLOSING.
void case_partner_contexts(uint64_t seed)
{
    const char* name = "partner-contexts";
    constexpr long long latency_limit = 126;
    constexpr uint64_t FRAME_CYCLES = 50;
    constexpr int FRAMES = 40;
    constexpr int PAIRS = 2;
    constexpr int CLOSED = 5;
    Bench b(seed);
    fixed_latencies(b, 1100);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    std::set<uint32_t> buckets;
    Lanes lanes{b};

    std::array<ngh::FlowKey, PAIRS> first, second;
    std::array<std::vector<Shadowed>, PAIRS> closed;
    for (int pair = 0; pair < PAIRS; pair++) {
        uint32_t bucket;
        do
            bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
        while (!buckets.insert(bucket).second);
        uint16_t fp = uint16_t(b.between(1, 4095));
        first[size_t(pair)] = solver.solve(b.random, pair, ngh::PROTO_TCP, bucket, fp);
        second[size_t(pair)] = solver.solve(b.random, pair, ngh::PROTO_TCP, bucket, fp);
        ngh::FlowState established;
        established.permit = true;
        established.tcp_state = ngh::ST_EST;
        established.opener = 0;
        for (int k = 0; k < CLOSED; k++)
            closed[size_t(pair)].push_back(place_behind(b, solver, buckets, pair, ngh::PROTO_TCP, established, 0));
    }
    std::array<std::vector<ngh::FlowKey>, ngh::PORTS> steady;
    for (int lane = 2 * PAIRS; lane < ngh::PORTS; lane++)
        for (int k = 0; k < FRAMES; k++) {
            ngh::FlowState state;
            state.permit = true;
            state.tcp_state = ngh::ST_EST;
            state.opener = uint8_t(lane & 1);
            steady[size_t(lane)].push_back(place_behind(b, solver, buckets, lane / 2, ngh::PROTO_UDP, state, 0).key);
        }

    Tally tally;
    int most = 0, full = 0;
    b.after_edge = [&] {
        tally.sample(b);
        int used = 0;
        for (int c = 0; c < 16; c++)
            used += (b.root()->flow_engine__DOT__protocol__DOT__ctx_stage >> (2 * c) & 3) != 0;
        most = std::max(most, used);
        full += used == 16;
    };
    struct Sent {
        int lane;
        Message message;
        uint64_t cycle;
    };
    std::vector<Sent> sent, paired;
    auto frame = [&](int lane, const ngh::FlowKey& key, uint8_t flags) {
        paired.push_back({lane, lanes.lookup(lane, key, flags), b.cycle});
        lanes.end(lane, paired.back().message, true);
    };
    for (uint64_t i = 0; i < FRAMES * FRAME_CYCLES; i++) {
        size_t k = size_t(i / FRAME_CYCLES);
        uint64_t at = i % FRAME_CYCLES;
        if (at == 0)
            for (int lane = 2 * PAIRS; lane < ngh::PORTS; lane++)
                sent.push_back({lane, lanes.lookup(lane, steady[size_t(lane)][k]), b.cycle});
        if (at == 10)
            for (size_t s = sent.size() - (ngh::PORTS - 2 * PAIRS); s < sent.size(); s++)
                lanes.end(sent[s].lane, sent[s].message, true);
        for (int pair = 0; pair < PAIRS; pair++) {
            if (k == 0 && at == 5)
                frame(2 * pair, first[size_t(pair)], ngh::TCP_SYN);
            if (k == 1 && at == 5)
                frame(2 * pair + 1, second[size_t(pair)], ngh::TCP_SYN);
            if (k >= 2 && k < 2 + CLOSED) {
                const Shadowed& flow = closed[size_t(pair)][k - 2];
                if (at == 5)
                    frame(2 * pair + 1, flow.key, ngh::TCP_FIN | ngh::TCP_ACK);
                if (at == 25)
                    frame(2 * pair, flow.key, ngh::TCP_FIN | ngh::TCP_ACK);
            }
        }
        b.step();
    }
    settle(b, 2000, 20000);
    b.run(6000);

    int late = 0, wrong = 0;
    long long worst = 0;
    for (const Sent& frame : sent) {
        auto& cycles = tally.cycles[{frame.lane, frame.message.epoch, frame.message.tag}];
        long long latency = cycles.empty() ? -1 : (long long)(cycles[0] - frame.cycle);
        wrong += tally.single(frame.lane, frame.message) != ngh::V_FWD_HIT;
        late += latency < 0 || latency > latency_limit;
        worst = std::max(worst, latency);
    }
    int missing = 0;
    std::string codes;
    for (const Sent& frame : paired) {
        int code = tally.single(frame.lane, frame.message);
        if (code != ngh::V_FWD_HIT && code != ngh::V_FWD_NEW) {
            missing++;
            codes += " lane " + std::to_string(frame.lane) + " tag " + std::to_string(frame.message.tag) + " got " +
                     std::to_string(code);
        }
    }
    int closing = 0;
    for (const auto& pair : closed)
        for (const Shadowed& flow : pair)
            closing += ngh::FlowRecord::from_words(b.sram.memory[flow.slot]).state.tcp_state == ngh::ST_CLOSING;
    std::printf("%s: %d of %zu frames of lanes 4 to 7 later than %lld cycles (worst %lld), %d without V_FWD_HIT, "
                "%d of %zu frames of pairs 0 and 1 without their verdict, %d of %d flows CLOSING, at most %d "
                "contexts in use, all 16 for %d cycles%s\n", name, late, sent.size(), latency_limit, worst, wrong,
                missing, paired.size(), closing, PAIRS * CLOSED, most, full, codes.c_str());
    checks.check(late == 0 && wrong == 0 && missing == 0 && closing == PAIRS * CLOSED, name,
                 "%d of %zu frames of lanes 4 to 7 later than %lld cycles (worst %lld), %d without V_FWD_HIT, %d of "
                 "%zu frames of pairs 0 and 1 without their verdict, %d of %d flows CLOSING", late, sent.size(),
                 latency_limit, worst, wrong, missing, paired.size(), closing, PAIRS * CLOSED);
}

// Lane 1's FIN of an established flow W is answered behind its colliding SYN, and its change waits.
// Lane 0 then sends an RST of W, which ends good, and after that end status lane 1 sends an ACK of W.
// In match order the FIN moves W to FIN_ANSWER, the RST deletes it and the ACK misses, so the export
// record must carry FIN_ANSWER and the ACK must get V_DROP_NOSTATE.
void case_partner_reset_verdict(uint64_t seed)
{
    const char* name = "partner-reset-verdict";
    int wrong = 0, runs = 0;
    for (int after : {20, 60, 120}) {
        Bench b(seed);
        fixed_latencies(b, 400);
        b.reset();
        b.wait_ready(CLEAR_CYCLES + 100);
        ngh::FlowHash hash(b.config.hash_seed);
        KeySolver solver(hash);
        std::set<uint32_t> buckets;
        Lanes lanes{b};

        uint32_t bucket;
        do
            bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
        while (!buckets.insert(bucket).second);
        uint16_t fp = uint16_t(b.between(1, 4095));
        ngh::FlowKey first = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
        ngh::FlowKey second = solver.solve(b.random, 0, ngh::PROTO_TCP, bucket, fp);
        ngh::FlowState established;
        established.permit = true;
        established.tcp_state = ngh::ST_EST;
        established.opener = 0;
        Shadowed watched = place_behind(b, solver, buckets, 0, ngh::PROTO_TCP, established, 0);

        std::vector<std::pair<int, int>> exports;
        Tally tally;
        uint64_t reset_ended = 0;
        b.after_edge = [&] {
            tally.sample(b);
            if (b.match_valid && b.match_op.kind == OP_END && b.match_op.lane == 0 && !reset_ended)
                reset_ended = b.cycle;
            if (b.top->export_valid)
                exports.emplace_back(int(get_bits(b.top->export_data.data(), 144, 2)),
                                     int(get_bits(b.top->export_data.data(), 129, 3)));
        };
        Message open = lanes.lookup(0, first, ngh::TCP_SYN);
        b.run(10);
        lanes.end(0, open, true);
        b.run(30);
        Message colliding = lanes.lookup(1, second, ngh::TCP_SYN);
        b.run(10);
        lanes.end(1, colliding, true);
        b.run(40);
        Message answer_fin = lanes.lookup(1, watched.key, ngh::TCP_FIN | ngh::TCP_ACK);
        b.run(10);
        lanes.end(1, answer_fin, true);
        b.run(40);
        reset_ended = 0;
        Message reset = lanes.lookup(0, watched.key, ngh::TCP_RST | ngh::TCP_ACK);
        b.run(10);
        lanes.end(0, reset, true);
        for (int i = 0; i < 200 && !reset_ended; i++)
            b.step();
        b.run(uint64_t(after));
        Message ack = lanes.lookup(1, watched.key, ngh::TCP_ACK);
        b.run(10);
        lanes.end(1, ack, true);
        settle(b, 2000, 20000);

        bool right = reset_ended != 0 && exports.size() == 1 && exports[0].first == ngh::EXP_RST &&
                     exports[0].second == ngh::ST_FIN_ANSWER && tally.single(0, reset) == ngh::V_FWD_HIT &&
                     tally.single(1, answer_fin) == ngh::V_FWD_HIT && tally.single(1, ack) == ngh::V_DROP_NOSTATE;
        runs++;
        if (!right) {
            wrong++;
            std::printf("%s: ACK %d cycles after the RST's end status: %zu exports, first reason %d state %d, verdicts "
                        "%d %d %d\n", name, after, exports.size(), exports.empty() ? -1 : exports[0].first,
                        exports.empty() ? -1 : exports[0].second, tally.single(1, answer_fin), tally.single(0, reset),
                        tally.single(1, ack));
        }
    }
    std::printf("%s: %d of %d runs wrong\n", name, wrong, runs);
    checks.check(wrong == 0, name, "%d of %d runs without the FIN_ANSWER export and the ACK's V_DROP_NOSTATE", wrong,
                 runs);
}
