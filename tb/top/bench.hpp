#pragma once

#include <array>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "frames.hpp"
#include "ngh_model.hpp"
#include "observe.hpp"
#include "rgmii.hpp"
#include "scoreboard.hpp"
#include "sim.hpp"
#include "spi.hpp"
#include "sram.hpp"

class VerilatedContext;
class Vngauruhoe_chip;

namespace tb {

struct Options {
    uint64_t seed = 1;
    std::array<double, ngh::PORTS> rx_ppm;   // NaN: drawn from the seed
    double tx_ppm = 0.0;
    double core_ppm = 0.0;
    double sram_ppm = 0.0;
    double drift_ppm = 20.0;
    Time limit = us(5000);                    // simulated time allowed for one case
    Time sweep = us(1000);                    // one aging sweep of an almost empty table
    uint64_t corrupt_frame = 0;
    std::string plant_order;                  // pipelined build: a fault in what the model is told of the engine
    Time latency_bound = us(2);               // last byte in to first byte out of an established frame
    double rate_floor = 1487946.0;            // 64-byte frames a second on a port whose clock is 100 ppm slow
    double insert_floor = 500000.0;
    double sram_ceiling = 0.70;
    bool full = false;
    bool room_from_chip = false;              // every case takes the room of its misses from the match stage
    bool zero_start = false;                  // registers and memories without reset start at zero, as in a netlist
    std::string coverage_file;                // written at the end of the case in a coverage build
    std::string orders_to;                    // order stream record of the case, written or replayed
    std::string orders_from;
    std::string record_header;                // case and seed that a record belongs to
    Options() { rx_ppm.fill(std::nan("")); }
};

class Bench {
public:
    explicit Bench(const Options& options);
    ~Bench();

    Options options;
    Scheduler scheduler;
    Checks checks;
    Random random;
    ngh::FlowEngine engine;
    Scoreboard scoreboard;
    SramModel sram;
    SpiHost spi;
    std::vector<std::unique_ptr<RgmiiSource>> sources;
    std::vector<std::unique_ptr<RgmiiSink>> sinks;

    // simulation
    void settle();
    void run_for(Time duration);
    bool run_until(const std::function<bool()>& done, Time timeout, const std::string& what);

    // management
    uint32_t read(uint16_t address);
    void write(uint16_t address, uint32_t value);
    bool wait_filter_ready(Time timeout);
    void power_up();
    void set_port(int port, bool enable, int zone);
    void set_zone_pair_permit(uint64_t bits);
    void set_other_permit(uint8_t bits);
    void write_rule(int index, const ngh::Rule& rule);
    void commit_rules();
    void set_timeouts(uint16_t unest, uint16_t est, uint16_t tcp, uint16_t closing);
    void set_unest_cap(uint16_t cap);

    // aging and export
    void tick();
    void wait_sweep();
    Time last_tick() const { return last_tick_; }
    std::vector<ngh::ExportRecord> read_exports(size_t limit = 1u << 20);
    std::vector<ngh::ExportRecord> model_exports();
    void compare_exports(const std::vector<ngh::ExportRecord>& chip, std::vector<ngh::ExportRecord> model,
                         bool complete);

    // traffic
    Flow new_flow(int pair, uint8_t protocol);
    uint64_t send(const Flow& flow, const FrameSpec& spec, const Impairment& impairment = {});
    uint64_t send_frame(int port, const Frame& frame, const Impairment& impairment = {});
    uint64_t next_id() { return next_id_++; }
    bool drain(Time timeout = us(300));
    void establish(const Flow& flow, size_t length = 64);

    // resets, each held for the given time
    void board_reset(Time length);
    void pll_a_unlock(Time length);
    void pll_b_unlock(Time length);

    // checks
    void check_counters(const std::vector<int>& ports);
    // each race of a move against a delete may end either way, one move more or less
    void check_engine_counters(uint64_t move_races = 0);
    void check_lookup_counters();
    uint64_t chip_engine_count(uint16_t address);
    uint64_t model_engine_count(uint16_t address) const;
    void new_phase();
    uint64_t failures() const { return checks.failed(); }
    bool timed_out() const { return timed_out_; }
    Vngauruhoe_chip& chip() { return *chip_; }

    // Latency drops seen at the egress of the RTL build, and those of the RTL run of the same case
    // and seed given to a build that cannot see the egress, each handed over at its own core_clk edge.
    const std::vector<LatencyDrop>& seen_drops() const { return seen_drops_; }
    void replay_drops(std::vector<LatencyDrop> drops);
    size_t drops_not_replayed() const { return replayed_.size() - replay_next_; }
    OrderStream& order() { return *order_; }

    // every pass of a lane lookup through the match stage, kept while watched
    void watch_passes(bool on) { watching_passes_ = on; }
    std::vector<LookupPass>& passes() { return passes_; }

private:
    void start_clocks();
    void allow_cut_writes(Time length);

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vngauruhoe_chip> chip_;
    std::unique_ptr<Clock> core_clock_;
    std::unique_ptr<Clock> tx_clock_;
    std::unique_ptr<Clock> sram_clock_;
    DecisionProbe probe_;
    std::unique_ptr<OrderStream> order_;
    DropProbe drop_probe_;
    PassProbe pass_probe_;
    bool watching_passes_ = false;
    std::vector<LookupPass> passes_;
    std::vector<LatencyDrop> drops_;
    std::vector<LatencyDrop> seen_drops_;
    std::vector<LatencyDrop> replayed_;
    size_t replay_next_ = 0;
    std::vector<Decision> decisions_;
    bool board_reset_n_ = false;
    bool pll_a_locked_ = false;
    bool pll_b_locked_ = false;
    Time cut_writes_until_ = 0;
    SramPins sram_pins_;
    uint64_t next_id_ = 1;
    uint32_t next_host_ = 1;
    bool timed_out_ = false;
    Time last_tick_ = 0;
    std::array<std::array<uint32_t, COUNTERS>, ngh::PORTS> baseline_{};
    std::map<uint16_t, uint32_t> engine_baseline_;
    std::map<uint16_t, uint64_t> model_baseline_;
};

}  // namespace tb
