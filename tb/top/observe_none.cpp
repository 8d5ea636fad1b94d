#include "observe.hpp"

namespace tb {

bool DecisionProbe::visible() { return false; }

void DecisionProbe::sample(Vngauruhoe_chip&, uint8_t, std::vector<Decision>&) {}

bool PassProbe::visible() { return false; }

void PassProbe::sample(Vngauruhoe_chip&, Time, std::vector<LookupPass>&) {}

bool DropProbe::visible() { return false; }

void DropProbe::sample(Vngauruhoe_chip&, Time, std::vector<LatencyDrop>&) {}

struct OrderStream::State {};

OrderStream::OrderStream(ngh::FlowEngine&, Scoreboard&, Checks&, SramModel&) {}
OrderStream::~OrderStream() = default;
bool OrderStream::visible() { return false; }
void OrderStream::sample(Vngauruhoe_chip&, Time) {}
void OrderStream::core_reset() {}
void OrderStream::tick(uint16_t) {}
bool OrderStream::sweeping() const { return false; }
bool OrderStream::plant(const std::string&) { return false; }
void OrderStream::record_to(const std::string&, const std::string&) {}
void OrderStream::replay_from(const std::string&, const std::string&) {}
void OrderStream::finish() {}
std::string OrderStream::summary() const { return {}; }

}  // namespace tb
