#include "backdoor.hpp"

#include "Vngauruhoe_chip.h"
#include "Vngauruhoe_chip___024root.h"
#include "bench.hpp"

namespace tb {

namespace {

using Block = VlUnpacked<CData, ngh::BUCKETS>;

// the 48 blocks of filter_array, one per fingerprint bit and slot position
#define NGH_BLOCK(p, b) \
    &root.ngauruhoe_chip__DOT__engine__DOT__filter__DOT__g_position__BRA__##p##__KET____DOT__g_bit__BRA__##b##__KET____DOT__block
#define NGH_POSITION(p)                                                                                    \
    {NGH_BLOCK(p, 0), NGH_BLOCK(p, 1), NGH_BLOCK(p, 2), NGH_BLOCK(p, 3), NGH_BLOCK(p, 4), NGH_BLOCK(p, 5), \
     NGH_BLOCK(p, 6), NGH_BLOCK(p, 7), NGH_BLOCK(p, 8), NGH_BLOCK(p, 9), NGH_BLOCK(p, 10), NGH_BLOCK(p, 11)}

struct Blocks {
    Block* at[ngh::SLOTS_PER_BUCKET][ngh::FP_W];
};

Blocks blocks(Vngauruhoe_chip& chip) {
    Vngauruhoe_chip___024root& root = *chip.rootp;
    return Blocks{{NGH_POSITION(0), NGH_POSITION(1), NGH_POSITION(2), NGH_POSITION(3)}};
}

}  // namespace

bool Backdoor::available(std::string&) { return true; }

bool Backdoor::write_filter(Bench& bench, const std::vector<uint16_t>& fingerprints) {
    if (fingerprints.size() != size_t(ngh::BUCKETS) * ngh::SLOTS_PER_BUCKET)
        return false;
    Blocks filter = blocks(bench.chip());
    for (uint32_t slot = 0; slot < fingerprints.size(); ++slot)
        for (int bit = 0; bit < ngh::FP_W; ++bit)
            (*filter.at[ngh::slot_position(slot)][bit])[ngh::slot_bucket(slot)] = (fingerprints[slot] >> bit) & 1;
    return true;
}

bool Backdoor::read_filter(Bench& bench, std::vector<uint16_t>& fingerprints) {
    Blocks filter = blocks(bench.chip());
    fingerprints.assign(size_t(ngh::BUCKETS) * ngh::SLOTS_PER_BUCKET, 0);
    for (uint32_t slot = 0; slot < fingerprints.size(); ++slot)
        for (int bit = 0; bit < ngh::FP_W; ++bit)
            fingerprints[slot] |= uint16_t(((*filter.at[ngh::slot_position(slot)][bit])[ngh::slot_bucket(slot)] & 1) << bit);
    return true;
}

// The count register is copied into its delayed value at every evaluation, so both are set.
bool Backdoor::write_flows(Bench& bench, uint32_t flows) {
    Vngauruhoe_chip___024root& root = *bench.chip().rootp;
#ifdef PIPELINED_ENGINE
    root.ngauruhoe_chip__DOT__engine__DOT__match__DOT__flows = flows;
#else
    root.ngauruhoe_chip__DOT__engine__DOT__protocol__DOT__flows = flows;
    root.__Vdly__ngauruhoe_chip__DOT__engine__DOT__protocol__DOT__flows = flows;
#endif
    return true;
}

}  // namespace tb
