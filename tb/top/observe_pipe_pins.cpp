#include "observe.hpp"
#include "order_cycle.hpp"

namespace tb {

// the netlist keeps none of the engine's or the egress's internal signals
bool engine_readable() { return false; }

void read_engine(Vngauruhoe_chip&, OrderCycle& cycle) { cycle = OrderCycle(); }

bool PassProbe::visible() { return false; }

void PassProbe::sample(Vngauruhoe_chip&, Time, std::vector<LookupPass>&) {}

bool DropProbe::visible() { return false; }

void DropProbe::sample(Vngauruhoe_chip&, Time, std::vector<LatencyDrop>&) {}

}  // namespace tb
