// Register slice unit testbench driver

#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>

#include "Vcbf_reg_slice.h"
#include "verilated.h"

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vcbf_reg_slice>(context.get());
    std::mt19937 random(11);
    std::deque<uint32_t> sent;
    uint32_t next_value = 1;
    uint64_t received = 0;
    uint64_t full_rate = 0;
    int errors = 0;

    // Reset for three edges
    top->rst = 1;
    top->in_valid = 0;
    top->out_ready = 0;
    for (int i = 0; i < 3; ++i) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    top->rst = 0;

    for (uint64_t cycle = 0; cycle < 200000; ++cycle) {
        // Phases: both sides free running, slow sink, slow source
        int phase = static_cast<int>((cycle / 5000) % 3);
        bool offer = phase == 2 ? (random() % 4 == 0) : (random() % 8 != 0);
        bool take = phase == 1 ? (random() % 4 == 0) : (random() % 8 != 0);
        if (phase == 0 && cycle % 5000 > 4000) offer = take = true;
        top->clk = 0;
        top->in_valid = offer;
        top->in_data = next_value;
        top->out_ready = take;
        top->eval();
        bool push = top->in_valid && top->in_ready;
        bool pop = top->out_valid && top->out_ready;
        uint32_t out_value = top->out_data;
        bool ready_before = top->in_ready;
        if (push && pop) ++full_rate;
        top->clk = 1;
        top->eval();
        (void)ready_before;
        if (push) sent.push_back(next_value++);
        if (pop) {
            if (sent.empty() || sent.front() != out_value) {
                if (errors < 10) std::printf("ERROR cycle %llu: got %u\n",
                                             static_cast<unsigned long long>(cycle), out_value);
                ++errors;
            } else {
                sent.pop_front();
            }
            ++received;
        }
        if (sent.size() > 2) {
            if (errors < 10) std::printf("ERROR cycle %llu: %zu records held\n",
                                         static_cast<unsigned long long>(cycle), sent.size());
            ++errors;
        }
    }
    std::printf("records %llu, cycles moving in and out %llu, errors %d\n",
                static_cast<unsigned long long>(received),
                static_cast<unsigned long long>(full_rate), errors);
    if (full_rate == 0) {
        std::printf("ERROR never moved a record in and out in one cycle\n");
        ++errors;
    }
    top->final();
    return errors ? 1 : 0;
}
