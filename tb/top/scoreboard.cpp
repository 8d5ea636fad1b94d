#include "scoreboard.hpp"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

const char* const COUNTER_NAMES[COUNTERS] = {
    "RX_FRAMES", "RX_FCS_ERRORS", "RX_ERRORS", "RX_RUNTS", "RX_GIANTS", "RX_OVERRUNS", "RX_MALFORMED",
    "TX_FRAMES", "TX_ABORTS", "DROP_DENY", "DROP_CAP", "DROP_LATENCY", "DROP_HOLD", "DROP_BUFFER",
    "DROP_RESET", "DROP_OTHER", "DROP_NOSTATE", "DROP_BAD", "TX_UNDERRUNS"};

// The MAC ends a starved frame with one TX_ER byte, and a bad frame carries TX_ER on its
// four FCS bytes.
bool underrun_shape(const Received& frame) { return frame.tx_er && frame.er_bytes == 1 && frame.er_last; }

std::string key_text(const Bytes& bytes) { return std::string(bytes.begin(), bytes.end()); }

std::string frame_text(const Record& record) {
    return "frame " + std::to_string(record.id) + " (port " + std::to_string(record.port) + ", " +
           std::to_string(record.bytes.size()) + " bytes)";
}

int wire_counter(Wire wire) {
    switch (wire) {
    case Wire::fcs: return RX_FCS;
    case Wire::rx_er: return RX_ERR;
    case Wire::runt: return RX_RUNT;
    case Wire::giant: return RX_GIANT;
    default: return -1;
    }
}

int verdict_counter(uint8_t code) {
    switch (code) {
    case ngh::V_DROP_DENY: return DROP_DENY;
    case ngh::V_DROP_CAP: return DROP_CAP;
    case ngh::V_DROP_RST: return DROP_RESET;
    case ngh::V_DROP_ABANDON: return DROP_BAD;
    case ngh::V_DROP_NOSTATE: return DROP_NOSTATE;
    default: return -1;
    }
}

}  // namespace

const char* counter_name(int counter) { return COUNTER_NAMES[counter]; }

Scoreboard::Scoreboard(Scheduler& scheduler, Checks& checks, ngh::FlowEngine& engine)
    : scheduler_(scheduler), checks_(checks), engine_(engine), ordered_(OrderStream::visible()) {
    engine_.set_verdict_callback([this](const ngh::Verdict& verdict) { model_verdict(verdict); });
    engine_.set_room_source([this](int) { return chip_room_; });
}

void Scoreboard::model_verdict(const ngh::Verdict& verdict) {
    auto found = by_handle_.find(verdict.handle);
    if (found == by_handle_.end())
        return;
    Record& record = records_[found->second];
    record.verdict = true;
    record.code = verdict.code;
}

// The order stream gives the room of every miss, so the pipelined build needs no probe for it.
void Scoreboard::set_room_from_chip(bool on) {
    if (on && !DecisionProbe::visible() && !ordered_)
        checks_.fail("room_from_chip", "this build cannot see the match stage, so the room of a miss is unknown");
    room_from_chip_ = on && DecisionProbe::visible();
}

// The lanes' lookups reach the engine in arrival order, so the pick is that of the oldest frame of
// the lane with its key. Frames ahead of it never reached the engine and keep no fate.
// The lanes' lookups reach the engine in arrival order, and the lane stamps each frame's descriptor
// shortly after its key. The pick is the last frame of the lane with its key that crossed the pins
// before the stamp, so a frame that the lane lost before the engine (a port not yet rejoined) is passed
// over. Without a stamp it is the oldest frame with the key. Frames ahead of it never reached the
// engine and keep no fate.
Record* Scoreboard::picked(int lane, const ngh::PackedKey& key, Time stamped) {
    std::deque<uint64_t>& waiting = lookups_[lane];
    auto same = [&](uint64_t id) { return records_[id].parsed.key.pack() == key; };
    auto match = std::find_if(waiting.begin(), waiting.end(), same);
    if (stamped) {
        auto last = waiting.end();
        for (auto it = waiting.begin(); it != waiting.end() && records_[*it].keyed <= stamped; ++it)
            if (same(*it))
                last = it;
        if (last != waiting.end())
            match = last;
    }
    if (match == waiting.end())
        return nullptr;
    Record& record = records_[*match];
    waiting.erase(waiting.begin(), match + 1);
    return &record;
}

void Scoreboard::bind(Record& record, ngh::Handle handle) {
    record.deferred = false;
    record.handle = handle;
    by_handle_[handle] = record.id;
}

Record& Scoreboard::add(int port, const Frame& frame, const Impairment& impairment) {
    Record& record = records_[frame.id];
    record.id = frame.id;
    record.port = port;
    record.bytes = frame.bytes;
    record.id_offset = frame.id_offset;
    record.queued = scheduler_.now();
    record.parsed = ngh::parse_frame(frame.bytes.data(), frame.bytes.size() - 4, port);

    if (impairment.stop_at >= 0)
        record.wire = Wire::stopped;
    else if (frame.bytes.size() > 1522)
        record.wire = Wire::giant;
    else if (frame.bytes.size() < 64)
        record.wire = Wire::runt;
    else if (impairment.rx_er_at >= 0)
        record.wire = Wire::rx_er;
    else if (!fcs_ok(frame.bytes))
        record.wire = Wire::fcs;

    if (record.parsed.kind == ngh::FrameKind::Keyed) {
        ngh::PackedKey key = record.parsed.key.pack();
        char text[64];
        std::snprintf(text, sizeof text, "%d:%016llx%016llx", port, static_cast<unsigned long long>(key.hi),
                      static_cast<unsigned long long>(key.lo));
        record.flow = text;
    } else {
        record.flow = std::to_string(port) + ":other";
    }
    flows_[record.flow].push_back(frame.id);
    // runts never leave the chip, and two cut short ahead of their ids may be alike
    if (!by_content_.emplace(key_text(frame.bytes), frame.id).second && record.wire != Wire::runt)
        checks_.fail("tb_duplicate_frame", frame_text(record) + " repeats the bytes of an earlier frame");
    return record;
}

void Scoreboard::clear() {
    for (auto& lane : lookups_)
        lane.clear();
    records_.clear();
    settled_below_ = 0;
    by_content_.clear();
    by_handle_.clear();
    flows_.clear();
    received_ = 0;
    corrupt_frame = 0;
    latency_drops_.clear();
}

// The engine has already closed every open frame of the lane. A disable discards the lane's
// stored frames too, and one that its partner port is sending may be cut.
void Scoreboard::lane_reset(int port, bool enabled) {
    enabled_[port] = enabled;
    lookups_[port].clear();
    for (auto& [id, record] : records_) {
        if (record.port == port && record.deferred)
            record.loose = true;
        if (record.port != port || (enabled && record.ended) || record.seen)
            continue;
        record.loose = true;
        if (!record.ended)
            record.detached = record.looked_up;
    }
}

// the model has dropped every frame it knew, so their end statuses go nowhere
void Scoreboard::core_reset() {
    for (auto& lane : lookups_)
        lane.clear();
    for (auto& [id, record] : records_) {
        if (record.deferred)
            record.loose = true;
        if (record.seen)
            continue;
        record.loose = true;
        if (!record.ended)
            record.detached = record.looked_up;
    }
}

void Scoreboard::wire_progress(const WireEvent& event) {
    auto found = records_.find(event.handle);
    if (found == records_.end())
        return;
    Record& record = found->second;
    if (record.parsed.kind != ngh::FrameKind::Keyed || record.looked_up)
        return;
    if (!enabled_[record.port]) {
        record.loose = true;
        return;
    }
    record.looked_up = true;
    record.keyed = scheduler_.now();
    if (ordered_) {
        lookups_[record.port].push_back(record.id);
        record.deferred = true;
        return;
    }
    if (room_from_chip_) {
        lookups_[record.port].push_back(record.id);
        if (engine_.needs_room(record.port, record.parsed)) {
            record.deferred = true;
            return;
        }
    }
    look_up(record);
}

void Scoreboard::look_up(Record& record) {
    ngh::LookupResult result = engine_.lookup(record.port, record.parsed, engine_.now(), record.id & 0x7F);
    record.handle = result.handle;
    by_handle_[result.handle] = record.id;
    if (result.immediate) {
        record.verdict = true;
        record.code = result.code;
    }
}

// The decision is that of the oldest undecided frame of the lane with its key. A lane's newer lookup
// can be decided before its older one, so the frame just ahead of it may still be undecided and is
// kept. Frames further ahead never reached the engine.
void Scoreboard::decided(const Decision& decision) {
    std::deque<uint64_t>& lane = lookups_[decision.lane];
    auto match = std::find_if(lane.begin(), lane.end(),
                              [&](uint64_t id) { return records_[id].parsed.key.pack() == decision.key; });
    if (match == lane.end())
        return;
    Record& record = records_[*match];
    auto ahead = match - lane.begin();
    lane.erase(match);
    if (ahead >= 2)
        lane.erase(lane.begin(), lane.begin() + (ahead - 1));
    if (!record.deferred)
        return;

    record.deferred = false;
    chip_room_ = decision.room;
    look_up(record);
    chip_room_ = ngh::TableRoom();
    if (record.ended && !record.detached)
        engine_.end_status(record.handle, record.wire == Wire::good);
}

void Scoreboard::wire_end(const WireEvent& event) {
    auto found = records_.find(event.handle);
    if (found == records_.end())
        return;
    Record& record = found->second;
    record.ended = true;
    record.end = event.time;
    if (event.stopped)
        record.wire = Wire::stopped;
    if (!enabled_[record.port])
        record.loose = true;
    if (record.looked_up && !record.detached && !record.deferred && !ordered_)
        engine_.end_status(record.handle, record.wire == Wire::good);
}

void Scoreboard::loosen(Time from, Time to, int port) {
    for (auto& [id, record] : records_) {
        if (port >= 0 && record.port != port)
            continue;
        bool open = !record.ended || record.end + us(3) >= from;
        if (open && record.queued <= to)
            record.loose = true;
    }
}

bool Scoreboard::may_forward(const Record& record) const {
    switch (record.parsed.kind) {
    case ngh::FrameKind::Keyed:
        return record.verdict && (record.code == ngh::V_FWD_HIT || record.code == ngh::V_FWD_NEW);
    case ngh::FrameKind::Other:
        return (engine_.config().other_permit >> engine_.config().port_zone[record.port]) & 1;
    default:
        return false;
    }
}

void Scoreboard::received(const Received& frame) {
    ++received_;
    Received copy = frame;
    if (corrupt_frame && received_ == corrupt_frame && copy.bytes.size() > 30)
        copy.bytes[30] ^= 0x01;
    std::string where = "port " + std::to_string(frame.port);

    // a reset of the transmit MAC can cut a frame before its SFD
    if (!copy.sfd && copy.bytes.empty() && frame.end >= cut_from_ && frame.start <= cut_to_) {
        checks_.pass("reset_cut");
        return;
    }

    checks_.expect(copy.preamble == 7 && copy.sfd, "tx_preamble",
                   where + " preamble of " + std::to_string(copy.preamble) + (copy.sfd ? "" : " without SFD"));
    if (copy.gap >= 0)
        checks_.expect(copy.gap >= 12, "tx_gap", where + " gap of " + std::to_string(copy.gap) + " bytes");

    // find the frame by content, or by its id to say what went wrong
    Record* record = nullptr;
    auto found = by_content_.find(key_text(copy.bytes));
    if (found != by_content_.end())
        record = &records_[found->second];
    if (!record || copy.tx_er) {
        for (size_t at = 0; at + 6 <= copy.bytes.size() && at < 200 && !record; ++at) {
            uint64_t id = 0;
            if (!find_frame_id(copy.bytes, at, id))
                continue;
            auto candidate = records_.find(id);
            if (candidate != records_.end() && candidate->second.id_offset == at)
                record = &candidate->second;
        }
    }
    // the last byte of a cut frame may hold only its first nibble
    auto cut_from = [&](const Record& candidate) {
        return candidate.port == (frame.port ^ 1) && candidate.loose && !candidate.seen &&
               copy.bytes.size() < candidate.bytes.size() && !copy.bytes.empty() &&
               std::equal(copy.bytes.begin(), copy.bytes.end() - 1, candidate.bytes.begin());
    };
    if (frame.end >= cut_from_ && frame.start <= cut_to_ && (!record || found == by_content_.end())) {
        Record* cut = record && cut_from(*record) ? record : nullptr;
        for (auto it = records_.begin(); !cut && !record && it != records_.end(); ++it)
            if (cut_from(it->second))
                cut = &it->second;
        if (cut) {
            cut->aborted = true;
            cut->underrun = underrun_shape(copy);
            checks_.pass("reset_cut");
            return;
        }
    }
    if (!record) {
        checks_.fail("out_unknown", where + " sent a frame the testbench never sent, " +
                                        std::to_string(copy.bytes.size()) + " bytes: " + hex(copy.bytes, 0, 48));
        return;
    }

    std::string what = frame_text(*record) + " out of " + where;
    checks_.expect(frame.port == (record->port ^ 1), "out_port", what + ", expected the partner port");
    checks_.expect(!record->seen, "out_duplicate", what + " sent twice");
    record->seen = true;
    record->out_start = frame.start;
    record->out_first = frame.start + ns(64);
    record->out_last = frame.end;

    if (copy.tx_er) {
        record->aborted = true;
        record->underrun = underrun_shape(copy);
        // a lane reset cuts the frame its partner port is sending, which makes such frames loose
        bool bad_end = record->wire != Wire::good && record->wire != Wire::runt;
        checks_.expect(bad_end || record->loose, "out_abort", what + " ended with TX_ER but arrived good");
        checks_.expect(!fcs_ok(copy.bytes), "out_abort_fcs", what + " ended with TX_ER and a valid FCS");
        size_t same = 0;
        size_t limit = std::min(copy.bytes.size(), record->bytes.size());
        limit = limit > 4 ? limit - 4 : 0;
        while (same < limit && copy.bytes[same] == record->bytes[same])
            ++same;
        checks_.expect(same == limit, "out_abort_bytes", what + " differs at byte " + std::to_string(same));
        return;
    }

    if (found == by_content_.end()) {
        size_t at = 0;
        while (at < copy.bytes.size() && at < record->bytes.size() && copy.bytes[at] == record->bytes[at])
            ++at;
        checks_.fail("out_content", what + " differs from the frame sent at byte " + std::to_string(at) + " (" +
                                        std::to_string(copy.bytes.size()) + " bytes out)");
        return;
    }
    checks_.expect(record->wire == Wire::good, "out_bad_frame", what + " arrived bad but left without TX_ER");

    // order within the flow
    const std::vector<uint64_t>& flow = flows_[record->flow];
    for (uint64_t later : flow) {
        if (later == record->id)
            break;
        const Record& earlier = records_[later];
        if (earlier.seen || earlier.aborted)
            continue;
        bool must = earlier.wire == Wire::good && may_forward(earlier) && !earlier.loose && !overload_[earlier.port] &&
                    !may_drop_late(earlier);
        if (must)
            checks_.fail("out_order", what + " overtook frame " + std::to_string(later) + " of its flow");
    }
    for (auto it = flow.rbegin(); it != flow.rend() && *it != record->id; ++it)
        if (records_[*it].seen && !records_[*it].aborted)
            checks_.fail("out_order", what + " came after the later frame " + std::to_string(*it));

    // Every frame starts within HOLD_LIMIT of its 64th byte entering the lane, and 1 us more
    // for the receive path and the pointer walk.
    if (record->ended) {
        size_t beyond = record->bytes.size() > 64 ? record->bytes.size() - 64 : 0;
        Time stored = record->end - ns(8.0 * static_cast<double>(beyond));
        Time wait = record->out_first > stored ? record->out_first - stored : 0;
        checks_.expect(wait <= hold_bound_, "hold_limit",
                       what + " started " + std::to_string(wait / 1000) + " ns after its 64th byte");
    }

    // established latency, last byte in to first byte out; a loose frame's verdict is the chip's own
    bool known = record->verdict && record->code == ngh::V_FWD_HIT && !record->loose && !record->may_release;
    if (known && record->ended) {
        Time latency = record->out_first > record->end ? record->out_first - record->end : 0;
        worst_latency_ = std::max(worst_latency_, latency);
        latency_sum_ += latency;
        ++latency_frames_;
        std::string verdict_text;
        if (record->verdict_seen) {
            long long after = static_cast<long long>(record->verdict_seen) - static_cast<long long>(record->end);
            verdict_text = ", engine verdict " + std::to_string(after / 1000) + " ns after the last byte";
        }
        checks_.expect(latency <= latency_bound_, "latency",
                       what + " took " + std::to_string(latency / 1000) + " ns from last byte in" + verdict_text);
    }
}

// The pipelined build's model decides a lookup only when the engine does, so a frame without a verdict
// is still on its way rather than dropped.
bool Scoreboard::awaiting_verdict(const Record& record) const {
    return ordered_ && record.looked_up && !record.verdict && !record.loose && !overload_[record.port] &&
           record.wire == Wire::good && record.parsed.kind == ngh::FrameKind::Keyed;
}

// A drain asks at every time step, so the frames whose fate can no longer change are passed over
// once and for all. A frame that never leaves would otherwise make each step scan every frame.
bool Scoreboard::settled() const {
    auto finished = [&](const Record& record) {
        if (!record.ended)
            return false;
        if (record.seen || record.loose || record.wire != Wire::good)
            return true;
        if (record.parsed.kind == ngh::FrameKind::Keyed)
            return record.verdict && record.code != ngh::V_FWD_HIT && record.code != ngh::V_FWD_NEW;
        return record.parsed.kind == ngh::FrameKind::Malformed;
    };
    auto it = records_.lower_bound(settled_below_);
    for (; it != records_.end() && finished(it->second); ++it)
        settled_below_ = it->first + 1;
    for (; it != records_.end(); ++it) {
        const Record& record = it->second;
        if (!record.ended || awaiting_verdict(record))
            return false;
        if (!record.seen && !record.loose && !overload_[record.port] && record.wire == Wire::good &&
            may_forward(record) && !may_drop_late(record))
            return false;
    }
    return true;
}

std::string Scoreboard::unsettled(size_t most) const {
    std::string text;
    size_t count = 0;
    for (const auto& [id, record] : records_) {
        bool waiting = !record.ended || awaiting_verdict(record) ||
                       (!record.seen && !record.loose && !overload_[record.port] && record.wire == Wire::good &&
                        may_forward(record) && !may_drop_late(record));
        if (!waiting)
            continue;
        std::string state = !record.ended          ? " still queued"
                            : awaiting_verdict(record) ? " no verdict yet"
                                                       : " model " + std::string(ngh::verdict_name(record.code));
        if (count++ < most)
            text += " " + frame_text(record) + state + ";";
    }
    return std::to_string(count) + " frames waiting:" + text;
}

// A released frame holds the wire from the moment the egress hands it to the transmit path, up
// to 320 ns (the fixed paths of the latency budget) before its preamble, to its last byte out. A
// frame marked may_release can have been released by the chip where the model found its flow.
bool Scoreboard::released_at(int port, Time at, std::string& nearest) const {
    Time distance = ~Time(0);
    for (const auto& [id, other] : records_) {
        bool released = other.verdict && (other.code == ngh::V_FWD_NEW || other.may_release);
        if (other.port != port || !other.seen || other.aborted || !released)
            continue;
        Time start = other.out_start > ns(320) ? other.out_start - ns(320) : 0;
        if (start <= at && at <= other.out_last)
            return true;
        Time apart = start > at ? start - at : at - other.out_last;
        if (apart < distance) {
            distance = apart;
            char text[160];
            std::snprintf(text, sizeof text, "; nearest released frame %llu held it from %.3f to %.3f us",
                          static_cast<unsigned long long>(id), static_cast<double>(start) / 1e6,
                          static_cast<double>(other.out_last) / 1e6);
            nearest = text;
        }
    }
    return false;
}

// The frame whose 64th byte (or last byte, if shorter) came in last before the lane stamped it.
// Frames of one port are at least 672 ns apart, and the receive path takes less than 1 us.
const Record* Scoreboard::dropped_frame(const LatencyDrop& drop) const {
    const Record* frame = nullptr;
    Time best = 0;
    for (const auto& [id, record] : records_) {
        if (record.port != drop.lane || !record.ended)
            continue;
        size_t beyond = record.bytes.size() > 64 ? record.bytes.size() - 64 : 0;
        Time stored = record.end - ns(8.0 * static_cast<double>(beyond));
        if (stored <= drop.stamped && (!frame || stored > best)) {
            frame = &record;
            best = stored;
        }
    }
    return frame && drop.stamped - best < us(1) ? frame : nullptr;
}

void Scoreboard::expect_fate(const Record& record, int counter, bool certain) {
    ++high_[record.port][counter];
    if (certain && !record.loose)
        ++low_[record.port][counter];
}

void Scoreboard::finish() {
    low_ = {};
    high_ = {};
    tx_low_ = {};
    tx_high_ = {};
    abort_count_ = {};
    forwarded_ = 0;

    // every latency drop must fall while a released frame of its lane holds the egress wire
    std::map<uint64_t, Time> dropped_at;
    if (release_drops_ && !DropProbe::visible() && !drops_replayed_)
        checks_.fail("latency_drop_release", "this build cannot see the egress decisions and has no drop record of the "
                                             "RTL run, so no latency drop can be timed");
    for (const LatencyDrop& drop : latency_drops_) {
        char when[80];
        std::snprintf(when, sizeof when, " at %.3f us", static_cast<double>(drop.at) / 1e6);
        const Record* frame = dropped_frame(drop);
        if (!frame) {
            checks_.fail("latency_drop_release", "lane " + std::to_string(drop.lane) + " dropped a frame" + when +
                                                     " that no frame sent to it matches");
            continue;
        }
        std::string what = frame_text(*frame);
        checks_.expect(!frame->seen, "latency_drop_release", what + " was dropped" + when + " and still sent");
        checks_.expect(!dropped_at.count(frame->id), "latency_drop_release", what + " was dropped twice");
        dropped_at[frame->id] = drop.at;
        std::string nearest;
        bool released = released_at(drop.lane, drop.at, nearest);
        checks_.expect(released, "latency_drop_release",
                       what + " was dropped at the latency limit" + when + ", when no released frame held the wire of port " +
                           std::to_string(drop.lane ^ 1) + nearest);
    }

    for (const auto& [id, record] : records_) {
        std::string what = frame_text(record);
        int lane = record.port;
        if (!record.ended) {
            checks_.fail("in_unsent", what + " was still queued at the PHY at the end");
            continue;
        }
        expect_fate(record, RX_FRAMES, record.wire != Wire::stopped);
        int wire = wire_counter(record.wire);
        if (wire >= 0)
            expect_fate(record, wire, true);

        if (record.must_underrun && !record.loose)
            checks_.expect(record.underrun, "fate_underrun", what + " was not cut short by a transmit underrun");

        bool forward = may_forward(record);
        if (record.seen && !record.aborted) {
            ++forwarded_;
            ++tx_low_[lane ^ 1];
            ++tx_high_[lane ^ 1];
            if (!record.loose)
                checks_.expect(forward, "fate_forwarded",
                               what + " was sent, the model says " +
                                   (record.verdict ? ngh::verdict_name(record.code) : "drop"));
            continue;
        }
        if (record.must_abort && !record.loose)
            checks_.expect(record.aborted, "fate_cut_through", what + " was not cut through and ended with TX_ER");
        if (record.aborted) {
            ++abort_count_[lane ^ 1];
            // underruns belong to the port the frame leaves by, and around a reset the chip may lose the event
            if (record.underrun) {
                ++high_[lane ^ 1][TX_UNDERRUNS];
                if (!record.loose)
                    ++low_[lane ^ 1][TX_UNDERRUNS];
            }
            continue;
        }

        // dropped: which counter may hold it
        if (record.loose) {
            for (int counter = DROP_DENY; counter <= DROP_BAD; ++counter)
                expect_fate(record, counter, false);
            expect_fate(record, RX_MALFORMED, false);
            continue;
        }
        if (record.wire != Wire::good) {
            if (record.wire == Wire::stopped && record.parsed.kind == ngh::FrameKind::Keyed && !record.looked_up)
                expect_fate(record, RX_MALFORMED, false);
            expect_fate(record, DROP_BAD, false);
            if (record.verdict && verdict_counter(record.code) >= 0)
                expect_fate(record, verdict_counter(record.code), false);
            continue;
        }
        if (record.parsed.kind == ngh::FrameKind::Malformed) {
            expect_fate(record, RX_MALFORMED, true);
            continue;
        }
        if (record.parsed.kind == ngh::FrameKind::Other && !forward) {
            expect_fate(record, DROP_OTHER, true);
            continue;
        }
        if (forward && !overload_[record.port] && may_drop_late(record)) {
            if (checks_.expect(dropped_at.count(id) != 0, "latency_drop_release",
                               what + " was not sent, and the egress of its lane never dropped it at the latency limit"))
                expect_fate(record, DROP_LATENCY, true);
            continue;
        }
        if (forward) {
            if (overload_[record.port]) {
                expect_fate(record, DROP_LATENCY, false);
                expect_fate(record, DROP_HOLD, false);
                expect_fate(record, DROP_BUFFER, false);
            } else {
                std::string seen = record.verdict_seen ? ", engine verdict at " + std::to_string(record.verdict_seen / 1000) +
                                                             " ns, last byte at " + std::to_string(record.end / 1000) + " ns"
                                                       : std::string();
                checks_.fail("fate_lost", what + " was not sent, the model says " + ngh::verdict_name(record.code) + seen +
                                              ", flow " + record.flow + ", bytes 12 on " + hex(record.bytes, 12, 12));
            }
            continue;
        }
        // a lookup the chip never decided, which an overloaded lane may lose with its frame
        if (record.deferred && overload_[record.port]) {
            for (int counter = DROP_DENY; counter <= DROP_BAD; ++counter)
                expect_fate(record, counter, false);
            expect_fate(record, RX_OVERRUN, false);
            continue;
        }
        if (!record.verdict) {
            checks_.fail("fate_unknown", what + " has no verdict from the model" +
                                             (record.deferred ? ", the chip never decided its lookup" : ""));
            continue;
        }
        expect_fate(record, verdict_counter(record.code), true);
    }
}

void Scoreboard::check_counters(const std::array<std::array<uint32_t, COUNTERS>, ngh::PORTS>& value,
                                const std::vector<int>& ports) {
    for (int port : ports) {
        for (int counter = 0; counter < COUNTERS; ++counter) {
            if (counter == TX_FRAMES || counter == TX_ABORTS)
                continue;
            uint32_t got = value[port][counter];
            char text[128];
            std::snprintf(text, sizeof text, "port %d %s is %u, expected %u to %u", port, counter_name(counter), got,
                          low_[port][counter], high_[port][counter]);
            checks_.expect(got >= low_[port][counter] && got <= high_[port][counter], "counter", text);
        }
    }

    // transmit counters belong to the port a frame leaves by, the partner of the lane that stored it
    for (int port : ports) {
        char text[128];
        uint32_t sent = value[port][TX_FRAMES];
        std::snprintf(text, sizeof text, "port %d TX_FRAMES is %u, expected %u to %u", port, sent, tx_low_[port],
                      tx_high_[port]);
        checks_.expect(sent >= tx_low_[port] && sent <= tx_high_[port], "counter", text);
        uint32_t aborted = value[port][TX_ABORTS];
        std::snprintf(text, sizeof text, "port %d TX_ABORTS is %u, expected %u", port, aborted, abort_count_[port]);
        checks_.expect(aborted == abort_count_[port], "counter", text);
    }
}

}  // namespace tb
