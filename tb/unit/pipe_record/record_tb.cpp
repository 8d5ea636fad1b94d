#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vrecord_path.h"
#include "bits.hpp"
#include "verilated.h"

namespace {

// field widths and codes of ngh_pkg and engine_pkg
constexpr int KEY_W = 118, SLOT_W = 16, BUCKET_W = 14, FP_W = 12, TIME_W = 11, RULE_W = 10;
constexpr int ENTRIES = 32, CONTEXTS = 32, JOBS = 16, CLOSES = 4, PUSHES = 6;

enum Lock { FL_NONE, FL_READ, FL_MOVE, FL_AGE, FL_DELETE, FL_INSERT, FL_REPLACE };
enum ReadKind { READ_LOOKUP, READ_AGE, READ_MOVE, READ_REPLACE };
enum Kind { IN_LOOKUP, IN_AGE, IN_MOVE, IN_REPLACE, IN_JOB, IN_EXPORT, IN_CLOSE };
enum Stage { CS_FREE, CS_PIPE, CS_WAIT, CS_ROUND };
enum Event { EV_MISS, EV_END, EV_VISIBLE, EV_HANDOVER, EV_CLOSED, EV_EPOCH };
enum Commit { MC_COMMIT, MC_RETRY, MC_DONE };
enum Replay { REPLAY_LOOKUP, REPLAY_UPDATE, REPLAY_DELETE };
enum Order { ORDER_LOOKUP, ORDER_END, ORDER_VISIBLE };
constexpr int V_FWD_HIT = 0, V_DROP_DENY = 2;
constexpr int ST_NEW = 0, ST_EST = 1, ST_FIN_OPENER = 2, ST_FIN_ANSWER = 3, ST_CLOSING = 4;
constexpr int TCP_ACK = 1, TCP_SYN = 2, TCP_FIN = 4, TCP_RST = 8;
constexpr int EXP_AGED = 0, EXP_RST = 1;
constexpr int TIMEOUT_UNEST = 30, TIMEOUT_EST = 120, TIMEOUT_TCP = 1800, TIMEOUT_CLOSING = 10;

std::map<std::string, int> failures, passes, rows;
int failure_total = 0;

bool check(bool ok, const char* name, const char* format, ...)
{
    if (ok) {
        passes[name]++;
        return true;
    }
    failure_total++;
    if (++failures[name] <= 5) {
        char text[512];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("FAIL %s: %s\n", name, text);
    }
    return false;
}

// flow state and record

struct State {
    int last_seen = 0, opener = 0, tcp = 0, rule = 0, permit = 0;
    uint64_t pack() const
    {
        return (uint64_t(last_seen) << 15) | (uint64_t(opener) << 14) | (uint64_t(tcp) << 11) |
               (uint64_t(rule) << 1) | uint64_t(permit);
    }
    static State of(uint64_t v)
    {
        State s;
        s.last_seen = int(v >> 15) & 0x7ff;
        s.opener = int(v >> 14) & 1;
        s.tcp = int(v >> 11) & 7;
        s.rule = int(v >> 1) & 0x3ff;
        s.permit = int(v & 1);
        return s;
    }
};

int protocol_of(const Bits& key) { return int(key.get(2, 8)); }
int pair_of(const Bits& key) { return int(key.get(0, 2)); }

uint64_t word_3_of(const State& state, const Bits& key) { return (state.pack() << 10) | key.get(108, 10); }
State state_of_word_3(uint64_t word_3) { return State::of(word_3 >> 10); }

Bits record_of(const State& state, const Bits& key)
{
    Bits record;
    record.place(0, KEY_W, key);
    record.set(118, 26, state.pack());
    return record;
}

// TCP state machine table of the specification
struct Change {
    bool change = false, remove = false;
    int next = 0;
};

Change state_change(const State& s, int protocol, int side, int flags)
{
    Change c;
    c.next = s.tcp;
    if (!s.permit)
        return c;
    bool answerer = side != s.opener;
    if (protocol != 6) {
        if (s.tcp == ST_NEW && answerer)
            c.next = ST_EST;
    } else if (flags & TCP_RST) {
        c.remove = true;
    } else if (s.tcp == ST_NEW && answerer) {
        c.next = ST_EST;
    } else if (s.tcp == ST_EST && (flags & TCP_FIN)) {
        c.next = answerer ? ST_FIN_ANSWER : ST_FIN_OPENER;
    } else if (s.tcp == ST_FIN_OPENER && (flags & TCP_FIN) && answerer) {
        c.next = ST_CLOSING;
    } else if (s.tcp == ST_FIN_ANSWER && (flags & TCP_FIN) && !answerer) {
        c.next = ST_CLOSING;
    }
    c.change = c.remove || c.next != s.tcp;
    return c;
}

bool unestablished(const State& s) { return !s.permit || s.tcp == ST_NEW; }

// aging table of the specification
bool expired(const State& s, int protocol, int now)
{
    int timeout;
    if (unestablished(s))
        timeout = TIMEOUT_UNEST;
    else if (s.tcp == ST_CLOSING)
        timeout = TIMEOUT_CLOSING;
    else if (protocol != 6)
        timeout = TIMEOUT_EST;
    else
        timeout = TIMEOUT_TCP;
    return ((now - s.last_seen) & 0x7ff) >= timeout;
}

// the tables the match loop keeps, as the record path sees them

struct Entry {
    int slot = 0, lock = 0, image_known = 0, moved = 0, key_entry = 0, writes = 0, users = 0;
    uint64_t word_3 = 0;
    int hold = 0, hold_lane = 0, hold_tag = 0, hold_epoch = 0, hold_next = 0, hold_remove = 0;
    int pending = 0, generation = 0, release = 0;
    Bits pack() const
    {
        Pack p(97);
        p.f(1, 1).f(16, slot).f(3, lock).f(1, image_known).f(1, moved).f(5, key_entry).f(36, word_3).f(2, writes);
        p.f(5, users).f(1, hold).f(3, hold_lane).f(7, hold_tag).f(2, hold_epoch).f(3, hold_next);
        p.f(1, hold_remove).f(6, pending).f(2, generation).f(2, release);
        return p.bits;
    }
};

struct Context {
    int stage = CS_WAIT, ended = 0, good = 0, answered = 0, dead = 0;
    int lane = 0, tag = 0, epoch = 0, side = 0, flags = 0, icmp = 0, place = 0;
    Bits key;
    int bucket_1 = 0, bucket_2 = 0, fp = 0;
    Bits fields() const
    {
        Pack p(26);
        p.f(3, lane).f(7, tag).f(2, epoch).f(1, side).f(4, flags).f(8, icmp).f(1, place);
        return p.bits;
    }
    Bits status() const
    {
        Pack p(6);
        p.f(2, stage).f(1, ended).f(1, good).f(1, answered).f(1, dead);
        return p.bits;
    }
    Bits hash() const
    {
        Pack p(40);
        p.f(14, bucket_1).f(14, bucket_2).f(12, fp);
        return p.bits;
    }
};

struct Maint {
    int kind = 0, pending = 0, generation = 0;
    Bits key;
    State state;
    int bucket_1 = 0, bucket_2 = 0, fp = 0, position = 0, position_2 = 0, excluded = 0;
    int flight = 0, flight_2 = 0, release = 0;
    Bits pack() const
    {
        Pack p(220);
        p.f(4, kind).f(6, pending).f(2, generation).b(KEY_W, key).f(26, state.pack()).f(14, bucket_1);
        p.f(14, bucket_2).f(12, fp).f(2, position).f(2, position_2).f(8, excluded).f(5, flight);
        p.f(5, flight_2).f(2, release);
        return p.bits;
    }
};

// one input of the record path and what the model expects of it

struct Input {
    int id = 0;
    int kind = IN_LOOKUP;
    int context = 0, flight = 0, key_entry = 0, candidate = 0, answered = 0, release = 0;
    int tag_mark = 0;
    Bits record;
    long arrive = 0;
    std::string row;
    bool owns_context = true;
    bool m2_write = false;                       // the M2 of the R2 cycle writes the entry or context
    std::function<void()> m2;                    // what that M2 does
    Maint maint;
};

struct Expect {
    bool flight_valid = false;
    Entry flight_fields;
    int entry = 0;
    bool lock_write = false, image_write = false, word_3_write = false, hold_write = false;
    bool users_down = false, writes_up = false, destination_write = false, destination_writes_up = false;
    int destination = 0;
    bool key_write = false;
    Bits key;
    bool context_valid = false;
    int context = 0, stage = 0, exclude = 0, candidate = 0, answered = 0;
    bool place_write = false;
    int place = 0, lane = 0, tag = 0, epoch = 0, code = 0;
    uint32_t place_release = 0, place_decided = 0;
    bool raise = false;
    int raise_entry = 0;

    bool write = false;
    int write_words = 0, write_slot = 0, write_entry = 0;
    Bits write_data;
    bool event = false;
    int event_kind = 0;
    bool event_key = false;
    Bits event_key_value;
    std::vector<std::pair<std::string, std::pair<int, int>>> event_fields;
    bool replay = false;
    int replay_kind = 0, replay_context = 0;
    bool commit = false;
    int commit_code = 0, commit_excluded = 0;
    uint32_t unest = 0;
    bool exported = false;
    int export_reason = 0;
    Bits export_record;
    bool hit = false, false_positive = false;
    bool order = false;
    int order_kind = 0, order_miss = 0, order_replace = 0, order_handover = 0, order_code = 0;
};

struct Snapshot {
    Entry entry;
    Context context;
    Bits entry_key;
    int lane_epoch = 0, older = 0, count = 0;
};

struct Bench {
    Vrecord_path* top;
    std::mt19937 rng;
    long cycle = 0;
    int now = 100;

    Entry entries[ENTRIES];
    Bits key_ram[ENTRIES];
    Context contexts[CONTEXTS];
    int lane_epoch[8] = {};
    uint32_t older = 0;
    uint32_t older_in_r1 = 0;                    // the flags driven a cycle ago, which R2 reads
    int counts[4] = {};
    bool export_full = false;
    Maint maint;

    std::deque<Input> tags;                      // read tags with their records
    int tag_write = 0, tag_read = 0;
    std::deque<Input> jobs, closes;              // as the record path holds them
    std::map<long, Input> job_pushes, close_pushes;
    std::map<long, Input> taken;                 // by R0 cycle
    std::map<long, Snapshot> snapshots;
    std::map<long, Expect> rw_expect, push_expect;
    std::multiset<int> busy_entries, busy_contexts;

    int key_addr = 0, context_addr = 0;
    Bits key_data, context_key;
    Bits fields_data;
    int next_id = 0;
    long last_take = -10;

    explicit Bench(Vrecord_path* t, unsigned seed) : top(t), rng(seed) {}

    static void release(std::multiset<int>& busy, int index)
    {
        auto it = busy.find(index);
        if (it != busy.end())
            busy.erase(it);
    }

    int random(int n) { return int(rng() % unsigned(n)); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }

    Bits random_key()
    {
        Bits key;
        for (int i = 0; i < KEY_W; i += 32)
            key.set(i, KEY_W - i < 32 ? KEY_W - i : 32, rng());
        static const int protocols[] = {6, 6, 17, 1};
        key.set(2, 8, protocols[random(4)]);
        return key;
    }

    State random_state(const Bits& key)
    {
        State s;
        s.permit = chance(0.75);
        s.opener = random(2);
        s.tcp = protocol_of(key) == 6 ? random(5) : random(2);
        s.rule = random(1024);
        s.last_seen = (now - random(40) - (chance(0.3) ? random(2000) : 0)) & 0x7ff;
        return s;
    }

    // ports

    void drive()
    {
        top->odd_cycle = cycle & 1;
        top->now = now;
        Bits lanes;
        for (int l = 0; l < 8; l++)
            lanes.set(2 * l, 2, lane_epoch[l]);
        store(top->lane_epoch, lanes);
        Pack cfg(220);
        cfg.f(64, 0).f(64, 0).f(24, 0).f(16, 4096).f(8, 3).f(11, TIMEOUT_UNEST).f(11, TIMEOUT_EST);
        cfg.f(11, TIMEOUT_TCP).f(11, TIMEOUT_CLOSING);
        store(top->cfg, cfg.bits);

        bool record_here = !tags.empty() && tags.front().arrive <= cycle;
        top->tag_valid = !tags.empty();
        top->sram_resp_valid = record_here;
        if (!tags.empty()) {
            const Input& in = tags.front();
            static const int read_kind[] = {READ_LOOKUP, READ_AGE, READ_MOVE, READ_REPLACE};
            Pack tag(16);
            tag.f(2, read_kind[in.kind]).f(5, in.context).f(5, in.flight).f(3, in.candidate).f(1, in.answered);
            store(top->tag, tag.bits);
            store(top->sram_resp, record_here ? in.record : Bits());
        }
        top->tag_read_pointer = tag_read & 63;

        top->job_push = job_pushes.count(cycle);
        if (top->job_push) {
            const Input& in = job_pushes[cycle];
            Pack job(27);
            job.f(2, in.kind == IN_EXPORT).f(5, in.context).f(5, in.flight).f(5, in.key_entry);
            job.f(3, in.candidate).f(1, in.answered).f(6, in.tag_mark);
            store(top->job, job.bits);
        }
        top->close_push = close_pushes.count(cycle);
        if (top->close_push) {
            const Input& in = close_pushes[cycle];
            Pack close(7);
            close.f(2, in.release).f(5, in.flight);
            store(top->close_job, close.bits);
        }
        store(top->maint_entry, maint.pack());

        store(top->key_read_data, key_data);
        store(top->context_key_data, context_key);
        store(top->context_fields, fields_data);
        store(top->flight_read, entries[top->flight_read_entry].pack());
        store(top->context_status, contexts[top->context_status_entry].status());
        store(top->context_hash, contexts[top->context_status_entry].hash());
        top->place_older_undecided = older;
        // the match loop's flag of the M2 write of the R2 cycle, seen in RW
        auto in_rw = taken.find(cycle - 3);
        top->m2_wrote = in_rw != taken.end() && in_rw->second.m2_write;
        Bits count_bits;
        for (int r = 0; r < 4; r++)
            count_bits.set(5 * r, 5, counts[r]);
        top->handover_count = count_bits.get(0, 20);
        top->export_full = export_full;
    }

    // the model's R0: a close job first, then records and jobs in push order
    int expected_take()
    {
        if (top->running == 0 || (cycle & 1))
            return -1;
        if (!closes.empty())
            return IN_CLOSE;
        bool record = !tags.empty() && tags.front().arrive <= cycle;
        bool job = !jobs.empty();
        if (job && (tag_read & 63) == jobs.front().tag_mark)
            return IN_JOB;
        if (record)
            return IN_LOOKUP;
        return -1;
    }

    Expect decide(const Input& in, const Snapshot& s);
    void compare_rw(const Expect& e);
    void compare_pushes(const Expect& e);
    void apply(const Expect& e, const Input& in);

    bool idle_expected()
    {
        for (long t = cycle - 3; t < cycle; t++)
            if (taken.count(t))
                return false;
        auto p = push_expect.find(cycle);
        return p == push_expect.end() ||
               !(p->second.write || p->second.event || p->second.replay || p->second.commit || p->second.exported);
    }

    void step()
    {
        bool idle_model = idle_expected();
        drive();
        top->eval();
        check(top->idle == idle_model, "idle", "cycle %ld idle %d model %d", cycle, int(top->idle), int(idle_model));

        if (std::getenv("RECORD_TRACE"))
            std::printf("cycle %ld: job_push %d close_push %d tag_valid %d resp %d key_read %d ctx_read %d rw %d\n",
                        cycle, int(top->job_push), int(top->close_push), int(top->tag_valid),
                        int(top->sram_resp_valid), int(top->key_read_entry), int(top->context_read_entry),
                        int(top->flight_rw_valid));
        // R0
        int take = expected_take();
        bool record_taken = top->tag_take;
        check(record_taken == (take == IN_LOOKUP), "take_record", "cycle %ld tag_take %d, model %d", cycle,
              int(record_taken), take);
        check(top->sram_resp_ready == top->tag_take, "resp_ready", "cycle %ld", cycle);
        if (take >= 0) {
            Input in;
            if (take == IN_CLOSE) {
                in = closes.front();
                closes.pop_front();
            } else if (take == IN_JOB) {
                in = jobs.front();
                jobs.pop_front();
                auto before = taken.find(cycle - 2);
                if (before != taken.end() && before->second.kind <= IN_REPLACE && before->second.flight == in.key_entry)
                    rows["job key written by RW in the cycle after its read"]++;
                check(top->key_read_entry == in.key_entry && top->context_read_entry == in.context,
                      "r0_job_address", "cycle %ld key %d/%d context %d/%d", cycle, top->key_read_entry,
                      in.key_entry, top->context_read_entry, in.context);
            } else {
                in = tags.front();
                tags.pop_front();
                tag_read++;
                check(top->key_read_entry == in.flight && top->context_read_entry == in.context,
                      "r0_record_address", "cycle %ld key %d/%d context %d/%d", cycle, top->key_read_entry,
                      in.flight, top->context_read_entry, in.context);
            }
            taken[cycle] = in;
            last_take = cycle;
            if (std::getenv("RECORD_TRACE"))
                std::printf("cycle %ld: R0 takes kind %d flight %d key_entry %d context %d\n", cycle, in.kind,
                            in.flight, in.key_entry, in.context);
        }

        // RW of the input taken three cycles ago, decided from its R2 snapshot
        auto rw = taken.find(cycle - 3);
        if (rw != taken.end()) {
            Expect e = decide(rw->second, snapshots[cycle - 3]);
            compare_rw(e);
            push_expect[cycle + 1] = e;
            apply(e, rw->second);
            release(busy_entries, rw->second.flight);
            if (rw->second.key_entry != rw->second.flight)
                release(busy_entries, rw->second.key_entry);
            if (rw->second.owns_context)
                release(busy_contexts, rw->second.context);
            taken.erase(rw);
            snapshots.erase(cycle - 3);
        } else {
            check(!top->flight_rw_valid && !top->flight_key_write_valid && !top->context_rw_valid &&
                      !top->place_write_valid && top->place_release == 0 && top->place_decided == 0 &&
                      !top->handover_raise_valid,
                  "rw_quiet", "cycle %ld: RW output without an input", cycle);
        }
        auto push = push_expect.find(cycle);
        if (push != push_expect.end()) {
            compare_pushes(push->second);
            push_expect.erase(push);
        } else {
            check(!top->write_push && !top->event_push && !top->replay_push && !top->maint_commit_valid &&
                      top->unest_delta == 0 && !top->export_valid && !top->order_valid && top->events == 0,
                  "push_quiet", "cycle %ld: push without an input", cycle);
        }

        // compare room, registered from the count at the end of the last cycle
        check(top->compare_room == room_expected, "compare_room", "cycle %ld room %d model %d", cycle,
              int(top->compare_room), int(room_expected));

        // R2 snapshot of the input taken two cycles ago, then the M2 of this cycle
        auto r2 = taken.find(cycle - 2);
        if (r2 != taken.end()) {
            const Input& in = r2->second;
            Snapshot s;
            s.entry = entries[in.flight];
            s.context = contexts[in.context];
            s.entry_key = key_ram[in.key_entry];
            s.lane_epoch = lane_epoch[s.context.lane];
            s.older = (older_in_r1 >> (2 * s.context.lane + s.context.place)) & 1;
            s.count = counts[in.release];
            snapshots[cycle - 2] = s;
            if (in.m2)
                in.m2();
        }

        // RAM reads registered at the edge, before this cycle's writes
        key_data = key_ram[top->key_read_entry];
        context_key = contexts[top->context_read_entry].key;
        fields_data = contexts[top->context_read_entry].fields();

        older_in_r1 = top->place_older_undecided;

        // queue pushes land at the edge
        if (top->job_push) {
            jobs.push_back(job_pushes[cycle]);
            job_pushes.erase(cycle);
        }
        if (top->close_push) {
            closes.push_back(close_pushes[cycle]);
            close_pushes.erase(cycle);
        }
        room_expected = int(jobs.size()) <= JOBS - PUSHES;

        // sram_flush empties the stages, both queues and, outside this unit, the read tags
        if (top->clear)
            flush();

        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        cycle++;
    }

    void flush()
    {
            for (auto& in : taken) {
                release(busy_entries, in.second.flight);
                if (in.second.key_entry != in.second.flight)
                    release(busy_entries, in.second.key_entry);
                if (in.second.owns_context)
                    release(busy_contexts, in.second.context);
            }
            taken.clear();
            snapshots.clear();
            push_expect.clear();
            jobs.clear();
            closes.clear();
            tags.clear();
            tag_read = tag_write = 0;
            room_expected = true;
    }

    bool room_expected = false;

    void run(long cycles)
    {
        for (long i = 0; i < cycles; i++)
            step();
    }
};

// the record path decision table, row by row

Expect Bench::decide(const Input& in, const Snapshot& s)
{
    Expect e;
    const Entry& entry = s.entry;
    const Context& c = s.context;
    e.entry = in.flight;
    auto frame_place = [&](uint32_t& mask) { mask |= 1u << (2 * c.lane + c.place); };
    auto round = [&](int kind) {
        e.replay = true;
        e.replay_kind = kind;
        e.replay_context = in.context;
        e.stage = CS_ROUND;
    };

    if (in.kind == IN_CLOSE) {
        if (s.count == 0) {
            rows["close job, count zero"]++;
            e.flight_valid = true;
            e.lock_write = true;
            e.flight_fields.lock = FL_NONE;
            e.event = true;
            e.event_kind = EV_CLOSED;
            e.event_fields = {{"flight", {in.flight, 5}}, {"release", {in.release, 2}}};
        } else {
            rows["close job, handovers outstanding"]++;
        }
        return e;
    }

    e.flight_valid = true;
    if (in.kind == IN_EXPORT) {
        rows["export job"]++;
        e.users_down = true;
        e.exported = true;
        e.export_reason = EXP_RST;
        e.export_record = record_of(state_of_word_3(entry.word_3), s.entry_key);
        return e;
    }

    bool record = in.kind != IN_JOB;
    Bits record_key = in.record.slice(0, KEY_W);
    State record_state = State::of(in.record.get(118, 26));
    if (record) {
        e.image_write = e.word_3_write = true;
        e.flight_fields.word_3 = word_3_of(record_state, record_key);
        e.key_write = true;
        e.key = record_key;
    }

    if (in.kind == IN_AGE) {
        bool old = expired(record_state, protocol_of(record_key), now);
        rows[old ? "age record, expired" : "age record, live"]++;
        e.lock_write = true;
        e.flight_fields.lock = old ? FL_DELETE : FL_NONE;
        e.commit = true;
        e.commit_code = old ? MC_COMMIT : MC_DONE;
        if (old) {
            e.exported = true;
            e.export_reason = EXP_AGED;
            e.export_record = in.record;
        }
        return e;
    }
    if (in.kind == IN_MOVE) {
        rows["move record"]++;
        e.destination_write = e.destination_writes_up = true;
        e.destination = in.maint.flight_2;
        e.write = true;
        e.write_words = 0xf;
        e.write_slot = (in.maint.bucket_2 << 2) | in.maint.position_2;
        e.write_entry = in.maint.flight_2;
        e.write_data = in.record;
        e.commit = true;
        e.commit_code = MC_COMMIT;
        return e;
    }
    if (in.kind == IN_REPLACE) {
        e.lock_write = true;
        e.commit = true;
        if (record_key.equal(in.maint.key, KEY_W)) {
            rows["replace record, key equal"]++;
            State next = in.maint.state;
            next.tcp = ST_NEW;
            next.last_seen = now;
            e.flight_fields.lock = FL_INSERT;
            e.flight_fields.word_3 = word_3_of(next, record_key);
            e.writes_up = true;
            e.write = true;
            e.write_words = 8;
            e.write_slot = entry.slot;
            e.write_entry = in.flight;
            e.write_data.set(108, 36, e.flight_fields.word_3);
            e.event = true;
            e.event_kind = EV_VISIBLE;
            e.event_fields = {{"pending", {in.maint.pending, 6}}, {"generation", {in.maint.generation, 2}},
                              {"release", {in.maint.release, 2}}, {"flight", {in.flight, 5}},
                              {"slot", {entry.slot, 16}}};
            e.commit_code = MC_DONE;
            int pair = pair_of(record_key);
            if (unestablished(record_state))
                e.unest |= 1u << (2 * (2 * pair + record_state.opener));
            e.unest |= 2u << (2 * (2 * pair + in.maint.state.opener));
            e.order = true;
            e.order_kind = ORDER_VISIBLE;
            e.order_replace = 1;
        } else {
            rows["replace record, key differs"]++;
            e.flight_fields.lock = FL_NONE;
            e.commit_code = MC_RETRY;
            e.commit_excluded = 1 << in.candidate;
        }
        return e;
    }

    // lookups, from a record or from a job on the entry's image
    bool job = in.kind == IN_JOB;
    if (job)
        e.users_down = true;
    else {
        e.lock_write = true;
        e.flight_fields.lock = FL_NONE;
    }
    e.context_valid = true;
    e.context = in.context;
    e.stage = CS_FREE;
    e.candidate = in.candidate;
    e.answered = in.answered;
    const Bits& key = job ? s.entry_key : record_key;
    State state = job ? state_of_word_3(entry.word_3) : record_state;
    int lock = job ? entry.lock : FL_NONE;
    int hold = job ? entry.hold : 0;
    int writes = job ? entry.writes : 0;
    bool answered = in.answered;
    bool stale = in.m2_write;

    if (c.epoch != s.lane_epoch) {
        rows[record ? "lookup record, old epoch" : "lookup job, old epoch"]++;
        if (!answered) {
            frame_place(e.place_release);
            frame_place(e.place_decided);
        }
        return e;
    }
    if (!key.equal(c.key, KEY_W)) {
        rows[record ? "lookup record, key differs" : "lookup job, key differs"]++;
        e.exclude = 1;
        e.false_positive = true;
        round(answered ? REPLAY_UPDATE : REPLAY_LOOKUP);
        return e;
    }
    // a delete (dead) or a move commit (moved) has cleared the job's slot since the job was made
    bool cleared = job && (c.dead || entry.moved);
    if (job && !answered && (lock == FL_AGE || lock == FL_DELETE || cleared)) {
        rows[entry.moved ? "lookup job, slot cleared by a move, lookup round"
                         : "lookup job, age or delete lock or slot cleared, lookup round"]++;
        round(REPLAY_LOOKUP);
        return e;
    }
    bool deny_other = !state.permit && c.side != state.opener;
    bool insert = job && lock == FL_INSERT && !deny_other;
    if (deny_other || insert) {
        if (answered) {
            rows["update pass meets a deny record or an insert, dropped"]++;
            return e;
        }
        e.hit = true;
        if (s.older) {
            rows["order rule: newer lookup round while the older is undecided"]++;
            e.hit = false;
            round(REPLAY_LOOKUP);
            return e;
        }
        frame_place(e.place_decided);
        e.order = true;
        if (deny_other) {
            rows[record ? "lookup record, deny, other side" : "lookup job, deny, other side"]++;
            frame_place(e.place_release);
            e.event = true;
            e.event_kind = EV_MISS;
            e.event_fields = {{"lane", {c.lane, 3}}, {"tag", {c.tag, 7}}, {"epoch", {c.epoch, 2}},
                              {"side", {c.side, 1}}, {"flags", {c.flags, 4}}, {"icmp", {c.icmp, 8}},
                              {"bucket_1", {c.bucket_1, 14}}, {"bucket_2", {c.bucket_2, 14}},
                              {"fp", {c.fp, 12}}, {"slot", {entry.slot, 16}}, {"replace", {1, 1}}};
            e.order_miss = e.order_replace = 1;
            e.event_key = true;
            e.event_key_value = c.key;
        } else {
            rows["lookup job, LOCK_INSERT"]++;
            e.raise = true;
            e.raise_entry = entry.release;
            e.event = true;
            e.event_kind = EV_HANDOVER;
            e.event_fields = {{"lane", {c.lane, 3}}, {"tag", {c.tag, 7}}, {"epoch", {c.epoch, 2}},
                              {"place", {c.place, 1}}, {"pending", {entry.pending, 6}},
                              {"generation", {entry.generation, 2}}, {"release", {entry.release, 2}},
                              {"flight", {in.flight, 5}}};
            e.order_handover = 1;
        }
        return e;
    }
    if (job && !answered && hold && entry.hold_lane == c.lane) {
        rows["lookup job, held by its own lane"]++;
        round(REPLAY_LOOKUP);
        return e;
    }

    // verdict at once, then the update
    if (!answered) {
        e.hit = true;
        e.place_write = true;
        e.place = c.place;
        e.lane = c.lane;
        e.tag = c.tag;
        e.epoch = c.epoch;
        e.code = state.permit ? V_FWD_HIT : V_DROP_DENY;
        frame_place(e.place_decided);
        e.answered = 1;
        e.order = true;
        e.order_code = e.code;
        rows[state.permit ? (record ? "lookup record, permit" : "lookup job, permit")
                          : (record ? "lookup record, deny, opener" : "lookup job, deny, opener")]++;
    }
    if (stale) {
        rows["entry or context written by the M2 of R2, update round"]++;
        round(REPLAY_UPDATE);
        return e;
    }
    if (job && lock != FL_NONE) {
        rows["lookup job, move, delete, age or replace lock, update round"]++;
        round(REPLAY_UPDATE);
        return e;
    }
    if (cleared) {
        rows[entry.moved ? "update of a job whose slot a move cleared, round"
                         : "update of a job whose slot a delete cleared, round"]++;
        round(REPLAY_UPDATE);
        return e;
    }
    if (job && writes >= 2) {
        rows["lookup job, two writes queued, update round"]++;
        round(REPLAY_UPDATE);
        return e;
    }
    Change change = state_change(state, protocol_of(key), c.side, c.flags);
    State next = state;
    next.last_seen = now;
    bool write = true;
    if (change.change) {
        if (hold) {
            rows["state event behind another hold, round"]++;
            round(REPLAY_UPDATE);
        } else if (s.older) {
            rows["state event of a newer lookup while the older is undecided, round"]++;
            round(REPLAY_UPDATE);
        } else if (!c.ended) {
            rows["state event takes the hold"]++;
            e.hold_write = true;
            e.flight_fields.hold = 1;
            e.flight_fields.hold_lane = c.lane;
            e.flight_fields.hold_tag = c.tag;
            e.flight_fields.hold_epoch = c.epoch;
            e.flight_fields.hold_next = change.next;
            e.flight_fields.hold_remove = change.remove;
        } else if (c.good && change.remove) {
            rows["update, ended good, RST: delete commit"]++;
            write = false;
            e.lock_write = true;
            e.flight_fields.lock = FL_DELETE;
            round(REPLAY_DELETE);
            e.exported = true;
            e.export_reason = EXP_RST;
            e.export_record = record_of(state, key);
        } else if (c.good) {
            rows["update, ended good, state written"]++;
            next.tcp = change.next;
            if (unestablished(state) && change.next != ST_NEW)
                e.unest |= 1u << (2 * (2 * pair_of(key) + state.opener));
        } else {
            rows["update, ended bad, state dropped"]++;
        }
    }
    if (write) {
        e.word_3_write = true;
        e.flight_fields.word_3 = word_3_of(next, key);
        e.writes_up = true;
        e.write = true;
        e.write_words = 8;
        e.write_slot = entry.slot;
        e.write_entry = in.flight;
        e.write_data.set(108, 36, e.flight_fields.word_3);
    }
    return e;
}

void Bench::compare_rw(const Expect& e)
{
    check(top->flight_rw_valid == e.flight_valid, "flight_rw_valid", "cycle %ld: %d model %d", cycle,
          int(top->flight_rw_valid), int(e.flight_valid));
    if (e.flight_valid && top->flight_rw_valid) {
        Unpack u(load(top->flight_rw), 74);
        int entry = int(u.f(5)), lock_write = int(u.f(1)), lock = int(u.f(3)), image_write = int(u.f(1));
        int word_3_write = int(u.f(1));
        uint64_t word_3 = u.f(36);
        int hold_write = int(u.f(1)), hold = int(u.f(1)), hold_lane = int(u.f(3)), hold_tag = int(u.f(7));
        int hold_epoch = int(u.f(2)), hold_next = int(u.f(3)), hold_remove = int(u.f(1));
        int users_down = int(u.f(1)), writes_up = int(u.f(1)), destination_write = int(u.f(1));
        int destination = int(u.f(5)), destination_writes_up = int(u.f(1));
        check(entry == e.entry, "flight_rw.entry", "cycle %ld: %d model %d", cycle, entry, e.entry);
        check(lock_write == e.lock_write && (!lock_write || lock == e.flight_fields.lock), "flight_rw.lock",
              "cycle %ld: write %d lock %d, model %d %d", cycle, lock_write, lock, int(e.lock_write),
              e.flight_fields.lock);
        check(image_write == e.image_write, "flight_rw.image", "cycle %ld: %d model %d", cycle, image_write,
              int(e.image_write));
        check(word_3_write == e.word_3_write && (!word_3_write || word_3 == e.flight_fields.word_3),
              "flight_rw.word_3", "cycle %ld: write %d %09llx, model %d %09llx", cycle, word_3_write,
              (unsigned long long)word_3, int(e.word_3_write), (unsigned long long)e.flight_fields.word_3);
        const Entry& f = e.flight_fields;
        check(hold_write == e.hold_write &&
                  (!hold_write || (hold == 1 && hold_lane == f.hold_lane && hold_tag == f.hold_tag &&
                                   hold_epoch == f.hold_epoch && hold_next == f.hold_next &&
                                   hold_remove == f.hold_remove)),
              "flight_rw.hold", "cycle %ld: write %d next %d remove %d, model %d %d %d", cycle, hold_write,
              hold_next, hold_remove, int(e.hold_write), f.hold_next, f.hold_remove);
        check(users_down == e.users_down && writes_up == e.writes_up, "flight_rw.counts",
              "cycle %ld: users_down %d writes_up %d, model %d %d", cycle, users_down, writes_up,
              int(e.users_down), int(e.writes_up));
        check(destination_write == e.destination_write && destination_writes_up == e.destination_writes_up &&
                  (!destination_write || destination == e.destination),
              "flight_rw.destination", "cycle %ld", cycle);
    }
    check(top->flight_key_write_valid == e.key_write, "key_write", "cycle %ld: %d model %d", cycle,
          int(top->flight_key_write_valid), int(e.key_write));
    if (e.key_write && top->flight_key_write_valid) {
        Unpack u(load(top->flight_key_write), 123);
        int entry = int(u.f(5));
        Bits key = u.b(KEY_W);
        check(entry == e.entry && key.equal(e.key, KEY_W), "key_write.data", "cycle %ld entry %d", cycle, entry);
    }
    check(top->context_rw_valid == e.context_valid, "context_rw_valid", "cycle %ld: %d model %d", cycle,
          int(top->context_rw_valid), int(e.context_valid));
    if (e.context_valid && top->context_rw_valid) {
        Unpack u(load(top->context_rw), 12);
        int context = int(u.f(5)), stage = int(u.f(2)), exclude = int(u.f(1)), candidate = int(u.f(3));
        int answered = int(u.f(1));
        check(context == e.context && stage == e.stage && exclude == e.exclude &&
                  (!exclude || candidate == e.candidate) && answered == e.answered,
              "context_rw", "cycle %ld: ctx %d stage %d exclude %d cand %d answered %d, model %d %d %d %d %d",
              cycle, context, stage, exclude, candidate, answered, e.context, e.stage, e.exclude, e.candidate,
              e.answered);
    }
    check(top->place_write_valid == e.place_write, "place_write", "cycle %ld: %d model %d", cycle,
          int(top->place_write_valid), int(e.place_write));
    if (e.place_write && top->place_write_valid) {
        Unpack u(load(top->place_verdict), 15);
        int lane = int(u.f(3)), tag = int(u.f(7)), epoch = int(u.f(2)), code = int(u.f(3));
        check(top->place_write_place == e.place && lane == e.lane && tag == e.tag && epoch == e.epoch &&
                  code == e.code,
              "place_verdict", "cycle %ld: place %d lane %d code %d, model %d %d %d", cycle,
              int(top->place_write_place), lane, code, e.place, e.lane, e.code);
    }
    check(top->place_release == e.place_release && top->place_decided == e.place_decided, "place_masks",
          "cycle %ld: release %04x decided %04x, model %04x %04x", cycle, top->place_release,
          top->place_decided, e.place_release, e.place_decided);
    check(top->handover_raise_valid == e.raise && (!e.raise || top->handover_raise_entry == e.raise_entry),
          "handover_raise", "cycle %ld: %d model %d", cycle, int(top->handover_raise_valid), int(e.raise));
}

void Bench::compare_pushes(const Expect& e)
{
    check(top->write_push == e.write, "write_push", "cycle %ld: %d model %d", cycle, int(top->write_push),
          int(e.write));
    if (e.write && top->write_push) {
        Unpack u(load(top->write_cmd), 165);
        int write = int(u.f(1)), words = int(u.f(4)), slot = int(u.f(16));
        Bits data = u.b(144);
        bool data_ok = words == 0xf ? data.equal(e.write_data, 144)
                                    : data.get(108, 36) == e.write_data.get(108, 36);
        check(write == 1 && words == e.write_words && slot == e.write_slot && data_ok &&
                  top->write_entry == e.write_entry,
              "write_cmd", "cycle %ld: words %x slot %04x entry %d w3 %09llx, model %x %04x %d %09llx", cycle,
              words, slot, int(top->write_entry), (unsigned long long)data.get(108, 36), e.write_words,
              e.write_slot, e.write_entry, (unsigned long long)e.write_data.get(108, 36));
    }
    check(top->event_push == e.event, "event_push", "cycle %ld: %d model %d", cycle, int(top->event_push),
          int(e.event));
    if (e.event && top->event_push) {
        Unpack u(load(top->event_entry), 219);
        std::map<std::string, int> got;
        got["kind"] = int(u.f(3));
        got["lane"] = int(u.f(3));
        got["tag"] = int(u.f(7));
        got["epoch"] = int(u.f(2));
        got["place"] = int(u.f(1));
        got["side"] = int(u.f(1));
        got["flags"] = int(u.f(4));
        got["icmp"] = int(u.f(8));
        Bits key = u.b(KEY_W);
        got["bucket_1"] = int(u.f(14));
        got["bucket_2"] = int(u.f(14));
        got["fp"] = int(u.f(12));
        got["slot"] = int(u.f(16));
        got["replace"] = int(u.f(1));
        got["pending"] = int(u.f(6));
        got["generation"] = int(u.f(2));
        got["flight"] = int(u.f(5));
        got["release"] = int(u.f(2));
        check(got["kind"] == e.event_kind, "event.kind", "cycle %ld: %d model %d", cycle, got["kind"], e.event_kind);
        for (auto& field : e.event_fields)
            check(got[field.first] == field.second.first, "event.fields", "cycle %ld kind %d: %s %d model %d",
                  cycle, e.event_kind, field.first.c_str(), got[field.first], field.second.first);
        if (e.event_key)
            check(key.equal(e.event_key_value, KEY_W), "event.key", "cycle %ld", cycle);
    }
    check(top->replay_push == e.replay, "replay_push", "cycle %ld: %d model %d", cycle, int(top->replay_push),
          int(e.replay));
    if (e.replay && top->replay_push) {
        Unpack u(load(top->replay), 7);
        int kind = int(u.f(2)), context = int(u.f(5));
        check(kind == e.replay_kind && context == e.replay_context, "replay", "cycle %ld: kind %d ctx %d, model %d %d",
              cycle, kind, context, e.replay_kind, e.replay_context);
    }
    check(top->maint_commit_valid == e.commit, "maint_commit_valid", "cycle %ld: %d model %d", cycle,
          int(top->maint_commit_valid), int(e.commit));
    if (e.commit && top->maint_commit_valid) {
        Unpack u(load(top->maint_commit), 10);
        int code = int(u.f(2)), excluded = int(u.f(8));
        check(code == e.commit_code && excluded == e.commit_excluded, "maint_commit",
              "cycle %ld: code %d excluded %02x, model %d %02x", cycle, code, excluded, e.commit_code,
              e.commit_excluded);
    }
    check(top->unest_delta == e.unest, "unest_delta", "cycle %ld: %04x model %04x", cycle, top->unest_delta, e.unest);
    bool lost = e.exported && export_full;
    check(top->export_valid == (e.exported && !export_full), "export_valid", "cycle %ld: %d model %d", cycle,
          int(top->export_valid), int(e.exported && !export_full));
    if (e.exported && top->export_valid) {
        Unpack u(load(top->export_data), 146);
        int reason = int(u.f(2));
        Bits record = u.b(144);
        check(reason == e.export_reason && record.equal(e.export_record, 144), "export_data",
              "cycle %ld: reason %d model %d", cycle, reason, e.export_reason);
    }
    int events = int(top->events);
    check(((events >> 11) & 1) == e.hit && ((events >> 9) & 1) == e.false_positive && ((events >> 2) & 1) == lost &&
              (events & ~((1 << 11) | (1 << 9) | (1 << 2))) == 0,
          "events", "cycle %ld: %03x, model hit %d fp %d lost %d", cycle, events, int(e.hit),
          int(e.false_positive), int(lost));
    check(top->order_valid == e.order, "order_valid", "cycle %ld: %d model %d", cycle, int(top->order_valid),
          int(e.order));
    if (e.order && top->order_valid) {
        Unpack u(load(top->order), 47);
        int kind = int(u.f(3)), record_path = int(u.f(1)), miss = int(u.f(1)), replace = int(u.f(1));
        int handover = int(u.f(1));
        u.f(1);
        int code = int(u.f(3));
        check(kind == e.order_kind && record_path == 1 && miss == e.order_miss && replace == e.order_replace &&
                  handover == e.order_handover && code == e.order_code,
              "order", "cycle %ld: kind %d miss %d replace %d handover %d code %d", cycle, kind, miss, replace,
              handover, code);
    }
}

// the match loop's side of RW: the model's writes, so that later inputs see them
void Bench::apply(const Expect& e, const Input& in)
{
    if (e.flight_valid) {
        Entry& entry = entries[e.entry];
        if (e.lock_write)
            entry.lock = e.flight_fields.lock;
        if (e.word_3_write)
            entry.word_3 = e.flight_fields.word_3;
        if (e.image_write)
            entry.image_known = 1;
        if (e.hold_write) {
            entry.hold = 1;
            entry.hold_lane = e.flight_fields.hold_lane;
        }
        if (e.users_down && entry.users > 0)
            entry.users--;
        if (e.writes_up)
            entry.writes++;
    }
    if (e.key_write)
        key_ram[e.entry] = e.key;
    if (e.context_valid) {
        contexts[in.context].stage = e.stage;
        contexts[in.context].answered = e.answered;
    }
}

}  // namespace

// stimulus

struct Stimulus {
    Bench& b;
    explicit Stimulus(Bench& bench) : b(bench) {}

    int free_index(std::multiset<int>& busy, int count)
    {
        for (int tries = 0; tries < 200; tries++) {
            int i = b.random(count);
            if (!busy.count(i)) {
                busy.insert(i);
                return i;
            }
        }
        return -1;
    }

    // a lookup context and an entry in a random state; the caller pushes it
    bool lookup(Input& in, bool job, bool answered)
    {
        int context = free_index(b.busy_contexts, CONTEXTS);
        int flight = free_index(b.busy_entries, ENTRIES);
        if (context < 0 || flight < 0)
            return false;
        in.context = context;
        in.flight = flight;
        in.key_entry = flight;
        in.candidate = b.random(8);
        in.answered = answered;
        Context& c = b.contexts[context];
        c = Context();
        c.stage = CS_WAIT;
        c.answered = answered;
        c.dead = job && b.chance(0.08);
        c.lane = b.random(8);
        c.tag = b.random(128);
        c.epoch = b.random(4);
        c.side = b.random(2);
        c.place = b.random(2);
        c.icmp = b.random(256);
        c.bucket_1 = b.random(1 << BUCKET_W);
        c.bucket_2 = b.random(1 << BUCKET_W);
        c.fp = 1 + b.random(4095);
        c.key = b.random_key();
        c.flags = protocol_of(c.key) == 6 ? b.random(16) & (b.chance(0.2) ? 15 : 7) : 0;
        if (answered && b.chance(0.5)) {
            c.ended = 1;
            c.good = b.chance(0.7);
        }
        b.lane_epoch[c.lane] = b.chance(0.06) ? (c.epoch + 1) & 3 : c.epoch;
        b.older &= ~(1u << (2 * c.lane + c.place));
        if (b.chance(0.2))
            b.older |= 1u << (2 * c.lane + c.place);

        Bits key = c.key;
        if (b.chance(0.2)) {
            int bit = b.random(KEY_W);
            key.set(bit, 1, 1 - key.get(bit, 1));
        }
        State state = b.random_state(key);
        Entry& entry = b.entries[flight];
        entry = Entry();
        entry.slot = b.random(1 << SLOT_W);
        entry.image_known = 1;
        entry.users = 1 + b.random(3);
        entry.pending = b.random(64);
        entry.generation = b.random(4);
        entry.release = b.random(4);
        if (job) {
            in.kind = IN_JOB;
            entry.word_3 = word_3_of(state, key);
            static const int locks[] = {FL_NONE, FL_NONE, FL_NONE, FL_NONE, FL_NONE, FL_INSERT, FL_INSERT,
                                        FL_MOVE, FL_AGE, FL_DELETE, FL_REPLACE};
            entry.lock = locks[b.random(11)];
            entry.writes = b.random(3);
            if (b.chance(0.3)) {
                entry.hold = 1;
                entry.hold_lane = b.chance(0.35) ? c.lane : b.random(8);
                entry.hold_tag = b.random(128);
            }
            // the source of a committed move: unlocked, and no hold can have been taken on it
            if (b.chance(0.08)) {
                entry.moved = 1;
                entry.lock = FL_NONE;
                entry.hold = 0;
            }
            // a move destination reads its key from the source's word
            if (b.chance(0.2)) {
                int source = free_index(b.busy_entries, ENTRIES);
                if (source >= 0)
                    in.key_entry = source;
            }
            b.key_ram[in.key_entry] = key;
            if (in.key_entry != flight)
                b.key_ram[flight] = b.random_key();
        } else {
            in.kind = IN_LOOKUP;
            entry.lock = FL_READ;
            entry.image_known = 0;
            b.key_ram[flight] = b.random_key();
            in.record = record_of(state, key);
        }

        // the M2 of the R2 cycle: an end status releases the hold and writes word 3, an epoch operation
        // releases the hold, a commit releases a lock, or an end status marks the waiting update
        if (b.chance(0.15)) {
            int kind = b.random(4);
            Bench* bench = &b;
            if (job && kind == 0 && entry.hold) {
                in.m2_write = true;
                in.m2 = [bench, flight]() {
                    Entry& e = bench->entries[flight];
                    e.hold = 0;
                    e.word_3 ^= uint64_t(1) << 21;
                    e.writes++;
                };
            } else if (job && kind == 1 && entry.hold) {
                in.m2_write = true;
                in.m2 = [bench, flight]() { bench->entries[flight].hold = 0; };
            } else if (job && kind == 2 && entry.lock != FL_NONE && entry.lock != FL_INSERT) {
                in.m2_write = true;
                in.m2 = [bench, flight]() {
                    Entry& e = bench->entries[flight];
                    e.moved = e.lock == FL_MOVE;
                    e.lock = FL_NONE;
                };
            } else if (kind == 3 && answered && !c.ended) {
                in.m2_write = true;
                in.m2 = [bench, context]() {
                    bench->contexts[context].ended = 1;
                    bench->contexts[context].good = 1;
                };
            } else if (job) {
                // users counted up by another lookup's M2 changes nothing RW reads
                in.m2 = [bench, flight]() { bench->entries[flight].users++; };
            }
        }
        return true;
    }

    bool maintenance(Input& in, int kind)
    {
        int flight = free_index(b.busy_entries, ENTRIES);
        if (flight < 0)
            return false;
        int context = free_index(b.busy_contexts, CONTEXTS);
        if (context < 0) {
            b.busy_entries.erase(flight);
            return false;
        }
        in.kind = kind;
        in.flight = in.key_entry = flight;
        in.context = context;
        in.candidate = b.random(8);
        b.contexts[context].key = b.random_key();
        Bits key = b.random_key();
        State state = b.random_state(key);
        in.record = record_of(state, key);
        Entry& entry = b.entries[flight];
        entry = Entry();
        entry.slot = b.random(1 << SLOT_W);
        Maint& m = in.maint;
        m.pending = b.random(64);
        m.generation = b.random(4);
        m.release = b.random(4);
        m.bucket_1 = b.random(1 << BUCKET_W);
        m.bucket_2 = b.random(1 << BUCKET_W);
        m.position = b.random(4);
        m.position_2 = b.random(4);
        m.flight = flight;
        m.flight_2 = (flight + 1 + b.random(ENTRIES - 1)) % ENTRIES;
        m.key = b.random_key();
        m.state.permit = 1;
        m.state.opener = b.random(2);
        m.state.rule = b.random(1024);
        if (kind == IN_AGE) {
            m.kind = 4;
            entry.lock = FL_AGE;
            // last_seen about the timeout of the record's state, so that both sides of the boundary occur
            if (b.chance(0.6)) {
                State s = state;
                int timeout = unestablished(s)              ? TIMEOUT_UNEST
                              : s.tcp == ST_CLOSING         ? TIMEOUT_CLOSING
                              : protocol_of(key) != 6        ? TIMEOUT_EST
                                                             : TIMEOUT_TCP;
                s.last_seen = (b.now - timeout + b.random(3) - 1) & 0x7ff;
                in.record = record_of(s, key);
            }
        } else if (kind == IN_MOVE) {
            m.kind = 2;
            entry.lock = FL_MOVE;
        } else {
            m.kind = 1;
            entry.lock = FL_REPLACE;
            State deny = state;
            deny.permit = 0;
            if (b.chance(0.7))
                m.key = key;
            in.record = record_of(deny, key);
        }
        return true;
    }
};

namespace {

// pushes a read in an odd cycle, its record arriving later
void push_read(Bench& b, Input in, long at, int latency)
{
    in.id = b.next_id++;
    in.arrive = at + latency;
    b.tags.push_back(in);
    b.tag_write++;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    unsigned seed = argc > 1 ? unsigned(std::atoi(argv[1])) : 1;
    long inputs = argc > 2 ? std::atol(argv[2]) : 20000;
    auto* top = new Vrecord_path;
    Bench b(top, seed);
    Stimulus stimulus(b);

    top->clk = 0;
    top->rst = 1;
    top->clear = 0;
    top->running = 1;
    b.drive();
    top->eval();
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->rst = 0;
    top->eval();

    // random traffic: reads in odd cycles with their records after a latency, jobs in odd cycles
    // behind them, close jobs in even cycles, at most one maintenance record outstanding
    long made = 0;
    bool maint_busy = false;
    long maint_done = 0;
    while (made < inputs) {
        if (b.cycle % 4096 == 0)
            b.now = (b.now + 1) & 0x7ff;
        b.export_full = b.chance(0.2);
        bool odd = b.cycle & 1;
        if (maint_busy && b.cycle > maint_done)
            maint_busy = false;
        if (odd && b.chance(0.6) && !b.job_pushes.count(b.cycle)) {
            Input in;
            int pick = b.random(10);
            if (pick < 3 && b.tags.size() < 10) {
                if (stimulus.lookup(in, false, b.chance(0.2))) {
                    push_read(b, in, b.cycle, 3 + b.random(18));
                    made++;
                    int context = stimulus.free_index(b.busy_contexts, CONTEXTS);
                    if (b.chance(0.4) && context >= 0 && b.jobs.size() + 2 < JOBS) {
                        Input chained;
                        chained.kind = IN_JOB;
                        chained.flight = chained.key_entry = in.flight;
                        b.busy_entries.insert(in.flight);
                        chained.context = context;
                        chained.candidate = b.random(8);
                        Context& c = b.contexts[context];
                        c = b.contexts[in.context];
                        c.answered = 0;
                        c.ended = 0;
                        c.lane = (c.lane + 1) & 7;
                        c.epoch = b.lane_epoch[c.lane];
                        c.key = in.record.slice(0, KEY_W);
                        chained.id = b.next_id++;
                        chained.tag_mark = (b.tag_write) & 63;
                        b.job_pushes[b.cycle + 2] = chained;
                        made++;
                    } else if (context >= 0) {
                        Bench::release(b.busy_contexts, context);
                    }
                }
            } else if (pick < 8 && b.jobs.size() + 3 < JOBS && !b.job_pushes.count(b.cycle + 2)) {
                bool ok = false;
                if (pick == 7) {
                    int flight = stimulus.free_index(b.busy_entries, ENTRIES);
                    if (flight >= 0) {
                        in.kind = IN_EXPORT;
                        in.flight = in.key_entry = flight;
                        in.context = 0;
                        in.owns_context = false;
                        b.entries[flight] = Entry();
                        b.entries[flight].word_3 = b.random(1 << 30);
                        b.entries[flight].users = 1;
                        b.key_ram[flight] = b.random_key();
                        ok = true;
                    }
                } else {
                    ok = stimulus.lookup(in, true, b.chance(0.25));
                }
                if (ok) {
                    in.id = b.next_id++;
                    in.tag_mark = b.tag_write & 63;
                    b.job_pushes[b.cycle] = in;
                    made++;
                }
            } else if (pick < 10 && !maint_busy && b.tags.size() < 10) {
                static const int kinds[] = {IN_AGE, IN_MOVE, IN_REPLACE};
                if (stimulus.maintenance(in, kinds[b.random(3)])) {
                    b.maint = in.maint;
                    push_read(b, in, b.cycle, 3 + b.random(18));
                    maint_busy = true;
                    maint_done = b.cycle + 200;
                    made++;
                }
            }
        } else if (!odd && b.chance(0.08) && b.closes.size() + 1 < CLOSES) {
            Input in;
            int flight = stimulus.free_index(b.busy_entries, ENTRIES);
            if (flight >= 0) {
                in.kind = IN_CLOSE;
                in.flight = in.key_entry = flight;
                in.owns_context = false;
                in.release = b.random(4);
                b.counts[in.release] = b.chance(0.5) ? 0 : 1 + b.random(5);
                b.entries[flight] = Entry();
                b.entries[flight].lock = FL_INSERT;
                in.id = b.next_id++;
                b.close_pushes[b.cycle] = in;
                made++;
            }
        }
        b.step();
        if (b.cycle > inputs * 40)
            break;
    }
    b.run(400);
    check(b.tags.empty() && b.jobs.empty() && b.closes.empty() && b.taken.empty(), "drained",
          "tags %zu jobs %zu closes %zu", b.tags.size(), b.jobs.size(), b.closes.size());

    // nothing is taken while the engine does not run, and everything waiting is taken after
    auto load_work = [&]() {
        while (b.cycle % 2 == 0)
            b.step();
        Input record, job, close;
        if (stimulus.lookup(record, false, false))
            push_read(b, record, b.cycle, 3);
        b.step();
        b.step();
        if (stimulus.lookup(job, true, false)) {
            job.id = b.next_id++;
            job.tag_mark = b.tag_write & 63;
            b.job_pushes[b.cycle] = job;
        }
        b.step();
        int flight = stimulus.free_index(b.busy_entries, ENTRIES);
        if (flight >= 0) {
            close.kind = IN_CLOSE;
            close.flight = close.key_entry = flight;
            close.owns_context = false;
            close.release = 0;
            b.counts[0] = 0;
            b.entries[flight] = Entry();
            b.entries[flight].lock = FL_INSERT;
            close.id = b.next_id++;
            b.close_pushes[b.cycle] = close;
        }
        b.step();
    };
    top->running = 0;
    load_work();
    // the compare queue filled past its room threshold, one job per odd cycle, room checked every cycle
    while (b.jobs.size() + 1 < JOBS) {
        if (b.cycle & 1) {
            Input job;
            if (!stimulus.lookup(job, true, false))
                break;
            job.id = b.next_id++;
            job.tag_mark = b.tag_write & 63;
            b.job_pushes[b.cycle] = job;
        }
        b.step();
    }
    rows["compare queue filled past its room threshold"] += b.jobs.size() > JOBS - PUSHES;
    b.run(40);
    check(!b.jobs.empty() && !b.closes.empty() && !b.tags.empty() && b.taken.empty(), "stopped",
          "work taken while not running");
    rows["no take while not running"] += b.taken.empty();
    top->running = 1;
    b.run(120);
    check(b.tags.empty() && b.jobs.empty() && b.closes.empty() && b.taken.empty(), "restarted",
          "work left after running again");

    // a clear in the middle of the stages and with both queues holding work
    top->running = 0;
    load_work();
    load_work();
    top->running = 1;
    b.run(3);
    check(!b.taken.empty(), "clear_setup", "no input in the stages before the clear");
    top->clear = 1;
    b.step();
    top->clear = 0;
    check(top->idle && top->compare_room, "cleared", "idle %d room %d after the clear", int(top->idle),
          int(top->compare_room));
    rows["clear empties the stages and queues"]++;

    // work in the first cycles after a clear is taken and decided as usual
    long after = b.cycle;
    load_work();
    b.run(60);
    check(b.taken.empty() && b.jobs.empty() && b.tags.empty() && b.next_id > 0, "after_clear",
          "work left after the clear");
    rows["work in the first cycles after a clear"] += b.cycle - after > 0;

    // the asynchronous reset in the middle of the stages, then work in the first cycle after it
    top->running = 0;
    load_work();
    load_work();
    top->running = 1;
    b.run(3);
    check(!b.taken.empty(), "reset_setup", "no input in the stages before the reset");
    top->rst = 1;
    top->eval();
    b.flush();
    b.room_expected = false;
    check(top->idle && !top->flight_rw_valid && !top->context_rw_valid && !top->write_push && !top->event_push &&
              !top->replay_push && !top->place_write_valid,
          "reset_outputs", "output left in reset");
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    b.cycle++;
    top->rst = 0;
    top->eval();
    load_work();
    b.run(60);
    check(b.taken.empty() && b.jobs.empty() && b.tags.empty(), "after_reset", "work left after the reset");
    rows["reset in mid-traffic, work right after it"]++;

    std::printf("rows of the decision table:\n");
    static const char* required[] = {
        "lookup record, permit", "lookup record, deny, opener", "lookup record, deny, other side",
        "lookup record, key differs", "lookup record, old epoch", "lookup job, permit", "lookup job, deny, opener",
        "lookup job, deny, other side", "lookup job, key differs", "lookup job, old epoch",
        "lookup job, held by its own lane", "lookup job, LOCK_INSERT",
        "lookup job, move, delete, age or replace lock, update round",
        "lookup job, age or delete lock or slot cleared, lookup round",
        "lookup job, slot cleared by a move, lookup round", "update of a job whose slot a move cleared, round",
        "update of a job whose slot a delete cleared, round",
        "lookup job, two writes queued, update round", "state event takes the hold",
        "state event behind another hold, round",
        "state event of a newer lookup while the older is undecided, round", "update, ended good, state written",
        "update, ended good, RST: delete commit", "update, ended bad, state dropped",
        "order rule: newer lookup round while the older is undecided",
        "update pass meets a deny record or an insert, dropped",
        "entry or context written by the M2 of R2, update round", "age record, expired", "age record, live",
        "move record", "replace record, key equal", "replace record, key differs", "export job",
        "close job, count zero", "close job, handovers outstanding",
        "job key written by RW in the cycle after its read", "no take while not running",
        "clear empties the stages and queues", "compare queue filled past its room threshold",
        "work in the first cycles after a clear", "reset in mid-traffic, work right after it"};
    for (const char* row : required) {
        std::printf("  %6d  %s\n", rows[row], row);
        check(rows[row] > 0, "row_covered", "no input reached row '%s'", row);
    }
    int total = 0;
    for (auto& p : passes)
        total += p.second;
    std::printf("%d inputs, %ld cycles, %d checks passed, %d failed\n", b.next_id, b.cycle, total, failure_total);
    for (auto& f : failures)
        std::printf("  %s: %d\n", f.first.c_str(), f.second);
    std::printf("%s\n", failure_total ? "FAIL record_path" : "PASS record_path");
    top->final();
    delete top;
    return failure_total ? 1 : 0;
}
