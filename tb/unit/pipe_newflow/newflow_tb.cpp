#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vnewflow_bench.h"
#include "verilated.h"

namespace {

enum { V_FWD_HIT, V_FWD_NEW, V_DROP_DENY, V_DROP_CAP, V_DROP_RST, V_DROP_ABANDON, V_DROP_NOSTATE };
enum { EV_MISS, EV_END, EV_VISIBLE, EV_HANDOVER, EV_CLOSED, EV_EPOCH };
constexpr int TCP_ACK = 1, TCP_SYN = 2, TCP_RST = 8;
constexpr int PENDING = 64, ATTACH = 64, NODES = 16, RELEASES = 4;

// a pending-count decrease is seen this many cycles after its release
constexpr int DOWN_LAG = 1;
// a release whose condition has held this long without one is a failure
constexpr int RELEASE_LIMIT = 32;

std::map<std::string, int> failures, passes;

bool check(bool ok, const char* name, const char* format, ...)
{
    if (ok) {
        passes[name]++;
        return true;
    }
    if (++failures[name] <= 5) {
        char text[600];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("FAIL %s: %s\n", name, text);
    }
    return false;
}

// rows of the decision tables and rules, each must be met at least once
std::map<std::string, int> rows;
const std::vector<std::string> ROWS = {
    "miss nostate", "miss nostate while pending", "miss create", "miss replace create", "miss attach",
    "miss attach by bypass", "miss collide", "miss cap share", "miss cap share by bypass",
    "miss cap pending full", "miss cap attachment full", "miss cap no attachment for pending key",
    "end good", "end bad", "end stale", "answer", "answer deny of replace", "offer taken",
    "offer refused at cap", "release visible permit", "release visible deny", "release abandon",
    "release failed insert", "release cap", "release deny", "attach in release window",
    "handover in window", "handover after tail", "handover linked to live tail", "closed", "epoch",
    "epoch removal", "abandon after removal", "takeover miss", "takeover handover", "takeover other dropped",
    "entry reused", "idle after takeover", "late end of a freed attachment", "offer ahead of a lower entry",
    "end in the N3 of its miss",
};

void row(const char* name) { rows[name]++; }

struct Key {
    int protocol = 6, pair = 0;
    uint32_t inside_addr = 0, outside_addr = 0;
    int inside_port = 0, outside_port = 0;
    bool operator==(const Key& o) const
    {
        return protocol == o.protocol && pair == o.pair && inside_addr == o.inside_addr &&
               outside_addr == o.outside_addr && inside_port == o.inside_port && outside_port == o.outside_port;
    }
    std::array<uint32_t, 4> words() const
    {
        std::array<uint32_t, 4> w{};
        auto put = [&](int lsb, int width, uint64_t value) {
            for (int i = 0; i < width; i++)
                if ((value >> i) & 1)
                    w[(lsb + i) / 32] |= 1u << ((lsb + i) % 32);
        };
        put(0, 2, pair);
        put(2, 8, protocol);
        put(10, 32, inside_addr);
        put(42, 32, outside_addr);
        put(74, 16, inside_port);
        put(90, 16, outside_port);
        return w;
    }
};

struct Flow {
    Key key;
    int bucket_1 = 0, bucket_2 = 0, fp = 0;
};

struct Frame {
    int lane = 0, tag = 0, epoch = 0;
    bool side = false, handover = false, place = false;
    int entry = -1;
    uint64_t incarnation = 0;
    bool attached = false, ended = false, good = false, removed = false, end_sent = false;
    int node = -1;
};

struct Event {
    int kind = EV_MISS;
    bool from_record = false;
    int frame = -1;
    int lane = 0, tag = 0, epoch = 0;
    bool place = false, side = false;
    int flags = 0, icmp = 0;
    Flow flow;
    bool replace = false;
    int pending = 0, generation = 0, flight = 0, release_entry = 0;
    int pushed = 0;
    // pipeline results
    int n1_entry = -1, n1_frame = -1;
    bool nostate = false, bypass = false, match = false, created = false;
    int entry = -1;
    bool pending_room = false, share_room = false, create_room = false;
};

struct Entry {
    bool valid = false;
    int taken_at = -1000;   // cycle whose end takes the tail of its last list
    uint64_t incarnation = 0;
    Flow flow;
    int port = 0;
    bool side = false, replace = false;
    bool classified = false, permit = false, reserved = false, failed = false;
    int rule = 0, generation = -1, cap_seen = -1000, due_since = -1, ready_since = -1;
    std::vector<int> list;
};

struct Snapshot {
    bool valid = false, abandon = false, deny = false, ready = false;
};

struct ReleaseEntry {
    bool busy = false, started = false, closed_sent = false;
    int entry = -1, tail = -1, outstanding = 0, made = 0;
    bool tail_live = false;
    std::deque<int> nodes;
};

struct Started {
    int entry = 0, code = 0, release_entry = 0, flight = 0, generation = -1;
    bool visible = false;
    std::vector<int> list;
};

struct Phase {
    const char* name;
    int cycles;
    double event_rate;
    int flows;
    int answer_min, answer_max;
    double share_toggle, cap_toggle, epoch_rate, handover_rate, nostate_rate, replace_rate, good_rate;
    double end_rate;
    bool takeover;
    int lanes;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random(seed)
    {
        top = new Vnewflow_bench;
        for (int& r : last_ready)
            r = -1000;
        clear_order();
        top->port_zone = 0;
        for (int p = 0; p < 8; p++) {
            zone[p] = between(0, 7);
            top->port_zone |= uint32_t(zone[p]) << (3 * p);
        }
    }
    ~Bench()
    {
        top->final();
        delete top;
    }

    Vnewflow_bench* top;
    std::mt19937_64 random;
    int cycle = 0;
    int zone[8];
    const Phase* phase = nullptr;

    int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; }

    // model
    Entry entries[PENDING];
    Snapshot snapshot[PENDING], snapshot_before[PENDING], snapshot_older[PENDING];
    int last_ready[PENDING];
    std::vector<Frame> frames;
    std::set<int> attachments;   // frames holding one of the 64 attachments
    int nodes_used = 0;
    uint64_t incarnations = 0;
    bool last_created = false;
    Flow last_flow;
    int last_port = 0;
    std::deque<Event> events;   // pushed, not yet past N3
    int lane_epoch[8] = {};
    int next_tag[8] = {};
    std::set<int> busy_tags[8];
    ReleaseEntry release_table[RELEASES];
    int visible_made[RELEASES] = {-100, -100, -100, -100};
    int visible_entry[RELEASES] = {};
    std::vector<Flow> flows;

    std::map<int, std::array<int, 5>> expected_verdict;   // cycle: valid, lane, tag, epoch, code
    std::map<int, int> expected_collide, expected_visible, expected_release_start;
    std::map<int, std::vector<int>> expected_up, expected_down;
    std::map<int, Started> made;                          // release made in cycle
    std::deque<std::pair<int, Started>> walks;            // walk of a started list in cycle
    std::deque<std::pair<int, std::pair<int, int>>> link_checks;   // cycle: tail, its expected successor

    // inputs and the harness's own units
    bool takeover = false, running = true;
    int at_share = 0, below_share = 0, at_cap = 0;
    int maintenance_entry = -1, maintenance_generation = 0, maintenance_release = -1;
    int maintenance_free_at = 0;
    std::deque<std::pair<int, Event>> scheduled;
    std::deque<std::pair<int, int>> answers;
    int last_answer = -100;
    std::deque<int> frees;
    int epoch_lane = -1, epoch_index = 0, epoch_start = 0;
    int insert_failed_at = -1, insert_failed_entry = 0, insert_failed_generation = 0;
    int idle_seen = 0;
    size_t fresh_flow = 0;
    std::deque<Event> forced;
    int frees_hold = 0;
    bool trace = std::getenv("NEWFLOW_TRACE") != nullptr;

    void eval()
    {
        top->clk = 0;
        top->eval();
    }

    void edge()
    {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        cycle++;
    }

    void reset()
    {
        top->clear = 0;
        top->running = 1;
        top->takeover = 0;
        top->event_push = 0;
        top->classified_valid = 0;
        top->offer_take = 0;
        top->insert_failed_valid = 0;
        top->unest_at_cap = 0;
        top->at_share = 0;
        top->below_share = 0;
        top->attach_read_node = 0;
        top->attach_mark_valid = 0;
        top->walk_free_valid = 0;
        top->rst = 1;
        eval();
        edge();
        edge();
        top->rst = 0;
        eval();
        edge();
    }

    struct View {
        bool valid, ended, good, place;
        int lane, tag, epoch, pending, generation, successor;
    };

    View read_node(int node)
    {
        top->attach_read_node = node;
        top->eval();
        return View{bool(top->attach_valid), bool(top->attach_ended), bool(top->attach_good),
                    bool(top->attach_place),  int(top->attach_lane),   int(top->attach_tag),
                    int(top->attach_epoch),   int(top->attach_pending), int(top->attach_generation),
                    int(top->attach_successor)};
    }

    static bool nostate(const Event& e)
    {
        return e.flow.key.protocol == 6 && (!(e.flags & TCP_SYN) || (e.flags & (TCP_ACK | TCP_RST)));
    }

    bool open_frame(const Frame& f) const { return f.attached && !f.ended && !f.removed; }
    bool good_frame(const Frame& f) const { return f.attached && f.ended && f.good && !f.removed; }

    bool has(const Entry& e, bool (Bench::*test)(const Frame&) const) const
    {
        for (int f : e.list)
            if (!frames[f].handover && frames[f].incarnation == e.incarnation && (this->*test)(frames[f]))
                return true;
        return false;
    }

    bool ready(int id) const
    {
        const Entry& e = entries[id];
        return e.valid && e.classified && !e.reserved && !(e.replace && !e.permit) && has(e, &Bench::good_frame);
    }

    bool abandonable(int id) const
    {
        const Entry& e = entries[id];
        return e.valid && e.classified && !e.reserved && !has(e, &Bench::good_frame) && !has(e, &Bench::open_frame);
    }

    void take_snapshot()
    {
        for (int id = 0; id < PENDING; id++) {
            snapshot_older[id] = snapshot_before[id];
            snapshot_before[id] = snapshot[id];
            if (ready(id))
                last_ready[id] = cycle;
            const Entry& e = entries[id];
            snapshot[id].valid = e.valid;
            snapshot[id].abandon = abandonable(id);
            snapshot[id].deny = e.valid && e.replace && e.classified && !e.permit;
            snapshot[id].ready = ready(id);
        }
    }

    int new_frame(int lane, bool side)
    {
        // a ring index is reused only after its frame has had its verdict
        Frame f;
        f.lane = lane;
        while (busy_tags[lane].count(next_tag[lane]))
            next_tag[lane] = (next_tag[lane] + 1) % 128;
        f.tag = next_tag[lane];
        busy_tags[lane].insert(f.tag);
        next_tag[lane] = (next_tag[lane] + 1) % 128;
        f.epoch = lane_epoch[lane];
        f.side = side;
        frames.push_back(f);
        return int(frames.size()) - 1;
    }

    // ------------------------------------------------------------------ inputs

    void push(Event e)
    {
        auto w = e.flow.key.words();
        top->event_push = 1;
        top->event_from_record = e.from_record;
        top->event_kind = e.kind;
        top->event_lane = e.lane;
        top->event_tag = e.tag;
        top->event_epoch = e.epoch;
        top->event_place = e.place;
        top->event_side = e.side;
        top->event_flags = e.flags;
        top->event_icmp = e.icmp;
        for (int i = 0; i < 4; i++)
            top->event_key[i] = w[i];
        top->event_bucket_1 = e.flow.bucket_1;
        top->event_bucket_2 = e.flow.bucket_2;
        top->event_fp = e.flow.fp;
        top->event_replace = e.replace;
        top->event_pending = e.pending;
        top->event_generation = e.generation;
        top->event_flight = e.flight;
        top->event_release_entry = e.release_entry;
        e.pushed = cycle;
        events.push_back(e);
    }

    Event miss_event()
    {
        Event e;
        e.kind = EV_MISS;
        int lane = between(0, phase->lanes - 1);
        if (phase->flows >= 400)
            e.flow = flows[fresh_flow++ % flows.size()];
        else
            e.flow = flows[std::min(int(flows.size()) - 1,
                                    int(std::abs(std::normal_distribution<double>(0, flows.size() / 3.0)(random))))];
        e.side = lane & 1;
        e.replace = chance(phase->replace_rate);
        e.from_record = e.replace || chance(0.2);
        if (e.flow.key.protocol == 6)
            e.flags = chance(phase->nostate_rate) ? (chance(0.5) ? TCP_ACK : TCP_SYN | TCP_ACK) : TCP_SYN;
        if (e.flow.key.protocol == 1)
            e.icmp = between(0, 255);
        e.frame = new_frame(lane, e.side);
        e.lane = lane;
        e.tag = frames[e.frame].tag;
        e.epoch = frames[e.frame].epoch;
        return e;
    }

    void drive()
    {
        top->event_push = 0;
        top->classified_valid = 0;
        top->insert_failed_valid = 0;
        top->attach_mark_valid = 0;
        top->walk_free_valid = 0;
        top->running = running;
        top->takeover = takeover;
        top->clear = 0;

        // flags of the counters unit, held for a while
        if (chance(phase->share_toggle)) {
            int port = between(0, 7);
            int state = between(0, 2);
            at_share = (at_share & ~(1 << port)) | ((state == 2) << port);
            below_share = (below_share & ~(1 << port)) | ((state == 1) << port);
        }
        if (chance(phase->cap_toggle))
            at_cap ^= 1 << between(0, 7);
        top->at_share = at_share;
        top->below_share = below_share;
        top->unest_at_cap = at_cap;

        // maintenance register empty for two cycles, a release table entry free for the pick
        bool release_free = false;
        for (auto& r : release_table)
            release_free |= !r.busy;
        top->offer_take = maintenance_entry < 0 && cycle >= maintenance_free_at + 2 && release_free && chance(0.8);

        if (insert_failed_at == cycle) {
            top->insert_failed_valid = 1;
            top->insert_failed_pending = insert_failed_entry;
            top->insert_failed_generation = insert_failed_generation;
        }

        // classifier answers, at least four cycles apart
        if (!answers.empty() && answers.front().first <= cycle && cycle >= last_answer + 4) {
            int id = answers.front().second;
            answers.pop_front();
            last_answer = cycle;
            top->classified_valid = 1;
            top->classified_id = id;
            top->classified_permit = chance(0.7);
            top->classified_rule = between(0, 1023);
        }

        // walk frees, one a cycle
        if (!frees.empty() && cycle >= frees_hold) {
            top->walk_free_valid = 1;
            top->walk_free_node = frees.front();
            if (trace)
                std::printf("%d: free %d\n", cycle, frees.front());
        }

        // epoch walk: one attachment a cycle
        if (epoch_lane >= 0 && cycle >= epoch_start) {
            View v = read_node(epoch_index);
            if (v.valid && v.lane == epoch_lane && v.epoch != lane_epoch[epoch_lane] && !(v.ended && !v.good)) {
                top->attach_mark_valid = 1;
                top->attach_mark_node = epoch_index;
            }
        }

        // one event a cycle: directed ones, then scheduled ones
        if (!forced.empty()) {
            push(forced.front());
            forced.pop_front();
            return;
        }
        if (!scheduled.empty() && scheduled.front().first <= cycle) {
            Event e = scheduled.front().second;
            scheduled.pop_front();
            if (e.kind == EV_END && (frames[e.frame].epoch != lane_epoch[e.lane]))
                return;
            push(e);
            return;
        }
        if (takeover) {
            // every other kind is dropped in takeover mode
            Event e;
            e.lane = between(0, 7);
            e.epoch = lane_epoch[e.lane];
            e.release_entry = between(0, RELEASES - 1);
            int kind = phase->event_rate > 0 ? between(0, 9) : 9;
            if (kind == 0) {
                e.kind = EV_EPOCH;
                push(e);
            } else if (kind == 1) {
                e.kind = EV_CLOSED;
                push(e);
            } else if (kind == 2) {
                e.kind = EV_END;
                e.tag = between(0, 127);
                push(e);
            } else if (kind == 3) {
                e.kind = EV_VISIBLE;
                e.pending = between(0, PENDING - 1);
                push(e);
            } else if (kind == 4) {
                e.kind = EV_HANDOVER;
                e.frame = new_frame(e.lane, e.lane & 1);
                e.tag = frames[e.frame].tag;
                release_table[e.release_entry].outstanding++;
                push(e);
            } else if (chance(phase->event_rate)) {
                push(miss_event());
            }
            return;
        }
        if (phase->epoch_rate > 0 && epoch_lane < 0 && chance(phase->epoch_rate)) {
            Event e;
            e.kind = EV_EPOCH;
            e.lane = between(0, 7);
            lane_epoch[e.lane] = (lane_epoch[e.lane] + 1) % 4;
            e.epoch = lane_epoch[e.lane];
            push(e);
            return;
        }
        for (int r = 0; r < RELEASES; r++) {
            ReleaseEntry& t = release_table[r];
            if (t.busy && t.started && !t.closed_sent && t.outstanding + nodes_used < NODES && t.made < 4 &&
                chance(phase->handover_rate)) {
                handover(r);
                return;
            }
        }
        for (int r = 0; r < RELEASES; r++) {
            ReleaseEntry& t = release_table[r];
            if (t.busy && t.started && !t.closed_sent && t.nodes.empty() && t.outstanding == 0 && chance(0.3)) {
                Event e;
                e.kind = EV_CLOSED;
                e.release_entry = r;
                e.from_record = true;
                t.closed_sent = true;
                push(e);
                return;
            }
        }
        if (chance(phase->event_rate))
            push(miss_event());
    }

    void handover(int r)
    {
        ReleaseEntry& t = release_table[r];
        const Entry& entry = entries[t.entry];
        Event e;
        e.kind = EV_HANDOVER;
        e.from_record = true;
        e.lane = between(0, 7);
        e.frame = new_frame(e.lane, e.lane & 1);
        frames[e.frame].handover = true;
        e.place = chance(0.5);
        frames[e.frame].place = e.place;
        e.tag = frames[e.frame].tag;
        e.epoch = frames[e.frame].epoch;
        e.pending = t.entry;
        e.generation = entry.generation;
        e.release_entry = r;
        t.outstanding++;
        t.made++;
        push(e);
    }

    // ------------------------------------------------------------------ model, one cycle

    void step()
    {
        drive();
        eval();
        observe_made();
        observe_create();
        take_snapshot();
        track_order();
        track_due();
        walk_lists();
        if (trace) {
            static uint64_t last_valid = 0;
            uint64_t now = top->valid_flags;
            if (now != last_valid)
                std::printf("%d: rtl valid %016llx -> %016llx\n", cycle, (unsigned long long)last_valid,
                            (unsigned long long)now);
            last_valid = now;
        }
        if (trace && std::getenv("NEWFLOW_OFFER"))
            std::printf("%d: offer index %d loaded %d loaded index %d live %d valid %d take %d n1 miss %d\n", cycle,
                        int(top->offer_index), int(top->offer_loaded), int(top->offer_loaded_index), int(top->offer_live),
                        int(top->offer_valid), int(top->offer_take), at_stage(1) && at_stage(1)->kind == EV_MISS);
        if (trace && std::getenv("NEWFLOW_ENTRY")) {
            top->debug_entry = std::atoi(std::getenv("NEWFLOW_ENTRY"));
            top->eval();
            static int last = -1;
            int now = top->debug_frames;
            const Entry& d = entries[top->debug_entry];
            int open = 0, good = 0;
            for (int f : d.list)
                if (!frames[f].handover && frames[f].incarnation == d.incarnation) {
                    open += open_frame(frames[f]);
                    good += good_frame(frames[f]);
                }
            if (now != last)
                std::printf("%d: rtl open %d good %d, model open %d good %d\n", cycle, now >> 7, now & 127, open, good);
            last = now;
        }
        stage_n1();
        stage_n2();
        stage_n3();
        outputs();
        harness_after();
        edge();
    }

    Event* at_stage(int stage)
    {
        for (auto& e : events)
            if (e.pushed == cycle - stage)
                return &e;
        return nullptr;
    }

    // releases made in the last cycle, checked against the entry as it stood then
    void track_due()
    {
        for (int id = 0; id < PENDING; id++) {
            Entry& e = entries[id];
            bool due = snapshot[id].abandon || snapshot[id].deny || (e.valid && e.failed);
            if (due && e.due_since < 0)
                e.due_since = cycle;
            if (!due)
                e.due_since = -1;
            if (trace && e.valid && e.due_since >= 0 && cycle - e.due_since == RELEASE_LIMIT + 1) {
                std::printf("%d: entry %d due: rtl valid %d classified %d reserved %d settled %d good %d\n", cycle, id,
                            int(top->valid_flags >> id & 1), int(top->classified_flags >> id & 1),
                            int(top->reserved_flags >> id & 1), int(top->settled_flags >> id & 1),
                            int(top->good_flags >> id & 1));
                dump();
            }
            if (e.valid && e.due_since >= 0 && !takeover)
                check(cycle - e.due_since <= RELEASE_LIMIT, "release in time", "entry %d due since %d, not released by %d",
                      id, e.due_since, cycle);
            if (ready(id) && !(at_cap >> e.port & 1) && !takeover) {
                if (e.ready_since < 0)
                    e.ready_since = cycle;
            } else {
                e.ready_since = -1;
            }
        }
    }

    void observe_made()
    {
        if (top->made_valid) {
            int id = top->made_pending;
            int code = top->made_code;
            Entry& e = entries[id];
            int r = cycle - 1;
            bool visible = expected_visible.count(r) && expected_visible[r] == id;
            // the choice is made a cycle before the release from flags that trail the model by a cycle
            Snapshot s = snapshot[id];
            for (const Snapshot& o : {snapshot_before[id], snapshot_older[id]}) {
                s.valid |= o.valid;
                s.abandon |= o.abandon;
                s.deny |= o.deny;
            }
            if (trace)
                std::printf("%d: made entry %d code %d visible %d\n", cycle, id, code,
                            expected_visible.count(cycle - 1) && expected_visible[cycle - 1] == id);
            bool legal = false, removed_seen = false;
            if (visible) {
                legal = code == (e.permit ? V_FWD_NEW : V_DROP_DENY);
                row(e.permit ? "release visible permit" : "release visible deny");
                expected_visible.erase(r);
            } else if (code == V_DROP_ABANDON) {
                legal = s.abandon;
                row("release abandon");
                for (int f : e.list)
                    if (frames[f].removed && frames[f].incarnation == e.incarnation)
                        removed_seen = true;
                if (removed_seen)
                    row("abandon after removal");
            } else if (code == V_DROP_CAP) {
                legal = s.valid && !e.reserved && e.cap_seen >= r - 6;
                row("release cap");
            } else if (e.failed) {
                legal = code == (e.permit ? V_FWD_NEW : V_DROP_DENY);
                row("release failed insert");
            } else if (code == V_DROP_DENY) {
                legal = s.deny;
                row("release deny");
            }
            check(legal && s.valid, "release legal", "cycle %d: entry %d released with code %d (valid %d abandon %d deny %d "
                  "failed %d reserved %d)", r, id, code, s.valid, s.abandon, s.deny, e.failed, e.reserved);
            Started st;
            st.entry = id;
            st.code = code;
            st.visible = visible;
            st.generation = e.generation;
            made[r] = st;
            expected_down[r + DOWN_LAG].push_back(e.port);
            e.valid = false;
            e.taken_at = r + 2;
            e.due_since = -1;
            e.failed = false;
            for (int f : e.list)
                if (!frames[f].handover)
                    frames[f].entry = -1;
            if (visible) {
                for (int rr = 0; rr < RELEASES; rr++)
                    if (release_table[rr].busy && release_table[rr].entry == id && !release_table[rr].started)
                        made[r].release_entry = rr;
            }
        }
        for (auto& [r, id] : expected_visible)
            check(r >= cycle - 1, "visible released at its N3", "EV_VISIBLE of entry %d in N3 at %d made no release", id, r);
        for (auto it = expected_visible.begin(); it != expected_visible.end();)
            it = it->first < cycle - 1 ? expected_visible.erase(it) : std::next(it);
        // pending count decreases
        std::vector<int> down = expected_down.count(cycle) ? expected_down[cycle] : std::vector<int>{};
        expected_down.erase(cycle);
        int mask = 0;
        for (int p : down)
            mask |= 1 << p;
        check(int(top->pending_down) == mask, "pending down", "cycle %d: pending_down %02x, expected %02x", cycle,
              int(top->pending_down), mask);
    }

    // an entry created by the N2 of the last cycle is named by create_id in its N3
    void observe_create()
    {
        Event* e = at_stage(3);
        bool expected = e && e->created;
        check(bool(top->create_valid) == expected, "create request", "cycle %d: create_valid %d, expected %d", cycle,
              int(top->create_valid), expected);
        if (!expected || !top->create_valid)
            return;
        int id = top->create_id;
        Entry& n = entries[id];
        check(!n.valid && n.taken_at <= cycle - 2, "create of a free entry",
              "cycle %d: entry %d created while valid %d or its tail taken at %d", cycle, id, n.valid, n.taken_at);
        if (n.incarnation)
            row("entry reused");
        n = Entry();
        n.valid = true;
        n.incarnation = ++incarnations;
        n.flow = e->flow;
        n.port = e->lane;
        n.side = e->side;
        n.replace = e->replace;
        e->entry = id;
        // request from the frame's own direction
        const Key& k = e->flow.key;
        bool icmp = k.protocol == 1;
        check(top->create_port == e->lane && top->create_in_zone == zone[e->lane] &&
                  top->create_out_zone == zone[e->lane ^ 1] && top->create_protocol == k.protocol &&
                  top->create_src_addr == (e->side ? k.outside_addr : k.inside_addr) &&
                  top->create_dst_addr == (e->side ? k.inside_addr : k.outside_addr) &&
                  top->create_src_port == (icmp ? 0 : e->side ? k.outside_port : k.inside_port) &&
                  top->create_dst_port == (icmp ? 0 : e->side ? k.inside_port : k.outside_port) &&
                  top->create_icmp == e->icmp,
              "create request fields", "cycle %d: request of entry %d", cycle, id);
        answers.push_back({cycle + between(phase->answer_min, phase->answer_max), id});
        std::stable_sort(answers.begin(), answers.end());
        expected_up[cycle].push_back(e->lane);
    }

    void stage_n1()
    {
        Event* e = at_stage(1);
        if (!e)
            return;
        if (e->kind == EV_MISS) {
            for (int id = 0; id < PENDING; id++)
                if (entries[id].valid && entries[id].flow.bucket_1 == e->flow.bucket_1 &&
                    entries[id].flow.fp == e->flow.fp &&
                    !(top->abandon_now_valid && int(top->abandon_now_pending) == id))
                    e->n1_entry = id;
        }
        if (e->kind == EV_END && trace) {
            for (int n = 0; n < ATTACH; n++) {
                View v = read_node(n);
                if (v.lane == e->lane && v.tag == e->tag)
                    std::printf("%d: N1 end lane %d tag %d epoch %d: node %d valid %d ended %d epoch %d pending %d\n", cycle,
                                e->lane, e->tag, e->epoch, n, v.valid, v.ended, v.epoch, v.pending);
            }
        }
        if (e->kind == EV_END) {
            for (int a : attachments) {
                const Frame& f = frames[a];
                if (!f.ended && !f.removed && f.lane == e->lane && f.tag == e->tag && f.epoch == e->epoch)
                    e->n1_frame = a;
            }
        }
        bool closed = e->kind == EV_CLOSED && !takeover;
        bool epoch = e->kind == EV_EPOCH && !takeover;
        check(bool(top->release_closed_valid) == closed &&
                  (!closed || int(top->release_closed_entry) == e->release_entry),
              "closed at N1", "cycle %d: release_closed %d entry %d", cycle, int(top->release_closed_valid),
              int(top->release_closed_entry));
        check(bool(top->epoch_start_valid) == epoch && (!epoch || int(top->epoch_start_lane) == e->lane),
              "epoch at N1", "cycle %d: epoch_start %d lane %d", cycle, int(top->epoch_start_valid),
              int(top->epoch_start_lane));
        if (closed) {
            row("closed");
            ReleaseEntry& t = release_table[e->release_entry];
            t = ReleaseEntry();
        }
        if (epoch) {
            row("epoch");
            epoch_lane = e->lane;
            epoch_index = 0;
            epoch_start = cycle + 3;
        }
        if ((e->kind == EV_CLOSED || e->kind == EV_EPOCH) && takeover)
            row("takeover other dropped");
    }

    // the unit's next free attachment: numbers never used since the clear, then freed ones in order
    bool attach_pick_valid = true;
    int attach_fresh_left = ATTACH - 1, attach_queued = 0;
    bool attachment_taken = false;
    // registered: two numbers behind the register, or one and a free, at the end of the last cycle
    bool attach_more = false;

    void stage_n2()
    {
        if (!at_stage(1) || at_stage(1)->kind != EV_CLOSED)
            check(!top->release_closed_valid, "closed at N1", "cycle %d: release_closed without EV_CLOSED", cycle);
        if (!at_stage(1) || at_stage(1)->kind != EV_EPOCH)
            check(!top->epoch_start_valid, "epoch at N1", "cycle %d: epoch_start without EV_EPOCH", cycle);
        Event* e = at_stage(2);
        bool created_now = false;
        if (e && e->kind == EV_MISS) {
            e->nostate = nostate(*e);
            e->bypass = last_created && last_flow.bucket_1 == e->flow.bucket_1 && last_flow.fp == e->flow.fp;
            e->match = e->bypass || e->n1_entry >= 0;
            e->entry = e->bypass ? -2 : e->n1_entry;   // -2: the entry created in the last cycle
            // an entry is free for N2 two cycles after its tail was taken, one in the free queue and one in
            // the register that holds the next free entry
            bool free_entry = false;
            for (int id = 0; id < PENDING; id++)
                free_entry |= !entries[id].valid && entries[id].taken_at <= cycle - 2;
            e->pending_room = free_entry;
            e->share_room = !((at_share >> e->lane & 1) || ((below_share >> e->lane & 1) && last_created &&
                                                             last_port == e->lane));
            Event* n3 = at_stage(3);
            bool n3_may_take = n3 && n3->kind == EV_MISS && !takeover && !n3->nostate && (n3->match || n3->created);
            // the next free attachment waits in a register; a new entry's N3 needs it or, when the N3 ahead
            // may take that one, another number behind it
            e->create_room = attach_pick_valid && (!n3_may_take || attach_more);
            e->created = !takeover && !e->nostate && !e->match && e->pending_room && e->share_room && e->create_room;
            if (trace)
                std::printf("%d: N2 pick %d may take %d create room %d, rtl %x\n", cycle, attach_pick_valid, n3_may_take, e->create_room,
                            int(top->debug_end));
            created_now = e->created;
            if (e->created) {
                last_flow = e->flow;
                last_port = e->lane;
            }
        }
        if (e && e->kind == EV_MISS && e->bypass)
            e->entry = at_stage(3) ? at_stage(3)->entry : -1;
        last_created = created_now;
    }

    void verdict_at(int when, const Event& e, int code)
    {
        if (e.frame >= 0)
            busy_tags[e.lane].erase(frames[e.frame].tag);
        expected_verdict[when] = {1, e.lane, e.tag, e.epoch, code};
    }

    void stage_n3()
    {
        Event* e = at_stage(3);
        if (!e) {
            check(!top->order_room_valid && !top->handover_append_valid, "quiet N3",
                  "cycle %d: N3 outputs without an event", cycle);
            return;
        }
        if (trace)
            std::printf("%d: N3 kind %d frame %d lane %d tag %d entry %d created %d match %d bypass %d n1frame %d end %x\n",
                        cycle, e->kind, e->frame, e->lane, e->tag, e->entry, e->created, e->match, e->bypass, e->n1_frame,
                        int(top->debug_end));
        bool room_event = e->kind == EV_MISS || e->kind == EV_HANDOVER;
        check(bool(top->order_room_valid) == room_event, "room record", "cycle %d: order_room_valid %d", cycle,
              int(top->order_room_valid));
        if (e->kind == EV_MISS) {
            Frame& f = frames[e->frame];
            if (takeover) {
                verdict_at(cycle + 1, *e, V_DROP_RST);
                row("takeover miss");
            } else if (e->nostate) {
                verdict_at(cycle + 1, *e, V_DROP_NOSTATE);
                row(e->match ? "miss nostate while pending" : "miss nostate");
            } else if (e->created && e->entry >= 0) {
                Entry& n = entries[e->entry];
                f.attached = true;
                f.entry = e->entry;
                f.incarnation = n.incarnation;
                n.list.push_back(e->frame);
                attachments.insert(e->frame);
                attachment_taken = true;
                row(e->replace ? "miss replace create" : "miss create");
                schedule_end(e->frame);
            } else if (e->match && e->entry >= 0) {
                Entry& n = entries[e->entry];
                bool equal = n.flow.key == e->flow.key;
                if (!equal) {
                    verdict_at(cycle + 1, *e, V_DROP_CAP);
                    expected_collide[cycle + 1] = 1;
                    row("miss collide");
                } else if (!attach_pick_valid) {
                    verdict_at(cycle + 1, *e, V_DROP_CAP);
                    row("miss cap no attachment for pending key");
                } else {
                    f.attached = true;
                    f.entry = n.valid ? e->entry : -1;
                    f.incarnation = n.incarnation;
                    n.list.push_back(e->frame);
                    attachments.insert(e->frame);
                    attachment_taken = true;
                    row(e->bypass ? "miss attach by bypass" : "miss attach");
                    if (!n.valid)
                        row("attach in release window");
                    schedule_end(e->frame);
                }
                check(int(top->room_attachment) == attach_pick_valid, "room terms", "cycle %d: attachment room", cycle);
            } else {
                verdict_at(cycle + 1, *e, V_DROP_CAP);
                if (!e->pending_room)
                    row("miss cap pending full");
                else if (!e->create_room)
                    row("miss cap attachment full");
                else if (!e->share_room)
                    row((at_share >> e->lane & 1) ? "miss cap share" : "miss cap share by bypass");
            }
            if (!e->match)
                check(int(top->room_attachment) == e->create_room, "room terms", "cycle %d: create room", cycle);
            check(int(top->room_pending) == e->pending_room && int(top->room_share) == e->share_room &&
                      int(top->room_bypass) == e->bypass,
                  "room terms", "cycle %d: pending %d share %d bypass %d, expected %d %d %d", cycle,
                  int(top->room_pending), int(top->room_share), int(top->room_bypass), e->pending_room,
                  e->share_room, e->bypass);
        } else if (e->kind == EV_END && !takeover) {
            if (e->n1_frame >= 0 && !frames[e->n1_frame].ended && !frames[e->n1_frame].removed) {
                Frame& f = frames[e->n1_frame];
                bool counted = f.entry >= 0 && entries[f.entry].valid && entries[f.entry].incarnation == f.incarnation &&
                               !f.removed;
                f.ended = true;
                f.good = e->side;
                row(e->side ? "end good" : "end bad");
                (void)counted;
            } else {
                row("end stale");
            }
        } else if (e->kind == EV_END || e->kind == EV_VISIBLE) {
            if (takeover)
                row("takeover other dropped");
        }
        if (takeover && e->kind != EV_MISS && e->kind != EV_HANDOVER)
            check(!top->order_room_valid && !top->create_valid, "takeover", "cycle %d: event kind %d not dropped", cycle,
                  e->kind);
        // the release of a visible entry is made in the cycle after its N3
        if (e->kind == EV_VISIBLE && !takeover) {
            expected_visible[cycle + 1] = e->pending;
            visible_made[e->release_entry] = cycle + 1;
            visible_entry[e->release_entry] = e->pending;
        }
        if (e->kind == EV_HANDOVER) {
            if (takeover) {
                verdict_at(cycle + 1, *e, V_DROP_RST);
                row("takeover handover");
                release_table[e->release_entry].outstanding--;
                check(!top->handover_append_valid, "handover append", "cycle %d: append in takeover", cycle);
            } else {
                int r = e->release_entry;
                Frame& f = frames[e->frame];
                f.attached = true;
                nodes_used++;
                bool window = cycle - visible_made[r] >= 0 && cycle - visible_made[r] <= 2;
                if (window) {
                    entries[visible_entry[r]].list.push_back(e->frame);
                    row("handover in window");
                    release_table[r].outstanding--;
                    check(!top->handover_append_valid, "handover append", "cycle %d: append of a handover in the window",
                          cycle);
                } else {
                    ReleaseEntry& t = release_table[r];
                    bool ok = top->handover_append_valid && int(top->handover_append_entry) == r &&
                              top->handover_append_node >= ATTACH;
                    check(ok, "handover append", "cycle %d: append valid %d entry %d node %d", cycle,
                          int(top->handover_append_valid), int(top->handover_append_entry),
                          int(top->handover_append_node));
                    if (trace)
                        std::printf("%d: handover %d entry %d node %d tail %d\n", cycle, e->frame, r,
                                    int(top->handover_append_node), t.tail);
                    if (ok) {
                        int node = top->handover_append_node;
                        f.node = node;
                        View v = read_node(node);
                        (void)v;
                        if (t.tail_live) {
                            link_checks.push_back({cycle + 1, {t.tail, node}});
                            row("handover linked to live tail");
                        }
                        frees.push_back(node);
                        t.tail = node;
                        t.tail_live = true;
                        t.nodes.push_back(node);
                        node_frame[node] = e->frame;
                        node_check.push_back({cycle + 1, node});
                        row("handover after tail");
                    }
                    t.outstanding--;
                }
            }
        } else {
            check(!top->handover_append_valid, "handover append", "cycle %d: append without a handover", cycle);
        }
        events.erase(std::remove_if(events.begin(), events.end(), [&](const Event& x) { return x.pushed <= cycle - 3; }),
                     events.end());
    }

    std::map<int, int> node_frame;   // node: frame, while the node is in use
    std::deque<std::pair<int, int>> node_check;
    std::set<int> freed_nodes;


    void schedule_end(int frame)
    {
        if (!chance(phase->end_rate))
            return;
        Event e;
        e.kind = EV_END;
        e.frame = frame;
        e.lane = frames[frame].lane;
        e.tag = frames[frame].tag;
        e.epoch = frames[frame].epoch;
        e.side = chance(phase->good_rate);
        int when = cycle + between(2, 60);
        scheduled.push_back({when, e});
        std::stable_sort(scheduled.begin(), scheduled.end(),
                         [](const auto& a, const auto& b) { return a.first < b.first; });
    }

    void outputs()
    {
        // N3 verdict register
        auto v = expected_verdict.count(cycle) ? expected_verdict[cycle] : std::array<int, 5>{0, 0, 0, 0, 0};
        expected_verdict.erase(cycle);
        bool ok = bool(top->verdict_valid) == bool(v[0]);
        if (ok && v[0])
            ok = top->verdict_lane == v[1] && top->verdict_tag == v[2] && top->verdict_epoch == v[3] &&
                 top->verdict_code == v[4];
        check(ok, "N3 verdict", "cycle %d: valid %d lane %d tag %d code %d, expected %d %d %d %d", cycle,
              int(top->verdict_valid), int(top->verdict_lane), int(top->verdict_tag), int(top->verdict_code), v[0],
              v[1], v[2], v[4]);
        check(int(top->cap_drop) == (v[0] && v[4] == V_DROP_CAP) && int(top->reset_drop) == (v[0] && v[4] == V_DROP_RST),
              "verdict events", "cycle %d: cap_drop %d reset_drop %d", cycle, int(top->cap_drop), int(top->reset_drop));
        int collide = expected_collide.count(cycle) ? 1 : 0;
        expected_collide.erase(cycle);
        check(int(top->pending_collide) == collide, "collision count", "cycle %d: pending_collide %d", cycle,
              int(top->pending_collide));

        // pending count increases, a cycle after N2
        int up = 0;
        if (expected_up.count(cycle))
            for (int p : expected_up[cycle])
                up |= 1 << p;
        expected_up.erase(cycle);
        check(int(top->pending_up) == up, "pending up", "cycle %d: pending_up %02x, expected %02x", cycle,
              int(top->pending_up), up);

        // list released two cycles ago, tail taken now
        bool start = made.count(cycle - 2);
        check(bool(top->release_start_valid) == start, "release start", "cycle %d: release_start %d, expected %d",
              cycle, int(top->release_start_valid), start);
        if (start && top->release_start_valid) {
            Started st = made[cycle - 2];
            made.erase(cycle - 2);
            st.list = entries[st.entry].list;
            check(int(top->release_pending) == st.entry && int(top->release_code) == st.code &&
                      bool(top->release_visible) == st.visible && (!st.visible || int(top->release_entry) == st.release_entry),
                  "release start", "cycle %d: entry %d code %d visible %d", cycle, int(top->release_pending),
                  int(top->release_code), int(top->release_visible));
            walks.push_back({cycle + 1, st});
            walk_head[cycle + 1] = {int(top->release_head), int(top->release_tail)};
        }
        made.erase(cycle - 3);

        // offer
        if (top->offer_valid) {
            int id = top->offer_pending;
            Entry& e = entries[id];
            bool fields = e.flow.key.words() == offer_key_words() && int(top->offer_bucket_1) == e.flow.bucket_1 &&
                          int(top->offer_bucket_2) == e.flow.bucket_2 && int(top->offer_fp) == e.flow.fp &&
                          bool(top->offer_opener) == e.side && top->offer_state == 0 &&
                          bool(top->offer_replace) == e.replace && bool(top->offer_permit) == e.permit &&
                          int(top->offer_rule) == e.rule;
            check(last_ready[id] >= cycle - 4, "offer of a ready entry",
                  "cycle %d: entry %d offered, valid %d classified %d reserved %d", cycle, id, e.valid, e.classified,
                  e.reserved);
            check(fields, "offer fields", "cycle %d: fields of entry %d", cycle, id);
            check(!(at_cap >> e.port & 1) && running && !takeover, "offer below the cap",
                  "cycle %d: entry %d offered at the cap of port %d", cycle, id, e.port);
            if (e.generation < 0)
                e.generation = top->offer_generation;
            check(e.generation == int(top->offer_generation), "offer fields", "cycle %d: generation", cycle);
            if (top->offer_take) {
                check_order(id);
                order_rise[id] = -1;
                e.reserved = true;
                row("offer taken");
                take_insert(id);
            }
        }
        // a maintenance register left empty while an entry below its cap stays ready
        bool waiting = false;
        for (int id = 0; id < PENDING; id++) {
            Entry& e = entries[id];
            // an epoch removal reaches the unit's counts a few cycles late, so readiness is taken over that window
            if (e.valid && !e.reserved && last_ready[id] >= cycle - 4 && top->offer_take && (at_cap >> e.port & 1) &&
                !takeover && running) {
                e.cap_seen = cycle;
                row("offer refused at cap");
            }
            if (trace && top->offer_take && !top->offer_valid && top->offer_live && id == int(top->offer_loaded_index))
                std::printf("%d: cap candidate %d: ready %d valid %d classified %d reserved %d good %d port %d cap %02x\n",
                            cycle, id, ready(id), e.valid, e.classified, e.reserved, has(e, &Bench::good_frame), e.port,
                            at_cap);
        }
        // the lowest ready entry is offered, or released when its port is at the cap
        for (int id = 0; id < PENDING; id++)
            if (ready(id)) {
                waiting = entries[id].ready_since >= 0 && cycle - entries[id].ready_since > 4;
                break;
            }
        // cycles in which maintenance could take an offer and none came, until an offer is made
        if (!waiting || top->offer_valid || !running || takeover)
            unanswered_takes = 0;
        else if (top->offer_take)
            unanswered_takes++;
        if (trace && unanswered_takes == 41) {
            std::printf("%d: no offer: ready %016llx loaded %d index %d loaded index %d cap waiting %d live %d cap %02x\n",
                        cycle, (unsigned long long)top->ready_flags, int(top->offer_loaded), int(top->offer_index),
                        int(top->offer_loaded_index), int(top->offer_cap_waiting), int(top->offer_live), at_cap);
            std::printf("   rtl valid %016llx classified %016llx reserved %016llx good %016llx settled %016llx\n",
                        (unsigned long long)top->valid_flags, (unsigned long long)top->classified_flags,
                        (unsigned long long)top->reserved_flags, (unsigned long long)top->good_flags,
                        (unsigned long long)top->settled_flags);
            dump();
        }
        check(unanswered_takes <= 40, "offer in time", "cycle %d: %d cycles of offer_take without an offer while an entry is ready",
              cycle, unanswered_takes);
    }

    std::map<int, std::pair<int, int>> walk_head;
    int unanswered_takes = 0;

    // Offer order, taken from the unit's own ready flags. An entry joins the ready queue two cycles
    // after its flag rises, and a burst of entries that became ready together joins lowest first, one
    // every three cycles. An entry may therefore pass one that became ready earlier only by up to
    // JOIN_SLACK plus three cycles for each flag that rose since ORDER_WINDOW before the older one.
    static constexpr int JOIN_SLACK = 4, ORDER_WINDOW = 3 * PENDING;
    int ready_rise[PENDING], order_rise[PENDING];
    std::deque<int> rises;
    uint64_t ready_before = 0;

    void clear_order()
    {
        for (int id = 0; id < PENDING; id++)
            ready_rise[id] = order_rise[id] = -1;
        rises.clear();
        ready_before = 0;
    }

    // An entry that stops being ready away from the head keeps its place, and so can a released entry
    // that is created again, so the offered entry is taken at its earliest rise since its last take,
    // and the waiting one at its latest.
    void track_order()
    {
        uint64_t flags = top->ready_flags;
        for (int id = 0; id < PENDING; id++) {
            bool now = flags >> id & 1, before = ready_before >> id & 1;
            if (now && !before) {
                ready_rise[id] = cycle;
                if (order_rise[id] < 0)
                    order_rise[id] = cycle;
                rises.push_back(cycle);
            }
            if (!now)
                ready_rise[id] = -1;
        }
        ready_before = flags;
        while (!rises.empty() && rises.front() < cycle - 4 * ORDER_WINDOW - 1000)
            rises.pop_front();
    }

    void check_order(int id)
    {
        int offered = order_rise[id] >= 0 ? order_rise[id] : cycle;
        bool passed_lower = false;
        for (int j = 0; j < PENDING; j++) {
            if (j == id || ready_rise[j] < 0)
                continue;
            if (j < id && ready_rise[j] > offered)
                passed_lower = true;
            if (ready_rise[j] >= offered)
                continue;
            int risen = 0;
            for (int r : rises)
                risen += r >= ready_rise[j] - ORDER_WINDOW && r <= offered;
            check(offered - ready_rise[j] <= JOIN_SLACK + 3 * risen, "offer order",
                  "cycle %d: entry %d (ready since %d) offered while entry %d waits, ready since %d, %d rises between",
                  cycle, id, offered, j, ready_rise[j], risen);
        }
        if (passed_lower)
            row("offer ahead of a lower entry");
    }

    std::array<uint32_t, 4> offer_key_words()
    {
        std::array<uint32_t, 4> w{};
        for (int i = 0; i < 4; i++)
            w[i] = top->offer_key[i];
        w[3] &= (1u << 22) - 1;
        return w;
    }

    void take_insert(int id)
    {
        maintenance_entry = id;
        maintenance_generation = entries[id].generation;
        for (int r = 0; r < RELEASES; r++)
            if (!release_table[r].busy) {
                maintenance_release = r;
                break;
            }
        int when = cycle + between(6, 30);
        if (chance(0.12)) {
            insert_failed_at = when;
            insert_failed_entry = id;
            insert_failed_generation = maintenance_generation;
            maintenance_free_at = when + 1;
            entries_failed_at[when] = id;
            maintenance_release = -1;
        } else {
            ReleaseEntry& t = release_table[maintenance_release];
            t.busy = true;
            t.entry = id;
            Event e;
            e.kind = EV_VISIBLE;
            e.from_record = entries[id].replace || chance(0.3);
            e.pending = id;
            e.generation = maintenance_generation;
            e.release_entry = maintenance_release;
            e.flight = between(0, 31);
            scheduled.push_back({when, e});
            int handovers = phase->handover_rate > 0 ? between(0, 3) : 0;
            for (int h = 0; h < handovers; h++)
                window_handovers.push_back({when + between(1, 4), maintenance_release});
            std::stable_sort(scheduled.begin(), scheduled.end(),
                             [](const auto& a, const auto& b) { return a.first < b.first; });
            maintenance_free_at = when + 1;
        }
    }

    std::map<int, int> entries_failed_at;
    std::deque<std::pair<int, int>> window_handovers;

    // the walks unit's part: follow the released list through the second read port
    void walk_lists()
    {
        while (!walks.empty() && walks.front().first == cycle) {
            Started st = walks.front().second;
            auto [head, tail] = walk_head[cycle];
            walk_head.erase(cycle);
            walks.pop_front();
            std::vector<int> nodes;
            int node = head;
            for (int guard = 0; guard < 200; guard++) {
                nodes.push_back(node);
                if (node == tail)
                    break;
                node = read_node(node).successor;
            }
            bool ok = nodes.size() == st.list.size();
            for (size_t i = 0; ok && i < nodes.size(); i++) {
                View v = read_node(nodes[i]);
                const Frame& f = frames[st.list[i]];
                ok = v.valid && v.lane == f.lane && v.tag == f.tag && v.epoch == f.epoch &&
                     (nodes[i] >= ATTACH) == f.handover && (!f.handover || v.place == f.place);
            }
            check(ok, "released list", "cycle %d: list of entry %d walked %zu nodes, expected %zu frames", cycle,
                  st.entry, nodes.size(), st.list.size());
            if (!ok)
                continue;
            for (size_t i = 0; i < nodes.size(); i++) {
                frames[st.list[i]].node = nodes[i];
                node_frame[nodes[i]] = st.list[i];
                frees.push_back(nodes[i]);
            }
            if (trace)
                std::printf("%d: walk entry %d visible %d release %d nodes %zu head %d tail %d\n", cycle, st.entry,
                            st.visible, st.release_entry, nodes.size(), head, tail);
            if (st.visible) {
                ReleaseEntry& t = release_table[st.release_entry];
                t.started = true;
                t.tail = nodes.back();
                t.tail_live = true;
                for (int n : nodes)
                    t.nodes.push_back(n);
            }
        }
        while (!link_checks.empty() && link_checks.front().first <= cycle) {
            auto [tail, node] = link_checks.front().second;
            link_checks.pop_front();
            check(read_node(tail).successor == node, "handover link", "cycle %d: successor of tail %d is %d, expected %d",
                  cycle, tail, read_node(tail).successor, node);
        }
    }

    void harness_after()
    {
        int behind = attach_fresh_left + attach_queued;
        bool freeing = top->walk_free_valid && top->walk_free_node < ATTACH && node_frame.count(top->walk_free_node);
        attach_more = behind >= 2 || (behind >= 1 && freeing);
        if (!attach_pick_valid || attachment_taken) {
            attach_pick_valid = attach_fresh_left > 0 || attach_queued > 0;
            if (attach_fresh_left > 0)
                attach_fresh_left--;
            else if (attach_queued > 0)
                attach_queued--;
        }
        attachment_taken = false;
        // frees take effect at the end of the cycle
        if (top->walk_free_valid) {
            int node = top->walk_free_node;
            frees.pop_front();
            auto it = node_frame.find(node);
            if (it != node_frame.end()) {
                int f = it->second;
                if (node < ATTACH) {
                    attachments.erase(f);
                    attach_queued++;
                } else
                    nodes_used--;
                busy_tags[frames[f].lane].erase(frames[f].tag);
                node_frame.erase(it);
                for (auto& t : release_table) {
                    if (t.tail == node)
                        t.tail_live = false;
                    auto at = std::find(t.nodes.begin(), t.nodes.end(), node);
                    if (at != t.nodes.end())
                        t.nodes.erase(at);
                }
            }
        }
        // marks of the epoch walk
        if (top->attach_mark_valid) {
            View v = read_node(top->attach_mark_node);
            for (int a : attachments) {
                Frame& f = frames[a];
                if (f.lane == v.lane && f.tag == v.tag && f.epoch == v.epoch && !f.removed) {
                    f.removed = true;
                    row("epoch removal");
                }
            }
        }
        if (epoch_lane >= 0 && cycle >= epoch_start) {
            if (++epoch_index == ATTACH)
                epoch_lane = -1;
        }
        // classifier answers
        if (top->classified_valid) {
            Entry& e = entries[top->classified_id];
            if (e.valid) {
                e.classified = true;
                e.permit = top->classified_permit;
                e.rule = top->classified_rule;
                row(e.replace && !e.permit ? "answer deny of replace" : "answer");
            }
        }
        if (top->insert_failed_valid) {
            entries[top->insert_failed_pending].failed = true;
            maintenance_entry = -1;
        }
        for (auto& [when, e] : scheduled)
            (void)when;
        if (!scheduled.empty() || true) {
            // the insert's EV_VISIBLE frees maintenance when it is pushed
            if (top->event_push && top->event_kind == EV_VISIBLE)
                maintenance_entry = -1;
        }
        while (!window_handovers.empty() && window_handovers.front().first <= cycle) {
            int r = window_handovers.front().second;
            window_handovers.pop_front();
            if (release_table[r].busy && !release_table[r].closed_sent && release_table[r].outstanding + nodes_used < NODES) {
                Event e;
                e.kind = EV_HANDOVER;
                ReleaseEntry& t = release_table[r];
                t.outstanding++;
                e.from_record = true;
                e.lane = between(0, 7);
                e.frame = new_frame(e.lane, e.lane & 1);
                frames[e.frame].handover = true;
                e.place = chance(0.5);
                frames[e.frame].place = e.place;
                e.tag = frames[e.frame].tag;
                e.epoch = frames[e.frame].epoch;
                e.pending = t.entry;
                e.generation = entries[t.entry].generation;
                e.release_entry = r;
                scheduled.push_front({cycle + 1, e});
            }
        }
        if (top->idle)
            idle_seen++;
    }

    void dump()
    {
        for (int r = 0; r < RELEASES; r++) {
            const ReleaseEntry& t = release_table[r];
            std::printf("  release %d busy %d started %d closed %d entry %d outstanding %d nodes %zu\n", r, t.busy,
                        t.started, t.closed_sent, t.entry, t.outstanding, t.nodes.size());
        }
        for (int id = 0; id < PENDING; id++) {
            const Entry& e = entries[id];
            if (!e.valid)
                continue;
            std::printf("  entry %d classified %d reserved %d port %d cap %d frames", id, e.classified, e.reserved, e.port,
                        at_cap >> e.port & 1);
            for (int f : e.list)
                std::printf(" %d%s%s%s", f, frames[f].ended ? (frames[f].good ? "g" : "b") : "o",
                            frames[f].removed ? "r" : "", frames[f].end_sent ? "s" : "");
            std::printf("\n");
        }
        std::printf("  maintenance %d free at %d, scheduled %zu, frees %zu\n", maintenance_entry, maintenance_free_at,
                    scheduled.size(), frees.size());
    }

    int valid_entries() const
    {
        int n = 0;
        for (const auto& e : entries)
            n += e.valid;
        return n;
    }

    void clear_model()
    {
        for (auto& e : entries) {
            uint64_t incarnation = e.incarnation;
            e = Entry();
            e.incarnation = incarnation;
        }
        attachments.clear();
        attach_pick_valid = false;
        attach_more = false;
        attach_fresh_left = ATTACH;
        attach_queued = 0;
        attachment_taken = false;
        nodes_used = 0;
        for (auto& tags : busy_tags)
            tags.clear();
        last_created = false;
        events.clear();
        for (auto& t : release_table)
            t = ReleaseEntry();
        for (auto& v : visible_made)
            v = -100;
        expected_verdict.clear();
        expected_collide.clear();
        expected_visible.clear();
        expected_up.clear();
        expected_down.clear();
        made.clear();
        walks.clear();
        walk_head.clear();
        link_checks.clear();
        maintenance_entry = -1;
        maintenance_free_at = cycle;
        frees_hold = 0;
        scheduled.clear();
        answers.clear();
        frees.clear();
        node_frame.clear();
        window_handovers.clear();
        epoch_lane = -1;
        insert_failed_at = -1;
        takeover = false;
        clear_order();
    }

public:
    void run_phase(const Phase& p, std::vector<Flow> pool)
    {
        phase = &p;
        flows = pool;
        takeover = p.takeover;
        at_share = below_share = at_cap = 0;
        int start = cycle;
        while (cycle < start + p.cycles)
            step();
    }

    // two misses in consecutive cycles: a new key and the same key (bypass), then two new keys of one
    // port one below its share (the second sees the first creation only through the bypass)
    void pairs(std::vector<Flow> pool, int rounds)
    {
        Phase quiet{"pairs", 0, 0.0, 1, 3, 40, 0, 0, 0, 0, 0, 0, 0.8, 0.9, false, 8};
        phase = &quiet;
        flows = pool;
        for (int round = 0; round < rounds; round++) {
            for (int i = 0; i < 30; i++)
                step();
            int lane = between(0, 7);
            const Flow& a = pool[(2 * round) % pool.size()];
            const Flow& b = pool[(2 * round + 1) % pool.size()];
            bool share = round & 1;
            if (share) {
                below_share = 1 << lane;
                at_share = 0;
            }
            for (int k = 0; k < 2; k++) {
                Event e;
                e.kind = EV_MISS;
                e.flow = share && k ? b : a;
                e.flow.key.protocol = 17;
                e.lane = share ? lane : (lane + k) % 8;
                e.side = e.lane & 1;
                e.frame = new_frame(e.lane, e.side);
                e.tag = frames[e.frame].tag;
                e.epoch = frames[e.frame].epoch;
                forced.push_back(e);
            }
            for (int i = 0; i < 8; i++)
                step();
            below_share = 0;
        }
        phase = nullptr;
    }

    Event miss_of(const Flow& flow, int lane)
    {
        Event e;
        e.kind = EV_MISS;
        e.flow = flow;
        e.flow.key.protocol = 17;
        e.lane = lane;
        e.side = lane & 1;
        e.frame = new_frame(lane, e.side);
        e.tag = frames[e.frame].tag;
        e.epoch = frames[e.frame].epoch;
        return e;
    }

    Event end_of(int frame, bool good)
    {
        Event e;
        e.kind = EV_END;
        e.frame = frame;
        e.lane = frames[frame].lane;
        e.tag = frames[frame].tag;
        e.epoch = frames[frame].epoch;
        e.side = good;
        return e;
    }

    // A late end status of a released frame reaches N1 in the cycle the walk frees its attachment, and
    // a miss of another pending key takes that attachment in the next cycle. Run right after a clear,
    // so that every attachment number is handed out once before the freed one comes back.
    void late_end(std::vector<Flow> pool)
    {
        Phase quiet{"late end", 0, 0.0, 1, 3, 10, 0, 0, 0, 0, 0, 0, 1.0, 0.0, false, 8};
        phase = &quiet;
        flows = pool;
        Event first = miss_of(pool[0], 0);
        int f = first.frame;
        forced.push_back(first);
        std::vector<int> others;
        for (int i = 1; i < ATTACH - 1; i++) {
            Event e = miss_of(pool[0], i % 8);
            others.push_back(e.frame);
            forced.push_back(e);
        }
        Event third = miss_of(pool[1], 2);
        int h = third.frame;
        forced.push_back(third);
        frees_hold = 1 << 30;
        for (int i = 0; i < 80; i++)
            step();
        forced.push_back(end_of(others[0], true));
        int guard = 0;
        while ((frees.empty() || frees.front() != frames[f].node) && guard++ < 600)
            step();
        check(guard < 600 && frames[f].node == 0, "late end set-up", "the first frame's list was not walked");
        int free_at = cycle + 4;
        frees_hold = free_at;
        while (cycle < free_at - 2)
            step();
        Event g = miss_of(pool[1], 3);
        int g_frame = g.frame;
        forced.push_back(g);                   // N3 in the cycle after the free
        forced.push_back(end_of(f, false));    // N1 in the cycle of the free
        for (int i = 0; i < 20; i++)
            step();
        forced.push_back(end_of(h, false));
        forced.push_back(end_of(g_frame, true));
        row("late end of a freed attachment");
        for (int i = 0; i < 300; i++)
            step();
        if (trace)
            dump();
        phase = nullptr;
    }

    // An end status pushed in the cycle its miss is in N3 reads the frame lookup before the miss's
    // attachment is written there, so the unit must take it from N3. The end is good, so an entry that
    // does not count it is never offered.
    void early_end(std::vector<Flow> pool)
    {
        Phase quiet{"early end", 0, 0.0, 1, 3, 10, 0, 0, 0, 0, 0, 0, 1.0, 0.0, false, 8};
        phase = &quiet;
        flows = pool;
        for (int i = 0; i < int(pool.size()); i++) {
            Event miss = miss_of(pool[i], i);
            forced.push_back(miss);
            for (int k = 0; k < 3; k++)
                step();
            forced.push_back(end_of(miss.frame, true));
            row("end in the N3 of its miss");
            for (int k = 0; k < 20; k++)
                step();
        }
        for (int i = 0; i < 300; i++)
            step();
        phase = nullptr;
    }

    void drain(int cycles)
    {
        Phase quiet = *phase;
        quiet.event_rate = 0;
        quiet.handover_rate = 0;
        quiet.epoch_rate = 0;
        phase = &quiet;
        for (int i = 0; i < cycles; i++)
            step();
        phase = nullptr;
    }

    void finish_takeover()
    {
        Phase quiet{"takeover drain", 0, 0, 1, 3, 40, 0, 0, 0, 0, 0, 0, 0.8, 0, true, 8};
        phase = &quiet;
        takeover = true;
        scheduled.clear();
        answers.clear();
        int waited = 0;
        while (!top->idle && waited < 64) {
            step();
            waited++;
        }
        check(top->idle, "idle after takeover", "not idle %d cycles into the takeover", waited);
        if (top->idle)
            row("idle after takeover");
        top->clear = 1;
        eval();
        edge();
        top->clear = 0;
        eval();
        clear_model();
        check(top->idle && !top->offer_valid && !top->release_start_valid, "clear", "state left after the clear");
        phase = nullptr;
    }
};

std::vector<Flow> make_flows(std::mt19937_64& random, int count, int collisions)
{
    std::vector<Flow> pool;
    auto bits = [&](int n) { return int(random() & ((1u << n) - 1)); };
    for (int i = 0; i < count; i++) {
        Flow f;
        int kind = bits(4);
        f.key.protocol = kind < 11 ? 6 : kind < 14 ? 17 : 1;
        f.key.pair = bits(2);
        f.key.inside_addr = uint32_t(random());
        f.key.outside_addr = uint32_t(random());
        f.key.inside_port = f.key.protocol == 1 ? 0 : bits(16);
        f.key.outside_port = f.key.protocol == 1 ? 0 : bits(16);
        f.bucket_1 = bits(14);
        f.bucket_2 = bits(14);
        f.fp = 1 + bits(11);
        pool.push_back(f);
    }
    // keys that share a primary bucket and fingerprint with another
    for (int i = 0; i < collisions && i + 1 < count; i += 2) {
        pool[i + 1].bucket_1 = pool[i].bucket_1;
        pool[i + 1].fp = pool[i].fp;
    }
    return pool;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    for (int i = 1; i < argc; i++)
        if (std::string(argv[i]) == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
    for (const auto& name : ROWS)
        rows[name] = 0;

    std::mt19937_64 pools(seed * 7919);
    Bench bench(seed);
    bench.reset();

    //                  name        cycles rate  flows answers   share  cap    epoch  hand  nost  repl  good  end  take   lanes
    const Phase steady   {"steady",   4000, 0.45, 24,  3, 40,   0.002, 0.002, 0.0,   0.05, 0.1,  0.05, 0.8,  1.0, false, 8};
    const Phase burst    {"burst",    3000, 1.0,  6,   3, 30,   0.0,   0.0,   0.0,   0.1,  0.05, 0.0,  0.8,  1.0, false, 8};
    const Phase flood    {"flood",    3000, 0.9,  160, 150, 400, 0.0,  0.0,   0.0,   0.02, 0.05, 0.02, 0.6,  1.0, false, 8};
    const Phase fill     {"fill",     2000, 0.2,  400, 600, 900, 0.0,  0.0,   0.0,   0.0,  0.0,  0.0,  0.6,  1.0, false, 8};
    const Phase shares   {"shares",   3000, 0.8,  40,  20, 80,  0.05,  0.01,  0.0,   0.05, 0.05, 0.05, 0.7,  1.0, false, 2};
    const Phase epochs   {"epochs",   6000, 0.5,  30,  3, 60,   0.002, 0.0,   0.008, 0.05, 0.05, 0.05, 0.5,  1.0, false, 8};
    const Phase bad      {"bad ends", 3000, 0.5,  30,  3, 30,   0.0,   0.0,   0.0,   0.05, 0.0,  0.1,  0.2,  1.0, false, 8};
    const Phase takeover {"takeover", 300,  0.7,  30,  3, 40,   0.0,   0.0,   0.0,   0.2,  0.1,  0.05, 0.8,  1.0, true,  8};

    for (const Phase* p : {&steady, &burst, &flood, &fill, &shares, &epochs, &bad}) {
        bench.run_phase(*p, make_flows(pools, p->flows, p->flows / 3));
        std::printf("phase %-10s done at cycle %d, %d entries, %d attachments\n", p->name, bench.cycle,
                    bench.valid_entries(), int(bench.attachments.size()));
        if (std::getenv("NEWFLOW_TRACE"))
            bench.dump();
    }
    bench.run_phase(steady, make_flows(pools, steady.flows, 8));
    bench.pairs(make_flows(pools, 64, 0), 16);
    std::printf("phase %-10s done at cycle %d\n", "pairs", bench.cycle);
    bench.run_phase(takeover, make_flows(pools, takeover.flows, 8));
    bench.finish_takeover();
    bench.late_end(make_flows(pools, 2, 0));
    std::printf("phase %-10s done at cycle %d\n", "late end", bench.cycle);
    bench.early_end(make_flows(pools, 4, 0));
    std::printf("phase %-10s done at cycle %d\n", "early end", bench.cycle);
    bench.run_phase(steady, make_flows(pools, steady.flows, 8));
    std::printf("phase %-10s done at cycle %d\n", "after clear", bench.cycle);

    int missed_rows = 0;
    for (const auto& name : ROWS) {
        std::printf("row %-42s %6d\n", name.c_str(), rows[name]);
        if (rows[name] == 0) {
            std::printf("FAIL row: %s never met\n", name.c_str());
            missed_rows++;
        }
    }
    int failed = 0;
    for (const auto& [name, count] : failures)
        failed += count;
    for (const auto& [name, count] : passes)
        std::printf("check %-30s %8d passed %6d failed\n", name.c_str(), count, failures.count(name) ? failures[name] : 0);
    for (const auto& [name, count] : failures)
        if (!passes.count(name))
            std::printf("check %-30s %8d passed %6d failed\n", name.c_str(), 0, count);
    if (failed || missed_rows) {
        std::printf("FAIL: %d failed checks, %d rows not met\n", failed, missed_rows);
        return 1;
    }
    std::printf("PASS: %d cycles, seed %llu\n", bench.cycle, (unsigned long long)seed);
    return 0;
}
