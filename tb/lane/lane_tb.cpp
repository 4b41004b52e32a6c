// Lane testbench harness

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlane_tb_top.h"
#include "verilated.h"

namespace {

constexpr int kHeaderWords = 8;
constexpr int kContextWords = 64;
constexpr int kSampleWords = 1024;
constexpr int kGroupWords = kHeaderWords + kContextWords + kSampleWords;
constexpr int kWriteBackWords = kContextWords + 2;
constexpr int kGroupCycles = 2048;
constexpr int kThroughputLimit = 2200;
constexpr int kCommitFrames = 96;
constexpr int kGroupWells = 16;
constexpr unsigned kWidthMax = 4095;
constexpr int kStatusPoll = 701;

// lane status window
enum : unsigned {
    kLaneStatus = 0x000,
    kGroupsLoaded = 0x001,
    kGroupsDone = 0x002,
    kRestartGroups = 0x003,
    kFaultGroups = 0x004,
    kContextOnlyGroups = 0x005,
    kRecords = 0x006,
    kMetricClamps = 0x007,
    kStatusWords = 8,
};
const char* const kStatusNames[kStatusWords] = {"LANE_STATUS", "GROUPS_LOADED", "GROUPS_DONE",
                                                "RESTART_GROUPS", "FAULT_GROUPS", "CONTEXT_ONLY_GROUPS",
                                                "RECORDS", "METRIC_CLAMPS"};

struct Record {
    uint32_t word[4];  // word[3] holds bits 127:96

    bool operator<(const Record& other) const {
        for (int i = 3; i >= 0; --i)
            if (word[i] != other.word[i]) return word[i] < other.word[i];
        return false;
    }
    bool operator==(const Record& other) const {
        return !(*this < other) && !(other < *this);
    }
    uint32_t start() const { return word[3]; }
    uint32_t well() const { return (word[2] >> 8) & 0x3FFFF; }
    unsigned flags() const { return (word[2] >> 4) & 0xF; }
    unsigned label() const { return word[2] & 3; }
    unsigned width() const { return (word[1] >> 16) & 0xFFF; }
    int amp0() const { return static_cast<int16_t>(word[1] & 0xFFFF); }
    int amp1() const { return static_cast<int16_t>(word[0] >> 16); }
    bool reserved_clear() const {
        return (word[2] & 0xFC000000u) == 0 && (word[2] & 0x0C) == 0 && (word[1] & 0xF0000000u) == 0
               && (word[0] & 0xFFFF) == 0;
    }

    // A segment ends the block it is emitted in, every other record is
    // closed at the frame before the one that ends it. This only holds below
    // a width of 4,095, which may be saturated.
    long end_block() const {
        long end = static_cast<long>(start()) + width() - 1;
        long block = (end + 1) / kCommitFrames;
        return (flags() & 4) ? block - 1 : block;
    }

    std::string hex() const {
        char text[40];
        snprintf(text, sizeof text, "%08x%08x%08x%08x", word[3], word[2], word[1], word[0]);
        return text;
    }

    std::string describe(long block) const {
        char text[200];
        snprintf(text, sizeof text,
                 "%s well %u start %u width %u label %u amp %d/256 %d/256 flags %s%s%s%s block %ld",
                 hex().c_str(), well(), start(), width(), label(), amp0(), amp1(),
                 (flags() & 1) ? "F" : "-", (flags() & 2) ? "O" : "-", (flags() & 4) ? "C" : "-",
                 (flags() & 8) ? "T" : "-", block);
        return text;
    }
};

struct Vectors {
    std::string params[2];
    std::vector<std::pair<unsigned, uint32_t>> input;
    std::vector<Record> records;
    std::vector<uint32_t> context;
    uint32_t status[kStatusWords] = {};  // expected at the end of the stream
    std::map<uint32_t, std::vector<long>> group_blocks;  // header blocks by first well
};

// A record of width 4,095 has no known end frame. It is sent in the first
// block after its start in which its group is decoded, so that block is taken
// from the headers. The result is -1 when no header of the group qualifies.
long block_of(const Record& record, const Vectors& vectors) {
    if (record.width() < kWidthMax) return record.end_block();
    long found = -1;
    for (const auto& group : vectors.group_blocks) {
        if (record.well() < group.first || record.well() >= group.first + kGroupWells) continue;
        for (long block : group.second)
            if (block * kCommitFrames > static_cast<long>(record.start()) && (found < 0 || block < found))
                found = block;
    }
    return found;
}

struct Options {
    std::string dir;
    std::string fresh_dir;  // stream sent after a reset
    unsigned seed = 1;
    double gap = 0.0;
    double rec_stall = 0.0;
    double ctx_stall = 0.0;
    long long long_stall = 0;  // cycles of rec_ready and ctx_ready low
    long long reset_after = -1;  // input words accepted before the reset
    std::vector<long long> cut_at;  // input words accepted when the input queue closes
    int closed_cycles = 40;
    int reset_cycles = 40;
    bool throughput = false;
    long long timeout = 0;
    int report = 6;
};

int checks_passed = 0;
int checks_failed = 0;

void check(bool ok, const std::string& name) {
    if (ok) {
        ++checks_passed;
        printf("ok   %s\n", name.c_str());
    } else {
        ++checks_failed;
        printf("FAIL %s\n", name.c_str());
    }
}

bool read_lines(const std::string& path, std::vector<std::string>& lines) {
    std::ifstream file(path);
    if (!file) return false;
    std::string line;
    while (std::getline(file, line)) {
        while (!line.empty() && (line.back() == '\r' || line.back() == ' ')) line.pop_back();
        if (!line.empty()) lines.push_back(line);
    }
    return true;
}

bool parse_hex32(const std::string& text, uint32_t& value) {
    if (text.empty() || text.size() > 8) return false;
    char* end = nullptr;
    value = static_cast<uint32_t>(strtoul(text.c_str(), &end, 16));
    return *end == '\0';
}

// Chain length that the model wrote into meta.json, or 0 when it is missing
int vectors_chain_len(const std::string& dir) {
    std::ifstream file(dir + "/meta.json");
    std::stringstream text;
    text << file.rdbuf();
    std::string body = text.str();
    const std::string key = "\"chain_len\":";
    size_t at = body.find(key);
    if (!file || at == std::string::npos) return 0;
    return atoi(body.c_str() + at + key.size());
}

bool load_vectors(const std::string& dir, Vectors& vectors, std::string& error) {
    std::vector<std::string> lines;

    // parameter banks
    if (!read_lines(dir + "/params.hex", lines) || lines.size() != 2) {
        error = dir + "/params.hex: missing or not two lines";
        return false;
    }
    vectors.params[0] = lines[0];
    vectors.params[1] = lines[1];

    // input words
    lines.clear();
    if (!read_lines(dir + "/lane_in.hex", lines)) {
        error = dir + "/lane_in.hex: missing";
        return false;
    }
    for (size_t i = 0; i < lines.size(); ++i) {
        std::istringstream fields(lines[i]);
        unsigned kind;
        std::string data;
        uint32_t value;
        if (!(fields >> kind >> data) || kind > 2 || data.size() != 8 || !parse_hex32(data, value)) {
            error = dir + "/lane_in.hex line " + std::to_string(i + 1) + ": not understood";
            return false;
        }
        vectors.input.emplace_back(kind, value);
    }

    // collect the block of every group header
    for (size_t at = 0; at + kGroupWords <= vectors.input.size(); at += kGroupWords)
        vectors.group_blocks[vectors.input[at + 1].second & 0x3FFFF].push_back(vectors.input[at].second);

    // expected records
    lines.clear();
    if (!read_lines(dir + "/records.hex", lines)) {
        error = dir + "/records.hex: missing";
        return false;
    }
    for (size_t i = 0; i < lines.size(); ++i) {
        Record record;
        bool ok = lines[i].size() == 32;
        for (int w = 0; ok && w < 4; ++w)
            ok = parse_hex32(lines[i].substr(8 * (3 - w), 8), record.word[w]);
        if (!ok) {
            error = dir + "/records.hex line " + std::to_string(i + 1) + ": not understood";
            return false;
        }
        vectors.records.push_back(record);
    }

    // expected context write-back
    lines.clear();
    if (!read_lines(dir + "/context.hex", lines)) {
        error = dir + "/context.hex: missing";
        return false;
    }
    for (size_t i = 0; i < lines.size(); ++i) {
        uint32_t value;
        if (lines[i].size() != 8 || !parse_hex32(lines[i], value)) {
            error = dir + "/context.hex line " + std::to_string(i + 1) + ": not understood";
            return false;
        }
        vectors.context.push_back(value);
    }

    // expected status counters, written by tb/lane/status.py
    lines.clear();
    if (!read_lines(dir + "/status.txt", lines)) {
        error = dir + "/status.txt: missing";
        return false;
    }
    std::map<std::string, unsigned long> counts;
    for (size_t i = 0; i < lines.size(); ++i) {
        std::istringstream fields(lines[i]);
        std::string name;
        unsigned long value;
        if (!(fields >> name >> value)) {
            error = dir + "/status.txt line " + std::to_string(i + 1) + ": not understood";
            return false;
        }
        counts[name] = value;
    }
    const char* const needed[] = {"groups", "restart", "fault", "context_only", "records", "clamps", "last_bank"};
    for (const char* name : needed)
        if (!counts.count(name)) {
            error = dir + "/status.txt: no " + name;
            return false;
        }
    vectors.status[kLaneStatus] = counts["last_bank"] << 1;
    vectors.status[kGroupsLoaded] = counts["groups"];
    vectors.status[kGroupsDone] = counts.count("done") ? counts["done"] : counts["groups"];
    vectors.status[kRestartGroups] = counts["restart"];
    vectors.status[kFaultGroups] = counts["fault"];
    vectors.status[kContextOnlyGroups] = counts["context_only"];
    vectors.status[kRecords] = counts["records"];
    vectors.status[kMetricClamps] = counts["clamps"];
    return true;
}

// Check the group framing of the input so that a broken vector set is not
// mistaken for a lane fault.
// Groups cut by a closed input queue write nothing back.
bool check_framing(const Vectors& vectors, std::string& error, size_t cut_groups = 0) {
    if (vectors.input.empty() || vectors.input.size() % kGroupWords) {
        error = "input has " + std::to_string(vectors.input.size()) + " words, not a whole number of groups";
        return false;
    }
    for (size_t i = 0; i < vectors.input.size(); ++i) {
        int offset = static_cast<int>(i % kGroupWords);
        unsigned expected = offset < kHeaderWords ? 0 : offset < kHeaderWords + kContextWords ? 1 : 2;
        if (vectors.input[i].first != expected) {
            error = "input word " + std::to_string(i) + " has kind " + std::to_string(vectors.input[i].first);
            return false;
        }
    }
    size_t groups = vectors.input.size() / kGroupWords - cut_groups;
    if (vectors.context.size() != groups * kWriteBackWords) {
        error = "context.hex has " + std::to_string(vectors.context.size()) + " words for " +
                std::to_string(groups) + " groups";
        return false;
    }
    return true;
}

// The port is 30 words wide for chains of seven and 31 for chains of eight.
template <typename Port>
bool set_params(const std::string& text, Port& port, int width, std::string& error) {
    constexpr int kPortWords = sizeof(Port) / sizeof(uint32_t);
    size_t digits = (width + 3) / 4;
    if (text.size() != digits) {
        error = "parameter bank has " + std::to_string(text.size()) + " hex digits, det_params_t needs " +
                std::to_string(digits);
        return false;
    }
    if (width > kPortWords * 32) {
        error = "det_params_t has " + std::to_string(width) + " bits, more than the bench port";
        return false;
    }
    for (int w = 0; w < kPortWords; ++w) port[w] = 0;
    for (size_t d = 0; d < digits; ++d) {
        char c = text[digits - 1 - d];
        int nibble = isdigit(c) ? c - '0' : (tolower(c) >= 'a' && tolower(c) <= 'f') ? tolower(c) - 'a' + 10 : -1;
        if (nibble < 0) {
            error = "parameter bank has a non-hex digit";
            return false;
        }
        int bit = static_cast<int>(d) * 4;
        if (bit + 4 > width && (nibble >> (width - bit)) != 0) {
            error = "parameter bank sets bits above det_params_t";
            return false;
        }
        port[bit / 32] |= static_cast<uint32_t>(nibble) << (bit % 32);
    }
    return true;
}

std::string describe_context(const uint32_t* words, int state_width) {
    // The state field is 5 bits for chains of seven and 6 for chains of
    // eight, and every field above it moves up with it.
    auto bits = [&](int high, int low) {
        uint64_t value = 0;
        for (int b = high; b >= low; --b) value = (value << 1) | ((words[b / 32] >> (b % 32)) & 1);
        return value;
    };
    const int up = state_width - 5;
    char text[240];
    snprintf(text, sizeof text,
             "b0 %llu b1 %llu gain %llu state %llu valid %llu open %llu label %llu cont %llu trunc %llu "
             "start %llu sum0 %llu sum1 %llu fault %llu reserved %llu",
             (unsigned long long)bits(15, 0), (unsigned long long)bits(31, 16), (unsigned long long)bits(47, 32),
             (unsigned long long)bits(52 + up, 48), (unsigned long long)bits(53 + up, 53 + up),
             (unsigned long long)bits(54 + up, 54 + up), (unsigned long long)bits(56 + up, 55 + up),
             (unsigned long long)bits(57 + up, 57 + up), (unsigned long long)bits(58 + up, 58 + up),
             (unsigned long long)bits(90 + up, 59 + up), (unsigned long long)bits(106 + up, 91 + up),
             (unsigned long long)bits(122 + up, 107 + up), (unsigned long long)bits(123 + up, 123 + up),
             (unsigned long long)bits(127, 124 + up));
    return text;
}

class Bench {
  public:
    Bench(const Options& options, VerilatedContext* context)
        : options_(options), top_(new Vlane_tb_top{context}), random_(options.seed) {
        top_->in_open = 1;
    }

    ~Bench() { top_->final(); }

    int chain_len() {
        top_->clk = 0;
        top_->eval();
        return top_->chain_len;
    }

    int params_width() {
        top_->clk = 0;
        top_->eval();
        return top_->params_width;
    }


    bool load(const Vectors& vectors, std::string& error) {
        int width = params_width();
        state_width_ = top_->state_width;
        return set_params(vectors.params[0], top_->params0_bits, width, error) &&
               set_params(vectors.params[1], top_->params1_bits, width, error);
    }

    // Advance one clock: drive, settle, sample the transfers, then rise.
    // Every lb_req must be answered by lb_ack in the next cycle and by
    // nothing else, and lb_ack must stay low in reset.
    void step() {
        top_->clk = 0;
        top_->eval();
        bool request = top_->lb_req && top_->rst_n;
        unsigned address = top_->lb_addr;
        state_before_[1] = state_before_[0];
        state_before_[0] = (top_->bank_in_use << 1) | top_->busy;
        in_fire_ = top_->in_valid && top_->in_ready;
        rec_fire_ = top_->rec_valid && top_->rec_ready;
        ctx_fire_ = top_->ctx_valid && top_->ctx_ready;
        rec_sample_.word[0] = top_->rec_data[0];
        rec_sample_.word[1] = top_->rec_data[1];
        rec_sample_.word[2] = top_->rec_data[2];
        rec_sample_.word[3] = top_->rec_data[3];
        ctx_sample_ = top_->ctx_data;
        ctx_first_sample_ = top_->ctx_first;
        group_done_sample_ = top_->group_done;
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        if (!top_->rst_n && top_->lb_ack) ++ack_in_reset_;
        if (top_->rst_n && top_->lb_ack != request) ++bus_errors_;
        answered_ = request && top_->lb_ack;
        if (answered_) {
            answer_address_ = address;
            answer_ = top_->lb_rdata;
            answer_state_ = state_before_[1];
        }
    }

    // Read one status register over the local bus with the inputs held.
    bool read_register(unsigned address, uint32_t& value) {
        top_->lb_req = 1;
        top_->lb_addr = address;
        step();
        top_->lb_req = 0;
        value = answer_;
        return answered_;
    }

    // Read every counter in the first cycles after a reset and expect 0.
    void read_after_reset(const std::string& label) {
        top_->in_valid = 0;
        long nonzero = 0, unanswered = 0;
        for (unsigned address = kGroupsLoaded; address < kStatusWords; ++address) {
            uint32_t value = 0;
            if (!read_register(address, value)) ++unanswered;
            else if (value != 0) ++nonzero;
        }
        printf("%s: status read from the first cycle after reset, %ld unanswered, %ld counters not 0\n",
               label.c_str(), unanswered, nonzero);
        check(unanswered == 0 && nonzero == 0, label + ": counters read 0 from the first cycle after reset");
    }

    // Compare the whole window with what the stream must leave behind.
    void check_status(const Vectors& vectors, const std::string& label) {
        top_->in_valid = 0;
        long mismatches = 0, unanswered = 0;
        for (unsigned address = 0; address < kStatusWords; ++address) {
            uint32_t value = 0;
            if (!read_register(address, value)) {
                ++unanswered;
                continue;
            }
            bool ok = value == vectors.status[address];
            if (!ok) ++mismatches;
            printf("%s: %-19s %10u%s\n", label.c_str(), kStatusNames[address], value,
                   ok ? "" : (" expected " + std::to_string(vectors.status[address])).c_str());
        }
        const unsigned unmapped[] = {0x0008, 0x00FF, 0x0FFF, 0xFFFF};
        for (unsigned address : unmapped) {
            uint32_t value = 0;
            if (!read_register(address, value)) ++unanswered;
            else if (value != 0) {
                ++mismatches;
                printf("%s: unmapped offset %04x reads %08x\n", label.c_str(), address, value);
            }
        }
        check(unanswered == 0 && mismatches == 0, label + ": status window matches the model's counts");
        check(polled_ > 0 && poll_state_errors_ == 0 && poll_decreases_ == 0,
              label + ": " + std::to_string(polled_) + " status reads in traffic, busy and bank bits current, "
              "no counter going back");
        check(bus_errors_ == 0 && ack_in_reset_ == 0, label + ": one lb_ack per lb_req, none in reset");
    }

    bool draw(double probability) {
        return probability > 0 && std::uniform_real_distribution<double>(0, 1)(random_) < probability;
    }

    // Run one stream to completion and compare it.
    bool run(const Vectors& vectors, const std::string& label, bool apply_reset_first, bool reset_midway) {
        records_.clear();
        context_.clear();
        for (uint32_t& value : polled_value_) value = 0;
        context_first_.clear();
        header_cycles_.clear();
        group_done_count_ = 0;
        protocol_notes_ = 0;
        size_t position = 0;
        bool presenting = false;
        long long stall_left = 0;
        bool stall_done = options_.long_stall == 0;
        bool reset_done = !reset_midway;
        size_t next_cut = 0;
        long long closed_left = 0;
        long long start_cycle = cycle_;
        long long limit = options_.timeout ? options_.timeout
                                           : static_cast<long long>(vectors.input.size() / kGroupWords + 4) *
                                                     kGroupCycles * 4 + options_.long_stall + 200000;
        long long idle_after_done = 0;
        bool previous_rec_valid = false;
        Record previous_rec{};

        if (apply_reset_first) {
            top_->rst_n = 0;
            for (int i = 0; i < options_.reset_cycles; ++i) {
                step();
                if (in_fire_ || top_->in_ready) ++in_ready_in_reset_;
            }
            top_->rst_n = 1;
            read_after_reset(label);
        }

        printf("%s: %zu input words, %zu records and %zu context words expected\n", label.c_str(),
               vectors.input.size(), vectors.records.size(), vectors.context.size());

        while (true) {
            // Close the input queue as an sdram reset does. Its flush drops
            // the rest of the group, so the stream goes on at the next group.
            if (closed_left == 0 && next_cut < options_.cut_at.size() &&
                static_cast<long long>(position) >= options_.cut_at[next_cut]) {
                printf("%s: input queue closed after %zu input words (%zu into group %zu)\n", label.c_str(),
                       position, position % kGroupWords, position / kGroupWords);
                if (position % kGroupWords) position += kGroupWords - position % kGroupWords;
                presenting = false;
                closed_left = options_.closed_cycles + 1;
                ++next_cut;
            }

            // The queue's open flag falls a cycle after it stops offering words
            top_->in_open = closed_left == 0 || closed_left > options_.closed_cycles;
            if (closed_left > 0) --closed_left;

            // drive the input with random gaps
            if (!presenting && position < vectors.input.size() && closed_left == 0)
                presenting = !draw(options_.gap);
            top_->in_valid = presenting;
            if (presenting) {
                top_->in_kind = vectors.input[position].first;
                top_->in_data = vectors.input[position].second;
            } else {
                top_->in_kind = 0;
                top_->in_data = 0;
            }

            // backpressure, with one long stall after the first output
            if (!stall_done && stall_left == 0 && (!records_.empty() || !context_.empty())) {
                stall_left = options_.long_stall;
                stall_done = true;
                printf("%s: holding rec_ready and ctx_ready low for %lld cycles from cycle %lld\n",
                       label.c_str(), stall_left, cycle_ - start_cycle);
            }
            bool stalled = stall_left > 0;
            if (stalled) --stall_left;
            top_->rec_ready = !stalled && !draw(options_.rec_stall);
            top_->ctx_ready = !stalled && !draw(options_.ctx_stall);

            // read a status register now and then
            bool poll = (cycle_ - start_cycle) % kStatusPoll == kStatusPoll - 1;
            top_->lb_req = poll;
            top_->lb_addr = poll ? static_cast<unsigned>(random_() % kStatusWords) : 0;

            bool valid_before = top_->rec_valid;
            step();
            top_->lb_req = 0;
            if (answered_) take_poll();

            // a presented record must not change before it is taken
            if (previous_rec_valid && valid_before && !(rec_sample_ == previous_rec)) ++protocol_notes_;
            previous_rec_valid = valid_before && !rec_fire_;
            previous_rec = rec_sample_;

            if (in_fire_) {
                if (position % kGroupWords == 0) header_cycles_.push_back(cycle_ - start_cycle);
                ++position;
                presenting = false;
                if (position % (kGroupWords * 4) == 0)
                    printf("%s: %zu of %zu groups sent at cycle %lld, %zu records and %zu context words out\n",
                           label.c_str(), position / kGroupWords, vectors.input.size() / kGroupWords,
                           cycle_ - start_cycle, records_.size(), context_.size());
            }
            if (rec_fire_) records_.push_back(rec_sample_);
            if (ctx_fire_) {
                context_.push_back(ctx_sample_);
                context_first_.push_back(ctx_first_sample_);
            }
            if (group_done_sample_) ++group_done_count_;

            // reset in mid-traffic, then hand over to the fresh stream
            if (!reset_done && static_cast<long long>(position) >= options_.reset_after) {
                reset_done = true;
                printf("%s: reset after %zu input words, %zu records and %zu context words out\n",
                       label.c_str(), position, records_.size(), context_.size());
                return true;
            }

            bool complete = position == vectors.input.size() && records_.size() >= vectors.records.size() &&
                            context_.size() >= vectors.context.size();
            if (complete && ++idle_after_done > 4 * kGroupCycles) break;
            if (cycle_ - start_cycle > limit) {
                printf("%s: timeout after %lld cycles with %zu of %zu input words, %zu of %zu records, "
                       "%zu of %zu context words\n",
                       label.c_str(), cycle_ - start_cycle, position, vectors.input.size(), records_.size(),
                       vectors.records.size(), context_.size(), vectors.context.size());
                check(false, label + ": completes before the timeout");
                compare(vectors, label);
                return false;
            }
        }
        printf("%s: done at cycle %lld\n", label.c_str(), cycle_ - start_cycle);
        check(true, label + ": completes before the timeout");
        compare(vectors, label);
        check_status(vectors, label);
        return true;
    }

    void compare(const Vectors& vectors, const std::string& label) {
        size_t groups = vectors.input.size() / kGroupWords;

        // records as a multiset
        std::map<Record, long> balance;
        for (const Record& record : vectors.records) ++balance[record];
        for (const Record& record : records_) --balance[record];
        std::vector<Record> missing, extra;
        for (const auto& entry : balance) {
            for (long i = 0; i < entry.second; ++i) missing.push_back(entry.first);
            for (long i = 0; i < -entry.second; ++i) extra.push_back(entry.first);
        }
        printf("%s: %zu records out, %zu expected, %zu missing, %zu extra\n", label.c_str(), records_.size(),
               vectors.records.size(), missing.size(), extra.size());
        report_records(vectors, missing, extra);
        check(missing.empty() && extra.empty(), label + ": every record matches, none lost or extra");

        // per-block counts
        std::map<long, std::pair<long, long>> per_block;
        for (const Record& record : vectors.records) ++per_block[block_of(record, vectors)].first;
        for (const Record& record : records_) ++per_block[block_of(record, vectors)].second;
        for (const auto& entry : per_block)
            if (entry.second.first != entry.second.second)
                printf("  block %ld: %ld records out, %ld expected\n", entry.first, entry.second.second,
                       entry.second.first);

        // blocks in order, wells in frame order, reserved bits clear
        size_t out_of_block = 0, out_of_frame = 0, reserved = 0, widest = 0;
        std::map<uint32_t, uint32_t> last_start;
        long last_block = -1;
        for (size_t i = 0; i < records_.size(); ++i) {
            const Record& record = records_[i];
            long block = block_of(record, vectors);
            if (record.width() == kWidthMax) ++widest;
            if (block < 0) {
                if (out_of_block++ < static_cast<size_t>(options_.report))
                    printf("  record %zu has no block of its group after its start: %s\n", i,
                           record.describe(block).c_str());
            } else {
                if (block < last_block && out_of_block++ < static_cast<size_t>(options_.report))
                    printf("  record %zu of block %ld follows block %ld: %s\n", i, block, last_block,
                           record.describe(block).c_str());
                last_block = block;
            }
            auto previous = last_start.find(record.well());
            if (previous != last_start.end() && record.start() <= previous->second) {
                if (out_of_frame++ < static_cast<size_t>(options_.report))
                    printf("  record %zu of well %u starts at %u after one at %u\n", i, record.well(),
                           record.start(), previous->second);
            }
            last_start[record.well()] = record.start();
            if (!record.reserved_clear()) ++reserved;
        }
        printf("%s: %zu records of width %u checked in the first block of their group after their start\n",
               label.c_str(), widest, kWidthMax);
        check(out_of_block == 0, label + ": records leave block by block");
        check(out_of_frame == 0, label + ": records of a well leave in frame order");
        check(reserved == 0, label + ": unused record bits are 0");

        // context write-back in order
        size_t compared = std::min(context_.size(), vectors.context.size());
        size_t mismatches = 0;
        for (size_t i = 0; i < compared; ++i) {
            if (context_[i] == vectors.context[i]) continue;
            if (mismatches++ < static_cast<size_t>(options_.report)) report_context(vectors, i);
        }
        printf("%s: %zu context words out, %zu expected, %zu differ\n", label.c_str(), context_.size(),
               vectors.context.size(), mismatches);
        check(mismatches == 0 && context_.size() == vectors.context.size(),
              label + ": every context word matches, none lost or extra");

        size_t bad_first = 0;
        for (size_t i = 0; i < context_first_.size(); ++i)
            if (context_first_[i] != (i % kWriteBackWords == 0)) ++bad_first;
        check(bad_first == 0, label + ": ctx_first marks exactly the first word of each group");

        printf("%s: %zu groups, group_done seen %ld times, busy %d, bank_in_use %d at the end\n",
               label.c_str(), groups, group_done_count_, top_->busy, top_->bank_in_use);
        if (protocol_notes_)
            printf("%s: note, rec_data changed %ld times while rec_valid waited for rec_ready\n", label.c_str(),
                   protocol_notes_);
    }

    void report_records(const Vectors& vectors, const std::vector<Record>& missing,
                        const std::vector<Record>& extra) {
        int shown = 0;
        for (const Record& record : missing) {
            if (shown++ >= options_.report) break;
            long block = block_of(record, vectors);
            printf("  missing  %s\n", record.describe(block).c_str());
            for (const Record& other : extra)
                if (other.well() == record.well() && block_of(other, vectors) == block) {
                    printf("  nearest  %s\n", other.describe(block).c_str());
                    break;
                }
        }
        shown = 0;
        for (const Record& record : extra) {
            if (shown++ >= options_.report) break;
            printf("  extra    %s\n", record.describe(block_of(record, vectors)).c_str());
        }
    }

    void report_context(const Vectors& vectors, size_t index) {
        size_t group = index / kWriteBackWords;
        size_t offset = index % kWriteBackWords;
        printf("  context word %zu (group %zu word %zu): %08x, expected %08x\n", index, group, offset,
               context_[index], vectors.context[index]);
        if (offset < 2) {
            printf("    %s\n", offset == 0 ? "first well index" : "block number");
            return;
        }
        size_t base = group * kWriteBackWords + 2 + (offset - 2) / 4 * 4;
        if (base + 4 > context_.size() || base + 4 > vectors.context.size()) return;
        uint32_t first_well = vectors.context[group * kWriteBackWords];
        printf("    well %zu got      %s\n", first_well + (offset - 2) / 4,
               describe_context(&context_[base], state_width_).c_str());
        printf("    well %zu expected %s\n", first_well + (offset - 2) / 4,
               describe_context(&vectors.context[base], state_width_).c_str());
    }

    // Hold reset and check that the lane takes and gives nothing.
    void hold_reset(const std::string& label) {
        top_->rst_n = 0;
        top_->in_valid = 1;
        top_->rec_ready = 1;
        top_->ctx_ready = 1;
        top_->lb_req = 1;
        top_->lb_addr = kRecords;
        long ready = 0, outputs = 0;
        for (int i = 0; i < options_.reset_cycles; ++i) {
            step();
            if (top_->in_ready) ++ready;
            if (top_->rec_valid || top_->ctx_valid) ++outputs;
        }
        printf("%s: reset held %d cycles, in_ready high in %ld, an output valid in %ld\n", label.c_str(),
               options_.reset_cycles, ready, outputs);
        check(ready == 0, label + ": in_ready stays low in reset");
        check(outputs == 0, label + ": rec_valid and ctx_valid stay low in reset");
        check(ack_in_reset_ == 0, label + ": lb_ack stays low in reset with lb_req high");
        top_->lb_req = 0;
        top_->rst_n = 1;
        read_after_reset(label);
    }

    // Counters only count up within a stream, and the busy and bank bits
    // of LANE_STATUS show the lane as it was two cycles before the answer.
    void take_poll() {
        ++polled_;
        if (answer_address_ == kLaneStatus) {
            if ((answer_ & 3) != answer_state_) {
                if (poll_state_errors_++ < options_.report)
                    printf("  LANE_STATUS %08x at cycle %lld, busy and bank were %u\n", answer_, cycle_, answer_state_);
            }
        } else if (answer_address_ < kStatusWords) {
            if (answer_ < polled_value_[answer_address_]) {
                if (poll_decreases_++ < options_.report)
                    printf("  %s went from %u to %u at cycle %lld\n", kStatusNames[answer_address_],
                           polled_value_[answer_address_], answer_, cycle_);
            }
            polled_value_[answer_address_] = answer_;
        }
    }

    // Average the later half of the header intervals, because the lane
    // takes its first groups faster than it decodes them.
    double cycles_per_group() const {
        if (header_cycles_.size() < 8) return -1;
        printf("throughput: header intervals");
        for (size_t i = 1; i < header_cycles_.size() && i <= 24; ++i)
            printf(" %lld", header_cycles_[i] - header_cycles_[i - 1]);
        printf("\n");
        size_t first = header_cycles_.size() / 2, last = header_cycles_.size() - 1;
        return static_cast<double>(header_cycles_[last] - header_cycles_[first]) / (last - first);
    }

    long in_ready_in_reset_ = 0;

  private:
    int state_width_ = 5;
    Options options_;
    std::unique_ptr<Vlane_tb_top> top_;
    std::mt19937 random_;
    long long cycle_ = 0;
    bool in_fire_ = false, rec_fire_ = false, ctx_fire_ = false;
    Record rec_sample_{};
    uint32_t ctx_sample_ = 0;
    bool ctx_first_sample_ = false, group_done_sample_ = false;
    std::vector<Record> records_;
    std::vector<uint32_t> context_;
    std::vector<bool> context_first_;
    std::vector<long long> header_cycles_;
    long group_done_count_ = 0;
    long protocol_notes_ = 0;
    unsigned state_before_[2] = {0, 0};
    bool answered_ = false;
    unsigned answer_address_ = 0;
    uint32_t answer_ = 0;
    unsigned answer_state_ = 0;
    long bus_errors_ = 0, ack_in_reset_ = 0;
    long polled_ = 0, poll_state_errors_ = 0, poll_decreases_ = 0;
    uint32_t polled_value_[kStatusWords] = {};
};

bool parse_options(int argc, char** argv, Options& options) {
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            std::string prefix = std::string(name) + "=";
            return arg.compare(0, prefix.size(), prefix) == 0 ? argv[i] + prefix.size() : nullptr;
        };
        if (arg[0] == '+') continue;
        if (const char* v = value("--dir")) options.dir = v;
        else if (const char* v = value("--fresh")) options.fresh_dir = v;
        else if (const char* v = value("--seed")) options.seed = strtoul(v, nullptr, 0);
        else if (const char* v = value("--gap")) options.gap = atof(v);
        else if (const char* v = value("--rec-stall")) options.rec_stall = atof(v);
        else if (const char* v = value("--ctx-stall")) options.ctx_stall = atof(v);
        else if (const char* v = value("--long-stall")) options.long_stall = atoll(v);
        else if (const char* v = value("--reset-after")) options.reset_after = atoll(v);
        else if (const char* v = value("--cut-at")) {
            std::stringstream list(v);
            std::string item;
            while (std::getline(list, item, ',')) options.cut_at.push_back(atoll(item.c_str()));
        }
        else if (const char* v = value("--reset-cycles")) options.reset_cycles = atoi(v);
        else if (const char* v = value("--timeout")) options.timeout = atoll(v);
        else if (const char* v = value("--report")) options.report = atoi(v);
        else if (arg == "--throughput") options.throughput = true;
        else {
            fprintf(stderr, "unknown argument %s\n", arg.c_str());
            return false;
        }
    }
    if (options.dir.empty()) {
        fprintf(stderr, "--dir is required\n");
        return false;
    }
    if (options.reset_after >= 0 && options.fresh_dir.empty()) options.fresh_dir = options.dir;
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    if (!parse_options(argc, argv, options)) {
        printf("0 passed, 1 failed\n");
        return 1;
    }
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // load and frame the vectors
    Vectors vectors, fresh;
    std::string error;
    size_t cut_groups = std::count_if(options.cut_at.begin(), options.cut_at.end(),
                                      [](long long at) { return at % kGroupWords != 0; });
    bool loaded = load_vectors(options.dir, vectors, error) && check_framing(vectors, error, cut_groups);
    if (loaded && options.reset_after >= 0)
        loaded = load_vectors(options.fresh_dir, fresh, error) && check_framing(fresh, error);
    if (!loaded) printf("vectors: %s\n", error.c_str());
    check(loaded, "vectors load and frame into groups");

    Bench bench(options, context.get());

    // Compare the lane's chain length with the model's and stop when they
    // differ, because every later check would fail for that one reason.
    int dut_chain = bench.chain_len();
    int model_chain = loaded ? vectors_chain_len(options.dir) : 0;
    if (loaded && options.reset_after >= 0 && vectors_chain_len(options.fresh_dir) != model_chain) model_chain = 0;
    printf("chain length: lane %d, vectors %d\n", dut_chain, model_chain);
    check(loaded && dut_chain == model_chain, "chain length of the lane matches the model's");
    if (dut_chain != model_chain) {
        printf("%d passed, %d failed\n", checks_passed, checks_failed);
        return 1;
    }
    bool params_ok = loaded && bench.load(vectors, error) && (options.reset_after < 0 || bench.load(fresh, error));
    if (params_ok) bench.load(vectors, error);
    if (loaded && !params_ok) printf("params: %s\n", error.c_str());
    if (loaded) check(params_ok, "parameter banks fit det_params_t");

    if (loaded && params_ok) {
        bench.run(vectors, "stream", true, options.reset_after >= 0);
        check(bench.in_ready_in_reset_ == 0, "stream: in_ready stays low in the power-up reset");

        if (options.reset_after >= 0) {
            bench.load(fresh, error);
            bench.hold_reset("reset");
            bench.run(fresh, "fresh stream", false, false);
        }

        if (options.throughput) {
            double cycles = bench.cycles_per_group();
            printf("throughput: %.1f cycles per group in steady state (limit %d)\n", cycles, kThroughputLimit);
            check(cycles > 0 && cycles <= kThroughputLimit, "throughput: a group every 2,200 cycles or fewer");
        }
    }

    printf("%d passed, %d failed\n", checks_passed, checks_failed);
    return checks_failed ? 1 : 0;
}
