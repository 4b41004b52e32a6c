// Full-rate network run
#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfull_rate_top.h"
#include "verilated.h"

namespace {

// Time runs in thirds of a picosecond, so both clock periods are whole numbers
constexpr uint64_t TICKS_PER_NS = 3000;
constexpr uint64_t ETH_PERIOD = 8 * TICKS_PER_NS;
constexpr uint64_t SENSOR_PERIOD = 20000;  // 6.667 ns, 150 MHz

// Sensor frame at full size
constexpr int COLUMNS = 384;
constexpr int LINES = 512;
constexpr int LINE_CYCLES = 387;
constexpr int FRAME_CYCLES = 300000;
constexpr int WELLS = COLUMNS * LINES;
constexpr int SELECTED = 1024;

// Block of 96 frames, lanes decoding for 75% of it
constexpr uint64_t BLOCK_CYCLES = 24000000;
constexpr uint64_t DECODE_CYCLES = 18000000;
constexpr int FRAMES_PER_BLOCK = 96;
constexpr int GROUPS_PER_LANE = 6144;
constexpr double RECORDS_PER_GROUP = 16 * 20 * 0.192;

// Datagram limits of the network chapter
constexpr int RECORDS_MAX = 90;
constexpr int SAMPLES_MAX = 480;
constexpr int STATUS_WORDS = 4;

// Budget of the specification, Mb/s on the wire
constexpr double BUDGET_AVERAGE = 545.3;
constexpr double BUDGET_DECODE = 722.6;

constexpr uint64_t START_CYCLE = 10000;

const uint8_t DST_MAC[6] = {0x02, 0x50, 0x43, 0x00, 0x00, 0x02};
const uint8_t SRC_MAC[6] = {0x02, 0x50, 0x43, 0x00, 0x00, 0x01};
const uint8_t SRC_IP[4] = {0xC0, 0xA8, 0x0A, 0x02};
const uint8_t DST_IP[4] = {0xC0, 0xA8, 0x0A, 0x01};
constexpr int SRC_PORT = 20547;
constexpr int DST_PORT = 20548;

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

uint32_t raw_sample(uint32_t frame, uint32_t well) {
  return static_cast<uint32_t>(mix((uint64_t(frame) << 20) ^ well ^ 0x7A11ull << 40)) & 0xFFFFFF;
}

// Record bytes in wire order: lane, low 24 bits of the index, then 12 hashed bytes
void record_bytes(int lane, uint32_t index, uint8_t out[16]) {
  uint64_t high = mix((uint64_t(lane) << 32) | index);
  uint64_t low = mix(high);
  out[0] = uint8_t(lane);
  out[1] = uint8_t(index >> 16);
  out[2] = uint8_t(index >> 8);
  out[3] = uint8_t(index);
  for (int i = 0; i < 8; i++) out[4 + i] = uint8_t(high >> (56 - 8 * i));
  for (int i = 0; i < 4; i++) out[12 + i] = uint8_t(low >> (24 - 8 * i));
}

uint32_t status_word(uint32_t block, int word) {
  return word == 0 ? block : static_cast<uint32_t>(mix((uint64_t(block) << 8) | word | 0x5757ull << 32));
}

uint32_t crc_table[256];

void make_crc_table() {
  for (uint32_t n = 0; n < 256; n++) {
    uint32_t c = n;
    for (int k = 0; k < 8; k++) c = (c & 1) ? (c >> 1) ^ 0xEDB88320u : c >> 1;
    crc_table[n] = c;
  }
}

struct Tally {
  int passed = 0;
  int failed = 0;
  void check(const char* name, bool ok) {
    if (ok) {
      passed++;
      std::printf("ok: %s\n", name);
    } else {
      failed++;
      std::printf("FAIL: %s\n", name);
    }
    std::fflush(stdout);
  }
};

struct TraceFrame {
  int limit;  // wells below this reached the tap
  int flags;
};

class Bench {
 public:
  Bench(int blocks, uint64_t seed, int flush_us)
      : blocks_(blocks), flush_us_(flush_us), random_(seed) {
    top_ = std::make_unique<Vfull_rate_top>();
    make_selection();
  }

  int run();

 private:
  // Design and clocks
  std::unique_ptr<Vfull_rate_top> top_;
  uint64_t now_ = 0;
  bool started_ = false;
  uint64_t eth_cycle_ = 0;
  int last_txc_ = 0;

  int blocks_;
  int flush_us_;
  std::mt19937_64 random_;
  Tally tally_;
  enum Source { LINK, RECORDS, TRACE, STATUS };
  int mismatches_[4] = {0, 0, 0, 0};

  void mismatch(Source source, const std::string& text) {
    int total = mismatches_[0] + mismatches_[1] + mismatches_[2] + mismatches_[3];
    if (total < 20)
      std::printf("  mismatch at %.6f ms: %s\n", double(now_) / TICKS_PER_NS / 1e6, text.c_str());
    mismatches_[source]++;
  }

  // Selection list
  std::vector<int> selection_;
  void make_selection();
  int selected_below(int limit) const {
    return int(std::lower_bound(selection_.begin(), selection_.end(), limit) - selection_.begin());
  }

  // Register bus, one request at a time
  struct BusRequest {
    bool write;
    int address;
    uint32_t data;
  };
  std::deque<BusRequest> bus_queue_;
  bool bus_busy_ = false;
  int bus_address_ = 0;
  std::map<int, uint32_t> bus_reads_;
  void drive_bus();
  int64_t bus_read(int address) const {
    auto found = bus_reads_.find(address);
    return found == bus_reads_.end() ? -1 : int64_t(found->second);
  }

  // Sensor tap
  uint64_t frames_to_send_ = 0;
  uint64_t frame_ = 0;
  uint64_t frame_cycle_ = 0;
  bool sensor_on_ = false;
  std::map<uint32_t, TraceFrame> trace_frames_;
  uint64_t trace_full_cycles_ = 0;
  void drive_tap();

  // Records, status
  struct Lane {
    uint64_t generated = 0;
    uint64_t accepted = 0;
    uint64_t received = 0;
    std::deque<uint64_t> offered;  // offer time of every record not yet received
    uint64_t backlog_max = 0;
    uint64_t stall_cycles = 0;
    uint64_t next_slot = 0;
  } lanes_[2];
  bool records_on_ = false;
  std::deque<uint32_t> status_words_;
  std::deque<int> status_marks_;
  uint32_t status_sent_ = 0;
  uint32_t status_received_ = 0;
  void drive_eth_inputs();
  uint64_t slot_cycle(int lane, uint64_t block, uint64_t group) const {
    uint64_t offset = lane ? DECODE_CYCLES / GROUPS_PER_LANE / 2 : 0;
    return START_CYCLE + block * BLOCK_CYCLES + group * DECODE_CYCLES / GROUPS_PER_LANE + offset;
  }

  // Receiver
  std::vector<uint8_t> frame_bytes_;
  uint8_t low_nibble_ = 0;
  int enable_rise_ = 0;
  bool in_frame_ = false;
  bool symbol_error_ = false;
  uint64_t gap_ = 1000;
  uint64_t gap_min_ = 1000;
  uint64_t frames_good_ = 0;
  uint64_t frames_bad_ = 0;
  uint64_t header_faults_ = 0;
  uint64_t error_symbols_ = 0;
  uint32_t expect_sequence_ = 0;
  uint64_t datagrams_[4] = {0, 0, 0, 0};
  uint64_t full_record_datagrams_ = 0;
  uint64_t records_checked_ = 0;
  uint64_t samples_checked_ = 0;
  uint64_t trace_wide_ = 0;
  uint64_t trace_flagged_[3] = {0, 0, 0};
  uint32_t trace_next_frame_ = 0;
  int trace_next_part_ = 0;
  uint64_t latency_max_ = 0;
  uint64_t wire_bytes_total_ = 0;
  uint64_t wire_bytes_decode_ = 0;
  uint64_t window_bytes_ = 0;
  uint64_t window_start_ = 0;
  double window_peak_ = 0;
  void receive_edge();
  void end_of_frame();
  void check_datagram(const uint8_t* payload, int size);

  void step();
  void report(double wall_seconds);
};

void Bench::make_selection() {
  std::vector<char> chosen(WELLS, 0);
  int count = 0;
  auto choose = [&](int well) {
    if (count < SELECTED && !chosen[well]) {
      chosen[well] = 1;
      count++;
    }
  };

  // Run from well 0, one dense run in mid-frame and the rest spread out
  for (int well = 0; well < 40; well++) choose(well);
  int run_start = 200 * COLUMNS + 100;
  for (int well = run_start; well < run_start + SAMPLES_MAX; well++) choose(well);
  std::uniform_int_distribution<int> any(0, WELLS - 1);
  while (count < SELECTED) choose(any(random_));
  for (int well = 0; well < WELLS; well++)
    if (chosen[well]) selection_.push_back(well);
}

void Bench::drive_bus() {
  top_->lb_req = 0;
  if (bus_busy_) {
    if (top_->lb_ack) {
      bus_reads_[bus_address_] = top_->lb_rdata;
      bus_busy_ = false;
    }
    return;
  }
  if (bus_queue_.empty()) return;
  BusRequest request = bus_queue_.front();
  bus_queue_.pop_front();
  top_->lb_req = 1;
  top_->lb_we = request.write;
  top_->lb_addr = request.address;
  top_->lb_wdata = request.data;
  bus_address_ = request.address;
  bus_busy_ = true;
}

// One sensor cycle of the tap: 512 lines of 384 wells, each followed by the LS slot, then blanking
void Bench::drive_tap() {
  top_->tap_valid = 0;
  top_->tap_frame_start = 0;
  if (!sensor_on_) return;

  uint64_t frame_number = frame_;
  int cut_line = (frame_number % 50 == 13) ? 256 : LINES;
  uint64_t frame_end = (cut_line == LINES) ? FRAME_CYCLES : uint64_t(cut_line) * LINE_CYCLES;
  if (frame_cycle_ == 0) {
    if (frame_ >= frames_to_send_) {
      sensor_on_ = false;
      return;
    }
    int flags = 0;
    if (cut_line != LINES) flags |= 4;
    if (frame_number % 20 == 7 || frame_number % 20 == 17) flags |= 2;
    trace_frames_[uint32_t(frame_number)] = TraceFrame{cut_line * COLUMNS, flags};
  }

  int line = int(frame_cycle_ / LINE_CYCLES);
  int column = int(frame_cycle_ % LINE_CYCLES);
  if (line < cut_line && column < COLUMNS) {
    int well = line * COLUMNS + column;
    top_->tap_valid = 1;
    top_->tap_well = well;
    top_->tap_raw = raw_sample(uint32_t(frame_number), well);
    top_->tap_frame_start = (well == 0);
  }

  // Rewrite the selection in mid-frame, same values, to raise trailer bit 1
  if (frame_cycle_ == uint64_t(100) * LINE_CYCLES + COLUMNS + 1) {
    if (frame_number % 20 == 7)
      bus_queue_.push_back({true, 1000, uint32_t(selection_[1000])});
    else if (frame_number % 20 == 17)
      bus_queue_.push_back({true, 0x400, SELECTED});
  }

  frame_cycle_++;
  if (frame_cycle_ == frame_end) {
    frame_cycle_ = 0;
    frame_++;
  }
}

// Record and status inputs for the next eth cycle
void Bench::drive_eth_inputs() {
  // lanes: the records of a group are offered when the group's slot starts
  for (int lane = 0; lane < 2; lane++) {
    Lane& state = lanes_[lane];
    while (records_on_ && state.next_slot < uint64_t(blocks_) * GROUPS_PER_LANE) {
      uint64_t block = state.next_slot / GROUPS_PER_LANE;
      uint64_t group = state.next_slot % GROUPS_PER_LANE;
      if (slot_cycle(lane, block, group) > eth_cycle_) break;
      std::poisson_distribution<int> records(RECORDS_PER_GROUP);
      int count = records(random_);
      for (int i = 0; i < count; i++) state.offered.push_back(now_);
      state.generated += count;
      state.next_slot++;
    }
    state.backlog_max = std::max(state.backlog_max, state.generated - state.accepted);
    bool valid = state.generated > state.accepted;
    top_->rec_valid = (top_->rec_valid & ~(1u << lane)) | (uint32_t(valid) << lane);
    if (valid) {
      uint8_t bytes[16];
      record_bytes(lane, uint32_t(state.accepted), bytes);
      for (int word = 0; word < 4; word++) {
        int first = 12 - 4 * word;
        top_->rec_data[4 * lane + word] = uint32_t(bytes[first]) << 24 | uint32_t(bytes[first + 1]) << 16 |
                                          uint32_t(bytes[first + 2]) << 8 | bytes[first + 3];
      }
    }
  }

  // status: one block of four words as each decode window ends
  if (records_on_ && status_sent_ < uint32_t(blocks_) &&
      eth_cycle_ == START_CYCLE + status_sent_ * BLOCK_CYCLES + DECODE_CYCLES) {
    for (int word = 0; word < STATUS_WORDS; word++) {
      status_words_.push_back(status_word(status_sent_, word));
      status_marks_.push_back((word == 0 ? 1 : 0) | (word == STATUS_WORDS - 1 ? 2 : 0));
    }
    status_sent_++;
  }
  top_->status_valid = !status_words_.empty();
  if (!status_words_.empty()) {
    top_->status_data = status_words_.front();
    top_->status_first = status_marks_.front() & 1;
    top_->status_last = (status_marks_.front() >> 1) & 1;
  }
}

// Advance to the next clock edge
void Bench::step() {
  uint64_t eth_phase = now_ % ETH_PERIOD;
  uint64_t next_eth = now_ - eth_phase + (eth_phase < ETH_PERIOD / 4 ? ETH_PERIOD / 4
                                          : eth_phase < ETH_PERIOD / 2 ? ETH_PERIOD / 2
                                          : eth_phase < 3 * ETH_PERIOD / 4 ? 3 * ETH_PERIOD / 4
                                          : ETH_PERIOD);
  uint64_t sensor_phase = now_ % SENSOR_PERIOD;
  uint64_t next_sensor = now_ - sensor_phase + (sensor_phase < SENSOR_PERIOD / 2 ? SENSOR_PERIOD / 2 : SENSOR_PERIOD);
  now_ = started_ ? std::min(next_eth, next_sensor) : 0;
  started_ = true;

  // Sensor edges; the falling edge is seen by the next evaluation
  if (now_ % SENSOR_PERIOD == 0) {
    top_->clk_sensor = 1;
    top_->eval();
    receive_edge();
    drive_bus();
    drive_tap();
    if (top_->trace_fifo_full) trace_full_cycles_++;
  } else if (now_ % SENSOR_PERIOD == SENSOR_PERIOD / 2) {
    top_->clk_sensor = 0;
  }

  // Eth edges: clk at phase 0, clk90 a quarter later
  uint64_t phase = now_ % ETH_PERIOD;
  if (phase == 0) {
    for (int lane = 0; lane < 2; lane++) {
      Lane& state = lanes_[lane];
      bool valid = (top_->rec_valid >> lane) & 1;
      bool ready = (top_->rec_ready >> lane) & 1;
      if (valid && ready) state.accepted++;
      if (valid && !ready) state.stall_cycles++;
    }
    if (top_->status_valid && top_->status_ready) {
      status_words_.pop_front();
      status_marks_.pop_front();
    }
    top_->clk_eth = 1;
    top_->eval();
    receive_edge();
    eth_cycle_++;
    drive_eth_inputs();
  } else if (phase == ETH_PERIOD / 4) {
    top_->clk_eth90 = 1;
    top_->eval();
    receive_edge();
  } else if (phase == ETH_PERIOD / 2) {
    top_->clk_eth = 0;
  } else if (phase == 3 * ETH_PERIOD / 4) {
    top_->clk_eth90 = 0;
    top_->eval();
    receive_edge();
  }
}

// RGMII receiver: low nibble and TX_EN as TXC rises, high nibble and TX_EN xor TX_ER as it falls
void Bench::receive_edge() {
  int txc = top_->rgmii_txc;
  if (txc == last_txc_) return;
  last_txc_ = txc;
  if (txc) {
    low_nibble_ = top_->rgmii_txd & 0xF;
    enable_rise_ = top_->rgmii_tx_ctl;
    return;
  }
  if (enable_rise_ != top_->rgmii_tx_ctl) {
    error_symbols_++;
    symbol_error_ = true;
  }
  if (enable_rise_) {
    if (!in_frame_) gap_min_ = std::min(gap_min_, gap_);
    in_frame_ = true;
    frame_bytes_.push_back(uint8_t(top_->rgmii_txd << 4 | low_nibble_));
  } else {
    if (in_frame_) {
      end_of_frame();
      frame_bytes_.clear();
      gap_ = 0;
    }
    in_frame_ = false;
    symbol_error_ = false;
    gap_++;
  }
}

void Bench::end_of_frame() {
  const std::vector<uint8_t>& f = frame_bytes_;
  int length = int(f.size());
  auto word16 = [&](int at) { return int(f[at]) << 8 | f[at + 1]; };
  auto fault = [&](const char* what) {
    header_faults_++;
    mismatch(LINK, std::string("frame header: ") + what);
  };

  // Link use, counted with the 12-byte gap
  uint64_t wire = uint64_t(length) + 12;
  wire_bytes_total_ += wire;
  uint64_t since_start = eth_cycle_ > START_CYCLE ? eth_cycle_ - START_CYCLE : 0;
  if (since_start % BLOCK_CYCLES < DECODE_CYCLES) wire_bytes_decode_ += wire;
  window_bytes_ += wire;
  if (eth_cycle_ - window_start_ >= 125000) {
    window_peak_ = std::max(window_peak_, window_bytes_ * 8.0 / ((eth_cycle_ - window_start_) * 8e-9) / 1e6);
    window_bytes_ = 0;
    window_start_ = eth_cycle_;
  }

  if (length < 8 + 64 || symbol_error_) {
    frames_bad_++;
    mismatch(LINK, "short or errored frame");
    return;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (int i = 8; i < length - 4; i++) crc = crc_table[(crc ^ f[i]) & 0xFF] ^ (crc >> 8);
  uint32_t fcs = uint32_t(f[length - 1]) << 24 | uint32_t(f[length - 2]) << 16 | uint32_t(f[length - 3]) << 8 |
                 f[length - 4];
  if (fcs != ~crc) {
    frames_bad_++;
    mismatch(LINK, "bad FCS");
    return;
  }
  frames_good_++;

  for (int i = 0; i < 7; i++)
    if (f[i] != 0x55) fault("preamble");
  if (f[7] != 0xD5) fault("SFD");
  if (std::memcmp(&f[8], DST_MAC, 6) != 0) fault("destination MAC");
  if (std::memcmp(&f[14], SRC_MAC, 6) != 0) fault("source MAC");
  if (word16(20) != 0x0800) fault("EtherType");
  if (f[22] != 0x45 || f[23] != 0) fault("version, IHL or TOS");
  int ip_length = word16(24);
  if (ip_length != length - 8 - 14 - 4) fault("IPv4 length");
  if (word16(28) != 0x4000) fault("IPv4 flags");
  if (f[30] != 64 || f[31] != 17) fault("TTL or protocol");
  if (std::memcmp(&f[34], SRC_IP, 4) != 0 || std::memcmp(&f[38], DST_IP, 4) != 0) fault("IPv4 addresses");
  uint32_t sum = 0;
  for (int i = 0; i < 20; i += 2) sum += word16(22 + i);
  while (sum > 0xFFFF) sum = (sum & 0xFFFF) + (sum >> 16);
  if (sum != 0xFFFF) fault("IPv4 checksum");
  if (word16(42) != SRC_PORT || word16(44) != DST_PORT) fault("UDP ports");
  if (word16(46) != ip_length - 20) fault("UDP length");
  if (word16(48) != 0) fault("UDP checksum");
  if (length - 4 - 50 >= 8 && word16(26) != word16(56)) fault("IPv4 identification");
  check_datagram(&f[50], length - 4 - 50);
}

void Bench::check_datagram(const uint8_t* p, int size) {
  char text[200];
  if (size < 16) {
    mismatch(LINK, "datagram shorter than its header");
    return;
  }
  int magic = p[0] << 8 | p[1];
  int version = p[2];
  int kind = p[3];
  uint32_t sequence = uint32_t(p[4]) << 24 | uint32_t(p[5]) << 16 | uint32_t(p[6]) << 8 | p[7];
  uint32_t index = uint32_t(p[8]) << 24 | uint32_t(p[9]) << 16 | uint32_t(p[10]) << 8 | p[11];
  int count = p[12] << 8 | p[13];
  int part = p[14];
  int flags = p[15];
  const uint8_t* items = p + 16;

  if (magic != 0x5043 || version != 1) mismatch(LINK, "magic or version");
  if (sequence != expect_sequence_) {
    std::snprintf(text, sizeof text, "sequence %u, expected %u", sequence, expect_sequence_);
    mismatch(LINK, text);
  }
  expect_sequence_ = sequence + 1;
  int item_bytes = kind == 1 ? 16 : kind == 2 ? 3 : 4;
  if (kind < 1 || kind > 3 || count == 0 || size != 16 + count * item_bytes) {
    std::snprintf(text, sizeof text, "type %d with %d items in %d bytes", kind, count, size);
    mismatch(LINK, text);
    return;
  }
  datagrams_[kind]++;

  // Records: in order per lane, each once, bit for bit, latency to the last byte
  if (kind == 1) {
    if (part > 1 || count > RECORDS_MAX || flags != 0) {
      std::snprintf(text, sizeof text, "record datagram lane %d count %d flags %02x", part, count, flags);
      mismatch(RECORDS, text);
      return;
    }
    Lane& lane = lanes_[part];
    if (count == RECORDS_MAX) full_record_datagrams_++;
    if (index != uint32_t(lane.received)) {
      std::snprintf(text, sizeof text, "lane %d index %u, expected %llu", part, index,
                    (unsigned long long)lane.received);
      mismatch(RECORDS, text);
    }
    for (int i = 0; i < count; i++) {
      if (lane.offered.empty() || lane.received >= lane.accepted) {
        mismatch(RECORDS, "record that was never accepted");
        return;
      }
      uint8_t want[16];
      record_bytes(part, uint32_t(lane.received), want);
      if (std::memcmp(want, items + 16 * i, 16) != 0) {
        std::snprintf(text, sizeof text, "lane %d record %llu differs", part, (unsigned long long)lane.received);
        mismatch(RECORDS, text);
      }
      uint64_t latency = now_ - lane.offered.front();
      latency_max_ = std::max(latency_max_, latency);
      lane.offered.pop_front();
      lane.received++;
      records_checked_++;
    }
    return;
  }

  // Trace: frames in order, parts of 480 in list order, flags on the last part
  if (kind == 2) {
    auto found = trace_frames_.find(index);
    if (index != trace_next_frame_ || part != trace_next_part_ || found == trace_frames_.end()) {
      std::snprintf(text, sizeof text, "trace frame %u part %d, expected frame %u part %d", index, part,
                    trace_next_frame_, trace_next_part_);
      mismatch(TRACE, text);
      return;
    }
    int total = selected_below(found->second.limit);
    int want_count = std::min(SAMPLES_MAX, total - SAMPLES_MAX * part);
    bool last = SAMPLES_MAX * (part + 1) >= total;
    int want_flags = last ? found->second.flags : 0;
    if (count != want_count || flags != want_flags) {
      std::snprintf(text, sizeof text, "trace frame %u part %d: %d samples flags %d, expected %d flags %d", index,
                    part, count, flags, want_count, want_flags);
      mismatch(TRACE, text);
    }
    for (int i = 0; i < count && i < want_count; i++) {
      int well = selection_[SAMPLES_MAX * part + i];
      uint32_t sample = uint32_t(items[3 * i]) << 16 | uint32_t(items[3 * i + 1]) << 8 | items[3 * i + 2];
      if (sample != raw_sample(index, well)) {
        std::snprintf(text, sizeof text, "trace frame %u well %d sample %06x, expected %06x", index, well, sample,
                      raw_sample(index, well));
        mismatch(TRACE, text);
        break;
      }
      samples_checked_++;
    }
    if (count > 8) trace_wide_++;
    if (last) {
      for (int bit = 0; bit < 3; bit++)
        if (flags >> bit & 1) trace_flagged_[bit]++;
      trace_frames_.erase(found);
      trace_next_frame_++;
      trace_next_part_ = 0;
    } else {
      trace_next_part_++;
    }
    return;
  }

  // Status: blocks in order, words verbatim
  if (index != status_received_ || count != STATUS_WORDS || flags != 0 || part != 0) {
    std::snprintf(text, sizeof text, "status block %u with %d words flags %d, expected block %u", index, count,
                  flags, status_received_);
    mismatch(STATUS, text);
    return;
  }
  for (int word = 0; word < count; word++) {
    const uint8_t* w = items + 4 * word;
    uint32_t value = uint32_t(w[0]) << 24 | uint32_t(w[1]) << 16 | uint32_t(w[2]) << 8 | w[3];
    if (value != status_word(index, word)) mismatch(STATUS, "status word");
  }
  status_received_++;
}

int Bench::run() {
  auto wall_start = std::chrono::steady_clock::now();
  auto wall = [&]() {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  };
  uint64_t end_cycle = START_CYCLE + uint64_t(blocks_) * BLOCK_CYCLES;
  frames_to_send_ = uint64_t(blocks_) * FRAMES_PER_BLOCK;

  // Reset both domains, then write the selection and its length
  top_->rst_sensor = 1;
  top_->rst_eth = 1;
  top_->cfg_flush_us = flush_us_;
  while (eth_cycle_ < 20) step();
  top_->rst_sensor = 0;
  top_->rst_eth = 0;
  for (int entry = 0; entry < SELECTED; entry++)
    bus_queue_.push_back({true, entry, uint32_t(selection_[entry])});
  bus_queue_.push_back({true, 0x400, SELECTED});
  std::printf("selection: %d wells, first %d, last %d\n", SELECTED, selection_.front(), selection_.back());

  // Traffic starts at the same point in both domains
  while (eth_cycle_ < START_CYCLE) step();
  if (!bus_queue_.empty() || bus_busy_) {
    tally_.check("selection written before the first frame", false);
    std::printf("%d passed, %d failed\n", tally_.passed, tally_.failed);
    return 1;
  }
  sensor_on_ = true;
  records_on_ = true;
  std::printf("traffic: %d blocks of %d frames, %.3f s simulated\n", blocks_, FRAMES_PER_BLOCK,
              blocks_ * 0.192);

  uint64_t report_every = BLOCK_CYCLES / 8;
  uint64_t next_report = START_CYCLE + report_every;
  uint64_t bytes_at_report = 0;
  while (eth_cycle_ < end_cycle) {
    step();
    if (eth_cycle_ == next_report && now_ % ETH_PERIOD == 0) {
      double mbps = (wire_bytes_total_ - bytes_at_report) * 8.0 / (report_every * 8e-9) / 1e6;
      std::printf("  %7.1f ms: %10llu records, %6llu trace frames, %2u status blocks, %7.1f Mb/s, wall %.0f s\n",
                  (eth_cycle_ - START_CYCLE) * 8e-6, (unsigned long long)records_checked_,
                  (unsigned long long)trace_next_frame_, status_received_, mbps, wall());
      std::fflush(stdout);
      bytes_at_report = wire_bytes_total_;
      next_report += report_every;
    }
  }
  double traffic_seconds = (end_cycle - START_CYCLE) * 8e-9;

  // Drain, then read the trace counters
  uint64_t drain_end = eth_cycle_ + 12500000;
  auto delivered = [&]() {
    return lanes_[0].received == lanes_[0].generated && lanes_[1].received == lanes_[1].generated &&
           status_received_ == status_sent_ && trace_frames_.empty() && !sensor_on_;
  };
  while (eth_cycle_ < drain_end && !delivered()) step();
  for (int address : {0x401, 0x402, 0x403}) bus_queue_.push_back({false, address, 0});
  uint64_t bus_end = eth_cycle_ + 1000;
  while (eth_cycle_ < bus_end) step();

  report(wall());
  double average = wire_bytes_total_ * 8.0 / traffic_seconds / 1e6;
  double decode = wire_bytes_decode_ * 8.0 / (traffic_seconds * 0.75) / 1e6;
  uint64_t generated = lanes_[0].generated + lanes_[1].generated;
  double record_payload = generated * 128.0 / traffic_seconds / 1e6;

  std::printf("records offered: %llu (%.1f Mb/s of records), lane backlog high-water %llu and %llu\n",
              (unsigned long long)generated, record_payload, (unsigned long long)lanes_[0].backlog_max,
              (unsigned long long)lanes_[1].backlog_max);
  std::printf("link: %.1f Mb/s average (budget %.1f), %.1f Mb/s while the lanes decode (budget %.1f), "
              "%.1f Mb/s in the busiest 1 ms\n",
              average, BUDGET_AVERAGE, decode, BUDGET_DECODE, window_peak_);
  std::printf("worst record latency %.3f ms, limit 1000 ms\n", latency_max_ / double(TICKS_PER_NS) / 1e6);

  tally_.check("records: every record arrived once, in order and bit for bit",
               mismatches_[RECORDS] == 0 && lanes_[0].received == lanes_[0].generated &&
                   lanes_[1].received == lanes_[1].generated && generated > 0);
  tally_.check("records: offered at the specification's 503 Mb/s within 2%",
               record_payload > 503.3 * 0.98 && record_payload < 503.3 * 1.02);
  tally_.check("records: worst latency to the last byte on the wire under one second",
               records_checked_ > 0 && latency_max_ < 1000000ull * 1000 * TICKS_PER_NS);
  tally_.check("trace: every frame in datagrams of more than eight wells, samples in list order",
               trace_frames_.empty() && trace_next_frame_ == frames_to_send_ && trace_wide_ > 0 &&
                   mismatches_[TRACE] == 0);
  tally_.check("trace: flag bits 1 and 2 on exactly the frames that raise them, bit 0 never",
               trace_flagged_[0] == 0 && trace_flagged_[1] > 0 && trace_flagged_[2] > 0 && mismatches_[TRACE] == 0);
  tally_.check("trace: no sample dropped and no frame skipped in capture",
               trace_full_cycles_ == 0 && bus_read(0x402) == 0 && bus_read(0x403) == 0 &&
                   bus_read(0x401) == int64_t(frames_to_send_));
  tally_.check("status: one datagram per block, words verbatim",
               status_received_ == uint32_t(blocks_) && datagrams_[3] == uint64_t(blocks_) &&
                   mismatches_[STATUS] == 0);
  tally_.check("link: every frame passes FCS, IPv4 and UDP checks, sequence numbers without a gap",
               frames_bad_ == 0 && header_faults_ == 0 && error_symbols_ == 0 && mismatches_[LINK] == 0 &&
                   expect_sequence_ == datagrams_[1] + datagrams_[2] + datagrams_[3]);
  tally_.check("link: back-to-back frames 12 bytes apart", gap_min_ == 12);
  tally_.check("link: use within 3% of the specification's budget, average and while decoding",
               average > BUDGET_AVERAGE * 0.97 && average < BUDGET_AVERAGE * 1.03 &&
                   decode > BUDGET_DECODE * 0.97 && decode < BUDGET_DECODE * 1.03);
  std::printf("%d passed, %d failed\n", tally_.passed, tally_.failed);
  return tally_.failed != 0;
}

void Bench::report(double wall_seconds) {
  std::printf("simulated %.4f s (%llu eth cycles) in %.0f s of wall time\n", eth_cycle_ * 8e-9,
              (unsigned long long)eth_cycle_, wall_seconds);
  std::printf("datagrams: %llu records (%llu full), %llu trace, %llu status; %llu frames good, %llu bad\n",
              (unsigned long long)datagrams_[1], (unsigned long long)full_record_datagrams_,
              (unsigned long long)datagrams_[2], (unsigned long long)datagrams_[3],
              (unsigned long long)frames_good_, (unsigned long long)frames_bad_);
  std::printf("checked: %llu records, %llu trace samples in %u frames (%llu with bit 1, %llu with bit 2), "
              "%u status blocks, %d mismatches\n",
              (unsigned long long)records_checked_, (unsigned long long)samples_checked_, trace_next_frame_,
              (unsigned long long)trace_flagged_[1], (unsigned long long)trace_flagged_[2], status_received_,
              mismatches_[LINK] + mismatches_[RECORDS] + mismatches_[TRACE] + mismatches_[STATUS]);
  std::printf("record port held off: %llu and %llu cycles; trace FIFO full: %llu sensor cycles; "
              "capture counters frames %lld skipped %lld cut %lld; shortest gap %llu bytes\n",
              (unsigned long long)lanes_[0].stall_cycles, (unsigned long long)lanes_[1].stall_cycles,
              (unsigned long long)trace_full_cycles_, (long long)bus_read(0x401), (long long)bus_read(0x402),
              (long long)bus_read(0x403),
              (unsigned long long)gap_min_);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int blocks = 32;
  uint64_t seed = 1;
  int flush_us = 100;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "--blocks=", 9)) blocks = std::atoi(argv[i] + 9);
    else if (!std::strncmp(argv[i], "--seed=", 7)) seed = std::strtoull(argv[i] + 7, nullptr, 10);
    else if (!std::strncmp(argv[i], "--flush-us=", 11)) flush_us = std::atoi(argv[i] + 11);
  }
  if (blocks < 1) {
    std::printf("FAIL: --blocks must be at least 1\n0 passed, 1 failed\n");
    return 1;
  }
  make_crc_table();
  std::printf("full-rate run: %d blocks, seed %llu, flush %d us\n", blocks, (unsigned long long)seed, flush_us);
  Bench bench(blocks, seed, flush_us);
  return bench.run();
}
