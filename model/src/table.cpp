#include <stdexcept>
#include <utility>

#include "ngh_model.hpp"

namespace ngh {

FlowTable::FlowTable(const TableGeometry& geometry, uint64_t seed) : geometry_(geometry), hash_(seed)
{
    if (geometry_.bucket_bits < 1 || geometry_.bucket_bits > BUCKET_W)
        throw std::invalid_argument("bucket_bits must be 1 to 14");
    if (geometry_.slots_per_bucket < 1 || geometry_.slots_per_bucket > SLOTS_PER_BUCKET)
        throw std::invalid_argument("slots_per_bucket must be 1 to 4");
    if (geometry_.max_depth < 0)
        throw std::invalid_argument("max_depth must not be negative");
    fingerprint_.assign(slot_count(), 0);
    records_.assign(slot_count(), FlowRecord());
}

void FlowTable::clear()
{
    // the SRAM keeps its records, only the fingerprints go
    std::fill(fingerprint_.begin(), fingerprint_.end(), 0);
    size_ = 0;
}

void FlowTable::set_seed(uint64_t seed)
{
    hash_.set_seed(seed);
    clear();
}

HashResult FlowTable::locate(const PackedKey& key) const
{
    HashResult result = hash_.hash(key);
    result.i1 &= bucket_mask();
    result.i2 &= bucket_mask();
    return result;
}

uint32_t FlowTable::alternate(uint32_t bucket, uint16_t fp) const
{
    return (bucket ^ hash_g(fp)) & bucket_mask();
}

int FlowTable::free_position(uint32_t bucket) const
{
    for (int p = 0; p < geometry_.slots_per_bucket; p++)
        if (fingerprint_[slot_index(bucket, p)] == 0)
            return p;
    return -1;
}

int FlowTable::free_count(uint32_t bucket) const
{
    int count = 0;
    for (int p = 0; p < geometry_.slots_per_bucket; p++)
        count += fingerprint_[slot_index(bucket, p)] == 0;
    return count;
}

TableLookup FlowTable::lookup(const PackedKey& key) const
{
    TableLookup result;
    HashResult where = locate(key);
    uint32_t buckets[2] = {where.i1, where.i2};
    int count = where.i1 == where.i2 ? 1 : 2;
    result.filter_reads = count;

    for (int b = 0; b < count; b++) {
        for (int p = 0; p < geometry_.slots_per_bucket; p++) {
            uint32_t slot = slot_index(buckets[b], p);
            if (fingerprint_[slot] != where.fp)
                continue;
            result.records_read++;
            if (records_[slot].key.pack() == key) {
                result.hit = true;
                result.slot = slot;
                return result;
            }
            result.false_positives++;
        }
    }
    return result;
}

void FlowTable::place(uint32_t slot, const FlowRecord& record)
{
    records_[slot] = record;
    fingerprint_[slot] = locate(record.key.pack()).fp;
}

bool FlowTable::find_path(uint32_t b1, uint32_t b2, std::vector<uint32_t>& path, uint32_t& free_slot,
                          int& reads) const
{
    struct Node {
        uint32_t slot;
        int parent;
        int depth;
    };
    std::vector<Node> nodes;
    nodes.reserve(256);

    for (int p = 0; p < geometry_.slots_per_bucket; p++)
        nodes.push_back({slot_index(b1, p), -1, 1});
    if (b2 != b1)
        for (int p = 0; p < geometry_.slots_per_bucket; p++)
            nodes.push_back({slot_index(b2, p), -1, 1});

    for (size_t n = 0; n < nodes.size(); n++) {
        Node node = nodes[n];
        if (node.depth > geometry_.max_depth)
            break;
        uint32_t target = alternate(slot_bucket(node.slot), fingerprint_[node.slot]);
        reads++;

        int position = free_position(target);
        if (position >= 0) {
            free_slot = slot_index(target, position);
            path.clear();
            for (int k = int(n); k >= 0; k = nodes[k].parent)
                path.push_back(nodes[k].slot);
            return true;
        }

        if (node.depth == geometry_.max_depth)
            continue;
        for (int p = 0; p < geometry_.slots_per_bucket; p++) {
            uint32_t child = slot_index(target, p);
            bool on_path = false;
            for (int k = int(n); k >= 0 && !on_path; k = nodes[k].parent)
                on_path = nodes[k].slot == child;
            if (!on_path)
                nodes.push_back({child, int(n), node.depth + 1});
        }
    }
    return false;
}

TableInsert FlowTable::insert(const FlowRecord& record)
{
    TableInsert result;
    HashResult where = locate(record.key.pack());
    result.filter_reads = where.i1 == where.i2 ? 1 : 2;

    // emptier bucket first, the primary on a tie
    uint32_t order[2] = {where.i1, where.i2};
    if (free_count(where.i2) > free_count(where.i1))
        std::swap(order[0], order[1]);
    for (uint32_t bucket : order) {
        int position = free_position(bucket);
        if (position >= 0) {
            result.ok = true;
            result.slot = slot_index(bucket, position);
            place(result.slot, record);
            size_++;
            return result;
        }
    }

    // path search, path[0] is the far end
    std::vector<uint32_t> path;
    uint32_t free_slot = 0;
    if (!find_path(where.i1, where.i2, path, free_slot, result.filter_reads))
        return result;

    uint32_t destination = free_slot;
    for (uint32_t source : path) {
        records_[destination] = records_[source];
        fingerprint_[destination] = fingerprint_[source];
        fingerprint_[source] = 0;
        result.moves.push_back({source, destination});
        destination = source;
    }
    result.ok = true;
    result.slot = destination;
    place(destination, record);
    size_++;
    return result;
}

bool FlowTable::has_place(const PackedKey& key) const
{
    HashResult where = locate(key);
    if (free_position(where.i1) >= 0 || free_position(where.i2) >= 0)
        return true;
    std::vector<uint32_t> path;
    uint32_t free_slot = 0;
    int reads = 0;
    return find_path(where.i1, where.i2, path, free_slot, reads);
}

std::string FlowTable::refuse_place(const PackedKey& key, uint32_t slot) const
{
    HashResult where = locate(key);
    if (slot >= slot_count())
        return "slot out of range";
    if (slot_bucket(slot) != where.i1 && slot_bucket(slot) != where.i2)
        return "slot in neither bucket of the key";
    if (slot % SLOTS_PER_BUCKET >= uint32_t(geometry_.slots_per_bucket))
        return "position outside the geometry";
    if (fingerprint_[slot] != 0)
        return "slot already holds a flow";
    return "";
}

std::string FlowTable::place_at(const FlowRecord& record, uint32_t slot)
{
    std::string refused = refuse_place(record.key.pack(), slot);
    if (!refused.empty())
        return refused;
    place(slot, record);
    size_++;
    return "";
}

std::string FlowTable::move(uint32_t from, uint32_t to)
{
    if (from >= slot_count() || to >= slot_count())
        return "slot out of range";
    if (fingerprint_[from] == 0)
        return "source holds no flow";
    if (fingerprint_[to] != 0)
        return "destination already holds a flow";
    if (slot_bucket(to) != alternate(slot_bucket(from), fingerprint_[from]))
        return "destination outside the alternate bucket of the source";
    records_[to] = records_[from];
    fingerprint_[to] = fingerprint_[from];
    fingerprint_[from] = 0;
    return "";
}

void FlowTable::erase_slot(uint32_t slot)
{
    if (fingerprint_[slot] != 0) {
        fingerprint_[slot] = 0;
        size_--;
    }
}

bool FlowTable::erase(const PackedKey& key)
{
    TableLookup found = lookup(key);
    if (found.hit)
        erase_slot(found.slot);
    return found.hit;
}

void FlowTable::write_state(uint32_t slot, const FlowState& state)
{
    records_[slot].state = state;
}

uint64_t FlowTable::sram_word(uint32_t address) const
{
    uint32_t slot = address >> 3;
    uint32_t word = address & 7;
    if (slot >= slot_count() || word >= 4)
        return 0;
    return records_[slot].to_words()[word];
}

}  // namespace ngh
