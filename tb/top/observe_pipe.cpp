#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <stdexcept>
#include <tuple>

#include "ngh_regs.h"
#include "observe.hpp"
#include "order_cycle.hpp"
#include "pipe_fields.hpp"
#include "scoreboard.hpp"
#include "sram.hpp"

namespace tb {

using pipetb::Event;
using pipetb::Op;
using pipetb::Order;
using pipetb::OrderRoom;

bool DecisionProbe::visible() { return false; }

void DecisionProbe::sample(Vngauruhoe_chip&, uint8_t, std::vector<Decision>&) {}

namespace {

constexpr int CTRL_RUN = 2;
constexpr int CTRL_STOP = 3;

// the frame as the engine picked it, for a lookup that no frame sent to the pins explains
ngh::ParsedFrame picked_frame(int lane, const pipetb::Message& message) {
    ngh::ParsedFrame frame;
    frame.kind = ngh::FrameKind::Keyed;
    frame.port = lane;
    frame.side = uint8_t(lane & 1);
    frame.key = ngh::FlowKey::unpack(message.key);
    frame.tcp_flags = message.tcp_flags;
    frame.icmp_type = message.icmp_type;
    const ngh::FlowKey& key = frame.key;
    bool outside = frame.side == 1;
    bool icmp = key.protocol == ngh::PROTO_ICMP;
    frame.src_addr = outside ? key.outside_addr : key.inside_addr;
    frame.dst_addr = outside ? key.inside_addr : key.outside_addr;
    frame.src_port = icmp ? 0 : outside ? key.outside_port : key.inside_port;
    frame.dst_port = icmp ? 0 : outside ? key.inside_port : key.outside_port;
    return frame;
}

}  // namespace

struct OrderStream::State {
    using Frame = std::tuple<int, int, int>;   // lane, epoch, tag

    struct Open {
        ngh::Handle handle = 0;
        ngh::PackedKey key;
        uint64_t record = 0;     // scoreboard record, 0 if the pins sent no such frame
        uint64_t sequence = 0;   // pick order within its lane
        int expect = -1;         // model verdict, -1 while unknown
        int got = -1;            // engine verdict
        bool decided = false;
        bool ended = false;
        bool settled = false;
        bool miss = false;
        bool good = false;
        uint64_t pick = 0;
        uint64_t decided_at = 0;
    };

    // cycles from a lookup's pick to its decision and to its end status, per lane
    struct Cadence {
        uint64_t frames = 0;
        uint64_t to_decision = 0;
        uint64_t to_end = 0;
        uint64_t worst_end = 0;
        uint64_t first_pick = 0;
        uint64_t last_pick = 0;
    };

    enum Kind {
        RECORD_ORDER,
        RECORD_ARRIVE,
        RECORD_CLOSE,
        RECORD_TAKEOVER,
        RECORD_FLUSH,
        RECORD_VERDICT,
        RECORD_RESERVE,
        RECORD_ABANDON,
        RECORD_SWEEP
    };

    struct Entry {
        Kind kind = RECORD_ORDER;
        Order order;
        Op op;
        uint64_t cycle = 0;
        int release_entry = -1;
        uint16_t written_fp = 0;
        uint32_t written_slot = 0;
        bool written = false;
        bool source_seen = false;    // move commit: its source clear followed on port B
        uint32_t source = 0;
        uint8_t lane_epoch = 0;
        uint16_t now = 0;
        int lane = 0;
        uint16_t word = 0;
        bool taking_over = false;
        bool epoch_started = false;
        ngh::PackedKey key;
        Time at = 0;
        bool delete_commit = false;   // ORDER_COMMIT of an RST applied by its update pass
    };

    struct Expiry {
        ngh::PackedKey key;
        uint16_t last_seen = 0;
    };

    State(ngh::FlowEngine& model, Scoreboard& scoreboard, Checks& checks, SramModel& sram)
        : model(model), scoreboard(scoreboard), checks(checks), sram(sram), hash(model.config().hash_seed) {}

    ngh::FlowEngine& model;
    Scoreboard& scoreboard;
    Checks& checks;
    SramModel& sram;
    ngh::FlowHash hash;

    uint64_t cycle = 0;
    uint64_t applied = 0;   // cycle of the last order record applied
    bool sampled = false;
    OrderCycle signals;
    OrderWriter writer;
    OrderReader reader;
    bool replaying = false;
    bool unreadable = false;
    int control = 0;
    bool takeover = false;
    std::map<Frame, Open> open;
    std::map<ngh::Handle, Frame> by_handle;
    std::deque<Entry> entries;
    std::deque<std::pair<OrderRoom, uint64_t>> rooms;
    std::array<ngh::PackedKey, 4> release_key{};
    std::array<bool, 4> release_known{};
    std::array<uint64_t, ngh::PORTS> sequence{};
    std::array<int, ngh::PORTS> early_epoch_starts{};
    OrderRoom room;
    std::set<ngh::PackedKey> picked_keys;
    std::map<uint32_t, std::vector<ngh::PackedKey>> picked_by_bucket;
    std::vector<Expiry> expiries;
    bool sweeping = false;
    bool sweep_seen = false;
    uint64_t sweep_end = 0;   // cycle of the queued end of the sweep, 0 while it runs
    bool resetting = false;
    bool delete_commit = false;   // a delete commit in M2 in the last cycle, ordered in this one
    bool move_clear = false;      // a move commit's order record in the last cycle, its source clear in this one
    uint64_t sweep_start = 0;
    uint64_t sweeps = 0;
    uint64_t sweep_worst = 0;

    std::array<Cadence, ngh::PORTS> cadence{};
    std::array<std::array<Time, 128>, ngh::PORTS> stamped{};
    std::array<std::array<uint64_t, 128>, ngh::PORTS> stamp_serial{};
    std::array<uint64_t, ngh::PORTS> serial{};
    std::array<uint64_t, ngh::PORTS> bound_serial{};
    Time time = 0;
    Time stamp_lag = 0;
    uint64_t unstamped = 0;
    uint64_t verdict_frames = 0;
    long long verdict_after_sum = 0;
    long long verdict_after_worst = 0;
    bool plant_verdict = false;
    bool plant_commit = false;
    bool plant_abandon = false;
    bool plant_move = false;
    uint64_t lookups = 0;
    uint64_t decisions = 0;
    uint64_t handovers = 0;
    uint64_t moves = 0;
    uint64_t ages = 0;
    uint64_t closes = 0;
    uint64_t abandons = 0;
    uint64_t verdicts = 0;

    std::map<ngh::PackedKey, uint64_t> missed_at;
    std::map<ngh::PackedKey, std::pair<uint64_t, uint64_t>> missed_work;
    uint64_t offers = 0;
    uint64_t inserts_seen = 0;
    uint64_t insert_cycles = 0;
    uint64_t insert_worst = 0;
    std::map<ngh::PackedKey, std::string> history;
    int histories_printed = 0;

    bool check(bool ok, const char* name, const char* format, ...) __attribute__((format(printf, 4, 5)));
    void note(const ngh::PackedKey& key, const std::string& text);
    void print_history(const ngh::PackedKey& key);
    bool model_call(const char* what, const std::function<void()>& call, const char* name = "model");
    bool key_at(uint32_t slot, ngh::PackedKey& key) const;

    void sample(Vngauruhoe_chip& chip);
    void take();
    void sample_stamps();
    bool stamp_ready(const Entry& entry) const;
    void arrive(const Entry& entry);
    void abandoned();
    void process(uint64_t through = 0);
    void apply(const Entry& entry);
    void lookup_decided(const Entry& entry);
    void end_applied(const Entry& entry);
    void visible(const Entry& entry);
    void commit(const Entry& entry);
    void epoch(int lane);
    void verdict(const Entry& entry);
    void settle(const Frame& frame);
    void sweep_done(uint64_t end);
    void reset();
};

bool OrderStream::State::check(bool ok, const char* name, const char* format, ...) {
    if (ok) {
        checks.pass(name);
        return true;
    }
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    checks.fail(name, "cycle " + std::to_string(cycle) + ", " + text);
    return false;
}

void OrderStream::State::note(const ngh::PackedKey& key, const std::string& text) {
    std::string& line = history[key];
    if (line.size() < 2000)
        line += " [" + std::to_string(cycle) + " " + text + "]";
}

void OrderStream::State::print_history(const ngh::PackedKey& key) {
    if (histories_printed++ < 3)
        std::printf("  history of %014llx%016llx:%s\n", static_cast<unsigned long long>(key.hi),
                    static_cast<unsigned long long>(key.lo), history[key].c_str());
}

bool OrderStream::State::model_call(const char* what, const std::function<void()>& call, const char* name) {
    try {
        call();
        return true;
    } catch (const std::exception& error) {
        check(false, name, "%s: %s", what, error.what());
        return false;
    }
}

bool OrderStream::State::key_at(uint32_t slot, ngh::PackedKey& key) const {
    ngh::SramWords words{};
    for (uint32_t word = 0; word < 4; ++word)
        if (!sram.peek(ngh::word_address(slot, word), words[word]))
            return false;
    key = ngh::FlowRecord::from_words(words).key.pack();
    return true;
}

// The netlist build takes every cycle from the record of the RTL run, and the check of each frame and
// counter at the pins then shows whether the netlist kept the recorded order.
void OrderStream::State::sample(Vngauruhoe_chip& chip) {
    ++cycle;
    sampled = true;
    if (replaying) {
        std::string error = reader.next(cycle, time, signals);
        if (!error.empty())
            check(false, "order_record", "%s", error.c_str());
    } else if (engine_readable()) {
        read_engine(chip, signals);
        writer.write(cycle, time, signals);
    } else {
        signals = OrderCycle();
        if (!unreadable)
            check(false, "order_record", "this build cannot read the engine and has no order record of the RTL run");
        unreadable = true;
    }
    take();
}

// Each record is taken with the port B write and the event push of its cycle, as the engine's own
// testbench takes them after the edge.
void OrderStream::State::take() {
    sample_stamps();
    if (signals.reset) {
        reset();
        resetting = false;
        return;
    }
    if (resetting)
        return;
    uint16_t epochs = signals.lane_epochs;
    auto lane_epoch = [&](int lane) { return uint8_t(epochs >> (2 * lane) & 3); };
    uint16_t now = signals.now;

    // EV_EPOCH taken by the new-flow unit, and inserts offered before it
    if (signals.epoch_start >= 0) {
        int lane = signals.epoch_start;
        auto waiting = std::find_if(entries.begin(), entries.end(), [&](const Entry& entry) {
            return entry.kind == RECORD_ORDER && entry.order.kind == pipetb::ORDER_EPOCH && entry.order.lane == lane &&
                   !entry.epoch_started;
        });
        if (waiting != entries.end())
            waiting->epoch_started = true;
        else
            early_epoch_starts[lane]++;
    }
    if (signals.offer) {
        Entry entry;
        entry.kind = RECORD_RESERVE;
        entry.cycle = cycle;
        entry.key = signals.offer_key;
        auto epoch = std::find_if(entries.begin(), entries.end(), [](const Entry& queued) {
            return queued.kind == RECORD_ORDER && queued.order.kind == pipetb::ORDER_EPOCH && !queued.epoch_started;
        });
        entries.insert(epoch, entry);
    }

    abandoned();

    // the source clear of a move commit
    if (move_clear) {
        move_clear = false;
        auto commit = std::find_if(entries.rbegin(), entries.rend(), [&](const Entry& entry) {
            return entry.kind == RECORD_ORDER && entry.order.kind == pipetb::ORDER_COMMIT && entry.cycle == cycle - 1;
        });
        bool cleared = signals.filter_write && signals.filter_write_fp == 0;
        if (check(commit != entries.rend() && cleared, "order_move",
                  "move commit of cycle %llu: no source clear on port B in the cycle after",
                  static_cast<unsigned long long>(cycle - 1))) {
            commit->source_seen = true;
            commit->source = signals.filter_write_slot;
        }
    }

    // the order stream
    bool from_match = signals.push_match;
    bool from_record = signals.push_record;
    if (signals.order_valid) {
        Entry entry;
        entry.order = signals.order;
        entry.cycle = cycle;
        entry.lane_epoch = lane_epoch(entry.order.lane);
        entry.now = now;
        if (entry.order.kind == pipetb::ORDER_EPOCH && early_epoch_starts[entry.order.lane] > 0) {
            early_epoch_starts[entry.order.lane]--;
            entry.epoch_started = true;
        }
        entry.written = signals.filter_write;
        entry.delete_commit = delete_commit;
        entry.written_fp = signals.filter_write_fp;
        entry.written_slot = signals.filter_write_slot;
        move_clear = entry.order.kind == pipetb::ORDER_COMMIT && entry.written && entry.written_fp != 0;
        if (from_match || from_record) {
            const Event& event = from_match ? signals.event_match : signals.event_record;
            if (event.kind == pipetb::EV_VISIBLE)
                entry.release_entry = event.release_entry;
        }
        entries.push_back(entry);
    }

    // EV_CLOSED has no order record, and is ordered by its push
    if (from_record) {
        const Event& event = signals.event_record;
        if (event.kind == pipetb::EV_CLOSED) {
            Entry entry;
            entry.kind = RECORD_CLOSE;
            entry.cycle = cycle;
            entry.release_entry = event.release_entry;
            entries.push_back(entry);
        }
    }

    if (signals.takeover_start) {
        Entry entry;
        entry.kind = RECORD_TAKEOVER;
        entry.cycle = cycle;
        entries.push_back(entry);
    }
    int state = signals.control;
    if (control == CTRL_STOP && state == 0 && !signals.takeover) {
        Entry entry;
        entry.kind = RECORD_FLUSH;
        entry.cycle = cycle;
        entries.push_back(entry);
    }
    control = state;

    // a lane lookup arrives at its pick, seen at M1 eight cycles later and so after every decision
    // that its pick preceded
    if (signals.arrival) {
        Entry entry;
        entry.kind = RECORD_ARRIVE;
        entry.op = signals.arrival_op;
        entry.cycle = cycle;
        entry.lane_epoch = lane_epoch(entry.op.lane);
        entries.push_back(entry);
    }

    if (signals.room_valid)
        rooms.emplace_back(signals.room, cycle);
    delete_commit = signals.delete_commit;

    // A verdict is applied behind the decision record of its lookup, and must not pass the order
    // stream while that waits for the room record of an earlier miss.
    for (int lane = 0; lane < ngh::PORTS; ++lane) {
        if (!(signals.verdict_valid >> lane & 1))
            continue;
        Entry entry;
        entry.kind = RECORD_VERDICT;
        entry.cycle = cycle;
        entry.lane = lane;
        entry.word = signals.verdict[lane];
        if (plant_verdict && verdicts == 4)
            entry.word ^= 1;
        entry.taking_over = signals.takeover;
        entry.at = time;
        int epoch = entry.word >> 3 & 3;
        check(epoch == lane_epoch(lane), "verdict_epoch", "lane %d tag %d: verdict of epoch %d in epoch %d", lane,
              entry.word >> 5, epoch, lane_epoch(lane));
        verdicts++;
        entries.push_back(entry);
    }

    // The sweep drops busy once maintenance has taken its last age check, whose commit comes later,
    // so the end waits until the maintenance register is empty as well.
    bool busy = signals.sweep_busy;
    if (busy)
        sweep_seen = true;
    if (sweeping && sweep_seen && !busy && signals.maintain_empty) {
        Entry entry;
        entry.kind = RECORD_SWEEP;
        entry.cycle = cycle;
        entries.push_back(entry);
        sweep_seen = false;
        sweep_end = cycle;
    }

    process();
}

// An abandon chosen in cycle c is made in c + 1, where release_go shows it. The choice waits while a
// miss of the entry pushed before c is on its way through N1 to N3, and a miss pushed in c is kept off
// the entry in N1, so the model abandons the entry between the order records of c - 1 and c.
void OrderStream::State::abandoned() {
    if (!signals.abandon)
        return;

    Entry entry;
    entry.kind = RECORD_ABANDON;
    entry.key = signals.abandon_key;
    uint64_t chosen = cycle - 1;
    if (plant_abandon && abandons == 0) {
        abandons++;
        return;
    }
    check(applied < chosen, "abandon_order", "abandon chosen in cycle %llu after the order records of cycle %llu were applied",
          static_cast<unsigned long long>(chosen), static_cast<unsigned long long>(applied));
    auto position = entries.begin();
    for (auto it = entries.begin(); it != entries.end(); ++it)
        if (it->kind == RECORD_ORDER && it->cycle < chosen)
            position = std::next(it);
    entry.cycle = chosen;
    entries.insert(position, entry);
}

// A lane stamps a frame's descriptor at its 64th byte, or at its end if shorter, and the descriptor
// is the tag of the frame's lookup. The frame is the last one of the port whose key crossed the pins
// before the stamp.
void OrderStream::State::sample_stamps() {
    for (int lane = 0; lane < ngh::PORTS; ++lane) {
        if (!(signals.stamped >> lane & 1))
            continue;
        int index = signals.stamp_index[lane];
        stamped[lane][index] = time;
        stamp_serial[lane][index] = ++serial[lane];
    }
}

// a lookup may reach M1 before its frame's 64th byte is stamped
bool OrderStream::State::stamp_ready(const Entry& entry) const {
    int lane = entry.op.lane;
    int index = entry.op.request.tag & 127;
    return stamp_serial[lane][index] > bound_serial[lane];
}

void OrderStream::State::arrive(const Entry& entry) {
    const pipetb::Message& message = entry.op.request;
    if (message.epoch != entry.lane_epoch)
        return;
    int lane = entry.op.lane;
    Frame frame{lane, message.epoch, message.tag};
    check(!open.count(frame), "order_pick", "lane %d tag %d picked twice", lane, message.tag);

    // the frame the pins sent, which must carry the key and flags that the engine picked
    ngh::ParsedFrame parsed = picked_frame(lane, message);
    int index = message.tag & 127;
    bool stamp = stamp_ready(entry);
    Record* record = scoreboard.picked(lane, message.key, stamp ? stamped[lane][index] : 0);
    if (stamp) {
        bound_serial[lane] = stamp_serial[lane][index];
        if (record)
            stamp_lag = std::max(stamp_lag, stamped[lane][index] - record->keyed);
    } else {
        unstamped++;
    }
    if (check(record != nullptr, "order_pick", "lane %d tag %d picked a lookup that matches no frame sent to port %d",
              lane, message.tag, lane)) {
        const ngh::ParsedFrame& sent = record->parsed;
        check(sent.tcp_flags == message.tcp_flags && sent.icmp_type == message.icmp_type, "order_pick",
              "frame %llu: flags %x and ICMP type %u sent, %x and %u picked", static_cast<unsigned long long>(record->id),
              sent.tcp_flags, sent.icmp_type, message.tcp_flags, message.icmp_type);
        parsed = sent;
    }

    ngh::Handle handle = 0;
    if (!model_call("arrive", [&] { handle = model.arrive(lane, parsed, message.tag); }))
        return;
    Open& state = open[frame];
    state = Open();
    state.handle = handle;
    state.key = message.key;
    state.sequence = ++sequence[lane];
    state.pick = entry.cycle - 8;
    Cadence& lane_cadence = cadence[lane];
    if (!lane_cadence.first_pick)
        lane_cadence.first_pick = state.pick;
    lane_cadence.last_pick = state.pick;
    by_handle[handle] = frame;
    if (picked_keys.insert(message.key).second) {
        ngh::HashResult located = hash.hash(message.key);
        picked_by_bucket[located.i1].push_back(message.key);
        if (located.i2 != located.i1)
            picked_by_bucket[located.i2].push_back(message.key);
    }
    lookups++;
    note(message.key, "pick L" + std::to_string(lane) + "t" + std::to_string(message.tag) + " flags " +
                          std::to_string(message.tcp_flags));
    if (record) {
        state.record = record->id;
        scoreboard.bind(*record, handle);
    }
}

// Records are applied a few cycles after they are seen, so that an abandon can still be placed ahead
// of the order records that its choice did not see.
constexpr uint64_t RECORD_HOLD = 8;

void OrderStream::State::process(uint64_t through) {
    while (!entries.empty()) {
        const Entry& head = entries.front();
        if (head.cycle > through && head.cycle + RECORD_HOLD > cycle)
            return;
        bool needs_room = head.kind == RECORD_ORDER && head.order.kind == pipetb::ORDER_LOOKUP &&
                          (head.order.miss || head.order.handover);
        if (head.kind == RECORD_ORDER && head.order.kind == pipetb::ORDER_EPOCH && !head.epoch_started) {
            // a takeover drops EV_EPOCH in the new-flow unit
            bool stopped = takeover || signals.takeover || signals.control != CTRL_RUN;
            if (!stopped && cycle - head.cycle < 64)
                return;
            check(stopped, "order_epoch", "lane %d: EV_EPOCH not taken by the new-flow unit 64 cycles after its order",
                  head.order.lane);
        }
        if (head.kind == RECORD_ARRIVE && head.op.request.epoch == head.lane_epoch && !stamp_ready(head) &&
            cycle - head.cycle < 400)
            return;
        if (needs_room) {
            while (!rooms.empty() && rooms.front().first.kind != pipetb::EV_MISS &&
                   rooms.front().first.kind != pipetb::EV_HANDOVER)
                rooms.pop_front();
            if (rooms.empty()) {
                if (cycle - head.cycle < 64)
                    return;
                check(false, "order_room", "lane %d tag %d: no room record 64 cycles after its decision",
                      head.order.lane, head.order.tag);
                room = OrderRoom();
            } else {
                room = rooms.front().first;
                rooms.pop_front();
                check(room.lane == head.order.lane && room.tag == head.order.tag && room.epoch == head.order.epoch,
                      "order_room", "room record of lane %d tag %d for the decision of lane %d tag %d", room.lane,
                      room.tag, head.order.lane, head.order.tag);
            }
        }
        Entry entry = head;
        entries.pop_front();
        if (entry.kind == RECORD_ORDER)
            applied = std::max(applied, entry.cycle);
        apply(entry);
    }
}

void OrderStream::State::apply(const Entry& entry) {
    switch (entry.kind) {
    case RECORD_ARRIVE:
        arrive(entry);
        return;
    case RECORD_CLOSE:
        if (!check(entry.release_entry >= 0 && release_known[entry.release_entry], "order_close",
                   "EV_CLOSED of release entry %d, which holds no visible insert", entry.release_entry))
            return;
        release_known[entry.release_entry] = false;
        closes++;
        model_call("close", [&] { model.close(release_key[entry.release_entry]); });
        return;
    case RECORD_TAKEOVER:
        takeover = true;
        release_known.fill(false);
        model_call("sram_reset", [&] { model.sram_reset(); });
        for (auto& [frame, state] : open)
            state.decided = true;
        return;
    case RECORD_FLUSH:
        release_known.fill(false);
        model_call("flush", [&] { model.flush(); });
        return;
    case RECORD_VERDICT:
        verdict(entry);
        return;
    case RECORD_RESERVE:
        offers++;
        if (missed_work.count(entry.key))
            note(entry.key, "offer taken after " + std::to_string(offers - 1 - missed_work[entry.key].first) +
                                " other offers and " + std::to_string(moves - missed_work[entry.key].second) +
                                " moves since the miss");
        model_call("reserve", [&] { model.reserve(entry.key); });
        return;
    case RECORD_ABANDON:
        abandons++;
        note(entry.key, "abandon");
        model_call("abandon", [&] { model.abandon(entry.key); });
        return;
    case RECORD_SWEEP:
        if (sweeping && sweep_end == entry.cycle)
            sweep_done(entry.cycle);
        return;
    case RECORD_ORDER:
        break;
    }

    switch (entry.order.kind) {
    case pipetb::ORDER_LOOKUP:
        lookup_decided(entry);
        break;
    case pipetb::ORDER_END:
        end_applied(entry);
        break;
    case pipetb::ORDER_VISIBLE:
        visible(entry);
        break;
    case pipetb::ORDER_COMMIT:
        commit(entry);
        break;
    case pipetb::ORDER_EPOCH:
        epoch(entry.order.lane);
        break;
    default:
        check(false, "order_kind", "order record of kind %d", entry.order.kind);
    }
}

void OrderStream::State::lookup_decided(const Entry& entry) {
    const Order& order = entry.order;
    Frame frame{order.lane, order.epoch, order.tag};
    auto found = open.find(frame);
    if (found == open.end()) {
        check(order.epoch != entry.lane_epoch, "order_decision", "lane %d tag %d decided, never picked", order.lane,
              order.tag);
        return;
    }
    Open& state = found->second;
    if (!check(!state.decided, "order_decision", "lane %d tag %d decided twice", order.lane, order.tag))
        return;

    size_t places = model.places(order.lane);
    ngh::LookupResult result;
    if (!model_call("decide", [&] { result = model.decide(state.handle, entry.now); }))
        return;
    decisions++;
    if (!check(!result.round, "order_decision",
               "lane %d tag %d: engine decided it, the model's order rules send it round", order.lane, order.tag))
        return;
    state.decided = true;
    state.miss = order.miss;
    state.decided_at = entry.cycle - 1;

    // an own verdict leaves the place decided or delivers it, a miss frees it
    bool own = result.immediate ? (result.code == ngh::V_FWD_HIT || result.code == ngh::V_DROP_DENY)
                                : (!result.handover && model.places(order.lane) == places);
    const char* engine_kind = order.handover ? "handover" : order.miss ? "miss" : "own verdict";
    const char* model_kind = result.handover ? "handover" : own ? "own verdict" : "miss";
    check(std::string(engine_kind) == model_kind, "order_decision", "lane %d tag %d: engine %s, model %s", order.lane,
          order.tag, engine_kind, model_kind);
    if (own && !order.miss && !order.handover && result.immediate)
        check(result.code == order.code, "order_decision", "lane %d tag %d: engine %s, model %s", order.lane,
              order.tag, ngh::verdict_name(uint8_t(order.code)), ngh::verdict_name(result.code));
    handovers += result.handover;
    note(state.key, std::string("decide L") + std::to_string(order.lane) + "t" + std::to_string(order.tag) + " " +
                        engine_kind + (result.immediate ? " " + std::string(ngh::verdict_name(result.code)) : "") +
                        " now " + std::to_string(entry.now));
    if (order.miss && missed_at.emplace(state.key, entry.cycle - 1).second)
        missed_work[state.key] = {offers, moves};
    if (result.immediate) {
        state.expect = result.code;
        scoreboard.model_verdict(ngh::Verdict{state.handle, order.lane, uint32_t(order.tag), result.code});
    }
    settle(frame);
}

void OrderStream::State::end_applied(const Entry& entry) {
    const Order& order = entry.order;
    Frame frame{order.lane, order.epoch, order.tag};
    auto found = open.find(frame);
    if (found == open.end())
        return;
    Open& state = found->second;
    if (!check(!state.ended, "order_end", "lane %d tag %d ended twice", order.lane, order.tag))
        return;
    check(state.decided, "order_end", "lane %d tag %d: end status applied before its lookup was decided", order.lane,
          order.tag);
    state.ended = true;
    state.good = order.good;
    if (state.decided_at) {
        Cadence& lane_cadence = cadence[order.lane];
        uint64_t to_end = entry.cycle - 1 - state.pick;
        lane_cadence.frames++;
        lane_cadence.to_decision += state.decided_at - state.pick;
        lane_cadence.to_end += to_end;
        lane_cadence.worst_end = std::max(lane_cadence.worst_end, to_end);
    }

    // the engine's end status against the frame's fate on the wire
    const Record* record = state.record ? &scoreboard.record(state.record) : nullptr;
    if (record && record->ended && !record->loose)
        check(order.good == (record->wire == Wire::good), "order_end", "frame %llu ended %s on the wire, the engine took it as %s",
              static_cast<unsigned long long>(record->id), record->wire == Wire::good ? "good" : "bad",
              order.good ? "good" : "bad");

    check(!order.good || state.got != ngh::V_DROP_ABANDON, "abandon_good", "lane %d tag %d ended good after V_DROP_ABANDON",
          order.lane, order.tag);
    note(state.key, std::string("end L") + std::to_string(order.lane) + "t" + std::to_string(order.tag) +
                        (order.good ? " good" : " bad"));
    ngh::Handle handle = state.handle;
    bool settled = state.settled;
    model_call("end_status", [&] { model.end_status(handle, order.good); });
    if (settled)
        open.erase(frame);
}

// the key made visible is a ready pending key of the slot's bucket pair and fingerprint
void OrderStream::State::visible(const Entry& entry) {
    uint32_t bucket = entry.order.slot >> 2;
    std::set<ngh::PackedKey> candidates;
    auto consider = [&](const ngh::PackedKey& key) {
        if (!model.ready(key))
            return;
        ngh::HashResult located = hash.hash(key);
        if (located.i1 != bucket && located.i2 != bucket)
            return;
        if (entry.written && entry.written_fp != located.fp)
            return;
        candidates.insert(key);
    };
    auto near = picked_by_bucket.find(bucket);
    if (near != picked_by_bucket.end())
        for (const ngh::PackedKey& key : near->second)
            consider(key);
    ngh::PackedKey stored;
    if (key_at(entry.order.slot, stored))
        consider(stored);

    // a replace writes no fingerprint, so its slot comes from the record alone
    if (candidates.empty() && entry.order.record_path) {
        check(false, "order_fields", "replace made visible at slot %05x, which holds no ready key", entry.order.slot);
        for (const ngh::PackedKey& key : picked_keys)
            if (model.ready(key))
                candidates.insert(key);
    }
    if (!check(candidates.size() == 1, "order_visible", "slot %05x made visible with %zu ready keys of its bucket",
               entry.order.slot, candidates.size()))
        return;
    ngh::PackedKey key = *candidates.begin();
    if (entry.written)
        check(entry.written_slot == entry.order.slot, "order_fields", "slot %05x made visible, port B wrote slot %05x",
              entry.order.slot, entry.written_slot);

    // the model places the flow where the engine did, which it checks against the table it follows
    ngh::Placement placement;
    placement.kind = ngh::Placement::Slot;
    placement.slot = entry.order.slot;
    ngh::Resolution resolution = ngh::Resolution::Waits;
    if (!model_call("resolve", [&] { resolution = model.resolve(key, placement); }, "order_placement"))
        return;
    bool made = resolution == ngh::Resolution::Inserted || resolution == ngh::Resolution::Replaced;
    check(made, "order_visible", "slot %05x: engine made the flow visible, the model's resolution is %d",
          entry.order.slot, int(resolution));
    note(key, "visible " + std::to_string(entry.order.slot));
    auto missed = missed_at.find(key);
    if (missed != missed_at.end()) {
        uint64_t wait = entry.cycle - 1 - missed->second;
        if (wait > ngh_regs::HOLD_LIMIT_DEFAULT)
            print_history(key);
        inserts_seen++;
        insert_cycles += wait;
        insert_worst = std::max(insert_worst, wait);
        missed_at.erase(missed);
        missed_work.erase(key);
    }
    if (check(entry.release_entry >= 0, "order_visible", "slot %05x: no EV_VISIBLE pushed with the order record",
              entry.order.slot)) {
        release_key[entry.release_entry] = key;
        release_known[entry.release_entry] = true;
    }
}

// a move commit sets the destination first, an age commit only clears
void OrderStream::State::commit(const Entry& entry) {
    if (entry.written && entry.written_fp != 0) {
        moves++;
        if (!entry.source_seen)
            return;
        uint32_t destination = entry.written_slot;
        if (plant_move && moves == 1)
            destination ^= 4;
        uint16_t held = model.table().fingerprint(entry.source);
        check(held == entry.written_fp, "order_placement", "move of slot %05x to %05x writes fingerprint %03x, the slot holds %03x",
              entry.source, destination, entry.written_fp, held);
        model_call("move", [&] { model.follow_move(entry.source, destination); }, "order_placement");
        return;
    }
    ngh::PackedKey key;
    if (!check(key_at(entry.order.slot, key), "aging", "commit of slot %05x, which the SRAM never held",
               entry.order.slot))
        return;

    // the model applies an RST at the end status that lets it through, before its delete commit
    if (entry.delete_commit) {
        note(key, "delete commit");
        check(!model.table().lookup(key).hit, "order_delete", "slot %05x: engine deletes the flow, the model keeps it",
              entry.order.slot);
        return;
    }
    ngh::TableLookup found = model.table().lookup(key);
    if (!check(found.hit, "aging", "slot %05x expired, the model does not hold its flow", entry.order.slot))
        return;
    uint32_t slot = found.slot;
    uint16_t seen = model.table().record(slot).state.last_seen;
    if (plant_commit && ages == 0) {
        ages++;
        return;
    }
    model_call("age_check", [&] { model.age_check(slot, entry.now); });
    ages++;
    note(key, "age commit now " + std::to_string(entry.now) + " last seen " + std::to_string(seen));
    if (!check(!model.table().lookup(key).hit, "aging", "slot %05x: engine expired the flow, the model keeps it",
               entry.order.slot))
        print_history(key);
}

void OrderStream::State::epoch(int lane) {
    model_call("lane_reset", [&] { model.lane_reset(lane); });
    for (auto it = open.begin(); it != open.end();)
        it = std::get<0>(it->first) == lane ? open.erase(it) : std::next(it);
}

void OrderStream::State::verdict(const Entry& entry) {
    int lane = entry.lane;
    int tag = entry.word >> 5;
    int epoch = (entry.word >> 3) & 3;
    int code = entry.word & 7;
    Frame frame{lane, epoch, tag};
    auto found = open.find(frame);
    bool known = found != open.end();

    // from the stop of a takeover on, what is left is answered with V_DROP_RST
    if (code == ngh::V_DROP_RST && (takeover || entry.taking_over)) {
        if (known && found->second.got < 0) {
            found->second.got = code;
            found->second.settled = true;
            if (found->second.ended)
                open.erase(found);
        }
        return;
    }
    if (!check(known, "verdict", "lane %d tag %d epoch %d: verdict %s for no open lookup", lane, tag, epoch,
               ngh::verdict_name(uint8_t(code))))
        return;
    Open& state = found->second;
    if (!check(state.got < 0, "verdict", "lane %d tag %d: second verdict %s", lane, tag,
               ngh::verdict_name(uint8_t(code))))
        return;
    state.got = code;
    if (state.record) {
        Record& record = scoreboard.record(state.record);
        record.verdict_seen = entry.at;
        if (record.ended && record.bytes.size() <= 64 && code == ngh::V_FWD_HIT) {
            long long after = static_cast<long long>(entry.at) - static_cast<long long>(record.end);
            verdict_frames++;
            verdict_after_sum += after;
            verdict_after_worst = std::max(verdict_after_worst, after);
        }
    }

    check(code != ngh::V_DROP_ABANDON || !state.ended || !state.good, "abandon_good",
          "lane %d tag %d: V_DROP_ABANDON for a frame that ended good", lane, tag);

    // an abandon reaches the model from the engine's choice, ahead of the list's first verdict
    if (code == ngh::V_DROP_ABANDON && state.expect == -1)
        check(false, "abandon_order", "lane %d tag %d: engine abandons, the model's entry still waits", lane, tag);

    // A list released without an insert has no order record, so the model resolves it at its first
    // verdict. Where the model would insert, the engine's path search failed.
    if (state.expect == -1 && model.ready(state.key)) {
        ngh::Resolution resolution = ngh::Resolution::Waits;
        ngh::PackedKey key = state.key;
        bool place = model.table().has_place(key);
        ngh::Placement failed;
        failed.kind = ngh::Placement::Failed;
        model_call("resolve", [&] { resolution = model.resolve(key, failed); });
        check(resolution != ngh::Resolution::Replaced, "release",
              "lane %d tag %d: frames released with no visible replace, the model replaces", lane, tag);
        if (resolution == ngh::Resolution::Failed)
            check(!place, "insert_fail", "lane %d tag %d: the engine's path search failed, the table has a place for the flow",
                  lane, tag);
    }
    settle(frame);
}

void OrderStream::State::settle(const Frame& frame) {
    auto found = open.find(frame);
    if (found == open.end())
        return;
    Open& state = found->second;
    if (state.got < 0 || state.expect < 0 || state.settled)
        return;
    if (!check(state.got == state.expect, "verdict", "lane %d tag %d: engine %s, model %s", std::get<0>(frame),
               std::get<2>(frame), ngh::verdict_name(uint8_t(state.got)), ngh::verdict_name(uint8_t(state.expect))))
        print_history(state.key);
    state.settled = true;
    if (state.ended)
        open.erase(found);
}

// Every flow that the model's own sweep expired at the tick must have been expired by the engine's
// commits, unless a lookup has refreshed it since.
void OrderStream::State::sweep_done(uint64_t end) {
    sweeps++;
    sweep_worst = std::max(sweep_worst, end - sweep_start);
    sweeping = false;
    sweep_seen = false;
    for (const Expiry& expiry : expiries) {
        ngh::FlowRecord record;
        bool kept = model.find(ngh::FlowKey::unpack(expiry.key), record) && record.state.last_seen == expiry.last_seen;
        check(!kept, "aging_sweep", "flow %014llx%016llx expired by the model's sweep is still in the table",
              static_cast<unsigned long long>(expiry.key.hi), static_cast<unsigned long long>(expiry.key.lo));
    }
    expiries.clear();
}

OrderStream::OrderStream(ngh::FlowEngine& model, Scoreboard& scoreboard, Checks& checks, SramModel& sram)
    : state_(std::make_unique<State>(model, scoreboard, checks, sram)) {
    State& state = *state_;
    model.set_verdict_callback([&state](const ngh::Verdict& verdict) {
        state.scoreboard.model_verdict(verdict);
        auto found = state.by_handle.find(verdict.handle);
        if (found == state.by_handle.end())
            return;
        auto open = state.open.find(found->second);
        if (open == state.open.end())
            return;
        open->second.expect = verdict.code;
        state.settle(found->second);
    });
    model.set_room_source([&state](int) {
        ngh::TableRoom room;
        room.pending = state.room.pending;
        room.attachment = state.room.attachment;
        room.share = state.room.share;
        return room;
    });
}

OrderStream::~OrderStream() = default;

bool OrderStream::visible() { return true; }

void OrderStream::sample(Vngauruhoe_chip& chip, Time now) {
    state_->time = now;
    state_->sample(chip);
}

// the chip restarts with empty queues, and the model has closed every frame
void OrderStream::State::reset() {
    entries.clear();
    rooms.clear();
    open.clear();
    by_handle.clear();
    release_known.fill(false);
    early_epoch_starts.fill(0);
    takeover = false;
    expiries.clear();
    sweeping = false;
    sweep_seen = false;
    sweep_end = 0;
    control = 0;
    delete_commit = false;
    bound_serial = serial;
    missed_at.clear();
    missed_work.clear();
}

// The engine runs on for the few cycles that the reset takes to reach it, and what it does then
// belongs to frames that the reset makes loose.
void OrderStream::core_reset() {
    state_->reset();
    state_->resetting = true;
}

bool OrderStream::sweeping() const { return state_->sweeping; }

bool OrderStream::plant(const std::string& fault) {
    state_->plant_verdict = fault == "verdict";
    state_->plant_commit = fault == "commit";
    state_->plant_abandon = fault == "abandon";
    state_->plant_move = fault == "move";
    return state_->plant_verdict || state_->plant_commit || state_->plant_abandon || state_->plant_move;
}

void OrderStream::tick(uint16_t now) {
    State& state = *state_;
    // a tick soon after the last sweep ended applies that sweep's records early, to check it before the next
    if (state.sweeping && state.sweep_end)
        state.process(state.sweep_end);
    if (state.sweeping)
        state.sweep_done(state.cycle);
    ngh::FlowEngine reference = state.model;
    reference.set_verdict_callback(nullptr);
    reference.set_room_source(nullptr);
    std::set<ngh::PackedKey> before;
    for (uint32_t slot = 0; slot < state.model.table().slot_count(); ++slot)
        if (state.model.table().fingerprint(slot))
            before.insert(state.model.table().record(slot).key.pack());
    reference.age_sweep(now);
    for (const ngh::PackedKey& key : before) {
        ngh::FlowRecord record;
        if (!reference.find(ngh::FlowKey::unpack(key), record) && state.model.find(ngh::FlowKey::unpack(key), record))
            state.expiries.push_back({key, record.state.last_seen});
    }
    state.sweeping = true;
    state.sweep_seen = false;
    state.sweep_end = 0;
    state.sweep_start = state.cycle;
}

void OrderStream::record_to(const std::string& path, const std::string& header) {
    State& state = *state_;
    if (!engine_readable())
        state.check(false, "order_record", "this build cannot read the engine, so %s is not written", path.c_str());
    else if (!state.writer.open(path, header))
        state.check(false, "order_record", "cannot write %s", path.c_str());
}

void OrderStream::replay_from(const std::string& path, const std::string& header) {
    State& state = *state_;
    state.replaying = true;
    std::string error = state.reader.open(path, header);
    if (!error.empty())
        state.check(false, "order_record", "%s", error.c_str());
}

void OrderStream::finish() {
    State& state = *state_;
    if (state.replaying) {
        std::string error = state.reader.finish(state.cycle, state.time);
        if (!error.empty())
            state.check(false, "order_record", "%s", error.c_str());
    }
    if (state.writer.is_open() && !state.writer.close(state.cycle, state.time))
        state.check(false, "order_record", "the order record was not written in full");
    if (state.sampled)
        state.process(UINT64_MAX);
    if (state.sweeping && !state.sweep_seen)
        state.check(false, "aging_sweep", "the sweep of the last tick never started");
    state.check(state.entries.empty() && state.rooms.empty(), "order_room", "%zu order records and %zu room records left",
                state.entries.size(), state.rooms.size());
    int missing = 0, unexpected = 0, undecided = 0, unanswered = 0;
    for (auto& [frame, open] : state.open) {
        missing += open.expect >= 0 && open.got < 0;
        unanswered += open.expect < 0 && open.got < 0 && open.decided;
        unexpected += open.expect == -1 && open.got >= 0;
        undecided += !open.decided;
    }
    state.check(missing == 0, "verdict", "%d verdicts of the model never came", missing);
    state.check(unexpected == 0, "verdict", "%d verdicts came where the model has none", unexpected);
    state.check(unanswered == 0, "verdict", "%d decided lookups never answered by the engine or the model", unanswered);
    state.check(undecided == 0, "order_decision", "%d picked lookups never decided", undecided);
}

std::string OrderStream::summary() const {
    const State& state = *state_;
    char text[400];
    std::snprintf(text, sizeof text,
                  "order stream: %llu lookups picked, %llu decided, %llu handovers, %llu verdicts, %llu moves, "
                  "%llu age commits, %llu closes, %llu abandons, %llu sweeps, longest %llu cycles, %llu picks before their stamp, "
                  "stamp up to %.0f ns after the key",
                  static_cast<unsigned long long>(state.lookups), static_cast<unsigned long long>(state.decisions),
                  static_cast<unsigned long long>(state.handovers), static_cast<unsigned long long>(state.verdicts),
                  static_cast<unsigned long long>(state.moves), static_cast<unsigned long long>(state.ages),
                  static_cast<unsigned long long>(state.closes), static_cast<unsigned long long>(state.abandons),
                  static_cast<unsigned long long>(state.sweeps),
                  static_cast<unsigned long long>(state.sweep_worst), static_cast<unsigned long long>(state.unstamped),
                  double(state.stamp_lag) / 1000.0);
    std::string out = text;
    if (state.verdict_frames) {
        std::snprintf(text, sizeof text, "\norder stream: V_FWD_HIT of %llu 64-byte frames reaches the lane %.0f ns after the last byte on average, at worst %.0f ns",
                      static_cast<unsigned long long>(state.verdict_frames),
                      double(state.verdict_after_sum) / double(state.verdict_frames) / 1000.0,
                      double(state.verdict_after_worst) / 1000.0);
        out += text;
    }
    if (state.inserts_seen) {
        std::snprintf(text, sizeof text, "\norder stream: %llu inserts made visible %.0f cycles after the miss on average, at worst %llu",
                      static_cast<unsigned long long>(state.inserts_seen), double(state.insert_cycles) / double(state.inserts_seen),
                      static_cast<unsigned long long>(state.insert_worst));
        out += text;
    }
    for (int lane = 0; lane < ngh::PORTS; ++lane) {
        const State::Cadence& lane_cadence = state.cadence[lane];
        if (!lane_cadence.frames)
            continue;
        double frames = double(lane_cadence.frames);
        std::snprintf(text, sizeof text,
                      "\norder stream: lane %d, %llu frames, pick to decision %.1f, pick to end %.1f, worst %llu, "
                      "%.1f cycles between picks",
                      lane, static_cast<unsigned long long>(lane_cadence.frames), lane_cadence.to_decision / frames,
                      lane_cadence.to_end / frames, static_cast<unsigned long long>(lane_cadence.worst_end),
                      lane_cadence.frames > 1 ? double(lane_cadence.last_pick - lane_cadence.first_pick) / (frames - 1) : 0.0);
        out += text;
    }
    return out;
}

}  // namespace tb
