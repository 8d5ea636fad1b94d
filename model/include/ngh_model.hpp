#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "hash_consts.hpp"

namespace ngh {

// sizes, as ngh_pkg
constexpr int PORTS = 8;
constexpr int PAIRS = 4;
constexpr int KEY_W = 118;
constexpr int BUCKET_W = 14;
constexpr uint32_t BUCKETS = 16384;
constexpr int SLOTS_PER_BUCKET = 4;
constexpr int FP_W = 12;
constexpr int SLOT_W = 16;
constexpr int RULE_W = 10;
constexpr int RULES = 512;
constexpr int RULE_WORDS = 8;
constexpr int ZONES = 8;
constexpr int TIME_W = 11;
constexpr uint32_t TIME_MASK = (1u << TIME_W) - 1;
constexpr int HASH_W = 26;
constexpr int NIBBLES = 30;
constexpr int MAX_PATH_DEPTH = 3;
constexpr size_t PENDING_ENTRIES = 64;   // pending-new-flow table
constexpr size_t ATTACHMENTS = 64;       // frames waiting on pending entries

// tcp_state
constexpr uint8_t ST_NEW = 0;
constexpr uint8_t ST_EST = 1;
constexpr uint8_t ST_FIN_OPENER = 2;
constexpr uint8_t ST_FIN_ANSWER = 3;
constexpr uint8_t ST_CLOSING = 4;

// verdict codes
constexpr uint8_t V_FWD_HIT = 0;
constexpr uint8_t V_FWD_NEW = 1;
constexpr uint8_t V_DROP_DENY = 2;
constexpr uint8_t V_DROP_CAP = 3;
constexpr uint8_t V_DROP_RST = 4;
constexpr uint8_t V_DROP_ABANDON = 5;
constexpr uint8_t V_DROP_NOSTATE = 6;

// tcp_flags bits, {RST, FIN, SYN, ACK}
constexpr uint8_t TCP_ACK = 1;
constexpr uint8_t TCP_SYN = 2;
constexpr uint8_t TCP_FIN = 4;
constexpr uint8_t TCP_RST = 8;

// IP protocols that are keyed
constexpr uint8_t PROTO_ICMP = 1;
constexpr uint8_t PROTO_TCP = 6;
constexpr uint8_t PROTO_UDP = 17;

// export reasons
constexpr uint8_t EXP_AGED = 0;
constexpr uint8_t EXP_RST = 1;

// key and record packing

// bits [63:0] in lo, bits [117:64] in hi
struct PackedKey {
    uint64_t lo = 0;
    uint64_t hi = 0;
    bool operator==(const PackedKey& other) const { return lo == other.lo && hi == other.hi; }
    bool operator!=(const PackedKey& other) const { return !(*this == other); }
    bool operator<(const PackedKey& other) const
    {
        return hi != other.hi ? hi < other.hi : lo < other.lo;
    }
};

struct FlowKey {
    uint8_t pair = 0;
    uint8_t protocol = 0;
    uint32_t inside_addr = 0;
    uint32_t outside_addr = 0;
    uint16_t inside_port = 0;
    uint16_t outside_port = 0;
    uint16_t vlan = 0;

    PackedKey pack() const;
    static FlowKey unpack(const PackedKey& packed);
    bool operator==(const FlowKey& other) const { return pack() == other.pack(); }
    bool operator!=(const FlowKey& other) const { return !(*this == other); }
};

// four link flits after the header: key[31:0], key[63:32], key[95:64], {10'b0, key[117:96]}
std::array<uint32_t, 4> key_flits(const PackedKey& key);
PackedKey key_from_flits(const std::array<uint32_t, 4>& flits);

struct FlowState {
    uint16_t last_seen = 0;
    uint8_t opener = 0;
    uint8_t tcp_state = ST_NEW;
    uint16_t rule = 0;
    bool permit = false;

    uint32_t pack() const;   // 26 bits, flow_state_t
    static FlowState unpack(uint32_t bits);
    bool operator==(const FlowState& other) const { return pack() == other.pack(); }
};

using SramWords = std::array<uint64_t, 4>;   // 36 bits each, word w = record[36w +: 36]

struct FlowRecord {
    FlowKey key;
    FlowState state;

    SramWords to_words() const;
    static FlowRecord from_words(const SramWords& words);
    bool operator==(const FlowRecord& other) const
    {
        return key == other.key && state == other.state;
    }
};

inline uint32_t slot_index(uint32_t bucket, uint32_t position) { return (bucket << 2) | position; }
inline uint32_t slot_bucket(uint32_t slot) { return slot >> 2; }
inline uint32_t slot_position(uint32_t slot) { return slot & 3; }
inline uint32_t word_address(uint32_t slot, uint32_t word) { return (slot << 3) | word; }

// link header flit, link_header_t
struct LinkHeader {
    uint8_t kind = 0;   // 1 lookup, 2 end
    uint8_t epoch = 0;
    uint8_t tag = 0;
    uint8_t side = 0;   // lookup: port side, end: 1 good
    uint8_t tcp_flags = 0;
    uint8_t icmp_type = 0;

    uint32_t pack() const;
    static LinkHeader unpack(uint32_t flit);
};

// hash

struct HashResult {
    uint32_t h = 0;    // 26 bits, {fingerprint, bucket} before the zero fix
    uint32_t i1 = 0;   // 14 bits
    uint16_t fp = 0;   // 12 bits, never zero
    uint32_t i2 = 0;   // i1 ^ g(fp)
};

uint32_t hash_table_entry(uint64_t seed, uint32_t entry);   // entry = 16 * nibble + value
uint32_t hash_g(uint16_t fp);

class FlowHash {
public:
    explicit FlowHash(uint64_t seed = HASH_SEED_DEFAULT);
    void set_seed(uint64_t seed);
    uint64_t seed() const { return seed_; }
    uint32_t table(int nibble, int value) const { return tables_[nibble * 16 + value]; }
    HashResult hash(const PackedKey& key) const;
    HashResult hash(const FlowKey& key) const { return hash(key.pack()); }

private:
    uint64_t seed_ = 0;
    std::array<uint32_t, NIBBLES * 16> tables_{};
};

// key extraction

enum class FrameKind { Keyed, Other, Malformed };

struct ParsedFrame {
    FrameKind kind = FrameKind::Malformed;
    int port = 0;
    uint8_t side = 0;
    FlowKey key;               // normalized, valid when Keyed
    uint8_t tcp_flags = 0;     // {RST, FIN, SYN, ACK}, zero unless TCP
    uint8_t icmp_type = 0;     // zero unless ICMP
    bool vlan_tagged = false;
    uint16_t vlan_id = 0;      // TCI[11:0] even when the key carries zero
    // the frame's own direction, for the classifier
    uint32_t src_addr = 0;
    uint32_t dst_addr = 0;
    uint16_t src_port = 0;     // zero for ICMP
    uint16_t dst_port = 0;     // zero for ICMP
    // bytes that must have arrived before the kind is known and the key complete
    size_t bytes_needed = 0;
};

ParsedFrame parse_frame(const uint8_t* data, size_t length, int port, bool release2 = false);
inline ParsedFrame parse_frame(const std::vector<uint8_t>& frame, int port, bool release2 = false)
{
    return parse_frame(frame.data(), frame.size(), port, release2);
}

uint8_t icmp_type_class(uint8_t type);

// classifier

struct ClassifyRequest {
    uint8_t in_zone = 0;
    uint8_t out_zone = 0;
    uint8_t protocol = 0;
    uint32_t src_addr = 0;
    uint32_t dst_addr = 0;
    uint16_t src_port = 0;
    uint16_t dst_port = 0;
    uint8_t icmp_type = 0;
};

struct ClassifyResult {
    bool permit = false;
    uint16_t rule = 0;   // index, or 0x200 | in_zone << 3 | out_zone for the zone-pair default
};

struct Rule {
    bool valid = false;
    bool permit = false;
    uint8_t in_zone = 0;
    bool any_in_zone = false;
    uint8_t out_zone = 0;
    bool any_out_zone = false;
    uint8_t protocol = 0;
    bool any_protocol = false;
    uint32_t src_addr = 0;
    uint8_t src_prefix = 0;
    uint32_t dst_addr = 0;
    uint8_t dst_prefix = 0;
    uint16_t src_port_low = 0;
    uint16_t src_port_high = 0xffff;
    uint16_t dst_port_low = 0;    // ICMP: lowest type in bits [7:0]
    uint16_t dst_port_high = 0xffff;   // ICMP: highest type in bits [7:0]

    std::array<uint32_t, RULE_WORDS> to_words() const;
    static Rule from_words(const std::array<uint32_t, RULE_WORDS>& words);
};

bool rule_matches(const std::array<uint32_t, RULE_WORDS>& words, const ClassifyRequest& request);

ClassifyRequest classify_request(const ParsedFrame& frame, const std::array<uint8_t, PORTS>& port_zone);

class Classifier {
public:
    Classifier();

    // host side, always the inactive copy
    void write_word(int rule, int word, uint32_t value);
    uint32_t read_word(int rule, int word) const;
    void write_rule(int rule, const Rule& value);
    void commit();
    int active_copy() const { return active_; }

    void set_zone_pair_permit(uint64_t bits) { zone_pair_permit_ = bits; }
    uint64_t zone_pair_permit() const { return zone_pair_permit_; }

    ClassifyResult classify(const ClassifyRequest& request) const;
    int last_scan_length() const { return last_scan_; }

    void clear();

private:
    std::array<std::vector<std::array<uint32_t, RULE_WORDS>>, 2> copies_;
    int active_ = 0;
    uint64_t zone_pair_permit_ = 0;
    mutable int last_scan_ = 0;
};

// tcp state machine

struct StateEvent {
    bool event = false;      // slot is held until the end status
    bool remove = false;     // RST, delete on a good end
    uint8_t next_state = ST_NEW;
};

StateEvent state_event(const FlowState& state, uint8_t protocol, uint8_t side, uint8_t tcp_flags);
bool is_unestablished(const FlowState& state);
uint16_t timeout_for(const FlowState& state, uint8_t protocol, uint16_t timeout_unest, uint16_t timeout_est,
                     uint16_t timeout_tcp, uint16_t timeout_closing);
bool is_expired(uint16_t now, uint16_t last_seen, uint16_t timeout);

// filter and record table

struct TableGeometry {
    int bucket_bits = BUCKET_W;              // 1 .. 14, i1 and g(f) keep their low bits
    int slots_per_bucket = SLOTS_PER_BUCKET; // 1 .. 4
    int max_depth = MAX_PATH_DEPTH;
};

struct Move {
    uint32_t from_slot = 0;
    uint32_t to_slot = 0;
};

struct TableLookup {
    bool hit = false;
    uint32_t slot = 0;
    int records_read = 0;
    int false_positives = 0;
    int filter_reads = 0;
};

struct TableInsert {
    bool ok = false;
    uint32_t slot = 0;
    int filter_reads = 0;
    std::vector<Move> moves;   // in the order carried out
};

class FlowTable {
public:
    explicit FlowTable(const TableGeometry& geometry = TableGeometry(), uint64_t seed = HASH_SEED_DEFAULT);

    void clear();
    void set_seed(uint64_t seed);   // clears the table
    const FlowHash& hasher() const { return hash_; }
    const TableGeometry& geometry() const { return geometry_; }
    uint32_t bucket_count() const { return 1u << geometry_.bucket_bits; }
    uint32_t slot_count() const { return bucket_count() << 2; }
    uint32_t bucket_mask() const { return bucket_count() - 1; }

    HashResult locate(const PackedKey& key) const;   // i1 and i2 reduced to the geometry
    uint32_t alternate(uint32_t bucket, uint16_t fp) const;

    TableLookup lookup(const PackedKey& key) const;
    TableInsert insert(const FlowRecord& record);   // key must not be present
    bool has_place(const PackedKey& key) const;     // a free position in either bucket, or a path to one
    std::string refuse_place(const PackedKey& key, uint32_t slot) const;   // empty, or why the slot is not allowed
    std::string place_at(const FlowRecord& record, uint32_t slot);        // refuse_place, or placed
    std::string move(uint32_t from, uint32_t to);                    // empty, or why the move is not allowed
    bool erase(const PackedKey& key);
    void erase_slot(uint32_t slot);
    void write_state(uint32_t slot, const FlowState& state);

    bool occupied(uint32_t slot) const { return fingerprint_[slot] != 0; }
    uint16_t fingerprint(uint32_t slot) const { return fingerprint_[slot]; }
    const FlowRecord& record(uint32_t slot) const { return records_[slot]; }
    SramWords sram_record(uint32_t slot) const { return records_[slot].to_words(); }
    uint64_t sram_word(uint32_t address) const;   // 36 bits, words 4..7 read zero
    size_t size() const { return size_; }
    size_t capacity() const { return size_t(bucket_count()) * geometry_.slots_per_bucket; }
    double load() const { return double(size_) / capacity(); }

private:
    bool find_path(uint32_t b1, uint32_t b2, std::vector<uint32_t>& path, uint32_t& free_slot, int& reads) const;
    int free_position(uint32_t bucket) const;
    int free_count(uint32_t bucket) const;
    void place(uint32_t slot, const FlowRecord& record);

    TableGeometry geometry_;
    FlowHash hash_;
    std::vector<uint16_t> fingerprint_;
    std::vector<FlowRecord> records_;
    size_t size_ = 0;
};

// flow engine

struct EngineConfig {
    uint64_t hash_seed = HASH_SEED_DEFAULT;
    uint64_t zone_pair_permit = 0x2;                              // ZONE_PAIR_PERMIT reset value
    std::array<uint8_t, PORTS> port_zone{0, 1, 0, 1, 0, 1, 0, 1};  // zone = side after reset
    uint8_t other_permit = 0;            // bit per zone, lane decision for other traffic
    uint16_t unest_cap = 4096;
    uint8_t pending_share = 3;
    uint16_t timeout_unest = 30;
    uint16_t timeout_est = 120;
    uint16_t timeout_tcp = 1800;
    uint16_t timeout_closing = 10;
    bool release2 = false;
    size_t export_depth = 204;           // EXPORT FIFO depth, 0 keeps every record
    TableGeometry geometry;
    bool pipelined = false;              // rules of the pipelined engine
};

// engine_events_t and a few more
struct EngineCounters {
    uint64_t lookup = 0;
    uint64_t hit = 0;
    uint64_t miss = 0;
    uint64_t false_positive = 0;
    uint64_t insert = 0;
    uint64_t insert_fail = 0;
    uint64_t move = 0;
    uint64_t delete_age = 0;
    uint64_t delete_rst = 0;
    uint64_t reset_drop = 0;
    uint64_t export_lost = 0;
    uint64_t cap_drop = 0;
    uint64_t pending_collide = 0;

    uint64_t records_read = 0;
    uint64_t filter_reads = 0;
    uint64_t drop_deny = 0;
    uint64_t drop_nostate = 0;
    uint64_t abandon = 0;
    uint64_t reclassify = 0;
    uint64_t state_write = 0;
    uint64_t classify = 0;
    uint64_t other_permit = 0;
    uint64_t other_deny = 0;
    uint64_t malformed = 0;
};

using Handle = uint64_t;

struct Verdict {
    Handle handle = 0;
    int port = 0;
    uint32_t tag = 0;
    uint8_t code = 0;
};

// Room in the pending and attachment tables and in the port's share in the cycle a miss is
// decided. The engine frees an entry and its attachments later than the model, so a testbench that
// sees the engine gives the room it had, and the model refuses a frame when either its own count or
// that room is full.
struct TableRoom {
    bool pending = true;
    bool attachment = true;
    bool share = true;
};

struct LookupResult {
    Handle handle = 0;
    bool immediate = false;   // code is valid now, else a Verdict follows
    uint8_t code = 0;
    bool round = false;       // pipelined: not decided, decide() again later
    bool handover = false;    // pipelined: attached to an insert that holds its lock
};

// what the resolution of a pending entry did to the table
enum class Resolution { Inserted, Replaced, Denied, Refused, Failed, Waits };

// Where an insert goes. A testbench that follows a pipelined engine gives the slot that the
// engine wrote, or Failed where the engine's path search found none, because the engine searches
// a table that later inserts and deletes change under it.
struct Placement {
    enum Kind { Search, Slot, Failed };
    Kind kind = Search;
    uint32_t slot = 0;
};

struct ExportRecord {
    uint8_t reason = EXP_AGED;
    FlowRecord record;
};

enum class FrameOutcome { Verdict, OtherPermit, OtherDeny, Malformed, Waiting };

struct FrameResult {
    FrameOutcome outcome = FrameOutcome::Malformed;
    uint8_t code = 0;   // verdict code when outcome is Verdict
    bool forward() const
    {
        return outcome == FrameOutcome::OtherPermit ||
               (outcome == FrameOutcome::Verdict && (code == V_FWD_HIT || code == V_FWD_NEW));
    }
};

class FlowEngine {
public:
    explicit FlowEngine(const EngineConfig& config = EngineConfig());

    // configuration
    const EngineConfig& config() const { return config_; }
    void set_zone_pair_permit(uint64_t bits);
    void set_port_zone(int port, uint8_t zone) { config_.port_zone[port] = zone; }
    void set_other_permit(uint8_t bits) { config_.other_permit = bits; }
    void set_unest_cap(uint16_t cap) { config_.unest_cap = cap; }
    void set_pending_share(uint8_t share) { config_.pending_share = share; }
    void set_timeouts(uint16_t unest, uint16_t est, uint16_t tcp, uint16_t closing);
    void set_release2(bool on) { config_.release2 = on; }
    void set_hash_seed(uint64_t seed) { config_.hash_seed = seed; }   // used from the next clear
    Classifier& classifier() { return classifier_; }
    const Classifier& classifier() const { return classifier_; }

    // split interface, calls in match order
    LookupResult lookup(int port, const ParsedFrame& frame, uint16_t now, uint32_t tag = 0);
    Handle arrive(int port, const ParsedFrame& frame, uint32_t tag = 0);   // lane lookup picked
    LookupResult decide(Handle handle, uint16_t now);                       // M2 or RW
    void end_status(Handle handle, bool good);
    // pipelined: EV_VISIBLE, or a release without an insert
    Resolution resolve(const PackedKey& key, const Placement& placement = Placement());
    Resolution resolve(const FlowKey& key) { return resolve(key.pack()); }
    void follow_move(uint32_t from, uint32_t to);   // pipelined: a move commit of the engine
    void reserve(const PackedKey& key);         // pipelined: insert requested, an epoch change no longer stops it
    void reserve(const FlowKey& key) { reserve(key.pack()); }
    void close(const PackedKey& key);           // pipelined: LOCK_INSERT released
    void close(const FlowKey& key) { close(key.pack()); }
    void abandon(const PackedKey& key);         // pipelined: abandon chosen by the new-flow unit
    void abandon(const FlowKey& key) { abandon(key.pack()); }
    bool dead(const PackedKey& key) const;      // pending, unreserved, every frame ended bad
    bool locked(const PackedKey& key) const { return locks_.count(key) != 0; }
    bool ready(const PackedKey& key) const;     // pending, classified and with a good frame
    size_t places(int port) const { return lanes_[port].size(); }
    bool pop_verdict(Verdict& verdict);
    size_t verdicts_waiting() const { return verdicts_.size(); }
    void set_verdict_callback(std::function<void(const Verdict&)> callback) { callback_ = std::move(callback); }
    void set_room_source(std::function<TableRoom(int port)> source) { room_source_ = std::move(source); }
    bool needs_room(int port, const ParsedFrame& frame) const;   // a lookup now would attach or make an entry

    // sequential use
    FrameResult process_frame(int port, const std::vector<uint8_t>& bytes, bool good, uint16_t now);
    FrameResult process_frame(int port, const uint8_t* data, size_t length, bool good, uint16_t now);

    // aging
    void set_now(uint16_t now) { now_ = now & TIME_MASK; }
    uint16_t now() const { return now_; }
    void age_check(uint32_t slot, uint16_t now);
    void age_sweep(uint16_t now);   // every slot in index order

    // resets and flush
    void lane_reset(int port);      // epoch change: the port's frames count as ended bad, no verdicts
    void sram_reset();              // takeover: waiting frames get V_DROP_RST, filter cleared
    void flush();                   // FLUSH command, same effect as sram_reset
    void core_reset();              // power-up state except the hash seed and classifier copies

    // export
    bool pop_export(ExportRecord& record);
    size_t exports_waiting() const { return exports_.size(); }

    // inspection
    const EngineCounters& counters() const { return counters_; }
    const FlowTable& table() const { return table_; }
    uint32_t unestablished(int port) const { return unest_[port]; }
    uint32_t pending(int port) const { return pending_count_[port]; }
    size_t pending_entries() const { return pendings_.size(); }
    size_t attached() const;
    bool find(const FlowKey& key, FlowRecord& record) const;
    size_t flows() const { return table_.size(); }

    // direct table access for tests, bypassing the flow semantics
    TableInsert insert_record(const FlowRecord& record);

private:
    struct Frame {
        int port = 0;
        uint32_t tag = 0;
        bool ended = false;
        bool good = false;
        bool answered = false;
        bool silenced = false;
        uint8_t side = 0;
        uint8_t tcp_flags = 0;
        PackedKey key;
        int pending = -1;       // pending entry id, or -1
        bool event = false;     // queued state event on a held slot
        bool deferred = false;  // pipelined: state event not yet queued, an older lookup of the lane is undecided
        bool stale = false;     // its flow was deleted by an earlier event
        bool decided = false;
        ParsedFrame parsed;
    };
    struct Place {
        Handle handle = 0;
        bool decided = false;
        int code = -1;          // verdict waiting behind an older lookup of the lane
    };
    struct Lock {
        uint8_t code = 0;
        std::vector<Handle> frames;   // released, then handed over
    };
    struct Pending {
        PackedKey key;
        FlowKey flow;
        int port = 0;
        uint8_t side = 0;
        ClassifyResult result;
        bool reclassify = false;
        bool reserved = false;
        HashResult located;
        std::vector<Handle> frames;
    };

    void deliver(Handle handle, uint8_t code);
    void place_verdict(Handle handle, uint8_t code, LookupResult& result, bool queued);
    void free_place(int port, Handle handle);
    void deliver_places(int port);
    bool older_undecided(int port, Handle handle) const;
    bool held_by_lane(const PackedKey& key, int port) const;
    bool rst_open(int port, Handle handle) const;
    void queue_deferred(int port);
    int pending_match(const HashResult& located) const;
    void count_verdict(uint8_t code);
    Resolution resolve_pending(int id, const Placement& placement = Placement());
    void abandon_if_dead(int id);
    bool has_good_frame(const Pending& entry) const;
    void run_deferred_age(const PackedKey& key);
    void run_events(const PackedKey& key);
    void remove_flow(uint32_t slot, uint8_t reason);
    void push_export(uint8_t reason, const FlowRecord& record);
    void count_unest(const FlowRecord& record, int delta);
    void drop_waiting();
    void retire(Handle handle);
    TableRoom room(int port) const;

    EngineConfig config_;
    FlowTable table_;
    Classifier classifier_;
    EngineCounters counters_;
    uint16_t now_ = 0;
    Handle next_handle_ = 1;
    int next_pending_ = 0;
    std::map<Handle, Frame> frames_;
    std::map<int, Pending> pendings_;
    std::map<PackedKey, int> pending_by_key_;
    std::map<PackedKey, std::deque<Handle>> held_;   // queued state events per flow, match order
    std::map<PackedKey, bool> age_deferred_;
    std::map<PackedKey, Lock> locks_;
    std::array<std::deque<Place>, PORTS> lanes_;   // verdict places in arrival order
    std::array<uint32_t, PORTS> unest_{};
    std::array<uint32_t, PORTS> pending_count_{};
    std::deque<Verdict> verdicts_;
    std::function<void(const Verdict&)> callback_;
    std::function<TableRoom(int port)> room_source_;
    std::deque<ExportRecord> exports_;
    Handle capture_handle_ = 0;
    bool captured_ = false;
    uint8_t captured_code_ = 0;
};

const char* verdict_name(uint8_t code);

}  // namespace ngh
