
// Lane 0 looks up a flow behind a false positive and then, one frame time later, a flow of its own
// bucket. The specification delivers a lane's verdicts in arrival order.
void case_place_order(uint64_t seed)
{
    const char* name = "place-order";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    KeySolver solver(hash);
    std::set<uint32_t> buckets;
    Lanes lanes{b};
    ngh::FlowState established;
    established.permit = true;
    established.tcp_state = ngh::ST_EST;
    Shadowed slow = place_behind(b, solver, buckets, 0, ngh::PROTO_UDP, established, 1);
    Shadowed quick = place_behind(b, solver, buckets, 0, ngh::PROTO_UDP, established, 0);

    std::vector<int> order;
    b.after_edge = [&] {
        if (b.verdict_valid[0])
            order.push_back(b.verdict[0] >> 5);
    };
    Message first = lanes.lookup(0, slow.key);
    b.run(10);
    lanes.end(0, first, true);
    b.run(40);
    Message second = lanes.lookup(0, quick.key);
    b.run(10);
    lanes.end(0, second, true);
    b.run(400);
    bool in_order = order.size() == 2 && order[0] == first.tag && order[1] == second.tag;
    std::printf("%s: verdicts of lane 0 for tags %s, sent %d then %d\n", name,
                order.size() == 2 ? (std::to_string(order[0]) + " and " + std::to_string(order[1])).c_str() : "?",
                first.tag, second.tag);
    checks.check(in_order, name, "lane 0 got %zu verdicts, the first for tag %d, sent tags %d then %d", order.size(),
                 order.empty() ? -1 : order[0], first.tag, second.tag);
}
