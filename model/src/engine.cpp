#include <cstdio>
#include <stdexcept>

#include "ngh_model.hpp"

namespace ngh {

namespace {

std::string slot_text(uint32_t slot)
{
    char text[16];
    std::snprintf(text, sizeof text, "%05x", unsigned(slot));
    return text;
}

}  // namespace

FlowEngine::FlowEngine(const EngineConfig& config)
    : config_(config), table_(config.geometry, config.hash_seed)
{
    classifier_.set_zone_pair_permit(config_.zone_pair_permit);
}

void FlowEngine::set_zone_pair_permit(uint64_t bits)
{
    config_.zone_pair_permit = bits;
    classifier_.set_zone_pair_permit(bits);
}

void FlowEngine::set_timeouts(uint16_t unest, uint16_t est, uint16_t tcp, uint16_t closing)
{
    config_.timeout_unest = unest;
    config_.timeout_est = est;
    config_.timeout_tcp = tcp;
    config_.timeout_closing = closing;
}

void FlowEngine::count_verdict(uint8_t code)
{
    switch (code) {
    case V_DROP_DENY: counters_.drop_deny++; break;
    case V_DROP_CAP: counters_.cap_drop++; break;
    case V_DROP_RST: counters_.reset_drop++; break;
    case V_DROP_ABANDON: counters_.abandon++; break;
    case V_DROP_NOSTATE: counters_.drop_nostate++; break;
    default: break;
    }
}

void FlowEngine::deliver(Handle handle, uint8_t code)
{
    Frame& frame = frames_.at(handle);
    frame.answered = true;
    frame.pending = -1;
    if (!frame.silenced) {
        count_verdict(code);
        Verdict verdict{handle, frame.port, frame.tag, code};
        if (handle == capture_handle_) {
            captured_ = true;
            captured_code_ = code;
        } else if (callback_) {
            callback_(verdict);
        } else {
            verdicts_.push_back(verdict);
        }
    }
    retire(handle);
}

void FlowEngine::retire(Handle handle)
{
    auto found = frames_.find(handle);
    if (found == frames_.end())
        return;
    const Frame& frame = found->second;
    if (frame.ended && frame.answered && !frame.event && frame.pending < 0)
        frames_.erase(found);
}

bool FlowEngine::pop_verdict(Verdict& verdict)
{
    if (verdicts_.empty())
        return false;
    verdict = verdicts_.front();
    verdicts_.pop_front();
    return true;
}

void FlowEngine::count_unest(const FlowRecord& record, int delta)
{
    if (!is_unestablished(record.state))
        return;
    int port = 2 * record.key.pair + record.state.opener;
    unest_[port] += delta;
}

void FlowEngine::push_export(uint8_t reason, const FlowRecord& record)
{
    if (config_.export_depth != 0 && exports_.size() >= config_.export_depth) {
        counters_.export_lost++;
        return;
    }
    exports_.push_back(ExportRecord{reason, record});
}

bool FlowEngine::pop_export(ExportRecord& record)
{
    if (exports_.empty())
        return false;
    record = exports_.front();
    exports_.pop_front();
    return true;
}

void FlowEngine::remove_flow(uint32_t slot, uint8_t reason)
{
    FlowRecord record = table_.record(slot);
    count_unest(record, -1);
    table_.erase_slot(slot);
    push_export(reason, record);
}

LookupResult FlowEngine::lookup(int port, const ParsedFrame& parsed, uint16_t now, uint32_t tag)
{
    Handle handle = arrive(port, parsed, tag);
    return decide(handle, now);
}

Handle FlowEngine::arrive(int port, const ParsedFrame& parsed, uint32_t tag)
{
    if (parsed.kind != FrameKind::Keyed)
        throw std::invalid_argument("lookup of a frame that is not keyed");
    if (port < 0 || port >= PORTS || parsed.port != port)
        throw std::invalid_argument("lookup port does not match the parsed frame");

    // two verdict places per lane
    if (lanes_[port].size() >= 2)
        throw std::logic_error("lookup of a lane whose verdict places are all in use");

    counters_.lookup++;
    Handle handle = next_handle_++;
    Frame& frame = frames_[handle];
    frame.port = port;
    frame.tag = tag;
    frame.side = uint8_t(port & 1);
    frame.tcp_flags = parsed.tcp_flags;
    frame.key = parsed.key.pack();
    frame.parsed = parsed;
    lanes_[port].push_back(Place{handle});
    return handle;
}

bool FlowEngine::older_undecided(int port, Handle handle) const
{
    for (const Place& place : lanes_[port]) {
        if (place.handle == handle)
            return false;
        if (!place.decided)
            return true;
    }
    return false;
}

bool FlowEngine::held_by_lane(const PackedKey& key, int port) const
{
    auto queue = held_.find(key);
    if (queue == held_.end())
        return false;
    for (Handle holder : queue->second) {
        const Frame& frame = frames_.at(holder);
        if (frame.port == port && !frame.ended)
            return true;
    }
    return false;
}

bool FlowEngine::rst_open(int port, Handle handle) const
{
    HashResult newer = table_.locate(frames_.at(handle).key);
    for (const auto& [older, frame] : frames_) {
        if (older >= handle)
            break;
        bool reset = frame.parsed.key.protocol == PROTO_TCP && (frame.tcp_flags & TCP_RST);
        if (frame.port != port || !reset || frame.silenced)
            continue;
        if (!frame.decided)
            return true;

        // a decided RST whose delete is still to come holds back only lookups of its bucket_1 and fp
        HashResult reset_hash = table_.locate(frame.key);
        if (frame.event && reset_hash.i1 == newer.i1 && reset_hash.fp == newer.fp)
            return true;
    }
    return false;
}

void FlowEngine::queue_deferred(int port)
{
    std::vector<Handle> ready;
    for (const auto& [handle, frame] : frames_)
        if (frame.port == port && frame.deferred && !older_undecided(port, handle))
            ready.push_back(handle);

    for (Handle handle : ready) {
        Frame& frame = frames_.at(handle);
        frame.deferred = false;
        held_[frame.key].push_back(handle);
        if (frame.ended)
            run_events(frame.key);
    }
}

void FlowEngine::place_verdict(Handle handle, uint8_t code, LookupResult& result, bool queued)
{
    Frame& frame = frames_.at(handle);
    std::deque<Place>& lane = lanes_[frame.port];
    auto place = lane.begin();
    while (place != lane.end() && place->handle != handle)
        ++place;
    if (place == lane.end())
        throw std::logic_error("verdict for a lookup without a place");
    place->decided = true;
    place->code = code;

    if (!queued && place == lane.begin()) {
        lane.erase(place);
        frame.answered = true;
        count_verdict(code);
        result.immediate = true;
        result.code = code;
    }
    deliver_places(frame.port);
}

void FlowEngine::free_place(int port, Handle handle)
{
    std::deque<Place>& lane = lanes_[port];
    for (auto place = lane.begin(); place != lane.end(); ++place) {
        if (place->handle == handle) {
            lane.erase(place);
            break;
        }
    }
    deliver_places(port);
}

void FlowEngine::deliver_places(int port)
{
    std::deque<Place>& lane = lanes_[port];
    while (!lane.empty() && lane.front().decided) {
        Place place = lane.front();
        lane.pop_front();
        if (place.code >= 0)
            deliver(place.handle, uint8_t(place.code));
    }
}

int FlowEngine::pending_match(const HashResult& located) const
{
    for (const auto& [id, entry] : pendings_)
        if (entry.located.i1 == located.i1 && entry.located.fp == located.fp)
            return id;
    return -1;
}

LookupResult FlowEngine::decide(Handle handle, uint16_t now)
{
    auto waiting = frames_.find(handle);
    if (waiting == frames_.end() || waiting->second.decided)
        throw std::logic_error("decision for a lookup that is not waiting");
    Frame& frame = waiting->second;
    const ParsedFrame& parsed = frame.parsed;
    int port = frame.port;
    now_ = now & TIME_MASK;

    LookupResult result;
    result.handle = handle;

    TableLookup found = table_.lookup(frame.key);
    FlowState state;
    if (found.hit)
        state = table_.record(found.slot).state;

    // a deny record seen from the answering side is judged afresh
    bool reclassify = found.hit && !state.permit && frame.side != state.opener;
    auto lock = locks_.find(frame.key);
    bool handover = config_.pipelined && found.hit && !reclassify && lock != locks_.end();

    // order rules of the pipelined match stage
    if (config_.pipelined) {
        if (rst_open(port, handle)) {
            result.round = true;
            return result;
        }
        bool own_verdict = found.hit && !reclassify && !handover;
        if (!own_verdict && older_undecided(port, handle)) {
            result.round = true;
            return result;
        }
        if (own_verdict && state.permit && held_by_lane(frame.key, port)) {
            result.round = true;
            return result;
        }
    }

    frame.decided = true;
    counters_.filter_reads += found.filter_reads;
    counters_.records_read += found.records_read;
    counters_.false_positive += found.false_positives;

    // the frame joins the insert's released frames and takes their verdict, with no state event
    if (handover) {
        counters_.hit++;
        result.handover = true;
        lock->second.frames.push_back(handle);
        place_verdict(handle, lock->second.code, result, true);
        queue_deferred(port);
        return result;
    }

    if (found.hit && !reclassify) {
        counters_.hit++;
        state.last_seen = now_;
        table_.write_state(found.slot, state);
        uint8_t code = V_DROP_DENY;
        if (state.permit) {
            code = V_FWD_HIT;
            if (state_event(state, parsed.key.protocol, frame.side, frame.tcp_flags).event) {
                frame.event = true;
                if (config_.pipelined && older_undecided(port, handle))
                    frame.deferred = true;
                else
                    held_[frame.key].push_back(handle);
            }
        }
        place_verdict(handle, code, result, false);
        queue_deferred(port);
        return result;
    }

    if (found.hit)
        counters_.hit++;
    else
        counters_.miss++;

    // a miss sends no verdict from its place
    free_place(port, handle);
    queue_deferred(port);
    auto answer = [&](uint8_t code) {
        frame.answered = true;
        count_verdict(code);
        result.immediate = true;
        result.code = code;
        return result;
    };

    if (parsed.key.protocol == PROTO_TCP) {
        uint8_t flags = frame.tcp_flags;
        if (!(flags & TCP_SYN) || (flags & (TCP_ACK | TCP_RST)))
            return answer(V_DROP_NOSTATE);
    }

    // the pipelined pending table is searched by (i1, fp), so another key there is a collision
    HashResult located = table_.locate(frame.key);
    int id = -1;
    if (config_.pipelined) {
        id = pending_match(located);
        if (id >= 0 && pendings_.at(id).key != frame.key) {
            counters_.pending_collide++;
            return answer(V_DROP_CAP);
        }
    } else {
        auto pending = pending_by_key_.find(frame.key);
        if (pending != pending_by_key_.end())
            id = pending->second;
    }

    // every waiting frame takes an attachment, the one that makes the entry too
    TableRoom space = room(port);
    if (id >= 0) {
        if (!space.attachment)
            return answer(V_DROP_CAP);
        frame.pending = id;
        pendings_[id].frames.push_back(handle);
        return result;
    }

    if (!space.share || !space.pending || !space.attachment)
        return answer(V_DROP_CAP);

    Pending entry;
    entry.key = frame.key;
    entry.flow = parsed.key;
    entry.port = port;
    entry.side = frame.side;
    entry.reclassify = reclassify;
    entry.located = located;
    entry.result = classifier_.classify(classify_request(parsed, config_.port_zone));
    entry.frames.push_back(handle);
    counters_.classify++;

    id = next_pending_++;
    frame.pending = id;
    pendings_[id] = entry;
    pending_by_key_[frame.key] = id;
    pending_count_[port]++;
    return result;
}

size_t FlowEngine::attached() const
{
    size_t frames = 0;
    for (const auto& [id, entry] : pendings_)
        frames += entry.frames.size();
    return frames;
}

TableRoom FlowEngine::room(int port) const
{
    TableRoom space;
    space.pending = pendings_.size() < PENDING_ENTRIES;
    space.attachment = attached() < ATTACHMENTS;
    space.share = pending_count_[port] < config_.pending_share;
    if (room_source_) {
        TableRoom seen = room_source_(port);
        space.pending = space.pending && seen.pending;
        space.attachment = space.attachment && seen.attachment;
        space.share = space.share && seen.share;
    }
    return space;
}

bool FlowEngine::needs_room(int port, const ParsedFrame& parsed) const
{
    if (parsed.kind != FrameKind::Keyed)
        return false;
    TableLookup found = table_.lookup(parsed.key.pack());
    if (found.hit) {
        const FlowState& state = table_.record(found.slot).state;
        if (state.permit || uint8_t(port & 1) == state.opener)
            return false;
    }
    if (parsed.key.protocol == PROTO_TCP) {
        uint8_t flags = parsed.tcp_flags;
        if (!(flags & TCP_SYN) || (flags & (TCP_ACK | TCP_RST)))
            return false;
    }
    if (config_.pipelined) {
        PackedKey key = parsed.key.pack();
        int id = pending_match(table_.locate(key));
        if (id >= 0 && pendings_.at(id).key != key)
            return false;
    }
    return true;
}

bool FlowEngine::has_good_frame(const Pending& entry) const
{
    for (Handle handle : entry.frames) {
        const Frame& frame = frames_.at(handle);
        if (frame.ended && frame.good)
            return true;
    }
    return false;
}

bool FlowEngine::ready(const PackedKey& key) const
{
    auto pending = pending_by_key_.find(key);
    if (pending == pending_by_key_.end())
        return false;
    const Pending& entry = pendings_.at(pending->second);
    bool denied = entry.reclassify && !entry.result.permit;
    return denied || has_good_frame(entry);
}

Resolution FlowEngine::resolve(const PackedKey& key, const Placement& placement)
{
    if (!config_.pipelined)
        throw std::logic_error("resolve() follows the pipelined engine only");
    auto pending = pending_by_key_.find(key);
    if (pending == pending_by_key_.end())
        throw std::logic_error("resolution of a key that is not pending");
    if (!ready(key))
        throw std::logic_error("insert of an entry that has no good frame");
    return resolve_pending(pending->second, placement);
}

void FlowEngine::follow_move(uint32_t from, uint32_t to)
{
    if (!config_.pipelined)
        throw std::logic_error("follow_move() follows the pipelined engine only");
    std::string refused = table_.move(from, to);
    if (!refused.empty())
        throw std::logic_error("move of slot " + slot_text(from) + " to " + slot_text(to) + ": " + refused);
    counters_.move++;
}

void FlowEngine::reserve(const PackedKey& key)
{
    if (!config_.pipelined)
        throw std::logic_error("reserve() follows the pipelined engine only");
    if (!ready(key))
        throw std::logic_error("reservation of an entry that is not ready");
    pendings_.at(pending_by_key_.at(key)).reserved = true;
}

void FlowEngine::close(const PackedKey& key)
{
    auto lock = locks_.find(key);
    if (lock == locks_.end())
        throw std::logic_error("close of a key that holds no insert lock");
    locks_.erase(lock);
    run_deferred_age(key);
}

bool FlowEngine::dead(const PackedKey& key) const
{
    auto pending = pending_by_key_.find(key);
    if (pending == pending_by_key_.end())
        return false;
    const Pending& entry = pendings_.at(pending->second);
    if (entry.reserved || (entry.reclassify && !entry.result.permit))
        return false;
    for (Handle handle : entry.frames) {
        const Frame& frame = frames_.at(handle);
        if (!frame.ended || frame.good)
            return false;
    }
    return true;
}

void FlowEngine::abandon(const PackedKey& key)
{
    if (!config_.pipelined)
        throw std::logic_error("abandon() follows the pipelined engine only");
    auto pending = pending_by_key_.find(key);
    if (pending == pending_by_key_.end())
        throw std::logic_error("abandon of a key that is not pending");
    if (!dead(key))
        throw std::logic_error("abandon of an entry with a frame that has not ended bad, or a reserved or denied one");
    int id = pending->second;
    Pending entry = pendings_.at(id);
    pendings_.erase(id);
    pending_by_key_.erase(key);
    pending_count_[entry.port]--;
    for (Handle handle : entry.frames)
        deliver(handle, V_DROP_ABANDON);
}

Resolution FlowEngine::resolve_pending(int id, const Placement& placement)
{
    TableLookup found = table_.lookup(pendings_.at(id).key);
    if (placement.kind == Placement::Slot) {
        std::string refused = table_.refuse_place(pendings_.at(id).key, placement.slot);
        if (found.hit)
            refused = placement.slot == found.slot ? "" : "the record is in another slot";
        if (!refused.empty())
            throw std::logic_error("slot " + slot_text(placement.slot) + " given: " + refused);
    }

    // a permitted replace waits for the lock of the insert that wrote the deny record
    const Pending& waiting = pendings_.at(id);
    if (config_.pipelined && found.hit && waiting.reclassify && waiting.result.permit && locks_.count(waiting.key))
        return Resolution::Waits;

    Pending entry = waiting;
    pendings_.erase(id);
    pending_by_key_.erase(entry.key);
    pending_count_[entry.port]--;

    FlowRecord record;
    record.key = entry.flow;
    record.state.last_seen = now_;
    record.state.opener = entry.side;
    record.state.tcp_state = ST_NEW;
    record.state.rule = entry.result.rule;
    record.state.permit = entry.result.permit;

    uint8_t code = entry.result.permit ? V_FWD_NEW : V_DROP_DENY;
    Resolution outcome = Resolution::Denied;

    if (found.hit) {
        // a deny answer leaves the record alone
        if (entry.reclassify && entry.result.permit) {
            if (unest_[entry.port] >= config_.unest_cap) {
                code = V_DROP_CAP;
                outcome = Resolution::Refused;
            } else {
                count_unest(table_.record(found.slot), -1);
                table_.write_state(found.slot, record.state);
                count_unest(record, +1);
                counters_.reclassify++;
                counters_.state_write++;
                outcome = Resolution::Replaced;
            }
        }
    } else if (unest_[entry.port] >= config_.unest_cap) {
        code = V_DROP_CAP;
        outcome = Resolution::Refused;
    } else if (placement.kind == Placement::Failed) {
        counters_.insert_fail++;
        outcome = Resolution::Failed;
    } else if (placement.kind == Placement::Slot) {
        table_.place_at(record, placement.slot);
        counters_.insert++;
        count_unest(record, +1);
        outcome = Resolution::Inserted;
    } else {
        TableInsert placed = table_.insert(record);
        counters_.filter_reads += placed.filter_reads;
        counters_.move += placed.moves.size();
        if (placed.ok) {
            counters_.insert++;
            count_unest(record, +1);
            outcome = Resolution::Inserted;
        } else {
            counters_.insert_fail++;
            outcome = Resolution::Failed;
        }
    }

    // the written record stays locked until close()
    if (config_.pipelined && (outcome == Resolution::Inserted || outcome == Resolution::Replaced)) {
        Lock& lock = locks_[entry.key];
        lock.code = code;
        lock.frames = entry.frames;
    }

    for (Handle handle : entry.frames)
        deliver(handle, code);
    return outcome;
}

void FlowEngine::abandon_if_dead(int id)
{
    const Pending& entry = pendings_.at(id);
    for (Handle handle : entry.frames) {
        const Frame& frame = frames_.at(handle);
        if (!frame.ended || frame.good)
            return;
    }

    Pending dead = entry;
    pendings_.erase(id);
    pending_by_key_.erase(dead.key);
    pending_count_[dead.port]--;
    for (Handle handle : dead.frames)
        deliver(handle, V_DROP_ABANDON);
}

void FlowEngine::run_events(const PackedKey& key)
{
    auto queue = held_.find(key);
    if (queue == held_.end())
        return;

    while (!queue->second.empty()) {
        Handle handle = queue->second.front();
        Frame& frame = frames_.at(handle);
        if (!frame.ended)
            return;
        queue->second.pop_front();
        frame.event = false;

        TableLookup found = table_.lookup(key);
        if (frame.good && !frame.stale && found.hit) {
            FlowRecord record = table_.record(found.slot);
            StateEvent event = state_event(record.state, record.key.protocol, frame.side, frame.tcp_flags);
            if (event.remove) {
                remove_flow(found.slot, EXP_RST);
                counters_.delete_rst++;

                // later events held the old flow and must not reach a new one with the same key
                for (Handle later : queue->second)
                    frames_.at(later).stale = true;
            } else if (event.event) {
                count_unest(record, -1);
                record.state.tcp_state = event.next_state;
                table_.write_state(found.slot, record.state);
                count_unest(record, +1);
                counters_.state_write++;
            }
        }
        retire(handle);
    }
    held_.erase(queue);
    run_deferred_age(key);
}

void FlowEngine::run_deferred_age(const PackedKey& key)
{
    // an age check that met the hold or the insert lock is done now
    auto deferred = age_deferred_.find(key);
    if (deferred == age_deferred_.end())
        return;
    age_deferred_.erase(deferred);
    TableLookup found = table_.lookup(key);
    if (found.hit)
        age_check(found.slot, now_);
}

void FlowEngine::end_status(Handle handle, bool good)
{
    auto found = frames_.find(handle);
    if (found == frames_.end())
        throw std::invalid_argument("end status for an unknown handle");
    Frame& frame = found->second;
    if (frame.ended)
        throw std::logic_error("second end status for a handle");
    if (!frame.decided)
        throw std::logic_error("end status ahead of its own lookup");
    frame.ended = true;
    frame.good = good;
    PackedKey key = frame.key;
    int pending = frame.pending;

    // a state change that has not yet joined the flow's holds is dropped by a bad end
    if (frame.deferred && !good) {
        frame.deferred = false;
        frame.event = false;
    }
    bool event = frame.event && !frame.deferred;

    // the pipelined engine inserts at resolve() and abandons at abandon()
    if (pending >= 0 && !config_.pipelined) {
        if (!good)
            abandon_if_dead(pending);
        else
            resolve_pending(pending);
    }
    if (event)
        run_events(key);
    retire(handle);
}

FrameResult FlowEngine::process_frame(int port, const std::vector<uint8_t>& bytes, bool good, uint16_t now)
{
    return process_frame(port, bytes.data(), bytes.size(), good, now);
}

FrameResult FlowEngine::process_frame(int port, const uint8_t* data, size_t length, bool good, uint16_t now)
{
    now_ = now & TIME_MASK;
    ParsedFrame parsed = parse_frame(data, length, port, config_.release2);
    FrameResult result;

    if (parsed.kind == FrameKind::Malformed) {
        counters_.malformed++;
        result.outcome = FrameOutcome::Malformed;
        return result;
    }
    if (parsed.kind == FrameKind::Other) {
        bool permit = (config_.other_permit >> (config_.port_zone[port] & 7)) & 1;
        (permit ? counters_.other_permit : counters_.other_deny)++;
        result.outcome = permit ? FrameOutcome::OtherPermit : FrameOutcome::OtherDeny;
        return result;
    }

    LookupResult looked = lookup(port, parsed, now);
    captured_ = false;
    capture_handle_ = looked.handle;
    end_status(looked.handle, good);

    // one frame at a time, the insert is visible and closed at once
    PackedKey key = parsed.key.pack();
    if (config_.pipelined && good && ready(key))
        resolve(key);
    if (config_.pipelined && dead(key))
        abandon(key);
    if (config_.pipelined && locked(key))
        close(key);
    capture_handle_ = 0;

    result.outcome = FrameOutcome::Verdict;
    if (looked.immediate)
        result.code = looked.code;
    else if (captured_)
        result.code = captured_code_;
    else
        result.outcome = FrameOutcome::Waiting;
    return result;
}

void FlowEngine::age_check(uint32_t slot, uint16_t now)
{
    now_ = now & TIME_MASK;
    if (slot >= table_.slot_count() || !table_.occupied(slot))
        return;

    const FlowRecord& record = table_.record(slot);
    PackedKey key = record.key.pack();
    if (held_.count(key) || locks_.count(key)) {
        age_deferred_[key] = true;
        return;
    }

    uint16_t timeout = timeout_for(record.state, record.key.protocol, config_.timeout_unest,
                                   config_.timeout_est, config_.timeout_tcp, config_.timeout_closing);
    if (is_expired(now_, record.state.last_seen, timeout)) {
        remove_flow(slot, EXP_AGED);
        counters_.delete_age++;
    }
}

void FlowEngine::age_sweep(uint16_t now)
{
    for (uint32_t slot = 0; slot < table_.slot_count(); slot++)
        age_check(slot, now);
}

void FlowEngine::lane_reset(int port)
{
    // undecided lookups are dropped, and verdicts waiting in the places are not sent
    for (const Place& place : lanes_[port]) {
        auto waiting = frames_.find(place.handle);
        if (waiting == frames_.end())
            continue;
        if (!waiting->second.decided) {
            frames_.erase(waiting);
        } else if (place.code >= 0) {
            waiting->second.silenced = true;
            deliver(place.handle, uint8_t(place.code));
        }
    }
    lanes_[port].clear();

    // A good end of the old epoch no longer starts an insert, so it counts as bad unless the insert
    // has been requested. The one-cycle mode inserts at the good end and never has such a frame.
    std::vector<Handle> open;
    std::vector<int> entries;
    for (auto& [handle, frame] : frames_) {
        if (frame.port != port)
            continue;
        frame.silenced = true;
        if (!frame.ended) {
            open.push_back(handle);
        } else if (frame.good && frame.pending >= 0 && !pendings_.at(frame.pending).reserved) {
            frame.good = false;
            entries.push_back(frame.pending);
        }
    }
    for (Handle handle : open)
        if (frames_.count(handle))
            end_status(handle, false);
    if (config_.pipelined)
        return;
    for (int id : entries)
        if (pendings_.count(id))
            abandon_if_dead(id);
}

void FlowEngine::drop_waiting()
{
    // places are delivered first, and the takeover walk answers undecided lookups
    for (int port = 0; port < PORTS; port++) {
        std::deque<Place> lane;
        lane.swap(lanes_[port]);
        for (const Place& place : lane) {
            Frame& frame = frames_.at(place.handle);
            if (!frame.decided) {
                frame.decided = true;
                deliver(place.handle, V_DROP_RST);
            } else if (place.code >= 0) {
                deliver(place.handle, uint8_t(place.code));
            }
        }
    }
    locks_.clear();

    std::map<int, Pending> waiting;
    waiting.swap(pendings_);
    pending_by_key_.clear();
    pending_count_.fill(0);
    for (auto& [id, entry] : waiting)
        for (Handle handle : entry.frames)
            deliver(handle, V_DROP_RST);

    held_.clear();
    age_deferred_.clear();
    std::vector<Handle> handles;
    for (auto& [handle, frame] : frames_) {
        frame.event = false;
        frame.deferred = false;
        handles.push_back(handle);
    }
    for (Handle handle : handles)
        retire(handle);
}

void FlowEngine::sram_reset()
{
    drop_waiting();
    table_.set_seed(config_.hash_seed);
    unest_.fill(0);
}

void FlowEngine::flush()
{
    sram_reset();
}

void FlowEngine::core_reset()
{
    frames_.clear();
    pendings_.clear();
    pending_by_key_.clear();
    held_.clear();
    age_deferred_.clear();
    locks_.clear();
    for (auto& lane : lanes_)
        lane.clear();
    verdicts_.clear();
    exports_.clear();
    pending_count_.fill(0);
    unest_.fill(0);
    counters_ = EngineCounters();
    now_ = 0;
    table_.set_seed(config_.hash_seed);
}

bool FlowEngine::find(const FlowKey& key, FlowRecord& record) const
{
    TableLookup found = table_.lookup(key.pack());
    if (found.hit)
        record = table_.record(found.slot);
    return found.hit;
}

TableInsert FlowEngine::insert_record(const FlowRecord& record)
{
    TableInsert placed = table_.insert(record);
    if (placed.ok)
        count_unest(record, +1);
    return placed;
}

}  // namespace ngh
