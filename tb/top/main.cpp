#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "bench.hpp"
#include "cases.hpp"
#include "verilated.h"

using namespace tb;

namespace {

void usage() {
    std::printf("usage: tb_top [--case NAME]... [--cases FILE] [--list] [--seed N] [--full]\n"
                "              [--plant-error] [--plant-order verdict|commit|abandon|move] [--rx-ppm PORT=PPM] [--tx-ppm PPM] [--core-ppm PPM]\n"
                "              [--sram-ppm PPM] [--drift PPM] [--limit-us US] [--sweep-us US]\n"
                "              [--latency-ns NS] [--rate-floor PPS] [--insert-floor PER_S]\n"
                "              [--sram-ceiling FRACTION] [--coverage-dir DIR] [--room-from-chip] [--zero-start]\n"
                "              [--drops-to DIR] [--drops-from DIR] [--orders-to DIR | --orders-from DIR]\n");
}

const Case* find_case(const std::string& name) {
    for (const Case& c : all_cases())
        if (c.name == name)
            return &c;
    return nullptr;
}

std::string record_header(const std::string& name, const Options& options) {
    return "case " + name + " seed " + std::to_string(options.seed) + (options.full ? " full" : " short") +
           (options.zero_start ? " zero start" : "");
}

void write_drops(const std::string& path, const std::string& header, Bench& bench) {
    std::ofstream file(path);
    file << header << "\n";
    for (const LatencyDrop& drop : bench.seen_drops())
        file << drop.lane << " " << drop.at << " " << drop.stamped << "\n";
    file.close();
    if (!file)
        bench.checks.fail("drop_record", "cannot write " + path);
}

// A missing record is left to the case, which fails only if it needed one.
void read_drops(const std::string& path, const std::string& header, Bench& bench) {
    std::ifstream file(path);
    if (!file)
        return;
    std::string line;
    std::getline(file, line);
    if (line != header) {
        bench.checks.fail("latency_drop_release", path + " is for " + line + ", not " + header);
        return;
    }
    std::vector<LatencyDrop> drops;
    while (std::getline(file, line)) {
        std::istringstream words(line);
        LatencyDrop drop;
        std::string rest;
        if (!(words >> drop.lane >> drop.at >> drop.stamped) || (words >> rest) || drop.lane < 0 ||
            drop.lane >= ngh::PORTS) {
            bench.checks.fail("latency_drop_release", path + " has a line that is not a drop: " + line);
            return;
        }
        drops.push_back(drop);
    }
    bench.replay_drops(drops);
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    std::vector<std::string> names;
    bool plant = false;
    std::string coverage_dir;
    std::string drops_to;
    std::string drops_from;
    std::string orders_to;
    std::string orders_from;

    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                usage();
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--case") {
            names.push_back(value());
        } else if (arg == "--cases") {
            std::ifstream file(value());
            if (!file) {
                std::printf("cannot read case list %s\n0 passed, 1 failed\n", argv[i]);
                return 1;
            }
            std::string line;
            while (std::getline(file, line)) {
                std::istringstream words(line.substr(0, line.find('#')));
                std::string name;
                if (words >> name)
                    names.push_back(name);
            }
        } else if (arg == "--list") {
            for (const Case& c : all_cases())
                std::printf("%-26s %s\n", c.name.c_str(), c.covers.c_str());
            return 0;
        } else if (arg == "--seed") {
            options.seed = std::strtoull(value().c_str(), nullptr, 0);
        } else if (arg == "--full") {
            options.full = true;
            options.limit = us(200000);
        } else if (arg == "--plant-error") {
            plant = true;
        } else if (arg == "--plant-order") {
            options.plant_order = value();
            if (options.plant_order != "verdict" && options.plant_order != "commit" &&
                options.plant_order != "abandon" && options.plant_order != "move") {
                usage();
                return 2;
            }
        } else if (arg == "--room-from-chip") {
            options.room_from_chip = true;
        } else if (arg == "--zero-start") {
            options.zero_start = true;
        } else if (arg == "--rx-ppm") {
            std::string text = value();
            size_t at = text.find('=');
            int port = std::atoi(text.substr(0, at).c_str());
            if (at == std::string::npos || port < 0 || port >= ngh::PORTS) {
                usage();
                return 2;
            }
            options.rx_ppm[port] = std::atof(text.substr(at + 1).c_str());
        } else if (arg == "--tx-ppm") {
            options.tx_ppm = std::atof(value().c_str());
        } else if (arg == "--core-ppm") {
            options.core_ppm = std::atof(value().c_str());
        } else if (arg == "--sram-ppm") {
            options.sram_ppm = std::atof(value().c_str());
        } else if (arg == "--drift") {
            options.drift_ppm = std::atof(value().c_str());
        } else if (arg == "--sweep-us") {
            options.sweep = us(std::atof(value().c_str()));
        } else if (arg == "--latency-ns") {
            options.latency_bound = ns(std::atof(value().c_str()));
        } else if (arg == "--rate-floor") {
            options.rate_floor = std::atof(value().c_str());
        } else if (arg == "--insert-floor") {
            options.insert_floor = std::atof(value().c_str());
        } else if (arg == "--sram-ceiling") {
            options.sram_ceiling = std::atof(value().c_str());
        } else if (arg == "--coverage-dir") {
            coverage_dir = value();
        } else if (arg == "--drops-to") {
            drops_to = value();
        } else if (arg == "--drops-from") {
            drops_from = value();
        } else if (arg == "--orders-to") {
            orders_to = value();
        } else if (arg == "--orders-from") {
            orders_from = value();
        } else if (arg == "--limit-us") {
            options.limit = us(std::atof(value().c_str()));
        } else if (arg.rfind("+verilator", 0) == 0) {
        } else {
            usage();
            return 2;
        }
    }
    if (!orders_to.empty() && !orders_from.empty()) {
        usage();
        return 2;
    }
    if (names.empty()) {
        std::printf("no case named\n0 passed, 1 failed\n");
        return 1;
    }

    int passed = 0;
    int failed = 0;
    for (const std::string& name : names) {
        const Case* chosen = find_case(name);
        if (!chosen) {
            std::printf("case %s: no such case\n", name.c_str());
            ++failed;
            continue;
        }
        auto wall = std::chrono::steady_clock::now();
        Options run = options;
        if (chosen->configure)
            chosen->configure(run);
        if (plant)
            run.corrupt_frame = 5;
        if (!coverage_dir.empty())
            run.coverage_file = coverage_dir + "/" + name + ".dat";
        std::string header = record_header(name, run);
        run.record_header = header;
        if (!orders_to.empty())
            run.orders_to = orders_to + "/" + name + ".orders";
        if (!orders_from.empty())
            run.orders_from = orders_from + "/" + name + ".orders";
        Bench bench(run);
        std::printf("case %s (seed %llu)\n", name.c_str(), static_cast<unsigned long long>(run.seed));
        std::fflush(stdout);
        bench.power_up();
        if (run.room_from_chip)
            bench.scoreboard.set_room_from_chip(true);
        if (!drops_from.empty() && !DropProbe::visible())
            read_drops(drops_from + "/" + name + ".drops", header, bench);
        if (!bench.timed_out())
            chosen->run(bench);
        if (bench.drops_not_replayed())
            bench.checks.fail("latency_drop_release", std::to_string(bench.drops_not_replayed()) +
                                                          " drops of the RTL run were never handed over");
        if (!drops_to.empty() && DropProbe::visible() && bench.scoreboard.release_drops())
            write_drops(drops_to + "/" + name + ".drops", header, bench);

        if (OrderStream::visible() && !bench.timed_out()) {
            bench.order().finish();
            std::printf("%s\n", bench.order().summary().c_str());
        }
        if (plant && bench.scoreboard.received_frames() < run.corrupt_frame)
            bench.checks.fail("plant", "fewer frames came out than the planted error needs");
        if (bench.checks.failed()) {
            std::string names;
            for (const auto& [check, count] : bench.checks.failed_by_name())
                names += " " + check + " " + std::to_string(count);
            std::printf("failed checks:%s\n", names.c_str());
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
        bool ok = bench.checks.failed() == 0 && bench.checks.passed() > 0 && bench.scoreboard.frames() > 0;
        const SramStats& sram = bench.sram.stats();
        std::printf("case %s %s: %llu checks, %llu failed, %zu frames in, %llu forwarded, worst latency %.0f ns, "
                    "mean %.0f ns over %llu frames, SRAM %llu reads %llu writes in %llu cycles, %.1f us in %.1f s\n",
                    name.c_str(), ok ? "passed" : "FAILED",
                    static_cast<unsigned long long>(bench.checks.passed() + bench.checks.failed()),
                    static_cast<unsigned long long>(bench.checks.failed()), bench.scoreboard.frames(),
                    static_cast<unsigned long long>(bench.scoreboard.forwarded()),
                    static_cast<double>(bench.scoreboard.worst_latency()) / 1000.0,
                    static_cast<double>(bench.scoreboard.mean_latency()) / 1000.0,
                    static_cast<unsigned long long>(bench.scoreboard.latency_frames()),
                    static_cast<unsigned long long>(sram.reads), static_cast<unsigned long long>(sram.writes),
                    static_cast<unsigned long long>(sram.cycles), static_cast<double>(bench.scheduler.now()) / 1e6,
                    seconds);
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
