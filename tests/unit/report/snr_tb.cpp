// SNR unit testbench driver

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vcbf_snr.h"
#include "verilated.h"

struct Entry {
    uint32_t lambda1, lambda2, exp, noise, code0, code1;
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        printf("FAIL no vector file given\n");
        return 1;
    }
    std::ifstream input(argv[1]);
    if (!input) {
        printf("FAIL cannot open vectors %s\n", argv[1]);
        return 1;
    }
    std::vector<Entry> entries;
    std::string line;
    while (std::getline(input, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string kind;
        Entry entry;
        fields >> kind >> std::hex >> entry.lambda1 >> entry.lambda2 >> entry.exp >> entry.noise >> entry.code0 >> entry.code1;
        if (kind != "S" || fields.fail()) {
            printf("FAIL unparsed vector line: %s\n", line.c_str());
            return 1;
        }
        entries.push_back(entry);
    }
    printf("loaded %zu tones from %s\n", entries.size(), argv[1]);

    Vcbf_snr *top = new Vcbf_snr;
    std::mt19937 rng(5);
    auto tick = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    };

    top->rst = 1;
    top->in_valid = 0;
    top->in_end = 0;
    for (int i = 0; i < 4; ++i) tick();
    top->rst = 0;

    // Two sums: the first half of the tones, then the rest
    size_t half = entries.size() / 2;
    uint32_t want_sum[2][2] = {{0, 0}, {0, 0}};
    for (size_t i = 0; i < entries.size(); ++i) {
        want_sum[i >= half][0] += (entries[i].code0 ^ 0x80) & 0xFF;
        want_sum[i >= half][1] += (entries[i].code1 ^ 0x80) & 0xFF;
    }

    size_t sent = 0, checked = 0;
    int sums_seen = 0;
    long errors = 0;
    bool end_sent[2] = {false, false};
    for (long cycle = 0; cycle < 10 * (long)entries.size() + 100 && (checked < entries.size() || sums_seen < 2); ++cycle) {
        top->in_valid = 0;
        top->in_end = 0;
        bool want_end = (sent == half && !end_sent[0]) || (sent == entries.size() && !end_sent[1]);
        if (want_end) {
            top->in_end = 1;
            end_sent[sent == half ? 0 : 1] = true;
        } else if (sent < entries.size() && rng() % 4 != 0) {
            const Entry &entry = entries[sent++];
            top->in_valid = 1;
            top->in_lambda1 = entry.lambda1;
            top->in_lambda2 = entry.lambda2;
            top->in_exp = entry.exp;
            top->in_noise = entry.noise;
        }
        top->eval();
        if (top->out_valid) {
            const Entry &entry = entries[checked];
            if (top->out_code0 != entry.code0 || top->out_code1 != entry.code1) {
                if (++errors <= 5)
                    printf("  tone %zu: lambda %08x %08x exponent %u noise %03x gives %02x %02x, want %02x %02x\n", checked,
                           entry.lambda1, entry.lambda2, entry.exp, entry.noise, top->out_code0, top->out_code1,
                           entry.code0, entry.code1);
            }
            ++checked;
        }
        if (top->sum_valid) {
            if (sums_seen < 2 && (top->sum0 != want_sum[sums_seen][0] || top->sum1 != want_sum[sums_seen][1])) {
                ++errors;
                printf("  sums %d: %u %u, want %u %u\n", sums_seen, top->sum0, top->sum1, want_sum[sums_seen][0],
                       want_sum[sums_seen][1]);
            }
            ++sums_seen;
        }
        tick();
    }
    bool pass = errors == 0 && checked == entries.size() && sums_seen == 2;
    printf("%s cbf_snr: %zu tones, %d sums, %ld mismatches\n", pass ? "PASS" : "FAIL", checked, sums_seen, errors);
    delete top;
    return pass ? 0 : 1;
}
