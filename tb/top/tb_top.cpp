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

template <typename T, typename = void> struct HasQuietCycles : std::false_type {};
template <typename T>
struct HasQuietCycles<T, std::void_t<decltype(std::declval<T &>().quiet_cycles)>> : std::true_type {};

template <typename Model> static int64_t quiet_cycles_of(Model &top) {
  if constexpr (HasQuietCycles<Model>::value)
    return int64_t(top.quiet_cycles);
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
               "                        counter-record|input-bit|const|parse|idle-frame|reply-word|reply-lost|\n"
               "                        reset-late|read-value]\n");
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
                                 "lock-record", "counter-record", "input-bit", "const", "parse", "idle-frame",
                                 "reply-word", "reply-lost", "reset-late", "read-value"};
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
// Register transport frames
// ----------------------------------------------------------------------
constexpr int      SECTOR                 = 5;
constexpr uint32_t HOST_SESSION           = 0x5E551001;
constexpr uint32_t IDENTITY_VALUE         = 0x54534631;
constexpr uint8_t  OPCODE_OPEN            = 0x01;
constexpr uint8_t  OPCODE_READ            = 0x02;
constexpr uint8_t  OPCODE_WRITE           = 0x03;
constexpr uint8_t  STATUS_OK              = 0;
constexpr uint8_t  STATUS_RESET           = 5;
constexpr uint8_t  STATUS_NOCLOCK         = 6;
constexpr uint32_t ADDRESS_IDENTITY       = 0x000;
constexpr uint32_t ADDRESS_RESET_HOLD     = 0x040;
constexpr uint32_t ADDRESS_ETH_RESET      = 0x042;
constexpr uint32_t ADDRESS_OUTPUT_LATENCY = 0x340;
constexpr uint32_t ADDRESS_BOARD_PORT     = 0x093;
constexpr uint16_t HOST_PORT              = 40000;
constexpr uint16_t BOARD_PORT             = 50000;
constexpr size_t   REPLY_LINE_BYTES       = 8 + 70;

static const uint8_t HOST_MAC[6]  = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
static const uint8_t BOARD_MAC[6] = {0x02, 0x54, 0x53, 0x46, 0x00, SECTOR};
static const uint8_t HOST_IP[4]   = {10, 0, 0, 1};
static const uint8_t BOARD_IP[4]  = {10, 0, 0, 64 + SECTOR};

// Bus timing. Pins change 2 ns before the clock edge that samples them.
// The two latencies from the start of execute were measured on the RTL,
// and the landing of every reset checks them again.
constexpr int64_t RXC_PERIOD_FS   = 2 * RXC_HALF_FS;
constexpr int64_t LOCAL_FS        = 8'000'000;
constexpr int64_t PIN_SETUP_FS    = 2'000'000;
constexpr int64_t FRAME_GAP_FS    = 12 * RXC_PERIOD_FS;
constexpr int64_t OPEN_DELAY_FS   = 1'000'000'000;
constexpr int64_t NEXT_DELAY_FS   = 200'000'000;
constexpr int64_t PLAN_AHEAD_FS   = 6'000'000'000;
constexpr int64_t BUS_SPACING     = 36;
constexpr int64_t REPLY_WAIT_FS   = 5'000'000'000;
constexpr int64_t HOLD_EFFECT_FS  = 6 * LOCAL_FS;
constexpr int64_t ETH_EFFECT_FS   = 152 * LOCAL_FS;
constexpr int64_t ETH_RESET_FS    = 1024 * LOCAL_FS;
constexpr double  CORE_CYCLE_FS   = CROSSING_FS / 2.0;
constexpr double  GEAR_CYCLE_FS   = CROSSING_FS / 3.5;

using Payload = std::array<uint32_t, 6>;

static void put16(std::vector<uint8_t> &line, uint32_t value) {
  line.push_back(uint8_t(value >> 8));
  line.push_back(uint8_t(value));
}

static void put32(std::vector<uint8_t> &line, uint32_t value) {
  put16(line, value >> 16);
  put16(line, value & 0xFFFF);
}

static uint32_t get32(const std::vector<uint8_t> &line, size_t at) {
  return uint32_t(line[at]) << 24 | uint32_t(line[at + 1]) << 16 | uint32_t(line[at + 2]) << 8 | line[at + 3];
}

static uint32_t crc32(const std::vector<uint8_t> &data, size_t from, size_t to) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t k = from; k < to; k++) {
    crc ^= data[k];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

static uint16_t internet_sum(const std::vector<uint8_t> &data, size_t from, size_t to, uint32_t total = 0) {
  for (size_t k = from; k < to; k += 2)
    total += uint32_t(data[k]) << 8 | (k + 1 < to ? data[k + 1] : 0);
  while (total >> 16)
    total = (total & 0xFFFF) + (total >> 16);
  return uint16_t(total);
}

static Payload request_words(uint8_t opcode, uint16_t sequence, uint32_t board, uint32_t address, uint32_t data) {
  return {uint32_t(1) << 24 | uint32_t(opcode) << 16 | sequence, HOST_SESSION, board, address, data, 0};
}

static Payload reply_words(const Payload &request, uint32_t board, uint32_t data, uint8_t status) {
  return {request[0] | 0x00800000, request[1], board, request[3], data, uint32_t(status) << 24};
}

// Preamble, Ethernet, IPv4 and UDP headers, the request and the FCS
static std::vector<uint8_t> request_line(const Payload &words) {
  std::vector<uint8_t> line(7, 0x55);
  line.push_back(0xD5);
  size_t frame = line.size();
  line.insert(line.end(), BOARD_MAC, BOARD_MAC + 6);
  line.insert(line.end(), HOST_MAC, HOST_MAC + 6);
  put16(line, 0x0800);

  size_t ip = line.size();
  for (uint32_t field : {0x4500u, 52u, 0x1234u, 0x4000u, 0x4011u, 0u})
    put16(line, field);
  line.insert(line.end(), HOST_IP, HOST_IP + 4);
  line.insert(line.end(), BOARD_IP, BOARD_IP + 4);
  uint16_t ip_sum = uint16_t(~internet_sum(line, ip, ip + 20));
  line[ip + 10] = uint8_t(ip_sum >> 8);
  line[ip + 11] = uint8_t(ip_sum);

  size_t udp = line.size();
  for (uint32_t field : {uint32_t(HOST_PORT), uint32_t(BOARD_PORT), 32u, 0u})
    put16(line, field);
  for (uint32_t word : words)
    put32(line, word);
  uint32_t pseudo = internet_sum(line, ip + 12, ip + 20) + 17u + 32u;
  uint16_t udp_sum = uint16_t(~internet_sum(line, udp, line.size(), pseudo));
  if (udp_sum == 0)
    udp_sum = 0xFFFF;
  line[udp + 6] = uint8_t(udp_sum >> 8);
  line[udp + 7] = uint8_t(udp_sum);

  uint32_t fcs = crc32(line, frame, line.size());
  for (int k = 0; k < 4; k++)
    line.push_back(uint8_t(fcs >> (8 * k)));
  return line;
}

// The payload of a reply frame seen at the pins, or the first fault of
// its framing, addresses or checksums.
static std::string decode_reply(const std::vector<uint8_t> &line, Payload &words) {
  if (line.size() < 8 || std::count(line.begin(), line.begin() + 7, 0x55) != 7 || line[7] != 0xD5)
    return "no preamble";
  if (line.size() != REPLY_LINE_BYTES)
    return format("frame of %zu bytes, a reply has 70", line.size() - 8);
  size_t frame = 8;
  uint32_t fcs = crc32(line, frame, line.size() - 4);
  for (int k = 0; k < 4; k++)
    if (line[line.size() - 4 + k] != uint8_t(fcs >> (8 * k)))
      return "bad FCS";
  if (!std::equal(HOST_MAC, HOST_MAC + 6, line.begin() + frame) ||
      !std::equal(BOARD_MAC, BOARD_MAC + 6, line.begin() + frame + 6))
    return "wrong MAC address";
  if (line[frame + 12] != 0x08 || line[frame + 13] != 0x00)
    return "not IPv4";
  size_t ip = frame + 14;
  if (line[ip] != 0x45 || line[ip + 2] != 0 || line[ip + 3] != 52 || line[ip + 9] != 17)
    return "wrong IPv4 header";
  if (internet_sum(line, ip, ip + 20) != 0xFFFF)
    return "bad IPv4 checksum";
  if (!std::equal(BOARD_IP, BOARD_IP + 4, line.begin() + ip + 12) ||
      !std::equal(HOST_IP, HOST_IP + 4, line.begin() + ip + 16))
    return "wrong IPv4 address";
  size_t udp = ip + 20;
  if ((line[udp] << 8 | line[udp + 1]) != BOARD_PORT || (line[udp + 2] << 8 | line[udp + 3]) != HOST_PORT ||
      (line[udp + 4] << 8 | line[udp + 5]) != 32)
    return "wrong UDP header";
  uint32_t pseudo = internet_sum(line, ip + 12, ip + 20) + 17u + 32u;
  if ((line[udp + 6] == 0 && line[udp + 7] == 0) || internet_sum(line, udp, udp + 32, pseudo) != 0xFFFF)
    return "bad UDP checksum";
  for (int k = 0; k < 6; k++)
    words[k] = get32(line, udp + 8 + 4 * k);
  return "";
}

// ----------------------------------------------------------------------
// Register bus operations
// ----------------------------------------------------------------------
// How the start of a request frame is chosen: after the quiet time, after
// the previous reply, so that execute or its effect falls in a time window,
// or in the first receive cycle after eth_rx leaves its reset.
enum class Timing { AfterQuiet, AfterReply, Execute, Effect, Frame, EthRelease };

struct BusOp {
  std::string label;
  Timing      timing      = Timing::Execute;
  int64_t     crossing    = -1;
  int         line        = 0;
  std::string domain;
  bool        record      = false;
  bool        given       = false;
  int         effect      = -1;
  uint8_t     opcode      = OPCODE_READ;
  uint32_t    address     = 0;
  uint32_t    data        = 0;
  bool        executes    = true;
  bool        replies     = true;
  uint8_t     status      = STATUS_OK;
  uint32_t    reply_data  = 0;

  Payload     request{};
  Payload     expected{};
  int64_t     start       = -1;
  int64_t     end         = -1;
  int64_t     executed    = -1;
  int64_t     replied     = -1;
  bool        asserts     = false;
  bool        armed       = false;
  bool        skipped     = false;
  std::vector<std::string> problems;
};

// Reset edges as the domain's own clock samples them, core, gear left and
// gear right, and the edges of the reset controller's outputs.
struct ResetEdge {
  int64_t time;
  int64_t crossing;
  int     phase;
  bool    asserted;
};

template <typename T, typename = void> struct HasBusProbes : std::false_type {};
template <typename T>
struct HasBusProbes<T, std::void_t<decltype(std::declval<T &>().access_starts)>> : std::true_type {};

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

  // register bus
  std::vector<BusOp>        bus;
  std::vector<std::string>  bus_notes;
  bool    bus_probes     = false;
  bool    quiet_seen     = false;
  int64_t rtl_quiet      = -1;
  int64_t quiet_end      = -1;
  int64_t execute_lead   = -1;
  uint32_t session_board = 0;
  uint16_t next_sequence = 0;
  size_t  bus_next       = 0;
  int64_t wire_free      = 0;
  int64_t pin_time       = NEVER;
  size_t  pin_nibble     = 0;
  std::vector<uint8_t> wire;
  std::vector<uint8_t> tx_line;
  bool    tx_active      = false;
  bool    tx_enable      = false;
  uint8_t tx_low         = 0;
  uint8_t txc_level      = 0;
  int     replies_taken  = 0;
  uint32_t core_samples_seen = 0;
  int64_t last_core_edge = -1;
  std::array<uint16_t, 2> gear_samples_seen{};
  std::array<int64_t, 2>  last_gear_edge{{-1, -1}};
  std::array<int64_t, 2>  last_gear_crossing{{-1, -1}};
  std::array<int, 3>      reset_seen{{-1, -1, -1}};
  uint16_t access_starts_seen = 0;
  uint8_t  raw_seen     = 0;
  uint8_t  eth_seen     = 0;
  int64_t  core_offset  = NEVER;
  std::array<std::array<int64_t, 2>, 2> gear_offset{{{NEVER, NEVER}, {NEVER, NEVER}}};
  std::array<std::vector<ResetEdge>, 3>                 domain_edges;
  std::array<std::vector<std::pair<int64_t, bool>>, 3>  raw_edges;
  std::vector<std::pair<int64_t, bool>>                 eth_edges;
  std::array<std::vector<ResetEdge>, 2>                 read_clears;
  std::array<int, 2>                                    side_current{{-1, -1}};

  bool    in_outage(int64_t crossing) const;
  int64_t next_rising(int64_t time) const {
    int64_t count = (time - RXC_PHASE_FS + RXC_PERIOD_FS - 1) / RXC_PERIOD_FS;
    return RXC_PHASE_FS + std::max<int64_t>(count, 0) * RXC_PERIOD_FS;
  }
  int64_t absolute_crossing(int64_t value, int64_t time) const {
    int64_t nominal = crossing_at(time);
    return value + ORBIT_CROSSINGS * int64_t(std::llround(double(nominal - value) / ORBIT_CROSSINGS));
  }
  void plan_bus();
  void note_bus_timing();
  void schedule_bus(int64_t now);
  bool land(BusOp &op, int64_t now);
  void start_frame(BusOp &op, int64_t start);
  void take_execute(int64_t now);
  void take_reply(int64_t now);
  void take_eth_edge(int64_t now, bool asserted);
  template <typename Model> void drive_bus(Model &top, int64_t now);
  template <typename Model> void observe_bus(Model &top, int64_t now);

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
  plan_bus();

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
// Register bus plan
// ----------------------------------------------------------------------
// Every run opens a session when the quiet time ends and reads IDENTITY,
// which gives the time from the first nibble of a frame to the start of
// execute. Each domain reset of the stimulus becomes a write of
// RESET_HOLD or ETH_RESET, each ACCESS a read of a register of its domain
// whose value is known at that time, and each READ or WRITE that access,
// with the reply data of its A record.
bool Bench::in_outage(int64_t crossing) const {
  bool out = false;
  for (const StimEvent &event : stim.events)
    if (event.crossing <= crossing && (event.kind == "CLOCK_STOP" || event.kind == "CLOCK_RETURN"))
      out = event.kind == "CLOCK_STOP";
  return out;
}

void Bench::plan_bus() {
  BusOp open;
  open.label      = "OPEN";
  open.timing     = Timing::AfterQuiet;
  open.opcode     = OPCODE_OPEN;
  open.executes   = false;
  open.reply_data = IDENTITY_VALUE;
  bus.push_back(open);

  BusOp identity;
  identity.label      = "IDENTITY read";
  identity.timing     = Timing::AfterReply;
  identity.address    = ADDRESS_IDENTITY;
  identity.reply_data = IDENTITY_VALUE;
  if (options.fault == "reply-word") {
    identity.reply_data ^= 0x100;
    notes.push_back("fault: expected data of the IDENTITY read changed");
  }
  bus.push_back(identity);

  // Gear registers are read just after a reset of their side, which has
  // cleared the parity count, while the lanes still train.
  static const std::map<std::string, int>      hold_bit = {{"core", 0}, {"gear_left", 1}, {"gear_right", 2}};
  static const std::map<std::string, uint32_t> register_of = {
      {"local", ADDRESS_IDENTITY}, {"eth_rx", ADDRESS_IDENTITY}, {"core", ADDRESS_OUTPUT_LATENCY},
      {"gear_left", 0x104}, {"gear_right", 0x1C4}};
  static const std::map<std::string, uint32_t> value_of = {
      {"local", IDENTITY_VALUE}, {"eth_rx", IDENTITY_VALUE}, {"core", uint32_t(OUTPUT_LATENCY)},
      {"gear_left", 0}, {"gear_right", 0}};

  unsigned hold = 0;
  std::vector<BusOp> planned;
  for (const StimEvent &event : stim.events) {
    BusOp op;
    op.crossing = event.crossing;
    op.line     = event.line;
    op.domain   = event.domain;
    if (event.kind == "RESET_ASSERT" || event.kind == "RESET_RELEASE") {
      op.asserts = event.kind == "RESET_ASSERT";
      op.timing  = Timing::Effect;
      op.opcode  = OPCODE_WRITE;
      auto bit   = hold_bit.find(event.domain);
      if (bit != hold_bit.end()) {
        hold       = op.asserts ? hold | 1u << bit->second : hold & ~(1u << bit->second);
        op.label   = format("RESET_HOLD %x write", hold);
        op.address = ADDRESS_RESET_HOLD;
        op.data    = hold;
        op.effect  = bit->second;
      } else if (event.domain == "eth_rx" && op.asserts) {
        op.label   = "ETH_RESET write";
        op.address = ADDRESS_ETH_RESET;
        op.data    = 1;
        op.effect  = 3;
      } else
        continue;
      planned.push_back(op);
    } else if (event.kind == "ACCESS" || event.kind == "READ" || event.kind == "WRITE") {
      const AccessRecord *record = nullptr;
      for (const AccessRecord &candidate : expect.accesses)
        if (candidate.crossing == event.crossing && candidate.domain == event.domain)
          record = &candidate;
      bool ok       = record && record->outcome == "OK";
      op.given      = event.kind != "ACCESS";
      op.record     = true;
      op.label      = event.domain + " access";
      op.address    = register_of.at(event.domain);
      op.line       = record ? record->line : event.line;
      op.reply_data = ok ? value_of.at(event.domain) : 0;
      op.status     = ok ? STATUS_OK : in_outage(event.crossing) ? STATUS_NOCLOCK : STATUS_RESET;
      op.timing     = Timing::Execute;
      if (op.given) {
        op.label      = format("%s %03llx %s", event.domain.c_str(), (long long)event.address,
                               event.kind == "READ" ? "read" : "write");
        op.address    = uint32_t(event.address);
        op.opcode     = event.kind == "READ" ? OPCODE_READ : OPCODE_WRITE;
        op.data       = event.kind == "WRITE" ? uint32_t(event.data) : 0;
        op.reply_data = record && record->data >= 0 ? uint32_t(record->data) : 0;
      }
      if (!record) {
        op.skipped = true;
        op.problems.push_back("not sent, expected.txt has no A record for it");
      } else if (op.given && record->data < 0) {
        op.skipped = true;
        op.problems.push_back("not sent, its A record has no reply data");
      }
      // A request that eth_rx must drop reads BOARD_PORT, so that a reply to
      // it cannot pass for that of the next request, which reuses its
      // sequence number.
      if (event.domain == "eth_rx") {
        op.executes = op.replies = ok;
        op.address  = ok ? ADDRESS_IDENTITY : ADDRESS_BOARD_PORT;
        op.timing   = ok ? Timing::Execute : Timing::Frame;
        for (const StimEvent &release : stim.events)
          if (ok && release.kind == "RESET_RELEASE" && release.domain == "eth_rx" && release.crossing == event.crossing)
            op.timing = Timing::EthRelease;
      }
      planned.push_back(op);
    }
  }
  std::stable_sort(planned.begin(), planned.end(), [](const BusOp &a, const BusOp &b) {
    return a.crossing != b.crossing ? a.crossing < b.crossing : !a.record && b.record;
  });
  if (options.fault == "read-value")
    for (auto op = planned.rbegin(); op != planned.rend(); ++op)
      if (op->given && op->opcode == OPCODE_READ && op->status == STATUS_OK) {
        op->reply_data ^= 1;
        notes.push_back(format("fault: expected data of the %s of crossing %lld changed", op->label.c_str(),
                               (long long)op->crossing));
        break;
      }
  if (options.fault == "reset-late")
    for (BusOp &op : planned)
      if (op.effect >= 0 && op.effect < 3) {
        op.crossing++;
        notes.push_back(format("fault: %s aimed at crossing %lld", op.label.c_str(), (long long)op.crossing));
        break;
      }
  bus.insert(bus.end(), planned.begin(), planned.end());
}

// ----------------------------------------------------------------------
// Register bus timing
// ----------------------------------------------------------------------
// Requests go out one frame after the other in plan order. Each frame
// starts on a receive clock edge chosen so that execute, or the reset it
// causes, falls inside the window that its crossing allows, nearest the
// preferred point.
void Bench::schedule_bus(int64_t now) {
  while (pin_time == NEVER && bus_next < bus.size()) {
    BusOp &op = bus[bus_next];
    if (op.skipped || op.start >= 0) {
      bus_next++;
      continue;
    }
    if (op.timing == Timing::AfterQuiet) {
      if (quiet_end >= 0)
        start_frame(op, next_rising(std::max(quiet_end + OPEN_DELAY_FS, wire_free)));
      return;
    }
    if (op.timing == Timing::AfterReply) {
      const BusOp &before = bus[bus_next - 1];
      if (before.replied >= 0)
        start_frame(op, next_rising(std::max(before.replied + NEXT_DELAY_FS, wire_free)));
      else if (before.skipped || (before.end >= 0 && now > before.end + REPLY_WAIT_FS)) {
        op.skipped = true;
        op.problems.push_back("not sent, the OPEN got no reply");
        continue;
      }
      return;
    }
    if (now < time_of(op.crossing) - PLAN_AHEAD_FS)
      return;
    if (execute_lead < 0) {
      op.skipped = true;
      op.problems.push_back("not sent, no execute time was measured before it was due");
      continue;
    }
    if (op.timing == Timing::EthRelease) {
      op.armed = true;
      if (now < time_of(op.crossing + 2 * BUS_SPACING))
        return;
      op.armed   = false;
      op.skipped = true;
      op.problems.push_back("not sent, eth_rx did not leave its reset");
      continue;
    }
    if (!land(op, now))
      op.skipped = true;
  }
}

bool Bench::land(BusOp &op, int64_t now) {
  double  low = 0, high = 0, preferred = 0;
  int64_t lead = execute_lead;
  int64_t x    = op.crossing;
  if (op.timing == Timing::Execute || op.timing == Timing::Frame) {
    // One local cycle into the crossing leaves room for the drift of the
    // local oscillator since the lead was measured.
    low       = double(time_of(x));
    high      = double(time_of(x + 1));
    preferred = low + LOCAL_FS;
    lead      = op.timing == Timing::Execute ? execute_lead : 0;
  } else if (op.effect == 0) {
    if (core_offset == NEVER) {
      op.problems.push_back("not sent, no core count to time it against");
      return false;
    }
    double edge = double(time_of(x) + core_offset);
    low         = op.asserts ? edge : edge - 3 * CORE_CYCLE_FS;
    high        = low + CORE_CYCLE_FS;
    preferred   = low + CORE_CYCLE_FS / 2;
    lead       += HOLD_EFFECT_FS;
  } else if (op.effect <= 2 && op.asserts) {
    // The lanes close their elastic buffers on the first gear edge after
    // the reset rises, and the core sees the closure through a two-stage
    // synchronizer. That gear edge must fall in the second core cycle
    // before crossing x, so that the first read of x is the first read lost.
    int side = op.effect - 1;
    if (core_offset == NEVER || gear_offset[side][0] == NEVER) {
      op.problems.push_back("not sent, no core or gear count to time it against");
      return false;
    }
    double edge    = double(time_of(x) + core_offset);
    double target  = edge - 1.5 * CORE_CYCLE_FS;
    double gear    = double(time_of(x & ~int64_t(1)) + gear_offset[side][0]);
    int64_t guess  = next_rising(int64_t(target) - execute_lead - HOLD_EFFECT_FS - RXC_HALF_FS);
    int64_t best   = -1;
    double  margin = 0;
    for (int k = -4; k <= 4; k++) {
      int64_t candidate = guess + k * RXC_PERIOD_FS;
      double  rise      = double(candidate + execute_lead + HOLD_EFFECT_FS);
      double  ready     = gear + std::floor((rise - gear) / GEAR_CYCLE_FS + 1.0) * GEAR_CYCLE_FS;
      double  room      = std::min({ready - (edge - 2 * CORE_CYCLE_FS), edge - CORE_CYCLE_FS - ready,
                                    ready - rise});
      if (room > margin) {
        margin = room;
        best   = candidate;
      }
    }
    if (best < 0 || margin < 0.5e6) {
      op.problems.push_back(format("not sent, no frame start closes the buffers in the second core cycle "
                                   "before crossing %lld", (long long)x));
      return false;
    }
    int64_t earliest = std::max(now + RXC_PERIOD_FS, wire_free);
    if (best < earliest) {
      op.problems.push_back(format("not sent, its frame would have to start %.1f ns before the line is free",
                                   double(earliest - best) / 1e6));
      return false;
    }
    start_frame(op, best);
    return true;
  } else if (op.effect <= 2) {
    int side = op.effect - 1;
    if (gear_offset[side][0] == NEVER || gear_offset[side][1] == NEVER) {
      op.problems.push_back("not sent, no gear count to time it against");
      return false;
    }
    // The release passes three synchronizer stages of the gear clock.
    low       = double(time_of(x) + gear_offset[side][x & 1]) - 3 * GEAR_CYCLE_FS;
    high      = double(time_of(x + 1) + gear_offset[side][(x + 1) & 1]) - 3 * GEAR_CYCLE_FS;
    preferred = low + GEAR_CYCLE_FS / 2;
    lead     += HOLD_EFFECT_FS;
  } else {
    // eth_rx first runs on the fourth rising edge of rgmii_rxc after
    // ETH_RESET falls, and the local edges keep their place between them.
    int64_t running = ETH_RESET_FS + 4 * RXC_PERIOD_FS - execute_lead % RXC_PERIOD_FS;
    low  = double(time_of(x));
    high = double(time_of(x + 1));
    for (const StimEvent &event : stim.events)
      if (event.kind == "RESET_RELEASE" && event.domain == "eth_rx" && event.crossing > x) {
        low  = std::max(low, double(time_of(event.crossing) - running));
        high = std::min(high, double(time_of(event.crossing + 1) - running));
        break;
      }
    preferred = (low + high) / 2;
    lead     += ETH_EFFECT_FS;
  }

  int64_t start = next_rising(int64_t(preferred) - lead - RXC_HALF_FS);
  for (int64_t shifted : {start, start - RXC_PERIOD_FS, start + RXC_PERIOD_FS})
    if (double(shifted + lead) >= low && double(shifted + lead) < high) {
      start = shifted;
      low   = -1;
      break;
    }
  if (low >= 0) {
    op.problems.push_back(format("not sent, no frame start puts its effect %.3f to %.3f ns after crossing %lld "
                                 "begins", (low - double(time_of(x))) / 1e6, (high - double(time_of(x))) / 1e6,
                                 (long long)x));
    return false;
  }
  int64_t earliest = std::max(now + RXC_PERIOD_FS, wire_free);
  if (start < earliest) {
    op.problems.push_back(format("not sent, its frame would have to start %.1f ns before the line is free",
                                 double(earliest - start) / 1e6));
    return false;
  }
  start_frame(op, start);
  return true;
}

void Bench::start_frame(BusOp &op, int64_t start) {
  bool     open     = op.opcode == OPCODE_OPEN;
  uint16_t sequence = open ? 0 : next_sequence;
  uint32_t board    = open ? 0 : session_board;
  op.request  = request_words(op.opcode, sequence, board, op.address, op.data);
  op.expected = reply_words(op.request, open ? 1 : board, op.reply_data, op.status);
  if (!open && op.replies)
    next_sequence++;
  wire       = request_line(op.request);
  op.start   = start;
  op.end     = start + int64_t(wire.size()) * RXC_PERIOD_FS;
  wire_free  = op.end + FRAME_GAP_FS;
  pin_nibble = 0;
  pin_time   = start - PIN_SETUP_FS;
}

// ----------------------------------------------------------------------
// Register bus pins and probes
// ----------------------------------------------------------------------
// The low nibble of a byte is sampled on the rising edge of rgmii_rxc and
// the high one on the falling edge, with rgmii_rx_ctl high on both.
template <typename Model> void Bench::drive_bus(Model &top, int64_t now) {
  if (now != pin_time)
    return;
  if (pin_nibble < 2 * wire.size()) {
    uint8_t byte     = wire[pin_nibble / 2];
    top.rgmii_rx_ctl = 1;
    top.rgmii_rxd    = pin_nibble % 2 ? byte >> 4 : byte & 0xF;
    pin_nibble++;
    pin_time += RXC_HALF_FS;
  } else {
    top.rgmii_rx_ctl = 0;
    top.rgmii_rxd    = 0;
    pin_time         = NEVER;
  }
}

template <typename Model> void Bench::observe_bus(Model &top, int64_t now) {
  if constexpr (HasBusProbes<Model>::value) {
    bus_probes = true;

    // quiet time, once seen asserted after power-up
    if (top.bus_quiet)
      quiet_seen = true;
    else if (quiet_seen && quiet_end < 0)
      quiet_end = now;

    if (top.access_starts != access_starts_seen) {
      access_starts_seen = top.access_starts;
      take_execute(now);
    }
    if (top.eth_rx_reset != eth_seen) {
      eth_seen = top.eth_rx_reset;
      take_eth_edge(now, eth_seen);
    }
    if (top.reset_raw != raw_seen) {
      for (int index = 0; index < 3; index++)
        if (((top.reset_raw ^ raw_seen) >> index) & 1)
          raw_edges[index].push_back({now, bool((top.reset_raw >> index) & 1)});
      raw_seen = top.reset_raw;
    }

    // core samples, each describing the core cycle that ends now
    if (uint32_t(top.read_count) != core_samples_seen) {
      core_samples_seen = top.read_count;
      if (top.read_valid) {
        int64_t crossing = absolute_crossing(top.read_crossing, now);
        int     phase    = top.read_phase;
        bool    reset    = top.read_reset;
        if (phase == 0 && last_core_edge >= 0)
          core_offset = last_core_edge - time_of(crossing);
        if (reset_seen[0] >= 0 && reset != bool(reset_seen[0]))
          domain_edges[0].push_back({now, crossing, phase, reset});
        reset_seen[0] = reset;
        for (int side = 0; side < 2; side++) {
          int current = (uint32_t(top.read_current) >> (12 * side)) & 0xFFF ? 1 : 0;
          if (!reset && side_current[side] == 1 && !current)
            read_clears[side].push_back({now, crossing, phase, true});
          side_current[side] = reset ? -1 : current;
        }
      } else
        reset_seen[0] = -1;
      last_core_edge = now;
    }

    // gear samples of each side
    for (int side = 0; side < 2; side++) {
      if (top.gear_samples[side] == gear_samples_seen[side])
        continue;
      gear_samples_seen[side] = top.gear_samples[side];
      int &seen = reset_seen[1 + side];
      if ((top.gear_valid_seen >> side) & 1) {
        int64_t crossing = absolute_crossing(top.gear_crossing_seen[side], now);
        bool    reset    = (top.gear_reset_seen >> side) & 1;
        if (crossing != last_gear_crossing[side] && last_gear_edge[side] >= 0)
          gear_offset[side][crossing & 1] = last_gear_edge[side] - time_of(crossing);
        if (seen >= 0 && reset != bool(seen))
          domain_edges[1 + side].push_back({now, crossing, 0, reset});
        last_gear_crossing[side] = crossing;
        seen                     = reset;
      } else {
        last_gear_crossing[side] = -1;
        seen                     = -1;
      }
      last_gear_edge[side] = now;
    }

    // reply frames, the low nibble after the rising edge of rgmii_txc
    if (top.rgmii_txc != txc_level) {
      txc_level = top.rgmii_txc;
      if (txc_level) {
        tx_low    = top.rgmii_txd;
        tx_enable = top.rgmii_tx_ctl;
        if (!tx_enable && tx_active) {
          tx_active = false;
          take_reply(now);
        }
      } else if (tx_enable) {
        if (!tx_active) {
          tx_active = true;
          tx_line.clear();
        }
        tx_line.push_back(uint8_t(top.rgmii_txd << 4 | tx_low));
        if (!top.rgmii_tx_ctl)
          bus_notes.push_back(format("transmit error flag in crossing %lld", (long long)crossing_at(now)));
      }
    }

    schedule_bus(now);
  } else {
    (void)top;
    (void)now;
  }
}

void Bench::take_execute(int64_t now) {
  for (BusOp &op : bus)
    if (op.start >= 0 && op.executes && op.executed < 0) {
      op.executed = now;
      if (&op == &bus[1])
        execute_lead = now - op.start;
      return;
    }
  bus_notes.push_back(format("execute started in crossing %lld with no request waiting for it",
                             (long long)crossing_at(now)));
}

void Bench::take_reply(int64_t now) {
  replies_taken++;
  if (options.fault == "reply-lost" && replies_taken == 2) {
    notes.push_back(format("fault: reply frame of crossing %lld not taken", (long long)crossing_at(now)));
    return;
  }
  Payload     words{};
  std::string fault = decode_reply(tx_line, words);
  if (!fault.empty()) {
    bus_notes.push_back(format("reply frame in crossing %lld: %s", (long long)crossing_at(now), fault.c_str()));
    return;
  }
  for (BusOp &op : bus) {
    bool same = op.start >= 0 && op.replied < 0 && (words[0] ^ 0x00800000u) == op.request[0] &&
                words[1] == op.request[1] && words[3] == op.request[3] &&
                (op.opcode == OPCODE_OPEN || words[2] == op.request[2]);
    if (!same)
      continue;
    op.replied = now;
    if (!op.replies)
      op.problems.push_back(format("reply in crossing %lld, the board must drop this request",
                                   (long long)crossing_at(now)));
    for (int k = 0; k < 6; k++)
      if (words[k] != op.expected[k])
        op.problems.push_back(format("reply word %d is %08x, expected %08x", k, words[k], op.expected[k]));
    if (op.opcode == OPCODE_OPEN)
      session_board = words[2];
    return;
  }
  bus_notes.push_back(format("reply in crossing %lld matches no request: %08x %08x %08x %08x %08x %08x",
                             (long long)crossing_at(now), words[0], words[1], words[2], words[3], words[4],
                             words[5]));
}

// The request of an access in the first receive cycle after eth_rx leaves
// its reset starts on the next rising edge, so its first nibble is taken
// by the first cycle out of reset.
void Bench::take_eth_edge(int64_t now, bool asserted) {
  eth_edges.push_back({now, asserted});
  if (asserted || bus_next >= bus.size() || !bus[bus_next].armed || bus[bus_next].start >= 0)
    return;
  BusOp  &op    = bus[bus_next];
  int64_t start = next_rising(now + 1);
  op.armed      = false;
  if (start < wire_free || pin_time != NEVER) {
    op.skipped = true;
    op.problems.push_back("not sent, the line was busy when eth_rx left its reset");
  } else
    start_frame(op, start);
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
  rtl_quiet     = quiet_cycles_of(*top);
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
                             osc_time(), rxc_time(), pin_time});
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
      drive_bus(*top, now);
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
    observe_bus(*top, now);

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
  // The netlist case lists no QUIET_CYCLES, because the netlist keeps 2^27.
  auto quiet = expect.constants.find("QUIET_CYCLES");
  if (quiet != expect.constants.end())
    board["QUIET_CYCLES"] = simulated ? rtl_quiet : quiet->second;
  for (const auto &[name, value] : board) {
    auto found = expect.constants.find(name);
    if (found == expect.constants.end()) {
      check.verdict = "FAIL";
      check.details.push_back(name + " missing");
    } else if (found->second != value) {
      check.verdict = "FAIL";
      check.details.push_back(format("%s %lld in expected.txt, %lld in the %s", name.c_str(),
                                     (long long)found->second, (long long)value,
                                     (name == "EB_OFFSET" || name == "QUIET_CYCLES") && simulated ? "RTL" :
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
  // A gear reset clears the words of its side that are not read yet, so a
  // word is lost when the reset meets the crossings from its arrival to its
  // read, inside a window that its lock record counts as delivered.
  std::array<std::vector<std::pair<int64_t, int64_t>>, 2> gear_resets;
  for (const StimEvent &event : stim.events)
    if (event.domain == "gear_left" || event.domain == "gear_right") {
      auto &resets = gear_resets[event.domain == "gear_right"];
      if (event.kind == "RESET_ASSERT")
        resets.push_back({event.crossing, NEVER});
      else if (event.kind == "RESET_RELEASE" && !resets.empty())
        resets.back().second = event.crossing;
    }
  auto reset_meets = [&](int lane, int64_t crossing) {
    for (const auto &[first, last] : gear_resets[lane >= 12])
      if (first <= crossing + rtl_eb_offset && last > crossing)
        return true;
    return false;
  };

  int64_t compared = 0, wrong = 0, mixed = 0;
  for (int64_t crossing = stim.first; crossing < stim.stop; crossing++) {
    const ReadSample *read      = sample(crossing);
    bool              read_here = read && observed[crossing / WINDOW - first_window];
    if (read_here)
      mixed += read->mixed;
    for (int lane = 0; lane < INPUT_LANES; lane++) {
      uint16_t line  = stim.word(crossing, lane);
      bool     kept  = expected_lock(lane, crossing / WINDOW) && even_parity(line) && !reset_meets(lane, crossing);
      uint16_t want  = kept ? payload_of(line) : IDLE_PAYLOAD;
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

void Bench::check_events() {
  Check &check = add("events");
  int driven = 0, missed = 0;
  auto miss = [&](const std::string &text) {
    missed++;
    check.verdict = "FAIL";
    if (check.details.size() < size_t(options.details))
      check.details.push_back(text);
  };
  static const std::map<std::string, int> domain_index = {{"core", 0}, {"gear_left", 1}, {"gear_right", 2}};
  for (const StimEvent &event : stim.events) {
    long long x = event.crossing;
    if (event.kind == "CLOCK_STOP" || event.kind == "CLOCK_RETURN") {
      driven++;
      continue;
    }
    if (!simulated || !bus_probes) {
      miss(format("crossing %lld %s %s not made: %s", x, event.kind.c_str(), event.domain.c_str(),
                  simulated ? "the model has no register bus probes" : "loopback run"));
      continue;
    }
    if (event.kind == "ACCESS" || event.kind == "READ" || event.kind == "WRITE") {
      bool made = false;
      for (const BusOp &op : bus)
        made = made || (op.record && op.crossing == x && op.domain == event.domain && op.start >= 0);
      if (made)
        driven++;
      else
        miss(format("crossing %lld %s %s not made", x, event.kind.c_str(), event.domain.c_str()));
      continue;
    }

    // A reset lands when the domain's own clock first sees it in the
    // crossing of the event, for the core in the first cycle of it.
    bool        asserted = event.kind == "RESET_ASSERT";
    const char *verb     = asserted ? "asserted" : "released";
    if (event.domain == "local") {
      miss(format("crossing %lld local reset %s not made: no register resets the local domain", x, verb));
      continue;
    }
    if (event.domain == "eth_rx") {
      const std::pair<int64_t, bool> *edge = nullptr;
      for (const auto &candidate : eth_edges)
        if (candidate.second == asserted && std::llabs(crossing_at(candidate.first) - x) <= 32 && !edge)
          edge = &candidate;
      int64_t seen = edge ? crossing_at(edge->first + (asserted ? 0 : RXC_PERIOD_FS)) : -1;
      if (edge && seen == x)
        driven++;
      else
        miss(edge ? format("crossing %lld eth_rx reset %s in crossing %lld", x, verb, (long long)seen)
                  : format("crossing %lld eth_rx reset never %s", x, verb));
      continue;
    }
    // A gear reset is asserted in crossing A when the first core read that
    // finds the side's lanes idle is the first read of crossing A.
    int                           index = domain_index.at(event.domain);
    const std::vector<ResetEdge> &edges = index && asserted ? read_clears[index - 1] : domain_edges[index];
    const ResetEdge              *edge  = nullptr;
    bool                          first = index == 0 || asserted;
    for (const ResetEdge &candidate : edges)
      if (candidate.asserted == asserted && std::llabs(candidate.crossing - x) <= 32 &&
          (!edge || std::llabs(candidate.crossing - x) < std::llabs(edge->crossing - x)))
        edge = &candidate;
    if (edge && edge->crossing == x && (!first || edge->phase == 0))
      driven++;
    else if (edge)
      miss(format("crossing %lld %s reset %s in crossing %lld%s", x, event.domain.c_str(), verb,
                  (long long)edge->crossing, first ? (edge->phase ? ", second core cycle" : ", first core cycle") : ""));
    else
      miss(format("crossing %lld %s reset never %s", x, event.domain.c_str(), verb));
  }
  check.summary = format("%d made in their crossing, %d not", driven, missed);
}

void Bench::check_accesses() {
  Check &check = add("access");
  if (!simulated) {
    check.verdict = "SKIP";
    check.summary = "loopback run";
    return;
  }
  auto detail = [&](const std::string &text) {
    check.verdict = "FAIL";
    if (check.details.size() < size_t(options.details))
      check.details.push_back(text);
  };
  if (!bus_probes) {
    if (!expect.accesses.empty())
      detail("no access made, the model has no register bus probes");
    check.summary = format("%zu records, no register bus probes", expect.accesses.size());
    return;
  }

  // A model built with the board's own quiet time stays quiet through a
  // case, which then has nothing to send.
  if (quiet_end < 0 && bus.size() == 2 && expect.accesses.empty() && bus_notes.empty()) {
    check.summary = format("no request, the quiet time of %lld cycles lasts past the run", (long long)rtl_quiet);
    return;
  }

  int answered = 0, wrong = 0;
  for (const BusOp &op : bus) {
    std::vector<std::string> problems = op.problems;
    if (op.start < 0 && !op.skipped)
      problems.push_back(quiet_end < 0 ? "not sent, the quiet time did not end in the run"
                                       : "not sent before the end of the run");
    if (op.start >= 0) {
      if (op.executes && op.executed < 0)
        problems.push_back("execute never started");
      if (op.replies && op.replied < 0)
        problems.push_back("no reply");
      if (op.record && op.timing == Timing::Execute && op.executed >= 0 && crossing_at(op.executed) != op.crossing)
        problems.push_back(format("execute started in crossing %lld", (long long)crossing_at(op.executed)));
      if (op.record && op.timing != Timing::Execute && crossing_at(op.start) != op.crossing)
        problems.push_back(format("frame started in crossing %lld", (long long)crossing_at(op.start)));
      if (op.timing == Timing::EthRelease) {
        int64_t release = -1;
        for (const auto &edge : eth_edges)
          if (!edge.second && edge.first < op.start)
            release = edge.first;
        if (release < 0 || op.start - release != RXC_PERIOD_FS)
          problems.push_back("frame not in the first receive cycle after the eth_rx reset");
      }
    }
    std::string name = op.label;
    if (op.record)
      name += format(" of crossing %lld (expected.txt line %d)", (long long)op.crossing, op.line);
    else if (op.crossing >= 0)
      name += format(" for crossing %lld (stim.txt line %d)", (long long)op.crossing, op.line);
    if (problems.empty())
      answered++;
    else
      wrong++;
    for (const std::string &problem : problems)
      detail(name + ": " + problem);
  }
  for (const AccessRecord &record : expect.accesses) {
    bool planned = false;
    for (const BusOp &op : bus)
      planned = planned || (op.record && op.crossing == record.crossing && op.domain == record.domain);
    if (!planned)
      detail(format("A record of crossing %lld %s (line %d) has no access event in stim.txt",
                    (long long)record.crossing, record.domain.c_str(), record.line));
  }
  for (const std::string &note : bus_notes)
    detail(note);
  check.summary = format("%zu records, %zu requests: %d as expected, %d not, %zu other bus faults",
                         expect.accesses.size(), bus.size(), answered, wrong, bus_notes.size());
}

// Measured bus timing, which sets the latencies of the plan
void Bench::note_bus_timing() {
  for (const BusOp &op : bus) {
    if (op.start < 0)
      continue;
    std::string text = format("bus %s: frame from crossing %lld", op.label.c_str(), (long long)crossing_at(op.start));
    if (op.executed >= 0)
      text += format(", execute %.3f ns after the frame start, %.3f ns into crossing %lld",
                     double(op.executed - op.start) / 1e6,
                     double(op.executed - time_of(crossing_at(op.executed))) / 1e6,
                     (long long)crossing_at(op.executed));
    if (op.effect >= 0 && op.effect < 3 && op.executed >= 0)
      for (const auto &edge : raw_edges[op.effect])
        if (edge.first > op.executed && edge.second == op.asserts) {
          text += format(", reset controller output %.3f ns after execute", double(edge.first - op.executed) / 1e6);
          break;
        }
    if (op.effect == 3 && op.executed >= 0)
      for (size_t k = 0; k < eth_edges.size(); k++)
        if (eth_edges[k].first > op.executed && eth_edges[k].second) {
          text += format(", eth_rx reset %.3f ns after execute", double(eth_edges[k].first - op.executed) / 1e6);
          if (k + 1 < eth_edges.size())
            text += format(" for %.3f ns", double(eth_edges[k + 1].first - eth_edges[k].first) / 1e6);
          break;
        }
    if (op.replied >= 0)
      text += format(", reply in crossing %lld", (long long)crossing_at(op.replied));
    notes.push_back(text);
  }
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
  if (simulated)
    note_bus_timing();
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
