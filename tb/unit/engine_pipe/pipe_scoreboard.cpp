#include <algorithm>
#include <set>
#include <stdexcept>

#include "pipe_scoreboard.hpp"

namespace pipetb {

ngh::ParsedFrame parsed_frame(int lane, const Message& message)
{
    ngh::ParsedFrame frame;
    frame.kind = ngh::FrameKind::Keyed;
    frame.port = lane;
    frame.side = uint8_t(lane & 1);
    frame.key = ngh::FlowKey::unpack(message.key);
    frame.tcp_flags = message.tcp_flags;
    frame.icmp_type = message.icmp_type;

    // the frame's own direction, as the classifier sees it
    const ngh::FlowKey& key = frame.key;
    bool outside = frame.side == 1;
    frame.src_addr = outside ? key.outside_addr : key.inside_addr;
    frame.dst_addr = outside ? key.inside_addr : key.outside_addr;
    bool icmp = key.protocol == ngh::PROTO_ICMP;
    frame.src_port = icmp ? 0 : outside ? key.outside_port : key.inside_port;
    frame.dst_port = icmp ? 0 : outside ? key.inside_port : key.outside_port;
    return frame;
}

static ngh::EngineConfig model_config(const Config& config)
{
    ngh::EngineConfig model;
    model.hash_seed = config.hash_seed;
    model.zone_pair_permit = config.zone_pair_permit;
    model.port_zone = config.port_zone;
    model.unest_cap = config.unest_cap;
    model.pending_share = config.pending_share;
    model.timeout_unest = config.timeout_unest;
    model.timeout_est = config.timeout_est;
    model.timeout_tcp = config.timeout_tcp;
    model.timeout_closing = config.timeout_closing;
    model.export_depth = 0;
    model.pipelined = true;
    return model;
}

Scoreboard::Scoreboard(Bench& bench)
    : model(model_config(bench.config)), bench_(bench), hash_(bench.config.hash_seed)
{
    model.set_verdict_callback([this](const ngh::Verdict& verdict) {
        auto found = by_handle_.find(verdict.handle);
        if (found == by_handle_.end())
            return;
        auto open = open_.find(found->second);
        if (open == open_.end())
            return;
        open->second.expect = verdict.code;
        settle(found->second);
    });
    model.set_room_source([this](int port) {
        ngh::TableRoom room;
        room.pending = room_.pending;
        room.attachment = room_.attachment;
        room.share = room_.share;
        (void)port;
        return room;
    });
    control_ = bench.control();
}

bool Scoreboard::model_call(const char* what, const std::function<void()>& call)
{
    try {
        call();
        return true;
    } catch (const std::exception& error) {
        checks.check(false, "model", "cycle %llu, %s: %s", (unsigned long long)bench_.cycle, what, error.what());
        return false;
    }
}

void Scoreboard::note(const ngh::PackedKey& key, const std::string& text)
{
    std::string& history = log_[key];
    if (history.size() < 2000)
        history += " [" + std::to_string(bench_.cycle) + " " + text + "]";
}

bool Scoreboard::key_at(uint32_t slot, ngh::PackedKey& key)
{
    auto found = bench_.sram.memory.find(slot);
    if (found == bench_.sram.memory.end())
        return false;
    key = ngh::FlowRecord::from_words(found->second).key.pack();
    return true;
}

void Scoreboard::observe()
{
    auto* r = bench_.root();

    // The new-flow unit takes EV_EPOCH a few cycles after its order record, and an insert offered
    // before that take goes ahead whatever the epoch walk marks. The lane reset is therefore applied
    // to the model at the take, and an insert taken before it is reserved ahead of the reset.
    if (r->flow_engine_pipe__DOT__epoch_start_valid) {
        int lane = r->flow_engine_pipe__DOT__epoch_start_lane;
        auto waiting = std::find_if(records_.begin(), records_.end(), [&](const Record& record) {
            return record.kind == RECORD_ORDER && record.order.kind == ORDER_EPOCH && record.order.lane == lane &&
                   !record.epoch_started;
        });
        if (waiting != records_.end())
            waiting->epoch_started = true;
        else
            early_epoch_starts_[lane]++;
    }
    if (r->flow_engine_pipe__DOT__new_flow__DOT__offer_taken) {
        const uint32_t* fields = r->flow_engine_pipe__DOT__new_flow__DOT__offer_fields.data();
        Record record;
        record.kind = RECORD_RESERVE;
        record.cycle = bench_.cycle;
        record.key.lo = get_bits(fields, 45, 64);
        record.key.hi = get_bits(fields, 109, 54);
        auto epoch = std::find_if(records_.begin(), records_.end(), [](const Record& queued) {
            return queued.kind == RECORD_ORDER && queued.order.kind == ORDER_EPOCH && !queued.epoch_started;
        });
        records_.insert(epoch, record);
    }

    abandoned(bench_.cycle);

    // the order stream, with the port B write and the event push of the same cycle
    if (bench_.order_valid) {
        Record record;
        record.order = bench_.order;
        record.cycle = bench_.cycle;
        if (record.order.kind == ORDER_VISIBLE || record.order.kind == ORDER_COMMIT)
            record.stored = key_at(record.order.slot, record.stored_key);
        record.lane_epoch = bench_.epoch[bench_.order.lane];
        record.now = bench_.now;
        if (record.order.kind == ORDER_EPOCH && early_epoch_starts_[record.order.lane] > 0) {
            early_epoch_starts_[record.order.lane]--;
            record.epoch_started = true;
        }
        record.written = r->flow_engine_pipe__DOT__filter_write_valid;
        record.delete_commit = delete_commit_;
        record.written_fp = r->flow_engine_pipe__DOT__filter_write_fp;
        bool from_match = r->flow_engine_pipe__DOT__event_push_match;
        bool from_record = r->flow_engine_pipe__DOT__event_push_record;
        if (from_match || from_record) {
            Event event = decode_event(from_match ? r->flow_engine_pipe__DOT__event_match.data()
                                                  : r->flow_engine_pipe__DOT__event_record.data());
            if (event.kind == EV_VISIBLE)
                record.release_entry = event.release_entry;
        }
        records_.push_back(record);
    }

    // LOCK_INSERT released: EV_CLOSED has no order record of its own, and is ordered by its push
    if (r->flow_engine_pipe__DOT__event_push_record) {
        Event event = decode_event(r->flow_engine_pipe__DOT__event_record.data());
        if (event.kind == EV_CLOSED) {
            Record record;
            record.kind = RECORD_CLOSE;
            record.cycle = bench_.cycle;
            record.release_entry = event.release_entry;
            records_.push_back(record);
        }
    }

    if (r->flow_engine_pipe__DOT__takeover_start) {
        Record record;
        record.kind = RECORD_TAKEOVER;
        record.cycle = bench_.cycle;
        records_.push_back(record);
    }
    int control = bench_.control();
    if (control_ == 3 && control == 0 && !r->flow_engine_pipe__DOT__takeover) {
        Record record;
        record.kind = RECORD_FLUSH;
        record.cycle = bench_.cycle;
        records_.push_back(record);
    }
    control_ = control;

    // a lane lookup arrives at its pick, seen at M1 eight cycles later and so after every decision
    // that its pick preceded
    if (bench_.match_valid && bench_.match_op.kind == PO_LOOKUP && !bench_.match_op.replay) {
        Record record;
        record.kind = RECORD_ARRIVE;
        record.op = bench_.match_op;
        record.cycle = bench_.cycle;
        record.lane_epoch = bench_.epoch[bench_.match_op.lane];
        records_.push_back(record);
    }

    if (bench_.order_room_valid)
        rooms_.emplace_back(bench_.order_room, bench_.cycle);
    delete_commit_ = r->flow_engine_pipe__DOT__match__DOT__m2_valid && r->flow_engine_pipe__DOT__match__DOT__m2_delete_commit;

    // A verdict reaches its lane after the decision record of its lookup, and is applied to the model
    // behind it. It must not pass the order stream while that waits for the room record of an earlier
    // miss, or the model would take the verdict before the decision that gives it.
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        if (!bench_.verdict_valid[lane])
            continue;
        uint16_t word = bench_.verdict[lane];
        int tag = word >> 5, epoch = (word >> 3) & 3, code = word & 7;
        verdicts++;
        codes[uint8_t(code)]++;
        if (on_verdict)
            on_verdict(lane, tag, code);
        checks.check(epoch == bench_.epoch[lane], "verdict-epoch", "lane %d tag %d: verdict of epoch %d in epoch %d",
                     lane, tag, epoch, bench_.epoch[lane]);
        Record record;
        record.kind = RECORD_VERDICT;
        record.cycle = bench_.cycle;
        record.lane = lane;
        record.word = word;
        record.taking_over = r->flow_engine_pipe__DOT__takeover;
        records_.push_back(record);
    }

    process();
}

// An abandon chosen in cycle c is made in c + 1, where release_go shows it. The choice waits while a
// miss of the entry pushed before c is on its way through N1 to N3, and a miss pushed in c is kept off
// the entry in N1, so the model abandons the entry between the order records of c - 1 and c.
void Scoreboard::abandoned(uint64_t cycle)
{
    auto* r = bench_.root();
    uint32_t made = r->flow_engine_pipe__DOT__new_flow__DOT__release_go;
    bool valid = (made >> 19) & 1, visible = (made >> 7) & 1;
    int pending = (made >> 13) & 63, code = (made >> 8) & 7;
    if (!valid || visible || code != ngh::V_DROP_ABANDON)
        return;

    const uint32_t* fields = r->flow_engine_pipe__DOT__new_flow__DOT__fields[pending].data();
    Record record;
    record.kind = RECORD_ABANDON;
    record.key.lo = get_bits(fields, 45, 64);
    record.key.hi = get_bits(fields, 109, 54);
    uint64_t chosen = cycle - 1;
    checks.check(applied_ < chosen, "abandon-order",
                 "abandon chosen in cycle %llu after the order records of cycle %llu were applied",
                 (unsigned long long)chosen, (unsigned long long)applied_);
    auto position = records_.begin();
    for (auto it = records_.begin(); it != records_.end(); ++it)
        if (it->kind == RECORD_ORDER && it->cycle < chosen)
            position = std::next(it);
    record.cycle = chosen;
    records_.insert(position, record);
}

void Scoreboard::arrive(const Op& op, uint64_t seen, uint8_t lane_epoch)
{
    const Message& message = op.request;
    if (message.epoch != lane_epoch)
        return;
    Frame frame{op.lane, message.epoch, message.tag};
    checks.check(!open_.count(frame), "scoreboard", "lane %d tag %d picked twice", op.lane, message.tag);
    ngh::Handle handle = 0;
    if (!model_call("arrive", [&] { handle = model.arrive(op.lane, parsed_frame(op.lane, message), message.tag); })) {
        if (dumped_++ < 3)
            for (auto& [other, state] : open_)
                if (std::get<0>(other) == op.lane)
                    std::printf("  lane %d tag %d: decided %d ended %d expect %d got %d\n", op.lane,
                                std::get<2>(other), int(state.decided), int(state.ended), state.expect, state.got);
        return;
    }
    Open& open = open_[frame];
    open = Open();
    open.handle = handle;
    open.key = message.key;
    open.sequence = ++sequence_[op.lane];
    open.time = times.size();
    times.push_back(FrameTimes{op.lane, seen - 8, 0, 0, false});
    by_handle_[handle] = frame;
    picked_keys_.insert(message.key);
    lookups++;
    note(message.key, "pick L" + std::to_string(op.lane) + "t" + std::to_string(message.tag) + " f" +
                          std::to_string(message.tcp_flags));
}

// Records are applied a few cycles after they are seen, so that an abandon can still be placed ahead
// of the order records that its choice did not see.
static const uint64_t RECORD_HOLD = 8;

void Scoreboard::process(bool drain)
{
    while (!records_.empty()) {
        const Record& head = records_.front();
        if (!drain && head.cycle + RECORD_HOLD > bench_.cycle)
            return;
        bool needs_room = head.kind == RECORD_ORDER && head.order.kind == ORDER_LOOKUP &&
                          (head.order.miss || head.order.handover);
        if (head.kind == RECORD_ORDER && head.order.kind == ORDER_EPOCH && !head.epoch_started) {
            // a takeover drops EV_EPOCH in the new-flow unit
            bool stopped = takeover || bench_.root()->flow_engine_pipe__DOT__takeover || !bench_.running();
            if (!stopped && bench_.cycle - head.cycle < 64)
                return;
            checks.check(stopped, "epoch", "lane %d: EV_EPOCH not taken by the new-flow unit 64 cycles after its order",
                         head.order.lane);
        }
        if (needs_room) {
            while (!rooms_.empty() && rooms_.front().first.kind != EV_MISS && rooms_.front().first.kind != EV_HANDOVER)
                rooms_.pop_front();
            if (rooms_.empty()) {
                // N2 follows the push by a few cycles, since the new-flow unit never waits
                if (bench_.cycle - head.cycle < 64)
                    return;
                checks.check(false, "order-room", "lane %d tag %d: no room record 64 cycles after its decision",
                             head.order.lane, head.order.tag);
                room_ = OrderRoom();
            } else {
                room_ = rooms_.front().first;
                rooms_.pop_front();
                checks.check(room_.lane == head.order.lane && room_.tag == head.order.tag &&
                                 room_.epoch == head.order.epoch,
                             "order-room", "room record of lane %d tag %d for the decision of lane %d tag %d",
                             room_.lane, room_.tag, head.order.lane, head.order.tag);
            }
        }
        Record record = head;
        records_.pop_front();
        if (record.kind == RECORD_ORDER)
            applied_ = std::max(applied_, record.cycle);
        apply(record);
    }
}

bool Scoreboard::apply(const Record& record)
{
    switch (record.kind) {
    case RECORD_ARRIVE:
        arrive(record.op, record.cycle, record.lane_epoch);
        return true;
    case RECORD_CLOSE:
        if (!checks.check(record.release_entry >= 0 && release_known_[record.release_entry], "close",
                          "EV_CLOSED of release entry %d, which holds no visible insert", record.release_entry))
            return false;
        release_known_[record.release_entry] = false;
        closes++;
        note(release_key_[record.release_entry], "close");
        return model_call("close", [&] { model.close(release_key_[record.release_entry]); });
    case RECORD_TAKEOVER:
        takeover = true;
        release_known_.fill(false);
        model_call("sram_reset", [&] { model.sram_reset(); });

        // the takeover walk answers every undecided lookup, so its end status may follow
        for (auto& [frame, open] : open_)
            if (!open.decided) {
                open.decided = true;
                times[open.time].decided = record.cycle;
            }
        return true;
    case RECORD_FLUSH:
        release_known_.fill(false);
        model_call("flush", [&] { model.flush(); });
        return true;
    case RECORD_VERDICT:
        verdict(record);
        return true;
    case RECORD_RESERVE:
        note(record.key, "reserve");
        return model_call("reserve", [&] { model.reserve(record.key); });
    case RECORD_ABANDON:
        note(record.key, "abandon");
        return model_call("abandon", [&] { model.abandon(record.key); });
    case RECORD_ORDER:
        break;
    }

    const Order& order = record.order;
    switch (order.kind) {
    case ORDER_LOOKUP:
        lookup_decided(record);
        break;
    case ORDER_END:
        end_applied(order, record.cycle);
        break;
    case ORDER_VISIBLE:
        visible(record);
        break;
    case ORDER_COMMIT:
        commit(record);
        break;
    case ORDER_EPOCH:
        epoch(order.lane);
        break;
    default:
        checks.check(false, "order", "order record of kind %d", order.kind);
    }
    return true;
}

void Scoreboard::lookup_decided(const Record& record)
{
    const Order& order = record.order;
    uint64_t cycle = record.cycle;
    Frame frame{order.lane, order.epoch, order.tag};
    auto found = open_.find(frame);
    if (found == open_.end()) {
        checks.check(order.epoch != record.lane_epoch, "decision", "lane %d tag %d decided, never picked",
                     order.lane, order.tag);
        return;
    }
    Open& open = found->second;
    if (!checks.check(!open.decided, "decision", "lane %d tag %d decided twice", order.lane, order.tag))
        return;

    size_t places = model.places(order.lane);
    ngh::LookupResult result;
    if (!model_call("decide", [&] { result = model.decide(open.handle, record.now); }))
        return;
    decisions++;
    if (!checks.check(!result.round, "decision", "lane %d tag %d: engine decided it, the model's order rules send it round",
                      order.lane, order.tag))
        return;
    open.decided = true;
    times[open.time].decided = cycle - 1;
    times[open.time].miss = order.miss;

    // an own verdict leaves the place decided or delivers it, a miss frees it
    bool own = result.immediate ? (result.code == ngh::V_FWD_HIT || result.code == ngh::V_DROP_DENY)
                                : (!result.handover && model.places(order.lane) == places);
    const char* engine_kind = order.handover ? "handover" : order.miss ? "miss" : "own verdict";
    const char* model_kind = result.handover ? "handover" : own ? "own verdict" : "miss";
    checks.check(std::string(engine_kind) == model_kind, "decision", "lane %d tag %d: engine %s, model %s", order.lane,
                 order.tag, engine_kind, model_kind);
    if (own && !order.miss && !order.handover && result.immediate)
        checks.check(result.code == order.code, "decision", "lane %d tag %d: engine %s, model %s", order.lane,
                     order.tag, ngh::verdict_name(uint8_t(order.code)), ngh::verdict_name(result.code));
    handovers += result.handover;
    note(open.key, std::string("decide L") + std::to_string(order.lane) + "t" + std::to_string(order.tag) + " " +
                       engine_kind + (result.immediate ? " =" + std::to_string(result.code) : ""));
    if (result.immediate)
        open.expect = result.code;
    settle(frame);
}

void Scoreboard::end_applied(const Order& order, uint64_t cycle)
{
    Frame frame{order.lane, order.epoch, order.tag};
    auto found = open_.find(frame);
    if (found == open_.end())
        return;
    Open& open = found->second;
    if (!checks.check(!open.ended, "end", "lane %d tag %d ended twice", order.lane, order.tag))
        return;
    checks.check(open.decided, "end", "lane %d tag %d: end status applied before its lookup was decided", order.lane,
                 order.tag);
    open.ended = true;
    open.good = order.good;
    times[open.time].ended = cycle - 1;
    checks.check(!order.good || open.got != ngh::V_DROP_ABANDON, "abandon-good",
                 "lane %d tag %d ended good after V_DROP_ABANDON", order.lane, order.tag);
    note(open.key, std::string("end L") + std::to_string(order.lane) + "t" + std::to_string(order.tag) +
                       (order.good ? " good" : " bad"));
    ngh::Handle handle = open.handle;
    bool settled = open.settled;
    model_call("end_status", [&] { model.end_status(handle, order.good); });
    if (settled)
        open_.erase(frame);
}

// the key made visible is a ready pending key of the slot's bucket pair and fingerprint
void Scoreboard::visible(const Record& record)
{
    uint32_t bucket = record.order.slot >> 2;
    std::set<ngh::PackedKey> candidates;
    auto consider = [&](const ngh::PackedKey& key) {
        if (!model.ready(key))
            return;
        ngh::HashResult located = hash_.hash(key);
        if (located.i1 != bucket && located.i2 != bucket)
            return;
        if (record.written && record.written_fp != located.fp)
            return;
        candidates.insert(key);
    };
    for (const ngh::PackedKey& key : picked_keys_)
        consider(key);
    if (record.stored)
        consider(record.stored_key);

    // a replace writes no fingerprint, so its slot comes from the record alone
    if (candidates.empty() && record.order.record_path) {
        checks.check(false, "order-fields", "replace made visible at slot %05x, which holds no ready key",
                     record.order.slot);
        for (const ngh::PackedKey& key : picked_keys_)
            if (model.ready(key))
                candidates.insert(key);
    }
    if (!checks.check(candidates.size() == 1, "visible", "slot %05x made visible with %zu ready keys of its bucket",
                      record.order.slot, candidates.size()))
        return;
    ngh::PackedKey key = *candidates.begin();
    ngh::Resolution resolution = ngh::Resolution::Waits;
    if (!model_call("resolve", [&] { resolution = model.resolve(key); }))
        return;
    bool made = resolution == ngh::Resolution::Inserted || resolution == ngh::Resolution::Replaced;
    checks.check(made, "visible", "slot %05x: engine made the flow visible, the model's resolution is %d",
                 record.order.slot, int(resolution));
    note(key, "visible " + std::to_string(record.order.slot));
    if (checks.check(record.release_entry >= 0, "visible", "slot %05x: no EV_VISIBLE pushed with the order record",
                     record.order.slot)) {
        release_key_[record.release_entry] = key;
        release_known_[record.release_entry] = true;
    }
}

void Scoreboard::commit(const Record& record)
{
    // a move commit sets the destination first, an age commit only clears
    if (record.written && record.written_fp != 0) {
        moves++;
        return;
    }
    ngh::PackedKey key = record.stored_key;
    if (!checks.check(record.stored, "aging", "commit of slot %05x, which the SRAM never held", record.order.slot))
        return;

    // the model applies an RST at the end status that lets it through, before its delete commit
    if (record.delete_commit) {
        note(key, "delete commit");
        checks.check(!model.table().lookup(key).hit, "delete", "slot %05x: engine deletes the flow, the model keeps it",
                     record.order.slot);
        return;
    }
    ngh::TableLookup found = model.table().lookup(key);
    if (!checks.check(found.hit, "aging", "slot %05x expired, the model does not hold its flow", record.order.slot))
        return;
    uint32_t slot = found.slot;
    model_call("age_check", [&] { model.age_check(slot, record.now); });
    ages++;
    note(key, "aged");
    checks.check(!model.table().lookup(key).hit, "aging", "slot %05x: engine expired the flow, the model keeps it",
                 record.order.slot);
}

void Scoreboard::epoch(int lane)
{
    // the lane reset ends the lane's frames bad in the model
    model_call("lane_reset", [&] { model.lane_reset(lane); });
    for (auto it = open_.begin(); it != open_.end();)
        it = std::get<0>(it->first) == lane ? open_.erase(it) : std::next(it);
}

void Scoreboard::verdict(const Record& record)
{
    int lane = record.lane;
    int tag = record.word >> 5;
    int epoch = (record.word >> 3) & 3;
    int code = record.word & 7;
    Frame frame{lane, epoch, tag};
    auto found = open_.find(frame);
    bool known = found != open_.end();

    // from the stop of a takeover on, the new-flow unit and the walks answer what is left with
    // V_DROP_RST, also misses that the model has answered at their decision
    bool taking_over = takeover || record.taking_over;
    if (code == ngh::V_DROP_RST && taking_over) {
        if (known && found->second.got < 0) {
            found->second.got = code;
            found->second.settled = true;
            if (found->second.ended)
                open_.erase(found);
        }
        return;
    }
    if (!checks.check(known, "verdict", "lane %d tag %d epoch %d: verdict %s for no open lookup", lane, tag, epoch,
                      ngh::verdict_name(uint8_t(code))))
        return;
    Open& open = found->second;
    if (!checks.check(open.got < 0, "verdict", "lane %d tag %d: second verdict %s", lane, tag,
                      ngh::verdict_name(uint8_t(code))))
        return;
    open.got = code;
    note(open.key, "verdict L" + std::to_string(lane) + "t" + std::to_string(tag) + " " + std::to_string(code));

    // a forward verdict never passes an older frame of its flow on its lane
    if (code == ngh::V_FWD_HIT || code == ngh::V_FWD_NEW) {
        int older = 0;
        for (auto& [other, state] : open_)
            older += std::get<0>(other) == lane && state.key == open.key && state.sequence < open.sequence &&
                     state.got < 0;
        checks.check(older == 0, "flow-order", "lane %d tag %d: %s passes %d older frames of its flow", lane, tag,
                     ngh::verdict_name(uint8_t(code)), older);
    }

    checks.check(code != ngh::V_DROP_ABANDON || !open.ended || !open.good, "abandon-good",
                 "lane %d tag %d: V_DROP_ABANDON for a frame that ended good", lane, tag);

    // an abandon reaches the model from the engine's choice, ahead of the list's first verdict
    if (code == ngh::V_DROP_ABANDON && open.expect == -1)
        checks.check(false, "abandon-order", "lane %d tag %d: engine abandons, the model's entry still waits", lane,
                     tag);

    // a list released without an insert (cap, denied reclassification, failed insert) has no order
    // record, so the model resolves it at the first verdict of the list
    if (open.expect == -1 && model.ready(open.key)) {
        ngh::Resolution resolution = ngh::Resolution::Waits;
        ngh::PackedKey key = open.key;
        model_call("resolve", [&] { resolution = model.resolve(key); });
        checks.check(resolution != ngh::Resolution::Inserted && resolution != ngh::Resolution::Replaced, "release",
                     "lane %d tag %d: frames released with no visible insert, the model inserts", lane, tag);
        note(key, "released " + std::to_string(int(resolution)));
    }
    settle(frame);
}

void Scoreboard::settle(const Frame& frame)
{
    auto found = open_.find(frame);
    if (found == open_.end())
        return;
    Open& open = found->second;
    if (open.got < 0 || open.expect < 0 || open.settled)
        return;
    checks.check(open.got == open.expect, "verdict", "lane %d tag %d: engine %s, model %s", std::get<0>(frame),
                 std::get<2>(frame), ngh::verdict_name(uint8_t(open.got)), ngh::verdict_name(uint8_t(open.expect)));
    if (open.got != open.expect && dumped_++ < 3)
        std::printf("  history:%s\n", log_[open.key].c_str());
    open.settled = true;
    if (open.ended)
        open_.erase(found);
}

void Scoreboard::finish(const char* name)
{
    process(true);
    checks.check(records_.empty() && rooms_.empty(), "order-room", "%s: %zu order records and %zu room records left",
                 name, records_.size(), rooms_.size());
    int missing = 0, unexpected = 0, undecided = 0, unanswered = 0;
    for (auto& [frame, open] : open_) {
        if (open.expect >= 0 && open.got < 0)
            missing++;
        if (open.expect < 0 && open.got < 0 && open.decided)
            unanswered++;
        if (open.expect == -1 && open.got >= 0)
            unexpected++;
        if (!open.decided)
            undecided++;
    }
    checks.check(missing == 0, "verdict", "%s: %d verdicts of the model never came", name, missing);
    checks.check(unexpected == 0, "verdict", "%s: %d verdicts came where the model has none", name, unexpected);
    checks.check(unanswered == 0, "verdict", "%s: %d decided lookups never answered by the engine or the model", name,
                 unanswered);
    checks.check(undecided == 0 && decisions > 0, "decision", "%s: %d picked lookups never decided, %llu decided",
                 name, undecided, (unsigned long long)decisions);
    checks.check(lookups > 0, "verdict", "%s: no lookup was picked", name);
}

}  // namespace pipetb
