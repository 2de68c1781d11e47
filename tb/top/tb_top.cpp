// ----------------------------------------------------------------------
// tb_top.cpp  Self-checking top-level testbench of tsf_top
// ----------------------------------------------------------------------
#include "Vtb_top.h"
#include "case_files.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <string>
#include <type_traits>
#include <utility>
#include <vector>

// ----------------------------------------------------------------------
// Timing and constants
// ----------------------------------------------------------------------
constexpr int64_t CROSSING_FS      = 25'000'000;
constexpr double  BIT_FS           = CROSSING_FS / 14.0;
constexpr int64_t NEVER            = INT64_MAX;
constexpr int64_t TAIL_CROSSINGS   = 16;
constexpr int64_t SEARCH_CROSSINGS = 4;
constexpr double  OSC_HALF_FS      = 20'000'000.0;
constexpr int64_t OSC_PHASE_FS     = 3'300'000;
constexpr int64_t RXC_HALF_FS      = 4'000'000;
constexpr int64_t RXC_PHASE_FS     = 1'100'000;

// The local oscillator and the PHY clock start 10 us ahead of the first
// crossing. The local PLL has then locked, so the first crossing is a
// clock return to a live board, as the model takes it.
constexpr int64_t ORIGIN_FS = 10'002'000'000;

// Section 10 gives the latency and its input and output paths, section 9
// the Level-1 latency. The RTL has no package for them yet.
constexpr int    OUTPUT_LATENCY      = 36;
constexpr int    FRAME_WRITE         = 35;
constexpr int    L1_LATENCY          = 160;
constexpr double PATH_MIN_NS         = 34.0;
constexpr double PATH_MAX_NS         = 46.0;
constexpr double PATH_MID_NS         = 40.0;
constexpr double LATENCY_SPREAD_PS   = 10.0;
constexpr double LOOPBACK_PATH_NS    = 38.0;
constexpr uint16_t UNFRAMED_IDLE     = 0x0555;

// A stopped edge clock holds the output pins, and the held level with the
// words around it can pass for a frame. Frames that meet a stop of their
// side, or the 100 ns after it, are therefore not taken. A stopped
// crossing clock stops the PLL and so both edge clocks at once.
constexpr int64_t STOP_SETTLE_FS = 100'000'000;

// The netlist wrapper has no edge_stopped probe, so it is read only where
// the model has one.
template <typename T, typename = void> struct HasEdgeStopped : std::false_type {};
template <typename T>
struct HasEdgeStopped<T, std::void_t<decltype(std::declval<T &>().edge_stopped)>> : std::true_type {};

template <typename Model> static int edge_stopped_bits(Model &top) {
  if constexpr (HasEdgeStopped<Model>::value)
    return top.edge_stopped;
  else
    return -1;
}

// ----------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------
struct Options {
  std::string case_dir;
  int64_t     preroll    = 0;
  int64_t     stop_at    = -1;
  int         details    = 8;
  int         bits_lane  = -1;
  int64_t     bits_first = 0;
  int64_t     bits_last  = 0;
  bool        loopback   = false;
  std::string fault;
};

static void usage() {
  std::fprintf(stderr,
               "usage: Vtb_top --case DIR [--preroll N] [--stop-at CROSSING] [--loopback]\n"
               "               [--details N] [--bits OUTPUT_LANE FIRST LAST]\n"
               "               [--fault trigger-word|readout-word|output-bit|output-phase|lock-record|\n"
               "                        counter-record|input-bit|const|parse|idle-frame]\n");
}

static bool parse_options(int argc, char **argv, Options &options) {
  for (int k = 1; k < argc; k++) {
    std::string key = argv[k];
    if (key.rfind("+verilator", 0) == 0)
      continue;
    auto value = [&]() -> std::string { return k + 1 < argc ? argv[++k] : ""; };
    if (key == "--case")
      options.case_dir = value();
    else if (key == "--preroll")
      options.preroll = std::atoll(value().c_str());
    else if (key == "--bits") {
      options.bits_lane  = std::atoi(value().c_str());
      options.bits_first = std::atoll(value().c_str());
      options.bits_last  = std::atoll(value().c_str());
    } else if (key == "--details")
      options.details = std::atoi(value().c_str());
    else if (key == "--stop-at")
      options.stop_at = std::atoll(value().c_str());
    else if (key == "--loopback")
      options.loopback = true;
    else if (key == "--fault")
      options.fault = value();
    else
      return false;
  }
  static const char *faults[] = {"", "trigger-word", "readout-word", "output-bit", "output-phase",
                                 "lock-record", "counter-record", "input-bit", "const", "parse", "idle-frame"};
  bool known = false;
  for (const char *fault : faults)
    known = known || options.fault == fault;
  return known && !options.case_dir.empty() && options.preroll >= 0 && options.details >= 0 &&
         options.bits_lane < OUTPUT_LANES;
}

// ----------------------------------------------------------------------
// Check results
// ----------------------------------------------------------------------
struct Check {
  std::string              name;
  std::string              verdict;
  std::string              summary;
  std::vector<std::string> details;
};

static std::string format(const char *pattern, ...) __attribute__((format(printf, 1, 2)));
static std::string format(const char *pattern, ...) {
  char    text[1024];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

// ----------------------------------------------------------------------
// Output lane bit streams
// ----------------------------------------------------------------------
struct Transition {
  int64_t time;
  uint8_t level;
};

struct LaneBits {
  std::vector<uint8_t> bit;
  std::vector<double>  time;
  std::vector<uint8_t> parity_prefix;
};

struct FoundFrame {
  size_t                  index;
  double                  time;
  int                     number;
  std::array<uint16_t, 8> payloads;
};

// Run lengths are rounded to whole bit times, so a line that stops keeps
// its level for as many bits as the gap lasts.
static LaneBits decode_bits(const std::vector<Transition> &transitions, int64_t end_fs) {
  LaneBits lane;
  for (size_t k = 0; k < transitions.size(); k++) {
    int64_t start = transitions[k].time;
    int64_t stop  = k + 1 < transitions.size() ? transitions[k + 1].time : end_fs;
    int64_t count = std::llround(double(stop - start) / BIT_FS);
    for (int64_t n = 0; n < count; n++) {
      lane.bit.push_back(transitions[k].level);
      lane.time.push_back(double(start) + double(n) * BIT_FS);
    }
  }
  lane.parity_prefix.assign(lane.bit.size() + 1, 0);
  for (size_t k = 0; k < lane.bit.size(); k++)
    lane.parity_prefix[k + 1] = lane.parity_prefix[k] ^ lane.bit[k];
  return lane;
}

static bool frame_at(const LaneBits &lane, size_t index, FoundFrame &frame) {
  if (index + 8 * 14 > lane.bit.size())
    return false;
  static const int marker[5] = {1, 1, 1, 1, 0};
  for (int word = 0; word < 8; word++) {
    size_t at = index + 14 * word;
    if (lane.parity_prefix[at + 14] != lane.parity_prefix[at])
      return false;
    if (word < 5 && lane.bit[at] != marker[word])
      return false;
  }
  frame.index  = index;
  frame.time   = lane.time[index];
  frame.number = lane.bit[index + 70] << 2 | lane.bit[index + 84] << 1 | lane.bit[index + 98];
  for (int word = 0; word < 8; word++) {
    uint16_t payload = 0;
    for (int b = 1; b <= 12; b++)
      payload = uint16_t(payload << 1 | lane.bit[index + 14 * word + b]);
    frame.payloads[word] = payload;
  }
  return true;
}

// The frame whose first bit lies nearest the nominal time, within half a
// frame either side.
static bool find_frame(const LaneBits &lane, double nominal, FoundFrame &frame) {
  double low  = nominal - SEARCH_CROSSINGS * CROSSING_FS;
  double high = nominal + SEARCH_CROSSINGS * CROSSING_FS;
  size_t from = size_t(std::lower_bound(lane.time.begin(), lane.time.end(), low) - lane.time.begin());
  bool   found = false;
  FoundFrame candidate;
  for (size_t index = from; index < lane.time.size() && lane.time[index] < high; index++)
    if (frame_at(lane, index, candidate))
      if (!found || std::fabs(candidate.time - nominal) < std::fabs(frame.time - nominal)) {
        frame = candidate;
        found = true;
      }
  return found;
}

// ----------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------
struct ReadSample {
  uint8_t                            reads   = 0;
  uint8_t                            mixed   = 0;
  uint32_t                           current = 0;
  std::array<uint16_t, LINE_LANES>   word{};
};

class Bench {
 public:
  Options  options;
  Stimulus stim;
  Expected expect;
  std::vector<Check> checks;

  int64_t first_crossing = 0;
  int64_t end_crossing   = 0;
  int64_t end_fs         = 0;
  bool    simulated      = false;
  int     rtl_eb_offset  = -1;
  int     rtl_relock     = -1;

  std::array<std::vector<Transition>, OUTPUT_LANES> transitions;
  std::vector<ReadSample>       reads;
  std::vector<std::string>      notes;
  int64_t                       misaligned_reads = 0;
  std::array<int, LINE_LANES>   parity{}, framing{}, losses{}, bad_address{};
  std::array<int, 3>            command_counts{};
  int                           late_count = -1;
  int64_t                       hits_in    = 0;
  int64_t                       hits_seen  = 0;
  std::array<std::vector<std::pair<int64_t, int64_t>>, 2> edge_stops;

  int64_t time_of(int64_t crossing) const { return ORIGIN_FS + (crossing - first_crossing) * CROSSING_FS; }
  int64_t crossing_at(int64_t time) const {
    return first_crossing + (time - ORIGIN_FS) / CROSSING_FS - (time < ORIGIN_FS ? 1 : 0);
  }

  // End of the last bit of window w at the fast-command pin, wander left out.
  double window_end(int64_t pass) const {
    return double(time_of(WINDOW * (pass + 1))) + stim.skew_bits[COMMAND_LANE] * BIT_FS;
  }
  double slot_nominal(int64_t pass) const {
    return window_end(pass) + OUTPUT_LATENCY * double(CROSSING_FS) + PATH_MID_NS * 1e6;
  }

  double  wander_fs(int lane, double crossing) const;
  int64_t bit_time(int lane, int64_t crossing, int bit) const;
  uint16_t driven_word(int64_t crossing, int lane) const;

  int64_t fault_crossing = -1;
  int     fault_lane     = -1;
  int     fault_bit      = -1;

  bool setup();
  void apply_record_faults();
  void simulate();
  void loopback();
  void analyse();
  bool report() const;

 private:
  void check_parse();
  void check_constants();
  void check_events();
  void check_frames(const char *name, const std::map<int64_t, OutputFrame> &records, int lane_base,
                    int lanes, std::vector<std::vector<double>> &latency, std::vector<LaneBits> &bits);
  void check_latency(const std::vector<std::vector<double>> &latency);
  void check_locks();
  void check_counters();
  void check_accesses();
  void check_run();
  Check &add(const std::string &name) {
    checks.push_back({name, "PASS", "", {}});
    return checks.back();
  }
};

// ----------------------------------------------------------------------
// Line timing
// ----------------------------------------------------------------------
double Bench::wander_fs(int lane, double crossing) const {
  if (stim.wander_period[lane] <= 0)
    return 0.0;
  double phase = crossing / double(stim.wander_period[lane]);
  phase -= std::floor(phase);
  double shape = phase < 0.25 ? 4.0 * phase : phase < 0.75 ? 2.0 - 4.0 * phase : 4.0 * phase - 4.0;
  return stim.wander_ps[lane] * 1000.0 * shape;
}

int64_t Bench::bit_time(int lane, int64_t crossing, int bit) const {
  double position = double(crossing) + bit / 14.0;
  return time_of(crossing) + std::llround((bit + stim.skew_bits[lane]) * BIT_FS + wander_fs(lane, position));
}

uint16_t Bench::driven_word(int64_t crossing, int lane) const {
  uint16_t word = stim.word(crossing, lane);
  if (crossing == fault_crossing && lane == fault_lane)
    word ^= uint16_t(1u << fault_bit);
  return word;
}

// ----------------------------------------------------------------------
// Setup and record faults
// ----------------------------------------------------------------------
bool Bench::setup() {
  std::vector<std::string> extra;
  if (options.fault == "parse")
    extra.push_back("X 0 0");
  stim   = read_stimulus(options.case_dir + "/stim.txt", extra);
  expect = read_expected(options.case_dir + "/expected.txt");
  if (!stim.errors.empty() || stim.first < 0)
    return false;

  // The run must not hold an orbit start before the file does, or the
  // board could load its count there.
  first_crossing = stim.first - options.preroll;
  int64_t orbit_before = (stim.first - 1) / ORBIT_CROSSINGS * ORBIT_CROSSINGS;
  if (options.preroll > 0 && first_crossing <= orbit_before) {
    stim.errors.push_back(format("pre-roll of %lld crossings reaches the orbit start %lld",
                                 (long long)options.preroll, (long long)orbit_before));
    return false;
  }
  end_crossing = stim.stop + TAIL_CROSSINGS;
  if (options.stop_at >= 0)
    end_crossing = std::min(end_crossing, options.stop_at);
  end_fs = time_of(end_crossing);
  reads.assign(size_t(end_crossing - first_crossing + 8), ReadSample{});

  // A hit word on lane 9 in window 600 or later gets one payload bit flipped.
  if (options.fault == "input-bit") {
    fault_lane = 9;
    fault_bit  = 4;
    for (int64_t x = std::max(stim.first, int64_t(600 * WINDOW)); x < stim.stop && fault_crossing < 0; x++)
      if (payload_of(stim.word(x, fault_lane)) & HIT_VALID)
        fault_crossing = x;
    notes.push_back(format("fault: lane %d crossing %lld bit %d flipped at the pin", fault_lane,
                           (long long)fault_crossing, fault_bit));
  }
  return true;
}

// The nth record that frames the given output lane
static OutputFrame *nth_framed(std::map<int64_t, OutputFrame> &records, int column, size_t n) {
  for (auto &[pass, record] : records)
    if ((record.mask >> column) & 1 && n-- == 0)
      return &record;
  return nullptr;
}

void Bench::apply_record_faults() {
  if (options.fault == "trigger-word") {
    if (OutputFrame *frame = nth_framed(expect.trigger, 1, 100)) {
      frame->payloads[9] ^= 0x004;
      notes.push_back(format("fault: trigger record of pass %lld, lane 1 crossing 1 changed", (long long)frame->pass));
    }
  } else if (options.fault == "readout-word") {
    if (OutputFrame *frame = nth_framed(expect.readout, 2, 120)) {
      frame->payloads[19] ^= 0x100;
      notes.push_back(format("fault: readout record of pass %lld, lane 2 crossing 3 changed", (long long)frame->pass));
    }
  } else if (options.fault == "lock-record") {
    for (LockRecord &record : expect.locks)
      if (record.lane == 7) {
        record.last--;
        notes.push_back(format("fault: lock record of lane 7 ends at window %lld", (long long)record.last));
        break;
      }
  } else if (options.fault == "counter-record") {
    for (CounterRecord &record : expect.counters)
      if (record.lane == 11) {
        record.bad_address++;
        notes.push_back("fault: bad_address of lane 11 raised by one");
      }
    if (!expect.command_counters.empty()) {
      expect.command_counters[0][1]++;
      notes.push_back("fault: resync count raised by one");
    }
  } else if (options.fault == "const") {
    expect.constants["EB_OFFSET"]++;
    notes.push_back("fault: CONST EB_OFFSET raised by one");
  }
}

// ----------------------------------------------------------------------
// Simulation
// ----------------------------------------------------------------------
struct LaneDriver {
  int      lane;
  int64_t  crossing;
  int      bit;
  uint8_t  level;
  int64_t  next_time;
  uint8_t  next_level;
};

void Bench::simulate() {
  auto context = std::make_unique<VerilatedContext>();
  auto top     = std::make_unique<Vtb_top>(context.get());
  simulated    = true;

  // crossing clock
  std::vector<uint8_t> present(size_t(end_crossing - first_crossing), 0);
  {
    bool    on    = true;
    size_t  event = 0;
    for (int64_t x = first_crossing; x < end_crossing; x++) {
      for (; event < stim.events.size() && stim.events[event].crossing <= x; event++) {
        if (stim.events[event].kind == "CLOCK_STOP")
          on = false;
        else if (stim.events[event].kind == "CLOCK_RETURN")
          on = true;
      }
      present[x - first_crossing] = on;
    }
  }
  std::vector<Transition> clock_edges;
  for (int64_t x = first_crossing; x < end_crossing; x++)
    if (present[x - first_crossing]) {
      clock_edges.push_back({time_of(x), 1});
      clock_edges.push_back({time_of(x) + CROSSING_FS / 2, 0});
    }
  size_t clock_index = 0;

  // local oscillator and PHY receive clock
  double  osc_half  = OSC_HALF_FS / (1.0 + stim.local_ppm * 1e-6);
  int64_t osc_count = 0;
  auto    osc_time  = [&]() { return int64_t(OSC_PHASE_FS + std::llround(double(osc_count) * osc_half)); };
  int64_t rxc_count = 0;
  auto    rxc_time  = [&]() { return int64_t(RXC_PHASE_FS + rxc_count * RXC_HALF_FS); };

  // serial lanes
  std::vector<LaneDriver> lanes(LINE_LANES);
  auto advance = [&](LaneDriver &driver) {
    while (true) {
      if (++driver.bit == 14) {
        driver.bit = 0;
        driver.crossing++;
      }
      if (driver.crossing >= end_crossing) {
        driver.next_time = NEVER;
        return;
      }
      uint8_t level = (driven_word(driver.crossing, driver.lane) >> (13 - driver.bit)) & 1;
      if (level != driver.level) {
        driver.next_time  = bit_time(driver.lane, driver.crossing, driver.bit);
        driver.next_level = level;
        return;
      }
    }
  };
  for (int lane = 0; lane < LINE_LANES; lane++) {
    lanes[lane] = {lane, first_crossing, -1, 0, NEVER, 0};
    advance(lanes[lane]);
  }

  // static inputs, RGMII idle
  top->xclk_in      = 0;
  top->osc_25m      = 0;
  top->fcmd_in      = 0;
  top->lane_in      = 0;
  top->rgmii_rxc    = 0;
  top->rgmii_rx_ctl = 0;
  top->rgmii_rxd    = 0;
  top->phy_intn     = 1;
  top->flash_miso   = 1;
  top->geo_addr     = 5;
  context->time(0);
  top->eval();

  rtl_eb_offset = int(top->eb_offset);
  rtl_relock    = int(top->relock_wait);
  for (int lane = 0; lane < OUTPUT_LANES; lane++)
    transitions[lane].push_back({0, 0});
  uint16_t outputs     = 0;
  uint32_t read_count  = top->read_count;
  uint8_t  count_valid = 0;
  bool     core_valid  = false;
  uint8_t  running     = 0;
  int      counter_notes = 0;
  int      state_notes   = 0;
  uint8_t  sequence_state = 0;
  std::array<std::array<uint8_t, 3>, LINE_LANES> counts{};

  while (true) {
    int64_t next = top->eventsPending() ? int64_t(top->nextTimeSlot()) : NEVER;
    int64_t mine = std::min({clock_index < clock_edges.size() ? clock_edges[clock_index].time : NEVER,
                             osc_time(), rxc_time()});
    for (const LaneDriver &driver : lanes)
      mine = std::min(mine, driver.next_time);
    int64_t now = std::min(next, mine);
    if (now >= end_fs)
      break;
    context->time(uint64_t(now));

    // drive
    if (mine == now) {
      while (clock_index < clock_edges.size() && clock_edges[clock_index].time == now)
        top->xclk_in = clock_edges[clock_index++].level;
      if (osc_time() == now) {
        top->osc_25m = !top->osc_25m;
        osc_count++;
      }
      if (rxc_time() == now) {
        top->rgmii_rxc = !top->rgmii_rxc;
        rxc_count++;
      }
      for (LaneDriver &driver : lanes)
        if (driver.next_time == now) {
          driver.level = driver.next_level;
          if (driver.lane == COMMAND_LANE)
            top->fcmd_in = driver.level;
          else
            top->lane_in = (top->lane_in & ~(1u << driver.lane)) | (uint32_t(driver.level) << driver.lane);
          advance(driver);
        }
    }
    top->eval();

    // output pins
    uint16_t pins = uint16_t(top->trig_out | (top->ro_out << TRIGGER_LANES));
    if (pins != outputs) {
      for (int lane = 0; lane < OUTPUT_LANES; lane++)
        if (((pins ^ outputs) >> lane) & 1)
          transitions[lane].push_back({now, uint8_t((pins >> lane) & 1)});
      outputs = pins;
    }

    // core reads
    if (top->read_count != read_count) {
      read_count = top->read_count;
      if (bool(top->read_valid) != core_valid) {
        core_valid = top->read_valid;
        if (core_valid) {
          int64_t nominal = crossing_at(now);
          int64_t board   = top->read_crossing;
          notes.push_back(format("core count started, core crossing %lld in crossing %lld",
                                 (long long)(board + ORBIT_CROSSINGS * int64_t(std::llround(
                                     double(nominal - board) / ORBIT_CROSSINGS))),
                                 (long long)nominal));
        }
      }
      if (top->read_valid && !top->read_reset) {
        int64_t nominal  = crossing_at(now);
        int64_t board    = top->read_crossing;
        int64_t crossing = board + ORBIT_CROSSINGS * int64_t(std::llround(double(nominal - board) / ORBIT_CROSSINGS));
        if (std::llabs(crossing - nominal) > 2)
          misaligned_reads++;
        int64_t word_crossing = crossing - rtl_eb_offset;
        if (word_crossing >= first_crossing && word_crossing < end_crossing) {
          ReadSample &sample = reads[word_crossing - first_crossing];
          uint32_t current = top->read_current;
          std::array<uint16_t, LINE_LANES> words;
          for (int lane = 0; lane < LINE_LANES; lane++)
            words[lane] = top->read_word[lane];
          if (sample.reads && sample.word != words)
            sample.mixed = 1;
          sample.current |= current;
          sample.word    = words;
          sample.reads++;
        }
      }
    }

    // clocking notes
    if (top->count_valid != count_valid) {
      count_valid = top->count_valid;
      int64_t nominal = crossing_at(now);
      if (count_valid) {
        int64_t board    = top->count_crossing;
        int64_t crossing = board + ORBIT_CROSSINGS * int64_t(std::llround(double(nominal - board) / ORBIT_CROSSINGS));
        notes.push_back(format("count loaded, board crossing %lld in crossing %lld", (long long)crossing,
                               (long long)nominal));
      } else
        notes.push_back(format("count lost in crossing %lld", (long long)nominal));
    }
    for (int lane = 0; lane < LINE_LANES; lane++) {
      std::array<uint8_t, 3> now_counts = {top->parity_gray[lane], top->framing_gray[lane], top->losses_gray[lane]};
      if (now_counts != counts[lane]) {
        static const char *names[3] = {"parity", "framing", "lock loss"};
        for (int k = 0; k < 3; k++)
          if (now_counts[k] != counts[lane][k] && now_counts[k] && counter_notes++ < 40)
            notes.push_back(format("lane %d %s count changes in crossing %lld", lane, names[k],
                                   (long long)crossing_at(now)));
        counts[lane] = now_counts;
      }
    }
    if (top->sequence_state != sequence_state) {
      sequence_state = top->sequence_state;
      if (state_notes++ < 60)
        notes.push_back(format("clock sequence state %d in crossing %lld, retries right %d left %d", sequence_state,
                               (long long)crossing_at(now), top->right_retries, top->left_retries));
    }
    if (top->running != running) {
      running = top->running;
      notes.push_back(format("clock sequence %s in crossing %lld", running ? "running" : "stopped",
                             (long long)crossing_at(now)));
    }
    if (int stopped = edge_stopped_bits(*top); stopped >= 0)
      for (int side = 0; side < 2; side++) {
        auto &stops = edge_stops[side];
        bool  open  = !stops.empty() && stops.back().second == NEVER;
        if ((stopped >> side & 1) && !open)
          stops.push_back({now, NEVER});
        else if (!(stopped >> side & 1) && open)
          stops.back().second = now;
      }
  }
  context->time(uint64_t(end_fs));

  // counters, as the register bus would read them after the last crossing
  auto gray = [](unsigned value) {
    unsigned binary = 0;
    for (; value; value >>= 1)
      binary ^= value;
    return int(binary);
  };
  for (int lane = 0; lane < LINE_LANES; lane++) {
    parity[lane]  = gray(top->parity_gray[lane]);
    framing[lane] = gray(top->framing_gray[lane]);
    losses[lane]  = gray(top->losses_gray[lane]);
    if (lane < LINE_LANES - 1)
      bad_address[lane] = top->bad_address[lane];
  }
  for (int index = 0; index < 3; index++)
    command_counts[index] = top->command_counts[index];
  late_count = top->late_count;
  top->final();
}

// ----------------------------------------------------------------------
// Loopback
// ----------------------------------------------------------------------
// The output pins are written from the expected records instead of the
// RTL, so that the deserializer, framer, comparator and latency checks can
// be shown to pass on a correct stream and to fail on a corrupted one.
void Bench::loopback() {
  int64_t low  = NEVER, high = -1;
  for (auto *records : {&expect.trigger, &expect.readout})
    if (!records->empty()) {
      low  = std::min(low, records->begin()->first);
      high = std::max(high, records->rbegin()->first);
    }
  if (high < 0)
    return;
  int64_t from = WINDOW * (low + 1) + OUTPUT_LATENCY - WINDOW;
  int64_t to   = std::min(WINDOW * (high + 1) + OUTPUT_LATENCY + 2 * WINDOW, end_crossing);

  // faults land in framed slots of trigger lane 5
  int64_t flipped = -1, shifted = NEVER;
  if (const OutputFrame *frame = nth_framed(expect.trigger, 5, 50))
    flipped = frame->pass;
  std::vector<int64_t> framed;
  for (const auto &[pass, record] : expect.trigger)
    if ((record.mask >> 5) & 1)
      framed.push_back(pass);
  if (!framed.empty())
    shifted = WINDOW * (framed[framed.size() / 2] + 1) + OUTPUT_LATENCY;
  int64_t unframed = -1;
  for (const auto &[pass, record] : expect.trigger)
    if (unframed < 0 && pass >= low + 10 && !((record.mask >> 3) & 1))
      unframed = pass;

  for (int lane = 0; lane < OUTPUT_LANES; lane++) {
    bool trigger = lane < TRIGGER_LANES;
    int  column  = trigger ? lane : lane - TRIGGER_LANES;
    const auto &records = trigger ? expect.trigger : expect.readout;
    uint8_t level = 0;
    transitions[lane].push_back({0, 0});
    for (int64_t x = from; x < to; x++) {
      int64_t  pass     = (x - OUTPUT_LATENCY) / WINDOW - 1;
      int      position = int((x - OUTPUT_LATENCY) % WINDOW);
      uint16_t word     = UNFRAMED_IDLE;
      auto     record   = records.find(pass);
      if (record != records.end() && (record->second.mask >> column) & 1)
        word = line_word(WINDOW * pass + position, record->second.payloads[column * 8 + position]);
      if (options.fault == "idle-frame" && lane == 3 && pass == unframed)
        word = line_word(WINDOW * pass + position, IDLE_PAYLOAD);
      if (options.fault == "output-bit" && lane == 5 && pass == flipped && position == 2)
        word ^= 1u << 6;
      double start = window_end(pass) + (OUTPUT_LATENCY + position) * double(CROSSING_FS) + LOOPBACK_PATH_NS * 1e6;
      if (options.fault == "output-phase" && x >= shifted)
        start += BIT_FS;
      for (int b = 0; b < 14; b++) {
        uint8_t bit = (word >> (13 - b)) & 1;
        if (bit != level) {
          transitions[lane].push_back({std::llround(start + b * BIT_FS), bit});
          level = bit;
        }
      }
    }
  }
}

// ----------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------
void Bench::check_parse() {
  Check &check = add("parse");
  for (auto *errors : {&stim.errors, &expect.errors})
    for (const std::string &error : *errors) {
      check.verdict = "FAIL";
      check.details.push_back(error);
    }
  if (stim.name != expect.name || (!stim.name.empty() && options.case_dir.find(stim.name) == std::string::npos)) {
    check.verdict = "FAIL";
    check.details.push_back("case name differs between stim.txt, expected.txt and the folder");
  }
  check.summary = format("%zu stimulus crossings, %zu trigger, %zu readout, %zu lock, %zu counter records",
                         stim.words.size(), expect.trigger.size(), expect.readout.size(), expect.locks.size(),
                         expect.counters.size());
}

void Bench::check_constants() {
  Check &check = add("const");
  int eb_offset = simulated ? rtl_eb_offset : 4;
  std::map<std::string, int64_t> board = {{"OUTPUT_LATENCY", OUTPUT_LATENCY},
                                          {"FRAME_WRITE", FRAME_WRITE},
                                          {"EB_OFFSET", eb_offset},
                                          {"L1_LATENCY", L1_LATENCY},
                                          {"RELOCK_WAIT", stim.relock_wait}};
  for (const auto &[name, value] : board) {
    auto found = expect.constants.find(name);
    if (found == expect.constants.end()) {
      check.verdict = "FAIL";
      check.details.push_back(name + " missing");
    } else if (found->second != value) {
      check.verdict = "FAIL";
      check.details.push_back(format("%s %lld in expected.txt, %lld in the %s", name.c_str(),
                                     (long long)found->second, (long long)value,
                                     name == "EB_OFFSET" && simulated ? "RTL" :
                                     name == "RELOCK_WAIT"            ? "stimulus" : "specification"));
    }
  }
  for (const auto &[name, value] : expect.constants)
    if (!board.count(name)) {
      check.verdict = "FAIL";
      check.details.push_back(name + " is not a known constant");
    }
  if (simulated && rtl_relock != stim.relock_wait) {
    check.verdict = "FAIL";
    check.details.push_back(format("model built with RELOCK_WAIT %d, stimulus asks for %d", rtl_relock,
                                   stim.relock_wait));
  }
  check.summary = format("%zu constants", expect.constants.size());
}

void Bench::check_events() {
  Check &check = add("events");
  int driven = 0, undriven = 0;
  for (const StimEvent &event : stim.events) {
    if (event.kind == "CLOCK_STOP" || event.kind == "CLOCK_RETURN") {
      driven++;
      continue;
    }
    undriven++;
    check.verdict = "FAIL";
    if (event.kind == "ACCESS")
      check.details.push_back(format("crossing %lld ACCESS %s not made: the bench has no register bus driver",
                                     (long long)event.crossing, event.domain.c_str()));
    else
      check.details.push_back(format("crossing %lld %s %s not driven: domain resets are requested over the "
                                     "register bus, which the bench does not drive",
                                     (long long)event.crossing, event.kind.c_str(), event.domain.c_str()));
  }
  check.summary = format("%d driven, %d not driven", driven, undriven);
}

void Bench::check_frames(const char *name, const std::map<int64_t, OutputFrame> &records, int lane_base,
                         int lanes, std::vector<std::vector<double>> &latency, std::vector<LaneBits> &bits) {
  Check &check = add(name);
  int matched = 0, mismatched = 0, missing = 0, unreached = 0, held = 0;
  std::vector<std::pair<int64_t, int64_t>> outages;
  for (const StimEvent &event : stim.events)
    if (event.kind == "CLOCK_STOP")
      outages.push_back({time_of(event.crossing), NEVER});
    else if (event.kind == "CLOCK_RETURN" && !outages.empty() && outages.back().second == NEVER)
      outages.back().second = time_of(event.crossing);
  auto in_stop = [&](int lane, const FoundFrame &frame) {
    int side = lane < TRIGGER_LANES ? lane >= 4 : lane - TRIGGER_LANES >= 2;
    for (const auto *stops : {&edge_stops[side], &outages})
      for (const auto &[first, last] : *stops)
        if (frame.time < double(last) + STOP_SETTLE_FS && frame.time + 8 * 14 * BIT_FS > double(first))
          return true;
    return false;
  };
  for (const auto &[pass, record] : records) {
    double nominal = slot_nominal(pass);
    if (nominal + WINDOW * double(CROSSING_FS) > double(end_fs)) {
      unreached++;
      continue;
    }
    int status = 0;
    for (int column = 0; column < lanes; column++) {
      int        lane   = lane_base + column;
      bool       framed = (record.mask >> column) & 1;
      FoundFrame frame;
      bool       found  = find_frame(bits[lane], nominal, frame);
      if (found && in_stop(lane, frame)) {
        found = false;
        held++;
      }
      std::string problem;
      if (framed && !found)
        problem = "no frame";
      else if (!framed && found)
        problem = format("frame on a lane that must not frame, window number %d, %+.1f ns from the slot, "
                         "payloads %03x %03x", frame.number, (frame.time - nominal) / 1e6, frame.payloads[0],
                         frame.payloads[1]);
      else if (framed) {
        if (frame.number != int(pass % 8))
          problem = format("window number %d", frame.number);
        else
          latency[lane].push_back(frame.time - window_end(pass));
        for (int k = 0; k < 8 && problem.empty(); k++)
          if (frame.payloads[k] != record.payloads[column * 8 + k])
            problem = format("crossing %d payload %03x, expected %03x", k, frame.payloads[k],
                             record.payloads[column * 8 + k]);
      }
      if (problem.empty())
        continue;
      if (status == 0 && check.details.size() < size_t(options.details))
        check.details.push_back(format("pass %lld lane %d: %s (expected.txt line %d)", (long long)pass, column,
                                       problem.c_str(), record.line));
      status = std::max(status, framed && !found ? 2 : 1);
    }
    if (status == 0)
      matched++;
    else if (status == 1)
      mismatched++;
    else
      missing++;
  }
  if (matched != int(records.size()))
    check.verdict = "FAIL";
  if (records.empty()) {
    check.verdict = "FAIL";
    check.details.push_back("no records");
  }
  check.summary = format("%zu records: %d matched, %d mismatched, %d without frame, %d not reached, "
                         "%d frames in edge clock stops", records.size(), matched, mismatched, missing, unreached, held);
}

void Bench::check_latency(const std::vector<std::vector<double>> &latency) {
  Check &check = add("latency");
  double lowest = 1e30, highest = -1e30;
  size_t samples = 0;
  for (int lane = 0; lane < OUTPUT_LANES; lane++) {
    if (latency[lane].empty())
      continue;
    auto [low, high] = std::minmax_element(latency[lane].begin(), latency[lane].end());
    lowest  = std::min(lowest, *low);
    highest = std::max(highest, *high);
    samples += latency[lane].size();
    double spread_ps = (*high - *low) / 1e3;
    if (spread_ps > LATENCY_SPREAD_PS) {
      check.verdict = "FAIL";
      check.details.push_back(format("output lane %d: latency moves by %.1f ps (%.3f to %.3f ns)", lane, spread_ps,
                                     *low / 1e6, *high / 1e6));
    }
  }
  double low_limit  = OUTPUT_LATENCY * double(CROSSING_FS) + PATH_MIN_NS * 1e6;
  double high_limit = OUTPUT_LATENCY * double(CROSSING_FS) + PATH_MAX_NS * 1e6;
  if (samples && (lowest < low_limit || highest > high_limit)) {
    check.verdict = "FAIL";
    check.details.push_back(format("latency %.3f to %.3f ns, section 10 allows %.0f to %.0f ns", lowest / 1e6,
                                   highest / 1e6, low_limit / 1e6, high_limit / 1e6));
  }
  int64_t due = 0;
  for (const auto &[pass, record] : expect.trigger)
    if ((record.mask & 1) && slot_nominal(pass) + WINDOW * double(CROSSING_FS) <= double(end_fs))
      due++;
  if (int64_t(latency[0].size()) != due || due == 0) {
    check.verdict = "FAIL";
    check.details.push_back(format("trigger lane 0 framed in %lld slots, latency measured in %zu", (long long)due,
                                   latency[0].size()));
  }
  if (samples)
    check.summary = format("%zu frames, trigger lane 0 %zu, %.3f to %.3f ns", samples, latency[0].size(),
                           lowest / 1e6, highest / 1e6);
  else
    check.summary = "not measured";
}

void Bench::check_locks() {
  Check &lock     = add("lock");
  Check &delivery = add("delivery");
  if (!simulated) {
    lock.verdict = delivery.verdict = "SKIP";
    lock.summary = delivery.summary = "loopback run";
    return;
  }

  auto expected_lock = [&](int lane, int64_t window) {
    for (const LockRecord &record : expect.locks)
      if (record.lane == lane && window >= record.first && window <= record.last)
        return true;
    return false;
  };
  auto sample = [&](int64_t crossing) -> const ReadSample * {
    if (crossing < first_crossing || crossing >= end_crossing || !stim.covers(crossing))
      return nullptr;
    const ReadSample &read = reads[crossing - first_crossing];
    return read.reads ? &read : nullptr;
  };

  // windows whose eight words were all read by a running core
  int64_t first_window = stim.first / WINDOW, last_window = stim.stop / WINDOW - 1;
  std::vector<uint8_t> observed(size_t(last_window - first_window + 1), 0);
  int64_t observed_count = 0;
  for (int64_t window = first_window; window <= last_window; window++) {
    bool all = true;
    for (int position = 0; position < WINDOW; position++)
      all = all && sample(window * WINDOW + position) != nullptr;
    observed[window - first_window] = all;
    observed_count += all;
  }

  // lock records against the windows delivered
  int lock_mismatches = 0;
  for (int lane = 0; lane < LINE_LANES; lane++) {
    bool listed = false;
    for (const LockRecord &record : expect.locks)
      listed = listed || record.lane == lane;
    if (lane == COMMAND_LANE && !listed)
      continue;
    int64_t run_start = -1;
    bool    run_delivered = false;
    auto flush = [&](int64_t window) {
      if (run_start >= 0 && lock_mismatches++ < options.details)
        lock.details.push_back(format("lane %d windows %lld to %lld: %s", lane, (long long)run_start,
                                      (long long)(window - 1), run_delivered ? "delivered, not expected"
                                                                             : "expected, not delivered"));
      run_start = -1;
    };
    for (int64_t window = first_window; window <= last_window; window++) {
      if (!observed[window - first_window]) {
        flush(window);
        continue;
      }
      bool delivered = false;
      for (int position = 0; position < WINDOW; position++)
        delivered = delivered || ((sample(window * WINDOW + position)->current >> lane) & 1);
      if (delivered == expected_lock(lane, window)) {
        flush(window);
        continue;
      }
      if (run_start >= 0 && run_delivered != delivered)
        flush(window);
      if (run_start < 0) {
        run_start     = window;
        run_delivered = delivered;
      }
    }
    flush(last_window + 1);
  }
  int unobserved_records = 0;
  for (const LockRecord &record : expect.locks) {
    bool seen = false;
    for (int64_t window = std::max(record.first, first_window); window <= std::min(record.last, last_window); window++)
      seen = seen || observed[window - first_window];
    if (!seen) {
      unobserved_records++;
      lock.details.push_back(format("lock record of lane %d, windows %lld to %lld, never observed (line %d)",
                                    record.lane, (long long)record.first, (long long)record.last, record.line));
    }
  }
  if (lock_mismatches || unobserved_records || observed_count == 0)
    lock.verdict = "FAIL";
  lock.summary = format("%zu records over %lld observed windows: %d mismatched runs, %d records never observed",
                        expect.locks.size(), (long long)observed_count, lock_mismatches, unobserved_records);

  // every word the core read against the stimulus
  // A hit counts as seen when the core read it unchanged. Hits of windows
  // that the core did not read count in and not seen, so a lost pass shows,
  // but a hit whose read falls in a clock outage is not counted at all.
  auto clock_present = [&](int64_t crossing) {
    bool on = true;
    for (const StimEvent &event : stim.events)
      if (event.crossing <= crossing && (event.kind == "CLOCK_STOP" || event.kind == "CLOCK_RETURN"))
        on = event.kind == "CLOCK_RETURN";
    return on;
  };
  int64_t compared = 0, wrong = 0, mixed = 0;
  for (int64_t crossing = stim.first; crossing < stim.stop; crossing++) {
    const ReadSample *read      = sample(crossing);
    bool              read_here = read && observed[crossing / WINDOW - first_window];
    if (read_here)
      mixed += read->mixed;
    for (int lane = 0; lane < INPUT_LANES; lane++) {
      uint16_t line  = stim.word(crossing, lane);
      uint16_t want  = expected_lock(lane, crossing / WINDOW) && even_parity(line) ? payload_of(line) : IDLE_PAYLOAD;
      bool     right = read_here && !read->mixed && read->word[lane] == want;
      if ((want & HIT_VALID) && clock_present(crossing + rtl_eb_offset)) {
        hits_in++;
        hits_seen += right;
      }
      if (!read_here)
        continue;
      compared++;
      if (!right && wrong++ < options.details)
        delivery.details.push_back(format("lane %d crossing %lld: core read %03x, expected %03x", lane,
                                          (long long)crossing, read->word[lane], want));
    }
  }
  if (wrong || compared == 0)
    delivery.verdict = "FAIL";
  if (misaligned_reads) {
    delivery.verdict = "FAIL";
    delivery.details.push_back(format("%lld core reads more than two crossings off the stimulus time base",
                                      (long long)misaligned_reads));
  }
  delivery.summary = format("%lld words compared, %lld wrong, %lld crossings read twice with different words",
                            (long long)compared, (long long)wrong, (long long)mixed);
}

void Bench::check_counters() {
  Check &check = add("counters");
  if (!simulated) {
    check.verdict = "SKIP";
    check.summary = "loopback run";
    return;
  }
  int matched = 0;
  for (const CounterRecord &record : expect.counters) {
    int lane = record.lane;
    if (parity[lane] != record.parity || framing[lane] != record.framing || losses[lane] != record.losses
        || bad_address[lane] != record.bad_address) {
      check.verdict = "FAIL";
      if (check.details.size() < size_t(options.details))
        check.details.push_back(format("lane %d: parity %d framing %d losses %d bad address %d, expected %d %d %d %d "
                                       "(line %d)", lane, parity[lane], framing[lane], losses[lane], bad_address[lane],
                                       record.parity, record.framing, record.losses, record.bad_address, record.line));
    } else
      matched++;
  }
  if (expect.counters.size() != LINE_LANES) {
    check.verdict = "FAIL";
    check.details.push_back(format("%zu lane records, expected %d", expect.counters.size(), LINE_LANES));
  }
  if (expect.command_counters.size() != 1) {
    check.verdict = "FAIL";
    check.details.push_back(format("%zu fast-command records, expected 1", expect.command_counters.size()));
  } else if (expect.command_counters[0] != command_counts) {
    check.verdict = "FAIL";
    check.details.push_back(format("fast commands: bc0_mismatch %d resync %d train %d, expected %d %d %d",
                                   command_counts[0], command_counts[1], command_counts[2],
                                   expect.command_counters[0][0], expect.command_counters[0][1],
                                   expect.command_counters[0][2]));
  }
  check.summary = format("%zu lane records: %d match, fast commands %s (probes of the counters)",
                         expect.counters.size(), matched,
                         expect.command_counters.size() == 1 && expect.command_counters[0] == command_counts
                             ? "match" : "differ");
}

void Bench::check_accesses() {
  Check &check = add("access");
  if (!expect.accesses.empty()) {
    check.verdict = "FAIL";
    check.details.push_back("no access made, the bench has no register bus driver");
  }
  check.summary = format("%zu records", expect.accesses.size());
}

void Bench::check_run() {
  Check &check = add("run");
  int64_t last = -1;
  for (auto *records : {&expect.trigger, &expect.readout})
    for (const auto &[pass, record] : *records)
      if (slot_nominal(pass) + WINDOW * double(CROSSING_FS) > double(end_fs))
        last = std::max(last, pass);
  if (last >= 0) {
    check.verdict = "FAIL";
    check.details.push_back(format("run ended in crossing %lld, before the slots of passes up to %lld",
                                   (long long)end_crossing, (long long)last));
  }
  if (end_crossing < stim.stop) {
    check.verdict = "FAIL";
    check.details.push_back(format("stimulus crossings %lld to %lld not driven", (long long)end_crossing,
                                   (long long)stim.stop - 1));
  }
  check.summary = format("crossings %lld to %lld, pre-roll %lld", (long long)first_crossing,
                         (long long)end_crossing - 1, (long long)options.preroll);
}

void Bench::analyse() {
  check_parse();
  check_constants();
  check_events();

  std::vector<LaneBits> bits;
  for (int lane = 0; lane < OUTPUT_LANES; lane++)
    bits.push_back(decode_bits(transitions[lane], end_fs));
  std::vector<std::vector<double>> latency(OUTPUT_LANES);
  if (options.bits_lane >= 0) {
    const LaneBits &lane = bits[options.bits_lane];
    std::string      row;
    int64_t          row_crossing = 0;
    double           row_time     = 0.0;
    for (size_t k = 0; k <= lane.bit.size(); k++) {
      int64_t crossing = k < lane.bit.size() ? crossing_at(int64_t(lane.time[k])) : NEVER;
      if (crossing != row_crossing && !row.empty()) {
        std::printf("bits %d %lld %.3f %s\n", options.bits_lane, (long long)row_crossing, row_time / 1e6,
                    row.c_str());
        row.clear();
      }
      if (k == lane.bit.size() || crossing < options.bits_first || crossing >= options.bits_last)
        continue;
      if (row.empty()) {
        row_crossing = crossing;
        row_time     = lane.time[k];
      }
      row += char('0' + lane.bit[k]);
    }
  }
  check_frames("trigger", expect.trigger, 0, TRIGGER_LANES, latency, bits);
  check_frames("readout", expect.readout, TRIGGER_LANES, READOUT_LANES, latency, bits);
  check_latency(latency);

  check_locks();
  check_counters();
  check_accesses();
  check_run();
}

bool Bench::report() const {
  for (const std::string &note : notes)
    std::printf("note %s\n", note.c_str());
  bool pass = true;
  for (const Check &check : checks) {
    std::printf("check %-9s %s  %s\n", check.name.c_str(), check.verdict.c_str(), check.summary.c_str());
    for (const std::string &detail : check.details)
      std::printf("    %s\n", detail.c_str());
    pass = pass && check.verdict == "PASS";
  }
  if (simulated)
    std::printf("hits in %lld, hits seen %lld\n", (long long)hits_in, (long long)hits_seen);
  std::printf("case %s %s\n", stim.name.empty() ? options.case_dir.c_str() : stim.name.c_str(),
              pass ? "PASS" : "FAIL");
  return pass;
}

// ----------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  if (!parse_options(argc, argv, bench.options)) {
    usage();
    return 2;
  }

  if (!bench.setup()) {
    bench.analyse();
    bench.report();
    return 1;
  }
  Expected clean = bench.expect;
  bench.apply_record_faults();
  if (bench.options.loopback) {
    std::swap(bench.expect, clean);
    bench.loopback();
    std::swap(bench.expect, clean);
  } else
    bench.simulate();
  bench.analyse();
  return bench.report() ? 0 : 1;
}
