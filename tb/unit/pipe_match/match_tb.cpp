#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "Vmatch_harness.h"
#include "verilated.h"

namespace {

enum Kind { PO_LOOKUP, PO_UPDATE, PO_DELETE_COMMIT, PO_END, PO_EPOCH, PO_INSERT, PO_REPLACE, PO_MOVE,
            PO_MOVE_COMMIT, PO_AGE, PO_AGE_COMMIT };
enum Lock { FL_NONE, FL_READ, FL_MOVE, FL_AGE, FL_DELETE, FL_INSERT, FL_REPLACE };
enum Stage { CS_FREE, CS_PIPE, CS_WAIT, CS_ROUND };
enum Event { EV_MISS, EV_END, EV_VISIBLE, EV_HANDOVER, EV_CLOSED, EV_EPOCH };
enum Code { MR_RETRY, MR_COMMIT_PENDING, MR_DONE, MR_ABANDON, MR_SEARCH };
enum ReadKind { READ_LOOKUP, READ_AGE, READ_MOVE, READ_REPLACE };
enum Order { ORDER_LOOKUP, ORDER_END, ORDER_VISIBLE, ORDER_COMMIT, ORDER_EPOCH };

constexpr int ST_NEW = 0, ST_EST = 1;

struct Op {
    int kind = PO_LOOKUP;
    bool replay = false;
    int lane = 0, context = 0, place = 0;
    int bucket_1 = 0x100, bucket_2 = 0x2a5, fp = 0x5a5;
    int epoch = 0, tag = 0;
    bool side = false;
    int flags = 0;
    uint32_t key = 0x1234;
    uint64_t image_1 = 0, image_2 = 0;
};

struct Maint {
    int kind = 0, pending = 0, generation = 0;
    uint32_t key = 0x8000;
    int pair = 0;
    bool permit = true, opener = false;
    int position = 0, position_2 = 0, excluded = 0, flight = 0, flight_2 = 0, release = 0;
};

struct Rw {
    bool valid = false;
    int entry = 0;
    bool lock_write = false;
    int lock = 0;
    bool image_write = false, word_3_write = false;
    uint64_t word_3 = 0;
    bool hold_write = false, hold = false;
    int hold_lane = 0, hold_tag = 0, hold_epoch = 0, hold_next_state = 0;
    bool hold_remove = false, users_down = false, writes_up = false;
    bool destination_write = false;
    int destination = 0;
    bool destination_writes_up = false;
};

// M3 outputs of one operation, and port B of the cycle after
struct Out {
    bool read_push, write_push, job_push, event_push, replay_push, maint_valid, order_valid;
    int read_slot, read_kind, read_context, read_flight, read_candidate, read_answered;
    int write_slot, write_words, write_entry;
    uint64_t write_word_3;
    int job_kind, job_context, job_flight, job_candidate, job_answered, job_tag_mark;
    int event_kind, event_lane, event_tag, event_epoch, event_side, event_slot, event_pending, event_flight;
    uint32_t event_key;
    int replay_kind, replay_number, maint_code, maint_flight, maint_flight_2;
    int place_decided, place_release, unest_up, unest_down, events, order_kind, order_miss;
    bool port_b, port_b_next, pushes_after, m2_wrote;
    int port_b_slot, port_b_fp, port_b_next_slot, port_b_next_fp;
};

struct Entry {
    bool valid;
    int slot, lock, image_known, key_entry, writes, users, hold, pending;
    uint64_t word_3;
    int moved;
};

uint64_t image(int p0, int p1 = 0, int p2 = 0, int p3 = 0)
{
    return uint64_t(p0) | uint64_t(p1) << 12 | uint64_t(p2) << 24 | uint64_t(p3) << 36;
}

// word 3: the flow state above vlan[11:2], state bits permit 0, tcp_state 13:11, opener 14
uint64_t word_3(bool permit, int state, bool opener = false, int last_seen = 0)
{
    return (uint64_t(permit) | uint64_t(state) << 11 | uint64_t(opener) << 14 | uint64_t(last_seen) << 15) << 10;
}

class Bench {
public:
    Bench() { reset(); }

    void reset()
    {
        dut_.rst = 1;
        idle_inputs();
        step();
        step();
        dut_.rst = 0;
        // pick cycles are odd, so M1 falls in an odd cycle and M2 in an even one
        if (!odd_) step();
    }

    void idle_inputs()
    {
        dut_.match_valid = 0;
        dut_.context_take = 0;
        dut_.flight_rw_valid = 0;
        dut_.key_write_valid = 0;
        dut_.context_rw_valid = 0;
        dut_.place_decided_record = 0;
        dut_.write_moved_valid = 0;
        dut_.clear = 0;
    }

    void step()
    {
        dut_.odd_cycle = odd_;
        dut_.clk = 0;
        dut_.eval();
        dut_.clk = 1;
        dut_.eval();
        dut_.clk = 0;
        odd_ = !odd_;
        dut_.odd_cycle = odd_;
        dut_.eval();
        cycle_++;
    }

    bool odd() const { return odd_; }

    void drive(const Op& op)
    {
        dut_.match_valid = 1;
        dut_.op_kind = op.kind;
        dut_.op_replay = op.replay;
        dut_.op_lane = op.lane;
        dut_.op_context = op.context;
        dut_.op_place = op.place;
        dut_.op_bucket_1 = op.bucket_1;
        dut_.op_bucket_2 = op.bucket_2;
        dut_.op_fp = op.fp;
        dut_.op_epoch = op.epoch;
        dut_.op_tag = op.tag;
        dut_.op_side = op.side;
        dut_.op_flags = op.flags;
        dut_.op_key_low = op.key;
        dut_.image_1 = op.image_1;
        dut_.image_2 = op.image_2;
    }

    void maint(const Maint& m)
    {
        dut_.maint_kind = m.kind;
        dut_.maint_pending = m.pending;
        dut_.maint_generation = m.generation;
        dut_.maint_key_low = m.key;
        dut_.maint_pair = m.pair;
        dut_.maint_permit = m.permit;
        dut_.maint_opener = m.opener;
        dut_.maint_position = m.position;
        dut_.maint_position_2 = m.position_2;
        dut_.maint_excluded = m.excluded;
        dut_.maint_flight = m.flight;
        dut_.maint_flight_2 = m.flight_2;
        dut_.maint_release = m.release;
    }

    void rw(const Rw& w)
    {
        dut_.flight_rw_valid = w.valid;
        dut_.rw_entry = w.entry;
        dut_.rw_lock_write = w.lock_write;
        dut_.rw_lock = w.lock;
        dut_.rw_image_write = w.image_write;
        dut_.rw_word_3_write = w.word_3_write;
        dut_.rw_word_3 = w.word_3;
        dut_.rw_hold_write = w.hold_write;
        dut_.rw_hold = w.hold;
        dut_.rw_hold_lane = w.hold_lane;
        dut_.rw_hold_tag = w.hold_tag;
        dut_.rw_hold_epoch = w.hold_epoch;
        dut_.rw_hold_next_state = w.hold_next_state;
        dut_.rw_hold_remove = w.hold_remove;
        dut_.rw_users_down = w.users_down;
        dut_.rw_writes_up = w.writes_up;
        dut_.rw_destination_write = w.destination_write;
        dut_.rw_destination = w.destination;
        dut_.rw_destination_writes_up = w.destination_writes_up;
    }

    // an RW entry write in an odd cycle, as the record path makes it
    void rw_write(const Rw& w)
    {
        if (!odd_) step();
        Rw v = w;
        v.valid = true;
        rw(v);
        step();
        dut_.flight_rw_valid = 0;
    }

    void context_rw(int context, int stage, bool answered, bool exclude = false, int candidate = 0)
    {
        if (!odd_) step();
        dut_.context_rw_valid = 1;
        dut_.context_rw_number = context;
        dut_.context_rw_stage = stage;
        dut_.context_rw_answered = answered;
        dut_.context_rw_exclude = exclude;
        dut_.context_rw_candidate = candidate;
        step();
        dut_.context_rw_valid = 0;
    }

    void take_context(int context)
    {
        if (odd_) step();
        dut_.context_take = 1;
        dut_.context_take_number = context;
        step();
        dut_.context_take = 0;
    }

    void write_moved(int entry)
    {
        dut_.write_moved_valid = 1;
        dut_.write_moved_entry = entry;
        step();
        dut_.write_moved_valid = 0;
    }

    Out sample()
    {
        Out o{};
        dut_.eval();
        o.read_push = dut_.read_push;
        o.m2_wrote = dut_.m2_wrote;
        o.read_slot = dut_.read_slot;
        o.read_kind = dut_.read_kind;
        o.read_context = dut_.read_context;
        o.read_flight = dut_.read_flight;
        o.read_candidate = dut_.read_candidate;
        o.read_answered = dut_.read_answered;
        o.write_push = dut_.write_push;
        o.write_slot = dut_.write_slot;
        o.write_words = dut_.write_words;
        o.write_word_3 = dut_.write_word_3;
        o.write_entry = dut_.write_entry;
        o.job_push = dut_.job_push;
        o.job_kind = dut_.job_kind;
        o.job_context = dut_.job_context;
        o.job_flight = dut_.job_flight;
        o.job_candidate = dut_.job_candidate;
        o.job_answered = dut_.job_answered;
        o.job_tag_mark = dut_.job_tag_mark;
        o.event_push = dut_.event_push;
        o.event_kind = dut_.event_kind;
        o.event_lane = dut_.event_lane;
        o.event_tag = dut_.event_tag;
        o.event_epoch = dut_.event_epoch;
        o.event_side = dut_.event_side;
        o.event_key = dut_.event_key_low;
        o.event_slot = dut_.event_slot;
        o.event_pending = dut_.event_pending;
        o.event_flight = dut_.event_flight;
        o.replay_push = dut_.replay_push;
        o.replay_kind = dut_.replay_kind;
        o.replay_number = dut_.replay_number;
        o.maint_valid = dut_.maint_result_valid;
        o.maint_code = dut_.maint_code;
        o.maint_flight = dut_.maint_result_flight;
        o.maint_flight_2 = dut_.maint_result_flight_2;
        o.place_decided = dut_.place_decided;
        o.place_release = dut_.place_release;
        o.unest_up = dut_.unest_up;
        o.unest_down = dut_.unest_down;
        o.events = dut_.events;
        o.order_valid = dut_.order_valid;
        o.order_kind = dut_.order_kind;
        o.order_miss = dut_.order_miss;
        o.port_b = dut_.filter_write_valid;
        o.port_b_slot = dut_.filter_write_slot;
        o.port_b_fp = dut_.filter_write_fp;
        return o;
    }

    // one operation from M1 to M3; the result holds the M3 outputs and port B of the cycle after
    Out run(const Op& op, const std::function<void()>& between = nullptr)
    {
        if (!odd_) step();
        drive(op);
        step();
        dut_.match_valid = 0;
        if (between) between();
        step();
        Out o = sample();
        step();
        dut_.eval();
        o.port_b_next = dut_.filter_write_valid;
        o.port_b_next_slot = dut_.filter_write_slot;
        o.port_b_next_fp = dut_.filter_write_fp;
        // every push is one cycle long and falls in the odd M3 cycle
        o.pushes_after = dut_.read_push || dut_.write_push || dut_.job_push || dut_.event_push || dut_.replay_push ||
                         dut_.maint_result_valid || dut_.order_valid || dut_.place_decided || dut_.place_release ||
                         dut_.unest_up || dut_.unest_down;
        step();
        return o;
    }

    // two operations one pick apart: the second is in M1 while the first is in M3
    std::pair<Out, Out> run_pair(const Op& first, const Op& second)
    {
        if (!odd_) step();
        drive(first);
        step();
        dut_.match_valid = 0;
        step();
        Out a = sample();
        drive(second);
        step();
        dut_.match_valid = 0;
        step();
        Out b = sample();
        step();
        step();
        return {a, b};
    }

    Entry entry(int e)
    {
        dut_.flight_read_entry = e;
        dut_.eval();
        return {bool(dut_.fl_valid), dut_.fl_slot, dut_.fl_lock, dut_.fl_image_known, dut_.fl_key_entry,
                dut_.fl_writes, dut_.fl_users, dut_.fl_hold, dut_.fl_pending, dut_.fl_word_3, dut_.fl_moved};
    }

    int context_stage(int c)
    {
        dut_.context_status_entry = c;
        dut_.eval();
        return dut_.ctx_stage;
    }

    std::pair<int, int> context_end(int c)
    {
        dut_.context_status_entry = c;
        dut_.eval();
        return {dut_.ctx_ended, dut_.ctx_good};
    }

    // the key RAM read, registered
    uint32_t key(int e)
    {
        dut_.key_read_entry = e;
        step();
        return dut_.key_read_low;
    }

    Vmatch_harness& dut() { return dut_; }

private:
    Vmatch_harness dut_;
    bool odd_ = true;
    uint64_t cycle_ = 0;
};

// checks are grouped by name; a plant names the group that must report it
std::map<std::string, int> failures;
int checks = 0;

void expect(const std::string& group, bool condition, const char* what)
{
    checks++;
    if (!condition && failures[group]++ < 4) std::printf("FAIL %s: %s\n", group.c_str(), what);
}

void expect_equal(const std::string& group, long got, long want, const char* what)
{
    checks++;
    if (got != want && failures[group]++ < 4)
        std::printf("FAIL %s: %s is %ld, not %ld\n", group.c_str(), what, got, want);
}

#define EXPECT_EQ(group, got, want) expect_equal(group, long(got), long(want), #got)

int slot_of(int bucket, int position) { return bucket << 2 | position; }

// a lookup that takes a free candidate and reads it, leaving entry e with LOCK_READ
int lookup_read(Bench& b, int context, int lane, int place, uint64_t image_1, uint64_t image_2 = 0, int tag = 1)
{
    b.take_context(context);
    Op op;
    op.context = context;
    op.lane = lane;
    op.place = place;
    op.tag = tag;
    op.image_1 = image_1;
    op.image_2 = image_2;
    Out o = b.run(op);
    return o.read_flight;
}

// M2 decision table, lookups

void test_lookup_miss()
{
    Bench b;
    b.take_context(3);
    Op op;
    op.context = 3;
    op.lane = 5;
    op.place = 1;
    op.tag = 17;
    op.epoch = 0;
    op.side = true;
    op.key = 0xbeef;
    op.image_1 = image(0x111, 0x222, 0, 0x5a4);
    op.image_2 = image(0, 0, 0x5a6, 0);
    Out o = b.run(op);
    const char* g = "lookup-miss";
    expect(g, o.event_push, "EV_MISS pushed");
    EXPECT_EQ(g, o.event_kind, EV_MISS);
    EXPECT_EQ(g, o.event_lane, 5);
    EXPECT_EQ(g, o.event_tag, 17);
    EXPECT_EQ(g, o.event_key, 0xbeef);
    EXPECT_EQ(g, o.place_decided, 1 << (5 * 2 + 1));
    EXPECT_EQ(g, o.place_release, 1 << (5 * 2 + 1));
    expect(g, !o.read_push && !o.job_push && !o.replay_push, "nothing else pushed");
    EXPECT_EQ(g, b.context_stage(3), CS_FREE);
    expect(g, o.order_valid && o.order_kind == ORDER_LOOKUP && o.order_miss, "order record of the miss");
    expect("push-timing", !o.pushes_after, "no push in the cycle after M3");
    expect(g, (o.events & (1 << 12)) && (o.events & (1 << 10)), "lookup and miss strobes");
}

void test_lookup_read_order()
{
    Bench b;
    b.take_context(7);
    Op op;
    op.context = 7;
    op.lane = 2;
    op.tag = 9;
    // usable at primary 2 and alternate 1: the primary position is first
    op.image_1 = image(0x001, 0x002, op.fp, 0x003);
    op.image_2 = image(0, op.fp, 0, 0);
    Out o = b.run(op);
    const char* g = "lookup-read";
    expect(g, o.read_push, "read pushed");
    EXPECT_EQ(g, o.read_slot, slot_of(op.bucket_1, 2));
    EXPECT_EQ(g, o.read_kind, READ_LOOKUP);
    EXPECT_EQ(g, o.read_context, 7);
    EXPECT_EQ(g, o.read_candidate, 2);
    EXPECT_EQ(g, o.read_answered, 0);
    Entry e = b.entry(o.read_flight);
    expect(g, e.valid, "entry taken");
    EXPECT_EQ(g, e.lock, FL_READ);
    EXPECT_EQ(g, e.slot, slot_of(op.bucket_1, 2));
    EXPECT_EQ(g, e.image_known, 0);
    EXPECT_EQ(g, e.writes, 0);
    EXPECT_EQ(g, e.users, 0);
    EXPECT_EQ(g, b.context_stage(7), CS_WAIT);
    expect(g, !o.event_push && !o.place_decided && !o.job_push, "no event, not decided");
    b.dut().replay_context = 7;
    b.dut().eval();
    EXPECT_EQ(g, b.dut().replay_bucket_1, op.bucket_1);
    EXPECT_EQ(g, b.dut().replay_fp, op.fp);

    // with primary 2 excluded by an earlier false positive, alternate 1 is next
    b.context_rw(7, CS_ROUND, false, true, 2);
    b.rw_write({.entry = o.read_flight, .lock_write = true, .lock = FL_NONE, .image_write = true});
    for (int i = 0; i < 4; i++) b.step();
    op.replay = true;
    op.bucket_1 = 0x101;
    Out r = b.run(op);
    const char* x = "exclusion";
    EXPECT_EQ(x, r.read_slot, slot_of(op.bucket_2, 1));
    EXPECT_EQ(x, r.read_candidate, 5);
}

void test_lookup_busy_job()
{
    Bench b;
    int e = lookup_read(b, 1, 0, 0, image(0x5a5));
    b.dut().tag_write_pointer = 0x2b;
    b.take_context(2);
    Op op;
    op.context = 2;
    op.lane = 3;
    op.image_1 = image(0x5a5);
    Out o = b.run(op);
    const char* g = "lookup-job";
    expect(g, o.job_push, "compare job pushed");
    EXPECT_EQ(g, o.job_kind, 0);
    EXPECT_EQ(g, o.job_flight, e);
    EXPECT_EQ(g, o.job_context, 2);
    EXPECT_EQ(g, o.job_candidate, 0);
    EXPECT_EQ(g, o.job_tag_mark, 0x2b);
    expect(g, !o.read_push, "no second read of a busy slot");
    EXPECT_EQ(g, b.entry(e).users, 1);
    EXPECT_EQ(g, b.context_stage(2), CS_WAIT);
}

void test_own_lane_hold()
{
    Bench b;
    int e = lookup_read(b, 1, 4, 0, image(0x5a5), 0, 11);
    // RW: hit with a state event of lane 4, image known, lock released, hold taken
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_NONE, .image_write = true, .word_3_write = true,
                .word_3 = word_3(true, ST_NEW), .hold_write = true, .hold = true, .hold_lane = 4, .hold_tag = 11,
                .hold_next_state = ST_EST});
    b.take_context(2);
    Op op;
    op.context = 2;
    op.lane = 4;
    op.place = 1;
    op.image_1 = image(0x5a5);
    Out o = b.run(op);
    const char* g = "own-hold";
    expect(g, o.replay_push && !o.job_push, "own lane's hold goes round");
    EXPECT_EQ(g, o.replay_kind, 0);
    EXPECT_EQ(g, o.replay_number, 2);
    EXPECT_EQ(g, b.context_stage(2), CS_ROUND);
    EXPECT_EQ(g, b.entry(e).users, 0);

    // another lane's lookup of the held slot is answered by a compare job at once
    b.take_context(5);
    op.context = 5;
    op.lane = 6;
    Out j = b.run(op);
    expect(g, j.job_push && !j.replay_push, "other lane gets a compare job");
    EXPECT_EQ(g, b.entry(e).users, 1);
}

void test_old_epoch()
{
    Bench b;
    b.dut().lane_epochs = 0x1 << 4;    // lane 2 at epoch 1
    b.take_context(4);
    Op op;
    op.context = 4;
    op.lane = 2;
    op.place = 0;
    op.epoch = 0;
    op.image_1 = image(0x5a5);
    Out o = b.run(op);
    const char* g = "old-epoch";
    expect(g, !o.read_push && !o.event_push && !o.job_push && !o.replay_push, "dropped");
    EXPECT_EQ(g, o.place_release, 1 << 4);
    EXPECT_EQ(g, b.context_stage(4), CS_FREE);
    b.dut().lane_epochs = 0;
}

void test_update()
{
    Bench b;
    const char* g = "update";
    b.take_context(6);
    b.context_rw(6, CS_ROUND, true);
    Op op;
    op.kind = PO_UPDATE;
    op.replay = true;
    op.context = 6;
    op.image_1 = image(0x5a5);
    Out o = b.run(op);
    expect(g, o.read_push, "update reads a free slot");
    EXPECT_EQ(g, o.read_answered, 1);
    expect(g, !o.place_decided && !o.place_release, "no place of its own");

    // a miss drops an update, with no event
    b.take_context(8);
    b.context_rw(8, CS_ROUND, true);
    op.context = 8;
    op.image_1 = 0;
    Out m = b.run(op);
    expect(g, !m.event_push && !m.read_push, "missed update dropped");
    EXPECT_EQ(g, b.context_stage(8), CS_FREE);
    EXPECT_EQ(g, m.place_release, 0);
}

// the first order rule: a newer lookup does not miss while the older one is undecided

void test_order_rule()
{
    Bench b;
    const char* g = "order-newer";
    lookup_read(b, 1, 3, 0, image(0x5a5));    // older lookup of lane 3, place 0, waits for its record
    b.take_context(2);
    Op op;
    op.context = 2;
    op.lane = 3;
    op.place = 1;
    op.image_1 = 0;
    Out o = b.run(op);
    expect(g, o.replay_push && !o.event_push, "newer miss goes round");
    EXPECT_EQ(g, o.place_decided, 0);
    // once RW decides the older, the newer misses
    if (!b.odd()) b.step();
    b.dut().place_decided_record = 1 << 6;
    b.step();
    b.dut().place_decided_record = 0;
    op.replay = true;
    Out m = b.run(op);
    expect(g, m.event_push && m.event_kind == EV_MISS, "newer misses after the older is decided");
    // the older one never waits for the newer
    b.take_context(3);
    b.take_context(4);
    lookup_read(b, 3, 1, 1, image(0x5a5), 0, 2);
    Op older;
    older.context = 4;
    older.lane = 1;
    older.place = 0;
    older.image_1 = 0;
    Out n = b.run(older);
    expect(g, n.replay_push, "a lookup behind an undecided older one goes round");
}

// end status

void test_end_hold()
{
    const char* g = "end-hold";
    for (int good = 0; good < 2; good++) {
        Bench b;
        int e = lookup_read(b, 1, 4, 0, image(0x5a5), 0, 11);
        b.rw_write({.entry = e, .lock_write = true, .lock = FL_NONE, .image_write = true, .word_3_write = true,
                    .word_3 = word_3(true, ST_NEW, false, 77), .hold_write = true, .hold = true, .hold_lane = 4,
                    .hold_tag = 11, .hold_next_state = ST_EST});
        for (int i = 0; i < 4; i++) b.step();
        Op end;
        end.kind = PO_END;
        end.lane = 4;
        end.tag = 11;
        end.side = good;
        b.dut().flight_read_entry = good ? e : (e + 1) % 32;
        Out o = b.run(end);
        EXPECT_EQ("m2-wrote", o.m2_wrote, good);
        EXPECT_EQ(g, b.entry(e).hold, 0);
        expect(g, !o.event_push, "no EV_END for a hold");
        expect(g, o.order_valid && o.order_kind == ORDER_END, "order record");
        if (good) {
            expect(g, o.write_push, "good end writes word 3");
            EXPECT_EQ(g, o.write_slot, slot_of(end.bucket_1, 0));
            EXPECT_EQ(g, o.write_words, 8);
            EXPECT_EQ(g, o.write_word_3, word_3(true, ST_EST, false, 77));
            EXPECT_EQ(g, o.write_entry, e);
            EXPECT_EQ(g, b.entry(e).writes, 1);
            EXPECT_EQ(g, b.entry(e).word_3, word_3(true, ST_EST, false, 77));
            EXPECT_EQ(g, o.unest_down, 1);
        } else {
            expect(g, !o.write_push && !o.unest_down && !o.port_b, "bad end writes nothing");
        }
    }
}

void test_end_rst()
{
    Bench b;
    const char* g = "end-rst";
    int e = lookup_read(b, 1, 4, 0, image(0, 0x5a5), 0, 11);
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_NONE, .image_write = true, .word_3_write = true,
                .word_3 = word_3(true, ST_EST, true), .hold_write = true, .hold = true, .hold_lane = 4,
                .hold_tag = 11, .hold_next_state = ST_EST, .hold_remove = true});
    Op end;
    end.kind = PO_END;
    end.lane = 4;
    end.tag = 11;
    end.side = true;
    Out o = b.run(end);
    expect(g, o.port_b && o.port_b_fp == 0, "slot cleared on port B");
    EXPECT_EQ(g, o.port_b_slot, slot_of(end.bucket_1, 1));
    expect(g, o.job_push, "export job");
    EXPECT_EQ(g, o.job_kind, 1);
    EXPECT_EQ(g, o.job_flight, e);
    expect(g, !o.write_push && !o.unest_down, "established flow: no write, no count");
    EXPECT_EQ(g, b.entry(e).users, 1);
    expect(g, (o.events & (1 << 4)) != 0, "delete_rst strobe");
}

void test_end_wait_and_plain()
{
    Bench b;
    const char* g = "end-wait";
    // context 9 of lane 2 tag 5 is answered and its update waits
    int e = lookup_read(b, 9, 2, 0, image(0x5a5), 0, 5);
    (void)e;
    b.context_rw(9, CS_ROUND, true);
    Op end;
    end.kind = PO_END;
    end.lane = 2;
    end.tag = 5;
    end.side = true;
    b.dut().context_status_entry = 9;
    Out o = b.run(end);
    expect("m2-wrote", o.m2_wrote, "ended context flagged for RW");
    expect(g, !o.event_push, "waiting update takes the end status");
    auto [ended, good] = b.context_end(9);
    EXPECT_EQ(g, ended, 1);
    EXPECT_EQ(g, good, 1);

    const char* p = "end-plain";
    end.tag = 6;
    end.side = false;
    b.dut().context_status_entry = 9;
    Out n = b.run(end);
    expect("m2-wrote", !n.m2_wrote, "no write, no flag");
    expect(p, n.event_push && n.event_kind == EV_END, "EV_END to the new-flow unit");
    EXPECT_EQ(p, n.event_tag, 6);
    EXPECT_EQ(p, n.event_side, 0);
}

// a hold taken by RW in the cycle between the end status' M1 and M2 is found

void test_end_forward()
{
    Bench b;
    const char* g = "end-forward";
    int e = lookup_read(b, 1, 4, 0, image(0x5a5), 0, 11);
    Op end;
    end.kind = PO_END;
    end.lane = 4;
    end.tag = 11;
    end.side = true;
    Rw w{.valid = true, .entry = e, .lock_write = true, .lock = FL_NONE, .image_write = true, .word_3_write = true,
         .word_3 = word_3(true, ST_NEW), .hold_write = true, .hold = true, .hold_lane = 4, .hold_tag = 11,
         .hold_next_state = ST_EST};
    if (!b.odd()) b.step();
    b.drive(end);
    b.rw(w);
    b.step();
    b.dut().match_valid = 0;
    b.dut().flight_rw_valid = 0;
    b.step();
    Out o = b.sample();
    expect(g, o.write_push && !o.event_push, "hold taken by RW in M1's cycle is applied");
    b.step();
    b.step();
    EXPECT_EQ(g, b.entry(e).hold, 0);
}

// maintenance operations

void test_insert()
{
    const char* g = "insert";
    {
        Bench b;
        Maint m;
        m.kind = 0;
        m.pending = 13;
        m.key = 0xabcd;
        m.pair = 2;
        m.opener = true;
        m.release = 3;
        b.maint(m);
        Op op;
        op.kind = PO_INSERT;
        op.fp = 0x77;
        // primary has one clear position (3), alternate two (1 and 2): the alternate bucket, lowest position
        op.image_1 = image(0x11, 0x12, 0x13, 0);
        op.image_2 = image(0x21, 0, 0, 0x22);
        Out o = b.run(op);
        expect(g, o.write_push, "record written");
        EXPECT_EQ(g, o.write_slot, slot_of(op.bucket_2, 1));
        EXPECT_EQ(g, o.write_words, 15);
        expect(g, o.port_b && o.port_b_fp == 0x77, "fingerprint set");
        EXPECT_EQ(g, o.port_b_slot, slot_of(op.bucket_2, 1));
        expect(g, o.event_push && o.event_kind == EV_VISIBLE, "EV_VISIBLE");
        expect("push-timing", !o.pushes_after, "no push in the cycle after M3");
        EXPECT_EQ(g, o.event_pending, 13);
        expect(g, o.maint_valid && o.maint_code == MR_DONE, "done");
        EXPECT_EQ(g, o.unest_up, 1 << 5);
        Entry e = b.entry(o.maint_flight);
        EXPECT_EQ(g, e.lock, FL_INSERT);
        EXPECT_EQ(g, e.image_known, 1);
        EXPECT_EQ(g, e.writes, 1);
        EXPECT_EQ(g, e.pending, 13);
        EXPECT_EQ(g, b.dut().flows_in_use, 1);
        b.dut().key_read_entry = o.maint_flight;
        b.step();
        b.dut().eval();
        EXPECT_EQ(g, b.dut().key_read_low & 0xfffffffc, 0xabcc);
        expect(g, o.order_valid && o.order_kind == ORDER_VISIBLE, "order record");
    }
    {
        Bench b;
        Op op;
        op.kind = PO_INSERT;
        op.fp = 0x77;
        // a tie goes to the primary bucket
        op.image_1 = image(0x11, 0, 0x13, 0x14);
        op.image_2 = image(0x21, 0x22, 0x23, 0);
        Out o = b.run(op);
        EXPECT_EQ(g, o.write_slot, slot_of(op.bucket_1, 1));
    }
    {
        Bench b;
        const char* r = "insert-retry";
        // the only clear position has an in-flight entry
        int e = lookup_read(b, 1, 0, 0, image(0x5a5), 0, 1);
        b.rw_write({.entry = e, .lock_write = true, .lock = FL_DELETE});
        Op op;
        op.kind = PO_INSERT;
        op.fp = 0x77;
        op.image_1 = image(0, 0x12, 0x13, 0x14);
        op.image_2 = image(0x21, 0x22, 0x23, 0x24);
        Out o = b.run(op);
        expect(r, o.maint_valid && o.maint_code == MR_RETRY, "retry while only busy positions are clear");
        expect(r, !o.write_push && !o.port_b, "nothing written");
        op.image_1 = image(0x11, 0x12, 0x13, 0x14);
        Out s = b.run(op);
        expect("insert-search", s.maint_valid && s.maint_code == MR_SEARCH, "search when both buckets are full");
    }
}

void test_replace()
{
    const char* g = "replace";
    Bench b;
    Maint m;
    m.kind = 1;
    m.pending = 4;
    m.excluded = 0x01;    // primary 0 excluded
    b.maint(m);
    Op op;
    op.kind = PO_REPLACE;
    op.image_1 = image(0x5a5, 0, 0x5a5, 0);
    Out o = b.run(op);
    expect(g, o.read_push && o.read_kind == READ_REPLACE, "replace reads");
    EXPECT_EQ(g, o.read_slot, slot_of(op.bucket_1, 2));
    expect(g, o.maint_code == MR_COMMIT_PENDING, "commit pending");
    EXPECT_EQ(g, b.entry(o.read_flight).lock, FL_REPLACE);
    EXPECT_EQ(g, b.entry(o.read_flight).image_known, 0);
    EXPECT_EQ(g, b.entry(o.read_flight).writes, 0);
    // busy gives a retry
    Out r = b.run(op);
    expect(g, r.maint_code == MR_RETRY && !r.read_push, "busy replace retries");
    // none usable becomes an insert
    op.image_1 = image(0x5a5, 0x11, 0x12, 0x13);
    op.image_2 = image(0, 0x21, 0x22, 0x23);
    Out n = b.run(op);
    expect(g, n.write_push && n.event_kind == EV_VISIBLE && n.maint_code == MR_DONE, "absent record is inserted");
    EXPECT_EQ(g, b.entry(n.maint_flight).lock, FL_INSERT);
    EXPECT_EQ(g, b.entry(n.maint_flight).image_known, 1);
    EXPECT_EQ(g, b.entry(n.maint_flight).writes, 1);
}

void test_move()
{
    const char* g = "move";
    Bench b;
    Maint m;
    m.kind = 2;
    m.position = 1;
    m.position_2 = 3;
    b.maint(m);
    Op op;
    op.kind = PO_MOVE;
    op.image_1 = image(0x11, 0x5a5, 0x12, 0x13);
    op.image_2 = image(0x21, 0x22, 0x23, 0);
    Out o = b.run(op);
    expect(g, o.read_push && o.read_kind == READ_MOVE, "source read");
    EXPECT_EQ(g, o.read_slot, slot_of(op.bucket_1, 1));
    expect(g, o.maint_code == MR_COMMIT_PENDING, "commit pending");
    Entry s = b.entry(o.maint_flight), d = b.entry(o.maint_flight_2);
    EXPECT_EQ(g, s.lock, FL_MOVE);
    EXPECT_EQ(g, d.lock, FL_MOVE);
    EXPECT_EQ(g, s.slot, slot_of(op.bucket_1, 1));
    EXPECT_EQ(g, d.slot, slot_of(op.bucket_2, 3));
    EXPECT_EQ(g, d.key_entry, o.maint_flight_2);
    expect(g, o.maint_flight != o.maint_flight_2, "two entries");

    // busy gives a retry, a changed source abandons
    Out r = b.run(op);
    expect(g, r.maint_code == MR_RETRY, "busy source retries");
    Bench c;
    c.maint(m);
    op.image_1 = image(0x11, 0x5a6, 0x12, 0x13);
    Out a = c.run(op);
    expect(g, a.maint_code == MR_ABANDON && !a.read_push, "changed source abandons");
    op.image_1 = image(0x11, 0x5a5, 0x12, 0x13);
    op.image_2 = image(0x21, 0x22, 0x23, 0x24);
    Out f = c.run(op);
    expect(g, f.maint_code == MR_ABANDON, "filled destination abandons");

    // commit: waits for the destination write, then sets the destination and clears the source
    const char* k = "move-commit";
    int source = o.maint_flight, destination = o.maint_flight_2;
    if (!b.odd()) b.step();
    b.dut().key_write_valid = 1;
    b.dut().key_write_entry = source;
    b.dut().key_write_low = 0x5eed1236;
    b.dut().key_write_pair = 2;
    b.rw_write({.entry = source, .image_write = true, .word_3_write = true, .word_3 = word_3(true, ST_EST),
                .destination_write = true, .destination = destination, .destination_writes_up = true});
    b.dut().key_write_valid = 0;
    // the destination takes its own copy of the key in the cycle after
    b.step();
    EXPECT_EQ(k, b.key(destination), 0x5eed1236);
    EXPECT_EQ(k, b.key(source), 0x5eed1236);
    m.kind = 3;
    m.flight = source;
    m.flight_2 = destination;
    b.maint(m);
    op.kind = PO_MOVE_COMMIT;
    Out w = b.run(op);
    expect(k, w.maint_code == MR_RETRY && !w.port_b, "retry while the destination write is queued");
    b.write_moved(destination);
    Out c2 = b.run(op);
    expect(k, c2.maint_code == MR_DONE, "done");
    expect(k, c2.port_b && c2.port_b_fp == op.fp, "destination set first");
    EXPECT_EQ(k, c2.port_b_slot, slot_of(op.bucket_2, 3));
    expect(k, c2.port_b_next && c2.port_b_next_fp == 0, "source cleared in the next cycle");
    EXPECT_EQ(k, c2.port_b_next_slot, slot_of(op.bucket_1, 1));
    EXPECT_EQ(k, b.entry(source).lock, FL_NONE);
    EXPECT_EQ(k, b.entry(destination).lock, FL_NONE);
    // only the source is marked as moved, so that a job made on it before the commit goes round
    EXPECT_EQ(k, b.entry(source).moved, 1);
    EXPECT_EQ(k, b.entry(destination).moved, 0);
    // both leave once idle, the source with its key no longer needed by the destination
    for (int i = 0; i < 6; i++) b.step();
    EXPECT_EQ(k, b.entry(destination).valid, 0);
    EXPECT_EQ(k, b.entry(source).valid, 0);
    // the entries taken again start unmarked
    m.kind = 2;
    b.maint(m);
    op.kind = PO_MOVE;
    op.image_2 = image(0x21, 0x22, 0x23, 0);
    Out again = b.run(op);
    expect(k, again.maint_code == MR_COMMIT_PENDING && again.maint_flight == source, "source entry taken again");
    EXPECT_EQ(k, b.entry(again.maint_flight).moved, 0);
    EXPECT_EQ(k, b.entry(again.maint_flight_2).moved, 0);
}

void test_age()
{
    const char* g = "age";
    Bench b;
    Maint m;
    m.kind = 4;
    m.position = 2;
    b.maint(m);
    Op op;
    op.kind = PO_AGE;
    op.image_1 = image(0x11, 0x12, 0x5a5, 0);
    Out o = b.run(op);
    expect(g, o.read_push && o.read_kind == READ_AGE, "age check reads");
    EXPECT_EQ(g, o.read_slot, slot_of(op.bucket_1, 2));
    EXPECT_EQ(g, b.entry(o.maint_flight).lock, FL_AGE);
    Out busy = b.run(op);
    expect(g, busy.maint_code == MR_ABANDON && !busy.read_push, "busy slot dropped until the next sweep");

    const char* k = "age-commit";
    int e = o.maint_flight;
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_DELETE, .image_write = true, .word_3_write = true,
                .word_3 = word_3(true, ST_NEW, true)});
    if (!b.odd()) b.step();
    b.dut().key_write_valid = 1;
    b.dut().key_write_entry = e;
    b.dut().key_write_pair = 3;
    b.step();
    b.dut().key_write_valid = 0;
    m.kind = 5;
    m.flight = e;
    b.maint(m);
    op.kind = PO_AGE_COMMIT;
    Out c = b.run(op);
    expect(k, c.port_b && c.port_b_fp == 0, "slot cleared");
    EXPECT_EQ(k, c.port_b_slot, slot_of(op.bucket_1, 2));
    expect(k, c.maint_code == MR_DONE, "done");
    EXPECT_EQ(k, c.unest_down, 1 << 7);
    EXPECT_EQ(k, b.entry(e).lock, FL_NONE);
    expect(k, (c.events & (1 << 5)) != 0, "delete_age strobe");
}

void test_delete_commit()
{
    const char* g = "delete-commit";
    Bench b;
    int e = lookup_read(b, 12, 0, 0, image(0, 0, 0, 0x5a5));
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_DELETE, .image_write = true, .word_3_write = true,
                .word_3 = word_3(true, ST_NEW, false)});
    b.context_rw(12, CS_ROUND, true);
    Op op;
    op.kind = PO_DELETE_COMMIT;
    op.replay = true;
    op.context = 12;
    op.image_1 = image(0, 0, 0, 0x5a5);
    Out o = b.run(op);
    expect(g, o.port_b && o.port_b_fp == 0, "slot cleared");
    EXPECT_EQ(g, o.port_b_slot, slot_of(op.bucket_1, 3));
    EXPECT_EQ(g, b.entry(e).lock, FL_NONE);
    EXPECT_EQ(g, b.context_stage(12), CS_FREE);
    EXPECT_EQ(g, o.unest_down, 1);
}

void test_epoch()
{
    const char* g = "epoch";
    Bench b;
    int held = lookup_read(b, 1, 6, 0, image(0x5a5), 0, 3);
    int other = lookup_read(b, 2, 5, 0, image(0, 0x5a5), 0, 3);
    b.rw_write({.entry = held, .lock_write = true, .lock = FL_NONE, .image_write = true, .word_3_write = true,
                .word_3 = word_3(true, ST_NEW), .hold_write = true, .hold = true, .hold_lane = 6, .hold_tag = 3,
                .hold_epoch = 0});
    b.rw_write({.entry = other, .lock_write = true, .lock = FL_NONE, .image_write = true, .word_3_write = true,
                .word_3 = word_3(true, ST_NEW), .hold_write = true, .hold = true, .hold_lane = 5, .hold_tag = 3,
                .hold_epoch = 0});
    b.dut().lane_epochs = 1 << 12;    // lane 6 now at epoch 1
    Op op;
    op.kind = PO_EPOCH;
    op.lane = 6;
    Out o = b.run(op);
    expect(g, o.event_push && o.event_kind == EV_EPOCH, "EV_EPOCH");
    EXPECT_EQ(g, o.event_lane, 6);
    EXPECT_EQ(g, o.event_epoch, 1);
    EXPECT_EQ(g, b.entry(held).hold, 0);
    EXPECT_EQ(g, b.entry(other).hold, 1);
}

// M1 merge of the port B writes of the operation in M3

void test_merge()
{
    const char* g = "merge-first";
    Bench b;
    Maint m;
    m.kind = 0;
    b.maint(m);
    Op insert;
    insert.kind = PO_INSERT;
    insert.fp = 0x5a5;
    insert.image_1 = image(0x11, 0, 0x13, 0x14);
    insert.image_2 = image(0x21, 0x22, 0x23, 0x24);
    b.take_context(1);
    Op lookup;
    lookup.context = 1;
    lookup.image_1 = insert.image_1;    // read before the insert's write
    lookup.image_2 = insert.image_2;
    auto [a, l] = b.run_pair(insert, lookup);
    expect(g, a.port_b, "insert drives port B in M3");
    expect(g, l.job_push && !l.event_push, "next lookup sees the fingerprint through the merge");

    const char* s = "merge-second";
    Bench c;
    int source = -1, destination = -1;
    {
        Maint mv;
        mv.kind = 2;
        mv.position = 1;
        mv.position_2 = 0;
        c.maint(mv);
        Op move;
        move.kind = PO_MOVE;
        move.image_1 = image(0x11, 0x5a5, 0x12, 0x13);
        move.image_2 = image(0, 0x22, 0x23, 0x24);
        Out o = c.run(move);
        source = o.maint_flight;
        destination = o.maint_flight_2;
        c.rw_write({.entry = source, .image_write = true, .destination_write = true, .destination = destination});
        mv.kind = 3;
        mv.flight = source;
        mv.flight_2 = destination;
        c.maint(mv);
    }
    Op commit;
    commit.kind = PO_MOVE_COMMIT;
    c.take_context(2);
    Op later;
    later.context = 2;
    later.image_1 = image(0x11, 0x5a5, 0x12, 0x13);    // both writes still missing from the images
    later.image_2 = image(0, 0x22, 0x23, 0x24);
    auto [x, y] = c.run_pair(commit, later);
    expect(s, x.maint_code == MR_DONE, "commit done");
    expect(s, y.job_push, "lookup finds the destination, not the cleared source");
    EXPECT_EQ(s, y.job_candidate, 4);
    EXPECT_EQ(s, y.job_flight, destination);
}

// exclusions end with a port B write of their slot

void test_exclusion_clear()
{
    const char* g = "exclusion-clear";
    Bench b;
    int e = lookup_read(b, 3, 0, 0, image(0x5a5));
    b.context_rw(3, CS_ROUND, false, true, 0);
    // the slot is deleted meanwhile: port B clears slot 0 of the context's primary bucket
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_DELETE, .image_write = true});
    Maint m;
    m.kind = 5;
    m.position = 0;
    m.flight = e;
    b.maint(m);
    Op commit;
    commit.kind = PO_AGE_COMMIT;
    Out c = b.run(commit);
    expect(g, c.port_b, "clear on port B");
    for (int i = 0; i < 6; i++) b.step();
    // a new flow with the same fingerprint lands in the slot: candidate 0 is usable again
    Op op;
    op.replay = true;
    op.context = 3;
    op.image_1 = image(0x5a5);
    Out o = b.run(op);
    expect(g, o.read_push, "slot read again after its write");
    EXPECT_EQ(g, o.read_candidate, 0);
}

// waiting changes: a delete cancels, a move's source clear retargets

void test_waiting_target()
{
    const char* g = "wait-cancel";
    Bench b;
    int e = lookup_read(b, 5, 1, 0, image(0x5a5));
    b.context_rw(5, CS_ROUND, true);    // answered, its update goes round
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_DELETE, .image_write = true});
    Maint m;
    m.kind = 5;
    m.position = 0;
    m.flight = e;
    b.maint(m);
    Op commit;
    commit.kind = PO_AGE_COMMIT;
    b.run(commit);
    for (int i = 0; i < 6; i++) b.step();
    Op update;
    update.kind = PO_UPDATE;
    update.replay = true;
    update.context = 5;
    update.lane = 1;
    update.image_1 = image(0x5a5);    // a new flow with the same fingerprint
    Out o = b.run(update);
    expect(g, !o.read_push && !o.job_push, "update of a deleted slot is dropped");
    EXPECT_EQ(g, b.context_stage(5), CS_FREE);
}

void test_waiting_retarget()
{
    const char* g = "wait-retarget";
    Bench b;
    // an answered update waits on slot 1 of the primary bucket
    int e = lookup_read(b, 5, 1, 0, image(0x11, 0x5a5));
    b.context_rw(5, CS_ROUND, true);
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_NONE, .image_write = true, .word_3_write = true,
                .word_3 = word_3(true, ST_EST)});
    for (int i = 0; i < 4; i++) b.step();
    // the flow moves to slot 2 of the alternate bucket
    Maint m;
    m.kind = 2;
    m.position = 1;
    m.position_2 = 2;
    b.maint(m);
    Op move;
    move.kind = PO_MOVE;
    move.image_1 = image(0x11, 0x5a5);
    move.image_2 = image(0x21, 0x22, 0, 0x24);
    Out o = b.run(move);
    expect(g, o.maint_code == MR_COMMIT_PENDING, "move locked");
    b.rw_write({.entry = o.maint_flight, .image_write = true, .word_3_write = true, .word_3 = word_3(true, ST_EST),
                .destination_write = true, .destination = o.maint_flight_2});
    m.kind = 3;
    m.flight = o.maint_flight;
    m.flight_2 = o.maint_flight_2;
    b.maint(m);
    move.kind = PO_MOVE_COMMIT;
    Out c = b.run(move);
    expect(g, c.maint_code == MR_DONE, "move committed");
    for (int i = 0; i < 6; i++) b.step();
    // a delete of the destination now cancels the update; one of the old source would not
    int d = lookup_read(b, 9, 2, 0, image(0x11), image(0x21, 0x22, 0x5a5, 0x24));
    b.rw_write({.entry = d, .lock_write = true, .lock = FL_DELETE, .image_write = true});
    m.kind = 5;
    m.position = 2;
    m.flight = d;
    b.maint(m);
    Op commit;
    commit.kind = PO_AGE_COMMIT;
    commit.bucket_1 = move.bucket_2;
    Out x = b.run(commit);
    expect(g, x.port_b && x.port_b_slot == slot_of(move.bucket_2, 2), "destination cleared");
    for (int i = 0; i < 6; i++) b.step();
    Op update;
    update.kind = PO_UPDATE;
    update.replay = true;
    update.context = 5;
    update.lane = 1;
    update.image_2 = image(0x21, 0x22, 0x5a5, 0x24);
    Out u = b.run(update);
    expect(g, !u.read_push && !u.job_push, "update moved with its record is cancelled by its delete");
    EXPECT_EQ(g, b.context_stage(5), CS_FREE);
}

// the leave rule: an entry named by the M1 of the M2 in progress stays

void test_leave_named()
{
    const char* g = "leave-named";
    Bench b;
    int e = lookup_read(b, 1, 0, 0, image(0x5a5));
    b.rw_write({.entry = e, .lock_write = true, .lock = FL_NONE, .image_write = true, .writes_up = true});
    EXPECT_EQ(g, b.entry(e).writes, 1);
    b.take_context(2);
    Op op;
    op.context = 2;
    op.lane = 2;
    op.image_1 = image(0x5a5);
    // M1 finds the entry busy; its last write is moved in the same cycle
    if (!b.odd()) b.step();
    b.drive(op);
    b.dut().write_moved_valid = 1;
    b.dut().write_moved_entry = e;
    b.step();
    b.dut().match_valid = 0;
    b.dut().write_moved_valid = 0;
    b.step();
    Out o = b.sample();
    expect(g, o.job_push, "compare job");
    EXPECT_EQ(g, o.job_flight, e);
    Entry x = b.entry(e);
    expect(g, x.valid, "entry still valid for its job");
    EXPECT_EQ(g, x.users, 1);
    // RW takes the job: the entry leaves at the next even cycle
    b.rw_write({.entry = e, .users_down = true});
    b.step();
    b.step();
    EXPECT_EQ(g, b.entry(e).valid, 0);
}

// room and allocation

void test_room()
{
    const char* g = "room";
    Bench b;
    // the free context takes three registered steps after a reset
    for (int i = 0; i < 4; i++) b.step();
    expect(g, b.dut().flight_room, "room when empty");
    expect(g, b.dut().context_free, "context free when empty");
    EXPECT_EQ(g, b.dut().context_next, 0);
    // the front reads context_next in the odd cycle after its take, and two cycles later
    b.take_context(0);
    expect(g, b.odd(), "take returns in an odd cycle");
    expect(g, b.dut().context_next != 0, "context taken in the cycle not offered");
    b.step();
    b.step();
    EXPECT_EQ(g, b.dut().context_next, 1);
    // right after a take of the lowest free context the highest one is offered
    b.take_context(1);
    expect(g, b.dut().context_next != 0 && b.dut().context_next != 1, "context taken in the cycle not offered");
    EXPECT_EQ(g, b.context_stage(b.dut().context_next), CS_FREE);
    b.step();
    b.step();
    EXPECT_EQ(g, b.dut().context_next, 2);
    // 26 entries in use leave 6 free, under P + 1
    for (int i = 0; i < 26; i++) {
        Op op;
        op.context = 0;
        op.bucket_1 = 0x300 + i;
        op.image_1 = image(0x5a5);
        b.run(op);
    }
    b.step();
    b.step();
    expect(g, !b.dut().flight_room, "no room with 6 free entries");
    expect(g, b.dut().flights_over_half, "over half");
}

void run(const char* name, void (*test)())
{
    std::printf("case %s\n", name);
    std::fflush(stdout);
    test();
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    run("lookup_miss", test_lookup_miss);
    run("lookup_read_order", test_lookup_read_order);
    run("lookup_busy_job", test_lookup_busy_job);
    run("own_lane_hold", test_own_lane_hold);
    run("old_epoch", test_old_epoch);
    run("update", test_update);
    run("order_rule", test_order_rule);
    run("end_hold", test_end_hold);
    run("end_rst", test_end_rst);
    run("end_wait_and_plain", test_end_wait_and_plain);
    run("end_forward", test_end_forward);
    run("insert", test_insert);
    run("replace", test_replace);
    run("move", test_move);
    run("age", test_age);
    run("delete_commit", test_delete_commit);
    run("epoch", test_epoch);
    run("merge", test_merge);
    run("exclusion_clear", test_exclusion_clear);
    run("waiting_target", test_waiting_target);
    run("waiting_retarget", test_waiting_retarget);
    run("leave_named", test_leave_named);
    run("room", test_room);
    int failed = 0;
    for (auto& [group, count] : failures) failed += count;
    if (failed) {
        std::printf("match loop: %d of %d checks failed in %zu groups\n", failed, checks, failures.size());
        return 1;
    }
    std::printf("PASS match loop: %d checks\n", checks);
    return 0;
}
