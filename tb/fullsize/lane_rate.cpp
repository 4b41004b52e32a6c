// Lane rate run

#include <algorithm>
#include <cctype>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vlane_rate_top.h"
#include "verilated.h"

namespace {

constexpr int kGroupWords = 8 + 64 + 1024;
constexpr int kWriteBackWords = 66;
constexpr int kGroupWellSteps = 2048;

int passed = 0;
int failed = 0;

void verdict(bool ok, const std::string& what) {
    if (ok) {
        ++passed;
        printf("check %s: passed\n", what.c_str());
    } else {
        ++failed;
        printf("check %s: FAILED\n", what.c_str());
    }
    fflush(stdout);
}

struct Options {
    std::string dir;
    long budget = 2672;
    long warmup = 8;
    long long timeout = 0;
};

struct Vectors {
    std::string params[2];
    std::vector<std::pair<unsigned, uint32_t>> input;
    std::vector<std::string> records;
    std::vector<uint32_t> context;
};

bool read_lines(const std::string& path, std::vector<std::string>& lines) {
    std::ifstream file(path);
    if (!file) return false;
    std::string line;
    while (std::getline(file, line)) {
        while (!line.empty() && isspace(static_cast<unsigned char>(line.back()))) line.pop_back();
        if (!line.empty()) lines.push_back(line);
    }
    return true;
}

bool load(const std::string& dir, Vectors& vectors, std::string& error) {
    std::vector<std::string> lines;
    if (!read_lines(dir + "/params.hex", lines) || lines.size() != 2) {
        error = dir + "/params.hex missing or not two lines";
        return false;
    }
    vectors.params[0] = lines[0];
    vectors.params[1] = lines[1];

    lines.clear();
    if (!read_lines(dir + "/lane_in.hex", lines)) {
        error = dir + "/lane_in.hex missing";
        return false;
    }
    for (size_t i = 0; i < lines.size(); ++i) {
        std::istringstream fields(lines[i]);
        unsigned kind;
        std::string data;
        if (!(fields >> kind >> data) || kind > 2 || data.size() != 8) {
            error = dir + "/lane_in.hex line " + std::to_string(i + 1) + " not understood";
            return false;
        }
        unsigned expected = i % kGroupWords < 8 ? 0 : i % kGroupWords < 72 ? 1 : 2;
        if (kind != expected) {
            error = dir + "/lane_in.hex line " + std::to_string(i + 1) + " breaks the group framing";
            return false;
        }
        vectors.input.emplace_back(kind, static_cast<uint32_t>(strtoul(data.c_str(), nullptr, 16)));
    }
    if (vectors.input.empty() || vectors.input.size() % kGroupWords) {
        error = "input is not a whole number of groups";
        return false;
    }

    if (!read_lines(dir + "/records.hex", vectors.records)) {
        error = dir + "/records.hex missing";
        return false;
    }
    for (std::string& record : vectors.records) {
        if (record.size() != 32) {
            error = dir + "/records.hex has a line that is not 32 digits";
            return false;
        }
        for (char& c : record) c = static_cast<char>(tolower(c));
    }

    lines.clear();
    if (!read_lines(dir + "/context.hex", lines)) {
        error = dir + "/context.hex missing";
        return false;
    }
    for (const std::string& line : lines) vectors.context.push_back(strtoul(line.c_str(), nullptr, 16));
    if (vectors.context.size() != vectors.input.size() / kGroupWords * kWriteBackWords) {
        error = "context.hex does not hold 66 words per group";
        return false;
    }
    return true;
}

template <std::size_t Words>
bool set_params(const std::string& text, VlWide<Words>& port, int width) {
    size_t digits = (width + 3) / 4;
    if (text.size() != digits) return false;
    for (std::size_t w = 0; w < Words; ++w) port[w] = 0;
    for (size_t d = 0; d < digits; ++d) {
        char c = static_cast<char>(tolower(text[digits - 1 - d]));
        int nibble = isdigit(c) ? c - '0' : (c >= 'a' && c <= 'f') ? c - 'a' + 10 : -1;
        if (nibble < 0) return false;
        int bit = static_cast<int>(d) * 4;
        port[bit / 32] |= static_cast<uint32_t>(nibble) << (bit % 32);
    }
    return true;
}

std::string record_hex(const VlWide<4>& data) {
    char text[40];
    snprintf(text, sizeof text, "%08x%08x%08x%08x", data[3], data[2], data[1], data[0]);
    return text;
}

struct Intervals {
    long low = 0, high = 0;
    double mean = 0;
    size_t count = 0;
};

// Summarize the intervals between group events after the warm-up groups
Intervals summarize(const std::vector<long long>& cycles, long warmup) {
    Intervals result;
    if (cycles.size() < static_cast<size_t>(warmup) + 2) return result;
    for (size_t i = warmup + 1; i < cycles.size(); ++i) {
        long interval = static_cast<long>(cycles[i] - cycles[i - 1]);
        if (result.count == 0 || interval < result.low) result.low = interval;
        if (interval > result.high) result.high = interval;
        ++result.count;
    }
    result.mean = static_cast<double>(cycles.back() - cycles[warmup]) / result.count;
    return result;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            std::string prefix = std::string(name) + "=";
            return arg.compare(0, prefix.size(), prefix) == 0 ? argv[i] + prefix.size() : nullptr;
        };
        if (const char* v = value("--dir")) options.dir = v;
        else if (const char* v = value("--budget")) options.budget = atol(v);
        else if (const char* v = value("--warmup")) options.warmup = atol(v);
        else if (const char* v = value("--timeout")) options.timeout = atoll(v);
        else if (arg[0] != '+') {
            printf("unknown argument %s\n0 passed, 1 failed\n", arg.c_str());
            return 1;
        }
    }

    // Load the vectors and the parameter banks
    Vectors vectors;
    std::string error;
    bool loaded = !options.dir.empty() && load(options.dir, vectors, error);
    if (!loaded) printf("vectors: %s\n", options.dir.empty() ? "--dir is required" : error.c_str());
    verdict(loaded, "vectors load and frame into groups");
    if (!loaded) {
        printf("%d passed, %d failed\n", passed, failed);
        return 1;
    }
    size_t groups = vectors.input.size() / kGroupWords;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vlane_rate_top>(context.get());
    top->clk = 0;
    top->eval();
    int width = top->params_width;
    bool params_ok = set_params(vectors.params[0], top->params0_bits, width) &&
                     set_params(vectors.params[1], top->params1_bits, width);
    verdict(params_ok, "parameter banks fit det_params_t");
    if (!params_ok) {
        printf("%d passed, %d failed\n", passed, failed);
        return 1;
    }

    long long limit = options.timeout ? options.timeout
                                      : static_cast<long long>(groups + 8) * options.budget * 2 + 100000;
    printf("lane: %zu groups of %d well-steps, budget %ld cycles per group, limit %lld cycles\n",
           groups, kGroupWellSteps, options.budget, limit);

    // Hold reset, then offer every word at once and take every output
    top->rst_n = 0;
    top->in_valid = 0;
    top->rec_ready = 1;
    top->ctx_ready = 1;
    for (int i = 0; i < 20; ++i) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    top->rst_n = 1;

    std::vector<long long> header_cycles, writeback_cycles;
    std::vector<std::string> records;
    std::vector<uint32_t> words_back;
    size_t position = 0;
    long long cycle = 0;
    long long done_at = -1;

    while (cycle < limit) {
        top->in_valid = position < vectors.input.size();
        if (top->in_valid) {
            top->in_kind = vectors.input[position].first;
            top->in_data = vectors.input[position].second;
        }
        top->clk = 0;
        top->eval();
        bool in_fire = top->in_valid && top->in_ready;
        bool rec_fire = top->rec_valid && top->rec_ready;
        bool ctx_fire = top->ctx_valid && top->ctx_ready;
        std::string record = rec_fire ? record_hex(top->rec_data) : "";
        uint32_t word = top->ctx_data;
        top->clk = 1;
        top->eval();
        ++cycle;

        if (in_fire) {
            if (position % kGroupWords == 0) header_cycles.push_back(cycle);
            ++position;
        }
        if (rec_fire) records.push_back(record);
        if (ctx_fire) {
            words_back.push_back(word);
            if (words_back.size() % kWriteBackWords == 0) {
                writeback_cycles.push_back(cycle);
                if (writeback_cycles.size() % 16 == 0)
                    printf("lane: %zu of %zu groups written back at cycle %lld, %zu records\n",
                           writeback_cycles.size(), groups, cycle, records.size());
                fflush(stdout);
            }
        }

        // Keep the outputs open a while after the last expected word
        if (done_at < 0 && position == vectors.input.size() && words_back.size() >= vectors.context.size() &&
            records.size() >= vectors.records.size())
            done_at = cycle;
        if (done_at >= 0 && cycle - done_at > 4 * kGroupWellSteps) break;
    }
    top->final();

    bool complete = done_at >= 0;
    if (!complete)
        printf("lane: time-out at cycle %lld with %zu of %zu input words, %zu of %zu context words\n", cycle,
               position, vectors.input.size(), words_back.size(), vectors.context.size());
    verdict(complete, "every group taken and written back before the time-out");

    // Compare the records as a multiset and the context in order
    std::map<std::string, long> balance;
    for (const std::string& record : vectors.records) ++balance[record];
    for (const std::string& record : records) --balance[record];
    long missing = 0, extra = 0;
    for (const auto& entry : balance) {
        if (entry.second > 0) missing += entry.second;
        if (entry.second < 0) extra -= entry.second;
    }
    printf("lane: %zu records sent, %zu expected, %ld missing, %ld extra\n", records.size(),
           vectors.records.size(), missing, extra);
    verdict(missing == 0 && extra == 0, "records equal the model's");

    size_t context_errors = words_back.size() == vectors.context.size() ? 0 : 1;
    for (size_t i = 0; i < std::min(words_back.size(), vectors.context.size()); ++i)
        if (words_back[i] != vectors.context[i]) ++context_errors;
    verdict(context_errors == 0, "context write-back equals the model's");

    // Measure the steady state on both sides of the lane
    Intervals in = summarize(header_cycles, options.warmup);
    Intervals out = summarize(writeback_cycles, options.warmup);
    printf("lane: %zu cycles for %zu groups (%.1f per group overall)\n", static_cast<size_t>(done_at),
           groups, groups ? static_cast<double>(done_at) / groups : 0.0);
    printf("lane: input, cycles per group after %ld groups: mean %.1f, min %ld, max %ld over %zu\n",
           options.warmup, in.mean, in.low, in.high, in.count);
    printf("lane: write-back, cycles per group after %ld groups: mean %.1f, min %ld, max %ld over %zu\n",
           options.warmup, out.mean, out.low, out.high, out.count);
    double rate = out.mean > 0 ? 87.5 * kGroupWellSteps / out.mean : 0.0;
    printf("lane: %.2f M well-steps/s at 87.5 MHz, %.2f required per lane\n", rate, 131.1 / 2);
    size_t measured = groups > static_cast<size_t>(options.warmup) + 1 ? groups - options.warmup - 1 : 0;
    verdict(measured > 0 && in.count == measured && out.count == measured && in.mean <= options.budget &&
                out.mean <= options.budget,
            "steady state within " + std::to_string(options.budget) + " cycles per group");

    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
